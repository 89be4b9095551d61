// ============================================================================
// cone_fakeram.v
// SRAM macro as a black box for the cone cut
// ============================================================================

// The macro's pins stay in the flattened design, so that a path into the
// SRAM counts as reaching a register
(* blackbox *)
module fakeram_256x64 (
    output wire [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);
endmodule
