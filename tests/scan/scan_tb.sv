// Scan shift through every chain of the slice or, with SCAN_TOP, the top
`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = vmu_pkg::SCAN_CHAINS;
`else
  localparam int CHAINS = vmu_pkg::SLICE_CHAINS;
`endif
  localparam int MAX_CYCLES = 4096;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       stimulus [MAX_CYCLES];
  int                cycles;
  string             stimulus_file;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

`ifdef SCAN_TOP
  logic vx_pwr_req;
  logic vx_pwr_ack = 1'b0;

  // The regulator answers the request after 20 ns, as in operation.
  always @(vx_pwr_req) vx_pwr_ack <= #20 vx_pwr_req;

  // Functional inputs stay open: in shift every flop takes SI.
  yarrow_vmu dut (
    .clk        (clk),
    .lite_phase (1'b0),
    .por_n      (1'b1),
    .rst_n      (1'b1),
    .csr_rst_n  (1'b1),
    .vx_pwr_req (vx_pwr_req),
    .vx_pwr_ack (vx_pwr_ack),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  logic vx_pwr_req = 1'bx;

  vmu_slice dut (
    .clk       (clk),
    .srst      (1'b0),
    .flush     (1'b0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // shift
  // Inputs change on the falling edge, and each output is sampled just
  // before, so a chain of N flops gives back the bit of cycle c in cycle c + N.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: no +stimulus or +cycles");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: %0d cycles, the bench holds %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
`ifdef SCAN_TOP
      $display("SCAN %0d %b %b", cycle, vx_pwr_req, scan_out);
`else
      $display("SCAN %0d - %b", cycle, scan_out);
`endif
      scan_in = stimulus[cycle][CHAINS-1:0];
    end
    $display("scan: %0d shift cycles done", cycles);
    $finish;
  end

endmodule
