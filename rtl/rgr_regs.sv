// Register port on rclk, with every register reached across a handshake on the clk side.
module rgr_regs
  import rgr_pkg::*;
(
  // RCLK SIDE
  input  logic                        rclk,
  input  logic                        rrst_n,    // synchronous to rclk
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // CLK SIDE
  input  logic                        clk,
  input  logic                        rst_n,    // synchronous to clk
  input  logic                        rst_rclk_n,  // rst_n on rclk
  input  logic [3:0]                  power_state,
  input  logic                        up_pending,
  input  logic                        off_req_seen,
  input  logic                        rail_good_seen,
  input  logic [PARTS-1:0]            part_idle,
  input  logic [PARTS-1:0]            part_up,
  input  logic [PARTS-1:0][ERR_W-1:0] part_err,
  output logic                        power_down,
  output logic                        power_up
);

  localparam logic [7:0] POWER_CTRL = 8'h00;
  localparam logic [7:0] POWER_STATUS = 8'h04;
  localparam logic [7:0] PART_STATUS = 8'h08;
  localparam int DATA_W = 16;                      // widest register

  // Held stable on rclk while the cross request is up
  logic              hold_write;
  logic [7:0]        hold_addr;
  logic [1:0]        hold_wdata;
  logic              cross_req;
  logic              cross_req_seen;

  // Held stable on clk while the cross acknowledge is up
  logic              cross_ack;
  logic              cross_ack_seen;
  logic [DATA_W-1:0] read_data;

  // RCLK SIDE
  // An access starts only once the previous handshake has closed on both
  // clocks, and reg_ack rises when the clk side has answered.
  logic start;
  logic answered;
  logic [DATA_W-1:0] rdata_q;

  assign start = reg_req && !reg_ack && !cross_req && !cross_ack_seen;

  // An answer is taken only while the clk side is out of reset, since an access that its reset
  // cleared may still have answered. The request then stays up and is performed after the reset.
  assign answered = cross_req && cross_ack_seen && rst_rclk_n;

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      hold_write <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
    end else if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata[1:0];
    end
  end

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      rdata_q <= '0;
    end else begin
      if (start) begin
        cross_req <= 1'b1;
      end else if (answered) begin
        cross_req <= 1'b0;
        reg_ack <= 1'b1;
        rdata_q <= read_data;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  assign reg_rdata = {{(32 - DATA_W){1'b0}}, rdata_q};

  rgr_sync u_sync_ack (
    .clk   (rclk),
    .rst_n (rrst_n),
    .in    (cross_ack),
    .out   (cross_ack_seen)
  );

  // Only the two control bits of a write are used.
  logic unused_wdata;
  assign unused_wdata = ^reg_wdata[31:2];

  // CLK SIDE
  logic perform;

  rgr_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (cross_req),
    .out   (cross_req_seen)
  );

  assign perform = cross_req_seen && !cross_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
    end else begin
      cross_ack <= cross_req_seen;
    end
  end

  // Write pulses, power-up taking precedence when both bits are set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_down <= 1'b0;
      power_up <= 1'b0;
    end else begin
      power_down <= perform && hold_write && (hold_addr == POWER_CTRL) && hold_wdata[0] && !hold_wdata[1];
      power_up <= perform && hold_write && (hold_addr == POWER_CTRL) && hold_wdata[1];
    end
  end

  // Partition flags
  // Registered first, because they come from the clamps across the die.
  logic [PARTS-1:0]            idle_q;
  logic [PARTS-1:0]            up_q;
  logic [PARTS-1:0][ERR_W-1:0] err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      up_q <= '0;
      err_q <= '0;
    end else begin
      idle_q <= part_idle;
      up_q <= part_up;
      err_q <= part_err;
    end
  end

  // Read data
  logic [DATA_W-1:0] status;

  always_comb begin
    status = '0;
    if (!hold_write && hold_addr == POWER_STATUS) begin
      status[3:0] = power_state;
      status[4] = up_pending;
      status[5] = off_req_seen;
      status[6] = rail_good_seen;
    end else if (!hold_write && hold_addr == PART_STATUS) begin
      status[3:0] = idle_q;
      status[7:4] = up_q;
      for (int p = 0; p < PARTS; p++) begin
        status[8 + 2*p] = err_q[p][ERR_FIFTH_GET];
        status[9 + 2*p] = err_q[p][ERR_CREDIT_OVERFLOW];
      end
    end
  end

  // Loaded only when an access is performed and read only under the handshake, so it has no
  // reset: an answer that rclk takes early in a reset of the clk side holds the value read.
  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= status;
    end
  end

endmodule
