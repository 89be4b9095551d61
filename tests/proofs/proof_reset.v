// ============================================================================
// proof_reset.v
// Reset assumptions shared by the unit miters
// ============================================================================

module smp_proof_reset #(
    parameter RESET_CYCLES = 2
) (
    input wire clk,
    input wire rst
);

    reg [7:0] reset_length = 8'd0;

    always @(posedge clk) begin
        if (rst) begin
            reset_length <= (reset_length == 8'hFF) ? reset_length : reset_length + 8'd1;
        end else begin
            reset_length <= 8'd0;
        end
    end

`ifdef FORMAL
    // Reset first, and no reset shorter than RESET_CYCLES
    initial assume (rst);

    always @(*) begin
        if (reset_length != 8'd0 && reset_length < RESET_CYCLES) begin
            assume (rst);
        end
    end
`endif

endmodule
