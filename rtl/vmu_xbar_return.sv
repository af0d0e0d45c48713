// Return buffer and output register of one lane. Up to one response a slice
// is written each cycle, in slice order at the tail, and one leaves from the
// head, so responses from one slice keep their order. An empty buffer passes
// the first arriving response straight to the output register.
module vmu_xbar_return
  import vmu_pkg::*;
#(
  // a multiple of SLICES
  parameter int DEPTH = RETURN_DEPTH
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [SLICES-1:0]               in_valid,
  input  logic [SLICES-1:0][DATA_W-1:0]   in_data,
  input  logic [SLICES-1:0][TAG_W-1:0]    in_tag,

  output logic                            deliver,
  output logic                            rsp_valid,
  output logic [DATA_W-1:0]               rsp_data,
  output logic [TAG_W-1:0]                rsp_tag,
  output logic [SLICE_W-1:0]              rsp_slice
);

  localparam int ENTRY_W = DATA_W + TAG_W + SLICE_W;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [DEPTH-1:0]              head;
  logic [DEPTH-1:0]              tail;
  logic [COUNT_W-1:0]            count;
  logic                          empty;

  // arriving responses, tagged with their slice
  logic [SLICES-1:0][ENTRY_W-1:0] arrival;

  for (genvar s = 0; s < SLICES; s++) begin : g_arrival
    assign arrival[s] = {in_data[s], in_tag[s], SLICE_W'(s)};
  end

  // rank of each arrival among this cycle's arrivals
  logic [SLICES-1:0][1:0] rank;
  logic [2:0]             arrivals;

  always_comb begin
    logic [1:0] seen;
    seen = '0;
    for (int s = 0; s < SLICES; s++) begin
      rank[s] = seen;
      seen = seen + {1'b0, in_valid[s]};
    end
    arrivals = {1'b0, rank[SLICES-1]} + {2'b00, in_valid[SLICES-1]};
  end

  // tail writes
  // Arrival s goes to the entry rank[s] places after the tail. Consecutive
  // entries sit in different write banks (entry i in bank i % SLICES), so
  // each bank takes at most one arrival a cycle through its own port mux,
  // and an entry needs only a write enable.
  logic [SLICES-1:0]              tail_bank;
  logic [SLICES-1:0][ENTRY_W-1:0] port_data;
  logic [DEPTH-1:0]               write;

  always_comb begin
    tail_bank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      tail_bank[i % SLICES] = tail_bank[i % SLICES] | tail[i];
    end
  end

  for (genvar j = 0; j < SLICES; j++) begin : g_port
    always_comb begin
      port_data[j] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (in_valid[s] && tail_bank[(j - int'(rank[s]) + SLICES) % SLICES]) begin
          port_data[j] = port_data[j] | arrival[s];
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_write
    logic [SLICES-1:0] from;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic [SLICES-1:0] at_offset;

      for (genvar k = 0; k < SLICES; k++) begin : g_offset
        assign at_offset[k] = tail[(i - k + DEPTH) % DEPTH] && rank[s] == 2'(k);
      end

      assign from[s] = in_valid[s] && (|at_offset);
    end

    assign write[i] = |from;

    always_ff @(posedge clk) begin
      if (write[i]) begin
        entry[i] <= port_data[i % SLICES];
      end
    end
  end

  // head read, with the bypass for an empty buffer
  logic [ENTRY_W-1:0] head_entry;
  logic [ENTRY_W-1:0] first_arrival;
  logic [ENTRY_W-1:0] leaving;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entry[i] & {ENTRY_W{head[i]}});
    end
  end

  always_comb begin
    first_arrival = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (in_valid[s]) begin
        first_arrival = arrival[s];
      end
    end
  end

  assign empty = count == '0;
  assign deliver = !empty || (|in_valid);
  assign leaving = empty ? first_arrival : head_entry;

  // pointers and count
  logic [DEPTH-1:0] tail_step [SLICES+1];

  assign tail_step[0] = tail;

  for (genvar k = 1; k <= SLICES; k++) begin : g_tail_step
    assign tail_step[k] = {tail_step[k-1][DEPTH-2:0], tail_step[k-1][DEPTH-1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
    end else begin
      tail <= tail_step[arrivals];
      if (deliver) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      count <= count + COUNT_W'(arrivals) - COUNT_W'(deliver);
    end
  end

  // lane output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= deliver;
    end
  end

  // With nothing to deliver, leaving is all zero, so the register needs no enable.
  always_ff @(posedge clk) begin
    {rsp_data, rsp_tag, rsp_slice} <= leaving;
  end

endmodule
