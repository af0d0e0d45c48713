module vmu_sequencer
  import vmu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              por_rst_n,
  input  logic              test_mode,

  input  logic [1:0]        target,
  input  logic              vx_pwr_ack,
  output logic              vx_pwr_req,
  output logic              ack_sync,

  // drain status
  input  logic              top_busy,
  input  logic              vector_busy,
  input  logic [SLICES-1:0] slice_idle,

  // controls
  output logic              clamp_pass,
  output logic              slice_srst,
  output logic              slice_clk_en,
  output logic              lane_clk_en,
  output logic              lanes_open,
  output logic              vst_open,
  output logic              scratch_open,
  output logic [2:0]        state
);

endmodule
