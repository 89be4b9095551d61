// ============================================================================
// smp_egress.v
// Result and response packets, readback queue, m_axis skid buffer
// ============================================================================

module smp_egress (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_ahead,
    input  wire        scan_en,

    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,
    output wire [3:0]  m_axis_tid,
    output wire [1:0]  m_axis_tuser,

    input  wire        reply_valid,
    input  wire        reply_command,
    input  wire [3:0]  reply_tid,
    input  wire [7:0]  reply_status,
    input  wire [7:0]  reply_opcode,
    input  wire [11:0] reply_first,
    input  wire [11:0] reply_count,
    input  wire        reply_identity,
    input  wire        reply_readback,
    input  wire        reply_wait,
    input  wire [63:0] identity,
    input  wire [3:0]  record_log2n,
    input  wire [11:0] record_m,
    input  wire        overrange,

    input  wire        metrics_ready,
    input  wire [3:0]  metrics_flags,
    input  wire [11:0] metrics_spur,
    input  wire [15:0] metrics_snr,
    input  wire [15:0] metrics_thd,
    input  wire [15:0] metrics_sinad,
    input  wire [15:0] metrics_sfdr,

    input  wire        rbd_valid,
    input  wire [47:0] rbd_power,
    input  wire [11:0] rbd_bin,

    output reg         credit_return,
    output reg         response_done
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] HEAD = 2'd1;
    localparam [1:0] BODY = 2'd2;

    localparam [7:0] ST_OK = 8'h00;

    reg  [1:0]  phase;
    reg  [11:0] body_left;
    reg         skid_valid;
    reg         out_valid;
    reg  [70:0] skid_beat;
    reg  [70:0] out_beat;

    // ------------------------------------------------------------------------
    // Readback queue
    // ------------------------------------------------------------------------

    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    reg  [3:0] level;
    wire [59:0] queue_entries [0:7];

    wire queue_pop;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_queue
            wire       slot_clk;
            reg [59:0] entry;

            smp_clock_gate u_slot_gate (
                .clk     (clk),
                .enable  ((rbd_valid & (write_pointer == slot)) | rst),
                .scan_en (scan_en),
                .gclk    (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= {rbd_bin, rbd_power};
            end

            assign queue_entries[slot] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            level         <= 4'd0;
        end else begin
            if (rbd_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (queue_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            level <= level + {3'd0, rbd_valid} - {3'd0, queue_pop};
        end
    end

    wire [59:0] queue_head = queue_entries[read_pointer];

    // ------------------------------------------------------------------------
    // Beat sequence
    // ------------------------------------------------------------------------

    wire result_ok = (reply_status == ST_OK);

    wire [63:0] record_head = {19'd0, result_ok & overrange, record_m,
                               result_ok ? metrics_spur : 12'd0,
                               record_log2n, 4'd0,
                               result_ok ? metrics_flags : 4'd0,
                               reply_status};

    wire [63:0] record_body = result_ok ? {metrics_sfdr, metrics_sinad, metrics_thd, metrics_snr}
                                        : 64'd0;

    wire [63:0] command_head = {20'd0, reply_count, 4'd0, reply_first, reply_status, reply_opcode};

    wire [63:0] command_body = reply_identity ? identity : {4'd0, queue_head};

    wire head = (phase == HEAD);

    wire in_valid = (head & (~reply_wait | metrics_ready)) |
                    ((phase == BODY) & (~reply_readback | (level != 4'd0)));

    wire in_fire = in_valid & ~skid_valid;

    wire [63:0] in_data = head ? (reply_command ? command_head : record_head)
                               : (reply_command ? command_body : record_body);

    wire in_last = head ? (body_left == 12'd0) : (body_left == 12'd1);

    wire [70:0] in_beat = {head, reply_command, reply_tid, in_last, in_data};

    assign queue_pop = in_fire & (phase == BODY) & reply_readback;

    always @(posedge clk) begin
        if (rst) begin
            phase         <= IDLE;
            body_left     <= 12'd0;
            credit_return <= 1'b0;
        end else begin
            credit_return <= queue_pop;
            case (phase)
                IDLE: begin
                    if (reply_valid) begin
                        phase     <= HEAD;
                        body_left <= reply_command ? reply_count : 12'd1;
                    end
                end
                HEAD: begin
                    if (in_fire) begin
                        phase <= in_last ? IDLE : BODY;
                    end
                end
                default: begin
                    if (in_fire) begin
                        body_left <= body_left - 12'd1;
                        if (in_last) begin
                            phase <= IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    // m_axis_tready drives only the valid flags, the done pulse and the
    // enable of the output gate, one gate level each, so that its fan-out
    // stays small after the 360 ps spent outside the block.
    wire [70:0] next_beat = skid_valid ? skid_beat : in_beat;

    // The valid flags also fall at rst_ahead, one edge ahead of the unit's
    // reset, so that no beat leaves at the edge at which that reset first
    // acts.
    wire quiet       = rst | rst_ahead;
    wire ready_valid = ~quiet & (skid_valid | in_fire);
    wire stall_valid = ~quiet & (out_valid | skid_valid | in_fire);
    wire skid_hold   = ~rst & out_valid & (skid_valid | in_fire);
    wire load_out    = (m_axis_tready | ~out_valid) & (skid_valid | in_valid);

    // port_valid copies out_valid for the port alone, to keep the output
    // flop lightly loaded against the 360 ps outside the block
    reg port_valid;

    always @(posedge clk) begin
        out_valid     <= m_axis_tready ? ready_valid : stall_valid;
        port_valid    <= m_axis_tready ? ready_valid : stall_valid;
        skid_valid    <= m_axis_tready ? 1'b0 : skid_hold;
        response_done <= m_axis_tready & out_valid & out_beat[64] & ~rst;
    end

    wire skid_clk;

    smp_clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (in_fire | rst),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_beat <= in_beat;
    end

    wire out_clk;

    smp_clock_gate u_out_gate (
        .clk     (clk),
        .enable  (load_out | rst),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    // The flag fields are reset so that tlast, tuser and tid are known
    // while m_axis_tvalid is low
    always @(posedge out_clk) begin
        if (rst) begin
            out_beat[70:64] <= 7'd0;
        end else begin
            out_beat[70:64] <= next_beat[70:64];
        end
        out_beat[63:0] <= next_beat[63:0];
    end

    assign m_axis_tdata  = out_beat[63:0];
    assign m_axis_tlast  = out_beat[64];
    assign m_axis_tid    = out_beat[68:65];
    assign m_axis_tuser  = out_beat[70:69];
    assign m_axis_tvalid = port_valid;

endmodule
