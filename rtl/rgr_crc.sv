// CRC-32 of each return flit in two stages.
module rgr_crc
  import rgr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,

  input  logic              in_valid,
  input  logic [QUAD_W-1:0] in_flit,
  input  logic [31:0]       in_header,

  output logic              out_valid,
  output logic [QUAD_W-1:0] out_flit,
  output logic [HDR_W-1:0]  out_hdr
);

  localparam int MESSAGE_W = QUAD_W + 32;           // payload, then header bytes 0 to 3
  localparam int SLICES = 8;
  localparam int PART_W = MESSAGE_W / SLICES;
  localparam logic [31:0] POLY = 32'hEDB8_8320;     // 0x04C11DB7 reflected

  // CRC COLUMNS
  // Column i is what a single 1 in message bit i leaves in the register
  // from a zero start: the polynomial, stepped through the zero bits after
  // it. Bit i of the message is sent i-th.
  function automatic logic [MESSAGE_W-1:0][31:0] crc_columns();
    logic [MESSAGE_W-1:0][31:0] columns;
    logic [31:0]                crc;
    crc = POLY;
    for (int i = MESSAGE_W - 1; i >= 0; i--) begin
      columns[i] = crc;
      crc = (crc >> 1) ^ (crc[0] ? POLY : '0);
    end
    return columns;
  endfunction

  // The CRC of an all-zero message, which folds in the start value and the
  // final inversion.
  function automatic logic [31:0] crc_of_zeros();
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < MESSAGE_W; i++) begin
      crc = (crc >> 1) ^ (crc[0] ? POLY : '0);
    end
    return ~crc;
  endfunction

  localparam logic [MESSAGE_W-1:0][31:0] COLUMN = crc_columns();
  localparam logic [31:0] CRC_ZERO = crc_of_zeros();

  logic [MESSAGE_W-1:0]       message;
  logic [31:0][MESSAGE_W-1:0] row;             // message bits in each CRC bit
  logic [SLICES-1:0][31:0]     part;
  logic [SLICES-1:0][31:0]     part_q;
  logic                       mid_valid;
  logic [QUAD_W-1:0]          mid_flit;
  logic [31:0]                mid_header;
  logic [31:0]                crc;
  logic                       mid_clk;
  logic                       out_clk;

  // STAGE 1
  // Partial sums over eight slices of the message.
  assign message = {in_header, in_flit};

  for (genvar j = 0; j < 32; j++) begin : g_row
    for (genvar i = 0; i < MESSAGE_W; i++) begin : g_column
      assign row[j][i] = COLUMN[i][j];
    end
  end

  for (genvar p = 0; p < SLICES; p++) begin : g_part
    for (genvar j = 0; j < 32; j++) begin : g_bit
      assign part[p][j] = ^(message[PART_W*p +: PART_W] & row[j][PART_W*p +: PART_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  rgr_icg u_mid_icg (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_mode),
    .gclk        (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_flit <= in_flit;
    mid_header <= in_header;
    part_q <= part;
  end

  // STAGE 2
  always_comb begin
    crc = CRC_ZERO;
    for (int p = 0; p < SLICES; p++) begin
      crc = crc ^ part_q[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= mid_valid;
    end
  end

  rgr_icg u_out_icg (
    .clk         (clk),
    .enable      (mid_valid || !rst_n),
    .test_enable (scan_mode),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_flit <= '0;
      out_hdr <= '0;
    end else begin
      out_flit <= mid_flit;
      out_hdr <= '0;
      out_hdr[HDR_CRC_LSB +: 32] <= crc;
      out_hdr[31:0] <= mid_header;
    end
  end

endmodule
