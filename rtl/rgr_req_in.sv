// Two-entry skid buffer on the request link.
module rgr_req_in
  import rgr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  input  logic [REQ_FLIT_W-1:0]  req_flit,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic                   drain,

  output logic                   out_valid,
  output logic [TILE_W-1:0]      out_tile,
  output logic [TAG_W-1:0]       out_tag,
  output logic [WORD_ADDR_W-1:0] out_addr,
  output logic [LEN_W-1:0]       out_len,
  input  logic                   out_ready,
  output logic                   empty
);

  localparam int FIELDS_W = REQ_LEN_LSB + LEN_W;    // reserved bits are not kept

  logic [FIELDS_W-1:0] head;
  logic [FIELDS_W-1:0] spare;
  logic [1:0]          count;
  logic                ready_q;
  logic                push;
  logic                pop;
  logic [1:0]          count_next;
  logic [1:0]          load;
  logic [1:0]          entry_clk;
  logic                unused_reserved;

  // HANDSHAKE
  assign push = req_valid && ready_q;
  assign pop = out_valid && out_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= !drain && count_next != 2'd2;
    end
  end

  assign req_ready = ready_q;

  // ENTRIES
  // A push lands in the head when the buffer is empty after the pop, else in
  // the spare entry, and a pop with two held moves the spare up.
  assign load[0] = (push && (count == 2'd0 || (count == 2'd1 && pop))) || (pop && count == 2'd2);
  assign load[1] = push && count == 2'd1 && !pop;

  for (genvar i = 0; i < 2; i++) begin : g_entry_clock
    rgr_icg u_icg (
      .clk         (clk),
      .enable      (load[i] || !rst_n),
      .test_enable (scan_mode),
      .gclk        (entry_clk[i])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    head <= (count == 2'd2) ? spare : req_flit[FIELDS_W-1:0];
  end

  always_ff @(posedge entry_clk[1]) begin
    spare <= req_flit[FIELDS_W-1:0];
  end

  // HEAD
  assign out_valid = count != 2'd0;
  assign out_tile = head[REQ_SRC_LSB +: TILE_W];
  assign out_tag = head[REQ_TAG_LSB +: TAG_W];
  assign out_addr = head[REQ_ADDR_LSB +: WORD_ADDR_W];
  assign out_len = head[REQ_LEN_LSB +: LEN_W];
  assign empty = count == 2'd0;
  assign unused_reserved = ^req_flit[REQ_FLIT_W-1:FIELDS_W];

endmodule
