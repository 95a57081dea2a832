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
  logic watch = 1'b0;           // the rail is off, or the partitions are not yet reset behind it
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
  // The rail follows pwr_off_req after a switch delay, and rail-good follows
  // the rail. While the rail is off every partition output is unknown.
  initial begin
    forever begin
      @(negedge rclk);
      if (pwr_off_req === 1'b1 && pwr_rail_good) begin
        repeat (SWITCH_DELAY) @(negedge rclk);
        rail_off = 1'b1;
        watch = 1'b1;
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

`define RGR_RAIL(p) \
  always @(rail_off) begin \
    if (rail_off) begin \
      force dut.u_part``p``.req_ready = 'x; \
      force dut.u_part``p``.ret_flit = 'x; \
      force dut.u_part``p``.ret_hdr = 'x; \
      force dut.u_part``p``.ret_valid = 'x; \
      force dut.u_part``p``.ret_up = 'x; \
      force dut.u_part``p``.lane_req_valid = 'x; \
      force dut.u_part``p``.lane_req_addr = 'x; \
      force dut.u_part``p``.idle = 'x; \
      force dut.u_part``p``.err = 'x; \
      force dut.u_part``p``.scan_out = 'x; \
    end else begin \
      release dut.u_part``p``.req_ready; \
      release dut.u_part``p``.ret_flit; \
      release dut.u_part``p``.ret_hdr; \
      release dut.u_part``p``.ret_valid; \
      release dut.u_part``p``.ret_up; \
      release dut.u_part``p``.lane_req_valid; \
      release dut.u_part``p``.lane_req_addr; \
      release dut.u_part``p``.idle; \
      release dut.u_part``p``.err; \
      release dut.u_part``p``.scan_out; \
    end \
  end

  `RGR_RAIL(0)
  `RGR_RAIL(1)
  `RGR_RAIL(2)
  `RGR_RAIL(3)

  // UNKNOWN OUTPUTS
  // Every output while the partitions are off, and the control outputs from the end of reset on.
  int output_unknown = 0;
  logic reset_done = 1'b0;

  always @(negedge clk) begin
    if (watch && $isunknown({req_ready, ret_flit, ret_hdr, ret_valid, ret_up, lp_ready, lp_rvalid, lp_rdata,
                             reg_ack, reg_rdata, pwr_off_req, scan_out})) begin
      output_unknown++;
      if (output_unknown <= 5) begin
        $error("unknown block output while the partitions are off: ready %b valid %b up %b lp_ready %b reg_ack %b",
               req_ready, ret_valid, ret_up, lp_ready, reg_ack);
      end
    end else if (reset_done && $isunknown({req_ready, ret_valid, ret_up, lp_ready, lp_rvalid, reg_ack,
                                           pwr_off_req})) begin
      output_unknown++;
      if (output_unknown <= 5) begin
        $error("unknown control output after reset: req_ready %b ret_valid %b ret_up %b lp_ready %b lp_rvalid %b reg_ack %b pwr_off_req %b",
               req_ready, ret_valid, ret_up, lp_ready, lp_rvalid, reg_ack, pwr_off_req);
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

  always @(negedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (req_valid[p] && ready_seen[p]) begin
        pending[p][offered[p][0].source].push_back(offered[p][0]);
        void'(offered[p].pop_front());
        transferred++;
      end
      req_valid[p] = offered[p].size() != 0;
      req_flit[p] = req_valid[p] ? request_flit(offered[p][0]) : '0;
      ready_seen[p] = req_ready[p] === 1'b1;
    end
  end

  // Credits: the full buffer when ret_up rises, then one for each flit taken.
  // Only the sources that the bench uses have a buffer.
  localparam int ACTIVE [3] = '{3, 9, 17};

  int credit_queue [PARTS][$];
  logic [PARTS-1:0] up_before = '0;

  always @(negedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (ret_up[p] !== 1'b1) begin
        credit_queue[p].delete();
      end else if (!up_before[p]) begin
        for (int c = 0; c < CREDITS; c++) begin
          foreach (ACTIVE[a]) begin
            credit_queue[p].push_back(ACTIVE[a]);
          end
        end
      end
      up_before[p] = ret_up[p] === 1'b1;
      credit_valid[p] = credit_queue[p].size() != 0;
      credit_src[p] = credit_valid[p] ? SRC_W'(credit_queue[p].pop_front()) : '0;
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
          credit_queue[p].push_back(source);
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

  // LOCAL PORT
  // Writes fill the lines that gets read. Reads run while the rail is off and
  // are checked against the image.
  logic [LINE_W-1:0] local_expect [GROUPS][$];
  logic local_reads = 1'b0;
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
    if (local_reads && lp_ready === 1'b1) begin
      for (int g = 0; g < GROUPS; g++) begin
        lp_valid[g] = 1'b1;
        lp_write[g] = 1'b0;
        lp_addr[g*GROUP_LINE_W +: GROUP_LINE_W] = GROUP_LINE_W'(local_line % 512);
        local_expect[g].push_back(line_value(4 * (local_line % 512) + g));
      end
      local_line++;
    end else if (local_was_reading) begin
      lp_valid = '0;
    end
    local_was_reading = local_reads;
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

  initial begin
    logic [31:0] value;
    int cycles;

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

    // Power-down through the register port
    register_access(1'b1, 8'h00, 32'h1, value);
    cycles = 0;
    while (!rail_off) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $fatal(1, "POWER FAIL: no power-off request after the power-down write");
      end
    end
    local_reads = 1'b1;

    // A get offered at the closed clamp must wait for power-up.
    offer(0, 9, 200, 777, 100);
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
    if (offered[0].size() != 1) begin
      errors++;
      $error("a get transferred while the clamps were closed");
    end

    // Power-up through the register port
    register_access(1'b1, 8'h00, 32'h2, value);
    local_reads = 1'b0;
    wait_until_up("after power-up");
    watch = 1'b0;
    offer_gets(1);
    wait_until_answered("after power-up");
    repeat (20) @(negedge clk);

    $display("%t: %0d gets answered, %0d local reads checked", $time, answered, local_checked);
    if (local_checked == 0) begin
      errors++;
      $error("no local read ran while the rail was off");
    end
    if (errors != 0 || output_unknown != 0 || bank_unknown != 0) begin
      $fatal(1, "POWER FAIL: %0d errors, %0d cycles with unknown outputs, %0d with unknown bank inputs",
             errors, output_unknown, bank_unknown);
    end
    $display("POWER PASS: %0d gets, %0d local reads, nothing unknown while off, no unknown control output",
             answered, local_checked);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (TIMEOUT) @(negedge clk);
    $fatal(1, "POWER FAIL: watchdog");
  end

endmodule
