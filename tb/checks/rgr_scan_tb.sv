// Scan shift through every chain of one level's netlist.
`timescale 1ns/1ps

module rgr_scan_tb;

  import rgr_pkg::*;

`ifdef RGR_SCAN_TOP
  localparam int SCAN_W = TOP_SCAN_W;
`else
  localparam int SCAN_W = PART_CHAINS;
`endif
  localparam int MAX_CHAINS = 64;
  localparam int EXTRA = 160;                 // compared bits past the longest chain
  localparam int HISTORY = 4096;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic rst_n = 1'b1;
  logic [SCAN_W-1:0] scan_in = '0;
  wire  [SCAN_W-1:0] scan_out;

  // DUT
`ifdef RGR_SCAN_TOP
  wire pwr_off_req;

  rgr_top dut (
    .clk         (clk),
    .rclk        (clk),
    .rst_n       (rst_n),
    .rrst_n      (rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pwr_off_req (pwr_off_req)
  );
`else
  rgr_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // CHAIN TABLE
  int chains;
  int port [MAX_CHAINS];
  int length [MAX_CHAINS];
  int invert [MAX_CHAINS];
  int longest;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $fatal(1, "no chain table (+chains=N and +chainI_port, _length, _invert)");
    end
    longest = 0;
    for (int i = 0; i < chains; i++) begin
      if (!$value$plusargs($sformatf("chain%0d_port=%%d", i), port[i]) ||
          !$value$plusargs($sformatf("chain%0d_length=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", i), invert[i])) begin
        $fatal(1, "chain %0d is missing from the table", i);
      end
      if (port[i] >= SCAN_W || length[i] < 1) begin
        $fatal(1, "chain %0d has port %0d and length %0d", i, port[i], length[i]);
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    if (longest + EXTRA > HISTORY) begin
      $fatal(1, "chain of %0d flops is longer than the bench keeps", longest);
    end
  end

  // SHIFT
  // Each chain gets its own 31-bit LFSR stream, and the bit driven before edge t
  // must come out after edge t + length - 1, inverted where the chain inverts.
  logic stream [MAX_CHAINS][HISTORY];
  logic [30:0] lfsr [MAX_CHAINS];
  int errors = 0;
  int compared = 0;
  int requests = 0;
  int cycle;

  always #5 clk = ~clk;

  initial begin
    logic expected;
    logic seen;

    #1;
    for (int i = 0; i < chains; i++) begin
      lfsr[i] = 31'h5a5a_1234 ^ (31'(port[i]) * 31'h0001_9e37);
    end
    for (cycle = 0; cycle < longest + EXTRA; cycle++) begin
      for (int i = 0; i < chains; i++) begin
        stream[i][cycle % HISTORY] = lfsr[i][0];
        scan_in[port[i]] = lfsr[i][0];
        lfsr[i] = {lfsr[i][29:0], lfsr[i][30] ^ lfsr[i][27]};
      end
      @(posedge clk);
      #2;
      for (int i = 0; i < chains; i++) begin
        if (cycle >= length[i] - 1) begin
          expected = stream[i][(cycle - length[i] + 1) % HISTORY] ^ invert[i][0];
          seen = scan_out[port[i]];
          compared++;
          if (seen !== expected) begin
            errors++;
            if (errors <= 20) begin
              $error("chain %0d (port %0d) after edge %0d: scan_out %b, expected %b",
                     i, port[i], cycle, seen, expected);
            end
          end
        end
      end
`ifdef RGR_SCAN_TOP
      if (pwr_off_req !== 1'b0) begin
        requests++;
        if (requests <= 5) begin
          $error("pwr_off_req is %b after edge %0d", pwr_off_req, cycle);
        end
      end
`endif
      @(negedge clk);
    end

    if (requests != 0) begin
      $fatal(1, "SHIFT FAIL: pwr_off_req left 0 in %0d cycles", requests);
    end
    if (errors != 0 || compared == 0) begin
      $fatal(1, "SHIFT FAIL: %0d of %0d bits wrong", errors, compared);
    end
    $display("SHIFT PASS: %0d chains, longest %0d, %0d bits compared", chains, longest, compared);
    $finish;
  end

  // Watchdog
  initial begin
    #(10ns * (HISTORY + 2 * EXTRA));
    $fatal(1, "SHIFT FAIL: watchdog");
  end

endmodule
