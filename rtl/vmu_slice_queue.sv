// One microthread tag's queue. Entries stay in fixed slots between enqueue and
// completion, so the store match can name an entry by its slot, and the head
// moves round the slots. The head's arbitration fields are registers that are
// reloaded every cycle from whichever entry will be the head next, so the
// grant reads flops only.
module vmu_slice_queue
  import vmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                srst,

  // enqueue from the microthread input register
  input  logic                                push,
  input  logic [WADDR_W-1:0]                  push_word,
  input  logic [DATA_W-1:0]                   push_data,
  input  logic [BE_W-1:0]                     push_be,
  input  logic                                push_we,
  input  logic [LANE_W-1:0]                   push_lane,
  input  logic [ST_SKID_DEPTH-1:0]            push_wait,

  // completions
  input  logic                                pop,
  input  logic [ST_SKID_DEPTH-1:0]            stream_done_slot,

  // slots, for the store match
  output logic [QUEUE_DEPTH-1:0]              slot_valid,
  output logic [QUEUE_DEPTH-1:0][WADDR_W-1:0] slot_word,
  output logic [QUEUE_DEPTH-1:0]              slot_we,

  // head
  output logic [QUEUE_DEPTH-1:0]              head_slot,
  output logic                                head_valid,
  output logic [BANKS-1:0]                    head_bank,
  output logic                                head_we,
  output logic                                head_merge,
  output logic                                head_skip,
  output logic                                head_blocked,
  output logic [ROW_W-1:0]                    head_row,
  output logic [LANE_W-1:0]                   head_lane,
  output logic [BE_W-1:0]                     head_be,
  output logic [DATA_W-1:0]                   head_data
);

  logic [QUEUE_DEPTH-1:0]                    write_slot;
  logic [QUEUE_DEPTH-1:0]                    next_slot;
  logic [QUEUE_DEPTH-1:0][BE_W-1:0]          slot_be;
  logic [QUEUE_DEPTH-1:0][LANE_W-1:0]        slot_lane;
  logic [QUEUE_DEPTH-1:0][DATA_W-1:0]        slot_data;
  logic [QUEUE_DEPTH-1:0][ST_SKID_DEPTH-1:0] slot_wait;

  assign next_slot = {head_slot[QUEUE_DEPTH-2:0], head_slot[QUEUE_DEPTH-1]};

  // slots as they stand after this cycle's enqueue
  logic [QUEUE_DEPTH-1:0]                    view_write;
  logic [QUEUE_DEPTH-1:0]                    view_valid;
  logic [QUEUE_DEPTH-1:0][WADDR_W-1:0]       view_word;
  logic [QUEUE_DEPTH-1:0][BE_W-1:0]          view_be;
  logic [QUEUE_DEPTH-1:0]                    view_we;
  logic [QUEUE_DEPTH-1:0][ST_SKID_DEPTH-1:0] view_wait;

  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      view_write[s] = push && write_slot[s];
      view_valid[s] = slot_valid[s] || view_write[s];
      view_word[s] = view_write[s] ? push_word : slot_word[s];
      view_be[s] = view_write[s] ? push_be : slot_be[s];
      view_we[s] = view_write[s] ? push_we : slot_we[s];
      view_wait[s] = view_write[s] ? push_wait : slot_wait[s];
    end
  end

  // head candidates: the same entry, or the one behind it after a pop
  logic                     stay_valid;
  logic [WADDR_W-ROW_W-1:0] stay_bank;
  logic [BE_W-1:0]          stay_be;
  logic                     stay_we;
  logic [ST_SKID_DEPTH-1:0] stay_wait;
  logic                     advance_valid;
  logic [WADDR_W-ROW_W-1:0] advance_bank;
  logic [BE_W-1:0]          advance_be;
  logic                     advance_we;
  logic [ST_SKID_DEPTH-1:0] advance_wait;

  always_comb begin
    stay_valid = 1'b0;
    stay_bank = '0;
    stay_be = '0;
    stay_we = 1'b0;
    stay_wait = '0;
    advance_valid = 1'b0;
    advance_bank = '0;
    advance_be = '0;
    advance_we = 1'b0;
    advance_wait = '0;
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      stay_valid |= head_slot[s] && view_valid[s];
      stay_bank |= {(WADDR_W-ROW_W){head_slot[s]}} & view_word[s][WADDR_W-1:ROW_W];
      stay_be |= {BE_W{head_slot[s]}} & view_be[s];
      stay_we |= head_slot[s] && view_we[s];
      stay_wait |= {ST_SKID_DEPTH{head_slot[s]}} & view_wait[s];
      advance_valid |= next_slot[s] && view_valid[s];
      advance_bank |= {(WADDR_W-ROW_W){next_slot[s]}} & view_word[s][WADDR_W-1:ROW_W];
      advance_be |= {BE_W{next_slot[s]}} & view_be[s];
      advance_we |= next_slot[s] && view_we[s];
      advance_wait |= {ST_SKID_DEPTH{next_slot[s]}} & view_wait[s];
    end
  end

  // next head fields
  logic               next_valid;
  logic [WADDR_W-ROW_W-1:0] next_bank;
  logic [BE_W-1:0]    next_be;
  logic               next_we;
  logic               next_blocked;

  assign next_valid = pop ? advance_valid : stay_valid;
  assign next_bank = pop ? advance_bank : stay_bank;
  assign next_be = pop ? advance_be : stay_be;
  assign next_we = pop ? advance_we : stay_we;
  assign next_blocked = pop ? |(advance_wait & ~stream_done_slot) : |(stay_wait & ~stream_done_slot);

  // control state
  always_ff @(posedge clk) begin
    if (srst) begin
      slot_valid <= '0;
      slot_wait <= '0;
      write_slot <= QUEUE_DEPTH'(1);
      head_slot <= QUEUE_DEPTH'(1);
      head_valid <= 1'b0;
      head_blocked <= 1'b0;
    end else begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        slot_valid[s] <= (slot_valid[s] && !(pop && head_slot[s])) || view_write[s];
        slot_wait[s] <= view_wait[s] & ~stream_done_slot;
      end
      if (push) begin
        write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        head_slot <= next_slot;
      end
      head_valid <= next_valid;
      head_blocked <= next_blocked;
    end
  end

  // slot contents
  always_ff @(posedge clk) begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      if (view_write[s]) begin
        slot_word[s] <= push_word;
        slot_be[s] <= push_be;
        slot_we[s] <= push_we;
        slot_lane[s] <= push_lane;
        slot_data[s] <= push_data;
      end
    end
  end

  // head decode
  always_ff @(posedge clk) begin
    head_bank <= BANKS'(1) << next_bank;
    head_we <= next_we;
    head_merge <= next_we && next_be != '1 && next_be != '0;
    head_skip <= next_we && next_be == '0;
  end

  // head data, read by slot
  always_comb begin
    head_row = '0;
    head_lane = '0;
    head_be = '0;
    head_data = '0;
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      head_row |= {ROW_W{head_slot[s]}} & slot_word[s][ROW_W-1:0];
      head_lane |= {LANE_W{head_slot[s]}} & slot_lane[s];
      head_be |= {BE_W{head_slot[s]}} & slot_be[s];
      head_data |= {DATA_W{head_slot[s]}} & slot_data[s];
    end
  end

endmodule
