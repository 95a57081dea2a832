diff -u a/tb/rgr_ref_model.sv b/tb/rgr_ref_model.sv
--- a/tb/rgr_ref_model.sv
+++ b/tb/rgr_ref_model.sv
@@ -13,6 +13,22 @@
   // The pick of a get lies at least this many edges before its first flit.
   localparam int PICK_LEAD = 6;
 
+  // RESETS
+  // A reset reaches the logic of its side at the second edge of that side's clock after the pin
+  // changes, and from that edge on no port of the side takes a transfer. The clamps close one edge
+  // later.
+  localparam int RESET_REACH = 2;
+
+  // rst_n fell between edge fall and the next: whether a clk port may still take a transfer at edge t
+  function automatic bit transfer_allowed(longint t, longint fall);
+    return t - fall <= RESET_REACH;
+  endfunction
+
+  // A local write that transfers while the reset is on its way may or may not take effect
+  function automatic bit write_may_be_lost(longint t, longint fall);
+    return t > fall && t - fall <= RESET_REACH;
+  endfunction
+
   // CRC-32
   logic [31:0] crc_table [256];
 
@@ -241,9 +257,10 @@
       return 1;
     endfunction
 
-    // A credit that the partition counts at edge_index
-    function void credit(int source, longint edge_index);
+    // A credit offered at edge_index, counted only where the ret_up that the network sees is 1
+    function void credit(int source, longint edge_index, bit up);
       bit exact;
+      if (!up) return;
 
       // The count is exact while no pick of this source can be pending
       exact = queue[source].size() == 0 ||
diff -u a/tb/rgr_top_tb.sv b/tb/rgr_top_tb.sv
--- a/tb/rgr_top_tb.sv
+++ b/tb/rgr_top_tb.sv
@@ -32,6 +32,7 @@
   localparam int LOCAL_RANDOM_READ = 3;
   localparam int LOCAL_MIX = 4;
   localparam int LOCAL_SCRIPT = 5;
+  localparam int LOCAL_SWEEP = 6;            // a new access on every slot at every edge, taken or not
 
   // Sources whose credits come from the test alone, and one that no generator uses
   localparam int SILENT = 31;
@@ -44,6 +45,10 @@
   localparam int RESET_RCLK_CYCLES = 10;
   localparam int RRESET_RCLK_CYCLES = 8;
   localparam int STALE_IDLE_FIRST = 23;          // delay after rst_n of the start-up idle reads
+  localparam int SWEEP_TRIALS = 20;               // resets 0 to 19 clk cycles into a register access
+  localparam int SWEEP_ROWS = 48;                 // rows of each slot that a local sweep offers
+  localparam int WINDOW_CREDITS = 2;              // credits of a window at edges where ret_up is 1
+  localparam int WINDOW_EDGES = 7;                // from the partitions' reset release to the last of them
   localparam int PROMOTION_FIRST = 12;            // first delay of the promotion sweep
 
   // CLOCKS
@@ -166,7 +171,28 @@
       bench.fail($sformatf("watchdog: run still going after %0d cycles", bench.watchdog_cycles));
   end
 
-  always @(posedge rclk) rcycle = rcycle + 1;
+  // RESET LEVELS AT RCLK EDGES
+  // rst_n and rrst_n as the synchronizers on rclk take them at each edge, newest first. A pin that
+  // changes at the time of the edge counts with its old level.
+  logic [RESET_REACH:0] rst_n_at_rclk = '1;
+  logic [RESET_REACH:0] rrst_n_at_rclk = '1;
+  logic    rst_n_before;
+  logic    rrst_n_before;
+  realtime resets_changed = -1.0;
+  longint  rst_low_rcycle;                    // first rclk edge that saw rst_n low
+  longint  rrst_low_rcycle;
+
+  always @(posedge rclk) begin
+    logic rst_level;
+    logic rrst_level;
+    rcycle = rcycle + 1;
+    rst_level = $realtime == resets_changed ? rst_n_before : pin_rst_n;
+    rrst_level = $realtime == resets_changed ? rrst_n_before : pin_rrst_n;
+    if (rst_level === 1'b0 && rst_n_at_rclk[0] !== 1'b0) rst_low_rcycle = rcycle;
+    if (rrst_level === 1'b0 && rrst_n_at_rclk[0] !== 1'b0) rrst_low_rcycle = rcycle;
+    rst_n_at_rclk = {rst_n_at_rclk[RESET_REACH-1:0], rst_level};
+    rrst_n_at_rclk = {rrst_n_at_rclk[RESET_REACH-1:0], rrst_level};
+  end
 
   // The checks bound into the design in the project's own runs (rgr_bench_checks.sv) judge
   // while this is 1
