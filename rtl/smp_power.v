// ============================================================================
// smp_power.v
// Exact 48-bit power of a split output
// ============================================================================

module smp_power (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [49:0] x,
    output reg  [47:0] power
);

    // Two 25-bit squares, 13 Booth rows each, and one constant row
    localparam WIDTH = 48;
    localparam DIGITS = 13;
    localparam ROWS = 2 * DIGITS + 1;
    localparam LEVELS = 3;
    localparam KEPT = 8;
    localparam FINAL_LEVELS = 4;

    // Every Booth row holds its sign bit inverted, which adds 2^25 at the
    // row's place. The constant takes that back: 22,369,621 is the sum of 4^i
    // for i = 0 to 12, once for each square.
    localparam [WIDTH-1:0] ROW_CONSTANT = {WIDTH{1'b0}} - ({{(WIDTH-25){1'b0}}, 25'd22369621} << 26);

    genvar part;
    genvar digit;
    genvar level;
    genvar group;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function [26:0] booth;
        input [2:0]  bits;
        input [24:0] value;
        reg          one;
        reg          two;
        reg          negative;
        reg   [25:0] magnitude;
        begin
            one = bits[1] ^ bits[0];
            two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            negative = bits[2];
            magnitude = one ? {value[24], value} : (two ? {value, 1'b0} : 26'd0);
            booth = {negative, magnitude ^ {26{negative}}};
        end
    endfunction

    function [WIDTH-1:0] majority;
        input [WIDTH-1:0] a;
        input [WIDTH-1:0] b;
        input [WIDTH-1:0] c;
        begin
            majority = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    function integer rows_after;
        input integer rows;
        input integer steps;
        integer index;
        begin
            rows_after = rows;
            for (index = 0; index < steps; index = index + 1) begin
                rows_after = 2 * (rows_after / 3) + rows_after % 3;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    reg valid1;
    reg valid2;

    always @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
        end else begin
            valid1 <= in_valid;
            valid2 <= valid1;
        end
    end

    wire stage1_clk;
    wire stage2_clk;
    wire stage3_clk;

    smp_clock_gate u_stage1_gate (
        .clk     (clk),
        .enable  (in_valid | rst),
        .scan_en (scan_en),
        .gclk    (stage1_clk)
    );

    smp_clock_gate u_stage2_gate (
        .clk     (clk),
        .enable  (valid1 | rst),
        .scan_en (scan_en),
        .gclk    (stage2_clk)
    );

    smp_clock_gate u_stage3_gate (
        .clk     (clk),
        .enable  (valid2 | rst),
        .scan_en (scan_en),
        .gclk    (stage3_clk)
    );

    // ------------------------------------------------------------------------
    // Booth rows of re^2 and im^2
    // ------------------------------------------------------------------------

    wire [26:0] pp [0:2*DIGITS-1];

    generate
        for (part = 0; part < 2; part = part + 1) begin : square
            wire [24:0] value = (part == 0) ? x[49:25] : x[24:0];
            wire [26:0] bits = {value[24], value, 1'b0};

            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : rows
                assign pp[DIGITS*part+digit] = booth(bits[2*digit+2:2*digit], value);
            end
        end
    endgenerate

    wire last_re = pp[DIGITS-1][26];
    wire last_im = pp[2*DIGITS-1][26];

    // ------------------------------------------------------------------------
    // Carry-save tree, 27 rows to 8
    // ------------------------------------------------------------------------

    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : tree
            localparam COUNT = rows_after(ROWS, level);

            wire [WIDTH-1:0] row [0:COUNT-1];

            if (level == 0) begin : leaves
                // Each negate bit rides in the next row of its square
                for (digit = 0; digit < 2 * DIGITS; digit = digit + 1) begin : booth_rows
                    if (digit % DIGITS == 0) begin : lowest
                        assign row[digit] = {{(WIDTH-26){1'b0}}, ~pp[digit][25], pp[digit][24:0]};
                    end else begin : upper
                        assign row[digit] = ({{(WIDTH-26){1'b0}}, ~pp[digit][25], pp[digit][24:0]} << (2 * (digit % DIGITS)))
                                          | ({{(WIDTH-1){1'b0}}, pp[digit-1][26]} << (2 * (digit % DIGITS) - 2));
                    end
                end

                // The top negate bits sit below bit 26, where ROW_CONSTANT is zero
                assign row[2*DIGITS] = ROW_CONSTANT
                                     | ({{(WIDTH-1){1'b0}}, last_re ^ last_im} << (2 * DIGITS - 2))
                                     | ({{(WIDTH-1){1'b0}}, last_re & last_im} << (2 * DIGITS - 1));
            end else begin : reduce
                localparam PREVIOUS = rows_after(ROWS, level - 1);

                for (group = 0; group < PREVIOUS / 3; group = group + 1) begin : adder
                    assign row[2*group] = tree[level-1].row[3*group] ^ tree[level-1].row[3*group+1] ^ tree[level-1].row[3*group+2];
                    assign row[2*group+1] = majority(tree[level-1].row[3*group], tree[level-1].row[3*group+1], tree[level-1].row[3*group+2]);
                end

                for (group = 0; group < PREVIOUS % 3; group = group + 1) begin : carry_on
                    assign row[2*(PREVIOUS/3)+group] = tree[level-1].row[3*(PREVIOUS/3)+group];
                end
            end
        end
    endgenerate

    reg [WIDTH-1:0] kept [0:KEPT-1];

    always @(posedge stage1_clk) begin
        kept[0] <= tree[LEVELS].row[0];
        kept[1] <= tree[LEVELS].row[1];
        kept[2] <= tree[LEVELS].row[2];
        kept[3] <= tree[LEVELS].row[3];
        kept[4] <= tree[LEVELS].row[4];
        kept[5] <= tree[LEVELS].row[5];
        kept[6] <= tree[LEVELS].row[6];
        kept[7] <= tree[LEVELS].row[7];
    end

    // ------------------------------------------------------------------------
    // Eight rows to two
    // ------------------------------------------------------------------------

    generate
        for (level = 0; level <= FINAL_LEVELS; level = level + 1) begin : final_tree
            localparam COUNT = rows_after(KEPT, level);

            wire [WIDTH-1:0] row [0:COUNT-1];

            if (level == 0) begin : leaves
                for (group = 0; group < KEPT; group = group + 1) begin : kept_rows
                    assign row[group] = kept[group];
                end
            end else begin : reduce
                localparam PREVIOUS = rows_after(KEPT, level - 1);

                for (group = 0; group < PREVIOUS / 3; group = group + 1) begin : adder
                    assign row[2*group] = final_tree[level-1].row[3*group] ^ final_tree[level-1].row[3*group+1] ^ final_tree[level-1].row[3*group+2];
                    assign row[2*group+1] = majority(final_tree[level-1].row[3*group], final_tree[level-1].row[3*group+1], final_tree[level-1].row[3*group+2]);
                end

                for (group = 0; group < PREVIOUS % 3; group = group + 1) begin : carry_on
                    assign row[2*(PREVIOUS/3)+group] = final_tree[level-1].row[3*(PREVIOUS/3)+group];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] two_sum = final_tree[FINAL_LEVELS].row[0];
    wire [WIDTH-1:0] two_carry = final_tree[FINAL_LEVELS].row[1];

    reg  [WIDTH-1:0] pair_sum;
    reg  [WIDTH-1:0] pair_carry;

    always @(posedge stage2_clk) begin
        pair_sum <= two_sum;
        pair_carry <= two_carry;
    end

    // ------------------------------------------------------------------------
    // Final add
    // ------------------------------------------------------------------------

    always @(posedge stage3_clk) begin
        power <= pair_sum + pair_carry;
    end

endmodule
