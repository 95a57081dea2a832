// Return credit counters per source and the sticky error flags.
module rgr_credit
  import rgr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    credit_valid,
  input  logic [SRC_W-1:0]        credit_src,
  input  logic                    link_up,

  // CREDITS TAKEN AT A PICK
  input  logic                    pick_valid,
  input  logic [SRC_W-1:0]        pick_src,
  input  logic [4:0]              pick_flits,       // flits of the get minus one
  output logic [SOURCES-1:0][5:0] credit,

  input  logic                    fifth_get,
  output logic [ERR_W-1:0]        err
);

  logic             in_valid;
  logic [SRC_W-1:0] in_src;
  logic [SOURCES-1:0] add;
  logic [SOURCES-1:0] take;
  logic [SOURCES-1:0] lost;

  // INPUT REGISTER
  // Credits that arrive while the link is down are dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_src <= '0;
    end else begin
      in_valid <= credit_valid && link_up;
      in_src <= credit_src;
    end
  end

  // COUNTERS
  // A credit and a pick of one source in one cycle both count, so a full
  // counter loses the credit only when no pick takes from it.
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign take[s] = pick_valid && pick_src == SRC_W'(s);
    assign lost[s] = in_valid && in_src == SRC_W'(s) && credit[s] == 6'd63 && !take[s];
    assign add[s] = in_valid && in_src == SRC_W'(s) && !lost[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= '0;
      end else begin
        credit[s] <= credit[s] + 6'(add[s]) - (take[s] ? 6'(pick_flits) + 6'd1 : 6'd0);
      end
    end

    a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
      !take[s] || credit[s] > 6'(pick_flits));
  end

  // ERROR FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err <= '0;
    end else begin
      err[ERR_FIFTH_GET] <= err[ERR_FIFTH_GET] || fifth_get;
      err[ERR_CREDIT_OVERFLOW] <= err[ERR_CREDIT_OVERFLOW] || |lost;
    end
  end

endmodule
