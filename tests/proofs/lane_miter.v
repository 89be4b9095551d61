// ============================================================================
// lane_miter.v
// Twiddle unit and lane 0 against a twiddle mutant
// ============================================================================

// One side of the miter: a twiddle unit and the split lane it feeds, as in
// lane 0 of the engine. Both branches name their block side, so that the
// registers of both sides pair by name.
module lane_side #(
    parameter MUTATED = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        exponent_valid,
    input  wire [11:0] exponent,
    input  wire        tw_we,
    input  wire [7:0]  tw_row,
    input  wire [63:0] tw_data,
    input  wire        in_valid,
    input  wire        in_split,
    input  wire [47:0] in_u,
    input  wire [47:0] in_v,
    output wire [26:0] w_re,
    output wire [26:0] w_im,
    output wire [49:0] y0,
    output wire [49:0] y1
);

    generate
        if (MUTATED) begin : side
            `MUTANT #(
                .MUTATED (1)
            ) u_twiddle (
                .clk            (clk),
                .rst            (rst),
                .scan_en        (1'b0),
                .exponent_valid (exponent_valid),
                .exponent       (exponent),
                .tw_we          (tw_we),
                .tw_row         (tw_row),
                .tw_data        (tw_data),
                .w_re           (w_re),
                .w_im           (w_im)
            );
        end else begin : side
            smp_twiddle u_twiddle (
                .clk            (clk),
                .rst            (rst),
                .scan_en        (1'b0),
                .exponent_valid (exponent_valid),
                .exponent       (exponent),
                .tw_we          (tw_we),
                .tw_row         (tw_row),
                .tw_data        (tw_data),
                .w_re           (w_re),
                .w_im           (w_im)
            );
        end
    endgenerate

    smp_lane #(
        .SPLIT (1)
    ) u_lane (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (1'b0),
        .in_valid (in_valid),
        .in_split (in_split),
        .in_u     (in_u),
        .in_v     (in_v),
        .w_re     (w_re),
        .w_im     (w_im),
        .y0       (y0),
        .y1       (y1)
    );

endmodule

module lane_miter #(
    parameter STATE_BITS   = 2048,
    parameter RESET_CYCLES = 2,
    parameter STEP         = 0,
    parameter CONTROL      = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        exponent_valid,
    input  wire [11:0] exponent,
    input  wire        tw_we,
    input  wire [7:0]  tw_row,
    input  wire [63:0] tw_data,
    input  wire        in_valid,
    input  wire        in_split,
    input  wire [47:0] in_u,
    input  wire [47:0] in_v
);

    // Every output is kept, so that the registers of both steps are paired
    // in one state file
    (* keep *) wire [26:0] orig_w_re;
    (* keep *) wire [26:0] orig_w_im;
    (* keep *) wire [49:0] orig_y0;
    (* keep *) wire [49:0] orig_y1;
    (* keep *) wire [26:0] mut_w_re;
    (* keep *) wire [26:0] mut_w_im;
    (* keep *) wire [49:0] mut_y0;
    (* keep *) wire [49:0] mut_y1;

    lane_side #(
        .MUTATED (0)
    ) orig (
        .clk            (clk),
        .rst            (rst),
        .exponent_valid (exponent_valid),
        .exponent       (exponent),
        .tw_we          (tw_we),
        .tw_row         (tw_row),
        .tw_data        (tw_data),
        .in_valid       (in_valid),
        .in_split       (in_split),
        .in_u           (in_u),
        .in_v           (in_v),
        .w_re           (orig_w_re),
        .w_im           (orig_w_im),
        .y0             (orig_y0),
        .y1             (orig_y1)
    );

    lane_side #(
        .MUTATED (1)
    ) mut (
        .clk            (clk),
        .rst            (rst),
        .exponent_valid (exponent_valid),
        .exponent       (exponent),
        .tw_we          (tw_we),
        .tw_row         (tw_row),
        .tw_data        (tw_data),
        .in_valid       (in_valid),
        .in_split       (in_split),
        .in_u           (in_u),
        .in_v           (in_v),
        .w_re           (mut_w_re),
        .w_im           (mut_w_im),
        .y0             (mut_y0),
        .y1             (mut_y1)
    );

    // ------------------------------------------------------------------------
    // SRAM pins and carry-save totals of both sides
    // ------------------------------------------------------------------------

    // Driven by the proof script from the flattened names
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
    wire [41:0] orig_total_re;
    wire [41:0] orig_total_im;
    wire [41:0] mut_total_re;
    wire [41:0] mut_total_im;
    wire        kept_load;

    // Read data changes only in a read cycle, as in twiddle_miter.v
    reg  [63:0] sram_rdata;
    wire [63:0] sram_next;

    assign sram_next = $anyseq;

    always @(posedge clk) begin
        if (orig_ce & ~orig_we) begin
            sram_rdata <= sram_next;
        end
    end

    // ------------------------------------------------------------------------
    // Twiddle pairs of the two sides
    // ------------------------------------------------------------------------

    // Booth digits of +23170 and -23170, each in two forms. The original
    // unit gives W^512 in quadrant q as PAIR_ORIG[q] ({w_re, w_im}), and the
    // mirrored decode of the mutant as PAIR_MUT[q].
    localparam [26:0] PLUS_A  = 27'h02adc0e;
    localparam [26:0] PLUS_B  = 27'h02adc02;
    localparam [26:0] MINUS_A = 27'h4b89526;
    localparam [26:0] MINUS_B = 27'h4b8952a;

    localparam [4*54-1:0] PAIR_ORIG = {PLUS_B, PLUS_A,  MINUS_B, PLUS_B,  MINUS_A, MINUS_B,  PLUS_A, MINUS_A};
    localparam [4*54-1:0] PAIR_MUT  = {PLUS_A, PLUS_B,  MINUS_A, PLUS_A,  MINUS_B, MINUS_A,  PLUS_B, MINUS_B};

    // The control lists for quadrant 1 a mutant pair whose imaginary part
    // has the other sign, in place of the pair that the mutant gives
    localparam [4*54-1:0] PAIR_CONTROL = {PAIR_MUT[4*54-1:2*54], MINUS_B, PLUS_A, PAIR_MUT[53:0]};
    localparam [4*54-1:0] PAIR_LISTED  = (CONTROL != 0) ? PAIR_CONTROL : PAIR_MUT;

    localparam [2:0] KIND_EQUAL = 3'd4;
    localparam [2:0] KIND_OTHER = 3'd7;

    wire [53:0] orig_pair = {orig_w_re, orig_w_im};
    wire [53:0] mut_pair  = {mut_w_re, mut_w_im};

    reg  [2:0]  pair_kind;
    integer     quadrant;

    always @(*) begin
        pair_kind = (orig_pair == mut_pair) ? KIND_EQUAL : KIND_OTHER;
        for (quadrant = 0; quadrant < 4; quadrant = quadrant + 1) begin
            if (orig_pair == PAIR_ORIG[54*quadrant +: 54] && mut_pair == PAIR_LISTED[54*quadrant +: 54]) begin
                pair_kind = quadrant;
            end
        end
    end

    wire pairs_known = (pair_kind != KIND_OTHER);

    // Kind of the pair that the kept rows were last loaded with
    reg  [2:0]  kept_kind = KIND_EQUAL;

    // A plain if on kept_load would leave proc an alias of it that the
    // script's connect cuts off
    always @(posedge clk) begin
        kept_kind <= kept_load ? pair_kind : kept_kind;
    end

    // ------------------------------------------------------------------------
    // Common power-up state
    // ------------------------------------------------------------------------

    // Driven by the proof script, register by register of like name. The
    // script sets apart at the top of the state words the kept rows (8 of 42
    // bits), w under each of its ten names (27 bits, the lane's digit words
    // among them), the three sign bits of the lane that alias w, and the
    // twiddle's three meta registers with the five fields of entry_meta.
    localparam APART = 8 * 42 + 10 * 27 + 3 + 3 * 6 + 6;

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

`ifdef FORMAL
    initial assume (orig_state == mut_state);

    // ------------------------------------------------------------------------
    // Step 0, twiddle unit: SRAM pins, and w equal or a known pair
    // ------------------------------------------------------------------------

    always @(*) begin
        if (STEP == 0) begin
            assert (pairs_known);
            assert (mut_clock == orig_clock);
            assert (mut_ce == orig_ce);
            assert (mut_we == orig_we);
            assert (mut_row == orig_row);
            assert (mut_wdata == orig_wdata);
        end
    end

    // ------------------------------------------------------------------------
    // Step 1, lane: outputs, given the pairs of step 0
    // ------------------------------------------------------------------------

    // Every register not set apart agrees. The kept rows, the first 336
    // bits set apart, agree when they were loaded from equal digits. After a
    // pair of W^512 only their sums agree.
    always @(*) begin
        if (STEP == 1) begin
            assume (pairs_known);
            assert (orig_state[STATE_BITS-APART-1:0] == mut_state[STATE_BITS-APART-1:0]);
            if (kept_kind == KIND_EQUAL) begin
                assert (orig_state[STATE_BITS-1 -: 8*42] == mut_state[STATE_BITS-1 -: 8*42]);
            end
            assert (mut_total_re == orig_total_re);
            assert (mut_total_im == orig_total_im);
            assert (mut_y0 == orig_y0);
            assert (mut_y1 == orig_y1);
        end
    end
`endif

endmodule
