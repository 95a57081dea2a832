// Power-off and power-on of the partitions' rail in four states, on RTL or netlists.
`timescale 1ps/1ps

module rgr_power_tb;

  import rgr_pkg::*;

  localparam int CLK_HALF = 417;
  localparam int RCLK_HALF = 2000;
  localparam int CREDITS = 48;                // return buffer slots per source
  localparam int SWITCH_DELAY = 3;            // rclk cycles from a request to the rail moving
  localparam int GOOD_DELAY = 2;              // rclk cycles from the rail moving to rail-good
  localparam int OFF_CYCLES = 300;            // clk cycles of local traffic with the rail off
  localparam int TIMEOUT = 200000;            // clk cycles for the whole run

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b0;
  logic rrst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(RCLK_HALF) rclk = ~rclk;

  // DUT
  logic [PARTS-1:0][REQ_FLIT_W-1:0] req_flit = '0;
  logic [PARTS-1:0]                 req_valid = '0;
  wire  [PARTS-1:0]                 req_ready;
  wire  [PARTS-1:0][QUAD_W-1:0]     ret_flit;
  wire  [PARTS-1:0][HDR_W-1:0]      ret_hdr;
  wire  [PARTS-1:0]                 ret_valid;
  wire  [PARTS-1:0]                 ret_up;
  logic [PARTS-1:0]                 credit_valid = '0;
  logic [PARTS-1:0][SRC_W-1:0]      credit_src = '0;

  logic [GROUPS-1:0]                   lp_valid = '0;
  logic [GROUPS-1:0]                   lp_write = '0;
  logic [GROUPS*GROUP_LINE_W-1:0]      lp_addr = '0;
  logic [GROUPS*LINE_W-1:0]            lp_wdata = '0;
  wire                                 lp_ready;
  wire  [GROUPS-1:0]                   lp_rvalid;
  wire  [GROUPS*LINE_W-1:0]            lp_rdata;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire  pwr_off_req;
  logic pwr_rail_good = 1'b1;

  wire [TOP_SCAN_W-1:0] scan_out;

  rgr_top dut (
    .req0_flit (req_flit[0]), .req0_valid (req_valid[0]), .req0_ready (req_ready[0]),
    .ret0_flit (ret_flit[0]), .ret0_hdr (ret_hdr[0]), .ret0_valid (ret_valid[0]), .ret0_up (ret_up[0]),
    .ret0_credit_valid (credit_valid[0]), .ret0_credit_src (credit_src[0]),
    .req1_flit (req_flit[1]), .req1_valid (req_valid[1]), .req1_ready (req_ready[1]),
    .ret1_flit (ret_flit[1]), .ret1_hdr (ret_hdr[1]), .ret1_valid (ret_valid[1]), .ret1_up (ret_up[1]),
    .ret1_credit_valid (credit_valid[1]), .ret1_credit_src (credit_src[1]),
    .req2_flit (req_flit[2]), .req2_valid (req_valid[2]), .req2_ready (req_ready[2]),
    .ret2_flit (ret_flit[2]), .ret2_hdr (ret_hdr[2]), .ret2_valid (ret_valid[2]), .ret2_up (ret_up[2]),
    .ret2_credit_valid (credit_valid[2]), .ret2_credit_src (credit_src[2]),
    .req3_flit (req_flit[3]), .req3_valid (req_valid[3]), .req3_ready (req_ready[3]),
    .ret3_flit (ret_flit[3]), .ret3_hdr (ret_hdr[3]), .ret3_valid (ret_valid[3]), .ret3_up (ret_up[3]),
    .ret3_credit_valid (credit_valid[3]), .ret3_credit_src (credit_src[3]),
    .lp_valid      (lp_valid),
    .lp_write      (lp_write),
    .lp_addr       (lp_addr),
    .lp_wdata      (lp_wdata),
    .lp_ready      (lp_ready),
    .lp_rvalid     (lp_rvalid),
    .lp_rdata      (lp_rdata),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .pwr_off_req   (pwr_off_req),
    .pwr_rail_good (pwr_rail_good),
    .clk           (clk),
    .rclk          (rclk),
    .rst_n         (rst_n),
    .rrst_n        (rrst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  bind fakeram_256x128 rgr_bank_probe u_probe (.*);

  int errors = 0;
  int bank_unknown = 0;
  logic watch = 1'b0;           // from the clamps closing until every partition is up again
  logic rail_off = 1'b0;

  // MEMORY IMAGE
  // Word w holds a hash of w. The local port writes the image once and then only reads.
  function automatic logic [31:0] word_value(int word);
    return 32'(word) * 32'h9e37_79b1 ^ 32'h5a5a_0000;
  endfunction

  function automatic logic [LINE_W-1:0] line_value(int line);
    logic [LINE_W-1:0] value;
    for (int i = 0; i < 4; i++) begin
      value[32*i +: 32] = word_value(4 * line + i);
    end
    return value;
  endfunction

  // CRC-32 OF A RETURN FLIT
  function automatic logic [31:0] flit_crc(logic [QUAD_W-1:0] flit, logic [31:0] header);
    logic [31:0] crc = 32'hffff_ffff;
    logic [7:0]  data;
    for (int i = 0; i < 68; i++) begin
      data = i < 64 ? flit[8*i +: 8] : header[8*(i-64) +: 8];
      crc ^= {24'd0, data};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // POWER CONTROLLER
  // The rail follows pwr_off_req after a switch delay, and rail-good follows the rail.
  // rgr_rail_loss, bound into every partition, follows rail_off.
  initial begin
    forever begin
      @(negedge rclk);
      if (pwr_off_req === 1'b1 && pwr_rail_good) begin
        repeat (SWITCH_DELAY) @(negedge rclk);
        rail_off = 1'b1;
        repeat (GOOD_DELAY) @(negedge rclk);
        pwr_rail_good = 1'b0;
        $display("%t: rail off", $time);
      end else if (pwr_off_req === 1'b0 && !pwr_rail_good) begin
        repeat (SWITCH_DELAY + GOOD_DELAY) @(negedge rclk);
        rail_off = 1'b0;
        pwr_rail_good = 1'b1;
        $display("%t: rail good", $time);
      end
    end
  end

  bind rgr_part rgr_rail_loss u_rail_loss ();

`ifdef RGR_RAIL_DUMP
  // The simulator lists every signal of one partition for the rail list of the RTL, then stops.
  initial begin
    string file;
    if (!$value$plusargs("rail_dump=%s", file)) begin
      $fatal(1, "POWER FAIL: no +rail_dump file");
    end
    $dumpfile(file);
    $dumpvars(0, dut.u_part0);
    #1 $finish;
  end
