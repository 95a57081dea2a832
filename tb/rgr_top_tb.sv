module rgr_top_tb;

  import rgr_pkg::*;
  import rgr_ref_model::*;

  // SEQUENCER STATES
  localparam int SETTLE = 0;
  localparam int ON = 1;
  localparam int DRAIN = 2;
  localparam int ISOLATE = 3;
  localparam int OFF_WAIT = 4;
  localparam int OFF = 5;
  localparam int UP_WAIT = 6;
  localparam int UP_RESET = 7;
  localparam int UP_RELEASE = 8;
  localparam int POWER_PHASES [7] = '{DRAIN, ISOLATE, OFF_WAIT, OFF, UP_WAIT, UP_RESET, UP_RELEASE};

  // REGISTERS
  localparam logic [7:0] POWER_CTRL = 8'h00;
  localparam logic [7:0] POWER_STATUS = 8'h04;
  localparam logic [7:0] PART_STATUS = 8'h08;

  // TRAFFIC KINDS
  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;           // 2 KB at random word addresses
  localparam int GEN_RANDOM = 2;             // random length and address
  localparam int GEN_SHORT = 3;              // one to sixteen words

  localparam int LOCAL_IDLE = 0;
  localparam int LOCAL_FILL = 1;
  localparam int LOCAL_STREAM = 2;
  localparam int LOCAL_RANDOM_READ = 3;
  localparam int LOCAL_MIX = 4;
  localparam int LOCAL_SCRIPT = 5;
  localparam int LOCAL_SWEEP = 6;            // a new access on every slot at every edge, taken or not

  // Sources whose credits come from the test alone, and one that no generator uses
  localparam int SILENT = 31;
  localparam int PROBE = 30;
  localparam int PICK = 29;
  localparam int SPARE = 28;
  localparam int BURST_SOURCES [4] = '{3, 10, 17, 24};

  localparam int RESET_CLK_CYCLES = 48;
  localparam int RESET_RCLK_CYCLES = 10;
  localparam int RRESET_RCLK_CYCLES = 8;
  localparam int STALE_IDLE_FIRST = 23;          // delay after rst_n of the start-up idle reads
  localparam int SWEEP_TRIALS = 20;               // resets 0 to 19 clk cycles into a register access
  localparam int SWEEP_ROWS = 48;                 // rows of each slot that a local sweep offers
  localparam int READ_SWEEP_OFFSETS = 24;         // five rclk cycles, every phase of the two clocks
  localparam int READ_SWEEP_IN_RESET = 4;         // reads that the sweep must see taken early in rst_n
  localparam int WINDOW_CREDITS = 2;              // credits of a window at edges where ret_up is 1
  localparam int WINDOW_EDGES = 7;                // from the partitions' reset release to the last of them
  localparam int PROMOTION_FIRST = 12;            // first delay of the promotion sweep
  localparam int FAIR_MARGIN = 4;                 // edges from a covered head to the gets queued behind it
  localparam int FAIR_PART = 3;
  localparam int FAIR_FIRST_SOURCE = 16;
  localparam int FAIR_BURSTS = 6;                 // bursts of partition 3's sources 16 to 31
  localparam int FAIR_BURST_EDGES = 800;
  localparam int FAIR_WIDE_EDGES = 4000;          // every source of every partition

  // CLOCKS
  real period_ns;
  logic clk;
  logic rclk;

  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    rclk = 1'b0;
    #0.3;
    forever #2.0 rclk = ~rclk;
  end

  // DESIGN ASSERTIONS
  // The design's own assertions wait for the cold reset to reach every register,
  // because a random start state breaks their invariants before it.
  initial begin
    $assertoff;
    repeat (12) @(posedge clk);
    $asserton;
  end

  // The design's assertions state operation, which scan shifting leaves
  event shift_started;
  event shift_ended;
  always @(shift_started) $assertoff;
  always @(shift_ended) $asserton;

  // DUT
  logic         req_ready [PARTS];
  logic [511:0] ret_flit [PARTS];
  logic [63:0]  ret_hdr [PARTS];
  logic         ret_valid [PARTS];
  logic         ret_up [PARTS];
  logic         lp_ready;
  logic [3:0]   lp_rvalid;
  logic [511:0] lp_rdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         pwr_off_req;
  logic [TOP_SCAN_W-1:0] scan_out;

  // The procedures below set the variables above, and module-level copies of them drive the pins. A write
  // made inside a class method does not always wake the design's logic in every simulator.
  logic [127:0] pin_req_flit [PARTS];
  logic         pin_req_valid [PARTS];
  logic         pin_ret_credit_valid [PARTS];
  logic [4:0]   pin_ret_credit_src [PARTS];
  logic [3:0]   pin_lp_valid;
  logic [3:0]   pin_lp_write;
  logic [43:0]  pin_lp_addr;
  logic [511:0] pin_lp_wdata;
  logic         pin_reg_req;
  logic         pin_reg_write;
  logic [7:0]   pin_reg_addr;
  logic [31:0]  pin_reg_wdata;
  logic         pin_pwr_rail_good;
  logic         pin_rst_n;
  logic         pin_rrst_n;
  logic         pin_scan_en;
  logic         pin_scan_mode;
  logic [TOP_SCAN_W-1:0] pin_scan_in;
  event         inputs_changed;

  rgr_top dut (
    .req0_flit (pin_req_flit[0]), .req0_valid (pin_req_valid[0]), .req0_ready (req_ready[0]),
    .ret0_flit (ret_flit[0]), .ret0_hdr (ret_hdr[0]), .ret0_valid (ret_valid[0]), .ret0_up (ret_up[0]),
    .ret0_credit_valid (pin_ret_credit_valid[0]), .ret0_credit_src (pin_ret_credit_src[0]),
    .req1_flit (pin_req_flit[1]), .req1_valid (pin_req_valid[1]), .req1_ready (req_ready[1]),
    .ret1_flit (ret_flit[1]), .ret1_hdr (ret_hdr[1]), .ret1_valid (ret_valid[1]), .ret1_up (ret_up[1]),
    .ret1_credit_valid (pin_ret_credit_valid[1]), .ret1_credit_src (pin_ret_credit_src[1]),
    .req2_flit (pin_req_flit[2]), .req2_valid (pin_req_valid[2]), .req2_ready (req_ready[2]),
    .ret2_flit (ret_flit[2]), .ret2_hdr (ret_hdr[2]), .ret2_valid (ret_valid[2]), .ret2_up (ret_up[2]),
    .ret2_credit_valid (pin_ret_credit_valid[2]), .ret2_credit_src (pin_ret_credit_src[2]),
    .req3_flit (pin_req_flit[3]), .req3_valid (pin_req_valid[3]), .req3_ready (req_ready[3]),
    .ret3_flit (ret_flit[3]), .ret3_hdr (ret_hdr[3]), .ret3_valid (ret_valid[3]), .ret3_up (ret_up[3]),
    .ret3_credit_valid (pin_ret_credit_valid[3]), .ret3_credit_src (pin_ret_credit_src[3]),
    .lp_valid (pin_lp_valid), .lp_write (pin_lp_write), .lp_addr (pin_lp_addr), .lp_wdata (pin_lp_wdata),
    .lp_ready (lp_ready), .lp_rvalid (lp_rvalid), .lp_rdata (lp_rdata),
    .reg_req (pin_reg_req), .reg_write (pin_reg_write), .reg_addr (pin_reg_addr), .reg_wdata (pin_reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .pwr_off_req (pwr_off_req), .pwr_rail_good (pin_pwr_rail_good),
    .clk (clk), .rclk (rclk), .rst_n (pin_rst_n), .rrst_n (pin_rrst_n),
    .scan_en (pin_scan_en), .scan_mode (pin_scan_mode), .scan_in (pin_scan_in), .scan_out (scan_out)
  );

  typedef class bench_procedures;
  bench_procedures bench;

  typedef struct {
    longint       due;
    longint       transfer;
    int           slot;
    int           line;
    logic [127:0] newest;
    logic [127:0] older;
    bit           either;
  } local_read_t;

  typedef struct {
    logic [3:0]   valid;
    logic [3:0]   write;
    logic [43:0]  addr;
    logic [511:0] wdata;
  } local_op_t;

  longint cycle;                              // clk edges so far
  longint rcycle;                             // rclk edges so far

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (bench != null && cycle > bench.watchdog_cycles)
      bench.fail($sformatf("watchdog: run still going after %0d cycles", bench.watchdog_cycles));
  end

  // RESET LEVELS AT RCLK EDGES
  // rst_n and rrst_n as the synchronizers on rclk take them at each edge, newest first. A pin that
  // changes at the time of the edge counts with its old level.
  logic [RESET_REACH:0] rst_n_at_rclk = '1;
  logic [RESET_REACH:0] rrst_n_at_rclk = '1;
  logic    rst_n_before;
  logic    rrst_n_before;
  realtime resets_changed = -1.0;
  longint  rst_low_rcycle;                    // first rclk edge that saw rst_n low
  longint  rrst_low_rcycle;

  always @(posedge rclk) begin
    logic rst_level;
    logic rrst_level;
    rcycle = rcycle + 1;
    rst_level = $realtime == resets_changed ? rst_n_before : pin_rst_n;
    rrst_level = $realtime == resets_changed ? rrst_n_before : pin_rrst_n;
    if (rst_level === 1'b0 && rst_n_at_rclk[0] !== 1'b0) rst_low_rcycle = rcycle;
    if (rrst_level === 1'b0 && rrst_n_at_rclk[0] !== 1'b0) rrst_low_rcycle = rcycle;
    rst_n_at_rclk = {rst_n_at_rclk[RESET_REACH-1:0], rst_level};
    rrst_n_at_rclk = {rrst_n_at_rclk[RESET_REACH-1:0], rrst_level};
  end

  // The checks bound into the design in the project's own runs (rgr_bench_checks.sv) judge
  // while this is 1
  bit bench_checks_live = 1'b0;
  // No lane data clock may rise while this is 1; the lane data clock gates and lane modules found
  bit lane_idle_window = 1'b0;
  int lane_gates_found = 0;
  int lane_modules_found = 0;

  // CLK CYCLE
  // Runs between edges: samples the cycle that the last edge began and drives the inputs of the next.
  always @(negedge clk) begin
    if (bench != null) begin
      bench.clk_cycle();
      for (int p = 0; p < PARTS; p++) begin
        pin_req_flit[p] = bench.req_flit[p];
        pin_req_valid[p] = bench.req_valid[p];
        pin_ret_credit_valid[p] = bench.ret_credit_valid[p];
        pin_ret_credit_src[p] = bench.ret_credit_src[p];
      end
      pin_lp_valid = bench.lp_valid;
      pin_lp_write = bench.lp_write;
      pin_lp_addr = bench.lp_addr;
      pin_lp_wdata = bench.lp_wdata;
      if (pin_rst_n !== bench.rst_n || pin_rrst_n !== bench.rrst_n) begin
        rst_n_before = pin_rst_n;
        rrst_n_before = pin_rrst_n;
        resets_changed = $realtime;
      end
      pin_rst_n = bench.rst_n;
      pin_rrst_n = bench.rrst_n;
      bench_checks_live = bench.checks_on && !bench.scan_active;
    end
  end

  always @(inputs_changed) begin
    pin_reg_req = bench.reg_req;
    pin_reg_write = bench.reg_write;
    pin_reg_addr = bench.reg_addr;
    pin_reg_wdata = bench.reg_wdata;
    pin_pwr_rail_good = bench.pwr_rail_good;
    pin_scan_en = bench.scan_en;
    pin_scan_mode = bench.scan_mode;
    pin_scan_in = bench.scan_in;
  end


  always @(negedge rclk) begin
    if (bench != null) begin
      if (bench.checks_on) bench.rclk_cycle();
      pin_pwr_rail_good = bench.pwr_rail_good;
    end
  end


  // PROCEDURES
  // They sit in a class so that each is compiled once rather than at every call.
  class bench_procedures;

    // PIN VALUES, COPIED TO THE PINS BY THE MODULE
    logic         rst_n;
    logic         rrst_n;
    logic [127:0] req_flit [PARTS];
    logic         req_valid [PARTS];
    logic         ret_credit_valid [PARTS];
    logic [4:0]   ret_credit_src [PARTS];
    logic [3:0]   lp_valid;
    logic [3:0]   lp_write;
    logic [43:0]  lp_addr;
    logic [511:0] lp_wdata;
    logic         reg_req;
    logic         reg_write;
    logic [7:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         pwr_rail_good;
    logic         scan_en;
    logic         scan_mode;
    logic [TOP_SCAN_W-1:0] scan_in;

    // RESULT
    string test_name;
    string case_name;                           // +case: one case of the run alone, or all new ones
    bit    failed;
    longint watchdog_cycles;



    // RANDOM
    longint unsigned random_state;

    // MODELS
    memory_model  memory;
    part_model    parts [PARTS];
    network_model nets [PARTS];

    // REQUEST SOURCES
    logic [127:0] offers [PARTS][$];            // flits to offer, in order
    int           ready_low [PARTS];            // cycles with ret_up 1 and req_ready 0
    int           gen_kind [PARTS];
    int           gen_permille [PARTS];
    bit           gen_source_on [PARTS][SOURCES];
    bit           gen_random_tile;              // random tile bits [6:5]
    int           gen_addr_base;                // GEN_RANDOM and GEN_SHORT draw from this window
    int           gen_addr_span;
    int           gen_short_words;              // GEN_SHORT draws 1 to this many words
    logic [7:0]   next_tag [PARTS][SOURCES];
    longint       recent_done [PARTS][SOURCES][$];
    int           done_guard;                   // cycles after a last flit that its get still counts

    // LOCAL PORT


    int           local_kind;
    int           local_permille;
    int           local_write_permille;
    int           local_base;                   // LOCAL_MIX draws lines of the group from this window
    int           local_span;
    int           local_pointer;
    bit           local_fill_done;
    local_op_t    local_script [$];
    local_op_t    local_offer;
    local_read_t  local_reads [$];
    longint       local_reads_done;
    int           local_worst;

    // RESET AND POWER STATE AS THE BENCH SEES IT
    logic   rst_n_next;
    logic   rrst_n_next;
    longint rst_fall_cycle;
    longint rst_rise_cycle;
    longint last_rst_low_edge;
    longint rail_rise_cycle;
    longint up_rise_cycle [PARTS];
    longint up_fall_cycle [PARTS];
    bit     power_down_armed;                   // a power-down write may be taken
    longint armed_clear_rcycle;
    bit     checks_on;                          // after the first reset has acted
    bit     scan_active;
    int     rail_down_delay;                    // rclk cycles
    int     rail_up_delay;
    bit     rail_frozen;
    int     rail_timer;
    bit     reg_abort;

    // SAMPLED OUTPUTS
    logic         s_req_ready [PARTS];
    logic         s_ret_valid [PARTS];
    logic         s_ret_up [PARTS];
    logic         s_lp_ready;
    logic         s_up_prev [PARTS];
    logic         s_rail_prev;

    // STATISTICS
    longint gets_done;                        // since the start of the run
    int     first_flit_worst;
    bit     check_back_to_back;
    longint last_flit_cycle [PARTS];
    bit     sent_since_up [PARTS];            // a flit has left since ret_up rose
    int     credit_inject [PARTS][$];           // extra credits that ignore the network rule
    bit     credit_echo [PARTS];                // every flit's credit back 0 to 2 cycles after it
    longint echo_due [PARTS][$];
    int     echo_source [PARTS][$];
    bit     window_open [PARTS];                // a credit at every edge until window_left count
    int     window_source [PARTS];
    int     window_left [PARTS];
    int     window_offered [PARTS];
    get_record last_get [PARTS];
    longint last_get_of [PARTS][SOURCES];       // first flit of each source's last get
    longint last_request_of [PARTS][SOURCES];
    bit     power_up_written;
    bit     poll_on;
    bit     poll_running;
    bit     reg_busy;
    bit     verbose;

    // POWER CONTROLLER AND REGISTER-SIDE CHECKS
    logic   r_off_prev;
    logic   r_ack_prev;
    logic   r_req_prev;
    logic   r_scan_prev;
    int     r_ack_hold;
    longint ack_rise_rcycle;                    // rclk edge of the last rise of reg_ack
    logic [31:0] r_rdata_prev;
    int     r_rrst_low_count;
    int     r_cold_count;

    int latency_table [4][16][PARTS];
    bit     burst_watch [PARTS];
    longint burst_start;
    string  burst_log [$];                      // source and first-flit cycle of each get of a burst
    bit     rotation_watch;
    int     rotation_log [PARTS][$];            // sources in the order their gets finish
    int heads_met;
    bit     fair_watch [PARTS];
    longint fair_since [PARTS][SOURCES];        // edge from which the oldest get is queued and covered, or -1
    int     fair_passed [PARTS][SOURCES][SOURCES];  // gets of each other source that left since then
    longint fair_first [PARTS][SOURCES][SOURCES];   // transfer edge of the first of them
    longint fair_gets;
    longint fair_worst;
    int promotions_met [4][PARTS][PARTS];


    function automatic void fail(string reason);
      if (!failed) begin
        failed = 1;
        $display("BENCH FAIL %s (test %s, edge %0d, %0t)", reason, test_name, cycle, $time);
        $error("%s", reason);
        $finish;
      end
    endfunction

    function automatic void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction

    function automatic int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function automatic int below(int n);
      return n <= 1 ? 0 : int'(random32() % n);
    endfunction

    function automatic bit chance(int permille);
      return below(1000) < permille;
    endfunction

    function automatic logic [127:0] random_line();
      return {random32(), random32(), random32(), random32()};
    endfunction

    // Gets that the partition may still count although their last flit has left
    function automatic int busy(int p, int s);
      int n;
      n = parts[p].outstanding(s);
      while (recent_done[p][s].size() > 0 && recent_done[p][s][0] < cycle - done_guard)
        void'(recent_done[p][s].pop_front());
      n += recent_done[p][s].size();
      foreach (offers[p][i]) if (int'(offers[p][i][4:0]) == s) n++;
      return n;
    endfunction

    function automatic logic [6:0] tile_of(int p, int s);
      logic [1:0] high;
      high = gen_random_tile ? 2'(below(4)) : 2'(p);
      return {high, 5'(s)};
    endfunction

    function automatic bit offered(int p, int s);
      foreach (offers[p][i]) if (int'(offers[p][i][4:0]) == s) return 1;
      return 0;
    endfunction

    function automatic int random_source(int p);
      int s;
      s = below(SOURCES);
      for (int k = 0; k < SOURCES; k++) if (gen_source_on[p][(s + k) % SOURCES]) return (s + k) % SOURCES;
      return 0;
    endfunction

    function automatic void offer_get(int p, logic [6:0] tile, int addr, int words, logic [88:0] reserved = '0);
      int s;
      s = int'(tile[4:0]);
      offers[p].push_back(request_flit(tile, next_tag[p][s], addr & (WORDS - 1), words, reserved));
      next_tag[p][s]++;
    endfunction

    function automatic void generate_gets(int p);
      int s;
      int words;
      int addr;
      if (gen_kind[p] == GEN_OFF || offers[p].size() > 0 || !chance(gen_permille[p])) return;
      s = below(SOURCES);
      for (int k = 0; k < SOURCES; k++) begin
        int t;
        t = (s + k) % SOURCES;
        if (gen_source_on[p][t] && busy(p, t) < GETS_PER_SOURCE) begin
          case (gen_kind[p])
            GEN_WORKLOAD: begin
              words = 512;
              addr = below(WORDS);
            end
            GEN_SHORT: begin
              words = 1 + below(gen_short_words);
              addr = gen_addr_base + below(gen_addr_span);
            end
            default: begin
              words = chance(300) ? 512 - below(40) : 1 + below(chance(500) ? 64 : 512);
              addr = gen_addr_base + below(gen_addr_span);
            end
          endcase
          offer_get(p, tile_of(p, t), addr, words, chance(100) ? {random32(), random32(), random32()} : '0);
          return;
        end
      end
    endfunction

    // Slot g reads line {row, g}
    function automatic int slot_line(int g, int row);
      return (row << 2) | g;
    endfunction

    function automatic local_op_t next_local_op();
      local_op_t op;
      op.valid = '0;
      op.write = '0;
      op.addr = '0;
      op.wdata = '0;
      case (local_kind)
        LOCAL_FILL: if (!local_fill_done) begin
          op.valid = '1;
          op.write = '1;
          for (int g = 0; g < 4; g++) begin
            op.addr[11*g +: 11] = 11'(local_pointer);
            op.wdata[128*g +: 128] = random_line();
          end
        end
        LOCAL_STREAM: begin
          op.valid = '1;
          for (int g = 0; g < 4; g++) op.addr[11*g +: 11] = 11'(local_pointer);
        end
        LOCAL_RANDOM_READ: begin
          for (int g = 0; g < 4; g++) begin
            op.valid[g] = chance(local_permille);
            op.addr[11*g +: 11] = 11'(below(2048));
          end
        end
        LOCAL_MIX: begin
          for (int g = 0; g < 4; g++) begin
            op.valid[g] = chance(local_permille);
            op.write[g] = chance(local_write_permille);
            op.addr[11*g +: 11] = 11'(local_base + below(local_span));
            op.wdata[128*g +: 128] = random_line();
          end
        end
        LOCAL_SCRIPT: if (local_script.size() > 0) op = local_script[0];
        LOCAL_SWEEP: if (local_pointer < local_span) begin
          op.valid = '1;
          for (int g = 0; g < 4; g++) begin
            op.write[g] = (local_pointer + g) % 2 == 0;
            op.addr[11*g +: 11] = 11'(local_base + local_pointer);
            op.wdata[128*g +: 128] = random_line();
          end
        end
        default: ;
      endcase
      return op;
    endfunction

    // Called once the offered op transfers at edge t
    function automatic void local_transfer(local_op_t op, longint t);
      for (int g = 0; g < 4; g++) begin
        if (op.valid[g]) begin
          int line;
          line = slot_line(g, int'(op.addr[11*g +: 11]));
          if (op.write[g]) begin
            memory.write(line, op.wdata[128*g +: 128], t);
            if (!rst_n && write_may_be_lost(t, rst_fall_cycle)) memory.mark_uncertain(line);
          end else begin
            local_read_t r;
            if (!memory.known(line)) fail($sformatf("bench reads line %0d before writing it", line));
            r.due = t + 3;
            r.transfer = t;
            r.slot = g;
            r.line = line;
            r.newest = memory.current(line);
            r.older = memory.previous(line);
            r.either = memory.uncertain[line];
            local_reads.push_back(r);
          end
        end
      end
      case (local_kind)
        LOCAL_FILL: if (!local_fill_done) begin
          local_pointer++;
          if (local_pointer == 2048) begin
            local_fill_done = 1;
            local_pointer = 0;
          end
        end
        LOCAL_STREAM: local_pointer = (local_pointer + 1) % 2048;
        LOCAL_SCRIPT: if (local_script.size() > 0) void'(local_script.pop_front());
        default: ;
      endcase
    endfunction

    function automatic bit all_up();
      for (int p = 0; p < PARTS; p++) if (!s_ret_up[p]) return 0;
      return 1;
    endfunction

    function automatic bit quiet();
      for (int p = 0; p < PARTS; p++) begin
        if (offers[p].size() > 0 || parts[p].total_outstanding() > 0) return 0;
      end
      return 1;
    endfunction

    // X CHECK
    // DR-12 every run: no control output or return flit is X or Z once the first reset has acted
    function automatic void check_known();
      for (int p = 0; p < PARTS; p++) begin
        if ($isunknown(req_ready[p]) || $isunknown(ret_valid[p]) || $isunknown(ret_up[p]))
          fail($sformatf("p%0d control output unknown: ready %b valid %b up %b", p, req_ready[p], ret_valid[p],
                         ret_up[p]));
        if ($isunknown(ret_flit[p]) || $isunknown(ret_hdr[p]))
          fail($sformatf("p%0d return flit has unknown bits (valid %b)", p, ret_valid[p]));
      end
      if ($isunknown(lp_ready) || $isunknown(lp_rvalid))
        fail($sformatf("local port control unknown: ready %b rvalid %b", lp_ready, lp_rvalid));
      for (int g = 0; g < 4; g++) begin
        if (lp_rvalid[g] === 1'b1 && $isunknown(lp_rdata[128*g +: 128]))
          fail($sformatf("local read data of slot %0d has unknown bits", g));
      end
    endfunction

    task automatic clk_cycle();
      longint next_edge;
      string taken;                             // ports with a handshake at the next edge
      bit rst_recent;
      bit unsafe_rail;
      next_edge = cycle + 1;

      // Resets, applied between edges
      if (rst_n !== rst_n_next) begin
        if (!rst_n_next) rst_fall_cycle = cycle;
        else rst_rise_cycle = cycle;
      end
      rst_n = rst_n_next;
      rrst_n = rrst_n_next;
      if (!checks_on) return;
      if (rst_n === 1'b0) last_rst_low_edge = cycle + 1;
      rst_recent = last_rst_low_edge + 4 >= cycle;

      for (int p = 0; p < PARTS; p++) begin
        s_req_ready[p] = req_ready[p];
        s_ret_valid[p] = ret_valid[p];
        s_ret_up[p] = ret_up[p];
      end
      s_lp_ready = lp_ready;
      if (!scan_active) check_known();

      // Rail
      if (pwr_rail_good && !s_rail_prev) rail_rise_cycle = cycle;
      s_rail_prev = pwr_rail_good;
      unsafe_rail = !pwr_rail_good || pwr_off_req;

      if (!scan_active) begin
        // Local port ready follows the synchronized reset
        if (cycle - rst_fall_cycle > RESET_REACH && rst_fall_cycle > rst_rise_cycle && s_lp_ready)
          fail("lp_ready is 1 while rst_n is held");
        if (cycle - rst_rise_cycle >= 4 && rst_rise_cycle > rst_fall_cycle && !s_lp_ready)
          fail("lp_ready is 0 with the local port out of reset");
        if (cycle - rst_rise_cycle < 2 && rst_rise_cycle > rst_fall_cycle && s_lp_ready)
          fail("lp_ready rose before the reset synchronizer released");

        for (int p = 0; p < PARTS; p++) begin
          // Clamps
          if ((unsafe_rail || (rst_fall_cycle > rst_rise_cycle && cycle - rst_fall_cycle > RESET_REACH)) &&
              (s_ret_up[p] || s_req_ready[p] || s_ret_valid[p]))
            fail($sformatf("p%0d link open (up %b ready %b valid %b) with rail good %b, pwr_off_req %b, rst_n %b",
                           p, s_ret_up[p], s_req_ready[p], s_ret_valid[p], pwr_rail_good, pwr_off_req, rst_n));
          if ((s_req_ready[p] || s_ret_valid[p]) && !s_ret_up[p])
            fail($sformatf("p%0d ready %b or valid %b while ret_up is 0", p, s_req_ready[p], s_ret_valid[p]));

          // The request link stalls for nothing while the partition is on
          ready_low[p] = (s_ret_up[p] && !s_req_ready[p]) ? ready_low[p] + 1 : 0;
          if (ready_low[p] > 2 && !power_down_armed && !rst_recent && cycle - up_rise_cycle[p] > 3)
            fail($sformatf("p%0d req_ready low for %0d cycles with the partition on", p, ready_low[p]));

          // Link up and down
          if (s_ret_up[p] && !s_up_prev[p]) begin
            up_rise_cycle[p] = cycle;
            if (verbose && p == 0) note($sformatf("links up %0d cycles after pwr_rail_good, %0d after rst_n",
                                                  cycle - rail_rise_cycle, cycle - rst_rise_cycle));
            // UP_RESET and UP_RELEASE behind the rail's synchronizer, and SETTLE before them after rst_n
            if (cycle - rail_rise_cycle < 22 && rail_rise_cycle > 0)
              fail($sformatf("p%0d ret_up rose %0d cycles after pwr_rail_good", p, cycle - rail_rise_cycle));
            if (cycle - rst_rise_cycle < 30)
              fail($sformatf("p%0d ret_up rose %0d cycles after rst_n", p, cycle - rst_rise_cycle));
            if (parts[p].total_outstanding() > 0) fail($sformatf("p%0d model holds gets at ret_up", p));
          end
          if (!s_ret_up[p] && s_up_prev[p]) begin
            up_fall_cycle[p] = cycle;
            if (!rst_recent && !power_down_armed) fail($sformatf("p%0d ret_up fell with no reset or power-down", p));
            if (!rst_recent && parts[p].total_outstanding() > 0)
              fail($sformatf("p%0d isolated with %0d gets unanswered, the oldest %s", p,
                             parts[p].total_outstanding(), oldest_get(p)));
            parts[p].reset();
            fair_clear(p);
            echo_due[p].delete();
            echo_source[p].delete();
          end
          s_up_prev[p] = s_ret_up[p];

          // DR-12 return link: the partition's reset clears the return flit register, so a link that comes up
          // shows zero until its first flit, never a flit left from before the reset
          if (s_ret_up[p] && !s_ret_valid[p] && !sent_since_up[p] && (ret_flit[p] !== '0 || ret_hdr[p] !== '0))
            fail($sformatf("p%0d return link carries hdr %h before the first flit since ret_up rose", p, ret_hdr[p]));
          if (!s_ret_up[p]) sent_since_up[p] = 0;
          else if (s_ret_valid[p]) sent_since_up[p] = 1;

          // Return flits
          if (s_ret_valid[p]) begin
            string error;
            get_record get;
            get_record started;
            int source;
            source = int'(ret_hdr[p][HDR_DEST_LSB +: SRC_W]);
            started = null;
            if (ret_hdr[p][HDR_INDEX_LSB +: FLIT_INDEX_W] == 0 && parts[p].sending == null &&
                parts[p].queue[source].size() > 0)
              started = parts[p].queue[source][0];
            if (verbose) note($sformatf("p%0d flit hdr %h", p, ret_hdr[p]));
            error = parts[p].flit(ret_flit[p], ret_hdr[p], cycle);
            if (error != "") fail(error);
            if (fair_watch[p] && started != null) fair_pick(p, started);
            if (credit_echo[p]) begin
              echo_due[p].push_back(cycle + 1 + below(3));
              echo_source[p].push_back(source);
            end
            if (check_back_to_back && parts[p].sending != null && parts[p].sending.next_index > 1 &&
                last_flit_cycle[p] != cycle - 1)
              fail($sformatf("p%0d flits of one get not in consecutive cycles (gap of %0d)", p,
                             cycle - last_flit_cycle[p] - 1));
            last_flit_cycle[p] = cycle;
            while (parts[p].done.size() > 0) begin
              get = parts[p].done.pop_front();
              recent_done[p][get.source].push_back(cycle);
              last_get[p] = get;
              if (burst_watch[p]) burst_log.push_back($sformatf("s%0d@%0d", get.source, get.t_first - burst_start));
              if (rotation_watch) rotation_log[p].push_back(get.source);
              last_get_of[p][get.source] = get.t_first;
              last_request_of[p][get.source] = get.t_request;
              gets_done++;
            end
          end
          begin
            string error;
            error = nets[p].cycle(s_ret_up[p], s_ret_valid[p], int'(ret_hdr[p][4:0]), cycle);
            if (error != "") fail($sformatf("p%0d %s", p, error));
          end
        end

        // Local reads due in this cycle
        for (int g = 0; g < 4; g++) begin
          bit expected;
          expected = 0;
          while (local_reads.size() > 0 && local_reads[0].due < cycle) begin
            if (local_reads[0].transfer <= last_rst_low_edge) void'(local_reads.pop_front());
            else fail($sformatf("local read of line %0d lost", local_reads[0].line));
          end
          foreach (local_reads[i]) begin
            if (local_reads[i].due == cycle && local_reads[i].slot == g) begin
              local_read_t r;
              r = local_reads[i];
              expected = 1;
              local_reads.delete(i);
              if (lp_rvalid[g]) begin
                logic [127:0] value;
                value = lp_rdata[128*g +: 128];
                if (value !== r.newest && !(r.either && value === r.older))
                  fail($sformatf("local read of line %0d slot %0d returned %h, expected %h", r.line, g, value,
                                 r.newest));
                if (cycle - r.transfer > local_worst) local_worst = int'(cycle - r.transfer);
                local_reads_done++;
              end else if (r.transfer > last_rst_low_edge) begin
                fail($sformatf("lp_rvalid[%0d] missing 3 edges after the read of line %0d", g, r.line));
              end
              break;
            end
          end
          if (lp_rvalid[g] && !expected) fail($sformatf("lp_rvalid[%0d] with no read 3 edges before", g));
        end

      end

      // Next local access
      local_offer = next_local_op();
      lp_valid = local_offer.valid;
      lp_write = local_offer.write;
      lp_addr = local_offer.addr;
      lp_wdata = local_offer.wdata;
      taken = "";
      if (s_lp_ready && lp_valid != '0) taken = " lp";
      if (s_lp_ready) local_transfer(local_offer, next_edge);
      if (local_kind == LOCAL_SWEEP && local_pointer < local_span) local_pointer++;

      // Next requests
      for (int p = 0; p < PARTS; p++) begin
        generate_gets(p);
        if (offers[p].size() > 0) begin
          req_valid[p] = 1'b1;
          req_flit[p] = offers[p][0];
          if (s_req_ready[p]) begin
            taken = {taken, $sformatf(" req%0d", p)};
            if (verbose) note($sformatf("p%0d request %h transfers at edge %0d", p, offers[p][0], next_edge));
            void'(parts[p].request(offers[p][0], next_edge));
            void'(offers[p].pop_front());
          end
        end else begin
          req_valid[p] = 1'b0;
          req_flit[p] = {random32(), random32(), random32(), random32()};
        end
      end

      // No handshake completes at an edge at which the reset has reached the logic of the clk side
      if (!scan_active && taken != "" && rst_fall_cycle > rst_rise_cycle &&
          !transfer_allowed(next_edge, rst_fall_cycle))
        fail($sformatf("transfer at edge %0d of rst_n, with the clk side in reset:%s", next_edge - rst_fall_cycle,
                       taken));

      // Next credits
      for (int p = 0; p < PARTS; p++) begin
        int s;
        int echo;
        s = -1;
        echo = echo_ready(p, next_edge);
        if (window_open[p]) begin
          s = window_source[p];
          window_offered[p]++;
          parts[p].credit(s, next_edge, s_ret_up[p]);
          if (s_ret_up[p]) window_left[p]--;
          if (window_left[p] == 0) window_open[p] = 0;
        end else if (echo >= 0) begin
          s = echo_source[p][echo];
          echo_due[p].delete(echo);
          echo_source[p].delete(echo);
          parts[p].credit(s, next_edge, s_ret_up[p]);
        end else if (credit_inject[p].size() > 0) begin
          s = credit_inject[p].pop_front();
          parts[p].credit(s, next_edge, s_ret_up[p]);
        end else begin
          s = nets[p].next_credit();
          if (s >= 0) parts[p].credit(s, next_edge, s_ret_up[p]);
        end
        ret_credit_valid[p] = s >= 0;
        ret_credit_src[p] = s >= 0 ? 5'(s) : 5'(random32());
      end

      for (int p = 0; p < PARTS; p++) if (fair_watch[p]) fair_queued(p);
    endtask

    // The echoed credit due first, if one is due by edge t
    function automatic int echo_ready(int p, longint t);
      int first;
      first = -1;
      foreach (echo_due[p][i]) begin
        if (echo_due[p][i] <= t && (first < 0 || echo_due[p][i] < echo_due[p][first])) first = i;
      end
      return first;
    endfunction

    function automatic string oldest_get(int p);
      for (int s = 0; s < SOURCES; s++) if (parts[p].queue[s].size() > 0) return parts[p].queue[s][0].describe();
      return "none";
    endfunction

    task automatic rclk_cycle();
      r_rrst_low_count = rrst_n ? 0 : r_rrst_low_count + 1;
      r_cold_count = (!rst_n && !rrst_n) ? r_cold_count + 1 : 0;
      if (armed_clear_rcycle >= 0 && rcycle >= armed_clear_rcycle) begin
        power_down_armed = 0;
        armed_clear_rcycle = -1;
      end

      // While the chains shift, a netlist's registers take scan data, so reg_ack follows the
      // chain, and only pwr_off_req, which scan mode holds at 0, is judged.
      if ($isunknown(pwr_off_req) || (!scan_active && $isunknown(reg_ack)))
        fail("pwr_off_req or reg_ack unknown");

      // Power-off request
      if (pwr_off_req && !r_off_prev && !power_down_armed) fail("pwr_off_req rose with no power-down taken");
      if (pwr_off_req && !r_off_prev && scan_mode) fail("pwr_off_req rose in scan mode");
      if (!pwr_off_req && r_off_prev && pwr_rail_good && !scan_mode && r_cold_count == 0 && !r_scan_prev)
        fail("pwr_off_req fell while pwr_rail_good is 1");
      if (pwr_off_req && scan_mode && r_scan_prev) fail("pwr_off_req is 1 in scan mode");
      if (pwr_off_req && !r_off_prev) begin
        for (int p = 0; p < PARTS; p++) if (ret_up[p]) fail($sformatf("pwr_off_req rose with ret_up[%0d] = 1", p));
        if (verbose) note($sformatf("pwr_off_req rose %0d cycles after the links fell", cycle - up_fall_cycle[0]));
      end
      r_off_prev = pwr_off_req;
      r_scan_prev = scan_mode;

      // Rail, four-phase with pwr_off_req
      if (!rail_frozen) begin
        if (pwr_off_req && pwr_rail_good) begin
          if (rail_timer >= rail_down_delay) begin
            pwr_rail_good = 1'b0;
            rail_timer = 0;
          end else rail_timer++;
        end else if (!pwr_off_req && !pwr_rail_good) begin
          if (rail_timer >= rail_up_delay) begin
            pwr_rail_good = 1'b1;
            -> inputs_changed;
            rail_timer = 0;
          end else rail_timer++;
        end else rail_timer = 0;
      end

      // Register handshake
      if (verbose && (reg_req !== r_req_prev || reg_ack !== r_ack_prev))
        note($sformatf("rclk edge %0d: reg_req %b reg_ack %b write %b addr %h rdata %h", rcycle, reg_req, reg_ack,
                       reg_write, reg_addr, reg_rdata));
      // No handshake while the chains shift
      if (!scan_active) begin
        // The register port's own reset clears reg_ack at the edge at which it arrives, and an answer
        // of the clk side is taken only while rst_n has not reached the rclk side
        if (rrst_n_at_rclk[RESET_REACH] === 1'b0 && reg_ack)
          fail($sformatf("reg_ack is 1 at rclk edge %0d of rrst_n, with the register port in reset",
                         rcycle - rrst_low_rcycle + 1));
        if (reg_ack && !r_ack_prev) begin
          ack_rise_rcycle = rcycle;
          if (!reg_req && r_rrst_low_count == 0 && !reg_abort)
            fail($sformatf("reg_ack rose with no request (rclk edge %0d)", rcycle));
          if (rst_n_at_rclk[RESET_REACH] === 1'b0)
            fail($sformatf("reg_ack rose at rclk edge %0d of rst_n, with the clk side in reset",
                           rcycle - rst_low_rcycle + 1));
        end
        if (!reg_ack && r_ack_prev && reg_req && r_req_prev && r_rrst_low_count == 0)
          fail("reg_ack fell while reg_req is held");
        if (reg_ack && r_ack_prev && reg_req && r_req_prev && !reg_write && reg_rdata !== r_rdata_prev)
          fail("reg_rdata changed while reg_ack is held");
        r_ack_hold = (reg_ack && !reg_req) ? r_ack_hold + 1 : 0;
        if (r_ack_hold > 2) fail("reg_ack held more than one cycle after reg_req fell");
      end else begin
        r_ack_hold = 0;
      end
      r_ack_prev = reg_ack;
      r_req_prev = reg_req;
      r_rdata_prev = reg_rdata;
    endtask

    // REGISTER ACCESS
    // Inputs change just after the falling edge, so that the checks at the edge see settled values.
    task automatic rclk_drive_point();
      @(negedge rclk);
      #0.001;
    endtask

    // Returns ok = 0 when abandoned by reg_abort.
    task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit ok, input int timeout = 400);
      int n;
      ok = 0;
      rdata = '0;
      while (reg_busy) @(negedge rclk);
      reg_busy = 1;
      reg_access_body(write, addr, wdata, rdata, ok, timeout);
      reg_busy = 0;
    endtask

    task automatic reg_access_body(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                   output logic [31:0] rdata, output bit ok, input int timeout);
      int n;
      ok = 0;
      rdata = '0;
      rclk_drive_point();
      n = 0;
      while (reg_ack !== 1'b0) begin
        rclk_drive_point();
        if (++n > timeout) fail("reg_ack stuck at 1 before a new request");
      end
      reg_write = write;
      reg_addr = addr;
      reg_wdata = wdata;
      reg_req = 1'b1;
      -> inputs_changed;
      n = 0;
      do begin
        rclk_drive_point();
        if (reg_abort) begin
          reg_req = 1'b0;
          -> inputs_changed;
          return;
        end
        if (++n > timeout) fail($sformatf("no reg_ack for %s of 0x%02h in %0d rclk cycles", write ? "write" : "read",
                                          addr, timeout));
      end while (reg_ack !== 1'b1);
      rdata = reg_rdata;
      reg_req = 1'b0;
      -> inputs_changed;
      n = 0;
      do begin
        rclk_drive_point();
        if (reg_abort) return;
        if (++n > timeout) fail("reg_ack stays 1");
      end while (reg_ack !== 1'b0);
      ok = 1;
    endtask

    task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
      bit ok;
      reg_access(0, addr, '0, data, ok);
    endtask

    task automatic reg_write_value(input logic [7:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit ok;
      if (addr == POWER_CTRL && data[0] && !data[1]) power_down_armed = 1;
      reg_access(1, addr, data, unused, ok);

      // Acknowledged once done: a power-down leaves every state with drain set
      if (addr == POWER_CTRL && data[0] && !data[1]) begin
        for (int p = 0; p < PARTS; p++) if (s_req_ready[p]) fail($sformatf("p%0d req_ready is 1 after a power-down", p));
      end
    endtask

    task automatic power_down();
      reg_write_value(POWER_CTRL, 32'h1);
    endtask

    task automatic power_up();
      power_up_written = 1;
      reg_write_value(POWER_CTRL, 32'h2);
    endtask

    task automatic read_state(output int state, output logic [31:0] value);
      reg_read(POWER_STATUS, value);
      state = int'(value[3:0]);
      if (value[31:7] !== '0) fail($sformatf("POWER_STATUS bits [31:7] are %h", value[31:7]));
      if (state > UP_RELEASE) fail($sformatf("POWER_STATUS state %0d is not a sequencer state", state));
    endtask

    task automatic expect_state(input int expected, input string context_text);
      int state;
      logic [31:0] value;
      read_state(state, value);
      if (state != expected)
        fail($sformatf("%s: sequencer state %0d, expected %0d", context_text, state, expected));
    endtask

    // Reads PART_STATUS and compares it with the links and the expected flags
    task automatic check_part_status(input logic [3:0] idle_expected, input string context_text,
                                     input bit idle_any = 0);
      logic [31:0] value;
      reg_read(PART_STATUS, value);
      if (value[31:16] !== '0) fail($sformatf("%s: PART_STATUS bits [31:16] are %h", context_text, value[31:16]));
      for (int p = 0; p < PARTS; p++) begin
        if (value[4 + p] !== s_ret_up[p])
          fail($sformatf("%s: PART_STATUS ret_up[%0d] is %b, port shows %b", context_text, p, value[4 + p],
                         s_ret_up[p]));
        if (!idle_any && value[p] !== idle_expected[p])
          fail($sformatf("%s: PART_STATUS idle[%0d] is %b, expected %b", context_text, p, value[p],
                         idle_expected[p]));
        if (s_ret_up[p] && !parts[p].flags_match(value[8 + 2*p], value[9 + 2*p]))
          fail($sformatf("%s: p%0d flags fifth_get %b credit_overflow %b, expected %0d and %0d", context_text, p,
                         value[8 + 2*p], value[9 + 2*p], parts[p].fifth_flag, parts[p].overflow_flag));
        if (!s_ret_up[p] && (value[8 + 2*p] || value[9 + 2*p] || value[p]))
          fail($sformatf("%s: p%0d status bits %b not clamped", context_text, p, value[8 + 2*p +: 2]));
      end
    endtask

    // WAITS
    task automatic step(input int n = 1);
      repeat (n) @(posedge clk);
    endtask

    task automatic rstep(input int n = 1);
      repeat (n) @(posedge rclk);
    endtask

    task automatic wait_up(input int timeout, input string context_text);
      int n;
      n = 0;
      while (!all_up()) begin
        step();
        if (++n > timeout) fail($sformatf("%s: links not up after %0d cycles", context_text, timeout));
      end
    endtask

    task automatic wait_down(input int timeout, input string context_text);
      int n;
      n = 0;
      while (s_ret_up[0] || s_ret_up[1] || s_ret_up[2] || s_ret_up[3]) begin
        step();
        if (++n > timeout) fail($sformatf("%s: links still up after %0d cycles", context_text, timeout));
      end
    endtask

    task automatic wait_quiet(input int timeout, input string context_text);
      int n;
      n = 0;
      while (!quiet()) begin
        step();
        if (++n > timeout) begin
          for (int p = 0; p < PARTS; p++)
            if (parts[p].total_outstanding() > 0 || offers[p].size() > 0)
              note($sformatf("p%0d: %0d offers, %0d outstanding, oldest %s", p, offers[p].size(),
                             parts[p].total_outstanding(), oldest_get(p)));
          fail($sformatf("%s: gets still open after %0d cycles", context_text, timeout));
        end
      end
    endtask

    task automatic wait_source(input int p, input int s, input int timeout, input string context_text);
      int n;
      n = 0;
      while (parts[p].outstanding(s) > 0 || offered(p, s)) begin
        step();
        if (++n > timeout) fail($sformatf("%s: get of p%0d source %0d open after %0d cycles", context_text, p, s, timeout));
      end
    endtask

    task automatic wait_rail(input logic value, input int timeout, input string context_text);
      int n;
      n = 0;
      while (pwr_rail_good !== value) begin
        step();
        if (++n > timeout) fail($sformatf("%s: pwr_rail_good not %b after %0d cycles", context_text, value, n));
      end
    endtask

    task automatic wait_off_req(input logic value, input int timeout, input string context_text);
      int n;
      n = 0;
      while (pwr_off_req !== value) begin
        step();
        if (++n > timeout) fail($sformatf("%s: pwr_off_req not %b after %0d cycles", context_text, value, n));
      end
    endtask

    task automatic wait_state(input int expected, input int timeout, input string context_text);
      int state;
      logic [31:0] value;
      int n;
      n = 0;
      forever begin
        read_state(state, value);
        if (state == expected) break;
        if (++n > timeout) fail($sformatf("%s: sequencer in state %0d, waiting for %0d", context_text, state, expected));
      end
    endtask

    // RESETS
    task automatic hold_reset(input bit clk_side, input bit reg_side, input int clk_cycles, input int rclk_cycles,
                              input bit keep_armed = 0);
      longint start_cycle;
      longint start_rcycle;
      step();
      if (clk_side) rst_n_next = 1'b0;
      if (reg_side) rrst_n_next = 1'b0;
      if (reg_side) reg_abort = 1;
      if (clk_side && !reg_side && !keep_armed) armed_clear_rcycle = rcycle + 3;
      step();
      start_cycle = cycle;
      start_rcycle = rcycle;
      while (cycle - start_cycle < clk_cycles || rcycle - start_rcycle < rclk_cycles) step();
      if (clk_side) rst_n_next = 1'b1;
      if (reg_side) rrst_n_next = 1'b1;
      if (verbose) note($sformatf("%s%s released, rclk edge %0d", clk_side ? "rst_n " : "", reg_side ? "rrst_n " : "", rcycle));
      if (clk_side && reg_side) begin
        power_down_armed = 0;
        armed_clear_rcycle = -1;
      end
      step();
      reg_abort = 0;
    endtask

    task automatic clear_traffic();
      for (int p = 0; p < PARTS; p++) begin
        gen_kind[p] = GEN_OFF;
      end
      local_kind = LOCAL_IDLE;
    endtask

    // RUN FRAME
    task automatic begin_run();
      int bad;
      failed = 0;
      watchdog_cycles = 60000;
      random_state = 64'h9E37_79B9_7F4A_7C15;
      begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) random_state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
      end
      bad = crc_self_test();
      if (bad >= 0) fail($sformatf("CRC function disagrees with zlib vector %0d", bad));

      memory = new();
      for (int p = 0; p < PARTS; p++) begin
        parts[p] = new(p, memory);
        nets[p] = new(48);
        offers[p].delete();
        gen_kind[p] = GEN_OFF;
        gen_permille[p] = 1000;
        for (int s = 0; s < SOURCES; s++) begin
          gen_source_on[p][s] = s < SPARE;
          nets[p].unmanaged[s] = s > SPARE;
          next_tag[p][s] = 8'(below(256));
          recent_done[p][s].delete();
        end
        credit_inject[p].delete();
        credit_echo[p] = 0;
        echo_due[p].delete();
        echo_source[p].delete();
        fair_watch[p] = 0;
        fair_clear(p);
        window_open[p] = 0;
        req_valid[p] = 1'b0;
        req_flit[p] = '0;
        ret_credit_valid[p] = 1'b0;
        ret_credit_src[p] = '0;
        s_req_ready[p] = 0;
        s_ret_valid[p] = 0;
        s_ret_up[p] = 0;
        s_up_prev[p] = 0;
        up_rise_cycle[p] = 0;
        up_fall_cycle[p] = 0;
        last_flit_cycle[p] = 0;
        sent_since_up[p] = 0;
        ready_low[p] = 0;
      end
      gen_random_tile = 0;
      gen_addr_base = 0;
      gen_addr_span = WORDS;
      gen_short_words = 16;
      done_guard = 8;
      local_kind = LOCAL_IDLE;
      local_permille = 1000;
      local_write_permille = 0;
      local_base = 0;
      local_span = 2048;
      local_pointer = 0;
      local_fill_done = 0;
      local_script.delete();
      local_reads.delete();
      local_reads_done = 0;
      local_worst = 0;
      lp_valid = '0;
      lp_write = '0;
      lp_addr = '0;
      lp_wdata = '0;
      reg_req = 1'b0;
      -> inputs_changed;
      reg_write = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
      reg_abort = 0;
      reg_busy = 0;
      poll_on = 0;
      poll_running = 0;
      power_up_written = 0;
      pwr_rail_good = 1'b1;
      -> inputs_changed;
      rail_down_delay = 2;
      rail_up_delay = 2;
      rail_frozen = 0;
      rail_timer = 0;
      scan_en = 1'b0;
      scan_mode = 1'b0;
      -> inputs_changed;
      scan_in = '0;
      scan_active = 0;
      power_down_armed = 0;
      armed_clear_rcycle = -1;
      gets_done = 0;
      fair_gets = 0;
      fair_worst = 0;
      heads_met = 0;
      foreach (promotions_met[g, a, b]) promotions_met[g][a][b] = 0;
      first_flit_worst = 0;
      check_back_to_back = 0;
      rail_rise_cycle = 0;
      s_rail_prev = 1'b1;
      r_off_prev = 1'b0;
      r_ack_prev = 1'b0;
      r_req_prev = 1'b0;
      r_scan_prev = 1'b0;
      r_ack_hold = 0;
      ack_rise_rcycle = -1;
      r_rdata_prev = '0;
      r_rrst_low_count = 0;
      r_cold_count = 0;
      checks_on = 0;

      // Cold start: both resets, then the memory is written from the first cycle after
      rst_n = 1'b0;
      rrst_n = 1'b0;
      rst_n_next = 1'b0;
      rrst_n_next = 1'b0;
      rst_fall_cycle = 0;
      rst_rise_cycle = -1000;
      last_rst_low_edge = 0;
      repeat (2) @(posedge clk);
      -> inputs_changed;
      repeat (10) @(posedge clk);
      checks_on = 1;
      repeat (4) @(posedge rclk);
      while (cycle < 60) step();
      local_kind = LOCAL_FILL;
      offer_get(0, tile_of(0, 0), 0, 16);
      rst_n_next = 1'b1;
      rrst_n_next = 1'b1;
      step();
      begin
        logic [31:0] value;
        int state;
        read_state(state, value);
        if (!(state inside {SETTLE, UP_WAIT, UP_RESET, UP_RELEASE, ON}))
          fail($sformatf("state %0d while starting up", state));
      end
      wait_up(200, "cold start");
      if (up_rise_cycle[0] - rst_rise_cycle > 40)
        fail($sformatf("links up %0d cycles after rst_n", up_rise_cycle[0] - rst_rise_cycle));
      note($sformatf("links up %0d cycles after rst_n", up_rise_cycle[0] - rst_rise_cycle));
      while (!local_fill_done) step();
      local_kind = LOCAL_IDLE;
      wait_quiet(500, "first get after reset");
    endtask

    // With no read in flight, every lane data clock gate stays closed for n cycles. Where no
    // check is bound (the sign-off's runs, which leave rgr_bench_checks.sv out) or in a netlist
    // flattened into logic, no lane or gate is found and the window is not judged.
    task automatic idle_lanes(input int n);
      if (lane_gates_found == 0 && lane_modules_found == 0) begin
        $display("BENCH NOTE lane idle window not judged: this build holds no lane module and no lane data clock gate cell");
        return;
      end
      if (lane_gates_found != PARTS * LANES)
        fail($sformatf("%0d lane data clock gates found, %0d expected", lane_gates_found, PARTS * LANES));
      lane_idle_window = 1'b1;
      step(n);
      lane_idle_window = 1'b0;
    endtask

    task automatic end_run();
      clear_traffic();
      wait_quiet(20000, "end of run");
      step(20);
      check_part_status(4'b0000, "end of run");
      idle_lanes(32);
      if (failed) return;
      $display("BENCH PASS");
      $finish;
    endtask

    // Fails unless the partition's count for the idle source s is exactly n (n <= 63)
    task automatic probe_credits(input int p, input int s, input int n, input string context_text);
      longint start;
      int rest;
      rest = n;
      if (rest >= 32) begin
        offer_get(p, tile_of(p, s), below(WORDS), 512);
        wait_source(p, s, 4000, {context_text, ": 2 KB get within the count"});
        rest -= 32;
      end
      offer_get(p, tile_of(p, s), below(WORDS), 16 * (rest + 1));
      start = cycle;
      while (cycle - start < 150) begin
        step();
        if (parts[p].outstanding(s) > 0 && parts[p].queue[s][0].next_index > 0)
          fail($sformatf("%s: p%0d source %0d holds more than %0d credits", context_text, p, s, n));
      end
      if (parts[p].outstanding(s) == 0) fail($sformatf("%s: probe get of p%0d source %0d lost", context_text, p, s));
      credit_inject[p].push_back(s);
      wait_source(p, s, 4000, {context_text, ": probe with one more credit"});
    endtask

    task automatic settle_on(input string context_text);
      int state;
      logic [31:0] value;
      wait_up(3000, context_text);
      read_state(state, value);
      if (state != ON) fail($sformatf("%s: state %0d with the links up", context_text, state));
      power_down_armed = 0;
      power_up_written = 0;
    endtask

    task automatic wait_off(input string context_text, input int timeout = 4000);
      wait_down(timeout, context_text);
      wait_off_req(1'b1, 40, {context_text, ": pwr_off_req after isolation"});
      wait_rail(1'b0, 4000 + 6 * rail_down_delay, context_text);
      wait_state(OFF, 40, context_text);
    endtask

    task automatic cycle_power(input string context_text, input int timeout = 4000);
      power_down();
      wait_off(context_text, timeout);
      power_up();
      settle_on(context_text);
    endtask

    task automatic poll_registers();
      logic [31:0] value;
      logic [7:0] addr;
      bit ok;
      poll_running = 1;
      while (poll_on) begin
        while (reg_abort) rstep();
        addr = chance(500) ? PART_STATUS : POWER_STATUS;
        reg_access(0, addr, '0, value, ok, 4000);
        if (ok && addr == POWER_STATUS && (value[31:7] !== '0 || value[3:0] > UP_RELEASE))
          fail($sformatf("POWER_STATUS read %h", value));
        if (ok && addr == PART_STATUS && value[31:16] !== '0) fail($sformatf("PART_STATUS read %h", value));
        rstep(below(4));
      end
      poll_running = 0;
    endtask

    task automatic start_polling();
      poll_on = 1;
      fork
        poll_registers();
      join_none
    endtask

    task automatic stop_polling();
      poll_on = 0;
      while (poll_running) rstep();
    endtask

    task automatic all_gets(input int kind, input int permille);
      for (int p = 0; p < PARTS; p++) begin
        gen_kind[p] = kind;
        gen_permille[p] = permille;
      end
    endtask

    // Returns once a get of every partition has come back
    task automatic short_traffic(input string context_text);
      for (int p = 0; p < PARTS; p++) begin
        for (int k = 0; k < 4; k++) offer_get(p, tile_of(p, random_source(p)), below(WORDS), 1 + below(200));
      end
      wait_quiet(2000, context_text);
    endtask

    // A local write and read back of one line per slot, offered in the first cycle the bench gets
    task automatic local_write_read(input string context_text);
      local_op_t op;
      int saved;
      saved = local_kind;
      op.valid = '1;
      op.write = '1;
      for (int g = 0; g < 4; g++) begin
        op.addr[11*g +: 11] = 11'(below(2048));
        op.wdata[128*g +: 128] = random_line();
      end
      local_script.push_back(op);
      op.write = '0;
      local_script.push_back(op);
      local_kind = LOCAL_SCRIPT;
      while (local_script.size() > 0) step();
      step(6);
      local_kind = saved;
    endtask

    // WORKLOAD
    // DR-8 workload and second review 6: every source keeps its four gets outstanding
    // A window's count is the difference of two readings of the running total, because the simulator at
    // sign-off may keep a variable that a task zeroed at zero across the calls that change it.
    task automatic test_workload();
      int window;
      longint start;
      longint gets;
      real get_cycles;
      real efficiency;
      all_gets(GEN_WORKLOAD, 1000);
      local_kind = LOCAL_STREAM;
      step(1500);

      // Figure window: local pipeline streaming through the memory
      window = 4000;
      start = gets_done;
      step(window);
      gets = gets_done - start;
      if (gets == 0) fail("no get completed in the workload window");
      get_cycles = 4.0 * window / gets;
      efficiency = 128.0 / (get_cycles * LANES);
      $display("FIGURE get_cycles %0.3f", get_cycles);
      $display("FIGURE get_lanes %0d", LANES);
      $display("workload: %0d gets in %0d cycles, efficiency %0.3f", gets, window, efficiency);

      // DR-8 workload: random local reads, limited to 7/8 of a lane by the local-first rule
      local_kind = LOCAL_RANDOM_READ;
      local_permille = 1000;
      step(300);
      start = gets_done;
      step(2000);
      gets = gets_done - start;
      get_cycles = 4.0 * 2000 / gets;
      efficiency = 128.0 / (get_cycles * LANES);
      $display("random local reads: get_cycles %0.2f, efficiency %0.3f (bound 0.87)", get_cycles, efficiency);
      if (efficiency > 0.88) fail($sformatf("random local reads: efficiency %0.3f above the 0.87 bound", efficiency));
      if (efficiency < 0.60) fail($sformatf("random local reads: efficiency %0.3f", efficiency));
      clear_traffic();
    endtask

    task automatic timed_get(input int p, input int addr, input int words, output int latency);
      get_record get;
      offer_get(p, tile_of(p, random_source(p)), addr, words);
      wait_quiet(300, "latency get");
      get = null;
      latency = int'(last_get[p].t_first - last_get[p].t_request);
      if (latency > first_flit_worst) first_flit_worst = latency;
      step(2);
    endtask

    // DR-5 latency: first flit at every start offset, one get at a time
    task automatic test_latency();
      int latency;
      // At two lanes a lane reads two lines of each quad, so flits leave every other cycle.
      check_back_to_back = LANES == 4;
      // Each partition takes the same lengths, so that their times must agree
      for (int o = 0; o < 16; o++) begin
        int words [4];
        words = '{512, 32 + below(64), 1 + below(16 - o), 17 + below(15)};
        for (int p = 0; p < PARTS; p++) begin
          for (int k = 0; k < 4; k++) timed_get(p, 16 * below(2048) + o, words[k], latency_table[k][o][p]);
        end
      end
      for (int o = 0; o < 16; o++) begin
        note($sformatf("offset %2d: first flit after %0d (2 KB), %0d (32+ words), %0d (within a quad), %0d (17 to 31)", o,
                       latency_table[0][o][0], latency_table[1][o][0], latency_table[2][o][0], latency_table[3][o][0]));
        for (int k = 0; k < 4; k++) begin
          for (int p = 1; p < PARTS; p++) begin
            if (latency_table[k][o][p] != latency_table[k][o][0])
              fail($sformatf("offset %0d: p%0d first flit after %0d, p0 after %0d", o, p, latency_table[k][o][p],
                             latency_table[k][o][0]));
          end
        end
      end
      $display("FIGURE first_flit_cycles %0d", first_flit_worst);
      check_back_to_back = 0;

      rotation();

      // Bursts of gets from four sources, on one partition at a time
      for (int k = 0; k < 2; k++) begin
        string order [PARTS][$];
        int flits;
        flits = k == 0 ? 1 : 8;
        for (int p = 0; p < PARTS; p++) burst(p, flits, order[p]);
        note($sformatf("burst of %0d-flit gets on p0: %s", flits, joined(order[0])));
        for (int p = 1; p < PARTS; p++) begin
          if (order[p] != order[0])
            fail($sformatf("burst of %0d-flit gets: p%0d left %s, p0 %s", flits, p, joined(order[p]),
                           joined(order[0])));
        end
      end
    endtask

    // ROUND ROBIN
    // Four sources keep four 8-flit gets each outstanding, with credits to spare, so that every one of them
    // waits with an eligible get whenever the full splitter takes the next one. Once that holds, any four
    // gets in a row must come from the four sources. The first and last gets of the window are left out,
    // while the queues fill and drain.
    task automatic rotation();
      int first [PARTS];
      rotation_watch = 1;
      for (int p = 0; p < PARTS; p++) first[p] = rotation_log[p].size();
      for (int n = 0; n < 700; n++) begin
        for (int p = 0; p < PARTS; p++) begin
          foreach (BURST_SOURCES[i]) begin
            if (busy(p, BURST_SOURCES[i]) < GETS_PER_SOURCE)
              offer_get(p, tile_of(p, BURST_SOURCES[i]), 16 * below(2048), 128);
          end
        end
        step();
      end
      wait_quiet(1000, "round robin");
      rotation_watch = 0;
      for (int p = 0; p < PARTS; p++) begin
        int last;
        last = rotation_log[p].size() - 8;
        if (last - first[p] < 40) fail($sformatf("round robin: p%0d finished %0d gets", p, last - first[p]));
        note($sformatf("round robin: p%0d finished %0d gets in the window", p, last - first[p]));
        for (int k = first[p] + 12; k + 4 <= last; k++) begin
          bit [SOURCES-1:0] seen;
          seen = '0;
          for (int j = 0; j < 4; j++) seen[rotation_log[p][k + j]] = 1;
          if ($countones(seen) != 4)
            fail($sformatf("round robin: p%0d gets %0d to %0d came from sources %0d %0d %0d %0d", p, k - first[p],
                           k - first[p] + 3, rotation_log[p][k], rotation_log[p][k + 1], rotation_log[p][k + 2],
                           rotation_log[p][k + 3]));
        end
      end
    endtask

    // BURST
    // The partitions are copies of one block, so one burst must leave each of them in the same order and at
    // the same pace. A get of the spare source first puts every round-robin pointer at the same place, and
    // each source holds the credits of its four gets before the burst starts.
    task automatic burst(input int p, input int flits, output string order [$]);
      int first;
      int n;
      offer_get(p, tile_of(p, SPARE), 0, 16);
      wait_quiet(300, "burst: spare source");
      n = 0;
      foreach (BURST_SOURCES[i]) begin
        while (nets[p].granted[BURST_SOURCES[i]] < 4 * flits) begin
          step();
          if (++n > 500) fail($sformatf("burst: p%0d source %0d short of credits", p, BURST_SOURCES[i]));
        end
      end
      step(8);
      first = burst_log.size();
      burst_start = cycle;
      burst_watch[p] = 1;
      foreach (BURST_SOURCES[i]) begin
        for (int g = 0; g < 4; g++) offer_get(p, tile_of(p, BURST_SOURCES[i]), 4096 * i + 640 * g, 16 * flits);
      end
      wait_quiet(1000, "burst");
      burst_watch[p] = 0;
      order = burst_log[first:$];
      step(4);
    endtask

    function automatic string joined(string items [$]);
      string text;
      text = "";
      foreach (items[i]) text = {text, i == 0 ? "" : " ", items[i]};
      return text;
    endfunction

    // LOCAL
    task automatic test_local();
      local_op_t op;
      int row;

      // Read after write on one line in consecutive cycles, every slot
      for (int k = 0; k < 40; k++) begin
        row = below(2048);
        for (int n = 0; n < 6; n++) begin
          op.valid = 4'(below(16)) | 4'b0001;
          op.write = 4'(below(16));
          for (int g = 0; g < 4; g++) begin
            op.addr[11*g +: 11] = 11'(row + (g == 3 ? below(2) : 0));
            op.wdata[128*g +: 128] = random_line();
          end
          local_script.push_back(op);
        end
        if (chance(300)) begin
          op.valid = '0;
          local_script.push_back(op);
        end
      end
      local_kind = LOCAL_SCRIPT;
      while (local_script.size() > 0) step();
      step(5);

      // Random mix on a few lines, quiet links
      local_kind = LOCAL_MIX;
      local_permille = 800;
      local_write_permille = 400;
      local_base = below(2000);
      local_span = 12;
      step(600);

      // Same mix with remote gets on the same lines: local timing must not move
      gen_addr_base = 16 * local_base;
      gen_addr_span = 16 * local_span;
      all_gets(GEN_RANDOM, 200);
      step(1500);
      local_base = 0;
      local_span = 2048;
      local_permille = 600;
      gen_addr_base = 0;
      gen_addr_span = WORDS;
      step(800);
      clear_traffic();
      wait_quiet(8000, "local");
      if (local_reads_done < 1000) fail($sformatf("only %0d local reads checked", local_reads_done));
      $display("FIGURE local_read_cycles %0d", local_worst);
    endtask

    // CREDITS
    // Sends gets of a held source until its return buffer is full
    task automatic fill_buffer(input int p, input int s, input string context_text);
      int n;
      nets[p].hold[s] = 1;
      nets[p].free_interval[s] = 0;
      n = 0;
      while (nets[p].occupied[s] + nets[p].flying[s] < nets[p].capacity[s]) begin
        if (nets[p].granted[s] > 0) begin
          int flits;
          flits = 1 + below(32);
          if (flits > nets[p].granted[s]) flits = nets[p].granted[s];
          offer_get(p, tile_of(p, s), below(WORDS), 16 * flits);
          wait_source(p, s, 4000, context_text);
        end
        step();
        if (++n > 4000) fail($sformatf("%s: no credits", context_text));
      end
      step(4);
      if (nets[p].occupied[s] != nets[p].capacity[s]) fail($sformatf("%s: buffer not full", context_text));
    endtask

    // A get of the source whose buffer fill_buffer filled must not start until the buffer is freed
    task automatic expect_buffer_full(input int p, input int s, input string run_name);
      offer_get(p, tile_of(p, s), below(WORDS), 16);
      step(300);
      if (parts[p].queue[s][0].next_index != 0) fail({run_name, ": get started with its buffer full"});
      nets[p].hold[s] = 0;
      wait_quiet(3000, {run_name, ": full buffer freed"});
    endtask

    task automatic test_credits();
      // Slow return buffers on partition 3 from the next power-up on
      power_down();
      wait_off("credits: first power-down");
      for (int s = 0; s < SPARE; s += 3) begin
        nets[3].capacity[s] = 33 + below(8);
        nets[3].free_interval[s] = 1 + below(5);
      end

      // Credits while ret_up is 0 are ignored: the silent source below must still have none
      for (int k = 0; k < 40; k++) credit_inject[1].push_back(SILENT);
      step(60);
      power_up();
      settle_on("credits: power-up");

      // DR-6 credits: a silent source with four queued gets while the others run, then its fifth get
      all_gets(GEN_RANDOM, 300);
      for (int k = 0; k < 4; k++) offer_get(1, tile_of(1, SILENT), below(WORDS), 16 * (1 + k));
      step(300);
      if (parts[1].outstanding(SILENT) != 4 || parts[1].queue[SILENT][0].next_index != 0)
        fail("credits: silent source's gets did not wait for credits");
      offer_get(1, tile_of(1, SILENT), below(WORDS), 16);
      step(200);
      if (parts[1].fifth_flag != 1) fail("credits: fifth get not seen by the model");

      // DR-11 credits: fifth_get read back
      check_part_status(4'b0000, "credits: fifth get");

      // Overflow: 64 credits on an idle source with none
      for (int k = 0; k < 64; k++) credit_inject[2].push_back(PROBE);
      step(100);
      check_part_status(4'b0000, "credits: overflow");
      if (parts[2].overflow_flag != 1) fail("credits: overflow not seen by the model");
      probe_credits(2, PROBE, 63, "credits: count saturates at 63");

      // The silent source's gets leave once it grants their 10 credits
      for (int k = 0; k < 10; k++) credit_inject[1].push_back(SILENT);
      wait_source(1, SILENT, 4000, "credits: silent source released");

      // A credit and a pick of one source in one cycle both count
      for (int k = 0; k < 31; k++) credit_inject[0].push_back(PICK);
      step(40);
      offer_get(0, tile_of(0, PICK), below(WORDS), 512);
      step(60);
      if (parts[0].queue[PICK][0].next_index != 0) fail("credits: 2 KB get started with 31 credits");
      for (int k = 0; k < 11; k++) credit_inject[0].push_back(PICK);
      wait_source(0, PICK, 4000, "credits: get with credits during its pick");
      probe_credits(0, PICK, 10, "credits: credits around a pick");

      // Back-pressure from slow return buffers on partition 3
      all_gets(GEN_RANDOM, 500);
      step(1500);
      all_gets(GEN_OFF, 0);
      wait_quiet(8000, "credits: back-pressure");

      // Second review 4: after a power cycle only free buffer slots are granted again
      fill_buffer(3, SPARE, "credits: filling a return buffer");
      cycle_power("credits: power cycle with a full buffer");
      expect_buffer_full(3, SPARE, "credits");

      // Every source's count saturates at 63 and still covers a 2 KB get. The partitions then hold
      // credits that the network did not grant, so this comes last.
      // A count that wrapped instead would be left at 1.
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < PARTS; p++) repeat (CREDIT_MAX + 2 - parts[p].credits[s]) credit_inject[p].push_back(s);
      end
      while (credit_inject[0].size() > 0 || credit_inject[1].size() > 0 || credit_inject[2].size() > 0 ||
             credit_inject[3].size() > 0) step();
      step(4);
      for (int p = 0; p < PARTS; p++) begin
        if (parts[p].overflow_flag != 1) fail($sformatf("credits: p%0d overflow not seen by the model", p));
        for (int s = 0; s < SOURCES; s++) offer_get(p, tile_of(p, s), below(WORDS), 512);
      end
      wait_quiet(4000, "credits: 2 KB get of every source after saturation");
    endtask

    // Waits for every get except those of one source
    task automatic wait_quiet_except(input int part, input int source, input int timeout, input string context_text);
      int n;
      n = 0;
      forever begin
        bit open;
        open = 0;
        for (int p = 0; p < PARTS; p++) begin
          if (offers[p].size() > 0) open = 1;
          for (int s = 0; s < SOURCES; s++) if (parts[p].outstanding(s) > 0 && !(p == part && s == source)) open = 1;
        end
        if (!open) break;
        step();
        if (++n > timeout) fail($sformatf("%s: gets still open after %0d cycles", context_text, timeout));
      end
    endtask

    // POWER
    task automatic test_power();
      int seen_idle;
      int seen_busy;
      int state;
      int previous;
      logic [31:0] value;
      longint start;
      int drain_delay;
      int drain_hits;
      int offset;

      // DR-4 power: every state of a power-down with traffic running and a slow rail
      rail_down_delay = 30;
      rail_up_delay = 30;
      all_gets(GEN_RANDOM, 300);
      local_kind = LOCAL_MIX;
      local_permille = 500;
      local_write_permille = 300;
      step(300);
      read_state(state, value);
      if (value !== 32'h41) fail($sformatf("power: POWER_STATUS %h in ON", value));
      power_up();
      expect_state(ON, "power: power-up write in ON");
      power_up_written = 0;
      power_down();
      previous = ON;
      start = cycle;
      do begin
        read_state(state, value);
        if (state < previous || !(state inside {ON, DRAIN, ISOLATE, OFF_WAIT, OFF}))
          fail($sformatf("power: state %0d after %0d while powering down", state, previous));
        if (state == DRAIN && !pwr_off_req && (s_req_ready[0] || s_req_ready[1] || s_req_ready[2] || s_req_ready[3]))
          fail("power: request link ready in DRAIN");
        if (state == OFF_WAIT && value[5:4] !== 2'b10) fail($sformatf("power: POWER_STATUS %h in OFF_WAIT", value));
        previous = state;
        if (cycle - start > 6000) fail("power: no OFF");
      end while (state != OFF);
      if (value !== 32'h25) fail($sformatf("power: POWER_STATUS %h in OFF", value));
      check_part_status(4'b0000, "power: off");

      // Ignored writes while off
      power_down();
      step(100);
      expect_state(OFF, "power: power-down write in OFF");
      if (!pwr_off_req) fail("power: pwr_off_req fell in OFF");

      // DR-4 and second review 1 power: up with a slow rail-good; offered gets wait at the closed clamps
      // and transfer once
      power_up();
      previous = OFF;
      start = cycle;
      do begin
        read_state(state, value);
        if (!(state inside {OFF, UP_WAIT, UP_RESET, UP_RELEASE, ON}) || (state < previous && state != ON) ||
            (previous == ON && state != ON))
          fail($sformatf("power: state %0d after %0d while powering up", state, previous));
        if (state == UP_WAIT && chance(300)) power_up();
        previous = state;
        if (cycle - start > 6000) fail("power: no ON");
      end while (state != ON);
      settle_on("power: up");
      note($sformatf("power: links up %0d cycles after pwr_rail_good", up_rise_cycle[0] - rail_rise_cycle));
      if (up_rise_cycle[0] - rail_rise_cycle > 40)
        fail($sformatf("power: links up %0d cycles after pwr_rail_good", up_rise_cycle[0] - rail_rise_cycle));

      // DR-4 power: power-up written in the down window is held until OFF
      rail_down_delay = 40;
      power_down();
      wait_off_req(1'b1, 3000, "power: down window");
      power_up();
      read_state(state, value);
      if (state != OFF_WAIT || !value[4]) fail($sformatf("power: POWER_STATUS %h after power-up in OFF_WAIT", value));
      if (!pwr_off_req) fail("power: pwr_off_req fell before pwr_rail_good did");
      settle_on("power: pending power-up");

      // Power-up written just after isolation
      rail_down_delay = 2;
      power_down();
      wait_down(3000, "power: isolation");
      power_up();
      settle_on("power: power-up after isolation");

      // DR-6 power: a drain held by a source with no credits, cancelled by power-up
      all_gets(GEN_OFF, 0);
      local_kind = LOCAL_IDLE;
      wait_quiet(8000, "power: traffic");
      offer_get(2, tile_of(2, SILENT), below(WORDS), 64);
      step(40);
      power_down();
      step(150);
      expect_state(DRAIN, "power: drain held by a silent source");
      check_part_status(4'b1011, "power: drain held by p2");
      offer_get(0, tile_of(0, 1), below(WORDS), 16);
      power_down();
      step(50);
      expect_state(DRAIN, "power: power-down write in DRAIN");
      if (offers[0].size() == 0) fail("power: request taken in DRAIN");
      reg_write_value(POWER_CTRL, 32'h3);
      wait_quiet_except(2, SILENT, 400, "power: links reopened after the cancelled drain");
      settle_on("power: drain cancelled");
      repeat (4) credit_inject[2].push_back(SILENT);
      wait_quiet(400, "power: silent source released");

      // Second review 5: power-down of idle partitions with a get offered around the rise of drain
      rail_up_delay = 1;
      rail_down_delay = 1;
      for (int k = 0; k < 14; k++) begin
        fork
          power_down();
          begin
            while (!reg_req) step();
            step(k);
            for (int p = 0; p < PARTS; p++) offer_get(p, tile_of(p, random_source(p)), below(WORDS), 1 + below(40));
          end
          // Every other sweep offers a one-word get in every cycle, so one transfers as drain arrives
          if (k % 2 == 1) all_gets(GEN_SHORT, 1000);
        join
        wait_off($sformatf("power: drain sweep %0d", k));
        all_gets(GEN_OFF, 0);
        if (k % 3 == 0) reg_write_value(POWER_CTRL, 32'h3);
        else power_up();
        settle_on($sformatf("power: drain sweep %0d", k));
        wait_quiet(3000, "power: gets held through the power cycle");
      end

      // Drain with a get in the skid buffer alone: every partition is empty but for one get that transfers at
      // the edge at which req_ready falls, so drain arrived in its cycle. The get must be answered before the
      // clamps close. The delay from reg_req to the fall of req_ready is measured first, and the offer follows
      // it from trial to trial, since the crossing moves it by a cycle with the phase of rclk.
      fork
        power_down();
        begin
          while (!reg_req) step();
          start = cycle;
          while (s_req_ready[0]) step();
          drain_delay = int'(cycle - start);
        end
      join
      wait_off("power: drain delay");
      power_up();
      settle_on("power: drain delay");
      // After 24 trials they go on, up to 64, until six have met the edge, since how often the offset meets it
      // depends on the phase of rclk that the earlier traffic leaves.
      drain_hits = 0;
      offset = drain_delay - 1;
      for (int k = 0; k < 24 || (k < 64 && drain_hits < 6); k++) begin
        fork
          power_down();
          begin
            while (!reg_req) step();
            if (offset > 0) step(offset);
            for (int p = 0; p < PARTS; p++) offer_get(p, tile_of(p, random_source(p)), below(WORDS), 1 + below(16));
            while (offers[0].size() > 0 && s_req_ready[0]) step();
            if (offers[0].size() > 0) offset--;
            else begin
              step();
              if (s_req_ready[0]) offset++;
              else drain_hits++;
            end
          end
        join
        wait_off($sformatf("power: skid drain %0d", k));
        power_up();
        settle_on($sformatf("power: skid drain %0d", k));
        wait_quiet(3000, "power: gets held through the skid drain");
      end
      note($sformatf("power: %0d gets transferred as drain arrived (delay %0d)", drain_hits, drain_delay));
      if (drain_hits < 6) fail($sformatf("power: only %0d gets transferred in the cycle drain arrived", drain_hits));

      // PART_STATUS read as the links come up after rst_n. Up to the first cycle of ON every partition is
      // idle, and from the next cycle on none is, because drain has fallen, so the four idle bits never
      // differ. A partition whose idle outlasts drain by a cycle shows alone. The read lands with rclk's
      // phase, so the release of rst_n and the delay are drawn until both values have been seen often.
      seen_idle = 0;
      seen_busy = 0;
      for (int k = 0; k < 100 && (seen_idle < 12 || seen_busy < 12); k++) begin
        hold_reset(1, 0, RESET_CLK_CYCLES + below(6), RESET_RCLK_CYCLES);
        step(STALE_IDLE_FIRST + below(6));
        reg_read(PART_STATUS, value);
        if (value[3:0] == 4'b1111) seen_idle++;
        else if (value[3:0] == 4'b0000) seen_busy++;
        else fail($sformatf("power: PART_STATUS idle bits %b as the links come up", value[3:0]));
        settle_on($sformatf("power: start-up idle trial %0d", k));
      end
      if (seen_idle < 12 || seen_busy < 12)
        fail($sformatf("power: start-up idle reads saw all idle %0d times and none idle %0d times", seen_idle,
                       seen_busy));
    endtask

    // RESETS
    // Traffic on every port: gets, local reads and writes, register reads
    task automatic busy_traffic();
      all_gets(GEN_RANDOM, 400);
      local_kind = LOCAL_MIX;
      local_permille = 700;
      local_write_permille = 400;
      local_base = 0;
      local_span = 2048;
    endtask

    // Three resets of the given sides under busy traffic, with the registers polled throughout
    task automatic resets_in_traffic(input bit clk_side, input bit reg_side, input int clk_cycles,
                                     input int rclk_cycles, input string context_text);
      busy_traffic();
      start_polling();
      for (int k = 0; k < 3; k++) begin
        step(200 + below(300));
        hold_reset(clk_side, reg_side, clk_cycles, rclk_cycles);
        if (clk_side) wait_up(3000, context_text);
        step(100);
      end
      stop_polling();
    endtask

    // Sets up the given power phase, then returns with the sequencer in it
    task automatic enter_phase(input int phase, input int source);
      case (phase)
        DRAIN: begin
          offer_get(1, tile_of(1, source), below(WORDS), 16);
          step(30);
          power_down();
          step(60);
        end
        ISOLATE: begin
          rail_down_delay = 2;
          power_down();
          wait_down(3000, "isolate phase");
        end
        OFF_WAIT: begin
          rail_down_delay = 60;
          power_down();
          wait_off_req(1'b1, 3000, "off-wait phase");
          step(20);
        end
        OFF: begin
          rail_down_delay = 2;
          power_down();
          wait_off("off phase");
        end
        UP_WAIT: begin
          rail_down_delay = 2;
          rail_up_delay = 60;
          power_down();
          wait_off("up-wait phase");
          power_up();
          step(20);
        end
        UP_RESET, UP_RELEASE: begin
          rail_down_delay = 2;
          rail_up_delay = 2;
          power_down();
          wait_off("up phase");
          power_up();
          wait_rail(1'b1, 3000, "up phase");
          step(phase == UP_RESET ? 10 : 21);
        end
        default: ;
      endcase
    endtask

    task automatic test_reset_clk();
      logic [31:0] value;
      int state;

      // DR-7 reset_clk: rst_n alone in mid-traffic, with accesses offered from the first cycle after it
      resets_in_traffic(1, 0, RESET_CLK_CYCLES, RESET_RCLK_CYCLES, "reset_clk: mid-traffic");
      clear_traffic();
      wait_quiet(8000, "reset_clk: traffic");
      local_write_read("reset_clk: local access");

      // Flags clear with rst_n
      for (int k = 0; k < 64; k++) credit_inject[0].push_back(PROBE);
      step(80);
      check_part_status(4'b0000, "reset_clk: overflow before rst_n");
      hold_reset(1, 0, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
      settle_on("reset_clk: after the flag reset");
      check_part_status(4'b0000, "reset_clk: overflow after rst_n");

      // DR-4 and second review 3: rst_n in each power phase, pwr_off_req and the clamps follow the rail
      for (int i = 0; i < 7; i++) begin
        enter_phase(POWER_PHASES[i], SILENT);
        hold_reset(1, 0, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
        settle_on($sformatf("reset_clk: rst_n in phase %0d", POWER_PHASES[i]));
        rail_down_delay = 2;
        rail_up_delay = 2;
        short_traffic($sformatf("reset_clk: traffic after rst_n in phase %0d", POWER_PHASES[i]));
      end

      // Reset in each cycle of a register transfer
      for (int k = 0; k < 26; k++) begin
        bit ok;
        fork
          begin
            if (k % 2 == 0) reg_access(0, POWER_STATUS, '0, value, ok, 600);
            else reg_access(1, POWER_CTRL, 32'h2, value, ok, 600);
          end
          begin
            while (!reg_req) step();
            step(k);
            hold_reset(1, 0, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
          end
        join
        if (!ok) fail($sformatf("reset_clk: register access %0d not completed", k));
        if (k % 2 == 0 && (value[31:7] !== '0 || value[5] || !(value[3:0] inside {SETTLE, UP_WAIT, UP_RESET, UP_RELEASE, ON})))
          fail($sformatf("reset_clk: POWER_STATUS %h read across rst_n", value));
        settle_on("reset_clk: register sweep");
      end

      // Second review 4: a source whose buffer is full at the reset gets no credits after it
      fill_buffer(2, SPARE, "reset_clk: filling a return buffer");
      hold_reset(1, 0, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
      settle_on("reset_clk: reset with a full buffer");
      expect_buffer_full(2, SPARE, "reset_clk");
    endtask

    task automatic test_reset_reg();
      logic [31:0] value;
      int state;

      // DR-7 reset_reg: rrst_n alone in mid-traffic; the links keep running, the next access works
      resets_in_traffic(0, 1, 0, RRESET_RCLK_CYCLES, "reset_reg: mid-traffic");
      read_state(state, value);
      if (value !== 32'h41) fail($sformatf("reset_reg: POWER_STATUS %h after rrst_n", value));
      clear_traffic();
      wait_quiet(8000, "reset_reg: traffic");

      // DR-4 reset_reg: rrst_n in each power phase leaves the sequence running
      for (int i = 0; i < 7; i++) begin
        logic off_before;
        enter_phase(POWER_PHASES[i], SILENT);
        off_before = pwr_off_req;
        hold_reset(0, 1, 0, RRESET_RCLK_CYCLES);
        if (off_before && !pwr_off_req && pwr_rail_good) fail("reset_reg: pwr_off_req lost across rrst_n");
        case (POWER_PHASES[i])
          DRAIN: begin
            expect_state(DRAIN, "reset_reg: drain across rrst_n");
            credit_inject[1].push_back(SILENT);
            wait_off("reset_reg: drain finished after rrst_n");
            power_up();
          end
          ISOLATE, OFF_WAIT: begin
            wait_off("reset_reg: down phase after rrst_n");
            power_up();
          end
          OFF: begin
            if (!pwr_off_req) fail("reset_reg: pwr_off_req fell in OFF across rrst_n");
            expect_state(OFF, "reset_reg: off across rrst_n");
            power_up();
          end
          default: ;
        endcase
        rail_down_delay = 2;
        rail_up_delay = 2;
        settle_on($sformatf("reset_reg: rrst_n in phase %0d", POWER_PHASES[i]));
        short_traffic($sformatf("reset_reg: traffic after rrst_n in phase %0d", POWER_PHASES[i]));
      end

      // rrst_n in each cycle of a register transfer; the abandoned access leaves no trace
      for (int k = 0; k < 28; k++) begin
        bit ok;
        fork
          begin
            if (k % 4 == 3) begin
            power_down_armed = 1;
            reg_access(1, POWER_CTRL, 32'h1, value, ok, 600);
          end
            else reg_access(0, PART_STATUS, '0, value, ok, 600);
          end
          begin
            while (!reg_req) step();
            step(k);
            hold_reset(0, 1, 0, RRESET_RCLK_CYCLES);
          end
        join
        // A power-down write carried across before the reset may take effect
        read_state(state, value);
        if (state == ON && value !== 32'h41) fail($sformatf("reset_reg: POWER_STATUS %h after abandoned access", value));
        if (state != ON) begin
          if (k % 4 != 3) fail($sformatf("reset_reg: state %0d after an abandoned read", state));
          wait_off("reset_reg: power-down taken before rrst_n");
          power_up();
        end
        settle_on("reset_reg: register sweep");
      end
    endtask

    // Both resets, with the rail forced good two cycles in and frozen there until the caller frees it
    task automatic cold_start_rail_good();
      fork
        hold_reset(1, 1, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
        begin
          step(2);
          rail_frozen = 1;
          pwr_rail_good = 1'b1;
          -> inputs_changed;
        end
      join
    endtask

    task automatic test_reset_both();
      logic [31:0] value;
      int state;

      // DR-7 reset_both: both resets at their minimum length in mid-traffic
      resets_in_traffic(1, 1, RESET_CLK_CYCLES, RESET_RCLK_CYCLES, "reset_both: mid-traffic");
      clear_traffic();
      wait_quiet(8000, "reset_both: traffic");
      local_write_read("reset_both: local access");

      // Cold start from OFF clears pwr_off_req; the power controller is reset with the block
      power_down();
      wait_off("reset_both: off");
      cold_start_rail_good();
      rstep(3);
      if (pwr_off_req) fail("reset_both: pwr_off_req not cleared by a cold start");
      rail_frozen = 0;
      settle_on("reset_both: cold start from OFF");
      short_traffic("reset_both: after cold start");

      // Cold start during a drain and during power-up
      offer_get(3, tile_of(3, SILENT), below(WORDS), 16);
      step(30);
      power_down();
      step(80);
      hold_reset(1, 1, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
      settle_on("reset_both: cold start in DRAIN");
      rail_up_delay = 40;
      power_down();
      wait_off("reset_both: off again");
      power_up();
      step(30);
      cold_start_rail_good();
      rail_frozen = 0;
      rail_up_delay = 2;
      settle_on("reset_both: cold start in UP_WAIT");
      short_traffic("reset_both: traffic at the end");
    endtask

    // REGISTERS
    task automatic test_regs();
      logic [31:0] value;
      logic [7:0] addr;
      int state;

      // Every register in ON
      reg_read(POWER_CTRL, value);
      if (value !== '0) fail($sformatf("regs: POWER_CTRL reads %h", value));
      reg_read(POWER_STATUS, value);
      if (value !== 32'h41) fail($sformatf("regs: POWER_STATUS %h in ON", value));
      check_part_status(4'b0000, "regs: on");

      // Other addresses read 0 and ignore writes, writes to read registers are ignored
      for (int a = 0; a < 256; a++) begin
        addr = 8'(a);
        if (addr == POWER_CTRL) continue;
        if (a % 4 != 0 && !chance(150)) continue;
        reg_write_value(addr, random32() | 32'h3);
        reg_read(addr, value);
        if (addr == POWER_STATUS) begin
          if (value !== 32'h41) fail($sformatf("regs: POWER_STATUS %h after a write to it", value));
        end else if (addr == PART_STATUS) begin
          if (value !== 32'hF0) fail($sformatf("regs: PART_STATUS %h after a write to it", value));
        end else if (value !== '0) fail($sformatf("regs: address 0x%02h reads %h", addr, value));
      end
      power_down_armed = 0;
      reg_write_value(POWER_CTRL, 32'h0);
      step(40);
      if (!all_up()) fail("regs: POWER_CTRL write of 0 changed the links");
      expect_state(ON, "regs: POWER_CTRL write of 0");
      short_traffic("regs: traffic after the address sweep");

      // DR-11 regs: each partition's flags at their own bits, cleared by a power cycle
      for (int p = 0; p < PARTS; p++) begin
        for (int k = 0; k < 5; k++) offer_get(p, tile_of(p, SILENT), below(WORDS), 16);
        step(30);
        check_part_status(4'b0000, $sformatf("regs: fifth_get of p%0d", p));
        for (int k = 0; k < 64; k++) credit_inject[p].push_back(PROBE);
        step(90);
        check_part_status(4'b0000, $sformatf("regs: credit_overflow of p%0d", p));
      end
      for (int p = 0; p < PARTS; p++) repeat (4) credit_inject[p].push_back(SILENT);
      wait_quiet(600, "regs: flagged sources released");
      reg_write_value(POWER_CTRL, 32'h1);
      wait_off("regs: off with flags");
      reg_write_value(POWER_CTRL, 32'h3);
      settle_on("regs: up with both bits");
      check_part_status(4'b0000, "regs: flags after a power cycle");

      // Second review 2: pwr_off_req stays 0 in scan mode while the rclk side shifts
      power_down();
      wait_off("regs: off before scan");
      rail_frozen = 1;
      scan_active = 1;
      -> shift_started;
      step(2);
      scan_mode = 1'b1;
      -> inputs_changed;
      for (int k = 0; k < 60; k++) begin
        rclk_drive_point();
        scan_en = k[0];
        scan_in = {random32(), random32()};
        -> inputs_changed;
        if (k > 0 && pwr_off_req !== 1'b0) fail("regs: pwr_off_req is 1 in scan mode");

        // The open clamps show the partitions, held in reset since the power-down. Once the chains
        // shift, a netlist's registers hold chain data, the partitions' resets among them, so only
        // the cycle before the first shift is judged.
        if (k == 0) begin
          for (int p = 0; p < PARTS; p++) begin
            if (ret_up[p] !== 1'b0 || req_ready[p] !== 1'b0 || ret_valid[p] !== 1'b0)
              fail($sformatf("regs: p%0d up %b ready %b valid %b in reset under scan mode", p, ret_up[p],
                             req_ready[p], ret_valid[p]));
          end
        end
      end
      scan_en = 1'b0;
      scan_mode = 1'b0;
      -> inputs_changed;
      pwr_rail_good = 1'b1;
      -> inputs_changed;
      hold_reset(1, 1, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
      -> shift_ended;
      scan_active = 0;
      rail_frozen = 0;
      local_reads.delete();
      settle_on("regs: cold start after scan");

      // Shifting drives the banks from the chains' data, so their contents are written again
      local_pointer = 0;
      local_fill_done = 0;
      local_kind = LOCAL_FILL;
      while (!local_fill_done) step();
      local_kind = LOCAL_IDLE;
      short_traffic("regs: traffic after scan");
      local_write_read("regs: local access after scan");
    endtask

    // OFFSETS
    task automatic offer_somewhere(input int addr, input int words);
      forever begin
        int p;
        int s;
        p = below(PARTS);
        s = below(SOURCES);
        if (gen_source_on[p][s] && busy(p, s) < GETS_PER_SOURCE && offers[p].size() < 8) begin
          offer_get(p, tile_of(p, s), addr, words, chance(200) ? {random32(), random32(), random32()} : '0);
          return;
        end
        step();
      end
    endtask

    // DR-3 offsets: gets starting and ending at each of the 16 word offsets of a quad
    task automatic test_offsets();
      gen_random_tile = 1;
      for (int first = 0; first < 16; first++) begin
        for (int last = 0; last < 16; last++) begin
          offer_somewhere(16 * below(2048) + first, ((last - first + 16) % 16) + 1 + 16 * below(3));
        end
        offer_somewhere(16 * below(2048) + first, 512);
        offer_somewhere(16 * below(2048) + first, 512 - first);
        offer_somewhere(WORDS - 1 - first, 1 + first + below(512 - first));
      end
      offer_somewhere(WORDS - 1, 512);
      offer_somewhere(0, 1);
      wait_quiet(8000, "offsets");
      gen_random_tile = 0;
    endtask

    // CONFLICTS
    // DR-10 conflict: r1 (bank a) then r2 (bank b) in one partition's FIFO, s1 (bank b) of another later,
    // with or without s0 (bank a) ahead of it; the local slot holds bank a, then bank b. When a bank frees,
    // the older head goes first. The gets start off the first word of a quad, so that they take the same
    // time from grant to flit, and a late flit within two cycles of its rival shows the order of grants.
    task automatic bank_order_trial(input int group, input int holder, input int other, input bit with_s0,
                                    input int delay);
      int bank_a;
      int bank_b;
      bank_a = below(8);
      bank_b = (bank_a + 1 + below(7)) % 8;
      hold_banks(group, bank_a, 24, bank_b, 24);
      bank_read(holder, 1, group, bank_a);
      bank_read(holder, 2, group, bank_b);
      step(delay);
      if (with_s0) bank_read(other, 3, group, bank_a);
      bank_read(other, 4, group, bank_b);
      finish_script(400, "conflict: bank order trial");
      if (with_s0) older_first(holder, 1, other, 3);
      older_first(holder, 2, other, 4);
    endtask

    // The other two partitions queue reads of bank a ahead of r1, so that r1 waits a few cycles while s1
    // (bank b, held by the local slot) becomes a head just behind r2. r2 must still go first.
    task automatic bank_backlog_trial(input int group, input int holder, input int other, input int delay);
      int bank_a;
      int bank_b;
      bank_b = below(8);
      bank_a = (bank_b + 1 + below(7)) % 8;
      hold_banks(group, bank_b, 36);
      for (int p = 0; p < PARTS; p++) begin
        if (p != holder && p != other) for (int s = 5; s < 11; s++) bank_read(p, s, group, bank_a);
      end
      step(2);
      bank_read(holder, 1, group, bank_a);
      bank_read(holder, 2, group, bank_b);
      step(delay + 1);
      bank_read(other, 4, group, bank_b);
      finish_script(400, "conflict: bank backlog trial");
      older_first(holder, 2, other, 4);
    endtask

    // Both FIFOs pop their heads (banks a and c, free) in one cycle, so their second entries (bank b,
    // held by the local slot) become heads together. Entered in one cycle they tie and the lower
    // partition goes first; a cycle later the other is younger.
    task automatic bank_pair_trial(input int group, input int holder, input int other, input int delay);
      int bank_a;
      int bank_b;
      int bank_c;
      int first;
      bank_b = below(8);
      bank_a = (bank_b + 1 + below(7)) % 8;
      bank_c = (bank_b + 1 + below(7)) % 8;
      hold_banks(group, bank_b, 30);
      bank_read(holder, 1, group, bank_a);
      bank_read(holder, 2, group, bank_b);
      if (delay > 0) step(delay);
      bank_read(other, 3, group, bank_c);
      bank_read(other, 4, group, bank_b);
      finish_script(400, "conflict: bank pair trial");
      first = (delay == 0 && other < holder) ? other : holder;
      if (first == holder) older_first(holder, 2, other, 4);
      else older_first(other, 4, holder, 2);
    endtask

    // r1 (bank c) waits for the local slot, and s0 (bank a) waits behind reads of bank a from the other two
    // partitions, with s1 already behind it. Both leave in the cycle the slot moves on to bank b at one of
    // the delays, so r2 and s1 (bank b) become heads together with r2 the older. Equal flit cycles of r1 and
    // s0 show the simultaneous grant, and the sweep must reach it for every group and ordered pair.
    task automatic bank_promotion_trial(input int group, input int holder, input int other, input int delay);
      int bank_a;
      int bank_b;
      int bank_c;
      bank_b = below(8);
      bank_c = (bank_b + 1 + below(7)) % 8;
      bank_a = (bank_b + 1 + below(7)) % 8;
      while (bank_a == bank_c || bank_a == bank_b) bank_a = (bank_a + 1) % 8;
      hold_banks(group, bank_c, 24, bank_b, 16);
      bank_read(holder, 1, group, bank_c);
      bank_read(holder, 2, group, bank_b);
      step(delay);
      for (int p = 0; p < PARTS; p++) begin
        if (p != holder && p != other) for (int s = 5; s < 8; s++) bank_read(p, s, group, bank_a);
      end
      step(1);
      bank_read(other, 3, group, bank_a);
      bank_read(other, 4, group, bank_b);
      finish_script(400, "conflict: bank promotion trial");
      older_first(holder, 2, other, 4);
      if (last_get_of[holder][1] == last_get_of[other][3]) promotions_met[group][holder][other]++;
    endtask

    function automatic int bank_word(int group, int bank);
      return 4 * ((below(256) << 5) | (bank << 2) | group) + 1 + below(3);
    endfunction

    // A one-word get of partition p, source s, from a random line of one bank of the group
    function automatic void bank_read(int p, int s, int group, int bank);
      offer_get(p, tile_of(p, s), bank_word(group, bank), 1);
    endfunction

    // Scripts the group's local slot onto random lines of first_bank, then of then_bank
    function automatic void hold_banks(int group, int first_bank, int first_reads, int then_bank = 0,
                                       int then_reads = 0);
      local_op_t op;
      op.valid = 4'b0001 << group;
      op.write = '0;
      op.wdata = '0;
      op.addr = '0;
      for (int n = 0; n < first_reads + then_reads; n++) begin
        op.addr[11*group +: 11] = {8'(below(256)), 3'(n < first_reads ? first_bank : then_bank)};
        local_script.push_back(op);
      end
      local_kind = LOCAL_SCRIPT;
    endfunction

    // Runs the local script out, then waits for the gets
    task automatic finish_script(input int timeout, input string context_text);
      while (local_script.size() > 0) step();
      local_kind = LOCAL_IDLE;
      wait_quiet(timeout, context_text);
    endtask

    function automatic void older_first(int older_part, int older_source, int younger_part, int younger_source);
      longint older_flit;
      longint younger_flit;
      older_flit = last_get_of[older_part][older_source];
      younger_flit = last_get_of[younger_part][younger_source];
      if (younger_flit >= older_flit - 2 && younger_flit <= older_flit)
        fail($sformatf("conflict: DR-10 p%0d's younger read (flit at %0d) went before p%0d's older one (flit at %0d)",
                       younger_part, younger_flit, older_part, older_flit));
      if (younger_flit - older_flit <= 2 && younger_flit > older_flit) heads_met++;
    endfunction

    task automatic test_conflict();
      // The bank order sweeps make this run about 55000 cycles long
      watchdog_cycles = 120000;

      // DR-10 conflict, every group and every ordered pair of partitions. A reset at a random time before
      // each group restarts every FIFO's entry count together.
      for (int group = 0; group < 4; group++) begin
        step(below(600));
        hold_reset(1, 0, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
        settle_on("conflict: reset before the bank order trials");
        for (int holder = 0; holder < PARTS; holder++) begin
          for (int other = 0; other < PARTS; other++) begin
            if (other == holder) continue;
            bank_order_trial(group, holder, other, 1, 2 + below(10));
            for (int delay = 17; delay < 22; delay++) bank_order_trial(group, holder, other, 0, delay);
            bank_pair_trial(group, holder, other, 0);
            bank_pair_trial(group, holder, other, 1);
            for (int delay = 1; delay < 4; delay++) bank_backlog_trial(group, holder, other, delay);
            for (int delay = PROMOTION_FIRST; delay < PROMOTION_FIRST + 8; delay++)
              bank_promotion_trial(group, holder, other, delay);
          end
        end
      end
      $display("conflict: heads met at a bank %0d times", heads_met);
      if (heads_met < 300) fail("conflict: DR-10 case not reached");
      for (int group = 0; group < 4; group++) begin
        for (int holder = 0; holder < PARTS; holder++) begin
          for (int other = 0; other < PARTS; other++) begin
            if (other != holder && promotions_met[group][holder][other] == 0)
              fail($sformatf("conflict: DR-10 heads of p%0d and p%0d never promoted together in group %0d", holder,
                             other, group));
          end
        end
      end

      // DR-1 conflict: the local slot holds one bank of a lane while the lane reads two groups
      for (int k = 0; k < 24; k++) begin
        int quad;
        int hold;
        quad = below(WORDS / 16);
        hold = 4 + below(30);
        hold_banks(k % 4, quad % 8, hold);
        offer_get(k % PARTS, tile_of(k % PARTS, random_source(k % PARTS)), 16 * quad + below(4), 16 + below(200));
        finish_script(600, "conflict: DR-1 get");
      end

      // Every partition reads the same lines at once
      for (int k = 0; k < 30; k++) begin
        int addr;
        int words;
        addr = below(WORDS);
        words = 1 + below(512);
        for (int p = 0; p < PARTS; p++) offer_get(p, tile_of(p, random_source(p)), addr, words);
      end
      wait_quiet(8000, "conflict: one bank for all partitions");

      // Local writes on the lines that remote gets read
      local_kind = LOCAL_MIX;
      local_permille = 900;
      local_write_permille = 700;
      local_base = below(2000);
      local_span = 8;
      gen_addr_base = 16 * local_base;
      gen_addr_span = 16 * local_span;
      all_gets(GEN_RANDOM, 500);
      step(1200);
      clear_traffic();
      gen_addr_base = 0;
      gen_addr_span = WORDS;
    endtask

    // RANDOM
    task automatic test_random();
      int action;
        for (int phase = 0; phase < 12; phase++) begin
        for (int p = 0; p < PARTS; p++) begin
          gen_kind[p] = below(4);
          gen_permille[p] = 50 + below(950);
          for (int s = 0; s < SOURCES; s++) if (!nets[p].unmanaged[s]) nets[p].free_interval[s] = chance(200) ? below(8) : 0;
        end
        gen_random_tile = chance(500);
        local_kind = chance(300) ? LOCAL_IDLE : (chance(500) ? LOCAL_MIX : (chance(500) ? LOCAL_STREAM : LOCAL_RANDOM_READ));
        local_permille = 100 + below(900);
        local_write_permille = below(1000);
        local_base = below(2000);
        local_span = chance(500) ? 2048 - local_base : 1 + below(40);
        if (local_base + local_span > 2048) local_span = 2048 - local_base;
        gen_addr_base = chance(500) ? 0 : 16 * local_base;
        gen_addr_span = gen_addr_base == 0 ? WORDS : 16 * local_span + 512;
        rail_down_delay = 1 + below(20);
        rail_up_delay = 1 + below(20);
        start_polling();
        step(300 + below(400));
        action = below(6);
        if (verbose) note($sformatf("random phase %0d: action %0d", phase, action));
        case (action)
          0: begin
            stop_polling();
            all_gets(GEN_OFF, 0);
            cycle_power("random: power cycle", 20000);
          end
          1: begin
            stop_polling();
            all_gets(GEN_OFF, 0);
            power_down();
            step(below(60));
            power_up();
            settle_on("random: power-up soon after power-down");
          end
          2: begin
            hold_reset(0, 1, 0, RRESET_RCLK_CYCLES + below(4));
            stop_polling();
          end
          3: begin
            hold_reset(1, 0, RESET_CLK_CYCLES + below(20), RESET_RCLK_CYCLES);
            stop_polling();
            settle_on("random: after rst_n");
          end
          default: stop_polling();
        endcase
      end
      clear_traffic();
    endtask

    // FAIRNESS
    // A source whose oldest get is queued and covered by its credits is picked before any other source is
    // picked twice (*Dakar-RGR interface*, Return link and credits). Gets leave in the order of their picks,
    // so the first flits show the picks in order. A get of another source counts against the waiting one
    // only if it transferred FAIR_MARGIN edges or more after the waiting get was queued and covered, so
    // that it was queued behind it and was picked while the waiting get was eligible.
    function automatic void fair_clear(int p);
      for (int s = 0; s < SOURCES; s++) fair_since[p][s] = -1;
    endfunction

    // The oldest get of each source that has not started, once the credits that the network has given
    // cover it. Its predecessors have started, so their credits are already taken.
    function automatic void fair_queued(int p);
      for (int s = 0; s < SOURCES; s++) begin
        if (fair_since[p][s] >= 0) continue;
        foreach (parts[p].queue[s][i]) begin
          if (parts[p].queue[s][i].next_index != 0) continue;
          if (parts[p].credits[s] >= parts[p].queue[s][i].flits) begin
            fair_since[p][s] = cycle;
            for (int t = 0; t < SOURCES; t++) fair_passed[p][s][t] = 0;
          end
          break;
        end
      end
    endfunction

    // The first flit of a get: its pick
    function automatic void fair_pick(int p, get_record get);
      int s;
      s = get.source;
      for (int w = 0; w < SOURCES; w++) begin
        if (w == s || fair_since[p][w] < 0 || get.t_request < fair_since[p][w] + FAIR_MARGIN) continue;
        if (fair_passed[p][w][s] == 0) fair_first[p][w][s] = get.t_request;
        fair_passed[p][w][s]++;
        if (fair_passed[p][w][s] >= 2)
          fail({$sformatf("fairness: p%0d source %0d picked twice (gets transferred at edges %0d and %0d)", p, s,
                          fair_first[p][w][s], get.t_request),
                $sformatf(" while source %0d waited with a get queued and covered since edge %0d", w,
                          fair_since[p][w])});
      end
      if (fair_since[p][s] >= 0 && cycle - fair_since[p][s] > fair_worst) fair_worst = cycle - fair_since[p][s];
      fair_since[p][s] = -1;
      fair_gets++;
    endfunction

    // Start-up credits: up to 63 for each source from first on, eight at a time, on the given partitions
    task automatic fair_credits(input logic [PARTS-1:0] part_on, input int first, input string context_text);
      int n;
      bit more;
      do begin
        more = 0;
        for (int p = 0; p < PARTS; p++) begin
          for (int s = first; s < SOURCES && part_on[p]; s++) begin
            for (int k = 0; k < 8 && parts[p].credits[s] + k < CREDIT_MAX; k++) credit_inject[p].push_back(s);
          end
        end
        n = 0;
        while (credit_inject[0].size() > 0 || credit_inject[1].size() > 0 || credit_inject[2].size() > 0 ||
               credit_inject[3].size() > 0) begin
          step();
          if (++n > 2000) fail($sformatf("%s: start-up credits not given", context_text));
        end
        step(2);
        for (int p = 0; p < PARTS; p++) begin
          for (int s = first; s < SOURCES && part_on[p]; s++) if (parts[p].credits[s] < CREDIT_MAX) more = 1;
        end
      end while (more);
    endtask

    // Cold start, then the network grants 63 credits a source and returns each flit's credit 0 to 2 cycles
    // after it. Partition 3 takes gets of one to four words from sources 16 to 31 alone, and then every
    // partition gets of 1 to 64 words from all of its sources. Each source keeps four gets outstanding.
    // The first traffic comes in bursts that start from empty queues, because only a get written to an
    // empty queue goes into the bypass register, and once every queue holds gets none does.
    task automatic test_fairness();
      longint start;
      longint first_edge;
      for (int p = 0; p < PARTS; p++) begin
        for (int s = 0; s < SOURCES; s++) nets[p].unmanaged[s] = 1;
        credit_echo[p] = 1;
      end
      hold_reset(1, 1, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
      settle_on("fairness: cold start");
      fair_credits(4'b1 << FAIR_PART, FAIR_FIRST_SOURCE, "fairness: sources 16 to 31");

      // Sources 16 to 31 of partition 3
      for (int p = 0; p < PARTS; p++) fair_watch[p] = 1;
      for (int s = 0; s < SOURCES; s++) gen_source_on[FAIR_PART][s] = s >= FAIR_FIRST_SOURCE;
      gen_short_words = 4;
      done_guard = 0;
      gen_permille[FAIR_PART] = 1000;
      start = fair_gets;
      first_edge = cycle;
      for (int k = 0; k < FAIR_BURSTS; k++) begin
        gen_kind[FAIR_PART] = GEN_SHORT;
        step(FAIR_BURST_EDGES);
        clear_traffic();
        wait_quiet(2000, "fairness: sources 16 to 31");
      end
      note($sformatf("fairness: %0d gets of p%0d from edge %0d, longest wait of a covered get %0d edges",
                     fair_gets - start, FAIR_PART, first_edge, fair_worst));

      // Every source of every partition
      fair_credits('1, 0, "fairness: every source");
      for (int p = 0; p < PARTS; p++) begin
        for (int s = 0; s < SOURCES; s++) gen_source_on[p][s] = 1;
      end
      gen_short_words = 64;
      start = fair_gets;
      first_edge = cycle;
      fair_worst = 0;
      all_gets(GEN_SHORT, 1000);
      step(FAIR_WIDE_EDGES);
      clear_traffic();
      wait_quiet(4000, "fairness: every source");
      note($sformatf("fairness: %0d gets of every partition from edge %0d, longest wait of a covered get %0d edges",
                     fair_gets - start, first_edge, fair_worst));
      for (int p = 0; p < PARTS; p++) fair_watch[p] = 0;
    endtask

    // RESETS ACROSS AN ACCESS AT EVERY PORT
    // A request that stays up across a reset of either side until reg_ack rises. Returns the read
    // data and the rclk edge at which reg_ack rose.
    task automatic held_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output longint ack_edge);
      int n;
      while (reg_busy) rstep();
      reg_busy = 1;
      rclk_drive_point();
      n = 0;
      while (reg_ack !== 1'b0) begin
        rclk_drive_point();
        if (++n > 400) fail("reg_ack stuck at 1 before a held request");
      end
      reg_write = write;
      reg_addr = addr;
      reg_wdata = wdata;
      reg_req = 1'b1;
      -> inputs_changed;
      n = 0;
      do begin
        rclk_drive_point();
        if (++n > 600) fail($sformatf("no reg_ack for a held %s of 0x%02h", write ? "write" : "read", addr));
      end while (reg_ack !== 1'b1);
      ack_edge = ack_rise_rcycle;
      rdata = reg_rdata;
      reg_req = 1'b0;
      -> inputs_changed;
      n = 0;
      do begin
        rclk_drive_point();
        if (++n > 600) fail("reg_ack stays 1 after a held request");
      end while (reg_ack !== 1'b0);
      reg_busy = 0;
    endtask

    // Each trial holds a register access across a reset that starts 0 to 19 clk cycles after reg_req
    // rises, so that the reset meets every step of the crossing. With traffic, every link offers a
    // one-word get at every edge and every local slot a new write or read of its own row, so that a
    // local write that the port refused would show when the rows are read back. An access that reg_ack
    // answers before the reset reaches the rclk side was performed before the reset, any other after it.
    task automatic reset_sweep(input bit clk_side, input bit reg_side, input bit traffic,
                               input bit power_down_writes, input string context_text);
      int early;
      int late;
      early = 0;
      late = 0;
      clear_traffic();
      wait_quiet(8000, {context_text, ": traffic before the sweep"});
      for (int k = 0; k < SWEEP_TRIALS; k++) begin
        logic [31:0] value;
        logic [31:0] wdata;
        logic [7:0]  addr;
        longint      ack_edge;
        longint      reset_edge;
        bit          write;
        string       trial_text;
        trial_text = $sformatf("%s, %0d cycles after reg_req", context_text, k);
        write = power_down_writes || k % 3 == 2;
        addr = write ? POWER_CTRL : POWER_STATUS;
        wdata = power_down_writes ? 32'h1 : 32'h2;
        if (traffic) begin
          all_gets(GEN_SHORT, 1000);
          local_base = below(2048 - SWEEP_ROWS);
          local_span = SWEEP_ROWS;
          local_pointer = 0;
          local_kind = LOCAL_SWEEP;
        end
        if (power_down_writes) power_down_armed = 1;
        fork
          held_access(write, addr, wdata, value, ack_edge);
          begin
            while (!reg_req) step();
            step(k);
            // A power-down taken before the reset may have reached the rail, so it stays armed until
            // the links are up again
            hold_reset(clk_side, reg_side, clk_side ? RESET_CLK_CYCLES : 0,
                       clk_side ? RESET_RCLK_CYCLES : RRESET_RCLK_CYCLES, power_down_writes);
          end
        join

        // Read data by the time of the answer. An answer taken at one of the two rclk edges at which
        // rst_n is on its way to the rclk side holds the value read before the reset.
        reset_edge = clk_side ? rst_low_rcycle : rrst_low_rcycle;
        if (verbose) note($sformatf("%s: reg_ack at rclk edge %0d, reset from %0d, data %h", trial_text, ack_edge,
                                    reset_edge, value));
        if (ack_edge < reset_edge + RESET_REACH) begin
          early++;
          if (!write && value !== 32'h41)
            fail($sformatf("%s: POWER_STATUS %h acknowledged before the reset had arrived, expected 41", trial_text,
                           value));
        end else begin
          late++;
          if (!write && !clk_side && value !== 32'h41)
            fail($sformatf("%s: POWER_STATUS %h acknowledged after rrst_n, expected 41", trial_text, value));
          if (!write && clk_side && (value[31:7] !== '0 || value[5:4] !== '0 ||
                                     !(value[3:0] inside {SETTLE, UP_WAIT, UP_RESET, UP_RELEASE})))
            fail($sformatf("%s: POWER_STATUS %h acknowledged after rst_n, expected a start-up state", trial_text,
                           value));
        end
        if (clk_side) settle_on(trial_text);

        // Every row of the sweep read back, with the links quiet and the flags as the model has them
        if (traffic) begin
          local_op_t op;
          op.valid = '1;
          op.write = '0;
          op.wdata = '0;
          for (int row = 0; row < SWEEP_ROWS; row++) begin
            for (int g = 0; g < 4; g++) op.addr[11*g +: 11] = 11'(local_base + row);
            local_script.push_back(op);
          end
          local_kind = LOCAL_SCRIPT;
          while (local_script.size() > 0) step();
          step(6);
          clear_traffic();
          wait_quiet(3000, trial_text);
          check_part_status(4'b0000, trial_text);
        end

        // The write is taken once: before the reset, or after it where a power-down is ignored
        if (power_down_writes) begin
          step(100);
          expect_state(ON, trial_text);
          if (!all_up()) fail($sformatf("%s: links down after a power-down write across rst_n", trial_text));
        end
      end
      note($sformatf("%s: %0d accesses acknowledged before the reset, %0d after it", context_text, early, late));
      if (early == 0 || late == 0)
        fail($sformatf("%s: the resets did not straddle the register handshake", context_text));
    endtask

    // READS ANSWERED AS RST_N FALLS
    // rst_n falls 0 to READ_SWEEP_OFFSETS - 1 clk cycles after reg_req rises, so that the fall passes each
    // rclk edge of the crossing at several phases of the two clocks. A read answered before the fall that
    // rclk takes at the first or second rclk edge of rst_n returns the state read, never 0.
    task automatic read_answer_sweep();
      int in_reset;
      in_reset = 0;
      clear_traffic();
      wait_quiet(8000, "reset_clk: traffic before the read sweep");
      for (int k = 0; k < READ_SWEEP_OFFSETS; k++) begin
        logic [31:0] value;
        longint      ack_edge;
        string       trial_text;
        trial_text = $sformatf("reset_clk: POWER_STATUS read with rst_n %0d cycles after reg_req", k);
        fork
          held_access(0, POWER_STATUS, '0, value, ack_edge);
          begin
            while (!reg_req) step();
            step(k);
            hold_reset(1, 0, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
          end
        join

        // rclk edge 1 is the first to see rst_n low, and edge 3 the first at which it has arrived
        if (verbose) note($sformatf("%s: reg_ack at rclk edge %0d of rst_n, data %h", trial_text,
                                    ack_edge - rst_low_rcycle + 1, value));
        if (ack_edge < rst_low_rcycle + RESET_REACH) begin
          if (ack_edge >= rst_low_rcycle) in_reset++;
          if (value !== 32'h41)
            fail($sformatf("%s: POWER_STATUS %h taken at rclk edge %0d of rst_n, expected 41 as read before it",
                           trial_text, value, ack_edge - rst_low_rcycle + 1));
        end else if (value[31:7] !== '0 || value[5:4] !== '0 ||
                     !(value[3:0] inside {SETTLE, UP_WAIT, UP_RESET, UP_RELEASE})) begin
          fail($sformatf("%s: POWER_STATUS %h acknowledged after rst_n, expected a start-up state", trial_text,
                         value));
        end
        settle_on(trial_text);
      end
      note($sformatf("reset_clk: %0d of %0d reads taken in the first two rclk cycles of rst_n", in_reset,
                     READ_SWEEP_OFFSETS));
      if (in_reset < READ_SWEEP_IN_RESET)
        fail($sformatf("reset_clk: only %0d reads taken in the first two rclk cycles of rst_n", in_reset));
    endtask

    // CREDITS AROUND THE OPENING OF THE CLAMPS
    // The probe source of every partition offers a credit at every edge from a power-up write or the
    // release of rst_n until two edges after ret_up rises, so only the last two may count.
    task automatic credit_window(input bit after_reset, input string context_text);
      if (after_reset) begin
        hold_reset(1, 0, RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
      end else begin
        power_down();
        wait_off({context_text, ": off"});
        power_up();
      end
      for (int p = 0; p < PARTS; p++) begin
        window_source[p] = PROBE;
        window_left[p] = WINDOW_CREDITS;
        window_offered[p] = 0;
        window_open[p] = 1;
      end
      while (window_open[0] || window_open[1] || window_open[2] || window_open[3]) step();
      settle_on(context_text);
      if (verbose) note($sformatf("%s: %0d credits offered to p0, %0d of them while ret_up was 1", context_text,
                                  window_offered[0], WINDOW_CREDITS));

      // The partitions leave reset seven edges before the last credit of the window, so a shorter
      // window has missed some of those edges
      for (int p = 0; p < PARTS; p++) begin
        if (window_offered[p] < WINDOW_EDGES)
          fail($sformatf("%s: p%0d window of %0d credits only", context_text, p, window_offered[p]));
      end
    endtask

    // With two credits given while ret_up is 1, a get of three flits waits for one more
    task automatic credit_window_get();
      for (int k = 0; k < 2; k++) begin
        string context_text;
        context_text = k == 0 ? "credits: window after a power-up" : "credits: window after rst_n";
        credit_window(k == 1, context_text);
        for (int p = 0; p < PARTS; p++) probe_credits(p, PROBE, WINDOW_CREDITS, context_text);
      end
    endtask

    // Credits that bring those given while ret_up is 1 to exactly 63 overflow nothing
    task automatic credit_window_overflow();
      logic [31:0] value;
      for (int k = 0; k < 2; k++) begin
        string context_text;
        context_text = k == 0 ? "credits: 63 after a power-up" : "credits: 63 after rst_n";
        credit_window(k == 1, context_text);
        for (int p = 0; p < PARTS; p++) repeat (CREDIT_MAX - WINDOW_CREDITS) credit_inject[p].push_back(PROBE);
        while (credit_inject[0].size() > 0 || credit_inject[1].size() > 0 || credit_inject[2].size() > 0 ||
               credit_inject[3].size() > 0) step();
        step(4);
        reg_read(PART_STATUS, value);
        for (int p = 0; p < PARTS; p++) begin
          if (value[9 + 2*p])
            fail($sformatf("%s: p%0d credit_overflow set by %0d credits given while ret_up was 1", context_text, p,
                           CREDIT_MAX));
        end
        check_part_status(4'b0000, context_text);
        for (int p = 0; p < PARTS; p++) probe_credits(p, PROBE, CREDIT_MAX, context_text);
      end
    endtask

    // NEW CASES
    // The reset and credit cases come at the end of their runs. +case=NAME runs one of them alone
    // after the cold start, and +case=new every one of the run.
    function automatic bit picked(string name);
      return case_name == "" || case_name == "new" || case_name == name;
    endfunction

    task automatic run_new_cases(input string name);
      int ran;
      ran = 0;
      watchdog_cycles = cycle + 60000;
      case (name)
        "reset_clk": begin
          if (picked("ports")) begin
            reset_sweep(1, 0, 1, 0, "reset_clk: rst_n at every port");
            ran++;
          end
          if (picked("register")) begin
            reset_sweep(1, 0, 0, 0, "reset_clk: rst_n across register accesses");
            ran++;
          end
          if (picked("read_answer")) begin
            read_answer_sweep();
            ran++;
          end
        end
        "reset_reg": if (picked("ports")) begin
          reset_sweep(0, 1, 1, 0, "reset_reg: rrst_n at every port");
          ran++;
        end
        "reset_both": if (picked("ports")) begin
          reset_sweep(1, 1, 1, 0, "reset_both: both resets at every port");
          ran++;
        end
        "credits": begin
          if (picked("window_get")) begin
            credit_window_get();
            ran++;
          end
          if (picked("window_overflow")) begin
            credit_window_overflow();
            ran++;
          end
          if (picked("fairness")) begin
            test_fairness();
            ran++;
          end
        end
        "power": if (picked("power_down_write")) begin
          reset_sweep(1, 0, 0, 1, "power: power-down write across rst_n");
          ran++;
        end
        default: ;
      endcase
      if (case_name != "" && ran == 0) fail($sformatf("no case %s in run %s", case_name, name));
    endtask

    task automatic run();
      failed = 0;
      checks_on = 0;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("case=%s", case_name)) case_name = "";
      verbose = $test$plusargs("verbose");
      begin_run();
      if (case_name == "") run_test(test_name);
      run_new_cases(test_name);
      end_run();
    endtask

    task automatic run_test(input string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "local": test_local();
        "credits": test_credits();
        "power": test_power();
        "reset_clk": test_reset_clk();
        "reset_reg": test_reset_reg();
        "reset_both": test_reset_both();
        "regs": test_regs();
        "offsets": test_offsets();
        "conflict": test_conflict();
        "random": test_random();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  initial begin
    cycle = 0;
    rcycle = 0;
    bench = new();
    bench.run();
  end

endmodule
