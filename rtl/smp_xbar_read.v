// ============================================================================
// smp_xbar_read.v
// Bank outputs to lane operands, split and readback selects
// ============================================================================

module smp_xbar_read #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [767:0] bank_data,
    input  wire         pass_set,
    input  wire [1:0]   pass_span,
    input  wire         pass_swap,
    input  wire         split_mode,
    input  wire         select_set,
    input  wire [2:0]   select_bank0,
    input  wire [2:0]   select_bank1,
    input  wire         rb_capture,
    input  wire         pass_side,
    output wire [191:0] lane_u,
    output wire [191:0] lane_v,
    output reg  [47:0]  rb_power
);

    genvar bank;
    genvar lane;

    // ------------------------------------------------------------------------
    // Read set
    // ------------------------------------------------------------------------

    wire [47:0] word [0:7];
    wire [47:0] any_word [0:15];

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : set_select
            assign word[bank] = pass_set ? bank_data[384+48*bank+:48] : bank_data[48*bank+:48];
            assign any_word[bank] = bank_data[48*bank+:48];
            assign any_word[8+bank] = bank_data[384+48*bank+:48];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Split and readback selects, any bank of either set
    // ------------------------------------------------------------------------

    wire [47:0] split_a = any_word[{select_set, select_bank0}];
    wire [47:0] split_b = any_word[{select_set, select_bank1}];

    wire rb_clk;

    smp_clock_gate u_rb_gate (
        .clk     (clk),
        .enable  (rb_capture | rst),
        .scan_en (scan_en),
        .gclk    (rb_clk)
    );

    always @(posedge rb_clk) begin
        rb_power <= split_a;
    end

    // ------------------------------------------------------------------------
    // Lane operands
    // ------------------------------------------------------------------------

    // With four lanes, lane l takes the banks whose bits other than the span
    // bit r equal l. With two, lane l takes the banks whose lower bit other
    // than r equals l and whose upper one is the cycle's side bit.
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : operands
            localparam [1:0] INDEX = lane;
            wire [1:0] L = (LANES == 4) ? INDEX : {pass_side, INDEX[0]};

            wire [47:0] low = (pass_span == 2'd0) ? word[{L[1], L[0], 1'b0}]
                            : (pass_span == 2'd1) ? word[{L[1], 1'b0, L[0]}]
                            : word[{1'b0, L[1], L[0]}];
            wire [47:0] high = (pass_span == 2'd0) ? word[{L[1], L[0], 1'b1}]
                             : (pass_span == 2'd1) ? word[{L[1], 1'b1, L[0]}]
                             : word[{1'b1, L[1], L[0]}];
            wire [47:0] u = pass_swap ? high : low;
            wire [47:0] v = pass_swap ? low : high;

            if (lane == 0) begin : with_split
                assign lane_u[47:0] = split_mode ? split_a : u;
                assign lane_v[47:0] = split_mode ? split_b : v;
            end else begin : plain
                assign lane_u[48*lane+:48] = u;
                assign lane_v[48*lane+:48] = v;
            end
        end
    endgenerate

    // Operands of lanes that are not built read as zero
    generate
        for (lane = LANES; lane < 4; lane = lane + 1) begin : absent_operands
            assign lane_u[48*lane+:48] = 48'd0;
            assign lane_v[48*lane+:48] = 48'd0;
        end
    endgenerate

endmodule
