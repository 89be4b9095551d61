// ============================================================================
// smp_metrics_quiet_control.sv
// Metrics unit alone, for the quiet-start check's control
// ============================================================================

module smp_metrics_quiet_control;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 4;
  localparam int RESULT_LIMIT = 1000;

  bit        clk       = 1'b0;
  bit        rst       = 1'b1;
  bit        start     = 1'b0;
  bit        pw_valid  = 1'b0;
  bit        pw_last   = 1'b0;
  bit [47:0] pw0       = '0;
  bit [11:0] pw0_bin   = '0;
  bit        blind     = 1'b0;

  wire        ready;
  wire [3:0]  flags;
  wire [11:0] spur;
  wire [15:0] snr;
  wire [15:0] thd;
  wire [15:0] sinad;
  wire [15:0] sfdr;

  always #0.5 clk = ~clk;

  smp_metrics dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .start     (start),
    .log2n     (4'd10),
    .m         (11'd37),
    .harm      (4'd5),
    .pw_valid  (pw_valid),
    .pw_last   (pw_last),
    .pw0       (pw0),
    .pw0_bin   (pw0_bin),
    .pw1_valid (1'b0),
    .pw1       (48'd0),
    .pw1_bin   (12'd0),
    .ready     (ready),
    .flags     (flags),
    .spur      (spur),
    .snr       (snr),
    .thd       (thd),
    .sinad     (sinad),
    .sfdr      (sfdr)
  );

  // A second check that never sees a power, but sees the result in a
  // +blind run, where its final block must fail the run.
  smp_metrics_quiet_check u_blind (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .pw_valid (1'b0),
    .ready    (ready && blind)
  );

  // One power with pw_last, sampled at the given edge after the start's own
  task automatic power(int distance);
    repeat (distance - 1) @(negedge clk);
    pw_valid = 1'b1;
    pw_last  = 1'b1;
    pw0      = 48'd1 << 40;
    pw0_bin  = 12'd37;
    @(negedge clk);
    pw_valid = 1'b0;
    pw_last  = 1'b0;
  endtask

  initial begin : stimulus
    int distance;

    blind = $test$plusargs("blind");
    if ($test$plusargs("reset_power")) begin
      power(1);
      repeat (RESET_CYCLES - 1) @(negedge clk);
    end else begin
      repeat (RESET_CYCLES) @(negedge clk);
    end
    rst = 1'b0;
    repeat (2) @(negedge clk);

    if ($test$plusargs("unstarted")) begin
      power(1);
    end else begin
      distance = 16;
      void'($value$plusargs("distance=%d", distance));
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      power(distance);
    end

    for (int cycle = 0; cycle < RESULT_LIMIT && !ready; cycle++)
      @(negedge clk);
    if (!ready)
      $fatal(1, "CONTROL no result from the unit within %0d cycles", RESULT_LIMIT);
    $display("CONTROL result snr %h sinad %h", snr, sinad);

    // one more edge, at which the checks see ready
    @(negedge clk);
    $finish;
  end

endmodule
