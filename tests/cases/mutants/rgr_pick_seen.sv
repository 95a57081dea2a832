// The pick unit as the descriptor queue reads it, for the proof of its source register.
module rgr_pick_seen
  import rgr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic [SOURCES-1:0]      head_valid_next,
  input  logic [SOURCES-1:0][4:0] head_flits_next,
  input  logic [SOURCES-1:0][4:0] head_flits,
  input  logic [SOURCES-1:0][5:0] credit,
  input  logic                    enq_valid,
  input  logic                    enq_first,
  input  logic [SRC_W-1:0]        enq_src,
  input  logic [TILE_W-1:0]       enq_tile,
  input  logic [TAG_W-1:0]        enq_tag,
  input  logic [WORD_ADDR_W-1:0]  enq_addr,
  input  logic [LEN_W-1:0]        enq_len,
  input  logic [7:0]              enq_last_line,
  input  logic                    room,
  input  logic                    queue_read,
  output logic                    pick_valid,
  output logic [SOURCES-1:0]      pick_onehot,
  output logic [SRC_W-1:0]        pick_src,
  output logic [6:0]              pick_minus_flits,
  output logic                    pick_bypass,
  output logic                    bypass_push,
  output logic [TILE_W-1:0]       bypass_tile,
  output logic [TAG_W-1:0]        bypass_tag,
  output logic [WORD_ADDR_W-1:0]  bypass_addr,
  output logic [LEN_W-1:0]        bypass_len,
  output logic [7:0]              bypass_last_line
);

  logic [SRC_W-1:0] source;

  rgr_pick u_pick (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .head_valid_next  (head_valid_next),
    .head_flits_next  (head_flits_next),
    .head_flits       (head_flits),
    .credit           (credit),
    .enq_valid        (enq_valid),
    .enq_first        (enq_first),
    .enq_src          (enq_src),
    .enq_tile         (enq_tile),
    .enq_tag          (enq_tag),
    .enq_addr         (enq_addr),
    .enq_len          (enq_len),
    .enq_last_line    (enq_last_line),
    .room             (room),
    .queue_read       (queue_read),
    .pick_valid       (pick_valid),
    .pick_onehot      (pick_onehot),
    .pick_src         (source),
    .pick_minus_flits (pick_minus_flits),
    .pick_bypass      (pick_bypass),
    .bypass_push      (bypass_push),
    .bypass_tile      (bypass_tile),
    .bypass_tag       (bypass_tag),
    .bypass_addr      (bypass_addr),
    .bypass_len       (bypass_len),
    .bypass_last_line (bypass_last_line)
  );

  // Every reader of the source in the descriptor queue also needs pick_valid.
  assign pick_src = pick_valid ? source : '0;

endmodule
