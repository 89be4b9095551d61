// ============================================================================
// smp_loader.v
// Sample beats to complex words for bank set A
// ============================================================================

module smp_loader (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        load_first,
    input  wire        load_valid,
    input  wire [63:0] load_data,
    output wire        write_go,
    output wire [7:0]  write_row,
    output wire [2:0]  write_bank,
    output reg  [47:0] word_even,
    output reg  [47:0] word_odd,
    output wire        overrange
);

    reg  [9:0]  beat;
    wire [9:0]  index;
    wire [10:0] address;
    wire        word_clk;

    // ------------------------------------------------------------------------
    // Beat count and bank map
    // ------------------------------------------------------------------------

    assign index = load_first ? 10'd0 : beat;
    assign address = {index, 1'b0};

    always @(posedge clk) begin
        if (rst) begin
            beat <= 10'd0;
        end else if (load_valid) begin
            beat <= index + 10'd1;
        end
    end

    // The odd word sits in the bank with bit 0 flipped
    assign write_go = load_valid;
    assign write_row = address[10:3];
    assign write_bank = address[2:0] ^ address[5:3] ^ address[8:6] ^ {1'b0, address[10:9]};

    // ------------------------------------------------------------------------
    // Word registers, samples times 2^7
    // ------------------------------------------------------------------------

    smp_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (load_valid | rst),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    always @(posedge word_clk) begin
        word_even <= {load_data[15], load_data[15:0], 7'd0, load_data[31], load_data[31:16], 7'd0};
        word_odd <= {load_data[47], load_data[47:32], 7'd0, load_data[63], load_data[63:48], 7'd0};
    end

    // ------------------------------------------------------------------------
    // Full-scale flag
    // ------------------------------------------------------------------------

    smp_overrange u_overrange (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .word_clk     (word_clk),
        .load_valid   (load_valid),
        .load_first   (load_first),
        .word_samples ({word_odd[22:7], word_odd[46:31], word_even[22:7], word_even[46:31]}),
        .overrange    (overrange)
    );

endmodule
