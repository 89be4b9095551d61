// ============================================================================
// smp_lane.v
// Radix-2 butterfly lane, with the split butterfly in lane 0
// ============================================================================

module smp_lane #(
    parameter SPLIT = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_split,
    input  wire [47:0] in_u,
    input  wire [47:0] in_v,
    input  wire [26:0] w_re,
    input  wire [26:0] w_im,
    output wire [49:0] y0,
    output wire [49:0] y1
);

    // Product width: 25-bit difference times 17-bit twiddle, two products
    localparam WIDTH = 42;
    localparam DIGITS = 9;
    localparam ROWS = 2 * DIGITS + 1;
    localparam LEVELS = 4;

    // Every Booth row holds its sign bit inverted, which adds 2^25 at the
    // row's place. The constant takes that back: 87,381 is the sum of 4^i for
    // i = 0 to 8, once for each product.
    localparam [WIDTH-1:0] ROW_CONSTANT = {WIDTH{1'b0}} - ({{(WIDTH-17){1'b0}}, 17'd87381} << 26);

    genvar part;
    genvar digit;
    genvar level;
    genvar group;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    // Digits come from the twiddle unit as one, two and negative
    function [26:0] booth;
        input [2:0]  digit_code;
        input [24:0] value;
        input        flip;
        reg          negative;
        reg   [25:0] magnitude;
        begin
            negative = digit_code[2] ^ flip;
            magnitude = digit_code[0] ? {value[24], value} : (digit_code[1] ? {value, 1'b0} : 26'd0);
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
    reg valid3;
    reg valid4;
    reg split1;
    reg split2;
    reg split3;
    reg split4;

    always @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            valid1 <= in_valid;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            split1 <= (SPLIT != 0) & in_split;
        end
        if (valid1) begin
            split2 <= split1;
        end
        if (valid2) begin
            split3 <= split2;
        end
        if (valid3) begin
            split4 <= split3;
        end
    end

    wire stage1_clk;
    wire stage2_clk;
    wire stage3_clk;
    wire stage4_clk;
    wire stage5_clk;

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

    smp_clock_gate u_stage4_gate (
        .clk     (clk),
        .enable  (valid3 | rst),
        .scan_en (scan_en),
        .gclk    (stage4_clk)
    );

    smp_clock_gate u_stage5_gate (
        .clk     (clk),
        .enable  (valid4 | rst),
        .scan_en (scan_en),
        .gclk    (stage5_clk)
    );

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    reg [47:0] u_q;
    reg [47:0] v_q;

    always @(posedge stage1_clk) begin
        u_q <= in_u;
        v_q <= in_v;
    end

    // ------------------------------------------------------------------------
    // Add and subtract
    // ------------------------------------------------------------------------

    wire [24:0] u_re = {u_q[47], u_q[47:24]};
    wire [24:0] u_im = {u_q[23], u_q[23:0]};
    wire [24:0] v_re = {v_q[47], v_q[47:24]};
    wire [24:0] v_im = {v_q[23], v_q[23:0]};

    wire [24:0] add_re = u_re + v_re;
    wire [24:0] sub_re = u_re - v_re;
    wire [24:0] add_im = u_im + v_im;
    wire [24:0] sub_im = u_im - v_im;

    // The split takes conj(v), which swaps the imaginary sum and difference
    wire        conjugate = (SPLIT != 0) & split1;

    reg  [24:0] sum_re2;
    reg  [24:0] sum_im2;
    reg  [24:0] diff_re2;
    reg  [24:0] diff_im2;

    always @(posedge stage2_clk) begin
        sum_re2 <= add_re;
        diff_re2 <= sub_re;
        sum_im2 <= conjugate ? sub_im : add_im;
        diff_im2 <= conjugate ? add_im : sub_im;
    end

    // ------------------------------------------------------------------------
    // Complex multiply, Booth rows and carry-save tree
    // ------------------------------------------------------------------------

    reg  [24:0] sum_re3;
    reg  [24:0] sum_im3;
    reg  [24:0] sum_re4;
    reg  [24:0] sum_im4;
    wire [26:0] t_high [0:1];
    wire        t_sticky [0:1];

    always @(posedge stage3_clk) begin
        sum_re3 <= sum_re2;
        sum_im3 <= sum_im2;
    end

    always @(posedge stage4_clk) begin
        sum_re4 <= sum_re3;
        sum_im4 <= sum_im3;
    end

    // Part 0 is re = dr wr - di wi, part 1 is im = dr wi + di wr
    generate
        for (part = 0; part < 2; part = part + 1) begin : product
            wire [26:0]      first_digits = (part == 0) ? w_re : w_im;
            wire [26:0]      second_digits = (part == 0) ? w_im : w_re;
            wire             second_flip = (part == 0);
            wire [26:0]      first_pp [0:DIGITS-1];
            wire [26:0]      second_pp [0:DIGITS-1];

            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : rows
                assign first_pp[digit] = booth(first_digits[3*digit+2:3*digit], diff_re2, 1'b0);
                assign second_pp[digit] = booth(second_digits[3*digit+2:3*digit], diff_im2, second_flip);
            end

            wire last_first = first_pp[DIGITS-1][26];
            wire last_second = second_pp[DIGITS-1][26];

            for (level = 0; level <= LEVELS; level = level + 1) begin : tree
                localparam COUNT = rows_after(ROWS, level);

                wire [WIDTH-1:0] row [0:COUNT-1];

                if (level == 0) begin : leaves
                    // Each negate bit rides in the next row of its product
                    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth_rows
                        if (digit == 0) begin : lowest
                            assign row[digit] = {{(WIDTH-26){1'b0}}, ~first_pp[digit][25], first_pp[digit][24:0]};
                            assign row[DIGITS+digit] = {{(WIDTH-26){1'b0}}, ~second_pp[digit][25], second_pp[digit][24:0]};
                        end else begin : upper
                            assign row[digit] = ({{(WIDTH-26){1'b0}}, ~first_pp[digit][25], first_pp[digit][24:0]} << (2 * digit))
                                              | ({{(WIDTH-1){1'b0}}, first_pp[digit-1][26]} << (2 * digit - 2));
                            assign row[DIGITS+digit] = ({{(WIDTH-26){1'b0}}, ~second_pp[digit][25], second_pp[digit][24:0]} << (2 * digit))
                                                     | ({{(WIDTH-1){1'b0}}, second_pp[digit-1][26]} << (2 * digit - 2));
                        end
                    end

                    // The top negate bits sit below bit 26, where ROW_CONSTANT is zero
                    assign row[2*DIGITS] = ROW_CONSTANT
                                         | ({{(WIDTH-1){1'b0}}, last_first ^ last_second} << (2 * DIGITS - 2))
                                         | ({{(WIDTH-1){1'b0}}, last_first & last_second} << (2 * DIGITS - 1));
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

            // Four rows cross into the second multiply stage
            reg  [WIDTH-1:0] kept_a;
            reg  [WIDTH-1:0] kept_b;
            reg  [WIDTH-1:0] kept_c;
            reg  [WIDTH-1:0] kept_d;

            always @(posedge stage3_clk) begin
                kept_a <= tree[LEVELS].row[0];
                kept_b <= tree[LEVELS].row[1];
                kept_c <= tree[LEVELS].row[2];
                kept_d <= tree[LEVELS].row[3];
            end

            // Final add, kept as the part above bit 15 and a sticky bit
            wire [WIDTH-1:0] three_sum = kept_a ^ kept_b ^ kept_c;
            wire [WIDTH-1:0] three_carry = majority(kept_a, kept_b, kept_c);
            wire [WIDTH-1:0] total = (three_sum ^ three_carry ^ kept_d) + majority(three_sum, three_carry, kept_d);

            reg  [26:0] high4;
            reg         sticky4;

            always @(posedge stage4_clk) begin
                high4 <= total[WIDTH-1:15];
                sticky4 <= |total[14:0];
            end

            assign t_high[part] = high4;
            assign t_sticky[part] = sticky4;
        end
    endgenerate

    wire [26:0] t_re4 = t_high[0];
    wire [26:0] t_im4 = t_high[1];
    wire        sticky_re4 = t_sticky[0];
    wire        sticky_im4 = t_sticky[1];

    // ------------------------------------------------------------------------
    // Round half to even and halve
    // ------------------------------------------------------------------------

    // u' = rhe(u + v, 1)
    wire [23:0] u_out_re = sum_re4[24:1] + {23'd0, sum_re4[0] & sum_re4[1]};
    wire [23:0] u_out_im = sum_im4[24:1] + {23'd0, sum_im4[0] & sum_im4[1]};

    // v' = rhe(T, 16), or X1 = rhe(2^15 S + T, 16) in the split
    wire [24:0] s_or_zero_re = (SPLIT != 0 && split4) ? sum_re4 : 25'd0;
    wire [24:0] s_or_zero_im = (SPLIT != 0 && split4) ? sum_im4 : 25'd0;

    wire [1:0]  low_x1_re = s_or_zero_re[1:0] + t_re4[1:0];
    wire [1:0]  low_x1_im = s_or_zero_im[1:0] + t_im4[1:0];
    wire        up_x1_re = low_x1_re[0] & (sticky_re4 | low_x1_re[1]);
    wire        up_x1_im = low_x1_im[0] & (sticky_im4 | low_x1_im[1]);
    wire [27:0] x1_sum_re = {{3{s_or_zero_re[24]}}, s_or_zero_re} + {t_re4[26], t_re4} + {26'd0, up_x1_re, 1'b0};
    wire [27:0] x1_sum_im = {{3{s_or_zero_im[24]}}, s_or_zero_im} + {t_im4[26], t_im4} + {26'd0, up_x1_im, 1'b0};

    generate
        if (SPLIT != 0) begin : split_round
            // X2 = rhe(2^15 S - T, 16). Negating T keeps the sticky bit and carries
            // into bit 15 only when the sticky bit is clear
            wire [26:0] t_re_inverted = ~t_re4;
            wire [26:0] t_im_inverted = ~t_im4;
            wire [1:0]  low_x2_re = sum_re4[1:0] + t_re_inverted[1:0] + {1'b0, ~sticky_re4};
            wire [1:0]  low_x2_im = sum_im4[1:0] + t_im_inverted[1:0] + {1'b0, ~sticky_im4};
            wire        up_x2_re = low_x2_re[0] & (sticky_re4 | low_x2_re[1]);
            wire        up_x2_im = low_x2_im[0] & (sticky_im4 | low_x2_im[1]);
            wire [27:0] x2_sum_re = {{3{sum_re4[24]}}, sum_re4} + {t_re_inverted[26], t_re_inverted} + {27'd0, ~sticky_re4} + {26'd0, up_x2_re, 1'b0};
            wire [27:0] x2_sum_im = {{3{sum_im4[24]}}, sum_im4} + {t_im_inverted[26], t_im_inverted} + {27'd0, ~sticky_im4} + {26'd0, up_x2_im, 1'b0};

            reg  [49:0] y0_q;
            reg  [49:0] y1_q;

            always @(posedge stage5_clk) begin
                if (split4) begin
                    y0_q <= {x1_sum_re[25:1], x1_sum_im[25:1]};
                    y1_q <= {x2_sum_re[25:1], x2_sum_im[25:1]};
                end else begin
                    y0_q <= {u_out_re[23], u_out_re, u_out_im[23], u_out_im};
                    y1_q <= {x1_sum_re[25:1], x1_sum_im[25:1]};
                end
            end

            assign y0 = y0_q;
            assign y1 = y1_q;

            wire unused_round = x1_sum_re[27] ^ x1_sum_re[26] ^ x1_sum_re[0] ^ x1_sum_im[27] ^ x1_sum_im[26] ^ x1_sum_im[0]
                              ^ x2_sum_re[27] ^ x2_sum_re[26] ^ x2_sum_re[0] ^ x2_sum_im[27] ^ x2_sum_im[26] ^ x2_sum_im[0];
        end else begin : pass_round
            reg  [47:0] y0_q;
            reg  [47:0] y1_q;

            always @(posedge stage5_clk) begin
                y0_q <= {u_out_re, u_out_im};
                y1_q <= {x1_sum_re[24:1], x1_sum_im[24:1]};
            end

            assign y0 = {y0_q[47], y0_q[47:24], y0_q[23], y0_q[23:0]};
            assign y1 = {y1_q[47], y1_q[47:24], y1_q[23], y1_q[23:0]};

            wire unused_round = x1_sum_re[27] ^ x1_sum_re[26] ^ x1_sum_re[25] ^ x1_sum_re[0] ^ x1_sum_im[27] ^ x1_sum_im[26] ^ x1_sum_im[25] ^ x1_sum_im[0]
                              ^ split4 ^ in_split;
        end
    endgenerate

endmodule
