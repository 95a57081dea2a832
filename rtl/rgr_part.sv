// Remote-get responder partition serving 32 source tiles.
module rgr_part
  import rgr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,            // synchronous, from the sequencer
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [PART_CHAINS-1:0]    scan_in,
  output logic [PART_CHAINS-1:0]    scan_out,

  // REQUEST LINK
  input  logic [REQ_FLIT_W-1:0]     req_flit,
  input  logic                      req_valid,
  output logic                      req_ready,

  // RETURN LINK
  output logic [QUAD_W-1:0]         ret_flit,
  output logic [HDR_W-1:0]          ret_hdr,
  output logic                      ret_valid,
  output logic                      ret_up,
  input  logic                      ret_credit_valid,
  input  logic [SRC_W-1:0]          ret_credit_src,

  // READ LANES
  output logic [LANES-1:0]          lane_req_valid,
  output logic [LINE_ADDR_W*LANES-1:0] lane_req_addr,
  input  logic [LANES-1:0]          lane_rsp_valid,
  input  logic [LINE_W*LANES-1:0]   lane_rsp_data,

  // POWER AND STATUS
  input  logic                      drain,
  output logic                      idle,
  output logic [ERR_W-1:0]          err
);

  assign scan_out = '0;
  assign req_ready = 1'b0;
  assign ret_flit = '0;
  assign ret_hdr = '0;
  assign ret_valid = 1'b0;
  assign ret_up = 1'b0;
  assign lane_req_valid = '0;
  assign lane_req_addr = '0;
  assign idle = 1'b0;
  assign err = '0;

endmodule
