// DMA engine behind the AXI4 slave. It serves one burst at a time and
// moves every beat through a 128-entry staging buffer made of two 128x64
// SRAMs, the low doubleword of a beat in one and the high doubleword in the
// other. A write burst fills the buffer from W, one cycle after each beat is
// taken, and drains it as half-row writes to the stream port. A read burst
// sends half-row reads, writes each slice's answers into its half of the
// buffer as they return, and sends the completed beats on R in order.
module vmu_dma
  import vmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          free_clk,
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

  localparam int BEAT_W = AXI_LEN_W + 1;
  localparam int ROW_BITS = 7;
  localparam int HALF_ADDR_W = AXI_ADDR_W - 4;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [2:0] SIZE_16 = 3'd4;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // A slice may have at most this many reads outstanding, counted from
  // the request to the write of its answer into the buffer, which is also
  // the depth of its answer FIFO. Four cover a round trip of 8 cycles at
  // one beat a cycle, since each slice serves every other beat.
  localparam int SLICE_CREDITS = 4;
  localparam int CREDIT_W = 3;

  // Beats with partial strobes keep their strobes in a small FIFO beside
  // the buffer; full beats need none.
  localparam int STROBE_DEPTH = 4;
  localparam int STROBE_PTR_W = 2;

  // burst
  logic                   aw_ready;
  logic                   ar_ready;
  logic                   aw_fire;
  logic                   ar_fire;
  logic                   engine_free;
  logic                   last_was_write;
  logic                   write_active;
  logic                   read_active;
  logic                   burst_error;
  logic [AXI_ID_W-1:0]    burst_id;
  logic [AXI_LEN_W-1:0]   burst_len;
  logic                   first_half;

  // address payload, registered on the free clock
  logic                   aw_ready_next;
  logic                   ar_ready_next;
  logic [AXI_ID_W-1:0]    addr_id_q;
  logic [HALF_ADDR_W-1:0] addr_start_q;
  logic [AXI_LEN_W-1:0]   addr_len_q;
  logic [2:0]             addr_size_q;
  logic [1:0]             addr_burst_q;

  // write side
  logic                   w_ready;
  logic                   w_fire;
  logic [BEAT_W-1:0]      w_left;
  logic [ROW_BITS-1:0]    w_row;
  logic [ROW_BITS:0]      fill;
  logic                   stage_write;
  logic                   pending_write;
  logic [ROW_BITS-1:0]    pending_row;
  logic [AXI_DATA_W-1:0]  pending_data;
  logic [AXI_STRB_W-1:0]  pending_strb;
  logic                   pending_partial;
  logic                   b_valid;
  logic                   b_fire;

  // strobe FIFO
  logic [STROBE_DEPTH-1:0][ROW_BITS-1:0]   strobe_row;
  logic [STROBE_DEPTH-1:0][AXI_STRB_W-1:0] strobe_bits;
  logic [STROBE_PTR_W-1:0]                 strobe_write_ptr;
  logic [STROBE_PTR_W-1:0]                 strobe_read_ptr;
  logic [STROBE_PTR_W:0]                   strobe_count;
  logic                                    strobe_push;
  logic                                    strobe_pop;
  logic                                    strobe_match;

  // stream requests
  logic                   req_fire;
  logic                   read_req_valid;
  logic                   read_req_next;
  logic [BEAT_W-1:0]      issued;
  logic [BEAT_W-1:0]      issued_next;
  logic [HALF_ADDR_W-1:0] issue_addr;
  logic                   next_half;

  // read answers
  logic [SLICES-1:0]                 answer_ready;
  logic [SLICES-1:0][DATA_W-1:0]     answer_data;
  logic [SLICES-1:0]                 answer_pop;
  logic [SLICES-1:0][BEAT_W-1:0]     answered;
  logic [SLICES-1:0][CREDIT_W-1:0]   credits_used;
  logic [SLICES-1:0][CREDIT_W-1:0]   credits_next;
  logic [SLICES-1:0]                 credit_take;
  logic [1:0]                        port_priority;
  logic [1:0]                        port_pick_high;
  logic [1:0]                        port_write;
  logic [1:0][ROW_BITS-1:0]          port_row;
  logic [1:0][DATA_W-1:0]            port_data;

  // staging buffer ports
  logic                   stage_read;
  logic [ROW_BITS-1:0]    stage_raddr;
  logic [1:0][DATA_W-1:0] stage_rdata;
  logic [1:0]             stage_wen;
  logic [1:0][ROW_BITS-1:0] stage_waddr;
  logic [1:0][DATA_W-1:0] stage_wdata;
  logic [1:0][DATA_W-1:0] stage_wmask;

  // fetch from the buffer
  logic [BEAT_W-1:0]      fetched;
  logic                   fetch;
  logic                   fetch_write;
  logic                   fetch_read;
  logic                   fetch_half;
  logic                   beat_complete;
  logic                   in_valid;
  logic                   in_zero;
  logic                   in_last;
  logic [AXI_STRB_W-1:0]  in_be;
  logic [AXI_DATA_W-1:0]  in_data;

  // output buffer: head and two skid entries
  logic                   head_valid;
  logic [AXI_DATA_W-1:0]  head_data;
  logic [AXI_STRB_W-1:0]  head_be;
  logic                   head_last;
  logic [1:0]             skid_valid;
  logic [1:0][AXI_DATA_W-1:0] skid_data;
  logic [1:0][AXI_STRB_W-1:0] skid_be;
  logic [1:0]             skid_last;
  logic                   head_pop;
  logic                   advance;
  logic                   space;
  logic [2:0]             held;
  logic                   r_fire;

  // events
  logic                   error_pulse;
  logic                   beat_pulse;

  // address channels
  // Ready is a pulse raised one cycle after valid is seen with the engine
  // free, so it comes straight from a register. When both channels wait,
  // the one that was not served last goes first.
  assign engine_free = !write_active && !read_active && !aw_ready && !ar_ready;
  assign aw_fire = aw_ready && axi_awvalid;
  assign ar_fire = ar_ready && axi_arvalid;

  // The two ready registers run on the free clock, so that an address
  // offered to an idle engine is seen without its clock: their raised
  // ready opens the engine's clock for the cycle of the handshake.
  assign aw_ready_next = engine_free && axi_awvalid && (!axi_arvalid || !last_was_write);
  assign ar_ready_next = engine_free && axi_arvalid && (!axi_awvalid || last_was_write);

  always_ff @(posedge free_clk) begin
    if (rst) begin
      aw_ready <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      aw_ready <= aw_ready_next;
      ar_ready <= ar_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_was_write <= 1'b0;
    end else if (aw_fire) begin
      last_was_write <= 1'b1;
    end else if (ar_fire) begin
      last_was_write <= 1'b0;
    end
  end

  // address payload
  // One register on the free clock takes the payload of the channel whose
  // ready rises, at the edge at which it rises, and the burst takes it from
  // there at the handshake. Ready is high for that one cycle only, and AXI4
  // keeps the payload stable from valid to the handshake, so the register
  // then holds the payload at the ports; the ports reach no register of the
  // gated clock.
  always_ff @(posedge free_clk) begin
    if (aw_ready_next) begin
      addr_id_q <= axi_awid;
      addr_start_q <= axi_awaddr[AXI_ADDR_W-1:4];
      addr_len_q <= axi_awlen;
      addr_size_q <= axi_awsize;
      addr_burst_q <= axi_awburst;
    end else if (ar_ready_next) begin
      addr_id_q <= axi_arid;
      addr_start_q <= axi_araddr[AXI_ADDR_W-1:4];
      addr_len_q <= axi_arlen;
      addr_size_q <= axi_arsize;
      addr_burst_q <= axi_arburst;
    end
  end

  // burst registers
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_id <= '0;
      burst_len <= '0;
      burst_error <= 1'b0;
      first_half <= 1'b0;
    end else if (aw_fire || ar_fire) begin
      burst_id <= addr_id_q;
      burst_len <= addr_len_q;
      burst_error <= (addr_burst_q != BURST_INCR) || (addr_size_q != SIZE_16) || !scratch_open;
      first_half <= addr_start_q[0];
    end
  end

  // write data
  assign w_fire = w_ready && axi_wvalid;
  assign stage_write = w_fire && !burst_error;
  assign b_fire = b_valid && axi_bready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      w_ready <= 1'b0;
      w_left <= '0;
      w_row <= '0;
      b_valid <= 1'b0;
    end else begin
      if (aw_fire) begin
        write_active <= 1'b1;
        w_left <= BEAT_W'(addr_len_q) + BEAT_W'(1);
        w_row <= '0;
      end else begin
        if (w_fire) begin
          w_left <= w_left - BEAT_W'(1);
          w_row <= w_row + ROW_BITS'(1);
        end
        if (b_fire) begin
          write_active <= 1'b0;
        end
      end

      // The fill and strobe counts miss the beat in the register and the one
      // taken this cycle. The test adds the first and keeps room for the
      // second, so a beat is taken only into a free row and strobe entry.
      w_ready <= write_active && !b_valid && ((w_left > BEAT_W'(1)) || (w_left == BEAT_W'(1) && !w_fire))
                 && (burst_error || (fill + 8'(pending_write) < 8'd127
                                     && strobe_count + 3'(strobe_push) < 3'(STROBE_DEPTH - 1)));

      // Write response once every beat has its stream request, or once the
      // last beat of a refused burst is taken. A slice finishes every stream
      // request that it has taken, also across a reset, since the sequencer
      // flushes the slices before it stops their clocks; and every later
      // access to a beat's doubleword waits behind its write in the slice.
      if (b_fire) begin
        b_valid <= 1'b0;
      end else if (write_active && burst_error && w_fire && w_left == BEAT_W'(1)) begin
        b_valid <= 1'b1;
      end else if (write_active && req_fire && issued == {1'b0, burst_len}) begin
        b_valid <= 1'b1;
      end
    end
  end

  // taken beat, written into the buffer in the next cycle
  // No port reaches the SRAM write pins. A pending write belongs to an open
  // write burst, whose write_active keeps the clock running until it lands.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= stage_write;
    end
  end

  always_ff @(posedge clk) begin
    pending_row <= w_row;
    pending_data <= axi_wdata;
    pending_strb <= axi_wstrb;
    pending_partial <= axi_wstrb != '1;
  end

  // strobe FIFO
  assign strobe_push = pending_write && pending_partial;
  assign strobe_match = (strobe_count != '0) && (strobe_row[strobe_read_ptr] == fetched[ROW_BITS-1:0]);
  assign strobe_pop = fetch_write && strobe_match;

  always_ff @(posedge clk) begin
    if (strobe_push) begin
      strobe_row[strobe_write_ptr] <= pending_row;
      strobe_bits[strobe_write_ptr] <= pending_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_write_ptr <= '0;
      strobe_read_ptr <= '0;
      strobe_count <= '0;
    end else begin
      if (strobe_push) begin
        strobe_write_ptr <= strobe_write_ptr + STROBE_PTR_W'(1);
      end
      if (strobe_pop) begin
        strobe_read_ptr <= strobe_read_ptr + STROBE_PTR_W'(1);
      end
      strobe_count <= strobe_count + 3'(strobe_push) - 3'(strobe_pop);
    end
  end

  // buffer fill of a write burst
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else begin
      fill <= fill + 8'(pending_write) - 8'(fetch_write);
    end
  end

  // stream requests
  // A write burst offers the head of the output buffer. A read burst offers
  // the next beat while its row in the buffer is free and both slices of
  // its half have a credit.
  assign dma_req_valid = write_active ? head_valid : read_req_valid;
  assign req_fire = dma_req_valid && dma_req_ready;
  assign issued_next = issued + BEAT_W'(req_fire);
  assign next_half = first_half ^ issued_next[0];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_take[s] = read_active && req_fire && (dma_req_half == s[1]);
      credits_next[s] = credits_used[s] + CREDIT_W'(credit_take[s]) - CREDIT_W'(answer_pop[s]);
    end
  end

  assign read_req_next = read_active && !burst_error
                         && (issued_next <= {1'b0, burst_len})
                         && (issued_next - fetched < BEAT_W'(128))
                         && (next_half ? (credits_next[2] < CREDIT_W'(SLICE_CREDITS) && credits_next[3] < CREDIT_W'(SLICE_CREDITS))
                                       : (credits_next[0] < CREDIT_W'(SLICE_CREDITS) && credits_next[1] < CREDIT_W'(SLICE_CREDITS)));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_req_valid <= 1'b0;
      issued <= '0;
      issue_addr <= '0;
      credits_used <= '0;
    end else begin
      read_req_valid <= read_req_next;
      credits_used <= credits_next;
      if (aw_fire) begin
        issued <= '0;
        issue_addr <= addr_start_q;
      end else if (ar_fire) begin
        issued <= '0;
        issue_addr <= addr_start_q;
      end else if (req_fire) begin
        issued <= issued_next;
        issue_addr <= issue_addr + HALF_ADDR_W'(1);
      end
    end
  end

  assign dma_req_we = write_active;
  assign dma_req_row = issue_addr[HALF_ADDR_W-1:1];
  assign dma_req_half = issue_addr[0];
  assign dma_req_wdata = head_data;
  assign dma_req_be = head_be;

  // read answers, one FIFO a slice
  for (genvar s = 0; s < SLICES; s++) begin : g_answer
    vmu_dma_fifo #(
      .DEPTH (SLICE_CREDITS),
      .WIDTH (DATA_W)
    ) u_fifo (
      .clk       (clk),
      .rst       (rst),
      .push      (dma_rsp_valid[s]),
      .push_data (dma_rsp_data[s]),
      .pop       (answer_pop[s]),
      .not_empty (answer_ready[s]),
      .head      (answer_data[s])
    );
  end

  // Each buffer half has one write port and two slices to serve: the even
  // slice of half 0 and of half 1 for the low doubleword, the odd ones for
  // the high. When both have an answer waiting they take turns.
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign port_pick_high[p] = answer_ready[p + 2] && (!answer_ready[p] || port_priority[p]);
    assign port_write[p] = read_active && (answer_ready[p] || answer_ready[p + 2]);
    assign port_row[p] = port_pick_high[p] ? answered[p + 2][ROW_BITS-1:0] : answered[p][ROW_BITS-1:0];
    assign port_data[p] = port_pick_high[p] ? answer_data[p + 2] : answer_data[p];
    assign answer_pop[p] = port_write[p] && !port_pick_high[p];
    assign answer_pop[p + 2] = port_write[p] && port_pick_high[p];
  end

  // Slice s answers beats first_half ^ s[1], then every second beat, so its
  // next answer belongs to beat answered[s].
  always_ff @(posedge clk) begin
    if (rst) begin
      port_priority <= '0;
      answered <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (answer_ready[p] && answer_ready[p + 2]) begin
          port_priority[p] <= !port_priority[p];
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (ar_fire) begin
          answered[s] <= BEAT_W'(addr_start_q[0] ^ s[1]);
        end else if (answer_pop[s]) begin
          answered[s] <= answered[s] + BEAT_W'(2);
        end
      end
    end
  end

  // staging buffer
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (write_active) begin
        stage_wen[p] = pending_write;
        stage_waddr[p] = pending_row;
        stage_wdata[p] = pending_data[p*DATA_W +: DATA_W];
        for (int b = 0; b < 8; b++) begin
          stage_wmask[p][b*8 +: 8] = {8{pending_strb[p*8 + b]}};
        end
      end else begin
        stage_wen[p] = port_write[p];
        stage_waddr[p] = port_row[p];
        stage_wdata[p] = port_data[p];
        stage_wmask[p] = '1;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_stage
    vmu_stage_sram u_sram (
      .clk   (clk),
      .ren   (stage_read),
      .raddr (stage_raddr),
      .rdata (stage_rdata[p]),
      .wen   (stage_wen[p]),
      .waddr (stage_waddr[p]),
      .wdata (stage_wdata[p]),
      .wmask (stage_wmask[p])
    );
  end

  // fetch into the output buffer
  // A read beat is complete once both slices of its half have answered
  // past it. A refused read burst fetches nothing and sends zero beats.
  assign held = 3'(head_valid) + 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(in_valid);
  assign space = held <= 3'd2;
  assign fetch_half = first_half ^ fetched[0];
  assign beat_complete = fetch_half ? (answered[2] != fetched && answered[3] != fetched)
                                    : (answered[0] != fetched && answered[1] != fetched);
  assign fetch_write = write_active && !burst_error && (fill != '0) && space;
  assign fetch_read = read_active && (fetched <= {1'b0, burst_len}) && (burst_error || beat_complete) && space;
  assign fetch = fetch_write || fetch_read;
  assign stage_read = fetch && !burst_error;
  assign stage_raddr = fetched[ROW_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= '0;
      in_valid <= 1'b0;
      in_zero <= 1'b0;
      in_last <= 1'b0;
      in_be <= '0;
    end else begin
      if (aw_fire || ar_fire) begin
        fetched <= '0;
      end else if (fetch) begin
        fetched <= fetched + BEAT_W'(1);
      end
      in_valid <= fetch;
      in_zero <= burst_error;
      in_last <= fetched == {1'b0, burst_len};
      in_be <= strobe_match ? strobe_bits[strobe_read_ptr] : '1;
    end
  end

  assign in_data = {stage_rdata[1], stage_rdata[0]} & {AXI_DATA_W{!in_zero}};

  // output buffer
  // The head, the two skid entries and the fetch in flight form a queue in
  // that order. A fetch is started only when the queue has room for it
  // before this cycle's pop, so that neither ready input reaches the SRAM
  // read enable. The second skid entry holds the beat that this leaves
  // over, so a back-to-back burst still moves one beat a cycle and the SRAM
  // data never waits.
  assign head_pop = head_valid && (write_active ? dma_req_ready : axi_rready);
  assign advance = head_pop || !head_valid;

  // The ready inputs arrive late, so each load enable of the head and the
  // skid entries is prepared for both values of the ready and picked by it.
  logic pop_ready;
  logic head_load_ready, head_load_held, skid0_load_ready, skid0_load_held, skid1_load_ready, skid1_load_held;
  logic head_load, skid0_load, skid1_load;
  assign pop_ready = write_active ? dma_req_ready : axi_rready;
  assign head_load_ready = skid_valid[0] || in_valid;
  assign head_load_held = !head_valid && (skid_valid[0] || in_valid);
  assign skid0_load_ready = skid_valid[1] || (skid_valid[0] && in_valid);
  assign skid0_load_held = head_valid ? (!skid_valid[0] && in_valid) : (skid_valid[1] || (skid_valid[0] && in_valid));
  assign skid1_load_ready = in_valid && skid_valid[1];
  assign skid1_load_held = in_valid && (head_valid ? (skid_valid[0] && !skid_valid[1]) : skid_valid[1]);
  assign head_load = pop_ready ? head_load_ready : head_load_held;
  assign skid0_load = pop_ready ? skid0_load_ready : skid0_load_held;
  assign skid1_load = pop_ready ? skid1_load_ready : skid1_load_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_data <= '0;
      head_be <= '0;
      head_last <= 1'b0;
      skid_valid <= '0;
    end else begin
      if (advance) begin
        head_valid <= skid_valid[0] || in_valid;
        skid_valid[0] <= skid_valid[1] || (skid_valid[0] && in_valid);
        skid_valid[1] <= skid_valid[1] && in_valid;
      end else begin
        skid_valid[0] <= skid_valid[0] || in_valid;
        skid_valid[1] <= skid_valid[1] || (skid_valid[0] && in_valid);
      end
      if (head_load) begin
        head_data <= skid_valid[0] ? skid_data[0] : in_data;
        head_be <= skid_valid[0] ? skid_be[0] : in_be;
        head_last <= skid_valid[0] ? skid_last[0] : in_last;
      end
    end
  end

  // skid entries
  always_ff @(posedge clk) begin
    if (skid0_load) begin
      skid_data[0] <= skid_valid[1] ? skid_data[1] : in_data;
      skid_be[0] <= skid_valid[1] ? skid_be[1] : in_be;
      skid_last[0] <= skid_valid[1] ? skid_last[1] : in_last;
    end
    if (skid1_load) begin
      skid_data[1] <= in_data;
      skid_be[1] <= in_be;
      skid_last[1] <= in_last;
    end
  end

  // read data
  assign r_fire = axi_rvalid && axi_rready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (ar_fire) begin
      read_active <= 1'b1;
    end else if (r_fire && head_last) begin
      read_active <= 1'b0;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      error_pulse <= 1'b0;
      beat_pulse <= 1'b0;
    end else begin
      error_pulse <= burst_error && (b_fire || r_fire);
      beat_pulse <= !burst_error && (stage_write || r_fire);
    end
  end

  // outputs
  // The reset register closes the address and data channels from the edge
  // at which it rises, so no handshake falls on an edge at which the engine
  // is in reset.
  assign axi_awready = aw_ready && !rst;
  assign axi_arready = ar_ready && !rst;
  assign axi_wready = w_ready && !rst;
  assign axi_bvalid = b_valid;
  assign axi_bid = burst_id;
  assign axi_bresp = burst_error ? RESP_SLVERR : '0;
  assign axi_rvalid = head_valid && read_active;
  assign axi_rid = burst_id;
  assign axi_rdata = head_data;
  assign axi_rresp = burst_error ? RESP_SLVERR : '0;
  assign axi_rlast = head_last;

  assign busy = (write_active || read_active) && !burst_error;
  assign error = error_pulse;
  assign perf_beat = beat_pulse;

  // The clock runs while a burst or an address handshake is under way, an
  // address is offered, or an event pulse still has to be cleared.
  assign clk_request = write_active || read_active || aw_ready || ar_ready || error_pulse || beat_pulse;

endmodule
