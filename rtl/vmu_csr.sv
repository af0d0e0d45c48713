module vmu_csr
  import vmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   lite_clk,
  input  logic                   lite_rst,

  // AXI4-Lite slave on lite_clk
  input  logic                   csr_awvalid,
  output logic                   csr_awready,
  input  logic [CSR_ADDR_W-1:0]  csr_awaddr,
  input  logic                   csr_wvalid,
  output logic                   csr_wready,
  input  logic [CSR_DATA_W-1:0]  csr_wdata,
  input  logic [3:0]             csr_wstrb,
  output logic                   csr_bvalid,
  input  logic                   csr_bready,
  output logic [1:0]             csr_bresp,
  input  logic                   csr_arvalid,
  output logic                   csr_arready,
  input  logic [CSR_ADDR_W-1:0]  csr_araddr,
  output logic                   csr_rvalid,
  input  logic                   csr_rready,
  output logic [CSR_DATA_W-1:0]  csr_rdata,
  output logic [1:0]             csr_rresp,
  output logic                   csr_irq,

  // power control and status
  output logic [1:0]             pwr_target,
  input  logic [2:0]             pwr_state,
  input  logic                   pwr_req,
  input  logic                   pwr_ack,
  input  logic                   clamp_pass,

  // status and events on clk
  input  logic                   stream_busy,
  input  logic                   dma_busy,
  input  logic                   dma_error,
  input  logic                   perf_row,
  input  logic [LANES-1:0]       perf_mt_load,
  input  logic [LANES-1:0]       perf_mt_store,
  input  logic                   perf_dma_beat
);

endmodule
