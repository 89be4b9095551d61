// ============================================================================
// smp_twiddle.v
// Twiddle RAM and octant expansion for one lane
// ============================================================================

module smp_twiddle (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        exponent_valid,
    input  wire [11:0] exponent,
    input  wire        tw_we,
    input  wire [7:0]  tw_row,
    input  wire [63:0] tw_data,
    output reg  [26:0] w_re,
    output reg  [26:0] w_im
);

    // Meta bits: quadrant (2), W^0, W^512, mirror, odd entry
    localparam META = 6;
    localparam DIGITS = 9;

    genvar digit;

    reg             ram_ce;
    reg             ram_we;
    reg  [7:0]      ram_row;
    reg  [63:0]     ram_wdata;
    reg             held_valid;
    reg  [7:0]      held_row;
    reg             address_valid;
    reg  [META-1:0] address_meta;
    reg             read_valid;
    reg             read_pending;
    reg  [META-1:0] read_meta;
    reg             entry_valid;
    reg  [META-1:0] entry_meta;
    reg  [63:0]     entry;
    wire [63:0]     ram_rdata;

    wire row_clk;
    wire wdata_clk;
    wire ram_clk;
    wire entry_clk;
    wire w_clk;

    // ------------------------------------------------------------------------
    // Exponent decode
    // ------------------------------------------------------------------------

    wire [1:0] quadrant = exponent[11:10];
    wire [9:0] e1 = exponent[9:0];
    wire       is_one = (e1 == 10'd0);
    wire       is_half = (e1 == 10'd512);
    wire       mirror = e1[9] & ~is_half;

    // Mirrored entries read m = 1024 - e1, which has the same low bit as e1
    wire [8:0] table_index = mirror ? (9'd0 - e1[8:0]) : e1[8:0];
    wire       read_needed = exponent_valid & ~is_one & ~is_half;

    // ------------------------------------------------------------------------
    // Row hold
    // ------------------------------------------------------------------------

    // A read of the held row is not issued, and entry keeps that row's data
    // because it loads only on issued reads. A table write clears the hold.
    wire       row_held = held_valid & (table_index[8:1] == held_row);
    wire       read_issued = read_needed & ~row_held;

    always @(posedge clk) begin
        if (read_needed) begin
            held_row <= table_index[8:1];
        end
    end

    // ------------------------------------------------------------------------
    // Address and write registers
    // ------------------------------------------------------------------------

    smp_clock_gate u_row_gate (
        .clk     (clk),
        .enable  (exponent_valid | tw_we | rst),
        .scan_en (scan_en),
        .gclk    (row_clk)
    );

    smp_clock_gate u_wdata_gate (
        .clk     (clk),
        .enable  (tw_we | rst),
        .scan_en (scan_en),
        .gclk    (wdata_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
            address_valid <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            ram_ce <= read_issued | tw_we;
            ram_we <= tw_we;
            address_valid <= exponent_valid;
            held_valid <= ~tw_we & (held_valid | read_needed);
        end
    end

    always @(posedge row_clk) begin
        ram_row <= tw_we ? tw_row : table_index[8:1];
        address_meta <= {quadrant, is_one, is_half, mirror, table_index[0]};
    end

    always @(posedge wdata_clk) begin
        ram_wdata <= tw_data;
    end

    // ------------------------------------------------------------------------
    // Twiddle RAM
    // ------------------------------------------------------------------------

    smp_clock_gate u_ram_gate (
        .clk     (clk),
        .enable  (ram_ce | rst),
        .scan_en (scan_en),
        .gclk    (ram_clk)
    );

    smp_sram_256x64 u_sram (
        .clk   (ram_clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_row),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
    );

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            read_pending <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            read_valid <= address_valid;
            read_pending <= ram_ce & ~ram_we;
            entry_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (address_valid) begin
            read_meta <= address_meta;
        end
        if (read_valid) begin
            entry_meta <= read_meta;
        end
    end

    smp_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (read_pending | rst),
        .scan_en (scan_en),
        .gclk    (entry_clk)
    );

    always @(posedge entry_clk) begin
        entry <= ram_rdata;
    end

    // ------------------------------------------------------------------------
    // Octant expansion
    // ------------------------------------------------------------------------

    wire [1:0]  entry_quadrant = entry_meta[5:4];
    wire        entry_one = entry_meta[3];
    wire        entry_half = entry_meta[2];
    wire        entry_mirror = entry_meta[1];
    wire        entry_odd = entry_meta[0];

    wire [15:0] table_re = entry_odd ? entry[47:32] : entry[15:0];
    wire [15:0] table_im = entry_odd ? entry[63:48] : entry[31:16];

    // W^0 = +32768 and W^512 = 23170 - j 23170 are constants of the lane
    reg  [16:0] octant_re;
    reg  [16:0] octant_im;

    always @(*) begin
        if (entry_one) begin
            octant_re = 17'd32768;
            octant_im = 17'd0;
        end else if (entry_half) begin
            octant_re = 17'd23170;
            octant_im = 17'h1A57E;
        end else begin
            octant_re = {table_re[15], table_re};
            octant_im = {table_im[15], table_im};
        end
    end

    // Mirror gives (-im, -re), each quadrant step multiplies by -j
    wire        swap = entry_quadrant[0] ^ entry_mirror;
    wire        negate_re = entry_mirror ^ entry_quadrant[1];
    wire        negate_im = entry_mirror ^ entry_quadrant[1] ^ entry_quadrant[0];
    wire [16:0] pick_re = swap ? octant_im : octant_re;
    wire [16:0] pick_im = swap ? octant_re : octant_im;

    smp_clock_gate u_w_gate (
        .clk     (clk),
        .enable  (entry_valid | rst),
        .scan_en (scan_en),
        .gclk    (w_clk)
    );

    // ------------------------------------------------------------------------
    // Booth digits of the twiddle
    // ------------------------------------------------------------------------

    // The lane takes each twiddle as radix-4 Booth digits, one, two and
    // negative for each. Negating every digit negates the twiddle, so the
    // quadrant sign costs no adder here.
    wire [18:0] re_bits = {pick_re[16], pick_re, 1'b0};
    wire [18:0] im_bits = {pick_im[16], pick_im, 1'b0};
    wire [26:0] re_digits;
    wire [26:0] im_digits;

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire [2:0] re_group = re_bits[2*digit+2:2*digit];
            wire [2:0] im_group = im_bits[2*digit+2:2*digit];

            assign re_digits[3*digit] = re_group[1] ^ re_group[0];
            assign re_digits[3*digit+1] = (re_group[2] & ~re_group[1] & ~re_group[0]) | (~re_group[2] & re_group[1] & re_group[0]);
            assign re_digits[3*digit+2] = re_group[2] ^ negate_re;

            assign im_digits[3*digit] = im_group[1] ^ im_group[0];
            assign im_digits[3*digit+1] = (im_group[2] & ~im_group[1] & ~im_group[0]) | (~im_group[2] & im_group[1] & im_group[0]);
            assign im_digits[3*digit+2] = im_group[2] ^ negate_im;
        end
    endgenerate

    always @(posedge w_clk) begin
        w_re <= re_digits;
        w_im <= im_digits;
    end

endmodule
