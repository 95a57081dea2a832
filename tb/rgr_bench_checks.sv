// Checks bound into the design's modules, judged in every run of rgr_top_tb while the bench
// judges the design (after the first reset has acted, and not while the chains shift).
// A bind whose module a netlist does not hold binds nothing there: the lane check runs on the
// RTL only, the register file check on the RTL and on netlists, whose register files are the
// same macro.

// LANE DATA CLOCK GATE
// The specification's rule (Partition, clock gating): the data register of a lane is clocked in
// exactly the cycles in which a read of the lane is in flight, and in every cycle of reset. The
// gated clock must rise at an edge of clk if and only if the rule held just before that edge.
module rgr_lane_gate_check (
  input logic clk,
  input logic rst_n,
  input logic scan_mode,
  input logic reads_in_flight,
  input logic data_clk
);
  // Ends the run as the bench does on a failure
  function automatic void check_fail(string reason);
    $display("BENCH FAIL %s (bound check, %0t)", reason, $time);
    $error("%s", reason);
    $finish;
  endfunction

  bit open_rule = 1'b0;
  bit judged = 1'b0;
  int gated_edges = 0;

  // Read at the rising edge, before the edge's register updates
  always @(posedge clk) begin
    judged = rgr_top_tb.bench_checks_live && !$isunknown({reads_in_flight, rst_n, scan_mode});
    open_rule = reads_in_flight || !rst_n || scan_mode;
  end

  always @(posedge data_clk) gated_edges++;

  always @(negedge clk) begin
    if (judged && (gated_edges != 0) != open_rule) begin
      if (open_rule) check_fail($sformatf("%m: lane data clock did not rise where the gate should be open"));
      else check_fail($sformatf("%m: lane data clock rose where the gate should be closed"));
    end
    gated_edges = 0;
  end
endmodule

bind rgr_lane rgr_lane_gate_check u_gate_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_mode       (scan_mode),
  .reads_in_flight (outstanding != '0),
  .data_clk        (data_clk)
);

// REGISTER FILES
// No register file is read at the entry that it writes in the same cycle (in the reorder buffer a
// line is written only while its valid bit is clear and read only while it is set), and every pin
// of a register file moves only after a rising edge of its clock. Both are judged at each rising
// edge of the read clock, in the reorder buffer and the descriptor queue alike.
module rgr_regfile_check (
  input logic        rclk,
  input logic        wen_in,
  input logic [6:0]  waddr_in,
  input logic [63:0] wdata_in,
  input logic        ren_in,
  input logic [6:0]  raddr_in
);
  // Ends the run as the bench does on a failure
  function automatic void check_fail(string reason);
    $display("BENCH FAIL %s (bound check, %0t)", reason, $time);
    $error("%s", reason);
    $finish;
  endfunction

  logic [79:0] at_fall;
  bit          fall_seen = 1'b0;

  always @(negedge rclk) begin
    at_fall = {wen_in, waddr_in, wdata_in, ren_in, raddr_in};
    fall_seen = 1;
  end

  always @(posedge rclk) begin
    if (rgr_top_tb.bench_checks_live && fall_seen) begin
      if ({wen_in, waddr_in, wdata_in, ren_in, raddr_in} !== at_fall) begin
        check_fail($sformatf("%m: a pin moved between the falling and the rising edge"));
      end
      if (ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in) begin
        check_fail($sformatf("%m: entry %0d read in the cycle in which it is written", raddr_in));
      end
    end
  end
endmodule

bind fakeregfile_128x64 rgr_regfile_check u_regfile_check (
  .rclk     (rclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in),
  .wdata_in (wdata_in),
  .ren_in   (ren_in),
  .raddr_in (raddr_in)
);
