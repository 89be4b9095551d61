// ============================================================================
// smp_metrics_quiet_check.sv
// Quiet start before the metrics unit's first power
// ============================================================================

// Quiet-start input assumption of the mutant 103 proof (runs/mutant_survivors.rst, section 7)
module smp_metrics_quiet_check #(
  parameter int QUIET_CYCLES = 16
) (
  input wire clk,
  input wire rst,
  input wire start,
  input wire pw_valid,
  input wire ready
);

  timeunit 1ns;
  timeprecision 1ps;

  bit          armed        = 1'b0;
  bit          started      = 1'b0;
  int unsigned since_start  = 0;
  int unsigned powers       = 0;
  int unsigned reset_powers = 0;
  int unsigned nearest      = 0;
  int unsigned results      = 0;
  bit          ready_before = 1'b0;

  // The proof starts in a cycle with rst high, so edges before the unit's
  // first reset are not judged and do not count.
  always @(posedge clk) begin
    if (rst)
      armed = 1'b1;

    if (armed) begin

      // Values are those before this edge. A power in a reset cycle is
      // not judged, because the proof leaves it free: reset clears the
      // unit's control registers on both sides.
      if (pw_valid && rst) begin
        reset_powers++;
      end else if (pw_valid) begin
        powers++;
        if (!started)
          $error("%m: pw_valid at %0.3f ns with no start since the last reset", $realtime);
        else if (since_start < QUIET_CYCLES)
          $error("%m: pw_valid at %0.3f ns, %0d cycles after the latest start (%0d required)",
                 $realtime, since_start, QUIET_CYCLES);
        if (started && (nearest == 0 || since_start < nearest))
          nearest = since_start;
      end

      // progress, one line per result
      if (!rst && ready && !ready_before) begin
        results++;
        $display("QUIET %m: result %0d, %0d powers checked, nearest start %s, %0d powers in reset",
                 results, powers, nearest > 0 ? $sformatf("%0d cycles", nearest) : "none",
                 reset_powers);
      end

      // Counted as the miter counts, 1 at the start's own edge. The count
      // does not stop at 255 as the miter's does, so the distance printed
      // is exact, and the rule is the same because 255 passes either way.
      if (rst) begin
        started     = 1'b0;
        since_start = 0;
      end else if (start) begin
        started     = 1'b1;
        since_start = 1;
      end else if (started) begin
        since_start++;
      end
    end

    ready_before = ready;
  end

  // The final block runs after the bench's verdict, so it prints only on a
  // failure, whose error line then ends the log.
  final begin
    if (!armed)
      $error("%m: the unit's reset was never seen, so nothing was judged");
    else if (results > 0 && powers == 0)
      $error("%m: %0d results and no power checked", results);
  end

endmodule

bind smp_metrics smp_metrics_quiet_check u_quiet (
  .clk      (clk),
  .rst      (rst),
  .start    (start),
  .pw_valid (pw_valid),
  .ready    (ready)
);
