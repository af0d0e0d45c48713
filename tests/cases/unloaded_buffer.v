// One buffer whose output drives nothing, beside outputs that the check must accept
module unloaded_buffer (a, b, c, y, s, z);
  input a;
  input b;
  input c;
  output y;
  output s;
  output z;

  wire dangling;
  wire sum_n;
  wire carry_n;
  wire high;

  // fault: no load on dangling
  BUFx2_ASAP7_75t_R u_dangling (.A(b), .Y(dangling));

  BUFx2_ASAP7_75t_R u_drive (.A(a), .Y(y));

  // allowed: an adder's unused carry
  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(c), .SN(sum_n), .CON(carry_n));
  INVx1_ASAP7_75t_R u_sum (.A(sum_n), .Y(s));

  // spare cell and a tie cell with a load
  BUFx2_ASAP7_75t_R spare_buffer_0 (.A(c), .Y());
  TIEHIx1_ASAP7_75t_R u_tie (.H(high));
  AND2x2_ASAP7_75t_R u_and (.A(high), .B(c), .Y(z));
endmodule
