// ============================================================================
// smp_bank_port.v
// One data bank with its address, write and read registers
// ============================================================================

module smp_bank_port (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        cmd_ce,
    input  wire        cmd_we,
    input  wire [7:0]  cmd_row,
    input  wire [47:0] wdata,
    output reg  [47:0] rdata
);

    reg         ce_q;
    reg         we_q;
    reg         read_q;
    reg  [7:0]  row_q;
    reg  [47:0] wdata_q;
    wire [63:0] ram_rdata;

    wire row_clk;
    wire wdata_clk;
    wire ram_clk;
    wire rdata_clk;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    smp_clock_gate u_row_gate (
        .clk     (clk),
        .enable  (cmd_ce | rst),
        .scan_en (scan_en),
        .gclk    (row_clk)
    );

    smp_clock_gate u_wdata_gate (
        .clk     (clk),
        .enable  (cmd_we | rst),
        .scan_en (scan_en),
        .gclk    (wdata_clk)
    );

    smp_clock_gate u_ram_gate (
        .clk     (clk),
        .enable  (ce_q | rst),
        .scan_en (scan_en),
        .gclk    (ram_clk)
    );

    smp_clock_gate u_rdata_gate (
        .clk     (clk),
        .enable  (read_q | rst),
        .scan_en (scan_en),
        .gclk    (rdata_clk)
    );

    // ------------------------------------------------------------------------
    // Access registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
            read_q <= 1'b0;
        end else begin
            ce_q <= cmd_ce;
            we_q <= cmd_we;
            read_q <= ce_q & ~we_q;
        end
    end

    always @(posedge row_clk) begin
        row_q <= cmd_row;
    end

    always @(posedge wdata_clk) begin
        wdata_q <= wdata;
    end

    // ------------------------------------------------------------------------
    // SRAM and read register
    // ------------------------------------------------------------------------

    smp_sram_256x64 u_sram (
        .clk   (ram_clk),
        .ce    (ce_q),
        .we    (we_q),
        .addr  (row_q),
        .wdata ({16'd0, wdata_q}),
        .rdata (ram_rdata)
    );

    always @(posedge rdata_clk) begin
        rdata <= ram_rdata[47:0];
    end

    // Bits 63:48 are written as zero and never read
    wire [15:0] unused_rdata = ram_rdata[63:48];

endmodule
