module rgr_part(clk, d, q, v);
  input clk;
  input [1:0] d;
  output [1:0] q;
  output v;
endmodule
