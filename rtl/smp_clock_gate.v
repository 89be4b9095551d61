// ============================================================================
// smp_clock_gate.v
// Integrated clock gate wrapper
// ============================================================================

module smp_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    ICGx2_ASAP7_75t_L u_icg (
        .GCLK (gclk),
        .ENA  (enable),
        .SE   (scan_en),
        .CLK  (clk)
    );

endmodule
