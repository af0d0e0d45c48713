// Capture proof of the DMA engine's AXI4 address channels.
//
// The engine alone, with every input free. The solver's step is half a
// cycle of the free clock: the free clock rises on odd steps, and every
// input may change only then, so that it is stable through a cycle. The
// engine's own clock is the free clock through a clock gate modelled as in
// the design: its enable (the engine's clock request, or reset, or the
// test enable) is taken while the free clock is low and passes the next
// rising edge.
//
// Assumed, as the AXI4 master's rules: once an address channel's valid is
// high in a cycle whose ready is low, the next cycle keeps valid high and
// the payload (ID, address, length, size, burst) unchanged. Reset may come
// and go in any cycle; in a cycle with reset high, or the cycle after it,
// the master may change or drop an address (AXI4 lets a master drop valid
// in reset). The first cycle has reset high.
//
// Asserted: in every cycle with an AW or AR handshake outside reset, the
// fields that the engine takes into its burst registers at the end of that
// cycle equal the fields at its ports.
module dma_capture_proof
  import vmu_pkg::*;
(
  input  logic                          step,
  input  logic                          rst,
  input  logic                          test_en,
  input  logic                          scratch_open,
  input  logic                          axi_awvalid,
  input  logic [AXI_ID_W-1:0]           axi_awid,
  input  logic [AXI_ADDR_W-1:0]         axi_awaddr,
  input  logic [AXI_LEN_W-1:0]          axi_awlen,
  input  logic [2:0]                    axi_awsize,
  input  logic [1:0]                    axi_awburst,
  input  logic                          axi_wvalid,
  input  logic [AXI_DATA_W-1:0]         axi_wdata,
  input  logic [AXI_STRB_W-1:0]         axi_wstrb,
  input  logic                          axi_wlast,
  input  logic                          axi_bready,
  input  logic                          axi_arvalid,
  input  logic [AXI_ID_W-1:0]           axi_arid,
  input  logic [AXI_ADDR_W-1:0]         axi_araddr,
  input  logic [AXI_LEN_W-1:0]          axi_arlen,
  input  logic [2:0]                    axi_arsize,
  input  logic [1:0]                    axi_arburst,
  input  logic                          axi_rready,
  input  logic                          dma_req_ready,
  input  logic [SLICES-1:0]             dma_rsp_valid,
  input  logic [SLICES-1:0][DATA_W-1:0] dma_rsp_data
);

  // the solver's step: the script turns every register of this module into
  // one that takes a new value on each step


  // free clock, and the clock gate's enable taken while it is low
  logic free_clk = 1'b0;
  logic gate_open = 1'b0;
  logic gate_request;
  logic dma_clk;

  always_ff @(posedge step) begin
    free_clk <= !free_clk;
    if (!free_clk) begin
      gate_open <= gate_request;
    end
  end

  assign dma_clk = free_clk && gate_open;

  // the engine
  logic                  axi_awready;
  logic                  axi_wready;
  logic                  axi_bvalid;
  logic [AXI_ID_W-1:0]   axi_bid;
  logic [1:0]            axi_bresp;
  logic                  axi_arready;
  logic                  axi_rvalid;
  logic [AXI_ID_W-1:0]   axi_rid;
  logic [AXI_DATA_W-1:0] axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;
  logic                  dma_req_valid;
  logic                  dma_req_we;
  logic [WADDR_W-1:0]    dma_req_row;
  logic                  dma_req_half;
  logic [AXI_DATA_W-1:0] dma_req_wdata;
  logic [AXI_STRB_W-1:0] dma_req_be;
  logic                  busy;
  logic                  clk_request;
  logic                  error;
  logic                  perf_beat;

  vmu_dma u_dma (.clk (dma_clk), .free_clk (free_clk), .*);

  assign gate_request = clk_request || rst || test_en;

  // every input, and each address channel's valid and payload
  localparam int AW_W = AXI_ID_W + AXI_ADDR_W + AXI_LEN_W + 5;
  logic [AW_W-1:0] aw_payload;
  logic [AW_W-1:0] ar_payload;
  assign aw_payload = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
  assign ar_payload = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

  logic [3+2*AW_W+AXI_DATA_W+AXI_STRB_W+8+SLICES+SLICES*DATA_W-1:0] inputs;
  assign inputs = {rst, test_en, scratch_open, axi_awvalid, aw_payload, axi_wvalid, axi_wdata, axi_wstrb,
                   axi_wlast, axi_bready, axi_arvalid, ar_payload, axi_rready, dma_req_ready,
                   dma_rsp_valid, dma_rsp_data};

  // values of the step before, which on a rising step are the last cycle's
  logic             past = 1'b0;
  logic [$bits(inputs)-1:0] last_inputs;
  logic             last_rst;
  logic             last_awvalid;
  logic             last_awready;
  logic [AW_W-1:0]  last_aw_payload;
  logic             last_arvalid;
  logic             last_arready;
  logic [AW_W-1:0]  last_ar_payload;

  always_ff @(posedge step) begin
    past <= 1'b1;
    last_inputs <= inputs;
    last_rst <= rst;
    last_awvalid <= axi_awvalid;
    last_awready <= axi_awready;
    last_aw_payload <= aw_payload;
    last_arvalid <= axi_arvalid;
    last_arready <= axi_arready;
    last_ar_payload <= ar_payload;
  end

  always_comb begin
    // the first cycle has reset
    if (!past) begin
      assume (rst);
    end
    // inputs change only as the free clock rises
    if (past && !free_clk) begin
      assume (inputs == last_inputs);
    end
    // the master's rules, outside reset
    if (past && free_clk && !rst && !last_rst) begin
      if (last_awvalid && !last_awready) begin
        assume (axi_awvalid && aw_payload == last_aw_payload);
      end
      if (last_arvalid && !last_arready) begin
        assume (axi_arvalid && ar_payload == last_ar_payload);
      end
    end
  end

  // the property: what the engine takes at a handshake is what its ports
  // offer. In a cycle with reset high the engine takes nothing (its burst
  // registers reset), even where ready, raised in the cycle before, meets
  // valid at the ports.
  always_comb begin
    if (past && !rst && axi_awvalid && axi_awready) begin
      assert (u_dma.addr_id_q == axi_awid);
      assert (u_dma.addr_start_q == axi_awaddr[AXI_ADDR_W-1:4]);
      assert (u_dma.addr_len_q == axi_awlen);
      assert (u_dma.addr_size_q == axi_awsize);
      assert (u_dma.addr_burst_q == axi_awburst);
    end
    if (past && !rst && axi_arvalid && axi_arready) begin
      assert (u_dma.addr_id_q == axi_arid);
      assert (u_dma.addr_start_q == axi_araddr[AXI_ADDR_W-1:4]);
      assert (u_dma.addr_len_q == axi_arlen);
      assert (u_dma.addr_size_q == axi_arsize);
      assert (u_dma.addr_burst_q == axi_arburst);
    end
  end

  // No ready is high in a cycle with reset high, so no handshake falls on
  // an edge at which the engine is in reset.
  always_comb begin
    if (past && rst) begin
      assert (!axi_awready && !axi_wready && !axi_arready);
    end
  end

  // the handshakes are reached
  always_comb begin
    if (past) begin
      cover (!rst && axi_awvalid && axi_awready);
      cover (!rst && axi_arvalid && axi_arready);
    end
  end

endmodule
