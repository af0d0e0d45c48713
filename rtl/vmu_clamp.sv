module vmu_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             pass,
  output logic [WIDTH-1:0] out
);

  // one kit AND gate a bit, so that synthesis keeps every clamp at the boundary
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (in[i]),
      .B (pass),
      .Y (out[i])
    );
  end

endmodule
