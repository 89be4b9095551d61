// ============================================================================
// smp_config.v
// Site table, packet controller and command handling
// ============================================================================

module smp_config #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        beat_valid,
    input  wire        beat_first,
    input  wire        beat_last,
    input  wire        beat_framing,
    input  wire [63:0] beat_data,
    input  wire [3:0]  beat_tid,
    input  wire        beat_command,

    output reg         load_first,
    output reg         load_valid,
    output wire [63:0] load_data,
    output reg         run_start,
    output wire [3:0]  run_log2n,
    input  wire        run_busy,
    input  wire        run_done,
    output reg         tw_we,
    output reg  [7:0]  tw_row,
    output wire [63:0] tw_data,
    output reg         rb_valid,
    output reg  [11:0] rb_bin,
    output wire [3:0]  rb_log2n,

    output reg         metrics_start,
    output reg  [3:0]  record_log2n,
    output wire [11:0] record_m,
    output reg  [3:0]  record_harm,

    output reg         reply_valid,
    output reg         reply_command,
    output reg  [3:0]  reply_tid,
    output reg  [7:0]  reply_status,
    output reg  [7:0]  reply_opcode,
    output wire [11:0] reply_first,
    output reg  [11:0] reply_count,
    output reg         reply_identity,
    output reg         reply_readback,
    output reg         reply_wait,
    output wire [63:0] identity,
    input  wire        credit_return,
    input  wire        response_done
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] RECORD  = 3'd1;
    localparam [2:0] TWIDDLE = 3'd2;
    localparam [2:0] TAIL    = 3'd3;
    localparam [2:0] REPLY   = 3'd4;

    localparam [7:0] OP_SITE_SET = 8'h01;
    localparam [7:0] OP_TWIDDLE  = 8'h02;
    localparam [7:0] OP_READBACK = 8'h03;
    localparam [7:0] OP_IDENTITY = 8'h04;

    localparam [7:0] ST_OK                 = 8'h00;
    localparam [7:0] ST_LENGTH             = 8'h01;
    localparam [7:0] ST_SITE_UNSET         = 8'h02;
    localparam [7:0] ST_BAD_N              = 8'h03;
    localparam [7:0] ST_BAD_M              = 8'h04;
    localparam [7:0] ST_BAD_HARM           = 8'h05;
    localparam [7:0] ST_TWIDDLE_INCOMPLETE = 8'h06;
    localparam [7:0] ST_BAD_OPCODE         = 8'h07;
    localparam [7:0] ST_RANGE              = 8'h08;
    localparam [7:0] ST_NO_POWERS          = 8'h09;
    localparam [7:0] ST_FRAMING            = 8'h0A;

    localparam [1:0] TW_EMPTY    = 2'd0;
    localparam [1:0] TW_PARTIAL  = 2'd1;
    localparam [1:0] TW_COMPLETE = 2'd2;

    localparam [3:0] CREDITS = 4'd8;

    localparam [7:0] LANE_COUNT = LANES;

    reg  [2:0]  state;
    reg  [1:0]  twiddle_state;
    reg         powers_valid;
    reg         awaiting_powers;
    reg         record_ok;
    reg  [10:0] beats;
    reg  [63:0] engine_data;
    reg  [11:0] header_first;
    reg  [11:0] readback_left;
    reg  [3:0]  credits;
    reg  [10:0] record_fundamental;

    wire [7:0]  opcode = beat_data[7:0];
    wire [10:0] index  = beat_first ? 11'd0 : beats;

    // ------------------------------------------------------------------------
    // Site table
    // ------------------------------------------------------------------------

    wire [3:0]  set_log2n = beat_data[19:16];
    wire [11:0] set_m     = beat_data[43:32];
    wire [3:0]  set_harm  = beat_data[51:48];

    wire set_log2n_ok = (set_log2n == 4'd10) | (set_log2n == 4'd11) | (set_log2n == 4'd12);

    reg set_m_below;
    always @* begin
        case (set_log2n)
            4'd10:   set_m_below = (set_m[11:9] == 3'd0);
            4'd11:   set_m_below = (set_m[11:10] == 2'd0);
            default: set_m_below = ~set_m[11];
        endcase
    end

    wire set_m_ok    = set_m[0] & set_m_below;
    wire set_harm_ok = (set_harm <= 4'd9);

    wire [7:0] site_status = ~set_log2n_ok ? ST_BAD_N :
                             ~set_m_ok     ? ST_BAD_M :
                             ~set_harm_ok  ? ST_BAD_HARM :
                                             ST_OK;

    reg         site_write;
    reg  [15:0] site_set;
    wire [18:0] site_entries [0:15];

    genvar site;
    generate
        for (site = 0; site < 16; site = site + 1) begin : g_site
            wire       entry_clk;
            reg [18:0] entry;

            smp_clock_gate u_entry_gate (
                .clk     (clk),
                .enable  ((site_write & (beat_tid == site)) | rst),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {set_log2n, set_m[10:0], set_harm};
            end

            assign site_entries[site] = entry;
        end
    endgenerate

    wire site_set_clk;

    smp_clock_gate u_site_set_gate (
        .clk     (clk),
        .enable  (site_write | rst),
        .scan_en (scan_en),
        .gclk    (site_set_clk)
    );

    always @(posedge site_set_clk) begin
        if (rst) begin
            site_set <= 16'd0;
        end else begin
            site_set[beat_tid] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Record checks
    // ------------------------------------------------------------------------

    wire [18:0] lookup     = site_entries[beat_tid];
    wire        lookup_set = site_set[beat_tid];

    wire [7:0] record_check = ~lookup_set                     ? ST_SITE_UNSET :
                              (twiddle_state != TW_COMPLETE)  ? ST_TWIDDLE_INCOMPLETE :
                                                                ST_OK;

    wire record_accept = (record_check == ST_OK);

    // Index of the last beat, N/4 - 1
    wire [10:0] last_index = {1'b0, record_log2n == 4'd12, record_log2n != 4'd10, 8'hFF};

    // ------------------------------------------------------------------------
    // Readback checks
    // ------------------------------------------------------------------------

    wire [11:0] read_first = beat_data[27:16];
    wire [11:0] read_count = beat_data[43:32];
    wire [12:0] read_end   = {1'b0, read_first} + {1'b0, read_count};

    // Largest FIRST + COUNT, N/2 + 1
    wire [12:0] read_limit = {1'b0, record_log2n == 4'd12, record_log2n == 4'd11,
                              record_log2n == 4'd10, 9'd1};

    wire read_range_ok = (read_count != 12'd0) & (read_end <= read_limit);

    wire [7:0] read_status = ~powers_valid  ? ST_NO_POWERS :
                             ~read_range_ok ? ST_RANGE :
                                              ST_OK;

    wire known_opcode = (reply_opcode == OP_SITE_SET) | (reply_opcode == OP_READBACK) |
                        (reply_opcode == OP_IDENTITY);

    // ------------------------------------------------------------------------
    // Packet decisions
    // ------------------------------------------------------------------------

    reg       record_start;
    reg       finish;
    reg [7:0] finish_status;
    reg [11:0] finish_count;
    reg       finish_identity;
    reg       finish_readback;
    reg       finish_wait;
    reg [2:0] next_state;
    reg       load_now;
    reg       run_now;
    reg       twiddle_now;
    reg       twiddle_begin;
    reg       twiddle_end;
    reg       readback_begin;

    always @* begin
        record_start    = 1'b0;
        finish          = 1'b0;
        finish_status   = reply_status;
        finish_count    = 12'd0;
        finish_identity = 1'b0;
        finish_readback = 1'b0;
        finish_wait     = 1'b0;
        next_state      = state;
        load_now        = 1'b0;
        run_now         = 1'b0;
        twiddle_now     = 1'b0;
        twiddle_begin   = 1'b0;
        twiddle_end     = 1'b0;
        readback_begin  = 1'b0;
        site_write      = 1'b0;

        case (state)
            IDLE: begin
                if (beat_valid & beat_first & ~beat_command) begin
                    record_start  = 1'b1;
                    load_now      = record_accept;
                    finish_status = record_check;
                    if (beat_last) begin
                        finish = 1'b1;
                        if (record_accept) begin
                            finish_status = ST_LENGTH;
                        end
                    end else begin
                        next_state = RECORD;
                    end
                end else if (beat_valid & beat_first) begin
                    if (opcode == OP_TWIDDLE) begin
                        twiddle_begin = 1'b1;
                        if (beat_last) begin
                            finish        = 1'b1;
                            finish_status = ST_LENGTH;
                        end else begin
                            next_state = TWIDDLE;
                        end
                    end else if (beat_last) begin
                        finish = 1'b1;
                        case (opcode)
                            OP_SITE_SET: begin
                                finish_status = site_status;
                                site_write    = (site_status == ST_OK);
                            end
                            OP_READBACK: begin
                                finish_status = read_status;
                                if (read_status == ST_OK) begin
                                    finish_count    = read_count;
                                    finish_readback = 1'b1;
                                    readback_begin  = 1'b1;
                                end
                            end
                            OP_IDENTITY: begin
                                finish_status   = ST_OK;
                                finish_count    = 12'd1;
                                finish_identity = 1'b1;
                            end
                            default: begin
                                finish_status = ST_BAD_OPCODE;
                            end
                        endcase
                    end else begin
                        next_state = TAIL;
                    end
                end
            end

            RECORD: begin
                if (beat_framing) begin
                    finish        = 1'b1;
                    finish_status = ST_FRAMING;
                end else if (beat_valid) begin
                    load_now = record_ok & (index <= last_index);
                    if (beat_last) begin
                        finish = 1'b1;
                        if (record_ok & (index == last_index)) begin
                            run_now     = 1'b1;
                            finish_wait = 1'b1;
                        end else if (record_ok) begin
                            finish_status = ST_LENGTH;
                        end
                    end
                end
            end

            TWIDDLE: begin
                if (beat_framing) begin
                    finish        = 1'b1;
                    finish_status = ST_FRAMING;
                end else if (beat_valid) begin
                    twiddle_now = (index <= 11'd256);
                    if (beat_last) begin
                        finish = 1'b1;
                        if (index == 11'd256) begin
                            finish_status = ST_OK;
                            twiddle_end   = 1'b1;
                        end else begin
                            finish_status = ST_LENGTH;
                        end
                    end
                end
            end

            TAIL: begin
                if (beat_framing) begin
                    finish        = 1'b1;
                    finish_status = ST_FRAMING;
                end else if (beat_valid & beat_last) begin
                    finish        = 1'b1;
                    finish_status = known_opcode ? ST_LENGTH : ST_BAD_OPCODE;
                end
            end

            REPLY: begin
                if (response_done) begin
                    next_state = IDLE;
                end
            end

            default: begin
                next_state = IDLE;
            end
        endcase

        if (finish) begin
            next_state = REPLY;
        end
    end

    // ------------------------------------------------------------------------
    // Controller state
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            state           <= IDLE;
            twiddle_state   <= TW_EMPTY;
            powers_valid    <= 1'b0;
            awaiting_powers <= 1'b0;
            load_valid      <= 1'b0;
            load_first      <= 1'b0;
            run_start       <= 1'b0;
            tw_we           <= 1'b0;
            reply_valid     <= 1'b0;
            metrics_start   <= 1'b0;
        end else begin
            state         <= next_state;
            load_valid    <= load_now;
            load_first    <= load_now & beat_first;
            run_start     <= run_now;
            tw_we         <= twiddle_now;
            reply_valid   <= finish;
            metrics_start <= record_start & record_accept;

            if (twiddle_begin) begin
                twiddle_state <= TW_PARTIAL;
            end else if (twiddle_end) begin
                twiddle_state <= TW_COMPLETE;
            end

            // Loading overwrites the bank set that holds the powers
            if (record_start) begin
                powers_valid    <= 1'b0;
                awaiting_powers <= 1'b0;
            end else if (run_now) begin
                awaiting_powers <= 1'b1;
            end else if (awaiting_powers & run_done) begin
                powers_valid    <= 1'b1;
                awaiting_powers <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Header and record registers
    // ------------------------------------------------------------------------

    wire header_clk;

    smp_clock_gate u_header_gate (
        .clk     (clk),
        .enable  ((beat_valid & beat_first) | rst),
        .scan_en (scan_en),
        .gclk    (header_clk)
    );

    always @(posedge header_clk) begin
        reply_command <= beat_command;
        reply_tid     <= beat_tid;
        reply_opcode  <= opcode;
        header_first  <= read_first;
    end

    wire record_clk;

    smp_clock_gate u_record_gate (
        .clk     (clk),
        .enable  (record_start | rst),
        .scan_en (scan_en),
        .gclk    (record_clk)
    );

    // An unset site reports zero fields in its rejected result
    always @(posedge record_clk) begin
        if (rst) begin
            record_ok <= 1'b0;
        end else begin
            record_ok <= record_accept;
        end
        record_log2n       <= lookup_set ? lookup[18:15] : 4'd0;
        record_fundamental <= lookup_set ? lookup[14:4] : 11'd0;
        record_harm        <= lookup_set ? lookup[3:0] : 4'd0;
    end

    assign record_m = {1'b0, record_fundamental};

    assign reply_first = (reply_command & (reply_opcode == OP_READBACK)) ? header_first : 12'd0;

    // ------------------------------------------------------------------------
    // Beat count and reply
    // ------------------------------------------------------------------------

    wire packet_clk;

    smp_clock_gate u_packet_gate (
        .clk     (clk),
        .enable  (beat_valid | beat_framing | rst),
        .scan_en (scan_en),
        .gclk    (packet_clk)
    );

    always @(posedge packet_clk) begin
        if (rst) begin
            beats          <= 11'd0;
            reply_status   <= ST_OK;
            reply_count    <= 12'd0;
            reply_identity <= 1'b0;
            reply_readback <= 1'b0;
            reply_wait     <= 1'b0;
        end else begin
            if (beat_valid & (index != 11'h7FF)) begin
                beats <= index + 11'd1;
            end
            if (finish | record_start) begin
                reply_status <= finish_status;
            end
            if (finish) begin
                reply_count    <= finish_count;
                reply_identity <= finish_identity;
                reply_readback <= finish_readback;
                reply_wait     <= finish_wait;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample and twiddle data to the engine
    // ------------------------------------------------------------------------

    wire engine_clk;

    smp_clock_gate u_engine_gate (
        .clk     (clk),
        .enable  (load_now | twiddle_now | rst),
        .scan_en (scan_en),
        .gclk    (engine_clk)
    );

    wire [7:0] row = index[7:0] - 8'd1;

    always @(posedge engine_clk) begin
        engine_data <= beat_data;
        tw_row      <= row;
    end

    assign load_data = engine_data;
    assign tw_data   = engine_data;
    assign run_log2n = record_log2n;
    assign rb_log2n  = record_log2n;

    // ------------------------------------------------------------------------
    // Readback requests
    // ------------------------------------------------------------------------

    // Requests are issued against credits for the egress queue, so the queue
    // never overflows while m_axis is held off.
    wire readback_issue = (readback_left != 12'd0) & (credits != 4'd0) & ~run_busy;

    always @(posedge clk) begin
        if (rst) begin
            rb_valid <= 1'b0;
        end else begin
            rb_valid <= readback_issue;
        end
    end

    wire readback_clk;

    smp_clock_gate u_readback_gate (
        .clk     (clk),
        .enable  (readback_begin | (readback_left != 12'd0) | rb_valid | credit_return | rst),
        .scan_en (scan_en),
        .gclk    (readback_clk)
    );

    always @(posedge readback_clk) begin
        if (rst) begin
            readback_left <= 12'd0;
            credits       <= CREDITS;
            rb_bin        <= 12'd0;
        end else if (readback_begin) begin
            readback_left <= read_count;
            credits       <= CREDITS;
            rb_bin        <= read_first;
        end else begin
            readback_left <= readback_left - {11'd0, readback_issue};
            credits       <= credits - {3'd0, readback_issue} + {3'd0, credit_return};
            rb_bin        <= rb_bin + {11'd0, rb_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Identity word
    // ------------------------------------------------------------------------

    assign identity = {16'h534D, 16'h0000, 8'd16, 5'd0, powers_valid, twiddle_state, 8'h02, LANE_COUNT};

endmodule
