// Lane crossbar for microthread accesses. Each lane writes an accepted
// request into its queue for the destination slice, and each slice takes at
// most one queue head a cycle, round robin over the lanes, into its boundary
// register. A head goes only with a credit for its slice and tag, with a
// reserved return slot if it is a load, and not while the vector command in
// flight still has to issue its word. The lane with first place keeps it
// while its head waits only for a credit or a return slot. Responses come
// back through a return buffer per lane that takes one response from every
// slice in a cycle.
module vmu_xbar
  import vmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                ports_open,

  // lane request ports, after their clamps
  input  logic [LANES-1:0]                    lane_req_valid,
  output logic [LANES-1:0]                    lane_req_ready,
  input  logic [LANES-1:0][ADDR_W-1:0]        lane_req_addr,
  input  logic [LANES-1:0][DATA_W-1:0]        lane_req_wdata,
  input  logic [LANES-1:0][BE_W-1:0]          lane_req_be,
  input  logic [LANES-1:0]                    lane_req_we,
  input  logic [LANES-1:0][TAG_W-1:0]         lane_req_tag,

  // lane response ports
  output logic [LANES-1:0]                    lane_rsp_valid,
  output logic [LANES-1:0][DATA_W-1:0]        lane_rsp_data,
  output logic [LANES-1:0][TAG_W-1:0]         lane_rsp_tag,
  output logic [LANES-1:0][SLICE_W-1:0]       lane_rsp_slice,

  // slice microthread ports: boundary registers out, clamped signals in
  output logic [SLICES-1:0]                   mt_req_valid,
  output logic [SLICES-1:0][WADDR_W-1:0]      mt_req_addr,
  output logic [SLICES-1:0][DATA_W-1:0]       mt_req_wdata,
  output logic [SLICES-1:0][BE_W-1:0]         mt_req_be,
  output logic [SLICES-1:0]                   mt_req_we,
  output logic [SLICES-1:0][TAG_W-1:0]        mt_req_tag,
  output logic [SLICES-1:0][LANE_W-1:0]       mt_req_lane,
  input  logic [SLICES-1:0][TAGS-1:0]         mt_q_deq,
  input  logic [SLICES-1:0]                   mt_rsp_valid,
  input  logic [SLICES-1:0][DATA_W-1:0]       mt_rsp_data,
  input  logic [SLICES-1:0][TAG_W-1:0]        mt_rsp_tag,
  input  logic [SLICES-1:0][LANE_W-1:0]       mt_rsp_lane,

  // age against vector commands
  input  logic                                epoch,
  output logic [SLICES-1:0]                   old_pending,
  input  logic                                range_active,
  input  logic [WADDR_W-1:0]                  range_next,
  input  logic [WADDR_W-1:0]                  range_last,

  output logic                                busy,
  output logic [LANES-1:0]                    perf_mt_load,
  output logic [LANES-1:0]                    perf_mt_store
);

  localparam int VOQ_DEPTH = 3;
  localparam int PAYLOAD_W = DATA_W + BE_W + 1 + TAG_W;
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int SLOT_W = $clog2(RETURN_DEPTH);

  // lane acceptance
  logic [LANES-1:0] ready_q;
  logic [LANES-1:0] accept;

  assign lane_req_ready = ready_q & {LANES{ports_open && !rst}};
  assign accept = lane_req_valid & lane_req_ready;

  // range tracking
  // A row has been issued when range_next moved at the last edge. A request
  // accepted at the last edge gets the full range compare, once, in the
  // cycle after, and until then it is held if a command was in flight.
  logic [WADDR_W-1:0]              row_passed;
  logic                            row_moved;
  logic [WADDR_W-1:0]              range_span;
  logic [LANES-1:0][WADDR_W-1:0]   fresh_word;
  logic [LANES-1:0]                fresh_in_range;

  always_ff @(posedge clk) begin
    row_passed <= range_next;
  end

  assign row_moved = row_passed != range_next;
  assign range_span = range_last - range_next;

  for (genvar l = 0; l < LANES; l++) begin : g_fresh
    logic [WADDR_W-1:0] offset;

    always_ff @(posedge clk) begin
      fresh_word[l] <= lane_req_addr[l][ADDR_W-1:2];
    end

    assign offset = fresh_word[l] - range_next;
    assign fresh_in_range[l] = offset <= range_span;
  end

  // queues, one per lane and destination slice
  logic [LANES-1:0][SLICES-1:0]                push;
  logic [LANES-1:0][SLICES-1:0]                pop;
  logic [LANES-1:0][SLICES-1:0]                head_valid;
  logic [LANES-1:0][SLICES-1:0][WADDR_W-1:0]   head_word;
  logic [LANES-1:0][SLICES-1:0][PAYLOAD_W-1:0] head_payload;
  logic [LANES-1:0][SLICES-1:0]                head_epoch;
  logic [LANES-1:0][SLICES-1:0]                head_held;
  logic [LANES-1:0][SLICES-1:0]                queue_full;
  logic [LANES-1:0][SLICES-1:0]                queue_almost_full;
  logic [LANES-1:0][SLICES-1:0]                queue_old;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [PAYLOAD_W-1:0] payload;

    assign payload = {lane_req_wdata[l], lane_req_be[l], lane_req_we[l], lane_req_tag[l]};

    for (genvar s = 0; s < SLICES; s++) begin : g_dest
      assign push[l][s] = accept[l] && lane_req_addr[l][1:0] == SLICE_W'(s);

      vmu_xbar_queue #(
        .DEPTH     (VOQ_DEPTH),
        .PAYLOAD_W (PAYLOAD_W)
      ) u_queue (
        .clk            (clk),
        .rst            (rst),
        .push           (push[l][s]),
        .push_word      (lane_req_addr[l][ADDR_W-1:2]),
        .push_payload   (payload),
        .push_epoch     (epoch),
        .push_held      (range_active),
        .pop            (pop[l][s]),
        .epoch          (epoch),
        .range_active   (range_active),
        .row_moved      (row_moved),
        .row_passed     (row_passed),
        .fresh_in_range (fresh_in_range[l]),
        .head_valid     (head_valid[l][s]),
        .head_word      (head_word[l][s]),
        .head_payload   (head_payload[l][s]),
        .head_epoch     (head_epoch[l][s]),
        .head_held      (head_held[l][s]),
        .full           (queue_full[l][s]),
        .almost_full    (queue_almost_full[l][s]),
        .old            (queue_old[l][s])
      );
    end
  end

  // registered ready
  // Ready for the next cycle needs room in every queue of the lane, counting
  // this cycle's push and pop, since the next request may go to any slice.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        ready_q[l] <= &(pop[l] | ~(queue_full[l] | (queue_almost_full[l] & push[l])));
      end
    end
  end

  // credits per slice and tag
  logic [SLICES-1:0][TAGS-1:0]               deq_q;
  logic [SLICES-1:0][TAGS-1:0][CREDIT_W-1:0] credit;
  logic [SLICES-1:0][TAGS-1:0]               credit_ok;
  logic [SLICES-1:0][TAGS-1:0]               send;

  always_ff @(posedge clk) begin
    if (rst) begin
      deq_q <= '0;
    end else begin
      deq_q <= mt_q_deq;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_credit_slice
    for (genvar t = 0; t < TAGS; t++) begin : g_credit_tag
      logic [CREDIT_W-1:0] returned;

      assign returned = credit[s][t] + CREDIT_W'(deq_q[s][t]);

      always_ff @(posedge clk) begin
        if (rst) begin
          credit[s][t] <= CREDIT_W'(QUEUE_DEPTH);
          credit_ok[s][t] <= 1'b1;
        end else begin
          credit[s][t] <= returned - CREDIT_W'(send[s][t]);
          credit_ok[s][t] <= send[s][t] ? returned > CREDIT_W'(1) : returned != '0;
        end
      end
    end
  end

  // return slots
  // slots[l] is a thermometer of lane l's free return slots. A slice may
  // take a load of lane l only while the free count exceeds its rank, and
  // the ranks rotate every cycle, so four slices never take more loads of
  // one lane in a cycle than there are slots.
  logic [LANES-1:0][RETURN_DEPTH-1:0] slots;
  logic [1:0]                         rank_base;
  logic [LANES-1:0][SLICES-1:0]       slot_ok;
  logic [LANES-1:0][SLICES-1:0]       load_sent;
  logic [LANES-1:0]                   deliver;

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_base <= '0;
    end else begin
      rank_base <= rank_base + 2'd1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_slots
    logic [RETURN_DEPTH-1:0] freed;
    logic [RETURN_DEPTH-1:0] taken [SLICES+1];

    for (genvar s = 0; s < SLICES; s++) begin : g_rank
      logic [1:0] rank;

      assign rank = 2'(s) + rank_base;
      assign slot_ok[l][s] = slots[l][SLOT_W'(rank)];
    end

    assign freed = deliver[l] ? {slots[l][RETURN_DEPTH-2:0], 1'b1} : slots[l];
    assign taken[0] = freed;

    for (genvar s = 0; s < SLICES; s++) begin : g_take
      assign taken[s+1] = load_sent[l][s] ? {1'b0, taken[s][RETURN_DEPTH-1:1]} : taken[s];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slots[l] <= '1;
      end else begin
        slots[l] <= taken[SLICES];
      end
    end
  end

  // slice arbiters and boundary registers
  logic [SLICES-1:0] boundary_epoch;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [LANES-1:0]               request;
    logic [LANES-1:0]               grant;
    logic [LANES-1:0][TAG_W-1:0]    tag;
    logic [LANES-1:0]               we;
    logic [1:0]                     first;
    logic [LANES-1:0][LANES-1:0]    ahead;
    logic [LANES-1:0]               waiting;
    logic [WADDR_W-1:0]             word_sel;
    logic [PAYLOAD_W-1:0]           payload_sel;
    logic                           epoch_sel;
    logic [LANE_W-1:0]              lane_sel;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign tag[l] = head_payload[l][s][TAG_W-1:0];
      assign we[l] = head_payload[l][s][TAG_W];
      assign waiting[l] = head_valid[l][s] && !head_held[l][s];
      assign request[l] = waiting[l] && credit_ok[s][tag[l]] && (we[l] || slot_ok[l][s]);
    end

    // round robin: lane first has priority, then first + 1 and so on
    for (genvar l = 0; l < LANES; l++) begin : g_ahead
      for (genvar k = 0; k < LANES; k++) begin : g_other
        assign ahead[l][k] = 2'(k - first) < 2'(l - first);
      end

      assign grant[l] = request[l] && !(|(request & ahead[l]));
      assign pop[l][s] = grant[l];
      assign load_sent[l][s] = grant[l] && !we[l];
    end

    always_comb begin
      word_sel = '0;
      payload_sel = '0;
      epoch_sel = 1'b0;
      lane_sel = '0;
      for (int l = 0; l < LANES; l++) begin
        word_sel = word_sel | (head_word[l][s] & {WADDR_W{grant[l]}});
        payload_sel = payload_sel | (head_payload[l][s] & {PAYLOAD_W{grant[l]}});
        epoch_sel = epoch_sel | (head_epoch[l][s] && grant[l]);
        lane_sel = lane_sel | (LANE_W'(l) & {LANE_W{grant[l]}});
      end
    end

    always_comb begin
      for (int t = 0; t < TAGS; t++) begin
        send[s][t] = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          send[s][t] = send[s][t] || (grant[l] && tag[l] == TAG_W'(t));
        end
      end
    end

    // First place moves on once its lane is granted or has nothing that
    // could go. Jumping past each winner would let two lanes of one tag lose
    // every turn when two tags' credits come back in alternate cycles, as
    // they do beside a bank that two tags share.
    always_ff @(posedge clk) begin
      if (rst) begin
        first <= '0;
        mt_req_valid[s] <= 1'b0;
      end else begin
        if (grant[first] || !waiting[first]) begin
          first <= first + 2'd1;
        end
        mt_req_valid[s] <= |grant;
      end
    end

    // no grant gives all zero, so the fields need no enable
    always_ff @(posedge clk) begin
      mt_req_addr[s] <= word_sel;
      {mt_req_wdata[s], mt_req_be[s], mt_req_we[s], mt_req_tag[s]} <= payload_sel;
      mt_req_lane[s] <= lane_sel;
      boundary_epoch[s] <= epoch_sel;
    end
  end

  // top response registers
  logic [SLICES-1:0]               rsp_valid_q;
  logic [SLICES-1:0][DATA_W-1:0]   rsp_data_q;
  logic [SLICES-1:0][TAG_W-1:0]    rsp_tag_q;
  logic [SLICES-1:0][LANE_W-1:0]   rsp_lane_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= '0;
    end else begin
      rsp_valid_q <= mt_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= mt_rsp_data;
    rsp_tag_q <= mt_rsp_tag;
    rsp_lane_q <= mt_rsp_lane;
  end

  // return buffers and lane output registers
  for (genvar l = 0; l < LANES; l++) begin : g_return
    logic [SLICES-1:0] arriving;

    for (genvar s = 0; s < SLICES; s++) begin : g_arriving
      assign arriving[s] = rsp_valid_q[s] && rsp_lane_q[s] == LANE_W'(l);
    end

    vmu_xbar_return #(
      .DEPTH (RETURN_DEPTH)
    ) u_return (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (arriving),
      .in_data   (rsp_data_q),
      .in_tag    (rsp_tag_q),
      .deliver   (deliver[l]),
      .rsp_valid (lane_rsp_valid[l]),
      .rsp_data  (lane_rsp_data[l]),
      .rsp_tag   (lane_rsp_tag[l]),
      .rsp_slice (lane_rsp_slice[l])
    );
  end

  // age of the crossbar contents
  for (genvar s = 0; s < SLICES; s++) begin : g_old
    logic [LANES-1:0] lane_old;

    for (genvar l = 0; l < LANES; l++) begin : g_lane_old
      assign lane_old[l] = queue_old[l][s];
    end

    assign old_pending[s] = (|lane_old) || (mt_req_valid[s] && boundary_epoch[s] != epoch);
  end

  // activity
  logic [LANES-1:0] slots_reserved;

  for (genvar l = 0; l < LANES; l++) begin : g_reserved
    assign slots_reserved[l] = !slots[l][RETURN_DEPTH-1];
  end

  assign busy = (|head_valid) || (|mt_req_valid) || (|slots_reserved) || (|lane_rsp_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      perf_mt_load <= '0;
      perf_mt_store <= '0;
    end else begin
      perf_mt_load <= accept & ~lane_req_we;
      perf_mt_store <= accept & lane_req_we;
    end
  end

endmodule
