// Bank group: eight banks, their grants and the read muxes of every requester.
module rgr_group
  import rgr_pkg::*;
#(
  parameter int STAMP_W = 10,
  localparam int BANKS = BANKS_PER_GROUP
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_mode,
  input  logic [STAMP_W-1:0]                 stamp,
  input  logic [PARTS-1:0]                   flush,        // partition in reset

  // LANE REQUESTS, FIFOS IN THE GROUP (FOUR LANES)
  input  logic [PARTS-1:0]                   push_valid,
  input  logic [PARTS-1:0][GROUP_LINE_W-1:0] push_addr,

  // HEADS OF SHARED LANE FIFOS (TWO LANES)
  input  logic [PARTS-1:0][BANKS-1:0]        offer_bank,   // one-hot, 0 when none
  input  logic [PARTS-1:0][ROW_W-1:0]        offer_row,
  input  logic [PARTS-1:0][PARTS-1:0]        offer_order,
  output logic [PARTS-1:0]                   offer_taken,

  // LANE RESPONSES
  output logic [PARTS-1:0]                   rsp_valid,
  output logic [PARTS-1:0][LINE_W-1:0]       rsp_data,     // 0 in a cycle without a line

  // LOCAL SLOT
  input  logic [BANKS-1:0]                   local_bank,   // one-hot, 0 when idle
  input  logic                               local_write,
  input  logic [ROW_W-1:0]                   local_row,
  input  logic [LINE_W-1:0]                  local_wdata,
  output logic [LINE_W-1:0]                  local_rdata
);

  logic [PARTS-1:0][BANKS-1:0] head_bank;     // one-hot, 0 when empty
  logic [PARTS-1:0][ROW_W-1:0] head_row;
  logic [PARTS-1:0][PARTS-1:0] head_order;    // p entered before q
  logic [PARTS-1:0]            head_pop;

  // REQUEST FIFOS
  if (LANES == 4) begin : g_own_fifo
    rgr_lane_queues #(
      .ADDR_W  (GROUP_LINE_W),
      .STAMP_W (STAMP_W)
    ) u_queues (
      .clk         (clk),
      .rst_n       (rst_n),
      .stamp       (stamp),
      .flush       (flush),
      .push_valid  (push_valid),
      .push_addr   (push_addr),
      .pop         (head_pop),
      .head_target (head_bank),
      .head_row    (head_row),
      .head_order  (head_order)
    );

    assign offer_taken = '0;

    logic unused_offer;
    assign unused_offer = ^{offer_bank, offer_row, offer_order};
  end else begin : g_shared_fifo
    assign head_bank = offer_bank;
    assign head_row = offer_row;
    assign head_order = offer_order;
    assign offer_taken = head_pop;

    logic unused_push;
    assign unused_push = ^{push_valid, push_addr, stamp};
  end

  // BANKS AND GRANTS
  // Requests and the head order come straight from flops. The local slot goes
  // first, then the head that entered its FIFO first.
  logic [BANKS-1:0][PARTS-1:0]  grant;
  logic [BANKS-1:0][LINE_W-1:0] bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PARTS-1:0] request;
    logic [PARTS-1:0] oldest;
    logic [PARTS-1:0] lowest;
    logic             ce;
    logic             we;
    logic [ROW_W-1:0] addr;

    for (genvar p = 0; p < PARTS; p++) begin : g_request
      assign request[p] = head_bank[p][b];
    end

    always_comb begin
      for (int p = 0; p < PARTS; p++) begin
        oldest[p] = request[p];
        lowest[p] = request[p];
        for (int q = 0; q < PARTS; q++) begin
          if (q != p) begin
            oldest[p] = oldest[p] && (!request[q] || head_order[p][q]);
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
      if (local_bank[b]) begin
        grant[b] = '0;
      end else if (oldest != '0) begin
        grant[b] = oldest;
      end else begin
        grant[b] = lowest;
      end
    end

    assign ce = local_bank[b] || (request != '0);
    assign we = local_bank[b] && local_write;

    always_comb begin
      addr = {ROW_W{local_bank[b]}} & local_row;
      for (int p = 0; p < PARTS; p++) begin
        addr = addr | ({ROW_W{grant[b][p]}} & head_row[p]);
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
      $onehot0({local_bank[b], grant[b]}));

    local_served: assert property (@(posedge clk) disable iff (!rst_n)
      local_bank[b] |-> ce && (addr == local_row));

    bank_served: assert property (@(posedge clk) disable iff (!rst_n)
      (request != '0) |-> local_bank[b] || (grant[b] != '0));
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
  logic [PARTS-1:0]            remote_read;
  logic [BANKS-1:0]            local_select;
  logic                        local_read;

  for (genvar p = 0; p < PARTS; p++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n || flush[p]) begin
        remote_select[p] <= '0;
        remote_read[p] <= 1'b0;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          remote_select[p][b] <= grant[b][p];
        end
        remote_read[p] <= head_pop[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_select <= '0;
      local_read <= 1'b0;
    end else begin
      local_select <= local_bank & {BANKS{!local_write}};
      local_read <= (local_bank != '0) && !local_write;
    end
  end

  // READ MUXES
  logic [PARTS-1:0][LINE_W-1:0] remote_mux;

  for (genvar p = 0; p < PARTS; p++) begin : g_rsp_mux
    always_comb begin
      remote_mux[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        remote_mux[p] = remote_mux[p] | (bank_rdata[b] & {LINE_W{remote_select[p][b]}});
      end
    end
  end

  // READ REGISTERS
  // The line is registered at the group's edge before it crosses to the
  // partition, which costs every remote read one cycle (DR-9). The register
  // also loads the cycle after a line, so it returns to 0, which the two-lane
  // OR of two groups relies on.
  for (genvar p = 0; p < PARTS; p++) begin : g_rsp
    logic rsp_clk;

    rgr_icg u_icg_rsp (
      .clk         (clk),
      .enable      (remote_read[p] || rsp_valid[p] || flush[p] || !rst_n),
      .test_enable (scan_mode),
      .gclk        (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      if (!rst_n || flush[p]) begin
        rsp_data[p] <= '0;
      end else begin
        rsp_data[p] <= remote_mux[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush[p]) begin
        rsp_valid[p] <= 1'b0;
      end else begin
        rsp_valid[p] <= remote_read[p];
      end
    end

    rsp_zero: assert property (@(posedge clk) disable iff (!rst_n)
      !rsp_valid[p] |-> (rsp_data[p] == '0));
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
