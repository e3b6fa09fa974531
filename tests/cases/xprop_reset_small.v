// Reset pair
module xprop_pair (clk, ctrl_clk, rst_n, ctrl_rst_n, scan_en, test_mode, in_valid, out_valid, out_ready);
 input clk;
 input ctrl_clk;
 input rst_n;
 input ctrl_rst_n;
 input scan_en;
 input test_mode;
 input in_valid;
 output out_valid;
 output out_ready;

 wire stage0;
 wire rst_sync;
 wire ctrl_stage0;
 wire ctrl_rst_sync;
 wire enable;
 wire gated_clk;
 wire valid_next;
 wire ready_q;
 wire ready_q_bar;
 wire ready_next;

 DFFHQNx1_ASAP7_75t_L sync0 (.CLK(clk), .D(rst_n), .QN(stage0));
 DFFHQNx1_ASAP7_75t_L sync1 (.CLK(clk), .D(stage0), .QN(rst_sync));
 DFFHQNx1_ASAP7_75t_L ctrl_sync0 (.CLK(ctrl_clk), .D(ctrl_rst_n), .QN(ctrl_stage0));
 DFFHQNx1_ASAP7_75t_L ctrl_sync1 (.CLK(ctrl_clk), .D(ctrl_stage0), .QN(ctrl_rst_sync));
 TIEHIx1_ASAP7_75t_R enable_tie (.H(enable));
 ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 NAND2x1_ASAP7_75t_SL valid_gate (.A(rst_sync), .B(in_valid), .Y(valid_next));
 DFFHQNx1_ASAP7_75t_R valid_flop (.CLK(gated_clk), .D(valid_next), .QN(out_valid));
 INVx1_ASAP7_75t_R ready_inverter (.A(ready_q), .Y(ready_q_bar));
 NAND2x1_ASAP7_75t_R ready_gate (.A(ctrl_rst_sync), .B(ready_q_bar), .Y(ready_next));
 DFFHQNx2_ASAP7_75t_SL ready_flop (.CLK(ctrl_clk), .D(ready_next), .QN(ready_q));
 assign out_ready = ready_q;
endmodule
