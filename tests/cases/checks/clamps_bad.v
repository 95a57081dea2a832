module rgr_top(clk, iso_n, d, q, v, w);
  input clk;
  input iso_n;
  input [1:0] d;
  output [1:0] q;
  output v;
  output w;
  wire [1:0] part_q;
  wire part_v;
  wire [1:0] clamped;
  wire buffered;
  rgr_part u_part0 (
    .clk(clk),
    .d(d),
    .q(part_q),
    .v(part_v)
  );
  BUFx2_ASAP7_75t_R u_buffer (
    .A(part_q[0]),
    .Y(buffered)
  );
  AND2x2_ASAP7_75t_R \u_clamp.g_bit[0].u_and  (
    .A(buffered),
    .B(iso_n),
    .Y(clamped[0])
  );
  AND2x2_ASAP7_75t_R \u_clamp.g_bit[1].u_and  (
    .A(part_q[1]),
    .B(iso_n),
    .Y(clamped[1])
  );
  AND2x2_ASAP7_75t_SL u_logic (
    .A(part_q[1]),
    .B(d[0]),
    .Y(w)
  );
  DFFHQNx1_ASAP7_75t_L \q_reg[0]  (
    .CLK(clk),
    .D(clamped[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_L \q_reg[1]  (
    .CLK(clk),
    .D(clamped[1]),
    .QN(q[1])
  );
  assign v = part_v;
endmodule
