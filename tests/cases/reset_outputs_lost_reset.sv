// Register port acknowledge without its reset

module reset_outputs_lost_reset;

  // Leave the acknowledge register unknown for a while once the port is out of reset
  initial begin
    wait (reset_outputs_tb.armed && reset_outputs_tb.mgmt_rst_n);
    force reset_outputs_tb.dut.u_reg_port.acknowledge_q = 1'bx;
    repeat (10) @(posedge reset_outputs_tb.ref_clk);
    release reset_outputs_tb.dut.u_reg_port.acknowledge_q;
  end

endmodule

bind reset_outputs_tb reset_outputs_lost_reset u_fault ();
