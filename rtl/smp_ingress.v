// ============================================================================
// smp_ingress.v
// Sample stream port registers and packet framing
// ============================================================================

module smp_ingress (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_ahead,
    input  wire        scan_en,

    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire [3:0]  s_axis_tid,
    input  wire [1:0]  s_axis_tuser,

    output reg         beat_valid,
    output reg         beat_first,
    output reg         beat_last,
    output reg         beat_framing,
    output reg  [63:0] beat_data,
    output reg  [3:0]  beat_tid,
    output reg         beat_command,

    input  wire        response_done
);

    reg in_packet;
    reg waiting;

    wire accept    = s_axis_tvalid & s_axis_tready;
    wire first     = s_axis_tuser[1];
    wire starts    = accept & first & ~in_packet;
    wire continues = accept & ~first & in_packet;
    wire framing   = accept & first & in_packet;

    // A packet ends on its last beat or on a first beat inside it
    wire ends = framing | ((starts | continues) & s_axis_tlast);

    // ------------------------------------------------------------------------
    // Packet state and ready
    // ------------------------------------------------------------------------

    // Ready drops after the end of a packet and comes back once the packet's
    // response has left, so the next packet always finds the controller idle.
    always @(posedge clk) begin
        if (rst) begin
            in_packet <= 1'b0;
            waiting   <= 1'b0;
        end else begin
            if (ends) begin
                in_packet <= 1'b0;
            end else if (starts) begin
                in_packet <= 1'b1;
            end

            if (ends) begin
                waiting <= 1'b1;
            end else if (waiting & response_done) begin
                waiting <= 1'b0;
            end
        end
    end

    // Ready also falls at rst_ahead, one edge ahead of the unit's reset, so
    // that no beat is accepted at the edge at which that reset first acts.
    always @(posedge clk) begin
        if (rst | rst_ahead) begin
            s_axis_tready <= 1'b0;
        end else if (ends) begin
            s_axis_tready <= 1'b0;
        end else if (waiting) begin
            if (response_done) begin
                s_axis_tready <= 1'b1;
            end
        end else begin
            s_axis_tready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Beat events
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            beat_valid   <= 1'b0;
            beat_first   <= 1'b0;
            beat_framing <= 1'b0;
        end else begin
            beat_valid   <= starts | continues;
            beat_first   <= starts;
            beat_framing <= framing;
        end
    end

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    wire port_clk;

    smp_clock_gate u_port_gate (
        .clk     (clk),
        .enable  (accept | rst),
        .scan_en (scan_en),
        .gclk    (port_clk)
    );

    always @(posedge port_clk) begin
        beat_data    <= s_axis_tdata;
        beat_tid     <= s_axis_tid;
        beat_command <= s_axis_tuser[0];
        beat_last    <= s_axis_tlast;
    end

endmodule