@@ -191,6 +217,11 @@
       pin_lp_write = bench.lp_write;
       pin_lp_addr = bench.lp_addr;
       pin_lp_wdata = bench.lp_wdata;
+      if (pin_rst_n !== bench.rst_n || pin_rrst_n !== bench.rrst_n) begin
+        rst_n_before = pin_rst_n;
+        rrst_n_before = pin_rrst_n;
+        resets_changed = $realtime;
+      end
       pin_rst_n = bench.rst_n;
       pin_rrst_n = bench.rrst_n;
       bench_checks_live = bench.checks_on && !bench.scan_active;
@@ -243,6 +274,7 @@
 
     // RESULT
     string test_name;
+    string case_name;                           // +case: one case of the run alone, or all new ones
     bit    failed;
     longint watchdog_cycles;
 
@@ -283,8 +315,6 @@
     local_read_t  local_reads [$];
     longint       local_reads_done;
     int           local_worst;
-    int           recent_write_line [$];
-    longint       recent_write_edge [$];
 
     // RESET AND POWER STATE AS THE BENCH SEES IT
     logic   rst_n_next;
@@ -320,6 +350,10 @@
     longint last_flit_cycle [PARTS];
     bit     sent_since_up [PARTS];            // a flit has left since ret_up rose
     int     credit_inject [PARTS][$];           // extra credits that ignore the network rule
+    bit     window_open [PARTS];                // a credit at every edge until window_left count
+    int     window_source [PARTS];
+    int     window_left [PARTS];
+    int     window_offered [PARTS];
     get_record last_get [PARTS];
     longint last_get_of [PARTS][SOURCES];       // first flit of each source's last get
     longint last_request_of [PARTS][SOURCES];
@@ -335,8 +369,8 @@
     logic   r_req_prev;
     logic   r_scan_prev;
     int     r_ack_hold;
+    longint ack_rise_rcycle;                    // rclk edge of the last rise of reg_ack
     logic [31:0] r_rdata_prev;
-    int     r_rst_low_count;
     int     r_rrst_low_count;
     int     r_cold_count;
 
@@ -486,6 +520,14 @@
           end
         end
         LOCAL_SCRIPT: if (local_script.size() > 0) op = local_script[0];
+        LOCAL_SWEEP: if (local_pointer < local_span) begin
+          op.valid = '1;
+          for (int g = 0; g < 4; g++) begin
+            op.write[g] = (local_pointer + g) % 2 == 0;
+            op.addr[11*g +: 11] = 11'(local_base + local_pointer);
+            op.wdata[128*g +: 128] = random_line();
+          end
+        end
         default: ;
       endcase
       return op;
