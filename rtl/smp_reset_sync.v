// ============================================================================
// smp_reset_sync.v
// Two-flop synchronizer for the active-low reset
// ============================================================================

module smp_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    // The scan flops of the kit have no asynchronous reset, so rst_n is
    // sampled like any other input and the block needs a running clock.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= ~rst_n;
        stage2 <= stage1;
    end

    assign rst = stage2;

endmodule
