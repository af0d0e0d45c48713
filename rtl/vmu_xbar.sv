module vmu_xbar
  import vmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                ports_open,

  // lane request ports, after their clamps
  input  logic [LANES-1:0]                    lane_req_valid,
  output logic [LANES-1:0]                    lane_req_ready,
  input  logic [LANES-1:0][ADDR_W-1:0]        lane_req_addr,
  input  logic [LANES-1:0][DATA_W-1:0]        lane_req_wdata,
  input  logic [LANES-1:0][BE_W-1:0]          lane_req_be,
  input  logic [LANES-1:0]                    lane_req_we,
  input  logic [LANES-1:0][TAG_W-1:0]         lane_req_tag,

  // lane response ports
  output logic [LANES-1:0]                    lane_rsp_valid,
  output logic [LANES-1:0][DATA_W-1:0]        lane_rsp_data,
  output logic [LANES-1:0][TAG_W-1:0]         lane_rsp_tag,
  output logic [LANES-1:0][SLICE_W-1:0]       lane_rsp_slice,

  // slice microthread ports: boundary registers out, clamped signals in
  output logic [SLICES-1:0]                   mt_req_valid,
  output logic [SLICES-1:0][WADDR_W-1:0]      mt_req_addr,
  output logic [SLICES-1:0][DATA_W-1:0]       mt_req_wdata,
  output logic [SLICES-1:0][BE_W-1:0]         mt_req_be,
  output logic [SLICES-1:0]                   mt_req_we,
  output logic [SLICES-1:0][TAG_W-1:0]        mt_req_tag,
  output logic [SLICES-1:0][LANE_W-1:0]       mt_req_lane,
  input  logic [SLICES-1:0][TAGS-1:0]         mt_q_deq,
  input  logic [SLICES-1:0]                   mt_rsp_valid,
  input  logic [SLICES-1:0][DATA_W-1:0]       mt_rsp_data,
  input  logic [SLICES-1:0][TAG_W-1:0]        mt_rsp_tag,
  input  logic [SLICES-1:0][LANE_W-1:0]       mt_rsp_lane,

  // age against vector commands
  input  logic                                epoch,
  output logic [SLICES-1:0]                   old_pending,
  input  logic                                range_active,
  input  logic [WADDR_W-1:0]                  range_next,
  input  logic [WADDR_W-1:0]                  range_last,

  output logic                                busy,
  output logic [LANES-1:0]                    perf_mt_load,
  output logic [LANES-1:0]                    perf_mt_store
);

endmodule
