// Splits each picked get into line sequences for the lanes.
module rgr_split
  import rgr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,

  // PICKED GETS
  input  logic                       bypass_push,
  input  logic [TILE_W-1:0]          bypass_tile,
  input  logic [TAG_W-1:0]           bypass_tag,
  input  logic [WORD_ADDR_W-1:0]     bypass_addr,
  input  logic [LEN_W-1:0]           bypass_len,
  input  logic [7:0]                 bypass_last_line,
  input  logic                       pick_read,        // a picked get is read from the queue
  input  logic                       rd_valid,
  input  logic [TILE_W-1:0]          rd_tile,
  input  logic [TAG_W-1:0]           rd_tag,
  input  logic [WORD_ADDR_W-1:0]     rd_addr,
  input  logic [LEN_W-1:0]           rd_len,
  input  logic [7:0]                 rd_last_line,
  output logic                       room,

  // LANE SEQUENCES
  output logic [LANES-1:0]           seg_valid,
  output logic [LANES-1:0][LINE_ADDR_W-1:0] seg_addr,
  output logic [LANES-1:0][6:0]      seg_entry,
  output logic [LANES-1:0][6:0]      seg_count,
  input  logic [LANES-1:0]           seg_ready,

  // GET TO THE READER
  output logic                       get_valid,
  output logic [TILE_W-1:0]          get_tile,
  output logic [TAG_W-1:0]           get_tag,
  output logic [3:0]                 get_offset,
  output logic [1:0]                 get_end_line,     // last line in the last quad
  output logic [5:0]                 get_entries,      // entries minus one
  output logic [4:0]                 get_flits,        // flits minus one
  output logic [3:0]                 get_end_word,     // last word in the last flit
  output logic                       get_flush,        // a flit after the last entry
  input  logic                       get_ready,

  input  logic                       release_entry,
  output logic                       busy
);

  localparam int DESC_W = TILE_W + TAG_W + WORD_ADDR_W + LEN_W + 8;
  localparam int LANE_SHIFT = $clog2(LANES);
  localparam int DEPTH = 3;

  // Input buffer
  logic [1:0]          count;
  logic [1:0]          kept;             // entries left after the pop
  logic [DEPTH-1:0][DESC_W-1:0] entry;
  logic [DESC_W-1:0]   head;
  logic [DESC_W-1:0]   incoming;
  logic                push;
  logic                pop;

  // Chosen get
  logic                have;
  logic                take;
  logic [TILE_W-1:0]   tile;
  logic [TAG_W-1:0]    tag;
  logic [WORD_ADDR_W-1:0] addr;
  logic [LEN_W-1:0]    len;
  logic [7:0]          last_line;
  logic [6:0]          entries;
  logic [1:0]          first_line;

  // Reorder space
  logic [7:0]          free;
  logic [6:0]          alloc;

  // INPUT BUFFER
  // A get picked from the bypass register enters at the pick, one from the
  // queue two edges later, and the picker keeps them from meeting. Entry 0
  // is the head, a pop moves the others down and a push fills the first
  // free entry. Room counts the queue reads still on their way.
  assign incoming = rd_valid ? {rd_last_line, rd_len, rd_addr, rd_tag, rd_tile}
                             : {bypass_last_line, bypass_len, bypass_addr, bypass_tag, bypass_tile};
  assign push = rd_valid || bypass_push;
  assign pop = count != 2'd0 && take;
  assign kept = count - 2'(pop);
  assign room = 3'(count) + 3'(rd_valid) + 3'(pick_read) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + 2'(push);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic fill;
    logic shift;
    logic entry_clk;

    assign fill = push && kept == 2'(i);

    rgr_icg u_icg (
      .clk         (clk),
      .enable      (fill || shift || !rst_n),
      .test_enable (scan_mode),
      .gclk        (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_inner
      assign shift = pop && count > 2'(i + 1);

      always_ff @(posedge entry_clk) begin
        entry[i] <= fill ? incoming : entry[i+1];
      end
    end else begin : g_last
      assign shift = 1'b0;

      always_ff @(posedge entry_clk) begin
        entry[i] <= incoming;
      end
    end
  end

  assign head = entry[0];

  // CHOSEN GET
  assign have = count != 2'd0;
  assign {last_line, len, addr, tag, tile} = head;

  assign first_line = addr[3:2];
  assign entries = 7'(last_line[7:2]) + 7'd1;
  assign take = have && free > 8'(last_line[7:2]) && &seg_ready && get_ready;

  // REORDER SPACE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 8'(REORDER_ENTRIES);
      alloc <= '0;
    end else begin
      free <= free - (take ? 8'(entries) : 8'd0) + 8'(release_entry);
      if (take) begin
        alloc <= alloc + entries;
      end
    end
  end

  // LANE SEQUENCES
  // Lane k reads the lines j of the get, counted from line 0 of its first
  // quad, with j mod LANES = k. Its first such line lies in the first quad or
  // the next one.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [1:0] skip;
    logic [2:0] first_j;
    logic [7:0] upto_last;
    logic [7:0] before_first;

    assign skip = (2'(k) - first_line) & 2'(LANES - 1);
    assign first_j = 3'(first_line) + 3'(skip);
    assign upto_last = (last_line + 8'(LANES - k)) >> LANE_SHIFT;
    assign before_first = (8'(first_line) + 8'(LANES - 1 - k)) >> LANE_SHIFT;

    assign seg_count[k] = 7'(upto_last - before_first);
    assign seg_valid[k] = take && seg_count[k] != '0;
    assign seg_addr[k] = {addr[WORD_ADDR_W-1:4] + 11'(first_j[2]), first_j[1:0]};
    assign seg_entry[k] = alloc + 7'(first_j[2]);
  end

  // GET TO THE READER
  assign get_valid = take;
  assign get_tile = tile;
  assign get_tag = tag;
  assign get_offset = addr[3:0];
  assign get_end_line = last_line[1:0];
  assign get_entries = last_line[7:2];
  assign get_flits = len[LEN_W-1:4];
  assign get_end_word = len[3:0];
  assign get_flush = addr[3:0] != 4'd0 && last_line[7:2] == 6'(len[LEN_W-1:4])
                     && last_line[7:2] != 6'd0;

  assign busy = count != 2'd0;

  // CHECKS
  a_one_source : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(rd_valid && bypass_push));
  a_buffer_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(kept == 2'(DEPTH) && push));
  a_free_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    free <= 8'(REORDER_ENTRIES));

endmodule
