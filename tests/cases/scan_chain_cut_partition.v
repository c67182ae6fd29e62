// Partition of the cut-chain case, two chains of two flops

module scan_part_case (clk, scan_en, test_mode, data_in, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_0;
 wire chain0_1;
 wire chain1_0;
 wire chain1_1;
 wire chain1_end;

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(chain0_0), .QN(chain0_1));
 DLLx1_ASAP7_75t_R chain0_lockup (.CLK(clk), .D(chain0_1), .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(chain1_0), .QN(chain1_1));
 INVx1_ASAP7_75t_R chain1_polarity (.A(chain1_1), .Y(chain1_end));
 DLLx1_ASAP7_75t_R chain1_lockup (.CLK(clk), .D(chain1_end), .Q(scan_out[1]));

endmodule
