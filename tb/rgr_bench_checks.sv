// Checks bound into the design's modules, for the project's own runs of rgr_top_tb (the bench
// targets and the mutant kills). The sign-off's bench leaves this file out, because a bench that
// the sign-off runs must not reach inside the design. The checks judge while the bench judges
// the design (after the first reset has acted, and not while the chains shift). A bind whose
// module a build does not hold binds nothing there: the lane check runs on the RTL only, where
// the lanes are modules; the clock gate probe where the kit's clock gates are cells (the RTL and
// netlists that keep their cells); the register file check wherever the register files are macros.

// LANE DATA CLOCK GATE
// Dakar-RGR specification, Clocks, modes and resets: the data register of a lane is clocked in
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

  initial rgr_top_tb.lane_modules_found++;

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

// LANE DATA CLOCK GATES IN AN IDLE WINDOW
// Bound into every clock gate cell of the kit. A gate whose instance path holds
// "u_lane.u_data_icg" is a lane's data clock gate: it counts itself at the start, and its gated
// clock must not rise while the bench holds lane_idle_window at 1, which it does at the end of
// every run, when no read is in flight and no reset is applied. The bench then requires
// PARTS x LANES such gates, so that the check cannot pass by finding none, unless the build
// holds neither lane modules nor such gates (no checks bound, or a netlist flattened into
// logic), where the bench says that the window was not judged.
module rgr_icg_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);
  function automatic void check_fail(string reason);
    $display("BENCH FAIL %s (bound check, %0t)", reason, $time);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  bit lane_gate = 1'b0;

  initial begin
    lane_gate = holds($sformatf("%m"), "u_lane.u_data_icg");
    if (lane_gate) rgr_top_tb.lane_gates_found++;
  end

  always @(posedge GCLK) begin
    if (lane_gate && rgr_top_tb.lane_idle_window) begin
      check_fail($sformatf("%m: lane data clock rose in the idle window, with no read in flight"));
    end
  end
endmodule

`define RGR_BIND_ICG(cell) bind cell rgr_icg_probe u_icg_probe (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));
`define RGR_BIND_ICG_VT(size) \
  `RGR_BIND_ICG(ICG``size``_ASAP7_75t_L) \
  `RGR_BIND_ICG(ICG``size``_ASAP7_75t_R) \
  `RGR_BIND_ICG(ICG``size``_ASAP7_75t_SL) \
  `RGR_BIND_ICG(ICG``size``_ASAP7_75t_SRAM)
`RGR_BIND_ICG_VT(x1)
`RGR_BIND_ICG_VT(x2)
`RGR_BIND_ICG_VT(x2p67DC)
`RGR_BIND_ICG_VT(x3)
`RGR_BIND_ICG_VT(x4)
`RGR_BIND_ICG_VT(x4DC)
`RGR_BIND_ICG_VT(x5)
`RGR_BIND_ICG_VT(x5p33DC)
`RGR_BIND_ICG_VT(x6p67DC)
`RGR_BIND_ICG_VT(x8DC)
`undef RGR_BIND_ICG_VT
`undef RGR_BIND_ICG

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
