// Slice with half its cells in SLVT, and a top without any
module vmu_slice (a, y);
 input a;
 output y;
 wire b;
 wire c;

 BUFx2_ASAP7_75t_SL first (.A(a), .Y(b));
 BUFx2_ASAP7_75t_SL second (.A(b), .Y(c));
 BUFx2_ASAP7_75t_R third (.A(c), .Y(y));
 INVx1_ASAP7_75t_L fourth (.A(c), .Y());
endmodule

module yarrow_vmu (a, y);
 input a;
 output [3:0] y;
 wire [3:0] b;

 BUFx2_ASAP7_75t_R \g_in[0].u_buf  (.A(a), .Y(b[0]));
 BUFx2_ASAP7_75t_R \g_in[1].u_buf  (.A(a), .Y(b[1]));
 BUFx2_ASAP7_75t_R \g_in[2].u_buf  (.A(a), .Y(b[2]));
 BUFx2_ASAP7_75t_R \g_in[3].u_buf  (.A(a), .Y(b[3]));
 vmu_slice u_slice0 (.a(b[0]), .y(y[0]));
 vmu_slice u_slice1 (.a(b[1]), .y(y[1]));
 vmu_slice u_slice2 (.a(b[2]), .y(y[2]));
 vmu_slice u_slice3 (.a(b[3]), .y(y[3]));
endmodule
