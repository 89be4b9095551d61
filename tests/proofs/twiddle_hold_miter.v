// ============================================================================
// twiddle_hold_miter.v
// Twiddle unit with row hold against release 1.0.1
// ============================================================================

module twiddle_hold_miter #(
    parameter RESET_CYCLES = 2
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        exponent_valid,
    input  wire [11:0] exponent,
    input  wire        tw_we,
    input  wire [7:0]  tw_row,
    input  wire [63:0] tw_data
);

    wire [26:0] held_w_re;
    wire [26:0] held_w_im;
    wire [26:0] full_w_re;
    wire [26:0] full_w_im;

    smp_twiddle held (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .exponent_valid (exponent_valid),
        .exponent       (exponent),
        .tw_we          (tw_we),
        .tw_row         (tw_row),
        .tw_data        (tw_data),
        .w_re           (held_w_re),
        .w_im           (held_w_im)
    );

    smp_twiddle_ref full (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .exponent_valid (exponent_valid),
        .exponent       (exponent),
        .tw_we          (tw_we),
        .tw_row         (tw_row),
        .tw_data        (tw_data),
        .w_re           (full_w_re),
        .w_im           (full_w_im)
    );

    // ------------------------------------------------------------------------
    // SRAM pins of both units
    // ------------------------------------------------------------------------

    // Driven by the proof script from the pins of held.u_sram and full.u_sram
    wire        held_ce;
    wire        held_we;
    wire [7:0]  held_row;
    wire [63:0] held_wdata;
    wire        full_ce;
    wire        full_we;
    wire [7:0]  full_row;
    wire [63:0] full_wdata;

    // ------------------------------------------------------------------------
    // Table contents
    // ------------------------------------------------------------------------

    // Each SRAM write gives the whole table a new free token, and a read
    // returns its row and the token in every entry. Stale data after a write
    // and data of another row then both reach the digits.
    reg  [7:0]  token;
    wire [7:0]  token_next;
    reg  [63:0] held_rdata;
    reg  [63:0] full_rdata;

    assign token_next = $anyseq;

    function [63:0] contents;
        input [7:0] row;
        input [7:0] mark;
        begin
            contents = {row, mark, ~row, mark, row, ~mark, ~row, ~mark};
        end
    endfunction

    always @(posedge clk) begin
        if (held_ce & held_we) begin
            token <= token_next;
        end
        if (held_ce & ~held_we) begin
            held_rdata <= contents(held_row, token);
        end
        if (full_ce & ~full_we) begin
            full_rdata <= contents(full_row, token);
        end
    end

    // ------------------------------------------------------------------------
    // Reset and valid outputs
    // ------------------------------------------------------------------------

    smp_proof_reset #(
        .RESET_CYCLES (RESET_CYCLES)
    ) u_reset (
        .clk (clk),
        .rst (rst)
    );

    // Register contents differ from power-up, so the digits are compared
    // only once a transaction has reached them after the last reset.
    reg  [2:0]  pipe_valid = 3'd0;
    reg         w_valid = 1'b0;
    reg         out_of_reset = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            pipe_valid <= 3'd0;
            w_valid <= 1'b0;
        end else begin
            pipe_valid <= {pipe_valid[1:0], exponent_valid};
            w_valid <= w_valid | pipe_valid[2];
        end
        out_of_reset <= ~rst;
    end

`ifdef FORMAL
    // A write in the cycle of a read drops the read in both units and leaves
    // entry undefined. The configuration never does this, because a table is
    // written only while no record runs.
    always @(*) begin
        assume (~(tw_we & exponent_valid));
    end

    always @(*) begin
        if (w_valid) begin
            assert (held_w_re == full_w_re);
            assert (held_w_im == full_w_im);
        end
        if (out_of_reset) begin
            assert (held_we == full_we);
            if (held_ce & held_we) begin
                assert (full_ce);
                assert (held_row == full_row);
                assert (held_wdata == full_wdata);
            end
        end
    end
`endif

endmodule
