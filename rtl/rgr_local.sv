// Local-pipeline port: four slots, one per bank group.
module rgr_local
  import rgr_pkg::*;
#(
  localparam int BANKS = BANKS_PER_GROUP,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_mode,

  // PORT
  input  logic [GROUPS-1:0]               lp_valid,
  input  logic [GROUPS-1:0]               lp_write,
  input  logic [GROUPS*GROUP_LINE_W-1:0]  lp_addr,
  input  logic [GROUPS*LINE_W-1:0]        lp_wdata,
  output logic                            lp_ready,
  output logic [GROUPS-1:0]               lp_rvalid,
  output logic [GROUPS*LINE_W-1:0]        lp_rdata,

  // GROUPS
  output logic [GROUPS-1:0]               slot_write,
  output logic [GROUPS-1:0][BANKS-1:0]    slot_bank,    // one-hot, 0 when idle
  output logic [GROUPS-1:0][ROW_W-1:0]    slot_row,
  output logic [GROUPS-1:0][LINE_W-1:0]   slot_wdata,
  input  logic [GROUPS-1:0][LINE_W-1:0]   slot_rdata    // registered in the group
);

  // READY
  // The port and the slots each have a ready register of their own, so the
  // port's output is not loaded by the slots.
  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lp_ready <= 1'b0;
      ready <= 1'b0;
    end else begin
      lp_ready <= 1'b1;
      ready <= 1'b1;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_slot
    logic                    take;
    logic                    take_write;
    logic [GROUP_LINE_W-1:0] addr;
    logic                    valid_q;
    logic                    write_q;
    logic [BANKS-1:0]        bank_q;
    logic [ROW_W-1:0]        row_q;
    logic [LINE_W-1:0]       wdata_q;
    logic                    read_bank;     // read at the banks
    logic                    read_group;    // read data in the group register
    logic                    rvalid_q;
    logic [LINE_W-1:0]       rdata_q;
    logic                    wdata_clk;
    logic                    rdata_clk;

    // REQUEST REGISTERS
    // The bank is registered one-hot, so the bank arbiters start from flops.
    assign take = lp_valid[g] && ready;
    assign take_write = take && lp_write[g];
    assign addr = lp_addr[g*GROUP_LINE_W +: GROUP_LINE_W];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        bank_q <= '0;
        write_q <= 1'b0;
        row_q <= '0;
      end else begin
        valid_q <= take;
        bank_q <= {BANKS{take}} & (BANKS'(1) << addr[BANK_W-1:0]);
        if (take) begin
          write_q <= lp_write[g];
          row_q <= addr[GROUP_LINE_W-1:BANK_W];
        end
      end
    end

    rgr_icg u_icg_wdata (
      .clk         (clk),
      .enable      (take_write || !rst_n),
      .test_enable (scan_mode),
      .gclk        (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      if (!rst_n) begin
        wdata_q <= '0;
      end else begin
        wdata_q <= lp_wdata[g*LINE_W +: LINE_W];
      end
    end

    assign slot_bank[g] = bank_q;
    assign slot_write[g] = write_q;
    assign slot_row[g] = row_q;
    assign slot_wdata[g] = wdata_q;

    // READ PIPELINE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_bank <= 1'b0;
        read_group <= 1'b0;
        rvalid_q <= 1'b0;
      end else begin
        read_bank <= valid_q && !write_q;
        read_group <= read_bank;
        rvalid_q <= read_group;
      end
    end

    rgr_icg u_icg_rdata (
      .clk         (clk),
      .enable      (read_group || !rst_n),
      .test_enable (scan_mode),
      .gclk        (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      if (!rst_n) begin
        rdata_q <= '0;
      end else begin
        rdata_q <= slot_rdata[g];
      end
    end

    assign lp_rvalid[g] = rvalid_q;
    assign lp_rdata[g*LINE_W +: LINE_W] = rdata_q;
  end

endmodule
