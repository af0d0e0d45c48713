// Top with one clamp of each kind broken
module vmu_slice (clk, idle, mt_rsp_valid);
 input clk;
 output idle;
 output mt_rsp_valid;
endmodule

module yarrow_vmu (clk, test_mode, lane0_req_valid, lane0_req_we, cmd_valid, idle_seen);
 input clk;
 input test_mode;
 input lane0_req_valid;
 input lane0_req_we;
 input cmd_valid;
 output idle_seen;
 wire pass_n;
 wire clamp_pass;
 wire raw_idle;
 wire raw_rsp_valid;
 wire buffered_rsp_valid;
 wire rsp_valid;
 wire buffered_cmd_valid;
 wire req_valid;
 wire cmd_valid_clamped;
 wire req_we_q;
 wire req_valid_q;
 wire cmd_valid_q;

 DFFHQNx1_ASAP7_75t_R \u_sequencer.clamp_pass_reg  (.CLK(clk), .D(pass_n), .QN(pass_n));
 INVx1_ASAP7_75t_R \u_sequencer.pass_inv  (.A(pass_n), .Y(clamp_pass));
 vmu_slice u_slice0 (.clk(clk), .idle(raw_idle), .mt_rsp_valid(raw_rsp_valid));

 AND2x2_ASAP7_75t_R \g_slice[0].u_clamp.g_bit[0].u_and  (.A(raw_idle), .B(clamp_pass), .Y(idle_seen));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(raw_rsp_valid), .Y(buffered_rsp_valid));
 AND2x2_ASAP7_75t_R \g_slice[0].u_clamp.g_bit[1].u_and  (.A(buffered_rsp_valid), .B(clamp_pass), .Y(rsp_valid));

 AND2x2_ASAP7_75t_R \g_lane_clamp[0].u_clamp.g_bit[0].u_and  (.A(lane0_req_valid), .B(test_mode), .Y(req_valid));
 DFFHQNx1_ASAP7_75t_R req_valid_reg (.CLK(clk), .D(req_valid), .QN(req_valid_q));
 DFFHQNx1_ASAP7_75t_R req_we_reg (.CLK(clk), .D(lane0_req_we), .QN(req_we_q));

 BUFx2_ASAP7_75t_R input_buffer (.A(cmd_valid), .Y(buffered_cmd_valid));
 AND2x2_ASAP7_75t_R \u_cmd_clamp.g_bit[0].u_and  (.A(clamp_pass), .B(buffered_cmd_valid), .Y(cmd_valid_clamped));
 DFFHQNx1_ASAP7_75t_R cmd_valid_reg (.CLK(clk), .D(cmd_valid_clamped), .QN(cmd_valid_q));
endmodule
