// State of the modelled VDD_VX rail, shared by the bench and the slices

package vmu_rail;
  logic vx_off = 1'b1;
endpackage
