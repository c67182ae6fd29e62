// Core PLL simulation model

`timescale 1ns/1ps

module core_pll (
  input  logic        ref_clk,
  input  logic [11:0] setting,
  output logic        clk_out,
  output logic        lock
);

  localparam int LOCK_CYCLES = 16;
  // delays in ns, the time unit of this file
  localparam real LOCK_DELAY = 0.4;

  logic [11:0] sampled_config;
  logic        configured;
  int          lock_count;
  realtime     last_edge;
  realtime     half_period;

  initial begin
    clk_out = 1'b0;
    lock = 1'b0;
    sampled_config = '0;
    configured = 1'b0;
    lock_count = 0;
    last_edge = 0.0ns;
    half_period = 5.0ns;
  end

  // Sample the configuration and count toward lock
  always @(posedge ref_clk) begin
    if (!configured || setting !== sampled_config) begin
      sampled_config <= setting;
      configured <= 1'b1;
      lock_count <= 0;
      lock <= #(LOCK_DELAY) 1'b0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
      if (lock_count == LOCK_CYCLES - 1 && sampled_config[7:0] != 8'd0) begin
        lock <= #(LOCK_DELAY) 1'b1;
      end
    end
  end

  // Derive the output period from the measured reference
  // f_out = f_ref * config[7:0] / (config[11:8] + 1)
  always @(posedge ref_clk) begin
    automatic realtime ref_period = 10.0ns;
    if (last_edge > 0.0ns) begin
      ref_period = $realtime - last_edge;
    end
    last_edge <= $realtime;
    if (setting[7:0] != 8'd0) begin
      half_period <= ref_period * (setting[11:8] + 1) / setting[7:0] / 2.0;
    end
  end

  // Generate the output clock
  // verilator lint_off ZERODLY
  always begin
    if (configured && sampled_config[7:0] != 8'd0) begin
      #(half_period) clk_out = ~clk_out;
      // verilator lint_on ZERODLY
    end else begin
      clk_out = 1'b0;
      @(posedge ref_clk);
    end
  end

endmodule
