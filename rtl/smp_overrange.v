// ============================================================================
// smp_overrange.v
// Full-scale sample flag of a record
// ============================================================================

module smp_overrange (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        word_clk,
    input  wire        load_valid,
    input  wire        load_first,
    input  wire [63:0] word_samples,
    output reg         overrange
);

    // ------------------------------------------------------------------------
    // Compares on the word registers
    // ------------------------------------------------------------------------

    wire [15:0] sample_0 = word_samples[15:0];
    wire [15:0] sample_1 = word_samples[31:16];
    wire [15:0] sample_2 = word_samples[47:32];
    wire [15:0] sample_3 = word_samples[63:48];

    wire full_scale_0 = (sample_0 == 16'h7FFF) | (sample_0 == 16'h8000);
    wire full_scale_1 = (sample_1 == 16'h7FFF) | (sample_1 == 16'h8000);
    wire full_scale_2 = (sample_2 == 16'h7FFF) | (sample_2 == 16'h8000);
    wire full_scale_3 = (sample_3 == 16'h7FFF) | (sample_3 == 16'h8000);

    wire full_scale_any = full_scale_0 | full_scale_1 | full_scale_2 | full_scale_3;

    // ------------------------------------------------------------------------
    // First beat, beside the words
    // ------------------------------------------------------------------------

    reg word_first;

    always @(posedge word_clk) begin
        word_first <= load_first;
    end

    // ------------------------------------------------------------------------
    // Flag
    // ------------------------------------------------------------------------

    // The flag clock ticks once in the cycle after each loaded beat, when
    // the word registers and word_first hold that beat, so the last beat
    // of a record is counted before the record's result is formed.
    reg word_loaded;

    always @(posedge clk) begin
        if (rst) begin
            word_loaded <= 1'b0;
        end else begin
            word_loaded <= load_valid;
        end
    end

    wire flag_clk;

    smp_clock_gate u_flag_gate (
        .clk     (clk),
        .enable  (word_loaded | rst),
        .scan_en (scan_en),
        .gclk    (flag_clk)
    );

    always @(posedge flag_clk) begin
        if (rst) begin
            overrange <= 1'b0;
        end else begin
            overrange <= full_scale_any | (overrange & ~word_first);
        end
    end

endmodule
