// Bank group: eight banks, their grants and the read muxes of every requester.
module rgr_group
  import rgr_pkg::*;
#(
  parameter int STAMP_W = 10
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_mode,
  input  logic [STAMP_W-1:0]                 stamp,
  input  logic [PARTS-1:0]                   flush,          // partition in reset

  // LANE REQUESTS, FIFOS IN THE GROUP (FOUR LANES)
  input  logic [PARTS-1:0]                   push_valid,
  input  logic [PARTS-1:0][GROUP_LINE_W-1:0] push_addr,

  // HEADS OF SHARED LANE FIFOS (TWO LANES)
  input  logic [PARTS-1:0]                   offer_valid,
  input  logic [PARTS-1:0][GROUP_LINE_W-1:0] offer_addr,
  input  logic [PARTS-1:0][STAMP_W-1:0]      offer_stamp,
  output logic [PARTS-1:0]                   offer_taken,

  // LANE RESPONSES
  output logic [PARTS-1:0]                   rsp_valid,
  output logic [PARTS-1:0][LINE_W-1:0]       rsp_data,      // from the banks' clock, unregistered

  // LOCAL SLOT
  input  logic                               local_valid,
  input  logic                               local_write,
  input  logic [GROUP_LINE_W-1:0]            local_addr,
  input  logic [LINE_W-1:0]                  local_wdata,
  output logic [LINE_W-1:0]                  local_rdata
);

  localparam int BANKS = BANKS_PER_GROUP;
  localparam int BANK_W = $clog2(BANKS);
  localparam int ENTRY_W = STAMP_W + GROUP_LINE_W;

  logic [PARTS-1:0]                   head_valid;
  logic [PARTS-1:0][GROUP_LINE_W-1:0] head_addr;
  logic [PARTS-1:0][STAMP_W-1:0]      head_stamp;
  logic [PARTS-1:0]                   head_pop;

  // REQUEST FIFOS
  if (LANES == 4) begin : g_own_fifo
    for (genvar p = 0; p < PARTS; p++) begin : g_part
      logic [ENTRY_W-1:0] head_entry;

      rgr_lane_fifo #(
        .WIDTH (ENTRY_W),
        .DEPTH (LANE_FIFO_DEPTH)
      ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .flush      (flush[p]),
        .push       (push_valid[p]),
        .push_data  ({stamp, push_addr[p]}),
        .pop        (head_pop[p]),
        .head_valid (head_valid[p]),
        .head_data  (head_entry)
      );

      assign head_stamp[p] = head_entry[ENTRY_W-1:GROUP_LINE_W];
      assign head_addr[p] = head_entry[GROUP_LINE_W-1:0];
    end

    assign offer_taken = '0;

    logic unused_offer;
    assign unused_offer = ^{offer_valid, offer_addr, offer_stamp};
  end else begin : g_shared_fifo
    assign head_valid = offer_valid;
    assign head_addr = offer_addr;
    assign head_stamp = offer_stamp;
    assign offer_taken = head_pop;

    logic unused_push;
    assign unused_push = ^{push_valid, push_addr, stamp};
  end

  // HEAD ORDER
  // The stamps are compared modulo 2**STAMP_W on the registered heads, once for
  // all eight banks. Each pair is compared once and its mirror is the inverse.
  logic [PARTS-1:0][PARTS-1:0] beats;     // p goes before q

  for (genvar p = 0; p < PARTS; p++) begin : g_order_row
    for (genvar q = 0; q < PARTS; q++) begin : g_order_col
      if (p < q) begin : g_upper
        logic [STAMP_W-1:0] gap;

        assign gap = head_stamp[q] - head_stamp[p];
        assign beats[p][q] = !gap[STAMP_W-1];
      end else if (p > q) begin : g_lower
        assign beats[p][q] = !beats[q][p];
      end else begin : g_self
        assign beats[p][q] = 1'b1;
      end
    end
  end

  // BANKS AND GRANTS
  logic [BANKS-1:0][PARTS-1:0]  grant;
  logic [BANKS-1:0]             local_hit;
  logic [BANKS-1:0][LINE_W-1:0] bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PARTS-1:0] request;
    logic [PARTS-1:0] oldest;
    logic [PARTS-1:0] lowest;
    logic             ce;
    logic             we;
    logic [ROW_W-1:0] addr;

    assign local_hit[b] = local_valid && (local_addr[BANK_W-1:0] == BANK_W'(b));

    for (genvar p = 0; p < PARTS; p++) begin : g_request
      assign request[p] = head_valid[p] && (head_addr[p][BANK_W-1:0] == BANK_W'(b));
    end

    always_comb begin
      for (int p = 0; p < PARTS; p++) begin
        oldest[p] = request[p];
        lowest[p] = request[p];
        for (int q = 0; q < PARTS; q++) begin
          if (q != p) begin
            oldest[p] = oldest[p] && (!request[q] || beats[p][q]);
          end
          if (q < p) begin
            lowest[p] = lowest[p] && !request[q];
          end
        end
      end
    end

    // Modulo stamps can order three heads in a circle after a long local run on
    // the bank. No head is then oldest, and the lowest partition is granted so
    // that the bank never stalls.
    always_comb begin
      if (local_hit[b]) begin
        grant[b] = '0;
      end else if (oldest != '0) begin
        grant[b] = oldest;
      end else begin
        grant[b] = lowest;
      end
    end

    assign ce = local_hit[b] || (grant[b] != '0);
    assign we = local_hit[b] && local_write;

    always_comb begin
      addr = {ROW_W{local_hit[b]}} & local_addr[GROUP_LINE_W-1:BANK_W];
      for (int p = 0; p < PARTS; p++) begin
        addr = addr | ({ROW_W{grant[b][p]}} & head_addr[p][GROUP_LINE_W-1:BANK_W]);
      end
    end

    rgr_sram_sp u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (local_wdata),
      .rdata (bank_rdata[b])
    );

    one_grant: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({local_hit[b], grant[b]}));

    local_first: assert property (@(posedge clk) disable iff (!rst_n)
      local_hit[b] |-> ce && (grant[b] == '0));
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_pop
    always_comb begin
      head_pop[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        head_pop[p] = head_pop[p] || grant[b][p];
      end
    end
  end

  // READ SELECTS
  // A select is the grant registered at the bank's own edge, so the read muxes
  // switch with the bank data.
  logic [PARTS-1:0][BANKS-1:0] remote_select;
  logic [BANKS-1:0]            local_select;
  logic                        local_read;

  for (genvar p = 0; p < PARTS; p++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n || flush[p]) begin
        remote_select[p] <= '0;
        rsp_valid[p] <= 1'b0;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          remote_select[p][b] <= grant[b][p];
        end
        rsp_valid[p] <= head_pop[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_select <= '0;
      local_read <= 1'b0;
    end else begin
      local_select <= local_hit & {BANKS{!local_write}};
      local_read <= local_valid && !local_write;
    end
  end

  // READ MUXES
  for (genvar p = 0; p < PARTS; p++) begin : g_rsp_mux
    always_comb begin
      rsp_data[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        rsp_data[p] = rsp_data[p] | (bank_rdata[b] & {LINE_W{remote_select[p][b]}});
      end
    end
  end

  logic [LINE_W-1:0] local_mux;

  always_comb begin
    local_mux = '0;
    for (int b = 0; b < BANKS; b++) begin
      local_mux = local_mux | (bank_rdata[b] & {LINE_W{local_select[b]}});
    end
  end

  // LOCAL READ REGISTER
  logic local_clk;

  rgr_icg u_icg_local (
    .clk         (clk),
    .enable      (local_read || !rst_n),
    .test_enable (scan_mode),
    .gclk        (local_clk)
  );

  always_ff @(posedge local_clk) begin
    if (!rst_n) begin
      local_rdata <= '0;
    end else begin
      local_rdata <= local_mux;
    end
  end

endmodule
