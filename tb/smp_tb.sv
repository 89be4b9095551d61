// ============================================================================
// smp_tb.sv
// Self-checking testbench of the spectral metrics processor
// ============================================================================

module smp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int DEPTH = 1 << 17;

  localparam logic [7:0] KIND_BEAT        = 8'h00;
  localparam logic [7:0] KIND_IDLE        = 8'h01;
  localparam logic [7:0] KIND_RESET       = 8'h02;
  localparam logic [7:0] KIND_DRAIN       = 8'h03;
  localparam logic [7:0] KIND_RESET_AFTER = 8'h04;
  localparam logic [7:0] KIND_END         = 8'hFF;
  localparam logic [7:0] KIND_UNREAD      = 8'hEE;

  localparam int         RESET_CYCLES     = 16;
  localparam int         QUIET_EDGE       = 3;
  localparam int         READY_EDGE       = 8;
  localparam int         SETTLE_CYCLES    = 64;
  localparam int         PRINT_LIMIT      = 10;
  localparam int         DEFAULT_LANES    = 4;
  localparam logic [7:0] OPCODE_IDENTITY  = 8'h04;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
  wire  [15:0] scan_out;

  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast  = 1'b0;
  logic [3:0]  s_axis_tid    = '0;
  logic [1:0]  s_axis_tuser  = '0;

  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         m_axis_tlast;
  wire  [3:0]  m_axis_tid;
  wire  [1:0]  m_axis_tuser;

  smp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser)
  );

  // ==========================================================================
  // Run settings and vectors
  // ==========================================================================

  string       test_name      = "";
  string       case_dir       = "tests/cases";
  real         period_ns      = 0.6666;
  int          seed           = 1;
  bit          stall_mode     = 1'b0;
  int          watchdog_limit = 20000;
  longint      cycle_limit    = 4000000;

  logic [79:0] in_words  [DEPTH];
  logic [79:0] out_words [DEPTH];

  // Stimulus draws its own numbers, so that both simulators and every
  // netlist start see the same stalls for one seed.
  logic [31:0] ready_random   = 32'h1;
  logic [31:0] gap_random     = 32'h1;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // stream positions
  longint      cycle            = 0;
  int          errors           = 0;
  int          messages         = 0;
  int          mismatches       = 0;
  int          out_index        = 0;
  int          beats_received   = 0;
  int          beats_sent       = 0;
  int          drains_seen      = 0;
  int          beats_abandoned  = 0;

  // reset windows
  bit          reset_seen       = 1'b0;
  bit          in_reset         = 1'b0;
  int          low_edges        = 0;
  int          high_edges       = 0;
  bit          ready_pending    = 1'b0;
  bit          file_reset       = 1'b0;
  int          resets_done      = 0;

  // packets on s_axis
  bit          in_packet        = 1'b0;
  bit          last_taken       = 1'b0;
  bit          framing_pending  = 1'b0;
  int          packets_started  = 0;
  int          responses_done   = 0;
  bit          request_is_command [$];
  longint      request_start      [$];
  bit          request_clean      [$];

  // packets on m_axis
  bit          in_response      = 1'b0;
  bit          response_is_command = 1'b0;
  logic [63:0] response_header  = '0;
  int          response_beat    = 0;
  bit          identity_next    = 1'b0;
  bit          lanes_known      = 1'b0;
  int          lanes            = DEFAULT_LANES;
  bit          hold_active      = 1'b0;
  logic [70:0] hold_beat        = '0;

  // record timing and power windows
  int          records_done     = 0;
  longint      worst_record     = 0;
  realtime     records_from_ns  = 0.0;
  realtime     records_to_ns    = 0.0;
  realtime     idle_from_ns     = 0.0;
  realtime     idle_to_ns       = 0.0;
  int          idle_longest     = 0;

  // driver
  int          input_line       = 0;
  bit          driver_in_packet = 1'b0;
  bit          driver_waiting   = 1'b0;
  int          stall_cycles     = 0;
  int          ready_burst      = 0;
  bit          finished         = 1'b0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Callers store the returned state themselves. Passed as an inout
  // argument, the state was taken for a write-only variable by one simulator
  // build, which then kept it in a temporary and drew zero forever.
  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [7:0] kind_of(logic [79:0] word);
    return word[79:72];
  endfunction

  function automatic string beat_text(logic [70:0] beat);
    return $sformatf("tdata=%016h tid=%h tlast=%b tuser=%b",
                     beat[63:0], beat[67:64], beat[68], beat[70:69]);
  endfunction

  function automatic void report(string text);
    errors++;
    if (messages < PRINT_LIMIT)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
    else if (messages == PRINT_LIMIT)
      $display("BENCH ERROR cycle %0d: later errors are counted, not printed", cycle);
    messages++;
  endfunction

  // The outstanding request met a stall, so its cycle count is not judged.
  function automatic void mark_stalled();
    if (request_clean.size() > 0)
      request_clean[request_clean.size() - 1] = 1'b0;
  endfunction

  // ==========================================================================
  // Result file
  // ==========================================================================

  function automatic void pass_drains();
    while (kind_of(out_words[out_index]) == KIND_DRAIN) begin
      drains_seen++;
      out_index++;
    end
  endfunction

  // Beats due before the reset marker and not received by the end of reset
  // were cut off by it and are dropped.
  function automatic void skip_to_reset_marker();
    while (kind_of(out_words[out_index]) != KIND_RESET) begin
      case (kind_of(out_words[out_index]))
        KIND_BEAT:  beats_abandoned++;
        KIND_DRAIN: drains_seen++;
        default: begin
          report($sformatf("no reset marker in %s.out.hex for reset %0d (line %0d holds kind %02h)",
                           test_name, resets_done, out_index + 1, kind_of(out_words[out_index])));
          return;
        end
      endcase
      out_index++;
    end
    out_index++;
    pass_drains();
  endfunction

  function automatic void compare_beat(logic [70:0] got);
    logic [79:0] want;

    want = out_words[out_index];
    case (kind_of(want))
      KIND_BEAT: begin
        if (want[70:0] !== got) begin
          errors++;
          mismatches++;
          if (mismatches <= PRINT_LIMIT) begin
            $display("BENCH MISMATCH result beat %0d (line %0d of %s.out.hex) at cycle %0d",
                     beats_received - 1, out_index + 1, test_name, cycle);
            $display("  want %s", beat_text(want[70:0]));
            $display("  got  %s", beat_text(got));
          end
        end
        out_index++;
        pass_drains();
      end
      KIND_RESET:
        report($sformatf("result beat %0d arrived where line %0d of %s.out.hex holds a reset: %s",
                         beats_received - 1, out_index + 1, test_name, beat_text(got)));
      KIND_END:
        report($sformatf("result beat %0d arrived after the end of %s.out.hex: %s",
                         beats_received - 1, test_name, beat_text(got)));
      default:
        report($sformatf("line %0d of %s.out.hex holds kind %02h",
                         out_index + 1, test_name, kind_of(want)));
    endcase
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;

    if (kind_of(out_words[out_index]) != KIND_END)
      report($sformatf("result stream incomplete, stopped at line %0d of %s.out.hex",
                       out_index + 1, test_name));
    if (test_name == "workload" && !lanes_known)
      report("no identity word was read in the workload");
    if (test_name == "workload" && records_done == 0)
      report("no record result was received in the workload");

    $display("BENCH SUMMARY test=%s cycles=%0d beats_in=%0d beats_out=%0d records=%0d resets=%0d cut_off=%0d",
             test_name, cycle, beats_sent, beats_received, records_done, resets_done, beats_abandoned);
    if (test_name == "workload") begin
      $display("FIGURE record_cycles %0d", worst_record);
      $display("FIGURE lanes %0d", lanes);
    end
    if (records_done > 0) begin
      $display("FIGURE records_from_ns %0.3f", records_from_ns);
      $display("FIGURE records_to_ns %0.3f", records_to_ns);
    end
    if (idle_longest > 0) begin
      $display("FIGURE idle_from_ns %0.3f", idle_from_ns);
      $display("FIGURE idle_to_ns %0.3f", idle_to_ns);
    end
    if (mismatches > 0)
      $display("BENCH %0d of %0d result beats differ", mismatches, beats_received);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Both streams are sampled here, at the rising edge, and nowhere else. The
  // driver changes inputs at the falling edge.
  always @(posedge clk) begin : monitor
    bit          s_take;
    bit          m_take;
    logic [70:0] m_beat;
    longint      record_cycles;
    int          log2n;
    int          bound;

    cycle++;
    s_take = s_axis_tvalid && (s_axis_tready === 1'b1);
    m_take = (m_axis_tvalid === 1'b1) && m_axis_tready;
    m_beat = {m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata};

    // unknown values
    if (reset_seen) begin
      if ($isunknown(m_axis_tvalid))
        report("m_axis_tvalid is unknown");
      if ($isunknown(s_axis_tready))
        report("s_axis_tready is unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_beat))
        report($sformatf("m_axis beat has unknown bits: %s", beat_text(m_beat)));
    end

    // m_axis hold while stalled
    if (hold_active && rst_n === 1'b1 && !in_reset) begin
      if (m_axis_tvalid !== 1'b1)
        report("m_axis_tvalid fell before its beat was accepted");
      else if (m_beat !== hold_beat)
        report($sformatf("m_axis beat changed while stalled, was %s, now %s",
                         beat_text(hold_beat), beat_text(m_beat)));
    end
    hold_active = reset_seen && rst_n === 1'b1 && !in_reset
                  && m_axis_tvalid === 1'b1 && !m_axis_tready;
    hold_beat   = m_beat;

    // s_axis_tready around packets
    if (reset_seen && !in_reset && rst_n === 1'b1) begin
      if (in_packet && s_axis_tready !== 1'b1)
        report("s_axis_tready fell inside a packet");
      if (last_taken && s_axis_tready !== 1'b0)
        report("s_axis_tready was high in the cycle after a last beat");
      else if (!in_packet && !framing_pending && responses_done < packets_started
               && s_axis_tready !== 1'b0)
        report("s_axis_tready rose before the response of the previous packet had left");
    end
    last_taken = 1'b0;

    // s_axis beat accepted
    if (s_take) begin
      beats_sent++;
      if (reset_seen && !in_reset) begin
        if (s_axis_tuser[1] && in_packet) begin
          in_packet       = 1'b0;
          framing_pending = 1'b1;
          mark_stalled();
        end else if (s_axis_tuser[1]) begin
          if (responses_done < packets_started)
            report("a packet was accepted before the response of the previous packet had left");
          packets_started++;
          framing_pending = 1'b0;
          request_is_command.push_back(s_axis_tuser[0]);
          request_start.push_back(cycle);
          request_clean.push_back(1'b1);
          if (!s_axis_tuser[0] && records_from_ns == 0.0)
            records_from_ns = $realtime;
          in_packet  = !s_axis_tlast;
          last_taken = s_axis_tlast;
        end else if (in_packet && s_axis_tlast) begin
          in_packet  = 1'b0;
          last_taken = 1'b1;
        end
      end
    end else if (in_packet) begin
      mark_stalled();
    end
    if (!m_axis_tready)
      mark_stalled();

    // m_axis beat accepted
    if (m_take && reset_seen) begin
      beats_received++;
      compare_beat(m_beat);

      if (!in_response) begin
        if (!m_axis_tuser[1])
          report("a result packet began without its first-beat flag");
        in_response         = 1'b1;
        response_is_command = m_axis_tuser[0];
        response_header     = m_axis_tdata;
        response_beat       = 0;
        if (request_is_command.size() == 0)
          report("a result packet arrived with no request outstanding");
        else if (request_is_command[0] != m_axis_tuser[0])
          report($sformatf("a %s was answered with a %s",
                           request_is_command[0] ? "command" : "record",
                           m_axis_tuser[0] ? "command response" : "record result"));
      end else begin
        response_beat++;
        if (m_axis_tuser[1])
          report("a first-beat flag inside a result packet");
      end

      if (identity_next && response_beat == 1) begin
        lanes       = int'(m_axis_tdata[7:0]);
        lanes_known = 1'b1;
      end
      identity_next = response_is_command && response_beat == 0
                      && response_header[7:0] == OPCODE_IDENTITY
                      && response_header[15:8] == 8'h00 && !m_axis_tlast;

      if (m_axis_tlast) begin
        in_response = 1'b0;
        responses_done++;
        if (request_is_command.size() > 0) begin
          if (!request_is_command[0]) begin
            record_cycles = cycle - request_start[0];
            log2n         = int'(response_header[19:16]);
            records_done++;
            records_to_ns = $realtime;
            if (record_cycles > worst_record)
              worst_record = record_cycles;
            // Throughput bound, for an accepted record that met no stall
            if (request_clean[0] && response_header[7:0] == 8'h00 && log2n >= 10 && log2n <= 12) begin
              bound = (1 << log2n) / 2 + (log2n - 1) * (1 << log2n) / (4 * lanes) + 150;
              if (record_cycles > bound)
                report($sformatf("record %0d (log2 N = %0d) took %0d cycles, over the bound of %0d",
                                 records_done, log2n, record_cycles, bound));
            end
          end
          void'(request_is_command.pop_front());
          void'(request_start.pop_front());
          void'(request_clean.pop_front());
        end
      end
    end

    // reset windows
    if (rst_n === 1'b0) begin
      if (!in_reset) begin
        in_reset  = 1'b1;
        low_edges = 0;
      end
      low_edges++;
      if (low_edges > QUIET_EDGE) begin
        reset_seen = 1'b1;
        if (s_axis_tready !== 1'b0)
          report($sformatf("s_axis_tready is %b at edge %0d of reset", s_axis_tready, low_edges - 1));
        if (m_axis_tvalid !== 1'b0)
          report($sformatf("m_axis_tvalid is %b at edge %0d of reset", m_axis_tvalid, low_edges - 1));
      end
    end else if (in_reset) begin
      if (low_edges >= QUIET_EDGE) begin
        if (s_axis_tready !== 1'b0)
          report($sformatf("s_axis_tready is %b at the edge that ends reset", s_axis_tready));
        if (m_axis_tvalid !== 1'b0)
          report($sformatf("m_axis_tvalid is %b at the edge that ends reset", m_axis_tvalid));
      end
      in_reset        = 1'b0;
      high_edges      = 0;
      ready_pending   = 1'b1;
      in_packet       = 1'b0;
      last_taken      = 1'b0;
      framing_pending = 1'b0;
      packets_started = 0;
      responses_done  = 0;
      in_response     = 1'b0;
      identity_next   = 1'b0;
      hold_active     = 1'b0;
      request_is_command.delete();
      request_start.delete();
      request_clean.delete();
      if (file_reset) begin
        resets_done++;
        skip_to_reset_marker();
        file_reset = 1'b0;
      end
    end else if (ready_pending) begin
      high_edges++;
      if (s_axis_tready === 1'b1)
        ready_pending = 1'b0;
      else if (high_edges >= READY_EDGE) begin
        report($sformatf("s_axis_tready still low %0d edges after reset", high_edges));
        ready_pending = 1'b0;
      end
    end

    // watchdog
    if (driver_waiting && !s_take && !m_take)
      stall_cycles++;
    else
      stall_cycles = 0;
    if (stall_cycles > watchdog_limit || cycle > cycle_limit) begin
      report($sformatf("watchdog time-out after %0d cycles without progress (line %0d of %s.in.hex, line %0d of %s.out.hex)",
                       stall_cycles, input_line + 1, test_name, out_index + 1, test_name));
      finish_run();
    end
  end

  // ==========================================================================
  // Result stream ready
  // ==========================================================================

  always @(negedge clk) begin : ready_driver
    logic [31:0] draw;

    if (!stall_mode) begin
      m_axis_tready = 1'b1;
    end else if (ready_burst > 0) begin
      ready_burst--;
      m_axis_tready = 1'b0;
    end else begin
      ready_random = next_random(ready_random);
      draw         = ready_random;
      if (draw[7:0] < 8'd20) begin
        ready_burst   = 4 + int'(draw[13:8]) % 37;
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = draw[23:16] < 8'd170;
      end
    end
  end

  // ==========================================================================
  // Sample stream driver
  // ==========================================================================

  task automatic present(logic [79:0] word);
    s_axis_tdata  = word[63:0];
    s_axis_tid    = word[67:64];
    s_axis_tlast  = word[68];
    s_axis_tuser  = word[70:69];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic send_beat(logic [79:0] word);
    int          taken;
    logic [31:0] draw;

    if (stall_mode && driver_in_packet && !word[70]) begin
      gap_random = next_random(gap_random);
      draw       = gap_random;
      if (draw[7:0] < 8'd64) begin
        s_axis_tvalid = 1'b0;
        repeat (1 + int'(draw[11:8]) % 6) @(negedge clk);
      end
    end

    present(word);
    taken          = beats_sent;
    driver_waiting = 1'b1;
    do @(negedge clk); while (beats_sent == taken);
    driver_waiting = 1'b0;
    s_axis_tvalid  = 1'b0;
    if (word[70])
      driver_in_packet = !word[68];
    else if (word[68])
      driver_in_packet = 1'b0;
  endtask

  // Inputs stay idle for the first edges of reset, so that no beat slips in
  // before the ports go quiet. The next beat is then offered for the rest of
  // reset and still stands in the first cycle after it.
  task automatic apply_reset(int cycles, logic [79:0] next_word);
    s_axis_tvalid    = 1'b0;
    driver_in_packet = 1'b0;
    file_reset       = 1'b1;
    rst_n            = 1'b0;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      if (edge_count == QUIET_EDGE && kind_of(next_word) == KIND_BEAT && cycles > QUIET_EDGE + 1)
        present(next_word);
    end
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Vector files
  // ==========================================================================

  function automatic bit file_found(string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      report($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // A file that fills the array without an end marker is refused here.
  function automatic bit words_complete(string path, logic [79:0] word, int line);
    if (line >= DEPTH) begin
      report($sformatf("%s holds more than %0d lines", path, DEPTH - 1));
      return 1'b0;
    end
    if (kind_of(word) == KIND_UNREAD || $isunknown(word)) begin
      report($sformatf("%s ends at line %0d without an end marker", path, line));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin : stimulus
    string       in_path;
    string       out_path;
    logic [79:0] word;
    bit          loaded;
    int          drains_wanted;
    int          count;

    if (!$value$plusargs("test=%s", test_name))
      report("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    stall_mode   = test_name == "backpressure" || $test$plusargs("stall");
    ready_random = 32'h9E37_79B9 ^ seed;
    gap_random   = 32'h85EB_CA6B ^ (seed << 1);
    in_path      = {case_dir, "/", test_name, ".in.hex"};
    out_path     = {case_dir, "/", test_name, ".out.hex"};

    // read both files
    loaded = errors == 0 && file_found(in_path) && file_found(out_path);
    if (loaded) begin
      for (int index = 0; index < DEPTH; index++) begin
        in_words[index]  = {KIND_UNREAD, 72'h0};
        out_words[index] = {KIND_UNREAD, 72'h0};
      end
      $readmemh(in_path, in_words);
      $readmemh(out_path, out_words);
      for (int index = 0; loaded && kind_of(in_words[index]) != KIND_END; index++)
        loaded = words_complete(in_path, in_words[index], index + 1);
      for (int index = 0; loaded && kind_of(out_words[index]) != KIND_END; index++)
        loaded = words_complete(out_path, out_words[index], index + 1);
    end

    if (loaded) begin
      $display("BENCH test=%s seed=%0d period_ns=%0.4f stalls=%0d", test_name, seed, period_ns, stall_mode);
      pass_drains();
      drains_wanted = 0;

      // power-on reset
      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;

      for (input_line = 0; kind_of(in_words[input_line]) != KIND_END; input_line++) begin
        word  = in_words[input_line];
        count = int'(word[31:0]);
        case (kind_of(word))
          KIND_BEAT:
            send_beat(word);
          KIND_IDLE: begin
            s_axis_tvalid = 1'b0;
            if (count >= 1000 && count > idle_longest) begin
              idle_longest = count;
              idle_from_ns = $realtime;
              idle_to_ns   = $realtime + count * period_ns;
            end
            repeat (count) @(negedge clk);
          end
          KIND_RESET:
            apply_reset(count, in_words[input_line + 1]);
          KIND_DRAIN: begin
            drains_wanted++;
            s_axis_tvalid  = 1'b0;
            driver_waiting = 1'b1;
            while (drains_seen < drains_wanted) @(negedge clk);
            driver_waiting = 1'b0;
          end
          KIND_RESET_AFTER: begin
            s_axis_tvalid  = 1'b0;
            driver_waiting = 1'b1;
            while (beats_received < count) @(negedge clk);
            driver_waiting = 1'b0;
            apply_reset(int'(word[63:32]), in_words[input_line + 1]);
          end
          default: begin
            report($sformatf("line %0d of %s holds kind %02h", input_line + 1, in_path, kind_of(word)));
            break;
          end
        endcase
      end

      // every result, then a quiet spell that must bring nothing more
      s_axis_tvalid  = 1'b0;
      driver_waiting = 1'b1;
      while (kind_of(out_words[out_index]) == KIND_BEAT) @(negedge clk);
      driver_waiting = 1'b0;
      repeat (SETTLE_CYCLES) @(negedge clk);
    end
    finish_run();
  end

endmodule
