// Slice whose chain 5 has a flop with SE tied low
module vmu_slice (clk, srst, flush, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input srst;
 input flush;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire chain0_link;
 wire chain1_link;
 wire chain2_link;
 wire chain3_link;
 wire chain4_link;
 wire chain5_link;
 wire chain6_link;
 wire chain7_link;

 SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_link));
 SDFHx1_ASAP7_75t_R chain0_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_link), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_link));
 SDFHx1_ASAP7_75t_R chain1_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_link), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_link));
 SDFHx1_ASAP7_75t_R chain2_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_link), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_link));
 SDFHx1_ASAP7_75t_R chain3_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_link), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain4_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_link));
 SDFHx1_ASAP7_75t_R chain4_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_link), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain5_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_link));
 SDFHx1_ASAP7_75t_R chain5_second (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(chain5_link), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain6_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_link));
 SDFHx1_ASAP7_75t_R chain6_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_link), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain7_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_link));
 SDFHx1_ASAP7_75t_R chain7_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_link), .QN(scan_out[7]));
endmodule
