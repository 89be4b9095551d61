// ============================================================================
// smp_sequencer.v
// Pass, split, load and readback schedule for the banks
// ============================================================================

module smp_sequencer #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         run_start,
    input  wire [3:0]   run_log2n,
    output reg          run_busy,
    output reg          run_done,
    input  wire         load_go,
    input  wire [7:0]   load_row,
    input  wire [2:0]   load_bank,
    input  wire         rb_valid,
    input  wire [11:0]  rb_bin,
    input  wire [3:0]   rb_log2n,
    output reg          rbd_valid,
    output reg  [11:0]  rbd_bin,
    output reg  [15:0]  bank_ce,
    output reg  [15:0]  bank_we,
    output reg  [127:0] bank_row,
    output reg  [31:0]  write_select,
    output reg          hold_capture,
    output reg          xbar_set,
    output reg  [1:0]   xbar_span,
    output reg          xbar_swap,
    output reg          xbar_split,
    output reg          xbar_select_set,
    output reg  [2:0]   xbar_bank0,
    output reg  [2:0]   xbar_bank1,
    output reg          xbar_rb,
    output wire         xbar_side,
    output reg  [3:0]   lane_valid,
    output reg          lane_split,
    output reg  [3:0]   twiddle_valid,
    output reg  [47:0]  twiddle_exponent,
    output reg  [1:0]   power_valid,
    output reg          pw_valid,
    output reg          pw_last,
    output reg          pw1_valid,
    output reg  [11:0]  pw0_bin,
    output reg  [11:0]  pw1_bin
);

    // ------------------------------------------------------------------------
    // Schedule constants
    // ------------------------------------------------------------------------

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] PASS = 3'd1;
    localparam [2:0] GAP = 3'd2;
    localparam [2:0] SPLIT = 3'd3;
    localparam [2:0] DRAIN = 3'd4;

    // Idle issue cycles between passes, for the lane drain and one turnaround
    localparam [3:0] GAP_CYCLES = 4'd9;

    // Edges from the read command to the lane output and to the write command
    localparam LANE_OUTPUT = 8;
    localparam PASS_WRITE = LANE_OUTPUT;
    localparam SPLIT_WRITE = LANE_OUTPUT + 3;

    // Write crossbar codes
    localparam [3:0] FROM_POWER0 = 4'd8;
    localparam [3:0] FROM_POWER1 = 4'd9;
    localparam [3:0] FROM_HELD = 4'd10;
    localparam [3:0] FROM_LOAD_EVEN = 4'd11;
    localparam [3:0] FROM_LOAD_ODD = 4'd12;

    // Lanes in use, one valid bit each
    localparam [3:0] LANE_MASK = (4'd1 << LANES) - 4'd1;

    // ------------------------------------------------------------------------
    // Bank maps
    // ------------------------------------------------------------------------

    function [2:0] bank_of;
        input [10:0] address;
        begin
            bank_of = address[2:0] ^ address[5:3] ^ address[8:6] ^ {1'b0, address[10:9]};
        end
    endfunction

    // Modified map of the last pass, split and readback, n = log2 C
    function [2:0] bank_last;
        input [10:0] address;
        input [3:0]  n;
        begin
            case (n)
                4'd9:    bank_last = bank_of(address) ^ {1'b0, address[8], 1'b0};
                4'd10:   bank_last = bank_of(address) ^ {address[9], 2'b00};
                default: bank_last = bank_of(address) ^ {2'b00, address[10]};
            endcase
        end
    endfunction

    function [10:0] bit_reverse;
        input [10:0] address;
        input [3:0]  n;
        integer      index;
        reg   [10:0] full;
        begin
            for (index = 0; index < 11; index = index + 1) begin
                full[index] = address[10-index];
            end
            case (n)
                4'd9:    bit_reverse = {2'b00, full[10:2]};
                4'd10:   bit_reverse = {1'b0, full[10:1]};
                default: bit_reverse = full;
            endcase
        end
    endfunction

    function [1:0] mod3;
        input [3:0] value;
        begin
            case (value)
                4'd0, 4'd3, 4'd6, 4'd9:  mod3 = 2'd0;
                4'd1, 4'd4, 4'd7, 4'd10: mod3 = 2'd1;
                default:                 mod3 = 2'd2;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    reg  [2:0]  phase;
    reg  [3:0]  n;
    reg  [3:0]  span;
    reg         read_set;
    reg  [10:0] base;
    reg  [10:0] write_base;
    reg  [10:0] pair;
    reg  [10:0] write_pair;
    reg  [3:0]  gap;

    reg  [PASS_WRITE-1:0] pass_issued;
    reg  [SPLIT_WRITE-1:0] split_issued;
    reg  [LANE_OUTPUT-1:0] last_pair;
    reg  [1:0]  finishing;

    wire        write_set = ~read_set;
    wire        split_mode = (phase == SPLIT) | (phase == DRAIN);
    wire        pass_read = (phase == PASS);
    wire        split_read = (phase == SPLIT);
    wire        pass_write = pass_issued[PASS_WRITE-1];
    wire        split_write = split_issued[SPLIT_WRITE-1];
    wire [2:0]  issued = pass_issued[2:0] | split_issued[2:0];

    // ------------------------------------------------------------------------
    // Pass parameters
    // ------------------------------------------------------------------------

    wire [1:0]  span_mod = mod3(span);

    // Bank bits other than r: t1 is the lower and t2 the upper. Four lanes
    // spread a cycle over both, two lanes over t1 alone, and t2 then names
    // the half of the set that the cycle reads, its side.
    wire [1:0]  upper_bit = (span_mod == 2'd2) ? 2'd1 : 2'd2;
    wire [2:0]  upper = 3'b001 << upper_bit;
    wire [2:0]  spread = (LANES == 4) ? (3'b111 & ~(3'b001 << span_mod)) : (3'b111 & ~(3'b001 << span_mod) & ~upper);
    wire [10:0] span_bit = 11'd1 << span;
    wire [10:0] used = ~((11'd1 << n) - 11'd1);
    wire [10:0] fixed = span_bit | {8'd0, spread} | used;
    wire [10:0] below_span = span_bit - 11'd1;
    wire [7:0]  row_bit = (span >= 4'd3) ? span_bit[10:3] : 8'd0;
    wire        last_pass = (span == 4'd0);

    wire [11:0] words = 12'd1 << n;
    wire [10:0] half = words[11:1];
    wire [10:0] word_mask = words[10:0] - 11'd1;

    // Free address bits count the cycle, low bit first
    wire [10:0] base_next = ((base | fixed) + 11'd1) & ~fixed;
    wire [10:0] write_base_next = ((write_base | fixed) + 11'd1) & ~fixed;
    wire        base_last = &(base | fixed);

    // ------------------------------------------------------------------------
    // State machine
    // ------------------------------------------------------------------------

    wire control_clk;

    smp_clock_gate u_control_gate (
        .clk     (clk),
        .enable  (run_start | run_busy | rst),
        .scan_en (scan_en),
        .gclk    (control_clk)
    );

    always @(posedge control_clk) begin
        if (rst) begin
            phase <= IDLE;
            n <= 4'd11;
            span <= 4'd0;
            read_set <= 1'b0;
            base <= 11'd0;
            write_base <= 11'd0;
            pair <= 11'd0;
            write_pair <= 11'd0;
            gap <= 4'd0;
        end else begin
            if (pass_write) begin
                write_base <= write_base_next;
            end
            if (split_write) begin
                write_pair <= write_pair + 11'd1;
            end

            case (phase)
                IDLE: begin
                    if (run_start) begin
                        phase <= PASS;
                        n <= run_log2n - 4'd1;
                        span <= run_log2n - 4'd2;
                        read_set <= 1'b0;
                        base <= 11'd0;
                        write_base <= 11'd0;
                    end
                end

                PASS: begin
                    base <= base_next;
                    if (base_last) begin
                        phase <= GAP;
                        gap <= GAP_CYCLES - 4'd1;
                    end
                end

                GAP: begin
                    if (gap != 4'd0) begin
                        gap <= gap - 4'd1;
                    end else if (last_pass) begin
                        phase <= SPLIT;
                        pair <= 11'd0;
                        write_pair <= 11'd0;
                    end else begin
                        phase <= PASS;
                        span <= span - 4'd1;
                        read_set <= ~read_set;
                        base <= 11'd0;
                        write_base <= 11'd0;
                    end
                end

                SPLIT: begin
                    pair <= pair + 11'd1;
                    if (pair == half) begin
                        phase <= DRAIN;
                    end
                end

                default: begin
                    if (finishing[1]) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Issue pipeline and run flags
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            pass_issued <= {PASS_WRITE{1'b0}};
            split_issued <= {SPLIT_WRITE{1'b0}};
            last_pair <= {LANE_OUTPUT{1'b0}};
            finishing <= 2'd0;
            run_busy <= 1'b0;
            run_done <= 1'b0;
        end else begin
            pass_issued <= {pass_issued[PASS_WRITE-2:0], pass_read};
            split_issued <= {split_issued[SPLIT_WRITE-2:0], split_read};
            last_pair <= {last_pair[LANE_OUTPUT-2:0], split_read & (pair == half)};
            finishing <= {finishing[0], split_write & (write_pair == half)};
            run_done <= finishing[1];
            if (run_start) begin
                run_busy <= 1'b1;
            end else if (finishing[1]) begin
                run_busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank commands
    // ------------------------------------------------------------------------

    wire [2:0]  read_bank = bank_of(base);
    wire [2:0]  write_bank = bank_of(write_base);

    wire [10:0] mirror = (words[10:0] - pair) & word_mask;
    wire [10:0] write_mirror = (words[10:0] - write_pair) & word_mask;
    wire [2:0]  split_bank0 = bank_last(pair, n);
    wire [2:0]  split_bank1 = bank_last(mirror, n);
    wire [2:0]  power_bank0 = bank_last(write_pair, n);
    wire [2:0]  power_bank1 = bank_last(write_mirror, n);
    wire        power_both = (write_pair != 11'd0) & (write_pair != half);

    // Readback finds bin N/2 in row 0 of the source set and every other bin
    // at its own address in the power set
    wire [3:0]  rb_n = rb_log2n - 4'd1;
    wire [11:0] rb_words = 12'd1 << rb_n;
    wire        rb_top = (rb_bin == rb_words);
    wire        rb_set = rb_top ? rb_n[0] : ~rb_n[0];
    wire [2:0]  rb_bank = rb_top ? 3'd0 : bank_last(rb_bin[10:0], rb_n);
    wire [7:0]  rb_row = rb_top ? 8'd0 : rb_bin[10:3];

    reg  [15:0]  next_ce;
    reg  [15:0]  next_we;
    reg  [127:0] next_row;
    reg  [31:0]  next_select;

    reg  [2:0]   last_bank [0:7];
    reg  [7:0]   last_row [0:7];

    integer      bank;
    integer      source;
    reg  [2:0]   bank_id;
    reg  [7:0]   row_value;
    reg  [10:0]  address;
    reg  [10:0]  natural;
    reg          read_stride;
    reg          write_stride;
    reg          read_here;
    reg          write_here;
    reg  [2:0]   lane_bank;
    reg          source_top;

    // Every part-select of next_row has a constant base, and the set is chosen
    // by a branch. Synthesis reads a base that depends on the set as a shift of
    // the row into all 128 bits, and the netlist written from it simulates that
    // shift as zero for every bank but bank 0.
    always @(*) begin
        next_ce = 16'd0;
        next_we = 16'd0;
        next_row = 128'd0;
        next_select = 32'd0;
        row_value = 8'd0;

        // The last pass writes lane l output h to bitrev(address) under the
        // modified map. With two lanes address bit 2 counts the cycle, so
        // the sources add nothing to it.
        for (source = 0; source < 8; source = source + 1) begin
            source_top = (LANES == 4) ? source[2] : write_bank[2];
            address = write_base | {8'd0, source_top ^ write_bank[2], source[1] ^ write_bank[1], source[0]};
            natural = bit_reverse(address, n);
            last_bank[source] = bank_last(natural, n);
            last_row[source] = natural[10:3];
        end

        for (bank = 0; bank < 8; bank = bank + 1) begin
            bank_id = bank[2:0];

            // Pass reads, every bank of the read set with four lanes, the
            // cycle's side with two
            read_stride = bank_id[span_mod] ^ read_bank[span_mod];
            read_here = (LANES == 4) | ~|((bank_id ^ read_bank) & upper);
            if (pass_read & read_here) begin
                next_ce[8*read_set+bank] = 1'b1;
                row_value = base[10:3] | (read_stride ? row_bit : 8'd0);
                if (read_set) begin
                    next_row[64+8*bank+:8] = row_value;
                end else begin
                    next_row[8*bank+:8] = row_value;
                end
            end

            // Pass writes, in place or to natural order. With two lanes a
            // regular pass writes the cycle's side, and the last pass the
            // banks that its four sources reach.
            write_stride = bank_id[span_mod] ^ write_bank[span_mod];
            write_here = (LANES == 4) | ~|((bank_id ^ write_bank) & upper);
            if (last_pass & (LANES != 4)) begin
                write_here = 1'b0;
                for (source = 0; source < 2 * LANES; source = source + 1) begin
                    if (last_bank[source] == bank_id) begin
                        write_here = 1'b1;
                    end
                end
            end
            lane_bank = (LANES == 4) ? bank_id : (bank_id & ~upper);
            if (pass_write & write_here) begin
                next_ce[8*write_set+bank] = 1'b1;
                next_we[8*write_set+bank] = 1'b1;
                if (last_pass) begin
                    for (source = 0; source < 2 * LANES; source = source + 1) begin
                        if (last_bank[source] == bank_id) begin
                            row_value = last_row[source];
                            if (write_set) begin
                                next_row[64+8*bank+:8] = row_value;
                            end else begin
                                next_row[8*bank+:8] = row_value;
                            end
                            next_select[4*bank+:4] = source[3:0];
                        end
                    end
                end else begin
                    row_value = write_base[10:3] | (write_stride ? row_bit : 8'd0);
                    if (write_set) begin
                        next_row[64+8*bank+:8] = row_value;
                    end else begin
                        next_row[8*bank+:8] = row_value;
                    end
                    case (span_mod)
                        2'd0:    next_select[4*bank+:4] = {1'b0, lane_bank[2], lane_bank[1], write_stride};
                        2'd1:    next_select[4*bank+:4] = {1'b0, lane_bank[2], lane_bank[0], write_stride};
                        default: next_select[4*bank+:4] = {1'b0, lane_bank[1], lane_bank[0], write_stride};
                    endcase
                end
            end

            // Split reads of Z[k] and Z[C-k] from the source set
            if (split_read & ((split_bank0 == bank_id) | (split_bank1 == bank_id))) begin
                next_ce[8*write_set+bank] = 1'b1;
                row_value = (split_bank0 == bank_id) ? pair[10:3] : mirror[10:3];
                if (write_set) begin
                    next_row[64+8*bank+:8] = row_value;
                end else begin
                    next_row[8*bank+:8] = row_value;
                end
            end

            // Power writes to the other set
            if (split_write & (power_bank0 == bank_id)) begin
                next_ce[8*read_set+bank] = 1'b1;
                next_we[8*read_set+bank] = 1'b1;
                row_value = write_pair[10:3];
                if (read_set) begin
                    next_row[64+8*bank+:8] = row_value;
                end else begin
                    next_row[8*bank+:8] = row_value;
                end
                next_select[4*bank+:4] = FROM_POWER0;
            end
            if (split_write & power_both & (power_bank1 == bank_id)) begin
                next_ce[8*read_set+bank] = 1'b1;
                next_we[8*read_set+bank] = 1'b1;
                row_value = write_mirror[10:3];
                if (read_set) begin
                    next_row[64+8*bank+:8] = row_value;
                end else begin
                    next_row[8*bank+:8] = row_value;
                end
                next_select[4*bank+:4] = FROM_POWER1;
            end

            // Readback
            if (rb_valid & (rb_bank == bank_id)) begin
                next_ce[8*rb_set+bank] = 1'b1;
                row_value = rb_row;
                if (rb_set) begin
                    next_row[64+8*bank+:8] = row_value;
                end else begin
                    next_row[8*bank+:8] = row_value;
                end
            end

            // Loader, two words of one row in set A
            if (load_go & ((load_bank == bank_id) | ((load_bank ^ 3'd1) == bank_id))) begin
                next_ce[bank] = 1'b1;
                next_we[bank] = 1'b1;
                next_row[8*bank+:8] = load_row;
                next_select[4*bank+:4] = (load_bank == bank_id) ? FROM_LOAD_EVEN : FROM_LOAD_ODD;
            end
        end

        // Bin N/2 to row 0 of the source set, after the last split read
        if (split_write & (write_pair == half)) begin
            next_ce[8*write_set] = 1'b1;
            next_we[8*write_set] = 1'b1;
            if (write_set) begin
                next_row[71:64] = 8'd0;
            end else begin
                next_row[7:0] = 8'd0;
            end
            next_select[3:0] = FROM_HELD;
        end
    end

    wire row_clk;
    wire select_clk;
    wire row_enable = pass_read | pass_write | split_read | split_write | rb_valid | load_go;
    wire select_enable = pass_write | split_write | load_go;

    smp_clock_gate u_row_gate (
        .clk     (clk),
        .enable  (row_enable | rst),
        .scan_en (scan_en),
        .gclk    (row_clk)
    );

    smp_clock_gate u_select_gate (
        .clk     (clk),
        .enable  (select_enable | rst),
        .scan_en (scan_en),
        .gclk    (select_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            bank_ce <= 16'd0;
            bank_we <= 16'd0;
            hold_capture <= 1'b0;
        end else begin
            bank_ce <= next_ce;
            bank_we <= next_we;
            hold_capture <= split_write & (write_pair == 11'd0);
        end
    end

    always @(posedge row_clk) begin
        bank_row <= next_row;
    end

    always @(posedge select_clk) begin
        write_select <= next_select;
    end

    // ------------------------------------------------------------------------
    // Read side metadata: twiddle exponents and crossbar selects
    // ------------------------------------------------------------------------

    reg  [10:0] issue_base;
    reg  [2:0]  issue_bank;
    reg  [10:0] issue_pair;
    reg  [7:0]  select_meta [0:2];
    reg  [11:0] rb_stage_bin [0:3];
    reg  [3:0]  rb_stage;

    wire issue_clk;
    wire meta_clk;
    wire exponent_clk;
    wire rb_clk;

    smp_clock_gate u_issue_gate (
        .clk     (clk),
        .enable  (pass_read | split_read | rst),
        .scan_en (scan_en),
        .gclk    (issue_clk)
    );

    always @(posedge issue_clk) begin
        issue_base <= base;
        issue_bank <= read_bank;
        issue_pair <= pair;
    end

    // Select metadata: swap, select set, two split banks
    wire [7:0] meta_now = {read_bank[span_mod], write_set, split_bank0, split_bank1};
    wire [7:0] meta_rb = {1'b0, rb_set, rb_bank, 3'd0};

    smp_clock_gate u_meta_gate (
        .clk     (clk),
        .enable  (pass_read | split_read | rb_valid | issued[0] | issued[1] | rb_stage[0] | rb_stage[1] | rst),
        .scan_en (scan_en),
        .gclk    (meta_clk)
    );

    always @(posedge meta_clk) begin
        select_meta[0] <= rb_valid ? meta_rb : meta_now;
        select_meta[1] <= select_meta[0];
        select_meta[2] <= select_meta[1];
    end

    // With two lanes the read crossbar also takes the cycle's side, in step
    // with the swap
    generate
        if (LANES == 2) begin : side_meta
            reg [2:0] side;
            reg       side_out;

            always @(posedge meta_clk) begin
                side[0] <= rb_valid ? 1'b0 : read_bank[upper_bit];
                side[1] <= side[0];
                side[2] <= side[1];
            end

            always @(posedge clk) begin
                side_out <= side[2];
            end

            assign xbar_side = side_out;
        end else begin : no_side
            assign xbar_side = 1'b0;
        end
    endgenerate

    // The exponent of lane l is its u address below the span bit, scaled to 2^11
    wire [3:0]  shift = 4'd11 - span;
    wire [11:0] split_exponent = ({1'b0, issue_pair} << (4'd11 - n)) + 12'd1024;
    reg  [47:0] next_exponent;
    integer     lane;
    reg  [1:0]  lane_id;
    reg  [10:0] lane_address;

    // With two lanes the upper bit comes from the cycle's base, so the
    // lane's upper index equals the base bank's bit and adds nothing
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_id = lane[1:0];
            if (LANES != 4) begin
                lane_id[1] = (span_mod == 2'd2) ? issue_bank[1] : issue_bank[2];
            end
            case (span_mod)
                2'd0:    lane_address = issue_base | {8'd0, lane_id[1] ^ issue_bank[2], lane_id[0] ^ issue_bank[1], 1'b0};
                2'd1:    lane_address = issue_base | {8'd0, lane_id[1] ^ issue_bank[2], 1'b0, lane_id[0] ^ issue_bank[0]};
                default: lane_address = issue_base | {8'd0, 1'b0, lane_id[1] ^ issue_bank[1], lane_id[0] ^ issue_bank[0]};
            endcase
            next_exponent[12*lane+:12] = {1'b0, (lane_address & below_span) << shift};
        end
        if (split_mode) begin
            next_exponent[11:0] = split_exponent;
        end
    end

    smp_clock_gate u_exponent_gate (
        .clk     (clk),
        .enable  (issued[0] | rst),
        .scan_en (scan_en),
        .gclk    (exponent_clk)
    );

    always @(posedge exponent_clk) begin
        twiddle_exponent <= next_exponent;
    end

    // ------------------------------------------------------------------------
    // Lane, crossbar, power and stream controls
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            twiddle_valid <= 4'd0;
            lane_valid <= 4'd0;
            lane_split <= 1'b0;
            xbar_rb <= 1'b0;
            power_valid <= 2'd0;
            pw_valid <= 1'b0;
            pw_last <= 1'b0;
            pw1_valid <= 1'b0;
            rb_stage <= 4'd0;
            rbd_valid <= 1'b0;
        end else begin
            twiddle_valid <= issued[0] ? (split_mode ? 4'b0001 : LANE_MASK) : 4'b0000;
            lane_valid <= issued[2] ? (split_mode ? 4'b0001 : LANE_MASK) : 4'b0000;
            lane_split <= issued[2] & split_mode;
            xbar_rb <= rb_stage[2];
            power_valid <= {split_issued[LANE_OUTPUT-1] & ~last_pair[LANE_OUTPUT-1], split_issued[LANE_OUTPUT-1]};
            pw_valid <= split_write;
            pw_last <= split_write & (write_pair == half);
            pw1_valid <= split_write & (write_pair != half);
            rb_stage <= {rb_stage[2:0], rb_valid};
            rbd_valid <= rb_stage[3];
        end
    end

    always @(posedge clk) begin
        xbar_set <= read_set;
        xbar_span <= span_mod;
        xbar_split <= split_mode;
        xbar_swap <= select_meta[2][7];
        xbar_select_set <= select_meta[2][6];
        xbar_bank0 <= select_meta[2][5:3];
        xbar_bank1 <= select_meta[2][2:0];
    end

    wire stream_clk;

    smp_clock_gate u_stream_gate (
        .clk     (clk),
        .enable  (split_write | rst),
        .scan_en (scan_en),
        .gclk    (stream_clk)
    );

    always @(posedge stream_clk) begin
        pw0_bin <= {1'b0, write_pair};
        pw1_bin <= words - {1'b0, write_pair};
    end

    smp_clock_gate u_rb_gate (
        .clk     (clk),
        .enable  (rb_valid | (|rb_stage) | rst),
        .scan_en (scan_en),
        .gclk    (rb_clk)
    );

    always @(posedge rb_clk) begin
        rb_stage_bin[0] <= rb_bin;
        rb_stage_bin[1] <= rb_stage_bin[0];
        rb_stage_bin[2] <= rb_stage_bin[1];
        rb_stage_bin[3] <= rb_stage_bin[2];
        rbd_bin <= rb_stage_bin[3];
    end

endmodule
