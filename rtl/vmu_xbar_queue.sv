// One lane's queue toward one slice. The head is always entry 0, so the
// slice arbiter reads it without a pointer mux. Each entry keeps the epoch
// it was accepted in and a hold flag for the vector command in flight.
module vmu_xbar_queue
  import vmu_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int PAYLOAD_W = DATA_W + BE_W + 1 + TAG_W
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 push,
  input  logic [WADDR_W-1:0]   push_word,
  input  logic [PAYLOAD_W-1:0] push_payload,
  input  logic                 push_epoch,
  input  logic                 push_held,
  input  logic                 pop,

  // range hold
  input  logic                 epoch,
  input  logic                 range_active,
  input  logic                 row_moved,
  input  logic [WADDR_W-1:0]   row_passed,
  input  logic                 fresh_in_range,

  output logic                 head_valid,
  output logic [WADDR_W-1:0]   head_word,
  output logic [PAYLOAD_W-1:0] head_payload,
  output logic                 head_epoch,
  output logic                 head_held,
  output logic                 full,
  output logic                 almost_full,
  output logic                 old
);

  logic [DEPTH-1:0]                valid;
  logic [DEPTH-1:0][WADDR_W-1:0]   word;
  logic [DEPTH-1:0][PAYLOAD_W-1:0] payload;
  logic [DEPTH-1:0]                entry_epoch;
  logic [DEPTH-1:0]                held;
  logic [DEPTH-1:0]                fresh;

  // hold release
  // A fresh entry was accepted at the last edge and takes the lane's full
  // range compare; older entries are released when their row is passed.
  logic [DEPTH-1:0] held_kept;

  for (genvar i = 0; i < DEPTH; i++) begin : g_hold
    assign held_kept[i] = held[i] && range_active && !(row_moved && row_passed == word[i]) && (!fresh[i] || fresh_in_range);
  end

  // write position and shift
  logic [DEPTH-1:0] load_new;
  logic [DEPTH-1:0] take_next;

  for (genvar i = 0; i < DEPTH; i++) begin : g_ctrl
    logic below;
    logic above;

    if (i == 0) begin : g_first
      assign below = 1'b1;
    end else begin : g_rest
      assign below = valid[i-1];
    end

    if (i == DEPTH - 1) begin : g_last
      assign above = 1'b0;
    end else begin : g_inner
      assign above = valid[i+1];
    end

    assign load_new[i] = push && (pop ? (valid[i] && !above) : (below && !valid[i]));
    assign take_next[i] = pop && !load_new[i];
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WADDR_W-1:0]   next_word;
    logic [PAYLOAD_W-1:0] next_payload;
    logic                 next_epoch;
    logic                 next_held;
    logic                 next_valid;

    if (i == DEPTH - 1) begin : g_last
      assign next_word = '0;
      assign next_payload = '0;
      assign next_epoch = 1'b0;
      assign next_held = 1'b0;
      assign next_valid = 1'b0;
    end else begin : g_inner
      assign next_word = word[i+1];
      assign next_payload = payload[i+1];
      assign next_epoch = entry_epoch[i+1];
      assign next_held = held_kept[i+1];
      assign next_valid = valid[i+1];
    end

    always_ff @(posedge clk) begin
      if (load_new[i]) begin
        word[i] <= push_word;
        payload[i] <= push_payload;
        entry_epoch[i] <= push_epoch;
      end else if (take_next[i]) begin
        word[i] <= next_word;
        payload[i] <= next_payload;
        entry_epoch[i] <= next_epoch;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[i] <= 1'b0;
        held[i] <= 1'b0;
        fresh[i] <= 1'b0;
      end else begin
        fresh[i] <= load_new[i];
        if (load_new[i]) begin
          valid[i] <= 1'b1;
          held[i] <= push_held;
        end else if (take_next[i]) begin
          valid[i] <= next_valid;
          held[i] <= next_held;
        end else begin
          held[i] <= held_kept[i];
        end
      end
    end
  end

  // head and status
  assign head_valid = valid[0];
  assign head_word = word[0];
  assign head_payload = payload[0];
  assign head_epoch = entry_epoch[0];
  assign head_held = held[0];
  assign full = valid[DEPTH-1];
  assign almost_full = valid[DEPTH-2];

  always_comb begin
    old = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      old = old || (valid[i] && entry_epoch[i] != epoch);
    end
  end

endmodule
