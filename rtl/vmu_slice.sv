// Scratchpad slice: four 256x64 banks behind eight per-tag microthread queues
// and an in-order stream port. Every request spends one cycle in an input
// register, where the store match runs, and is offered to the bank arbiter
// from the head of its queue or of the skid in the next cycle, so the SRAM
// address is driven two cycles after the request reaches the pins and the
// read data leaves from the output registers two cycles later. After a
// reset the sequencer holds flush high for a while with the clock running:
// the queues then drop their requests and the stream finishes the requests
// it has taken.
module vmu_slice
  import vmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    srst,
  input  logic                    flush,

  // microthread requests from the crossbar
  input  logic                    mt_req_valid,
  input  logic [WADDR_W-1:0]      mt_req_addr,
  input  logic [DATA_W-1:0]       mt_req_wdata,
  input  logic [BE_W-1:0]         mt_req_be,
  input  logic                    mt_req_we,
  input  logic [TAG_W-1:0]        mt_req_tag,
  input  logic [LANE_W-1:0]       mt_req_lane,
  output logic [TAGS-1:0]         mt_q_deq,

  // microthread load responses
  output logic                    mt_rsp_valid,
  output logic [DATA_W-1:0]       mt_rsp_data,
  output logic [TAG_W-1:0]        mt_rsp_tag,
  output logic [LANE_W-1:0]       mt_rsp_lane,

  // stream port from the burst unit and the DMA engine
  input  logic                    st_req_valid,
  output logic                    st_req_ready,
  input  logic                    st_req_we,
  input  logic [WADDR_W-1:0]      st_req_addr,
  input  logic [DATA_W-1:0]       st_req_wdata,
  input  logic [BE_W-1:0]         st_req_be,
  input  logic                    st_req_src,
  output logic                    st_rsp_valid,
  output logic [DATA_W-1:0]       st_rsp_data,
  output logic                    st_rsp_src,

  output logic                    idle,

  // test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // flush, registered at the pin
  logic flush_q;

  always_ff @(posedge clk) begin
    if (srst) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush;
    end
  end

  // microthread input register
  logic               thread_valid;
  logic [WADDR_W-1:0] thread_word;
  logic [DATA_W-1:0]  thread_data;
  logic [BE_W-1:0]    thread_be;
  logic               thread_we;
  logic [TAG_W-1:0]   thread_tag;
  logic [LANE_W-1:0]  thread_lane;

  always_ff @(posedge clk) begin
    if (srst) begin
      thread_valid <= 1'b0;
    end else begin
      thread_valid <= mt_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    thread_word <= mt_req_addr;
    thread_data <= mt_req_wdata;
    thread_be <= mt_req_be;
    thread_we <= mt_req_we;
    thread_tag <= mt_req_tag;
    thread_lane <= mt_req_lane;
  end

  // queue and skid state
  logic [TAGS-1:0][QUEUE_DEPTH-1:0]              queue_valid;
  logic [TAGS-1:0][QUEUE_DEPTH-1:0][WADDR_W-1:0] queue_word;
  logic [TAGS-1:0][QUEUE_DEPTH-1:0]              queue_we;
  logic [TAGS-1:0][QUEUE_DEPTH-1:0]              queue_head_slot;
  logic [TAGS-1:0]                               queue_pop;
  logic [TAGS-1:0]                               head_valid;
  logic [TAGS-1:0][BANKS-1:0]                    head_bank;
  logic [TAGS-1:0]                               head_we;
  logic [TAGS-1:0]                               head_merge;
  logic [TAGS-1:0]                               head_skip;
  logic [TAGS-1:0]                               head_blocked;
  logic [TAGS-1:0][ROW_W-1:0]                    head_row;
  logic [TAGS-1:0][LANE_W-1:0]                   head_lane;
  logic [TAGS-1:0][BE_W-1:0]                     head_be;
  logic [TAGS-1:0][DATA_W-1:0]                   head_data;

  logic                                          stream_in_valid;
  logic [WADDR_W-1:0]                            stream_in_word;
  logic                                          stream_in_we;
  logic [TAGS-1:0][QUEUE_DEPTH-1:0]              stream_mask;
  logic [ST_SKID_DEPTH-1:0]                      skid_valid;
  logic [ST_SKID_DEPTH-1:0][WADDR_W-1:0]         skid_word;
  logic [ST_SKID_DEPTH-1:0]                      skid_we;
  logic [ST_SKID_DEPTH-1:0]                      skid_write_slot;
  logic [ST_SKID_DEPTH-1:0]                      skid_head_slot;
  logic [ST_SKID_DEPTH-1:0]                      skid_done_slot;
  logic [ST_SKID_DEPTH-1:0]                      thread_wait;
  logic                                          stream_pop;
  logic                                          stream_valid;
  logic [BANKS-1:0]                              stream_bank;
  logic                                          stream_we;
  logic                                          stream_merge;
  logic                                          stream_skip;
  logic                                          stream_clear;
  logic [ROW_W-1:0]                              stream_row;
  logic [BE_W-1:0]                               stream_be;
  logic [DATA_W-1:0]                             stream_data;
  logic                                          stream_src;

  assign skid_done_slot = {ST_SKID_DEPTH{stream_pop}} & skid_head_slot;

  // store match
  vmu_slice_match u_match (
    .stream_valid    (stream_in_valid),
    .stream_word     (stream_in_word),
    .stream_we       (stream_in_we),
    .queue_valid     (queue_valid),
    .queue_word      (queue_word),
    .queue_we        (queue_we),
    .stream_mask     (stream_mask),
    .thread_valid    (thread_valid),
    .thread_word     (thread_word),
    .thread_we       (thread_we),
    .skid_valid      (skid_valid),
    .skid_word       (skid_word),
    .skid_we         (skid_we),
    .skid_write_slot (skid_write_slot),
    .skid_done_slot  (skid_done_slot),
    .thread_wait     (thread_wait)
  );

  // microthread queues
  for (genvar t = 0; t < TAGS; t++) begin : g_queue
    vmu_slice_queue u_queue (
      .clk              (clk),
      .srst             (srst),
      .test_mode        (test_mode),
      .push             (thread_valid && thread_tag == TAG_W'(t)),
      .push_word        (thread_word),
      .push_data        (thread_data),
      .push_be          (thread_be),
      .push_we          (thread_we),
      .push_lane        (thread_lane),
      .push_wait        (thread_wait),
      .pop              (queue_pop[t]),
      .stream_done_slot (skid_done_slot),
      .slot_valid       (queue_valid[t]),
      .slot_word        (queue_word[t]),
      .slot_we          (queue_we[t]),
      .head_slot        (queue_head_slot[t]),
      .head_valid       (head_valid[t]),
      .head_bank        (head_bank[t]),
      .head_we          (head_we[t]),
      .head_merge       (head_merge[t]),
      .head_skip        (head_skip[t]),
      .head_blocked     (head_blocked[t]),
      .head_row         (head_row[t]),
      .head_lane        (head_lane[t]),
      .head_be          (head_be[t]),
      .head_data        (head_data[t])
    );
  end

  // stream input and skid
  vmu_slice_stream u_stream (
    .clk             (clk),
    .srst            (srst),
    .test_mode       (test_mode),
    .st_req_valid    (st_req_valid),
    .st_req_ready    (st_req_ready),
    .st_req_we       (st_req_we),
    .st_req_addr     (st_req_addr),
    .st_req_wdata    (st_req_wdata),
    .st_req_be       (st_req_be),
    .st_req_src      (st_req_src),
    .in_valid        (stream_in_valid),
    .in_word         (stream_in_word),
    .in_we           (stream_in_we),
    .in_mask         (stream_mask),
    .queue_pop       (queue_pop),
    .queue_head_slot (queue_head_slot),
    .slot_valid      (skid_valid),
    .slot_word       (skid_word),
    .slot_we         (skid_we),
    .write_slot      (skid_write_slot),
    .pop             (stream_pop),
    .head_slot       (skid_head_slot),
    .head_valid      (stream_valid),
    .head_bank       (stream_bank),
    .head_we         (stream_we),
    .head_merge      (stream_merge),
    .head_skip       (stream_skip),
    .head_clear      (stream_clear),
    .head_row        (stream_row),
    .head_be         (stream_be),
    .head_data       (stream_data),
    .head_src        (stream_src)
  );

  // bank arbiter
  logic [BANKS-1:0][TAGS:0] bank_select;
  logic [BANKS-1:0]         bank_ce;
  logic [BANKS-1:0]         bank_we;
  logic [BANKS-1:0]         bank_merge;
  logic [TAGS-1:0]          load_grant;
  logic                     stream_read;
  logic                     arbiter_busy;

  vmu_slice_arbiter u_arbiter (
    .clk          (clk),
    .srst         (srst),
    .flush        (flush_q),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .head_we      (head_we),
    .head_merge   (head_merge),
    .head_skip    (head_skip),
    .head_blocked (head_blocked),
    .stream_valid (stream_valid),
    .stream_bank  (stream_bank),
    .stream_we    (stream_we),
    .stream_merge (stream_merge),
    .stream_skip  (stream_skip),
    .stream_clear (stream_clear),
    .queue_pop    (queue_pop),
    .stream_pop   (stream_pop),
    .bank_select  (bank_select),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_merge   (bank_merge),
    .load_grant   (load_grant),
    .stream_read  (stream_read),
    .busy         (arbiter_busy)
  );

  // banks
  logic [BANKS-1:0][DATA_W-1:0] rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vmu_slice_bank u_bank (
      .clk    (clk),
      .select (bank_select[b]),
      .row    ({stream_row, head_row}),
      .be     ({stream_be, head_be}),
      .data   ({stream_data, head_data}),
      .ce     (bank_ce[b]),
      .we     (bank_we[b]),
      .merge  (bank_merge[b]),
      .rdata  (rdata[b])
    );
  end

  // responses
  logic response_busy;

  vmu_slice_response u_response (
    .clk          (clk),
    .srst         (srst),
    .load_grant   (load_grant),
    .head_bank    (head_bank),
    .head_lane    (head_lane),
    .stream_read  (stream_read),
    .stream_bank  (stream_bank),
    .stream_src   (stream_src),
    .rdata        (rdata),
    .mt_rsp_valid (mt_rsp_valid),
    .mt_rsp_data  (mt_rsp_data),
    .mt_rsp_tag   (mt_rsp_tag),
    .mt_rsp_lane  (mt_rsp_lane),
    .st_rsp_valid (st_rsp_valid),
    .st_rsp_data  (st_rsp_data),
    .st_rsp_src   (st_rsp_src),
    .busy         (response_busy)
  );

  // dequeue pulses and idle
  always_ff @(posedge clk) begin
    if (srst) begin
      mt_q_deq <= '0;
      idle <= 1'b0;
    end else begin
      mt_q_deq <= queue_pop;
      idle <= !(mt_req_valid || st_req_valid || thread_valid || stream_in_valid || |queue_valid || |skid_valid || arbiter_busy || response_busy || |mt_q_deq);
    end
  end

  // Scan chains are stitched after synthesis, which replaces this tie.
  assign scan_out = '0;

endmodule
