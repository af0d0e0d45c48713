// Top whose csr_rst_n synchronizer passes its first stage to a second register
module yarrow_vmu (clk, test_mode, scan_en, por_n, rst_n, csr_rst_n, start, busy, lite_busy, early);
 input clk, test_mode, scan_en, por_n, rst_n, csr_rst_n, start;
 output busy, lite_busy, early;
 wire one, test_mode_n, top_rst_n, lite_rst_n, busy_n, lite_busy_n;
 wire por_rail_stage1_n, por_rail_stage1, por_rail_stage2_n, por_rail_stage2, por_rail_n, req_n;
 wire por_stage1, por_stage1_n, por_stage2, por_stage2_n, por_sync_n;
 wire rst_stage1, rst_stage1_n, rst_stage2, rst_stage2_n, rst_sync_n;
 wire csr_rst_stage1, csr_rst_stage1_n, csr_rst_stage2, csr_rst_stage2_n, csr_rst_sync_n;
 wire por_lite_stage1, por_lite_stage1_n, por_lite_stage2, por_lite_stage2_n, por_lite_sync_n;
 wire csr_rst_stage1_copy, early_n;

 TIEHIx1_ASAP7_75t_R tie_one (.H(one));
 INVx1_ASAP7_75t_R test_mode_inv (.A(test_mode), .Y(test_mode_n));

 DFFASRHQNx1_ASAP7_75t_R \u_por_rail_sync.stage1_n$_DFF_PN0_  (.CLK(clk), .D(one), .QN(por_rail_stage1_n), .RESETN(por_n), .SETN(one));
 INVx1_ASAP7_75t_R por_rail_stage1_inv (.A(por_rail_stage1_n), .Y(por_rail_stage1));
 DFFASRHQNx1_ASAP7_75t_R \u_por_rail_sync.stage2_n$_DFF_PN0_  (.CLK(clk), .D(por_rail_stage1), .QN(por_rail_stage2_n), .RESETN(por_n), .SETN(one));
 INVx1_ASAP7_75t_R por_rail_stage2_inv (.A(por_rail_stage2_n), .Y(por_rail_stage2));
 OA222x2_ASAP7_75t_R por_rail_bypass (.A1(test_mode_n), .A2(por_n), .B1(test_mode), .B2(por_rail_stage2), .C1(por_n), .C2(por_rail_stage2), .Y(por_rail_n));
 DFFASRHQNx1_ASAP7_75t_R \u_sequencer.req_q$_DFF_PN0_  (.CLK(clk), .D(start), .QN(req_n), .RESETN(por_rail_n), .SETN(one));

 DFFHQNx1_ASAP7_75t_R \u_por_sync.stage1_n$_DFF_P_  (.CLK(clk), .D(por_n), .QN(por_stage1));
 INVx1_ASAP7_75t_R por_stage1_inv (.A(por_stage1), .Y(por_stage1_n));
 DFFHQNx1_ASAP7_75t_R \u_por_sync.stage2_n$_DFF_P_  (.CLK(clk), .D(por_stage1_n), .QN(por_stage2));
 INVx1_ASAP7_75t_R por_stage2_inv (.A(por_stage2), .Y(por_stage2_n));
 OA222x2_ASAP7_75t_R por_bypass (.A1(test_mode_n), .A2(por_n), .B1(test_mode), .B2(por_stage2_n), .C1(por_n), .C2(por_stage2_n), .Y(por_sync_n));

 DFFHQNx1_ASAP7_75t_R \u_rst_sync.stage1_n$_DFF_P_  (.CLK(clk), .D(rst_n), .QN(rst_stage1));
 INVx1_ASAP7_75t_R rst_stage1_inv (.A(rst_stage1), .Y(rst_stage1_n));
 DFFHQNx1_ASAP7_75t_R \u_rst_sync.stage2_n$_DFF_P_  (.CLK(clk), .D(rst_stage1_n), .QN(rst_stage2));
 INVx1_ASAP7_75t_R rst_stage2_inv (.A(rst_stage2), .Y(rst_stage2_n));
 OA222x2_ASAP7_75t_R rst_bypass (.A1(test_mode_n), .A2(rst_n), .B1(test_mode), .B2(rst_stage2_n), .C1(rst_n), .C2(rst_stage2_n), .Y(rst_sync_n));

 DFFHQNx1_ASAP7_75t_R \u_csr_rst_sync.stage1_n$_DFF_P_  (.CLK(clk), .D(csr_rst_n), .QN(csr_rst_stage1));
 INVx1_ASAP7_75t_R csr_rst_stage1_inv (.A(csr_rst_stage1), .Y(csr_rst_stage1_n));
 DFFHQNx1_ASAP7_75t_R \u_csr_rst_sync.stage2_n$_DFF_P_  (.CLK(clk), .D(csr_rst_stage1_n), .QN(csr_rst_stage2));
 INVx1_ASAP7_75t_R csr_rst_stage2_inv (.A(csr_rst_stage2), .Y(csr_rst_stage2_n));
 OA222x2_ASAP7_75t_R csr_rst_bypass (.A1(test_mode_n), .A2(csr_rst_n), .B1(test_mode), .B2(csr_rst_stage2_n), .C1(csr_rst_n), .C2(csr_rst_stage2_n), .Y(csr_rst_sync_n));
 BUFx2_ASAP7_75t_R csr_rst_stage1_buffer (.A(csr_rst_stage1_n), .Y(csr_rst_stage1_copy));
 DFFHQNx1_ASAP7_75t_R \u_csr.early_q$_DFF_P_  (.CLK(clk), .D(csr_rst_stage1_copy), .QN(early_n));
 INVx1_ASAP7_75t_R early_inv (.A(early_n), .Y(early));

 DFFHQNx1_ASAP7_75t_R \u_por_lite_sync.stage1_n$_DFF_P_  (.CLK(clk), .D(por_n), .QN(por_lite_stage1));
 INVx1_ASAP7_75t_R por_lite_stage1_inv (.A(por_lite_stage1), .Y(por_lite_stage1_n));
 DFFHQNx1_ASAP7_75t_R \u_por_lite_sync.stage2_n$_DFF_P_  (.CLK(clk), .D(por_lite_stage1_n), .QN(por_lite_stage2));
 INVx1_ASAP7_75t_R por_lite_stage2_inv (.A(por_lite_stage2), .Y(por_lite_stage2_n));
 OA222x2_ASAP7_75t_R por_lite_bypass (.A1(test_mode_n), .A2(por_n), .B1(test_mode), .B2(por_lite_stage2_n), .C1(por_n), .C2(por_lite_stage2_n), .Y(por_lite_sync_n));

 AND2x2_ASAP7_75t_R top_rst_and (.A(por_sync_n), .B(rst_sync_n), .Y(top_rst_n));
 DFFASRHQNx1_ASAP7_75t_R \u_dma.busy_q$_DFF_PN0_  (.CLK(clk), .D(start), .QN(busy_n), .RESETN(top_rst_n), .SETN(one));
 INVx1_ASAP7_75t_R busy_inv (.A(busy_n), .Y(busy));
 AND2x2_ASAP7_75t_R lite_rst_and (.A(csr_rst_sync_n), .B(por_lite_sync_n), .Y(lite_rst_n));
 DFFASRHQNx1_ASAP7_75t_R \u_csr.busy_q$_DFF_PN0_  (.CLK(clk), .D(start), .QN(lite_busy_n), .RESETN(lite_rst_n), .SETN(one));
 INVx1_ASAP7_75t_R lite_busy_inv (.A(lite_busy_n), .Y(lite_busy));

endmodule
