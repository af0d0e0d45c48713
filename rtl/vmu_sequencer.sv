// Power sequencer of the always-on top. It walks the block between off,
// parked and running toward the target in PWR_CTRL, one step at a time:
// park drains the top and the slices before it clamps them, power off and
// wake handshake with the package regulator, and start releases the slices
// from reset before the clamps and ports open. A reset that finds the slices
// running with the rail on lets them flush before it stops their clocks.
// Every output is a register, and only test_mode overrides four of them on
// the way out.
module vmu_sequencer
  import vmu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              por_rst_n,
  input  logic              test_mode,

  input  logic [1:0]        target,
  input  logic              vx_pwr_ack,
  output logic              vx_pwr_req,
  output logic              ack_sync,

  // drain status
  input  logic              top_busy,
  input  logic              vector_busy,
  input  logic [SLICES-1:0] slice_idle,

  // controls
  output logic              clamp_pass,
  output logic              slice_srst,
  output logic              slice_flush,
  output logic              slice_clk_en,
  output logic              lane_clk_en,
  output logic              lanes_open,
  output logic              vst_open,
  output logic              scratch_open,
  output logic [2:0]        state
);

  // state codes as PWR_STATUS shows them
  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] WAKING = 3'd1;
  localparam logic [2:0] PARKED = 3'd2;
  localparam logic [2:0] STARTING = 3'd3;
  localparam logic [2:0] RUNNING = 3'd4;
  localparam logic [2:0] PARKING = 3'd5;
  localparam logic [2:0] POWERING_OFF = 3'd6;
  localparam logic [2:0] RESET_WAIT = 3'd7;

  // step lengths in clk cycles
  localparam int IDLE_CYCLES = 8;
  localparam int CLOCK_STOP_CYCLES = 4;
  localparam int SETTLE_CYCLES = 16;
  localparam int SRST_CYCLES = 8;
  localparam int CLAMP_DELAY = 2;
  localparam int FLUSH_CYCLES = 20;

  localparam logic [4:0] IDLE_LAST = 5'(IDLE_CYCLES - 1);
  localparam logic [4:0] CLOCK_STOP_LAST = 5'(CLOCK_STOP_CYCLES - 1);
  localparam logic [4:0] SETTLE_LAST = 5'(SETTLE_CYCLES - 1);
  localparam logic [4:0] SRST_LAST = 5'(SRST_CYCLES - 1);
  localparam logic [4:0] CLAMP_LAST = 5'(SRST_CYCLES + CLAMP_DELAY - 1);
  localparam logic [4:0] OPEN_LAST = 5'(SRST_CYCLES + CLAMP_DELAY);

  logic [2:0] state_q;
  logic [2:0] state_d;
  logic [4:0] count_q;
  logic [4:0] count_d;
  logic       req_q;
  logic       req_d;
  logic       clamp_q;
  logic       clamp_d;
  logic       srst_q;
  logic       srst_d;
  logic       clk_en_q;
  logic       clk_en_d;
  logic       lanes_q;
  logic       lanes_d;
  logic       vst_q;
  logic       vst_d;
  logic       scratch_q;
  logic       scratch_d;
  logic       drained;
  logic [4:0] flush_count;
  logic [4:0] flush_count_d;
  logic       flush_start;
  logic       flushing;
  logic       flush_end;
  logic       flush_q;
  logic       want_off;
  logic       want_running;

  // regulator acknowledge
  vmu_sync2 u_ack_sync (
    .clk (clk),
    .d   (vx_pwr_ack),
    .q   (ack_sync)
  );

  assign want_off = target == 2'd0;
  assign want_running = target[1];
  assign drained = !top_busy && (&slice_idle);

  // next step
  always_comb begin
    state_d = state_q;
    count_d = count_q;
    req_d = req_q;
    clamp_d = clamp_q;
    srst_d = srst_q;
    clk_en_d = clk_en_q;
    lanes_d = lanes_q;
    vst_d = vst_q;
    scratch_d = scratch_q;

    case (state_q)
      // A reset may have cut a wake short, so with the rail requested the
      // settling count of WAKING runs again in full before PARKED.
      RESET_WAIT: begin
        if (req_q) begin
          state_d = WAKING;
          count_d = '0;
        end else if (!ack_sync) begin
          state_d = OFF;
        end
      end

      OFF: begin
        if (!want_off) begin
          state_d = WAKING;
          req_d = 1'b1;
          count_d = '0;
        end
      end

      WAKING: begin
        if (!ack_sync) begin
          count_d = '0;
        end else if (count_q == SETTLE_LAST) begin
          state_d = PARKED;
        end else begin
          count_d = count_q + 5'd1;
        end
      end

      // A flush keeps the slice clock running until it ends, and parked
      // is left at the earliest at the edge that ends it.
      PARKED: begin
        if (flush_count > 5'd1) begin
          state_d = PARKED;
        end else if (want_off) begin
          state_d = POWERING_OFF;
          req_d = 1'b0;
        end else if (want_running) begin
          state_d = STARTING;
          clk_en_d = 1'b1;
          count_d = '0;
        end
      end

      POWERING_OFF: begin
        if (!ack_sync) begin
          state_d = OFF;
        end
      end

      STARTING: begin
        count_d = count_q + 5'd1;
        if (count_q == SRST_LAST) begin
          srst_d = 1'b0;
        end
        if (count_q == CLAMP_LAST) begin
          clamp_d = 1'b1;
        end
        if (count_q == OPEN_LAST) begin
          state_d = RUNNING;
          lanes_d = 1'b1;
          vst_d = 1'b1;
          scratch_d = 1'b1;
        end
      end

      RUNNING: begin
        if (!want_running) begin
          state_d = PARKING;
          lanes_d = 1'b0;
          scratch_d = 1'b0;
          count_d = '0;
        end
      end

      // The clamp register tells the two halves of the park apart: open
      // while the top and the slices drain, closed while the slices sit
      // in reset before their clocks stop.
      PARKING: begin
        vst_d = vst_q && vector_busy;
        if (clamp_q) begin
          if (!drained) begin
            count_d = '0;
          end else if (count_q == IDLE_LAST) begin
            clamp_d = 1'b0;
            srst_d = 1'b1;
            count_d = '0;
          end else begin
            count_d = count_q + 5'd1;
          end
        end else if (count_q == CLOCK_STOP_LAST) begin
          state_d = PARKED;
          clk_en_d = 1'b0;
        end else begin
          count_d = count_q + 5'd1;
        end
      end
    endcase
  end

  // slice flush
  // A reset that finds the slices out of reset with their clock running and
  // the rail requested keeps the clock on and srst low for FLUSH_CYCLES
  // edges, with flush high: the slices drop their queued microthread
  // requests and finish every stream request that they have taken, which
  // then cannot be lost. The clamps close at once as before. After the
  // shortest reset the flush ends no later than the edge at which the
  // sequencer can first leave parked, so the restart keeps its timing.
  assign flushing = flush_count != '0;
  assign flush_start = rst && !flushing && clk_en_q && !srst_q && req_q;
  assign flush_end = flushing && flush_count_d == '0;

  always_comb begin
    if (!req_q) begin
      flush_count_d = '0;
    end else if (flush_start) begin
      flush_count_d = 5'(FLUSH_CYCLES);
    end else if (flushing) begin
      flush_count_d = flush_count - 5'd1;
    end else begin
      flush_count_d = '0;
    end
  end

  always_ff @(posedge clk) begin
    flush_count <= flush_count_d;
    flush_q <= flush_count_d != '0;
  end

  // state and controls
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= RESET_WAIT;
      count_q <= '0;
      srst_q <= flush_count_d == '0;
      clk_en_q <= flush_count_d != '0;
      lanes_q <= 1'b0;
      vst_q <= 1'b0;
      scratch_q <= 1'b0;
    end else begin
      state_q <= state_d;
      count_q <= count_d;
      // A start that begins at the end of a flush keeps the clock on and
      // gives the slices srst from the next edge, as any start does.
      if (flush_end) begin
        srst_q <= 1'b1;
        clk_en_q <= state_d == STARTING;
      end else begin
        srst_q <= srst_d;
        clk_en_q <= clk_en_d;
      end
      lanes_q <= lanes_d;
      vst_q <= vst_d;
      scratch_q <= scratch_d;
    end
  end

  // The rail request survives rst, because dropping or raising it in the
  // middle of a handshake would switch the rail under a live scratchpad.
  // Only the power-on reset clears it, asynchronously.
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      req_q <= 1'b0;
    end else if (!rst) begin
      req_q <= req_d;
    end
  end

  // The clamps close asynchronously on power-on reset, in the same instant
  // as the rail request falls.
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      clamp_q <= 1'b0;
    end else if (rst) begin
      clamp_q <= 1'b0;
    end else begin
      clamp_q <= clamp_d;
    end
  end

  // test overrides
  assign vx_pwr_req = req_q || test_mode;

  // The clamp enable is one kit cell that synthesis keeps, so that every
  // clamp hangs on a single driver and synthesis cannot clone the gate.
  OR2x2_ASAP7_75t_R u_clamp_enable (
    .A (clamp_q),
    .B (test_mode),
    .Y (clamp_pass)
  );
  assign slice_srst = srst_q && !test_mode;
  assign slice_flush = flush_q && !test_mode;

  assign slice_clk_en = clk_en_q;
  assign lane_clk_en = (state_q == STARTING) || (state_q == RUNNING) || (state_q == PARKING);
  assign lanes_open = lanes_q;
  assign vst_open = vst_q;
  assign scratch_open = scratch_q;
  assign state = state_q;

endmodule
