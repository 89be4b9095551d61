// ============================================================================
// smp_metrics.v
// Bin classes, power sums, spur search and decibel results
// ============================================================================

module smp_metrics (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        start,
    input  wire [3:0]  log2n,
    input  wire [10:0] m,
    input  wire [3:0]  harm,

    input  wire        pw_valid,
    input  wire        pw_last,
    input  wire [47:0] pw0,
    input  wire [11:0] pw0_bin,
    input  wire        pw1_valid,
    input  wire [47:0] pw1,
    input  wire [11:0] pw1_bin,

    output reg         ready,
    output reg  [3:0]  flags,
    output reg  [11:0] spur,
    output reg  [15:0] snr,
    output reg  [15:0] thd,
    output reg  [15:0] sinad,
    output reg  [15:0] sfdr
);

    // ------------------------------------------------------------------------
    // Record settings
    // ------------------------------------------------------------------------

    // The controller sits at the far side of the block, so its settings are
    // copied here at the start of the record and only the copies fan out.
    reg [3:0]  size_log2n;
    reg [10:0] fundamental;
    reg [3:0]  harmonics;

    wire settings_clk;

    smp_clock_gate u_settings_gate (
        .clk     (clk),
        .enable  (start | rst),
        .scan_en (scan_en),
        .gclk    (settings_clk)
    );

    always @(posedge settings_clk) begin
        size_log2n  <= log2n;
        fundamental <= m;
        harmonics   <= harm;
    end

    // Clears run one cycle after start, from a local register
    reg begin_record;

    always @(posedge clk) begin
        if (rst) begin
            begin_record <= 1'b0;
        end else begin
            begin_record <= start;
        end
    end

    // Bin N/2 and the bin mask N - 1
    wire [11:0] half = {size_log2n == 4'd12, size_log2n == 4'd11, size_log2n == 4'd10, 9'd0};
    wire [11:0] mask = {size_log2n == 4'd12, size_log2n != 4'd10, 10'h3FF};

    // ------------------------------------------------------------------------
    // Harmonic bins
    // ------------------------------------------------------------------------

    // Nine steps after the start give the folded bins of harmonics 2 to 10, the
    // lowest in bits 11:0. Entries past HARM are masked at the compare.
    reg  [3:0]   harmonic_step;
    reg  [11:0]  harmonic_sum;
    reg  [107:0] harmonic_bins;

    wire harmonic_busy = (harmonic_step != 4'd9);

    wire [11:0] harmonic_next      = harmonic_sum + {1'b0, fundamental};
    wire [11:0] harmonic_wrapped   = harmonic_next & mask;
    wire [11:0] harmonic_reflected = {half[10:0], 1'b0} - harmonic_wrapped;
    wire [11:0] harmonic_folded    = (harmonic_wrapped > half) ? harmonic_reflected
                                                               : harmonic_wrapped;

    wire harmonic_clk;

    smp_clock_gate u_harmonic_gate (
        .clk     (clk),
        .enable  (begin_record | harmonic_busy | rst),
        .scan_en (scan_en),
        .gclk    (harmonic_clk)
    );

    always @(posedge harmonic_clk) begin
        if (rst) begin
            harmonic_step <= 4'd9;
        end else if (begin_record) begin
            harmonic_step <= 4'd0;
        end else begin
            harmonic_step <= harmonic_step + 4'd1;
        end

        if (begin_record) begin
            harmonic_sum <= {1'b0, fundamental};
        end else begin
            harmonic_sum  <= harmonic_wrapped;
            harmonic_bins <= {harmonic_folded, harmonic_bins[107:12]};
        end
    end

    reg [8:0] harmonic_mask;
    integer h;
    always @* begin
        for (h = 0; h < 9; h = h + 1) begin
            harmonic_mask[h] = (harmonics > h[3:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1, input registers
    // ------------------------------------------------------------------------

    reg        s1_valid;
    reg        s1_last;
    reg        s1_second;
    reg [47:0] s1_power0;
    reg [47:0] s1_power1;
    reg [11:0] s1_bin0;
    reg [11:0] s1_bin1;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= pw_valid;
        end
    end

    wire s1_clk;

    smp_clock_gate u_s1_gate (
        .clk     (clk),
        .enable  (pw_valid | rst),
        .scan_en (scan_en),
        .gclk    (s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_last   <= pw_last;
        s1_second <= pw1_valid;
        s1_power0 <= pw0;
        s1_power1 <= pw1;
        s1_bin0   <= pw0_bin;
        s1_bin1   <= pw1_bin;
    end

    // ------------------------------------------------------------------------
    // Stage 2, bin classes and weighted powers
    // ------------------------------------------------------------------------

    reg [8:0] harmonic_hit0;
    reg [8:0] harmonic_hit1;
    integer k;
    always @* begin
        for (k = 0; k < 9; k = k + 1) begin
            harmonic_hit0[k] = harmonic_mask[k] & (s1_bin0 == harmonic_bins[12*k +: 12]);
            harmonic_hit1[k] = harmonic_mask[k] & (s1_bin1 == harmonic_bins[12*k +: 12]);
        end
    end

    wire valid0 = s1_valid;
    wire valid1 = s1_valid & s1_second;

    wire signal0  = valid0 & (s1_bin0 == {1'b0, fundamental});
    wire signal1  = valid1 & (s1_bin1 == {1'b0, fundamental});
    wire in_band0 = valid0 & (s1_bin0 != 12'd0) & (s1_bin0 != {1'b0, fundamental});
    wire in_band1 = valid1 & (s1_bin1 != 12'd0) & (s1_bin1 != {1'b0, fundamental});
    wire harmful0 = in_band0 & (|harmonic_hit0);
    wire harmful1 = in_band1 & (|harmonic_hit1);

    // Bins below N/2 carry half of their tone, so their power is doubled
    wire [48:0] weighted0 = (s1_bin0 == half) ? {1'b0, s1_power0} : {s1_power0, 1'b0};
    wire [48:0] weighted1 = (s1_bin1 == half) ? {1'b0, s1_power1} : {s1_power1, 1'b0};

    reg        s2_valid;
    reg        s2_last;
    reg        s2_signal0;
    reg        s2_signal1;
    reg        s2_spur0;
    reg        s2_spur1;
    reg        s2_harmonic0;
    reg        s2_harmonic1;
    reg        s2_noise0;
    reg        s2_noise1;
    reg [48:0] s2_q0;
    reg [48:0] s2_q1;
    reg [11:0] s2_bin0;
    reg [11:0] s2_bin1;

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    wire s2_clk;

    smp_clock_gate u_s2_gate (
        .clk     (clk),
        .enable  (s1_valid | rst),
        .scan_en (scan_en),
        .gclk    (s2_clk)
    );

    always @(posedge s2_clk) begin
        s2_last      <= s1_last;
        s2_signal0   <= signal0;
        s2_signal1   <= signal1;
        s2_spur0     <= in_band0;
        s2_spur1     <= in_band1;
        s2_harmonic0 <= harmful0;
        s2_harmonic1 <= harmful1;
        s2_noise0    <= in_band0 & ~harmful0;
        s2_noise1    <= in_band1 & ~harmful1;
        s2_q0        <= weighted0;
        s2_q1        <= weighted1;
        s2_bin0      <= s1_bin0;
        s2_bin1      <= s1_bin1;
    end

    // ------------------------------------------------------------------------
    // Stage 3, pair sums, signal and spur search
    // ------------------------------------------------------------------------

    wire [48:0] harmonic_q0 = s2_harmonic0 ? s2_q0 : 49'd0;
    wire [48:0] harmonic_q1 = s2_harmonic1 ? s2_q1 : 49'd0;
    wire [48:0] noise_q0    = s2_noise0 ? s2_q0 : 49'd0;
    wire [48:0] noise_q1    = s2_noise1 ? s2_q1 : 49'd0;
    wire [48:0] other_q0    = (s2_harmonic0 | s2_noise0) ? s2_q0 : 49'd0;
    wire [48:0] other_q1    = (s2_harmonic1 | s2_noise1) ? s2_q1 : 49'd0;

    reg        s3_valid;
    reg        s3_last;
    reg [49:0] s3_harmonic;
    reg [49:0] s3_noise;
    reg [49:0] s3_other;

    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    wire s3_clk;

    smp_clock_gate u_s3_gate (
        .clk     (clk),
        .enable  (s2_valid | rst),
        .scan_en (scan_en),
        .gclk    (s3_clk)
    );

    always @(posedge s3_clk) begin
        s3_last     <= s2_last;
        s3_harmonic <= {1'b0, harmonic_q0} + {1'b0, harmonic_q1};
        s3_noise    <= {1'b0, noise_q0} + {1'b0, noise_q1};
        s3_other    <= {1'b0, other_q0} + {1'b0, other_q1};
    end

    // Signal power
    reg [48:0] signal_power;

    wire signal_clk;

    smp_clock_gate u_signal_gate (
        .clk     (clk),
        .enable  (begin_record | (s2_valid & (s2_signal0 | s2_signal1)) | rst),
        .scan_en (scan_en),
        .gclk    (signal_clk)
    );

    always @(posedge signal_clk) begin
        if (begin_record) begin
            signal_power <= 49'd0;
        end else if (s2_signal0) begin
            signal_power <= s2_q0;
        end else begin
            signal_power <= s2_q1;
        end
    end

    // Spur search, one running maximum per stream. Stream 0 rises in bin
    // order and keeps the first maximum, stream 1 falls and keeps the last,
    // so both hold the smallest bin of their maximum.
    reg        have0;
    reg        have1;
    reg [48:0] max0;
    reg [48:0] max1;
    reg [11:0] max_bin0;
    reg [11:0] max_bin1;

    wire take0 = s2_valid & s2_spur0 & (~have0 | (s2_q0 > max0));
    wire take1 = s2_valid & s2_spur1 & (~have1 | (s2_q1 >= max1));

    always @(posedge clk) begin
        if (rst | begin_record) begin
            have0 <= 1'b0;
            have1 <= 1'b0;
        end else begin
            if (take0) begin
                have0 <= 1'b1;
            end
            if (take1) begin
                have1 <= 1'b1;
            end
        end
    end

    wire spur_clk;

    smp_clock_gate u_spur_gate (
        .clk     (clk),
        .enable  (s2_valid | rst),
        .scan_en (scan_en),
        .gclk    (spur_clk)
    );

    always @(posedge spur_clk) begin
        if (take0) begin
            max0     <= s2_q0;
            max_bin0 <= s2_bin0;
        end
        if (take1) begin
            max1     <= s2_q1;
            max_bin1 <= s2_bin1;
        end
    end

    // ------------------------------------------------------------------------
    // Stages 4 and 5, 64-bit sums
    // ------------------------------------------------------------------------

    // The low 32 bits add in stage 4 and the high bits one cycle later with
    // the registered carry, which halves the adder in each loop.
    reg        s4_valid;
    reg [31:0] harmonic_low;
    reg [31:0] noise_low;
    reg [31:0] other_low;
    reg        harmonic_carry;
    reg        noise_carry;
    reg        other_carry;
    reg [17:0] harmonic_top;
    reg [17:0] noise_top;
    reg [17:0] other_top;
    reg [31:0] harmonic_high;
    reg [31:0] noise_high;
    reg [31:0] other_high;

    always @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    wire [32:0] harmonic_add = {1'b0, harmonic_low} + {1'b0, s3_harmonic[31:0]};
    wire [32:0] noise_add    = {1'b0, noise_low} + {1'b0, s3_noise[31:0]};
    wire [32:0] other_add    = {1'b0, other_low} + {1'b0, s3_other[31:0]};

    wire sum_clk;

    smp_clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (begin_record | s3_valid | s4_valid | rst),
        .scan_en (scan_en),
        .gclk    (sum_clk)
    );

    always @(posedge sum_clk) begin
        if (begin_record) begin
            harmonic_low   <= 32'd0;
            noise_low      <= 32'd0;
            other_low      <= 32'd0;
            harmonic_carry <= 1'b0;
            noise_carry    <= 1'b0;
            other_carry    <= 1'b0;
            harmonic_top   <= 18'd0;
            noise_top      <= 18'd0;
            other_top      <= 18'd0;
        end else if (s3_valid) begin
            harmonic_low   <= harmonic_add[31:0];
            noise_low      <= noise_add[31:0];
            other_low      <= other_add[31:0];
            harmonic_carry <= harmonic_add[32];
            noise_carry    <= noise_add[32];
            other_carry    <= other_add[32];
            harmonic_top   <= s3_harmonic[49:32];
            noise_top      <= s3_noise[49:32];
            other_top      <= s3_other[49:32];
        end else begin
            harmonic_carry <= 1'b0;
            noise_carry    <= 1'b0;
            other_carry    <= 1'b0;
            harmonic_top   <= 18'd0;
            noise_top      <= 18'd0;
            other_top      <= 18'd0;
        end

        // The carry and top bits are zero when no pair went in, so the high
        // words add without a valid select
        if (begin_record) begin
            harmonic_high <= 32'd0;
            noise_high    <= 32'd0;
            other_high    <= 32'd0;
        end else begin
            harmonic_high <= harmonic_high + {14'd0, harmonic_top} + {31'd0, harmonic_carry};
            noise_high    <= noise_high + {14'd0, noise_top} + {31'd0, noise_carry};
            other_high    <= other_high + {14'd0, other_top} + {31'd0, other_carry};
        end
    end

    // ------------------------------------------------------------------------
    // Spur merge
    // ------------------------------------------------------------------------

    // Every bin of stream 0 lies below every bin of stream 1
    wire pick0 = have0 & (~have1 | (max0 >= max1));

    reg [48:0] spur_power;

    wire merge_now = s3_valid & s3_last;

    wire merge_clk;

    smp_clock_gate u_merge_gate (
        .clk     (clk),
        .enable  (merge_now | rst),
        .scan_en (scan_en),
        .gclk    (merge_clk)
    );

    always @(posedge merge_clk) begin
        spur_power <= pick0 ? max0 : (have1 ? max1 : 49'd0);
        spur       <= pick0 ? max_bin0 : (have1 ? max_bin1 : 12'd0);
    end

    // ------------------------------------------------------------------------
    // Logarithm unit
    // ------------------------------------------------------------------------

    // The five operands follow the last pair one a cycle: signal, spur,
    // noise, harmonics and noise plus harmonics, each as soon as it is final.
    reg  [3:0] issue;
    wire       issue_signal = merge_now;

    always @(posedge clk) begin
        if (rst) begin
            issue <= 4'd0;
        end else begin
            issue <= {issue[2:0], issue_signal};
        end
    end

    reg [63:0] operand;
    reg [2:0]  operand_tag;
    always @* begin
        operand     = {15'd0, signal_power};
        operand_tag = 3'd0;
        if (issue[0]) begin
            operand     = {15'd0, spur_power};
            operand_tag = 3'd1;
        end else if (issue[1]) begin
            operand     = {noise_high, noise_low};
            operand_tag = 3'd2;
        end else if (issue[2]) begin
            operand     = {harmonic_high, harmonic_low};
            operand_tag = 3'd3;
        end else if (issue[3]) begin
            operand     = {other_high, other_low};
            operand_tag = 3'd4;
        end
    end

    wire operand_valid = issue_signal | (|issue);

    // Leading one in two levels, byte then bit
    reg [7:0] byte_any;
    reg [2:0] byte_top [0:7];
    integer b;
    integer j;
    always @* begin
        for (b = 0; b < 8; b = b + 1) begin
            byte_any[b] = |operand[8*b +: 8];
            byte_top[b] = 3'd0;
            for (j = 0; j < 8; j = j + 1) begin
                if (operand[8*b + j]) begin
                    byte_top[b] = j[2:0];
                end
            end
        end
    end

    reg [2:0] top_byte;
    integer g;
    always @* begin
        top_byte = 3'd0;
        for (g = 0; g < 8; g = g + 1) begin
            if (byte_any[g]) begin
                top_byte = g[2:0];
            end
        end
    end

    wire [5:0] exponent = {top_byte, byte_top[top_byte]};

    reg        l1_valid;
    reg        l1_zero;
    reg [2:0]  l1_tag;
    reg [5:0]  l1_exponent;
    reg [63:0] l1_operand;

    reg        l2_valid;
    reg        l2_zero;
    reg [2:0]  l2_tag;
    reg [5:0]  l2_exponent;
    reg [7:0]  l2_mantissa;

    reg        l3_valid;
    reg        l3_zero;
    reg [2:0]  l3_tag;
    reg [17:0] l3_log;

    always @(posedge clk) begin
        if (rst) begin
            l1_valid <= 1'b0;
            l2_valid <= 1'b0;
            l3_valid <= 1'b0;
        end else begin
            l1_valid <= operand_valid;
            l2_valid <= l1_valid;
            l3_valid <= l2_valid;
        end
    end

    wire [71:0] padded   = {l1_operand, 8'd0};
    wire [7:0]  mantissa = padded[{1'b0, l1_exponent} +: 8];

    wire [11:0] fraction;

    smp_log2_table u_log2_table (
        .m (l2_mantissa),
        .t (fraction)
    );

    wire log_clk;

    smp_clock_gate u_log_gate (
        .clk     (clk),
        .enable  (operand_valid | l1_valid | l2_valid | rst),
        .scan_en (scan_en),
        .gclk    (log_clk)
    );

    always @(posedge log_clk) begin
        l1_zero     <= (operand == 64'd0);
        l1_tag      <= operand_tag;
        l1_exponent <= exponent;
        l1_operand  <= operand;

        l2_zero     <= l1_zero;
        l2_tag      <= l1_tag;
        l2_exponent <= l1_exponent;
        l2_mantissa <= mantissa;

        l3_zero <= l2_zero;
        l3_tag  <= l2_tag;
        l3_log  <= {l2_exponent, fraction};
    end

    // ------------------------------------------------------------------------
    // Decibels
    // ------------------------------------------------------------------------

    localparam [1:0] SNR   = 2'd0;
    localparam [1:0] THD   = 2'd1;
    localparam [1:0] SINAD = 2'd2;
    localparam [1:0] SFDR  = 2'd3;

    reg [17:0] signal_log;
    reg        signal_zero;

    wire signal_log_clk;

    smp_clock_gate u_signal_log_gate (
        .clk     (clk),
        .enable  ((l3_valid & (l3_tag == 3'd0)) | rst),
        .scan_en (scan_en),
        .gclk    (signal_log_clk)
    );

    always @(posedge signal_log_clk) begin
        signal_log  <= l3_log;
        signal_zero <= l3_zero;
    end

    // THD is the only ratio with the signal below the line
    wire        below      = (l3_tag == 3'd3);
    wire [18:0] difference = below ? ({1'b0, l3_log} - {1'b0, signal_log})
                                   : ({1'b0, signal_log} - {1'b0, l3_log});

    reg [1:0] metric;
    always @* begin
        case (l3_tag)
            3'd1:    metric = SFDR;
            3'd2:    metric = SNR;
            3'd3:    metric = THD;
            default: metric = SINAD;
        endcase
    end

    wire ratio_valid = l3_valid & (l3_tag != 3'd0);

    reg        d_valid;
    reg        d_num_zero;
    reg        d_den_zero;
    reg [1:0]  d_metric;
    reg [18:0] d_difference;

    reg        p_valid;
    reg        p_num_zero;
    reg        p_den_zero;
    reg [1:0]  p_metric;
    reg [17:0] p_product;

    always @(posedge clk) begin
        if (rst) begin
            d_valid <= 1'b0;
            p_valid <= 1'b0;
        end else begin
            d_valid <= ratio_valid;
            p_valid <= d_valid;
        end
    end

    // 12,330 = 3 * 4,096 + 42, with 32,768 added for the rounding
    wire [33:0] wide    = {{15{d_difference[18]}}, d_difference};
    wire [33:0] product = (wide << 13) + (wide << 12) + (wide << 5) + (wide << 3) + (wide << 1)
                        + 34'd32768;

    wire unused_fraction = ^product[15:0];

    wire db_clk;

    smp_clock_gate u_db_gate (
        .clk     (clk),
        .enable  (ratio_valid | d_valid | rst),
        .scan_en (scan_en),
        .gclk    (db_clk)
    );

    always @(posedge db_clk) begin
        d_num_zero   <= below ? l3_zero : signal_zero;
        d_den_zero   <= below ? signal_zero : l3_zero;
        d_metric     <= metric;
        d_difference <= difference;

        p_num_zero <= d_num_zero;
        p_den_zero <= d_den_zero;
        p_metric   <= d_metric;
        p_product  <= product[33:16];
    end

    // ------------------------------------------------------------------------
    // Saturation and results
    // ------------------------------------------------------------------------

    wire [17:0] shifted   = p_product;
    wire        too_high  = ~shifted[17] & (shifted[16:15] != 2'b00);
    wire        too_low   = shifted[17] & (shifted[16:15] != 2'b11);

    reg [15:0] value;
    reg        saturated;
    always @* begin
        value     = shifted[15:0];
        saturated = 1'b0;
        if (p_num_zero) begin
            value     = 16'h8000;
            saturated = 1'b1;
        end else if (p_den_zero | too_high) begin
            value     = 16'h7FFF;
            saturated = 1'b1;
        end else if (too_low) begin
            value     = 16'h8000;
            saturated = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst | begin_record) begin
            ready <= 1'b0;
        end else if (p_valid & (p_metric == SINAD)) begin
            ready <= 1'b1;
        end
    end

    wire result_clk;

    smp_clock_gate u_result_gate (
        .clk     (clk),
        .enable  (p_valid | rst),
        .scan_en (scan_en),
        .gclk    (result_clk)
    );

    always @(posedge result_clk) begin
        if (p_valid) begin
            flags[p_metric] <= saturated;
            case (p_metric)
                SNR:     snr   <= value;
                THD:     thd   <= value;
                SINAD:   sinad <= value;
                default: sfdr  <= value;
            endcase
        end
    end

endmodule
