// Reorder buffer of 128 quads, read in entry order.
module rgr_reorder
  import rgr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,

  // RETURNED LINES
  input  logic [LANES-1:0]              line_valid,
  input  logic [LANES-1:0][6:0]         line_entry,
  input  logic [LANES-1:0][1:0]         line_group,
  input  logic [LANES-1:0][LINE_W-1:0]  line_data,

  // GETS IN ENTRY ORDER
  input  logic                          get_valid,
  input  logic [TILE_W-1:0]             get_tile,
  input  logic [TAG_W-1:0]              get_tag,
  input  logic [3:0]                    get_offset,
  input  logic [1:0]                    get_end_line,
  input  logic [5:0]                    get_entries,
  input  logic [4:0]                    get_flits,
  input  logic [3:0]                    get_end_word,
  input  logic                          get_flush,
  output logic                          get_ready,

  output logic                          release_entry,

  // QUAD TO THE ALIGNER
  output logic                          out_valid,
  output logic [QUAD_W-1:0]             out_quad,
  output logic                          out_emit,         // the quad completes a flit
  output logic                          out_last,
  output logic [FLIT_INDEX_W-1:0]       out_index,
  output logic [3:0][3:0]               out_shift,        // copies of the offset
  output logic [15:0]                   out_from_new,     // words taken from this quad
  output logic [15:0]                   out_keep,         // words inside the get
  output logic [TILE_W-1:0]             out_tile,
  output logic [TAG_W-1:0]              out_tag,

  output logic                          busy
);

  localparam int GET_DEPTH = 8;
  localparam int GET_PTR_W = $clog2(GET_DEPTH);
  localparam int GET_W = TILE_W + TAG_W + 4 + 2 + 6 + 5 + 4 + 1;
  localparam int GROUPS_PER_QUAD = QUAD_W / LINE_W;

  // Waiting gets
  logic [GET_DEPTH-1:0][GET_W-1:0] get_fifo;
  logic [GET_W-1:0]      get_in;
  logic [GET_PTR_W-1:0]  get_head;
  logic [GET_PTR_W-1:0]  get_tail;
  logic [GET_PTR_W:0]    get_count;
  logic                  get_push;
  logic                  get_pop;

  // Get being read
  logic                  cur_valid;
  logic [TILE_W-1:0]     cur_tile;
  logic [TAG_W-1:0]      cur_tag;
  logic [3:0]            cur_offset;
  logic [1:0]            cur_end_line;
  logic [5:0]            cur_entries;
  logic [4:0]            cur_flits;
  logic [3:0]            cur_end_word;
  logic                  cur_flush;
  logic                  cur_load;
  logic                  cur_clk;

  // Reader
  logic [6:0]            read_ptr;
  logic [REORDER_ENTRIES-1:0] read_at;     // one-hot copy of the read pointer
  logic [5:0]            slot;
  logic [FLIT_INDEX_W-1:0] index;
  logic [REORDER_ENTRIES-1:0][3:0] valid;
  logic [3:0][REORDER_ENTRIES-1:0] valid_line;   // valid bits by line
  logic [3:0]            head_valid;
  logic                  first;
  logic                  last_entry;
  logic                  flush_slot;
  logic [3:0]            need;
  logic [3:0]            hit;
  logic                  issue;
  logic                  emit;
  logic                  single;
  logic                  last_flit;
  logic                  get_end;
  logic                  step;             // an entry is issued

  // Lines
  logic [3:0]            write;
  logic [3:0][6:0]       write_entry;
  logic [3:0][LINE_W-1:0] write_data;
  logic [3:0]            read;
  logic [3:0][LINE_W-1:0] read_data;
  logic [3:0]            take_line;
  logic [3:0]            read_line;
  logic [3:0][LINE_W-1:0] through_data;
  logic [3:0]            through_clk;
  logic                  out_clk;

  // GET BUFFER
  assign get_ready = get_count != (GET_PTR_W+1)'(GET_DEPTH);
  assign cur_load = !cur_valid || get_end;
  assign get_pop = cur_load && get_count != '0;
  assign get_push = get_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      get_head <= '0;
      get_tail <= '0;
      get_count <= '0;
    end else begin
      get_head <= get_head + GET_PTR_W'(get_pop);
      get_tail <= get_tail + GET_PTR_W'(get_push);
      get_count <= get_count + (GET_PTR_W+1)'(get_push) - (GET_PTR_W+1)'(get_pop);
    end
  end

  assign get_in = {get_tile, get_tag, get_offset, get_end_line, get_entries, get_flits,
                   get_end_word, get_flush};

  for (genvar i = 0; i < GET_DEPTH; i++) begin : g_get_entry
    logic             entry_clk;
    logic [GET_W-1:0] entry;

    rgr_icg u_icg (
      .clk         (clk),
      .enable      ((get_push && get_tail == GET_PTR_W'(i)) || !rst_n),
      .test_enable (scan_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= get_in;
    end

    assign get_fifo[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (cur_load) begin
      cur_valid <= get_count != '0;
    end
  end

  rgr_icg u_cur_icg (
    .clk         (clk),
    .enable      (get_pop || !rst_n),
    .test_enable (scan_mode),
    .gclk        (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    {cur_tile, cur_tag, cur_offset, cur_end_line, cur_entries, cur_flits, cur_end_word,
     cur_flush} <= get_fifo[get_head];
  end

  // LINE WRITES
  // Line g of a quad always comes from lane g mod LANES.
  for (genvar g = 0; g < GROUPS_PER_QUAD; g++) begin : g_write
    assign write[g] = line_valid[g % LANES] && line_group[g % LANES] == 2'(g);
    assign write_entry[g] = line_entry[g % LANES];
    assign write_data[g] = line_data[g % LANES];
    assign hit[g] = write[g] && write_entry[g] == read_ptr;

    for (genvar e = 0; e < REORDER_ENTRIES; e++) begin : g_entry
      assign valid_line[g][e] = valid[e][g];
    end

    assign head_valid[g] = |(read_at & valid_line[g]);
  end

  // ENTRY STATE
  // A line that arrives for the entry being issued goes through to the
  // aligner, so its valid bit stays clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < REORDER_ENTRIES; e++) begin
        valid[e] <= '0;
      end
    end else begin
      for (int e = 0; e < REORDER_ENTRIES; e++) begin
        for (int g = 0; g < GROUPS_PER_QUAD; g++) begin
          if (issue && !flush_slot && read_at[e]) begin
            valid[e][g] <= 1'b0;
          end else if (write[g] && write_entry[g] == 7'(e)) begin
            valid[e][g] <= 1'b1;
          end
        end
      end
    end
  end

  // READER
  // With a start offset, flit k leaves with entry k + 1. A get with as many
  // flits as entries therefore takes one slot past its last entry, which
  // reads nothing and sends the last flit.
  assign first = slot == '0;
  assign last_entry = slot == cur_entries;
  assign flush_slot = slot > cur_entries;

  assign need = flush_slot ? 4'b0000
              : (first ? 4'b1111 << cur_offset[3:2] : 4'b1111)
                & (last_entry ? 4'b1111 >> (2'd3 - cur_end_line) : 4'b1111);

  assign issue = cur_valid && &(~need | head_valid | hit);

  // A get of one quad gives its only flit from that quad.
  assign single = cur_entries == '0;
  assign emit = cur_offset == '0 || !first || single;
  assign last_flit = emit && index == cur_flits;
  assign get_end = issue && (flush_slot || (last_entry && !cur_flush));
  assign step = issue && !flush_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_at <= REORDER_ENTRIES'(1);
      release_entry <= 1'b0;
      slot <= '0;
      index <= '0;
    end else begin
      read_ptr <= read_ptr + 7'(step);
      if (step) begin
        read_at <= {read_at[REORDER_ENTRIES-2:0], read_at[REORDER_ENTRIES-1]};
      end
      release_entry <= step;
      if (get_end) begin
        slot <= '0;
        index <= '0;
      end else begin
        slot <= slot + 6'(issue);
        index <= index + FLIT_INDEX_W'(issue && emit);
      end
    end
  end

  // MACROS
  // Line g sits in macro pair g, low half first.
  for (genvar g = 0; g < GROUPS_PER_QUAD; g++) begin : g_line
    assign read[g] = issue && need[g] && head_valid[g];

    for (genvar h = 0; h < 2; h++) begin : g_half
      rgr_sram_1r1w u_macro (
        .clk   (clk),
        .wen   (write[g]),
        .waddr (write_entry[g]),
        .wdata (write_data[g][64*h +: 64]),
        .ren   (read[g]),
        .raddr (read_ptr),
        .rdata (read_data[g][64*h +: 64])
      );
    end

    rgr_icg u_through_icg (
      .clk         (clk),
      .enable      ((issue && need[g] && hit[g]) || !rst_n),
      .test_enable (scan_mode),
      .gclk        (through_clk[g])
    );

    always_ff @(posedge through_clk[g]) begin
      through_data[g] <= write_data[g];
    end

    // Lines that were neither read nor passed through are zero.
    assign out_quad[LINE_W*g +: LINE_W] = (take_line[g] ? through_data[g] : '0)
                                        | (read_line[g] ? read_data[g] : '0);
  end

  // QUAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      take_line <= '0;
      read_line <= '0;
    end else begin
      out_valid <= issue;
      if (issue) begin
        take_line <= need & hit;
        read_line <= need & head_valid;
      end
    end
  end

  rgr_icg u_out_icg (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_mode),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_emit <= 1'b0;
      out_last <= 1'b0;
      out_index <= '0;
      out_shift <= '0;
      out_from_new <= '0;
      out_keep <= '0;
      out_tile <= '0;
      out_tag <= '0;
    end else begin
      out_emit <= emit;
      out_last <= last_flit;
      out_index <= index;
      out_shift <= {4{cur_offset}};
      out_from_new <= (cur_offset == '0 || single) ? '1 : ~(16'hFFFF >> cur_offset);
      out_keep <= last_flit ? 16'hFFFF >> (4'd15 - cur_end_word) : '1;
      out_tile <= cur_tile;
      out_tag <= cur_tag;
    end
  end

  assign busy = cur_valid || get_count != '0 || out_valid;

  // CHECKS
  for (genvar g = 0; g < GROUPS_PER_QUAD; g++) begin : g_check
    a_no_overwrite : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !write[g] || !valid[write_entry[g]][g]);
    a_no_double : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(hit[g] && head_valid[g]));
    a_one_lane : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !line_valid[g % LANES] || (line_group[g % LANES] & 2'(LANES - 1)) == 2'(g % LANES));
  end

endmodule
