// Yarrow-VMU top-level testbench
module yarrow_vmu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vmu_pkg::QUEUE_DEPTH;
  import vmu_model::*;

  // register offsets
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_PWR_CTRL = 8'h04;
  localparam bit [7:0] REG_PWR_STATUS = 8'h08;
  localparam bit [7:0] REG_IRQ_STATUS = 8'h0C;
  localparam bit [7:0] REG_IRQ_ENABLE = 8'h10;
  localparam bit [7:0] REG_STATUS = 8'h14;
  localparam bit [7:0] REG_PERF_CTRL = 8'h18;
  localparam bit [7:0] REG_PERF_CYCLES = 8'h20;
  localparam bit [7:0] REG_PERF_ROWS = 8'h24;
  localparam bit [7:0] REG_PERF_LOADS = 8'h28;
  localparam bit [7:0] REG_PERF_STORES = 8'h2C;
  localparam bit [7:0] REG_PERF_BEATS = 8'h30;
  localparam bit [31:0] ID_VALUE = 32'h594D_5502;

  // power state codes
  localparam int ST_OFF = 0;
  localparam int ST_WAKING = 1;
  localparam int ST_PARKED = 2;
  localparam int ST_STARTING = 3;
  localparam int ST_RUNNING = 4;
  localparam int ST_PARKING = 5;
  localparam int ST_POWERING_OFF = 6;
  localparam int ST_RESET_WAIT = 7;

  // minimum reset lengths in clk cycles
  localparam int POR_CYCLES = 4;
  localparam int RST_CYCLES = 4;
  localparam int CSR_RST_CYCLES = 8;

  // DMA region of the random runs, kept apart from lane and vector traffic
  localparam int DMA_REGION_WORD = 12'hF00;
  localparam bit [14:0] DMA_REGION_BYTE = 15'h7800;

  // ---------------------------------------------------------------------
  // ports

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic lite_phase = 1'b0;
  // The bench's processes wait on por_n, rst_n and csr_rst_n; the chip's
  // reset pins are copies that no process waits on, always written together
  // with them by drive_resets. In Verilator a process that starts waiting on
  // an edge of a signal first records the signal's current value as its last
  // value, and the chip's asynchronous reset edges are found from that same
  // last value: a reset driven low in the same time step as another process
  // starting @(posedge csr_rst_n) never reached the chip's reset flops.
  logic por_n = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  logic por_n_pin = 1'b0;
  logic rst_n_pin = 1'b0;
  logic csr_rst_n_pin = 1'b0;

  logic [3:0] req_valid = '0;
  wire [3:0] req_ready;
  logic [3:0][11:0] req_addr = '0;
  logic [3:0][63:0] req_wdata = '0;
  logic [3:0][7:0] req_be = '0;
  logic [3:0] req_we = '0;
  logic [3:0][2:0] req_tag = '0;
  wire [3:0] rsp_valid;
  wire [3:0][63:0] rsp_data;
  wire [3:0][2:0] rsp_tag;
  wire [3:0][1:0] rsp_slice;
  logic [3:0] vst_valid = '0;
  wire [3:0] vst_ready;
  logic [3:0][63:0] vst_data = '0;
  wire [3:0] vld_valid;
  wire [3:0][63:0] vld_data;

  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic cmd_store = 1'b0;
  logic [9:0] cmd_row = '0;
  logic [9:0] cmd_count = '0;
  logic [3:0] cmd_mask = '0;

  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [3:0] axi_awid = '0;
  logic [14:0] axi_awaddr = '0;
  logic [7:0] axi_awlen = '0;
  logic [2:0] axi_awsize = '0;
  logic [1:0] axi_awburst = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [127:0] axi_wdata = '0;
  logic [15:0] axi_wstrb = '0;
  logic axi_wlast = 1'b0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [3:0] axi_bid;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [3:0] axi_arid = '0;
  logic [14:0] axi_araddr = '0;
  logic [7:0] axi_arlen = '0;
  logic [2:0] axi_arsize = '0;
  logic [1:0] axi_arburst = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [3:0] axi_rid;
  wire [127:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rlast;

  logic csr_awvalid = 1'b0;
  wire csr_awready;
  logic [7:0] csr_awaddr = '0;
  logic csr_wvalid = 1'b0;
  wire csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  wire csr_bvalid;
  logic csr_bready = 1'b0;
  wire [1:0] csr_bresp;
  logic csr_arvalid = 1'b0;
  wire csr_arready;
  logic [7:0] csr_araddr = '0;
  wire csr_rvalid;
  logic csr_rready = 1'b0;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_irq;

  wire vx_pwr_req;
  logic vx_pwr_ack = 1'b0;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [43:0] scan_in = '0;
  wire [43:0] scan_out;

  yarrow_vmu dut (
    .clk(clk),
    .lite_phase(lite_phase),
    .por_n(por_n_pin),
    .rst_n(rst_n_pin),
    .csr_rst_n(csr_rst_n_pin),
    .lane0_req_valid(req_valid[0]),
    .lane0_req_ready(req_ready[0]),
    .lane0_req_addr(req_addr[0]),
    .lane0_req_wdata(req_wdata[0]),
    .lane0_req_be(req_be[0]),
    .lane0_req_we(req_we[0]),
    .lane0_req_tag(req_tag[0]),
    .lane0_rsp_valid(rsp_valid[0]),
    .lane0_rsp_data(rsp_data[0]),
    .lane0_rsp_tag(rsp_tag[0]),
    .lane0_rsp_slice(rsp_slice[0]),
    .lane0_vst_valid(vst_valid[0]),
    .lane0_vst_ready(vst_ready[0]),
    .lane0_vst_data(vst_data[0]),
    .lane0_vld_valid(vld_valid[0]),
    .lane0_vld_data(vld_data[0]),
    .lane1_req_valid(req_valid[1]),
    .lane1_req_ready(req_ready[1]),
    .lane1_req_addr(req_addr[1]),
    .lane1_req_wdata(req_wdata[1]),
    .lane1_req_be(req_be[1]),
    .lane1_req_we(req_we[1]),
    .lane1_req_tag(req_tag[1]),
    .lane1_rsp_valid(rsp_valid[1]),
    .lane1_rsp_data(rsp_data[1]),
    .lane1_rsp_tag(rsp_tag[1]),
    .lane1_rsp_slice(rsp_slice[1]),
    .lane1_vst_valid(vst_valid[1]),
    .lane1_vst_ready(vst_ready[1]),
    .lane1_vst_data(vst_data[1]),
    .lane1_vld_valid(vld_valid[1]),
    .lane1_vld_data(vld_data[1]),
    .lane2_req_valid(req_valid[2]),
    .lane2_req_ready(req_ready[2]),
    .lane2_req_addr(req_addr[2]),
    .lane2_req_wdata(req_wdata[2]),
    .lane2_req_be(req_be[2]),
    .lane2_req_we(req_we[2]),
    .lane2_req_tag(req_tag[2]),
    .lane2_rsp_valid(rsp_valid[2]),
    .lane2_rsp_data(rsp_data[2]),
    .lane2_rsp_tag(rsp_tag[2]),
    .lane2_rsp_slice(rsp_slice[2]),
    .lane2_vst_valid(vst_valid[2]),
    .lane2_vst_ready(vst_ready[2]),
    .lane2_vst_data(vst_data[2]),
    .lane2_vld_valid(vld_valid[2]),
    .lane2_vld_data(vld_data[2]),
    .lane3_req_valid(req_valid[3]),
    .lane3_req_ready(req_ready[3]),
    .lane3_req_addr(req_addr[3]),
    .lane3_req_wdata(req_wdata[3]),
    .lane3_req_be(req_be[3]),
    .lane3_req_we(req_we[3]),
    .lane3_req_tag(req_tag[3]),
    .lane3_rsp_valid(rsp_valid[3]),
    .lane3_rsp_data(rsp_data[3]),
    .lane3_rsp_tag(rsp_tag[3]),
    .lane3_rsp_slice(rsp_slice[3]),
    .lane3_vst_valid(vst_valid[3]),
    .lane3_vst_ready(vst_ready[3]),
    .lane3_vst_data(vst_data[3]),
    .lane3_vld_valid(vld_valid[3]),
    .lane3_vld_data(vld_data[3]),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_store(cmd_store),
    .cmd_row(cmd_row),
    .cmd_count(cmd_count),
    .cmd_mask(cmd_mask),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_irq(csr_irq),
    .vx_pwr_req(vx_pwr_req),
    .vx_pwr_ack(vx_pwr_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------
  // bench state

  vmu_model model = new();
  string test_name = "latency";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 150000;
  bit checking = 1'b0;
  bit rail_off = 1'b0;
  bit finished = 1'b0;
  bit trace = 1'b0;

  // What the bench knows of the power state, from its own requests and
  // from PWR_STATUS reads. Closing means the request and command ports must
  // be shut, closed means every lane output must be quiet too.
  typedef enum int {PORTS_UNKNOWN, PORTS_RUNNING, PORTS_CLOSING, PORTS_CLOSED} port_view_t;
  port_view_t port_view = PORTS_UNKNOWN;

  // Reset windows run from the assertion to the second edge after the
  // release. A reset reaches the logic at the third edge of its clock after
  // the pin falls: readies are low from that edge and response valids from
  // the one after. Transfers taken at the first two edges are in flight.
  bit clk_reset_window = 1'b0;
  int clk_reset_edges = 0;
  int register_taken = 0;
  int register_answered = 0;
  int register_unanswered = 0;
  bit lite_reset_window = 1'b0;
  int lite_reset_edges = 0;
  realtime clk_reset_fall = 0.0;
  realtime last_rise_time = 0.0;
  int clk_epoch = 0;
  int lite_epoch = 0;

  // lane traffic
  typedef enum int {SOURCE_NONE, SOURCE_MT_LOADS, SOURCE_MT_STORES, SOURCE_RANDOM} lane_source_t;
  lane_source_t lane_source[4] = '{SOURCE_NONE, SOURCE_NONE, SOURCE_NONE, SOURCE_NONE};
  int lane_gap_percent = 0;
  lane_request req_queue[4][$];
  lane_request req_shown[4];
  lane_request pending_loads[4][8][4][$];
  int loads_outstanding = 0;

  // vector traffic
  typedef enum int {COMMANDS_NONE, COMMANDS_BANK0_LOADS, COMMANDS_RANDOM} command_source_t;
  command_source_t command_source = COMMANDS_NONE;
  vector_command cmd_queue[$];
  vector_command cmd_shown;
  stream_element vld_expect[4][$];
  bit [63:0] vst_queue[4][$];
  bit [11:0] vst_addr_queue[4][$];
  int vst_gap_percent = 0;
  longint last_command_edge = -1;
  longint first_vld_edge = -1;

  // writes that a reset may cut short, with the edge they were accepted
  int recent_word[$];
  longint recent_edge[$];

  // statistics
  longint count_loads = 0;
  longint count_stores = 0;
  longint count_rows = 0;
  longint count_beats = 0;
  longint count_responses = 0;
  longint count_elements = 0;
  longint count_lane0_elements = 0;
  longint mt_latency_max = 0;
  longint mt_latency_last = 0;

  // longest run of edges at which a lane's request found ready low, since
  // the last clear
  int ready_wait[4] = '{0, 0, 0, 0};
  int ready_wait_longest[4] = '{0, 0, 0, 0};

  // AXI4 and register port
  bit axi_write_busy = 1'b0;
  axi_burst axi_write_current;
  bit axi_read_busy = 1'b0;
  bit axi_wait_b = 1'b0;
  bit axi_wait_r = 1'b0;
  int axi_gap_percent = 0;
  bit csr_wait_b = 1'b0;
  bit csr_wait_r = 1'b0;
  bit [31:0] csr_snapshot = '0;
  bit csr_snapshot_valid = 1'b0;
  longint csr_changes = 0;

  // A W beat taken on the edge before the reset reaches the DMA engine
  // waits in the engine's register when the reset arrives.
  int resets_meeting_w_beat = 0;

  // transfers taken with the logic in reset, and outputs moved between edges
  int reset_handshakes = 0;
  int mid_cycle_changes = 0;

  // regulator
  int regulator_wait = 0;
  int regulator_delay = 30;
  bit regulator_hold = 1'b0;

  // ---------------------------------------------------------------------
  // stimulus draws

  // Every random choice of the bench comes from this xorshift32 generator
  // and never from $urandom, because the simulator ignores a seed given to
  // $urandom and both random runs would then repeat one sequence. The fold
  // and count of the draws identify a run's stimulus in its log.
  bit [31:0] draw_state = 32'h2545_F491;
  bit [31:0] draw_fold = '0;
  longint draw_count = 0;

  function automatic bit [31:0] next_draw(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [31:0] draw();
    draw_state = next_draw(draw_state);
    draw_fold = {draw_fold[30:0], draw_fold[31]} ^ draw_state;
    draw_count++;
    return draw_state;
  endfunction

  function automatic int unsigned draw_range(int unsigned low, int unsigned high);
    if (low > high) return high + draw() % (low - high + 1);
    return low + draw() % (high - low + 1);
  endfunction

  // The seed is spread over the word, so that seeds 1 and 2 start far apart,
  // and a state of 0 is avoided, since xorshift never leaves it.
  function automatic void seed_draws(int value);
    bit [31:0] first_fold;
    bit [31:0] state;
    draw_state = 32'(value) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (draw_state == '0) draw_state = 32'h2545_F491;
    for (int i = 0; i < 8; i++) draw_state = next_draw(draw_state);
    state = draw_state;
    first_fold = '0;
    for (int i = 0; i < 1000; i++) begin
      state = next_draw(state);
      first_fold = {first_fold[30:0], first_fold[31]} ^ state;
    end
    note($sformatf("stimulus seed %0d: first 1000 draws fold to %08h", value, first_fold));
  endfunction

  // ---------------------------------------------------------------------
  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL cycle %0d time %0.3f ns: %s", cycle, $realtime, message);
  endfunction

  // A case's closing verdict is printed even past the cap on messages.
  function automatic void fail_summary(string message);
    errors++;
    $display("BENCH FAIL cycle %0d time %0.3f ns: %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("stimulus: %0d draws, fold %08h", draw_count, draw_fold));
    if (errors == 0) begin
      $display("%s: every check passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // clock, phase and regulator

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The chip's 500 MHz clock rises on every other clk edge. slow_rise is
  // set in the cycles that end on such an edge, and lite_phase is driven
  // high in the same cycles. The register port is checked against
  // slow_rise and never against lite_phase, so a block that takes
  // lite_phase a cycle late is caught.
  bit slow_rise = 1'b0;

  always @(negedge clk) begin
    slow_rise <= ~slow_rise;
    lite_phase <= ~slow_rise;
  end

  // The rail follows the request after some tens of cycles, and the
  // acknowledge changes away from the clock edge.
  always @(posedge clk) begin
    if (!regulator_hold && (vx_pwr_req === 1'b0 || vx_pwr_req === 1'b1) && vx_pwr_req !== vx_pwr_ack) begin
      if (regulator_wait == 0) regulator_delay = draw_range(20, 60);
      regulator_wait++;
      if (regulator_wait >= regulator_delay) begin
        vx_pwr_ack <= #(period_ns * draw_range(5, 95) / 100.0) vx_pwr_req;
        regulator_wait = 0;
      end
    end else begin
      regulator_wait = 0;
    end
  end

  // ---------------------------------------------------------------------
  // random lane requests

  function automatic bit [63:0] random_word();
    return {draw(), draw()};
  endfunction

  function automatic bit [7:0] random_enables();
    int pick;
    pick = draw_range(0, 9);
    if (pick < 6) return 8'hff;
    if (pick < 9) return 8'(draw());
    return 8'h00;
  endfunction

  // In the random runs word A[6:2] = {lane, tag} belongs to one lane and
  // tag, so two lane accesses to a word are always ordered. The top rows of
  // bank 3 are left to the DMA.
  function automatic bit [11:0] owned_address(int lane, bit [2:0] tag);
    bit [11:0] addr;
    addr = 12'(draw());
    addr[6:5] = 2'(lane);
    addr[4:2] = tag;
    if (addr[11:8] == 4'hF) addr[11] = 1'b0;
    return addr;
  endfunction

  function automatic lane_request make_request(int lane);
    lane_request request;
    bit [2:0] tag;
    bit [11:0] addr;
    tag = 3'(draw());
    case (lane_source[lane])
      SOURCE_MT_LOADS: begin
        addr = {2'(draw_range(1, 3)), 8'(draw()), 2'(draw())};
        request = new(lane, addr, 1'b0, '0, '0, tag);
      end
      SOURCE_MT_STORES: begin
        // banks 1 to 3, clear of the DMA burst in bank 3 rows 0 to 127, on
        // words of this lane and tag alone, since other lanes' and tags'
        // stores to one word may land in either order
        addr = {2'(draw_range(1, 3)), 8'(draw()), 2'(draw())};
        if (addr[11:10] == 2'd3) addr[9] = 1'b1;
        addr[6:5] = 2'(lane);
        addr[4:2] = tag;
        request = new(lane, addr, 1'b1, random_word(), 8'hff, tag);
      end
      default: begin
        addr = owned_address(lane, tag);
        if (draw_range(0, 1) == 0) request = new(lane, addr, 1'b0, '0, '0, tag);
        else request = new(lane, addr, 1'b1, random_word(), random_enables(), tag);
      end
    endcase
    if (lane_gap_percent > 0 && draw_range(0, 99) < lane_gap_percent) request.delay = draw_range(1, 4);
    return request;
  endfunction

  function automatic vector_command make_command();
    vector_command command;
    int rows;
    bit [9:0] first;
    bit store;
    bit [3:0] mask;
    if (command_source == COMMANDS_BANK0_LOADS) begin
      command = new(1'b0, 10'd0, 10'd255, 4'hF);
      return command;
    end
    rows = (draw_range(0, 3) == 0) ? draw_range(17, 96) : draw_range(1, 16);
    first = 10'(draw_range(0, 10'h3BF - rows + 1));
    // drawn apart, as Verilator gets casts of random calls wrong among the arguments of new()
    store = 1'(draw());
    mask = 4'(draw());
    command = new(store, first, 10'(rows - 1), mask);
    if (draw_range(0, 4) != 0) command.mask = 4'hF;
    if (command.store) begin
      for (int i = 0; i < 4 * rows; i++) command.data.push_back(random_word());
    end
    command.delay = draw_range(0, 30);
    return command;
  endfunction

  // ---------------------------------------------------------------------
  // drivers, on the falling edge

  always @(negedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_source[l] != SOURCE_NONE && req_queue[l].size() == 0) req_queue[l].push_back(make_request(l));
      req_shown[l] = null;
      if (req_queue[l].size() > 0) begin
        if (req_queue[l][0].delay > 0) req_queue[l][0].delay--;
        else req_shown[l] = req_queue[l][0];
      end
      req_valid[l] = req_shown[l] != null;
      if (req_shown[l] != null) begin
        req_addr[l] = req_shown[l].addr;
        req_wdata[l] = req_shown[l].wdata;
        req_be[l] = req_shown[l].be;
        req_we[l] = req_shown[l].we;
        req_tag[l] = req_shown[l].tag;
      end

      vst_valid[l] = 1'b0;
      if (vst_queue[l].size() > 0 && !(vst_gap_percent > 0 && draw_range(0, 99) < vst_gap_percent)) begin
        vst_valid[l] = 1'b1;
        vst_data[l] = vst_queue[l][0];
      end
    end

    if (command_source != COMMANDS_NONE && cmd_queue.size() == 0) cmd_queue.push_back(make_command());
    cmd_shown = null;
    if (cmd_queue.size() > 0) begin
      if (cmd_queue[0].delay > 0) cmd_queue[0].delay--;
      else cmd_shown = cmd_queue[0];
    end
    cmd_valid = cmd_shown != null;
    if (cmd_shown != null) begin
      cmd_store = cmd_shown.store;
      cmd_row = cmd_shown.row;
      cmd_count = cmd_shown.count;
      cmd_mask = cmd_shown.mask;
    end
  end

  // ---------------------------------------------------------------------
  // monitors and checkers, on the rising edge

  function automatic void remember_write(int addr);
    recent_word.push_back(addr);
    recent_edge.push_back(cycle);
    while (recent_edge.size() > 0 && recent_edge[0] < cycle - 400) begin
      void'(recent_word.pop_front());
      void'(recent_edge.pop_front());
    end
  endfunction

  function automatic void accept_lane_requests(bit dropped);
    lane_request batch[$];
    for (int l = 0; l < 4; l++) begin
      lane_request request;
      if (!(req_valid[l] && req_ready[l] === 1'b1) || req_shown[l] == null) continue;
      request = req_shown[l];
      request.accepted_at = cycle;
      if (req_queue[l].size() > 0 && req_queue[l][0] == request) void'(req_queue[l].pop_front());
      req_shown[l] = null;
      if (request.we) begin
        count_stores++;
        remember_write(request.addr);
        if (dropped) model.forget(request.addr);
      end else begin
        count_loads++;
      end
      if (!dropped) batch.push_back(request);
    end
    model.accept_requests(batch);
    foreach (batch[i]) begin
      if (batch[i].we) continue;
      pending_loads[batch[i].lane][batch[i].tag][batch[i].addr[1:0]].push_back(batch[i]);
      loads_outstanding++;
    end
  endfunction

  function automatic void accept_command(bit dropped);
    vector_command command;
    stream_element elements[$];
    if (!(cmd_valid && cmd_ready === 1'b1) || cmd_shown == null) return;
    command = cmd_shown;
    command.accepted_at = cycle;
    if (cmd_queue.size() > 0 && cmd_queue[0] == command) void'(cmd_queue.pop_front());
    cmd_shown = null;
    if (trace) note($sformatf("command %s row %0d rows %0d mask %b%s", command.store ? "store" : "load",
                              command.row, command.rows(), command.mask, dropped ? " dropped" : ""));
    if (dropped) return;
    last_command_edge = cycle;
    first_vld_edge = -1;
    count_rows += command.rows();
    if (command.store) begin
      model.vector_store(command);
      for (int r = 0; r < command.rows(); r++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (!command.mask[lane]) continue;
          vst_queue[lane].push_back(command.element(r, lane));
          vst_addr_queue[lane].push_back(command.address(r, lane));
        end
      end
    end else begin
      model.vector_load(command, elements);
      foreach (elements[i]) vld_expect[elements[i].lane].push_back(elements[i]);
    end
  endfunction

  function automatic void check_responses(bit in_reset);
    for (int l = 0; l < 4; l++) begin
      if (rsp_valid[l] === 1'b1 && !in_reset) begin
        lane_request request;
        int tag;
        int slice;
        tag = rsp_tag[l];
        slice = rsp_slice[l];
        count_responses++;
        if (pending_loads[l][tag][slice].size() == 0) begin
          fail($sformatf("lane %0d response tag %0d slice %0d data %016h with no such load outstanding",
                         l, tag, slice, rsp_data[l]));
        end else begin
          request = pending_loads[l][tag][slice].pop_front();
          request.answered = 1'b1;
          request.response = rsp_data[l];
          loads_outstanding--;
          mt_latency_last = cycle - request.accepted_at;
          if (mt_latency_last > mt_latency_max) mt_latency_max = mt_latency_last;
          if (!request.expected.allows(rsp_data[l])) begin
            fail($sformatf("%s accepted at cycle %0d returned %016h, expected %s",
                           request.text(), request.accepted_at, rsp_data[l], request.expected.text()));
          end
        end
      end

      if (vld_valid[l] === 1'b1 && !in_reset) begin
        stream_element element;
        count_elements++;
        if (l == 0) count_lane0_elements++;
        if (first_vld_edge < 0) first_vld_edge = cycle;
        if (vld_expect[l].size() == 0) begin
          fail($sformatf("lane %0d vector load element %016h with no vector load outstanding", l, vld_data[l]));
        end else begin
          element = vld_expect[l].pop_front();
          if (!element.expected.allows(vld_data[l])) begin
            fail($sformatf("lane %0d vector load element of word %03h (command at cycle %0d) is %016h, expected %s",
                           l, element.addr, element.command_edge, vld_data[l], element.expected.text()));
          end
        end
      end

      if (vst_valid[l] && vst_ready[l] === 1'b1 && vst_queue[l].size() > 0) begin
        void'(vst_queue[l].pop_front());
        remember_write(vst_addr_queue[l].pop_front());
      end
    end
  endfunction

  function automatic void check_quiet_ports(bit readies_reset, bit valids_reset);
    if (readies_reset || port_view == PORTS_CLOSED) begin
      if (req_ready !== 4'b0 || cmd_ready !== 1'b0 || vst_ready !== 4'b0)
        fail($sformatf("ready high while not running: lanes %b, vector store %b, command %b%s",
                       req_ready, vst_ready, cmd_ready, readies_reset ? " (clk domain in reset)" : ""));
    end else if (port_view == PORTS_CLOSING) begin
      if (req_ready !== 4'b0 || cmd_ready !== 1'b0)
        fail($sformatf("request or command ready high while parking: lanes %b, command %b", req_ready, cmd_ready));
    end
    if ((valids_reset || port_view == PORTS_CLOSED) && (rsp_valid !== 4'b0 || vld_valid !== 4'b0))
      fail($sformatf("lane output valid while not running: responses %b, vector loads %b", rsp_valid, vld_valid));
    if (readies_reset && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
      fail("AXI4 ready high while the clk domain is in reset");
    if (valids_reset && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      fail("AXI4 valid high while the clk domain is in reset");
  endfunction

  // No port may take a transfer at an edge at which the logic behind it is
  // in reset, since nothing would answer it. That is the third edge of its
  // clock after the pin falls up to the second after it rises.
  function automatic void check_reset_handshakes(bit lite_edge);
    if (clk_reset_window && clk_reset_edges >= 3) begin
      if (|(req_valid & req_ready) || (cmd_valid && cmd_ready === 1'b1) || |(vst_valid & vst_ready)
          || (axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1) || (axi_arvalid && axi_arready === 1'b1))
        reset_handshakes++;
      if (|(req_valid & req_ready) || (cmd_valid && cmd_ready === 1'b1) || |(vst_valid & vst_ready))
        fail($sformatf("lane or command port took a transfer with the clk domain in reset: lanes %b, vector store %b, command %b",
                       req_valid & req_ready, vst_valid & vst_ready, cmd_valid && cmd_ready === 1'b1));
      if ((axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1) || (axi_arvalid && axi_arready === 1'b1))
        fail($sformatf("AXI4 port took a transfer with the DMA engine in reset: AW %b W %b AR %b",
                       axi_awvalid && axi_awready === 1'b1, axi_wvalid && axi_wready === 1'b1, axi_arvalid && axi_arready === 1'b1));
    end
    if (lite_edge && lite_reset_window && lite_reset_edges >= 3
        && ((csr_awvalid && csr_wvalid && csr_awready === 1'b1 && csr_wready === 1'b1) || (csr_arvalid && csr_arready === 1'b1))) begin
      reset_handshakes++;
      fail($sformatf("register port took a transfer while it is in reset: write %b read %b",
                     csr_awvalid && csr_wvalid && csr_awready === 1'b1 && csr_wready === 1'b1, csr_arvalid && csr_arready === 1'b1));
    end
  endfunction

  // Data outputs may be unknown while their valid is low, except with the
  // rail off, where every output must be known.
  function automatic void check_known_outputs();
    bit all_outputs;
    all_outputs = rail_off;
    if ($isunknown({req_ready, rsp_valid, vst_ready, vld_valid, cmd_ready}))
      fail($sformatf("lane or command control output unknown: req_ready %b rsp_valid %b vst_ready %b vld_valid %b cmd_ready %b",
                     req_ready, rsp_valid, vst_ready, vld_valid, cmd_ready));
    for (int l = 0; l < 4; l++) begin
      if ((all_outputs || rsp_valid[l] === 1'b1) && $isunknown({rsp_data[l], rsp_tag[l], rsp_slice[l]}))
        fail($sformatf("lane %0d response data, tag or slice unknown", l));
      if ((all_outputs || vld_valid[l] === 1'b1) && $isunknown(vld_data[l]))
        fail($sformatf("lane %0d vector load data unknown", l));
    end
    if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("AXI4 control output unknown");
    if ((all_outputs || axi_bvalid === 1'b1) && $isunknown({axi_bid, axi_bresp}))
      fail("AXI4 write response unknown");
    if ((all_outputs || axi_rvalid === 1'b1) && $isunknown({axi_rid, axi_rdata, axi_rresp, axi_rlast}))
      fail("AXI4 read data unknown");
    if ($isunknown({csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq, vx_pwr_req}))
      fail("register port or regulator control output unknown");
    if ((all_outputs || csr_rvalid === 1'b1) && $isunknown({csr_rdata, csr_rresp}))
      fail("register read data unknown");
    if ((all_outputs || csr_bvalid === 1'b1) && $isunknown(csr_bresp))
      fail("register write response unknown");
  endfunction

  function automatic bit [31:0] csr_outputs();
    return {csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq, csr_bresp, csr_rresp,
            csr_rdata[19:0] ^ csr_rdata[31:12]};
  endfunction

  // The register port is on lite_clk, so its outputs may change only just
  // after a 500 MHz rising edge. What is sampled on an edge was driven after
  // the edge before it, so a change seen on a 500 MHz rising edge came one
  // edge too early or too late.
  function automatic void check_lite_edges(bit lite_edge);
    bit [31:0] now;
    now = csr_outputs();
    if (csr_snapshot_valid && now !== csr_snapshot) begin
      if (lite_edge) fail("register port output changed after a clk edge that is not a 500 MHz rising edge");
      else csr_changes++;
    end
    csr_snapshot = now;
    csr_snapshot_valid = 1'b1;
    if (lite_edge && lite_reset_window
        && ((lite_reset_edges >= 3 && (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0))
            || (lite_reset_edges >= 4 && (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0))))
      fail($sformatf("register port ready or valid high while it is in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
    if (lite_edge && csr_bvalid === 1'b1 && !csr_wait_b && !lite_reset_window)
      fail("register write response with no write open");
    if (lite_edge && csr_rvalid === 1'b1 && !csr_wait_r && !lite_reset_window)
      fail("register read response with no read open");
  endfunction

  always @(posedge clk) begin
    bit lite_edge;
    cycle++;
    lite_edge = slow_rise;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (checking) begin
      if (clk_reset_window) clk_reset_edges++;
      if (lite_edge && lite_reset_window) lite_reset_edges++;
      check_known_outputs();
      check_reset_handshakes(lite_edge);
      if (lite_edge && ((csr_awvalid && csr_wvalid && csr_awready === 1'b1 && csr_wready === 1'b1)
                        || (csr_arvalid && csr_arready === 1'b1)))
        register_taken++;
      if (lite_edge && ((csr_bvalid === 1'b1 && csr_bready) || (csr_rvalid === 1'b1 && csr_rready)))
        register_answered++;
      accept_lane_requests(clk_reset_window);
      accept_command(clk_reset_window);
      check_responses(clk_reset_window);
      check_quiet_ports(clk_reset_window && clk_reset_edges >= 3, clk_reset_window && clk_reset_edges >= 4);
      check_lite_edges(lite_edge);
      if (axi_bvalid === 1'b1 && !axi_wait_b && !clk_reset_window) fail("AXI4 write response with no write burst open");
      if (axi_rvalid === 1'b1 && !axi_wait_r && !clk_reset_window) fail("AXI4 read data with no read burst open");
      if (clk_reset_window && clk_reset_edges == 2 && axi_wvalid && axi_wready === 1'b1) resets_meeting_w_beat++;
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (req_valid[l] && req_ready[l] !== 1'b1) ready_wait[l]++;
      else ready_wait[l] = 0;
      if (ready_wait[l] > ready_wait_longest[l]) ready_wait_longest[l] = ready_wait[l];
    end
  end

  // Every ready and valid output comes from a register, so it may change
  // only in the time step of a rising clk edge, never when a reset pin falls.
  always @(posedge clk) last_rise_time = $realtime;

  always @(req_ready or vst_ready or cmd_ready or rsp_valid or vld_valid or axi_awready or axi_wready or axi_arready
           or axi_bvalid or axi_rvalid or csr_awready or csr_wready or csr_arready or csr_bvalid or csr_rvalid) begin
    if (checking && $realtime - last_rise_time > 0.001 && $realtime - last_rise_time < period_ns - 0.001) begin
      mid_cycle_changes++;
      fail($sformatf("ready or valid output changed %0.3f ns after a rising clk edge: lanes %b, vector store %b, command %b, responses %b, AXI4 ready %b%b%b",
                     $realtime - last_rise_time, req_ready, vst_ready, cmd_ready, rsp_valid, axi_awready, axi_wready, axi_arready));
    end
  end

  // ---------------------------------------------------------------------
  // waiting

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic lite_edge_wait();
    do @(posedge clk); while (!slow_rise);
  endtask

  function automatic bit lanes_idle();
    if (cmd_queue.size() > 0 || loads_outstanding > 0) return 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (req_queue[l].size() > 0 || vld_expect[l].size() > 0 || vst_queue[l].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // every request given, answered and every element moved
  task automatic wait_quiet(int limit = 5000);
    int waited;
    waited = 0;
    while (!(lanes_idle() && cmd_ready === 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles: %0d loads outstanding, lane 0 expects %0d elements, %0d commands waiting",
                     limit, loads_outstanding, vld_expect[0].size(), cmd_queue.size()));
      report_outstanding();
    end
    cycles(4);
  endtask

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int l = 0; l < 4; l++) begin
      for (int t = 0; t < 8; t++) begin
        for (int s = 0; s < 4; s++) begin
          for (int i = 0; i < pending_loads[l][t][s].size(); i++) begin
            if (shown < 8) note($sformatf("  no response yet: %s accepted at cycle %0d",
                                         pending_loads[l][t][s][i].text(), pending_loads[l][t][s][i].accepted_at));
            shown++;
          end
        end
      end
    end
  endfunction

  function automatic void drop_lane_traffic();
    for (int l = 0; l < 4; l++) begin
      req_queue[l].delete();
      vld_expect[l].delete();
      vst_queue[l].delete();
      vst_addr_queue[l].delete();
      for (int t = 0; t < 8; t++) begin
        for (int s = 0; s < 4; s++) pending_loads[l][t][s].delete();
      end
    end
    cmd_queue.delete();
    loads_outstanding = 0;
  endfunction

  // ---------------------------------------------------------------------
  // lane and command helpers

  function automatic lane_request mt_load(int lane, bit [11:0] addr, bit [2:0] tag = 3'd0, int delay = 0);
    lane_request request;
    request = new(lane, addr, 1'b0, '0, '0, tag);
    request.delay = delay;
    req_queue[lane].push_back(request);
    return request;
  endfunction

  function automatic lane_request mt_store(int lane, bit [11:0] addr, bit [63:0] data, bit [7:0] be = 8'hff,
                                           bit [2:0] tag = 3'd0, int delay = 0);
    lane_request request;
    request = new(lane, addr, 1'b1, data, be, tag);
    request.delay = delay;
    req_queue[lane].push_back(request);
    return request;
  endfunction

  function automatic vector_command vector_load(int row, int rows, bit [3:0] mask = 4'hF, int delay = 0);
    vector_command command;
    command = new(1'b0, 10'(row), 10'(rows - 1), mask);
    command.delay = delay;
    cmd_queue.push_back(command);
    return command;
  endfunction

  function automatic vector_command vector_store(int row, int rows, bit [3:0] mask = 4'hF, int delay = 0);
    vector_command command;
    command = new(1'b1, 10'(row), 10'(rows - 1), mask);
    for (int i = 0; i < 4 * rows; i++) command.data.push_back(random_word());
    command.delay = delay;
    cmd_queue.push_back(command);
    return command;
  endfunction

  task automatic wait_accepted_request(lane_request request, int limit = 2000);
    int waited;
    waited = 0;
    while (request.accepted_at < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (request.accepted_at < 0) fail($sformatf("%s not accepted in %0d cycles", request.text(), limit));
  endtask

  task automatic wait_accepted_command(vector_command command, int limit = 4000);
    int waited;
    waited = 0;
    while (command.accepted_at < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (command.accepted_at < 0) fail($sformatf("vector command at row %0d not accepted in %0d cycles", command.row, limit));
  endtask

  // fill the whole scratchpad with known data
  task automatic fill_scratchpad();
    void'(vector_store(0, 1024));
    wait_quiet();
  endtask

  // read back every word through the vector port
  task automatic check_scratchpad();
    void'(vector_load(0, 1024));
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------
  // AXI4 master

  function automatic axi_burst dma_write_burst(bit [14:0] byte_addr, int beats, bit random_strobes = 1'b0);
    axi_burst burst;
    bit [3:0] id;
    id = 4'(draw());
    burst = new(1'b1, id, byte_addr, beats);
    for (int k = 0; k < beats; k++) begin
      burst.data.push_back({random_word(), random_word()});
      burst.strb.push_back(random_strobes ? 16'(draw()) : 16'hFFFF);
    end
    return burst;
  endfunction

  function automatic axi_burst dma_read_burst(bit [14:0] byte_addr, int beats);
    axi_burst burst;
    bit [3:0] id;
    id = 4'(draw());
    burst = new(1'b0, id, byte_addr, beats);
    return burst;
  endfunction

  function automatic int gap();
    if (axi_gap_percent > 0 && draw_range(0, 99) < axi_gap_percent) return draw_range(1, 3);
    return 0;
  endfunction

  // rising clk edges since the last clk-side reset pin fell
  function automatic int edges_since_reset();
    return $rtoi(($realtime - clk_reset_fall) / period_ns + 0.001);
  endfunction

  // W goes on until the reset reaches the engine, so that a beat can be
  // taken at the edge before and wait in the engine's register.
  task automatic axi_write_data(axi_burst burst, int epoch);
    for (int k = 0; k < burst.beats(); k++) begin
      @(negedge clk);
      axi_wvalid = 1'b0;
      repeat ((k < burst.gap_before.size()) ? burst.gap_before[k] : gap()) @(negedge clk);
      if (epoch != clk_epoch && edges_since_reset() >= 2) break;
      axi_wvalid = 1'b1;
      axi_wdata = burst.data[k];
      axi_wstrb = burst.strb[k];
      axi_wlast = k == burst.beats() - 1;
      do @(posedge clk); while (axi_wready !== 1'b1 && (epoch == clk_epoch || edges_since_reset() < 2));
      if (epoch != clk_epoch && edges_since_reset() >= 2) break;
      if (k == burst.beats() - 1) burst.last_w_edge = cycle;
    end
    @(negedge clk);
    axi_wvalid = 1'b0;
    axi_wlast = 1'b0;
  endtask

  task automatic serve_axi(axi_burst burst);
    int epoch;
    int beat;
    int stalled;
    if (burst.write) begin
      while (axi_write_busy) @(negedge clk);
      axi_write_busy = 1'b1;
      axi_write_current = burst;
    end else begin
      while (axi_read_busy) @(negedge clk);
      axi_read_busy = 1'b1;
    end

    // A transfer presented while rst_n is low could be taken before the
    // reset reaches the engine and then be cut, so the master waits.
    while (rst_n !== 1'b1 || por_n !== 1'b1) @(negedge clk);
    epoch = clk_epoch;
    @(negedge clk);
    if (burst.write) begin
      axi_awvalid = 1'b1;
      axi_awid = burst.id;
      axi_awaddr = burst.addr;
      axi_awlen = burst.len;
      axi_awsize = burst.size;
      axi_awburst = burst.kind;
      fork
        begin
          do @(posedge clk); while (axi_awready !== 1'b1 && epoch == clk_epoch);
          burst.address_edge = cycle;
          if (port_view != PORTS_RUNNING) burst.allow_slverr = 1'b1;
          @(negedge clk);
          axi_awvalid = 1'b0;
        end
        axi_write_data(burst, epoch);
      join
      axi_wait_b = epoch == clk_epoch;
      while (axi_wait_b) begin
        @(negedge clk);
        axi_bready = gap() == 0;
        @(posedge clk);
        if (epoch != clk_epoch) break;
        if (axi_bvalid === 1'b1 && axi_bready) begin
          burst.resp = axi_bresp;
          burst.end_edge = cycle;
          burst.done = 1'b1;
          if (axi_bid !== burst.id) fail($sformatf("%s: BID %0d", burst.text(), axi_bid));
          check_burst_response(burst);
          if (burst.resp == RESP_OKAY) begin
            count_beats += burst.beats();
            for (int k = 0; k < burst.beats(); k++) model.dma_write(burst.addr, k, burst.data[k], burst.strb[k]);
          end
          @(negedge clk);
          axi_wait_b = 1'b0;
        end
      end
      @(negedge clk);
      axi_bready = 1'b0;
    end else begin
      axi_arvalid = 1'b1;
      axi_arid = burst.id;
      axi_araddr = burst.addr;
      axi_arlen = burst.len;
      axi_arsize = burst.size;
      axi_arburst = burst.kind;
      do @(posedge clk); while (axi_arready !== 1'b1 && epoch == clk_epoch);
      burst.address_edge = cycle;
      if (port_view != PORTS_RUNNING) burst.allow_slverr = 1'b1;
      @(negedge clk);
      axi_arvalid = 1'b0;
      axi_wait_r = epoch == clk_epoch;
      beat = 0;
      stalled = -1;
      while (axi_wait_r) begin
        if (burst.rready_low.exists(beat) && stalled != beat) begin
          stalled = beat;
          axi_rready = 1'b0;
          repeat (burst.rready_low[beat]) @(negedge clk);
        end
        axi_rready = gap() == 0;
        @(posedge clk);
        if (epoch != clk_epoch) break;
        if (axi_rvalid === 1'b1 && axi_rready) begin
          if (beat == 0) burst.resp = axi_rresp;
          check_read_beat(burst, beat);
          burst.r_edges.push_back(cycle);
          if (burst.check_rate && beat > 0) check_read_rate(burst, beat);
          beat++;
          if (axi_rlast === 1'b1 || beat > burst.beats()) begin
            burst.end_edge = cycle;
            burst.done = 1'b1;
            if (beat != burst.beats()) fail($sformatf("%s: RLAST after %0d beats", burst.text(), beat));
            check_burst_response(burst);
            if (burst.resp == RESP_OKAY) count_beats += burst.beats();
            @(negedge clk);
            axi_rready = 1'b0;
            axi_wait_r = 1'b0;
            break;
          end
        end
        @(negedge clk);
      end
      axi_rready = 1'b0;
    end
    if (epoch != clk_epoch) begin
      burst.dropped = 1'b1;
      if (burst.write) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        axi_wait_b = 1'b0;
      end else begin
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        axi_wait_r = 1'b0;
      end
    end
    if (burst.write) begin
      axi_write_busy = 1'b0;
      axi_write_current = null;
    end else begin
      axi_read_busy = 1'b0;
    end
  endtask

  // One process per direction drives the bursts, so the tests only queue
  // them and wait.
  axi_burst axi_write_queue[$];
  axi_burst axi_read_queue[$];

  initial begin
    forever begin
      while (axi_write_queue.size() == 0) @(negedge clk);
      serve_axi(axi_write_queue[0]);
      void'(axi_write_queue.pop_front());
    end
  end

  initial begin
    forever begin
      while (axi_read_queue.size() == 0) @(negedge clk);
      serve_axi(axi_read_queue[0]);
      void'(axi_read_queue.pop_front());
    end
  end

  task automatic axi_run(axi_burst burst);
    if (burst.write) axi_write_queue.push_back(burst);
    else axi_read_queue.push_back(burst);
    while (!burst.done && !burst.dropped) @(negedge clk);
  endtask

  function automatic bit axi_idle();
    return !axi_write_busy && !axi_read_busy && axi_write_queue.size() == 0 && axi_read_queue.size() == 0;
  endfunction

  task automatic wait_axi_idle();
    while (!axi_idle()) @(negedge clk);
  endtask

  function automatic void check_burst_response(axi_burst burst);
    if (trace) note($sformatf("%s accepted at cycle %0d answered %0d", burst.text(), burst.address_edge, burst.resp));
    if (!burst.supported() && burst.resp != RESP_SLVERR)
      fail($sformatf("%s (unsupported) answered %0d, expected SLVERR", burst.text(), burst.resp));
    else if (burst.resp == RESP_OKAY && !burst.allow_okay)
      fail($sformatf("%s answered OKAY while the scratchpad was not running", burst.text()));
    else if (burst.resp == RESP_SLVERR && !burst.allow_slverr && burst.supported())
      fail($sformatf("%s answered SLVERR while running", burst.text()));
    else if (burst.resp != RESP_OKAY && burst.resp != RESP_SLVERR)
      fail($sformatf("%s answered %0d", burst.text(), burst.resp));
  endfunction

  function automatic void check_read_beat(axi_burst burst, int beat);
    if (axi_rid !== burst.id) fail($sformatf("%s beat %0d: RID %0d", burst.text(), beat, axi_rid));
    if (axi_rresp !== burst.resp) fail($sformatf("%s beat %0d: RRESP %0d after %0d on the first beat", burst.text(), beat, axi_rresp, burst.resp));
    if (axi_rlast === 1'b1 && beat != burst.beats() - 1) fail($sformatf("%s: RLAST on beat %0d", burst.text(), beat));
    if (axi_rresp === RESP_SLVERR) begin
      if (axi_rdata !== '0) fail($sformatf("%s beat %0d: SLVERR with data %032h", burst.text(), beat, axi_rdata));
      return;
    end
    for (int half = 0; half < 2; half++) begin
      int word;
      word_values legal;
      bit [63:0] value;
      word = vmu_model::dma_word(burst.addr, beat, half);
      legal = model.read(word);
      if (burst.alternative.exists(word)) legal.join_with(burst.alternative[word]);
      value = axi_rdata[64 * half +: 64];
      if (!legal.allows(value))
        fail($sformatf("%s beat %0d: word %03h is %016h, expected %s", burst.text(), beat, word, value, legal.text()));
    end
  endfunction

  // With the master ready and the answers quick, a read burst's beats after
  // the first come one a cycle, and a stall of rready only adds its own length.
  function automatic void check_read_rate(axi_burst burst, int beat);
    longint expected;
    expected = 1 + (burst.rready_low.exists(beat) ? burst.rready_low[beat] : 0);
    if (burst.r_edges[beat] - burst.r_edges[beat - 1] != expected)
      fail($sformatf("%s beat %0d came %0d cycles after beat %0d, expected %0d",
                     burst.text(), beat, burst.r_edges[beat] - burst.r_edges[beat - 1], beat - 1, expected));
  endfunction

  // ---------------------------------------------------------------------
  // register port master

  // With at_once the access is presented at once rather than after the
  // next falling edge that follows a 500 MHz rising edge.
  task automatic serve_csr_write(int epoch, bit [7:0] addr, bit [31:0] data, bit [3:0] strb, output bit [1:0] resp, output bit completed,
                                 input bit at_once = 1'b0);
    int waited;
    completed = 1'b0;
    resp = 2'd3;
    if (!at_once) begin
      lite_edge_wait();
      @(negedge clk);
    end
    csr_awvalid = 1'b1;
    csr_awaddr = addr;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = strb;
    waited = 0;
    do begin
      lite_edge_wait();
      waited++;
      if (csr_awready !== csr_wready) fail("csr_awready and csr_wready differ");
    end while (!(csr_awready === 1'b1 && csr_wready === 1'b1) && epoch == lite_epoch && waited < 400);
    @(negedge clk);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    if (epoch == lite_epoch && waited < 400) begin
      csr_bready = 1'b1;
      csr_wait_b = 1'b1;
      waited = 0;
      do begin
        lite_edge_wait();
        waited++;
      end while (csr_bvalid !== 1'b1 && epoch == lite_epoch && waited < 400);
      if (epoch == lite_epoch && csr_bvalid === 1'b1) begin
        resp = csr_bresp;
        completed = 1'b1;
      end
      @(negedge clk);
      csr_bready = 1'b0;
      csr_wait_b = 1'b0;
    end
    if (waited >= 400) fail($sformatf("register write to %02h got no answer", addr));
  endtask

  task automatic serve_csr_read(int epoch, bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit completed,
                                input bit at_once = 1'b0);
    int waited;
    completed = 1'b0;
    resp = 2'd3;
    data = '0;
    if (!at_once) begin
      lite_edge_wait();
      @(negedge clk);
    end
    csr_arvalid = 1'b1;
    csr_araddr = addr;
    waited = 0;
    do begin
      lite_edge_wait();
      waited++;
    end while (csr_arready !== 1'b1 && epoch == lite_epoch && waited < 400);
    @(negedge clk);
    csr_arvalid = 1'b0;
    if (epoch == lite_epoch && waited < 400) begin
      csr_rready = 1'b1;
      csr_wait_r = 1'b1;
      waited = 0;
      do begin
        lite_edge_wait();
        waited++;
      end while (csr_rvalid !== 1'b1 && epoch == lite_epoch && waited < 400);
      if (epoch == lite_epoch && csr_rvalid === 1'b1) begin
        data = csr_rdata;
        resp = csr_rresp;
        completed = 1'b1;
      end
      @(negedge clk);
      csr_rready = 1'b0;
      csr_wait_r = 1'b0;
    end
    if (waited >= 400) fail($sformatf("register read of %02h got no answer", addr));
  endtask

  // One process serves the register port for every caller. An access is
  // ended by a register port reset that lands after its caller asked for it,
  // even while it still waits in the queue: which of this process and the
  // caller runs first on a shared falling edge is the simulator's choice.
  register_access csr_queue[$];

  initial begin
    forever begin
      register_access access;
      while (csr_queue.size() == 0) @(negedge clk);
      access = csr_queue[0];
      while (csr_rst_n !== 1'b1 || por_n !== 1'b1) @(negedge clk);
      if (access.write) serve_csr_write(access.epoch, access.addr, access.data, access.strb, access.resp, access.completed);
      else serve_csr_read(access.epoch, access.addr, access.rdata, access.resp, access.completed);
      access.done = 1'b1;
      void'(csr_queue.pop_front());
    end
  end

  task automatic csr_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb, output bit [1:0] resp, output bit completed);
    register_access access;
    access = new();
    access.write = 1'b1;
    access.epoch = lite_epoch;
    access.addr = addr;
    access.data = data;
    access.strb = strb;
    csr_queue.push_back(access);
    while (!access.done) @(negedge clk);
    resp = access.resp;
    completed = access.completed;
  endtask

  task automatic csr_read(bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit completed);
    register_access access;
    access = new();
    access.write = 1'b0;
    access.epoch = lite_epoch;
    access.addr = addr;
    csr_queue.push_back(access);
    while (!access.done) @(negedge clk);
    data = access.rdata;
    resp = access.resp;
    completed = access.completed;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    bit completed;
    csr_write(addr, data, strb, resp, completed);
    if (completed && resp != RESP_OKAY) fail($sformatf("register write to %02h answered %0d", addr, resp));
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit completed;
    csr_read(addr, data, resp, completed);
    if (completed && resp != RESP_OKAY) fail($sformatf("register read of %02h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", addr, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------
  // power control

  function automatic void check_status_bits(bit [31:0] status);
    int state;
    state = status[2:0];
    if (state inside {ST_OFF, ST_POWERING_OFF} && status[8] !== 1'b0)
      fail($sformatf("PWR_STATUS %08h: vx_pwr_req set in state %0d", status, state));
    if (state inside {ST_WAKING, ST_PARKED, ST_STARTING, ST_RUNNING, ST_PARKING} && status[8] !== 1'b1)
      fail($sformatf("PWR_STATUS %08h: vx_pwr_req clear in state %0d", status, state));
    if (state == ST_OFF && status[9] !== 1'b0)
      fail($sformatf("PWR_STATUS %08h: acknowledge set while off", status));
    if (state inside {ST_PARKED, ST_STARTING, ST_RUNNING, ST_PARKING} && status[9] !== 1'b1)
      fail($sformatf("PWR_STATUS %08h: acknowledge clear in state %0d", status, state));
    if (state inside {ST_OFF, ST_WAKING, ST_PARKED, ST_RESET_WAIT} && status[10] !== 1'b1)
      fail($sformatf("PWR_STATUS %08h: clamps open in state %0d", status, state));
    if (state == ST_RUNNING && status[10] !== 1'b0)
      fail($sformatf("PWR_STATUS %08h: clamps closed while running", status));
  endfunction

  // Poll PWR_STATUS until it shows the state at the end of the path. Every
  // code read on the way must lie on the path, in its order.
  task automatic wait_state(int path[$], int limit = 3000);
    bit [31:0] status;
    int position;
    longint start;
    int goal;
    goal = path[path.size() - 1];
    position = 0;
    start = cycle;
    forever begin
      int state;
      int found;
      reg_read(REG_PWR_STATUS, status);
      state = status[2:0];
      check_status_bits(status);
      found = -1;
      for (int i = position; i < path.size(); i++) begin
        if (path[i] == state) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("PWR_STATUS state %0d off the expected path %p after state %0d", state, path, path[position]));
        break;
      end
      position = found;
      if (state == goal) break;
      if (cycle - start > limit) begin
        fail($sformatf("power state %0d not reached in %0d cycles, still %0d", goal, limit, state));
        break;
      end
    end
    if (status[2:0] == ST_RUNNING && goal == ST_RUNNING) port_view = PORTS_RUNNING;
    if (status[2:0] inside {ST_OFF, ST_PARKED} && goal == status[2:0]) port_view = PORTS_CLOSED;
  endtask

  task automatic set_target(int target);
    port_view = PORTS_UNKNOWN;
    rail_off = 1'b0;
    reg_write(REG_PWR_CTRL, 32'(target));
  endtask

  task automatic park();
    set_target(1);
    wait_state('{ST_RUNNING, ST_PARKING, ST_PARKED});
  endtask

  task automatic start();
    set_target(2);
    wait_state('{ST_PARKED, ST_STARTING, ST_RUNNING});
  endtask

  task automatic power_off();
    set_target(0);
    wait_state('{ST_RUNNING, ST_PARKING, ST_PARKED, ST_POWERING_OFF, ST_OFF});
    model.forget_all();
    rail_off = vx_pwr_ack === 1'b0;
  endtask

  task automatic wake();
    set_target(2);
    wait_state('{ST_OFF, ST_WAKING, ST_PARKED, ST_STARTING, ST_RUNNING});
  endtask

  // ---------------------------------------------------------------------
  // resets

  function automatic void forget_recent_writes();
    foreach (recent_word[i]) model.forget(recent_word[i]);
    if (axi_write_current != null) begin
      for (int k = 0; k < axi_write_current.beats(); k++) begin
        model.forget(vmu_model::dma_word(axi_write_current.addr, k, 0));
        model.forget(vmu_model::dma_word(axi_write_current.addr, k, 1));
      end
    end
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < vst_addr_queue[l].size(); i++) model.forget(vst_addr_queue[l][i]);
    end
  endfunction

  // Set the chosen reset lines to level, the bench's line and the chip's pin
  // in the same statement.
  function automatic void drive_resets(bit por, bit rst, bit csr, logic level);
    if (por) begin
      por_n = level;
      por_n_pin = level;
    end
    if (rst) begin
      rst_n = level;
      rst_n_pin = level;
    end
    if (csr) begin
      csr_rst_n = level;
      csr_rst_n_pin = level;
    end
  endfunction

  // Assert the chosen resets now, hold them for the given clk cycles and
  // release them just after a falling edge.
  task automatic pulse_reset(bit por, bit rst, bit csr, int length);
    bit clk_side;
    clk_side = por || rst;
    if (clk_side) begin
      clk_epoch++;
      clk_reset_window = 1'b1;
      clk_reset_edges = 0;
      clk_reset_fall = last_rise_time;
      port_view = PORTS_UNKNOWN;
      forget_recent_writes();
      if (por) model.forget_all();
      drop_lane_traffic();
    end
    if (por || csr) begin
      lite_epoch++;
      port_view = PORTS_UNKNOWN;
      lite_reset_window = 1'b1;
      lite_reset_edges = 0;
    end
    drive_resets(por, rst, csr, 1'b0);
    if (trace) note($sformatf("reset asserted:%s%s%s", por ? " por_n" : "", rst ? " rst_n" : "", csr ? " csr_rst_n" : ""));
    if (por) begin
      #(period_ns / 10.0);
      if (vx_pwr_req !== 1'b0) fail("vx_pwr_req did not fall at once with por_n");
    end
    repeat (length) @(posedge clk);
    @(negedge clk);
    #(period_ns / 10.0);
    drive_resets(por, rst, csr, 1'b1);
    if (trace) note("reset released");
    fork
      begin
        if (clk_side) begin
          repeat (2) @(posedge clk);
          @(negedge clk);
          clk_reset_window = 1'b0;
          counters_cleared(cycle - 4);
        end
      end
      begin
        if (por || csr) begin
          repeat (2) lite_edge_wait();
          @(negedge clk);
          lite_reset_window = 1'b0;
        end
      end
    join
  endtask

  // power-on: everything from an unknown start
  task automatic power_on();
    drive_resets(1'b1, 1'b1, 1'b1, 1'b0);
    repeat (3) @(posedge clk);
    @(negedge clk);
    if (vx_pwr_req !== 1'b0) fail("vx_pwr_req high during power-on reset");
    repeat (CSR_RST_CYCLES) @(posedge clk);
    @(negedge clk);
    clk_reset_window = 1'b1;
    clk_reset_edges = 4;
    lite_reset_window = 1'b1;
    lite_reset_edges = 4;
    checking = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    #(period_ns / 10.0);
    drive_resets(1'b1, 1'b1, 1'b1, 1'b1);
    repeat (2) @(posedge clk);
    @(negedge clk);
    clk_reset_window = 1'b0;
    counters_cleared(cycle - 4);
    repeat (2) lite_edge_wait();
    @(negedge clk);
    lite_reset_window = 1'b0;
    wait_state('{ST_RESET_WAIT, ST_OFF, ST_WAKING, ST_PARKED, ST_STARTING, ST_RUNNING});
  endtask

  // ---------------------------------------------------------------------
  // runs

  task automatic run_latency();
    vector_command command;
    lane_request request;
    longint vector_latency;
    longint mt_latency;

    fill_scratchpad();

    // vector load, each single lane and all lanes
    vector_latency = 0;
    for (int mask = 1; mask <= 16; mask = (mask == 8) ? 15 : mask * 2) begin
      command = vector_load(draw_range(0, 1023), 1, 4'(mask));
      wait_accepted_command(command);
      wait_quiet();
      if (first_vld_edge < 0) fail("vector load gave no element");
      else if (first_vld_edge - command.accepted_at > vector_latency) vector_latency = first_vld_edge - command.accepted_at;
      if (mask == 15) break;
    end
    $display("FIGURE vector_load_latency_cycles %0d", vector_latency);
    if (vector_latency > 8) fail($sformatf("vector load latency %0d cycles, the specification allows 8", vector_latency));

    // microthread load, every lane to every slice with every tag
    mt_latency = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int tag = 0; tag < 8; tag++) begin
          request = mt_load(lane, {2'(draw()), 8'(draw()), 2'(slice)}, 3'(tag));
          wait_quiet();
          if (mt_latency_last != 8)
            fail($sformatf("lane %0d load from slice %0d with tag %0d answered after %0d cycles, the specification gives 8",
                           lane, slice, tag, mt_latency_last));
          if (mt_latency_last > mt_latency) mt_latency = mt_latency_last;
        end
      end
    end
    $display("FIGURE mt_load_latency_cycles %0d", mt_latency);
  endtask

  task automatic run_throughput();
    vector_command command;
    longint start_cycle;
    longint start_elements;
    longint end_cycle;
    longint end_elements;
    longint start_responses;
    longint base;
    longint bits;
    longint loads;

    fill_scratchpad();

    // one long unit-stride load, measured between its 128th and 896th rows
    base = count_lane0_elements;
    command = vector_load(0, 1024);
    wait (count_lane0_elements >= base + 128);
    @(negedge clk);
    start_cycle = cycle;
    start_elements = count_elements;
    wait (count_lane0_elements >= base + 896);
    @(negedge clk);
    end_cycle = cycle;
    end_elements = count_elements;
    wait_quiet();
    bits = 64 * (end_elements - start_elements) / (end_cycle - start_cycle);
    $display("FIGURE stream_bits_per_cycle %0d", bits);

    // microthread loads beside back-to-back bank 0 streams
    command_source = COMMANDS_BANK0_LOADS;
    cycles(300);
    for (int l = 0; l < 4; l++) lane_source[l] = SOURCE_MT_LOADS;
    cycles(200);
    start_cycle = cycle;
    start_responses = count_responses;
    cycles(2400);
    end_cycle = cycle;
    loads = 100 * (count_responses - start_responses) / (end_cycle - start_cycle);
    for (int l = 0; l < 4; l++) lane_source[l] = SOURCE_NONE;
    command_source = COMMANDS_NONE;
    wait_quiet();
    $display("FIGURE mt_loads_per_100_cycles %0d", loads);

    stream_after_hold();
    queue_after_hold();
    check_scratchpad();
  endtask

  // In every slice, lane l queues eight partial stores of each of four tags
  // to one bank of slice l, the last of tag 3 to the word in the given row.
  // The bank takes one partial store every two cycles, so that store waits
  // about 60 cycles, and any stream access to its word waits with it.
  function automatic void hold_word_in_every_slice(int row, output lane_request blocker[4]);
    for (int i = 0; i < 8; i++) begin
      for (int l = 0; l < 4; l++) begin
        for (int f = 0; f < 4; f++) begin
          if (f == 3 && i == 7) blocker[l] = mt_store(l, {10'(row), 2'(l)}, random_word(), 8'h0F, 3'd3);
          else void'(mt_store(l, {10'(row + 20 + f), 2'(l)}, random_word(), 8'(draw_range(1, 254)), 3'(f)));
        end
      end
    end
  endfunction

  // A 512-row load whose row 8 waits in every slice for an older partial
  // store. Once that store is written the stream must run at full rate
  // again, measured between the 128th and the 384th rows.
  task automatic stream_after_hold();
    longint base;
    longint start_cycle;
    longint start_elements;
    longint bits;
    lane_request blocker[4];
    hold_word_in_every_slice(108, blocker);
    for (int l = 0; l < 4; l++) wait_accepted_request(blocker[l]);
    base = count_lane0_elements;
    void'(vector_load(100, 512));
    wait (count_lane0_elements >= base + 128);
    @(negedge clk);
    start_cycle = cycle;
    start_elements = count_elements;
    wait (count_lane0_elements >= base + 384);
    @(negedge clk);
    bits = 64 * (count_elements - start_elements) / (cycle - start_cycle);
    note($sformatf("throughput: %0d bits a cycle after a held row", bits));
    if (bits < 256) fail($sformatf("stream at %0d bits a cycle after a held row, expected 256", bits));
    wait_quiet();
  endtask

  // Each lane sends one tag's stores to its own slice, a partial store
  // first, so that the queue head is held for a cycle and the stores behind
  // it are queued. The queue must then take one store a cycle, so the lane
  // has all 48 accepted on consecutive cycles. Over eight rounds every tag
  // queue of every slice is met, and each store passes every slot.
  task automatic queue_after_hold();
    lane_request first[4];
    lane_request last[4];
    longint longest;
    longest = 0;
    for (int round = 0; round < 8; round++) begin
      for (int l = 0; l < 4; l++) begin
        bit [2:0] tag;
        tag = 3'(round + l);
        for (int k = 0; k < 48; k++) begin
          last[l] = mt_store(l, {2'(round % 4), 8'(k + 64 * (round / 4)), 2'(l)}, random_word(), (k == 0) ? 8'hF0 : 8'hFF, tag);
          if (k == 0) first[l] = last[l];
        end
      end
      for (int l = 0; l < 4; l++) begin
        wait_accepted_request(last[l]);
        if (last[l].accepted_at - first[l].accepted_at > longest) longest = last[l].accepted_at - first[l].accepted_at;
        if (last[l].accepted_at - first[l].accepted_at > 47)
          fail($sformatf("lane %0d: 48 stores of tag %0d to slice %0d accepted over %0d cycles, expected one a cycle",
                         l, last[l].tag, l, last[l].accepted_at - first[l].accepted_at));
      end
      wait_quiet();
    end
    note($sformatf("throughput: 48 stores of one tag accepted over at most %0d cycles", longest));
  endtask

  task automatic run_workload();
    axi_burst burst;
    longint start_cycle;

    fill_scratchpad();

    // vector loads on bank 0, lane stores to banks 1 to 3 and a DMA write into bank 3
    command_source = COMMANDS_BANK0_LOADS;
    cycles(50);
    for (int l = 0; l < 4; l++) lane_source[l] = SOURCE_MT_STORES;
    cycles(50);
    start_cycle = cycle;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    fork
      begin
        for (int b = 0; b < 2; b++) begin
          burst = dma_write_burst(15'h6000, 256);
          axi_run(burst);
        end
      end
    join_none
    cycles(3000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE workload_cycles %0d", cycle - start_cycle);
    for (int l = 0; l < 4; l++) lane_source[l] = SOURCE_NONE;
    command_source = COMMANDS_NONE;
    wait_quiet();
    wait_axi_idle();
    check_scratchpad();
    check_counters();
  endtask

  // ---------------------------------------------------------------------
  // ordering cases

  localparam int RACE_STORE_LOAD = 0;
  localparam int RACE_PARTIAL_LOAD = 1;
  localparam int RACE_STORE_STORE = 2;
  localparam int RACE_PARTIAL_STORE = 3;
  localparam int RACE_LOAD_STORE = 4;

  // A lane access and a vector command on one word. The offset is the
  // command's acceptance edge minus the lane request's.
  task automatic race_case(int kind, int offset, int index);
    int lane;
    int slice;
    int row;
    bit [11:0] addr;
    bit [2:0] tag;
    lane_request request;
    vector_command command;

    lane = index % 4;
    slice = (index / 4 + lane + 1) % 4;
    row = 40 + (index * 7) % 900;
    addr = {10'(row), 2'(slice)};
    tag = 3'(index);
    if (kind == RACE_LOAD_STORE) begin
      request = mt_load(lane, addr, tag, (offset < 0) ? -offset : 0);
    end else begin
      request = mt_store(lane, addr, random_word(), (kind inside {RACE_PARTIAL_LOAD, RACE_PARTIAL_STORE}) ? 8'h5A : 8'hFF,
                         tag, (offset < 0) ? -offset : 0);
    end
    if (kind inside {RACE_STORE_LOAD, RACE_PARTIAL_LOAD})
      command = vector_load(row - index % 3, 4, 4'hF, (offset > 0) ? offset : 0);
    else
      command = vector_store(row - index % 3, 4, 4'hF, (offset > 0) ? offset : 0);
    wait_quiet();
    if (command.accepted_at - request.accepted_at != offset)
      note($sformatf("race kind %0d: wanted offset %0d, got %0d", kind, offset, command.accepted_at - request.accepted_at));

    // the final word, seen by the same lane and tag
    void'(mt_load(lane, addr, tag));
    wait_quiet();
  endtask

  task automatic ordering_races();
    int index;
    index = 0;
    for (int kind = RACE_STORE_LOAD; kind <= RACE_LOAD_STORE; kind++) begin
      for (int offset = -6; offset <= 6; offset++) begin
        race_case(kind, offset, index);
        index++;
      end
    end
  endtask

  // Every lane sends to one slice in the same cycle, so one of them crosses
  // last, and a vector load of the victim's word follows 0 to 3 cycles later.
  task automatic ordering_crossbar_hold();
    for (int victim = 0; victim < 4; victim++) begin
      for (int later = 0; later < 4; later++) begin
        int slice;
        int row;
        slice = (victim + 2) % 4;
        row = 700 + 8 * (4 * victim + later);
        for (int l = 0; l < 4; l++) begin
          if (l == victim) void'(mt_store(l, {10'(row), 2'(slice)}, random_word(), 8'hFF, 3'(l)));
          else if (l % 2 == 0) void'(mt_store(l, {10'(row + 1 + l), 2'(slice)}, random_word(), 8'hFF, 3'(l)));
          else void'(mt_load(l, {10'(row + 1 + l), 2'(slice)}, 3'(l)));
        end
        void'(vector_load(row, 5, 4'hF, later));
        wait_quiet();
      end
    end
  endtask

  // A lane store into rows of a long vector store that are not issued yet
  // must stay over the vector data; a lane load there must see it.
  task automatic ordering_younger_than_stream();
    vector_command command;
    vst_gap_percent = 60;
    command = vector_store(200, 64);
    void'(mt_store(1, {10'(260), 2'd2}, random_word(), 8'hFF, 3'd1, 1));
    void'(mt_store(3, {10'(261), 2'd0}, random_word(), 8'h3C, 3'd5, 1));
    void'(mt_load(2, {10'(250), 2'd1}, 3'd2, 2));
    void'(mt_load(0, {10'(263), 2'd3}, 3'd7, 3));
    wait_quiet();
    vst_gap_percent = 0;
    void'(vector_load(200, 64));
    wait_quiet();
  endtask

  // While a bank 0 stream runs, all four lanes fill one tag queue of slice 1
  // with stores to bank 0, so some wait for a credit in the crossbar when the
  // next two commands are accepted back to back. The same follows for a tag
  // of the upper half in every slice, while the tags of the lower half keep
  // their credits.
  task automatic ordering_credits();
    ordering_credits_one(1, 3'd3);
    for (int s = 0; s < 4; s++) ordering_credits_one(s, 3'(4 + (s + 1) % 4));
  endtask

  task automatic ordering_credits_one(int slice, bit [2:0] tag);
    longint base;
    base = count_lane0_elements;
    void'(vector_load(0, 256));
    wait (count_lane0_elements >= base + 100);
    @(negedge clk);
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      for (int l = 0; l < 4; l++) void'(mt_store(l, {10'(4 * l + k % 4 + 16 * (k / 4)), 2'(slice)}, random_word(), 8'hFF, tag));
    end
    void'(vector_load(0, 40));
    void'(vector_store(0, 40));
    void'(vector_load(0, 40));
    wait_quiet();
  endtask

  // Lane v's loads to slices 0 to 3 go out on four edges, behind three, two,
  // one and no loads of other lanes to the same slice, so that all four
  // slices tend to answer lane v in one cycle. The ports cannot show that
  // they did.
  task automatic ordering_four_slices();
    for (int victim = 0; victim < 4; victim++) begin
      for (int same_tag = 0; same_tag < 2; same_tag++) begin
        int others[$];
        others.delete();
        for (int l = 0; l < 4; l++) if (l != victim) others.push_back(l);
        for (int s = 0; s < 4; s++) begin
          bit [2:0] tag;
          tag = same_tag ? 3'd6 : 3'(s);
          void'(mt_load(victim, {2'(draw()), 8'(draw()), 2'(s)}, tag));
          for (int o = 0; o < 3 - s; o++) void'(mt_load(others[o], {2'(draw()), 8'(draw()), 2'(s)}, tag));
        end
        wait_quiet();
      end
    end
  endtask

  // Lane 0 loads with tag 2 from slice 1 behind three other lanes, then from
  // slice 3, whose answer may come first.
  task automatic ordering_same_tag_two_slices();
    for (int round = 0; round < 4; round++) begin
      for (int l = 1; l < 4; l++) void'(mt_load(l, {2'(round), 8'(16 * l), 2'd1}, 3'd2));
      void'(mt_load(0, {2'(round), 8'(77), 2'd1}, 3'd2));
      void'(mt_load(0, {2'(round), 8'(78), 2'd3}, 3'd2));
      void'(mt_load(0, {2'(round), 8'(79), 2'd1}, 3'd2));
      wait_quiet();
    end
  endtask

  // Stores from three lanes to one word on one edge land in any order, a
  // fourth lane's load on that edge sees any prefix, and a vector load after
  // them sees one of the final values.
  task automatic ordering_same_edge();
    for (int round = 0; round < 4; round++) begin
      bit [11:0] addr;
      addr = {10'(900 + round), 2'(round)};
      for (int l = 0; l < 4; l++) begin
        if (l == round) void'(mt_load(l, addr, 3'd4));
        else void'(mt_store(l, addr, random_word(), (l % 2) ? 8'h0F : 8'hFF, 3'd4));
      end
      void'(vector_load(900 + round, 1, 4'hF, 2));
      wait_quiet();
    end
  endtask

  // A lane access to the stream's bank must not wait for the stream to end.
  // Lane 2 with tag 1 in slice 3, then every tag in slice 0 behind three
  // stores of the same tag to that bank.
  task automatic ordering_starvation();
    ordering_starvation_one(2, 3, 3'd1, 1);
    for (int t = 0; t < 8; t++) ordering_starvation_one(t % 4, 0, 3'(t), 3);
  endtask

  task automatic ordering_starvation_one(int lane, int slice, bit [2:0] tag, int stores);
    lane_request request;
    longint base;
    base = count_lane0_elements;
    void'(vector_load(0, 256));
    wait (count_lane0_elements >= base + 40);
    @(negedge clk);
    for (int k = stores - 1; k >= 0; k--) void'(mt_store(lane, {10'(30 - 2 * k), 2'(slice)}, random_word(), 8'hFF, tag));
    request = mt_load(lane, {10'(30), 2'(slice)}, tag);
    void'(mt_load((lane + 3) % 4, {10'(31), 2'((slice + 1) % 4)}, 3'(tag + 7)));
    wait_accepted_request(request);
    while (pending_loads[lane][tag][slice].size() > 0 && cycle - request.accepted_at < 200) @(negedge clk);
    if (cycle - request.accepted_at > 64)
      fail($sformatf("lane load from the stream's bank waited %0d cycles beside the stream", cycle - request.accepted_at));
    if (count_lane0_elements >= base + 250)
      fail("lane load from the stream's bank answered only at the end of the stream");
    wait_quiet();
  endtask

  // Partial stores hold their bank for two cycles, the read and the merged
  // write. A queue head that can take its bank is granted within eight
  // cycles in which it can, so beside one other tag's partial stores a head
  // waits at most one of them, two cycles, before its own access. A tag 1
  // load has at most 13 older tag 1 entries ahead of it (the other 7 queue
  // slots and the crossbar queues of lanes 2 and 3), so it is answered
  // within 14 * 4 + 8 = 64 cycles of its acceptance, and a lane waits for
  // ready about as long. The bound below leaves three times that.
  localparam int BANK_SHARE_BOUND = 200;

  // Lane 0 sends 1,500 partial stores of tag 0 over 64 rows of bank 2 of
  // slice 2. From 60 cycles on, lane 2 sends four partial stores of tag 1
  // to other words of that bank, each followed by a load of its word, and
  // lane 3 four partial stores of tag 1. Each load must be answered within
  // the bound, not once lane 0's traffic ends.
  task automatic ordering_bank_share_one_lane();
    lane_request first;
    lane_request loads[4];
    longint waited[4];
    longint longest;
    bit all_answered;

    for (int i = 0; i < 1500; i++) begin
      lane_request store;
      store = mt_store(0, {2'd2, 8'(i % 64), 2'd2}, random_word(), 8'h0F, 3'd0);
      if (i == 0) first = store;
    end
    wait_accepted_request(first);
    while (cycle < first.accepted_at + 60) @(negedge clk);
    ready_wait_longest = '{0, 0, 0, 0};
    for (int j = 0; j < 4; j++) begin
      void'(mt_store(2, {2'd2, 8'(100 + j), 2'd2}, random_word(), 8'hF0, 3'd1));
      loads[j] = mt_load(2, {2'd2, 8'(100 + j), 2'd2}, 3'd1);
      void'(mt_store(3, {2'd2, 8'(120 + j), 2'd2}, random_word(), 8'h3C, 3'd1));
      waited[j] = -1;
    end

    // every load answered, or lane 0's traffic long over
    do begin
      @(negedge clk);
      all_answered = 1'b1;
      foreach (loads[j]) begin
        if (loads[j].answered && waited[j] < 0) waited[j] = cycle - loads[j].accepted_at;
        if (waited[j] < 0) all_answered = 1'b0;
      end
    end while (!all_answered && cycle < first.accepted_at + 8000);

    longest = 0;
    foreach (loads[j]) begin
      if (waited[j] < 0) fail($sformatf("%s not answered in 8000 cycles beside lane 0's partial stores", loads[j].text()));
      else if (waited[j] > BANK_SHARE_BOUND)
        fail($sformatf("%s answered %0d cycles after its acceptance at cycle %0d beside lane 0's partial stores to its bank, expected at most %0d",
                       loads[j].text(), waited[j], loads[j].accepted_at, BANK_SHARE_BOUND));
      if (waited[j] > longest) longest = waited[j];
    end
    for (int l = 2; l < 4; l++) begin
      if (ready_wait_longest[l] > BANK_SHARE_BOUND)
        fail($sformatf("lane %0d request waited %0d cycles for ready beside lane 0's partial stores to its bank, expected at most %0d",
                       l, ready_wait_longest[l], BANK_SHARE_BOUND));
    end
    note($sformatf("ordering: beside one lane's partial stores: lane 2 loads answered within %0d cycles, lanes 2 and 3 waited at most %0d and %0d cycles for ready",
                   longest, ready_wait_longest[2], ready_wait_longest[3]));
    wait_quiet(10000);
  endtask

  // Lanes 0 and 1 with tag 0 and lanes 2 and 3 with tag 1 send 600 partial
  // stores each to bank 2 of slice 2, each lane to 16 words of its own. No
  // lane may wait for ready longer than the bound.
  task automatic ordering_bank_share_two_tags();
    for (int i = 0; i < 600; i++) begin
      for (int l = 0; l < 4; l++)
        void'(mt_store(l, {2'd2, 8'(16 * l + i % 16), 2'd2}, random_word(), (l < 2) ? 8'h0F : 8'hF0, 3'(l / 2)));
    end
    ready_wait_longest = '{0, 0, 0, 0};
    wait_quiet(10000);
    for (int l = 0; l < 4; l++) begin
      if (ready_wait_longest[l] > BANK_SHARE_BOUND)
        fail($sformatf("lane %0d request waited %0d cycles for ready with two tags' partial stores on one bank, expected at most %0d",
                       l, ready_wait_longest[l], BANK_SHARE_BOUND));
    end
    note($sformatf("ordering: two tags on one bank: lanes waited at most %0d, %0d, %0d and %0d cycles for ready",
                   ready_wait_longest[0], ready_wait_longest[1], ready_wait_longest[2], ready_wait_longest[3]));
  endtask

  // Each lane sends QUEUE_DEPTH partial stores of every tag, each tag to
  // another slice, so that every slot of every tag queue in every slice
  // holds a partial store in turn, then a vector load reads their words.
  // The second pass sets the bytes that the first left clear.
  task automatic ordering_partial_every_slot();
    bit [7:0] enables[8][QUEUE_DEPTH][4];
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < 8; t++) begin
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
          for (int l = 0; l < 4; l++) begin
            if (pass == 0) enables[t][k][l] = 8'(draw_range(1, 254));
            else enables[t][k][l] = ~enables[t][k][l];
            void'(mt_store(l, {10'(512 + 8 * t + k % 8 + 64 * (k / 8)), 2'((l + t) % 4)}, random_word(), enables[t][k][l], 3'(t)));
          end
        end
      end
      wait_quiet();
      void'(vector_load(512, 64 * ((QUEUE_DEPTH + 7) / 8)));
      wait_quiet();
    end
  endtask

  // In every slice eight partial stores of one tag, behind partial stores
  // of three other tags to the same bank, are still queued when a vector
  // load whose first eight rows are their words arrives, so those rows wait
  // for older stores. A full store of a fifth tag to the eighth word follows
  // the load and must wait for it. The load takes 25 rows, so the stream
  // moves one slot on each round, the queues of the two tags move eight
  // and one slots on, and every eighth round a load of each tag moves its
  // queues one more, so every pairing of stream and queue slots is met for
  // both tags in 64 rounds.
  task automatic ordering_stream_waits();
    for (int round = 0; round < 64; round++) begin
      int base;
      vector_command command;
      lane_request last[4];
      base = 256 + 32 * (round % 8);
      if (round % 8 == 7) begin
        for (int l = 0; l < 4; l++) begin
          void'(mt_load(l, {10'(base + 28), 2'(l)}, 3'((l + 7) % 8)));
          void'(mt_load(l, {10'(base + 29), 2'(l)}, 3'((l + 6) % 8)));
        end
        wait_quiet();
      end
      for (int i = 0; i < 8; i++) begin
        for (int l = 0; l < 4; l++) begin
          for (int f = 0; f < 3; f++)
            void'(mt_store(l, {10'(base + 25 + f), 2'(l)}, random_word(), 8'(draw_range(1, 254)), 3'((l + 1 + f) % 8)));
        end
      end
      for (int i = 0; i < 8; i++) begin
        for (int l = 0; l < 4; l++)
          last[l] = mt_store(l, {10'(base + i), 2'(l)}, random_word(), 8'(draw_range(1, 254)), 3'((l + 7) % 8));
      end
      for (int l = 0; l < 4; l++) wait_accepted_request(last[l]);
      command = vector_load(base, 25);
      wait_accepted_command(command);
      for (int l = 0; l < 4; l++) void'(mt_store(l, {10'(base + 7), 2'(l)}, random_word(), 8'hFF, 3'((l + 6) % 8)));
      wait_quiet();
    end
  endtask

  // As above, but the queued stores go to every other word of the load,
  // with no store queued to a neighbour word, so each row must wait for the
  // store to its own word. Each lane queues them from the last word to the
  // first, so the first row waits longest and holds the rows behind it in
  // the skid. After the load, each lane sends two full stores of every tag
  // that has no store queued, the first to the load's row t for tag t and
  // the second to a row that no other of these stores takes, and each must
  // wait for its row. The stream moves one slot on each round, and the
  // queued tags change every eight rounds, so every tag meets every slot in
  // 24 rounds. With shared_rows the second store of tag t goes to row t + 4
  // instead, where the first store of tag t + 4 waits, so two full stores of
  // different tags from one lane meet on a held word and either may land last.
  task automatic ordering_stream_waits_spread(bit shared_rows);
    int second_row[8] = '{1, 0, 0, 0, 2, 3, 7, 0};
    for (int round = 0; round < 24; round++) begin
      int base;
      int shift;
      vector_command command;
      lane_request last[4];
      base = 256 + 32 * (round % 8);
      shift = 3 * (round / 8);
      for (int i = 0; i < 8; i++) begin
        for (int l = 0; l < 4; l++) begin
          for (int f = 0; f < 3; f++)
            void'(mt_store(l, {10'(base + 25 + f), 2'(l)}, random_word(), 8'(draw_range(1, 254)), 3'((l + shift + 1 + f) % 8)));
        end
      end
      for (int i = 7; i >= 0; i--) begin
        for (int l = 0; l < 4; l++)
          last[l] = mt_store(l, {10'(base + 2 * i + (round / 8) % 2), 2'(l)}, random_word(),
                             (round % 2) ? 8'hFF : 8'(draw_range(1, 254)), 3'((l + shift + 7) % 8));
      end
      for (int l = 0; l < 4; l++) wait_accepted_request(last[l]);
      command = vector_load(base, 25);
      wait_accepted_command(command);
      for (int k = 0; k < 2; k++) begin
        for (int t = 0; t < 8; t++) begin
          for (int l = 0; l < 4; l++) begin
            int free;
            free = (t - l - shift + 16) % 8;
            if (free inside {0, 4, 5, 6}) begin
              int row;
              if (shared_rows) row = (t + 4 * k) % 8;
              else row = k ? (l + shift + second_row[free]) % 8 : t;
              void'(mt_store(l, {10'(base + row), 2'(l)}, random_word(), 8'hFF, 3'(t)));
            end
          end
        end
      end
      wait_quiet();
    end
  endtask

  // One lane's loads wait in three slices for the rows of a vector store,
  // whose first row waits for an older partial store behind partial stores
  // of three other tags to the same bank, while its loads to the fourth
  // slice are answered at once. The lane sends more loads than its return
  // buffer has slots, the three slices answer together once that store
  // completes, and each load must be answered once, with the vector data.
  // Every lane takes every slice as the free one.
  task automatic ordering_held_loads();
    for (int round = 0; round < 16; round++) begin
      int row;
      int victim;
      int free;
      lane_request blocker[4];
      vector_command command;
      row = 772 + 14 * round;
      victim = round / 4;
      free = round % 4;
      for (int i = 0; i < 8; i++) begin
        for (int l = 0; l < 4; l++) begin
          for (int f = 0; f < 4; f++) begin
            if (f == 3 && i == 7)
              blocker[l] = mt_store(l, {10'(row), 2'(l)}, random_word(), 8'h3C, 3'd3);
            else
              void'(mt_store(l, {10'(row + 4 + f), 2'(l)}, random_word(), 8'(draw_range(1, 254)), 3'(f)));
          end
        end
      end
      for (int l = 0; l < 4; l++) wait_accepted_request(blocker[l]);
      command = vector_store(row, 3);
      wait_accepted_command(command);
      for (int k = 0; k < 8; k++) begin
        for (int s = 0; s < 4; s++) begin
          if (s == free) begin
            void'(mt_load(victim, {10'(row + 8), 2'(s)}, 3'(4 + k % 4)));
            void'(mt_load(victim, {10'(row + 9), 2'(s)}, 3'(4 + (k + 2) % 4)));
          end else begin
            void'(mt_load(victim, {10'(row + 1 + k % 2), 2'(s)}, 3'(4 + k % 4)));
          end
        end
      end
      wait_quiet();
    end
  endtask

  // A queue head or a skid row is released while an access that it or the
  // entry behind it waits for is still pending. Each lane works in its own
  // slice with tags T and U, and the rounds meet every pairing of tag, queue
  // slot and skid slot.
  task automatic ordering_wait_release();
    for (int round = 0; round < 128; round++) begin
      int held;
      int filler;
      int late;
      lane_request blocker[4];
      lane_request last[4];
      vector_command command;
      held = 512 + 4 * (round % 32);
      filler = 768 + 4 * (round % 32);
      late = 256 + 8 * (round % 32);

      // The last store of the fourth tag holds the vector store's second
      // row in the skid, and the row behind it.
      for (int i = 0; i < 8; i++) begin
        for (int l = 0; l < 4; l++) begin
          for (int f = 0; f < 4; f++) begin
            bit [2:0] tag;
            tag = 3'(2 * l + round / 64 + 2 + f);
            if (f == 3 && i == 7)
              blocker[l] = mt_store(l, {10'(held + 1), 2'(l)}, random_word(), 8'(draw_range(1, 254)), tag);
            else
              void'(mt_store(l, {10'(filler + f), 2'(l)}, random_word(), 8'(draw_range(1, 254)), tag));
          end
        end
      end
      for (int l = 0; l < 4; l++) wait_accepted_request(blocker[l]);
      command = vector_store(held, 3);
      wait_accepted_command(command);

      // Tag T's load of the held row becomes the head while the row waits.
      // Tag U's load of it is not the head when the row completes, and the
      // vector load waits for tag U's store while tag U's head is blocked.
      for (int l = 0; l < 4; l++) begin
        bit [2:0] tag_t;
        bit [2:0] tag_u;
        tag_t = 3'(2 * l + round / 64);
        tag_u = 3'(2 * l + round / 64 + 1);
        void'(mt_store(l, {10'(held), 2'(l)}, random_word(), 8'(draw_range(1, 254)), tag_t));
        void'(mt_load(l, {10'(held + 1), 2'(l)}, tag_t));
        void'(mt_load(l, {10'(held + 2), 2'(l)}, tag_u));
        void'(mt_load(l, {10'(held + 1), 2'(l)}, tag_u));
        last[l] = mt_store(l, {10'(late), 2'(l)}, random_word(), 8'hFF, tag_u);
      end
      for (int l = 0; l < 4; l++) wait_accepted_request(last[l]);
      void'(vector_load(late, 6));
      wait_quiet();

      // A round moves the skid one slot and tags T and U two and three
      // queue slots. These loads move them one more every eighth round.
      if (round % 8 == 7) begin
        for (int l = 0; l < 4; l++) begin
          void'(mt_load(l, {10'(held), 2'(l)}, 3'(2 * l + round / 64)));
          void'(mt_load(l, {10'(late), 2'(l)}, 3'(2 * l + round / 64 + 1)));
        end
        wait_quiet();
      end
    end
  endtask

  task automatic run_ordering();
    fill_scratchpad();
    note("ordering: lane access against vector command at every offset");
    ordering_races();
    note("ordering: store held in the crossbar, then a vector load");
    ordering_crossbar_hold();
    note("ordering: lane accesses younger than a long vector store");
    ordering_younger_than_stream();
    note("ordering: full tag queue and two commands back to back");
    ordering_credits();
    note("ordering: four slices answering one lane");
    ordering_four_slices();
    note("ordering: same tag from two slices");
    ordering_same_tag_two_slices();
    note("ordering: lane requests on one edge");
    ordering_same_edge();
    note("ordering: lane access behind a long stream");
    ordering_starvation();
    note("ordering: lane accesses beside one lane's partial stores to their bank");
    ordering_bank_share_one_lane();
    note("ordering: two tags' partial stores on one bank");
    ordering_bank_share_two_tags();
    note("ordering: partial stores in every queue slot");
    ordering_partial_every_slot();
    note("ordering: stream accesses waiting for older stores at every slot");
    ordering_stream_waits();
    note("ordering: stream accesses waiting for stores to every other word");
    ordering_stream_waits_spread(1'b0);
    note("ordering: two full stores of different tags from one lane to a held word");
    ordering_stream_waits_spread(1'b1);
    note("ordering: one lane's loads held in every slice and answered together");
    ordering_held_loads();
    note("ordering: queue heads and stream rows released while others still wait");
    ordering_wait_release();
    note("ordering: stores with no byte enabled from every lane and tag to every slice");
    ordering_empty_stores();
    check_scratchpad();
  endtask

  // A store with no byte enabled changes nothing. Each lane sends one with
  // each tag to each slice, every one to a word of its own just written by
  // a vector store, and loads the word back with the same tag.
  task automatic ordering_empty_stores();
    void'(vector_store(700, 32));
    wait_quiet();
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < 4; l++) begin
          bit [11:0] addr;
          addr = {10'(700 + 8 * l + t), 2'(s)};
          void'(mt_store(l, addr, random_word(), 8'h00, 3'(t)));
          void'(mt_load(l, addr, 3'(t)));
        end
      end
    end
    wait_quiet();
    void'(vector_load(700, 32));
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------
  // counters

  longint base_loads = 0;
  longint base_stores = 0;
  longint base_rows = 0;
  longint base_beats = 0;
  longint clear_start = 0;
  longint clear_end = 0;

  function automatic void counters_cleared(longint start_cycle);
    base_loads = count_loads;
    base_stores = count_stores;
    base_rows = count_rows;
    base_beats = count_beats;
    clear_start = start_cycle;
    clear_end = cycle;
  endfunction

  task automatic clear_counters();
    longint start_cycle;
    start_cycle = cycle;
    reg_write(REG_PERF_CTRL, 32'h1);
    counters_cleared(start_cycle);
  endtask

  // with the lanes, commands and DMA quiet
  task automatic check_counters();
    bit [31:0] value;
    longint before_read;
    reg_expect(REG_PERF_LOADS, 32'(count_loads - base_loads));
    reg_expect(REG_PERF_STORES, 32'(count_stores - base_stores));
    reg_expect(REG_PERF_ROWS, 32'(count_rows - base_rows));
    reg_expect(REG_PERF_BEATS, 32'(count_beats - base_beats));
    before_read = cycle;
    reg_read(REG_PERF_CYCLES, value);
    if (longint'(value) < before_read - clear_end - 4 || longint'(value) > cycle - clear_start + 4)
      fail($sformatf("PERF_CYCLES %0d, expected between %0d and %0d", value, before_read - clear_end - 4, cycle - clear_start + 4));
  endtask

  // ---------------------------------------------------------------------
  // DMA run

  task automatic dma_round_trip(bit [14:0] addr, int beats, bit random_strobes);
    axi_burst burst;
    burst = dma_write_burst(addr, beats, random_strobes);
    axi_run(burst);
    axi_run(dma_read_burst(addr, beats));
  endtask

  task automatic dma_unsupported();
    axi_burst burst;
    bit [31:0] status;

    reg_write(REG_IRQ_ENABLE, 32'h2);
    for (int variant = 0; variant < 4; variant++) begin
      burst = dma_write_burst(15'(draw()), 3);
      if (variant == 0) burst.kind = 2'd0;
      if (variant == 1) burst.kind = 2'd2;
      if (variant == 2) burst.size = 3'd3;
      if (variant == 3) burst.size = 3'd5;
      burst.allow_okay = 1'b0;
      burst.allow_slverr = 1'b1;
      axi_run(burst);
      if (variant == 0) begin
        cycles(8);
        reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
        if (csr_irq !== 1'b1) fail("csr_irq low with a DMA error pending and enabled");
        reg_write(REG_IRQ_STATUS, 32'h2);
        cycles(4);
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'h2);
        if (csr_irq !== 1'b0) fail("csr_irq high after the DMA error bit was cleared");
      end

      // the dropped data must not have landed
      axi_run(dma_read_burst(burst.addr, 3));

      burst = dma_read_burst(15'(draw()), 2);
      if (variant == 0) burst.kind = 2'd0;
      if (variant == 1) burst.kind = 2'd2;
      if (variant == 2) burst.size = 3'd3;
      if (variant == 3) burst.size = 3'd5;
      burst.allow_okay = 1'b0;
      burst.allow_slverr = 1'b1;
      axi_run(burst);
    end
    reg_read(REG_IRQ_STATUS, status);
    if (status[1] !== 1'b1) fail("IRQ_STATUS[1] clear after SLVERR responses");
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic dma_beside_stream();
    axi_burst write_burst;
    axi_burst read_burst;
    axi_burst late;
    vector_command command;
    longint base;

    // disjoint words: exact
    base = count_lane0_elements;
    void'(vector_load(0, 256));
    wait (count_lane0_elements >= base + 20);
    @(negedge clk);
    fork
      axi_run(dma_write_burst(15'h4000, 16));
      axi_run(dma_read_burst(15'h2000, 16));
    join
    late = dma_write_burst(15'h4800, 1);
    axi_run(late);
    if (late.end_edge - late.address_edge > 80)
      fail($sformatf("one-beat DMA write beside a stream took %0d cycles", late.end_edge - late.address_edge));
    wait_quiet();

    // DMA write beside a vector store to other words
    fork
      void'(vector_store(500, 32, 4'b0011));
      axi_run(dma_write_burst(15'h4C00, 4));
    join
    wait_quiet();
    fork
      void'(vector_store(540, 32));
      axi_run(dma_write_burst(15'h4D00, 4));
    join
    wait_quiet();

    // DMA write into rows that a vector load reads: each word old or new
    write_burst = dma_write_burst(15'(200 * 32), 8);
    for (int k = 0; k < 8; k++) begin
      model.write_either(vmu_model::dma_word(write_burst.addr, k, 0), write_burst.data[k][63:0], 8'hFF);
      model.write_either(vmu_model::dma_word(write_burst.addr, k, 1), write_burst.data[k][127:64], 8'hFF);
    end
    void'(vector_load(196, 16));
    axi_run(write_burst);
    wait_quiet();

    // DMA read of rows that a vector store writes: each word old or new
    read_burst = dma_read_burst(15'(300 * 32), 8);
    for (int k = 0; k < 8; k++) begin
      for (int half = 0; half < 2; half++) begin
        int word;
        word = vmu_model::dma_word(read_burst.addr, k, half);
        read_burst.alternative[word] = model.read(word);
      end
    end
    command = vector_store(298, 12);
    wait_accepted_command(command);
    axi_run(read_burst);
    wait_quiet();
  endtask

  // A read burst whose first word in every slice has an older partial lane
  // store, the last of eight of its tag and behind partial stores of three
  // other tags to the same bank, so that every slice answers late and then
  // all at once. The store writes the bytes the word already holds, so
  // either order gives the same data.
  task automatic dma_slow_answers();
    for (int round = 0; round < 4; round++) begin
      int row;
      lane_request blocker[4];
      axi_burst burst;
      row = 640 + 32 * round;
      for (int i = 0; i < 8; i++) begin
        for (int l = 0; l < 4; l++) begin
          for (int f = 0; f < 4; f++) begin
            if (f == 3 && i == 7) begin
              word_values held;
              held = model.read({row, 2'(l)});
              blocker[l] = mt_store(l, {10'(row), 2'(l)}, held.any ? '0 : held.values[0], held.any ? 8'h00 : 8'h0F, 3'd3);
            end else begin
              void'(mt_store(l, {10'(row + 20 + f), 2'(l)}, random_word(), 8'(draw_range(1, 254)), 3'(f)));
            end
          end
        end
      end
      for (int l = 0; l < 4; l++) wait_accepted_request(blocker[l]);
      burst = dma_read_burst(15'(32 * row), 32);
      axi_run(burst);
      wait_quiet();
    end
  endtask

  // every beat's strobes drawn as empty, partial (never full or empty) or full
  function automatic void set_strobes(axi_burst burst, int partial_percent, int empty_percent);
    foreach (burst.strb[k]) begin
      int pick;
      pick = draw_range(0, 99);
      if (pick < empty_percent) burst.strb[k] = 16'h0000;
      else if (pick < empty_percent + partial_percent) burst.strb[k] = 16'(draw_range(1, 16'hFFFE));
      else burst.strb[k] = 16'hFFFF;
    end
  endfunction

  function automatic void set_gaps(axi_burst burst, int gap_cycles);
    burst.gap_before.delete();
    for (int k = 0; k < burst.beats(); k++) burst.gap_before.push_back(gap_cycles);
  endfunction

  // Each burst is queued once the address of the one before it has been
  // accepted, so it waits on its channel while that one is served and the
  // engine takes it as soon as that one is answered.
  task automatic dma_in_turn(axi_burst bursts[$]);
    foreach (bursts[k]) begin
      if (k > 0) begin
        while (bursts[k - 1].address_edge < 0 && !bursts[k - 1].dropped) @(negedge clk);
      end
      if (bursts[k].write) axi_write_queue.push_back(bursts[k]);
      else axi_read_queue.push_back(bursts[k]);
    end
    foreach (bursts[k]) begin
      while (!bursts[k].done && !bursts[k].dropped) @(negedge clk);
    end
  endtask

  // a write burst, then a read of its words at once
  task automatic dma_write_read(axi_burst write_burst);
    axi_burst read_burst;
    read_burst = dma_read_burst(write_burst.addr, write_burst.beats());
    dma_in_turn('{write_burst, read_burst});
    if (trace) note($sformatf("read accepted %0d cycles after the write's response",
                              read_burst.address_edge - write_burst.end_edge));
  endtask

  // Bursts of 1 to 129 beats with W back to back, with full and with mixed
  // strobes, each read back as soon as it is answered.
  task automatic dma_read_after_write();
    int lengths[6] = '{1, 2, 3, 5, 16, 129};
    foreach (lengths[i]) begin
      for (int mixed = 0; mixed < 2; mixed++) begin
        axi_burst burst;
        burst = dma_write_burst(15'(draw()), lengths[i]);
        set_gaps(burst, 0);
        if (mixed) set_strobes(burst, 60, 10);
        dma_write_read(burst);
      end
    end
  endtask

  // Partial beats back to back: 32 partial beats, then their complements
  // over the same words, then full, partial and empty beats in turn. The
  // second pass runs beside a vector load of other rows, which keeps the
  // buffer and its strobe entries from draining.
  task automatic dma_partial_strobes();
    for (int beside = 0; beside < 2; beside++) begin
      axi_burst first;
      axi_burst second;
      axi_burst third;
      bit [14:0] addr;
      addr = beside ? 15'h6800 : 15'h2400;
      if (beside) void'(vector_load(0, 768));
      first = dma_write_burst(addr, 32);
      set_gaps(first, 0);
      set_strobes(first, 100, 0);
      dma_write_read(first);
      second = dma_write_burst(addr, 32);
      set_gaps(second, 0);
      foreach (second.strb[k]) second.strb[k] = ~first.strb[k];
      dma_write_read(second);
      third = dma_write_burst(addr + 15'h0200, 24);
      set_gaps(third, 0);
      foreach (third.strb[k]) third.strb[k] = (k % 3 == 0) ? 16'hFFFF : (k % 3 == 1) ? 16'(draw_range(1, 16'hFFFE)) : 16'h0000;
      dma_write_read(third);
      wait_quiet();
    end
  endtask

  // A 256-beat write with W back to back, first beside a vector load of
  // banks 0 to 2, so that the buffer fills and W waits for free rows, then
  // alone. Beside the load only the last 32 beats have mixed strobes, since
  // partial beats earlier would fill the strobe entries first and stop W
  // before the buffer is full. Each is read back at once.
  task automatic dma_longest_write();
    for (int beside = 1; beside >= 0; beside--) begin
      axi_burst burst;
      burst = dma_write_burst(15'h6000, 256);
      set_gaps(burst, 0);
      set_strobes(burst, 15, 5);
      if (beside) begin
        for (int k = 0; k < 224; k++) burst.strb[k] = 16'hFFFF;
        void'(vector_load(0, 768));
      end
      dma_write_read(burst);
      wait_quiet();
    end
  endtask

  // Writes across the top of the 32 KB space with wvalid gaps: 150 beats
  // from 0x7C00 with random gaps, which also pass the end of the staging
  // buffer, a gap before every beat, and a gap of 1 to 4 cycles before the
  // last beat alone. Each is read back at once.
  task automatic dma_gaps_across_end();
    axi_burst burst;
    burst = dma_write_burst(15'h7C00, 150);
    set_strobes(burst, 20, 5);
    for (int k = 0; k < burst.beats(); k++) burst.gap_before.push_back((draw_range(0, 2) == 0) ? draw_range(1, 4) : 0);
    dma_write_read(burst);
    burst = dma_write_burst(15'h7FC0, 8);
    set_gaps(burst, 1);
    dma_write_read(burst);
    for (int last_gap = 1; last_gap <= 4; last_gap++) begin
      burst = dma_write_burst(15'h7FD0, 5);
      set_gaps(burst, 0);
      burst.gap_before[4] = last_gap;
      set_strobes(burst, 30, 0);
      dma_write_read(burst);
    end
  endtask

  function automatic axi_burst refused_write(bit [14:0] addr, int beats, bit wrong_size);
    axi_burst burst;
    burst = dma_write_burst(addr, beats);
    set_gaps(burst, 0);
    set_strobes(burst, 50, 0);
    if (wrong_size) burst.size = 3'd3;
    else burst.kind = 2'd2;
    burst.allow_okay = 1'b0;
    burst.allow_slverr = 1'b1;
    return burst;
  endfunction

  // Refused bursts next to accepted ones on the same words, each taken as
  // soon as the one before is answered: refused write, write, read; write,
  // refused write, read; write, refused read, read.
  task automatic dma_refused_neighbours();
    bit [31:0] status;
    for (int variant = 0; variant < 2; variant++) begin
      axi_burst good;
      axi_burst refused_read;
      bit [14:0] addr;
      addr = 15'h1800 + 15'(variant * 15'h0400);
      good = dma_write_burst(addr, 6);
      set_gaps(good, 0);
      set_strobes(good, 50, 0);
      dma_in_turn('{refused_write(addr, 6, variant), good, dma_read_burst(addr, 6)});
      good = dma_write_burst(addr, 6);
      set_gaps(good, 0);
      dma_in_turn('{good, refused_write(addr, 6, !variant), dma_read_burst(addr, 6)});
      good = dma_write_burst(addr + 15'h0100, 6);
      set_gaps(good, 0);
      refused_read = dma_read_burst(addr + 15'h0100, 6);
      if (variant) refused_read.size = 3'd5;
      else refused_read.kind = 2'd0;
      refused_read.allow_okay = 1'b0;
      refused_read.allow_slverr = 1'b1;
      dma_in_turn('{good, refused_read, dma_read_burst(addr + 15'h0100, 6)});
    end
    reg_read(REG_IRQ_STATUS, status);
    if (status[1] !== 1'b1) fail("IRQ_STATUS[1] clear after refused bursts");
    reg_write(REG_IRQ_STATUS, 32'h2);
  endtask

  // Poll PWR_STATUS until the block is seen past running and parking, and
  // give the cycle of that read.
  task automatic wait_past_parking(output longint seen);
    bit [31:0] status;
    longint start_cycle;
    start_cycle = cycle;
    do begin
      reg_read(REG_PWR_STATUS, status);
      check_status_bits(status);
    end while (status[2:0] inside {ST_RUNNING, ST_PARKING} && cycle - start_cycle < 3000);
    seen = cycle;
    if (status[2:0] inside {ST_RUNNING, ST_PARKING}) fail("the block did not park in 3000 cycles");
  endtask

  // A write burst with W back to back meets a park or power-off request
  // sent 12 cycles after a 500 MHz rising edge. The park starts about six
  // cycles after the request, so bursts started 0 to 22 cycles after that
  // edge see it land anywhere from after their response to before their
  // address. A burst answered OKAY must be answered before PWR_STATUS shows
  // the block parked. After a park its words are read back once the block
  // runs again, and after a power off PERF_BEATS must count its beats.
  task automatic dma_park_after_write(bit power, int first_delay, int last_delay, int beats);
    int accepted;
    accepted = 0;
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      axi_burst burst;
      longint seen;
      burst = dma_write_burst(15'h0C00 + 15'(16 * beats * (delay % 8)), beats);
      set_gaps(burst, 0);
      set_strobes(burst, 30, 0);
      lite_edge_wait();
      @(negedge clk);
      fork
        begin
          cycles(delay);
          axi_run(burst);
        end
        begin
          cycles(12);
          set_target(power ? 0 : 1);
          wait_past_parking(seen);
        end
      join
      if (burst.resp == RESP_OKAY) begin
        accepted++;
        if (burst.end_edge > seen)
          fail($sformatf("%s answered at cycle %0d, after PWR_STATUS showed the block parked at cycle %0d",
                         burst.text(), burst.end_edge, seen));
      end
      if (power) begin
        wait_state('{ST_PARKED, ST_POWERING_OFF, ST_OFF});
        model.forget_all();
        rail_off = vx_pwr_ack === 1'b0;
        wake();
      end else begin
        wait_state('{ST_PARKED});
        start();
        axi_run(dma_read_burst(burst.addr, beats));
      end
    end
    if (power) note($sformatf("dma: %0d of %0d bursts accepted across the power off", accepted, last_delay - first_delay + 1));
    else note($sformatf("dma: %0d of %0d bursts accepted across the park", accepted, last_delay - first_delay + 1));
    if (power) check_counters();
  endtask

  // With the stream port free, the write response comes 5 cycles after the
  // last W beat is taken: the beat's stream request is offered and accepted
  // 4 cycles after it, and BVALID rises at the edge that accepts it.
  task automatic dma_response_timing();
    int lengths[5] = '{1, 2, 5, 16, 64};
    foreach (lengths[i]) begin
      for (int mixed = 0; mixed < 2; mixed++) begin
        axi_burst burst;
        burst = dma_write_burst(15'(draw()), lengths[i]);
        set_gaps(burst, 0);
        if (mixed) set_strobes(burst, 50, 10);
        axi_run(burst);
        if (burst.end_edge - burst.last_w_edge != 5)
          fail($sformatf("%s: write response %0d cycles after the last W beat, expected 5",
                         burst.text(), burst.end_edge - burst.last_w_edge));
      end
      axi_run(dma_read_burst(15'(draw()), lengths[i]));
    end
  endtask

  // A 16-beat write offered at several points of a 1,024-row vector load,
  // which takes the stream port in every cycle. Each beat's request then
  // waits 16 cycles and takes the next, so the burst needs at most 17 * 16
  // cycles of the stream port, and about 7 cycles pass from the address
  // offer to the first request and 1 from the last request to BVALID: the
  // bench allows 17 * 16 + 16 cycles from the offer. The burst's words race
  // the load, and they are read back once the load is over.
  task automatic dma_write_beside_long_load();
    int points[3] = '{200, 450, 680};
    foreach (points[p]) begin
      axi_burst burst;
      vector_command command;
      longint delay;
      bit stream_busy;
      burst = dma_write_burst(15'h5000 + 15'(p * 15'h0400), 16);
      set_gaps(burst, 0);
      for (int k = 0; k < 16; k++) begin
        model.write_either(vmu_model::dma_word(burst.addr, k, 0), burst.data[k][63:0], 8'hFF);
        model.write_either(vmu_model::dma_word(burst.addr, k, 1), burst.data[k][127:64], 8'hFF);
      end
      command = vector_load(0, 1024);
      wait_accepted_command(command);
      while (cycle < command.accepted_at + points[p]) @(negedge clk);
      axi_run(burst);
      stream_busy = cmd_ready !== 1'b1;

      // the address is offered one edge before it is accepted
      delay = burst.end_edge - burst.address_edge + 1;
      note($sformatf("dma: 16-beat write %0d cycles into a 1,024-row load: BVALID %0d cycles after the address offer",
                     points[p], delay));
      if (!stream_busy) fail($sformatf("the 1,024-row load ended before the write response %0d cycles into it", points[p]));
      if (delay > 17 * 16 + 16)
        fail($sformatf("%s beside a 1,024-row vector load: BVALID %0d cycles after the address offer, expected at most %0d",
                       burst.text(), delay, 17 * 16 + 16));
      wait_quiet();
      axi_run(dma_read_burst(burst.addr, 16));
    end
  endtask

  // 256 beats with W back to back while single-row vector loads take the
  // stream port in about one cycle in 20 and one in 10. Full beats wait in
  // the buffer, so the last is still taken 257 cycles after the address.
  // A partial beat holds one of the four strobe entries until its request is
  // accepted, so a refused request stops W for up to two cycles: the bench
  // allows two cycles for every row accepted meanwhile and 4 more for the
  // rows in flight.
  task automatic dma_partial_beside_rows();
    int spacing[2] = '{20, 10};
    for (int run = 0; run < 4; run++) begin
      axi_burst burst;
      vector_command commands[$];
      bit stop;
      bit full;
      int i;
      int rows;
      longint span;
      i = run / 2;
      full = run % 2;
      burst = dma_write_burst(15'h6000, 256);
      set_gaps(burst, 0);
      if (!full) set_strobes(burst, 100, 0);
      stop = 1'b0;
      fork
        begin
          while (!stop) begin
            vector_command command;
            command = vector_load(draw_range(0, 767), 1, 4'hF, draw_range(spacing[i] / 2, 3 * spacing[i] / 2));
            commands.push_back(command);
            while (command.accepted_at < 0 && !stop) @(negedge clk);
          end
        end
        begin
          axi_run(burst);
          stop = 1'b1;
        end
      join
      foreach (cmd_queue[k]) cmd_queue[k].delay = 0;
      wait_quiet();
      rows = 0;
      foreach (commands[k]) begin
        if (commands[k].accepted_at >= burst.address_edge && commands[k].accepted_at <= burst.last_w_edge) rows++;
      end
      span = burst.last_w_edge - burst.address_edge;
      if (full) note($sformatf("dma: 256 full beats taken %0d cycles after the address, beside %0d vector rows", span, rows));
      else note($sformatf("dma: 256 partial beats taken %0d cycles after the address, beside %0d vector rows", span, rows));
      if (full && span != 257)
        fail($sformatf("256 full beats took %0d cycles beside %0d vector rows, expected 257", span, rows));
      if (!full && span > 257 + 2 * rows + 4)
        fail($sformatf("256 partial beats took %0d cycles beside %0d vector rows, expected at most %0d", span, rows, 257 + 2 * rows + 4));
      axi_run(dma_read_burst(15'h6000, 256));
    end
  endtask

  // R beats: bursts alone and back to back, rready low for one cycle before
  // some beats and for many before others, and a park during a burst. Every
  // burst keeps one beat a cycle apart from the stalls, and its data, order,
  // RID, RRESP and RLAST are checked beat by beat.
  task automatic dma_read_channel();
    int lengths[4] = '{1, 4, 16, 256};
    axi_burst bursts[$];
    axi_burst burst;

    foreach (lengths[i]) begin
      burst = dma_read_burst(15'(draw()), lengths[i]);
      burst.check_rate = 1'b1;
      axi_run(burst);
    end

    for (int k = 0; k < 4; k++) begin
      burst = dma_read_burst(15'(draw()), (k == 1) ? 1 : 8 * k + 8);
      burst.check_rate = 1'b1;
      bursts.push_back(burst);
    end
    dma_in_turn(bursts);

    burst = dma_read_burst(15'h2800, 64);
    burst.check_rate = 1'b1;
    burst.rready_low[1] = 1;
    burst.rready_low[2] = 1;
    burst.rready_low[5] = 1;
    burst.rready_low[17] = 1;
    burst.rready_low[63] = 1;
    axi_run(burst);

    burst = dma_read_burst(15'h4000, 256);
    burst.check_rate = 1'b1;
    burst.rready_low[0] = 30;
    burst.rready_low[8] = 40;
    burst.rready_low[100] = 200;
    burst.rready_low[255] = 9;
    axi_run(burst);

    burst = dma_read_burst(15'h3400, 64);
    burst.check_rate = 1'b1;
    fork
      axi_run(burst);
      begin
        cycles(6);
        park();
      end
    join
    if (burst.resp != RESP_OKAY) fail("a read burst accepted while running did not complete normally across a park");
    start();
  endtask

  task automatic run_dma();
    int burst_lengths[4] = '{1, 2, 7, 256};
    axi_burst write_burst;
    axi_burst read_burst;

    fill_scratchpad();
    clear_counters();

    note("dma: bursts of 1, 2, 7 and 256 beats");
    foreach (burst_lengths[i]) dma_round_trip(15'(draw()), burst_lengths[i], 1'b0);
    dma_round_trip(15'h7FE0, 4, 1'b0);

    note("dma: partial strobes");
    dma_round_trip(15'h1230, 7, 1'b1);
    write_burst = dma_write_burst(15'h0100, 2);
    write_burst.strb[1] = 16'h0000;
    axi_run(write_burst);
    axi_run(dma_read_burst(15'h0100, 2));

    note("dma: a write and a read waiting together");
    for (int round = 0; round < 3; round++) begin
      write_burst = dma_write_burst(15'h3000 + 15'(round * 512), 5);
      read_burst = dma_read_burst(15'h5000 + 15'(round * 512), 5);
      fork
        axi_run(write_burst);
        axi_run(read_burst);
      join
    end

    note("dma: read answers held back in every slice");
    dma_slow_answers();

    note("dma: lane and vector traffic on other words");
    dma_beside_stream();
    check_counters();

    note("dma: unsupported bursts");
    dma_unsupported();

    note("dma: read after write, W back to back");
    dma_read_after_write();
    note("dma: partial strobes back to back");
    dma_partial_strobes();
    note("dma: longest write burst");
    dma_longest_write();
    note("dma: wvalid gaps across the end of the space");
    dma_gaps_across_end();
    note("dma: refused bursts beside accepted ones");
    dma_refused_neighbours();
    check_counters();
    note("dma: write response timing");
    dma_response_timing();
    note("dma: 16-beat write beside a 1,024-row vector load");
    dma_write_beside_long_load();
    note("dma: partial beats beside vector rows");
    dma_partial_beside_rows();
    note("dma: R channel");
    dma_read_channel();
    check_counters();
    note("dma: park at every offset of a write burst");
    dma_park_after_write(1'b0, 0, 22, 4);

    note("dma: park requested during a burst");
    write_burst = dma_write_burst(15'h0800, 64);
    fork
      axi_run(write_burst);
      begin
        cycles(10);
        park();
      end
    join
    if (write_burst.resp != RESP_OKAY) fail("a burst accepted while running did not complete normally across a park");
    dma_parked_bursts();
    start();
    axi_run(dma_read_burst(15'h0800, 64));
    check_scratchpad();

    note("dma: power off at every offset of a write burst");
    dma_park_after_write(1'b1, 2, 18, 2);
    fill_scratchpad();
    check_scratchpad();
  endtask

  // while not running every burst is answered SLVERR and writes nothing
  task automatic dma_parked_bursts();
    axi_burst burst;
    burst = dma_write_burst(15'h0A00, 4);
    burst.allow_okay = 1'b0;
    burst.allow_slverr = 1'b1;
    axi_run(burst);
    burst = dma_read_burst(15'h0A00, 4);
    burst.allow_okay = 1'b0;
    burst.allow_slverr = 1'b1;
    axi_run(burst);
  endtask

  // ---------------------------------------------------------------------
  // power run

  task automatic expect_target_reached();
    cycles(6);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    if (csr_irq !== 1'b1) fail("csr_irq low with target reached pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    cycles(6);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
    if (csr_irq !== 1'b0) fail("csr_irq high after target reached was cleared");
  endtask

  task automatic power_park_with_store();
    vector_command command;
    command = vector_store(100, 64);
    wait_accepted_command(command);
    while (vst_queue[0].size() > 44) @(negedge clk);
    park();
    if (vst_queue[0].size() != 0 || vst_queue[3].size() != 0)
      fail("parked before the vector store took its last element");
    expect_target_reached();
  endtask

  // Lanes and the command port present work while parked; nothing may be
  // taken until the block runs again.
  task automatic power_parked_ports();
    bit [31:0] value;
    for (int l = 0; l < 4; l++) void'(mt_load(l, {2'(draw()), 8'(draw()), 2'(draw())}, 3'(l)));
    void'(mt_store(2, {10'(120), 2'd1}, random_word(), 8'hF0, 3'd3));
    void'(vector_load(100, 64));
    cycles(60);
    dma_parked_bursts();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_PWR_CTRL, 32'h1, 32'h3);
    reg_read(REG_PWR_STATUS, value);
    if (value[2:0] != ST_PARKED) fail($sformatf("PWR_STATUS %08h while parked", value));
    check_status_bits(value);
    start();
    expect_target_reached();
    wait_quiet();
  endtask

  // The park request lands in every cycle of a lane load's or a vector
  // command's life.
  task automatic power_park_sweep(int kind);
    for (int delay = 0; delay < 24; delay++) begin
      fork
        set_target(1);
        begin
          cycles(delay);
          if (kind == 0) void'(mt_load(delay % 4, {2'(draw()), 8'(draw()), 2'(draw())}, 3'(delay)));
          else if (kind == 1) void'(vector_load(draw_range(0, 1000), 4));
          else void'(vector_store(draw_range(0, 1000), 4));
        end
      join
      wait_state('{ST_RUNNING, ST_PARKING, ST_PARKED});
      start();
      wait_quiet();
    end
  endtask

  task automatic run_power();
    bit [31:0] value;

    fill_scratchpad();
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_write(REG_IRQ_ENABLE, 32'h1);

    note("power: park with a vector store in flight");
    power_park_with_store();

    note("power: ports while parked");
    power_parked_ports();

    note("power: park in every cycle of a load and of a vector command");
    for (int kind = 0; kind < 3; kind++) power_park_sweep(kind);

    note("power: power off, wake");
    power_off();
    expect_target_reached();
    if (vx_pwr_req !== 1'b0 || vx_pwr_ack !== 1'b0) fail("rail request or acknowledge high while off");
    for (int l = 0; l < 4; l++) void'(mt_load(l, 12'(draw()), 3'd0));
    cycles(40);
    dma_parked_bursts();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_PWR_CTRL, 32'h0, 32'h3);
    wake();
    expect_target_reached();
    wait_quiet();

    note("power: parked to off to parked to running");
    fill_scratchpad();
    park();
    set_target(0);
    wait_state('{ST_PARKED, ST_POWERING_OFF, ST_OFF});
    model.forget_all();
    set_target(1);
    wait_state('{ST_OFF, ST_WAKING, ST_PARKED});
    start();

    note("power: a change of target during a step waits for the next stable state");
    fill_scratchpad();
    set_target(1);
    set_target(3);
    wait_state('{ST_RUNNING, ST_PARKING, ST_PARKED, ST_STARTING, ST_RUNNING});
    reg_read(REG_PWR_STATUS, value);
    check_status_bits(value);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    check_scratchpad();
  endtask

  // ---------------------------------------------------------------------
  // reset runs

  // poll until the goal, checking only each code's status bits
  task automatic wait_goal(int goal, int limit = 4000);
    bit [31:0] status;
    longint start_cycle;
    start_cycle = cycle;
    do begin
      reg_read(REG_PWR_STATUS, status);
      check_status_bits(status);
      if (cycle - start_cycle > limit) begin
        fail($sformatf("power state %0d not reached in %0d cycles, still %0d", goal, limit, status[2:0]));
        break;
      end
    end while (status[2:0] != goal);
    if (goal == ST_RUNNING && status[2:0] == ST_RUNNING) port_view = PORTS_RUNNING;
    if (goal inside {ST_OFF, ST_PARKED} && status[2:0] == goal) port_view = PORTS_CLOSED;
  endtask

  // random DMA bursts in their own region while the block runs
  bit dma_background = 1'b0;

  task automatic dma_traffic();
    while (dma_background) begin
      axi_burst burst;
      int beats;
      int first;
      beats = (draw_range(0, 7) == 0) ? draw_range(9, 32) : draw_range(1, 8);
      first = draw_range(0, 128 - beats);
      if (draw_range(0, 1) == 0) burst = dma_write_burst(DMA_REGION_BYTE + 15'(16 * first), beats, draw_range(0, 2) == 0);
      else burst = dma_read_burst(DMA_REGION_BYTE + 15'(16 * first), beats);
      axi_run(burst);
      cycles(draw_range(0, 40));
    end
  endtask

  task automatic traffic_on();
    for (int l = 0; l < 4; l++) lane_source[l] = SOURCE_RANDOM;
    command_source = COMMANDS_RANDOM;
    if (!dma_background) begin
      dma_background = 1'b1;
      fork
        dma_traffic();
      join_none
    end
  endtask

  task automatic traffic_off();
    for (int l = 0; l < 4; l++) lane_source[l] = SOURCE_NONE;
    command_source = COMMANDS_NONE;
    dma_background = 1'b0;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < req_queue[l].size(); i++) req_queue[l][i].delay = 0;
    end
    foreach (cmd_queue[i]) cmd_queue[i].delay = 0;
    wait_axi_idle();
    wait_quiet();
  endtask

  // vx_pwr_req must not move while the clk domain is in reset
  task automatic reset_keeping_request(int length);
    logic request;
    request = vx_pwr_req;
    fork
      pulse_reset(1'b0, 1'b1, 1'b0, length);
      begin
        while (rst_n == 1'b1) @(vx_pwr_req or rst_n);
        while (clk_reset_window) begin
          if (vx_pwr_req !== request) begin
            fail("vx_pwr_req changed during rst_n");
            break;
          end
          @(vx_pwr_req or clk_reset_window);
        end
      end
    join
  endtask

  // an access presented in the first cycle after a reset ends
  task automatic first_cycle_access(ref logic reset_line);
    @(posedge reset_line);
    void'(mt_load(1, {2'(draw()), 8'(draw()), 2'd2}, 3'd5));
    void'(vector_load(draw_range(0, 900), 2));
    fork
      axi_run(dma_read_burst(15'h1000, 2));
    join_none
  endtask

  task automatic reset_sweep(int step);
    int targets[3] = '{1, 0, 2};
    for (int delay = 0; delay < 60; delay += 6) begin
      if (step == 0) begin
        traffic_on();
        cycles(30);
      end
      fork
        set_target(targets[step]);
      join
      cycles(delay);
      reset_keeping_request(RST_CYCLES);
      wait_goal(targets[step] == 2 ? ST_RUNNING : targets[step] == 1 ? ST_PARKED : ST_OFF);
      if (step == 1) model.forget_all();
      if (step == 0) begin
        // traffic given during the park drains once the block runs again
        start();
        traffic_off();
      end else if (step == 1) begin
        set_target(1);
        wait_goal(ST_PARKED);
      end else begin
        park();
        set_target(0);
        wait_goal(ST_OFF);
      end
    end
  endtask

  // rst_n asserted at each cycle of an 8-beat write with W back to back, so
  // that some resets meet a beat waiting in the DMA engine's register on
  // their first edge. The cut burst gets no response and its words become
  // unknown. A full write and then a partial one over the same words, each
  // read back at once, must then find the buffer and its strobe entries
  // empty.
  task automatic reset_during_write();
    int met;
    int errors_before;
    met = resets_meeting_w_beat;
    errors_before = errors;
    for (int offset = 0; offset < 12; offset++) begin
      axi_burst burst;
      bit [14:0] addr;
      addr = 15'h5000 + 15'(offset * 256);
      burst = dma_write_burst(addr, 8);
      set_gaps(burst, 0);
      set_strobes(burst, 50, 10);
      fork
        axi_run(burst);
        begin
          while (burst.address_edge < 0) @(negedge clk);
          cycles(offset);
          reset_keeping_request(RST_CYCLES);
        end
      join
      wait_goal(ST_RUNNING);
      burst = dma_write_burst(addr, 8);
      set_gaps(burst, 0);
      dma_write_read(burst);
      burst = dma_write_burst(addr, 8);
      set_gaps(burst, 0);
      set_strobes(burst, 60, 10);
      dma_write_read(burst);
    end
    note($sformatf("reset: %0d of 12 resets met a W beat in the DMA engine's register", resets_meeting_w_beat - met));
    if (resets_meeting_w_beat == met) fail("no reset met a W beat in the DMA engine's register");
    if (errors > errors_before) note($sformatf("reset: %0d checks failed in the write cases", errors - errors_before));
  endtask

  // rst_n in the middle of a 64-beat read, at three points, with a read of
  // other words given in the first cycle after the release and another once
  // the block runs again. Both must keep one beat a cycle.
  task automatic reset_during_read();
    int errors_before;
    errors_before = errors;
    for (int point = 0; point < 3; point++) begin
      axi_burst burst;
      axi_burst after;
      burst = dma_read_burst(15'h2000, 64);
      after = dma_read_burst(15'h3000 + 15'(point * 1024), 16);
      after.check_rate = 1'b1;
      fork
        axi_run(burst);
        begin
          while (burst.r_edges.size() < 10 + 20 * point) @(negedge clk);
          fork
            reset_keeping_request(RST_CYCLES);
            begin
              @(posedge rst_n);
              axi_read_queue.push_back(after);
            end
          join
        end
      join
      while (!after.done && !after.dropped) @(negedge clk);
      wait_goal(ST_RUNNING);
      after = dma_read_burst(15'h3000 + 15'(point * 1024), 16);
      after.check_rate = 1'b1;
      axi_run(after);
    end
    if (errors > errors_before) note($sformatf("reset: %0d checks failed in the read cases", errors - errors_before));
  endtask

  task automatic run_reset();
    fill_scratchpad();

    note("reset: rst_n alone in mid-traffic");
    traffic_on();
    cycles(300);
    fork
      reset_keeping_request(RST_CYCLES);
      first_cycle_access(rst_n);
    join
    wait_goal(ST_RUNNING);
    cycles(200);
    traffic_off();
    check_scratchpad();

    note("reset: csr_rst_n alone");
    park();
    reg_write(REG_IRQ_ENABLE, 32'h3);
    traffic_on();
    fork
      pulse_reset(1'b0, 1'b0, 1'b1, CSR_RST_CYCLES);
      begin
        @(posedge csr_rst_n);
        reg_expect(REG_ID, ID_VALUE);
      end
    join
    reg_expect(REG_PWR_CTRL, 32'h2, 32'h3);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    wait_goal(ST_RUNNING);
    fork
      pulse_reset(1'b0, 1'b0, 1'b1, CSR_RST_CYCLES);
    join
    cycles(100);
    traffic_off();

    note("reset: por_n alone");
    traffic_on();
    cycles(200);
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, POR_CYCLES);
      first_cycle_access(por_n);
    join
    wait_goal(ST_RUNNING);
    traffic_off();
    fill_scratchpad();

    note("reset: every reset together");
    traffic_on();
    cycles(200);
    fork
      pulse_reset(1'b1, 1'b1, 1'b1, CSR_RST_CYCLES);
      first_cycle_access(rst_n);
    join
    wait_goal(ST_RUNNING);
    traffic_off();
    fill_scratchpad();

    note("reset: rst_n in every step of park");
    reset_sweep(0);
    note("reset: rst_n in every step of power off");
    park();
    reset_sweep(1);
    note("reset: rst_n in every step of wake");
    park();
    set_target(0);
    wait_goal(ST_OFF);
    model.forget_all();
    reset_sweep(2);
    wake();
    fill_scratchpad();

    note("reset: rst_n with a W beat in the DMA engine's register");
    reset_during_write();
    note("reset: rst_n in the middle of a read burst");
    reset_during_read();
    check_scratchpad();
  endtask

  // After a reset of each domain, asserted at each half cycle of the 500 MHz
  // period and held for an even and an odd number of clk cycles, register
  // reads are asked for at the release and run back to back.
  // The edge check holds their outputs to the 500 MHz rising edges. Every
  // read must complete, and its rvalid must be seen to rise and fall, so
  // that the edge check had something to judge.
  task automatic lite_phase_reads(string reset_name, int offset);
    longint changes_before;
    int reads_done;
    changes_before = csr_changes;
    reads_done = 0;
    for (int k = 0; k < 6; k++) begin
      bit [31:0] value;
      bit [1:0] resp;
      bit completed;
      csr_read((k % 2) ? REG_PWR_STATUS : REG_ID, value, resp, completed);
      if (!completed || resp != RESP_OKAY)
        fail($sformatf("register read %0d after %s at offset %0d not completed", k, reset_name, offset));
      else if (k % 2 == 0 && value !== ID_VALUE)
        fail($sformatf("ID reads %08h after %s at offset %0d", value, reset_name, offset));
      else reads_done++;
    end
    if (csr_changes - changes_before < 2 * reads_done)
      fail($sformatf("register port outputs moved %0d times in %0d reads after %s at offset %0d",
                     csr_changes - changes_before, reads_done, reset_name, offset));
  endtask

  task automatic lite_phase_after_resets();
    string names[4] = '{"csr_rst_n", "rst_n", "por_n", "every reset"};
    for (int domain = 0; domain < 4; domain++) begin
      for (int offset = 0; offset < 8; offset++) begin
        bit por;
        bit rst;
        bit csr;
        int length;
        por = domain >= 2;
        rst = domain == 1 || domain == 3;
        csr = domain == 0 || domain == 3;
        length = ((por || csr) ? CSR_RST_CYCLES : RST_CYCLES) + offset / 4;
        lite_edge_wait();
        #(period_ns * ((offset % 4) / 2.0) + period_ns / 10.0);
        fork
          pulse_reset(por, rst, csr, length);
          begin
            if (por) @(posedge por_n);
            else if (csr) @(posedge csr_rst_n);
            else @(posedge rst_n);
            lite_phase_reads(names[domain], offset);
          end
        join
        if (por || rst) wait_goal(ST_RUNNING);
      end
    end
  endtask

  // Resets land in every half cycle of a register transaction and of a
  // register read of a clk-side value.
  task automatic run_lite_reset();
    bit [31:0] value;
    bit [1:0] resp;
    bit completed;

    fill_scratchpad();
    for (int l = 0; l < 4; l++) lane_source[l] = SOURCE_RANDOM;

    note("lite_reset: csr_rst_n in every half cycle of a register write and read");
    for (int offset = 0; offset < 20; offset++) begin
      fork
        if (offset % 2 == 0) csr_write(REG_IRQ_ENABLE, 32'h3, 4'hF, resp, completed);
        else csr_read(REG_PERF_CYCLES, value, resp, completed);
        begin
          lite_edge_wait();
          #(period_ns * (offset / 2.0) + period_ns / 10.0);
          fork
            pulse_reset(1'b0, 1'b0, 1'b1, CSR_RST_CYCLES);
            begin
              @(posedge csr_rst_n);
              reg_expect(REG_IRQ_ENABLE, 32'h0);
            end
          join
        end
      join
      reg_expect(REG_PWR_CTRL, 32'h2, 32'h3);
    end

    note("lite_reset: rst_n in every half cycle of a counter and status read");
    for (int offset = 0; offset < 20; offset++) begin
      bit [7:0] addr;
      addr = (offset % 3 == 0) ? REG_PERF_LOADS : (offset % 3 == 1) ? REG_PERF_CYCLES : REG_STATUS;
      fork
        begin
          csr_read(addr, value, resp, completed);
          if (!completed || resp != RESP_OKAY) fail($sformatf("register read of %02h lost across rst_n", addr));
        end
        begin
          lite_edge_wait();
          #(period_ns * (offset / 2.0) + period_ns / 10.0);
          pulse_reset(1'b0, 1'b1, 1'b0, RST_CYCLES);
        end
      join
      wait_goal(ST_RUNNING);
    end

    note("lite_reset: por_n in every half cycle of a register read");
    for (int offset = 0; offset < 12; offset++) begin
      fork
        csr_read(REG_PERF_STORES, value, resp, completed);
        begin
          lite_edge_wait();
          #(period_ns * (offset / 2.0) + period_ns / 10.0);
          pulse_reset(1'b1, 1'b0, 1'b0, POR_CYCLES);
        end
      join
      wait_goal(ST_RUNNING);
    end
    for (int l = 0; l < 4; l++) lane_source[l] = SOURCE_NONE;
    wait_quiet();

    note("lite_reset: register port phase after a reset of each domain");
    lite_phase_after_resets();
    fill_scratchpad();
    check_scratchpad();
  endtask

  // ---------------------------------------------------------------------
  // register run

  bit [7:0] read_only_regs[8] = '{REG_ID, REG_PWR_STATUS, REG_STATUS, REG_PERF_CYCLES, REG_PERF_ROWS, REG_PERF_LOADS,
                                  REG_PERF_STORES, REG_PERF_BEATS};
  bit [7:0] unmapped_addrs[20] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h0E, 8'h13, 8'h1A, 8'h1C, 8'h34, 8'h38, 8'h3C, 8'h40,
                                   8'h44, 8'h84, 8'h8C, 8'h90, 8'h98, 8'hC4, 8'hFC, 8'hFF};

  // what the registers must hold, as far as the run has set them
  bit [1:0] expect_target = 2'd2;
  bit [1:0] expect_irq_enable = 2'd0;
  bit [1:0] expect_irq_status = 2'd0;
  bit [31:0] running_status = '0;
  bit [31:0] last_perf_cycles = '0;
  longint last_perf_cycles_read = -1;

  task automatic expect_register(string step, bit [7:0] addr, bit [31:0] expected);
    bit [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", step, addr, value, expected));
  endtask

  task automatic expect_write(string step, bit [7:0] addr, bit [31:0] data, bit [3:0] strb, bit [1:0] expected);
    bit [1:0] resp;
    bit completed;
    csr_write(addr, data, strb, resp, completed);
    if (!completed) fail($sformatf("%s: write to %02h not answered", step, addr));
    else if (resp !== expected)
      fail($sformatf("%s: write of %08h with strobes %b to %02h answered %0d, expected %0d", step, data, strb, addr, resp, expected));
  endtask

  // Every register is read back. PERF_CYCLES must lie within the cycles
  // since the last clear and must have grown by the cycles since the last
  // look, with 8 cycles either way for the reads' own latency.
  task automatic check_registers(string step);
    bit [31:0] value;
    longint before_read;

    expect_register(step, REG_ID, ID_VALUE);
    expect_register(step, REG_PWR_CTRL, 32'(expect_target));
    expect_register(step, REG_PWR_STATUS, running_status);
    expect_register(step, REG_IRQ_STATUS, 32'(expect_irq_status));
    expect_register(step, REG_IRQ_ENABLE, 32'(expect_irq_enable));
    expect_register(step, REG_STATUS, 32'h0);
    expect_register(step, REG_PERF_CTRL, 32'h0);

    before_read = cycle;
    reg_read(REG_PERF_CYCLES, value);
    if (longint'(value) < before_read - clear_end - 4 || longint'(value) > cycle - clear_start + 4)
      fail($sformatf("%s: PERF_CYCLES %0d, expected between %0d and %0d", step, value, before_read - clear_end - 4, cycle - clear_start + 4));
    if (last_perf_cycles_read >= 0 && last_perf_cycles_read > clear_end) begin
      longint grown;
      grown = longint'(value) - longint'(last_perf_cycles);
      if (grown < cycle - last_perf_cycles_read - 8 || grown > cycle - last_perf_cycles_read + 8)
        fail($sformatf("%s: PERF_CYCLES grew by %0d over %0d cycles", step, grown, cycle - last_perf_cycles_read));
    end
    last_perf_cycles = value;
    last_perf_cycles_read = cycle;

    expect_register(step, REG_PERF_ROWS, 32'(count_rows - base_rows));
    expect_register(step, REG_PERF_LOADS, 32'(count_loads - base_loads));
    expect_register(step, REG_PERF_STORES, 32'(count_stores - base_stores));
    expect_register(step, REG_PERF_BEATS, 32'(count_beats - base_beats));
    if (csr_irq !== |(expect_irq_status & expect_irq_enable))
      fail($sformatf("%s: csr_irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", step, csr_irq, expect_irq_status, expect_irq_enable));
  endtask

  // A write and a read presented on the same edge. Both must be answered,
  // in either order.
  task automatic write_with_read(string step, bit [7:0] write_addr, bit [31:0] data, bit [7:0] read_addr,
                                 output bit [1:0] write_resp, output bit [1:0] read_resp, output bit [31:0] read_data,
                                 input bit at_once = 1'b0);
    bit write_done;
    bit read_done;
    bit together;
    int epoch;
    epoch = lite_epoch;
    together = 1'b0;
    fork
      serve_csr_write(epoch, write_addr, data, 4'hF, write_resp, write_done, at_once);
      serve_csr_read(epoch, read_addr, read_data, read_resp, read_done, at_once);
      begin
        wait (csr_awvalid === 1'b1);
        #(period_ns / 10.0);
        together = csr_arvalid === 1'b1 && csr_wvalid === 1'b1;
      end
    join
    if (!together) fail($sformatf("%s: the write and the read were not presented together", step));
    if (!write_done) fail($sformatf("%s: write to %02h not answered", step, write_addr));
    if (!read_done) fail($sformatf("%s: read of %02h not answered", step, read_addr));
  endtask

  // A write that is refused is cut by csr_rst_n, either while it waits for
  // ready (half_cycles after valid rises) or with its SLVERR answer held on
  // B by a low csr_bready (half_cycles after the third edge that holds it).
  task automatic cut_refused_write(bit [7:0] addr, bit answered, int half_cycles);
    string step;
    int waited;
    step = $sformatf("csr_rst_n %0d half cycles into a write to %02h %s", half_cycles, addr,
                     answered ? "held on B" : "waiting for ready");
    lite_edge_wait();
    @(negedge clk);
    csr_awaddr = addr;
    csr_wdata = 32'hFFFF_FFFF;
    csr_wstrb = 4'hF;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    if (answered) begin
      waited = 0;
      do begin
        lite_edge_wait();
        waited++;
      end while (!(csr_awready === 1'b1 && csr_wready === 1'b1) && waited < 50);
      @(negedge clk);
      csr_awvalid = 1'b0;
      csr_wvalid = 1'b0;
      csr_wait_b = 1'b1;
      waited = 0;
      do begin
        lite_edge_wait();
        waited++;
      end while (csr_bvalid !== 1'b1 && waited < 50);
      for (int k = 0; k < 3; k++) begin
        if (csr_bvalid !== 1'b1 || csr_bresp !== RESP_SLVERR)
          fail($sformatf("%s: B shows valid %b response %0d with bready low", step, csr_bvalid, csr_bresp));
        lite_edge_wait();
      end
    end
    #(period_ns * half_cycles / 2.0 + period_ns / 10.0);
    fork
      pulse_reset(1'b0, 1'b0, 1'b1, CSR_RST_CYCLES);
      begin
        @(negedge clk);
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_wait_b = 1'b0;
      end
    join
    expect_target = 2'd2;
    expect_irq_enable = 2'd0;
    check_registers(step);
    expect_write(step, addr, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    expect_write(step, REG_IRQ_ENABLE, 32'h1, 4'hF, RESP_OKAY);
    expect_irq_enable = 2'd1;
    cycles(4);
    expect_register(step, REG_IRQ_ENABLE, 32'h1);
  endtask

  // A write and a read presented in the first lite_clk cycle after
  // csr_rst_n, released at either phase: at the release itself or after the
  // first 500 MHz rising edge.
  task automatic access_after_release(int variant);
    string step;
    bit [1:0] write_resp;
    bit [1:0] read_resp;
    bit [31:0] read_data;
    bit at_once;
    int length;
    at_once = variant % 2 == 0;
    length = CSR_RST_CYCLES + (variant / 2) % 2;
    step = $sformatf("access %s after a csr_rst_n of %0d cycles", at_once ? "at the release" : "one edge", length);
    lite_edge_wait();
    #(period_ns / 10.0);
    fork
      pulse_reset(1'b0, 1'b0, 1'b1, length);
      begin
        @(posedge csr_rst_n);
        if (variant < 4) begin
          write_with_read(step, REG_PERF_STORES, 32'hFFFF_FFFF, REG_ID, write_resp, read_resp, read_data, at_once);
          if (write_resp !== RESP_SLVERR) fail($sformatf("%s: write to PERF_STORES answered %0d", step, write_resp));
          if (read_resp !== RESP_OKAY || read_data !== ID_VALUE)
            fail($sformatf("%s: ID read answered %0d with %08h", step, read_resp, read_data));
        end else begin
          write_with_read(step, REG_PWR_CTRL, 32'h3, REG_IRQ_ENABLE, write_resp, read_resp, read_data, at_once);
          if (write_resp !== RESP_OKAY) fail($sformatf("%s: write to PWR_CTRL answered %0d", step, write_resp));
          if (read_resp !== RESP_OKAY || read_data !== 32'h0)
            fail($sformatf("%s: IRQ_ENABLE read answered %0d with %08h", step, read_resp, read_data));
        end
      end
    join
    expect_target = (variant < 4) ? 2'd2 : 2'd3;
    expect_irq_enable = 2'd0;
    cycles(4);
    check_registers(step);
    if (variant >= 4) begin
      expect_write(step, REG_PWR_CTRL, 32'h2, 4'hF, RESP_OKAY);
      expect_target = 2'd2;
    end
  endtask

  // Refused writes with IRQ_STATUS clear, under IRQ_ENABLE 0 and then 3.
  // IRQ_STATUS is read back after every write, because with IRQ_ENABLE at 0
  // a status bit set by the register port's own SLVERR never reaches
  // csr_irq.
  task automatic refused_writes_status_clear();
    bit [1:0] enables[2] = '{2'd0, 2'd3};
    bit [31:0] status;

    foreach (enables[e]) begin
      string step;
      step = $sformatf("refused writes with IRQ_STATUS clear and IRQ_ENABLE %0d", enables[e]);
      expect_write(step, REG_IRQ_STATUS, 32'h3, 4'hF, RESP_OKAY);
      expect_write(step, REG_IRQ_ENABLE, 32'(enables[e]), 4'hF, RESP_OKAY);
      expect_irq_status = 2'd0;
      expect_irq_enable = enables[e];
      cycles(4);
      check_registers(step);

      for (int i = 0; i < $size(read_only_regs) + $size(unmapped_addrs); i++) begin
        bit [7:0] addr;
        bit [3:0] strb;
        addr = (i < $size(read_only_regs)) ? read_only_regs[i] : unmapped_addrs[i - $size(read_only_regs)];
        strb = (i % 2) ? 4'hE : 4'hF;
        expect_write(step, addr, 32'hFFFF_FFFF, strb, RESP_SLVERR);
        reg_read(REG_IRQ_STATUS, status);
        if (status !== 32'h0 || csr_irq !== 1'b0)
          fail($sformatf("%s: after a write to %02h IRQ_STATUS reads %08h and csr_irq is %b", step, addr, status, csr_irq));
      end
      cycles(4);
      check_registers(step);
    end

    expect_write("IRQ_ENABLE back to 1", REG_IRQ_ENABLE, 32'h1, 4'hF, RESP_OKAY);
    expect_irq_enable = 2'd1;
  endtask

  // Two writes back to back with the first answer held on B. The second
  // write is offered from the falling edge after the first is taken, and
  // csr_bready stays low for held edges after B rises. Neither ready may
  // rise nor B change until the first answer is taken, and then the
  // second write must be taken and answered in turn. Taking it on the
  // edge that takes the first answer is allowed.
  task automatic write_behind_held_b(string step, bit [7:0] first_addr, bit [31:0] first_data, bit [1:0] first_resp,
                                     bit [7:0] second_addr, bit [31:0] second_data, bit [1:0] second_resp, int held);
    int waited;
    int held_edges;
    bit accepted;

    // first write
    lite_edge_wait();
    @(negedge clk);
    csr_bready = 1'b0;
    csr_awaddr = first_addr;
    csr_wdata = first_data;
    csr_wstrb = 4'hF;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    waited = 0;
    do begin
      lite_edge_wait();
      waited++;
    end while (!(csr_awready === 1'b1 && csr_wready === 1'b1) && waited < 50);
    if (waited >= 50) fail($sformatf("%s: write to %02h not taken", step, first_addr));

    // second write offered, B held
    @(negedge clk);
    csr_awaddr = second_addr;
    csr_wdata = second_data;
    csr_wait_b = 1'b1;
    waited = 0;
    held_edges = 0;
    while (held_edges < held && waited < 50) begin
      lite_edge_wait();
      waited++;
      if (csr_awready !== 1'b0 || csr_wready !== 1'b0)
        fail($sformatf("%s: ready %b%b for the write to %02h while B is held", step, csr_awready, csr_wready, second_addr));
      if (held_edges > 0 && (csr_bvalid !== 1'b1 || csr_bresp !== first_resp))
        fail($sformatf("%s: B shows valid %b response %0d with bready low, expected %0d", step, csr_bvalid, csr_bresp, first_resp));
      if (held_edges > 0 || csr_bvalid === 1'b1) held_edges++;
    end
    if (held_edges < held) fail($sformatf("%s: write to %02h not answered", step, first_addr));

    // first answer taken
    @(negedge clk);
    csr_bready = 1'b1;
    lite_edge_wait();
    if (csr_bvalid !== 1'b1 || csr_bresp !== first_resp)
      fail($sformatf("%s: B shows valid %b response %0d when taken, expected %0d", step, csr_bvalid, csr_bresp, first_resp));
    accepted = csr_awready === 1'b1 && csr_wready === 1'b1;
    @(negedge clk);
    csr_bready = 1'b0;

    // second write taken and answered
    waited = 0;
    while (!accepted && waited < 50) begin
      lite_edge_wait();
      waited++;
      if (csr_bvalid !== 1'b0) fail($sformatf("%s: B valid again before the write to %02h is taken", step, second_addr));
      accepted = csr_awready === 1'b1 && csr_wready === 1'b1;
    end
    if (!accepted) fail($sformatf("%s: write to %02h not taken after the first answer", step, second_addr));
    @(negedge clk);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b1;
    waited = 0;
    do begin
      lite_edge_wait();
      waited++;
    end while (csr_bvalid !== 1'b1 && waited < 50);
    if (csr_bvalid !== 1'b1) fail($sformatf("%s: write to %02h not answered", step, second_addr));
    else if (csr_bresp !== second_resp)
      fail($sformatf("%s: write to %02h answered %0d, expected %0d", step, second_addr, csr_bresp, second_resp));
    @(negedge clk);
    csr_bready = 1'b0;
    csr_wait_b = 1'b0;
  endtask

  // The read side of the case above: the first answer is held on R by a
  // low csr_rready while the second read is offered. The cycle of the edge
  // that took the second read is returned, so that a counter read second
  // can be judged.
  task automatic read_behind_held_r(string step, bit [7:0] first_addr, bit [31:0] first_data, bit [1:0] first_resp,
                                    bit [7:0] second_addr, int held,
                                    output bit [31:0] second_data, output bit [1:0] second_resp, output longint taken_cycle);
    int waited;
    int held_edges;
    bit accepted;
    second_data = '0;
    second_resp = 2'd3;
    taken_cycle = -1;

    // first read
    lite_edge_wait();
    @(negedge clk);
    csr_rready = 1'b0;
    csr_araddr = first_addr;
    csr_arvalid = 1'b1;
    waited = 0;
    do begin
      lite_edge_wait();
      waited++;
    end while (csr_arready !== 1'b1 && waited < 50);
    if (waited >= 50) fail($sformatf("%s: read of %02h not taken", step, first_addr));

    // second read offered, R held
    @(negedge clk);
    csr_araddr = second_addr;
    csr_wait_r = 1'b1;
    waited = 0;
    held_edges = 0;
    while (held_edges < held && waited < 50) begin
      lite_edge_wait();
      waited++;
      if (csr_arready !== 1'b0)
        fail($sformatf("%s: arready %b for the read of %02h while R is held", step, csr_arready, second_addr));
      if (held_edges > 0 || csr_rvalid === 1'b1) begin
        if (csr_rvalid !== 1'b1 || csr_rresp !== first_resp || csr_rdata !== first_data)
          fail($sformatf("%s: R shows valid %b response %0d data %08h with rready low, expected %0d and %08h",
                         step, csr_rvalid, csr_rresp, csr_rdata, first_resp, first_data));
        held_edges++;
      end
    end
    if (held_edges < held) fail($sformatf("%s: read of %02h not answered", step, first_addr));

    // first answer taken
    @(negedge clk);
    csr_rready = 1'b1;
    lite_edge_wait();
    if (csr_rvalid !== 1'b1 || csr_rresp !== first_resp || csr_rdata !== first_data)
      fail($sformatf("%s: R shows valid %b response %0d data %08h when taken, expected %0d and %08h",
                     step, csr_rvalid, csr_rresp, csr_rdata, first_resp, first_data));
    accepted = csr_arready === 1'b1;
    if (accepted) taken_cycle = cycle;
    @(negedge clk);
    csr_rready = 1'b0;

    // second read taken and answered
    waited = 0;
    while (!accepted && waited < 50) begin
      lite_edge_wait();
      waited++;
      if (csr_rvalid !== 1'b0) fail($sformatf("%s: R valid again before the read of %02h is taken", step, second_addr));
      accepted = csr_arready === 1'b1;
      if (accepted) taken_cycle = cycle;
    end
    if (!accepted) fail($sformatf("%s: read of %02h not taken after the first answer", step, second_addr));
    @(negedge clk);
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    waited = 0;
    do begin
      lite_edge_wait();
      waited++;
    end while (csr_rvalid !== 1'b1 && waited < 50);
    if (csr_rvalid !== 1'b1) begin
      fail($sformatf("%s: read of %02h not answered", step, second_addr));
    end else begin
      second_data = csr_rdata;
      second_resp = csr_rresp;
    end
    @(negedge clk);
    csr_rready = 1'b0;
    csr_wait_r = 1'b0;
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [1:0] resp;
    bit [1:0] write_resp;
    bit [1:0] read_resp;
    bit [31:0] read_data;
    bit completed;

    // counters and interrupt status away from zero
    fill_scratchpad();
    for (int l = 0; l < 4; l++) begin
      void'(mt_store(l, {10'(100 + l), 2'(l)}, random_word(), 8'hFF, 3'(l)));
      void'(mt_load(l, {10'(100 + l), 2'(l)}, 3'(l)));
    end
    wait_quiet();
    dma_round_trip(15'h4000, 4, 1'b0);
    axi_run(refused_write(15'h4400, 2, 1'b1));
    cycles(8);
    if (count_rows == base_rows || count_loads == base_loads || count_stores == base_stores || count_beats == base_beats)
      fail("registers: a counter is still at zero before the register cases");
    reg_read(REG_PWR_STATUS, running_status);
    check_status_bits(running_status);
    if (running_status[2:0] != ST_RUNNING) fail($sformatf("registers: PWR_STATUS %08h, not running", running_status));
    reg_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq_enable = 2'd1;
    expect_irq_status = 2'd3;
    cycles(4);
    check_registers("registers at the start");

    note("registers: writes to each read-only register");
    foreach (read_only_regs[i]) begin
      bit [7:0] addr;
      string step;
      addr = read_only_regs[i];
      step = $sformatf("writes to read-only %02h", addr);
      reg_read(addr, value);
      expect_write(step, addr, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      expect_write(step, addr, ~value, 4'hF, RESP_SLVERR);
      expect_write(step, addr, ~value, 4'h1, RESP_SLVERR);
      for (int strb = 2; strb < 15; strb++) expect_write(step, addr, ~value, 4'(strb), RESP_SLVERR);
      cycles(4);
      check_registers(step);
    end

    note("registers: writes and reads outside the map");
    foreach (unmapped_addrs[i]) begin
      bit [7:0] addr;
      string step;
      addr = unmapped_addrs[i];
      step = $sformatf("write to %02h outside the map", addr);
      expect_write(step, addr, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      expect_write(step, addr, 32'h0000_0001, 4'h1, RESP_SLVERR);
      csr_read(addr, value, resp, completed);
      if (!completed || resp !== RESP_SLVERR || value !== 32'h0)
        fail($sformatf("%s: read answered %0d with %08h", step, resp, value));
      if (i % 4 == 3) begin
        cycles(4);
        check_registers(step);
      end
    end

    note("registers: writes with every strobe clear");
    foreach (read_only_regs[i]) expect_write("write with no strobe", read_only_regs[i], 32'hFFFF_FFFF, 4'h0, RESP_SLVERR);
    expect_write("write with no strobe", REG_PWR_CTRL, 32'h3, 4'h0, RESP_OKAY);
    expect_write("write with no strobe", REG_IRQ_STATUS, 32'h3, 4'h0, RESP_OKAY);
    expect_write("write with no strobe", REG_IRQ_ENABLE, 32'h2, 4'h0, RESP_OKAY);
    expect_write("write with no strobe", REG_PERF_CTRL, 32'h1, 4'h0, RESP_OKAY);
    cycles(4);
    check_registers("writes with no strobe");
    expect_write("write without byte 0", REG_PWR_CTRL, 32'hFFFF_FFFF, 4'hE, RESP_OKAY);
    expect_write("write without byte 0", REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hE, RESP_OKAY);
    expect_write("write without byte 0", REG_IRQ_ENABLE, 32'hFFFF_FFFE, 4'hE, RESP_OKAY);
    expect_write("write without byte 0", REG_PERF_CTRL, 32'hFFFF_FFFF, 4'hE, RESP_OKAY);
    cycles(4);
    check_registers("writes without byte 0");

    note("registers: writes to each writable register");
    expect_write("PWR_CTRL", REG_PWR_CTRL, 32'h3, 4'hF, RESP_OKAY);
    expect_target = 2'd3;
    cycles(4);
    check_registers("PWR_CTRL written 3");
    expect_write("PWR_CTRL", REG_PWR_CTRL, 32'h2, 4'h1, RESP_OKAY);
    expect_target = 2'd2;
    cycles(4);
    check_registers("PWR_CTRL written 2");
    expect_write("IRQ_ENABLE", REG_IRQ_ENABLE, 32'h2, 4'hF, RESP_OKAY);
    expect_irq_enable = 2'd2;
    cycles(4);
    check_registers("IRQ_ENABLE written 2");
    expect_write("IRQ_ENABLE", REG_IRQ_ENABLE, 32'h0, 4'hF, RESP_OKAY);
    expect_irq_enable = 2'd0;
    cycles(4);
    check_registers("IRQ_ENABLE written 0");
    expect_write("IRQ_ENABLE", REG_IRQ_ENABLE, 32'h1, 4'h1, RESP_OKAY);
    expect_irq_enable = 2'd1;
    cycles(4);
    check_registers("IRQ_ENABLE written 1");
    expect_write("IRQ_STATUS", REG_IRQ_STATUS, 32'h0, 4'hF, RESP_OKAY);
    cycles(4);
    check_registers("IRQ_STATUS written 0");
    expect_write("IRQ_STATUS", REG_IRQ_STATUS, 32'h1, 4'hF, RESP_OKAY);
    expect_irq_status = 2'd2;
    cycles(4);
    check_registers("IRQ_STATUS written 1");
    expect_write("IRQ_STATUS", REG_IRQ_STATUS, 32'h2, 4'h1, RESP_OKAY);
    expect_irq_status = 2'd0;
    cycles(4);
    check_registers("IRQ_STATUS written 2");
    expect_write("PERF_CTRL", REG_PERF_CTRL, 32'h0, 4'hF, RESP_OKAY);
    cycles(4);
    check_registers("PERF_CTRL written 0");
    begin
      longint start_cycle;
      start_cycle = cycle;
      expect_write("PERF_CTRL", REG_PERF_CTRL, 32'h1, 4'h1, RESP_OKAY);
      counters_cleared(start_cycle);
    end
    cycles(4);
    check_registers("PERF_CTRL written 1");

    note("registers: refused writes with IRQ_STATUS clear");
    refused_writes_status_clear();
    cycles(4);
    check_registers("after the refused writes with IRQ_STATUS clear");

    // an error pending and counters moving again for the cases below
    axi_run(refused_write(15'h4400, 2, 1'b0));
    expect_irq_status = 2'd2;
    dma_round_trip(15'h4800, 2, 1'b0);
    void'(mt_load(2, {10'(100), 2'd0}, 3'd1));
    void'(mt_store(3, {10'(104), 2'd3}, random_word(), 8'h3C, 3'd2));
    wait_quiet();
    cycles(8);
    check_registers("after more traffic");

    note("registers: a write and a read waiting together");
    write_with_read("together", REG_PERF_CYCLES, 32'hFFFF_FFFF, REG_ID, write_resp, read_resp, read_data);
    if (write_resp !== RESP_SLVERR || read_resp !== RESP_OKAY || read_data !== ID_VALUE)
      fail($sformatf("PERF_CYCLES write with ID read: answered %0d and %0d with %08h", write_resp, read_resp, read_data));
    write_with_read("together", REG_IRQ_ENABLE, 32'h3, REG_IRQ_ENABLE, write_resp, read_resp, read_data);
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || !(read_data inside {32'h1, 32'h3}))
      fail($sformatf("IRQ_ENABLE write with its read: answered %0d and %0d with %08h", write_resp, read_resp, read_data));
    expect_irq_enable = 2'd3;
    write_with_read("together", 8'h1C, 32'hFFFF_FFFF, 8'h34, write_resp, read_resp, read_data);
    if (write_resp !== RESP_SLVERR || read_resp !== RESP_SLVERR || read_data !== 32'h0)
      fail($sformatf("write to 1C with read of 34: answered %0d and %0d with %08h", write_resp, read_resp, read_data));
    write_with_read("together", REG_PERF_ROWS, 32'h0, REG_PERF_ROWS, write_resp, read_resp, read_data);
    if (write_resp !== RESP_SLVERR || read_resp !== RESP_OKAY || read_data !== 32'(count_rows - base_rows))
      fail($sformatf("PERF_ROWS write with its read: answered %0d and %0d with %08h", write_resp, read_resp, read_data));
    write_with_read("together", REG_PWR_CTRL, 32'h3, REG_PWR_STATUS, write_resp, read_resp, read_data);
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || read_data !== running_status)
      fail($sformatf("PWR_CTRL write with PWR_STATUS read: answered %0d and %0d with %08h", write_resp, read_resp, read_data));
    expect_target = 2'd3;
    cycles(4);
    check_registers("a write and a read together");
    expect_write("PWR_CTRL", REG_PWR_CTRL, 32'h2, 4'hF, RESP_OKAY);
    expect_target = 2'd2;

    note("registers: a second write offered while B is held");
    write_behind_held_b("refused then taken", REG_PERF_LOADS, 32'hFFFF_FFFF, RESP_SLVERR, REG_IRQ_ENABLE, 32'h2, RESP_OKAY, 6);
    expect_irq_enable = 2'd2;
    cycles(4);
    check_registers("refused then taken with B held");
    write_behind_held_b("taken then refused", REG_PWR_CTRL, 32'h3, RESP_OKAY, 8'h38, 32'hFFFF_FFFF, RESP_SLVERR, 3);
    expect_target = 2'd3;
    cycles(4);
    check_registers("taken then refused with B held");
    write_behind_held_b("taken twice", REG_IRQ_ENABLE, 32'h3, RESP_OKAY, REG_IRQ_ENABLE, 32'h1, RESP_OKAY, 8);
    expect_irq_enable = 2'd1;
    cycles(4);
    check_registers("two writes of IRQ_ENABLE with B held");
    expect_write("PWR_CTRL", REG_PWR_CTRL, 32'h2, 4'hF, RESP_OKAY);
    expect_target = 2'd2;

    note("registers: a second read offered while R is held");
    begin
      longint taken_cycle;
      read_behind_held_r("ID then outside the map", REG_ID, ID_VALUE, RESP_OKAY, 8'h8C, 5, read_data, read_resp, taken_cycle);
      if (read_resp !== RESP_SLVERR || read_data !== 32'h0)
        fail($sformatf("read of 8C behind a held ID read: answered %0d with %08h", read_resp, read_data));
      cycles(4);
      check_registers("ID then outside the map with R held");

      read_behind_held_r("outside the map then PERF_CYCLES", 8'h1C, 32'h0, RESP_SLVERR, REG_PERF_CYCLES, 3, read_data, read_resp, taken_cycle);
      if (read_resp !== RESP_OKAY || longint'(read_data) < taken_cycle - clear_end - 4 || longint'(read_data) > cycle - clear_start + 4)
        fail($sformatf("read of PERF_CYCLES behind a held read of 1C: answered %0d with %0d, expected between %0d and %0d",
                       read_resp, read_data, taken_cycle - clear_end - 4, cycle - clear_start + 4));
      cycles(4);
      check_registers("outside the map then PERF_CYCLES with R held");

      read_behind_held_r("PWR_CTRL then IRQ_ENABLE", REG_PWR_CTRL, 32'(expect_target), RESP_OKAY, REG_IRQ_ENABLE, 8,
                         read_data, read_resp, taken_cycle);
      if (read_resp !== RESP_OKAY || read_data !== 32'(expect_irq_enable))
        fail($sformatf("read of IRQ_ENABLE behind a held PWR_CTRL read: answered %0d with %08h", read_resp, read_data));
      cycles(4);
      check_registers("PWR_CTRL then IRQ_ENABLE with R held");
    end

    note("registers: csr_rst_n in a refused write, waiting for ready and with B held");
    for (int half = 0; half < 7; half++) cut_refused_write((half % 2) ? 8'hFC : REG_PERF_CYCLES, 1'b0, half);
    for (int half = 0; half < 4; half++) cut_refused_write((half % 2) ? 8'h1C : REG_STATUS, 1'b1, half);

    note("registers: a write and a read in the first cycle after csr_rst_n");
    for (int variant = 0; variant < 8; variant++) access_after_release(variant);

    check_scratchpad();
  endtask

  // ---------------------------------------------------------------------
  // write response then reset run

  // Lane 1 reads back both words of a one-beat write, which must hold the
  // written data whatever the model knows.
  task automatic expect_written(string step, axi_burst burst, output bit lost);
    lane_request read_back[2];
    lost = 1'b0;
    for (int half = 0; half < 2; half++)
      read_back[half] = mt_load(1, 12'(vmu_model::dma_word(burst.addr, 0, half)), 3'(half));
    wait_quiet();
    for (int half = 0; half < 2; half++) begin
      if (!read_back[half].answered)
        fail($sformatf("reset_write: %s: read of word %03h not answered", step, read_back[half].addr));
      else if (read_back[half].response !== burst.data[0][64 * half +: 64]) begin
        lost = 1'b1;
        fail($sformatf("reset_write: %s: write to word %03h answered OKAY at cycle %0d lost, word reads %016h, written %016h",
                       step, read_back[half].addr, burst.end_edge, read_back[half].response, burst.data[0][64 * half +: 64]));
      end
    end
  endtask

  // the verdict of one sweep, with the delays of the lost writes
  function automatic void report_lost(string sweep, int lost_delays[$], int total);
    string delays;
    delays = "";
    foreach (lost_delays[i]) delays = {delays, $sformatf(" %0d", lost_delays[i])};
    if (lost_delays.size() == 0) note($sformatf("reset_write: %s: 0 of %0d writes lost to an rst_n after their response", sweep, total));
    else fail_summary($sformatf("reset_write: %s: %0d of %0d writes lost to an rst_n after their response, rst_n cycles after it:%s",
                                sweep, lost_delays.size(), total, delays));
  endfunction

  // The burst is queued and rst_n falls delay cycles and offset_ps after
  // the edge of its B handshake, held for RST_CYCLES.
  task automatic reset_after_response(axi_burst burst, int delay, int offset_ps);
    axi_write_queue.push_back(burst);
    do begin
      @(posedge clk);
      #0.001;
    end while (!burst.done && !burst.dropped);
    if (!burst.done || burst.resp != RESP_OKAY) begin
      fail($sformatf("reset_write: %s not answered OKAY", burst.text()));
      return;
    end
    #(delay * period_ns + (offset_ps - 1) / 1000.0);
    pulse_reset(1'b0, 1'b1, 1'b0, RST_CYCLES);
    wait_goal(ST_RUNNING);
  endtask

  // Case a: the block is idle, so the beat has long landed when the reset
  // comes unless the response ran ahead of it.
  task automatic reset_write_idle();
    int index;
    int lost_delays[$];
    int offsets[3] = '{100, 500, 900};
    index = 0;
    for (int delay = 0; delay <= 8; delay++) begin
      foreach (offsets[o]) begin
        axi_burst burst;
        string step;
        bit lost;
        burst = dma_write_burst({2'd3, 8'(128 + index), 2'd0, 3'd0}, 1);
        set_gaps(burst, 0);
        reset_after_response(burst, delay, offsets[o]);
        step = $sformatf("idle, rst_n %0d cycles %0d ps after the response", delay, offsets[o]);
        expect_written(step, burst, lost);
        if (lost) lost_delays.push_back(delay);
        index++;
      end
    end
    report_lost("idle", lost_delays, index);
  endtask

  // Case b: lane 0 holds the bank of the written word with seven partial
  // stores and a load of that word, all of one tag, so the beat lands long
  // after its stream request is accepted. The burst is offered offer cycles
  // after the first store.
  task automatic reset_write_held(int offer, int delay, int offset_ps, int index, output bit lost);
    axi_burst burst;
    lane_request first;
    bit [11:0] word;
    bit [2:0] tag;
    string step;

    word = {2'(index % 4), 8'(16 * (index / 8)), 2'(2 * ((index / 4) % 2))};
    tag = 3'(index);
    burst = dma_write_burst({word, 3'd0}, 1);
    set_gaps(burst, 0);

    // the queued load may see the word before or after the beat
    model.forget(word);
    model.forget(word + 1);

    @(posedge clk);
    for (int k = 0; k < 7; k++) begin
      lane_request store;
      store = mt_store(0, {word[11:10], 8'(word[9:2] + 1 + k), word[1:0]}, random_word(), 8'h0F, tag);
      if (k == 0) first = store;
    end
    void'(mt_load(0, word, tag));

    // AW is offered two negative edges after the push
    @(negedge clk);
    if (offer > 2) cycles(offer - 2);
    @(posedge clk);
    reset_after_response(burst, delay, offset_ps);
    step = $sformatf("bank held, AW taken %0d cycles after the first store, rst_n %0d cycles %0d ps after the response",
                     burst.address_edge - first.accepted_at, delay, offset_ps);
    if (delay == 0 && offset_ps == 300)
      note($sformatf("reset_write: bank held: AW offered %0d cycles after the first store, taken %0d cycles after it, response %0d cycles after it",
                     offer, burst.address_edge - first.accepted_at, burst.end_edge - first.accepted_at));
    expect_written(step, burst, lost);
  endtask

  task automatic run_reset_write();
    int index;
    int lost_delays[$];
    fill_scratchpad();

    note("reset_write: rst_n 0 to 8 cycles after the response of a one-beat write, block idle");
    reset_write_idle();

    note("reset_write: rst_n 0 to 8 cycles after the response of a one-beat write, bank held by lane 0");
    index = 0;
    for (int offer = 2; offer <= 4; offer++) begin
      for (int delay = 0; delay <= 8; delay++) begin
        for (int offset = 300; offset <= 800; offset += 500) begin
          bit lost;
          reset_write_held(offer, delay, offset, index, lost);
          if (lost) lost_delays.push_back(delay);
          index++;
        end
      end
    end
    report_lost("bank held", lost_delays, index);
    check_scratchpad();
  endtask

  // ---------------------------------------------------------------------
  // vector store then reset run

  // Lane s sends seven partial stores of tag t to other rows of the bank of
  // word A = {row, s} in slice s, then a load of A of tag t. Once the load
  // is accepted, a one-row vector store over row is accepted, and from the
  // same cycle the other three lanes send 16 partial stores each, of three
  // other tags, to that bank. The row waits in slice s for the load, which
  // waits behind its tag's stores, so cmd_ready rises again at edge k long
  // before A is written. rst_n falls delay cycles and offset_ps after edge k,
  // and once the block runs again every word of the row must hold the
  // vector data. Held tells that the load of A was still unanswered when
  // rst_n fell, so the row was still waiting a few cycles before.
  task automatic reset_store_held(int lane, int delay, int offset_ps, int index, output bit lost, output bit held);
    vector_command command;
    lane_request load;
    lane_request read_back[4];
    bit [9:0] row;
    bit [2:0] tag;
    longint ready_edge;

    row = {2'(index % 4), 8'(20 * (index / 4))};
    tag = 3'(index);
    lost = 1'b0;

    for (int k = 0; k < 7; k++)
      void'(mt_store(lane, {row[9:8], 8'(row[7:0] + 1 + k), 2'(lane)}, random_word(), 8'h0F, tag));
    load = mt_load(lane, {row, 2'(lane)}, tag);
    wait_accepted_request(load);
    command = vector_store(row, 1);
    for (int m = 1; m < 4; m++) begin
      for (int j = 0; j < 16; j++)
        void'(mt_store((lane + m) % 4, {row[9:8], 8'(row[7:0] + 4 + 4 * m + j % 4), 2'(lane)}, random_word(), 8'hF0, 3'(tag + m)));
    end
    wait_accepted_command(command);

    // edge k: the first edge after which cmd_ready is high again
    do begin
      @(posedge clk);
      #0.001;
    end while (cmd_ready !== 1'b1);
    ready_edge = cycle;
    #(delay * period_ns + (offset_ps - 1) / 1000.0);
    held = !load.answered;
    pulse_reset(1'b0, 1'b1, 1'b0, RST_CYCLES);
    wait_goal(ST_RUNNING);

    for (int n = 0; n < 4; n++) read_back[n] = mt_load((lane + 1) % 4, {row, 2'(n)}, 3'(n));
    wait_quiet();
    for (int n = 0; n < 4; n++) begin
      if (!read_back[n].answered) begin
        fail($sformatf("reset_store: read of word %03h not answered", read_back[n].addr));
        continue;
      end
      if (read_back[n].response !== command.element(0, n)) begin
        lost = 1'b1;
        fail($sformatf("reset_store: lane %0d: vector store to row %0d accepted at cycle %0d, cmd_ready high again at cycle %0d, lost to rst_n %0d cycles %0d ps later: word %03h reads %016h, stored %016h",
                       lane, row, command.accepted_at, ready_edge, delay, offset_ps, read_back[n].addr,
                       read_back[n].response, command.element(0, n)));
      end
      model.write(read_back[n].addr, read_back[n].response, 8'hFF);
    end
  endtask

  task automatic run_reset_store();
    int index;
    int lost_delays[$];
    int offsets[3] = '{100, 500, 900};
    int held_count;
    string delays;
    fill_scratchpad();

    note("reset_store: rst_n 0 to 8 cycles after a held one-row vector store ends, in each lane's slice");
    index = 0;
    held_count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int delay = 0; delay <= 8; delay++) begin
        foreach (offsets[o]) begin
          bit lost;
          bit held;
          reset_store_held(lane, delay, offsets[o], index, lost, held);
          if (lost) lost_delays.push_back(delay);
          if (held) held_count++;
          index++;
        end
      end
    end
    note($sformatf("reset_store: the load of the held word was still unanswered at %0d of %0d resets", held_count, index));
    if (held_count == 0) fail_summary("reset_store: no reset came while the load of the held word was unanswered");
    delays = "";
    foreach (lost_delays[i]) delays = {delays, $sformatf(" %0d", lost_delays[i])};
    if (lost_delays.size() == 0) note($sformatf("reset_store: 0 of %0d vector stores lost to an rst_n after cmd_ready rose", index));
    else fail_summary($sformatf("reset_store: %0d of %0d vector stores lost to an rst_n after cmd_ready rose, rst_n cycles after it:%s",
                                lost_delays.size(), index, delays));
    check_scratchpad();
  endtask

  // ---------------------------------------------------------------------
  // reset edges run

  // Readies are sampled just after each rising edge from the fall of rst_n.
  // They must hold until the second edge and be low after it.
  task automatic reset_ready_edges(int offset_ps, output bit early);
    bit [3:0] high_at_fall;
    int fell_at[4];
    early = 1'b0;
    @(posedge clk);
    #(offset_ps / 1000.0);
    high_at_fall = {cmd_ready === 1'b1, vst_ready[0] === 1'b1, req_ready[3] === 1'b1, req_ready[0] === 1'b1};
    foreach (fell_at[i]) fell_at[i] = -1;
    fork
      pulse_reset(1'b0, 1'b1, 1'b0, RST_CYCLES);
      begin
        #0.001;
        for (int edge_index = 0; edge_index <= 4; edge_index++) begin
          bit [3:0] now;
          if (edge_index > 0) begin
            @(posedge clk);
            #0.01;
          end
          now = {cmd_ready === 1'b1, vst_ready[0] === 1'b1, req_ready[3] === 1'b1, req_ready[0] === 1'b1};
          foreach (fell_at[i]) if (high_at_fall[i] && !now[i] && fell_at[i] < 0) fell_at[i] = edge_index;
        end
      end
    join
    note($sformatf("reset_edges: rst_n %0d ps after a rising edge: lane 0 ready fell after edge %0d, lane 3 %0d, vector store %0d, command %0d",
                   offset_ps, fell_at[0], fell_at[1], fell_at[2], fell_at[3]));
    if (high_at_fall != 4'hF) fail($sformatf("reset_edges: readies %b with the block running and idle", high_at_fall));
    foreach (fell_at[i]) if (high_at_fall[i] && fell_at[i] != 2) early = 1'b1;
    wait_goal(ST_RUNNING);
  endtask

  // The DMA master offers a one-beat write or a read and keeps it offered
  // through an rst_n that falls delay cycles and offset_ps after the offer.
  // The handshake check then sees whether a channel was taken at an edge
  // with the engine in reset.
  task automatic axi_offer_through_reset(bit write, int delay, int offset_ps);
    bit [14:0] addr;
    addr = DMA_REGION_BYTE + 15'(16 * draw_range(0, 127));
    model.forget(vmu_model::dma_word(addr, 0, 0));
    model.forget(vmu_model::dma_word(addr, 0, 1));
    @(negedge clk);
    axi_wait_b = write;
    axi_wait_r = !write;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    if (write) begin
      axi_awvalid = 1'b1;
      axi_awid = 4'(delay);
      axi_awaddr = addr;
      axi_awlen = 8'd0;
      axi_awsize = 3'd4;
      axi_awburst = 2'd1;
      axi_wvalid = 1'b1;
      axi_wdata = {random_word(), random_word()};
      axi_wstrb = 16'hFFFF;
      axi_wlast = 1'b1;
    end else begin
      axi_arvalid = 1'b1;
      axi_arid = 4'(delay);
      axi_araddr = addr;
      axi_arlen = 8'd0;
      axi_arsize = 3'd4;
      axi_arburst = 2'd1;
    end
    #(delay * period_ns + offset_ps / 1000.0);
    fork
      pulse_reset(1'b0, 1'b1, 1'b0, RST_CYCLES);
      begin
        @(posedge rst_n);
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_wlast = 1'b0;
        axi_arvalid = 1'b0;
      end
    join
    cycles(4);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_wait_b = 1'b0;
    axi_wait_r = 1'b0;
    wait_goal(ST_RUNNING);
  endtask

  // The register master offers a write or a read, waits for its one-cycle
  // ready and keeps the access offered through a csr_rst_n that falls
  // half_cycles clk half cycles after that lite_clk edge.
  task automatic register_offer_through_reset(bit write, int half_cycles);
    int waited;
    int taken_before;
    int answered_before;
    lite_edge_wait();
    @(negedge clk);
    csr_wait_b = write;
    csr_wait_r = !write;
    csr_bready = 1'b1;
    csr_rready = 1'b1;
    if (write) begin
      csr_awvalid = 1'b1;
      csr_awaddr = REG_IRQ_ENABLE;
      csr_wvalid = 1'b1;
      csr_wdata = 32'h3;
      csr_wstrb = 4'hF;
    end else begin
      csr_arvalid = 1'b1;
      csr_araddr = REG_ID;
    end
    waited = 0;
    do begin
      lite_edge_wait();
      #0.01;
      waited++;
    end while ((write ? csr_awready : csr_arready) !== 1'b1 && waited < 20);
    if (waited >= 20) fail("reset_edges: register port ready did not rise");
    taken_before = register_taken;
    answered_before = register_answered;
    #(half_cycles * period_ns / 2.0 + 0.09);
    fork
      pulse_reset(1'b0, 1'b0, 1'b1, CSR_RST_CYCLES);
      begin
        @(posedge csr_rst_n);
        @(negedge clk);
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_arvalid = 1'b0;
      end
    join
    repeat (2) lite_edge_wait();
    @(negedge clk);
    // With the response channels ready, every transfer that the port takes
    // is answered, because it stops taking them before its reset.
    if (register_taken - taken_before != register_answered - answered_before) begin
      register_unanswered += (register_taken - taken_before) - (register_answered - answered_before);
      fail($sformatf("reset_edges: register %s taken %0d half cycles before csr_rst_n and never answered",
                     write ? "write" : "read", half_cycles));
    end
    csr_bready = 1'b0;
    csr_rready = 1'b0;
    csr_wait_b = 1'b0;
    csr_wait_r = 1'b0;
    reg_expect(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic run_reset_edges();
    int early_resets;
    int taken_before;
    int moved_before;
    fill_scratchpad();

    note("reset_edges: rst_n 100 to 900 ps after a rising edge with the block idle");
    early_resets = 0;
    moved_before = mid_cycle_changes;
    for (int offset = 100; offset <= 900; offset += 100) begin
      bit early;
      reset_ready_edges(offset, early);
      if (early) early_resets++;
    end
    if (early_resets > 0 || mid_cycle_changes > moved_before)
      fail_summary($sformatf("reset_edges: rst_n alone: readies left edge 2 in %0d of 9 resets, outputs moved between edges %0d times",
                             early_resets, mid_cycle_changes - moved_before));
    else note("reset_edges: rst_n alone: readies fell after edge 2 in 9 of 9 resets, no output moved between edges");

    note("reset_edges: AW, W and AR kept offered through rst_n");
    taken_before = reset_handshakes;
    for (int kind = 1; kind >= 0; kind--) begin
      for (int delay = 0; delay <= 3; delay++) begin
        axi_offer_through_reset(kind[0], delay, 200);
        axi_offer_through_reset(kind[0], delay, 700);
      end
    end
    if (reset_handshakes > taken_before)
      fail_summary($sformatf("reset_edges: AXI4 offers through rst_n: %0d transfers taken with the engine in reset", reset_handshakes - taken_before));
    else note("reset_edges: AXI4 offers through rst_n: no transfer taken with the engine in reset in 16 resets");

    note("reset_edges: register write and read kept offered through csr_rst_n");
    taken_before = reset_handshakes;
    register_unanswered = 0;
    for (int kind = 1; kind >= 0; kind--) begin
      for (int half = 0; half < 4; half++) register_offer_through_reset(kind[0], half);
    end
    if (reset_handshakes > taken_before || register_unanswered > 0)
      fail_summary($sformatf("reset_edges: register offers through csr_rst_n: %0d transfers taken with the port in reset, %0d never answered",
                             reset_handshakes - taken_before, register_unanswered));
    else note("reset_edges: register offers through csr_rst_n: no transfer taken with the port in reset and every one answered in 8 resets");
    check_scratchpad();
  endtask

  // ---------------------------------------------------------------------
  // reset during wake run

  // With the regulator held, the rail is powered off by hand: the
  // acknowledge falls 20 cycles after the request.
  task automatic manual_power_off();
    set_target(0);
    wait (vx_pwr_req === 1'b0);
    cycles(20);
    #(period_ns * 0.3);
    vx_pwr_ack = 1'b0;
    wait_goal(ST_OFF);
    model.forget_all();
    rail_off = 1'b1;
  endtask

  // Wake from off with the acknowledge ack_delay cycles after the rail
  // request, and with rst_n reset_delay cycles after it unless negative.
  // Gives the first rising edge that samples the lane readies high,
  // counted from the acknowledge.
  task automatic timed_wake(int reset_delay, int ack_delay, output int edges);
    realtime ack_edge;
    realtime ready_time;
    fork
      set_target(2);
      begin
        @(posedge vx_pwr_req);
        fork
          if (reset_delay >= 0) begin
            #(reset_delay * period_ns + 0.3);
            pulse_reset(1'b0, 1'b1, 1'b0, RST_CYCLES);
          end
          begin
            #(ack_delay * period_ns + 0.4);
            vx_pwr_ack = 1'b1;
            ack_edge = last_rise_time;
          end
        join
      end
    join
    wait (req_ready === 4'hF);
    ready_time = $realtime;
    edges = $rtoi((ready_time - ack_edge) / period_ns + 0.5) + 1;
    wait_goal(ST_RUNNING);
  endtask

  task automatic run_reset_wake();
    int plain;
    int edges;
    fill_scratchpad();
    power_off();
    regulator_hold = 1'b1;

    note("reset_wake: plain wake with the acknowledge 140 cycles after the request");
    timed_wake(-1, 140, plain);
    note($sformatf("reset_wake: plain wake: lane readies high at edge %0d after vx_pwr_ack", plain));

    note("reset_wake: rst_n 2 to 10 cycles into a wake, acknowledge 120 to 160 cycles after the request");
    for (int delay = 2; delay <= 10; delay++) begin
      int ack_delay;
      ack_delay = 120 + 5 * (delay - 2);
      manual_power_off();
      timed_wake(delay, ack_delay, edges);
      if (edges < plain)
        fail($sformatf("reset_wake: rst_n %0d cycles into the wake, acknowledge after %0d: lane readies high at edge %0d after vx_pwr_ack, a plain wake takes %0d",
                       delay, ack_delay, edges, plain));
      else note($sformatf("reset_wake: rst_n %0d cycles into the wake, acknowledge after %0d: lane readies high at edge %0d after vx_pwr_ack",
                          delay, ack_delay, edges));
    end
    regulator_hold = 1'b0;
    fill_scratchpad();
    check_scratchpad();
  endtask

  // ---------------------------------------------------------------------
  // random runs

  task automatic run_random();
    bit woke;
    woke = 1'b0;
    fill_scratchpad();
    clear_counters();
    lane_gap_percent = 30;
    vst_gap_percent = 20;
    axi_gap_percent = 20;
    for (int phase = 0; phase < 6; phase++) begin
      int event_kind;
      traffic_on();
      cycles(draw_range(800, 1600));
      event_kind = draw_range(0, 5);
      note($sformatf("random: phase %0d, event %0d", phase, event_kind));
      case (event_kind)
        0: begin
          park();
          cycles(draw_range(10, 100));
          start();
        end
        1: pulse_reset(1'b0, 1'b0, 1'b1, CSR_RST_CYCLES);
        2: begin
          reset_keeping_request(RST_CYCLES + draw_range(0, 4));
          wait_goal(ST_RUNNING);
        end
        3: begin
          if (!woke) begin
            traffic_off();
            power_off();
            wake();
            fill_scratchpad();
            woke = 1'b1;
          end
        end
        default: ;
      endcase
      traffic_off();
      check_counters();
    end
    check_scratchpad();
  endtask

  // Each run is its own process, which keeps the generated code of any one
  // process small enough to compile quickly.
  bit run_started = 1'b0;
  bit run_done = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      run_latency();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "throughput") begin
      run_throughput();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ordering") begin
      run_ordering();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "dma") begin
      run_dma();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "power") begin
      run_power();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset") begin
      run_reset();
      run_reset_write();
      run_reset_store();
      run_reset_edges();
      run_reset_wake();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "lite_reset") begin
      run_lite_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      run_random();
      run_done = 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_draws(seed);
    note($sformatf("run %s, seed %0d", test_name, seed));
    if (!(test_name inside {"latency", "throughput", "workload", "ordering", "dma", "power", "reset", "lite_reset", "registers",
                            "random"})) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    power_on();
    run_started = 1'b1;
    wait (run_done);
    wait_quiet();
    finish_run();
  end

endmodule
