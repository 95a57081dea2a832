// Sizes and field layouts shared by the partition and the top.

`ifndef RGR_LANES
`define RGR_LANES 4
`endif

package rgr_pkg;

  // SIZES
  localparam int LANES = `RGR_LANES;          // read lanes per partition, 2 or 4
  localparam int PARTS = 4;
  localparam int GROUPS = 4;
  localparam int BANKS_PER_GROUP = 8;
  localparam int SOURCES = 32;                // source tiles per partition
  localparam int GETS_PER_SOURCE = 4;
  localparam int REORDER_ENTRIES = 128;
  localparam int LANE_OUTSTANDING = 8;        // reads in flight per lane, equal to the top FIFO depth
  localparam int LANE_FIFO_DEPTH = 8;

  // ADDRESSES
  localparam int WORD_ADDR_W = 15;
  localparam int LINE_ADDR_W = 13;
  localparam int GROUP_LINE_W = 11;           // bank and row inside one group
  localparam int ROW_W = 8;
  localparam int LEN_W = 9;                   // length in words minus one
  localparam int SRC_W = 5;
  localparam int TILE_W = 7;
  localparam int TAG_W = 8;
  localparam int FLIT_INDEX_W = 5;

  // WIDTHS
  localparam int LINE_W = 128;
  localparam int QUAD_W = 512;
  localparam int REQ_FLIT_W = 128;
  localparam int HDR_W = 64;
  localparam int ERR_W = 2;

  // SCAN
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS = 8;              // clk chains of the top; one more for rclk
  localparam int TOP_SCAN_W = PARTS * PART_CHAINS + TOP_CHAINS + 1;

  // REQUEST FLIT FIELDS
  localparam int REQ_SRC_LSB = 0;
  localparam int REQ_TAG_LSB = 7;
  localparam int REQ_ADDR_LSB = 15;
  localparam int REQ_LEN_LSB = 30;

  // RETURN HEADER FIELDS
  localparam int HDR_DEST_LSB = 0;
  localparam int HDR_TAG_LSB = 7;
  localparam int HDR_INDEX_LSB = 15;
  localparam int HDR_LAST_BIT = 20;
  localparam int HDR_CRC_LSB = 32;

  // ERROR FLAGS
  localparam int ERR_FIFTH_GET = 0;
  localparam int ERR_CREDIT_OVERFLOW = 1;

endpackage
