// Round-robin pick of the next get over the sources whose credits cover it.
module rgr_pick
  import rgr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  // QUEUE HEADS AND CREDITS
  input  logic [SOURCES-1:0]      head_valid_next,
  input  logic [SOURCES-1:0][4:0] head_flits_next,
  input  logic [SOURCES-1:0][4:0] head_flits,
  input  logic [SOURCES-1:0][5:0] credit,

  // DESCRIPTOR WRITTEN TO AN EMPTY QUEUE
  input  logic                    enq_valid,
  input  logic                    enq_first,
  input  logic [SRC_W-1:0]        enq_src,
  input  logic [TILE_W-1:0]       enq_tile,
  input  logic [TAG_W-1:0]        enq_tag,
  input  logic [WORD_ADDR_W-1:0]  enq_addr,
  input  logic [LEN_W-1:0]        enq_len,
  input  logic [7:0]              enq_last_line,

  input  logic                    room,             // the splitter can hold one more get
  input  logic                    queue_read,       // a get read from the queue enters the splitter

  // PICK REGISTER
  output logic                    pick_valid,
  output logic [SOURCES-1:0]      pick_onehot,
  output logic [SRC_W-1:0]        pick_src,
  output logic [6:0]              pick_minus_flits, // flits of the get, negated
  output logic                    pick_bypass,      // the get came from the bypass register

  // BYPASS REGISTER
  output logic                    bypass_push,      // a pick of the bypass register's get
  output logic [TILE_W-1:0]       bypass_tile,
  output logic [TAG_W-1:0]        bypass_tag,
  output logic [WORD_ADDR_W-1:0]  bypass_addr,
  output logic [LEN_W-1:0]        bypass_len,
  output logic [7:0]              bypass_last_line
);

  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] eligible_next;
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] bypass_onehot;
  logic               take;
  logic [SOURCES-1:0] above;            // sources after the last grant
  logic [SOURCES-1:0] grant;
  logic               any;
  logic [SRC_W-1:0]   grant_src;
  logic [4:0]         grant_flits;
  logic               grant_bypass;

  logic               bypass_valid;
  logic [SRC_W-1:0]   bypass_src;
  logic               bypass_load;
  logic               bypass_clk;

  // ELIGIBILITY
  // A source stays out for the cycle after its pick, because its credits and
  // head are updated only at the following edge.
  for (genvar s = 0; s < SOURCES; s++) begin : g_eligible
    assign eligible_next[s] = head_valid_next[s]
                              && credit[s] > 6'(head_flits_next[s])
                              && !(pick_valid && pick_onehot[s]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_next;
    end
  end

  // ARBITER
  // The source picked at the last edge is left out, since it is not yet in
  // the registered eligibility. While a get read from the queue enters the
  // splitter, which then takes no second get in the same cycle, a grant to
  // the bypass register's source is held: nothing is picked, and the pointer
  // stays, so that the source keeps its turn.
  assign bypass_onehot = bypass_valid ? SOURCES'(1) << bypass_src : '0;
  assign request = eligible & ~pick_onehot;
  assign grant = first_set(request & above) | (|(request & above) ? '0 : first_set(request));
  assign any = |request;
  assign take = any && room && !(queue_read && grant_bypass);

  always_comb begin
    grant_src = '0;
    grant_flits = '0;
    for (int s = 0; s < SOURCES; s++) begin
      grant_src = grant_src | (grant[s] ? SRC_W'(s) : '0);
      grant_flits = grant_flits | (grant[s] ? head_flits[s] : '0);
    end
  end

  assign grant_bypass = |(grant & bypass_onehot);
  assign bypass_push = take && grant_bypass;

  // Bits above the lowest set bit, with a logarithmic prefix OR
  function automatic logic [SOURCES-1:0] after_first(input logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] seen;
    seen = bits;
    for (int step = 1; step < SOURCES; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return seen << 1;
  endfunction

  function automatic logic [SOURCES-1:0] first_set(input logic [SOURCES-1:0] bits);
    return bits & ~after_first(bits);
  endfunction

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_onehot <= '0;
      pick_src <= '0;
      pick_minus_flits <= '0;
      pick_bypass <= 1'b0;
      above <= '0;
    end else begin
      pick_valid <= take;
      pick_onehot <= take ? grant : '0;
      if (take) begin
        pick_src <= grant_src;
        pick_minus_flits <= ~7'(grant_flits);
        pick_bypass <= grant_bypass;
        above <= after_first(grant);
      end
    end
  end

  // BYPASS REGISTER
  // Holds the last descriptor written to an empty queue, which is that
  // source's head until it is picked. A pick of it goes straight into the
  // splitter's buffer.
  assign bypass_load = enq_valid && enq_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
      bypass_src <= '0;
    end else if (bypass_load) begin
      bypass_valid <= 1'b1;
      bypass_src <= enq_src;
    end else if (bypass_push) begin
      bypass_valid <= 1'b0;
    end
  end

  rgr_icg u_bypass_icg (
    .clk         (clk),
    .enable      (bypass_load || !rst_n),
    .test_enable (scan_mode),
    .gclk        (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    {bypass_last_line, bypass_len, bypass_addr, bypass_tag, bypass_tile}
        <= {enq_last_line, enq_len, enq_addr, enq_tag, enq_tile};
  end

  // CHECKS
  a_onehot_grant : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (grant & (grant - SOURCES'(1))) == '0);
  a_pick_eligible : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !take || |(grant & head_valid_next));
  a_one_pick : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !take || (grant & pick_onehot) == '0);

endmodule
