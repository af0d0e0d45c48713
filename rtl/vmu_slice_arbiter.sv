// Bank arbiter. The stream head takes its bank first, then the queue heads
// share the other banks in a least-recently-granted order: a tag that is
// granted goes behind every tag that was not, so a head that can be
// granted waits for at most seven grants to other tags. A read-modify-write
// owns its bank for the cycle after its read. A head that has lost its bank
// to the stream STARVE_LIMIT cycles in a row reserves that bank for one
// cycle, which stalls the stream. While flush is high every queue head is
// dropped without a bank access, and the stream head no longer waits for
// older queue entries.
module vmu_slice_arbiter
  import vmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              srst,
  input  logic                              flush,

  // queue heads
  input  logic [TAGS-1:0]                   head_valid,
  input  logic [TAGS-1:0][BANKS-1:0]        head_bank,
  input  logic [TAGS-1:0]                   head_we,
  input  logic [TAGS-1:0]                   head_merge,
  input  logic [TAGS-1:0]                   head_skip,
  input  logic [TAGS-1:0]                   head_blocked,

  // stream head
  input  logic                              stream_valid,
  input  logic [BANKS-1:0]                  stream_bank,
  input  logic                              stream_we,
  input  logic                              stream_merge,
  input  logic                              stream_skip,
  input  logic                              stream_clear,

  // completions
  output logic [TAGS-1:0]                   queue_pop,
  output logic                              stream_pop,

  // bank control; source TAGS is the stream
  output logic [BANKS-1:0][TAGS:0]          bank_select,
  output logic [BANKS-1:0]                  bank_ce,
  output logic [BANKS-1:0]                  bank_we,
  output logic [BANKS-1:0]                  bank_merge,

  // reads granted this cycle
  output logic [TAGS-1:0]                   load_grant,
  output logic                              stream_read,

  output logic                              busy
);

  localparam int STARVE_W = $clog2(STARVE_LIMIT + 1);

  // least-recently-granted order
  // Head j is ahead of head i when ahead[i][j] is set. Granted tags move
  // behind every tag that was not granted and keep their order among
  // themselves, so the matrix stays a total order. It is a register, so
  // that the arbitration reads flops.
  logic [TAGS-1:0][TAGS-1:0] ahead;
  logic [TAGS-1:0][TAGS-1:0] next_ahead;
  logic [TAGS-1:0]           grant;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      for (int j = 0; j < TAGS; j++) begin
        if (i == j) begin
          next_ahead[i][j] = 1'b0;
        end else if (grant[i] && !grant[j]) begin
          next_ahead[i][j] = 1'b1;
        end else if (grant[j] && !grant[i]) begin
          next_ahead[i][j] = 1'b0;
        end else begin
          next_ahead[i][j] = ahead[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      for (int i = 0; i < TAGS; i++) begin
        for (int j = 0; j < TAGS; j++) begin
          ahead[i][j] <= j < i;
        end
      end
    end else begin
      ahead <= next_ahead;
    end
  end

  // read-modify-write lock
  logic [BANKS-1:0]         lock;
  logic [BANKS-1:0][TAGS:0] lock_owner;
  logic [TAGS:0]            lock_done;

  always_comb begin
    lock_done = '0;
    for (int b = 0; b < BANKS; b++) begin
      lock_done |= {(TAGS + 1){lock[b]}} & lock_owner[b];
    end
  end

  // starvation
  logic [TAGS-1:0][STARVE_W-1:0] starve_count;
  logic [TAGS-1:0]               starving;
  logic [BANKS-1:0]              stall_bank;
  logic [BANKS-1:0]              reserved;

  assign reserved = stall_bank & stream_bank & {BANKS{stream_valid}};

  // stream grant
  logic stream_go;

  assign stream_go = stream_valid && !stream_skip && (stream_clear || flush) && !(|(stream_bank & (lock | stall_bank)));

  // head eligibility
  logic [TAGS-1:0]           ready;
  logic [TAGS-1:0]           lock_at;
  logic [TAGS-1:0]           stream_at;
  logic [TAGS-1:0]           reserved_at;
  logic [TAGS-1:0]           candidate;
  logic [TAGS-1:0]           load_request;
  logic [TAGS-1:0]           load_winner;
  logic [TAGS-1:0][TAGS-1:0] same_bank;
  logic [TAGS-1:0]           pick;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      ready[t] = head_valid[t] && !head_skip[t] && !head_blocked[t] && !flush;
      lock_at[t] = |(head_bank[t] & lock);
      stream_at[t] = |(head_bank[t] & stream_bank);
      reserved_at[t] = |(head_bank[t] & reserved);
      candidate[t] = ready[t] && !lock_at[t] && !(stream_at[t] && stream_go) && (!reserved_at[t] || starving[t]);
      for (int j = 0; j < TAGS; j++) begin
        same_bank[t][j] = |(head_bank[t] & head_bank[j]);
      end
    end
  end

  // The load winner and the bank winners are picked side by side to keep the
  // grant shallow. A bank whose winner is a load other than the load winner
  // stays idle for the cycle, and its heads replay.
  assign load_request = candidate & ~head_we;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      load_winner[t] = load_request[t] && !(|(ahead[t] & load_request));
      pick[t] = candidate[t] && !(|(ahead[t] & same_bank[t] & candidate));
    end
  end

  assign grant = pick & (head_we | load_winner);
  assign load_grant = grant & ~head_we;
  assign stream_read = stream_go && !stream_we;

  // completions
  assign queue_pop = (head_valid & (head_skip | {TAGS{flush}})) | (grant & ~head_merge) | lock_done[TAGS-1:0];
  assign stream_pop = (stream_valid && stream_skip) || (stream_go && !stream_merge) || lock_done[TAGS];

  // bank control
  logic [BANKS-1:0][TAGS-1:0] bank_pick;
  logic [BANKS-1:0][TAGS-1:0] bank_grant;
  logic [BANKS-1:0]           stream_here;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < TAGS; t++) begin
        bank_pick[b][t] = pick[t] && head_bank[t][b];
        bank_grant[b][t] = grant[t] && head_bank[t][b];
      end
      stream_here[b] = stream_go && stream_bank[b];
      bank_select[b] = lock[b] ? lock_owner[b] : {stream_here[b], bank_pick[b]};
      bank_ce[b] = !srst && (lock[b] || stream_here[b] || |bank_grant[b]);
      bank_we[b] = lock[b] || (stream_here[b] && stream_we && !stream_merge) || |(bank_grant[b] & head_we & ~head_merge);
      bank_merge[b] = lock[b];
    end
  end

  // next state
  logic [BANKS-1:0][TAGS:0]      next_lock_owner;
  logic [TAGS-1:0][STARVE_W-1:0] next_starve_count;
  logic [TAGS-1:0]               next_starving;
  logic [BANKS-1:0]              next_stall_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_lock_owner[b][TAGS] = stream_go && stream_bank[b] && stream_merge;
      for (int t = 0; t < TAGS; t++) begin
        next_lock_owner[b][t] = grant[t] && head_merge[t] && head_bank[t][b];
      end
    end
  end

  // A head that lost to the stream counts up, a starving head keeps its
  // count until it is granted, and any other head starts again from zero.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      if (ready[t] && stream_at[t] && stream_go) begin
        next_starve_count[t] = starving[t] ? starve_count[t] : starve_count[t] + 1'b1;
      end else if (starving[t] && ready[t] && !grant[t]) begin
        next_starve_count[t] = starve_count[t];
      end else begin
        next_starve_count[t] = '0;
      end
      next_starving[t] = next_starve_count[t] == STARVE_W'(STARVE_LIMIT);
    end
    for (int b = 0; b < BANKS; b++) begin
      next_stall_bank[b] = 1'b0;
      for (int t = 0; t < TAGS; t++) begin
        next_stall_bank[b] |= next_starving[t] && head_bank[t][b];
      end
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (srst) begin
      lock <= '0;
      lock_owner <= '0;
      starve_count <= '0;
      starving <= '0;
      stall_bank <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        lock[b] <= |next_lock_owner[b];
      end
      lock_owner <= next_lock_owner;
      starve_count <= next_starve_count;
      starving <= next_starving;
      stall_bank <= next_stall_bank;
    end
  end

  assign busy = |lock;

endmodule
