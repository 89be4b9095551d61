// ============================================================================
// smp_gating_check.sv
// Clock-gating rule of the SRAMs and pipeline stages
// ============================================================================

// The checkers are bound into the kit cells (the SRAM macro and the clock
// gate) and not into the RTL modules, because the cells and their instance
// names are all that a flattened copy of the design or a netlist keeps.

package smp_gating_pkg;

  // Lane count, from the define that the RTL reads
`ifdef SMP_LANES
  localparam int LANES = `SMP_LANES;
`else
  localparam int LANES = 4;
`endif

  // Expected counts: both power units and one unit per lane, and the 16 bank
  // SRAMs with one twiddle SRAM per lane. The miscount builds replace them
  // with SMP_GATING_UNITS and SMP_GATING_SRAMS.
`ifdef SMP_GATING_UNITS
  localparam int UNITS = `SMP_GATING_UNITS;
`else
  localparam int UNITS = 2 + LANES;
`endif
`ifdef SMP_GATING_SRAMS
  localparam int SRAMS = `SMP_GATING_SRAMS;
`else
  localparam int SRAMS = 16 + LANES;
`endif

  // Gates are looked for in all six units that the RTL can build, so that
  // a unit beyond the expected count is found as well as a missing one.
  localparam int NAMED_UNITS = 6;
  localparam int STAGES      = 5;
  localparam int SLOTS       = NAMED_UNITS * STAGES;
  localparam int PRINT_LIMIT = 10;

  // Published at the falling edge for the rising edge that follows
  bit          armed       = 1'b0;
  bit          gate_reset  = 1'b0;
  int unsigned edge_number = 1;

  int unsigned errors      = 0;
  int unsigned srams       = 0;
  int unsigned gates       = 0;
  int unsigned instances [SLOTS] = '{default: 0};
  int unsigned pulses    [SLOTS] = '{default: 0};

  function automatic string unit_name(int unit);
    case (unit)
      0:       return "u_engine.u_power0";
      1:       return "u_engine.u_power1";
      default: return $sformatf("u_engine.lanes[%0d].u_lane", unit - 2);
    endcase
  endfunction

  function automatic int unit_stages(int unit);
    return (unit < 2) ? 3 : 5;
  endfunction

  function automatic string slot_name(int slot);
    return $sformatf("%s.u_stage%0d_gate", unit_name(slot / STAGES), slot % STAGES + 1);
  endfunction

  // Instance path without its last name
  function automatic string parent(string path);
    for (int index = path.len() - 1; index > 0; index--)
      if (path[index] == ".")
        return path.substr(0, index - 1);
    return path;
  endfunction

  function automatic int slot_of(string path);
    string suffix;

    for (int unit = 0; unit < NAMED_UNITS; unit++)
      for (int stage = 1; stage <= unit_stages(unit); stage++) begin
        suffix = {".", unit_name(unit), $sformatf(".u_stage%0d_gate.u_icg", stage)};
        if (path.len() > suffix.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix)
          return unit * STAGES + stage - 1;
      end
    return -1;
  endfunction

  function automatic void report(string text);
    if (errors < PRINT_LIMIT)
      $display("GATING ERROR cycle %0d: %s", edge_number, text);
    errors++;
  endfunction

endpackage

// ============================================================================
// SRAM clock pin
// ============================================================================

