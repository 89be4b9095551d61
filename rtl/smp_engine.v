// ============================================================================
// smp_engine.v
// FFT engine hierarchy: banks, lanes, twiddles and split
// ============================================================================

module smp_engine #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        load_first,
    input  wire        load_valid,
    input  wire [63:0] load_data,
    input  wire        run_start,
    input  wire [3:0]  run_log2n,
    output wire        run_busy,
    output wire        run_done,
    output wire        pw_valid,
    output wire        pw_last,
    output wire [47:0] pw0,
    output wire [11:0] pw0_bin,
    output wire        pw1_valid,
    output wire [47:0] pw1,
    output wire [11:0] pw1_bin,
    input  wire        tw_we,
    input  wire [7:0]  tw_row,
    input  wire [63:0] tw_data,
    input  wire        rb_valid,
    input  wire [11:0] rb_bin,
    input  wire [3:0]  rb_log2n,
    output wire        rbd_valid,
    output wire [47:0] rbd_power,
    output wire [11:0] rbd_bin,
    output wire        overrange
);

    genvar bank;
    genvar lane;

    // The bank map gives each of four lanes its own pair of banks, or each
    // of two lanes a pair of banks in one half of the set each cycle
    generate
        if ((LANES != 4) && (LANES != 2)) begin : lanes_check
            smp_engine_supports_only_two_or_four_lanes u_unsupported ();
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Wires
    // ------------------------------------------------------------------------

    wire         load_go;
    wire [7:0]   load_row;
    wire [2:0]   load_bank;
    wire [47:0]  load_even;
    wire [47:0]  load_odd;

    wire [15:0]  bank_ce;
    wire [15:0]  bank_we;
    wire [127:0] bank_row;
    wire [767:0] bank_rdata;
    wire [383:0] bank_wdata;
    wire [31:0]  write_select;
    wire         hold_capture;

    wire         xbar_set;
    wire [1:0]   xbar_span;
    wire         xbar_swap;
    wire         xbar_split;
    wire         xbar_select_set;
    wire [2:0]   xbar_bank0;
    wire [2:0]   xbar_bank1;
    wire         xbar_rb;
    wire         xbar_side;
    wire [191:0] lane_u;
    wire [191:0] lane_v;

    wire [3:0]   lane_valid;
    wire         lane_split;
    wire [399:0] lane_y;
    wire [3:0]   twiddle_valid;
    wire [47:0]  twiddle_exponent;
    wire [107:0] twiddle_re;
    wire [107:0] twiddle_im;
    wire [1:0]   power_valid;

    // ------------------------------------------------------------------------
    // Sequencer and loader
    // ------------------------------------------------------------------------

    smp_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .run_start     (run_start),
        .run_log2n     (run_log2n),
        .run_busy      (run_busy),
        .run_done      (run_done),
        .load_go       (load_go),
        .load_row      (load_row),
        .load_bank     (load_bank),
        .rb_valid      (rb_valid),
        .rb_bin        (rb_bin),
        .rb_log2n      (rb_log2n),
        .rbd_valid     (rbd_valid),
        .rbd_bin       (rbd_bin),
        .bank_ce       (bank_ce),
        .bank_we       (bank_we),
        .bank_row      (bank_row),
        .write_select     (write_select),
        .hold_capture  (hold_capture),
        .xbar_set        (xbar_set),
        .xbar_span       (xbar_span),
        .xbar_swap       (xbar_swap),
        .xbar_split      (xbar_split),
        .xbar_select_set (xbar_select_set),
        .xbar_bank0      (xbar_bank0),
        .xbar_bank1      (xbar_bank1),
        .xbar_rb         (xbar_rb),
        .xbar_side       (xbar_side),
        .lane_valid    (lane_valid),
        .lane_split    (lane_split),
        .twiddle_valid      (twiddle_valid),
        .twiddle_exponent        (twiddle_exponent),
        .power_valid   (power_valid),
        .pw_valid      (pw_valid),
        .pw_last       (pw_last),
        .pw1_valid     (pw1_valid),
        .pw0_bin       (pw0_bin),
        .pw1_bin       (pw1_bin)
    );

    smp_loader u_loader (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .load_first (load_first),
        .load_valid (load_valid),
        .load_data  (load_data),
        .write_go   (load_go),
        .write_row  (load_row),
        .write_bank (load_bank),
        .word_even  (load_even),
        .word_odd   (load_odd),
        .overrange  (overrange)
    );

    // ------------------------------------------------------------------------
    // Bank sets A (ports 0 to 7) and B (ports 8 to 15)
    // ------------------------------------------------------------------------

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : banks
            smp_bank_port u_bank (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .cmd_ce  (bank_ce[bank]),
                .cmd_we  (bank_we[bank]),
                .cmd_row (bank_row[8*bank+:8]),
                .wdata   (bank_wdata[48*(bank%8)+:48]),
                .rdata   (bank_rdata[48*bank+:48])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Crossbars
    // ------------------------------------------------------------------------

    smp_xbar_read #(
        .LANES (LANES)
    ) u_xbar_read (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .bank_data    (bank_rdata),
        .pass_set     (xbar_set),
        .pass_span    (xbar_span),
        .pass_swap    (xbar_swap),
        .split_mode   (xbar_split),
        .select_set   (xbar_select_set),
        .select_bank0 (xbar_bank0),
        .select_bank1 (xbar_bank1),
        .rb_capture   (xbar_rb),
        .pass_side    (xbar_side),
        .lane_u       (lane_u),
        .lane_v       (lane_v),
        .rb_power     (rbd_power)
    );

    smp_xbar_write #(
        .LANES (LANES)
    ) u_xbar_write (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .lane_y       (lane_y),
        .power0       (pw0),
        .power1       (pw1),
        .load_even    (load_even),
        .load_odd     (load_odd),
        .select       (write_select),
        .hold_capture (hold_capture),
        .bank_wdata   (bank_wdata)
    );

    // ------------------------------------------------------------------------
    // Lanes and twiddle units
    // ------------------------------------------------------------------------

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            smp_twiddle u_twiddle (
                .clk       (clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .exponent_valid (twiddle_valid[lane]),
                .exponent       (twiddle_exponent[12*lane+:12]),
                .tw_we     (tw_we),
                .tw_row    (tw_row),
                .tw_data   (tw_data),
                .w_re      (twiddle_re[27*lane+:27]),
                .w_im      (twiddle_im[27*lane+:27])
            );

            smp_lane #(
                .SPLIT (lane == 0)
            ) u_lane (
                .clk      (clk),
                .rst      (rst),
                .scan_en  (scan_en),
                .in_valid (lane_valid[lane]),
                .in_split (lane_split),
                .in_u     (lane_u[48*lane+:48]),
                .in_v     (lane_v[48*lane+:48]),
                .w_re     (twiddle_re[27*lane+:27]),
                .w_im     (twiddle_im[27*lane+:27]),
                .y0       (lane_y[100*lane+:50]),
                .y1       (lane_y[100*lane+50+:50])
            );
        end
    endgenerate

    // Outputs of lanes that are not built read as zero in the write crossbar
    generate
        for (lane = LANES; lane < 4; lane = lane + 1) begin : absent_lanes
            assign lane_y[100*lane+:100] = 100'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Power units
    // ------------------------------------------------------------------------

    smp_power u_power0 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .in_valid (power_valid[0]),
        .x        (lane_y[49:0]),
        .power    (pw0)
    );

    smp_power u_power1 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .in_valid (power_valid[1]),
        .x        (lane_y[99:50]),
        .power    (pw1)
    );

endmodule
