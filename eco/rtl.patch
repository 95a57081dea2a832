diff -u a/rtl/rgr_regs.sv b/rtl/rgr_regs.sv
--- a/rtl/rgr_regs.sv
+++ b/rtl/rgr_regs.sv
@@ -15,6 +15,7 @@
   // CLK SIDE
   input  logic                        clk,
   input  logic                        rst_n,    // synchronous to clk
+  input  logic                        rst_rclk_n,  // rst_n on rclk
   input  logic [3:0]                  power_state,
   input  logic                        up_pending,
   input  logic                        off_req_seen,
@@ -47,10 +48,15 @@
   // An access starts only once the previous handshake has closed on both
   // clocks, and reg_ack rises when the clk side has answered.
   logic start;
+  logic answered;
   logic [DATA_W-1:0] rdata_q;
 
   assign start = reg_req && !reg_ack && !cross_req && !cross_ack_seen;
 
+  // An answer is taken only while the clk side is out of reset, since an access that its reset
+  // cleared may still have answered. The request then stays up and is performed after the reset.
+  assign answered = cross_req && cross_ack_seen && rst_rclk_n;
+
   always_ff @(posedge rclk) begin
     if (!rrst_n) begin
       hold_write <= 1'b0;
@@ -71,7 +77,7 @@
     end else begin
       if (start) begin
         cross_req <= 1'b1;
-      end else if (cross_req && cross_ack_seen) begin
+      end else if (answered) begin
         cross_req <= 1'b0;
         reg_ack <= 1'b1;
         rdata_q <= read_data;
diff -u a/rtl/rgr_top.sv b/rtl/rgr_top.sv
--- a/rtl/rgr_top.sv
+++ b/rtl/rgr_top.sv
@@ -85,7 +85,7 @@
 
   // RESETS
   logic rst_clk_n;          // rst_n on clk
-  logic rst_rclk_n;         // rst_n on rclk, for the power-off request only
+  logic rst_rclk_n;         // rst_n on rclk, for the power-off request and register answers
   logic rrst_rclk_n;        // rrst_n on rclk
 
   rgr_reset_sync u_rst_sync (
@@ -119,13 +119,17 @@
   logic [PARTS-1:0]                 ret_up;
   logic [PARTS-1:0]                 credit_valid;
   logic [PARTS-1:0][SRC_W-1:0]      credit_src;
+  logic [PARTS-1:0]                 credit_offered;
 
   assign req_flit = {req3_flit, req2_flit, req1_flit, req0_flit};
   assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
-  assign credit_valid = {ret3_credit_valid, ret2_credit_valid, ret1_credit_valid, ret0_credit_valid};
+  assign credit_offered = {ret3_credit_valid, ret2_credit_valid, ret1_credit_valid, ret0_credit_valid};
   assign credit_src = {ret3_credit_src, ret2_credit_src, ret1_credit_src, ret0_credit_src};
 
-  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready;
+  // A port refuses every transfer from the edge at which the reset reaches the logic behind it,
+  // one edge before the clamps close. A credit counts only while the network sees the link up.
+  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready & {PARTS{rst_clk_n}};
+  assign credit_valid = credit_offered & ret_up;
   assign {ret3_flit, ret2_flit, ret1_flit, ret0_flit} = ret_flit;
   assign {ret3_hdr, ret2_hdr, ret1_hdr, ret0_hdr} = ret_hdr;
   assign {ret3_valid, ret2_valid, ret1_valid, ret0_valid} = ret_valid;
@@ -211,6 +215,7 @@
     .reg_rdata      (reg_rdata),
     .clk            (clk),
     .rst_n          (rst_clk_n),
+    .rst_rclk_n     (rst_rclk_n),
     .power_state    (power_state),
     .up_pending     (up_pending),
     .off_req_seen   (off_req_seen),
@@ -434,6 +439,10 @@
   logic [GROUPS-1:0][ROW_W-1:0]           slot_row;
   logic [GROUPS-1:0][LINE_W-1:0]          slot_wdata;
   logic [GROUPS-1:0][LINE_W-1:0]          slot_rdata;
+  logic                                   local_ready;
+
+  // The slots are held in reset from the same edge, so they take nothing that the port refuses.
+  assign lp_ready = local_ready && rst_clk_n;
 
   rgr_local u_local (
     .clk        (clk),
@@ -443,7 +452,7 @@
     .lp_write   (lp_write),
     .lp_addr    (lp_addr),
     .lp_wdata   (lp_wdata),
-    .lp_ready   (lp_ready),
+    .lp_ready   (local_ready),
     .lp_rvalid  (lp_rvalid),
     .lp_rdata   (lp_rdata),
     .slot_write (slot_write),
