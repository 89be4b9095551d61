// ============================================================================
// smp_xbar_write.v
// Lane, power and loader words to the bank write registers
// ============================================================================

module smp_xbar_write #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [399:0] lane_y,
    input  wire [47:0]  power0,
    input  wire [47:0]  power1,
    input  wire [47:0]  load_even,
    input  wire [47:0]  load_odd,
    input  wire [31:0]  select,
    input  wire         hold_capture,
    output wire [383:0] bank_wdata
);

    // Select codes per bank
    localparam [3:0] FROM_POWER0 = 4'd8;
    localparam [3:0] FROM_POWER1 = 4'd9;
    localparam [3:0] FROM_HELD = 4'd10;
    localparam [3:0] FROM_LOAD_EVEN = 4'd11;
    localparam [3:0] FROM_LOAD_ODD = 4'd12;

    // Lane codes in use: 0 to 7 with four lanes, 0 to 3 with two
    localparam [2:0] LANE_CODES = 2 * LANES - 1;

    genvar source;
    genvar bank;

    // ------------------------------------------------------------------------
    // Held power of bin N/2
    // ------------------------------------------------------------------------

    reg  [47:0] held;
    wire        held_clk;

    smp_clock_gate u_held_gate (
        .clk     (clk),
        .enable  (hold_capture | rst),
        .scan_en (scan_en),
        .gclk    (held_clk)
    );

    always @(posedge held_clk) begin
        held <= power1;
    end

    // ------------------------------------------------------------------------
    // Lane words, codes 0 to 7 (lane l output h is code 2l + h)
    // ------------------------------------------------------------------------

    wire [47:0] lane_word [0:7];
    wire [7:0]  unused_sign;

    generate
        for (source = 0; source < 8; source = source + 1) begin : lane_words
            wire [49:0] y = lane_y[50*source+:50];

            assign lane_word[source] = {y[48:25], y[23:0]};
            assign unused_sign[source] = y[49] ^ y[24];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank selects
    // ------------------------------------------------------------------------

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : banks
            wire [3:0] code = select[4*bank+:4];
            reg  [47:0] data;

            always @(*) begin
                case (code)
                    FROM_POWER0:    data = power0;
                    FROM_POWER1:    data = power1;
                    FROM_HELD:      data = held;
                    FROM_LOAD_EVEN: data = load_even;
                    FROM_LOAD_ODD:  data = load_odd;
                    default:        data = lane_word[code[2:0] & LANE_CODES];
                endcase
            end

            assign bank_wdata[48*bank+:48] = data;
        end
    endgenerate

endmodule
