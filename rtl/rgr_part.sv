// Remote-get responder partition serving 32 source tiles.
module rgr_part
  import rgr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,            // synchronous, from the sequencer
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [PART_CHAINS-1:0]    scan_in,
  output logic [PART_CHAINS-1:0]    scan_out,

  // REQUEST LINK
  input  logic [REQ_FLIT_W-1:0]     req_flit,
  input  logic                      req_valid,
  output logic                      req_ready,

  // RETURN LINK
  output logic [QUAD_W-1:0]         ret_flit,
  output logic [HDR_W-1:0]          ret_hdr,
  output logic                      ret_valid,
  output logic                      ret_up,
  input  logic                      ret_credit_valid,
  input  logic [SRC_W-1:0]          ret_credit_src,

  // READ LANES
  output logic [LANES-1:0]          lane_req_valid,
  output logic [LINE_ADDR_W*LANES-1:0] lane_req_addr,
  input  logic [LANES-1:0]          lane_rsp_valid,
  input  logic [LINE_W*LANES-1:0]   lane_rsp_data,

  // POWER AND STATUS
  input  logic                      drain,
  output logic                      idle,
  output logic [ERR_W-1:0]          err
);

  // Three lanes would split the four groups unevenly, so only 2 and 4 build.
  if (LANES != 2 && LANES != 4) begin : g_lanes_unsupported
    rgr_part_lanes_must_be_2_or_4 u_stop ();
  end

  // Skid buffer to queue
  logic                         in_valid;
  logic [TILE_W-1:0]            in_tile;
  logic [TAG_W-1:0]             in_tag;
  logic [WORD_ADDR_W-1:0]       in_addr;
  logic [LEN_W-1:0]             in_len;
  logic                         skid_empty;

  // Queue to picker
  logic                         fifth_get;
  logic                         enq_valid;
  logic                         enq_first;
  logic [SRC_W-1:0]             enq_src;
  logic [7:0]                   enq_last_line;
  logic [SOURCES-1:0]           head_valid_next;
  logic [SOURCES-1:0][4:0]      head_flits_next;
  logic [SOURCES-1:0][4:0]      head_flits;
  logic [SOURCES-1:0][5:0]      credit;
  logic                         queue_busy;

  // Picked get
  logic                         pick_valid;
  logic [SOURCES-1:0]           pick_onehot;
  logic [SRC_W-1:0]             pick_src;
  logic [6:0]                   pick_minus_flits;
  logic                         pick_bypass;
  logic                         bypass_push;
  logic [TILE_W-1:0]            bypass_tile;
  logic [TAG_W-1:0]             bypass_tag;
  logic [WORD_ADDR_W-1:0]       bypass_addr;
  logic [LEN_W-1:0]             bypass_len;
  logic [7:0]                   bypass_last_line;
  logic                         rd_valid;
  logic [TILE_W-1:0]            rd_tile;
  logic [TAG_W-1:0]             rd_tag;
  logic [WORD_ADDR_W-1:0]       rd_addr;
  logic [LEN_W-1:0]             rd_len;
  logic [7:0]                   rd_last_line;
  logic                         room;

  // Splitter to lanes and reader
  logic [LANES-1:0]             seg_valid;
  logic [LANES-1:0][LINE_ADDR_W-1:0] seg_addr;
  logic [LANES-1:0][6:0]        seg_entry;
  logic [LANES-1:0][6:0]        seg_count;
  logic [LANES-1:0]             seg_ready;
  logic                         get_valid;
  logic [TILE_W-1:0]            get_tile;
  logic [TAG_W-1:0]             get_tag;
  logic [3:0]                   get_offset;
  logic [1:0]                   get_end_line;
  logic [5:0]                   get_entries;
  logic [4:0]                   get_flits;
  logic [3:0]                   get_end_word;
  logic                         get_flush;
  logic                         get_ready;
  logic                         release_entry;
  logic                         split_busy;

  // Lanes to reorder buffer
  logic [LANES-1:0]             line_valid;
  logic [LANES-1:0][6:0]        line_entry;
  logic [LANES-1:0][1:0]        line_group;
  logic [LANES-1:0][LINE_W-1:0] line_data;
  logic [LANES-1:0]             lane_busy;

  // Reorder buffer to aligner
  logic                         quad_valid;
  logic [QUAD_W-1:0]            quad;
  logic                         quad_emit;
  logic                         quad_last;
  logic [FLIT_INDEX_W-1:0]      quad_index;
  logic [3:0][3:0]              quad_shift;
  logic [15:0]                  quad_from_new;
  logic [15:0]                  quad_keep;
  logic [TILE_W-1:0]            quad_tile;
  logic [TAG_W-1:0]             quad_tag;
  logic                         reorder_busy;

  // Aligner to send path
  logic                         flit_valid;
  logic [QUAD_W-1:0]            flit;
  logic                         flit_last;
  logic [FLIT_INDEX_W-1:0]      flit_index;
  logic [TILE_W-1:0]            flit_tile;
  logic [TAG_W-1:0]             flit_tag;
  logic                         done_valid;
  logic [SRC_W-1:0]             done_src;

  logic                         unused_scan;
  logic                         reset_n;

  // RESET
  // The sequencer's reset is registered once here, so that its tree to every
  // register of the partition starts at the clock edge. Ready and ret_up
  // therefore follow rst_n an edge later, which the top does not see,
  // because the sequencer closes the clamps whenever it holds the reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;
  assign unused_scan = scan_en ^ ^scan_in;

  // REQUESTS
  // The queue takes a descriptor every cycle.
  rgr_req_in u_req_in (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_mode (scan_mode),
    .req_flit  (req_flit),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .drain     (drain),
    .out_valid (in_valid),
    .out_tile  (in_tile),
    .out_tag   (in_tag),
    .out_addr  (in_addr),
    .out_len   (in_len),
    .out_ready (1'b1),
    .empty     (skid_empty)
  );

  rgr_desc_queue u_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_valid        (in_valid),
    .in_tile         (in_tile),
    .in_tag          (in_tag),
    .in_addr         (in_addr),
    .in_len          (in_len),
    .fifth_get       (fifth_get),
    .enq_valid       (enq_valid),
    .enq_first       (enq_first),
    .enq_src         (enq_src),
    .enq_last_line   (enq_last_line),
    .head_valid_next (head_valid_next),
    .head_flits_next (head_flits_next),
    .head_flits      (head_flits),
    .pick_valid      (pick_valid),
    .pick_src        (pick_src),
    .pick_bypass     (pick_bypass),
    .rd_valid        (rd_valid),
    .rd_tile         (rd_tile),
    .rd_tag          (rd_tag),
    .rd_addr         (rd_addr),
    .rd_len          (rd_len),
    .rd_last_line    (rd_last_line),
    .done_valid      (done_valid),
    .done_src        (done_src),
    .busy            (queue_busy)
  );

  // CREDITS AND PICK
  rgr_credit u_credit (
    .clk          (clk),
    .rst_n        (reset_n),
    .credit_valid (ret_credit_valid),
    .credit_src   (ret_credit_src),
    .link_up      (ret_up),
    .pick_onehot  (pick_onehot),
    .pick_minus_flits (pick_minus_flits),
    .credit       (credit),
    .fifth_get    (fifth_get),
    .err          (err)
  );

  rgr_pick u_pick (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_mode       (scan_mode),
    .head_valid_next (head_valid_next),
    .head_flits_next (head_flits_next),
    .head_flits      (head_flits),
    .credit          (credit),
    .enq_valid       (enq_valid),
    .enq_first       (enq_first),
    .enq_src         (enq_src),
    .enq_tile        (in_tile),
    .enq_tag         (in_tag),
    .enq_addr        (in_addr),
    .enq_len         (in_len),
    .enq_last_line   (enq_last_line),
    .room            (room),
    .queue_read      (rd_valid),
    .pick_valid      (pick_valid),
    .pick_onehot     (pick_onehot),
    .pick_src        (pick_src),
    .pick_minus_flits (pick_minus_flits),
    .pick_bypass     (pick_bypass),
    .bypass_push     (bypass_push),
    .bypass_tile     (bypass_tile),
    .bypass_tag      (bypass_tag),
    .bypass_addr     (bypass_addr),
    .bypass_len      (bypass_len),
    .bypass_last_line (bypass_last_line)
  );

  // SPLIT
  rgr_split u_split (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_mode      (scan_mode),
    .bypass_push    (bypass_push),
    .bypass_tile    (bypass_tile),
    .bypass_tag     (bypass_tag),
    .bypass_addr    (bypass_addr),
    .bypass_len     (bypass_len),
    .bypass_last_line (bypass_last_line),
    .pick_read      (pick_valid && !pick_bypass),
    .rd_valid       (rd_valid),
    .rd_tile        (rd_tile),
    .rd_tag         (rd_tag),
    .rd_addr        (rd_addr),
    .rd_len         (rd_len),
    .rd_last_line   (rd_last_line),
    .room           (room),
    .seg_valid      (seg_valid),
    .seg_addr       (seg_addr),
    .seg_entry      (seg_entry),
    .seg_count      (seg_count),
    .seg_ready      (seg_ready),
    .get_valid      (get_valid),
    .get_tile       (get_tile),
    .get_tag        (get_tag),
    .get_offset     (get_offset),
    .get_end_line   (get_end_line),
    .get_entries    (get_entries),
    .get_flits      (get_flits),
    .get_end_word   (get_end_word),
    .get_flush      (get_flush),
    .get_ready      (get_ready),
    .release_entry  (release_entry),
    .busy           (split_busy)
  );

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    rgr_lane u_lane (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_mode  (scan_mode),
      .seg_valid  (seg_valid[k]),
      .seg_addr   (seg_addr[k]),
      .seg_entry  (seg_entry[k]),
      .seg_count  (seg_count[k]),
      .seg_ready  (seg_ready[k]),
      .req_valid  (lane_req_valid[k]),
      .req_addr   (lane_req_addr[LINE_ADDR_W*k +: LINE_ADDR_W]),
      .rsp_valid  (lane_rsp_valid[k]),
      .rsp_data   (lane_rsp_data[LINE_W*k +: LINE_W]),
      .line_valid (line_valid[k]),
      .line_entry (line_entry[k]),
      .line_group (line_group[k]),
      .line_data  (line_data[k]),
      .busy       (lane_busy[k])
    );
  end

  // REORDER AND ALIGN
  rgr_reorder u_reorder (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_mode     (scan_mode),
    .line_valid    (line_valid),
    .line_entry    (line_entry),
    .line_group    (line_group),
    .line_data     (line_data),
    .get_valid     (get_valid),
    .get_tile      (get_tile),
    .get_tag       (get_tag),
    .get_offset    (get_offset),
    .get_end_line  (get_end_line),
    .get_entries   (get_entries),
    .get_flits     (get_flits),
    .get_end_word  (get_end_word),
    .get_flush     (get_flush),
    .get_ready     (get_ready),
    .release_entry (release_entry),
    .out_valid     (quad_valid),
    .out_quad      (quad),
    .out_emit      (quad_emit),
    .out_last      (quad_last),
    .out_index     (quad_index),
    .out_shift     (quad_shift),
    .out_from_new  (quad_from_new),
    .out_keep      (quad_keep),
    .out_tile      (quad_tile),
    .out_tag       (quad_tag),
    .busy          (reorder_busy)
  );

  rgr_align u_align (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_mode   (scan_mode),
    .in_valid    (quad_valid),
    .in_quad     (quad),
    .in_emit     (quad_emit),
    .in_last     (quad_last),
    .in_index    (quad_index),
    .in_shift    (quad_shift),
    .in_from_new (quad_from_new),
    .in_keep     (quad_keep),
    .in_tile     (quad_tile),
    .in_tag      (quad_tag),
    .out_valid   (flit_valid),
    .out_flit    (flit),
    .out_last    (flit_last),
    .out_index   (flit_index),
    .out_tile    (flit_tile),
    .out_tag     (flit_tag)
  );

  // SEND
  rgr_tx u_tx (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_mode  (scan_mode),
    .in_valid   (flit_valid),
    .in_flit    (flit),
    .in_last    (flit_last),
    .in_index   (flit_index),
    .in_tile    (flit_tile),
    .in_tag     (flit_tag),
    .ret_flit   (ret_flit),
    .ret_hdr    (ret_hdr),
    .ret_valid  (ret_valid),
    .ret_up     (ret_up),
    .done_valid (done_valid),
    .done_src   (done_src)
  );

  // IDLE
  // Every transferred get counts as outstanding until its last flit is on
  // the link, and the other terms cover the stages in between.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= drain && !req_ready && skid_empty && !queue_busy && !split_busy
              && !(|lane_busy) && !reorder_busy && !flit_valid && !ret_valid;
    end
  end

endmodule
