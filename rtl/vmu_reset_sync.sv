// Two-flop reset synchronizer. The logic's resets are asserted and released
// at clk edges (ASYNC_ASSERT = 0): the pin's fall enters the first stage as
// data, so the reset reaches the logic behind it only at an edge, two or
// three edges after the fall. With ASYNC_ASSERT = 1 both stages clear at
// once on the pin's fall and release at an edge; only the power-on reset's
// path to the rail request and the clamps is built that way.
module vmu_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic test_mode_n;
  logic bypass_n;
  logic held_n;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1_n <= 1'b0;
        stage2_n <= 1'b0;
      end else begin
        stage1_n <= 1'b1;
        stage2_n <= stage1_n;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage1_n <= rst_in_n;
      stage2_n <= stage1_n;
    end
  end

  // scan controls the reset directly
  // The bypass is built from kit cells that synthesis keeps, so that the
  // raw reset enters exactly one gate, which test_mode closes, and is never
  // merged into the logic behind the synchronizer. The select has no
  // consensus term, so test_mode may change only while the reset is asserted.
  assign test_mode_n = !test_mode;

  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (rst_in_n),
    .Y (bypass_n)
  );

  AND2x2_ASAP7_75t_R u_hold (
    .A (test_mode_n),
    .B (stage2_n),
    .Y (held_n)
  );

  OR2x2_ASAP7_75t_R u_select (
    .A (bypass_n),
    .B (held_n),
    .Y (rst_out_n)
  );

endmodule
