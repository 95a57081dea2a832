// Descriptor queues of the sources and their counts of outstanding gets.
module rgr_desc_queue
  import rgr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // NEW GETS
  input  logic                         in_valid,
  input  logic [TILE_W-1:0]            in_tile,
  input  logic [TAG_W-1:0]             in_tag,
  input  logic [WORD_ADDR_W-1:0]       in_addr,
  input  logic [LEN_W-1:0]             in_len,
  output logic                         fifth_get,
  output logic                         enq_valid,
  output logic                         enq_first,       // the source's queue was empty
  output logic [SRC_W-1:0]             enq_src,
  output logic [7:0]                   enq_last_line,

  // HEADS FOR THE PICKER
  output logic [SOURCES-1:0]           head_valid_next,
  output logic [SOURCES-1:0][4:0]      head_flits_next,
  output logic [SOURCES-1:0][4:0]      head_flits,

  // PICKED GET
  input  logic                         pick_valid,
  input  logic [SRC_W-1:0]             pick_src,
  input  logic                         pick_bypass,
  output logic                         rd_valid,
  output logic [TILE_W-1:0]            rd_tile,
  output logic [TAG_W-1:0]             rd_tag,
  output logic [WORD_ADDR_W-1:0]       rd_addr,
  output logic [LEN_W-1:0]             rd_len,
  output logic [7:0]                   rd_last_line,

  // LAST FLIT SENT
  input  logic                         done_valid,
  input  logic [SRC_W-1:0]             done_src,

  output logic                         busy
);

  localparam int SLOT_W = $clog2(GETS_PER_SOURCE);
  localparam int ENTRY_W = SRC_W + SLOT_W;
  localparam int ENTRIES = SOURCES * GETS_PER_SOURCE;
  localparam int COUNT_W = $clog2(GETS_PER_SOURCE + 1);
  localparam int STORE_W = TILE_W + TAG_W + WORD_ADDR_W + LEN_W + 8;

  logic [SOURCES-1:0][COUNT_W-1:0] count;
  logic [SOURCES-1:0][COUNT_W-1:0] outstanding;
  logic [SLOT_W-1:0]  head [SOURCES];
  logic [SLOT_W-1:0]  tail [SOURCES];
  logic [4:0]         flits [ENTRIES];     // flits of the get minus one

  logic [SRC_W-1:0]   src;
  logic               full;
  logic               enq;
  logic [ENTRY_W-1:0] waddr;
  logic [ENTRY_W-1:0] raddr;
  logic               ren;
  logic [63:0]        wdata;
  logic [63:0]        rdata;
  logic [SOURCES-1:0] nonzero;
  logic               unused_rdata;

  // ADMISSION
  assign src = in_tile[SRC_W-1:0];
  assign full = outstanding[src] == COUNT_W'(GETS_PER_SOURCE);
  assign enq = in_valid && !full;
  assign fifth_get = in_valid && full;

  assign enq_valid = enq;
  assign enq_first = count[src] == '0;
  assign enq_src = src;
  assign enq_last_line = 8'((10'(in_addr[3:0]) + 10'(in_len)) >> 2);

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SOURCES; s++) begin
        count[s] <= '0;
        outstanding[s] <= '0;
        head[s] <= '0;
        tail[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        count[s] <= count[s]
                    + COUNT_W'(enq && src == SRC_W'(s))
                    - COUNT_W'(pick_valid && pick_src == SRC_W'(s));
        outstanding[s] <= outstanding[s]
                          + COUNT_W'(enq && src == SRC_W'(s))
                          - COUNT_W'(done_valid && done_src == SRC_W'(s));
        head[s] <= head[s] + SLOT_W'(pick_valid && pick_src == SRC_W'(s));
        tail[s] <= tail[s] + SLOT_W'(enq && src == SRC_W'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enq) begin
      flits[waddr] <= in_len[LEN_W-1:4];
    end
  end

  // DESCRIPTOR STORE
  assign waddr = {src, tail[src]};
  assign wdata = 64'({enq_last_line, in_len, in_addr, in_tag, in_tile});
  assign raddr = {pick_src, head[pick_src]};
  assign ren = pick_valid && !pick_bypass;

  rgr_sram_1r1w u_store (
    .clk   (clk),
    .wen   (enq),
    .waddr (waddr),
    .wdata (wdata),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= ren;
    end
  end

  assign {rd_last_line, rd_len, rd_addr, rd_tag, rd_tile} = rdata[STORE_W-1:0];
  assign unused_rdata = ^rdata[63:STORE_W];

  // HEADS
  for (genvar s = 0; s < SOURCES; s++) begin : g_head
    assign head_flits[s] = flits[{SRC_W'(s), head[s]}];
    assign head_valid_next[s] = count[s] != '0 || (enq && src == SRC_W'(s));
    assign head_flits_next[s] = (count[s] != '0) ? head_flits[s] : in_len[LEN_W-1:4];
    assign nonzero[s] = outstanding[s] != '0;
  end

  assign busy = |nonzero;

  // CHECKS
  for (genvar s = 0; s < SOURCES; s++) begin : g_check
    a_outstanding_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      outstanding[s] <= COUNT_W'(GETS_PER_SOURCE) && count[s] <= outstanding[s]);
    a_no_empty_pick : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(pick_valid && pick_src == SRC_W'(s)) || count[s] != '0);
    a_no_idle_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(done_valid && done_src == SRC_W'(s)) || outstanding[s] != '0);
  end

endmodule
