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
  input  logic                                test_mode,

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

  // decode of an entry's kind
  logic [BANKS-1:0]       push_bank;
  logic                   push_merge;
  logic                   push_skip;
  logic [QUEUE_DEPTH-1:0] slot_merge;
  logic [QUEUE_DEPTH-1:0] slot_skip;

  assign push_bank = BANKS'(1) << push_word[WADDR_W-1:ROW_W];
  assign push_merge = push_we && push_be != '1 && push_be != '0;
  assign push_skip = push_we && push_be == '0;

  logic [QUEUE_DEPTH-1:0] slot_write;

  assign slot_write = {QUEUE_DEPTH{push}} & write_slot;

  // Head candidates are the same entry, or the one behind it after a pop.
  // Each is read from the stored slots, and the entry being enqueued is
  // switched in last, so the enqueue and its match stay off the slot select.
  logic                     stay_push;
  logic                     stay_valid;
  logic [BANKS-1:0]         stay_bank;
  logic                     stay_we;
  logic                     stay_merge;
  logic                     stay_skip;
  logic [ST_SKID_DEPTH-1:0] stay_wait;
  logic                     advance_push;
  logic                     advance_valid;
  logic [BANKS-1:0]         advance_bank;
  logic                     advance_we;
  logic                     advance_merge;
  logic                     advance_skip;
  logic [ST_SKID_DEPTH-1:0] advance_wait;

  always_comb begin
    stay_valid = 1'b0;
    stay_bank = '0;
    stay_we = 1'b0;
    stay_merge = 1'b0;
    stay_skip = 1'b0;
    stay_wait = '0;
    advance_valid = 1'b0;
    advance_bank = '0;
    advance_we = 1'b0;
    advance_merge = 1'b0;
    advance_skip = 1'b0;
    advance_wait = '0;
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      stay_valid |= head_slot[s] && slot_valid[s];
      stay_bank |= {BANKS{head_slot[s]}} & (BANKS'(1) << slot_word[s][WADDR_W-1:ROW_W]);
      stay_we |= head_slot[s] && slot_we[s];
      stay_merge |= head_slot[s] && slot_merge[s];
      stay_skip |= head_slot[s] && slot_skip[s];
      stay_wait |= {ST_SKID_DEPTH{head_slot[s]}} & slot_wait[s];
      advance_valid |= next_slot[s] && slot_valid[s];
      advance_bank |= {BANKS{next_slot[s]}} & (BANKS'(1) << slot_word[s][WADDR_W-1:ROW_W]);
      advance_we |= next_slot[s] && slot_we[s];
      advance_merge |= next_slot[s] && slot_merge[s];
      advance_skip |= next_slot[s] && slot_skip[s];
      advance_wait |= {ST_SKID_DEPTH{next_slot[s]}} & slot_wait[s];
    end
  end

  assign stay_push = |(head_slot & slot_write);
  assign advance_push = |(next_slot & slot_write);

  // next head fields
  logic             push_blocked;
  logic             stay_blocked;
  logic             advance_blocked;
  logic             next_valid;
  logic [BANKS-1:0] next_bank;
  logic             next_we;
  logic             next_merge;
  logic             next_skip;
  logic             next_blocked;

  assign push_blocked = |(push_wait & ~stream_done_slot);
  assign stay_blocked = stay_push ? push_blocked : |(stay_wait & ~stream_done_slot);
  assign advance_blocked = advance_push ? push_blocked : |(advance_wait & ~stream_done_slot);

  always_comb begin
    if (pop) begin
      next_valid = advance_valid || advance_push;
      next_bank = advance_push ? push_bank : advance_bank;
      next_we = advance_push ? push_we : advance_we;
      next_merge = advance_push ? push_merge : advance_merge;
      next_skip = advance_push ? push_skip : advance_skip;
      next_blocked = advance_blocked;
    end else begin
      next_valid = stay_valid || stay_push;
      next_bank = stay_push ? push_bank : stay_bank;
      next_we = stay_push ? push_we : stay_we;
      next_merge = stay_push ? push_merge : stay_merge;
      next_skip = stay_push ? push_skip : stay_skip;
      next_blocked = stay_blocked;
    end
  end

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
        slot_valid[s] <= (slot_valid[s] && !(pop && head_slot[s])) || slot_write[s];
        slot_wait[s] <= (slot_write[s] ? push_wait : slot_wait[s]) & ~stream_done_slot;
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

  // slot contents, each slot on its own gated clock
  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_slot
    logic               slot_clk;
    logic [WADDR_W-1:0] word;
    logic [BE_W-1:0]    be;
    logic               we;
    logic [LANE_W-1:0]  lane;
    logic [DATA_W-1:0]  data;
    logic               merge;
    logic               skip;

    vmu_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_write[s]),
      .test_en (test_mode),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= push_word;
      be <= push_be;
      we <= push_we;
      lane <= push_lane;
      data <= push_data;
      merge <= push_merge;
      skip <= push_skip;
    end

    assign slot_word[s] = word;
    assign slot_be[s] = be;
    assign slot_we[s] = we;
    assign slot_lane[s] = lane;
    assign slot_data[s] = data;
    assign slot_merge[s] = merge;
    assign slot_skip[s] = skip;
  end

  // head kind
  always_ff @(posedge clk) begin
    head_bank <= next_bank;
    head_we <= next_we;
    head_merge <= next_merge;
    head_skip <= next_skip;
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
