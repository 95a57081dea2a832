// Request FIFO of one partition lane, with its head in a register of its own.
module rgr_lane_fifo #(
  parameter int WIDTH = 21,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int STORE = DEPTH - 1;                 // entries behind the head
  localparam int PTR_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(STORE + 1);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(STORE - 1);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(STORE);

  logic [WIDTH-1:0]   store [STORE];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] count;

  logic head_free;
  logic take_store;
  logic bypass;
  logic store_push;

  // HEAD REFILL
  // The head register is refilled from the store, or straight from the push
  // when the store is empty, so a request reaches the arbiter one cycle after it
  // is pushed.
  assign head_free = !head_valid || pop;
  assign take_store = head_free && (count != '0);
  assign bypass = head_free && (count == '0) && push;
  assign store_push = push && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      head_data <= '0;
    end else if (take_store) begin
      head_valid <= 1'b1;
      head_data <= store[read_ptr];
    end else if (bypass) begin
      head_valid <= 1'b1;
      head_data <= push_data;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // STORE
  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr <= '0;
    end else if (store_push) begin
      write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_ptr <= '0;
    end else if (take_store) begin
      read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
    end else if (store_push && !take_store) begin
      count <= count + 1'b1;
    end else if (take_store && !store_push) begin
      count <= count - 1'b1;
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || flush)
    !(store_push && !take_store && count == FULL));

  no_empty_pop: assert property (@(posedge clk) disable iff (!rst_n || flush)
    pop |-> head_valid);

endmodule
