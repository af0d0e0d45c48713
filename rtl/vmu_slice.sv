module vmu_slice
  import vmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    srst,

  // microthread requests from the crossbar
  input  logic                    mt_req_valid,
  input  logic [WADDR_W-1:0]      mt_req_addr,
  input  logic [DATA_W-1:0]       mt_req_wdata,
  input  logic [BE_W-1:0]         mt_req_be,
  input  logic                    mt_req_we,
  input  logic [TAG_W-1:0]        mt_req_tag,
  input  logic [LANE_W-1:0]       mt_req_lane,
  output logic [TAGS-1:0]         mt_q_deq,

  // microthread load responses
  output logic                    mt_rsp_valid,
  output logic [DATA_W-1:0]       mt_rsp_data,
  output logic [TAG_W-1:0]        mt_rsp_tag,
  output logic [LANE_W-1:0]       mt_rsp_lane,

  // stream port from the burst unit and the DMA engine
  input  logic                    st_req_valid,
  output logic                    st_req_ready,
  input  logic                    st_req_we,
  input  logic [WADDR_W-1:0]      st_req_addr,
  input  logic [DATA_W-1:0]       st_req_wdata,
  input  logic [BE_W-1:0]         st_req_be,
  input  logic                    st_req_src,
  output logic                    st_rsp_valid,
  output logic [DATA_W-1:0]       st_rsp_data,
  output logic                    st_rsp_src,

  output logic                    idle,

  // test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

endmodule
