// One chain beside two spare groups, the second group's flop wired into the logic

module scan_spare_case (clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire scan_en_buffered;
 wire chain0_0;
 wire chain0_1;
 wire spare_0_low;
 wire spare_1_low;

 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(data_in), .SE(scan_en_buffered), .SI(scan_in[0]), .QN(chain0_0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(chain0_0), .SE(scan_en_buffered), .SI(chain0_0), .QN(chain0_1));
 DLLx1_ASAP7_75t_R chain0_lockup (.CLK(clk), .D(chain0_1), .Q(scan_out[0]));

 // a free group: every input on its tie net
 TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_0_low));
 INVx2_ASAP7_75t_R spare_0_0_INVx2 (.A(spare_0_low));
 SDFHx1_ASAP7_75t_R spare_0_1_SDFHx1 (.CLK(spare_0_low), .D(spare_0_low), .SE(spare_0_low), .SI(spare_0_low));

 // a used group: the flop holds a copy of the chain's last bit, with SE and SI left tied
 TIELOx1_ASAP7_75t_R spare_1_tie (.L(spare_1_low));
 INVx2_ASAP7_75t_R spare_1_0_INVx2 (.A(spare_1_low));
 SDFHx1_ASAP7_75t_R spare_1_1_SDFHx1 (.CLK(clk), .D(chain0_1), .SE(spare_1_low), .SI(spare_1_low), .QN(data_out));

endmodule
