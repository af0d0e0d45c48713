// Activity of the bench's netlist between two times, as a VCD
`timescale 1ns/1ps

module activity_window;

  real   from_ns;
  real   to_ns;
  string vcd_file;

  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
        || !$value$plusargs("activity_vcd=%s", vcd_file)) begin
      $fatal(1, "activity: no +activity_from_ns, +activity_to_ns or +activity_vcd");
    end
    #(from_ns);
    $dumpfile(vcd_file);
    // Nets of the top and of each slice copy, without the cells' insides
    $dumpvars(1, yarrow_vmu_tb.dut);
    $dumpvars(1, yarrow_vmu_tb.dut.u_slice0);
    $dumpvars(1, yarrow_vmu_tb.dut.u_slice1);
    $dumpvars(1, yarrow_vmu_tb.dut.u_slice2);
    $dumpvars(1, yarrow_vmu_tb.dut.u_slice3);
    #(to_ns - from_ns);
    $display("activity: dumped %0.1f to %0.1f ns into %s", from_ns, to_ns, vcd_file);

    // The run ends with the window, because the power analysis takes the
    // VCD's last time as the end of the activity.
    $finish;
  end

endmodule
