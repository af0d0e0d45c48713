module vmu_burst
  import vmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                ports_open,
  input  logic                                vst_open,

  // vector command, after its clamp
  input  logic                                cmd_valid,
  output logic                                cmd_ready,
  input  logic                                cmd_store,
  input  logic [WADDR_W-1:0]                  cmd_row,
  input  logic [CMD_COUNT_W-1:0]              cmd_count,
  input  logic [LANES-1:0]                    cmd_mask,

  // lane stream data
  input  logic [LANES-1:0]                    lane_vst_valid,
  output logic [LANES-1:0]                    lane_vst_ready,
  input  logic [LANES-1:0][DATA_W-1:0]        lane_vst_data,
  output logic [LANES-1:0]                    lane_vld_valid,
  output logic [LANES-1:0][DATA_W-1:0]        lane_vld_data,

  // slice stream ports: issue registers out, clamped signals in
  output logic [SLICES-1:0]                   st_req_valid,
  input  logic [SLICES-1:0]                   st_req_ready,
  output logic [SLICES-1:0]                   st_req_we,
  output logic [SLICES-1:0][WADDR_W-1:0]      st_req_addr,
  output logic [SLICES-1:0][DATA_W-1:0]       st_req_wdata,
  output logic [SLICES-1:0][BE_W-1:0]         st_req_be,
  output logic [SLICES-1:0]                   st_req_src,
  input  logic [SLICES-1:0]                   st_rsp_valid,
  input  logic [SLICES-1:0][DATA_W-1:0]       st_rsp_data,
  input  logic [SLICES-1:0]                   st_rsp_src,

  // DMA engine's share of the stream port
  input  logic                                dma_req_valid,
  output logic                                dma_req_ready,
  input  logic                                dma_req_we,
  input  logic [WADDR_W-1:0]                  dma_req_row,
  input  logic                                dma_req_half,
  input  logic [AXI_DATA_W-1:0]               dma_req_wdata,
  input  logic [AXI_STRB_W-1:0]               dma_req_be,
  output logic [SLICES-1:0]                   dma_rsp_valid,
  output logic [SLICES-1:0][DATA_W-1:0]       dma_rsp_data,

  // age against microthread requests
  output logic                                epoch,
  input  logic [SLICES-1:0]                   old_pending,
  output logic                                range_active,
  output logic [WADDR_W-1:0]                  range_next,
  output logic [WADDR_W-1:0]                  range_last,

  output logic                                busy,
  output logic                                perf_row
);

endmodule
