// Four-state start from unknown: no control output of the top is unknown once reset ends.
`timescale 1ps/1ps

module rgr_xcheck_tb;

  import rgr_pkg::*;

  localparam int CLK_HALF = 417;
  localparam int RCLK_HALF = 2000;
  localparam int RESET_CYCLES = 48;           // the minimum length of rst_n, also ten rclk cycles
  localparam int WATCH_CYCLES = 600;          // through the power-up sequence to ON

  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b0;
  logic rrst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(RCLK_HALF) rclk = ~rclk;

  // DUT
  // Every input is idle and known, so an unknown output comes from the design's own state.
  wire [PARTS-1:0]      req_ready;
  wire [PARTS-1:0]      ret_valid;
  wire [PARTS-1:0]      ret_up;
  wire                  lp_ready;
  wire [GROUPS-1:0]     lp_rvalid;
  wire                  reg_ack;
  wire                  pwr_off_req;
  wire [TOP_SCAN_W-1:0] scan_out;

  rgr_top dut (
    .req0_flit ('0), .req0_valid (1'b0), .req0_ready (req_ready[0]), .ret0_flit (), .ret0_hdr (),
    .ret0_valid (ret_valid[0]), .ret0_up (ret_up[0]), .ret0_credit_valid (1'b0), .ret0_credit_src ('0),
    .req1_flit ('0), .req1_valid (1'b0), .req1_ready (req_ready[1]), .ret1_flit (), .ret1_hdr (),
    .ret1_valid (ret_valid[1]), .ret1_up (ret_up[1]), .ret1_credit_valid (1'b0), .ret1_credit_src ('0),
    .req2_flit ('0), .req2_valid (1'b0), .req2_ready (req_ready[2]), .ret2_flit (), .ret2_hdr (),
    .ret2_valid (ret_valid[2]), .ret2_up (ret_up[2]), .ret2_credit_valid (1'b0), .ret2_credit_src ('0),
    .req3_flit ('0), .req3_valid (1'b0), .req3_ready (req_ready[3]), .ret3_flit (), .ret3_hdr (),
    .ret3_valid (ret_valid[3]), .ret3_up (ret_up[3]), .ret3_credit_valid (1'b0), .ret3_credit_src ('0),
    .lp_valid      ('0),
    .lp_write      ('0),
    .lp_addr       ('0),
    .lp_wdata      ('0),
    .lp_ready      (lp_ready),
    .lp_rvalid     (lp_rvalid),
    .lp_rdata      (),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (reg_ack),
    .reg_rdata     (),
    .pwr_off_req   (pwr_off_req),
    .pwr_rail_good (1'b1),
    .clk           (clk),
    .rclk          (rclk),
    .rst_n         (rst_n),
    .rrst_n        (rrst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int unknown = 0;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    rrst_n = 1'b1;

    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      if ($isunknown({req_ready, ret_valid, ret_up, lp_ready, lp_rvalid, reg_ack, pwr_off_req})) begin
        unknown++;
        if (unknown <= 5) begin
          $error("unknown control output after reset: req_ready %b ret_valid %b ret_up %b lp_ready %b lp_rvalid %b reg_ack %b pwr_off_req %b",
                 req_ready, ret_valid, ret_up, lp_ready, lp_rvalid, reg_ack, pwr_off_req);
        end
      end
    end

    if (unknown != 0) begin
      $fatal(1, "XCHECK FAIL: %0d cycles with an unknown control output", unknown);
    end
    if (ret_up !== {PARTS{1'b1}} || lp_ready !== 1'b1) begin
      $fatal(1, "XCHECK FAIL: not up %0d cycles after reset (ret_up %b, lp_ready %b)", WATCH_CYCLES, ret_up, lp_ready);
    end
    $display("XCHECK PASS: control outputs known for %0d cycles after reset", WATCH_CYCLES);
    $finish;
  end

endmodule
