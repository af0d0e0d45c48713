// Four-state run of the top's netlist: after reset, and with VDD_VX off
`timescale 1ns/1ps

module xstate_tb;
  import vmu_pkg::*;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int RESET_WINDOW = 300;
  localparam int OFF_WINDOW = 300;
  localparam int PARK_WINDOW = 200;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam logic [7:0] PWR_CTRL = 8'h04;
  localparam logic [7:0] PWR_STATUS = 8'h08;

  // clock, phase and resets
  logic clk = 1'b0;
  logic lite_phase = 1'b0;
  logic por_n = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  // The chip's phase is high in every other cycle.
  always @(posedge clk) lite_phase <= ~lite_phase;

  // regulator
  // The rail follows the request after 10 ns and the acknowledge after
  // 20 ns, so the rail is down before the acknowledge falls.
  logic vx_pwr_req;
  logic vx_pwr_ack = 1'b0;
  logic rail_on = 1'b0;

  always @(vx_pwr_req) begin
    rail_on <= #10 (vx_pwr_req === 1'b1);
    vx_pwr_ack <= #20 (vx_pwr_req === 1'b1);
  end

  // The slices' outputs are unknown whenever the rail is off, from the
  // start until the first wake too.
  always @(rail_on) vmu_rail::vx_off = !rail_on;

  // lanes and command
  logic [LANES-1:0]              lane_req_valid = '0;
  logic [LANES-1:0]              lane_req_ready;
  logic [LANES-1:0][ADDR_W-1:0]  lane_req_addr = '0;
  logic [LANES-1:0][DATA_W-1:0]  lane_req_wdata = '0;
  logic [LANES-1:0][BE_W-1:0]    lane_req_be = '0;
  logic [LANES-1:0]              lane_req_we = '0;
  logic [LANES-1:0][TAG_W-1:0]   lane_req_tag = '0;
  logic [LANES-1:0]              lane_rsp_valid;
  logic [LANES-1:0][DATA_W-1:0]  lane_rsp_data;
  logic [LANES-1:0][TAG_W-1:0]   lane_rsp_tag;
  logic [LANES-1:0][SLICE_W-1:0] lane_rsp_slice;
  logic [LANES-1:0]              lane_vst_valid = '0;
  logic [LANES-1:0]              lane_vst_ready;
  logic [LANES-1:0][DATA_W-1:0]  lane_vst_data = '0;
  logic [LANES-1:0]              lane_vld_valid;
  logic [LANES-1:0][DATA_W-1:0]  lane_vld_data;
  logic                          cmd_valid = 1'b0;
  logic                          cmd_ready;
  logic                          cmd_store = 1'b0;
  logic [9:0]                    cmd_row = '0;
  logic [CMD_COUNT_W-1:0]        cmd_count = '0;
  logic [LANES-1:0]              cmd_mask = '0;

  // AXI4 slave
  logic                  axi_awvalid = 1'b0;
  logic                  axi_awready;
  logic [AXI_ID_W-1:0]   axi_awid = '0;
  logic [AXI_ADDR_W-1:0] axi_awaddr = '0;
  logic [AXI_LEN_W-1:0]  axi_awlen = '0;
  logic [2:0]            axi_awsize = 3'd4;
  logic [1:0]            axi_awburst = 2'd1;
  logic                  axi_wvalid = 1'b0;
  logic                  axi_wready;
  logic [AXI_DATA_W-1:0] axi_wdata = '0;
  logic [AXI_STRB_W-1:0] axi_wstrb = '0;
  logic                  axi_wlast = 1'b0;
  logic                  axi_bvalid;
  logic                  axi_bready = 1'b1;
  logic [AXI_ID_W-1:0]   axi_bid;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [AXI_ID_W-1:0]   axi_arid = '0;
  logic [AXI_ADDR_W-1:0] axi_araddr = '0;
  logic [AXI_LEN_W-1:0]  axi_arlen = '0;
  logic [2:0]            axi_arsize = 3'd4;
  logic [1:0]            axi_arburst = 2'd1;
  logic                  axi_rvalid;
  logic                  axi_rready = 1'b1;
  logic [AXI_ID_W-1:0]   axi_rid;
  logic [AXI_DATA_W-1:0] axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;

  // register port
  logic                  csr_awvalid = 1'b0;
  logic                  csr_awready;
  logic [CSR_ADDR_W-1:0] csr_awaddr = '0;
  logic                  csr_wvalid = 1'b0;
  logic                  csr_wready;
  logic [CSR_DATA_W-1:0] csr_wdata = '0;
  logic [3:0]            csr_wstrb = '0;
  logic                  csr_bvalid;
  logic                  csr_bready = 1'b1;
  logic [1:0]            csr_bresp;
  logic                  csr_arvalid = 1'b0;
  logic                  csr_arready;
  logic [CSR_ADDR_W-1:0] csr_araddr = '0;
  logic                  csr_rvalid;
  logic                  csr_rready = 1'b1;
  logic [CSR_DATA_W-1:0] csr_rdata;
  logic [1:0]            csr_rresp;
  logic                  csr_irq;

  // test
  logic [SCAN_CHAINS-1:0] scan_out;

  yarrow_vmu dut (
    .clk             (clk),
    .lite_phase      (lite_phase),
    .por_n           (por_n),
    .rst_n           (rst_n),
    .csr_rst_n       (csr_rst_n),
    .vx_pwr_req      (vx_pwr_req),
    .vx_pwr_ack      (vx_pwr_ack),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .lane0_req_valid (lane_req_valid[0]),
    .lane0_req_ready (lane_req_ready[0]),
    .lane0_req_addr  (lane_req_addr[0]),
    .lane0_req_wdata (lane_req_wdata[0]),
    .lane0_req_be    (lane_req_be[0]),
    .lane0_req_we    (lane_req_we[0]),
    .lane0_req_tag   (lane_req_tag[0]),
    .lane0_rsp_valid (lane_rsp_valid[0]),
    .lane0_rsp_data  (lane_rsp_data[0]),
    .lane0_rsp_tag   (lane_rsp_tag[0]),
    .lane0_rsp_slice (lane_rsp_slice[0]),
    .lane0_vst_valid (lane_vst_valid[0]),
    .lane0_vst_ready (lane_vst_ready[0]),
    .lane0_vst_data  (lane_vst_data[0]),
    .lane0_vld_valid (lane_vld_valid[0]),
    .lane0_vld_data  (lane_vld_data[0]),
    .lane1_req_valid (lane_req_valid[1]),
    .lane1_req_ready (lane_req_ready[1]),
    .lane1_req_addr  (lane_req_addr[1]),
    .lane1_req_wdata (lane_req_wdata[1]),
    .lane1_req_be    (lane_req_be[1]),
    .lane1_req_we    (lane_req_we[1]),
    .lane1_req_tag   (lane_req_tag[1]),
    .lane1_rsp_valid (lane_rsp_valid[1]),
    .lane1_rsp_data  (lane_rsp_data[1]),
    .lane1_rsp_tag   (lane_rsp_tag[1]),
    .lane1_rsp_slice (lane_rsp_slice[1]),
    .lane1_vst_valid (lane_vst_valid[1]),
    .lane1_vst_ready (lane_vst_ready[1]),
    .lane1_vst_data  (lane_vst_data[1]),
    .lane1_vld_valid (lane_vld_valid[1]),
    .lane1_vld_data  (lane_vld_data[1]),
    .lane2_req_valid (lane_req_valid[2]),
    .lane2_req_ready (lane_req_ready[2]),
    .lane2_req_addr  (lane_req_addr[2]),
    .lane2_req_wdata (lane_req_wdata[2]),
    .lane2_req_be    (lane_req_be[2]),
    .lane2_req_we    (lane_req_we[2]),
    .lane2_req_tag   (lane_req_tag[2]),
    .lane2_rsp_valid (lane_rsp_valid[2]),
    .lane2_rsp_data  (lane_rsp_data[2]),
    .lane2_rsp_tag   (lane_rsp_tag[2]),
    .lane2_rsp_slice (lane_rsp_slice[2]),
    .lane2_vst_valid (lane_vst_valid[2]),
    .lane2_vst_ready (lane_vst_ready[2]),
    .lane2_vst_data  (lane_vst_data[2]),
    .lane2_vld_valid (lane_vld_valid[2]),
    .lane2_vld_data  (lane_vld_data[2]),
    .lane3_req_valid (lane_req_valid[3]),
    .lane3_req_ready (lane_req_ready[3]),
    .lane3_req_addr  (lane_req_addr[3]),
    .lane3_req_wdata (lane_req_wdata[3]),
    .lane3_req_be    (lane_req_be[3]),
    .lane3_req_we    (lane_req_we[3]),
    .lane3_req_tag   (lane_req_tag[3]),
    .lane3_rsp_valid (lane_rsp_valid[3]),
    .lane3_rsp_data  (lane_rsp_data[3]),
    .lane3_rsp_tag   (lane_rsp_tag[3]),
    .lane3_rsp_slice (lane_rsp_slice[3]),
    .lane3_vst_valid (lane_vst_valid[3]),
    .lane3_vst_ready (lane_vst_ready[3]),
    .lane3_vst_data  (lane_vst_data[3]),
    .lane3_vld_valid (lane_vld_valid[3]),
    .lane3_vld_data  (lane_vld_data[3]),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_store       (cmd_store),
    .cmd_row         (cmd_row),
    .cmd_count       (cmd_count),
    .cmd_mask        (cmd_mask),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_irq         (csr_irq)
  );

  // unknown outputs
  // Control outputs are judged from SETTLE_CYCLES after reset, every
  // output while the rail is off. Each sample is taken on the falling edge.
  logic reset_checked = 1'b0;
  logic rail_checked = 1'b0;
  int   reset_samples = 0;
  int   reset_unknown = 0;
  int   off_samples = 0;
  int   off_unknown = 0;
  int   cycle = 0;
  string reset_first = "none";
  string off_first = "none";

  bit unknown_names[string];

  function automatic void note(string name, logic unknown, ref int count, ref string first);
    if (unknown) begin
      if (count == 0) begin
        first = $sformatf("%s in cycle %0d", name, cycle);
      end
      count++;
      if (rail_checked) begin
        unknown_names[name] = 1'b1;
      end
    end
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (reset_checked || rail_checked) begin
      int    count;
      string first;
      count = 0;
      first = "";
      for (int n = 0; n < LANES; n++) begin
        note($sformatf("lane%0d_req_ready", n), $isunknown(lane_req_ready[n]), count, first);
        note($sformatf("lane%0d_rsp_valid", n), $isunknown(lane_rsp_valid[n]), count, first);
        note($sformatf("lane%0d_vst_ready", n), $isunknown(lane_vst_ready[n]), count, first);
        note($sformatf("lane%0d_vld_valid", n), $isunknown(lane_vld_valid[n]), count, first);
      end
      note("cmd_ready", $isunknown(cmd_ready), count, first);
      note("axi_awready", $isunknown(axi_awready), count, first);
      note("axi_wready", $isunknown(axi_wready), count, first);
      note("axi_bvalid", $isunknown(axi_bvalid), count, first);
      note("axi_arready", $isunknown(axi_arready), count, first);
      note("axi_rvalid", $isunknown(axi_rvalid), count, first);
      note("axi_rlast", $isunknown(axi_rlast), count, first);
      note("csr_awready", $isunknown(csr_awready), count, first);
      note("csr_wready", $isunknown(csr_wready), count, first);
      note("csr_bvalid", $isunknown(csr_bvalid), count, first);
      note("csr_arready", $isunknown(csr_arready), count, first);
      note("csr_rvalid", $isunknown(csr_rvalid), count, first);
      note("csr_irq", $isunknown(csr_irq), count, first);
      note("vx_pwr_req", $isunknown(vx_pwr_req), count, first);
      if (reset_checked) begin
        reset_samples++;
        if (count > 0 && reset_unknown == 0) begin
          reset_first = first;
        end
        reset_unknown += count;
      end

      // data outputs, with the rail off only
      if (rail_checked) begin
        for (int n = 0; n < LANES; n++) begin
          note($sformatf("lane%0d_rsp_data", n), $isunknown(lane_rsp_data[n]), count, first);
          note($sformatf("lane%0d_rsp_tag", n), $isunknown(lane_rsp_tag[n]), count, first);
          note($sformatf("lane%0d_rsp_slice", n), $isunknown(lane_rsp_slice[n]), count, first);
          note($sformatf("lane%0d_vld_data", n), $isunknown(lane_vld_data[n]), count, first);
        end
        note("axi_bid", $isunknown(axi_bid), count, first);
        note("axi_bresp", $isunknown(axi_bresp), count, first);
        note("axi_rid", $isunknown(axi_rid), count, first);
        note("axi_rdata", $isunknown(axi_rdata), count, first);
        note("axi_rresp", $isunknown(axi_rresp), count, first);
        note("csr_bresp", $isunknown(csr_bresp), count, first);
        note("csr_rdata", $isunknown(csr_rdata), count, first);
        note("csr_rresp", $isunknown(csr_rresp), count, first);
        for (int c = 0; c < SCAN_CHAINS; c++) begin
          note($sformatf("scan_out[%0d]", c), $isunknown(scan_out[c]), count, first);
        end
        off_samples++;
        if (count > 0 && off_unknown == 0) begin
          off_first = first;
        end
        off_unknown += count;
      end
    end
  end

  // register port
  // Its signals change just after a lite_clk edge and are judged on the
  // falling clk edge before the next one.
  task automatic before_lite_edge();
    do @(negedge clk); while (!lite_phase);
  endtask

  task automatic csr_write(input logic [CSR_ADDR_W-1:0] address, input logic [CSR_DATA_W-1:0] data);
    before_lite_edge();
    @(posedge clk);
    #0.1;
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    do before_lite_edge(); while (!(csr_awready === 1'b1 && csr_wready === 1'b1));
    @(posedge clk);
    #0.1;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    do before_lite_edge(); while (csr_bvalid !== 1'b1);
    @(posedge clk);
  endtask

  task automatic csr_read(input logic [CSR_ADDR_W-1:0] address, output logic [CSR_DATA_W-1:0] data);
    before_lite_edge();
    @(posedge clk);
    #0.1;
    csr_arvalid = 1'b1;
    csr_araddr = address;
    do before_lite_edge(); while (csr_arready !== 1'b1);
    @(posedge clk);
    #0.1;
    csr_arvalid = 1'b0;
    do before_lite_edge(); while (csr_rvalid !== 1'b1);
    data = csr_rdata;
    @(posedge clk);
  endtask

  // a one-beat AXI4 read, answered with an error while the block is not running
  task automatic axi_read(input logic [AXI_ADDR_W-1:0] address);
    @(posedge clk);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_arlen = '0;
    do @(negedge clk); while (axi_arready !== 1'b1);
    @(posedge clk);
    #0.1;
    axi_arvalid = 1'b0;
    do @(negedge clk); while (!(axi_rvalid === 1'b1 && axi_rlast === 1'b1));
    @(posedge clk);
  endtask

  // The lanes and the command source sit on VDD_VX, so their inputs are
  // unknown while the rail is off.
  task automatic lanes_unknown();
    lane_req_valid = 'x;
    lane_req_addr = 'x;
    lane_req_wdata = 'x;
    lane_req_be = 'x;
    lane_req_we = 'x;
    lane_req_tag = 'x;
    lane_vst_valid = 'x;
    lane_vst_data = 'x;
    cmd_valid = 'x;
    cmd_store = 'x;
    cmd_row = 'x;
    cmd_count = 'x;
    cmd_mask = 'x;
  endtask

  // watchdog
  initial begin
    #(TIMEOUT_CYCLES * CLK_PERIOD_NS);
    $display("xstate: FAIL the run did not finish in %0d cycles", TIMEOUT_CYCLES);
    $fatal(1, "xstate: time-out");
  end

  // sequence
  initial begin
    logic [CSR_DATA_W-1:0] status;
    string park_vcd;

    // reset, then the block wakes and starts on its own
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    por_n = 1'b1;
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    reset_checked = 1'b1;
    repeat (RESET_WINDOW) @(posedge clk);
    reset_checked = 1'b0;
    csr_read(PWR_STATUS, status);
    $display("xstate: note PWR_STATUS reads %h %0d cycles after reset", status, cycle - RESET_CYCLES);

    // parked activity for power analysis
    // With +park_vcd the block is parked with the rail on, and the nets of
    // the top and of each slice are dumped while it stays there.
    if ($value$plusargs("park_vcd=%s", park_vcd)) begin
      csr_write(PWR_CTRL, 32'd1);
      do csr_read(PWR_STATUS, status); while (status[2:0] != 3'd2 && cycle < TIMEOUT_CYCLES / 2);
      if (status[2:0] != 3'd2) begin
        $display("xstate: FAIL the block did not park, PWR_STATUS %h", status);
        $fatal(1, "xstate: not parked");
      end
      repeat (SETTLE_CYCLES) @(posedge clk);
      $display("xstate: note parked in cycle %0d, dumping %0d cycles from %0t", cycle, PARK_WINDOW, $realtime);
      $dumpfile(park_vcd);
      $dumpvars(1, dut);
      $dumpvars(1, dut.u_slice0);
      $dumpvars(1, dut.u_slice1);
      $dumpvars(1, dut.u_slice2);
      $dumpvars(1, dut.u_slice3);
      repeat (PARK_WINDOW) @(posedge clk);
      $finish;
    end

    // power off, then keep the register port and the DMA slave busy
    csr_write(PWR_CTRL, 32'd0);
    do @(negedge clk); while (rail_on);
    lanes_unknown();
    rail_checked = 1'b1;
    $display("xstate: note VDD_VX off in cycle %0d", cycle);
    // An unknown that leaks into the ports can stall a handshake, so each
    // transfer gets a bound and the outputs are judged in any case.
    fork
      begin
        csr_read(PWR_STATUS, status);
        $display("xstate: note PWR_STATUS reads %h with the rail off", status);
        axi_read(15'h0100);
      end
      begin
        repeat (OFF_WINDOW) @(posedge clk);
        $display("xstate: note the register and AXI4 reads did not finish with the rail off");
      end
    join_any
    disable fork;
    repeat (OFF_WINDOW) @(posedge clk);

    // results
    if (reset_samples >= RESET_WINDOW && reset_unknown == 0) begin
      $display("xstate: PASS after reset: 0 unknown control outputs in %0d cycles", reset_samples);
    end else begin
      $display("xstate: FAIL after reset: %0d unknown control output samples in %0d cycles, first %s",
               reset_unknown, reset_samples, reset_first);
    end
    if (vmu_rail::vx_off && off_samples >= OFF_WINDOW && off_unknown == 0) begin
      $display("xstate: PASS VDD_VX off: 0 unknown outputs in %0d cycles", off_samples);
    end else begin
      $display("xstate: FAIL VDD_VX off: %0d unknown output samples in %0d cycles, first %s",
               off_unknown, off_samples, off_first);
      foreach (unknown_names[name]) begin
        $display("xstate: %s unknown with the rail off", name);
      end
    end
    $finish;
  end

endmodule
