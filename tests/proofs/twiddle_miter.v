// ============================================================================
// twiddle_miter.v
// Twiddle unit against one mutant, shared SRAM read data
// ============================================================================

module twiddle_miter #(
    parameter STATE_BITS   = 1024,
    parameter RESET_CYCLES = 2,
    parameter DIGIT_VALUES = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        exponent_valid,
    input  wire [11:0] exponent,
    input  wire        tw_we,
    input  wire [7:0]  tw_row,
    input  wire [63:0] tw_data
);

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
        .MUTATED (1)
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
    // SRAM pins of both units
    // ------------------------------------------------------------------------

    // Driven by the proof script from the pins of orig.u_sram and mut.u_sram,
    // and the clock by the enable of the SRAM's clock gate
    wire        orig_clock;
    wire        orig_ce;
    wire        orig_we;
    wire [7:0]  orig_row;
    wire [63:0] orig_wdata;
    wire        mut_clock;
    wire        mut_ce;
    wire        mut_we;
    wire [7:0]  mut_row;
    wire [63:0] mut_wdata;

    // Read data of the bench model changes only in a read cycle (ce and not
    // we at an edge of the gated clock, whose enable holds ce). A free value
    // at every read therefore covers each content and write history.
    reg  [63:0] sram_rdata;
    wire [63:0] sram_next;

    assign sram_next = $anyseq;

    always @(posedge clk) begin
        if (orig_ce & ~orig_we) begin
            sram_rdata <= sram_next;
        end
    end

    // ------------------------------------------------------------------------
    // Value of nine radix-4 Booth digits
    // ------------------------------------------------------------------------

    function signed [19:0] value;
        input [26:0] digits;
        integer digit;
        reg signed [19:0] magnitude;
        begin
            value = 20'sd0;
            for (digit = 8; digit >= 0; digit = digit - 1) begin
                magnitude = digits[3*digit] ? 20'sd1 : (digits[3*digit+1] ? 20'sd2 : 20'sd0);
                value = 4 * value + (digits[3*digit+2] ? -magnitude : magnitude);
            end
        end
    endfunction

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

`ifdef FORMAL
    initial assume (orig_state == mut_state);

    // ------------------------------------------------------------------------
    // Every output and SRAM pin in every cycle
    // ------------------------------------------------------------------------

    always @(*) begin
        if (DIGIT_VALUES) begin
            assert (value(mut_w_re) == value(orig_w_re));
            assert (value(mut_w_im) == value(orig_w_im));
        end else begin
            assert (mut_w_re == orig_w_re);
            assert (mut_w_im == orig_w_im);
        end
        assert (mut_clock == orig_clock);
        assert (mut_ce == orig_ce);
        assert (mut_we == orig_we);
        assert (mut_row == orig_row);
        assert (mut_wdata == orig_wdata);
    end
`endif

endmodule
