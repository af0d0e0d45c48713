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
  input  logic                                  test_mode,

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

  // decode of a request's kind
  logic [BANKS-1:0]         in_bank;
  logic                     in_merge;
  logic                     in_skip;
  logic [ST_SKID_DEPTH-1:0] slot_merge;
  logic [ST_SKID_DEPTH-1:0] slot_skip;

  assign in_bank = BANKS'(1) << in_word[WADDR_W-1:ROW_W];
  assign in_merge = in_we && in_be != '1 && in_be != '0;
  assign in_skip = in_we && in_be == '0;

  logic [ST_SKID_DEPTH-1:0] slot_write;

  assign slot_write = {ST_SKID_DEPTH{in_valid}} & write_slot;

  // Head candidates are the same entry, or the one behind it after a pop.
  // The request entering from the input register is switched in last, so
  // the store match stays off the slot select.
  logic                             stay_push;
  logic                             stay_valid;
  logic [BANKS-1:0]                 stay_bank;
  logic                             stay_we;
  logic                             stay_merge;
  logic                             stay_skip;
  logic [TAGS-1:0][QUEUE_DEPTH-1:0] stay_mask;
  logic                             advance_push;
  logic                             advance_valid;
  logic [BANKS-1:0]                 advance_bank;
  logic                             advance_we;
  logic                             advance_merge;
  logic                             advance_skip;
  logic [TAGS-1:0][QUEUE_DEPTH-1:0] advance_mask;

  always_comb begin
    stay_valid = 1'b0;
    stay_bank = '0;
    stay_we = 1'b0;
    stay_merge = 1'b0;
    stay_skip = 1'b0;
    stay_mask = '0;
    advance_valid = 1'b0;
    advance_bank = '0;
    advance_we = 1'b0;
    advance_merge = 1'b0;
    advance_skip = 1'b0;
    advance_mask = '0;
    for (int k = 0; k < ST_SKID_DEPTH; k++) begin
      stay_valid |= head_slot[k] && slot_valid[k];
      stay_bank |= {BANKS{head_slot[k]}} & (BANKS'(1) << slot_word[k][WADDR_W-1:ROW_W]);
      stay_we |= head_slot[k] && slot_we[k];
      stay_merge |= head_slot[k] && slot_merge[k];
      stay_skip |= head_slot[k] && slot_skip[k];
      stay_mask |= {TAGS*QUEUE_DEPTH{head_slot[k]}} & slot_mask[k];
      advance_valid |= next_slot[k] && slot_valid[k];
      advance_bank |= {BANKS{next_slot[k]}} & (BANKS'(1) << slot_word[k][WADDR_W-1:ROW_W]);
      advance_we |= next_slot[k] && slot_we[k];
      advance_merge |= next_slot[k] && slot_merge[k];
      advance_skip |= next_slot[k] && slot_skip[k];
      advance_mask |= {TAGS*QUEUE_DEPTH{next_slot[k]}} & slot_mask[k];
    end
  end

  assign stay_push = |(head_slot & slot_write);
  assign advance_push = |(next_slot & slot_write);

  // Only a queue's head slot can complete in a cycle, so each mask is split
  // per tag into the head bit and the rest. The late queue pop then passes
  // two gates before the register instead of a 64-input reduction.
  logic [TAGS-1:0] in_rest_clear;
  logic [TAGS-1:0] in_head_bit;
  logic [TAGS-1:0] stay_rest_clear;
  logic [TAGS-1:0] stay_head_bit;
  logic [TAGS-1:0] advance_rest_clear;
  logic [TAGS-1:0] advance_head_bit;
  logic            in_clear;
  logic            stay_clear;
  logic            advance_clear;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      in_rest_clear[t] = !(|(in_mask[t] & ~queue_head_slot[t]));
      in_head_bit[t] = |(in_mask[t] & queue_head_slot[t]);
      stay_rest_clear[t] = !(|(stay_mask[t] & ~queue_head_slot[t]));
      stay_head_bit[t] = |(stay_mask[t] & queue_head_slot[t]);
      advance_rest_clear[t] = !(|(advance_mask[t] & ~queue_head_slot[t]));
      advance_head_bit[t] = |(advance_mask[t] & queue_head_slot[t]);
    end
  end

  assign in_clear = &(in_rest_clear & (~in_head_bit | queue_pop));
  assign stay_clear = &(stay_rest_clear & (~stay_head_bit | queue_pop));
  assign advance_clear = &(advance_rest_clear & (~advance_head_bit | queue_pop));

  // next head fields
  logic             next_valid;
  logic [BANKS-1:0] next_bank;
  logic             next_we;
  logic             next_merge;
  logic             next_skip;
  logic             next_clear;

  always_comb begin
    if (pop) begin
      next_valid = advance_valid || advance_push;
      next_bank = advance_push ? in_bank : advance_bank;
      next_we = advance_push ? in_we : advance_we;
      next_merge = advance_push ? in_merge : advance_merge;
      next_skip = advance_push ? in_skip : advance_skip;
      next_clear = advance_push ? in_clear : advance_clear;
    end else begin
      next_valid = stay_valid || stay_push;
      next_bank = stay_push ? in_bank : stay_bank;
      next_we = stay_push ? in_we : stay_we;
      next_merge = stay_push ? in_merge : stay_merge;
      next_skip = stay_push ? in_skip : stay_skip;
      next_clear = stay_push ? in_clear : stay_clear;
    end
  end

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
        slot_valid[k] <= (slot_valid[k] && !(pop && head_slot[k])) || slot_write[k];
        slot_mask[k] <= (slot_write[k] ? in_mask : slot_mask[k]) & ~queue_done_slot;
      end
      if (in_valid) begin
        write_slot <= {write_slot[ST_SKID_DEPTH-2:0], write_slot[ST_SKID_DEPTH-1]};
      end
      if (pop) begin
        head_slot <= next_slot;
      end
      head_valid <= next_valid;
      head_clear <= next_clear;
      count <= next_count;
      st_req_ready <= 32'(next_count) + 32'(st_req_valid) <= READY_LIMIT;
    end
  end

  // slot contents, each slot on its own gated clock
  for (genvar k = 0; k < ST_SKID_DEPTH; k++) begin : g_slot
    logic               slot_clk;
    logic [WADDR_W-1:0] word;
    logic [BE_W-1:0]    be;
    logic               we;
    logic [DATA_W-1:0]  data;
    logic               src;
    logic               merge;
    logic               skip;

    vmu_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_write[k]),
      .test_en (test_mode),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= in_word;
      be <= in_be;
      we <= in_we;
      data <= in_data;
      src <= in_src;
      merge <= in_merge;
      skip <= in_skip;
    end

    assign slot_word[k] = word;
    assign slot_be[k] = be;
    assign slot_we[k] = we;
    assign slot_data[k] = data;
    assign slot_src[k] = src;
    assign slot_merge[k] = merge;
    assign slot_skip[k] = skip;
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
