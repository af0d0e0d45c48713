// Store match, in both directions. The stream request in its input register
// is compared with every queue slot, all of which are older than it, and the
// microthread request in its input register with every skid entry and the
// stream input register, all of which are older than it.
module vmu_slice_match
  import vmu_pkg::*;
(
  // stream input register against the queues
  input  logic                                         stream_valid,
  input  logic [WADDR_W-1:0]                           stream_word,
  input  logic                                         stream_we,
  input  logic [TAGS-1:0][QUEUE_DEPTH-1:0]             queue_valid,
  input  logic [TAGS-1:0][QUEUE_DEPTH-1:0][WADDR_W-1:0] queue_word,
  input  logic [TAGS-1:0][QUEUE_DEPTH-1:0]             queue_we,
  output logic [TAGS-1:0][QUEUE_DEPTH-1:0]             stream_mask,

  // microthread input register against the skid
  input  logic                                         thread_valid,
  input  logic [WADDR_W-1:0]                           thread_word,
  input  logic                                         thread_we,
  input  logic [ST_SKID_DEPTH-1:0]                     skid_valid,
  input  logic [ST_SKID_DEPTH-1:0][WADDR_W-1:0]        skid_word,
  input  logic [ST_SKID_DEPTH-1:0]                     skid_we,
  input  logic [ST_SKID_DEPTH-1:0]                     skid_write_slot,
  input  logic [ST_SKID_DEPTH-1:0]                     skid_done_slot,
  output logic [ST_SKID_DEPTH-1:0]                     thread_wait
);

  // a load meeting a load is no conflict
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        stream_mask[t][s] = stream_valid && queue_valid[t][s] && queue_word[t][s] == stream_word && (queue_we[t][s] || stream_we);
      end
    end
  end

  // the stream request in its input register enters the skid at its write slot
  logic stream_hit;

  assign stream_hit = stream_valid && stream_word == thread_word && (stream_we || thread_we);

  always_comb begin
    for (int k = 0; k < ST_SKID_DEPTH; k++) begin
      thread_wait[k] = thread_valid && ((skid_valid[k] && !skid_done_slot[k] && skid_word[k] == thread_word && (skid_we[k] || thread_we)) || (skid_write_slot[k] && stream_hit));
    end
  end

endmodule
