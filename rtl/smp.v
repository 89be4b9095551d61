// ============================================================================
// smp.v
// Spectral metrics processor top level
// ============================================================================

module smp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out,

    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire [3:0]  s_axis_tid,
    input  wire [1:0]  s_axis_tuser,

    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,
    output wire [3:0]  m_axis_tid,
    output wire [1:0]  m_axis_tuser
);

    // The lane count is 4, or 2 in the two-lane derivative, whose design
    // file defines SMP_LANES; the engine refuses any other value
`ifdef SMP_LANES
    localparam LANES = `SMP_LANES;
`else
    localparam LANES = 4;
`endif

    // Scan chains are stitched after placement
    assign scan_out = 16'd0;

    wire unused_scan = ^scan_in;

    // ------------------------------------------------------------------------
    // Reset tree
    // ------------------------------------------------------------------------

    wire rst_sync;

    smp_reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst_sync)
    );

    // One ungated register per unit, so that each clock-gate override
    // starts from a flop that no gate can hold. The two stream ports also
    // take the synchronizer's output, one edge ahead of their unit's
    // reset, so that they are quiet from the edge at which that reset
    // first acts (interface, section 6).
    reg rst_ingress;
    reg rst_config;
    reg rst_engine;
    reg rst_metrics;
    reg rst_egress;

    always @(posedge clk) begin
        rst_ingress <= rst_sync;
        rst_config  <= rst_sync;
        rst_engine  <= rst_sync;
        rst_metrics <= rst_sync;
        rst_egress  <= rst_sync;
    end

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    wire        beat_valid;
    wire        beat_first;
    wire        beat_last;
    wire        beat_framing;
    wire [63:0] beat_data;
    wire [3:0]  beat_tid;
    wire        beat_command;
    wire        response_done;

    smp_ingress u_ingress (
        .clk           (clk),
        .rst           (rst_ingress),
        .rst_ahead     (rst_sync),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tid    (s_axis_tid),
        .s_axis_tuser  (s_axis_tuser),
        .beat_valid    (beat_valid),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .beat_framing  (beat_framing),
        .beat_data     (beat_data),
        .beat_tid      (beat_tid),
        .beat_command  (beat_command),
        .response_done (response_done)
    );

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    wire        load_first;
    wire        load_valid;
    wire [63:0] load_data;
    wire        run_start;
    wire [3:0]  run_log2n;
    wire        run_busy;
    wire        run_done;
    wire        tw_we;
    wire [7:0]  tw_row;
    wire [63:0] tw_data;
    wire        rb_valid;
    wire [11:0] rb_bin;
    wire [3:0]  rb_log2n;

    wire        metrics_start;
    wire [3:0]  record_log2n;
    wire [11:0] record_m;
    wire [3:0]  record_harm;

    wire        reply_valid;
    wire        reply_command;
    wire [3:0]  reply_tid;
    wire [7:0]  reply_status;
    wire [7:0]  reply_opcode;
    wire [11:0] reply_first;
    wire [11:0] reply_count;
    wire        reply_identity;
    wire        reply_readback;
    wire        reply_wait;
    wire [63:0] identity;
    wire        credit_return;

    smp_config #(
        .LANES (LANES)
    ) u_config (
        .clk            (clk),
        .rst            (rst_config),
        .scan_en        (scan_en),
        .beat_valid     (beat_valid),
        .beat_first     (beat_first),
        .beat_last      (beat_last),
        .beat_framing   (beat_framing),
        .beat_data      (beat_data),
        .beat_tid       (beat_tid),
        .beat_command   (beat_command),
        .load_first     (load_first),
        .load_valid     (load_valid),
        .load_data      (load_data),
        .run_start      (run_start),
        .run_log2n      (run_log2n),
        .run_busy       (run_busy),
        .run_done       (run_done),
        .tw_we          (tw_we),
        .tw_row         (tw_row),
        .tw_data        (tw_data),
        .rb_valid       (rb_valid),
        .rb_bin         (rb_bin),
        .rb_log2n       (rb_log2n),
        .metrics_start  (metrics_start),
        .record_log2n   (record_log2n),
        .record_m       (record_m),
        .record_harm    (record_harm),
        .reply_valid    (reply_valid),
        .reply_command  (reply_command),
        .reply_tid      (reply_tid),
        .reply_status   (reply_status),
        .reply_opcode   (reply_opcode),
        .reply_first    (reply_first),
        .reply_count    (reply_count),
        .reply_identity (reply_identity),
        .reply_readback (reply_readback),
        .reply_wait     (reply_wait),
        .identity       (identity),
        .credit_return  (credit_return),
        .response_done  (response_done)
    );

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    wire        pw_valid;
    wire        pw_last;
    wire [47:0] pw0;
    wire [11:0] pw0_bin;
    wire        pw1_valid;
    wire [47:0] pw1;
    wire [11:0] pw1_bin;
    wire        rbd_valid;
    wire [47:0] rbd_power;
    wire [11:0] rbd_bin;
    wire        overrange;

    smp_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk        (clk),
        .rst        (rst_engine),
        .scan_en    (scan_en),
        .load_first (load_first),
        .load_valid (load_valid),
        .load_data  (load_data),
        .run_start  (run_start),
        .run_log2n  (run_log2n),
        .run_busy   (run_busy),
        .run_done   (run_done),
        .pw_valid   (pw_valid),
        .pw_last    (pw_last),
        .pw0        (pw0),
        .pw0_bin    (pw0_bin),
        .pw1_valid  (pw1_valid),
        .pw1        (pw1),
        .pw1_bin    (pw1_bin),
        .tw_we      (tw_we),
        .tw_row     (tw_row),
        .tw_data    (tw_data),
        .rb_valid   (rb_valid),
        .rb_bin     (rb_bin),
        .rb_log2n   (rb_log2n),
        .rbd_valid  (rbd_valid),
        .rbd_power  (rbd_power),
        .rbd_bin    (rbd_bin),
        .overrange  (overrange)
    );

    // ------------------------------------------------------------------------
    // Metrics
    // ------------------------------------------------------------------------

    wire        metrics_ready;
    wire [3:0]  metrics_flags;
    wire [11:0] metrics_spur;
    wire [15:0] metrics_snr;
    wire [15:0] metrics_thd;
    wire [15:0] metrics_sinad;
    wire [15:0] metrics_sfdr;

    smp_metrics u_metrics (
        .clk       (clk),
        .rst       (rst_metrics),
        .scan_en   (scan_en),
        .start     (metrics_start),
        .log2n     (record_log2n),
        .m         (record_m[10:0]),
        .harm      (record_harm),
        .pw_valid  (pw_valid),
        .pw_last   (pw_last),
        .pw0       (pw0),
        .pw0_bin   (pw0_bin),
        .pw1_valid (pw1_valid),
        .pw1       (pw1),
        .pw1_bin   (pw1_bin),
        .ready     (metrics_ready),
        .flags     (metrics_flags),
        .spur      (metrics_spur),
        .snr       (metrics_snr),
        .thd       (metrics_thd),
        .sinad     (metrics_sinad),
        .sfdr      (metrics_sfdr)
    );

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    smp_egress u_egress (
        .clk            (clk),
        .rst            (rst_egress),
        .rst_ahead      (rst_sync),
        .scan_en        (scan_en),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tid     (m_axis_tid),
        .m_axis_tuser   (m_axis_tuser),
        .reply_valid    (reply_valid),
        .reply_command  (reply_command),
        .reply_tid      (reply_tid),
        .reply_status   (reply_status),
        .reply_opcode   (reply_opcode),
        .reply_first    (reply_first),
        .reply_count    (reply_count),
        .reply_identity (reply_identity),
        .reply_readback (reply_readback),
        .reply_wait     (reply_wait),
        .identity       (identity),
        .record_log2n   (record_log2n),
        .record_m       (record_m),
        .overrange      (overrange),
        .metrics_ready  (metrics_ready),
        .metrics_flags  (metrics_flags),
        .metrics_spur   (metrics_spur),
        .metrics_snr    (metrics_snr),
        .metrics_thd    (metrics_thd),
        .metrics_sinad  (metrics_sinad),
        .metrics_sfdr   (metrics_sfdr),
        .rbd_valid      (rbd_valid),
        .rbd_power      (rbd_power),
        .rbd_bin        (rbd_bin),
        .credit_return  (credit_return),
        .response_done  (response_done)
    );

endmodule
