// Scan chain pair
module scan_pair (clk, ctrl_clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
 input clk;
 input ctrl_clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire q0;
 wire q0_bar;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire se_buffered;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buffered));
 TIELOx1_ASAP7_75t_L enable_tie (.L(enable));
 ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(se_buffered), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L flop0 (.CLK(clk), .D(data_in), .SE(se_buffered), .SI(scan_in[0]), .QN(q0));
 INVx1_ASAP7_75t_R link_inverter (.A(q0), .Y(q0_bar));
 SDFHx2_ASAP7_75t_R flop1 (.CLK(gated_clk), .D(q0), .SE(se_buffered), .SI(q0_bar), .QN(q1));
 SDFHx1_ASAP7_75t_SL flop2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_R out0_buffer (.A(q2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L flop3 (.CLK(ctrl_clk), .D(q2), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 SDFHx1_ASAP7_75t_L flop4 (.CLK(ctrl_clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
 assign scan_out[1] = q4;
 assign data_out = q4;
 FILLER_ASAP7_75t_R filler0 ();
endmodule
