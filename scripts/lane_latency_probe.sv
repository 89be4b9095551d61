// ==============================================================
// lane_latency_probe.sv  bank read to write distance of each pass
// ==============================================================

// Bound into the engine of the RTL. A pass read cycle loads the read
// address registers of 2L banks of one set, and a pass write cycle loads
// the write registers of 2L banks of the other set. The pipeline neither
// stalls nor reorders within a pass, so the nth write cycle of a pass
// belongs to its nth read cycle. The lane latency runs from the edge that
// loads the read address register to the SRAM write, one edge after the
// write register loads.
module lane_latency_probe #(
  parameter int LANES = 4
) (
  input wire        clk,
  input wire        rst,
  input wire [15:0] ce,
  input wire [15:0] we
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 2 * LANES;

  longint unsigned edge_number = 0;
  int unsigned     passes      = 0;
  int unsigned     faults      = 0;
  bit              in_pass     = 1'b0;
  bit              read_set    = 1'b0;
  longint unsigned pending [$];
  int unsigned     reads       = 0;
  int unsigned     writes      = 0;
  int unsigned     least       = 0;
  int unsigned     most        = 0;
  bit              previous_read = 1'b0;

  function automatic int unsigned ones(input logic [7:0] value);
    int unsigned count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      count += (value[bit_index] === 1'b1);
    return count;
  endfunction

  // Set (0 for A, 1 for B) whose 2L banks alone are accessed, else -1
  function automatic int one_set(input logic [15:0] access);
    if (ones(access[7:0]) == WORDS && access[15:8] === 8'd0)
      return 0;
    if (ones(access[15:8]) == WORDS && access[7:0] === 8'd0)
      return 1;
    return -1;
  endfunction

  function automatic void close_pass();
    if (!in_pass)
      return;
    if (pending.size() != 0) begin
      faults++;
      $display("LANE_LATENCY FAULT pass %0d: %0d read cycles without a write", passes, pending.size());
    end
    $display("LANE_LATENCY pass %0d set %s reads %0d writes %0d latency %0d %0d",
             passes, read_set ? "B" : "A", reads, writes, least, most);
    in_pass = 1'b0;
    pending.delete();
  endfunction

  always @(posedge clk)
    edge_number++;

  // Registers are read half a period after the edge that loaded them
  always @(negedge clk) begin
    logic [15:0] read_access;
    logic [15:0] write_access;
    int          read_side;
    int          write_side;
    int unsigned distance;

    if (rst === 1'b1) begin
      close_pass();
      previous_read = 1'b0;
    end else begin
      read_access  = ce & ~we;
      write_access = ce & we;
      read_side    = one_set(read_access);
      write_side   = one_set(write_access);

      // A write cycle of the running pass goes to the other set
      if (in_pass && write_side == int'(!read_set)) begin
        if (pending.size() == 0) begin
          faults++;
          $display("LANE_LATENCY FAULT pass %0d: write cycle at edge %0d without a read", passes, edge_number);
        end else begin
          distance = edge_number + 1 - pending.pop_front();
          least    = (writes == 0 || distance < least) ? distance : least;
          most     = (distance > most) ? distance : most;
          writes++;
        end
      end

      // A read cycle after one without reads starts a pass
      if (read_side >= 0) begin
        if (!previous_read) begin
          close_pass();
          passes++;
          in_pass  = 1'b1;
          read_set = read_side[0];
          reads    = 0;
          writes   = 0;
          least    = 0;
          most     = 0;
        end
        pending.push_back(edge_number);
        reads++;
      end
      previous_read = read_side >= 0;
    end
  end

  final begin
    close_pass();
    $display("LANE_LATENCY SUMMARY lanes %0d passes %0d faults %0d", LANES, passes, faults);
  end

endmodule

`ifndef LANE_LATENCY_LANES
`define LANE_LATENCY_LANES 4
`endif

bind smp_engine lane_latency_probe #(
  .LANES (`LANE_LATENCY_LANES)
) u_lane_latency (
  .clk (clk),
  .rst (rst),
  .ce  ({banks[15].u_bank.ce_q, banks[14].u_bank.ce_q, banks[13].u_bank.ce_q, banks[12].u_bank.ce_q,
         banks[11].u_bank.ce_q, banks[10].u_bank.ce_q, banks[9].u_bank.ce_q,  banks[8].u_bank.ce_q,
         banks[7].u_bank.ce_q,  banks[6].u_bank.ce_q,  banks[5].u_bank.ce_q,  banks[4].u_bank.ce_q,
         banks[3].u_bank.ce_q,  banks[2].u_bank.ce_q,  banks[1].u_bank.ce_q,  banks[0].u_bank.ce_q}),
  .we  ({banks[15].u_bank.we_q, banks[14].u_bank.we_q, banks[13].u_bank.we_q, banks[12].u_bank.we_q,
         banks[11].u_bank.we_q, banks[10].u_bank.we_q, banks[9].u_bank.we_q,  banks[8].u_bank.we_q,
         banks[7].u_bank.we_q,  banks[6].u_bank.we_q,  banks[5].u_bank.we_q,  banks[4].u_bank.we_q,
         banks[3].u_bank.we_q,  banks[2].u_bank.we_q,  banks[1].u_bank.we_q,  banks[0].u_bank.we_q})
);
