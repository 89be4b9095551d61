// ==============================================================
// reset_x_tb.sv  control outputs known after a reset from X
// ==============================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS   = 10.0;
  localparam int  RESET_EDGES = 16;
  localparam int  QUIET_EDGE  = 4;
  localparam int  WATCH_EDGES = 64;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [63:0] s_axis_tdata = 64'd0;
  wire        s_axis_tready;
  wire [15:0] scan_out;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [3:0]  m_axis_tid;
  wire [1:0]  m_axis_tuser;

  smp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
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

  wire [4:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser};

  function automatic bit known(input logic [4:0] value);
    return (^value) !== 1'bx;
  endfunction

  initial begin
    int errors;
    errors = 0;

    // reset held for its minimum length, idle inputs
    for (int edge_count = 1; edge_count <= RESET_EDGES; edge_count++) begin
      s_axis_tdata = {$urandom, $urandom};
      @(posedge clk);
      @(negedge clk);
      if (edge_count >= QUIET_EDGE && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        errors++;
        $display("RESET_X in reset, edge %0d: s_axis_tready %b m_axis_tvalid %b, not low",
                 edge_count, s_axis_tready, m_axis_tvalid);
      end
    end

    // released, nothing offered
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= WATCH_EDGES; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (!known(control)) begin
        errors++;
        $display("RESET_X after reset, edge %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                 edge_count, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      end
    end

    if (errors != 0)
      $error("reset_x: %0d cycles with an unknown or wrong control output", errors);
    else
      $display("RESET_X PASS");
    $finish;
  end

endmodule
