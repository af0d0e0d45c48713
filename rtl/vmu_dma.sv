module vmu_dma
  import vmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scratch_open,

  // AXI4 slave
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [AXI_ID_W-1:0]           axi_awid,
  input  logic [AXI_ADDR_W-1:0]         axi_awaddr,
  input  logic [AXI_LEN_W-1:0]          axi_awlen,
  input  logic [2:0]                    axi_awsize,
  input  logic [1:0]                    axi_awburst,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [AXI_DATA_W-1:0]         axi_wdata,
  input  logic [AXI_STRB_W-1:0]         axi_wstrb,
  input  logic                          axi_wlast,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [AXI_ID_W-1:0]           axi_bid,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [AXI_ID_W-1:0]           axi_arid,
  input  logic [AXI_ADDR_W-1:0]         axi_araddr,
  input  logic [AXI_LEN_W-1:0]          axi_arlen,
  input  logic [2:0]                    axi_arsize,
  input  logic [1:0]                    axi_arburst,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [AXI_ID_W-1:0]           axi_rid,
  output logic [AXI_DATA_W-1:0]         axi_rdata,
  output logic [1:0]                    axi_rresp,
  output logic                          axi_rlast,

  // stream port share, through the burst unit
  output logic                          dma_req_valid,
  input  logic                          dma_req_ready,
  output logic                          dma_req_we,
  output logic [WADDR_W-1:0]            dma_req_row,
  output logic                          dma_req_half,
  output logic [AXI_DATA_W-1:0]         dma_req_wdata,
  output logic [AXI_STRB_W-1:0]         dma_req_be,
  input  logic [SLICES-1:0]             dma_rsp_valid,
  input  logic [SLICES-1:0][DATA_W-1:0] dma_rsp_data,

  output logic                          busy,
  output logic                          clk_request,
  output logic                          error,
  output logic                          perf_beat
);

endmodule
