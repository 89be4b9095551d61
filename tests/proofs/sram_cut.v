// ============================================================================
// sram_cut.v
// Empty SRAM wrapper that cuts the macro out of a unit proof
// ============================================================================

// The proof script reads the pins by their flattened names and drives
// rdata from the miter's own SRAM model. The kept wire stops Yosys from
// taking the empty wrapper for a black box, which flatten would keep.
module smp_sram_256x64 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    (* keep *) wire selected = ce;

endmodule
