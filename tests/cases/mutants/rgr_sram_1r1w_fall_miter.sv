// Miter of the register file (rgr_sram_1r1w with the register file's simulation model) against
// its mutant top-17, whose write clock is inverted, so that it writes at the falling edge.
//
// Proved by k-induction with the clock as an input that may toggle at any step. Two rules of the
// reorder buffer, which the bench judges in every run (tb/rgr_bench_checks.sv), are assumed: the
// pins move only with a rising edge, and no entry is read in the cycle in which it is written.
// The trace starts with the clock high, so that every write of either copy follows a falling
// edge. One entry, any of the 128, is followed; its words in the two copies must be equal but
// for the write that the mutant has made at a falling edge and the original makes at the next
// rising one, and a read of it must give the same data. RGR_MITER_NO_READ_RULE and
// RGR_MITER_NO_PIN_RULE drop one assumption each, and the proof must then fail.
module rgr_sram_1r1w_fall_miter (
  input logic        clk,
  input logic        wen,
  input logic [6:0]  waddr,
  input logic [63:0] wdata,
  input logic        ren,
  input logic [6:0]  raddr
);
  logic [63:0] rdata_golden;
  logic [63:0] rdata_mutant;

  rgr_sram_1r1w golden (
    .clk (clk), .wen (wen), .waddr (waddr), .wdata (wdata), .ren (ren), .raddr (raddr),
    .rdata (rdata_golden)
  );
  rgr_sram_1r1w_mutant mutant (
    .clk (clk), .wen (wen), .waddr (waddr), .wdata (wdata), .ren (ren), .raddr (raddr),
    .rdata (rdata_mutant)
  );

  // One entry, any of the 128, is followed: a register with no initial value that keeps it
  logic [6:0] watch;
  always_ff @(posedge clk) watch <= watch;

  logic read_q = 1'b0;
  logic [6:0] raddr_q;
  always_ff @(posedge clk) begin
    read_q <= ren;
    raddr_q <= raddr;
  end

  // Phase: fall_t differs from rise_t from a falling edge up to the next rising edge
  logic rise_t = 1'b0;
  logic fall_t = 1'b0;
  logic started = 1'b0;
  logic [79:0] pins_at_fall;
  always_ff @(posedge clk) begin
    rise_t <= fall_t;
    started <= 1'b1;
  end
  always_ff @(negedge clk) begin
    fall_t <= !rise_t;
    pins_at_fall <= {wen, waddr, wdata, ren, raddr};
  end
  wire low_after_fall = fall_t != rise_t;

  wire [63:0] word_golden = golden.u_macro.mem[watch];
  wire [63:0] word_mutant = mutant.u_macro.mem[watch];

  always_comb begin
    // Pins hold from the falling edge to the rising one, and no entry is read in the cycle of its write
`ifndef RGR_MITER_NO_PIN_RULE
    if (low_after_fall) assume ({wen, waddr, wdata, ren, raddr} == pins_at_fall);
`endif
`ifndef RGR_MITER_NO_READ_RULE
    assume (!(ren && wen && raddr == waddr));
`endif
    // The trace starts with clk high, so that its first edge is a falling one
    if (!started && !low_after_fall) assume (clk && word_golden == word_mutant);

    // The phase follows the clock
    assert (low_after_fall == !clk);
    // The followed entry: equal, but for the write that the mutant made at the falling edge
    assert (word_mutant == ((low_after_fall && wen && waddr == watch) ? wdata : word_golden));
    // Read data of the followed entry
    if (read_q && raddr_q == watch) assert (rdata_golden == rdata_mutant);
  end
endmodule
