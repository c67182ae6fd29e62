// Core PLL black box

// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNDRIVEN
(* blackbox *)
module core_pll (
  input  logic        ref_clk,
  input  logic [11:0] setting,
  output logic        clk_out,
  output logic        lock
);

endmodule
// verilator lint_on UNDRIVEN
// verilator lint_on UNUSEDSIGNAL
