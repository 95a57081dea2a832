// Top level of the remote-get responder: memory, grants, local and register ports, power and clamps.
module rgr_top
  import rgr_pkg::*;
(
  // PARTITION 0 LINKS
  input  logic [REQ_FLIT_W-1:0]          req0_flit,
  input  logic                           req0_valid,
  output logic                           req0_ready,
  output logic [QUAD_W-1:0]              ret0_flit,
  output logic [HDR_W-1:0]               ret0_hdr,
  output logic                           ret0_valid,
  output logic                           ret0_up,
  input  logic                           ret0_credit_valid,
  input  logic [SRC_W-1:0]               ret0_credit_src,

  // PARTITION 1 LINKS
  input  logic [REQ_FLIT_W-1:0]          req1_flit,
  input  logic                           req1_valid,
  output logic                           req1_ready,
  output logic [QUAD_W-1:0]              ret1_flit,
  output logic [HDR_W-1:0]               ret1_hdr,
  output logic                           ret1_valid,
  output logic                           ret1_up,
  input  logic                           ret1_credit_valid,
  input  logic [SRC_W-1:0]               ret1_credit_src,

  // PARTITION 2 LINKS
  input  logic [REQ_FLIT_W-1:0]          req2_flit,
  input  logic                           req2_valid,
  output logic                           req2_ready,
  output logic [QUAD_W-1:0]              ret2_flit,
  output logic [HDR_W-1:0]               ret2_hdr,
  output logic                           ret2_valid,
  output logic                           ret2_up,
  input  logic                           ret2_credit_valid,
  input  logic [SRC_W-1:0]               ret2_credit_src,

  // PARTITION 3 LINKS
  input  logic [REQ_FLIT_W-1:0]          req3_flit,
  input  logic                           req3_valid,
  output logic                           req3_ready,
  output logic [QUAD_W-1:0]              ret3_flit,
  output logic [HDR_W-1:0]               ret3_hdr,
  output logic                           ret3_valid,
  output logic                           ret3_up,
  input  logic                           ret3_credit_valid,
  input  logic [SRC_W-1:0]               ret3_credit_src,

  // LOCAL PIPELINE
  input  logic [GROUPS-1:0]              lp_valid,
  input  logic [GROUPS-1:0]              lp_write,
  input  logic [GROUPS*GROUP_LINE_W-1:0] lp_addr,
  input  logic [GROUPS*LINE_W-1:0]       lp_wdata,
  output logic                           lp_ready,
  output logic [GROUPS-1:0]              lp_rvalid,
  output logic [GROUPS*LINE_W-1:0]       lp_rdata,

  // REGISTER PORT
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [7:0]                     reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,

  // POWER CONTROLLER
  output logic                           pwr_off_req,
  input  logic                           pwr_rail_good,

  // CLOCKS, RESETS AND TEST
  input  logic                           clk,
  input  logic                           rclk,
  input  logic                           rst_n,
  input  logic                           rrst_n,
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [TOP_SCAN_W-1:0]          scan_in,
  output logic [TOP_SCAN_W-1:0]          scan_out
);

  localparam int STAMP_W = 10;
  localparam int LANE_ADDR_W = LINE_ADDR_W * LANES;
  localparam int LANE_DATA_W = LINE_W * LANES;
  localparam int OWN_CHAINS = TOP_SCAN_W - PARTS * PART_CHAINS;

  // RESETS
  logic rst_clk_n;          // rst_n on clk
  logic rst_rclk_n;         // rst_n on rclk, for the power-off request and register answers
  logic rrst_rclk_n;        // rrst_n on rclk

  rgr_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_clk_n)
  );

  rgr_reset_sync u_rst_rclk_sync (
    .clk       (rclk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_rclk_n)
  );

  rgr_reset_sync u_rrst_sync (
    .clk       (rclk),
    .rst_in_n  (rrst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rrst_rclk_n)
  );

  // LINK PORTS
  logic [PARTS-1:0][REQ_FLIT_W-1:0] req_flit;
  logic [PARTS-1:0]                 req_valid;
  logic [PARTS-1:0]                 req_ready;
  logic [PARTS-1:0][QUAD_W-1:0]     ret_flit;
  logic [PARTS-1:0][HDR_W-1:0]      ret_hdr;
  logic [PARTS-1:0]                 ret_valid;
  logic [PARTS-1:0]                 ret_up;
  logic [PARTS-1:0]                 credit_valid;
  logic [PARTS-1:0][SRC_W-1:0]      credit_src;
  logic [PARTS-1:0]                 credit_offered;

  assign req_flit = {req3_flit, req2_flit, req1_flit, req0_flit};
  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign credit_offered = {ret3_credit_valid, ret2_credit_valid, ret1_credit_valid, ret0_credit_valid};
  assign credit_src = {ret3_credit_src, ret2_credit_src, ret1_credit_src, ret0_credit_src};

  // A port refuses every transfer from the edge at which the reset reaches the logic behind it,
  // one edge before the clamps close. A credit counts only while the network sees the link up.
  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready & {PARTS{rst_clk_n}};
  assign credit_valid = credit_offered & ret_up;
  assign {ret3_flit, ret2_flit, ret1_flit, ret0_flit} = ret_flit;
  assign {ret3_hdr, ret2_hdr, ret1_hdr, ret0_hdr} = ret_hdr;
  assign {ret3_valid, ret2_valid, ret1_valid, ret0_valid} = ret_valid;
  assign {ret3_up, ret2_up, ret1_up, ret0_up} = ret_up;

  // POWER SEQUENCER
  logic             drain;
  logic             iso_en;
  logic             part_rst_n;
  logic             power_down;
  logic             power_up;
  logic [3:0]       power_state;
  logic             up_pending;
  logic             off_req_seen;
  logic             rail_good_seen;
  logic [PARTS-1:0] idle;
  logic [PARTS-1:0] idle_seen;

  rgr_power u_power (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .power_down     (power_down),
    .power_up       (power_up),
    .idle           (idle_seen),
    .state          (power_state),
    .up_pending     (up_pending),
    .off_req_seen   (off_req_seen),
    .rail_good_seen (rail_good_seen),
    .drain          (drain),
    .iso_en         (iso_en),
    .part_rst_n     (part_rst_n),
    .rclk           (rclk),
    .rrst_n         (rrst_rclk_n),
    .rst_rclk_n     (rst_rclk_n),
    .scan_mode      (scan_mode),
    .pwr_rail_good  (pwr_rail_good),
    .pwr_off_req    (pwr_off_req)
  );

  // PARTITION CONTROL
  // The sequencer's outputs are registered again beside each partition, and
  // the partitions' flags once after their clamps, because both cross the die.
  // Each clamp row has an enable register of its own, since a row holds up to
  // 590 clamps.
  logic [PARTS-1:0][ERR_W-1:0] err;
  logic [PARTS-1:0]            part_drain;
  logic [PARTS-1:0]            part_reset_n;
  logic [PARTS-1:0]            north_iso;
  logic [PARTS-1:0]            south_iso;
  logic [PARTS-1:0]            up_seen;
  logic [PARTS-1:0][ERR_W-1:0] err_seen;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      part_drain <= '1;
      part_reset_n <= '0;
      north_iso <= '1;
      south_iso <= '1;
      idle_seen <= '0;
      up_seen <= '0;
      err_seen <= '0;
    end else begin
      part_drain <= {PARTS{drain}};
      part_reset_n <= {PARTS{part_rst_n}};
      north_iso <= {PARTS{iso_en}};
      south_iso <= {PARTS{iso_en}};
      idle_seen <= idle;
      up_seen <= ret_up;
      err_seen <= err;
    end
  end

  // REGISTER PORT

  rgr_regs u_regs (
    .rclk           (rclk),
    .rrst_n         (rrst_rclk_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .rst_rclk_n     (rst_rclk_n),
    .power_state    (power_state),
    .up_pending     (up_pending),
    .off_req_seen   (off_req_seen),
    .rail_good_seen (rail_good_seen),
    .part_idle      (idle_seen),
    .part_up        (up_seen),
    .part_err       (err_seen),
    .power_down     (power_down),
    .power_up       (power_up)
  );

  // PARTITIONS
  logic [PARTS-1:0]                  part_req_ready;
  logic [PARTS-1:0][QUAD_W-1:0]      part_ret_flit;
  logic [PARTS-1:0][HDR_W-1:0]       part_ret_hdr;
  logic [PARTS-1:0]                  part_ret_valid;
  logic [PARTS-1:0]                  part_ret_up;
  logic [PARTS-1:0][LANES-1:0]       part_lane_valid;
  logic [PARTS-1:0][LANE_ADDR_W-1:0] part_lane_addr;
  logic [PARTS-1:0]                  part_idle;
  logic [PARTS-1:0][ERR_W-1:0]       part_err;
  logic [PARTS-1:0][PART_CHAINS-1:0] part_scan_out;
  logic [PARTS-1:0][LANES-1:0]       lane_rsp_valid;
  logic [PARTS-1:0][LANE_DATA_W-1:0] lane_rsp_data;

  rgr_part u_part0 (
    .clk              (clk),
    .rst_n            (part_reset_n[0]),
    .req_flit         (req_flit[0]),
    .req_valid        (req_valid[0]),
    .req_ready        (part_req_ready[0]),
    .ret_flit         (part_ret_flit[0]),
    .ret_hdr          (part_ret_hdr[0]),
    .ret_valid        (part_ret_valid[0]),
    .ret_up           (part_ret_up[0]),
    .ret_credit_valid (credit_valid[0]),
    .ret_credit_src   (credit_src[0]),
    .lane_req_valid   (part_lane_valid[0]),
    .lane_req_addr    (part_lane_addr[0]),
    .lane_rsp_valid   (lane_rsp_valid[0]),
    .lane_rsp_data    (lane_rsp_data[0]),
    .drain            (part_drain[0]),
    .idle             (part_idle[0]),
    .err              (part_err[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (part_scan_out[0])
  );

  rgr_part u_part1 (
    .clk              (clk),
    .rst_n            (part_reset_n[1]),
    .req_flit         (req_flit[1]),
    .req_valid        (req_valid[1]),
    .req_ready        (part_req_ready[1]),
    .ret_flit         (part_ret_flit[1]),
    .ret_hdr          (part_ret_hdr[1]),
    .ret_valid        (part_ret_valid[1]),
    .ret_up           (part_ret_up[1]),
    .ret_credit_valid (credit_valid[1]),
    .ret_credit_src   (credit_src[1]),
    .lane_req_valid   (part_lane_valid[1]),
    .lane_req_addr    (part_lane_addr[1]),
    .lane_rsp_valid   (lane_rsp_valid[1]),
    .lane_rsp_data    (lane_rsp_data[1]),
    .drain            (part_drain[1]),
    .idle             (part_idle[1]),
    .err              (part_err[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (part_scan_out[1])
  );

  rgr_part u_part2 (
    .clk              (clk),
    .rst_n            (part_reset_n[2]),
    .req_flit         (req_flit[2]),
    .req_valid        (req_valid[2]),
    .req_ready        (part_req_ready[2]),
    .ret_flit         (part_ret_flit[2]),
    .ret_hdr          (part_ret_hdr[2]),
    .ret_valid        (part_ret_valid[2]),
    .ret_up           (part_ret_up[2]),
    .ret_credit_valid (credit_valid[2]),
    .ret_credit_src   (credit_src[2]),
    .lane_req_valid   (part_lane_valid[2]),
    .lane_req_addr    (part_lane_addr[2]),
    .lane_rsp_valid   (lane_rsp_valid[2]),
    .lane_rsp_data    (lane_rsp_data[2]),
    .drain            (part_drain[2]),
    .idle             (part_idle[2]),
    .err              (part_err[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (part_scan_out[2])
  );

  rgr_part u_part3 (
    .clk              (clk),
    .rst_n            (part_reset_n[3]),
    .req_flit         (req_flit[3]),
    .req_valid        (req_valid[3]),
    .req_ready        (part_req_ready[3]),
    .ret_flit         (part_ret_flit[3]),
    .ret_hdr          (part_ret_hdr[3]),
    .ret_valid        (part_ret_valid[3]),
    .ret_up           (part_ret_up[3]),
    .ret_credit_valid (credit_valid[3]),
    .ret_credit_src   (credit_src[3]),
    .lane_req_valid   (part_lane_valid[3]),
    .lane_req_addr    (part_lane_addr[3]),
    .lane_rsp_valid   (lane_rsp_valid[3]),
    .lane_rsp_data    (lane_rsp_data[3]),
    .drain            (part_drain[3]),
    .idle             (part_idle[3]),
    .err              (part_err[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (part_scan_out[3])
  );

  // CLAMPS
  // Every partition output passes one clamp before it reaches a port or the
  // top's logic, because the partitions' outputs float while their rail is off.
  logic [PARTS-1:0]                  north_open;
  logic [PARTS-1:0]                  south_open;
  logic [PARTS-1:0][LANES-1:0]       lane_valid;
  logic [PARTS-1:0][LANE_ADDR_W-1:0] lane_addr;
  logic [PARTS-1:0][PART_CHAINS-1:0] chain_out;

  for (genvar p = 0; p < PARTS; p++) begin : g_clamp
    assign north_open[p] = !north_iso[p] || scan_mode;
    assign south_open[p] = !south_iso[p] || scan_mode;

    rgr_clamp #(.WIDTH(1)) u_clamp_req_ready (
      .in   (part_req_ready[p]),
      .open (north_open[p]),
      .out  (req_ready[p])
    );

    rgr_clamp #(.WIDTH(QUAD_W)) u_clamp_ret_flit (
      .in   (part_ret_flit[p]),
      .open (north_open[p]),
      .out  (ret_flit[p])
    );

    rgr_clamp #(.WIDTH(HDR_W)) u_clamp_ret_hdr (
      .in   (part_ret_hdr[p]),
      .open (north_open[p]),
      .out  (ret_hdr[p])
    );

    rgr_clamp #(.WIDTH(1)) u_clamp_ret_valid (
      .in   (part_ret_valid[p]),
      .open (north_open[p]),
      .out  (ret_valid[p])
    );

    rgr_clamp #(.WIDTH(1)) u_clamp_ret_up (
      .in   (part_ret_up[p]),
      .open (north_open[p]),
      .out  (ret_up[p])
    );

    rgr_clamp #(.WIDTH(LANES)) u_clamp_lane_valid (
      .in   (part_lane_valid[p]),
      .open (south_open[p]),
      .out  (lane_valid[p])
    );

    rgr_clamp #(.WIDTH(LANE_ADDR_W)) u_clamp_lane_addr (
      .in   (part_lane_addr[p]),
      .open (south_open[p]),
      .out  (lane_addr[p])
    );

    rgr_clamp #(.WIDTH(1)) u_clamp_idle (
      .in   (part_idle[p]),
      .open (south_open[p]),
      .out  (idle[p])
    );

    rgr_clamp #(.WIDTH(ERR_W)) u_clamp_err (
      .in   (part_err[p]),
      .open (south_open[p]),
      .out  (err[p])
    );

    rgr_clamp #(.WIDTH(PART_CHAINS)) u_clamp_scan_out (
      .in   (part_scan_out[p]),
      .open (south_open[p]),
      .out  (chain_out[p])
    );
  end

  // SCAN
  // The top's own chains are stitched at layout.
  assign scan_out = {{OWN_CHAINS{1'b0}}, chain_out};

  logic unused_scan;
  assign unused_scan = ^scan_in[TOP_SCAN_W-1:PARTS*PART_CHAINS];

  // ENTRY STAMPS
  logic [STAMP_W-1:0] stamp;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 1'b1;
    end
  end

  // LOCAL PORT
  logic [GROUPS-1:0]                      slot_write;
  logic [GROUPS-1:0][BANKS_PER_GROUP-1:0] slot_bank;
  logic [GROUPS-1:0][ROW_W-1:0]           slot_row;
  logic [GROUPS-1:0][LINE_W-1:0]          slot_wdata;
  logic [GROUPS-1:0][LINE_W-1:0]          slot_rdata;
  logic                                   local_ready;

  // The slots are held in reset from the same edge, so they take nothing that the port refuses.
  assign lp_ready = local_ready && rst_clk_n;

  rgr_local u_local (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .scan_mode  (scan_mode),
    .lp_valid   (lp_valid),
    .lp_write   (lp_write),
    .lp_addr    (lp_addr),
    .lp_wdata   (lp_wdata),
    .lp_ready   (local_ready),
    .lp_rvalid  (lp_rvalid),
    .lp_rdata   (lp_rdata),
    .slot_write (slot_write),
    .slot_bank  (slot_bank),
    .slot_row   (slot_row),
    .slot_wdata (slot_wdata),
    .slot_rdata (slot_rdata)
  );

  // BANK GROUPS
  logic [GROUPS-1:0][PARTS-1:0]                      push_valid;
  logic [GROUPS-1:0][PARTS-1:0][GROUP_LINE_W-1:0]    push_addr;
  logic [GROUPS-1:0][PARTS-1:0][BANKS_PER_GROUP-1:0] offer_bank;
  logic [GROUPS-1:0][PARTS-1:0][ROW_W-1:0]           offer_row;
  logic [GROUPS-1:0][PARTS-1:0][PARTS-1:0]           offer_order;
  logic [GROUPS-1:0][PARTS-1:0]                      offer_taken;
  logic [GROUPS-1:0][PARTS-1:0]                      rsp_valid;
  logic [GROUPS-1:0][PARTS-1:0][LINE_W-1:0]          rsp_data;
  logic [PARTS-1:0]                                  flush;       // partition in reset

  assign flush = ~part_reset_n;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    rgr_group #(
      .STAMP_W (STAMP_W)
    ) u_group (
      .clk         (clk),
      .rst_n       (rst_clk_n),
      .scan_mode   (scan_mode),
      .stamp       (stamp),
      .flush       (flush),
      .push_valid  (push_valid[g]),
      .push_addr   (push_addr[g]),
      .offer_bank  (offer_bank[g]),
      .offer_row   (offer_row[g]),
      .offer_order (offer_order[g]),
      .offer_taken (offer_taken[g]),
      .rsp_valid   (rsp_valid[g]),
      .rsp_data    (rsp_data[g]),
      .local_bank  (slot_bank[g]),
      .local_write (slot_write[g]),
      .local_row   (slot_row[g]),
      .local_wdata (slot_wdata[g]),
      .local_rdata (slot_rdata[g])
    );
  end

  // LANES TO GROUPS
  if (LANES == 4) begin : g_four_lanes
    // Lane g reads group g only, and its FIFOs sit in the group.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      for (genvar p = 0; p < PARTS; p++) begin : g_part
        assign push_valid[g][p] = lane_valid[p][g];
        assign push_addr[g][p] = lane_addr[p][g*LINE_ADDR_W+2 +: GROUP_LINE_W];
        assign offer_bank[g][p] = '0;
        assign offer_row[g][p] = '0;
        assign offer_order[g][p] = '0;
        assign lane_rsp_valid[p][g] = rsp_valid[g][p];
        assign lane_rsp_data[p][g*LINE_W +: LINE_W] = rsp_data[g][p];
      end
    end

    // The group bits of a lane address are the lane's own number.
    logic unused_lane;
    assign unused_lane = ^{offer_taken, lane_addr};
  end else begin : g_two_lanes
    // Lane k reads groups k and k + 2 through one FIFO per partition, whose
    // head is offered only to the group that it names, so lines return in
    // order. A FIFO entry is the row, then the upper group bit and the bank.
    localparam int ENTRY_ADDR_W = GROUP_LINE_W + 1;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic [PARTS-1:0]                        lane_push;
      logic [PARTS-1:0][ENTRY_ADDR_W-1:0]      lane_push_addr;
      logic [PARTS-1:0][2*BANKS_PER_GROUP-1:0] head_target;
      logic [PARTS-1:0][ROW_W-1:0]             head_row;
      logic [PARTS-1:0][PARTS-1:0]             head_order;
      logic [PARTS-1:0]                        pop;

      for (genvar p = 0; p < PARTS; p++) begin : g_part
        logic [LINE_ADDR_W-1:0] line;
        logic                   unused_line;

        // Bit 0 of a lane address is the lane's own number.
        assign line = lane_addr[p][k*LINE_ADDR_W +: LINE_ADDR_W];
        assign unused_line = line[0];

        assign lane_push[p] = lane_valid[p][k];
        assign lane_push_addr[p] = {line[LINE_ADDR_W-1:5], line[1], line[4:2]};
        assign pop[p] = offer_taken[k][p] || offer_taken[k+2][p];
        assign lane_rsp_valid[p][k] = rsp_valid[k][p] || rsp_valid[k+2][p];
        assign lane_rsp_data[p][k*LINE_W +: LINE_W] = rsp_data[k][p] | rsp_data[k+2][p];
      end

      rgr_lane_queues #(
        .ADDR_W  (ENTRY_ADDR_W),
        .STAMP_W (STAMP_W)
      ) u_queues (
        .clk         (clk),
        .rst_n       (rst_clk_n),
        .stamp       (stamp),
        .flush       (flush),
        .push_valid  (lane_push),
        .push_addr   (lane_push_addr),
        .pop         (pop),
        .head_target (head_target),
        .head_row    (head_row),
        .head_order  (head_order)
      );

      for (genvar h = 0; h < 2; h++) begin : g_half
        for (genvar p = 0; p < PARTS; p++) begin : g_part
          assign offer_bank[k+2*h][p] = head_target[p][h*BANKS_PER_GROUP +: BANKS_PER_GROUP];
          assign offer_row[k+2*h][p] = head_row[p];
          assign push_valid[k+2*h][p] = 1'b0;
          assign push_addr[k+2*h][p] = '0;
        end
        assign offer_order[k+2*h] = head_order;
      end
    end
  end

endmodule
