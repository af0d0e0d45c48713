// Stream input register and skid buffer. A stream request spends one cycle in
// the input register, where the store match compares it with the queues, and
// then enters the skid with its mask of older conflicting queue slots. Only
// the skid head is offered to the arbiter, and its fields, including whether
// its mask has emptied, are registers reloaded every cycle for the next head.
module vmu_slice_stream
  import vmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  srst,

  // stream port
  input  logic                                  st_req_valid,
  output logic                                  st_req_ready,
  input  logic                                  st_req_we,
  input  logic [WADDR_W-1:0]                    st_req_addr,
  input  logic [DATA_W-1:0]                     st_req_wdata,
  input  logic [BE_W-1:0]                       st_req_be,
  input  logic                                  st_req_src,

  // input register, for the store match
  output logic                                  in_valid,
  output logic [WADDR_W-1:0]                    in_word,
  output logic                                  in_we,
  input  logic [TAGS-1:0][QUEUE_DEPTH-1:0]      in_mask,

  // queue completions, which clear mask bits
  input  logic [TAGS-1:0]                       queue_pop,
  input  logic [TAGS-1:0][QUEUE_DEPTH-1:0]      queue_head_slot,

  // skid slots, for the store match
  output logic [ST_SKID_DEPTH-1:0]              slot_valid,
  output logic [ST_SKID_DEPTH-1:0][WADDR_W-1:0] slot_word,
  output logic [ST_SKID_DEPTH-1:0]              slot_we,
  output logic [ST_SKID_DEPTH-1:0]              write_slot,

  // head
  input  logic                                  pop,
  output logic [ST_SKID_DEPTH-1:0]              head_slot,
  output logic                                  head_valid,
  output logic [BANKS-1:0]                      head_bank,
  output logic                                  head_we,
  output logic                                  head_merge,
  output logic                                  head_skip,
  output logic                                  head_clear,
  output logic [ROW_W-1:0]                      head_row,
  output logic [BE_W-1:0]                       head_be,
  output logic [DATA_W-1:0]                     head_data,
  output logic                                  head_src
);

  // Ready is high only while the skid has room for every request already
  // in flight plus those the top may still send in the next ST_READY_LAG + 1
  // cycles, since the top sees ready up to ST_READY_LAG cycles late.
  localparam int READY_LIMIT = ST_SKID_DEPTH - ST_READY_LAG - 1;
  localparam int COUNT_W = $clog2(ST_SKID_DEPTH + 1);

  logic [DATA_W-1:0] in_data;
  logic [BE_W-1:0]   in_be;
  logic              in_src;

  // input register
  always_ff @(posedge clk) begin
    if (srst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= st_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= st_req_addr;
    in_we <= st_req_we;
    in_data <= st_req_wdata;
    in_be <= st_req_be;
    in_src <= st_req_src;
  end

  // skid slots
  logic [ST_SKID_DEPTH-1:0]                              next_slot;
  logic [ST_SKID_DEPTH-1:0][BE_W-1:0]                    slot_be;
  logic [ST_SKID_DEPTH-1:0][DATA_W-1:0]                  slot_data;
  logic [ST_SKID_DEPTH-1:0]                              slot_src;
  logic [ST_SKID_DEPTH-1:0][TAGS-1:0][QUEUE_DEPTH-1:0]   slot_mask;
  logic [TAGS-1:0][QUEUE_DEPTH-1:0]                      queue_done_slot;

  assign next_slot = {head_slot[ST_SKID_DEPTH-2:0], head_slot[ST_SKID_DEPTH-1]};

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      queue_done_slot[t] = {QUEUE_DEPTH{queue_pop[t]}} & queue_head_slot[t];
    end
  end

  // slots as they stand after this cycle's enqueue
  logic [ST_SKID_DEPTH-1:0]                            view_write;
  logic [ST_SKID_DEPTH-1:0]                            view_valid;
  logic [ST_SKID_DEPTH-1:0][WADDR_W-1:0]               view_word;
  logic [ST_SKID_DEPTH-1:0][BE_W-1:0]                  view_be;
  logic [ST_SKID_DEPTH-1:0]                            view_we;
  logic [ST_SKID_DEPTH-1:0][TAGS-1:0][QUEUE_DEPTH-1:0] view_mask;

  always_comb begin
    for (int k = 0; k < ST_SKID_DEPTH; k++) begin
      view_write[k] = in_valid && write_slot[k];
      view_valid[k] = slot_valid[k] || view_write[k];
      view_word[k] = view_write[k] ? in_word : slot_word[k];
      view_be[k] = view_write[k] ? in_be : slot_be[k];
      view_we[k] = view_write[k] ? in_we : slot_we[k];
      view_mask[k] = view_write[k] ? in_mask : slot_mask[k];
    end
  end

  // head candidates
  logic                             stay_valid;
  logic [WADDR_W-ROW_W-1:0]         stay_bank;
  logic [BE_W-1:0]                  stay_be;
  logic                             stay_we;
  logic [TAGS-1:0][QUEUE_DEPTH-1:0] stay_mask;
  logic                             advance_valid;
  logic [WADDR_W-ROW_W-1:0]         advance_bank;
  logic [BE_W-1:0]                  advance_be;
  logic                             advance_we;
  logic [TAGS-1:0][QUEUE_DEPTH-1:0] advance_mask;

  always_comb begin
    stay_valid = 1'b0;
    stay_bank = '0;
    stay_be = '0;
    stay_we = 1'b0;
    stay_mask = '0;
    advance_valid = 1'b0;
    advance_bank = '0;
    advance_be = '0;
    advance_we = 1'b0;
    advance_mask = '0;
    for (int k = 0; k < ST_SKID_DEPTH; k++) begin
      stay_valid |= head_slot[k] && view_valid[k];
      stay_bank |= {(WADDR_W-ROW_W){head_slot[k]}} & view_word[k][WADDR_W-1:ROW_W];
      stay_be |= {BE_W{head_slot[k]}} & view_be[k];
      stay_we |= head_slot[k] && view_we[k];
      stay_mask |= {TAGS*QUEUE_DEPTH{head_slot[k]}} & view_mask[k];
      advance_valid |= next_slot[k] && view_valid[k];
      advance_bank |= {(WADDR_W-ROW_W){next_slot[k]}} & view_word[k][WADDR_W-1:ROW_W];
      advance_be |= {BE_W{next_slot[k]}} & view_be[k];
      advance_we |= next_slot[k] && view_we[k];
      advance_mask |= {TAGS*QUEUE_DEPTH{next_slot[k]}} & view_mask[k];
    end
  end

  // Only a queue's head slot can complete in a cycle, so each candidate's
  // mask is split per tag into the head bit and the rest. The late pop then
  // passes two gates before the register instead of a 64-input reduction.
  logic [TAGS-1:0] stay_rest_clear;
  logic [TAGS-1:0] stay_head_bit;
  logic [TAGS-1:0] advance_rest_clear;
  logic [TAGS-1:0] advance_head_bit;
  logic            stay_clear;
  logic            advance_clear;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      stay_rest_clear[t] = !(|(stay_mask[t] & ~queue_head_slot[t]));
      stay_head_bit[t] = |(stay_mask[t] & queue_head_slot[t]);
      advance_rest_clear[t] = !(|(advance_mask[t] & ~queue_head_slot[t]));
      advance_head_bit[t] = |(advance_mask[t] & queue_head_slot[t]);
    end
  end

  assign stay_clear = &(stay_rest_clear & (~stay_head_bit | queue_pop));
  assign advance_clear = &(advance_rest_clear & (~advance_head_bit | queue_pop));

  // next head fields
  logic               next_valid;
  logic [WADDR_W-ROW_W-1:0] next_bank;
  logic [BE_W-1:0]    next_be;
  logic               next_we;

  assign next_valid = pop ? advance_valid : stay_valid;
  assign next_bank = pop ? advance_bank : stay_bank;
  assign next_be = pop ? advance_be : stay_be;
  assign next_we = pop ? advance_we : stay_we;

  // occupancy and ready
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] next_count;

  assign next_count = count + COUNT_W'(in_valid) - COUNT_W'(pop);

  // control state
  always_ff @(posedge clk) begin
    if (srst) begin
      slot_valid <= '0;
      slot_mask <= '0;
      write_slot <= ST_SKID_DEPTH'(1);
      head_slot <= ST_SKID_DEPTH'(1);
      head_valid <= 1'b0;
      head_clear <= 1'b0;
      count <= '0;
      st_req_ready <= 1'b0;
    end else begin
      for (int k = 0; k < ST_SKID_DEPTH; k++) begin
        slot_valid[k] <= (slot_valid[k] && !(pop && head_slot[k])) || view_write[k];
        slot_mask[k] <= view_mask[k] & ~queue_done_slot;
      end
      if (in_valid) begin
        write_slot <= {write_slot[ST_SKID_DEPTH-2:0], write_slot[ST_SKID_DEPTH-1]};
      end
      if (pop) begin
        head_slot <= next_slot;
      end
      head_valid <= next_valid;
      head_clear <= pop ? advance_clear : stay_clear;
      count <= next_count;
      st_req_ready <= 32'(next_count) + 32'(st_req_valid) <= READY_LIMIT;
    end
  end

  // slot contents
  always_ff @(posedge clk) begin
    for (int k = 0; k < ST_SKID_DEPTH; k++) begin
      if (view_write[k]) begin
        slot_word[k] <= in_word;
        slot_be[k] <= in_be;
        slot_we[k] <= in_we;
        slot_data[k] <= in_data;
        slot_src[k] <= in_src;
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
    head_be = '0;
    head_data = '0;
    head_src = 1'b0;
    for (int k = 0; k < ST_SKID_DEPTH; k++) begin
      head_row |= {ROW_W{head_slot[k]}} & slot_word[k][ROW_W-1:0];
      head_be |= {BE_W{head_slot[k]}} & slot_be[k];
      head_data |= {DATA_W{head_slot[k]}} & slot_data[k];
      head_src |= head_slot[k] && slot_src[k];
    end
  end

endmodule
