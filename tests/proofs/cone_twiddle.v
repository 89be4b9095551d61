// ============================================================================
// cone_twiddle.v
// One clock step of the twiddle unit against a mutant
// ============================================================================

// The relation holds between the two units when every paired register
// agrees, each meta register of the mutant equals the original's or its
// mirrored W^512 decode, and the digit words agree or form a listed pair.
// The proof script sets it in one step and asks for it in the next, with
// every input and the state free. EXACT drops the W^512 allowance, for a
// mutant instance that is to be the original.
module cone_twiddle_step #(
    parameter STATE_BITS = 1024,
    parameter MUTATED    = 1,
    parameter EXACT      = 0,
    parameter CONTROL    = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        exponent_valid,
    input  wire [11:0] exponent,
    input  wire        tw_we,
    input  wire [7:0]  tw_row,
    input  wire [63:0] tw_data,
    input  wire [63:0] sram_rdata,
    output wire        related
);

`include "cone_pairs.vh"

    wire [26:0] orig_w_re;
    wire [26:0] orig_w_im;
    wire [26:0] mut_w_re;
    wire [26:0] mut_w_im;

    smp_twiddle orig (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .exponent_valid (exponent_valid),
        .exponent       (exponent),
        .tw_we          (tw_we),
        .tw_row         (tw_row),
        .tw_data        (tw_data),
        .w_re           (orig_w_re),
        .w_im           (orig_w_im)
    );

    `MUTANT #(
        .MUTATED (MUTATED)
    ) mut (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .exponent_valid (exponent_valid),
        .exponent       (exponent),
        .tw_we          (tw_we),
        .tw_row         (tw_row),
        .tw_data        (tw_data),
        .w_re           (mut_w_re),
        .w_im           (mut_w_im)
    );

    // ------------------------------------------------------------------------
    // SRAM pins and state, driven by the proof script
    // ------------------------------------------------------------------------

    (* keep *) wire        orig_clock;
    (* keep *) wire        orig_ce;
    (* keep *) wire        orig_we;
    (* keep *) wire [7:0]  orig_row;
    (* keep *) wire [63:0] orig_wdata;
    (* keep *) wire        mut_clock;
    (* keep *) wire        mut_ce;
    (* keep *) wire        mut_we;
    (* keep *) wire [7:0]  mut_row;
    (* keep *) wire [63:0] mut_wdata;

    // From the top bit down: address_meta, read_meta, entry_meta, the five
    // fields of entry_meta under their own names, w_re and w_im
    localparam APART = 4 * 6 + 2 * 27;
    localparam META0 = STATE_BITS - 1;
    localparam META1 = STATE_BITS - 7;
    localparam META2 = STATE_BITS - 13;
    localparam WORDS = STATE_BITS - 25;

    wire [STATE_BITS-1:0] orig_state;
    wire [STATE_BITS-1:0] mut_state;

    // ------------------------------------------------------------------------
    // Relation
    // ------------------------------------------------------------------------

    // The control lists for quadrant 1 a mutant pair whose imaginary part
    // has the other sign, in place of the pair that the mutant gives
    localparam [4*54-1:0] PAIR_CONTROL = {PAIR_MUT[4*54-1:2*54], MINUS_B, PLUS_A, PAIR_MUT[53:0]};
    localparam [4*54-1:0] PAIR_LISTED  = (CONTROL != 0) ? PAIR_CONTROL : PAIR_MUT;

    // Meta bits: quadrant (2), W^0, W^512, mirror, odd entry
    function meta_related;
        input [5:0] original;
        input [5:0] mutant;
        begin
            meta_related = (mutant == original)
                         || (EXACT == 0 && original[3:0] == 4'b0100 && mutant == {original[5:4], 4'b0110});
        end
    endfunction

    function words_related;
        input [53:0] original;
        input [53:0] mutant;
        integer quadrant;
        begin
            words_related = (mutant == original);
            for (quadrant = 0; quadrant < 4; quadrant = quadrant + 1) begin
                if (EXACT == 0 && original == PAIR_ORIG[54*quadrant +: 54] && mutant == PAIR_LISTED[54*quadrant +: 54]) begin
                    words_related = 1'b1;
                end
            end
        end
    endfunction

    wire paired_equal = (orig_state[STATE_BITS-APART-1:0] == mut_state[STATE_BITS-APART-1:0]);
    wire meta_ok = meta_related(orig_state[META0 -: 6], mut_state[META0 -: 6])
                 & meta_related(orig_state[META1 -: 6], mut_state[META1 -: 6])
                 & meta_related(orig_state[META2 -: 6], mut_state[META2 -: 6]);
    wire words_ok = words_related(orig_state[WORDS -: 54], mut_state[WORDS -: 54]);
    wire pins_equal = (orig_clock == mut_clock) & (orig_ce == mut_ce) & (orig_we == mut_we)
                    & (orig_row == mut_row) & (orig_wdata == mut_wdata);
    wire outputs_ok = words_related({orig_w_re, orig_w_im}, {mut_w_re, mut_w_im});

    assign related = paired_equal & meta_ok & words_ok & pins_equal & outputs_ok;

endmodule
