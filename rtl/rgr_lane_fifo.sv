// Request FIFO of one partition lane, with a copy of its head in a register of its own.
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
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] follow_data,    // entry behind the head
  output logic             deep,           // a pop loads follow_data into the head
  output logic             push_on_pop,    // a pop loads push_data into the head
  output logic             push_on_hold    // no pop loads push_data into the head
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(DEPTH);

  logic [WIDTH-1:0]   store [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [DEPTH-1:0]   follow_select;   // one-hot, the entry behind the head
  logic [COUNT_W-1:0] count;

  // STORE
  // Every push is written to the store, whatever the head does, so the write
  // enable never waits for the grant.
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr <= '0;
      follow_select <= DEPTH'(2);
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        follow_select <= {follow_select[DEPTH-2:0], follow_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // FOLLOW COPY
  // The entry behind the head is kept in a register of its own, because its
  // stamp is compared with the other FIFOs' in the cycle of a pop. It loads the
  // entry that stands behind the head after the edge.
  logic [DEPTH-1:0] after_select;      // one-hot, two entries behind the head
  logic [WIDTH-1:0] after_data;
  logic [WIDTH-1:0] follow_q;

  assign after_select = {follow_select[DEPTH-2:0], follow_select[DEPTH-1]};

  always_comb begin
    after_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      after_data = after_data | (store[i] & {WIDTH{after_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      follow_q <= '0;
    end else if (pop) begin
      follow_q <= (push && count == COUNT_W'(2)) ? push_data : after_data;
    end else if (push && count == COUNT_W'(1)) begin
      follow_q <= push_data;
    end
  end

  assign follow_data = follow_q;

  // The next head is prepared for a pop and for none, and the pop, which
  // comes late from the bank arbiters, only selects between the two.
  logic [WIDTH-1:0] data_on_pop;
  logic [WIDTH-1:0] data_on_hold;

  assign deep = count > COUNT_W'(1);
  assign push_on_pop = push && (count == COUNT_W'(1));
  assign push_on_hold = push && (count == '0);
  assign data_on_pop = deep ? follow_data : push_data;
  assign data_on_hold = push_on_hold ? push_data : head_data;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      head_data <= '0;
    end else if (pop) begin
      head_valid <= deep || push_on_pop;
      head_data <= data_on_pop;
    end else begin
      head_valid <= head_valid || push_on_hold;
      head_data <= data_on_hold;
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || flush)
    !(push && !pop && count == FULL));

  no_empty_pop: assert property (@(posedge clk) disable iff (!rst_n || flush)
    pop |-> head_valid);

  logic [WIDTH-1:0] follow_stored;

  always_comb begin
    follow_stored = '0;
    for (int i = 0; i < DEPTH; i++) begin
      follow_stored = follow_stored | (store[i] & {WIDTH{follow_select[i]}});
    end
  end

  follow_copy: assert property (@(posedge clk) disable iff (!rst_n || flush)
    (count > COUNT_W'(1)) |-> (follow_q == follow_stored));

endmodule
