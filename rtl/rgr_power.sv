// Power sequencer of the partitions' rail and its handshake with the power controller.
module rgr_power (
  // CLK SIDE
  input  logic                    clk,
  input  logic                    rst_n,            // synchronous to clk
  input  logic                    power_down,       // register write, one cycle
  input  logic                    power_up,         // register write, one cycle
  input  logic [3:0]              idle,             // registered after the clamps
  output logic [3:0]              state,
  output logic                    up_pending,
  output logic                    off_req_seen,
  output logic                    rail_good_seen,
  output logic                    drain,
  output logic                    iso_en,
  output logic                    part_rst_n,

  // RCLK SIDE
  input  logic                    rclk,
  input  logic                    rrst_n,           // synchronous to rclk
  input  logic                    rst_rclk_n,       // rst_n synchronized to rclk
  input  logic                    scan_mode,
  input  logic                    pwr_rail_good,
  output logic                    pwr_off_req
);

  typedef enum logic [3:0] {
    SETTLE     = 4'd0,
    ON         = 4'd1,
    DRAIN      = 4'd2,
    ISOLATE    = 4'd3,
    OFF_WAIT   = 4'd4,
    OFF        = 4'd5,
    UP_WAIT    = 4'd6,
    UP_RESET   = 4'd7,
    UP_RELEASE = 4'd8
  } state_t;

  localparam logic [3:0] SETTLE_LAST = 4'd7;
  localparam logic [3:0] RESET_LAST = 4'd15;
  localparam logic [3:0] CLAMP_OPEN = 4'd4;

  state_t     state_q;
  state_t     state_next;
  logic [3:0] count;
  logic [3:0] count_next;
  logic       want_off;
  logic       all_idle;
  logic       off_req_q;
  logic       rail_good_q;

  // RETURN SYNCHRONIZERS
  rgr_sync u_sync_off_req (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (off_req_q),
    .out   (off_req_seen)
  );

  rgr_sync u_sync_rail_good (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (rail_good_q),
    .out   (rail_good_seen)
  );

  // SEQUENCER
  always_comb begin
    state_next = state_q;
    case (state_q)
      SETTLE: begin
        if (count == SETTLE_LAST) begin
          state_next = UP_WAIT;
        end
      end
      ON: begin
        if (power_down) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (power_up) begin
          state_next = ON;
        end else if (all_idle) begin
          state_next = ISOLATE;
        end
      end
      ISOLATE: begin
        if (off_req_seen) begin
          state_next = OFF_WAIT;
        end
      end
      OFF_WAIT: begin
        if (!rail_good_seen) begin
          state_next = OFF;
        end
      end
      OFF: begin
        if (power_up || up_pending) begin
          state_next = UP_WAIT;
        end
      end
      UP_WAIT: begin
        if (!off_req_seen && rail_good_seen) begin
          state_next = UP_RESET;
        end
      end
      UP_RESET: begin
        if (count == RESET_LAST) begin
          state_next = UP_RELEASE;
        end
      end
      UP_RELEASE: begin
        if (count == CLAMP_OPEN) begin
          state_next = ON;
        end
      end
      default: begin
        state_next = SETTLE;
      end
    endcase
  end

  always_comb begin
    if (state_next != state_q) begin
      count_next = '0;
    end else if (state_q == SETTLE || state_q == UP_RESET || state_q == UP_RELEASE) begin
      count_next = count + 1'b1;
    end else begin
      count_next = count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SETTLE;
      count <= '0;
    end else begin
      state_q <= state_next;
      count <= count_next;
    end
  end

  // IDLE REGISTER
  // The partitions see drain two edges after the state changes, and their idle
  // reaches this register two edges after it rises. A flag counts only after
  // three cycles in DRAIN, so an idle left from a cancelled drain never does.
  logic [1:0] drain_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_age <= '0;
      all_idle <= 1'b0;
    end else begin
      if (state_q != DRAIN) begin
        drain_age <= '0;
      end else if (drain_age != 2'd3) begin
        drain_age <= drain_age + 1'b1;
      end
      all_idle <= (state_q == DRAIN) && (drain_age == 2'd3) && (&idle);
    end
  end

  // A power-up write during the down phase waits for OFF.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_pending <= 1'b0;
    end else if (state_q == OFF) begin
      up_pending <= 1'b0;
    end else if (power_up && (state_q == ISOLATE || state_q == OFF_WAIT)) begin
      up_pending <= 1'b1;
    end
  end

  // OUTPUT REGISTERS
  // Loaded from the next state, so every output changes on the edge that
  // enters its state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b1;
      iso_en <= 1'b1;
      part_rst_n <= 1'b0;
      want_off <= 1'b0;
    end else begin
      drain <= state_next != ON;
      iso_en <= !(state_next == ON || state_next == DRAIN ||
                  (state_next == UP_RELEASE && count_next == CLAMP_OPEN));
      part_rst_n <= state_next == ON || state_next == DRAIN || state_next == UP_RELEASE;
      want_off <= state_next == ISOLATE || state_next == OFF_WAIT || state_next == OFF;
    end
  end

  assign state = state_q;

  // POWER CONTROLLER HANDSHAKE
  // The request flop and its synchronizers are cleared only when both resets
  // are asserted. Either reset alone leaves the request to follow the
  // sequencer, so the rail never moves behind its back.
  logic cold_rst_n;
  logic want_off_seen;

  assign cold_rst_n = rst_rclk_n || rrst_n;

  rgr_sync u_sync_want_off (
    .clk   (rclk),
    .rst_n (cold_rst_n),
    .in    (want_off),
    .out   (want_off_seen)
  );

  always_ff @(posedge rclk) begin
    if (!cold_rst_n) begin
      rail_good_q <= 1'b0;
    end else begin
      rail_good_q <= pwr_rail_good;
    end
  end

  always_ff @(posedge rclk) begin
    if (!cold_rst_n) begin
      off_req_q <= 1'b0;
    end else if (want_off_seen) begin
      off_req_q <= 1'b1;
    end else if (!rail_good_q) begin
      off_req_q <= 1'b0;
    end
  end

  assign pwr_off_req = off_req_q && !scan_mode;

endmodule