@@ -499,8 +541,7 @@
           line = slot_line(g, int'(op.addr[11*g +: 11]));
           if (op.write[g]) begin
             memory.write(line, op.wdata[128*g +: 128], t);
-            recent_write_line.push_back(line);
-            recent_write_edge.push_back(t);
+            if (!rst_n && write_may_be_lost(t, rst_fall_cycle)) memory.mark_uncertain(line);
           end else begin
             local_read_t r;
             if (!memory.known(line)) fail($sformatf("bench reads line %0d before writing it", line));
@@ -561,6 +602,7 @@
 
     task automatic clk_cycle();
       longint next_edge;
+      string taken;                             // ports with a handshake at the next edge
       bit rst_recent;
       bit unsafe_rail;
       next_edge = cycle + 1;
@@ -591,7 +633,7 @@
 
       if (!scan_active) begin
         // Local port ready follows the synchronized reset
-        if (cycle - rst_fall_cycle >= 4 && rst_fall_cycle > rst_rise_cycle && s_lp_ready)
+        if (cycle - rst_fall_cycle > RESET_REACH && rst_fall_cycle > rst_rise_cycle && s_lp_ready)
           fail("lp_ready is 1 while rst_n is held");
         if (cycle - rst_rise_cycle >= 4 && rst_rise_cycle > rst_fall_cycle && !s_lp_ready)
           fail("lp_ready is 0 with the local port out of reset");
@@ -600,7 +642,7 @@
 
         for (int p = 0; p < PARTS; p++) begin
           // Clamps
-          if ((unsafe_rail || (rst_fall_cycle > rst_rise_cycle && cycle - rst_fall_cycle >= 4)) &&
+          if ((unsafe_rail || (rst_fall_cycle > rst_rise_cycle && cycle - rst_fall_cycle > RESET_REACH)) &&
               (s_ret_up[p] || s_req_ready[p] || s_ret_valid[p]))
             fail($sformatf("p%0d link open (up %b ready %b valid %b) with rail good %b, pwr_off_req %b, rst_n %b",
                            p, s_ret_up[p], s_req_ready[p], s_ret_valid[p], pwr_rail_good, pwr_off_req, rst_n));
@@ -702,15 +744,6 @@
           if (lp_rvalid[g] && !expected) fail($sformatf("lp_rvalid[%0d] with no read 3 edges before", g));
         end
 
-        // Writes that a reset may have cut
-        while (recent_write_edge.size() > 0 && recent_write_edge[0] < cycle - 16) begin
-          void'(recent_write_edge.pop_front());
-          void'(recent_write_line.pop_front());
-        end
-        if (rst_recent) begin
-          foreach (recent_write_line[i])
-            if (recent_write_edge[i] <= last_rst_low_edge) memory.mark_uncertain(recent_write_line[i]);
-        end
       end
 
       // Next local access
@@ -719,7 +752,10 @@
       lp_write = local_offer.write;
       lp_addr = local_offer.addr;
       lp_wdata = local_offer.wdata;
+      taken = "";
+      if (s_lp_ready && lp_valid != '0) taken = " lp";
       if (s_lp_ready) local_transfer(local_offer, next_edge);
+      if (local_kind == LOCAL_SWEEP && local_pointer < local_span) local_pointer++;
 
       // Next requests
       for (int p = 0; p < PARTS; p++) begin
@@ -728,6 +764,7 @@
           req_valid[p] = 1'b1;
           req_flit[p] = offers[p][0];
           if (s_req_ready[p]) begin
+            taken = {taken, $sformatf(" req%0d", p)};
             if (verbose) note($sformatf("p%0d request %h transfers at edge %0d", p, offers[p][0], next_edge));
             void'(parts[p].request(offers[p][0], next_edge));
             void'(offers[p].pop_front());
@@ -738,16 +775,28 @@
         end
       end
 
+      // No handshake completes at an edge at which the reset has reached the logic of the clk side
+      if (!scan_active && taken != "" && rst_fall_cycle > rst_rise_cycle &&
+          !transfer_allowed(next_edge, rst_fall_cycle))
+        fail($sformatf("transfer at edge %0d of rst_n, with the clk side in reset:%s", next_edge - rst_fall_cycle,
+                       taken));
+
       // Next credits
       for (int p = 0; p < PARTS; p++) begin
         int s;
         s = -1;
-        if (credit_inject[p].size() > 0) begin
+        if (window_open[p]) begin
+          s = window_source[p];
+          window_offered[p]++;
+          parts[p].credit(s, next_edge, s_ret_up[p]);
+          if (s_ret_up[p]) window_left[p]--;
+          if (window_left[p] == 0) window_open[p] = 0;
+        end else if (credit_inject[p].size() > 0) begin
           s = credit_inject[p].pop_front();
-          if (s_ret_up[p]) parts[p].credit(s, next_edge);
+          parts[p].credit(s, next_edge, s_ret_up[p]);
         end else begin
           s = nets[p].next_credit();
-          if (s >= 0) parts[p].credit(s, next_edge);
+          if (s >= 0) parts[p].credit(s, next_edge, s_ret_up[p]);
         end
         ret_credit_valid[p] = s >= 0;
         ret_credit_src[p] = s >= 0 ? 5'(s) : 5'(random32());
@@ -760,7 +809,6 @@
     endfunction
 
     task automatic rclk_cycle();
-      r_rst_low_count = rst_n ? 0 : r_rst_low_count + 1;
       r_rrst_low_count = rrst_n ? 0 : r_rrst_low_count + 1;
       r_cold_count = (!rst_n && !rrst_n) ? r_cold_count + 1 : 0;
       if (armed_clear_rcycle >= 0 && rcycle >= armed_clear_rcycle) begin
@@ -808,11 +856,18 @@
                        reg_write, reg_addr, reg_rdata));
       // No handshake while the chains shift
       if (!scan_active) begin
-        if (r_rrst_low_count >= 4 && reg_ack) fail("reg_ack is 1 while rrst_n is held");
+        // The register port's own reset clears reg_ack at the edge at which it arrives, and an answer
+        // of the clk side is taken only while rst_n has not reached the rclk side
+        if (rrst_n_at_rclk[RESET_REACH] === 1'b0 && reg_ack)
+          fail($sformatf("reg_ack is 1 at rclk edge %0d of rrst_n, with the register port in reset",
+                         rcycle - rrst_low_rcycle + 1));
         if (reg_ack && !r_ack_prev) begin
+          ack_rise_rcycle = rcycle;
           if (!reg_req && r_rrst_low_count == 0 && !reg_abort)
             fail($sformatf("reg_ack rose with no request (rclk edge %0d)", rcycle));
-          if (r_rst_low_count >= 5) fail("reg_ack rose while the clk side is held in reset");
+          if (rst_n_at_rclk[RESET_REACH] === 1'b0)
+            fail($sformatf("reg_ack rose at rclk edge %0d of rst_n, with the clk side in reset",
+                           rcycle - rst_low_rcycle + 1));
         end
         if (!reg_ack && r_ack_prev && reg_req && r_req_prev && r_rrst_low_count == 0)
           fail("reg_ack fell while reg_req is held");
@@ -1030,14 +1085,15 @@
     endtask
 
     // RESETS
-    task automatic hold_reset(input bit clk_side, input bit reg_side, input int clk_cycles, input int rclk_cycles);
+    task automatic hold_reset(input bit clk_side, input bit reg_side, input int clk_cycles, input int rclk_cycles,
+                              input bit keep_armed = 0);
       longint start_cycle;
       longint start_rcycle;
       step();
       if (clk_side) rst_n_next = 1'b0;
       if (reg_side) rrst_n_next = 1'b0;
       if (reg_side) reg_abort = 1;
-      if (clk_side && !reg_side) armed_clear_rcycle = rcycle + 3;
+      if (clk_side && !reg_side && !keep_armed) armed_clear_rcycle = rcycle + 3;
       step();
       start_cycle = cycle;
       start_rcycle = rcycle;
@@ -1087,6 +1143,7 @@
           recent_done[p][s].delete();
         end
         credit_inject[p].delete();
+        window_open[p] = 0;
         req_valid[p] = 1'b0;
         req_flit[p] = '0;
         ret_credit_valid[p] = 1'b0;
@@ -1115,8 +1172,6 @@
       local_reads.delete();
       local_reads_done = 0;
       local_worst = 0;
-      recent_write_line.delete();
-      recent_write_edge.delete();
       lp_valid = '0;
       lp_write = '0;
       lp_addr = '0;
@@ -1156,8 +1211,8 @@
       r_req_prev = 1'b0;
       r_scan_prev = 1'b0;
       r_ack_hold = 0;
+      ack_rise_rcycle = -1;
       r_rdata_prev = '0;
-      r_rst_low_count = 0;
       r_rrst_low_count = 0;
       r_cold_count = 0;
       checks_on = 0;
@@ -2502,13 +2557,257 @@
       clear_traffic();
     endtask
 
+    // RESETS ACROSS AN ACCESS AT EVERY PORT
+    // A request that stays up across a reset of either side until reg_ack rises. Returns the read
+    // data and the rclk edge at which reg_ack rose.
+    task automatic held_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
+                               output logic [31:0] rdata, output longint ack_edge);
+      int n;
+      while (reg_busy) rstep();
+      reg_busy = 1;
+      rclk_drive_point();
+      n = 0;
+      while (reg_ack !== 1'b0) begin
+        rclk_drive_point();
+        if (++n > 400) fail("reg_ack stuck at 1 before a held request");
+      end
+      reg_write = write;
+      reg_addr = addr;
+      reg_wdata = wdata;
+      reg_req = 1'b1;
+      -> inputs_changed;
+      n = 0;
+      do begin
+        rclk_drive_point();
+        if (++n > 600) fail($sformatf("no reg_ack for a held %s of 0x%02h", write ? "write" : "read", addr));
+      end while (reg_ack !== 1'b1);
+      ack_edge = ack_rise_rcycle;
+      rdata = reg_rdata;
+      reg_req = 1'b0;
+      -> inputs_changed;
+      n = 0;
+      do begin
+        rclk_drive_point();
+        if (++n > 600) fail("reg_ack stays 1 after a held request");
+      end while (reg_ack !== 1'b0);
+      reg_busy = 0;
+    endtask
+
+    // Each trial holds a register access across a reset that starts 0 to 19 clk cycles after reg_req
+    // rises, so that the reset meets every step of the crossing. With traffic, every link offers a
+    // one-word get at every edge and every local slot a new write or read of its own row, so that a
+    // local write that the port refused would show when the rows are read back. An access that reg_ack
+    // answers before the reset reaches the rclk side was performed before the reset, any other after it.
+    task automatic reset_sweep(input bit clk_side, input bit reg_side, input bit traffic,
+                               input bit power_down_writes, input string context_text);
+      int early;
+      int late;
+      early = 0;
+      late = 0;
+      clear_traffic();
+      wait_quiet(8000, {context_text, ": traffic before the sweep"});
+      for (int k = 0; k < SWEEP_TRIALS; k++) begin
+        logic [31:0] value;
+        logic [31:0] wdata;
+        logic [7:0]  addr;
+        longint      ack_edge;
+        longint      reset_edge;
+        bit          write;
+        string       trial_text;
+        trial_text = $sformatf("%s, %0d cycles after reg_req", context_text, k);
+        write = power_down_writes || k % 3 == 2;
+        addr = write ? POWER_CTRL : POWER_STATUS;
+        wdata = power_down_writes ? 32'h1 : 32'h2;
+        if (traffic) begin
+          all_gets(GEN_SHORT, 1000);
+          local_base = below(2048 - SWEEP_ROWS);
+          local_span = SWEEP_ROWS;
+          local_pointer = 0;
+          local_kind = LOCAL_SWEEP;
+        end
+        if (power_down_writes) power_down_armed = 1;
+        fork
+          held_access(write, addr, wdata, value, ack_edge);
+          begin
+            while (!reg_req) step();
+            step(k);
+            // A power-down taken before the reset may have reached the rail, so it stays armed until
+            // the links are up again
+            hold_reset(clk_side, reg_side, clk_side ? RESET_CLK_CYCLES : 0,
+                       clk_side ? RESET_RCLK_CYCLES : RRESET_RCLK_CYCLES, power_down_writes);
+          end
+        join
+
+        // Read data by the time of the answer. An answer taken at one of the two rclk edges at which
+        // rst_n is on its way to the rclk side can carry read data that the clk side's reset has cleared.
+        reset_edge = clk_side ? rst_low_rcycle : rrst_low_rcycle;
+        if (verbose) note($sformatf("%s: reg_ack at rclk edge %0d, reset from %0d, data %h", trial_text, ack_edge,
+                                    reset_edge, value));
+        if (ack_edge < reset_edge + RESET_REACH) begin
+          early++;
+          if (!write && value !== 32'h41 && !(clk_side && ack_edge >= reset_edge && value === '0))
+            fail($sformatf("%s: POWER_STATUS %h acknowledged before the reset, expected 41", trial_text, value));
+        end else begin
+          late++;
+          if (!write && !clk_side && value !== 32'h41)
+            fail($sformatf("%s: POWER_STATUS %h acknowledged after rrst_n, expected 41", trial_text, value));
+          if (!write && clk_side && (value[31:7] !== '0 || value[5:4] !== '0 ||
+                                     !(value[3:0] inside {SETTLE, UP_WAIT, UP_RESET, UP_RELEASE})))
+            fail($sformatf("%s: POWER_STATUS %h acknowledged after rst_n, expected a start-up state", trial_text,
+                           value));
+        end
+        if (clk_side) settle_on(trial_text);
+
+        // Every row of the sweep read back, with the links quiet and the flags as the model has them
+        if (traffic) begin
+          local_op_t op;
+          op.valid = '1;
+          op.write = '0;
+          op.wdata = '0;
+          for (int row = 0; row < SWEEP_ROWS; row++) begin
+            for (int g = 0; g < 4; g++) op.addr[11*g +: 11] = 11'(local_base + row);
+            local_script.push_back(op);
+          end
+          local_kind = LOCAL_SCRIPT;
+          while (local_script.size() > 0) step();
+          step(6);
+          clear_traffic();
+          wait_quiet(3000, trial_text);
+          check_part_status(4'b0000, trial_text);
+        end
+
+        // The write is taken once: before the reset, or after it where a power-down is ignored
+        if (power_down_writes) begin
+          step(100);
+          expect_state(ON, trial_text);
+          if (!all_up()) fail($sformatf("%s: links down after a power-down write across rst_n", trial_text));
+        end
+      end
+      note($sformatf("%s: %0d accesses acknowledged before the reset, %0d after it", context_text, early, late));
+      if (early == 0 || late == 0)
+        fail($sformatf("%s: the resets did not straddle the register handshake", context_text));
+    endtask
+
+    // CREDITS AROUND THE OPENING OF THE CLAMPS
+    // The probe source of every partition offers a credit at every edge from a power-up write or the
+    // release of rst_n until two edges after ret_up rises, so only the last two may count.
+    task automatic credit_window(input bit after_reset, input string context_text);
+      if (after_reset) begin
+        hold_reset(1, 0, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
+      end else begin
+        power_down();
+        wait_off({context_text, ": off"});
+        power_up();
+      end
+      for (int p = 0; p < PARTS; p++) begin
+        window_source[p] = PROBE;
+        window_left[p] = WINDOW_CREDITS;
+        window_offered[p] = 0;
+        window_open[p] = 1;
+      end
+      while (window_open[0] || window_open[1] || window_open[2] || window_open[3]) step();
+      settle_on(context_text);
+      if (verbose) note($sformatf("%s: %0d credits offered to p0, %0d of them while ret_up was 1", context_text,
+                                  window_offered[0], WINDOW_CREDITS));
+
+      // The partitions leave reset seven edges before the last credit of the window, so a shorter
+      // window has missed some of those edges
+      for (int p = 0; p < PARTS; p++) begin
+        if (window_offered[p] < WINDOW_EDGES)
+          fail($sformatf("%s: p%0d window of %0d credits only", context_text, p, window_offered[p]));
+      end
+    endtask
+
+    // With two credits given while ret_up is 1, a get of three flits waits for one more
+    task automatic credit_window_get();
+      for (int k = 0; k < 2; k++) begin
+        string context_text;
+        context_text = k == 0 ? "credits: window after a power-up" : "credits: window after rst_n";
+        credit_window(k == 1, context_text);
+        for (int p = 0; p < PARTS; p++) probe_credits(p, PROBE, WINDOW_CREDITS, context_text);
+      end
+    endtask
+
+    // Credits that bring those given while ret_up is 1 to exactly 63 overflow nothing
+    task automatic credit_window_overflow();
+      logic [31:0] value;
+      for (int k = 0; k < 2; k++) begin
+        string context_text;
+        context_text = k == 0 ? "credits: 63 after a power-up" : "credits: 63 after rst_n";
+        credit_window(k == 1, context_text);
+        for (int p = 0; p < PARTS; p++) repeat (CREDIT_MAX - WINDOW_CREDITS) credit_inject[p].push_back(PROBE);
+        while (credit_inject[0].size() > 0 || credit_inject[1].size() > 0 || credit_inject[2].size() > 0 ||
+               credit_inject[3].size() > 0) step();
+        step(4);
+        reg_read(PART_STATUS, value);
+        for (int p = 0; p < PARTS; p++) begin
+          if (value[9 + 2*p])
+            fail($sformatf("%s: p%0d credit_overflow set by %0d credits given while ret_up was 1", context_text, p,
+                           CREDIT_MAX));
+        end
+        check_part_status(4'b0000, context_text);
+        for (int p = 0; p < PARTS; p++) probe_credits(p, PROBE, CREDIT_MAX, context_text);
+      end
+    endtask
+
+    // NEW CASES
+    // The reset and credit cases come at the end of their runs. +case=NAME runs one of them alone
+    // after the cold start, and +case=new every one of the run.
+    function automatic bit picked(string name);
+      return case_name == "" || case_name == "new" || case_name == name;
+    endfunction
+
+    task automatic run_new_cases(input string name);
+      int ran;
+      ran = 0;
+      watchdog_cycles = cycle + 60000;
+      case (name)
+        "reset_clk": begin
+          if (picked("ports")) begin
+            reset_sweep(1, 0, 1, 0, "reset_clk: rst_n at every port");
+            ran++;
+          end
+          if (picked("register")) begin
+            reset_sweep(1, 0, 0, 0, "reset_clk: rst_n across register accesses");
+            ran++;
+          end
+        end
+        "reset_reg": if (picked("ports")) begin
+          reset_sweep(0, 1, 1, 0, "reset_reg: rrst_n at every port");
+          ran++;
+        end
+        "reset_both": if (picked("ports")) begin
+          reset_sweep(1, 1, 1, 0, "reset_both: both resets at every port");
+          ran++;
+        end
+        "credits": begin
+          if (picked("window_get")) begin
+            credit_window_get();
+            ran++;
+          end
+          if (picked("window_overflow")) begin
+            credit_window_overflow();
+            ran++;
+          end
+        end
+        "power": if (picked("power_down_write")) begin
+          reset_sweep(1, 0, 0, 1, "power: power-down write across rst_n");
+          ran++;
+        end
+        default: ;
+      endcase
+      if (case_name != "" && ran == 0) fail($sformatf("no case %s in run %s", case_name, name));
+    endtask
+
     task automatic run();
       failed = 0;
       checks_on = 0;
       if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+      if (!$value$plusargs("case=%s", case_name)) case_name = "";
       verbose = $test$plusargs("verbose");
       begin_run();
-      run_test(test_name);
+      if (case_name == "") run_test(test_name);
+      run_new_cases(test_name);
       end_run();
     endtask
 
