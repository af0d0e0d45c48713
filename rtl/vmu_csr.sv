// AXI4-Lite register port. The bus side, PWR_CTRL and IRQ_ENABLE run on
// lite_clk, while IRQ_STATUS and the performance counters run on clk, where
// their events happen. lite_clk is clk divided by two from the same root, so
// the paths between the two halves are timed paths and need no
// synchronizer. A write that clears clk-side state leaves a one-cycle
// lite_clk pulse, which clk sees in two cycles and acts on in the first.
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

  // register offsets
  localparam logic [CSR_ADDR_W-1:0] ADDR_ID = 8'h00;
  localparam logic [CSR_ADDR_W-1:0] ADDR_PWR_CTRL = 8'h04;
  localparam logic [CSR_ADDR_W-1:0] ADDR_PWR_STATUS = 8'h08;
  localparam logic [CSR_ADDR_W-1:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [CSR_ADDR_W-1:0] ADDR_IRQ_ENABLE = 8'h10;
  localparam logic [CSR_ADDR_W-1:0] ADDR_STATUS = 8'h14;
  localparam logic [CSR_ADDR_W-1:0] ADDR_PERF_CTRL = 8'h18;
  localparam logic [CSR_ADDR_W-1:0] ADDR_PERF_CYCLES = 8'h20;
  localparam logic [CSR_ADDR_W-1:0] ADDR_PERF_ROWS = 8'h24;
  localparam logic [CSR_ADDR_W-1:0] ADDR_PERF_LOADS = 8'h28;
  localparam logic [CSR_ADDR_W-1:0] ADDR_PERF_STORES = 8'h2C;
  localparam logic [CSR_ADDR_W-1:0] ADDR_PERF_BEATS = 8'h30;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // power states that end a step
  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_PARKED = 3'd2;
  localparam logic [2:0] STATE_RUNNING = 3'd4;

  // lite_clk side
  logic                  write_ready;
  logic                  write_fire;
  logic                  bvalid;
  logic [1:0]            bresp;
  logic                  read_ready;
  logic                  read_fire;
  logic                  rvalid;
  logic [1:0]            rresp;
  logic [CSR_DATA_W-1:0] rdata;
  logic [1:0]            target;
  logic [1:0]            irq_enable;
  logic                  irq_line;
  logic                  irq_clear_pulse;
  logic [1:0]            irq_clear_bits;
  logic                  perf_clear_pulse;
  logic                  write_allowed;
  logic                  read_mapped;
  logic [CSR_DATA_W-1:0] read_value;

  // clk side
  logic [1:0]            irq_status;
  logic [1:0]            irq_set;
  logic                  irq_clear_seen;
  logic                  irq_clear;
  logic                  perf_clear_seen;
  logic                  perf_clear;
  logic [2:0]            last_state;
  logic [2:0]            target_state;
  logic                  event_row;
  logic [2:0]            event_loads;
  logic [2:0]            event_stores;
  logic                  event_beat;
  logic [31:0]           perf_cycles;
  logic [31:0]           perf_rows;
  logic [31:0]           perf_loads;
  logic [31:0]           perf_stores;
  logic [31:0]           perf_beats;

  // address decode
  // Only the writable registers accept a write. A write to a read-only
  // register or outside the map answers SLVERR and changes nothing.
  always_comb begin
    case (csr_awaddr)
      ADDR_PWR_CTRL, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_PERF_CTRL: write_allowed = 1'b1;
      default: write_allowed = 1'b0;
    endcase
  end

  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (csr_araddr)
      ADDR_ID: read_value = VMU_ID;
      ADDR_PWR_CTRL: read_value[1:0] = target;
      ADDR_PWR_STATUS: read_value[10:0] = {!clamp_pass, pwr_ack, pwr_req, 5'd0, pwr_state};
      ADDR_IRQ_STATUS: read_value[1:0] = irq_status;
      ADDR_IRQ_ENABLE: read_value[1:0] = irq_enable;
      ADDR_STATUS: read_value[1:0] = {dma_busy, stream_busy};
      ADDR_PERF_CTRL: read_value = '0;
      ADDR_PERF_CYCLES: read_value = perf_cycles;
      ADDR_PERF_ROWS: read_value = perf_rows;
      ADDR_PERF_LOADS: read_value = perf_loads;
      ADDR_PERF_STORES: read_value = perf_stores;
      ADDR_PERF_BEATS: read_value = perf_beats;
      default: read_mapped = 1'b0;
    endcase
  end

  // Ready is a one-cycle pulse raised after valid was seen, so the
  // handshake needs no path from a bus input to a bus output.
  assign write_fire = write_ready && csr_awvalid && csr_wvalid;
  assign read_fire = read_ready && csr_arvalid;

  // write channel
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      write_ready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
    end else begin
      write_ready <= !write_ready && !bvalid && csr_awvalid && csr_wvalid;
      if (write_fire) begin
        bvalid <= 1'b1;
        bresp <= write_allowed ? RESP_OKAY : RESP_SLVERR;
      end else if (csr_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  // read channel
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      read_ready <= 1'b0;
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
      rdata <= '0;
    end else begin
      read_ready <= !read_ready && !rvalid && csr_arvalid;
      if (read_fire) begin
        rvalid <= 1'b1;
        rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        rdata <= read_value;
      end else if (csr_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // writable registers and clear pulses
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      target <= 2'd2;
      irq_enable <= '0;
      irq_clear_pulse <= 1'b0;
      irq_clear_bits <= '0;
      perf_clear_pulse <= 1'b0;
    end else begin
      irq_clear_pulse <= 1'b0;
      perf_clear_pulse <= 1'b0;
      if (write_fire && csr_wstrb[0]) begin
        case (csr_awaddr)
          ADDR_PWR_CTRL: target <= csr_wdata[1:0];
          ADDR_IRQ_ENABLE: irq_enable <= csr_wdata[1:0];
          ADDR_IRQ_STATUS: begin
            irq_clear_pulse <= 1'b1;
            irq_clear_bits <= csr_wdata[1:0];
          end
          ADDR_PERF_CTRL: perf_clear_pulse <= csr_wdata[0];
          default: begin
          end
        endcase
      end
    end
  end

  // interrupt line
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      irq_line <= 1'b0;
    end else begin
      irq_line <= |(irq_status & irq_enable);
    end
  end

  // clear pulses seen once on clk
  assign irq_clear = irq_clear_pulse && !irq_clear_seen;
  assign perf_clear = perf_clear_pulse && !perf_clear_seen;

  always_comb begin
    case (target)
      2'd0: target_state = STATE_OFF;
      2'd1: target_state = STATE_PARKED;
      default: target_state = STATE_RUNNING;
    endcase
  end

  assign irq_set[0] = (pwr_state != last_state) && (pwr_state == target_state);
  assign irq_set[1] = dma_error;

  // interrupt status, a set beats a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_clear_seen <= 1'b0;
      perf_clear_seen <= 1'b0;
      irq_status <= '0;
    end else begin
      irq_clear_seen <= irq_clear_pulse;
      perf_clear_seen <= perf_clear_pulse;
      irq_status <= irq_set | (irq_status & ~(irq_clear_bits & {2{irq_clear}}));
    end
  end

  always_ff @(posedge clk) begin
    last_state <= pwr_state;
  end

  // event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      event_row <= 1'b0;
      event_loads <= '0;
      event_stores <= '0;
      event_beat <= 1'b0;
    end else begin
      event_row <= perf_row;
      event_loads <= 3'(perf_mt_load[0]) + 3'(perf_mt_load[1]) + 3'(perf_mt_load[2]) + 3'(perf_mt_load[3]);
      event_stores <= 3'(perf_mt_store[0]) + 3'(perf_mt_store[1]) + 3'(perf_mt_store[2]) + 3'(perf_mt_store[3]);
      event_beat <= perf_dma_beat;
    end
  end

  // performance counters
  always_ff @(posedge clk) begin
    if (rst || perf_clear) begin
      perf_cycles <= '0;
      perf_rows <= '0;
      perf_loads <= '0;
      perf_stores <= '0;
      perf_beats <= '0;
    end else begin
      perf_cycles <= perf_cycles + 32'd1;
      perf_rows <= perf_rows + 32'(event_row);
      perf_loads <= perf_loads + 32'(event_loads);
      perf_stores <= perf_stores + 32'(event_stores);
      perf_beats <= perf_beats + 32'(event_beat);
    end
  end

  // The reset register closes the channels from the lite_clk edge at which
  // it rises, so no handshake falls on an edge at which the port is in reset.
  assign csr_awready = write_ready && !lite_rst;
  assign csr_wready = write_ready && !lite_rst;
  assign csr_bvalid = bvalid;
  assign csr_bresp = bresp;
  assign csr_arready = read_ready && !lite_rst;
  assign csr_rvalid = rvalid;
  assign csr_rdata = rdata;
  assign csr_rresp = rresp;
  assign csr_irq = irq_line;
  assign pwr_target = target;

endmodule
