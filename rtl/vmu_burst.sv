// Vector burst unit. It takes one unit-stride command at a time and issues
// its rows in order, one a cycle, to all four slices in lockstep through the
// stream issue registers, which the DMA engine shares in the cycles that
// rows leave free. Accepting a command flips the epoch, and the first row
// waits until the crossbar holds no request older than the command.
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

  localparam int DMA_WAIT_LIMIT = 16;
  localparam int DMA_WAIT_W = $clog2(DMA_WAIT_LIMIT + 1);
  localparam int PENDING_W = 6;

  // command acceptance
  logic cmd_ready_q;
  logic accept;

  assign cmd_ready = cmd_ready_q && ports_open && !rst;
  assign accept = cmd_valid && cmd_ready;

  // command in flight
  logic               in_flight;
  logic               store;
  logic [LANES-1:0]   mask;
  logic [WADDR_W-1:0] next_row;
  logic [WADDR_W-1:0] last_row;
  logic               aged;
  logic               epoch_q;

  assign range_active = in_flight;
  assign range_next = next_row;
  assign range_last = last_row;
  assign epoch = epoch_q;

  // slice readiness, registered after the clamps
  logic [SLICES-1:0] slice_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_ready <= '0;
    end else begin
      slice_ready <= st_req_ready;
    end
  end

  // lane store element buffers, two entries each
  logic [LANES-1:0]              element_valid;
  logic [LANES-1:0]              element_spare;
  logic [LANES-1:0][DATA_W-1:0]  element;
  logic [LANES-1:0][DATA_W-1:0]  element_next;
  logic [LANES-1:0]              element_ready;
  logic [LANES-1:0]              element_push;
  logic [LANES-1:0]              element_pop;

  assign lane_vst_ready = element_ready & {LANES{vst_open && !rst}};
  assign element_push = lane_vst_valid & lane_vst_ready;

  for (genvar n = 0; n < LANES; n++) begin : g_element
    logic fill_head;
    logic fill_spare;

    assign fill_head = element_push[n] && (element_pop[n] ? !element_spare[n] : !element_valid[n]);
    assign fill_spare = element_push[n] && element_valid[n] && (element_spare[n] || !element_pop[n]);

    always_ff @(posedge clk) begin
      if (fill_head) begin
        element[n] <= lane_vst_data[n];
      end else if (element_pop[n]) begin
        element[n] <= element_next[n];
      end
      if (fill_spare) begin
        element_next[n] <= lane_vst_data[n];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        element_valid[n] <= 1'b0;
        element_spare[n] <= 1'b0;
        element_ready[n] <= 1'b0;
      end else begin
        element_valid[n] <= fill_head || (element_valid[n] && !(element_pop[n] && !element_spare[n]));
        element_spare[n] <= fill_spare || (element_spare[n] && !element_pop[n]);
        element_ready[n] <= element_pop[n] || !(element_spare[n] || (element_valid[n] && element_push[n]));
      end
    end
  end

  // issue decision
  // A vector row needs every slice ready and, for a store, an element from
  // every lane in the mask. The DMA access needs its two slices and takes
  // the port when no row goes, or first once it has waited DMA_WAIT_LIMIT
  // cycles.
  logic                  last_now;
  logic                  age_ok;
  logic                  elements_ok;
  logic                  vector_can;
  logic                  dma_pair_ready;
  logic [DMA_WAIT_W-1:0] dma_wait;
  logic                  dma_first;
  logic                  dma_issue;
  logic                  vector_issue;

  assign last_now = next_row == last_row;
  assign age_ok = aged || !(|old_pending);
  assign elements_ok = !store || (&(element_valid | ~mask));
  assign vector_can = in_flight && age_ok && (&slice_ready) && elements_ok;
  assign dma_pair_ready = dma_req_half ? (slice_ready[3] && slice_ready[2]) : (slice_ready[1] && slice_ready[0]);
  assign dma_first = dma_wait == DMA_WAIT_W'(DMA_WAIT_LIMIT);
  assign dma_req_ready = dma_pair_ready && (dma_first || !vector_can);
  assign dma_issue = dma_req_valid && dma_req_ready;
  assign vector_issue = vector_can && !(dma_first && dma_req_valid);
  assign element_pop = {LANES{vector_issue && store}} & mask;

  always_ff @(posedge clk) begin
    if (rst || dma_issue || !dma_req_valid) begin
      dma_wait <= '0;
    end else if (!dma_first) begin
      dma_wait <= dma_wait + DMA_WAIT_W'(1);
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready_q <= 1'b0;
      in_flight <= 1'b0;
      aged <= 1'b0;
      epoch_q <= 1'b0;
      next_row <= '0;
      last_row <= '0;
    end else begin
      cmd_ready_q <= !accept && !(in_flight && !(vector_issue && last_now));
      if (accept) begin
        in_flight <= 1'b1;
        aged <= 1'b0;
        epoch_q <= !epoch_q;
        next_row <= cmd_row;
        last_row <= cmd_row + cmd_count;
      end else begin
        if (vector_issue && last_now) begin
          in_flight <= 1'b0;
        end
        if (in_flight && !(|old_pending)) begin
          aged <= 1'b1;
        end
        if (vector_issue) begin
          next_row <= next_row + WADDR_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      store <= cmd_store;
      mask <= cmd_mask;
    end
  end

  // issue registers, one per slice
  // A slice that takes no part gets all-zero fields, so they need no enable.
  for (genvar s = 0; s < SLICES; s++) begin : g_issue
    logic [DATA_W-1:0] dma_data;
    logic [BE_W-1:0]   dma_be;
    logic              vector_slot;
    logic              dma_slot;

    assign dma_data = dma_req_wdata[(s % 2) * DATA_W +: DATA_W];
    assign dma_be = dma_req_be[(s % 2) * BE_W +: BE_W];
    assign vector_slot = vector_issue && mask[s];
    assign dma_slot = dma_issue && dma_req_half == 1'(s / 2) && (!dma_req_we || (|dma_be));

    always_ff @(posedge clk) begin
      if (rst) begin
        st_req_valid[s] <= 1'b0;
      end else begin
        st_req_valid[s] <= vector_slot || dma_slot;
      end
    end

    always_ff @(posedge clk) begin
      st_req_we[s] <= (vector_slot && store) || (dma_slot && dma_req_we);
      st_req_addr[s] <= (next_row & {WADDR_W{vector_slot}}) | (dma_req_row & {WADDR_W{dma_slot}});
      st_req_wdata[s] <= (element[s] & {DATA_W{vector_slot && store}}) | (dma_data & {DATA_W{dma_slot && dma_req_we}});
      st_req_be[s] <= {BE_W{vector_slot}} | (dma_be & {BE_W{dma_slot}});
      st_req_src[s] <= dma_slot ? SRC_DMA : SRC_VECTOR;
    end
  end

  // stream responses: top register, then the lane or the DMA engine
  logic [SLICES-1:0]             rsp_valid_q;
  logic [SLICES-1:0][DATA_W-1:0] rsp_data_q;
  logic [SLICES-1:0]             rsp_src_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= '0;
      lane_vld_valid <= '0;
    end else begin
      rsp_valid_q <= st_rsp_valid;
      for (int s = 0; s < SLICES; s++) begin
        lane_vld_valid[s] <= rsp_valid_q[s] && rsp_src_q[s] == SRC_VECTOR;
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= st_rsp_data;
    rsp_src_q <= st_rsp_src;
    lane_vld_data <= rsp_data_q;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_dma_rsp
    assign dma_rsp_valid[s] = rsp_valid_q[s] && rsp_src_q[s] == SRC_DMA;
    assign dma_rsp_data[s] = rsp_data_q[s];
  end

  // vector load elements not yet delivered, per lane
  logic [LANES-1:0][PENDING_W-1:0] pending;
  logic [LANES-1:0]                pending_any;

  for (genvar n = 0; n < LANES; n++) begin : g_pending
    always_ff @(posedge clk) begin
      if (rst) begin
        pending[n] <= '0;
      end else begin
        pending[n] <= pending[n] + PENDING_W'(vector_issue && !store && mask[n]) - PENDING_W'(lane_vld_valid[n]);
      end
    end

    assign pending_any[n] = pending[n] != '0;
  end

  assign busy = in_flight || (|pending_any);

  always_ff @(posedge clk) begin
    if (rst) begin
      perf_row <= 1'b0;
    end else begin
      perf_row <= vector_issue;
    end
  end

endmodule
