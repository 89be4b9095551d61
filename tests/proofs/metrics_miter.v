// ============================================================================
// metrics_miter.v
// Metrics unit against one mutant, from reset
// ============================================================================

module metrics_miter #(
    parameter STATE_BITS   = 4096,
    parameter RESET_CYCLES = 2,
    parameter QUIET_CYCLES = 0,
    parameter HARMONIC_LEMMAS = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [3:0]  log2n,
    input  wire [10:0] m,
    input  wire [3:0]  harm,
    input  wire        pw_valid,
    input  wire        pw_last,
    input  wire [47:0] pw0,
    input  wire [11:0] pw0_bin,
    input  wire        pw1_valid,
    input  wire [47:0] pw1,
    input  wire [11:0] pw1_bin
);

    wire        orig_ready;
    wire [3:0]  orig_flags;
    wire [11:0] orig_spur;
    wire [15:0] orig_snr;
    wire [15:0] orig_thd;
    wire [15:0] orig_sinad;
    wire [15:0] orig_sfdr;
    wire        mut_ready;
    wire [3:0]  mut_flags;
    wire [11:0] mut_spur;
    wire [15:0] mut_snr;
    wire [15:0] mut_thd;
    wire [15:0] mut_sinad;
    wire [15:0] mut_sfdr;

    smp_metrics orig (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .start     (start),
        .log2n     (log2n),
        .m         (m),
        .harm      (harm),
        .pw_valid  (pw_valid),
        .pw_last   (pw_last),
        .pw0       (pw0),
        .pw0_bin   (pw0_bin),
        .pw1_valid (pw1_valid),
        .pw1       (pw1),
        .pw1_bin   (pw1_bin),
        .ready     (orig_ready),
        .flags     (orig_flags),
        .spur      (orig_spur),
        .snr       (orig_snr),
        .thd       (orig_thd),
        .sinad     (orig_sinad),
        .sfdr      (orig_sfdr)
    );

    `MUTANT mut (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .start     (start),
        .log2n     (log2n),
        .m         (m),
        .harm      (harm),
        .pw_valid  (pw_valid),
        .pw_last   (pw_last),
        .pw0       (pw0),
        .pw0_bin   (pw0_bin),
        .pw1_valid (pw1_valid),
        .pw1       (pw1),
        .pw1_bin   (pw1_bin),
        .ready     (mut_ready),
        .flags     (mut_flags),
        .spur      (mut_spur),
        .snr       (mut_snr),
        .thd       (mut_thd),
        .sinad     (mut_sinad),
        .sfdr      (mut_sfdr)
    );

    // ------------------------------------------------------------------------
    // Common power-up state
    // ------------------------------------------------------------------------

    // Driven by the proof script, register by register of like name
    wire [STATE_BITS-1:0] orig_state;
    wire [STATE_BITS-1:0] mut_state;

    // ------------------------------------------------------------------------
    // Reset and first record
    // ------------------------------------------------------------------------

    smp_proof_reset #(
        .RESET_CYCLES (RESET_CYCLES)
    ) u_reset (
        .clk (clk),
        .rst (rst)
    );

    reg       started = 1'b0;
    reg [7:0] since_start = 8'd0;

    always @(posedge clk) begin
        if (rst) begin
            started     <= 1'b0;
            since_start <= 8'd0;
        end else if (start) begin
            started     <= 1'b1;
            since_start <= 8'd1;
        end else if (started && since_start != 8'hFF) begin
            since_start <= since_start + 8'd1;
        end
    end

`ifdef FORMAL
    initial assume (orig_state == mut_state);

    // With QUIET_CYCLES set, a power outside reset arrives only after a start
    // since the last reset, and at least that many cycles after the latest one
    always @(*) begin
        if (QUIET_CYCLES != 0 && pw_valid && !rst) begin
            assume (started && since_start >= QUIET_CYCLES);
        end
    end

    // ------------------------------------------------------------------------
    // Lemmas of mutant 103
    // ------------------------------------------------------------------------

    // The proof script sets harmonic_bins, harmonic_sum and the step register
    // apart at the top of the state words, and pairs orig.harmonic_step with
    // mut.harmonic_state. Two cycles after a start both counters are in step,
    // the mutant's holding step ^ 4 on odd steps, and each shift since the
    // start fills one more bin of like value. Every other register agrees at
    // all times.
    localparam APART = 108 + 12 + 4;

    wire [107:0] orig_bins = orig_state[STATE_BITS-1 -: 108];
    wire [107:0] mut_bins  = mut_state[STATE_BITS-1 -: 108];
    wire [11:0]  orig_sum  = orig_state[STATE_BITS-109 -: 12];
    wire [11:0]  mut_sum   = mut_state[STATE_BITS-109 -: 12];
    wire [3:0]   orig_step = orig_state[STATE_BITS-121 -: 4];
    wire [3:0]   mut_step  = mut_state[STATE_BITS-121 -: 4];

    // Shifts since the latest start, and the bins they have filled
    wire [3:0]   shifts   = (since_start >= 8'd11) ? 4'd9 : since_start[3:0] - 4'd2;
    wire [107:0] new_bins = ~({108{1'b1}} >> (12 * shifts));

`ifdef FORMAL
    always @(*) begin
        if (HARMONIC_LEMMAS) begin
            assert (orig_state[STATE_BITS-APART-1:0] == mut_state[STATE_BITS-APART-1:0]);
            if (started && since_start >= 2) begin
                assert (orig_step == shifts);
                assert (mut_step == (orig_step ^ {1'b0, orig_step[0], 2'b00}));
                assert (mut_sum == orig_sum);
                assert (((mut_bins ^ orig_bins) & new_bins) == 108'd0);
            end
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Every output in every cycle
    // ------------------------------------------------------------------------

    always @(*) begin
        assert (mut_ready == orig_ready);
        assert (mut_flags == orig_flags);
        assert (mut_spur == orig_spur);
        assert (mut_snr == orig_snr);
        assert (mut_thd == orig_thd);
        assert (mut_sinad == orig_sinad);
        assert (mut_sfdr == orig_sfdr);
    end
`endif

endmodule
