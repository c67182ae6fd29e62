// Two short chains, the second with one flop's scan enable tied low

module scan_case (clk, scan_en, test_mode, data_in, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_0;
 wire chain0_1;
 wire chain0_2;
 wire chain0_end;
 wire chain1_0;
 wire chain1_1;
 wire chain1_2;
 wire chain1_end;
 wire scan_en_buffered;

 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(data_in), .SE(scan_en_buffered), .SI(scan_in[0]), .QN(chain0_0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(data_in), .SE(scan_en_buffered), .SI(chain0_0), .QN(chain0_1));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(data_in), .SE(scan_en_buffered), .SI(chain0_1), .QN(chain0_2));
 DLLx1_ASAP7_75t_R chain0_lockup (.CLK(clk), .D(chain0_2), .Q(chain0_end));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_end), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(data_in), .SE(scan_en_buffered), .SI(scan_in[1]), .QN(chain1_0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(data_in), .SE(1'b0), .SI(chain1_0), .QN(chain1_1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(data_in), .SE(scan_en_buffered), .SI(chain1_1), .QN(chain1_2));
 INVx1_ASAP7_75t_R chain1_polarity (.A(chain1_2), .Y(chain1_end));
 DLLx1_ASAP7_75t_R chain1_lockup (.CLK(clk), .D(chain1_end), .Q(scan_out[1]));

endmodule
