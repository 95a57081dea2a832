// Request FIFOs of one lane of every partition, with the target and entry order of their heads.
module rgr_lane_queues
  import rgr_pkg::*;
#(
  parameter int ADDR_W = GROUP_LINE_W,     // row above the target bits
  parameter int STAMP_W = 10,
  localparam int TARGET_W = ADDR_W - ROW_W,
  localparam int TARGETS = 2 ** TARGET_W
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [STAMP_W-1:0]            stamp,
  input  logic [PARTS-1:0]              flush,
  input  logic [PARTS-1:0]              push_valid,
  input  logic [PARTS-1:0][ADDR_W-1:0]  push_addr,
  input  logic [PARTS-1:0]              pop,
  output logic [PARTS-1:0][TARGETS-1:0] head_target,   // one-hot, 0 when empty
  output logic [PARTS-1:0][ROW_W-1:0]   head_row,
  output logic [PARTS-1:0][PARTS-1:0]   head_order     // p entered before q
);

  localparam int ENTRY_W = STAMP_W + ADDR_W;

  logic [PARTS-1:0][STAMP_W-1:0] head_stamp;
  logic [PARTS-1:0][STAMP_W-1:0] follow_stamp;
  logic [PARTS-1:0]              deep;
  logic [PARTS-1:0]              push_on_pop;
  logic [PARTS-1:0]              push_on_hold;

  // FIFOS
  // The head's target is kept one-hot in a register of its own, decoded
  // before the head loads, so the bank arbiters start from flops.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic                head_valid;
    logic [ENTRY_W-1:0]  head_entry;
    logic [ENTRY_W-1:0]  follow_entry;
    logic [TARGETS-1:0]  target;

    rgr_lane_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (LANE_FIFO_DEPTH)
    ) u_fifo (
      .clk          (clk),
      .rst_n        (rst_n),
      .flush        (flush[p]),
      .push         (push_valid[p]),
      .push_data    ({stamp, push_addr[p]}),
      .pop          (pop[p]),
      .head_valid   (head_valid),
      .head_data    (head_entry),
      .follow_data  (follow_entry),
      .deep         (deep[p]),
      .push_on_pop  (push_on_pop[p]),
      .push_on_hold (push_on_hold[p])
    );

    logic [TARGETS-1:0] follow_target;
    logic [TARGETS-1:0] push_target;

    assign follow_target = TARGETS'(1) << follow_entry[TARGET_W-1:0];
    assign push_target = TARGETS'(1) << push_addr[p][TARGET_W-1:0];

    always_ff @(posedge clk) begin
      if (!rst_n || flush[p]) begin
        target <= '0;
      end else if (pop[p]) begin
        target <= deep[p] ? follow_target : ({TARGETS{push_on_pop[p]}} & push_target);
      end else if (push_on_hold[p]) begin
        target <= push_target;
      end
    end

    assign head_target[p] = target;
    assign head_row[p] = head_entry[ADDR_W-1:TARGET_W];
    assign head_stamp[p] = head_entry[ENTRY_W-1:ADDR_W];
    assign follow_stamp[p] = follow_entry[ENTRY_W-1:ADDR_W];

    target_valid: assert property (@(posedge clk) disable iff (!rst_n || flush[p])
      $onehot0(target) && ((target != '0) == head_valid));

    // The target bits of the head copy are replaced by the one-hot register.
    logic unused_entry;
    assign unused_entry = ^{head_entry[TARGET_W-1:0], follow_entry[ADDR_W-1:TARGET_W]};
  end

  // HEAD ORDER
  // The order of two heads is decided when either is loaded and kept in a
  // register, so the grant path carries no stamp arithmetic. A pushed entry
  // that goes straight to the head is the youngest. Entries already in a FIFO
  // are compared by their stamps modulo 2**STAMP_W, and a tie goes to the
  // lower partition. The next order is prepared for each pair of pops.
  function automatic logic order_next(
    input logic push_p,
    input logic follow_p,
    input logic push_q,
    input logic follow_q,
    input logic follow_follow,
    input logic follow_head,
    input logic head_follow,
    input logic kept
  );
    if (push_p) begin
      return push_q;
    end else if (push_q) begin
      return 1'b1;
    end else if (follow_p && follow_q) begin
      return follow_follow;
    end else if (follow_p) begin
      return follow_head;
    end else if (follow_q) begin
      return head_follow;
    end else begin
      return kept;
    end
  endfunction

  for (genvar p = 0; p < PARTS; p++) begin : g_order_row
    for (genvar q = 0; q < PARTS; q++) begin : g_order_col
      if (p < q) begin : g_pair
        logic               first;
        logic [3:0]         first_next;     // by {pop of p, pop of q}
        logic [STAMP_W-1:0] gap_follow_follow;
        logic [STAMP_W-1:0] gap_follow_head;
        logic [STAMP_W-1:0] gap_head_follow;
        logic               follow_follow;
        logic               follow_head;
        logic               head_follow;

        assign gap_follow_follow = follow_stamp[q] - follow_stamp[p];
        assign gap_follow_head = head_stamp[q] - follow_stamp[p];
        assign gap_head_follow = follow_stamp[q] - head_stamp[p];
        assign follow_follow = !gap_follow_follow[STAMP_W-1];
        assign follow_head = !gap_follow_head[STAMP_W-1];
        assign head_follow = !gap_head_follow[STAMP_W-1];

        for (genvar c = 0; c < 4; c++) begin : g_case
          localparam bit POP_P = c[1];
          localparam bit POP_Q = c[0];

          assign first_next[c] = order_next(
            POP_P ? push_on_pop[p] : push_on_hold[p],
            POP_P && deep[p],
            POP_Q ? push_on_pop[q] : push_on_hold[q],
            POP_Q && deep[q],
            follow_follow,
            follow_head,
            head_follow,
            first
          );
        end

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            first <= 1'b1;
          end else begin
            first <= first_next[{pop[p], pop[q]}];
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
