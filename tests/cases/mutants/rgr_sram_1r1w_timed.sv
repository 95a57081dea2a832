// Register file whose pins change only after the rising edge of its clock.
module rgr_sram_1r1w_timed (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic        ren_q;
  logic [6:0]  raddr_q;

  // The checker lets an input move at either edge of clk, and every driver of
  // these pins in the reorder buffer is a register of clk.
  always_ff @(posedge clk) begin
    wen_q <= wen;
    waddr_q <= waddr;
    wdata_q <= wdata;
    ren_q <= ren;
    raddr_q <= raddr;
  end

  rgr_sram_1r1w u_sram (
    .clk   (clk),
    .wen   (wen_q),
    .waddr (waddr_q),
    .wdata (wdata_q),
    .ren   (ren_q),
    .raddr (raddr_q),
    .rdata (rdata)
  );

endmodule
