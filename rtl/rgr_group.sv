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
  input  logic [PARTS-1:0][PARTS-1:0]        offer_order,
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

  logic [PARTS-1:0]                   head_valid;
  logic [PARTS-1:0][GROUP_LINE_W-1:0] head_addr;
  logic [PARTS-1:0][PARTS-1:0]        head_order;   // p entered before q
  logic [PARTS-1:0]                   head_pop;

  // REQUEST FIFOS
  if (LANES == 4) begin : g_own_fifo
    rgr_lane_queues #(
      .ADDR_W  (GROUP_LINE_W),
      .STAMP_W (STAMP_W)
    ) u_queues (
      .clk        (clk),
      .rst_n      (rst_n),
      .stamp      (stamp),
      .flush      (flush),
      .push_valid (push_valid),
      .push_addr  (push_addr),
      .pop        (head_pop),
      .head_valid (head_valid),
      .head_addr  (head_addr),
      .head_order (head_order)
    );

    assign offer_taken = '0;

    logic unused_offer;
    assign unused_offer = ^{offer_valid, offer_addr, offer_order};
  end else begin : g_shared_fifo
    assign head_valid = offer_valid;
    assign head_addr = offer_addr;
    assign head_order = offer_order;
    assign offer_taken = head_pop;

    logic unused_push;
    assign unused_push = ^{push_valid, push_addr, stamp};
  end

  // GRANTS
  // Every head asks for the one bank that its address names, so the grant is
  // decided for each head and only then spread over the banks. A head waits
  // while the local slot holds its bank or an older head asks for the same bank.
  logic [PARTS-1:0][BANK_W-1:0] head_bank;
  logic [PARTS-1:0]             blocked;
  logic [PARTS-1:0][PARTS-1:0]  rival;       // q asks for the bank of p
  logic [PARTS-1:0]             oldest;
  logic [PARTS-1:0]             lowest;
  logic [PARTS-1:0]             beaten;

  for (genvar p = 0; p < PARTS; p++) begin : g_head
    assign head_bank[p] = head_addr[p][BANK_W-1:0];
    assign blocked[p] = local_valid && (local_addr[BANK_W-1:0] == head_bank[p]);

    for (genvar q = 0; q < PARTS; q++) begin : g_rival
      if (q != p) begin : g_other
        assign rival[p][q] = head_valid[q] && (head_bank[q] == head_bank[p]);
      end else begin : g_self
        assign rival[p][q] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      oldest[p] = head_valid[p] && !blocked[p];
      lowest[p] = head_valid[p] && !blocked[p];
      for (int q = 0; q < PARTS; q++) begin
        oldest[p] = oldest[p] && (!rival[p][q] || head_order[p][q]);
        if (q < p) begin
          lowest[p] = lowest[p] && !rival[p][q];
        end
      end
    end
  end

  // Modulo stamps can order three heads in a circle after a long local run on
  // one bank. No head is then oldest, and the lowest partition is granted so
  // that the bank never stalls.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      beaten[p] = 1'b0;
      for (int q = 0; q < PARTS; q++) begin
        beaten[p] = beaten[p] || (rival[p][q] && oldest[q]);
      end
      head_pop[p] = oldest[p] || (lowest[p] && !beaten[p]);
    end
  end

  // BANKS
  logic [BANKS-1:0][PARTS-1:0]  grant;
  logic [BANKS-1:0]             local_hit;
  logic [BANKS-1:0][LINE_W-1:0] bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             ce;
    logic             we;
    logic [ROW_W-1:0] addr;
    logic [PARTS-1:0] asked;

    assign local_hit[b] = local_valid && (local_addr[BANK_W-1:0] == BANK_W'(b));

    for (genvar p = 0; p < PARTS; p++) begin : g_grant
      assign asked[p] = head_valid[p] && (head_bank[p] == BANK_W'(b));
      assign grant[b][p] = head_pop[p] && (head_bank[p] == BANK_W'(b));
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

    bank_served: assert property (@(posedge clk) disable iff (!rst_n)
      (asked != '0) && !local_hit[b] |-> (grant[b] != '0));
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
