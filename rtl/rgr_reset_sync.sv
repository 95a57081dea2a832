// Reset synchronizer for an asynchronous active-low reset.
module rgr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // The kit's scan flops have no asynchronous reset, so the raw reset is sampled
  // like data. Assertion and release both take two edges.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  // Test bypass
  assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
