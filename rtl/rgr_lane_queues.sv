// Request FIFOs of one lane of every partition, and the entry order of their heads.
module rgr_lane_queues
  import rgr_pkg::*;
#(
  parameter int ADDR_W = GROUP_LINE_W,
  parameter int STAMP_W = 10
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [STAMP_W-1:0]          stamp,
  input  logic [PARTS-1:0]            flush,
  input  logic [PARTS-1:0]            push_valid,
  input  logic [PARTS-1:0][ADDR_W-1:0] push_addr,
  input  logic [PARTS-1:0]            pop,
  output logic [PARTS-1:0]            head_valid,
  output logic [PARTS-1:0][ADDR_W-1:0] head_addr,
  output logic [PARTS-1:0][PARTS-1:0] head_order     // p entered before q
);

  localparam int ENTRY_W = STAMP_W + ADDR_W;

  logic [PARTS-1:0][STAMP_W-1:0] head_stamp;
  logic [PARTS-1:0][STAMP_W-1:0] follow_stamp;
  logic [PARTS-1:0]              load_follow;
  logic [PARTS-1:0]              load_push;

  // FIFOS
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic [ENTRY_W-1:0] head_entry;
    logic [ENTRY_W-1:0] follow_entry;

    rgr_lane_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (LANE_FIFO_DEPTH)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .flush       (flush[p]),
      .push        (push_valid[p]),
      .push_data   ({stamp, push_addr[p]}),
      .pop         (pop[p]),
      .head_valid  (head_valid[p]),
      .head_data   (head_entry),
      .follow_data (follow_entry),
      .load_follow (load_follow[p]),
      .load_push   (load_push[p])
    );

    assign head_stamp[p] = head_entry[ENTRY_W-1:ADDR_W];
    assign head_addr[p] = head_entry[ADDR_W-1:0];
    assign follow_stamp[p] = follow_entry[ENTRY_W-1:ADDR_W];

    logic unused_follow;
    assign unused_follow = ^follow_entry[ADDR_W-1:0];
  end

  // HEAD ORDER
  // The order of two heads is decided when either is loaded and kept in a
  // register, so the grant path carries no stamp arithmetic. A pushed entry
  // that goes straight to the head is the youngest. Entries already in a FIFO
  // are compared by their stamps modulo 2**STAMP_W, and a tie goes to the
  // lower partition.
  for (genvar p = 0; p < PARTS; p++) begin : g_order_row
    for (genvar q = 0; q < PARTS; q++) begin : g_order_col
      if (p < q) begin : g_pair
        logic               first;
        logic               first_next;
        logic [STAMP_W-1:0] gap_follow_head;
        logic [STAMP_W-1:0] gap_head_follow;
        logic [STAMP_W-1:0] gap_follow_follow;

        assign gap_follow_head = head_stamp[q] - follow_stamp[p];
        assign gap_head_follow = follow_stamp[q] - head_stamp[p];
        assign gap_follow_follow = follow_stamp[q] - follow_stamp[p];

        always_comb begin
          if (load_push[p]) begin
            first_next = load_push[q];
          end else if (load_push[q]) begin
            first_next = 1'b1;
          end else if (load_follow[p] && load_follow[q]) begin
            first_next = !gap_follow_follow[STAMP_W-1];
          end else if (load_follow[p]) begin
            first_next = !gap_follow_head[STAMP_W-1];
          end else if (load_follow[q]) begin
            first_next = !gap_head_follow[STAMP_W-1];
          end else begin
            first_next = first;
          end
        end

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            first <= 1'b1;
          end else begin
            first <= first_next;
          end
        end

        assign head_order[p][q] = first;
      end else if (p > q) begin : g_mirror
        assign head_order[p][q] = !head_order[q][p];
      end else begin : g_self
        assign head_order[p][q] = 1'b1;
      end
    end
  end

endmodule
