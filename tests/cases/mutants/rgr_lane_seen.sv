// One lane as the partition sees it, for the proofs of its data clock gate.
module rgr_lane_seen
  import rgr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  input  logic                   seg_valid,
  input  logic [LINE_ADDR_W-1:0] seg_addr,
  input  logic [6:0]             seg_entry,
  input  logic [6:0]             seg_count,
  output logic                   seg_ready,

  output logic                   req_valid,
  output logic [LINE_ADDR_W-1:0] req_addr,
  input  logic                   rsp_valid,
  input  logic [LINE_W-1:0]      rsp_data,

  output logic                   line_valid,
  output logic [6:0]             line_entry,
  output logic [1:0]             line_group,
  output logic [LINE_W-1:0]      line_data,

  output logic                   busy
);

  logic                   reset_n;
  logic                   seg_valid_q;
  logic [LINE_ADDR_W-1:0] seg_addr_q;
  logic [6:0]             seg_entry_q;
  logic [6:0]             seg_count_q;
  logic                   rsp_valid_q;
  logic [LINE_W-1:0]      rsp_data_q;
  logic [3:0]             waiting;     // reads asked for and not yet answered
  logic                   answer;
  logic [6:0]             entry;
  logic [1:0]             group;
  logic [LINE_W-1:0]      data;

  // INPUT REGISTERS
  // The checker lets an input move at either edge of clk. In the partition
  // every input of a lane comes from a register of clk, so it moves only at
  // the rising edge.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    seg_valid_q <= seg_valid;
    seg_addr_q <= seg_addr;
    seg_entry_q <= seg_entry;
    seg_count_q <= seg_count;
    rsp_valid_q <= rsp_valid;
    rsp_data_q <= rsp_data;
  end

  // ONE ANSWER TO EACH READ
  assign answer = rsp_valid_q && reset_n && (waiting != '0 || req_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= '0;
    end else begin
      waiting <= waiting + 4'(req_valid) - 4'(answer);
    end
  end

  rgr_lane u_lane (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_mode  (scan_mode),
    .seg_valid  (seg_valid_q),
    .seg_addr   (seg_addr_q),
    .seg_entry  (seg_entry_q),
    .seg_count  (seg_count_q),
    .seg_ready  (seg_ready),
    .req_valid  (req_valid),
    .req_addr   (req_addr),
    .rsp_valid  (answer),
    .rsp_data   (rsp_data_q),
    .line_valid (line_valid),
    .line_entry (entry),
    .line_group (group),
    .line_data  (data),
    .busy       (busy)
  );

  // THE LINE READ ONLY WHILE VALID
  assign line_entry = line_valid ? entry : '0;
  assign line_group = line_valid ? group : '0;
  assign line_data = line_valid ? data : '0;

endmodule
