// Crossbar

module xbar
  import router_pkg::NUM_PORTS;
  import router_pkg::FLIT_W;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // flits from the input units (cycle 8)
  input  logic [NUM_PORTS-1:0]        in_valid,
  input  logic [NUM_PORTS*FLIT_W-1:0] in_data,
  input  logic [NUM_PORTS-1:0]        in_head,
  input  logic [NUM_PORTS-1:0]        in_tail,
  input  logic [NUM_PORTS-1:0]        in_poison,

  // selects from the grant register (cycle 5)
  input  logic [NUM_PORTS-1:0]        select_valid,
  input  logic [NUM_PORTS*3-1:0]      select_input,
  input  logic [NUM_PORTS*3-1:0]      select_vc,

  // flits to the output units (cycle 10)
  output logic [NUM_PORTS-1:0]        out_valid,
  output logic [NUM_PORTS*FLIT_W-1:0] out_data,
  output logic [NUM_PORTS-1:0]        out_head,
  output logic [NUM_PORTS-1:0]        out_tail,
  output logic [NUM_PORTS-1:0]        out_poison,
  output logic [NUM_PORTS*3-1:0]      out_vc
);

  // Checks start once reset has been applied, because gate-level runs start from random states.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end


  localparam int PORTS = NUM_PORTS;
  localparam int WORD_W = FLIT_W + 3;

  // A flit reaches the input register four cycles after its grant register,
  // so the selects pass three delay stages and a fourth that holds them
  // decoded beside the input register.
  localparam int DELAY = 3;

  logic [PORTS-1:0]   delay_valid_q [DELAY];
  logic [PORTS*3-1:0] delay_input_q [DELAY];
  logic [PORTS*3-1:0] delay_vc_q    [DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < DELAY; s++)
        delay_valid_q[s] <= '0;
    end else begin
      delay_valid_q[0] <= select_valid;
      for (int s = 1; s < DELAY; s++)
        delay_valid_q[s] <= delay_valid_q[s-1];
    end
  end

  always_ff @(posedge clk) begin
    delay_input_q[0] <= select_input;
    delay_vc_q[0] <= select_vc;
    for (int s = 1; s < DELAY; s++) begin
      delay_input_q[s] <= delay_input_q[s-1];
      delay_vc_q[s] <= delay_vc_q[s-1];
    end
  end

  // decoded selects, aligned with the input register
  logic [PORTS-1:0] route_valid_q;
  logic [PORTS-1:0] route_onehot_q [PORTS];
  logic [2:0]       route_vc_q     [PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      route_valid_q <= '0;
    else
      route_valid_q <= delay_valid_q[DELAY-1];
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      route_onehot_q[o] <= PORTS'(1) << delay_input_q[DELAY-1][3*o +: 3];
      route_vc_q[o] <= delay_vc_q[DELAY-1][3*o +: 3];
    end
  end

  // input register (cycle 9)
  logic [PORTS-1:0]  in_valid_q;
  logic [WORD_W-1:0] in_word_q [PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid_q <= '0;
    else
      in_valid_q <= in_valid;
  end

  for (genvar i = 0; i < PORTS; i++) begin : gen_input
    logic              input_clk;
    logic [WORD_W-1:0] word_q;

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (in_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk)
      word_q <= {in_poison[i], in_tail[i], in_head[i], in_data[FLIT_W*i +: FLIT_W]};

    assign in_word_q[i] = word_q;
  end

  // output register (cycle 10)
  logic [PORTS-1:0] out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid_q <= '0;
    else
      out_valid_q <= route_valid_q;
  end

  assign out_valid = out_valid_q;

  for (genvar o = 0; o < PORTS; o++) begin : gen_output
    logic              output_clk;
    logic [WORD_W-1:0] selected;
    logic [WORD_W-1:0] out_word_q;
    logic [2:0]        out_vc_q;

    // select input word
    always_comb begin
      selected = '0;
      for (int i = 0; i < PORTS; i++)
        if (route_onehot_q[o][i])
          selected = selected | in_word_q[i];
    end

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (route_valid_q[o]),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      out_word_q <= selected;
      out_vc_q <= route_vc_q[o];
    end

    assign out_data[FLIT_W*o +: FLIT_W] = out_word_q[FLIT_W-1:0];
    assign out_head[o] = out_word_q[FLIT_W];
    assign out_tail[o] = out_word_q[FLIT_W+1];
    assign out_poison[o] = out_word_q[FLIT_W+2];
    assign out_vc[3*o +: 3] = out_vc_q;

    // assertions
    always_ff @(posedge clk) begin
      if (checks_armed && rst_n) begin
        assert (!route_valid_q[o] || (route_onehot_q[o] & in_valid_q) != '0)
          else $error("xbar: output %0d selects an empty input register", o);
      end
    end
  end

endmodule
