// Unknown-value watch on one bank's inputs, bound into every bank of the power-off bench.
module rgr_bank_probe (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in
);

  int unknown = 0;

  always @(negedge clk) begin
    if (rgr_power_tb.watch && $isunknown({ce_in, we_in, addr_in, wd_in})) begin
      unknown++;
      rgr_power_tb.bank_unknown++;
      if (unknown <= 3) begin
        $error("bank %m: unknown input while the partitions are off (ce %b we %b addr %h)",
               ce_in, we_in, addr_in);
      end
    end
  end

endmodule
