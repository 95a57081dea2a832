// Return header, send path and link state.
module rgr_tx
  import rgr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  // FLITS FROM THE ALIGNER
  input  logic                    in_valid,
  input  logic [QUAD_W-1:0]       in_flit,
  input  logic                    in_last,
  input  logic [FLIT_INDEX_W-1:0] in_index,
  input  logic [TILE_W-1:0]       in_tile,
  input  logic [TAG_W-1:0]        in_tag,

  // RETURN LINK
  output logic [QUAD_W-1:0]       ret_flit,
  output logic [HDR_W-1:0]        ret_hdr,
  output logic                    ret_valid,
  output logic                    ret_up,

  // LAST FLIT OF A GET ON THE LINK
  output logic                    done_valid,
  output logic [SRC_W-1:0]        done_src
);

  logic [31:0] header;

  // HEADER
  always_comb begin
    header = '0;
    header[HDR_DEST_LSB +: TILE_W] = in_tile;
    header[HDR_TAG_LSB +: TAG_W] = in_tag;
    header[HDR_INDEX_LSB +: FLIT_INDEX_W] = in_index;
    header[HDR_LAST_BIT] = in_last;
  end

  // CRC AND RETURN REGISTER
  rgr_crc u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .in_valid  (in_valid),
    .in_flit   (in_flit),
    .in_header (header),
    .out_valid (ret_valid),
    .out_flit  (ret_flit),
    .out_hdr   (ret_hdr)
  );

  // LINK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_up <= 1'b0;
    end else begin
      ret_up <= 1'b1;
    end
  end

  // A get stops counting against its source once its last flit is on the link.
  assign done_valid = ret_valid && ret_hdr[HDR_LAST_BIT];
  assign done_src = ret_hdr[HDR_DEST_LSB +: SRC_W];

endmodule
