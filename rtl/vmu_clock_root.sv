module vmu_clock_root
  import vmu_pkg::*;
(
  input  logic              clk,
  input  logic              test_mode,
  input  logic              lite_phase,
  input  logic              slice_clk_en,
  input  logic              lane_clk_en,
  input  logic              dma_clk_en,
  output logic [SLICES-1:0] slice_clk,
  output logic              lane_clk,
  output logic              dma_clk,
  output logic              lite_clk
);

  // one gate per slice, so that each slice tree hangs off its own root
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_gate
    vmu_clock_gate u_gate (
      .clk     (clk),
      .en      (slice_clk_en),
      .test_en (test_mode),
      .gclk    (slice_clk[s])
    );
  end

  vmu_clock_gate u_lane_gate (
    .clk     (clk),
    .en      (lane_clk_en),
    .test_en (test_mode),
    .gclk    (lane_clk)
  );

  vmu_clock_gate u_dma_gate (
    .clk     (clk),
    .en      (dma_clk_en),
    .test_en (test_mode),
    .gclk    (dma_clk)
  );

  // lite_clk rises on the clk edge that ends a cycle with lite_phase high,
  // so it stays in phase with the chip's 500 MHz clock after any reset
  vmu_clock_gate u_lite_gate (
    .clk     (clk),
    .en      (lite_phase),
    .test_en (test_mode),
    .gclk    (lite_clk)
  );

endmodule
