// Slice on a switchable rail: its outputs are unknown while the rail is off

// The slice's netlist is read with its module renamed to vmu_slice_core.
module vmu_slice
  import vmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    srst,
  input  logic                    flush,
  input  logic                    mt_req_valid,
  input  logic [WADDR_W-1:0]      mt_req_addr,
  input  logic [DATA_W-1:0]       mt_req_wdata,
  input  logic [BE_W-1:0]         mt_req_be,
  input  logic                    mt_req_we,
  input  logic [TAG_W-1:0]        mt_req_tag,
  input  logic [LANE_W-1:0]       mt_req_lane,
  output logic [TAGS-1:0]         mt_q_deq,
  output logic                    mt_rsp_valid,
  output logic [DATA_W-1:0]       mt_rsp_data,
  output logic [TAG_W-1:0]        mt_rsp_tag,
  output logic [LANE_W-1:0]       mt_rsp_lane,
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
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic [TAGS-1:0]         core_mt_q_deq;
  logic                    core_mt_rsp_valid;
  logic [DATA_W-1:0]       core_mt_rsp_data;
  logic [TAG_W-1:0]        core_mt_rsp_tag;
  logic [LANE_W-1:0]       core_mt_rsp_lane;
  logic                    core_st_req_ready;
  logic                    core_st_rsp_valid;
  logic [DATA_W-1:0]       core_st_rsp_data;
  logic                    core_st_rsp_src;
  logic                    core_idle;
  logic [SLICE_CHAINS-1:0] core_scan_out;

  vmu_slice_core u_core (
    .clk          (clk),
    .srst         (srst),
    .flush        (flush),
    .mt_req_valid (mt_req_valid),
    .mt_req_addr  (mt_req_addr),
    .mt_req_wdata (mt_req_wdata),
    .mt_req_be    (mt_req_be),
    .mt_req_we    (mt_req_we),
    .mt_req_tag   (mt_req_tag),
    .mt_req_lane  (mt_req_lane),
    .mt_q_deq     (core_mt_q_deq),
    .mt_rsp_valid (core_mt_rsp_valid),
    .mt_rsp_data  (core_mt_rsp_data),
    .mt_rsp_tag   (core_mt_rsp_tag),
    .mt_rsp_lane  (core_mt_rsp_lane),
    .st_req_valid (st_req_valid),
    .st_req_ready (core_st_req_ready),
    .st_req_we    (st_req_we),
    .st_req_addr  (st_req_addr),
    .st_req_wdata (st_req_wdata),
    .st_req_be    (st_req_be),
    .st_req_src   (st_req_src),
    .st_rsp_valid (core_st_rsp_valid),
    .st_rsp_data  (core_st_rsp_data),
    .st_rsp_src   (core_st_rsp_src),
    .idle         (core_idle),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (core_scan_out)
  );

  assign mt_q_deq = vmu_rail::vx_off ? 'x : core_mt_q_deq;
  assign mt_rsp_valid = vmu_rail::vx_off ? 'x : core_mt_rsp_valid;
  assign mt_rsp_data = vmu_rail::vx_off ? 'x : core_mt_rsp_data;
  assign mt_rsp_tag = vmu_rail::vx_off ? 'x : core_mt_rsp_tag;
  assign mt_rsp_lane = vmu_rail::vx_off ? 'x : core_mt_rsp_lane;
  assign st_req_ready = vmu_rail::vx_off ? 'x : core_st_req_ready;
  assign st_rsp_valid = vmu_rail::vx_off ? 'x : core_st_rsp_valid;
  assign st_rsp_data = vmu_rail::vx_off ? 'x : core_st_rsp_data;
  assign st_rsp_src = vmu_rail::vx_off ? 'x : core_st_rsp_src;
  assign idle = vmu_rail::vx_off ? 'x : core_idle;
  assign scan_out = vmu_rail::vx_off ? 'x : core_scan_out;

endmodule