`endif

  // UNKNOWN VALUES
  // Every block output and every partition input while the clamps are closed, every block output
  // once the partitions are up again, and the control outputs from the end of reset on. An
  // unknown partition input would mean that the rail loss reached the top's nets.
  int output_unknown = 0;
  int input_unknown = 0;
  logic reset_done = 1'b0;
  logic up_again = 1'b0;

`define RGR_PART_INPUTS(p) \
  {dut.u_part``p``.clk, dut.u_part``p``.rst_n, dut.u_part``p``.drain, dut.u_part``p``.req_valid, \
   dut.u_part``p``.req_flit, dut.u_part``p``.ret_credit_valid, dut.u_part``p``.ret_credit_src, \
   dut.u_part``p``.lane_rsp_valid, dut.u_part``p``.lane_rsp_data, dut.u_part``p``.scan_en, \
   dut.u_part``p``.scan_mode, dut.u_part``p``.scan_in}

  function automatic bit outputs_unknown();
    return $isunknown({req_ready, ret_flit, ret_hdr, ret_valid, ret_up, lp_ready, lp_rvalid, lp_rdata, reg_ack,
                       reg_rdata, pwr_off_req, scan_out});
  endfunction

  always @(negedge clk) begin
    if (watch && outputs_unknown()) begin
      output_unknown++;
      if (output_unknown <= 5) begin
        $error("unknown block output while the partitions are off: ready %b valid %b up %b lp_ready %b reg_ack %b",
               req_ready, ret_valid, ret_up, lp_ready, reg_ack);
      end
    end else if (up_again && outputs_unknown()) begin
      output_unknown++;
      if (output_unknown <= 5) begin
        $error("unknown block output after power-up: %0d flit bits, %0d header bits, ready %b valid %b up %b",
               $countbits(ret_flit, 1'bx, 1'bz), $countbits(ret_hdr, 1'bx, 1'bz), req_ready, ret_valid, ret_up);
      end
    end else if (reset_done && $isunknown({req_ready, ret_valid, ret_up, lp_ready, lp_rvalid, reg_ack,
                                           pwr_off_req})) begin
      output_unknown++;
      if (output_unknown <= 5) begin
        $error("unknown control output after reset: req_ready %b ret_valid %b ret_up %b lp_ready %b lp_rvalid %b reg_ack %b pwr_off_req %b",
               req_ready, ret_valid, ret_up, lp_ready, lp_rvalid, reg_ack, pwr_off_req);
      end
    end
    if (watch && $isunknown({`RGR_PART_INPUTS(0), `RGR_PART_INPUTS(1), `RGR_PART_INPUTS(2),
                             `RGR_PART_INPUTS(3)})) begin
      input_unknown++;
      if (input_unknown <= 5) begin
        $error("unknown partition input while the partitions are off");
      end
    end
  end

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    @(negedge rclk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do @(negedge rclk); while (reg_ack !== 1'b1);
    value = reg_rdata;
    reg_req = 1'b0;
    do @(negedge rclk); while (reg_ack !== 1'b0);
  endtask

  // GETS
  typedef struct {
    int part;
    int source;
    int tag;
    int address;
    int words;
  } get_t;

  get_t pending [PARTS][SOURCES][$];           // transferred, oldest first
  get_t offered [PARTS][$];
  int   next_flit [PARTS][SOURCES];
  int   answered = 0;
  int   transferred = 0;

  function automatic logic [REQ_FLIT_W-1:0] request_flit(get_t get);
    logic [REQ_FLIT_W-1:0] flit = '0;
    flit[REQ_SRC_LSB +: TILE_W] = TILE_W'(32 * get.part + get.source);
    flit[REQ_TAG_LSB +: TAG_W] = TAG_W'(get.tag);
    flit[REQ_ADDR_LSB +: WORD_ADDR_W] = WORD_ADDR_W'(get.address);
    flit[REQ_LEN_LSB +: LEN_W] = LEN_W'(get.words - 1);
    return flit;
  endfunction

  // Request links: one offered get at a time per partition, held until it transfers.
  // ready comes from a register, so the value seen here holds until the next edge.
  logic [PARTS-1:0] ready_seen = '0;
  logic [PARTS-1:0] closed = '0;               // clamps closed by the power-down, until ret_up rises
  int   closed_transfers = 0;
  int   closed_ready = 0;

  always @(negedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (req_valid[p] && ready_seen[p]) begin
        if (closed[p]) begin
          closed_transfers++;
          $error("partition %0d: a get transferred while the clamps were closed", p);
        end
        pending[p][offered[p][0].source].push_back(offered[p][0]);
        void'(offered[p].pop_front());
        transferred++;
      end
      if (closed[p] && req_ready[p] !== 1'b0) begin
        closed_ready++;
        if (closed_ready <= 5) begin
          $error("partition %0d: request link reads ready %b while the clamps are closed", p, req_ready[p]);
        end
      end
      req_valid[p] = offered[p].size() != 0;
      req_flit[p] = req_valid[p] ? request_flit(offered[p][0]) : '0;
      ready_seen[p] = req_ready[p] === 1'b1;
    end
  end

  // CREDITS
  // After ret_up rises the network owes every active source the free slots of its buffer, and
  // it owes one more for each flit taken. It sends one credit a cycle, round-robin over the
  // sources. The credits of source HELD can be withheld, which keeps its gets queued.
  localparam int ACTIVE [3] = '{3, 9, 17};
  localparam int HELD = 9;

  int   owed [PARTS][SOURCES];
  int   credit_turn [PARTS];
  logic [PARTS-1:0] up_before = '0;
  logic withhold = 1'b1;

  always @(negedge clk) begin
    int source;
    for (int p = 0; p < PARTS; p++) begin
      if (ret_up[p] !== 1'b1) begin
        for (int s = 0; s < SOURCES; s++) begin
          owed[p][s] = 0;
        end
      end else if (!up_before[p]) begin
        foreach (ACTIVE[a]) begin
          owed[p][ACTIVE[a]] = CREDITS;
        end
      end
      up_before[p] = ret_up[p] === 1'b1;
      credit_valid[p] = 1'b0;
      credit_src[p] = '0;
      for (int a = 0; a < $size(ACTIVE); a++) begin
        source = ACTIVE[(credit_turn[p] + a) % $size(ACTIVE)];
        if (owed[p][source] > 0 && !(withhold && source == HELD)) begin
          owed[p][source]--;
          credit_valid[p] = 1'b1;
          credit_src[p] = SRC_W'(source);
          credit_turn[p] = (credit_turn[p] + a + 1) % $size(ACTIVE);
          break;
        end
      end
    end
  end

  // Return flits
  always @(negedge clk) begin
    logic [31:0] word;
    logic [31:0] expected;
    logic [HDR_W-1:0] header;
    int source;
    int index;
    int flits;
    get_t get;

    for (int p = 0; p < PARTS; p++) begin
      if (ret_valid[p] === 1'b1) begin
        header = ret_hdr[p];
        source = int'(header[HDR_DEST_LSB +: SRC_W]);
        if (pending[p][source].size() == 0) begin
          errors++;
          $error("partition %0d: flit for source %0d with no get outstanding", p, source);
          continue;
        end
        get = pending[p][source][0];
        index = next_flit[p][source];
        flits = (get.words + 15) / 16;
        if (header[HDR_DEST_LSB +: TILE_W] !== TILE_W'(32 * p + source) ||
            header[HDR_TAG_LSB +: TAG_W] !== TAG_W'(get.tag) ||
            header[HDR_INDEX_LSB +: FLIT_INDEX_W] !== FLIT_INDEX_W'(index) ||
            header[HDR_LAST_BIT] !== (index == flits - 1) ||
            header[31:21] !== '0) begin
          errors++;
          $error("partition %0d source %0d flit %0d: header %h", p, source, index, header);
        end
        for (int j = 0; j < 16; j++) begin
          word = ret_flit[p][32*j +: 32];
          expected = 16 * index + j < get.words ? word_value((get.address + 16 * index + j) % 32768) : '0;
          if (word !== expected) begin
            errors++;
            if (errors < 20) begin
              $error("partition %0d source %0d flit %0d word %0d: %h, expected %h", p, source, index, j,
                     word, expected);
            end
          end
        end
        if (header[HDR_CRC_LSB +: 32] !== flit_crc(ret_flit[p], header[31:0])) begin
          errors++;
          $error("partition %0d source %0d flit %0d: CRC %h, expected %h", p, source, index,
                 header[HDR_CRC_LSB +: 32], flit_crc(ret_flit[p], header[31:0]));
        end
        if (ret_up[p] === 1'b1) begin
          owed[p][source]++;
        end
        if (index == flits - 1) begin
          void'(pending[p][source].pop_front());
          next_flit[p][source] = 0;
          answered++;
        end else begin
          next_flit[p][source] = index + 1;
        end
      end
    end
  end

  task automatic offer(input int part, input int source, input int tag, input int address, input int words);
    get_t get;
    get.part = part;
    get.source = source;
    get.tag = tag;
    get.address = address;
    get.words = words;
    offered[part].push_back(get);
  endtask

  function automatic int outstanding();
    int count = 0;
    for (int p = 0; p < PARTS; p++) begin
      count += offered[p].size();
      for (int s = 0; s < SOURCES; s++) begin
        count += pending[p][s].size();
      end
    end
    return count;
  endfunction

  // Transferred gets of one partition with no flit back yet, and with some.
  function automatic int queued_gets(int part);
    int count = 0;
    for (int s = 0; s < SOURCES; s++) begin
      count += pending[part][s].size() - (next_flit[part][s] > 0);
    end
    return count;
  endfunction

  function automatic int sending_gets(int part);
    int count = 0;
    for (int s = 0; s < SOURCES; s++) begin
      count += next_flit[part][s] > 0;
    end
    return count;
  endfunction

  // LOCAL PORT
  // Writes fill the lines that gets read. A sweep reads every bank and runs while the rail is
  // off. A hammer reads bank 7 of every group in every cycle, and since the local slot always
  // wins, it stops each get of the partitions at its first line in bank 7.
  typedef enum {LOCAL_IDLE, LOCAL_SWEEP, LOCAL_HAMMER} local_mode_t;

  logic [LINE_W-1:0] local_expect [GROUPS][$];
  local_mode_t local_mode = LOCAL_IDLE;
  logic local_was_reading = 1'b0;
  int   local_line = 0;
  int   local_checked = 0;

  task automatic write_lines(input int first_line, input int lines);
    int line = first_line;
    while (line < first_line + lines) begin
      @(negedge clk);
      while (lp_ready !== 1'b1) @(negedge clk);
      for (int g = 0; g < GROUPS; g++) begin
        lp_valid[g] = 1'b0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        int target = (line + g) % 8192;
        lp_valid[target % 4] = 1'b1;
        lp_write[target % 4] = 1'b1;
        lp_addr[(target % 4)*GROUP_LINE_W +: GROUP_LINE_W] = GROUP_LINE_W'(target / 4);
        lp_wdata[(target % 4)*LINE_W +: LINE_W] = line_value(target);
      end
      line += GROUPS;
    end
    @(negedge clk);
    lp_valid = '0;
    lp_write = '0;
  endtask

  always @(negedge clk) begin
    int address;
    for (int g = 0; g < GROUPS; g++) begin
      if (lp_rvalid[g] === 1'b1) begin
        if (local_expect[g].size() == 0) begin
          errors++;
          $error("local slot %0d: read data with no read", g);
        end else begin
          if (lp_rdata[g*LINE_W +: LINE_W] !== local_expect[g][0]) begin
            errors++;
            $error("local slot %0d: read data %h, expected %h", g, lp_rdata[g*LINE_W +: LINE_W],
                   local_expect[g][0]);
          end
          void'(local_expect[g].pop_front());
          local_checked++;
        end
      end
    end
    if (local_mode != LOCAL_IDLE && lp_ready === 1'b1) begin
      address = local_mode == LOCAL_HAMMER ? 8 * (local_line % 64) + 7 : local_line % 512;
      for (int g = 0; g < GROUPS; g++) begin
        lp_valid[g] = 1'b1;
        lp_write[g] = 1'b0;
        lp_addr[g*GROUP_LINE_W +: GROUP_LINE_W] = GROUP_LINE_W'(address);
        local_expect[g].push_back(line_value(4 * address + g));
      end
      local_line++;
    end else if (local_was_reading) begin
      lp_valid = '0;
    end
    local_was_reading = local_mode != LOCAL_IDLE;
  end

  // SEQUENCE
  function automatic bit all_up();
    return ret_up === {PARTS{1'b1}};
  endfunction

  task automatic wait_until_up(input string phase);
    int cycles = 0;
    while (!all_up()) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $fatal(1, "POWER FAIL: partitions not up %s (ret_up %b)", phase, ret_up);
      end
    end
  endtask

  task automatic wait_until_answered(input string phase);
    int cycles = 0;
    while (outstanding() != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > 40000) begin
        $fatal(1, "POWER FAIL: %0d gets unanswered %s", outstanding(), phase);
      end
    end
  endtask

  task automatic offer_gets(input int round);
    for (int p = 0; p < PARTS; p++) begin
      offer(p, 3, 16 * round + 1, 5 + 97 * p, 40);
      offer(p, 17, 16 * round + 2, 4096 + 512 * p + 9, 512);
      offer(p, 3, 16 * round + 3, 32760 - p, 24);
    end
  endtask

  // The first get of source 17 starts in bank 0 and sends six flits before the hammer stops it,
  // and the get of source 3 keeps to banks 0 to 3. The gets of source HELD wait for credits.
  task automatic offer_gets_in_flight(input int round);
    for (int p = 0; p < PARTS; p++) begin
      offer(p, 17, 16 * round + 1, 4096 + 512 * p + 9, 512);
      offer(p, 3, 16 * round + 2, 265 + 128 * p, 40);
      offer(p, HELD, 16 * round + 3, 777 + 1000 * p, 200);
      offer(p, HELD, 16 * round + 4, 32760 - p, 24);
      offer(p, 17, 16 * round + 5, 2000 + 300 * p, 100);
    end
  endtask

`define RGR_STILL_UNKNOWN(p) \
    dut.u_part``p``.u_rail_loss.count_unknown(); \
    $display("%t: partition %0d: %0d of %0d listed signals still unknown once up", $time, p, \
             dut.u_part``p``.u_rail_loss.unknown, dut.u_part``p``.u_rail_loss.listed);

  int in_flight_queued [PARTS];
  int in_flight_sending [PARTS];
  int in_flight = 0;
  int answered_at_write;
  int offered_off = 0;
  int answered_before_up;

  initial begin
    logic [31:0] value;
    int cycles;
    bit set_up;

    // Cold start with the rail up, both resets at their minimum length
    repeat (48) @(negedge clk);
    rst_n = 1'b1;
    rrst_n = 1'b1;
    reset_done = 1'b1;
    wait_until_up("after reset");

    // Traffic
    write_lines(0, 2048);
    write_lines(8184, 8);
    offer_gets(0);
    wait_until_answered("before power-off");
    $display("%t: %0d gets answered before power-off", $time, answered);

    // Gets in flight on every partition
    local_mode = LOCAL_HAMMER;
    repeat (8) @(negedge clk);
    offer_gets_in_flight(1);
    cycles = 0;
    do begin
      @(negedge clk);
      set_up = 1'b1;
      for (int p = 0; p < PARTS; p++) begin
        set_up &= offered[p].size() == 0 && queued_gets(p) != 0 && sending_gets(p) != 0;
      end
      if (++cycles > 5000) begin
        $fatal(1, "POWER FAIL: gets not in flight on every partition before the power-down write");
      end
    end while (!set_up);

    // Power-down through the register port. The gets in flight are counted when the write is
    // acknowledged, that is after it has reached the sequencer.
    fork
      register_access(1'b1, 8'h00, 32'h1, value);
      begin
        wait (reg_ack === 1'b1);
        answered_at_write = answered;
        for (int p = 0; p < PARTS; p++) begin
          in_flight_queued[p] = queued_gets(p);
          in_flight_sending[p] = sending_gets(p);
          in_flight += in_flight_queued[p] + in_flight_sending[p];
          $display("%t: partition %0d holds %0d gets at the power-down write, %0d queued and %0d sending",
                   $time, p, in_flight_queued[p] + in_flight_sending[p], in_flight_queued[p],
                   in_flight_sending[p]);
          if (in_flight_queued[p] == 0 || in_flight_sending[p] == 0) begin
            errors++;
            $error("partition %0d: no queued or no sending get at the power-down write", p);
          end
        end
      end
    join

    // The drain waits for the withheld credits and for the hammered bank.
    repeat (40) @(negedge clk);
    register_access(1'b0, 8'h04, 32'h0, value);
    if (value[3:0] !== 4'd2) begin
      errors++;
      $error("POWER_STATUS %h with gets in flight, expected state DRAIN", value);
    end
    register_access(1'b0, 8'h08, 32'h0, value);
    if (value[3:0] !== 4'b0000 || value[7:4] !== 4'b1111) begin
      errors++;
      $error("PART_STATUS %h with gets in flight, expected every partition up and none idle", value);
    end
    if (req_ready !== '0) begin
      errors++;
      $error("request links read ready %b during the drain", req_ready);
    end
    withhold = 1'b0;
    local_mode = LOCAL_IDLE;

    // Clamps close once the drain has answered every get that transferred.
    cycles = 0;
    while (ret_up !== '0) begin
      @(negedge clk);
      for (int p = 0; p < PARTS; p++) begin
        if (ret_up[p] !== 1'b1 && !closed[p]) begin
          closed[p] = 1'b1;
          for (int s = 0; s < SOURCES; s++) begin
            if (pending[p][s].size() != 0) begin
              errors++;
              $error("partition %0d source %0d: %0d gets unanswered when the clamps closed", p, s,
                     pending[p][s].size());
            end
          end
        end
      end
      if (++cycles > 20000) begin
        $fatal(1, "POWER FAIL: clamps not closed after the power-down write (ret_up %b)", ret_up);
      end
    end
    if (answered - answered_at_write != in_flight) begin
      errors++;
      $error("%0d gets answered in the drain, expected the %0d in flight at the power-down write",
             answered - answered_at_write, in_flight);
    end
    watch = 1'b1;
    cycles = 0;
    while (!rail_off) begin
      @(negedge clk);
      if (++cycles > 20000) begin
        $fatal(1, "POWER FAIL: no power-off request after the power-down write");
      end
    end

    // A get offered at each closed clamp must wait for power-up.
    local_mode = LOCAL_SWEEP;
    for (int p = 0; p < PARTS; p++) begin
      offer(p, 9, 200 + p, 3000 + 37 * p, 100);
      offered_off++;
    end
    repeat (OFF_CYCLES) @(negedge clk);
    register_access(1'b0, 8'h04, 32'h0, value);
    if (value[3:0] !== 4'd5 || value[5] !== 1'b1 || value[6] !== 1'b0) begin
      errors++;
      $error("POWER_STATUS %h while off, expected state OFF with the request up and the rail down", value);
    end
    register_access(1'b0, 8'h08, 32'h0, value);
    if (value[7:4] !== 4'b0000) begin
      errors++;
      $error("PART_STATUS %h while off, expected no partition up", value);
    end
    for (int p = 0; p < PARTS; p++) begin
      if (offered[p].size() != 1) begin
        errors++;
        $error("partition %0d: the get offered at the closed clamp is gone", p);
      end
    end

    // Power-up through the register port
    answered_before_up = answered;
    register_access(1'b1, 8'h00, 32'h2, value);
    local_mode = LOCAL_IDLE;
    cycles = 0;
    while (closed != '0) begin
      @(negedge clk);
      for (int p = 0; p < PARTS; p++) begin
        if (ret_up[p] === 1'b1) begin
          closed[p] = 1'b0;
        end
      end
      if (++cycles > 20000) begin
        $fatal(1, "POWER FAIL: partitions not up after power-up (ret_up %b)", ret_up);
      end
    end
    watch = 1'b0;
    up_again = 1'b1;
    `RGR_STILL_UNKNOWN(0)
    `RGR_STILL_UNKNOWN(1)
    `RGR_STILL_UNKNOWN(2)
    `RGR_STILL_UNKNOWN(3)
    offer_gets(2);
    wait_until_answered("after power-up");
    repeat (20) @(negedge clk);
    if (answered - answered_before_up != offered_off + 3 * PARTS) begin
      errors++;
      $error("%0d gets completed after power-up, expected %0d", answered - answered_before_up,
             offered_off + 3 * PARTS);
    end

    $display("%t: gets in flight at the power-down write %0d %0d %0d %0d, answered in the drain %0d",
             $time, in_flight_queued[0] + in_flight_sending[0], in_flight_queued[1] + in_flight_sending[1],
             in_flight_queued[2] + in_flight_sending[2], in_flight_queued[3] + in_flight_sending[3],
             answered_before_up - answered_at_write);
    $display("%t: gets offered while off %0d, completed after power-up %0d, %0d local reads checked",
             $time, offered_off, answered - answered_before_up, local_checked);
    if (local_checked == 0) begin
      errors++;
      $error("no local read ran while the rail was off");
    end
    if (errors != 0 || output_unknown != 0 || bank_unknown != 0 || input_unknown != 0 ||
        closed_transfers != 0 || closed_ready != 0) begin
      $fatal(1, "POWER FAIL: %0d errors, %0d cycles with unknown outputs, %0d with unknown bank inputs, %0d with unknown partition inputs, %0d with a closed link not refusing",
             errors, output_unknown, bank_unknown, input_unknown, closed_ready + closed_transfers);
    end
`ifndef RGR_RAIL
    $fatal(1, "POWER FAIL: no list of the partitions' nets was given, so only their outputs went unknown");
`endif
    $display("POWER PASS: %0d gets, %0d local reads, nothing unknown while off or once up again, no unknown control output",
             answered, local_checked);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (TIMEOUT) @(negedge clk);
    $fatal(1, "POWER FAIL: watchdog");
  end

endmodule

// RAIL LOSS
// Bound into every partition. While the rail is off every net that the partition drives is
// forced to X, from the list that the make rule writes for the view under test (rgr_rail.svh).
// Input pins are not on it, because the simulator merges a port with the net outside, and
// forcing one would force the top's net. Register file words are forced like nets. A flop or
// clock gate of the netlist takes X from a change of its timing-check notifier, which the cell
// models answer with X. The notifiers change again at rail-good, just before the release, so
// the partition starts up from X.
module rgr_rail_loss;

`ifdef RGR_RAIL
`define RAIL_LIST `include "rgr_rail.svh"
`else
`define RAIL_LIST \
  `RAIL_NET(req_ready) `RAIL_NET(ret_flit) `RAIL_NET(ret_hdr) `RAIL_NET(ret_valid) `RAIL_NET(ret_up) \
  `RAIL_NET(lane_req_valid) `RAIL_NET(lane_req_addr) `RAIL_NET(idle) `RAIL_NET(err) `RAIL_NET(scan_out)
`endif

  int listed;
  int unknown;

  task automatic count_unknown();
    listed = 0;
    unknown = 0;
`define RAIL_NET(name) listed++; unknown += $isunknown(rgr_part.name);
`define RAIL_FLOP(name)
    `RAIL_LIST
`undef RAIL_NET
`undef RAIL_FLOP
  endtask

  always @(rgr_power_tb.rail_off) begin
    if (rgr_power_tb.rail_off) begin
`define RAIL_NET(name) force rgr_part.name = 'x;
`define RAIL_FLOP(name) rgr_part.name.notifier = rgr_part.name.notifier !== 1'b1;
      `RAIL_LIST
`undef RAIL_NET
    end else begin
      count_unknown();
      $display("%t: %m: %0d of %0d listed signals unknown at rail-good", $time, unknown, listed);
      if (unknown != listed) begin
        rgr_power_tb.errors++;
        $error("%m: the rail loss left %0d listed signals known", listed - unknown);
      end
`define RAIL_NET(name)
      `RAIL_LIST
`undef RAIL_NET
`undef RAIL_FLOP
`define RAIL_NET(name) release rgr_part.name;
`define RAIL_FLOP(name)
      `RAIL_LIST
`undef RAIL_NET
`undef RAIL_FLOP
    end
  end

`undef RAIL_LIST

endmodule
