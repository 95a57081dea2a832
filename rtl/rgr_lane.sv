// One read lane of the partition.
module rgr_lane
  import rgr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // SEQUENCES FROM THE SPLITTER
  input  logic                   seg_valid,
  input  logic [LINE_ADDR_W-1:0] seg_addr,
  input  logic [6:0]             seg_entry,
  input  logic [6:0]             seg_count,
  output logic                   seg_ready,

  // READS
  output logic                   req_valid,
  output logic [LINE_ADDR_W-1:0] req_addr,
  input  logic                   rsp_valid,
  input  logic [LINE_W-1:0]      rsp_data,

  // RETURNED LINE
  output logic                   line_valid,
  output logic [6:0]             line_entry,
  output logic [1:0]             line_group,       // line of the quad
  output logic [LINE_W-1:0]      line_data,

  output logic                   busy
);

  localparam int SEG_DEPTH = 4;
  localparam int SEG_W = LINE_ADDR_W + 7 + 7;
  localparam int OUT_W = $clog2(LANE_OUTSTANDING + 1);
  localparam int TAG_PTR_W = $clog2(LANE_OUTSTANDING);

  // Waiting sequences
  logic [SEG_W-1:0]              seg_fifo [SEG_DEPTH];
  logic [$clog2(SEG_DEPTH)-1:0]  seg_head;
  logic [$clog2(SEG_DEPTH)-1:0]  seg_tail;
  logic [$clog2(SEG_DEPTH):0]    seg_count_q;
  logic                          seg_push;
  logic                          seg_pop;

  // Current sequence
  logic                          cur_valid;
  logic [LINE_ADDR_W-1:0]        cur_addr;
  logic [6:0]                    cur_entry;
  logic [6:0]                    cur_left;
  logic                          cur_load;
  logic                          issue;

  // Reads in flight
  logic [OUT_W-1:0]              outstanding;
  logic [8:0]                    tag_fifo [LANE_OUTSTANDING];
  logic [TAG_PTR_W-1:0]          tag_head;
  logic [TAG_PTR_W-1:0]          tag_tail;
  logic [TAG_PTR_W-1:0]          tag_next;
  logic [8:0]                    tag_write;
  logic [8:0]                    head_tag;
  logic                          data_clk;

  // SEQUENCE BUFFER
  // A sequence goes straight to the current register when the lane is free.
  assign seg_ready = seg_count_q != ($clog2(SEG_DEPTH)+1)'(SEG_DEPTH);
  assign issue = cur_valid && outstanding != OUT_W'(LANE_OUTSTANDING);
  assign cur_load = !cur_valid || (issue && cur_left == 7'd1);
  assign seg_pop = cur_load && seg_count_q != '0;
  assign seg_push = seg_valid && !(cur_load && seg_count_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_head <= '0;
      seg_tail <= '0;
      seg_count_q <= '0;
    end else begin
      seg_head <= seg_head + $clog2(SEG_DEPTH)'(seg_pop);
      seg_tail <= seg_tail + $clog2(SEG_DEPTH)'(seg_push);
      seg_count_q <= seg_count_q + ($clog2(SEG_DEPTH)+1)'(seg_push) - ($clog2(SEG_DEPTH)+1)'(seg_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (seg_push) begin
      seg_fifo[seg_tail] <= {seg_addr, seg_entry, seg_count};
    end
  end

  // CURRENT SEQUENCE
  // The entry steps when the next line of the lane lies in the next quad.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_addr <= '0;
      cur_entry <= '0;
      cur_left <= '0;
    end else if (cur_load) begin
      cur_valid <= seg_count_q != '0 || seg_valid;
      {cur_addr, cur_entry, cur_left} <= (seg_count_q != '0) ? seg_fifo[seg_head]
                                                             : {seg_addr, seg_entry, seg_count};
    end else if (issue) begin
      cur_addr <= cur_addr + LINE_ADDR_W'(LANES);
      cur_entry <= cur_entry + 7'(int'(cur_addr[1:0]) + LANES >= 4);
      cur_left <= cur_left - 7'd1;
    end
  end

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_addr <= '0;
    end else begin
      req_valid <= issue;
      if (issue) begin
        req_addr <= cur_addr;
      end
    end
  end

  // READS IN FLIGHT
  // Lines return in request order, so a FIFO of their reorder slots names
  // each one. The count falls a cycle after the line is registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      tag_head <= '0;
      tag_tail <= '0;
    end else begin
      outstanding <= outstanding + OUT_W'(issue) - OUT_W'(line_valid);
      tag_head <= tag_head + TAG_PTR_W'(line_valid);
      tag_tail <= tag_tail + TAG_PTR_W'(issue);
    end
  end

  assign tag_write = {cur_entry, cur_addr[1:0]};

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_fifo[tag_tail] <= tag_write;
    end
  end

  // The head slot is kept in a register of its own, so the returned line is
  // named straight from a register. A slot written to an empty FIFO goes in
  // at once.
  assign tag_next = tag_head + TAG_PTR_W'(line_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_tag <= '0;
    end else begin
      head_tag <= (issue && tag_tail == tag_next) ? tag_write : tag_fifo[tag_next];
    end
  end

  // RETURNED LINE
  // The line arrives late in the cycle, so its pins feed the registers with
  // no logic, not even the reset. A line that returns during reset changes
  // nothing, because everything it would update is held in reset, and none
  // returns in the reset's last cycles. The data register is clocked while
  // any read is in flight.
  always_ff @(posedge clk) begin
    line_valid <= rsp_valid;
  end

  assign {line_entry, line_group} = head_tag;

  rgr_icg u_data_icg (
    .clk         (clk),
    .enable      (outstanding != '0 || !rst_n),
    .test_enable (scan_mode),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    line_data <= rsp_data;
  end

  assign busy = cur_valid || seg_count_q != '0 || outstanding != '0;

  // CHECKS
  a_outstanding_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    outstanding <= OUT_W'(LANE_OUTSTANDING));
  a_response_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !rsp_valid || outstanding != '0);

endmodule
