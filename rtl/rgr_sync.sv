// Two-flop synchronizer for a level signal.
module rgr_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,        // synchronous to clk
  input  logic in,
  output logic out
);

  logic meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      out <= RESET_VALUE;
    end else begin
      meta <= in;
      out <= meta;
    end
  end

endmodule
