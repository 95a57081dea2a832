// The credit counters fed only picks that their counts cover, as the pick unit makes them.
module rgr_credit_covered
  import rgr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    credit_valid,
  input  logic [SRC_W-1:0]        credit_src,
  input  logic                    link_up,
  input  logic [SOURCES-1:0]      pick_onehot,
  input  logic [4:0]              pick_flits,       // flits of the get minus one
  output logic [SOURCES-1:0][5:0] credit,
  input  logic                    fifth_get,
  output logic [ERR_W-1:0]        err
);

  logic [6:0]         minus_flits;
  logic [SOURCES-1:0] covered;

  // A source is picked only when its count covers every flit of the get, so
  // the count less the flits stays at 0 or above.
  assign minus_flits = ~7'(pick_flits);

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign covered[s] = pick_onehot[s] && 7'(credit[s]) + minus_flits < 7'd64;
  end

  rgr_credit u_credit (
    .clk              (clk),
    .rst_n            (rst_n),
    .credit_valid     (credit_valid),
    .credit_src       (credit_src),
    .link_up          (link_up),
    .pick_onehot      (covered),
    .pick_minus_flits (minus_flits),
    .credit           (credit),
    .fifth_get        (fifth_get),
    .err              (err)
  );

endmodule
