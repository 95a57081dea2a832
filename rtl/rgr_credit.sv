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
  input  logic [SOURCES-1:0]      pick_onehot,
  input  logic [6:0]              pick_minus_flits, // flits of the get, negated
  output logic [SOURCES-1:0][5:0] credit,

  input  logic                    fifth_get,
  output logic [ERR_W-1:0]        err
);

  logic             in_valid;
  logic [SRC_W-1:0] in_src;
  logic [SOURCES-1:0] add;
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
  // A credit and a pick of one source in one cycle both count. The pick
  // brings the negated flit count, so one adder with the credit as carry
  // serves both, and a sum past 63 can only come from a credit alone.
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic [6:0] sum;

    assign add[s] = in_valid && in_src == SRC_W'(s);
    assign sum = 7'(credit[s]) + (pick_onehot[s] ? pick_minus_flits : 7'd0) + 7'(add[s]);
    assign lost[s] = sum[6] && !pick_onehot[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= '0;
      end else if (!lost[s]) begin
        credit[s] <= sum[5:0];
      end
    end

    a_no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !pick_onehot[s] || 7'(credit[s]) + pick_minus_flits < 7'd64);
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
