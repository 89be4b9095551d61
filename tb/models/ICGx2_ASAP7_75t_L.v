// ============================================================================
// ICGx2_ASAP7_75t_L.v
// Simulation model of the latch-based clock gate
// ============================================================================

module ICGx2_ASAP7_75t_L (
    GCLK,
    ENA,
    SE,
    CLK
);

    output wire GCLK;
    input  wire ENA;
    input  wire SE;
    input  wire CLK;

    reg enable_latch;

    // Transparent while CLK is low
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
