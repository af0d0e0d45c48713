// Yarrow-VMU: the vector-thread memory unit of one vector cluster. Four
// scratchpad slices on VDD_VX sit behind clamps; the crossbar, vector burst
// unit, DMA engine, register port and power sequencer stay on VDD_AO.
module yarrow_vmu
  import vmu_pkg::*;
(
  // clock, phase and resets
  input  logic        clk,
  input  logic        lite_phase,
  input  logic        por_n,
  input  logic        rst_n,
  input  logic        csr_rst_n,

  // lane 0
  input  logic        lane0_req_valid,
  output logic        lane0_req_ready,
  input  logic [11:0] lane0_req_addr,
  input  logic [63:0] lane0_req_wdata,
  input  logic [7:0]  lane0_req_be,
  input  logic        lane0_req_we,
  input  logic [2:0]  lane0_req_tag,
  output logic        lane0_rsp_valid,
  output logic [63:0] lane0_rsp_data,
  output logic [2:0]  lane0_rsp_tag,
  output logic [1:0]  lane0_rsp_slice,
  input  logic        lane0_vst_valid,
  output logic        lane0_vst_ready,
  input  logic [63:0] lane0_vst_data,
  output logic        lane0_vld_valid,
  output logic [63:0] lane0_vld_data,

  // lane 1
  input  logic        lane1_req_valid,
  output logic        lane1_req_ready,
  input  logic [11:0] lane1_req_addr,
  input  logic [63:0] lane1_req_wdata,
  input  logic [7:0]  lane1_req_be,
  input  logic        lane1_req_we,
  input  logic [2:0]  lane1_req_tag,
  output logic        lane1_rsp_valid,
  output logic [63:0] lane1_rsp_data,
  output logic [2:0]  lane1_rsp_tag,
  output logic [1:0]  lane1_rsp_slice,
  input  logic        lane1_vst_valid,
  output logic        lane1_vst_ready,
  input  logic [63:0] lane1_vst_data,
  output logic        lane1_vld_valid,
  output logic [63:0] lane1_vld_data,

  // lane 2
  input  logic        lane2_req_valid,
  output logic        lane2_req_ready,
  input  logic [11:0] lane2_req_addr,
  input  logic [63:0] lane2_req_wdata,
  input  logic [7:0]  lane2_req_be,
  input  logic        lane2_req_we,
  input  logic [2:0]  lane2_req_tag,
  output logic        lane2_rsp_valid,
  output logic [63:0] lane2_rsp_data,
  output logic [2:0]  lane2_rsp_tag,
  output logic [1:0]  lane2_rsp_slice,
  input  logic        lane2_vst_valid,
  output logic        lane2_vst_ready,
  input  logic [63:0] lane2_vst_data,
  output logic        lane2_vld_valid,
  output logic [63:0] lane2_vld_data,

  // lane 3
  input  logic        lane3_req_valid,
  output logic        lane3_req_ready,
  input  logic [11:0] lane3_req_addr,
  input  logic [63:0] lane3_req_wdata,
  input  logic [7:0]  lane3_req_be,
  input  logic        lane3_req_we,
  input  logic [2:0]  lane3_req_tag,
  output logic        lane3_rsp_valid,
  output logic [63:0] lane3_rsp_data,
  output logic [2:0]  lane3_rsp_tag,
  output logic [1:0]  lane3_rsp_slice,
  input  logic        lane3_vst_valid,
  output logic        lane3_vst_ready,
  input  logic [63:0] lane3_vst_data,
  output logic        lane3_vld_valid,
  output logic [63:0] lane3_vld_data,
  // vector command
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_store,
  input  logic [9:0]  cmd_row,
  input  logic [9:0]  cmd_count,
  input  logic [3:0]  cmd_mask,

  // AXI4 slave
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [14:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [14:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  // AXI4-Lite register port on lite_clk
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [7:0]  csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [7:0]  csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_irq,

  // regulator handshake
  output logic        vx_pwr_req,
  input  logic        vx_pwr_ack,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  // Each reset reaches the logic behind its synchronizer only at an edge of
  // the synchronizer's clock. The power-on reset also clears the rail
  // request and the clamp register at once, through a synchronizer of its
  // own that asserts asynchronously.
  logic por_rail_n;
  logic por_sync_n;
  logic rst_sync_n;
  logic csr_sync_n;
  logic por_lite_sync_n;
  logic top_rst;
  logic lite_rst;
  logic lite_clk;

  vmu_reset_sync #(.ASYNC_ASSERT(1'b1)) u_por_rail_sync (
    .clk       (clk),
    .rst_in_n  (por_n),
    .test_mode (test_mode),
    .rst_out_n (por_rail_n)
  );

  vmu_reset_sync u_por_sync (
    .clk       (clk),
    .rst_in_n  (por_n),
    .test_mode (test_mode),
    .rst_out_n (por_sync_n)
  );

  vmu_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  vmu_reset_sync u_csr_rst_sync (
    .clk       (lite_clk),
    .rst_in_n  (csr_rst_n),
    .test_mode (test_mode),
    .rst_out_n (csr_sync_n)
  );

  vmu_reset_sync u_por_lite_sync (
    .clk       (lite_clk),
    .rst_in_n  (por_n),
    .test_mode (test_mode),
    .rst_out_n (por_lite_sync_n)
  );

  assign top_rst = !(por_sync_n && rst_sync_n);
  assign lite_rst = !(csr_sync_n && por_lite_sync_n);

  // sequencer and clock root
  logic              slice_clk_en;
  logic [SLICES-1:0] slice_clk;
  logic              lane_clk_en;
  logic              lane_clk;
  logic              dma_clk_en;
  logic              dma_clk;
  logic              clamp_pass;
  logic              slice_srst;
  logic              slice_flush;
  logic              lanes_open;
  logic              vst_open;
  logic              scratch_open;
  logic [1:0]        pwr_target;
  logic [2:0]        pwr_state;
  logic              pwr_ack_sync;
  logic              xbar_busy;
  logic              burst_busy;
  logic              dma_busy;
  logic              dma_wake;
  logic [SLICES-1:0] slice_idle;

  vmu_clock_root u_clock_root (
    .clk          (clk),
    .test_mode    (test_mode),
    .lite_phase   (lite_phase),
    .slice_clk_en (slice_clk_en),
    .lane_clk_en  (lane_clk_en || top_rst),
    .dma_clk_en   (dma_clk_en || top_rst),
    .slice_clk    (slice_clk),
    .lane_clk     (lane_clk),
    .dma_clk      (dma_clk),
    .lite_clk     (lite_clk)
  );

  vmu_sequencer u_sequencer (
    .clk          (clk),
    .rst          (top_rst),
    .por_rst_n    (por_rail_n),
    .test_mode    (test_mode),
    .target       (pwr_target),
    .vx_pwr_ack   (vx_pwr_ack),
    .vx_pwr_req   (vx_pwr_req),
    .ack_sync     (pwr_ack_sync),
    .top_busy     (xbar_busy || burst_busy || dma_busy),
    .vector_busy  (burst_busy),
    .slice_idle   (slice_idle),
    .clamp_pass   (clamp_pass),
    .slice_srst   (slice_srst),
    .slice_flush  (slice_flush),
    .slice_clk_en (slice_clk_en),
    .lane_clk_en  (lane_clk_en),
    .lanes_open   (lanes_open),
    .vst_open     (vst_open),
    .scratch_open (scratch_open),
    .state        (pwr_state)
  );

  // lane and command inputs come from VDD_VX, so they are clamped too
  logic [LANES-1:0]              lane_req_valid;
  logic [LANES-1:0]              lane_req_ready;
  logic [LANES-1:0][ADDR_W-1:0]  lane_req_addr;
  logic [LANES-1:0][DATA_W-1:0]  lane_req_wdata;
  logic [LANES-1:0][BE_W-1:0]    lane_req_be;
  logic [LANES-1:0]              lane_req_we;
  logic [LANES-1:0][TAG_W-1:0]   lane_req_tag;
  logic [LANES-1:0]              lane_rsp_valid;
  logic [LANES-1:0][DATA_W-1:0]  lane_rsp_data;
  logic [LANES-1:0][TAG_W-1:0]   lane_rsp_tag;
  logic [LANES-1:0][SLICE_W-1:0] lane_rsp_slice;
  logic [LANES-1:0]              lane_vst_valid;
  logic [LANES-1:0]              lane_vst_ready;
  logic [LANES-1:0][DATA_W-1:0]  lane_vst_data;
  logic [LANES-1:0]              lane_vld_valid;
  logic [LANES-1:0][DATA_W-1:0]  lane_vld_data;

  logic [LANES-1:0][153:0] lane_in_raw;
  logic [LANES-1:0][153:0] lane_in;

  assign lane_in_raw[0] = {lane0_req_valid, lane0_req_addr, lane0_req_wdata, lane0_req_be, lane0_req_we, lane0_req_tag, lane0_vst_valid, lane0_vst_data};
  assign lane_in_raw[1] = {lane1_req_valid, lane1_req_addr, lane1_req_wdata, lane1_req_be, lane1_req_we, lane1_req_tag, lane1_vst_valid, lane1_vst_data};
  assign lane_in_raw[2] = {lane2_req_valid, lane2_req_addr, lane2_req_wdata, lane2_req_be, lane2_req_we, lane2_req_tag, lane2_vst_valid, lane2_vst_data};
  assign lane_in_raw[3] = {lane3_req_valid, lane3_req_addr, lane3_req_wdata, lane3_req_be, lane3_req_we, lane3_req_tag, lane3_vst_valid, lane3_vst_data};

  for (genvar n = 0; n < LANES; n++) begin : g_lane_clamp
    vmu_clamp #(.WIDTH(154)) u_clamp (
      .in   (lane_in_raw[n]),
      .pass (clamp_pass),
      .out  (lane_in[n])
    );

    assign {lane_req_valid[n], lane_req_addr[n], lane_req_wdata[n], lane_req_be[n], lane_req_we[n], lane_req_tag[n], lane_vst_valid[n], lane_vst_data[n]} = lane_in[n];
  end

  logic [25:0] cmd_in;

  vmu_clamp #(.WIDTH(26)) u_cmd_clamp (
    .in   ({cmd_valid, cmd_store, cmd_row, cmd_count, cmd_mask}),
    .pass (clamp_pass),
    .out  (cmd_in)
  );

  // lane outputs
  assign lane0_req_ready = lane_req_ready[0];
  assign lane1_req_ready = lane_req_ready[1];
  assign lane2_req_ready = lane_req_ready[2];
  assign lane3_req_ready = lane_req_ready[3];
  assign {lane0_rsp_valid, lane0_rsp_data, lane0_rsp_tag, lane0_rsp_slice} = {lane_rsp_valid[0], lane_rsp_data[0], lane_rsp_tag[0], lane_rsp_slice[0]};
  assign {lane1_rsp_valid, lane1_rsp_data, lane1_rsp_tag, lane1_rsp_slice} = {lane_rsp_valid[1], lane_rsp_data[1], lane_rsp_tag[1], lane_rsp_slice[1]};
  assign {lane2_rsp_valid, lane2_rsp_data, lane2_rsp_tag, lane2_rsp_slice} = {lane_rsp_valid[2], lane_rsp_data[2], lane_rsp_tag[2], lane_rsp_slice[2]};
  assign {lane3_rsp_valid, lane3_rsp_data, lane3_rsp_tag, lane3_rsp_slice} = {lane_rsp_valid[3], lane_rsp_data[3], lane_rsp_tag[3], lane_rsp_slice[3]};
  assign lane0_vst_ready = lane_vst_ready[0];
  assign lane1_vst_ready = lane_vst_ready[1];
  assign lane2_vst_ready = lane_vst_ready[2];
  assign lane3_vst_ready = lane_vst_ready[3];
  assign {lane0_vld_valid, lane0_vld_data} = {lane_vld_valid[0], lane_vld_data[0]};
  assign {lane1_vld_valid, lane1_vld_data} = {lane_vld_valid[1], lane_vld_data[1]};
  assign {lane2_vld_valid, lane2_vld_data} = {lane_vld_valid[2], lane_vld_data[2]};
  assign {lane3_vld_valid, lane3_vld_data} = {lane_vld_valid[3], lane_vld_data[3]};

  // slice boundary, top side
  logic [SLICES-1:0]               mt_req_valid;
  logic [SLICES-1:0][WADDR_W-1:0]  mt_req_addr;
  logic [SLICES-1:0][DATA_W-1:0]   mt_req_wdata;
  logic [SLICES-1:0][BE_W-1:0]     mt_req_be;
  logic [SLICES-1:0]               mt_req_we;
  logic [SLICES-1:0][TAG_W-1:0]    mt_req_tag;
  logic [SLICES-1:0][LANE_W-1:0]   mt_req_lane;
  logic [SLICES-1:0][TAGS-1:0]     mt_q_deq;
  logic [SLICES-1:0]               mt_rsp_valid;
  logic [SLICES-1:0][DATA_W-1:0]   mt_rsp_data;
  logic [SLICES-1:0][TAG_W-1:0]    mt_rsp_tag;
  logic [SLICES-1:0][LANE_W-1:0]   mt_rsp_lane;
  logic [SLICES-1:0]               st_req_valid;
  logic [SLICES-1:0]               st_req_ready;
  logic [SLICES-1:0]               st_req_we;
  logic [SLICES-1:0][WADDR_W-1:0]  st_req_addr;
  logic [SLICES-1:0][DATA_W-1:0]   st_req_wdata;
  logic [SLICES-1:0][BE_W-1:0]     st_req_be;
  logic [SLICES-1:0]               st_req_src;
  logic [SLICES-1:0]               st_rsp_valid;
  logic [SLICES-1:0][DATA_W-1:0]   st_rsp_data;
  logic [SLICES-1:0]               st_rsp_src;

  // slice outputs before their clamps
  localparam int SLICE_OUT_W = TAGS + 1 + DATA_W + TAG_W + LANE_W + 1 + 1 + DATA_W + 1 + 1 + SLICE_CHAINS;

  logic [SLICES-1:0][SLICE_OUT_W-1:0] slice_out_raw;
  logic [SLICES-1:0][SLICE_OUT_W-1:0] slice_out;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  logic [SLICES-1:0][TAGS-1:0]         raw_q_deq;
  logic [SLICES-1:0]                   raw_rsp_valid;
  logic [SLICES-1:0][DATA_W-1:0]       raw_rsp_data;
  logic [SLICES-1:0][TAG_W-1:0]        raw_rsp_tag;
  logic [SLICES-1:0][LANE_W-1:0]       raw_rsp_lane;
  logic [SLICES-1:0]                   raw_st_ready;
  logic [SLICES-1:0]                   raw_st_rsp_valid;
  logic [SLICES-1:0][DATA_W-1:0]       raw_st_rsp_data;
  logic [SLICES-1:0]                   raw_st_rsp_src;
  logic [SLICES-1:0]                   raw_idle;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] raw_scan_out;

  vmu_slice u_slice0 (
    .clk          (slice_clk[0]),
    .srst         (slice_srst),
    .flush        (slice_flush),
    .mt_req_valid (mt_req_valid[0]),
    .mt_req_addr  (mt_req_addr[0]),
    .mt_req_wdata (mt_req_wdata[0]),
    .mt_req_be    (mt_req_be[0]),
    .mt_req_we    (mt_req_we[0]),
    .mt_req_tag   (mt_req_tag[0]),
    .mt_req_lane  (mt_req_lane[0]),
    .mt_q_deq     (raw_q_deq[0]),
    .mt_rsp_valid (raw_rsp_valid[0]),
    .mt_rsp_data  (raw_rsp_data[0]),
    .mt_rsp_tag   (raw_rsp_tag[0]),
    .mt_rsp_lane  (raw_rsp_lane[0]),
    .st_req_valid (st_req_valid[0]),
    .st_req_ready (raw_st_ready[0]),
    .st_req_we    (st_req_we[0]),
    .st_req_addr  (st_req_addr[0]),
    .st_req_wdata (st_req_wdata[0]),
    .st_req_be    (st_req_be[0]),
    .st_req_src   (st_req_src[0]),
    .st_rsp_valid (raw_st_rsp_valid[0]),
    .st_rsp_data  (raw_st_rsp_data[0]),
    .st_rsp_src   (raw_st_rsp_src[0]),
    .idle         (raw_idle[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (raw_scan_out[0])
  );

  vmu_slice u_slice1 (
    .clk          (slice_clk[1]),
    .srst         (slice_srst),
    .flush        (slice_flush),
    .mt_req_valid (mt_req_valid[1]),
    .mt_req_addr  (mt_req_addr[1]),
    .mt_req_wdata (mt_req_wdata[1]),
    .mt_req_be    (mt_req_be[1]),
    .mt_req_we    (mt_req_we[1]),
    .mt_req_tag   (mt_req_tag[1]),
    .mt_req_lane  (mt_req_lane[1]),
    .mt_q_deq     (raw_q_deq[1]),
    .mt_rsp_valid (raw_rsp_valid[1]),
    .mt_rsp_data  (raw_rsp_data[1]),
    .mt_rsp_tag   (raw_rsp_tag[1]),
    .mt_rsp_lane  (raw_rsp_lane[1]),
    .st_req_valid (st_req_valid[1]),
    .st_req_ready (raw_st_ready[1]),
    .st_req_we    (st_req_we[1]),
    .st_req_addr  (st_req_addr[1]),
    .st_req_wdata (st_req_wdata[1]),
    .st_req_be    (st_req_be[1]),
    .st_req_src   (st_req_src[1]),
    .st_rsp_valid (raw_st_rsp_valid[1]),
    .st_rsp_data  (raw_st_rsp_data[1]),
    .st_rsp_src   (raw_st_rsp_src[1]),
    .idle         (raw_idle[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (raw_scan_out[1])
  );

  vmu_slice u_slice2 (
    .clk          (slice_clk[2]),
    .srst         (slice_srst),
    .flush        (slice_flush),
    .mt_req_valid (mt_req_valid[2]),
    .mt_req_addr  (mt_req_addr[2]),
    .mt_req_wdata (mt_req_wdata[2]),
    .mt_req_be    (mt_req_be[2]),
    .mt_req_we    (mt_req_we[2]),
    .mt_req_tag   (mt_req_tag[2]),
    .mt_req_lane  (mt_req_lane[2]),
    .mt_q_deq     (raw_q_deq[2]),
    .mt_rsp_valid (raw_rsp_valid[2]),
    .mt_rsp_data  (raw_rsp_data[2]),
    .mt_rsp_tag   (raw_rsp_tag[2]),
    .mt_rsp_lane  (raw_rsp_lane[2]),
    .st_req_valid (st_req_valid[2]),
    .st_req_ready (raw_st_ready[2]),
    .st_req_we    (st_req_we[2]),
    .st_req_addr  (st_req_addr[2]),
    .st_req_wdata (st_req_wdata[2]),
    .st_req_be    (st_req_be[2]),
    .st_req_src   (st_req_src[2]),
    .st_rsp_valid (raw_st_rsp_valid[2]),
    .st_rsp_data  (raw_st_rsp_data[2]),
    .st_rsp_src   (raw_st_rsp_src[2]),
    .idle         (raw_idle[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (raw_scan_out[2])
  );

  vmu_slice u_slice3 (
    .clk          (slice_clk[3]),
    .srst         (slice_srst),
    .flush        (slice_flush),
    .mt_req_valid (mt_req_valid[3]),
    .mt_req_addr  (mt_req_addr[3]),
    .mt_req_wdata (mt_req_wdata[3]),
    .mt_req_be    (mt_req_be[3]),
    .mt_req_we    (mt_req_we[3]),
    .mt_req_tag   (mt_req_tag[3]),
    .mt_req_lane  (mt_req_lane[3]),
    .mt_q_deq     (raw_q_deq[3]),
    .mt_rsp_valid (raw_rsp_valid[3]),
    .mt_rsp_data  (raw_rsp_data[3]),
    .mt_rsp_tag   (raw_rsp_tag[3]),
    .mt_rsp_lane  (raw_rsp_lane[3]),
    .st_req_valid (st_req_valid[3]),
    .st_req_ready (raw_st_ready[3]),
    .st_req_we    (st_req_we[3]),
    .st_req_addr  (st_req_addr[3]),
    .st_req_wdata (st_req_wdata[3]),
    .st_req_be    (st_req_be[3]),
    .st_req_src   (st_req_src[3]),
    .st_rsp_valid (raw_st_rsp_valid[3]),
    .st_rsp_data  (raw_st_rsp_data[3]),
    .st_rsp_src   (raw_st_rsp_src[3]),
    .idle         (raw_idle[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (raw_scan_out[3])
  );

  // every slice output reaches the top through a clamp
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign slice_out_raw[s] = {raw_q_deq[s], raw_rsp_valid[s], raw_rsp_data[s], raw_rsp_tag[s], raw_rsp_lane[s], raw_st_ready[s],
                               raw_st_rsp_valid[s], raw_st_rsp_data[s], raw_st_rsp_src[s], raw_idle[s], raw_scan_out[s]};

    vmu_clamp #(.WIDTH(SLICE_OUT_W)) u_clamp (
      .in   (slice_out_raw[s]),
      .pass (clamp_pass),
      .out  (slice_out[s])
    );

    assign {mt_q_deq[s], mt_rsp_valid[s], mt_rsp_data[s], mt_rsp_tag[s], mt_rsp_lane[s], st_req_ready[s],
            st_rsp_valid[s], st_rsp_data[s], st_rsp_src[s], slice_idle[s], slice_scan_out[s]} = slice_out[s];

    assign scan_out[s*SLICE_CHAINS +: SLICE_CHAINS] = slice_scan_out[s];
  end

  // top segments of the scan chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // crossbar
  logic               epoch;
  logic [SLICES-1:0]  old_pending;
  logic               range_active;
  logic [WADDR_W-1:0] range_next;
  logic [WADDR_W-1:0] range_last;
  logic [LANES-1:0]   perf_mt_load;
  logic [LANES-1:0]   perf_mt_store;

  vmu_xbar u_xbar (
    .clk            (lane_clk),
    .rst            (top_rst),
    .ports_open     (lanes_open),
    .lane_req_valid (lane_req_valid),
    .lane_req_ready (lane_req_ready),
    .lane_req_addr  (lane_req_addr),
    .lane_req_wdata (lane_req_wdata),
    .lane_req_be    (lane_req_be),
    .lane_req_we    (lane_req_we),
    .lane_req_tag   (lane_req_tag),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_data  (lane_rsp_data),
    .lane_rsp_tag   (lane_rsp_tag),
    .lane_rsp_slice (lane_rsp_slice),
    .mt_req_valid   (mt_req_valid),
    .mt_req_addr    (mt_req_addr),
    .mt_req_wdata   (mt_req_wdata),
    .mt_req_be      (mt_req_be),
    .mt_req_we      (mt_req_we),
    .mt_req_tag     (mt_req_tag),
    .mt_req_lane    (mt_req_lane),
    .mt_q_deq       (mt_q_deq),
    .mt_rsp_valid   (mt_rsp_valid),
    .mt_rsp_data    (mt_rsp_data),
    .mt_rsp_tag     (mt_rsp_tag),
    .mt_rsp_lane    (mt_rsp_lane),
    .epoch          (epoch),
    .old_pending    (old_pending),
    .range_active   (range_active),
    .range_next     (range_next),
    .range_last     (range_last),
    .busy           (xbar_busy),
    .perf_mt_load   (perf_mt_load),
    .perf_mt_store  (perf_mt_store)
  );

  // vector burst unit and stream port
  logic                     dma_req_valid;
  logic                     dma_req_ready;
  logic                     dma_req_we;
  logic [WADDR_W-1:0]       dma_req_row;
  logic                     dma_req_half;
  logic [AXI_DATA_W-1:0]    dma_req_wdata;
  logic [AXI_STRB_W-1:0]    dma_req_be;
  logic [SLICES-1:0]        dma_rsp_valid;
  logic [SLICES-1:0][63:0]  dma_rsp_data;
  logic                     perf_row;

  vmu_burst u_burst (
    .clk            (lane_clk),
    .rst            (top_rst),
    .ports_open     (lanes_open),
    .vst_open       (vst_open),
    .cmd_valid      (cmd_in[25]),
    .cmd_ready      (cmd_ready),
    .cmd_store      (cmd_in[24]),
    .cmd_row        (cmd_in[23:14]),
    .cmd_count      (cmd_in[13:4]),
    .cmd_mask       (cmd_in[3:0]),
    .lane_vst_valid (lane_vst_valid),
    .lane_vst_ready (lane_vst_ready),
    .lane_vst_data  (lane_vst_data),
    .lane_vld_valid (lane_vld_valid),
    .lane_vld_data  (lane_vld_data),
    .st_req_valid   (st_req_valid),
    .st_req_ready   (st_req_ready),
    .st_req_we      (st_req_we),
    .st_req_addr    (st_req_addr),
    .st_req_wdata   (st_req_wdata),
    .st_req_be      (st_req_be),
    .st_req_src     (st_req_src),
    .st_rsp_valid   (st_rsp_valid),
    .st_rsp_data    (st_rsp_data),
    .st_rsp_src     (st_rsp_src),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req_we     (dma_req_we),
    .dma_req_row    (dma_req_row),
    .dma_req_half   (dma_req_half),
    .dma_req_wdata  (dma_req_wdata),
    .dma_req_be     (dma_req_be),
    .dma_rsp_valid  (dma_rsp_valid),
    .dma_rsp_data   (dma_rsp_data),
    .epoch          (epoch),
    .old_pending    (old_pending),
    .range_active   (range_active),
    .range_next     (range_next),
    .range_last     (range_last),
    .busy           (burst_busy),
    .perf_row       (perf_row)
  );

  // DMA engine and AXI4 slave
  logic perf_dma_beat;
  logic dma_error;

  vmu_dma u_dma (
    .clk           (dma_clk),
    .free_clk      (clk),
    .rst           (top_rst),
    .scratch_open  (scratch_open),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req_we    (dma_req_we),
    .dma_req_row   (dma_req_row),
    .dma_req_half  (dma_req_half),
    .dma_req_wdata (dma_req_wdata),
    .dma_req_be    (dma_req_be),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_data  (dma_rsp_data),
    .busy          (dma_busy),
    .clk_request   (dma_wake),
    .error         (dma_error),
    .perf_beat     (perf_dma_beat)
  );

  assign dma_clk_en = dma_wake;

  // register port
  vmu_csr u_csr (
    .clk            (clk),
    .rst            (top_rst),
    .lite_clk       (lite_clk),
    .lite_rst       (lite_rst),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_irq        (csr_irq),
    .pwr_target     (pwr_target),
    .pwr_state      (pwr_state),
    .pwr_req        (vx_pwr_req),
    .pwr_ack        (pwr_ack_sync),
    .clamp_pass     (clamp_pass),
    .stream_busy    (burst_busy),
    .dma_busy       (dma_busy),
    .dma_error      (dma_error),
    .perf_row       (perf_row),
    .perf_mt_load   (perf_mt_load),
    .perf_mt_store  (perf_mt_store),
    .perf_dma_beat  (perf_dma_beat)
  );

endmodule