module smp_gating_sram (
  input wire clk,
  input wire ce_in
);

  import smp_gating_pkg::*;

  initial srams++;

  always @(posedge clk)
    if (armed && ce_in !== 1'b1 && !gate_reset)
      report($sformatf("%s clocked with ce_in %b outside reset", parent($sformatf("%m")), ce_in));

endmodule

// ============================================================================
// Clock gate output
// ============================================================================

module smp_gating_gate (
  input wire gated_clock
);

  import smp_gating_pkg::*;

  int slot = -1;

  initial begin
    slot = slot_of(parent($sformatf("%m")));
    gates++;
    if (slot >= 0)
      instances[slot]++;
  end

  always @(posedge gated_clock)
    if (slot >= 0)
      pulses[slot]++;

endmodule

// ============================================================================
// Reset tracking and stage rule
// ============================================================================

module smp_gating_monitor (
  input wire clk,
  input wire rst_n
);

  import smp_gating_pkg::*;

  // The fifth edge with rst_n low is the first one judged, as in the bench.
  // A gate sees the reset three edges after rst_n is sampled low: two in the
  // synchronizer and one in the reset tree.
  localparam int ARM_EDGE    = 5;
  localparam int RESET_DELAY = 3;

  int unsigned              edges        = 0;
  int unsigned              low_edges    = 0;
  logic [RESET_DELAY-1:0]   low_history  = '0;
  bit                       reset_before = 1'b0;
  bit                       pulsed        [SLOTS] = '{default: 1'b0};
  bit                       pulsed_before [SLOTS] = '{default: 1'b0};
  int unsigned              counted       [SLOTS] = '{default: 0};

  function automatic void take_inventory();
    int groups = 0;
    int expected;

    if (srams != SRAMS)
      report($sformatf("%0d SRAM clock pins found, %0d expected", srams, SRAMS));
    if (UNITS < 1 || UNITS > NAMED_UNITS)
      report($sformatf("%0d units expected, the check names 1 to %0d", UNITS, NAMED_UNITS));
    if (gates == 0) begin
      $display("GATING NOTE no clock gate cell is instantiated, so the register groups are not judged");
    end else begin
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot % STAGES < unit_stages(slot / STAGES)) begin
          expected = (slot / STAGES < UNITS) ? 1 : 0;
          if (instances[slot] != expected)
            report($sformatf("%0d instances of %s.u_icg found, %0d expected",
                             instances[slot], slot_name(slot), expected));
          else if (expected == 1 && slot % STAGES > 0)
            groups++;
        end
    end
    $display("GATING armed at cycle %0d: %0d lanes, %0d SRAM clock pins, %0d units, %0d register groups",
             edges + 1, LANES, srams, UNITS, groups);
  endfunction

  // rst_n as the synchronizer samples it
  always @(posedge clk) begin
    edges++;
    low_history = {low_history[RESET_DELAY-2:0], rst_n !== 1'b1};
    if (rst_n !== 1'b1 && low_edges < ARM_EDGE)
      low_edges++;
  end

  always @(negedge clk) begin
    bit judged;
    bit reset_now;
    int previous;

    judged    = armed;
    reset_now = gate_reset;

    // pulses of the rising edge just past
    for (int slot = 0; slot < SLOTS; slot++) begin
      pulsed[slot]  = pulses[slot] != counted[slot];
      counted[slot] = pulses[slot];
    end

    // Stage k+1 loads from the valid bit that stage k set, so its gate may
    // open only one edge after stage k's or while the reset holds it open.
    if (judged && gates > 0)
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot % STAGES > 0 && slot % STAGES < unit_stages(slot / STAGES)) begin
          previous = slot - 1;
          if (pulsed[slot] && !reset_now && !(pulsed_before[previous] && !reset_before))
            report($sformatf("%s clocked outside reset with no load, %s did not load at the edge before",
                             slot_name(slot), slot_name(previous)));
        end

    pulsed_before = pulsed;
    reset_before  = reset_now;

    // state for the coming edge
    gate_reset  = low_history[RESET_DELAY-1];
    edge_number = edges + 1;
    if (!armed && low_edges >= ARM_EDGE - 1) begin
      armed = 1'b1;
      take_inventory();
    end

    if (errors > 0) begin
      $display("GATING error count %0d", errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

  final
    if (!armed) begin
      $display("GATING ERROR the first reset was never seen, so nothing was judged");
      $display("BENCH FAIL");
    end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind smp_tb            smp_gating_monitor u_gating (.clk (clk), .rst_n (rst_n));
bind fakeram_256x64    smp_gating_sram    u_gating (.clk (clk), .ce_in (ce_in));
bind ICGx2_ASAP7_75t_L smp_gating_gate    u_gating (.gated_clock (GCLK));
