// Isolation clamp on a partition output, a kit AND gate on the always-on rail.
module rgr_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             open,     // 0 holds the output at 0
  output logic [WIDTH-1:0] out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (in[i]),
      .B (open),
      .Y (out[i])
    );
  end

endmodule
