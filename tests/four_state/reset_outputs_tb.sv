// Control outputs after reset
`timescale 1ns/1ps

module reset_outputs_tb;

  import router_pkg::*;

  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_COORD = 'h02;
  localparam int REG_RING_SIZE = 'h03;
  localparam int REG_DATELINE = 'h04;
  localparam int REG_STATUS = 'h09;
  localparam logic [31:0] ID_VALUE = 32'h5254_0001;
  localparam real REF_PERIOD = 10.0;

  // Reset acts once both resets have been low for this many reference edges and the core clock
  // has run this many cycles in reset, since every flop resets synchronously.
  localparam int REF_EDGES_IN_RESET = 4;
  localparam int CORE_EDGES_IN_RESET = 8;

  // watched outputs: host handshakes, register port, link valid and restart bits, scan outputs
  localparam int HOST_BITS = 4;
  localparam int REGISTER_BITS = 2;
  localparam int LINK_BITS = 24;
  localparam int SCAN_BITS = 8;
  localparam int WATCHED = HOST_BITS + REGISTER_BITS + LINK_BITS + SCAN_BITS;

  logic ref_clk;
  logic core_rst_n;
  logic mgmt_rst_n;
  logic [5:0][FWD_W-1:0] link_in_fwd;
  logic [5:0][REV_W-1:0] link_in_rev;
  wire [5:0][FWD_W-1:0] link_out_fwd;
  wire [5:0][REV_W-1:0] link_out_rev;
  wire [5:0] clk_core_link;
  wire clk_core_host;
  logic [1:0] host_in_valid;
  logic [1:0][FLIT_W-1:0] host_in_data;
  wire [1:0] host_in_ready;
  wire [1:0] host_out_valid;
  wire [1:0][FLIT_W-1:0] host_out_data;
  wire [1:0] host_out_head;
  wire [1:0] host_out_tail;
  wire [1:0] host_out_error;
  logic [1:0] host_out_ready;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_error;
  logic [7:0] scan_in;
  logic scan_en;
  logic test_mode;
  wire [7:0] scan_out;

  torus_router dut (
    .ref_clk(ref_clk),
    .core_rst_n(core_rst_n),
    .mgmt_rst_n(mgmt_rst_n),
    .link_xp_in_fwd(link_in_fwd[0]),
    .link_xp_in_rev(link_in_rev[0]),
    .link_xp_out_fwd(link_out_fwd[0]),
    .link_xp_out_rev(link_out_rev[0]),
    .link_xn_in_fwd(link_in_fwd[1]),
    .link_xn_in_rev(link_in_rev[1]),
    .link_xn_out_fwd(link_out_fwd[1]),
    .link_xn_out_rev(link_out_rev[1]),
    .link_yp_in_fwd(link_in_fwd[2]),
    .link_yp_in_rev(link_in_rev[2]),
    .link_yp_out_fwd(link_out_fwd[2]),
    .link_yp_out_rev(link_out_rev[2]),
    .link_yn_in_fwd(link_in_fwd[3]),
    .link_yn_in_rev(link_in_rev[3]),
    .link_yn_out_fwd(link_out_fwd[3]),
    .link_yn_out_rev(link_out_rev[3]),
    .link_zp_in_fwd(link_in_fwd[4]),
    .link_zp_in_rev(link_in_rev[4]),
    .link_zp_out_fwd(link_out_fwd[4]),
    .link_zp_out_rev(link_out_rev[4]),
    .link_zn_in_fwd(link_in_fwd[5]),
    .link_zn_in_rev(link_in_rev[5]),
    .link_zn_out_fwd(link_out_fwd[5]),
    .link_zn_out_rev(link_out_rev[5]),
    .clk_core_link_xp(clk_core_link[0]),
    .clk_core_link_xn(clk_core_link[1]),
    .clk_core_link_yp(clk_core_link[2]),
    .clk_core_link_yn(clk_core_link[3]),
    .clk_core_link_zp(clk_core_link[4]),
    .clk_core_link_zn(clk_core_link[5]),
    .clk_core_host(clk_core_host),
    .host_in0_valid(host_in_valid[0]),
    .host_in0_data(host_in_data[0]),
    .host_in0_ready(host_in_ready[0]),
    .host_in1_valid(host_in_valid[1]),
    .host_in1_data(host_in_data[1]),
    .host_in1_ready(host_in_ready[1]),
    .host_out0_valid(host_out_valid[0]),
    .host_out0_data(host_out_data[0]),
    .host_out0_head(host_out_head[0]),
    .host_out0_tail(host_out_tail[0]),
    .host_out0_error(host_out_error[0]),
    .host_out0_ready(host_out_ready[0]),
    .host_out1_valid(host_out_valid[1]),
    .host_out1_data(host_out_data[1]),
    .host_out1_head(host_out_head[1]),
    .host_out1_tail(host_out_tail[1]),
    .host_out1_error(host_out_error[1]),
    .host_out1_ready(host_out_ready[1]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out)
  );

  // STATUS[2] reads 1 after start-up where the RTL holds a lost lock (+status_lock_lost), and 0
  // where it has no such bit
  bit lock_lost_at_start;

  // watched bits and their names
  wire [WATCHED-1:0] watched;
  string names [WATCHED];
  int unknown_events [WATCHED];
  realtime first_unknown [WATCHED];
  bit armed;
  int failures;

  assign watched[0] = host_in_ready[0];
  assign watched[1] = host_in_ready[1];
  assign watched[2] = host_out_valid[0];
  assign watched[3] = host_out_valid[1];
  assign watched[4] = reg_ack;
  assign watched[5] = reg_error;
  for (genvar p = 0; p < 6; p++) begin : g_link
    assign watched[6 + 4 * p] = link_out_fwd[p][FWD_VALID];
    assign watched[7 + 4 * p] = link_out_fwd[p][FWD_RESTART];
    assign watched[8 + 4 * p] = link_out_rev[p][REV_VALID];
    assign watched[9 + 4 * p] = link_out_rev[p][REV_RESTART];
  end
  assign watched[WATCHED-1 -: SCAN_BITS] = scan_out;

  initial begin
    automatic string ports [6] = '{"xp", "xn", "yp", "yn", "zp", "zn"};
    names[0] = "host_in0_ready";
    names[1] = "host_in1_ready";
    names[2] = "host_out0_valid";
    names[3] = "host_out1_valid";
    names[4] = "reg_ack";
    names[5] = "reg_error";
    for (int p = 0; p < 6; p++) begin
      names[6 + 4 * p] = $sformatf("link_%s_out_fwd valid", ports[p]);
      names[7 + 4 * p] = $sformatf("link_%s_out_fwd restart", ports[p]);
      names[8 + 4 * p] = $sformatf("link_%s_out_rev valid", ports[p]);
      names[9 + 4 * p] = $sformatf("link_%s_out_rev restart", ports[p]);
    end
    for (int k = 0; k < SCAN_BITS; k++)
      names[WATCHED - SCAN_BITS + k] = $sformatf("scan_out[%0d]", k);
  end

  // Record every unknown value on a watched output while armed
  always @(watched or armed) begin
    if (armed) begin
      for (int i = 0; i < WATCHED; i++) begin
        if ($isunknown(watched[i])) begin
          if (unknown_events[i] == 0)
            first_unknown[i] = $realtime;
          unknown_events[i]++;
        end
      end
    end
  end

  // reference clock
  initial begin
    ref_clk = 1'b0;
    forever #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;
  end

  // register port, four-phase on the reference clock
  task automatic register_access(input bit write, input int address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int waited;
    @(negedge ref_clk);
    reg_write = write;
    reg_addr = 8'(address);
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge ref_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1 || reg_error !== 1'b0) begin
      $display("reset_outputs: FAIL register access at %02h: reg_ack %b, reg_error %b", address, reg_ack, reg_error);
      failures++;
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge ref_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
  endtask

  task automatic write_register(int address, logic [31:0] value);
    logic [31:0] ignored;
    register_access(1'b1, address, value, ignored);
  endtask

  // Poll the status until the PLL is locked and the core is out of reset
  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    int unknown_polls;
    polls = 0;
    unknown_polls = 0;
    do begin
      register_access(1'b0, REG_STATUS, '0, status);
      polls++;
      if ($isunknown(status[2]))
        unknown_polls++;
    end while (!(status[0] === 1'b1 && status[1] === 1'b0) && polls < 100);
    if (unknown_polls != 0) begin
      $display("reset_outputs: FAIL STATUS[2] unknown in %0d of %0d reads while waiting for lock", unknown_polls, polls);
      failures++;
    end
    if (!(status[0] === 1'b1 && status[1] === 1'b0)) begin
      $display("reset_outputs: FAIL core not ready, STATUS %h", status);
      failures++;
    end else begin
      $display("reset_outputs: %0.1f ns: PLL locked and core out of reset", $realtime);
    end
  endtask

  // Read STATUS[2], which must be known, and compare it with the value expected, unless that is x
  task automatic check_lock_lost(string when, logic expected);
    logic [31:0] status;
    register_access(1'b0, REG_STATUS, '0, status);
    if ($isunknown(status[2]) || (expected !== 1'bx && status[2] !== expected)) begin
      $display("reset_outputs: FAIL STATUS[2] %s: reads %b, expected %s", when, status[2],
               expected === 1'bx ? "a known value" : $sformatf("%b", expected));
      failures++;
    end else begin
      $display("reset_outputs: PASS STATUS[2] %s: reads %b", when, status[2]);
    end
  endtask

  // Hold one reset low for a while, mid-run
  task automatic pulse_reset(string which);
    $display("reset_outputs: %0.1f ns: %s reset alone", $realtime, which);
    @(negedge ref_clk);
    if (which == "core")
      core_rst_n = 1'b0;
    else
      mgmt_rst_n = 1'b0;
    repeat (20) @(negedge ref_clk);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // Wait until reset has acted in both domains
  int core_edges_in_reset;

  always @(posedge clk_core_host)
    if (!core_rst_n)
      core_edges_in_reset++;

  task automatic wait_reset_acted();
    repeat (REF_EDGES_IN_RESET) @(posedge ref_clk);
    for (int waited = 0; core_edges_in_reset < CORE_EDGES_IN_RESET && waited < 200; waited++)
      @(posedge ref_clk);
    if (core_edges_in_reset < CORE_EDGES_IN_RESET) begin
      $display("reset_outputs: FAIL the core clock ran %0d cycles in reset, so reset never acted", core_edges_in_reset);
      failures++;
    end
  endtask

  // run: reset, start-up, configuration, idle, then each reset alone
  initial begin
    logic [31:0] value;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    link_in_fwd = '0;
    link_in_rev = '0;
    host_in_valid = '0;
    host_in_data = '0;
    host_out_ready = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    failures = 0;

    wait_reset_acted();
    armed = 1'b1;
    $display("reset_outputs: %0.1f ns: reset has acted, checking %0d control outputs from here", $realtime, WATCHED);

    repeat (4) @(negedge ref_clk);
    mgmt_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_ready();

    // Clear a lock lost during start-up
    lock_lost_at_start = $test$plusargs("status_lock_lost");
    check_lock_lost("after start-up", lock_lost_at_start);
    write_register(REG_STATUS, 32'h4);
    check_lock_lost("after a write of 1", 1'b0);

    $display("reset_outputs: %0.1f ns: configuring the node", $realtime);
    write_register(REG_COORD, 32'h0001_0203);
    write_register(REG_RING_SIZE, 32'h0007_0707);
    write_register(REG_DATELINE, 32'h0003_0303);
    write_register(REG_CONTROL, 32'h1);
    register_access(1'b0, REG_ID, '0, value);
    if (value !== ID_VALUE) begin
      $display("reset_outputs: FAIL ID reads %h, expected %h", value, ID_VALUE);
      failures++;
    end
    repeat (200) @(posedge clk_core_host);

    pulse_reset("core");
    check_lock_lost("after a core reset", 1'b0);
    repeat (50) @(posedge clk_core_host);
    pulse_reset("management");
    check_lock_lost("after a management reset", 1'bx);
    repeat (50) @(posedge clk_core_host);

    // Report each output
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_events[i] != 0) begin
        $display("reset_outputs: FAIL %s: unknown %0d times, first at %0.1f ns", names[i], unknown_events[i],
                 first_unknown[i]);
        failures++;
      end else begin
        $display("reset_outputs: PASS %s: known throughout", names[i]);
      end
    end
    if (failures != 0)
      $error("reset_outputs: FAIL %0d failures", failures);
    else
      $display("reset_outputs: PASS %0d control outputs known from reset on", WATCHED);
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $error("reset_outputs: FAIL the run did not finish");
    $finish;
  end

endmodule
