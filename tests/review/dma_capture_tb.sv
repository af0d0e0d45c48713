// Review bench of the DMA engine's address capture. The changed top and a
// copy of the top before the change (yarrow_vmu_old, vmu_dma_old) run side
// by side on one AXI4-legal master, and every output port of the two is
// compared in every cycle. A scoreboard checks IDs, responses, RLAST and
// data against a byte model of the scratchpad as well. One case a run,
// chosen by +case=NAME; the last line is REVIEW PASS or REVIEW FAIL.
`timescale 1ns/1ps

module dma_capture_tb;
  import vmu_pkg::*;

  localparam real PERIOD = 1.0;
  localparam real SAMPLE = 0.45;

  // ports
  logic clk = 1'b0;
  logic lite_phase = '0;
  logic por_n = '0;
  logic rst_n = '0;
  logic csr_rst_n = '0;
  logic lane0_req_valid = '0;
  logic [11:0] lane0_req_addr = '0;
  logic [63:0] lane0_req_wdata = '0;
  logic [7:0] lane0_req_be = '0;
  logic lane0_req_we = '0;
  logic [2:0] lane0_req_tag = '0;
  logic lane0_vst_valid = '0;
  logic [63:0] lane0_vst_data = '0;
  logic lane1_req_valid = '0;
  logic [11:0] lane1_req_addr = '0;
  logic [63:0] lane1_req_wdata = '0;
  logic [7:0] lane1_req_be = '0;
  logic lane1_req_we = '0;
  logic [2:0] lane1_req_tag = '0;
  logic lane1_vst_valid = '0;
  logic [63:0] lane1_vst_data = '0;
  logic lane2_req_valid = '0;
  logic [11:0] lane2_req_addr = '0;
  logic [63:0] lane2_req_wdata = '0;
  logic [7:0] lane2_req_be = '0;
  logic lane2_req_we = '0;
  logic [2:0] lane2_req_tag = '0;
  logic lane2_vst_valid = '0;
  logic [63:0] lane2_vst_data = '0;
  logic lane3_req_valid = '0;
  logic [11:0] lane3_req_addr = '0;
  logic [63:0] lane3_req_wdata = '0;
  logic [7:0] lane3_req_be = '0;
  logic lane3_req_we = '0;
  logic [2:0] lane3_req_tag = '0;
  logic lane3_vst_valid = '0;
  logic [63:0] lane3_vst_data = '0;
  logic cmd_valid = '0;
  logic cmd_store = '0;
  logic [9:0] cmd_row = '0;
  logic [9:0] cmd_count = '0;
  logic [3:0] cmd_mask = '0;
  logic axi_awvalid = '0;
  logic [3:0] axi_awid = '0;
  logic [14:0] axi_awaddr = '0;
  logic [7:0] axi_awlen = '0;
  logic [2:0] axi_awsize = '0;
  logic [1:0] axi_awburst = '0;
  logic axi_wvalid = '0;
  logic [127:0] axi_wdata = '0;
  logic [15:0] axi_wstrb = '0;
  logic axi_wlast = '0;
  logic axi_bready = '0;
  logic axi_arvalid = '0;
  logic [3:0] axi_arid = '0;
  logic [14:0] axi_araddr = '0;
  logic [7:0] axi_arlen = '0;
  logic [2:0] axi_arsize = '0;
  logic [1:0] axi_arburst = '0;
  logic axi_rready = '0;
  logic csr_awvalid = '0;
  logic [7:0] csr_awaddr = '0;
  logic csr_wvalid = '0;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_bready = '0;
  logic csr_arvalid = '0;
  logic [7:0] csr_araddr = '0;
  logic csr_rready = '0;
  logic vx_pwr_ack = '0;
  logic test_mode = '0;
  logic scan_en = '0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire new_lane0_req_ready;
  wire old_lane0_req_ready;
  wire new_lane0_rsp_valid;
  wire old_lane0_rsp_valid;
  wire [63:0] new_lane0_rsp_data;
  wire [63:0] old_lane0_rsp_data;
  wire [2:0] new_lane0_rsp_tag;
  wire [2:0] old_lane0_rsp_tag;
  wire [1:0] new_lane0_rsp_slice;
  wire [1:0] old_lane0_rsp_slice;
  wire new_lane0_vst_ready;
  wire old_lane0_vst_ready;
  wire new_lane0_vld_valid;
  wire old_lane0_vld_valid;
  wire [63:0] new_lane0_vld_data;
  wire [63:0] old_lane0_vld_data;
  wire new_lane1_req_ready;
  wire old_lane1_req_ready;
  wire new_lane1_rsp_valid;
  wire old_lane1_rsp_valid;
  wire [63:0] new_lane1_rsp_data;
  wire [63:0] old_lane1_rsp_data;
  wire [2:0] new_lane1_rsp_tag;
  wire [2:0] old_lane1_rsp_tag;
  wire [1:0] new_lane1_rsp_slice;
  wire [1:0] old_lane1_rsp_slice;
  wire new_lane1_vst_ready;
  wire old_lane1_vst_ready;
  wire new_lane1_vld_valid;
  wire old_lane1_vld_valid;
  wire [63:0] new_lane1_vld_data;
  wire [63:0] old_lane1_vld_data;
  wire new_lane2_req_ready;
  wire old_lane2_req_ready;
  wire new_lane2_rsp_valid;
  wire old_lane2_rsp_valid;
  wire [63:0] new_lane2_rsp_data;
  wire [63:0] old_lane2_rsp_data;
  wire [2:0] new_lane2_rsp_tag;
  wire [2:0] old_lane2_rsp_tag;
  wire [1:0] new_lane2_rsp_slice;
  wire [1:0] old_lane2_rsp_slice;
  wire new_lane2_vst_ready;
  wire old_lane2_vst_ready;
  wire new_lane2_vld_valid;
  wire old_lane2_vld_valid;
  wire [63:0] new_lane2_vld_data;
  wire [63:0] old_lane2_vld_data;
  wire new_lane3_req_ready;
  wire old_lane3_req_ready;
  wire new_lane3_rsp_valid;
  wire old_lane3_rsp_valid;
  wire [63:0] new_lane3_rsp_data;
  wire [63:0] old_lane3_rsp_data;
  wire [2:0] new_lane3_rsp_tag;
  wire [2:0] old_lane3_rsp_tag;
  wire [1:0] new_lane3_rsp_slice;
  wire [1:0] old_lane3_rsp_slice;
  wire new_lane3_vst_ready;
  wire old_lane3_vst_ready;
  wire new_lane3_vld_valid;
  wire old_lane3_vld_valid;
  wire [63:0] new_lane3_vld_data;
  wire [63:0] old_lane3_vld_data;
  wire new_cmd_ready;
  wire old_cmd_ready;
  wire new_axi_awready;
  wire old_axi_awready;
  wire new_axi_wready;
  wire old_axi_wready;
  wire new_axi_bvalid;
  wire old_axi_bvalid;
  wire [3:0] new_axi_bid;
  wire [3:0] old_axi_bid;
  wire [1:0] new_axi_bresp;
  wire [1:0] old_axi_bresp;
  wire new_axi_arready;
  wire old_axi_arready;
  wire new_axi_rvalid;
  wire old_axi_rvalid;
  wire [3:0] new_axi_rid;
  wire [3:0] old_axi_rid;
  wire [127:0] new_axi_rdata;
  wire [127:0] old_axi_rdata;
  wire [1:0] new_axi_rresp;
  wire [1:0] old_axi_rresp;
  wire new_axi_rlast;
  wire old_axi_rlast;
  wire new_csr_awready;
  wire old_csr_awready;
  wire new_csr_wready;
  wire old_csr_wready;
  wire new_csr_bvalid;
  wire old_csr_bvalid;
  wire [1:0] new_csr_bresp;
  wire [1:0] old_csr_bresp;
  wire new_csr_arready;
  wire old_csr_arready;
  wire new_csr_rvalid;
  wire old_csr_rvalid;
  wire [31:0] new_csr_rdata;
  wire [31:0] old_csr_rdata;
  wire [1:0] new_csr_rresp;
  wire [1:0] old_csr_rresp;
  wire new_csr_irq;
  wire old_csr_irq;
  wire new_vx_pwr_req;
  wire old_vx_pwr_req;
  wire [SCAN_CHAINS-1:0] new_scan_out;
  wire [SCAN_CHAINS-1:0] old_scan_out;
  yarrow_vmu dut_new (
    .clk(clk),
    .lite_phase(lite_phase),
    .por_n(por_n),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .lane0_req_valid(lane0_req_valid),
    .lane0_req_addr(lane0_req_addr),
    .lane0_req_wdata(lane0_req_wdata),
    .lane0_req_be(lane0_req_be),
    .lane0_req_we(lane0_req_we),
    .lane0_req_tag(lane0_req_tag),
    .lane0_vst_valid(lane0_vst_valid),
    .lane0_vst_data(lane0_vst_data),
    .lane1_req_valid(lane1_req_valid),
    .lane1_req_addr(lane1_req_addr),
    .lane1_req_wdata(lane1_req_wdata),
    .lane1_req_be(lane1_req_be),
    .lane1_req_we(lane1_req_we),
    .lane1_req_tag(lane1_req_tag),
    .lane1_vst_valid(lane1_vst_valid),
    .lane1_vst_data(lane1_vst_data),
    .lane2_req_valid(lane2_req_valid),
    .lane2_req_addr(lane2_req_addr),
    .lane2_req_wdata(lane2_req_wdata),
    .lane2_req_be(lane2_req_be),
    .lane2_req_we(lane2_req_we),
    .lane2_req_tag(lane2_req_tag),
    .lane2_vst_valid(lane2_vst_valid),
    .lane2_vst_data(lane2_vst_data),
    .lane3_req_valid(lane3_req_valid),
    .lane3_req_addr(lane3_req_addr),
    .lane3_req_wdata(lane3_req_wdata),
    .lane3_req_be(lane3_req_be),
    .lane3_req_we(lane3_req_we),
    .lane3_req_tag(lane3_req_tag),
    .lane3_vst_valid(lane3_vst_valid),
    .lane3_vst_data(lane3_vst_data),
    .cmd_valid(cmd_valid),
    .cmd_store(cmd_store),
    .cmd_row(cmd_row),
    .cmd_count(cmd_count),
    .cmd_mask(cmd_mask),
    .axi_awvalid(axi_awvalid),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rready(axi_rready),
    .csr_awvalid(csr_awvalid),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bready(csr_bready),
    .csr_arvalid(csr_arvalid),
    .csr_araddr(csr_araddr),
    .csr_rready(csr_rready),
    .vx_pwr_ack(vx_pwr_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .lane0_req_ready(new_lane0_req_ready),
    .lane0_rsp_valid(new_lane0_rsp_valid),
    .lane0_rsp_data(new_lane0_rsp_data),
    .lane0_rsp_tag(new_lane0_rsp_tag),
    .lane0_rsp_slice(new_lane0_rsp_slice),
    .lane0_vst_ready(new_lane0_vst_ready),
    .lane0_vld_valid(new_lane0_vld_valid),
    .lane0_vld_data(new_lane0_vld_data),
    .lane1_req_ready(new_lane1_req_ready),
    .lane1_rsp_valid(new_lane1_rsp_valid),
    .lane1_rsp_data(new_lane1_rsp_data),
    .lane1_rsp_tag(new_lane1_rsp_tag),
    .lane1_rsp_slice(new_lane1_rsp_slice),
    .lane1_vst_ready(new_lane1_vst_ready),
    .lane1_vld_valid(new_lane1_vld_valid),
    .lane1_vld_data(new_lane1_vld_data),
    .lane2_req_ready(new_lane2_req_ready),
    .lane2_rsp_valid(new_lane2_rsp_valid),
    .lane2_rsp_data(new_lane2_rsp_data),
    .lane2_rsp_tag(new_lane2_rsp_tag),
    .lane2_rsp_slice(new_lane2_rsp_slice),
    .lane2_vst_ready(new_lane2_vst_ready),
    .lane2_vld_valid(new_lane2_vld_valid),
    .lane2_vld_data(new_lane2_vld_data),
    .lane3_req_ready(new_lane3_req_ready),
    .lane3_rsp_valid(new_lane3_rsp_valid),
    .lane3_rsp_data(new_lane3_rsp_data),
    .lane3_rsp_tag(new_lane3_rsp_tag),
    .lane3_rsp_slice(new_lane3_rsp_slice),
    .lane3_vst_ready(new_lane3_vst_ready),
    .lane3_vld_valid(new_lane3_vld_valid),
    .lane3_vld_data(new_lane3_vld_data),
    .cmd_ready(new_cmd_ready),
    .axi_awready(new_axi_awready),
    .axi_wready(new_axi_wready),
    .axi_bvalid(new_axi_bvalid),
    .axi_bid(new_axi_bid),
    .axi_bresp(new_axi_bresp),
    .axi_arready(new_axi_arready),
    .axi_rvalid(new_axi_rvalid),
    .axi_rid(new_axi_rid),
    .axi_rdata(new_axi_rdata),
    .axi_rresp(new_axi_rresp),
    .axi_rlast(new_axi_rlast),
    .csr_awready(new_csr_awready),
    .csr_wready(new_csr_wready),
    .csr_bvalid(new_csr_bvalid),
    .csr_bresp(new_csr_bresp),
    .csr_arready(new_csr_arready),
    .csr_rvalid(new_csr_rvalid),
    .csr_rdata(new_csr_rdata),
    .csr_rresp(new_csr_rresp),
    .csr_irq(new_csr_irq),
    .vx_pwr_req(new_vx_pwr_req),
    .scan_out(new_scan_out)
  );
  yarrow_vmu_old dut_old (
    .clk(clk),
    .lite_phase(lite_phase),
    .por_n(por_n),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .lane0_req_valid(lane0_req_valid),
    .lane0_req_addr(lane0_req_addr),
    .lane0_req_wdata(lane0_req_wdata),
    .lane0_req_be(lane0_req_be),
    .lane0_req_we(lane0_req_we),
    .lane0_req_tag(lane0_req_tag),
    .lane0_vst_valid(lane0_vst_valid),
    .lane0_vst_data(lane0_vst_data),
    .lane1_req_valid(lane1_req_valid),
    .lane1_req_addr(lane1_req_addr),
    .lane1_req_wdata(lane1_req_wdata),
    .lane1_req_be(lane1_req_be),
    .lane1_req_we(lane1_req_we),
    .lane1_req_tag(lane1_req_tag),
    .lane1_vst_valid(lane1_vst_valid),
    .lane1_vst_data(lane1_vst_data),
    .lane2_req_valid(lane2_req_valid),
    .lane2_req_addr(lane2_req_addr),
    .lane2_req_wdata(lane2_req_wdata),
    .lane2_req_be(lane2_req_be),
    .lane2_req_we(lane2_req_we),
    .lane2_req_tag(lane2_req_tag),
    .lane2_vst_valid(lane2_vst_valid),
    .lane2_vst_data(lane2_vst_data),
    .lane3_req_valid(lane3_req_valid),
    .lane3_req_addr(lane3_req_addr),
    .lane3_req_wdata(lane3_req_wdata),
    .lane3_req_be(lane3_req_be),
    .lane3_req_we(lane3_req_we),
    .lane3_req_tag(lane3_req_tag),
    .lane3_vst_valid(lane3_vst_valid),
    .lane3_vst_data(lane3_vst_data),
    .cmd_valid(cmd_valid),
    .cmd_store(cmd_store),
    .cmd_row(cmd_row),
    .cmd_count(cmd_count),
    .cmd_mask(cmd_mask),
    .axi_awvalid(axi_awvalid),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rready(axi_rready),
    .csr_awvalid(csr_awvalid),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bready(csr_bready),
    .csr_arvalid(csr_arvalid),
    .csr_araddr(csr_araddr),
    .csr_rready(csr_rready),
    .vx_pwr_ack(vx_pwr_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .lane0_req_ready(old_lane0_req_ready),
    .lane0_rsp_valid(old_lane0_rsp_valid),
    .lane0_rsp_data(old_lane0_rsp_data),
    .lane0_rsp_tag(old_lane0_rsp_tag),
    .lane0_rsp_slice(old_lane0_rsp_slice),
    .lane0_vst_ready(old_lane0_vst_ready),
    .lane0_vld_valid(old_lane0_vld_valid),
    .lane0_vld_data(old_lane0_vld_data),
    .lane1_req_ready(old_lane1_req_ready),
    .lane1_rsp_valid(old_lane1_rsp_valid),
    .lane1_rsp_data(old_lane1_rsp_data),
    .lane1_rsp_tag(old_lane1_rsp_tag),
    .lane1_rsp_slice(old_lane1_rsp_slice),
    .lane1_vst_ready(old_lane1_vst_ready),
    .lane1_vld_valid(old_lane1_vld_valid),
    .lane1_vld_data(old_lane1_vld_data),
    .lane2_req_ready(old_lane2_req_ready),
    .lane2_rsp_valid(old_lane2_rsp_valid),
    .lane2_rsp_data(old_lane2_rsp_data),
    .lane2_rsp_tag(old_lane2_rsp_tag),
    .lane2_rsp_slice(old_lane2_rsp_slice),
    .lane2_vst_ready(old_lane2_vst_ready),
    .lane2_vld_valid(old_lane2_vld_valid),
    .lane2_vld_data(old_lane2_vld_data),
    .lane3_req_ready(old_lane3_req_ready),
    .lane3_rsp_valid(old_lane3_rsp_valid),
    .lane3_rsp_data(old_lane3_rsp_data),
    .lane3_rsp_tag(old_lane3_rsp_tag),
    .lane3_rsp_slice(old_lane3_rsp_slice),
    .lane3_vst_ready(old_lane3_vst_ready),
    .lane3_vld_valid(old_lane3_vld_valid),
    .lane3_vld_data(old_lane3_vld_data),
    .cmd_ready(old_cmd_ready),
    .axi_awready(old_axi_awready),
    .axi_wready(old_axi_wready),
    .axi_bvalid(old_axi_bvalid),
    .axi_bid(old_axi_bid),
    .axi_bresp(old_axi_bresp),
    .axi_arready(old_axi_arready),
    .axi_rvalid(old_axi_rvalid),
    .axi_rid(old_axi_rid),
    .axi_rdata(old_axi_rdata),
    .axi_rresp(old_axi_rresp),
    .axi_rlast(old_axi_rlast),
    .csr_awready(old_csr_awready),
    .csr_wready(old_csr_wready),
    .csr_bvalid(old_csr_bvalid),
    .csr_bresp(old_csr_bresp),
    .csr_arready(old_csr_arready),
    .csr_rvalid(old_csr_rvalid),
    .csr_rdata(old_csr_rdata),
    .csr_rresp(old_csr_rresp),
    .csr_irq(old_csr_irq),
    .vx_pwr_req(old_vx_pwr_req),
    .scan_out(old_scan_out)
  );
  // run state
  string case_name = "a";
  int seed = 1;
  int errors = 0;
  int shown = 0;
  longint edge_count = 0;
  longint compared_cycles = 0;
  bit trace = 1'b1;

  // A broken copy can hang the master, so a run stops after 200 errors.
  function automatic void fail(string message);
    errors++;
    if (shown < 40) begin
      shown++;
      $display("REVIEW FAIL %s: edge %0d: %s", case_name, edge_count + 1, message);
    end
    if (errors == 200) begin
      $display("REVIEW FAIL %s: stopped after %0d errors", case_name, errors);
      $finish;
    end
  endfunction

  function automatic void port_mismatch(string port, string new_value, string old_value);
    fail($sformatf("%s is %s after the change and %s before", port, new_value, old_value));
  endfunction

  function automatic void note(string message);
    if (trace) $display("review %s: edge %0d: %s", case_name, edge_count + 1, message);
  endfunction

  function automatic int compare_ports();
    int differ = 0;
    if (new_lane0_req_ready !== old_lane0_req_ready) begin differ++; port_mismatch("lane0_req_ready", $sformatf("%h", new_lane0_req_ready), $sformatf("%h", old_lane0_req_ready)); end
    if (new_lane0_rsp_valid !== old_lane0_rsp_valid) begin differ++; port_mismatch("lane0_rsp_valid", $sformatf("%h", new_lane0_rsp_valid), $sformatf("%h", old_lane0_rsp_valid)); end
    if (new_lane0_rsp_data !== old_lane0_rsp_data) begin differ++; port_mismatch("lane0_rsp_data", $sformatf("%h", new_lane0_rsp_data), $sformatf("%h", old_lane0_rsp_data)); end
    if (new_lane0_rsp_tag !== old_lane0_rsp_tag) begin differ++; port_mismatch("lane0_rsp_tag", $sformatf("%h", new_lane0_rsp_tag), $sformatf("%h", old_lane0_rsp_tag)); end
    if (new_lane0_rsp_slice !== old_lane0_rsp_slice) begin differ++; port_mismatch("lane0_rsp_slice", $sformatf("%h", new_lane0_rsp_slice), $sformatf("%h", old_lane0_rsp_slice)); end
    if (new_lane0_vst_ready !== old_lane0_vst_ready) begin differ++; port_mismatch("lane0_vst_ready", $sformatf("%h", new_lane0_vst_ready), $sformatf("%h", old_lane0_vst_ready)); end
    if (new_lane0_vld_valid !== old_lane0_vld_valid) begin differ++; port_mismatch("lane0_vld_valid", $sformatf("%h", new_lane0_vld_valid), $sformatf("%h", old_lane0_vld_valid)); end
    if (new_lane0_vld_data !== old_lane0_vld_data) begin differ++; port_mismatch("lane0_vld_data", $sformatf("%h", new_lane0_vld_data), $sformatf("%h", old_lane0_vld_data)); end
    if (new_lane1_req_ready !== old_lane1_req_ready) begin differ++; port_mismatch("lane1_req_ready", $sformatf("%h", new_lane1_req_ready), $sformatf("%h", old_lane1_req_ready)); end
    if (new_lane1_rsp_valid !== old_lane1_rsp_valid) begin differ++; port_mismatch("lane1_rsp_valid", $sformatf("%h", new_lane1_rsp_valid), $sformatf("%h", old_lane1_rsp_valid)); end
    if (new_lane1_rsp_data !== old_lane1_rsp_data) begin differ++; port_mismatch("lane1_rsp_data", $sformatf("%h", new_lane1_rsp_data), $sformatf("%h", old_lane1_rsp_data)); end
    if (new_lane1_rsp_tag !== old_lane1_rsp_tag) begin differ++; port_mismatch("lane1_rsp_tag", $sformatf("%h", new_lane1_rsp_tag), $sformatf("%h", old_lane1_rsp_tag)); end
    if (new_lane1_rsp_slice !== old_lane1_rsp_slice) begin differ++; port_mismatch("lane1_rsp_slice", $sformatf("%h", new_lane1_rsp_slice), $sformatf("%h", old_lane1_rsp_slice)); end
    if (new_lane1_vst_ready !== old_lane1_vst_ready) begin differ++; port_mismatch("lane1_vst_ready", $sformatf("%h", new_lane1_vst_ready), $sformatf("%h", old_lane1_vst_ready)); end
    if (new_lane1_vld_valid !== old_lane1_vld_valid) begin differ++; port_mismatch("lane1_vld_valid", $sformatf("%h", new_lane1_vld_valid), $sformatf("%h", old_lane1_vld_valid)); end
    if (new_lane1_vld_data !== old_lane1_vld_data) begin differ++; port_mismatch("lane1_vld_data", $sformatf("%h", new_lane1_vld_data), $sformatf("%h", old_lane1_vld_data)); end
    if (new_lane2_req_ready !== old_lane2_req_ready) begin differ++; port_mismatch("lane2_req_ready", $sformatf("%h", new_lane2_req_ready), $sformatf("%h", old_lane2_req_ready)); end
    if (new_lane2_rsp_valid !== old_lane2_rsp_valid) begin differ++; port_mismatch("lane2_rsp_valid", $sformatf("%h", new_lane2_rsp_valid), $sformatf("%h", old_lane2_rsp_valid)); end
    if (new_lane2_rsp_data !== old_lane2_rsp_data) begin differ++; port_mismatch("lane2_rsp_data", $sformatf("%h", new_lane2_rsp_data), $sformatf("%h", old_lane2_rsp_data)); end
    if (new_lane2_rsp_tag !== old_lane2_rsp_tag) begin differ++; port_mismatch("lane2_rsp_tag", $sformatf("%h", new_lane2_rsp_tag), $sformatf("%h", old_lane2_rsp_tag)); end
    if (new_lane2_rsp_slice !== old_lane2_rsp_slice) begin differ++; port_mismatch("lane2_rsp_slice", $sformatf("%h", new_lane2_rsp_slice), $sformatf("%h", old_lane2_rsp_slice)); end
    if (new_lane2_vst_ready !== old_lane2_vst_ready) begin differ++; port_mismatch("lane2_vst_ready", $sformatf("%h", new_lane2_vst_ready), $sformatf("%h", old_lane2_vst_ready)); end
    if (new_lane2_vld_valid !== old_lane2_vld_valid) begin differ++; port_mismatch("lane2_vld_valid", $sformatf("%h", new_lane2_vld_valid), $sformatf("%h", old_lane2_vld_valid)); end
    if (new_lane2_vld_data !== old_lane2_vld_data) begin differ++; port_mismatch("lane2_vld_data", $sformatf("%h", new_lane2_vld_data), $sformatf("%h", old_lane2_vld_data)); end
    if (new_lane3_req_ready !== old_lane3_req_ready) begin differ++; port_mismatch("lane3_req_ready", $sformatf("%h", new_lane3_req_ready), $sformatf("%h", old_lane3_req_ready)); end
    if (new_lane3_rsp_valid !== old_lane3_rsp_valid) begin differ++; port_mismatch("lane3_rsp_valid", $sformatf("%h", new_lane3_rsp_valid), $sformatf("%h", old_lane3_rsp_valid)); end
    if (new_lane3_rsp_data !== old_lane3_rsp_data) begin differ++; port_mismatch("lane3_rsp_data", $sformatf("%h", new_lane3_rsp_data), $sformatf("%h", old_lane3_rsp_data)); end
    if (new_lane3_rsp_tag !== old_lane3_rsp_tag) begin differ++; port_mismatch("lane3_rsp_tag", $sformatf("%h", new_lane3_rsp_tag), $sformatf("%h", old_lane3_rsp_tag)); end
    if (new_lane3_rsp_slice !== old_lane3_rsp_slice) begin differ++; port_mismatch("lane3_rsp_slice", $sformatf("%h", new_lane3_rsp_slice), $sformatf("%h", old_lane3_rsp_slice)); end
    if (new_lane3_vst_ready !== old_lane3_vst_ready) begin differ++; port_mismatch("lane3_vst_ready", $sformatf("%h", new_lane3_vst_ready), $sformatf("%h", old_lane3_vst_ready)); end
    if (new_lane3_vld_valid !== old_lane3_vld_valid) begin differ++; port_mismatch("lane3_vld_valid", $sformatf("%h", new_lane3_vld_valid), $sformatf("%h", old_lane3_vld_valid)); end
    if (new_lane3_vld_data !== old_lane3_vld_data) begin differ++; port_mismatch("lane3_vld_data", $sformatf("%h", new_lane3_vld_data), $sformatf("%h", old_lane3_vld_data)); end
    if (new_cmd_ready !== old_cmd_ready) begin differ++; port_mismatch("cmd_ready", $sformatf("%h", new_cmd_ready), $sformatf("%h", old_cmd_ready)); end
    if (new_axi_awready !== old_axi_awready) begin differ++; port_mismatch("axi_awready", $sformatf("%h", new_axi_awready), $sformatf("%h", old_axi_awready)); end
    if (new_axi_wready !== old_axi_wready) begin differ++; port_mismatch("axi_wready", $sformatf("%h", new_axi_wready), $sformatf("%h", old_axi_wready)); end
    if (new_axi_bvalid !== old_axi_bvalid) begin differ++; port_mismatch("axi_bvalid", $sformatf("%h", new_axi_bvalid), $sformatf("%h", old_axi_bvalid)); end
    if (new_axi_bid !== old_axi_bid) begin differ++; port_mismatch("axi_bid", $sformatf("%h", new_axi_bid), $sformatf("%h", old_axi_bid)); end
    if (new_axi_bresp !== old_axi_bresp) begin differ++; port_mismatch("axi_bresp", $sformatf("%h", new_axi_bresp), $sformatf("%h", old_axi_bresp)); end
    if (new_axi_arready !== old_axi_arready) begin differ++; port_mismatch("axi_arready", $sformatf("%h", new_axi_arready), $sformatf("%h", old_axi_arready)); end
    if (new_axi_rvalid !== old_axi_rvalid) begin differ++; port_mismatch("axi_rvalid", $sformatf("%h", new_axi_rvalid), $sformatf("%h", old_axi_rvalid)); end
    if (new_axi_rid !== old_axi_rid) begin differ++; port_mismatch("axi_rid", $sformatf("%h", new_axi_rid), $sformatf("%h", old_axi_rid)); end
    if (new_axi_rdata !== old_axi_rdata) begin differ++; port_mismatch("axi_rdata", $sformatf("%h", new_axi_rdata), $sformatf("%h", old_axi_rdata)); end
    if (new_axi_rresp !== old_axi_rresp) begin differ++; port_mismatch("axi_rresp", $sformatf("%h", new_axi_rresp), $sformatf("%h", old_axi_rresp)); end
    if (new_axi_rlast !== old_axi_rlast) begin differ++; port_mismatch("axi_rlast", $sformatf("%h", new_axi_rlast), $sformatf("%h", old_axi_rlast)); end
    if (new_csr_awready !== old_csr_awready) begin differ++; port_mismatch("csr_awready", $sformatf("%h", new_csr_awready), $sformatf("%h", old_csr_awready)); end
    if (new_csr_wready !== old_csr_wready) begin differ++; port_mismatch("csr_wready", $sformatf("%h", new_csr_wready), $sformatf("%h", old_csr_wready)); end
    if (new_csr_bvalid !== old_csr_bvalid) begin differ++; port_mismatch("csr_bvalid", $sformatf("%h", new_csr_bvalid), $sformatf("%h", old_csr_bvalid)); end
    if (new_csr_bresp !== old_csr_bresp) begin differ++; port_mismatch("csr_bresp", $sformatf("%h", new_csr_bresp), $sformatf("%h", old_csr_bresp)); end
    if (new_csr_arready !== old_csr_arready) begin differ++; port_mismatch("csr_arready", $sformatf("%h", new_csr_arready), $sformatf("%h", old_csr_arready)); end
    if (new_csr_rvalid !== old_csr_rvalid) begin differ++; port_mismatch("csr_rvalid", $sformatf("%h", new_csr_rvalid), $sformatf("%h", old_csr_rvalid)); end
    if (new_csr_rdata !== old_csr_rdata) begin differ++; port_mismatch("csr_rdata", $sformatf("%h", new_csr_rdata), $sformatf("%h", old_csr_rdata)); end
    if (new_csr_rresp !== old_csr_rresp) begin differ++; port_mismatch("csr_rresp", $sformatf("%h", new_csr_rresp), $sformatf("%h", old_csr_rresp)); end
    if (new_csr_irq !== old_csr_irq) begin differ++; port_mismatch("csr_irq", $sformatf("%h", new_csr_irq), $sformatf("%h", old_csr_irq)); end
    if (new_vx_pwr_req !== old_vx_pwr_req) begin differ++; port_mismatch("vx_pwr_req", $sformatf("%h", new_vx_pwr_req), $sformatf("%h", old_vx_pwr_req)); end
    if (new_scan_out !== old_scan_out) begin differ++; port_mismatch("scan_out", $sformatf("%h", new_scan_out), $sformatf("%h", old_scan_out)); end
    return differ;
  endfunction
  // draws (xorshift32, so that +seed works in both simulators)
  bit [31:0] draw_state = 32'h1D87_2B41;

  function automatic bit [31:0] draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state;
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return draw() % 100 < percent;
  endfunction

  // clock, phase and regulator
  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) edge_count++;

  always @(negedge clk) lite_phase <= ~lite_phase;

  int regulator_count = 0;
  bit regulator_hold = 1'b0;

  always @(negedge clk) begin
    if (!regulator_hold && (new_vx_pwr_req === 1'b0 || new_vx_pwr_req === 1'b1) && new_vx_pwr_req !== vx_pwr_ack) begin
      regulator_count++;
      if (regulator_count == 20) begin
        vx_pwr_ack <= #0.3 new_vx_pwr_req;
      end
    end else begin
      regulator_count = 0;
    end
  end

  // output buffer coverage in the changed engine: both skid entries full,
  // and a head held by each ready input
  longint read_skid_full = 0;
  longint write_skid_full = 0;
  longint read_head_held = 0;
  longint write_head_held = 0;

  always @(posedge clk) begin
    if (dut_new.u_dma.skid_valid[1] === 1'b1) begin
      if (dut_new.u_dma.read_active) read_skid_full++;
      if (dut_new.u_dma.write_active) write_skid_full++;
    end
    if (dut_new.u_dma.head_valid === 1'b1 && dut_new.u_dma.pop_ready === 1'b0) begin
      if (dut_new.u_dma.read_active) read_head_held++;
      if (dut_new.u_dma.write_active) write_head_held++;
    end
  end

  // gated engine edges of both tops
  longint new_gated = 0;
  longint old_gated = 0;

  always @(posedge dut_new.dma_clk) new_gated++;
  always @(posedge dut_old.dma_clk) old_gated++;

  // ---------------------------------------------------------------------
  // AXI4 master

  class axi_burst;
    bit write;
    bit [3:0] id;
    bit [14:0] addr;
    bit [7:0] len;
    bit [2:0] size = 3'd4;
    bit [1:0] kind = 2'd1;
    int gap;
    bit [127:0] data[$];
    bit [15:0] strb[$];
    bit refused;
    int beats;
    longint offered = -1;
    longint accepted = -1;
    longint finished = -1;
    string name;
  endclass

  axi_burst aw_queue[$];
  axi_burst ar_queue[$];
  axi_burst aw_offer;
  axi_burst ar_offer;
  int aw_wait;
  int ar_wait;
  axi_burst w_queue[$];
  axi_burst b_queue[$];
  axi_burst r_queue[$];
  int w_wait = 0;
  int w_gap_max = 0;
  int b_ready_percent = 100;
  int r_ready_percent = 100;
  longint accepted_writes = 0;
  longint accepted_reads = 0;
  longint handshakes_in_reset = 0;
  longint refused_bursts = 0;
  longint okay_bursts = 0;

  // byte model of the 32 KB that the DMA engine reaches
  logic [7:0] memory [32768];
  bit known [32768];

  function automatic int beat_byte(axi_burst b, int beat, int index);
    return (({b.addr[14:4], 4'b0000} + 16 * beat) % 32768) + index;
  endfunction

  function automatic void forget_burst(axi_burst b);
    for (int beat = 0; beat <= b.len; beat++) begin
      for (int i = 0; i < 16; i++) known[beat_byte(b, beat, i)] = 1'b0;
    end
  endfunction

  function automatic void forget_all();
    for (int i = 0; i < 32768; i++) known[i] = 1'b0;
  endfunction

  function automatic axi_burst make_burst(bit write, bit [3:0] id, bit [14:0] addr, int len, int gap = 0,
                                          string name = "");
    axi_burst b = new();
    b.write = write;
    b.id = id;
    b.addr = addr;
    b.len = 8'(len);
    b.gap = gap;
    b.name = name;
    if (write) begin
      for (int beat = 0; beat <= len; beat++) begin
        b.data.push_back({draw(), draw(), draw(), draw()});
        b.strb.push_back(chance(20) ? 16'(draw()) : 16'hFFFF);
      end
    end
    return b;
  endfunction

  function automatic string describe(axi_burst b);
    string text;
    string direction;
    if (b.write) direction = "write";
    else direction = "read";
    text = $sformatf("%s %s id %0d addr %h len %0d", b.name, direction, b.id, b.addr, b.len);
    if (b.kind != 2'd1 || b.size != 3'd4) text = {text, " (unsupported)"};
    return text;
  endfunction

  function automatic string verdict(axi_burst b);
    if (b.refused) return "SLVERR";
    return "OKAY";
  endfunction

  task automatic offer(axi_burst b);
    if (b.write) aw_queue.push_back(b);
    else ar_queue.push_back(b);
  endtask

  function automatic bit axi_quiet();
    return aw_offer == null && ar_offer == null && aw_queue.size() == 0 && ar_queue.size() == 0
           && w_queue.size() == 0 && b_queue.size() == 0 && r_queue.size() == 0;
  endfunction

  // vector loads beside the DMA traffic, so that the stream port refuses
  // DMA requests (dma_req_ready low)
  bit vector_loads = 1'b0;
  bit cmd_taken = 1'b0;
  longint vector_commands = 0;

  // register port writes
  bit csr_write_busy = 1'b0;

  // one cycle of the master, driven just after the falling edge
  function automatic void drive_cycle();
    // AW
    if (aw_offer == null && aw_queue.size() > 0) begin
      aw_offer = aw_queue.pop_front();
      aw_wait = aw_offer.gap;
    end
    if (aw_offer != null && aw_wait == 0) begin
      if (aw_offer.offered < 0) aw_offer.offered = edge_count + 1;
      axi_awvalid = 1'b1;
      axi_awid = aw_offer.id;
      axi_awaddr = aw_offer.addr;
      axi_awlen = aw_offer.len;
      axi_awsize = aw_offer.size;
      axi_awburst = aw_offer.kind;
    end else begin
      if (aw_offer != null) aw_wait--;
      axi_awvalid = 1'b0;
      {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} = 32'(draw());
    end

    // AR
    if (ar_offer == null && ar_queue.size() > 0) begin
      ar_offer = ar_queue.pop_front();
      ar_wait = ar_offer.gap;
    end
    if (ar_offer != null && ar_wait == 0) begin
      if (ar_offer.offered < 0) ar_offer.offered = edge_count + 1;
      axi_arvalid = 1'b1;
      axi_arid = ar_offer.id;
      axi_araddr = ar_offer.addr;
      axi_arlen = ar_offer.len;
      axi_arsize = ar_offer.size;
      axi_arburst = ar_offer.kind;
    end else begin
      if (ar_offer != null) ar_wait--;
      axi_arvalid = 1'b0;
      {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} = 32'(draw());
    end

    // W, with gaps only after a handshake, so that valid is never dropped
    if (w_queue.size() > 0 && w_wait == 0) begin
      axi_wvalid = 1'b1;
      axi_wdata = w_queue[0].data[w_queue[0].beats];
      axi_wstrb = w_queue[0].strb[w_queue[0].beats];
      axi_wlast = w_queue[0].beats == int'(w_queue[0].len);
    end else begin
      if (w_wait > 0) w_wait--;
      axi_wvalid = 1'b0;
      axi_wdata = {draw(), draw(), draw(), draw()};
      axi_wstrb = 16'(draw());
      axi_wlast = draw() % 2;
    end

    axi_bready = chance(b_ready_percent);
    axi_rready = chance(r_ready_percent);

    // vector loads of 8 rows, one command after another
    if (cmd_taken || !cmd_valid) begin
      cmd_taken = 1'b0;
      if (vector_loads) begin
        cmd_valid = 1'b1;
        cmd_store = 1'b0;
        cmd_row = 10'(draw());
        cmd_count = 10'd7;
        cmd_mask = 4'hF;
      end else begin
        cmd_valid = 1'b0;
        {cmd_store, cmd_row, cmd_count, cmd_mask} = 25'(draw());
      end
    end

    // scan inputs do nothing in the RTL, but both tops get them
    scan_in = SCAN_CHAINS'({draw(), draw()});
    if (test_mode) scan_en = draw() % 2;
  endfunction

  function automatic void check_beat(axi_burst b, int beat);
    bit [1:0] resp = b.refused ? 2'd2 : 2'd0;
    if (new_axi_rid !== b.id) fail($sformatf("R beat %0d of %s has RID %h", beat, describe(b), new_axi_rid));
    if (new_axi_rresp !== resp) fail($sformatf("R beat %0d of %s has RRESP %h", beat, describe(b), new_axi_rresp));
    if (new_axi_rlast !== (beat == int'(b.len))) fail($sformatf("R beat %0d of %s has RLAST %b", beat, describe(b), new_axi_rlast));
    for (int i = 0; i < 16; i++) begin
      if (b.refused) begin
        if (new_axi_rdata[8*i +: 8] !== 8'h00) begin
          fail($sformatf("R beat %0d of refused %s has data %h", beat, describe(b), new_axi_rdata));
          break;
        end
      end else if (known[beat_byte(b, beat, i)] && new_axi_rdata[8*i +: 8] !== memory[beat_byte(b, beat, i)]) begin
        fail($sformatf("R beat %0d of %s byte %0d is %h, written %h", beat, describe(b), i,
                       new_axi_rdata[8*i +: 8], memory[beat_byte(b, beat, i)]));
        break;
      end
    end
  endfunction

  // A reset at an edge drops every accepted burst. A write cut by it may have
  // reached the scratchpad in part, so its bytes are no longer known.
  function automatic void drop_accepted();
    foreach (b_queue[i]) forget_burst(b_queue[i]);
    w_queue.delete();
    b_queue.delete();
    r_queue.delete();
    w_wait = 0;
  endfunction

  // the handshakes at the coming edge, sampled just before it
  function automatic void sample_cycle();
    bit in_reset;
    axi_burst b;
    int differ;

    compared_cycles++;
    differ = compare_ports();
    if (dut_new.top_rst !== dut_old.top_rst) fail("top_rst differs between the two tops");
    in_reset = dut_new.top_rst;

    if (axi_awvalid && new_axi_awready) begin
      if (in_reset) begin
        handshakes_in_reset++;
        note($sformatf("AW handshake at the ports with reset high, dropped by the engine, still offered: %s",
                       describe(aw_offer)));
      end else begin
        b = aw_offer;
        b.accepted = edge_count + 1;
        b.refused = b.kind != 2'd1 || b.size != 3'd4 || !dut_new.scratch_open;
        accepted_writes++;
        note($sformatf("AW accepted, offered in cycle %0d: %s, %s", b.offered, describe(b), verdict(b)));
        w_queue.push_back(b);
        b_queue.push_back(b);
        aw_offer = null;
      end
    end

    if (axi_arvalid && new_axi_arready) begin
      if (in_reset) begin
        handshakes_in_reset++;
        note($sformatf("AR handshake at the ports with reset high, dropped by the engine, still offered: %s",
                       describe(ar_offer)));
      end else begin
        b = ar_offer;
        b.accepted = edge_count + 1;
        b.refused = b.kind != 2'd1 || b.size != 3'd4 || !dut_new.scratch_open;
        accepted_reads++;
        note($sformatf("AR accepted, offered in cycle %0d: %s, %s", b.offered, describe(b), verdict(b)));
        r_queue.push_back(b);
        ar_offer = null;
      end
    end

    if (axi_wvalid && new_axi_wready && !in_reset) begin
      b = w_queue[0];
      b.beats++;
      if (b.beats > int'(b.len)) void'(w_queue.pop_front());
      w_wait = w_gap_max > 0 ? draw_range(0, w_gap_max) : 0;
    end

    if (new_axi_bvalid === 1'b1 && axi_bready && !in_reset) begin
      if (b_queue.size() == 0) begin
        fail("B with no write burst open");
      end else begin
        b = b_queue.pop_front();
        b.finished = edge_count + 1;
        if (b.beats <= int'(b.len)) fail($sformatf("B after %0d of %0d beats of %s", b.beats, b.len + 1, describe(b)));
        if (new_axi_bid !== b.id) fail($sformatf("B of %s has BID %h", describe(b), new_axi_bid));
        if (new_axi_bresp !== (b.refused ? 2'd2 : 2'd0)) fail($sformatf("B of %s has BRESP %h", describe(b), new_axi_bresp));
        if (b.refused) begin
          refused_bursts++;
        end else begin
          okay_bursts++;
          for (int beat = 0; beat <= int'(b.len); beat++) begin
            for (int i = 0; i < 16; i++) begin
              if (b.strb[beat][i]) begin
                memory[beat_byte(b, beat, i)] = b.data[beat][8*i +: 8];
                known[beat_byte(b, beat, i)] = 1'b1;
              end
            end
          end
        end
        note($sformatf("B of %s, %s", describe(b), verdict(b)));
      end
    end

    if (new_axi_rvalid === 1'b1 && axi_rready && !in_reset) begin
      if (r_queue.size() == 0) begin
        fail("R with no read burst open");
      end else begin
        b = r_queue[0];
        check_beat(b, b.beats);
        b.beats++;
        if (b.beats > int'(b.len)) begin
          void'(r_queue.pop_front());
          b.finished = edge_count + 1;
          if (b.refused) refused_bursts++;
          else okay_bursts++;
          note($sformatf("last R beat of %s, %s", describe(b), verdict(b)));
        end
      end
    end

    if (cmd_valid && new_cmd_ready === 1'b1 && !in_reset) begin
      vector_commands++;
      cmd_taken = 1'b1;
    end

    if (in_reset) drop_accepted();
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      drive_cycle();
      #(SAMPLE);
      sample_cycle();
    end
  end

  // ---------------------------------------------------------------------
  // sequences

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until every burst is done, or fails the case.
  task automatic wait_quiet(int limit = 5000);
    int waited = 0;
    while (!axi_quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("the AXI4 traffic did not finish in %0d cycles (%0d offers, %0d W, %0d B, %0d R left)",
                       limit, aw_queue.size() + ar_queue.size() + (aw_offer != null) + (ar_offer != null),
                       w_queue.size(), b_queue.size(), r_queue.size()));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic wait_state(int state, int limit = 2000);
    int waited = 0;
    while (dut_new.pwr_state !== 3'(state)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("the sequencer did not reach state %0d in %0d cycles (state %0d)", state, limit, dut_new.pwr_state));
        return;
      end
    end
  endtask

  // everything from reset; test_mode changes only here, under the resets
  task automatic power_on(bit test = 1'b0, bit wait_running = 1'b1);
    @(negedge clk);
    #0.1;
    por_n = 1'b0;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    cycles(2);
    test_mode = test;
    scan_en = 1'b0;
    cycles(8);
    @(negedge clk);
    #0.1;
    por_n = 1'b1;
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    forget_all();
    note($sformatf("power-on reset released, test_mode %b", test));
    if (wait_running) wait_state(4);
  endtask

  // A reset of the clk domain, asserted just after a falling edge (or a
  // rising one) and released just after a falling edge. Offers given are
  // queued so that the first is driven in the release cycle after its gap.
  axi_burst release_offers[$];

  task automatic pulse_reset(bit por, bit rst, int length, bit clock_high = 1'b0);
    if (clock_high) begin
      @(posedge clk);
      #0.1;
    end else if (clk) begin
      @(negedge clk);
      #0.1;
    end
    if (por) por_n = 1'b0;
    if (rst) rst_n = 1'b0;
    if (por) forget_all();
    note($sformatf("%s asserted with clk %s", por && rst ? "por_n and rst_n" : por ? "por_n" : "rst_n", clk ? "high" : "low"));
    cycles(length);
    #0.2;
    foreach (release_offers[i]) offer(release_offers[i]);
    release_offers.delete();
    @(negedge clk);
    #0.1;
    if (por) por_n = 1'b1;
    if (rst) rst_n = 1'b1;
    note("reset released; this cycle is the release cycle");
  endtask

  // a register write, handshaken at a lite_clk edge
  task automatic csr_write(bit [7:0] addr, bit [31:0] data);
    int waited = 0;
    bit done = 1'b0;
    @(negedge clk);
    #0.2;
    csr_awvalid = 1'b1;
    csr_awaddr = addr;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_bready = 1'b1;
    while (!done) begin
      @(negedge clk);
      #(SAMPLE - 0.1);
      done = lite_phase && new_csr_awready === 1'b1;
      waited++;
      if (waited > 100) begin
        fail("register write not accepted");
        done = 1'b1;
      end
    end
    @(negedge clk);
    #0.2;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    cycles(6);
  endtask

  // ---------------------------------------------------------------------
  // cases

  // a: an address offered in the first cycles after a reset is released
  task automatic case_a();
    axi_burst b;
    power_on();
    for (int source = 0; source < 3; source++) begin
      for (int gap = 0; gap < 4; gap++) begin
        for (int channels = 0; channels < 3; channels++) begin
          wait_quiet();
          wait_state(4, 3000);
          if (channels != 1) begin
            b = make_burst(1'b1, 4'(gap + 4 * channels), 15'h7800 + 15'(256 * gap), 1 + gap, gap,
                           $sformatf("a%0d.%0d.%0d", source, gap, channels));
            release_offers.push_back(b);
          end
          if (channels != 0) begin
            b = make_burst(1'b0, 4'(8 + gap), 15'h7800 + 15'(256 * gap), 1 + gap, gap,
                           $sformatf("a%0d.%0d.%0d", source, gap, channels));
            release_offers.push_back(b);
          end
          // source 0: rst_n alone, 1: por_n alone, 2: both
          pulse_reset(source != 0, source != 1, 4);
          wait_quiet(3000);
        end
      end
    end
  endtask

  // b: an address held, valid high, through a reset
  task automatic case_b();
    axi_burst b;
    axi_burst offers[$];
    power_on();

    // reset in the cycle of the ready pulse, so that the ports show a
    // handshake at an edge with reset high; asserted with clk high (just
    // after the edge that raised ready) and with clk low
    for (int clock_high = 0; clock_high < 2; clock_high++) begin
      for (int por = 0; por < 2; por++) begin
        wait_state(4, 3000);
        b = make_burst(1'b1, 4'(3 + por), 15'h7A00, 3, 0, $sformatf("b1.%0d.%0d", clock_high, por));
        offer(b);
        do begin
          @(negedge clk);
          #0.2;
        end while (!axi_awvalid);
        if (clock_high) @(posedge clk);
        else @(negedge clk);
        #0.1;
        if (por) por_n = 1'b0;
        else rst_n = 1'b0;
        if (por) forget_all();
        note($sformatf("%s asserted with clk %s, axi_awready %b", por ? "por_n" : "rst_n", clk ? "high" : "low", new_axi_awready));
        if (new_axi_awready !== 1'b1) fail("the reset missed the ready cycle");
        cycles(4);
        @(negedge clk);
        #0.1;
        if (por) por_n = 1'b1;
        else rst_n = 1'b1;
        note("reset released; this cycle is the release cycle");
        wait_quiet();
      end
    end

    // reset in the cycle in which valid rises
    wait_state(4, 3000);
    b = make_burst(1'b0, 4'd6, 15'h7A00, 3, 0, "b2");
    offer(b);
    pulse_reset(1'b0, 1'b1, 5);
    wait_quiet();

    // AR waiting behind a write burst in flight, reset in the middle of W
    w_gap_max = 2;
    b = make_burst(1'b1, 4'd1, 15'h7800, 31, 0, "b4");
    offer(b);
    b = make_burst(1'b0, 4'd2, 15'h7800, 7, 3, "b4 waiting");
    offer(b);
    cycles(20);
    pulse_reset(1'b0, 1'b1, 4);
    wait_quiet();
    w_gap_max = 0;

    // AW and AR both waiting through a reset
    b = make_burst(1'b0, 4'd9, 15'h7800, 63, 0, "b5 long");
    offer(b);
    cycles(8);
    offer(make_burst(1'b1, 4'd10, 15'h7C00, 1, 0, "b5"));
    offer(make_burst(1'b0, 4'd11, 15'h7C00, 1, 0, "b5"));
    cycles(6);
    pulse_reset(1'b0, 1'b1, 4);
    wait_quiet();

    // payload changed during the reset (allowed while reset is high)
    b = make_burst(1'b1, 4'd12, 15'h7D00, 2, 0, "b6");
    offer(b);
    while (new_axi_awready !== 1'b1) begin
      @(negedge clk);
      #0.2;
    end
    rst_n = 1'b0;
    note("rst_n asserted in the ready cycle; the master changes the payload during the reset");
    cycles(2);
    #0.2;
    aw_offer.id = 4'd13;
    aw_offer.addr = 15'h7E10;
    aw_offer.len = 8'd1;
    void'(aw_offer.data.pop_back());
    void'(aw_offer.strb.pop_back());
    aw_offer.name = "b6 changed";
    cycles(2);
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_quiet();

    // valid dropped in the reset and raised with a new payload in the release cycle
    b = make_burst(1'b0, 4'd14, 15'h7D00, 2, 0, "b7");
    offer(b);
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    cycles(1);
    #0.2;
    ar_offer = null;
    cycles(3);
    #0.2;
    offer(make_burst(1'b0, 4'd15, 15'h7E10, 1, 0, "b7 new"));
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_quiet();
  endtask

  // c: AW and AR offered in the same cycle
  task automatic case_c();
    axi_burst b;
    power_on();

    // after reset (last_was_write low): AW goes first
    offer(make_burst(1'b1, 4'd1, 15'h7800, 3, 0, "c1"));
    offer(make_burst(1'b0, 4'd2, 15'h7800, 3, 0, "c1"));
    wait_quiet();

    // after a write: AR goes first
    offer(make_burst(1'b1, 4'd3, 15'h7900, 0, 0, "c2 lone"));
    wait_quiet();
    offer(make_burst(1'b1, 4'd4, 15'h7900, 2, 0, "c2"));
    offer(make_burst(1'b0, 4'd5, 15'h7900, 2, 0, "c2"));
    wait_quiet();

    // both waiting behind a burst, offered in the same cycle
    for (int first = 0; first < 2; first++) begin
      b = make_burst(first == 0, 4'd6, 15'h7A00, 15, 0, $sformatf("c3.%0d busy", first));
      offer(b);
      cycles(5);
      offer(make_burst(1'b1, 4'd7, 15'h7A00, 1, 0, $sformatf("c3.%0d", first)));
      offer(make_burst(1'b0, 4'd8, 15'h7A00, 1, 0, $sformatf("c3.%0d", first)));
      wait_quiet();
    end

    // offered one cycle apart, each way round
    offer(make_burst(1'b1, 4'd9, 15'h7B00, 1, 0, "c4"));
    offer(make_burst(1'b0, 4'd10, 15'h7B00, 1, 1, "c4"));
    wait_quiet();
    offer(make_burst(1'b0, 4'd11, 15'h7B00, 1, 0, "c5"));
    offer(make_burst(1'b1, 4'd12, 15'h7B00, 1, 1, "c5"));
    wait_quiet();

    // both in the cycle after a handshake, valid held on one channel
    offer(make_burst(1'b1, 4'd13, 15'h7C00, 0, 0, "c6 first"));
    offer(make_burst(1'b1, 4'd14, 15'h7C00, 0, 0, "c6 second"));
    offer(make_burst(1'b0, 4'd15, 15'h7C00, 0, 2, "c6"));
    wait_quiet();

    // repeated pairs, each seeing the last winner
    for (int i = 0; i < 6; i++) begin
      offer(make_burst(1'b1, 4'(i), 15'h7D00 + 15'(16 * i), i % 3, 0, $sformatf("c7.%0d", i)));
      offer(make_burst(1'b0, 4'(i + 8), 15'h7D00 + 15'(16 * i), i % 3, 0, $sformatf("c7.%0d", i)));
    end
    wait_quiet();
  endtask

  // d: an address waiting while a burst is in flight
  task automatic case_d();
    power_on();
    w_gap_max = 2;
    b_ready_percent = 60;
    offer(make_burst(1'b1, 4'd1, 15'h7800, 63, 0, "d1"));
    offer(make_burst(1'b0, 4'd2, 15'h7800, 7, 5, "d1 waiting"));
    wait_quiet();

    r_ready_percent = 50;
    offer(make_burst(1'b0, 4'd3, 15'h7800, 31, 0, "d2"));
    offer(make_burst(1'b1, 4'd4, 15'h7A00, 3, 4, "d2 waiting"));
    wait_quiet();

    // a refused burst in flight
    begin
      axi_burst b = make_burst(1'b1, 4'd5, 15'h7800, 7, 0, "d3 refused");
      b.size = 3'd3;
      offer(b);
      offer(make_burst(1'b0, 4'd6, 15'h7800, 3, 2, "d3 waiting"));
      b = make_burst(1'b0, 4'd7, 15'h7800, 7, 0, "d3 refused read");
      b.kind = 2'd2;
      offer(b);
      wait_quiet();
    end

    // vector loads beside, so that dma_req_ready falls
    vector_loads = 1'b1;
    r_ready_percent = 70;
    offer(make_burst(1'b1, 4'd8, 15'h7800, 127, 0, "d4"));
    offer(make_burst(1'b0, 4'd9, 15'h7800, 127, 3, "d4 waiting"));
    offer(make_burst(1'b1, 4'd10, 15'h7C00, 15, 1, "d4 next"));
    wait_quiet(20000);
    vector_loads = 1'b0;
    cycles(40);
    if (read_skid_full == 0 || write_skid_full == 0 || read_head_held == 0 || write_head_held == 0) begin
      fail("the output buffer was not filled by both ready inputs");
    end
    w_gap_max = 0;
    b_ready_percent = 100;
    r_ready_percent = 100;
  endtask

  // e: addresses back to back with valid held high
  task automatic case_e();
    power_on();
    for (int i = 0; i < 4; i++) offer(make_burst(1'b1, 4'(i), 15'h7800 + 15'(64 * i), i, 0, $sformatf("e1.%0d", i)));
    wait_quiet();
    for (int i = 0; i < 4; i++) offer(make_burst(1'b0, 4'(i + 4), 15'h7800 + 15'(64 * i), i, 0, $sformatf("e2.%0d", i)));
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      offer(make_burst(1'b1, 4'(i + 8), 15'h7A00 + 15'(16 * i), 0, 0, $sformatf("e3.%0d", i)));
      offer(make_burst(1'b0, 4'(i + 12), 15'h7A00 + 15'(16 * i), 0, 0, $sformatf("e3.%0d", i)));
    end
    wait_quiet();
    for (int i = 0; i < 8; i++) offer(make_burst(1'b1, 4'(i), 15'h7B00 + 15'(16 * i), 0, 0, $sformatf("e4.%0d", i)));
    for (int i = 0; i < 8; i++) offer(make_burst(1'b0, 4'(i + 8), 15'h7B00 + 15'(16 * i), 0, 0, $sformatf("e5.%0d", i)));
    wait_quiet();
    b_ready_percent = 50;
    r_ready_percent = 50;
    for (int i = 0; i < 6; i++) offer(make_burst(i % 2, 4'(i), 15'h7C00 + 15'(32 * i), 1, 0, $sformatf("e6.%0d", i)));
    wait_quiet();
    b_ready_percent = 100;
    r_ready_percent = 100;
  endtask

  // f: test mode: gates open, synchronizers bypassed, scan enable toggling.
  // The slices come out of test mode's power-on without a reset (srst is
  // bypassed), so the regulator holds its acknowledge low, the block never
  // runs and every burst is refused without a slice access.
  task automatic case_f();
    regulator_hold = 1'b1;
    power_on(1'b1, 1'b0);
    cycles(30);
    offer(make_burst(1'b1, 4'd1, 15'h7800, 3, 0, "f1"));
    offer(make_burst(1'b0, 4'd2, 15'h7800, 3, 0, "f1"));
    wait_quiet();
    for (int i = 0; i < 4; i++) offer(make_burst(1'b1, 4'(i), 15'h7900 + 15'(16 * i), i, 0, $sformatf("f2.%0d", i)));
    for (int i = 0; i < 4; i++) offer(make_burst(1'b0, 4'(i + 4), 15'h7900 + 15'(16 * i), i, 0, $sformatf("f2.%0d", i)));
    wait_quiet();
    release_offers.push_back(make_burst(1'b1, 4'd9, 15'h7A00, 1, 0, "f3"));
    release_offers.push_back(make_burst(1'b0, 4'd10, 15'h7A00, 1, 0, "f3"));
    pulse_reset(1'b0, 1'b1, 4);
    wait_quiet();
    offer(make_burst(1'b1, 4'd11, 15'h7B00, 2, 0, "f4"));
    while (new_axi_awready !== 1'b1) begin
      @(negedge clk);
      #0.2;
    end
    pulse_reset(1'b0, 1'b1, 3);
    wait_quiet();
    regulator_hold = 1'b0;
    power_on(1'b0);
    offer(make_burst(1'b1, 4'd12, 15'h7C00, 1, 0, "f5 after test mode"));
    offer(make_burst(1'b0, 4'd13, 15'h7C00, 1, 0, "f5 after test mode"));
    wait_quiet();
  endtask

  // g: VDD_VX off, parked, then running again
  task automatic case_g();
    axi_burst b;
    power_on();
    offer(make_burst(1'b1, 4'd1, 15'h7800, 3, 0, "g0 running"));
    wait_quiet();

    csr_write(8'h04, 32'd0);
    wait_state(0, 3000);
    forget_all();
    note("VDD_VX off");
    offer(make_burst(1'b1, 4'd2, 15'h7800, 3, 0, "g1 off"));
    offer(make_burst(1'b0, 4'd3, 15'h7800, 3, 0, "g1 off"));
    wait_quiet();
    for (int i = 0; i < 3; i++) offer(make_burst(1'b0, 4'(i + 4), 15'h7800, i, 0, $sformatf("g1.%0d off", i)));
    wait_quiet();

    csr_write(8'h04, 32'd1);
    wait_state(2, 3000);
    note("parked");
    offer(make_burst(1'b1, 4'd7, 15'h7800, 1, 0, "g2 parked"));
    offer(make_burst(1'b0, 4'd8, 15'h7800, 1, 0, "g2 parked"));
    wait_quiet();

    csr_write(8'h04, 32'd2);
    wait_state(4, 3000);
    note("running");
    offer(make_burst(1'b1, 4'd9, 15'h7800, 3, 0, "g3"));
    offer(make_burst(1'b0, 4'd10, 15'h7800, 3, 2, "g3"));
    b = make_burst(1'b1, 4'd11, 15'h7900, 1, 0, "g3 fixed");
    b.kind = 2'd0;
    offer(b);
    b = make_burst(1'b0, 4'd12, 15'h7900, 1, 0, "g3 size 8");
    b.size = 3'd3;
    offer(b);
    wait_quiet();

    // single reads back to back while the park closes scratch_open
    for (int i = 0; i < 40; i++) offer(make_burst(1'b0, 4'(i), 15'h7800, 0, 0, $sformatf("g4.%0d", i)));
    cycles(12);
    csr_write(8'h04, 32'd1);
    wait_quiet();
    wait_state(2, 3000);
    csr_write(8'h04, 32'd2);
    for (int i = 0; i < 40; i++) offer(make_burst(1'b1, 4'(i), 15'h7800, 0, 0, $sformatf("g5.%0d", i)));
    wait_quiet();
    wait_state(4, 3000);
  endtask

  // h: idle, and the gated engine edges of one burst
  task automatic case_h();
    longint new_start;
    longint old_start;
    power_on();
    cycles(50);
    new_start = new_gated;
    old_start = old_gated;
    for (int i = 0; i < 500; i++) begin
      @(negedge clk);
      if (dut_new.dma_wake !== 1'b0) fail("the engine's clock request is high while idle");
    end
    $display("FIGURE idle_gated_edges_500 new %0d old %0d", new_gated - new_start, old_gated - old_start);
    if (new_gated != new_start) fail("the engine's gated clock ran while idle");

    for (int write = 1; write >= 0; write--) begin
      for (int len = 0; len < 4; len += 3) begin
        new_start = new_gated;
        old_start = old_gated;
        offer(make_burst(write, 4'd1, 15'h7800, len, 0, "h"));
        wait_quiet();
        cycles(10);
        $display("FIGURE gated_edges %s len %0d new %0d old %0d", write ? "write" : "read", len,
                 new_gated - new_start, old_gated - old_start);
        if (new_gated - new_start > old_gated - old_start) fail("the changed top clocks the engine more often");
      end
    end
  endtask

  // random AXI4 traffic, resets, parks and vector loads
  task automatic case_random();
    axi_burst b;
    int length;
    power_on();
    w_gap_max = 2;
    for (int phase = 0; phase < 12; phase++) begin
      b_ready_percent = draw_range(40, 100);
      r_ready_percent = draw_range(40, 100);
      vector_loads = chance(40);
      for (int i = 0; i < 30; i++) begin
        length = chance(5) ? draw_range(32, 255) : chance(25) ? draw_range(8, 31) : draw_range(0, 7);
        b = make_burst(chance(50), 4'(draw()), 15'(draw()), length, chance(40) ? 0 : draw_range(1, 4),
                       $sformatf("r%0d.%0d", phase, i));
        if (chance(5)) b.size = 3'(draw());
        if (chance(5)) b.kind = 2'(draw());
        offer(b);
      end
      cycles(draw_range(20, 400));
      case (draw_range(0, 5))
        0: pulse_reset(1'b0, 1'b1, draw_range(4, 6), chance(50));
        1: pulse_reset(1'b1, 1'b0, 4, chance(50));
        2: begin
          csr_write(8'h04, 32'd1);
          cycles(draw_range(10, 200));
          csr_write(8'h04, 32'd2);
        end
        default: ;
      endcase
      wait_quiet(60000);
      vector_loads = 1'b0;
      wait_state(4, 3000);
    end
  endtask

  // ---------------------------------------------------------------------
  // run

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("quiet")) trace = 1'b0;
    draw_state ^= 32'(seed) * 32'h9E37_79B9;
    if (draw_state == 0) draw_state = 32'h1D87_2B41;
    $display("review: case %s, seed %0d", case_name, seed);
    case (case_name)
      "a": case_a();
      "b": case_b();
      "c": case_c();
      "d": case_d();
      "e": case_e();
      "f": case_f();
      "g": case_g();
      "h": case_h();
      "random": case_random();
      default: fail($sformatf("no case %s", case_name));
    endcase
    cycles(20);
    $display("FIGURE cycles %0d compared %0d accepted %0d writes %0d reads, %0d OKAY, %0d SLVERR, %0d handshakes shown in reset, %0d vector commands, gated edges new %0d old %0d",
             edge_count, compared_cycles, accepted_writes, accepted_reads, okay_bursts, refused_bursts,
             handshakes_in_reset, vector_commands, new_gated, old_gated);
    $display("FIGURE output buffer: second skid entry full in %0d read and %0d write cycles, head held in %0d read and %0d write cycles",
             read_skid_full, write_skid_full, read_head_held, write_head_held);
    if (accepted_writes + accepted_reads == 0) fail("no burst was accepted");
    if (errors == 0) begin
      $display("REVIEW PASS");
    end else begin
      $display("REVIEW FAIL %s: %0d errors", case_name, errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    fail("watchdog");
    $display("REVIEW FAIL %s: watchdog", case_name);
    $finish;
  end

endmodule
