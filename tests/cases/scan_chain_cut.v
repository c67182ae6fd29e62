// Top of the cut-chain case, with chain 1 cut between its two partitions

module scan_top_case (clk, scan_en, test_mode, data_in, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_en_buffered;
 wire top0_q;
 wire top0_end;
 wire top1_q;
 wire top1_end;
 wire first0_out;
 wire first1_out;
 wire second0_out;
 wire second1_out;

 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_R top0_flop (.CLK(clk), .D(data_in), .SE(scan_en_buffered), .SI(scan_in[0]), .QN(top0_q));
 DLLx1_ASAP7_75t_R top0_lockup (.CLK(clk), .D(top0_q), .Q(top0_end));
 SDFHx1_ASAP7_75t_R top1_flop (.CLK(clk), .D(data_in), .SE(scan_en_buffered), .SI(scan_in[1]), .QN(top1_q));
 DLLx1_ASAP7_75t_R top1_lockup (.CLK(clk), .D(top1_q), .Q(top1_end));
 scan_part_case u_first (.clk(clk),
    .data_in(data_in),
    .scan_en(scan_en_buffered),
    .scan_in({top1_end,
    top0_end}),
    .scan_out({first1_out,
    first0_out}),
    .test_mode(test_mode));
 scan_part_case u_second (.clk(clk),
    .data_in(data_in),
    .scan_en(scan_en_buffered),
    .scan_in({data_in,
    first0_out}),
    .scan_out({second1_out,
    second0_out}),
    .test_mode(test_mode));
 BUFx2_ASAP7_75t_R scan_out0_buffer (.A(second0_out), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out1_buffer (.A(second1_out), .Y(scan_out[1]));

endmodule
