// ============================================================================
// sequencer_miter.v
// Sequencer against one mutant, from reset
// ============================================================================

module sequencer_miter #(
    parameter STATE_BITS   = 2048,
    parameter RESET_CYCLES = 2,
    parameter CONTROL      = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        run_start,
    input  wire [3:0]  run_log2n,
    input  wire        load_go,
    input  wire [7:0]  load_row,
    input  wire [2:0]  load_bank,
    input  wire        rb_valid,
    input  wire [11:0] rb_bin,
    input  wire [3:0]  rb_log2n
);

    // Lane count of the design file, as the top reads it
`ifdef SMP_LANES
    localparam LANES = `SMP_LANES;
`else
    localparam LANES = 4;
`endif

    wire         orig_run_busy;
    wire         orig_run_done;
    wire         orig_rbd_valid;
    wire [11:0]  orig_rbd_bin;
    wire [15:0]  orig_bank_ce;
    wire [15:0]  orig_bank_we;
    wire [127:0] orig_bank_row;
    wire [31:0]  orig_write_select;
    wire         orig_hold_capture;
    wire         orig_xbar_set;
    wire [1:0]   orig_xbar_span;
    wire         orig_xbar_swap;
    wire         orig_xbar_split;
    wire         orig_xbar_select_set;
    wire [2:0]   orig_xbar_bank0;
    wire [2:0]   orig_xbar_bank1;
    wire         orig_xbar_rb;
    wire         orig_xbar_side;
    wire [3:0]   orig_lane_valid;
    wire         orig_lane_split;
    wire [3:0]   orig_twiddle_valid;
    wire [47:0]  orig_twiddle_exponent;
    wire [1:0]   orig_power_valid;
    wire         orig_pw_valid;
    wire         orig_pw_last;
    wire         orig_pw1_valid;
    wire [11:0]  orig_pw0_bin;
    wire [11:0]  orig_pw1_bin;

    wire         mut_run_busy;
    wire         mut_run_done;
    wire         mut_rbd_valid;
    wire [11:0]  mut_rbd_bin;
    wire [15:0]  mut_bank_ce;
    wire [15:0]  mut_bank_we;
    wire [127:0] mut_bank_row;
    wire [31:0]  mut_write_select;
    wire         mut_hold_capture;
    wire         mut_xbar_set;
    wire [1:0]   mut_xbar_span;
    wire         mut_xbar_swap;
    wire         mut_xbar_split;
    wire         mut_xbar_select_set;
    wire [2:0]   mut_xbar_bank0;
    wire [2:0]   mut_xbar_bank1;
    wire         mut_xbar_rb;
    wire         mut_xbar_side;
    wire [3:0]   mut_lane_valid;
    wire         mut_lane_split;
    wire [3:0]   mut_twiddle_valid;
    wire [47:0]  mut_twiddle_exponent;
    wire [1:0]   mut_power_valid;
    wire         mut_pw_valid;
    wire         mut_pw_last;
    wire         mut_pw1_valid;
    wire [11:0]  mut_pw0_bin;
    wire [11:0]  mut_pw1_bin;

    smp_sequencer #(
        .LANES (LANES)
    ) orig (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .run_start        (run_start),
        .run_log2n        (run_log2n),
        .run_busy         (orig_run_busy),
        .run_done         (orig_run_done),
        .load_go          (load_go),
        .load_row         (load_row),
        .load_bank        (load_bank),
        .rb_valid         (rb_valid),
        .rb_bin           (rb_bin),
        .rb_log2n         (rb_log2n),
        .rbd_valid        (orig_rbd_valid),
        .rbd_bin          (orig_rbd_bin),
        .bank_ce          (orig_bank_ce),
        .bank_we          (orig_bank_we),
        .bank_row         (orig_bank_row),
        .write_select     (orig_write_select),
        .hold_capture     (orig_hold_capture),
        .xbar_set         (orig_xbar_set),
        .xbar_span        (orig_xbar_span),
        .xbar_swap        (orig_xbar_swap),
        .xbar_split       (orig_xbar_split),
        .xbar_select_set  (orig_xbar_select_set),
        .xbar_bank0       (orig_xbar_bank0),
        .xbar_bank1       (orig_xbar_bank1),
        .xbar_rb          (orig_xbar_rb),
        .xbar_side        (orig_xbar_side),
        .lane_valid       (orig_lane_valid),
        .lane_split       (orig_lane_split),
        .twiddle_valid    (orig_twiddle_valid),
        .twiddle_exponent (orig_twiddle_exponent),
        .power_valid      (orig_power_valid),
        .pw_valid         (orig_pw_valid),
        .pw_last          (orig_pw_last),
        .pw1_valid        (orig_pw1_valid),
        .pw0_bin          (orig_pw0_bin),
        .pw1_bin          (orig_pw1_bin)
    );

    `MUTANT #(
        .LANES (LANES)
    ) mut (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .run_start        (run_start),
        .run_log2n        (run_log2n),
        .run_busy         (mut_run_busy),
        .run_done         (mut_run_done),
        .load_go          (load_go),
        .load_row         (load_row),
        .load_bank        (load_bank),
        .rb_valid         (rb_valid),
        .rb_bin           (rb_bin),
        .rb_log2n         (rb_log2n),
        .rbd_valid        (mut_rbd_valid),
        .rbd_bin          (mut_rbd_bin),
        .bank_ce          (mut_bank_ce),
        .bank_we          (mut_bank_we),
        .bank_row         (mut_bank_row),
        .write_select     (mut_write_select),
        .hold_capture     (mut_hold_capture),
        .xbar_set         (mut_xbar_set),
        .xbar_span        (mut_xbar_span),
        .xbar_swap        (mut_xbar_swap),
        .xbar_split       (mut_xbar_split),
        .xbar_select_set  (mut_xbar_select_set),
        .xbar_bank0       (mut_xbar_bank0),
        .xbar_bank1       (mut_xbar_bank1),
        .xbar_rb          (mut_xbar_rb),
        .xbar_side        (mut_xbar_side),
        .lane_valid       (mut_lane_valid),
        .lane_split       (mut_lane_split),
        .twiddle_valid    (mut_twiddle_valid),
        .twiddle_exponent (mut_twiddle_exponent),
        .power_valid      (mut_power_valid),
        .pw_valid         (mut_pw_valid),
        .pw_last          (mut_pw_last),
        .pw1_valid        (mut_pw1_valid),
        .pw0_bin          (mut_pw0_bin),
        .pw1_bin          (mut_pw1_bin)
    );

    // ------------------------------------------------------------------------
    // Phase and base of the original
    // ------------------------------------------------------------------------

    // Driven by the proof script from orig.phase and orig.base
    wire [2:0]  orig_phase;
    wire [10:0] orig_base;

    localparam [2:0] GAP = 3'd2;

    // ------------------------------------------------------------------------
    // Common power-up state
    // ------------------------------------------------------------------------

    // Driven by the proof script, register by register of like name
    wire [STATE_BITS-1:0] orig_state;
    wire [STATE_BITS-1:0] mut_state;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    smp_proof_reset #(
        .RESET_CYCLES (RESET_CYCLES)
    ) u_reset (
        .clk (clk),
        .rst (rst)
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Claims
    // ------------------------------------------------------------------------

    // Every output in every cycle
    wire same_outputs = ({mut_run_busy, mut_run_done, mut_rbd_valid, mut_rbd_bin,
                          mut_bank_ce, mut_bank_we, mut_bank_row, mut_write_select,
                          mut_hold_capture, mut_xbar_set, mut_xbar_span, mut_xbar_swap,
                          mut_xbar_split, mut_xbar_select_set, mut_xbar_bank0, mut_xbar_bank1,
                          mut_xbar_rb, mut_xbar_side, mut_lane_valid, mut_lane_split,
                          mut_twiddle_valid, mut_twiddle_exponent, mut_power_valid, mut_pw_valid,
                          mut_pw_last, mut_pw1_valid, mut_pw0_bin, mut_pw1_bin}
                      == {orig_run_busy, orig_run_done, orig_rbd_valid, orig_rbd_bin,
                          orig_bank_ce, orig_bank_we, orig_bank_row, orig_write_select,
                          orig_hold_capture, orig_xbar_set, orig_xbar_span, orig_xbar_swap,
                          orig_xbar_split, orig_xbar_select_set, orig_xbar_bank0, orig_xbar_bank1,
                          orig_xbar_rb, orig_xbar_side, orig_lane_valid, orig_lane_split,
                          orig_twiddle_valid, orig_twiddle_exponent, orig_power_valid, orig_pw_valid,
                          orig_pw_last, orig_pw1_valid, orig_pw0_bin, orig_pw1_bin});

    // A pass ends when every free bit of base is set, so base wraps to zero
    // as the gap begins and holds there until the gap ends. The mutant
    // changes base only at the end of a gap, so every register agrees with
    // its twin at all times. With CONTROL set the miter also claims that no
    // run reaches the gap, which must fail.
    wire reset_first = reset_seen | rst;
    wire same_state  = (orig_state == mut_state);
    wire gap_clear   = ~reset_seen | (orig_phase != GAP) | (orig_base == 11'd0);
    wire gap_unseen  = ~reset_seen | (orig_phase != GAP);

`ifdef FORMAL
    initial assume (orig_state == mut_state);

    // One assertion holds every claim. abc pdr then proves them together,
    // which took a quarter of the time of one run for each.
    always @(*) begin
        assert (reset_first && same_state && gap_clear && (gap_unseen || CONTROL == 0) && same_outputs);
    end
`endif

endmodule
