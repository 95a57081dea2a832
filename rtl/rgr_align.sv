// Shifts the quads of a get so that each flit starts at the get's first word.
module rgr_align
  import rgr_pkg::*;
#(
  parameter int WORDS = QUAD_W / 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  // QUADS IN ENTRY ORDER
  input  logic                    in_valid,
  input  logic [QUAD_W-1:0]       in_quad,
  input  logic                    in_emit,
  input  logic                    in_last,
  input  logic [FLIT_INDEX_W-1:0] in_index,
  input  logic [3:0][3:0]         in_shift,         // copies of the offset, one per line
  input  logic [WORDS-1:0]        in_from_new,      // words taken from this quad
  input  logic [WORDS-1:0]        in_keep,          // words inside the get
  input  logic [TILE_W-1:0]       in_tile,
  input  logic [TAG_W-1:0]        in_tag,

  // FLITS
  output logic                    out_valid,
  output logic [QUAD_W-1:0]       out_flit,
  output logic                    out_last,
  output logic [FLIT_INDEX_W-1:0] out_index,
  output logic [TILE_W-1:0]       out_tile,
  output logic [TAG_W-1:0]        out_tag
);

  logic [QUAD_W-1:0] rotated;
  logic [QUAD_W-1:0] previous;      // last quad, already rotated
  logic [QUAD_W-1:0] merged;
  logic              previous_clk;
  logic              flit_clk;
  logic              load_flit;

  // ROTATE
  // Word t of the rotated quad is word (t + offset) mod 16, so the words of
  // flit k come from quad k below 16 - offset and from quad k + 1 above.
  // Each line of the result takes its selects from its own copy of the
  // offset, which splits their load by four.
  always_comb begin
    logic [WORDS-1:0][31:0] stage;
    logic [WORDS-1:0][31:0] shifted;
    stage = in_quad;
    for (int level = 0; level < 4; level++) begin
      for (int t = 0; t < WORDS; t++) begin
        shifted[t] = in_shift[t / 4][level] ? stage[(t + (1 << level)) % WORDS] : stage[t];
      end
      stage = shifted;
    end
    rotated = stage;
  end

  rgr_icg u_previous_icg (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_mode),
    .gclk        (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= rotated;
  end

  // MERGE
  // Words past the end of the get are zero in its last flit.
  for (genvar t = 0; t < WORDS; t++) begin : g_word
    assign merged[32*t +: 32] = !in_keep[t] ? '0
                              : in_from_new[t] ? rotated[32*t +: 32] : previous[32*t +: 32];
  end

  // FLIT REGISTER
  assign load_flit = in_valid && in_emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (load_flit) begin
      out_last <= in_last;
      out_index <= in_index;
      out_tile <= in_tile;
      out_tag <= in_tag;
    end
  end

  rgr_icg u_flit_icg (
    .clk         (clk),
    .enable      (load_flit || !rst_n),
    .test_enable (scan_mode),
    .gclk        (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    out_flit <= merged;
  end

endmodule
