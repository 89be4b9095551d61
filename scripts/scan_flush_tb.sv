// ==============================================================
// scan_flush_tb.sv  random bits shifted through every scan chain
// ==============================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // CHAINS, LENGTH, PARITY and CYCLES
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         scan_en = 1'b1;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [3:0]  m_axis_tid;
  wire [1:0]  m_axis_tuser;

  smp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tid    (4'd0),
    .s_axis_tuser  (2'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  bit history [CHAINS][CYCLES + 1];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  initial begin
    int failed;
    bit expected;

    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      mismatched[c] = 0;
      unknown[c] = 0;
      first_bad[c] = -1;
    end

    // Each edge k shifts in history[c][k]; after edge k the output holds
    // the bit shifted in at edge k - LENGTH + 1, inverted PARITY times.
    @(negedge clk);
    for (int k = 1; k <= CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        history[c][k] = $urandom_range(1, 0);
        scan_in[c] = history[c][k];
      end
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (LENGTH[c] > 0 && k >= LENGTH[c]) begin
          expected = history[c][k - LENGTH[c] + 1] ^ PARITY[c];
          compared[c]++;
          if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
            unknown[c]++;
            if (first_bad[c] < 0) first_bad[c] = k;
          end else if (scan_out[c] !== expected) begin
            mismatched[c]++;
            if (first_bad[c] < 0) first_bad[c] = k;
          end
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (LENGTH[c] == 0 || mismatched[c] != 0 || unknown[c] != 0 || compared[c] == 0) failed++;
      $display("FLUSH chain %0d length %0d parity %0d compared %0d mismatched %0d unknown %0d first_bad_cycle %0d",
               c, LENGTH[c], PARITY[c], compared[c], mismatched[c], unknown[c], first_bad[c]);
    end
    if (failed != 0)
      $error("scan flush: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("FLUSH PASS %0d chains, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
