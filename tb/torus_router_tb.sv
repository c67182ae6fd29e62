// Router testbench
`timescale 1ns/1ps

module torus_router_tb;

  import router_pkg::*;
  import bench_pkg::*;
  import link_partner_pkg::*;
  import host_port_pkg::*;

  // register map
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_COORD = 'h02;
  localparam int REG_RING_SIZE = 'h03;
  localparam int REG_DATELINE = 'h04;
  localparam int REG_REPLAY_TIMEOUT = 'h05;
  localparam int REG_PLL_CONFIG = 'h08;
  localparam int REG_STATUS = 'h09;
  localparam int REG_LINK_ERRORS = 'h10;
  localparam int REG_RECEIVE_POISON = 'h18;
  localparam logic [31:0] ID_VALUE = 32'h5254_0001;
  localparam logic [11:0] PLL_CONFIG_RESET = 12'h111;

  // The last good acknowledgement reaches the router's reverse input register and its
  // acknowledgement stage before the timer starts, and the resent flit leaves through the
  // replay buffer read and the link output register.
  localparam int TIMEOUT_LOOP = 4;

  // head flit pipeline without contention, link input register to link output register
  localparam int HEADER_CYCLES = 12;

  // flits an injection port takes toward a reception port that is not read: its own FIFO's 6, the
  // reception FIFO's 8 and the reception port's output register
  localparam int INJECT_HELD_FLITS = 15;

  // descriptor store piles
  localparam int PILE_TURNS = 0;
  localparam int PILE_RUNS = 1;
  localparam int PILE_RANDOM = 2;
  localparam int PILE_MIXED = 3;
  localparam int PILE_LATE = 4;

  // traffic patterns
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_STREAM = 3;

  // event sources of the counter registers
  localparam int SOURCE_CRC = 0;
  localparam int SOURCE_REPLAY = 1;
  localparam int SOURCE_POISON = 2;

  // PLL_CONFIG for a core clock of exactly eight ref_clk cycles
  localparam logic [11:0] PLL_800_MHZ = 12'h008;
  localparam int COUNT_SATURATED = 'hffff;

  // clocks and resets
  real ref_period;
  logic ref_clk;
  logic core_rst_n;
  logic mgmt_rst_n;

  // link ports
  logic [5:0][FWD_W-1:0] link_in_fwd;
  logic [5:0][REV_W-1:0] link_in_rev;
  wire [5:0][FWD_W-1:0] link_out_fwd;
  wire [5:0][REV_W-1:0] link_out_rev;
  wire [5:0] clk_core_link;
  wire clk_core_host;

  // host ports
  logic [1:0] host_in_valid;
  logic [1:0][FLIT_W-1:0] host_in_data;
  wire [1:0] host_in_ready;
  wire [1:0] host_out_valid;
  wire [1:0][FLIT_W-1:0] host_out_data;
  wire [1:0] host_out_head;
  wire [1:0] host_out_tail;
  wire [1:0] host_out_error;
  logic [1:0] host_out_ready;

  // register port
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_error;

  // scan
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

  // bench models
  link_partner partner [6];
  host_injector injector [2];
  host_receiver receiver [2];
  bit models_ready;

  // run control
  string test_name;
  int unsigned seed;
  bit core_active;
  bit route_enable_requested;
  int reset_grace;
  int traffic_mode;
  int traffic_budget;
  int queue_limit;
  int length_low;
  int length_high;
  int adaptive_per_mille;
  int tie_per_mille;
  logic [7:0] target_mask;
  int workload_target [8];
  int stream_source;
  int stream_second_source;
  int stream_target;
  int stream_length;
  int stream_vc;

  // length codes that the first stream source repeats in turn, and the second source's own length
  int stream_pattern [$];
  int stream_turn;
  int stream_second_length;
  real expected_core_period;

  // PLL_CONFIG as the part holds it, from the bench's own writes and from core resets, and the
  // setting that +pll_config brings the part up at (integration notes, The 950 MHz grade)
  logic [11:0] pll_config_held = PLL_CONFIG_RESET;
  logic [11:0] bring_up_config = PLL_CONFIG_RESET;
  bit bring_up = 1'b0;
  real watchdog_ns;
  longint unsigned run_start_cycle;

  // clock checks
  int link_clock_edges [6];
  int host_clock_edges;
  bit clock_mismatch_seen;
  bit period_check;
  realtime last_core_edge;
  real core_period_min;
  real core_period_max;
  int core_edges_in_reset;
  int reset_edges;
  real reset_period_min;
  real reset_period_max;

  // register port checks
  bit reg_req_seen;
  bit reg_ack_seen;
  int mgmt_reset_edges = 0;
  bit mgmt_reset_acted = 1'b0;
  int register_accesses;
  bit lock_loss_pending;

  // reset configuration
  initial begin
    ref_period = 10.0;
    ref_clk = 1'b0;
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
  end

  // reference clock
  initial begin
    #1;
    forever begin
      #(ref_period / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  // a core reset returns PLL_CONFIG to its reset value
  always @(negedge core_rst_n)
    pll_config_held = PLL_CONFIG_RESET;

  // forwarded clocks
  for (genvar p = 0; p < 6; p++) begin : g_link_clock
    always @(posedge clk_core_link[p])
      link_clock_edges[p]++;
  end

  always @(posedge clk_core_host) begin
    host_clock_edges++;
    if (core_rst_n)
      reset_edges = 0;
    else if (reset_edges < 1000)
      reset_edges++;
    if (!core_rst_n) begin
      core_edges_in_reset++;
      if (last_core_edge > 0 && $realtime - last_core_edge < reset_period_min)
        reset_period_min = $realtime - last_core_edge;
      if (last_core_edge > 0 && $realtime - last_core_edge > reset_period_max)
        reset_period_max = $realtime - last_core_edge;
    end
    if (period_check && last_core_edge > 0) begin
      if ($realtime - last_core_edge < core_period_min)
        core_period_min = $realtime - last_core_edge;
      if ($realtime - last_core_edge > core_period_max)
        core_period_max = $realtime - last_core_edge;
    end
    last_core_edge = $realtime;
  end

  // register handshake monitor
  // Nothing is judged before the first management reset has acted, since gate-level runs
  // start from arbitrary register states.
  always @(negedge ref_clk) begin
    if (!mgmt_rst_n && mgmt_reset_edges >= 2)
      mgmt_reset_acted = 1'b1;
    if (mgmt_reset_acted && reg_ack === 1'b1 && !reg_ack_seen && !reg_req_seen)
      report_error("register port raised reg_ack with no request");
    if (!mgmt_rst_n) begin
      mgmt_reset_edges++;
      if (mgmt_reset_edges > 2 && reg_ack !== 1'b0)
        report_error("reg_ack is not low during the management reset");
    end else begin
      mgmt_reset_edges = 0;
    end
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack === 1'b1;
  end

  // Step every model on the falling edge of the forwarded core clock. The router's flops take the words at
  // the next rising edge, so the bench never races them.
  always @(negedge clk_core_host)
    if (models_ready)
      bench_step();

  function automatic void bench_step();
    forward_word_t forward;
    reverse_word_t reverse;
    bit valid;
    flit_t data;
    bit ready;
    bit settled;
    cycle++;

    // outputs are judged only once the reset has had time to act
    settled = core_rst_n || reset_edges > 8;
    if (reset_grace > 0) begin
      reset_grace--;
      if (reset_grace == 0)
        for (int k = 0; k < 2; k++)
          receiver[k].reset_abort();
    end
    top_up_traffic();

    for (int p = 0; p < 6; p++) begin
      partner[p].step(link_out_fwd[p], link_out_rev[p], forward, reverse);
      link_in_fwd[p] = forward;
      link_in_rev[p] = reverse;
    end

    for (int k = 0; k < 2; k++) begin
      if (!settled) begin
        host_in_valid[k] = 1'b0;
        host_out_ready[k] = 1'b0;
        continue;
      end
      injector[k].allowed = route_enable_requested && (core_active || reset_grace > 0);
      injector[k].step(host_in_ready[k], valid, data);
      host_in_valid[k] = valid;
      host_in_data[k] = data;
      receiver[k].allowed = core_active || reset_grace > 0;
      receiver[k].stable_check = core_active && core_rst_n && !lock_loss_pending;
      receiver[k].step(host_out_valid[k], host_out_data[k], host_out_head[k], host_out_tail[k], host_out_error[k],
                       ready);
      host_out_ready[k] = ready;
    end

    // ports stay quiet while the core is held in reset
    if (!core_rst_n && settled && reset_grace == 0)
      for (int p = 0; p < 6; p++)
        if (link_out_rev[p][REV_VALID] === 1'b1 || link_out_fwd[p][FWD_VALID] === 1'b1)
          report_error($sformatf("link %s sends a valid word during core reset", port_label(p)));

    // forwarded clocks follow the core clock
    for (int p = 0; p < 6; p++)
      if (link_clock_edges[p] != host_clock_edges && !clock_mismatch_seen) begin
        clock_mismatch_seen = 1'b1;
        report_error($sformatf("clk_core_link_%s has %0d edges, clk_core_host %0d", port_label(p),
                               link_clock_edges[p], host_clock_edges));
      end
  endfunction

  // traffic
  function automatic bit destination_toward(int target, output int coordinate [3], output bit select);
    int dimension;
    int size;
    int distance;
    int strict;
    for (int d = 0; d < 3; d++)
      coordinate[d] = node_coord[d];
    select = 1'b0;
    if (target >= HOST_FIRST) begin
      select = target == HOST_FIRST + 1;
      return 1'b1;
    end
    dimension = target / 2;
    size = node_ring[dimension];
    if (size < 2)
      return 1'b0;
    strict = (size - 1) / 2;
    if (strict >= 1 && !(size % 2 == 0 && chance(tie_per_mille)))
      distance = random_range(1, strict);
    else
      distance = size / 2;
    coordinate[dimension] = ring_step(dimension, target % 2 == 0 ? distance : -distance);
    return 1'b1;
  endfunction

  function automatic packet make_packet(int source, int target, int length_code, bit adaptive);
    int coordinate [3];
    bit select;
    packet item;
    if (!destination_toward(target, coordinate, select))
      return null;
    item = board.create(source, coordinate[0], coordinate[1], coordinate[2], length_code, select, adaptive);
    return item;
  endfunction

  // push through a local handle, because Verilator loses pushes made through an indexed handle here
  function automatic void send(packet item);
    link_partner neighbor;
    host_injector host;
    if (item == null)
      return;
    if (item.source < HOST_FIRST) begin
      neighbor = partner[item.source];
      neighbor.send_queue.push_back(item);
    end else begin
      host = injector[item.source - HOST_FIRST];
      host.queue.push_back(item);
    end
  endfunction

  function automatic int queued(int source);
    if (source < HOST_FIRST)
      return partner[source].send_queue.size();
    return injector[source - HOST_FIRST].queue.size();
  endfunction

  function automatic int random_target();
    int target;
    for (int attempt = 0; attempt < 32; attempt++) begin
      target = random_range(0, 7);
      if (target_mask[target] && (target >= HOST_FIRST || node_ring[target / 2] > 1))
        return target;
    end
    return HOST_FIRST;
  endfunction

  function automatic void top_up_traffic();
    packet item;
    int length_code;
    if (traffic_mode == TRAFFIC_NONE || traffic_budget <= 0)
      return;
    for (int source = 0; source < 8; source++) begin
      if (traffic_mode == TRAFFIC_STREAM && source != stream_source && source != stream_second_source)
        continue;
      while (queued(source) < queue_limit && traffic_budget > 0) begin
        case (traffic_mode)
          TRAFFIC_WORKLOAD:
            item = make_packet(source, workload_target[source], random_range(length_low, length_high),
                               chance(adaptive_per_mille));
          TRAFFIC_STREAM: begin
            length_code = stream_length;
            if (source == stream_source && stream_pattern.size() > 0) begin
              length_code = stream_pattern[stream_turn % stream_pattern.size()];
              stream_turn++;
            end else if (source == stream_second_source && stream_second_length >= 0) begin
              length_code = stream_second_length;
            end
            item = make_packet(source, stream_target, length_code, 1'b0);
            item.vc = stream_vc;
          end
          default:
            item = make_packet(source, random_target(), random_range(length_low, length_high),
                               chance(adaptive_per_mille));
        endcase
        send(item);
        traffic_budget--;
      end
    end
  endfunction

  function automatic bit all_idle();
    for (int p = 0; p < 6; p++)
      if (!partner[p].idle())
        return 1'b0;
    for (int k = 0; k < 2; k++)
      if (!injector[k].idle() || receiver[k].current != null)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core_host);
  endtask

  task automatic start_traffic(int mode, int budget);
    traffic_mode = mode;
    traffic_budget = budget;
  endtask

  task automatic stop_traffic();
    traffic_mode = TRAFFIC_NONE;
    traffic_budget = 0;
  endtask

  // wait until every packet that must arrive has arrived
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(board.outstanding() == 0 && all_idle())) begin
      wait_cycles(16);
      waited += 16;
    end
    wait_cycles(40);
    if (board.outstanding() != 0 || !all_idle()) begin
      report_error($sformatf("traffic did not drain in %0d cycles: %0d packets outstanding", limit,
                             board.outstanding()));
      board.list_outstanding(10);
      for (int p = 0; p < 6; p++)
        $display("  %s: state %s, queue %0d, unacknowledged %0d, open receive %0d, occupancy %0d %0d %0d %0d",
                 port_label(p), partner[p].state.name(), partner[p].send_queue.size(),
                 (partner[p].next_seq - partner[p].oldest_seq) & 127, partner[p].open_receive(),
                 partner[p].occupancy[0], partner[p].occupancy[1], partner[p].occupancy[2], partner[p].occupancy[3]);
    end else begin
      $display("%0.3f ns: traffic drained, %0d packets delivered so far", $realtime,
               board.delivered_intact + board.delivered_poisoned);
    end
  endtask

  task automatic send_and_wait(packet item, int limit);
    int waited;
    send(item);
    waited = 0;
    while (item.deliveries == 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (item.deliveries == 0)
      report_error($sformatf("%s not delivered within %0d cycles", item.describe(), limit));
  endtask

  // register master, four-phase on the management clock
  task automatic register_access(input bit write, input int address, input logic [31:0] wdata,
                                 input bit immediate, output logic [31:0] rdata, output bit error_flag,
                                 output bit completed);
    int waited;
    completed = 1'b0;
    rdata = '0;
    error_flag = 1'b0;
    if (!immediate)
      @(negedge ref_clk);
    register_accesses++;
    reg_write = write;
    reg_addr = 8'(address);
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge ref_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200 && mgmt_rst_n);
    if (!mgmt_rst_n) begin
      reg_req = 1'b0;
      return;
    end
    if (reg_ack !== 1'b1) begin
      report_error($sformatf("register port: no acknowledge for %s of address %02h", write ? "write" : "read",
                             address));
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    error_flag = reg_error;
    if ($isunknown({reg_rdata, reg_error}))
      report_error($sformatf("register port: unknown rdata or error at address %02h", address));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge ref_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200 && mgmt_rst_n);
    if (reg_ack !== 1'b0 && mgmt_rst_n)
      report_error($sformatf("register port: reg_ack stays high after the request dropped, address %02h", address));
    completed = 1'b1;
    if (write && address == REG_PLL_CONFIG && !error_flag)
      pll_config_held = wdata[11:0];
  endtask

  task automatic write_register(int address, logic [31:0] value, bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error_flag;
    bit completed;
    register_access(1'b1, address, value, 1'b0, rdata, error_flag, completed);
    if (completed && error_flag != expect_error)
      report_error($sformatf("register write %02h = %h: reg_error %0d, expected %0d", address, value, error_flag,
                             expect_error));
  endtask

  task automatic read_register(int address, output logic [31:0] value, input bit expect_error = 1'b0);
    bit error_flag;
    bit completed;
    register_access(1'b0, address, '0, 1'b0, value, error_flag, completed);
    if (completed && error_flag != expect_error)
      report_error($sformatf("register read %02h: reg_error %0d, expected %0d", address, error_flag, expect_error));
  endtask

  task automatic check_register(int address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("register %02h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  // the core clock period of a PLL_CONFIG value, config[7:0] / (config[11:8] + 1) times the
  // reference frequency (interface, PLL_CONFIG)
  function automatic real pll_period(logic [11:0] setting);
    return ref_period * real'(int'(setting[11:8]) + 1) / real'(setting[7:0]);
  endfunction

  function automatic logic [31:0] pack_xyz(int x, int y, int z);
    return {10'b0, 6'(z), 2'b0, 6'(y), 2'b0, 6'(x)};
  endfunction

  // resets
  function automatic void note_core_reset();
    core_active = 1'b0;
    route_enable_requested = 1'b0;
    reset_grace = 10;
    board.mark_core_reset();
    for (int p = 0; p < 6; p++) begin
      partner[p].router_reset = 1'b1;
      partner[p].peer_synced = 1'b0;
      partner[p].expect_restart = 1'b1;
      partner[p].injected_forward_out = 0;
      partner[p].injected_reverse_out = 0;
      partner[p].rewinds_seen = 0;
    end
    for (int k = 0; k < 2; k++) begin
      injector[k].reset_abort();
      receiver[k].poisoned_packets = 0;
    end
  endfunction

  // poll STATUS until the PLL is locked and the core is out of reset
  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (!(status[0] === 1'b1 && status[1] === 1'b0) && polls < 200);
    if (!(status[0] === 1'b1 && status[1] === 1'b0))
      report_error($sformatf("core not ready: STATUS %h", status));
    wait_cycles(4);
    core_active = 1'b1;
    for (int p = 0; p < 6; p++)
      partner[p].router_reset = 1'b0;
    $display("%0.3f ns: core out of reset, PLL locked", $realtime);
  endtask

  // the core clock period over 64 cycles against the PLL_CONFIG value the part holds
  task automatic check_core_period(string when);
    realtime last;
    real low;
    real high;
    real expected;
    low = 1.0e9;
    high = 0.0;
    expected = pll_period(pll_config_held);
    @(posedge clk_core_host);
    last = $realtime;
    repeat (64) begin
      @(posedge clk_core_host);
      if ($realtime - last < low)
        low = $realtime - last;
      if ($realtime - last > high)
        high = $realtime - last;
      last = $realtime;
    end
    $display("%0.3f ns: core clock period %0.4f to %0.4f ns %s, PLL_CONFIG %h", $realtime, low, high, when,
             pll_config_held);
    if (low < expected * 0.99 || high > expected * 1.01)
      report_error($sformatf("core clock period %0.4f to %0.4f ns %s, expected %0.4f ns for PLL_CONFIG %h", low, high,
                             when, expected, pll_config_held));
  endtask

  // The grade's bring-up (integration notes, The 950 MHz grade), from lock at the reset value: the
  // write drops lock, sets STATUS[2] and holds the core in reset until lock returns, and STATUS[2]
  // is cleared once locked.
  task automatic bring_up_pll();
    logic [31:0] value;
    int polls;
    bit unlocked;
    check_core_period("before the bring-up");
    write_register(REG_PLL_CONFIG, 32'(bring_up_config));
    note_core_reset();
    polls = 0;
    unlocked = 1'b0;
    do begin
      read_register(REG_STATUS, value);
      polls++;
      if (value[0] !== 1'b1) begin
        unlocked = 1'b1;
        if (value[1] !== 1'b1)
          report_error($sformatf("STATUS reads %h after PLL_CONFIG %h was written: core out of reset without lock",
                                 value, bring_up_config));
      end
    end while (unlocked ? value[1:0] !== 2'b01 && polls < 200 : polls < 20);
    if (!unlocked)
      report_error($sformatf("PLL kept its lock after PLL_CONFIG %h was written", bring_up_config));
    else if (value[2] !== 1'b1)
      report_error($sformatf("STATUS reads %h once lock returned after PLL_CONFIG %h was written: lock lost 0, expected 1",
                             value, bring_up_config));
    wait_core_ready();
    write_register(REG_STATUS, 32'h4);
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b0)
      report_error($sformatf("STATUS reads %h after a clear with the PLL locked: lock lost 1, expected 0", value));
    expected_core_period = pll_period(pll_config_held);
    check_core_period("after the bring-up");
  endtask

  task automatic start_up();
    repeat (4) @(negedge ref_clk);
    mgmt_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_ready();
    if (bring_up)
      bring_up_pll();
  endtask

  // configure the node as software does, routing enabled last
  task automatic configure_node(int x, int y, int z, int size_x, int size_y, int size_z, int line_x, int line_y,
                                int line_z, bit enable = 1'b1);
    // after a core reset, the grade's setting again before routing
    if (bring_up && pll_config_held == PLL_CONFIG_RESET)
      bring_up_pll();
    node_coord[0] = x;
    node_coord[1] = y;
    node_coord[2] = z;
    node_ring[0] = size_x;
    node_ring[1] = size_y;
    node_ring[2] = size_z;
    node_dateline[0] = line_x;
    node_dateline[1] = line_y;
    node_dateline[2] = line_z;
    write_register(REG_COORD, pack_xyz(x, y, z));
    write_register(REG_RING_SIZE, pack_xyz(size_x - 1, size_y - 1, size_z - 1));
    write_register(REG_DATELINE, pack_xyz(line_x, line_y, line_z));
    $display("%0.3f ns: node %0d,%0d,%0d in rings %0d,%0d,%0d, datelines %0d,%0d,%0d", $realtime, x, y, z, size_x,
             size_y, size_z, line_x, line_y, line_z);
    if (enable)
      enable_routing();
  endtask

  task automatic enable_routing();
    route_enable_requested = 1'b1;
    write_register(REG_CONTROL, 32'h1);
  endtask

  task automatic wait_links_up(int limit = 3000);
    int waited;
    bit all_up;
    waited = 0;
    do begin
      wait_cycles(8);
      waited += 8;
      all_up = 1'b1;
      for (int p = 0; p < 6; p++)
        if (!partner[p].is_up())
          all_up = 1'b0;
    end while (!all_up && waited < limit);
    if (!all_up) begin
      for (int p = 0; p < 6; p++)
        if (!partner[p].is_up())
          report_error($sformatf("link %s not up after %0d cycles (neighbor state %s)", port_label(p), limit,
                                 partner[p].state.name()));
    end else begin
      $display("%0.3f ns: all six links up", $realtime);
    end
  endtask

  // counters read back against the models
  task automatic check_error_counters(bit strict_replays);
    logic [31:0] value;
    int crc_count;
    int replay_count;
    for (int p = 0; p < 6; p++) begin
      read_register(REG_LINK_ERRORS + p, value);
      crc_count = int'(value[15:0]);
      replay_count = int'(value[31:16]);
      $display("link %s: CRC errors %0d (bad forward words sent %0d, bad reverse words sent %0d), replays %0d (rewinds seen %0d), neighbor replays %0d",
               port_label(p), crc_count, partner[p].injected_forward_out, partner[p].injected_reverse_out,
               replay_count, partner[p].rewinds_seen, partner[p].replays_done);
      if (crc_count != partner[p].injected_forward_out
          && crc_count != partner[p].injected_forward_out + partner[p].injected_reverse_out)
        report_error($sformatf("LINK_ERRORS %s counts %0d CRC errors, %0d bad forward words were sent",
                               port_label(p), crc_count, partner[p].injected_forward_out));
      if (replay_count < partner[p].rewinds_seen)
        report_error($sformatf("LINK_ERRORS %s counts %0d replays, %0d resends were seen on the link",
                               port_label(p), replay_count, partner[p].rewinds_seen));
      if (strict_replays && partner[p].injected_forward_in == 0 && partner[p].injected_reverse_in == 0
          && replay_count != 0)
        report_error($sformatf("LINK_ERRORS %s counts %0d replays with no word toward the neighbor corrupted",
                               port_label(p), replay_count));
    end
    for (int k = 0; k < 2; k++) begin
      read_register(REG_RECEIVE_POISON + k, value);
      if (int'(value[15:0]) != receiver[k].poisoned_packets)
        report_error($sformatf("RECEIVE_POISON %0d is %0d, the host saw %0d poisoned packets", k, value[15:0],
                               receiver[k].poisoned_packets));
    end
  endtask

  // STATUS[2], lock lost
  task automatic check_lock_lost(bit expected, string when);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value[2] !== expected)
      report_error($sformatf("STATUS reads %h %s: lock lost %0d, expected %0d", value, when, value[2], expected));
  endtask

  task automatic clear_lock_lost();
    write_register(REG_STATUS, 32'h4);
    check_lock_lost(1'b0, "after a clear with the PLL locked");
  endtask

  // new PLL setting, the core held in reset until lock returns
  task automatic set_core_clock(logic [11:0] setting, real period);
    logic [31:0] value;
    int polls;
    write_register(REG_PLL_CONFIG, 32'(setting));
    note_core_reset();
    polls = 0;
    do begin
      read_register(REG_STATUS, value);
      polls++;
    end while (value[1:0] === 2'b01 && polls < 20);
    wait_core_ready();
    expected_core_period = period;
    $display("%0.3f ns: PLL_CONFIG %h, core clock period %0.3f ns", $realtime, setting, period);
  endtask

  function automatic int source_shift(int source);
    return source == SOURCE_REPLAY ? 16 : 0;
  endfunction

  packet held_packet;

  // park a 2-flit packet with a poisoned tail at a held reception port
  task automatic prepare_event(int source, int index);
    int waited;
    if (source != SOURCE_POISON)
      return;
    receiver[index].ready_per_mille = 0;
    held_packet = make_packet(PORT_YP, HOST_FIRST + index, 0, 1'b0);
    held_packet.poison_from = 1;
    send(held_packet);
    waited = 0;
    while (held_packet.sent_flits < 2 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(40);
  endtask

  // wait for the event to be counted
  task automatic settle_event(int source, int index);
    packet item;
    int waited;
    case (source)
      SOURCE_CRC:
        wait_cycles(16);

      // The neighbor stays in drop mode after its NAK, and only the router's next flit ends it.
      SOURCE_REPLAY: begin
        item = make_packet(HOST_FIRST, index, 0, 1'b0);
        send_and_wait(item, 400);
        wait_cycles(16);
      end
      default: begin
        waited = 0;
        while (held_packet.deliveries == 0 && waited < 400) begin
          wait_cycles(1);
          waited++;
        end
        if (held_packet.deliveries == 0)
          report_error($sformatf("%s held at reception port %0d never delivered", held_packet.describe(), index));
        wait_cycles(16);
      end
    endcase
  endtask

  // Launch a register access on a management edge and fire one event a number of core cycles
  // later: a bad forward word toward the router, a bad word toward the neighbor, which then
  // NAKs, or the opening of a held reception port.
  task automatic timed_access(bit write, int address, int source, int index, int offset,
                              output logic [31:0] rdata);
    bit error_flag;
    bit completed;
    repeat (4) @(negedge ref_clk);
    case (source)
      SOURCE_CRC: partner[index].corrupt_forward_at = cycle + offset;
      SOURCE_REPLAY: partner[index].corrupt_incoming_at = cycle + offset;
      default: receiver[index].open_at = cycle + offset;
    endcase
    register_access(write, address, '0, 1'b1, rdata, error_flag, completed);
    if (!completed || error_flag)
      report_error($sformatf("timed %s of address %02h: completed %0d, reg_error %0d", write ? "write" : "read",
                             address, completed, error_flag));
  endtask

  task automatic timed_read(int address, int source, int index, int offset, inout int count, output bit seen);
    logic [31:0] value;
    int field;
    prepare_event(source, index);
    timed_access(1'b0, address, source, index, offset, value);
    field = int'(value[source_shift(source) +: 16]);
    seen = field == count + 1;
    if (!seen && field != count)
      report_error($sformatf("register %02h reads %h with %0d events fired so far", address, value, count));
    settle_event(source, index);
    count++;
  endtask

  // The write's own core cycle is found as the first event offset that a timed read no longer
  // counts, because a read and a write launched alike reach the counters in the same core cycle.
  // The core clock must run at PLL_800_MHZ, since only then does every launch edge meet the core
  // clock at the same phase and the offset holds for later launches.
  task automatic find_write_offset(int address, int source, int index, output int offset);
    logic [31:0] value;
    int count;
    int low;
    int high;
    int middle;
    bit seen;
    read_register(address, value);
    count = int'(value[source_shift(source) +: 16]);
    low = 1;
    high = 64;
    timed_read(address, source, index, low, count, seen);
    if (!seen)
      report_error($sformatf("register %02h: a read misses an event fired %0d cycles after its launch", address, low));
    timed_read(address, source, index, high, count, seen);
    if (seen)
      report_error($sformatf("register %02h: a read counts an event fired %0d cycles after its launch", address,
                             high));

    // halve the range
    while (high - low > 1) begin
      middle = (low + high) / 2;
      timed_read(address, source, index, middle, count, seen);
      if (seen)
        low = middle;
      else
        high = middle;
    end
    offset = high;
    $display("%0.3f ns: register %02h, an event fired %0d core cycles after the launch meets the access", $realtime,
             address, offset);
  endtask

  // restart a counter with its one event in the cycle before the write, in it or after it
  task automatic restart_around_event(string name, int address, int source, int index, int offset, int shift,
                                      logic [31:0] expected);
    logic [31:0] value;
    string place;
    if (shift < 0)
      place = "the cycle before the write";
    else if (shift == 0)
      place = "the write's own cycle";
    else
      place = "the cycle after the write";
    prepare_event(source, index);
    timed_access(1'b1, address, source, index, offset + shift, value);
    settle_event(source, index);
    read_register(address, value);
    if (value !== expected)
      report_error($sformatf("%s restarted with an event in %s reads %h, expected %h", name, place, value,
                             expected));
    else
      $display("%0.3f ns: %s restarted with an event in %s reads %h", $realtime, name, place, value);
  endtask

  task automatic check_counter_restart(string name, int address, int source, int index, output int offset);
    logic [31:0] one;
    one = 32'h1 << source_shift(source);
    find_write_offset(address, source, index, offset);
    restart_around_event(name, address, source, index, offset, -1, 32'h0);
    restart_around_event(name, address, source, index, offset, 0, one);
    restart_around_event(name, address, source, index, offset, 1, one);
  endtask

  // port rates over the measurement window
  function automatic real window_rates(int window, bit print);
    real rate;
    real lowest;
    lowest = 1.0e9;
    for (int p = 0; p < 6; p++) begin
      rate = real'(partner[p].window_sent) / window;
      if (rate < lowest)
        lowest = rate;
      if (print)
        $display("  link %s in  %0.4f flits per cycle", port_label(p), rate);
      rate = real'(partner[p].window_received) / window;
      if (rate < lowest)
        lowest = rate;
      if (print)
        $display("  link %s out %0.4f flits per cycle", port_label(p), rate);
    end
    for (int k = 0; k < 2; k++) begin
      rate = real'(injector[k].window_flits) / window;
      if (rate < lowest)
        lowest = rate;
      if (print)
        $display("  host %0d in  %0.4f flits per cycle", k, rate);
      rate = real'(receiver[k].window_flits) / window;
      if (rate < lowest)
        lowest = rate;
      if (print)
        $display("  host %0d out %0.4f flits per cycle", k, rate);
    end
    return lowest;
  endfunction

  task automatic measure_window(int window);
    for (int p = 0; p < 6; p++) begin
      partner[p].window_sent = 0;
      partner[p].window_received = 0;
    end
    for (int k = 0; k < 2; k++) begin
      injector[k].window_flits = 0;
      receiver[k].window_flits = 0;
    end
    measuring = 1'b1;
    wait_cycles(window);
    measuring = 1'b0;
  endtask

  task automatic progress(string message);
    $display("%0.3f ns cycle %0d: %s, %0d packets delivered, %0d errors", $realtime, cycle, message,
             board.delivered_intact + board.delivered_poisoned, error_count);
  endtask

  // runs
  task automatic run_workload();
    real lowest;
    int window;
    configure_node(3, 3, 3, 8, 8, 8, 0, 0, 0);
    wait_links_up();

    // every input feeds exactly one output
    workload_target[0] = 2;
    workload_target[1] = 3;
    workload_target[2] = 4;
    workload_target[3] = 5;
    workload_target[4] = 6;
    workload_target[5] = 7;
    workload_target[6] = 0;
    workload_target[7] = 1;
    length_low = 0;
    length_high = 7;
    adaptive_per_mille = 500;
    tie_per_mille = 0;
    queue_limit = 4;
    period_check = 1'b1;
    start_traffic(TRAFFIC_WORKLOAD, 100000);
    wait_cycles(600);
    progress("workload warm");
    window = 2000;
    measure_window(window);
    stop_traffic();
    progress("workload window done");
    lowest = window_rates(window, 1'b1);
    $display("FIGURE port_flits_per_cycle_min %0.4f", lowest);
    $display("minimum port throughput %0.1f Gb/s at 850 MHz", lowest * FLIT_W * 0.85);
    drain(4000);
    check_error_counters(1'b1);
  endtask

  task automatic run_latency();
    packet item;
    configure_node(5, 5, 5, 16, 16, 16, 0, 0, 0);
    wait_links_up();

    // A head into an empty vc with room goes straight to the allocator, on every port alike, so
    // every link-to-link sample must take the pipeline's cycles exactly (specification, Pipeline).
    check_latency = 1'b1;
    header_cycles_expected = HEADER_CYCLES;
    for (int source = 0; source < 6; source++)
      for (int target = 0; target < 8; target++) begin
        item = make_packet(source, target, 0, chance(500));
        send_and_wait(item, 200);
        wait_cycles(24);
      end
    for (int source = 6; source < 8; source++)
      for (int target = 0; target < 8; target++) begin
        item = make_packet(source, target, 0, chance(500));
        send_and_wait(item, 200);
        if (item.output_port >= 0)
          $display("host %0d to %s: head after %0d cycles", source - HOST_FIRST, port_label(item.output_port),
                   int'(cycle - item.head_cycle));
        wait_cycles(24);
      end
    check_latency = 1'b0;
    header_cycles_expected = 0;
    $display("header latency link to link: %0d samples, %0d to %0d cycles", header_samples, header_cycles_min,
             header_cycles_max);
    $display("FIGURE header_cycles_max %0d", header_cycles_max);
    if (header_samples == 0 || header_cycles_max > 13)
      report_error($sformatf("header latency %0d cycles, the limit is 13", header_cycles_max));
    drain(1000);
    check_error_counters(1'b1);
  endtask

  task automatic stream_phase(int source, int target, int length_code, int vc, int window);
    real rate_in;
    real rate_out;
    stream_source = source;
    stream_target = target;
    stream_length = length_code;
    stream_vc = vc;
    queue_limit = 4;

    // Draw no tie distances, because escape takes + at a tie and such
    // packets would leave a minus target by the plus port.
    tie_per_mille = 0;
    start_traffic(TRAFFIC_STREAM, 100000);
    wait_cycles(300);
    measure_window(window);
    stop_traffic();
    if (source < HOST_FIRST)
      rate_in = real'(partner[source].window_sent) / window;
    else
      rate_in = real'(injector[source - HOST_FIRST].window_flits) / window;
    if (target < HOST_FIRST)
      rate_out = real'(partner[target].window_received) / window;
    else
      rate_out = real'(receiver[target - HOST_FIRST].window_flits) / window;
    $display("stream %s to %s, %0d-flit packets on vc %0d: %0.4f flits per cycle in, %0.4f out", port_label(source),
             port_label(target), 2 * (length_code + 1), vc, rate_in, rate_out);
    if (source < HOST_FIRST && (rate_in < 1.0 || rate_out < 1.0))
      report_error($sformatf("single-vc stream of %0d-flit packets below one flit per cycle (in %0.4f, out %0.4f)",
                             2 * (length_code + 1), rate_in, rate_out));
    drain(3000);
  endtask

  // Short packets of mixed routes pile up in one input vc behind a held output, so
  // most of their head descriptors wait in the partition's store and its entries are reused.
  task automatic held_output_phase(int source, int held, int vc);
    packet item;
    packet pile [$];
    int targets [4];
    int queued_before;
    int stalled;
    int waited;
    int occupancy;
    int peak;
    int waiting;
    targets[0] = held;
    targets[1] = HOST_FIRST;
    targets[2] = HOST_FIRST + 1;
    targets[3] = held == 2 ? 4 : 2;

    // fill the held output's buffer, then queue mixed packets behind it
    partner[held].consume_hold = 1'b1;
    for (int i = 0; i < 40 + 60; i++) begin
      item = make_packet(source, i < 40 ? held : targets[i % 4], i < 40 ? 0 : random_range(0, 1), 1'b0);
      item.vc = vc;
      pile.push_back(item);
      send(item);
    end

    // wait until the neighbor can send no more into the router
    stalled = 0;
    waited = 0;
    peak = 0;
    queued_before = queued(source);
    while (stalled < 64 && waited < 2000) begin
      wait_cycles(8);
      waited += 8;
      occupancy = (partner[source].mirror_reserved[vc] - partner[source].mirror_read[vc]) & 255;
      if (occupancy > peak)
        peak = occupancy;
      if (queued(source) == queued_before)
        stalled += 8;
      else
        stalled = 0;
      queued_before = queued(source);
    end
    waiting = 0;
    foreach (pile[i])
      if (pile[i].started && pile[i].deliveries == 0)
        waiting++;
    $display("%0.3f ns: %s held, %s vc %0d holds %0d flits of %0d packets", $realtime, port_label(held),
             port_label(source), vc, peak, waiting);
    if (waiting < 16)
      report_error($sformatf("only %0d packets piled up in %s vc %0d behind the held output", waiting,
                             port_label(source), vc));

    // release, then every packet must leave intact and in order
    partner[held].consume_hold = 1'b0;
    drain(3000);
    foreach (pile[i])
      if (pile[i].deliveries == 0) begin
        report_error($sformatf("%s from the pile never delivered", pile[i].describe()));
        break;
      end
  endtask

  // single-vc stream of 16-flit packets from injection port 0 to xp at a PHY latency of P cycles
  // each way, the neighbor reading each flit read_delay cycles after it arrives
  task automatic credit_loop_phase(int latency, int read_delay);
    int window;
    partner[PORT_XP].set_replay_timeout(128);
    partner[PORT_XP].read_delay = read_delay;
    set_link_latency(PORT_XP, latency);
    stream_source = HOST_FIRST;
    stream_target = PORT_XP;
    stream_length = 7;
    stream_vc = 0;
    queue_limit = 4;
    tie_per_mille = 0;
    start_traffic(TRAFFIC_STREAM, 100000);
    wait_cycles(400);
    window = 1600;
    measure_window(window);
    stop_traffic();
    $display("credit loop at P = %0d, read delay %0d: %0d flits in %0d cycles, %0.4f flits per cycle at xp", latency,
             read_delay, partner[PORT_XP].window_received, window, real'(partner[PORT_XP].window_received) / window);
    drain(3000);
  endtask

  task automatic run_stream();
    int source;
    int target;
    int length_code;
    int vc;
    int latency;
    int read_delay;
    configure_node(4, 4, 4, 8, 8, 8, 0, 0, 0);
    wait_links_up();

    // the credit loop at one PHY latency, outside the regular runs
    if ($value$plusargs("loop_latency=%d", latency)) begin
      if (!$value$plusargs("loop_read_delay=%d", read_delay))
        read_delay = 0;
      credit_loop_phase(latency, read_delay);
      return;
    end

    // one phase chosen on the command line
    if ($value$plusargs("stream_source=%d", source)) begin
      if (!$value$plusargs("stream_target=%d", target))
        target = 1;
      if (!$value$plusargs("stream_length=%d", length_code))
        length_code = 0;
      if (!$value$plusargs("stream_vc=%d", vc))
        vc = 0;
      stream_phase(source, target, length_code, vc, 600);
      check_error_counters(1'b1);
      return;
    end
    stream_phase(3, 2, 0, 0, 600);
    stream_phase(3, 2, 7, 0, 800);
    stream_phase(0, 1, 0, 1, 400);
    stream_phase(5, 4, 7, 1, 400);
    stream_phase(6, 0, 0, 0, 300);
    stream_phase(7, 7, 7, 0, 300);
    held_output_phase(0, 1, 0);
    progress("held output released");
    check_error_counters(1'b1);
    allocator_cases();
  endtask

  // output port that the congestion figures select for a lone packet
  function automatic int predict_port(packet item);
    bit local_route;
    int local_port;
    logic [5:0] productive;
    int escape_port;
    int escape_class;
    int best;
    int best_figure;
    int figure;
    route_reference(item.flit(0), item.source, 0, local_route, local_port, productive, escape_port, escape_class);
    if (local_route)
      return local_port;
    if (item.adaptive && NUM_VC > 2) begin
      best = -1;
      best_figure = -1;
      for (int p = 0; p < 6; p++)
        if (productive[p]) begin
          figure = congestion_figure(partner[p].occupancy);
          if (figure > best_figure) begin
            best = p;
            best_figure = figure;
          end
        end
      for (int v = ADAPTIVE_FIRST; v < NUM_VC; v++)
        if (pool_allows(partner[best].occupancy, v, item.flits))
          return best;
    end
    if (pool_allows(partner[escape_port].occupancy, 0, item.flits)
        && pool_allows(partner[escape_port].occupancy, 1, item.flits))
      return escape_port;
    return -1;
  endfunction

  function automatic packet adaptive_case(int source, int length_code);
    int coordinate [3];
    int choice;
    packet item;
    coordinate[0] = chance(500) ? 0 : 1;
    choice = random_range(0, 3);
    coordinate[1] = choice == 0 ? 3 : choice == 1 ? 2 : choice == 2 ? 0 : 1;
    choice = random_range(0, 3);
    coordinate[2] = choice == 0 ? 37 : choice == 1 ? random_range(6, 36) : choice == 2 ? random_range(38, 63) : 5;
    item = board.create(source, coordinate[0], coordinate[1], coordinate[2], length_code, chance(500),
                        chance(800));
    return item;
  endfunction

  task automatic quiesce();
    int waited;
    waited = 0;
    while (!all_idle() && waited < 2000) begin
      wait_cycles(4);
      waited += 4;
    end
    wait_cycles(40);
  endtask

  task automatic release_holds();
    for (int p = 0; p < 6; p++)
      partner[p].consume_hold = 1'b0;
    quiesce();
    wait_cycles(40);
  endtask

  task automatic run_adaptive();
    packet item;
    int predicted;
    int counts [8];
    configure_node(1, 1, 5, 2, 4, 64, 0, 3, 40);
    wait_links_up();
    board.check_expected_port = 1'b1;
    for (int p = 0; p < 8; p++)
      counts[p] = 0;

    // lone packets at equal figures
    for (int i = 0; i < 24; i++) begin
      item = adaptive_case(random_range(0, 7), random_range(0, 7));
      item.expected_port = predict_port(item);
      send_and_wait(item, 400);
      if (item.output_port >= 0)
        counts[item.output_port]++;
      quiesce();
    end
    progress("adaptive choice at equal figures checked");

    // lone packets with some neighbors holding their buffers
    for (int i = 0; i < 48; i++) begin
      if (i % 12 == 0) begin
        release_holds();
        for (int p = 0; p < 6; p++)
          case (i / 12)
            0: partner[p].consume_hold = p % 2 == 0;
            1: partner[p].consume_hold = p % 2 == 1;
            2: partner[p].consume_hold = p == 0 || p == 3 || p == 4;
            default: partner[p].consume_hold = chance(500);
          endcase
        $display("%0.3f ns: neighbors holding %0d%0d%0d%0d%0d%0d (xp..zn)", $realtime, partner[0].consume_hold,
                 partner[1].consume_hold, partner[2].consume_hold, partner[3].consume_hold,
                 partner[4].consume_hold, partner[5].consume_hold);
      end
      item = adaptive_case(random_range(0, 7), random_range(3, 7));
      predicted = predict_port(item);
      if (predicted < 0) begin
        release_holds();
        predicted = predict_port(item);
      end
      item.expected_port = predicted;
      send_and_wait(item, 400);
      if (item.output_port >= 0)
        counts[item.output_port]++;
      quiesce();
    end
    release_holds();
    board.check_expected_port = 1'b0;
    $display("lone packets left on xp %0d xn %0d yp %0d yn %0d zp %0d zn %0d host0 %0d host1 %0d", counts[0],
             counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]);
    if (counts[1] == 0 || counts[3] == 0 || counts[5] == 0)
      report_error("adaptive packets never took a minus direction at a tie");
    progress("adaptive choice under congestion checked");

    // concurrent traffic with slow neighbors
    for (int p = 0; p < 6; p++)
      partner[p].consume_per_mille = random_range(500, 1000);
    length_low = 0;
    length_high = 7;
    adaptive_per_mille = 800;
    queue_limit = 2;
    target_mask = 8'hff;
    start_traffic(TRAFFIC_RANDOM, 400);
    wait_cycles(1500);
    stop_traffic();
    for (int p = 0; p < 6; p++)
      partner[p].consume_per_mille = 1000;
    drain(4000);
    check_error_counters(1'b1);
  endtask

  task automatic run_dateline();
    configure_node(0, 1, 20, 2, 3, 64, 0, 0, 20);
    wait_links_up();
    for (int p = 0; p < 6; p++) begin
      partner[p].vc_low = 0;
      partner[p].vc_high = 1;
      partner[p].interleave = 1'b1;
    end
    length_low = 0;
    length_high = 3;
    adaptive_per_mille = 0;
    queue_limit = 2;
    target_mask = 8'hff;
    start_traffic(TRAFFIC_RANDOM, 900);
    wait_cycles(2500);
    stop_traffic();
    drain(4000);
    if (board.route_escape[0] == 0 || board.class_crossing == 0 || board.class_continuing == 0)
      report_error($sformatf("dateline run missed a case: class 0 %0d, crossing %0d, continuing %0d",
                             board.route_escape[0], board.class_crossing, board.class_continuing));
    check_error_counters(1'b1);
  endtask

  // single and paired bad words on every link, each to be answered by a NAK rather than a timeout
  task automatic nak_probe_phase(int replay_timeout);
    int waited;
    bit done;
    for (int p = 0; p < 6; p++) begin
      partner[p].nak_probes = 4;
      partner[p].paired_probes = 4;
      partner[p].replay_limit = replay_timeout;
    end
    waited = 0;
    do begin
      wait_cycles(8);
      waited += 8;
      done = 1'b1;
      for (int p = 0; p < 6; p++)
        if (!partner[p].probes_done())
          done = 1'b0;
    end while (!done && waited < 2000);
    for (int p = 0; p < 6; p++) begin
      $display("link %s: %0d NAK probes (NAK after %0d, resend after %0d cycles), %0d paired NAK probes (rewind after %0d cycles)",
               port_label(p), partner[p].nak_probes_done, partner[p].nak_latency_max, partner[p].replay_latency_max,
               partner[p].paired_probes_done, partner[p].rewind_latency_max);
      if (partner[p].nak_probes_done < 4 || partner[p].paired_probes_done < 4)
        report_error($sformatf("link %s: only %0d NAK probes and %0d paired NAK probes finished", port_label(p),
                               partner[p].nak_probes_done, partner[p].paired_probes_done));
    end
  endtask

  // acknowledgements withheld on every link until the router's replay timeout rewinds it
  task automatic timeout_probe_phase(int replay_timeout);
    int waited;
    bit done;
    for (int p = 0; p < 6; p++) begin
      partner[p].timeout_probes = 2;
      partner[p].timeout_expect = replay_timeout + TIMEOUT_LOOP;
    end
    waited = 0;
    do begin
      wait_cycles(8);
      waited += 8;
      done = 1'b1;
      for (int p = 0; p < 6; p++)
        if (partner[p].timeout_probes != 0 || partner[p].timeout_stage != 0)
          done = 1'b0;
    end while (!done && waited < 3000);
    for (int p = 0; p < 6; p++) begin
      $display("link %s: %0d timeout probes, resend %0d to %0d cycles after the last acknowledgement",
               port_label(p), partner[p].timeout_probes_done, partner[p].timeout_latency_min,
               partner[p].timeout_latency_max);
      if (partner[p].timeout_probes_done < 2)
        report_error($sformatf("link %s: only %0d timeout probes finished", port_label(p),
                               partner[p].timeout_probes_done));
    end
  endtask

  // Acknowledgements held back for about the replay timeout on every link, so that the router
  // rewinds and then hears, with no NAK, an acknowledgement of flits that it is sending again. It
  // must move its send pointer forward to it (specification, Sequence numbers and replay).
  task automatic late_ack_phase(int replay_timeout);
    int jumps [6];
    for (int p = 0; p < 6; p++)
      jumps[p] = partner[p].ack_jumps;
    for (int extra = -2; extra <= 5; extra++) begin
      for (int p = 0; p < 6; p++)
        partner[p].blackout_reverse_out = replay_timeout + extra;
      wait_cycles(replay_timeout + 120);
    end
    for (int p = 0; p < 6; p++) begin
      $display("link %s: send pointer moved forward %0d times on an acknowledgement alone", port_label(p),
               partner[p].ack_jumps - jumps[p]);
      if (partner[p].ack_jumps == jumps[p])
        report_error($sformatf("link %s: router never moved its send pointer forward on an acknowledgement alone",
                               port_label(p)));
    end
  endtask

  task automatic run_crc();
    int replay_checked;
    int replay_timeout;
    int crc_offset;
    int replay_offset;

    // 800 MHz, so that timed register accesses keep one phase to the core clock
    set_core_clock(PLL_800_MHZ, 1.25);
    replay_timeout = 48;
    configure_node(3, 3, 3, 8, 8, 8, 0, 0, 0);
    write_register(REG_REPLAY_TIMEOUT, replay_timeout);
    check_register(REG_REPLAY_TIMEOUT, replay_timeout, 32'h3ff);
    wait_links_up();
    workload_target[0] = 2;
    workload_target[1] = 3;
    workload_target[2] = 4;
    workload_target[3] = 5;
    workload_target[4] = 6;
    workload_target[5] = 7;
    workload_target[6] = 0;
    workload_target[7] = 1;
    length_low = 0;
    length_high = 7;
    adaptive_per_mille = 500;
    tie_per_mille = 0;
    queue_limit = 4;
    start_traffic(TRAFFIC_WORKLOAD, 100000);
    wait_cycles(300);

    // errors in both directions at full rate
    for (int p = 0; p < 6; p++) begin
      partner[p].corrupt_forward_out = 6;
      partner[p].corrupt_reverse_out = 6;
      partner[p].corrupt_forward_in = 6;
      partner[p].corrupt_reverse_in = 6;
    end
    wait_cycles(800);
    progress("random CRC errors running");

    // acknowledgements lost long enough for both timeouts
    partner[1].blackout_reverse_out = 120;
    partner[4].timeout_cycles = 60;
    partner[4].blackout_reverse_in = 150;
    wait_cycles(600);
    partner[2].blackout_reverse_out = 90;
    partner[5].blackout_reverse_in = 260;
    wait_cycles(800);
    for (int p = 0; p < 6; p++) begin
      partner[p].corrupt_forward_out = 0;
      partner[p].corrupt_reverse_out = 0;
      partner[p].corrupt_forward_in = 0;
      partner[p].corrupt_reverse_in = 0;
    end
    progress("random error injection stopped");
    wait_cycles(300);
    nak_probe_phase(replay_timeout);
    progress("NAK probes done");
    timeout_probe_phase(replay_timeout);
    progress("timeout probes done");
    late_ack_phase(replay_timeout);
    stop_traffic();
    drain(5000);
    replay_checked = 0;
    for (int p = 0; p < 6; p++) begin
      replay_checked += partner[p].replay_checked;
      $display("link %s: neighbor timeouts %0d, resent flits compared %0d", port_label(p),
               partner[p].timeouts_done, partner[p].replay_checked);
      if (partner[p].injected_forward_in > 0 && partner[p].rewinds_seen == 0)
        report_error($sformatf("link %s: router never resent after %0d bad words", port_label(p),
                               partner[p].injected_forward_in));
    end
    if (replay_checked == 0)
      report_error("no resent flit was compared with its first copy");
    if (partner[4].timeouts_done == 0 || partner[5].timeouts_done == 0)
      report_error("the neighbor timeout never fired");
    check_error_counters(1'b0);

    // a restart meets a CRC error or a replay in its own cycle
    check_counter_restart("LINK_ERRORS xp", REG_LINK_ERRORS + PORT_XP, SOURCE_CRC, PORT_XP, crc_offset);
    check_counter_restart("LINK_ERRORS xn", REG_LINK_ERRORS + PORT_XN, SOURCE_REPLAY, PORT_XN, replay_offset);
    progress("counter restarts around single events checked");

    // a bad word toward xp in every cycle saturates its CRC count
    partner[PORT_XP].corrupt_forward_out = 1000;
    wait_cycles(COUNT_SATURATED + 64);
    partner[PORT_XP].corrupt_forward_out = 0;
    wait_cycles(16);
    check_register(REG_LINK_ERRORS + PORT_XP, COUNT_SATURATED);
    restart_around_event("LINK_ERRORS xp at saturation", REG_LINK_ERRORS + PORT_XP, SOURCE_CRC, PORT_XP, crc_offset,
                         0, 32'h1);
    progress("saturated counter restarted");

    // a write with no event restarts the counters at 0
    for (int p = 0; p < 6; p++) begin
      write_register(REG_LINK_ERRORS + p, 32'h0);
      check_register(REG_LINK_ERRORS + p, 32'h0);
      partner[p].injected_forward_out = 0;
      partner[p].injected_reverse_out = 0;
      partner[p].rewinds_seen = 0;
    end
  endtask

  // neighbor restart once both of its directions carry an open packet
  task automatic restart_in_mid_packet(int port, int corrupt_words);
    int waited;
    waited = 0;
    while (waited < 600 && !(partner[port].open_transmit_flits() >= 2 && partner[port].open_receive())) begin
      wait_cycles(1);
      waited++;
    end
    $display("%0.3f ns: %s restarts with %0d flits of a packet sent, packet arriving %0d", $realtime,
             port_label(port), partner[port].open_transmit_flits(), partner[port].open_receive());
    partner[port].restart_link(corrupt_words);
    waited = 0;
    while (waited < 3000 && !partner[port].is_up()) begin
      wait_cycles(1);
      waited++;
    end
    if (!partner[port].is_up())
      report_error($sformatf("link %s did not come back up after its neighbor restarted", port_label(port)));
    else
      $display("%0.3f ns: link %s up again after %0d cycles", $realtime, port_label(port), waited);
  endtask

  task automatic run_restart();
    real rate;
    configure_node(4, 4, 4, 8, 8, 8, 2, 2, 2);
    wait_links_up();
    for (int p = 0; p < 6; p++)
      partner[p].interleave = 1'b1;
    for (int k = 0; k < 2; k++) begin
      injector[k].idle_per_mille = 100;
      receiver[k].ready_per_mille = 800;
    end
    length_low = 3;
    length_high = 7;
    adaptive_per_mille = 500;
    queue_limit = 2;
    target_mask = 8'hff;
    start_traffic(TRAFFIC_RANDOM, 100000);
    wait_cycles(600);
    restart_in_mid_packet(0, 3);
    wait_cycles(600);
    restart_in_mid_packet(5, 4);
    wait_cycles(400);
    restart_in_mid_packet(2, 0);
    wait_cycles(600);
    stop_traffic();
    drain(6000);
    for (int p = 0; p < 6; p++)
      if (partner[p].restarts_seen != 0)
        report_error($sformatf("link %s restarted from the router side %0d times", port_label(p),
                               partner[p].restarts_seen));

    // Withhold zn acknowledgements for 40 cycles of a full-rate stream, twice. Each run of them
    // frees more than 32 transmit entries at once, and zn must still stream at one flit per cycle.
    stream_source = 4;
    stream_target = 5;
    stream_length = 7;
    stream_vc = 0;
    queue_limit = 4;
    tie_per_mille = 0;
    start_traffic(TRAFFIC_STREAM, 100000);
    wait_cycles(200);
    for (int i = 0; i < 2; i++) begin
      partner[5].blackout_reverse_out = 40;
      wait_cycles(160);
    end
    measure_window(300);
    stop_traffic();
    rate = real'(partner[5].window_received) / 300;
    $display("stream zp to zn after withheld acknowledgements: %0.4f flits per cycle out", rate);
    if (rate < 1.0)
      report_error($sformatf("zn streams %0.4f flits per cycle after long acknowledgement runs", rate));
    drain(3000);
    check_error_counters(1'b0);
    restart_cases();
  endtask

  // start watching the words of the router as it leaves a reset
  task automatic watch_links_from_reset();
    for (int p = 0; p < 6; p++) begin
      partner[p].clear_observation();
      partner[p].router_write_count_max = 0;
    end
  endtask

  // With routing still off, every link repeats RESET's restart words: final and drain clear, and
  // write counts of zero, because the reset emptied the input buffers (specification, Resets and
  // Credit counts and the shared buffer).
  task automatic check_links_in_reset(string cause);
    for (int p = 0; p < 6; p++)
      if (partner[p].router_restart_words == 0 || partner[p].router_final_words != 0
          || partner[p].router_drain_words != 0 || partner[p].router_normal_words != 0
          || partner[p].router_write_count_max != 0)
        report_error($sformatf("link %s after %s: %0d restart words, %0d final, %0d drain, %0d restart=0, write count up to %0d",
                               port_label(p), cause, partner[p].router_restart_words, partner[p].router_final_words,
                               partner[p].router_drain_words, partner[p].router_normal_words,
                               partner[p].router_write_count_max));
  endtask

  // Once routing is back, nothing of the traffic before the reset may remain in the hub or the
  // partitions: lone heads cross in the pipeline's cycles, every link takes exactly REPLAY_DEPTH
  // flits with acknowledgements withheld, and each injection port fills to the reception depth
  // (specification, Resets).
  task automatic check_reset_state(string cause);
    packet item;
    int ties;
    drain(4000);

    // no tie distances, since escape takes + at a tie and would leave a minus target by the plus port
    ties = tie_per_mille;
    tie_per_mille = 0;
    check_latency = 1'b1;
    header_cycles_expected = HEADER_CYCLES;
    for (int source = 0; source < 6; source++)
      for (int step = 1; step <= 3; step += 2) begin
        item = make_packet(source, (source + step) % 6, 0, 1'b0);
        send_and_wait(item, 200);
        wait_cycles(24);
      end
    check_latency = 1'b0;
    header_cycles_expected = 0;
    for (int port = 0; port < 6; port++)
      check_transmit_space(port, 7);
    injection_held(0, 0);
    injection_held(1, 1);
    tie_per_mille = ties;
    progress($sformatf("hub and partitions back in their reset state after %s", cause));
  endtask

  // A core reset shorter than a management cycle while the bridge holds a write. The write ends
  // with reg_error, and the core must not take the request that is still high when its own reset
  // ends (specification, Resets, R8). It takes the next one once it has seen the request low.
  task automatic short_reset_in_write();
    logic [31:0] rdata;
    bit error_flag;
    bit completed;
    @(negedge ref_clk);
    fork
      register_access(1'b1, REG_COORD, pack_xyz(5, 6, 7), 1'b1, rdata, error_flag, completed);
      begin
        // The bridge raises its request on the second edge after reg_req.
        @(posedge ref_clk);
        @(posedge ref_clk);
        #(2.0);
        core_rst_n = 1'b0;
        note_core_reset();
        #(2.0);
        core_rst_n = 1'b1;
      end
    join
    $display("%0.3f ns: write across a 2 ns core reset ended with reg_error %0d", $realtime, error_flag);
    if (!completed || error_flag !== 1'b1)
      report_error($sformatf("write across a short core reset: completed %0d, reg_error %0d, expected 1 and 1",
                             completed, error_flag));
    wait_core_ready();
    check_register(REG_COORD, 32'h0, 32'h003f3f3f);
    write_register(REG_COORD, pack_xyz(2, 5, 1));
    check_register(REG_COORD, pack_xyz(2, 5, 1), 32'h003f3f3f);
  endtask

  // Loss of PLL lock in mid-traffic, from a new PLL_CONFIG (specification, Resets). The core goes
  // into reset some three management cycles after the write, unseen at any pin, so the neighbors
  // stop judging the router's words from the write on, and the rest of the bench follows once the
  // partitions' reverse words fall invalid.
  task automatic lose_pll_lock(logic [11:0] setting);
    logic [31:0] rdata;
    bit error_flag;
    bit completed;
    int waited;
    fork
      register_access(1'b1, REG_PLL_CONFIG, 32'(setting), 1'b0, rdata, error_flag, completed);
      begin
        wait (reg_ack === 1'b1);
        lock_loss_pending = 1'b1;
        for (int p = 0; p < 6; p++)
          partner[p].router_reset = 1'b1;
      end
    join
    waited = 0;
    while (link_out_rev[0][REV_VALID] === 1'b1 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    note_core_reset();
    traffic_mode = TRAFFIC_NONE;
    lock_loss_pending = 1'b0;
    $display("%0.3f ns: PLL_CONFIG %h written, core in reset %0d cycles after the write", $realtime, setting, waited);
    if (waited >= 200)
      report_error($sformatf("core not in reset 200 cycles after PLL_CONFIG %h was written", setting));
  endtask

  task automatic run_core_reset();
    logic [31:0] rdata;
    bit error_flag;
    bit completed;
    int edges_before;
    configure_node(2, 5, 1, 4, 8, 4, 1, 1, 1);
    wait_links_up();
    for (int p = 0; p < 6; p++)
      partner[p].interleave = 1'b1;
    for (int k = 0; k < 2; k++) begin
      injector[k].idle_per_mille = 100;
      receiver[k].ready_per_mille = 700;
    end
    length_low = 2;
    length_high = 7;
    adaptive_per_mille = 500;
    queue_limit = 2;
    target_mask = 8'hff;
    start_traffic(TRAFFIC_RANDOM, 100000);
    wait_cycles(900);
    progress("traffic before core reset");

    // core reset in mid-traffic and mid-access
    fork
      begin
        register_access(1'b1, REG_DATELINE, pack_xyz(3, 3, 3), 1'b0, rdata, error_flag, completed);
        if (!completed || error_flag !== 1'b1)
          report_error($sformatf("write in flight across a core reset ended with reg_error %0d", error_flag));
      end
      begin
        @(negedge ref_clk);
        @(negedge ref_clk);
        core_rst_n = 1'b0;
        note_core_reset();
        traffic_mode = TRAFFIC_NONE;
        edges_before = core_edges_in_reset;
      end
    join
    $display("%0.3f ns: core reset asserted", $realtime);

    // With the grade's setting, the period is judged once the PLL has taken the reset value.
    repeat (4) @(negedge ref_clk);
    if (bring_up) begin
      reset_period_min = 1.0e9;
      reset_period_max = 0.0;
    end
    repeat (16) @(negedge ref_clk);
    expected_core_period = pll_period(pll_config_held);
    if (core_edges_in_reset - edges_before < 100)
      report_error("core clock stopped during core reset");
    $display("core clock period during core reset %0.4f to %0.4f ns", reset_period_min, reset_period_max);
    if (reset_period_min < expected_core_period * 0.99 || reset_period_max > expected_core_period * 1.01)
      report_error($sformatf("core clock period %0.4f to %0.4f ns during core reset, expected %0.4f ns",
                             reset_period_min, reset_period_max, expected_core_period));
    check_register(REG_STATUS, 32'h3, 32'h3);
    check_lock_lost(1'b1, "during a core reset, set since power-up");
    check_register(REG_PLL_CONFIG, 32'(pll_config_held), 32'hfff);

    // an access in the first cycle after the reset ends
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    register_access(1'b1, REG_COORD, pack_xyz(2, 5, 1), 1'b1, rdata, error_flag, completed);
    if (!completed)
      report_error("first access after core reset did not complete");
    $display("%0.3f ns: first access after core reset ended with reg_error %0d", $realtime, error_flag);
    wait_core_ready();
    watch_links_from_reset();
    check_register(REG_COORD, error_flag ? 32'h0 : pack_xyz(2, 5, 1), 32'h003f3f3f);
    check_register(REG_CONTROL, 32'h0, 32'h1);
    check_register(REG_RING_SIZE, 32'h0, 32'h003f3f3f);
    check_register(REG_DATELINE, 32'h0, 32'h003f3f3f);
    check_register(REG_REPLAY_TIMEOUT, 32'd128, 32'h3ff);
    for (int p = 0; p < 6; p++)
      check_register(REG_LINK_ERRORS + p, 32'h0);
    for (int k = 0; k < 2; k++)
      check_register(REG_RECEIVE_POISON + k, 32'h0, 32'hffff);

    // no off-by-one access after the reset
    write_register(REG_DATELINE, pack_xyz(1, 1, 1));
    check_register(REG_DATELINE, pack_xyz(1, 1, 1), 32'h003f3f3f);
    check_register(REG_ID, ID_VALUE);

    // a core reset leaves lock lost as it was, set or clear
    check_lock_lost(1'b1, "after a core reset, set since power-up");
    clear_lock_lost();

    check_links_in_reset("the core reset");
    short_reset_in_write();
    check_lock_lost(1'b0, "after a 2 ns core reset");

    // links restart once software enables routing again, first restart words lost both ways
    configure_node(2, 5, 1, 4, 8, 4, 1, 1, 1, 1'b0);
    for (int p = 0; p < 6; p++) begin
      partner[p].corrupt_restart_in = 40;
      partner[p].corrupt_restart_out = 40;
    end
    enable_routing();
    wait_links_up();
    for (int p = 0; p < 6; p++)
      if (partner[p].restarts_seen == 0)
        report_error($sformatf("link %s never restarted after the core reset", port_label(p)));
    check_reset_state("the core reset");
    start_traffic(TRAFFIC_RANDOM, 100000);
    wait_cycles(900);

    // loss of PLL lock in mid-traffic, 900 MHz from here on
    lose_pll_lock(12'h112);
    expected_core_period = pll_period(pll_config_held);
    wait_core_ready();
    watch_links_from_reset();
    check_register(REG_STATUS, 32'h1, 32'h3);
    check_lock_lost(1'b1, "after a PLL_CONFIG write");
    clear_lock_lost();
    check_register(REG_PLL_CONFIG, 32'h112, 32'hfff);
    check_register(REG_CONTROL, 32'h0, 32'h1);
    check_register(REG_COORD, 32'h0, 32'h003f3f3f);
    for (int p = 0; p < 6; p++)
      check_register(REG_LINK_ERRORS + p, 32'h0);
    configure_node(2, 5, 1, 4, 8, 4, 1, 1, 1, 1'b0);
    check_links_in_reset("the loss of lock");
    enable_routing();
    wait_links_up();
    check_reset_state("the loss of lock");
    start_traffic(TRAFFIC_RANDOM, 100000);
    wait_cycles(900);
    stop_traffic();
    drain(6000);
    check_error_counters(1'b0);
  endtask

  // Management resets at each step of a core read (specification, Resets). The read begun in the
  // first cycle after the reset must answer for its own address, and never with the interrupted
  // read's acknowledge, which the core may still send after the reset has ended.
  task automatic mgmt_reset_in_read();
    logic [31:0] rdata;
    bit error_flag;
    bit completed;
    for (int step = 1; step <= 6; step++) begin
      @(negedge ref_clk);
      fork
        register_access(1'b0, REG_CONTROL, '0, 1'b1, rdata, error_flag, completed);
        begin
          repeat (step) @(posedge ref_clk);
          #(1.0);
          mgmt_rst_n = 1'b0;
        end
      join
      repeat (4) @(negedge ref_clk);
      mgmt_rst_n = 1'b1;
      register_access(1'b0, REG_COORD, '0, 1'b1, rdata, error_flag, completed);
      if (!completed || error_flag || (rdata & 32'h003f3f3f) !== pack_xyz(6, 2, 3))
        report_error($sformatf("read of COORD after a management reset %0d edges into a read of CONTROL: %h, reg_error %0d, completed %0d",
                               step, rdata, error_flag, completed));
    end
    check_register(REG_CONTROL, 32'h1, 32'h1);
    progress("management resets during core reads checked");
  endtask

  task automatic run_mgmt_reset();
    logic [31:0] rdata;
    bit error_flag;
    bit completed;
    logic [31:0] value;
    int restarts [6];
    int polls;

    // a PLL setting other than the reset one, 900 MHz
    write_register(REG_PLL_CONFIG, 32'h112);
    note_core_reset();
    check_register(REG_PLL_CONFIG, 32'h112, 32'hfff);
    polls = 0;
    do begin
      read_register(REG_STATUS, value);
      polls++;
    end while (value[1:0] === 2'b01 && polls < 20);
    if (value[1:0] === 2'b01)
      report_error("PLL kept its lock and the core stayed out of reset after a new PLL_CONFIG");
    wait_core_ready();
    expected_core_period = pll_period(pll_config_held);
    configure_node(6, 2, 3, 8, 4, 8, 0, 0, 0);
    wait_links_up();
    for (int p = 0; p < 6; p++)
      restarts[p] = partner[p].restarts_seen;
    for (int k = 0; k < 2; k++)
      receiver[k].ready_per_mille = 900;
    length_low = 0;
    length_high = 7;
    adaptive_per_mille = 500;
    queue_limit = 2;
    target_mask = 8'hff;
    period_check = 1'b1;
    core_period_min = 1.0e9;
    core_period_max = 0.0;
    start_traffic(TRAFFIC_RANDOM, 100000);
    wait_cycles(600);
    progress("traffic before management reset");
    check_lock_lost(1'b1, "before a management reset, set since power-up");

    // management reset in mid-access
    fork
      begin
        register_access(1'b1, REG_REPLAY_TIMEOUT, 32'd77, 1'b0, rdata, error_flag, completed);
      end
      begin
        @(negedge ref_clk);
        @(negedge ref_clk);
        mgmt_rst_n = 1'b0;
      end
    join
    $display("%0.3f ns: management reset asserted", $realtime);
    repeat (8) @(negedge ref_clk);

    // an access in the first cycle after it ends
    mgmt_rst_n = 1'b1;
    register_access(1'b0, REG_PLL_CONFIG, '0, 1'b1, rdata, error_flag, completed);
    $display("%0.3f ns: first access after management reset read PLL_CONFIG %h, reg_error %0d", $realtime, rdata,
             error_flag);
    if (!completed || error_flag || rdata[11:0] !== 12'h112)
      report_error($sformatf("first access after management reset: PLL_CONFIG %h, reg_error %0d, completed %0d",
                             rdata, error_flag, completed));
    read_register(REG_REPLAY_TIMEOUT, value);
    $display("%0.3f ns: REPLAY_TIMEOUT after the interrupted write is %0d", $realtime, value[9:0]);
    if (value[9:0] != 10'd128 && value[9:0] != 10'd77)
      report_error($sformatf("REPLAY_TIMEOUT %0d after an interrupted write, expected 128 or 77", value[9:0]));
    check_register(REG_STATUS, 32'h1, 32'h3);
    check_lock_lost(1'b0, "after a management reset");
    check_register(REG_CONTROL, 32'h1, 32'h1);
    check_register(REG_COORD, pack_xyz(6, 2, 3), 32'h003f3f3f);
    write_register(REG_REPLAY_TIMEOUT, 32'd99);
    check_register(REG_REPLAY_TIMEOUT, 32'd99, 32'h3ff);
    check_register(REG_ID, ID_VALUE);
    mgmt_reset_in_read();
    wait_cycles(600);
    stop_traffic();
    drain(4000);
    for (int p = 0; p < 6; p++)
      if (partner[p].restarts_seen != restarts[p])
        report_error($sformatf("link %s restarted during the management reset", port_label(p)));
    $display("core clock period %0.4f to %0.4f ns, expected %0.4f ns", core_period_min, core_period_max,
             expected_core_period);
    check_error_counters(1'b1);
  endtask

  function automatic bit mapped_address(int address);
    return address <= 'h05 || address == 'h08 || address == 'h09 || (address >= 'h10 && address <= 'h15)
           || address == 'h18 || address == 'h19;
  endfunction

  // scan mode takes the core clock from ref_clk, and the PLL clock returns after it
  task automatic test_mode_clock_check();
    int edges;
    int mismatches;
    int link_edges [6];
    logic [31:0] value;
    @(negedge ref_clk);
    test_mode = 1'b1;
    repeat (2) @(negedge ref_clk);
    edges = host_clock_edges;
    for (int p = 0; p < 6; p++)
      link_edges[p] = link_clock_edges[p];
    mismatches = 0;
    for (int i = 0; i < 20; i++) begin
      @(posedge ref_clk);
      #(ref_period / 4.0);
      if (clk_core_host !== 1'b1)
        mismatches++;
      @(negedge ref_clk);
      #(ref_period / 4.0);
      if (clk_core_host !== 1'b0)
        mismatches++;
    end
    edges = host_clock_edges - edges;
    $display("%0.3f ns: test mode, clk_core_host has %0d edges in 20 ref_clk periods, %0d samples differ",
             $realtime, edges, mismatches);
    if (edges != 20 || mismatches != 0)
      report_error($sformatf("clk_core_host does not follow ref_clk in test mode: %0d edges, %0d samples differ",
                             edges, mismatches));

    // every forwarded link clock follows ref_clk too, and the register port keeps its own clock
    // (specification, Modes and Clocks)
    for (int p = 0; p < 6; p++)
      if (link_clock_edges[p] - link_edges[p] != 20)
        report_error($sformatf("clk_core_link_%s has %0d edges in 20 ref_clk periods in test mode", port_label(p),
                               link_clock_edges[p] - link_edges[p]));
    read_register(REG_ID, value);
    if (value !== ID_VALUE)
      report_error($sformatf("ID reads %h in test mode", value));
    @(negedge ref_clk);
    test_mode = 1'b0;
    repeat (2) @(negedge ref_clk);
    edges = host_clock_edges;
    repeat (20) @(negedge ref_clk);
    edges = host_clock_edges - edges;
    $display("%0.3f ns: test mode off, clk_core_host has %0d edges in 20 ref_clk periods", $realtime, edges);
    if (edges < 168 || edges > 172)
      report_error($sformatf("clk_core_host has %0d edges in 20 ref_clk periods after test mode, expected 170",
                             edges));
  endtask

  // A clear while the PLL is out of lock must leave lock lost set, also once lock returns. Reads
  // on either side of the write see lock low, so the write's own cycle had it low too.
  task automatic clear_while_unlocked();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, value);
      polls++;
    end while (value[0] === 1'b1 && polls < 20);
    write_register(REG_STATUS, 32'h4);
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0)
      report_error($sformatf("STATUS reads %h after a clear meant for a PLL out of lock, which relocked too soon",
                             value));
    else if (value[2] !== 1'b1)
      report_error($sformatf("STATUS reads %h after a clear with the PLL out of lock: lock lost 0, expected 1",
                             value));
    polls = 0;
    while (value[0] !== 1'b1 && polls < 40) begin
      read_register(REG_STATUS, value);
      polls++;
    end
    if (value[2] !== 1'b1)
      report_error($sformatf("STATUS reads %h once lock returned after a clear with the PLL out of lock: lock lost 0, expected 1",
                             value));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit error_flag;
    bit completed;
    int unmapped [12];
    int neighbors;
    int address;
    bit tried [256];

    // identity and reset values
    check_register(REG_ID, ID_VALUE);
    check_register(REG_CONTROL, 32'h0, 32'h1);
    check_register(REG_COORD, 32'h0, 32'h003f3f3f);
    check_register(REG_RING_SIZE, 32'h0, 32'h003f3f3f);
    check_register(REG_DATELINE, 32'h0, 32'h003f3f3f);
    check_register(REG_REPLAY_TIMEOUT, 32'd128, 32'h3ff);
    check_register(REG_PLL_CONFIG, 32'(pll_config_held), 32'hfff);
    check_register(REG_STATUS, 32'h1, 32'h3);
    for (int p = 0; p < 6; p++)
      check_register(REG_LINK_ERRORS + p, 32'h0);
    for (int k = 0; k < 2; k++)
      check_register(REG_RECEIVE_POISON + k, 32'h0, 32'hffff);

    // lock lost from power-up until software clears it, as the grade's bring-up has done
    check_lock_lost(!bring_up, "after power-up");
    write_register(REG_STATUS, 32'hffff_fffb);
    check_register(REG_STATUS, 32'h1, 32'h3);
    check_lock_lost(!bring_up, "after a write with bit 2 clear");
    clear_lock_lost();
    write_register(REG_STATUS, 32'h0);
    check_lock_lost(1'b0, "after a write of 0");

    // read-write fields
    foreach (unmapped[i])
      unmapped[i] = 0;
    write_register(REG_COORD, 32'hffff_ffff);
    check_register(REG_COORD, 32'h003f3f3f, 32'h003f3f3f);
    write_register(REG_COORD, 32'h0015_2a15);
    check_register(REG_COORD, 32'h0015_2a15, 32'h003f3f3f);
    write_register(REG_RING_SIZE, 32'h002a_152a);
    check_register(REG_RING_SIZE, 32'h002a_152a, 32'h003f3f3f);
    write_register(REG_DATELINE, 32'h0001_3f20);
    check_register(REG_DATELINE, 32'h0001_3f20, 32'h003f3f3f);
    write_register(REG_REPLAY_TIMEOUT, 32'h3ff);
    check_register(REG_REPLAY_TIMEOUT, 32'h3ff, 32'h3ff);
    write_register(REG_REPLAY_TIMEOUT, 32'h155);
    check_register(REG_REPLAY_TIMEOUT, 32'h155, 32'h3ff);
    check_register(REG_COORD, 32'h0015_2a15, 32'h003f3f3f);

    // read-only registers keep their value
    write_register(REG_ID, 32'h0);
    check_register(REG_ID, ID_VALUE);
    for (int p = 0; p < 6; p++) begin
      write_register(REG_LINK_ERRORS + p, 32'hffff_ffff);
      check_register(REG_LINK_ERRORS + p, 32'h0);
    end

    // unmapped addresses
    unmapped[0] = 'h06;
    unmapped[1] = 'h07;
    unmapped[2] = 'h0a;
    unmapped[3] = 'h0f;
    unmapped[4] = 'h16;
    unmapped[5] = 'h17;
    unmapped[6] = 'h1a;
    unmapped[7] = 'h1f;
    unmapped[8] = 'h20;
    unmapped[9] = 'h42;
    unmapped[10] = 'h80;
    unmapped[11] = 'hff;
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hffff_ffff, 1'b1);
      read_register(unmapped[i], value, 1'b1);
      if (value !== 32'h0)
        report_error($sformatf("unmapped address %02h reads %h", unmapped[i], value));
    end
    check_register(REG_COORD, 32'h0015_2a15, 32'h003f3f3f);
    check_register(REG_RING_SIZE, 32'h002a_152a, 32'h003f3f3f);
    check_register(REG_DATELINE, 32'h0001_3f20, 32'h003f3f3f);
    check_register(REG_REPLAY_TIMEOUT, 32'h155, 32'h3ff);
    check_register(REG_CONTROL, 32'h0, 32'h1);
    check_register(REG_PLL_CONFIG, 32'(pll_config_held), 32'hfff);

    // every unmapped address one bit away from a register
    neighbors = 0;
    foreach (tried[i])
      tried[i] = 1'b0;
    for (int a = 0; a < 256; a++) begin
      if (!mapped_address(a))
        continue;
      for (int b = 0; b < 8; b++) begin
        address = a ^ (1 << b);
        if (mapped_address(address) || tried[address])
          continue;
        tried[address] = 1'b1;
        write_register(address, 32'hffff_ffff, 1'b1);
        read_register(address, value, 1'b1);
        if (value !== 32'h0)
          report_error($sformatf("unmapped address %02h reads %h", address, value));
        neighbors++;
      end
    end
    $display("%0d accesses to unmapped neighbors of registers", neighbors);
    check_register(REG_COORD, 32'h0015_2a15, 32'h003f3f3f);
    check_register(REG_RING_SIZE, 32'h002a_152a, 32'h003f3f3f);
    check_register(REG_DATELINE, 32'h0001_3f20, 32'h003f3f3f);
    check_register(REG_REPLAY_TIMEOUT, 32'h155, 32'h3ff);
    check_register(REG_CONTROL, 32'h0, 32'h1);
    check_register(REG_PLL_CONFIG, 32'(pll_config_held), 32'hfff);
    progress("register map checked");

    // a read begun with the core reset pin sees PLL_CONFIG at its reset value
    write_register(REG_PLL_CONFIG, 32'h112);
    note_core_reset();
    clear_while_unlocked();
    check_register(REG_PLL_CONFIG, 32'h112, 32'hfff);
    @(negedge ref_clk);
    core_rst_n = 1'b0;
    register_access(1'b0, REG_PLL_CONFIG, '0, 1'b1, value, error_flag, completed);
    if (!completed || error_flag || value[11:0] !== 12'h111)
      report_error($sformatf("PLL_CONFIG read with the core reset reads %h, reg_error %0d, expected 111", value,
                             error_flag));
    test_mode_clock_check();

    // a write while the core is in reset changes nothing
    repeat (10) @(negedge ref_clk);
    check_register(REG_STATUS, 32'h3, 32'h3);
    write_register(REG_COORD, pack_xyz(1, 2, 3), 1'b1);
    read_register(REG_COORD, value, 1'b1);
    check_register(REG_ID, ID_VALUE);
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    wait_core_ready();
    check_register(REG_COORD, 32'h0, 32'h003f3f3f);
    check_register(REG_RING_SIZE, 32'h0, 32'h003f3f3f);
    check_register(REG_REPLAY_TIMEOUT, 32'd128, 32'h3ff);
    check_lock_lost(1'b1, "after the PLL relocked");
    clear_lock_lost();
    progress("write during core reset checked");

    // a ring of one and an odd ring
    configure_node(2, 1, 0, 4, 3, 1, 3, 2, 0);
    check_register(REG_CONTROL, 32'h1, 32'h1);
    check_register(REG_COORD, pack_xyz(2, 1, 0), 32'h003f3f3f);
    check_register(REG_RING_SIZE, pack_xyz(3, 2, 0), 32'h003f3f3f);
    check_register(REG_DATELINE, pack_xyz(3, 2, 0), 32'h003f3f3f);
    wait_links_up();
    length_low = 0;
    length_high = 7;
    adaptive_per_mille = 500;
    queue_limit = 2;
    target_mask = 8'hff;
    for (int k = 0; k < 2; k++)
      receiver[k].ready_per_mille = 700;
    start_traffic(TRAFFIC_RANDOM, 300);
    wait_cycles(800);
    stop_traffic();
    drain(4000);
    check_error_counters(1'b1);
  endtask

  task automatic run_route_enable();
    packet item;

    // host and a rogue neighbor offer flits before routing is enabled
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 3; i++) begin
        item = board.create(HOST_FIRST + k, 0, 0, 0, i, k == 1, 1'b0);
        send(item);
      end
    item = board.create(2, 0, 0, 0, 1, 1'b0, 1'b0);
    item.forbidden = 1'b1;
    partner[2].rogue_packet = item;
    partner[2].rogue_next = 0;
    partner[2].rogue_seq = 0;
    partner[2].rogue = 1'b1;
    start_up();

    // one neighbor restarts before this router is enabled
    partner[4].restart_link(0);
    configure_node(0, 0, 0, 4, 4, 4, 0, 0, 0, 1'b0);
    for (int p = 0; p < 6; p++) begin
      partner[p].router_restart_words = 0;
      partner[p].router_final_words = 0;
      partner[p].router_write_count_max = 0;
    end
    wait_cycles(400);

    // links hold restart with nothing written while routing is off
    for (int p = 0; p < 6; p++) begin
      if (p == 0)
        $display("link %s: %0d of 400 reverse words carry restart, %0d of them final, before routing is enabled",
                 port_label(p), partner[p].router_restart_words, partner[p].router_final_words);
      if (partner[p].router_restart_words < 380)
        report_error($sformatf("link %s: %0d of 400 reverse words carry restart before routing is enabled",
                               port_label(p), partner[p].router_restart_words));
      if (partner[p].router_write_count_max != 0)
        report_error($sformatf("link %s: router reports %0d flits written before routing is enabled",
                               port_label(p), partner[p].router_write_count_max));
      if (partner[p].is_up())
        report_error($sformatf("link %s came up before routing was enabled", port_label(p)));
    end
    if (partner[4].state != LINK_REQUEST)
      report_error($sformatf("link zp: the restarting neighbor left REQUEST (now %s) before routing was enabled",
                             partner[4].state.name()));
    for (int k = 0; k < 2; k++)
      if (injector[k].sent_flits != 0)
        report_error($sformatf("injection port %0d took %0d flits before routing was enabled", k,
                               injector[k].sent_flits));
    check_register(REG_CONTROL, 32'h0, 32'h1);
    partner[2].rogue = 1'b0;
    progress("nothing accepted while routing is disabled");

    enable_routing();
    wait_links_up();
    length_low = 0;
    length_high = 7;
    adaptive_per_mille = 500;
    queue_limit = 2;
    target_mask = 8'hff;
    for (int k = 0; k < 2; k++) begin
      injector[k].idle_per_mille = 200;
      receiver[k].ready_per_mille = 600;
    end
    start_traffic(TRAFFIC_RANDOM, 300);
    wait_cycles(800);
    stop_traffic();
    drain(4000);
    check_error_counters(1'b1);
  endtask

  task automatic run_poison();
    packet item;
    int waited;
    int offset;

    // 800 MHz, so that timed register accesses keep one phase to the core clock
    set_core_clock(PLL_800_MHZ, 1.25);
    configure_node(3, 3, 3, 8, 8, 8, 0, 0, 0);
    wait_links_up();

    // a neighbor forwards packets with a poisoned remainder
    for (int i = 0; i < 8; i++) begin
      item = make_packet(2, i < 4 ? HOST_FIRST + (i % 2) : (i % 2 == 0 ? 0 : 5), random_range(1, 7), 1'b0);
      item.poison_from = random_range(1, item.flits - 1);
      send_and_wait(item, 400);
    end
    item = make_packet(6, 7, 3, 1'b0);
    send_and_wait(item, 400);
    progress("forwarded poison checked");
    check_error_counters(1'b1);
    for (int k = 0; k < 2; k++) begin
      write_register(REG_RECEIVE_POISON + k, 32'h1);
      check_register(REG_RECEIVE_POISON + k, 32'h0, 32'hffff);
      receiver[k].poisoned_packets = 0;
    end

    // a restart six flits into a 16-flit packet leaves a poisoned remainder at the host
    for (int k = 0; k < 2; k++) begin
      item = make_packet(4, HOST_FIRST + k, 7, 1'b0);
      send(item);
      waited = 0;
      while (item.sent_flits < 6 + 4 * k && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      partner[4].restart_link(k);
      item.poison_from = item.sent_flits;
      item.at_risk = 1'b1;
      item.must_arrive = 1'b1;
      $display("%0.3f ns: %s cut after %0d flits", $realtime, item.describe(), item.sent_flits);
      waited = 0;
      while ((item.deliveries == 0 || !partner[4].is_up()) && waited < 3000) begin
        wait_cycles(1);
        waited++;
      end
      if (item.deliveries == 0)
        report_error($sformatf("%s with a poisoned remainder never reached the host", item.describe()));
      else if (!item.delivered_poisoned)
        report_error($sformatf("%s arrived without the error flag", item.describe()));
    end

    // traffic goes on over the restarted link
    for (int i = 0; i < 6; i++) begin
      item = make_packet(4, random_range(0, 7), random_range(0, 7), chance(500));
      send_and_wait(item, 400);
    end
    drain(2000);
    for (int k = 0; k < 2; k++)
      if (receiver[k].poisoned_packets != 1)
        report_error($sformatf("reception port %0d saw %0d poisoned packets, expected 1", k,
                               receiver[k].poisoned_packets));
    check_error_counters(1'b1);

    // a restart meets a delivered poisoned packet in its own cycle
    check_counter_restart("RECEIVE_POISON 0", REG_RECEIVE_POISON, SOURCE_POISON, 0, offset);
    write_register(REG_RECEIVE_POISON, 32'h0);
    check_register(REG_RECEIVE_POISON, 32'h0, 32'hffff);
    receiver[0].poisoned_packets = 0;
    check_error_counters(1'b1);
  endtask

  // directed cases from the protocol and allocator models
  string case_label;
  int case_errors;
  int cases_run;
  int cases_passed;
  string cases_failed;

  task automatic case_begin(string label, string summary);
    case_label = label;
    case_errors = error_count;
    cases_run++;
    for (int p = 0; p < 6; p++)
      partner[p].clear_observation();
    $display("%0.3f ns cycle %0d: case %s started: %s", $realtime, cycle, label, summary);
  endtask

  task automatic case_end();
    if (error_count == case_errors) begin
      cases_passed++;
      $display("%0.3f ns cycle %0d: case %s passed", $realtime, cycle, case_label);
    end else begin
      cases_failed = {cases_failed, " ", case_label};
      $display("%0.3f ns cycle %0d: case %s failed with %0d errors", $realtime, cycle, case_label,
               error_count - case_errors);
    end
  endtask

  task automatic case_summary(string group);
    if (cases_failed.len() == 0)
      $display("%s: %0d of %0d cases passed", group, cases_passed, cases_run);
    else
      $display("%s: %0d of %0d cases passed, failed:%s", group, cases_passed, cases_run, cases_failed);
  endtask

  // a link must come up within REPLAY_TIMEOUT and eight round trips of both ends being enabled
  function automatic int up_limit(int port, int replay_timeout);
    return replay_timeout + 8 * (6 + 2 * partner[port].phy_latency);
  endfunction

  task automatic wait_link(int port, longint unsigned since, int limit, string event_name);
    int waited;
    waited = int'(cycle - since);
    while (waited < limit && !(partner[port].is_up() && !partner[port].router_down)) begin
      wait_cycles(1);
      waited = int'(cycle - since);
    end
    if (!(partner[port].is_up() && !partner[port].router_down))
      report_error($sformatf("link %s not up %0d cycles after %s (neighbor %s, router restart words %0d, final %0d, drain %0d)",
                             port_label(port), waited, event_name, partner[port].state.name(),
                             partner[port].router_restart_words, partner[port].router_final_words,
                             partner[port].router_drain_words));
    else
      $display("%0.3f ns: link %s up %0d cycles after %s (limit %0d)", $realtime, port_label(port), waited,
               event_name, limit);
  endtask

  task automatic wait_router_drain(int port);
    int waited;
    waited = 0;
    while (waited < 2000 && !partner[port].router_drain_seen) begin
      wait_cycles(1);
      waited++;
    end
    if (!partner[port].router_drain_seen)
      report_error($sformatf("link %s: router never sent a drain word", port_label(port)));
  endtask

  task automatic pulse_core_reset(int cycles, bit enable);
    stop_traffic();
    core_rst_n = 1'b0;
    note_core_reset();
    wait_cycles(cycles);
    core_rst_n = 1'b1;
    wait_core_ready();
    configure_node(4, 4, 4, 8, 8, 8, 2, 2, 2, enable);
  endtask

  // The flag for the host models drops only once the write is done, because injection
  // stays ready until the core has taken it.
  task automatic disable_routing();
    for (int p = 0; p < 6; p++)
      partner[p].expect_restart = 1'b1;
    write_register(REG_CONTROL, 32'h0);
    route_enable_requested = 1'b0;
    $display("%0.3f ns: routing disabled", $realtime);
  endtask

  task automatic set_replay_timeout(int cycles);
    write_register(REG_REPLAY_TIMEOUT, cycles);
    check_register(REG_REPLAY_TIMEOUT, cycles, 32'h3ff);
  endtask

  // packets of one length both ways on a link, on an escape and an adaptive vc
  task automatic exchange_packets(int port, int length_code, int count);
    packet item;
    for (int i = 0; i < count; i++) begin
      item = make_packet(port, HOST_FIRST + i % 2, length_code, 1'b0);
      item.vc = i % 2 == 0 ? 0 : ADAPTIVE_FIRST;
      send(item);
      item = make_packet(HOST_FIRST + i % 2, port, length_code, i % 2 == 1);
      send(item);
    end
    drain(4000);
  endtask

  // With acknowledgements withheld the router sends exactly REPLAY_DEPTH new flits
  // toward a link, and then waits. Both injection ports feed it.
  task automatic check_transmit_space(int port, int length_code);
    packet item;
    int base;
    int last;
    int quiet;
    int waited;
    int flits;
    int count;
    quiesce();
    base = partner[port].received_flits;
    partner[port].blackout_reverse_out = 1 << 20;
    flits = 0;
    for (int i = 0; flits < REPLAY_DEPTH + 32; i++) begin
      item = make_packet(HOST_FIRST + i % 2, port, length_code, 1'b0);
      send(item);
      flits += item.flits;
    end
    last = base;
    quiet = 0;
    waited = 0;
    while (quiet < 64 && waited < 1000) begin
      wait_cycles(1);
      waited++;
      if (partner[port].received_flits != last) begin
        last = partner[port].received_flits;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    count = last - base;
    $display("%0.3f ns: link %s took %0d new flits of %0d-flit packets with acknowledgements withheld", $realtime,
             port_label(port), count, 2 * (length_code + 1));
    if (count != REPLAY_DEPTH)
      report_error($sformatf("link %s: router sent %0d flits with acknowledgements withheld, expected %0d",
                             port_label(port), count, REPLAY_DEPTH));
    partner[port].blackout_reverse_out = 0;
    drain(4000);
  endtask

  // once traffic has drained, the neighbor's mirror of the router is empty and transmit space is whole
  task automatic settle_link(int port);
    int occupancy;
    drain(4000);
    wait_cycles(20);
    for (int v = 0; v < NUM_VC; v++) begin
      occupancy = (partner[port].mirror_reserved[v] - partner[port].mirror_read[v]) & 255;
      if (occupancy != 0)
        report_error($sformatf("link %s: neighbor's mirror shows %0d entries in router vc %0d with the router idle",
                               port_label(port), occupancy, v));
    end
    check_transmit_space(port, 7);
  endtask

  task automatic case_staggered_enable();
    longint unsigned start;
    int port;
    port = 0;
    case_begin("L1", "finding M1, start-up with staggered route enable");

    // router enabled first, neighbor held in RESET
    partner[port].reset_link();
    pulse_core_reset(20, 1'b1);
    partner[port].clear_observation();
    wait_cycles(300);
    $display("%0.3f ns: neighbor in RESET, router sent %0d restart words (%0d final, %0d drain) and %0d restart=0 words",
             $realtime, partner[port].router_restart_words, partner[port].router_final_words,
             partner[port].router_drain_words, partner[port].router_normal_words);
    if (partner[port].router_normal_words != 0 || partner[port].router_drain_words != 0
        || partner[port].router_restart_words < 290)
      report_error($sformatf("link %s: router left REQUEST while the neighbor was in RESET (%0d restart, %0d drain, %0d restart=0 words)",
                             port_label(port), partner[port].router_restart_words, partner[port].router_drain_words,
                             partner[port].router_normal_words));
    start = cycle;
    partner[port].enable_link();
    wait_link(port, start, up_limit(port, 128), "the neighbor was enabled");
    wait_links_up();

    // neighbor enabled first, router 300 cycles later
    partner[port].restart_link(0);
    pulse_core_reset(20, 1'b0);
    partner[port].clear_observation();
    wait_cycles(300);
    $display("%0.3f ns: router in RESET, neighbor in %s, router sent %0d restart words (%0d final, %0d drain)",
             $realtime, partner[port].state.name(), partner[port].router_restart_words,
             partner[port].router_final_words, partner[port].router_drain_words);
    if (partner[port].state != LINK_REQUEST)
      report_error($sformatf("link %s: neighbor left REQUEST (now %s) while the router was in RESET", port_label(port),
                             partner[port].state.name()));
    if (partner[port].router_final_words != 0 || partner[port].router_drain_words != 0
        || partner[port].router_normal_words != 0)
      report_error($sformatf("link %s: router in RESET sent %0d final, %0d drain and %0d restart=0 words",
                             port_label(port), partner[port].router_final_words, partner[port].router_drain_words,
                             partner[port].router_normal_words));
    start = cycle;
    enable_routing();
    wait_link(port, start, up_limit(port, 128), "the start of the write that enabled routing");
    wait_links_up();

    // 16-flit packets on vc 0 and vc 2
    exchange_packets(port, 7, 4);
    settle_link(port);
    case_end();
  endtask

  // A router may still go up on the old handshake before a reset reaches its link, so
  // it comes up at most twice, and once up with traffic flowing it stays up.
  task automatic check_one_handshake(int port, string reset_name);
    int downs;
    downs = partner[port].router_downs;
    exchange_packets(port, 7, 2);
    $display("%0.3f ns: link %s came up %0d times after %s", $realtime, port_label(port), partner[port].router_ups,
             reset_name);
    if (partner[port].router_ups > 2)
      report_error($sformatf("link %s: router came up %0d times after %s", port_label(port), partner[port].router_ups,
                             reset_name));
    if (partner[port].router_downs != downs)
      report_error($sformatf("link %s: router left UP again after %s", port_label(port), reset_name));
  endtask

  task automatic case_reset_in_drain();
    longint unsigned start;
    int port;
    int router_delays [2];
    int neighbor_delays [4];
    port = 2;
    router_delays = '{0, 5};
    neighbor_delays = '{0, 1, 2, 5};
    case_begin("L2", "finding M2, reset of either end as the router's link enters DRAIN");

    // router core reset
    foreach (router_delays[i]) begin
      partner[port].router_drain_seen = 1'b0;
      partner[port].restart_link(0);
      wait_router_drain(port);
      wait_cycles(router_delays[i]);
      $display("%0.3f ns: router core reset %0d cycles after link %s entered DRAIN (neighbor in %s)", $realtime,
               router_delays[i], port_label(port), partner[port].state.name());
      partner[port].clear_observation();
      pulse_core_reset(20, 1'b0);
      start = cycle;
      enable_routing();
      wait_link(port, start, up_limit(port, 128), "the start of the write that enabled routing");
      wait_links_up();
      check_one_handshake(port, "its core reset");
    end

    // neighbor reset
    foreach (neighbor_delays[i]) begin
      partner[port].router_drain_seen = 1'b0;
      partner[port].restart_link(0);
      wait_router_drain(port);
      wait_cycles(neighbor_delays[i]);
      $display("%0.3f ns: neighbor reset %0d cycles after link %s entered DRAIN (neighbor was in %s)", $realtime,
               neighbor_delays[i], port_label(port), partner[port].state.name());
      partner[port].clear_observation();
      start = cycle;
      partner[port].restart_link(0);
      wait_link(port, start, up_limit(port, 128), "the neighbor reset");
      check_one_handshake(port, "the neighbor reset");
    end
    settle_link(port);
    case_end();
  endtask

  task automatic case_allocator_lag();
    longint unsigned start;
    int port;
    int restarts;
    port = 1;
    restarts = 8;
    case_begin("L3", "finding M3, one-cycle neighbor restarts under load with REPLAY_TIMEOUT 16");
    set_replay_timeout(16);
    partner[port].set_replay_timeout(16);

    // two injection ports stream 2-flit packets to a nearly full vc
    partner[port].consume_level = VC_RESERVE + POOL_SIZE - 2;
    stream_source = HOST_FIRST;
    stream_second_source = HOST_FIRST + 1;
    stream_target = port;
    stream_length = 0;
    stream_vc = 0;
    queue_limit = 4;
    tie_per_mille = 0;
    start_traffic(TRAFFIC_STREAM, 100000);
    wait_cycles(300);
    $display("%0.3f ns: neighbor %s holds %0d flits on vc 0", $realtime, port_label(port),
             partner[port].occupancy[0]);

    // Neighbor route_enable cleared for one cycle, at several phases of the stream. Its first
    // 8 restart words are lost, so its own hold runs out first and the router's hold sets the pace.
    for (int i = 0; i < restarts; i++) begin
      wait_cycles(random_range(3, 30));
      partner[port].corrupt_restart_out = 8;
      partner[port].disable_link();
      wait_cycles(1);
      start = cycle;
      partner[port].enable_link();
      wait_link(port, start, up_limit(port, 16), "a one-cycle restart");
      wait_cycles(random_range(20, 60));
    end
    stop_traffic();
    stream_second_source = -1;
    partner[port].consume_level = -1;
    $display("%0.3f ns: %0d restarts, router held its link out of UP for at least %0d cycles, %0d flits received",
             $realtime, partner[port].router_ups, partner[port].router_hold_min, partner[port].received_flits);
    if (partner[port].router_ups != restarts)
      report_error($sformatf("link %s: router came up %0d times for %0d restarts", port_label(port),
                             partner[port].router_ups, restarts));
    if (partner[port].router_hold_min < 16)
      report_error($sformatf("link %s: router left UP for only %0d cycles with REPLAY_TIMEOUT 16", port_label(port),
                             partner[port].router_hold_min));
    drain(4000);
    set_replay_timeout(128);
    partner[port].hold_cycles = 48;
    partner[port].timeout_cycles = 200;
    settle_link(port);
    case_end();
  endtask

  task automatic case_enable_cleared_mid_packet();
    longint unsigned start;
    packet cut [NUM_VC];
    int port;
    int waited;
    int poisoned_before;
    logic [31:0] value;
    packet item;
    port = 4;
    case_begin("L4", "finding M4, route_enable cleared with 6 flits of a 16-flit packet received");
    quiesce();
    partner[port].pause_at = 6;
    item = make_packet(port, HOST_FIRST, 7, 1'b0);
    item.vc = 1;
    send(item);
    waited = 0;
    while (waited < 400 && !(item.sent_flits == 6 && partner[port].oldest_seq == partner[port].next_seq)) begin
      wait_cycles(1);
      waited++;
    end
    $display("%0.3f ns: %s paused after %0d flits, all acknowledged", $realtime, item.describe(), item.sent_flits);

    // the router's final restart words must count the 10 poisoned flits
    partner[port].expect_final_counts();
    poisoned_before = receiver[0].poisoned_packets;
    item.poison_from = 6;
    disable_routing();
    wait_cycles(100);
    enable_routing();
    wait_links_up();
    partner[port].pause_at = -1;
    waited = 0;
    while (waited < 1000 && item.deliveries == 0) begin
      wait_cycles(1);
      waited++;
    end
    $display("%0.3f ns: router sent %0d final restart words on %s, write_count[1] expected %0d", $realtime,
             partner[port].final_check_words, port_label(port), partner[port].final_check_count[1]);
    if (partner[port].final_check_words == 0)
      report_error($sformatf("link %s: router sent no final restart word", port_label(port)));
    partner[port].final_counts_armed = 1'b0;
    if (item.deliveries == 0 || !item.delivered_poisoned)
      report_error($sformatf("%s did not reach the host with a poisoned remainder (deliveries %0d)", item.describe(),
                             item.deliveries));
    if (receiver[0].poisoned_packets != poisoned_before + 1)
      report_error($sformatf("reception port 0 saw %0d poisoned packets, expected %0d", receiver[0].poisoned_packets,
                             poisoned_before + 1));
    read_register(REG_RECEIVE_POISON, value);
    if (int'(value[15:0]) != receiver[0].poisoned_packets)
      report_error($sformatf("RECEIVE_POISON 0 is %0d, the host saw %0d poisoned packets", value[15:0],
                             receiver[0].poisoned_packets));
    drain(4000);

    // Four packets cut at once take 56 cycles of poisoned completion, longer than a
    // restart hold of 16, so final must wait for the completion itself.
    set_replay_timeout(16);
    quiesce();
    partner[port].pause_at = 2;
    for (int v = 0; v < NUM_VC; v++) begin
      cut[v] = make_packet(port, HOST_FIRST + v % 2, 7, 1'b0);
      cut[v].vc = v;
      send(cut[v]);
    end
    waited = 0;
    while (waited < 400 && !(cut[NUM_VC-1].sent_flits == 2 && partner[port].oldest_seq == partner[port].next_seq)) begin
      wait_cycles(1);
      waited++;
    end
    partner[port].expect_final_counts();
    partner[port].restart_link(0);
    partner[port].pause_at = -1;
    wait_cycles(10);
    start = cycle;
    wait_link(port, start, up_limit(port, 48), "the neighbor reset with four packets open");
    $display("%0.3f ns: router sent %0d final restart words on %s after four packets were cut", $realtime,
             partner[port].final_check_words, port_label(port));
    if (partner[port].final_check_words == 0)
      report_error($sformatf("link %s: router sent no final restart word", port_label(port)));
    partner[port].final_counts_armed = 1'b0;
    drain(4000);
    foreach (cut[v])
      if (cut[v].deliveries != 1 || !cut[v].delivered_poisoned)
        report_error($sformatf("%s cut after 2 flits arrived %0d times, poisoned %0d", cut[v].describe(),
                               cut[v].deliveries, cut[v].delivered_poisoned));
    set_replay_timeout(128);
    settle_link(port);
    case_end();
  endtask

  task automatic case_stale_read_count();
    longint unsigned start;
    int port;
    int waited;
    port = 0;
    case_begin("L5", "cr_link_up waits for restart=0, neighbor reset at read_count 200 and slow to leave DRAIN");
    quiesce();

    // both injection ports stream 2-flit packets to the link until its read count on vc 0 is 200
    stream_source = HOST_FIRST;
    stream_second_source = HOST_FIRST + 1;
    stream_target = port;
    stream_length = 0;
    stream_vc = 0;
    queue_limit = 4;
    start_traffic(TRAFFIC_STREAM, 100000);
    waited = 0;
    while (waited < 1000 && !(waited > 40 && partner[port].read_count[0] == 200)) begin
      wait_cycles(1);
      waited++;
    end
    $display("%0.3f ns: neighbor %s resets at read_count[0] %0d", $realtime, port_label(port),
             partner[port].read_count[0]);
    if (partner[port].read_count[0] != 200)
      report_error($sformatf("link %s: neighbor read_count[0] is %0d, not 200", port_label(port),
                             partner[port].read_count[0]));

    // The router goes up on the neighbor's drain words and must wait for its restart=0 word.
    // The neighbor still in DRAIN takes the router's restart=0 words back to REQUEST, and the
    // router answers with a second round.
    partner[port].drain_linger = 50;
    start = cycle;
    partner[port].restart_link(0);
    wait_link(port, start, 2 * up_limit(port, 128) + 50, "the neighbor reset");
    partner[port].drain_linger = 0;
    wait_cycles(100);
    stop_traffic();
    stream_second_source = -1;
    drain(4000);
    $display("%0.3f ns: router went up %0d times while the neighbor was still in DRAIN", $realtime,
             partner[port].router_led);
    if (partner[port].router_led == 0)
      report_error($sformatf("link %s: router never went up ahead of the neighbor", port_label(port)));
    stream_phase(3, port, 7, 0, 400);
    settle_link(port);
    case_end();
  endtask

  task automatic case_drain_words_in_up();
    longint unsigned start;
    int port;
    logic [31:0] counters_before;
    logic [31:0] counters_after;
    port = 3;
    case_begin("L6", "UP ignores drain words, neighbor restart with a PHY latency of 4 cycles");
    quiesce();
    read_register(REG_LINK_ERRORS + port, counters_before);

    // The router's hold ends before the neighbor's, so the router reaches DRAIN first, goes up
    // on the neighbor's first drain word and receives drain words for a round trip.
    set_replay_timeout(32);
    partner[port].phy_latency = 4;
    start = cycle;
    partner[port].restart_link(0);
    wait_link(port, start, up_limit(port, 48), "the neighbor restarted");
    exchange_packets(port, 3, 4);
    wait_cycles(200);
    read_register(REG_LINK_ERRORS + port, counters_after);
    $display("%0.3f ns: router left UP %0d times and came up %0d times, %0d drain words reached it while up, replays %0d then %0d",
             $realtime, partner[port].router_downs, partner[port].router_ups, partner[port].drain_into_up,
             counters_before[31:16], counters_after[31:16]);
    if (partner[port].router_downs != 1 || partner[port].router_ups != 1)
      report_error($sformatf("link %s: router left UP %0d times and came up %0d times for one neighbor restart",
                             port_label(port), partner[port].router_downs, partner[port].router_ups));
    if (partner[port].drain_into_up == 0)
      report_error($sformatf("link %s: no drain word reached the router while it was up", port_label(port)));
    if (counters_after[31:16] != counters_before[31:16])
      report_error($sformatf("LINK_ERRORS %s replays went from %0d to %0d across the restart", port_label(port),
                             counters_before[31:16], counters_after[31:16]));

    // back to no PHY latency through one more restart
    set_replay_timeout(128);
    partner[port].phy_latency = 0;
    start = cycle;
    partner[port].restart_link(0);
    wait_link(port, start, up_limit(port, 128), "the neighbor restarted");
    settle_link(port);
    case_end();
  endtask

  task automatic case_space_across_restart();
    longint unsigned start;
    int port;
    int base;
    int waited;
    packet item;
    port = 5;
    case_begin("L7", "transmit space kept across a restart with flits on their way to link_tx");
    quiesce();
    base = partner[port].received_flits;
    partner[port].blackout_reverse_out = 1 << 20;
    for (int i = 0; i < 6; i++) begin
      item = make_packet(HOST_FIRST + i % 2, port, 7, 1'b0);
      send(item);
    end
    waited = 0;
    while (waited < 400 && partner[port].received_flits - base < REPLAY_DEPTH - 8) begin
      wait_cycles(1);
      waited++;
    end
    $display("%0.3f ns: neighbor restarts with %0d flits received and no acknowledgement sent", $realtime,
             partner[port].received_flits - base);
    partner[port].blackout_reverse_out = 0;
    start = cycle;
    partner[port].restart_link(0);
    wait_link(port, start, up_limit(port, 128), "the neighbor restarted");
    settle_link(port);
    case_end();
  endtask

  task automatic ack_beyond_send(int port);
    int jumps;
    logic [31:0] counters_before;
    logic [31:0] counters_after;
    quiesce();
    stream_source = HOST_FIRST;
    stream_second_source = HOST_FIRST + 1;
    stream_target = port;
    stream_length = 7;
    stream_vc = 0;
    queue_limit = 4;
    tie_per_mille = 0;
    start_traffic(TRAFFIC_STREAM, 100000);

    // one NAK after 10 lost reverse words
    read_register(REG_LINK_ERRORS + port, counters_before);
    partner[port].blackout_reverse_out = 10;
    wait_cycles(10);
    partner[port].corrupt_flits_in = 1;
    wait_cycles(150);
    read_register(REG_LINK_ERRORS + port, counters_after);
    $display("%0.3f ns: one NAK, replays %0d then %0d", $realtime, counters_before[31:16], counters_after[31:16]);
    if (int'(counters_after[31:16]) - int'(counters_before[31:16]) != 1)
      report_error($sformatf("LINK_ERRORS %s counts %0d replays for one NAK", port_label(port),
                             int'(counters_after[31:16]) - int'(counters_before[31:16])));

    // a replay timeout, then a NAK whose acknowledgement is ahead of the replay
    set_replay_timeout(48);
    jumps = partner[port].forward_jumps;
    read_register(REG_LINK_ERRORS + port, counters_before);
    partner[port].blackout_reverse_out = 70;
    wait_cycles(300);
    read_register(REG_LINK_ERRORS + port, counters_after);
    stop_traffic();
    stream_second_source = -1;
    $display("%0.3f ns: timeout and NAK, replays %0d then %0d, send pointer moved forward %0d times", $realtime,
             counters_before[31:16], counters_after[31:16], partner[port].forward_jumps - jumps);
    if (int'(counters_after[31:16]) - int'(counters_before[31:16]) != 2)
      report_error($sformatf("LINK_ERRORS %s counts %0d replays for one timeout and one NAK", port_label(port),
                             int'(counters_after[31:16]) - int'(counters_before[31:16])));
    if (partner[port].forward_jumps == jumps)
      report_error($sformatf("link %s: router never skipped ahead to an acknowledgement beyond its send pointer",
                             port_label(port)));
    drain(4000);
    set_replay_timeout(128);
    settle_link(port);
  endtask

  // every link, since each partition has its own send pointer (specification, Sequence numbers and
  // replay)
  task automatic case_ack_beyond_send();
    case_begin("L8", "acknowledgements ahead of the rewound send pointer, on every link");
    for (int port = 0; port < 6; port++)
      ack_beyond_send(port);
    case_end();
  endtask

  // Every case starts from plain models. No tie distances are drawn, because escape
  // takes + at a tie and such packets would leave a minus target by the plus port.
  task automatic plain_models();
    tie_per_mille = 0;
    for (int p = 0; p < 6; p++) begin
      partner[p].interleave = 1'b0;
      partner[p].consume_per_mille = 1000;
    end
    for (int k = 0; k < 2; k++) begin
      injector[k].idle_per_mille = 0;
      receiver[k].ready_per_mille = 1000;
    end
  endtask

  // Packets cut by a neighbor restart have the rest of their flits discarded at link_tx, up to
  // their tails, while a packet on another vc of the same link goes out whole beside them. Three
  // vcs of the link carry cut packets, and a whole packet on the fourth ends just before the
  // restart. The neighbor has a packet of its own open on every vc toward the router, which
  // completes them with poisoned flits (specification, Link restart).
  task automatic discard_beside(int port);
    longint unsigned start;
    packet sent [NUM_VC];
    packet incoming [NUM_VC];
    packet beside;
    int sources [NUM_VC];
    int whole;
    int base;
    int waited;

    // Four 16-flit packets toward the port, their sources paused after 6 flits. The first two
    // arrive on vc 0 and 1 from the opposite port and keep their escape class, the others take
    // the adaptive vcs in turn.
    sources = '{port ^ 1, port ^ 1, (port + 2) % 6, (port + 4) % 6};
    whole = port % 2 == 0 ? NUM_VC - 1 : ADAPTIVE_FIRST;
    base = partner[port].received_flits;
    foreach (sent[i]) begin
      partner[sources[i]].pause_at = 6;
      sent[i] = make_packet(sources[i], port, 7, i >= ADAPTIVE_FIRST);
      if (i < ADAPTIVE_FIRST)
        sent[i].vc = i;
      send(sent[i]);
      waited = 0;
      while (waited < 400 && partner[port].received_flits - base < 6 * (i + 1)) begin
        wait_cycles(1);
        waited++;
      end
    end

    // one adaptive packet goes on to its tail, the others stay open
    partner[sources[whole]].pause_at = -1;
    waited = 0;
    while (waited < 400 && sent[whole].deliveries == 0) begin
      wait_cycles(1);
      waited++;
    end

    // a 16-flit packet from the neighbor on each vc, each paused after 5 flits
    partner[port].pause_at = 5;
    foreach (incoming[v]) begin
      incoming[v] = make_packet(port, HOST_FIRST + v % 2, 7, 1'b0);
      incoming[v].vc = v;
      send(incoming[v]);
    end
    waited = 0;
    while (waited < 400 && !(incoming[NUM_VC-1].sent_flits == 5 && partner[port].oldest_seq == partner[port].next_seq))
    begin
      wait_cycles(1);
      waited++;
    end
    $display("%0.3f ns: packets open toward %s on vcs %0d %0d %0d %0d but %0d, %0d open from it", $realtime,
             port_label(port), sent[0].output_vc, sent[1].output_vc, sent[2].output_vc, sent[3].output_vc,
             sent[whole].output_vc, NUM_VC);

    // the neighbor restarts with all of them open
    start = cycle;
    partner[port].restart_link(0);
    partner[port].pause_at = -1;
    wait_link(port, start, up_limit(port, 128), "the neighbor restarted");

    // a new packet starts on the free adaptive vc, and the rest of the cut packets arrives beside it
    base = partner[port].received_flits;
    beside = make_packet(HOST_FIRST + port % 2, port, 7, 1'b1);
    send(beside);
    waited = 0;
    while (waited < 400 && partner[port].received_flits - base < 4) begin
      wait_cycles(1);
      waited++;
    end
    foreach (sources[i])
      partner[sources[i]].pause_at = -1;
    drain(3000);
    $display("%0.3f ns: %s left on vc %0d", $realtime, beside.describe(), beside.output_vc);
    if (beside.deliveries != 1 || beside.delivered_poisoned)
      report_error($sformatf("%s beside discarded packets delivered %0d times, poisoned %0d", beside.describe(),
                             beside.deliveries, beside.delivered_poisoned));
    foreach (sent[i]) begin
      if (i == whole) begin
        if (sent[i].deliveries != 1 || sent[i].delivered_poisoned)
          report_error($sformatf("%s sent whole before the restart delivered %0d times, poisoned %0d",
                                 sent[i].describe(), sent[i].deliveries, sent[i].delivered_poisoned));
      end else begin
        if (sent[i].deliveries != 0)
          report_error($sformatf("%s cut by a restart of %s was delivered", sent[i].describe(), port_label(port)));
        if (beside.output_vc == sent[i].output_vc)
          report_error($sformatf("%s and %s left on one vc", beside.describe(), sent[i].describe()));
      end
    end
    foreach (incoming[v])
      if (incoming[v].deliveries != 1 || !incoming[v].delivered_poisoned)
        report_error($sformatf("%s cut at the neighbor delivered %0d times, poisoned %0d", incoming[v].describe(),
                               incoming[v].deliveries, incoming[v].delivered_poisoned));
    settle_link(port);
  endtask

  task automatic case_discard_beside();
    case_begin("L9", "cut packets discarded at link_tx while another vc of the link sends, on every link");
    quiesce();
    for (int port = 0; port < 6; port++)
      discard_beside(port);
    case_end();
  endtask

  // bring the neighbor's write count on vc 0 to a given value with packets from injection port 0
  task automatic set_neighbor_write_count(int port, int count);
    packet item;
    int flits;
    flits = (count - partner[port].write_count[0]) & 255;
    while (flits > 0) begin
      item = make_packet(HOST_FIRST, port, flits >= 16 ? 7 : flits / 2 - 1, 1'b0);
      flits -= item.flits;
      send(item);
    end
    drain(3000);
    $display("%0.3f ns: neighbor %s write_count[0] %0d", $realtime, port_label(port), partner[port].write_count[0]);
    if (partner[port].write_count[0] != count)
      report_error($sformatf("link %s: neighbor write_count[0] is %0d, not %0d", port_label(port),
                             partner[port].write_count[0], count));
  endtask

  // bring the router's write count on one input vc to a given value with packets from the neighbor
  task automatic set_router_write_count(int port, int vc, int count);
    packet item;
    int flits;
    flits = (count - partner[port].mirror_reserved[vc]) & 255;
    while (flits > 0) begin
      item = make_packet(port, HOST_FIRST, flits >= 16 ? 7 : flits / 2 - 1, 1'b0);
      item.vc = vc;
      flits -= item.flits;
      send(item);
    end
    drain(3000);
    $display("%0.3f ns: router %s write_count[%0d] %0d by the neighbor's mirror", $realtime, port_label(port), vc,
             partner[port].mirror_reserved[vc]);
  endtask

  // With the neighbor reading nothing, 16-flit packets on vc 0 must fill its buffer exactly to the
  // pool rule, its own 16 entries and the whole pool, and then stop. A mirror that counts entries
  // on an empty vc stops them short (specification, Credit counts and the shared buffer).
  task automatic fill_to_rule(int port);
    packet item;
    int last;
    int quiet;
    int waited;
    quiesce();
    partner[port].consume_hold = 1'b1;
    for (int i = 0; i <= (VC_RESERVE + POOL_SIZE) / 16; i++) begin
      item = make_packet(HOST_FIRST + i % 2, port, 7, 1'b0);
      send(item);
    end
    last = partner[port].received_flits;
    quiet = 0;
    waited = 0;
    while (quiet < 64 && waited < 1000) begin
      wait_cycles(1);
      waited++;
      if (partner[port].received_flits != last) begin
        last = partner[port].received_flits;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    $display("%0.3f ns: neighbor %s reads nothing and holds %0d flits on vc 0", $realtime, port_label(port),
             partner[port].occupancy[0]);
    if (partner[port].occupancy[0] != VC_RESERVE + POOL_SIZE)
      report_error($sformatf("link %s: router filled the neighbor's vc 0 to %0d flits, the pool rule allows %0d",
                             port_label(port), partner[port].occupancy[0], VC_RESERVE + POOL_SIZE));
    partner[port].consume_hold = 1'b0;
    drain(3000);
  endtask

  // The router is in DRAIN with the neighbor's final word, and every reverse word of the neighbor
  // is lost from then on. The neighbor has a core reset, so its counts restart at 0, is enabled
  // 200 cycles later, anchors on the router's drain words, and goes up, and the loss ends while it
  // sends restart=0 words. The router never saw a restart word of the neighbor's new round, so it
  // must not take the old write count of 96 as reserved: it must come up with an exact mirror
  // (specification, Link restart).
  task automatic case_stale_mirror_in_drain();
    longint unsigned start;
    int port;
    int waited;
    port = PORT_ZP;
    case_begin("L10", "neighbor core reset behind 400 lost reverse words while the router waits in DRAIN, write count 96");
    quiesce();
    set_neighbor_write_count(port, 96);
    partner[port].router_final_seen = 1'b0;
    partner[port].router_drain_seen = 1'b0;
    partner[port].final_loss_out = 400;
    disable_routing();
    enable_routing();
    wait_router_drain(port);
    wait_cycles(20);
    $display("%0.3f ns: router in DRAIN, neighbor %s in %s, %0d of its reverse words left to lose", $realtime,
             port_label(port), partner[port].state.name(), partner[port].blackout_reverse_out);
    if (partner[port].blackout_reverse_out == 0 || partner[port].router_ups != 0)
      report_error($sformatf("link %s: router came up before the neighbor's words were lost", port_label(port)));

    // neighbor core reset and software bring-up
    partner[port].reset_link();
    wait_cycles(200);
    partner[port].enable_link();
    waited = 0;
    while (waited < 100 && !partner[port].is_up()) begin
      wait_cycles(1);
      waited++;
    end
    $display("%0.3f ns: neighbor %s in %s, %0d reverse words left to lose", $realtime, port_label(port),
             partner[port].state.name(), partner[port].blackout_reverse_out);
    if (!partner[port].is_up() || partner[port].blackout_reverse_out == 0)
      report_error($sformatf("link %s: neighbor in %s with %0d lost words to come, expected UP behind the loss",
                             port_label(port), partner[port].state.name(), partner[port].blackout_reverse_out));

    // the router may answer the neighbor's restart=0 words with a new round
    partner[port].expect_restart = 1'b1;
    while (partner[port].blackout_reverse_out > 0)
      wait_cycles(1);
    start = cycle;
    wait_link(port, start, up_limit(port, 128), "the loss ended");
    wait_links_up();
    fill_to_rule(port);
    stream_phase(PORT_ZN, port, 7, 0, 200);
    settle_link(port);
    case_end();
  endtask

  // The same loss with the router as the end that is reset. The neighbor clears and sets its
  // route_enable, reaches DRAIN with the router's final word, and then loses every reverse word of
  // the router, across the router's core reset and bring-up, until the router is up and sending
  // restart=0 words. The neighbor follows the restart rules, so both mirrors must be exact once
  // the link is up: the neighbor's of the router's write count of 96, and the router's of the
  // neighbor.
  task automatic case_stale_mirror_router_reset();
    longint unsigned start;
    int port;
    int waited;
    port = PORT_YN;
    case_begin("L11", "router core reset behind a loss of its reverse words while the neighbor waits in DRAIN, write count 96");
    quiesce();
    set_router_write_count(port, 0, 96);
    partner[port].drain_loss_in = 1'b1;
    partner[port].disable_link();
    wait_cycles(20);
    partner[port].enable_link();
    waited = 0;
    while (waited < 2000 && !partner[port].reverse_in_lost) begin
      wait_cycles(1);
      waited++;
    end
    if (!partner[port].reverse_in_lost)
      report_error($sformatf("link %s: neighbor never reached DRAIN", port_label(port)));

    // router core reset and software bring-up, then a few restart=0 words lost
    pulse_core_reset(20, 1'b1);
    waited = 0;
    while (waited < 2000 && link_out_fwd[port][FWD_RESTART] !== 1'b0) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(10);
    partner[port].reverse_in_lost = 1'b0;
    $display("%0.3f ns: neighbor %s lost %0d reverse words in %s, router up for 10 cycles", $realtime,
             port_label(port), partner[port].reverse_in_lost_words, partner[port].state.name());
    start = cycle;
    wait_link(port, start, up_limit(port, 128), "the loss ended");
    wait_links_up();
    fill_to_rule(port);
    stream_phase(port, PORT_YP, 7, 0, 200);
    settle_link(port);
    case_end();
  endtask

  // The neighbor restarts, and resets again on the router's first final word, before it has sent
  // a drain word. The router, in DRAIN with the neighbor's final word, then receives final=0 words
  // and must go back to REQUEST at once (finding M1's rule), so its drain words stop within a
  // round trip, long before the neighbor's hold runs out. No round of the router starts, so the
  // link must come up within the neighbor's hold and eight round trips.
  task automatic case_reset_before_drain();
    longint unsigned start;
    int port;
    int waited;
    int early_drain;
    port = PORT_XN;
    case_begin("L12", "neighbor reset on the router's first final word, router back to REQUEST from DRAIN");
    quiesce();
    partner[port].router_final_seen = 1'b0;
    partner[port].reset_at_final = 1'b1;
    partner[port].restart_link(0);
    waited = 0;
    while (waited < 1000 && partner[port].reset_at_final) begin
      wait_cycles(1);
      waited++;
    end
    partner[port].clear_observation();
    start = cycle;
    wait_cycles(partner[port].hold_cycles - 2);
    early_drain = partner[port].router_drain_words;
    wait_link(port, start, up_limit(port, partner[port].hold_cycles), "the neighbor reset on the router's final word");
    $display("%0.3f ns: router sent %0d drain words in the neighbor's hold after the second reset, %0d in all, and came up %0d times",
             $realtime, early_drain, partner[port].router_drain_words, partner[port].router_ups);
    if (early_drain == 0)
      report_error($sformatf("link %s: router was not in DRAIN when the neighbor reset", port_label(port)));
    if (early_drain > 6 + 2 * partner[port].phy_latency)
      report_error($sformatf("link %s: router sent %0d drain words after the neighbor's final=0 words, more than a round trip",
                             port_label(port), early_drain));
    if (partner[port].router_ups != 1)
      report_error($sformatf("link %s: router came up %0d times after one neighbor reset", port_label(port),
                             partner[port].router_ups));
    settle_link(port);
    case_end();
  endtask

  task automatic restart_cases();
    plain_models();
    case_staggered_enable();
    case_reset_in_drain();
    case_allocator_lag();
    case_enable_cleared_mid_packet();
    case_stale_read_count();
    case_drain_words_in_up();
    case_space_across_restart();
    case_ack_beyond_send();
    case_discard_beside();
    case_stale_mirror_in_drain();
    case_stale_mirror_router_reset();
    case_reset_before_drain();
    case_summary("restart cases");
    check_error_counters(1'b0);
  endtask

  task automatic case_back_to_back_heads();
    int port;
    int granted;
    int fill_codes [3];
    int waited;
    packet item;
    packet first;
    packet second;
    port = 5;
    case_begin("A1", "second review case 4, heads for one output on vc 0 and vc 1 with 16 pool entries free");
    quiesce();
    partner[port].consume_hold = 1'b1;

    // vc 0 to 42 entries from injection port 0, then vc 1 to 40 from link zp
    fill_codes = '{7, 7, 4};
    foreach (fill_codes[i]) begin
      item = make_packet(HOST_FIRST, port, fill_codes[i], 1'b0);
      send_and_wait(item, 400);
    end
    fill_codes = '{7, 7, 3};
    foreach (fill_codes[i]) begin
      item = make_packet(PORT_ZP, port, fill_codes[i], 1'b0);
      item.vc = 1;
      send_and_wait(item, 400);
    end
    $display("%0.3f ns: neighbor %s holds %0d flits on vc 0 and %0d on vc 1", $realtime, port_label(port),
             partner[port].occupancy[0], partner[port].occupancy[1]);
    if (partner[port].occupancy[0] != 42 || partner[port].occupancy[1] != 40)
      report_error($sformatf("link %s: neighbor holds %0d and %0d flits on vc 0 and 1, expected 42 and 40",
                             port_label(port), partner[port].occupancy[0], partner[port].occupancy[1]));

    // two 16-flit heads wait for entries
    first = make_packet(HOST_FIRST, port, 7, 1'b0);
    second = make_packet(PORT_ZP, port, 7, 1'b0);
    second.vc = 1;
    send(first);
    send(second);
    waited = 0;
    while (waited < 400 && !(second.sent_flits == 16 && first.sent_flits > 0
                             && partner[PORT_ZP].oldest_seq == partner[PORT_ZP].next_seq)) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(60);
    if (first.output_port >= 0 || second.output_port >= 0)
      report_error($sformatf("link %s: a 16-flit head left with 14 pool entries free", port_label(port)));

    // two entries read free the pool for exactly one of them
    partner[port].release_flits = 2;
    wait_cycles(150);
    granted = int'(first.output_port >= 0) + int'(second.output_port >= 0);
    $display("%0.3f ns: %0d of the two heads left after two entries were read (injection port %0d, zp %0d)",
             $realtime, granted, first.output_port >= 0, second.output_port >= 0);
    if (granted != 1)
      report_error($sformatf("link %s: %0d of two 16-flit heads granted with 16 pool entries free", port_label(port),
                             granted));
    partner[port].consume_hold = 1'b0;
    drain(4000);
    settle_link(port);
    case_end();
  endtask

  // a 2-flit packet, a 6-flit packet right behind it, then 2-flit packets back to back
  function automatic void queue_burst(int source, int target, int vc, ref packet burst [$]);
    packet item;
    for (int i = 0; i < 10; i++) begin
      item = make_packet(source, target, i == 1 ? 2 : 0, 1'b0);
      item.vc = vc;
      burst.push_back(item);
      send(item);
    end
  endfunction

  task automatic case_stale_request();
    packet burst [$];
    case_begin("A2", "R1, 2-flit, 6-flit and 2-flit packets back to back into empty vcs");
    quiesce();
    queue_burst(PORT_YN, PORT_YP, 0, burst);
    queue_burst(PORT_XN, HOST_FIRST + 1, ADAPTIVE_FIRST, burst);
    queue_burst(HOST_FIRST, PORT_ZN, 0, burst);
    queue_burst(HOST_FIRST + 1, HOST_FIRST, 0, burst);
    drain(3000);
    foreach (burst[i])
      if (burst[i].deliveries != 1) begin
        report_error($sformatf("%s delivered %0d times", burst[i].describe(), burst[i].deliveries));
        break;
      end
    $display("%0.3f ns: %0d packets of four back-to-back bursts delivered", $realtime, burst.size());
    case_end();
  endtask

  task automatic case_last_transmit_entry();
    case_begin("A3", "R9, two inputs for one link while its transmit space runs out");
    check_transmit_space(PORT_XN, 0);
    check_transmit_space(PORT_YP, 7);
    case_end();
  endtask

  task automatic case_head_behind_tail();
    case_begin("A4", "R2, 2-flit packets from one input on one output vc");
    stream_phase(PORT_YN, PORT_YP, 0, 0, 600);
    $display("%0.3f ns: %0d idle cycles between a tail and the next head on yp", $realtime,
             partner[PORT_YP].tail_gaps);
    if (partner[PORT_YP].tail_gaps != 0)
      report_error($sformatf("link yp: %0d idle cycles between a tail and the next head", partner[PORT_YP].tail_gaps));
    case_end();
  endtask

  // Short packets on every vc of one input pile up behind both reception ports held, so that
  // most of their head descriptors wait in the input's descriptor store (specification,
  // Allocator). The ports then open in the given order and every packet must leave once, on its
  // own route and length, and after every earlier packet of its vc to the same output.
  task automatic store_pile(int source, int release_order, int style);
    packet item;
    packet pile [$];
    int count;
    int queued_before;
    int stalled;
    int waited;
    int waiting;
    count = source < HOST_FIRST ? 100 : 12;
    for (int k = 0; k < 2; k++)
      receiver[k].ready_per_mille = 0;

    // The vcs of a link's packets take turns, come in runs of six packets or are drawn at random,
    // so that a store entry's successor lies four, one or any number of entries on. Mixed piles
    // interleave 2- and 4-flit packets of several vcs, so that each buffer entry holds heads,
    // bodies and tails in turn. Late piles fill vc 0 to 2 first and vc 3 last, behind the other
    // reception port, so that the store's highest entries are taken first while the rest stay.
    if (source < HOST_FIRST)
      partner[source].interleave = style == PILE_MIXED;

    // The injection ports fill the reception ports first, so that a link's own packets stop at
    // once and its store fills from its lowest entry up.
    if (source < HOST_FIRST) begin
      for (int k = 0; k < 2; k++)
        for (int i = 0; i < 4; i++) begin
          item = make_packet(HOST_FIRST + k, HOST_FIRST + k, 1, 1'b0);
          pile.push_back(item);
          send(item);
        end
      wait_cycles(40);
    end

    // every vc starts with a packet for a reception port, then the targets mix so that adjacent
    // descriptors differ
    if (style == PILE_LATE) begin
      for (int i = 0; i < 68; i++) begin
        item = make_packet(source, i < 3 ? HOST_FIRST + 1 : i == 56 ? HOST_FIRST : random_target(), 0,
                           chance(500));
        item.vc = i < 56 ? i % 3 : NUM_VC - 1;
        pile.push_back(item);
        send(item);
      end
    end else begin
      for (int i = 0; i < count; i++) begin
        item = make_packet(source, i < (source < HOST_FIRST ? 8 : count) ? HOST_FIRST + i % 2 : random_target(),
                           style == PILE_MIXED ? random_range(0, 1) : 0, chance(500));
        if (style == PILE_RUNS && source < HOST_FIRST && i >= 8)
          item.vc = ((i - 8) / 6) % NUM_VC;
        if (style == PILE_RANDOM && source < HOST_FIRST && i >= 8)
          item.vc = random_range(0, NUM_VC - 1);
        pile.push_back(item);
        send(item);
      end
    end

    // wait until the input takes no more
    stalled = 0;
    waited = 0;
    queued_before = queued(source);
    while (stalled < 64 && waited < 2000) begin
      wait_cycles(8);
      waited += 8;
      if (queued(source) == queued_before)
        stalled += 8;
      else
        stalled = 0;
      queued_before = queued(source);
    end
    waiting = 0;
    foreach (pile[i])
      if (pile[i].started && pile[i].deliveries == 0)
        waiting++;
    $display("%0.3f ns: %s holds %0d packets behind the reception ports, release order %0d", $realtime,
             port_label(source), waiting, release_order);
    if (waiting < (source < HOST_FIRST ? (style == PILE_MIXED ? 4 * NUM_VC + 8 : 4 * NUM_VC + 24) : 3))
      report_error($sformatf("only %0d packets piled up in %s behind the reception ports", waiting,
                             port_label(source)));

    // open the reception ports
    case (release_order)
      0, 1: begin
        receiver[release_order].ready_per_mille = 1000;
        wait_cycles(120);
        receiver[1 - release_order].ready_per_mille = 1000;
      end
      2: begin
        receiver[0].ready_per_mille = 1000;
        receiver[1].ready_per_mille = 1000;
      end
      default: begin
        receiver[0].ready_per_mille = 300;
        receiver[1].ready_per_mille = 300;
        wait_cycles(300);
        receiver[0].ready_per_mille = 1000;
        receiver[1].ready_per_mille = 1000;
      end
    endcase
    drain(4000);
    foreach (pile[i])
      if (pile[i].deliveries != 1) begin
        report_error($sformatf("%s from the pile delivered %0d times", pile[i].describe(), pile[i].deliveries));
        break;
      end
  endtask

  task automatic case_descriptor_store();
    case_begin("A5", "descriptor stores filled behind held reception ports in five patterns, drained in four orders");
    quiesce();
    for (int source = 0; source < 8; source++)
      store_pile(source, (source + 1) % 4, PILE_TURNS);
    for (int source = 0; source < 6; source++)
      store_pile(source, (source + 2) % 4, PILE_RUNS);
    for (int round = 0; round < 2; round++)
      for (int source = 0; source < 6; source++)
        store_pile(source, (source + round) % 4, PILE_RANDOM);
    for (int source = 0; source < 6; source++)
      store_pile(source, (source + 3) % 4, PILE_MIXED);
    for (int source = 0; source < 6; source++)
      store_pile(source, 0, PILE_LATE);
    for (int source = 0; source < 6; source++)
      partner[source].interleave = 1'b0;
    case_end();
  endtask

  // An injection port feeding a reception port that the host does not read must stop taking flits
  // once its own FIFO and the reception port are full, also inside a packet, and lose none
  // (specification, Function; interface, Host ports).
  task automatic injection_held(int port, int receive_port);
    packet item;
    packet held [$];
    int base;
    int taken;
    int last;
    int quiet;
    int waited;
    receiver[receive_port].ready_per_mille = 0;
    base = injector[port].sent_flits;
    for (int i = 0; i < 8; i++) begin
      item = make_packet(HOST_FIRST + port, HOST_FIRST + receive_port, 1 + i % 2, 1'b0);
      held.push_back(item);
      send(item);
    end
    last = base;
    quiet = 0;
    waited = 0;
    while (quiet < 64 && waited < 1000) begin
      wait_cycles(1);
      waited++;
      if (injector[port].sent_flits != last) begin
        last = injector[port].sent_flits;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    taken = last - base;
    $display("%0.3f ns: injection port %0d took %0d flits toward held reception port %0d", $realtime, port, taken,
             receive_port);
    if (taken != INJECT_HELD_FLITS)
      report_error($sformatf("injection port %0d took %0d flits toward a held reception port, expected %0d", port,
                             taken, INJECT_HELD_FLITS));
    receiver[receive_port].ready_per_mille = 1000;
    drain(3000);
    foreach (held[i])
      if (held[i].deliveries != 1) begin
        report_error($sformatf("%s held back at injection delivered %0d times", held[i].describe(),
                               held[i].deliveries));
        break;
      end
  endtask

  task automatic case_injection_held();
    case_begin("A6", "injection ports held back by reception ports the host does not read");
    quiesce();
    injection_held(1, 1);
    injection_held(1, 0);
    injection_held(0, 1);
    case_end();
  endtask

  // length codes in which every ordered pair of the eight lengths follows once, read cyclically
  // (the lexicographic de Bruijn sequence of order 2, 64 packets and 576 flits)
  function automatic void pair_sweep(ref int codes [$]);
    codes.delete();
    for (int first = 0; first < 8; first++) begin
      codes.push_back(first);
      for (int second = first + 1; second < 8; second++) begin
        codes.push_back(first);
        codes.push_back(second);
      end
    end
  endfunction

  // One link streams packets whose lengths follow stream_pattern into one output vc, and the
  // neighbor reads every flit at once. Once warm, both ends must carry a flit in every cycle of
  // the window, so every head must follow the tail before it at once.
  task automatic pattern_phase(int source, int target, int vc, int window, string label);
    int gaps;
    stream_source = source;
    stream_target = target;
    stream_vc = vc;
    stream_turn = 0;
    queue_limit = 4;
    tie_per_mille = 0;
    gaps = partner[target].tail_gaps;
    start_traffic(TRAFFIC_STREAM, 100000);
    wait_cycles(150);
    measure_window(window);
    stop_traffic();
    stream_pattern.delete();
    gaps = partner[target].tail_gaps - gaps;
    $display("%0.3f ns: %s, %s to %s on vc %0d: %0d flits in and %0d out in %0d cycles, %0d tail-to-head gaps",
             $realtime, label, port_label(source), port_label(target), vc, partner[source].window_sent,
             partner[target].window_received, window, gaps);
    if (partner[source].window_sent != window || partner[target].window_received != window)
      report_error($sformatf("%s from %s to %s: %0.4f flits per cycle in, %0.4f out, expected 1.0000", label,
                             port_label(source), port_label(target), real'(partner[source].window_sent) / window,
                             real'(partner[target].window_received) / window));
    drain(3000);
  endtask

  // The neighbor reads a flit as it arrives, eight cycles sooner than a router, so a PHY latency
  // of 8 on xp makes the credit loop hold more than 16 flits of a streaming vc. The latency
  // changes while the neighbor restarts its link.
  task automatic set_link_latency(int port, int latency);
    longint unsigned start;
    partner[port].phy_latency = latency;
    start = cycle;
    partner[port].restart_link(0);
    wait_link(port, start, up_limit(port, 128), "the neighbor restarted");
    wait_links_up();
  endtask

  // A streaming vc uses more than its own 16 entries, because the credit loop holds more flits,
  // and its heads then fit only by the pool rule. A 16-flit head after a 2-flit packet must still
  // follow its tail at once. The pair window holds 20 pairs, so one idle cycle per pair reads
  // 0.947 and two read 0.900, and the sweep window covers every pair of lengths once.
  task automatic case_pairs_at_full_rate();
    case_begin("A7", "R2 with the pool rule, 16- and 2-flit packets in turn and every pair of lengths, xn to xp on vc 0");
    quiesce();
    set_link_latency(PORT_XP, 8);
    stream_pattern.push_back(7);
    stream_pattern.push_back(0);
    pattern_phase(PORT_XN, PORT_XP, 0, 360, "16 and 2 flits in turn");
    pair_sweep(stream_pattern);
    pattern_phase(PORT_XN, PORT_XP, 0, 600, "every pair of lengths");
    case_end();
  endtask

  // The neighbor on yp holds the flits of the vcs in held_vcs, so that the pool is full and
  // every other vc has just its own 16 entries. A short packet and a 16-flit packet from two
  // links then reach the allocator two cycles apart: the long packet's source first sends a
  // 2-flit packet to a reception port. The short head is granted at once, and the long head
  // fits in its own vc's entries, so it must go in the cycle after the short tail, although a
  // head was granted on that output two cycles before (specification, Credit counts and the
  // shared buffer; Allocator).
  task automatic head_beside_pending(int short_source, int short_vc, int long_source, bit long_adaptive);
    packet lead;
    packet short_packet;
    packet long_packet;
    int spacing;
    lead = make_packet(long_source, HOST_FIRST + 1, 0, 1'b0);
    lead.vc = NUM_VC - 1;
    short_packet = make_packet(short_source, PORT_YP, 0, 1'b0);
    short_packet.vc = short_vc;
    long_packet = make_packet(long_source, PORT_YP, 7, long_adaptive);
    long_packet.vc = 0;
    send(short_packet);
    send(lead);
    send(long_packet);
    wait_cycles(80);
    spacing = int'(long_packet.arrival_cycle) - int'(short_packet.arrival_cycle);
    $display("%0.3f ns: yp took a 2-flit head on vc %0d and a 16-flit head on vc %0d %0d cycles later (pool use %0d)",
             $realtime, short_packet.output_vc, long_packet.output_vc, spacing, pool_use(partner[PORT_YP].occupancy));
    if (short_packet.output_port != PORT_YP || long_packet.output_port != PORT_YP)
      report_error($sformatf("link yp: %s or %s did not leave on yp", short_packet.describe(), long_packet.describe()));
    else if (spacing != 2)
      report_error($sformatf("link yp: 16-flit head on vc %0d left %0d cycles after a 2-flit head on vc %0d, expected 2",
                             long_packet.output_vc, spacing, short_packet.output_vc));
    if (long_adaptive && long_packet.output_vc < ADAPTIVE_FIRST)
      report_error($sformatf("%s took escape vc %0d though an adaptive vc had room", long_packet.describe(),
                             long_packet.output_vc));
  endtask

  task automatic case_head_beside_pending();
    packet item;
    case_begin("A8", "16-flit head in its own vc's entries two cycles after a head on another vc, shared pool full");
    quiesce();

    // adaptive vcs hold 96 flits, then an escape head on vc 0 after one on vc 1
    partner[PORT_YP].held_vcs = 4'b1100;
    for (int i = 0; i < 6; i++) begin
      item = make_packet(HOST_FIRST, PORT_YP, 7, 1'b1);
      send_and_wait(item, 400);
    end
    $display("%0.3f ns: neighbor yp holds %0d and %0d flits on vc 2 and 3", $realtime, partner[PORT_YP].occupancy[2],
             partner[PORT_YP].occupancy[3]);
    if (pool_use(partner[PORT_YP].occupancy) != POOL_SIZE)
      report_error($sformatf("link yp: neighbor pool holds %0d flits, expected %0d", pool_use(partner[PORT_YP].occupancy),
                             POOL_SIZE));
    head_beside_pending(PORT_YN, 1, PORT_ZP, 1'b0);
    partner[PORT_YP].held_vcs = '0;
    quiesce();

    // vc 1 holds 80 flits, then an adaptive head after one on vc 0
    partner[PORT_YP].held_vcs = 4'b0010;
    for (int i = 0; i < 5; i++) begin
      item = make_packet(PORT_YN, PORT_YP, 7, 1'b0);
      item.vc = 1;
      send_and_wait(item, 400);
    end
    $display("%0.3f ns: neighbor yp holds %0d flits on vc 1", $realtime, partner[PORT_YP].occupancy[1]);
    if (pool_use(partner[PORT_YP].occupancy) != POOL_SIZE)
      report_error($sformatf("link yp: neighbor pool holds %0d flits, expected %0d", pool_use(partner[PORT_YP].occupancy),
                             POOL_SIZE));
    head_beside_pending(PORT_ZP, 0, PORT_XN, 1'b1);
    partner[PORT_YP].held_vcs = '0;
    drain(3000);
    case_end();
  endtask

  // Host 0 sends 2-flit packets and xn 16-flit packets, both to xp on vc 0, so their heads meet
  // at every tail. The vc lock lets one packet through at a time, and round-robin gives the
  // next to the other input, so the sources alternate at xp and xn's count stays within one of
  // host 0's (interface, Meeting requests). The link also runs at one flit per cycle. Link xp
  // keeps the PHY latency of 8 from case A7.
  task automatic case_short_and_long_inputs();
    int host_packets;
    int link_packets;
    int repeats;
    case_begin("A9", "2-flit packets from host 0 and 16-flit packets from xn for xp vc 0, alternating");
    quiesce();
    stream_source = HOST_FIRST;
    stream_length = 0;
    stream_second_source = PORT_XN;
    stream_second_length = 7;
    stream_target = PORT_XP;
    stream_vc = 0;
    queue_limit = 4;
    tie_per_mille = 0;
    board.watch_port = PORT_XP;
    board.watch_sources.delete();
    start_traffic(TRAFFIC_STREAM, 100000);
    wait_cycles(150);
    measure_window(360);
    stop_traffic();
    board.watch_port = -1;
    stream_second_source = -1;
    stream_second_length = -1;
    host_packets = 0;
    link_packets = 0;
    repeats = 0;
    foreach (board.watch_sources[i]) begin
      if (board.watch_sources[i] == HOST_FIRST)
        host_packets++;
      else if (board.watch_sources[i] == PORT_XN)
        link_packets++;
      if (i > 0 && board.watch_sources[i] == board.watch_sources[i - 1])
        repeats++;
    end
    $display("%0.3f ns: xp took %0d packets from host 0 and %0d from xn in 360 cycles, %0d from one source in a row, %0d flits",
             $realtime, host_packets, link_packets, repeats, partner[PORT_XP].window_received);
    if (link_packets == 0 || repeats != 0 || host_packets - link_packets > 1 || link_packets - host_packets > 1)
      report_error($sformatf("link xp: %0d packets from host 0 and %0d from xn, %0d repeats, expected them to alternate",
                             host_packets, link_packets, repeats));
    if (partner[PORT_XP].window_received != 360)
      report_error($sformatf("link xp carried %0.4f flits per cycle of alternating 2- and 16-flit packets",
                             real'(partner[PORT_XP].window_received) / 360));
    drain(3000);
    set_link_latency(PORT_XP, 0);
    case_end();
  endtask

  // With the neighbor on yp reading nothing, one input's 2-flit packets on one vc must fill it
  // exactly to the pool rule, 16 own entries and the whole pool, and stop. Their heads are two
  // cycles apart, so each fit check must take off the head granted two cycles before on the
  // same vc, which the mirror does not hold yet (specification, Allocator).
  task automatic short_fill(int source, int vc);
    packet item;
    int last;
    int quiet;
    int waited;
    partner[PORT_YP].consume_hold = 1'b1;
    for (int i = 0; i < (VC_RESERVE + POOL_SIZE) / 2 + 4; i++) begin
      item = make_packet(source, PORT_YP, 0, 1'b0);
      item.vc = vc;
      send(item);
    end
    last = partner[PORT_YP].received_flits;
    quiet = 0;
    waited = 0;
    while (quiet < 64 && waited < 1000) begin
      wait_cycles(1);
      waited++;
      if (partner[PORT_YP].received_flits != last) begin
        last = partner[PORT_YP].received_flits;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    $display("%0.3f ns: 2-flit packets from %s filled the held neighbor yp to %0d flits on vc %0d", $realtime,
             port_label(source), partner[PORT_YP].occupancy[vc], vc);
    if (partner[PORT_YP].occupancy[vc] != VC_RESERVE + POOL_SIZE)
      report_error($sformatf("link yp: 2-flit packets filled vc %0d to %0d flits, the pool rule allows %0d", vc,
                             partner[PORT_YP].occupancy[vc], VC_RESERVE + POOL_SIZE));
    partner[PORT_YP].consume_hold = 1'b0;
    drain(3000);

    // empty the buffer, so that the next fill starts with every other vc free
    waited = 0;
    while (waited < 400 && partner[PORT_YP].buffer_vc.size() != 0) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(40);
  endtask

  task automatic case_short_fill();
    case_begin("A10", "back-to-back 2-flit packets fill a held neighbor exactly to the pool rule on vc 0 and vc 1");
    quiesce();
    short_fill(HOST_FIRST, 0);
    short_fill(PORT_YN, 1);
    case_end();
  endtask

  // The neighbor on yp holds vc 0 with its 16 own entries full and vc 1 with 64 flits, so 16
  // pool entries are free. Three links offer heads for yp two cycles apart: xn a 4-flit adaptive
  // packet, xp a 16-flit packet on vc 0 that takes those 16 pool entries, and yn a 2-flit packet
  // on vc 1, which then finds the pool full. The sources send packets to host 1 first, 2 flits
  // from xp and 4 from yn, to space the heads. Round-robin puts a body flit of xn's packet
  // between the last two heads, and yn's head must still wait, because the head two cycles
  // before it counts against the pool whatever vc the flit between them was on.
  task automatic case_pool_behind_body();
    packet item;
    packet body;
    packet pool_head;
    packet late;
    packet lead;
    case_begin("A11", "2-flit head on a vc with no own entries two cycles after a head that filled the pool, a body flit between");
    quiesce();
    partner[PORT_YP].held_vcs = 4'b0011;
    item = make_packet(HOST_FIRST, PORT_YP, 7, 1'b0);
    send_and_wait(item, 400);
    for (int i = 0; i < 4; i++) begin
      item = make_packet(PORT_YN, PORT_YP, 7, 1'b0);
      item.vc = 1;
      send_and_wait(item, 400);
    end
    $display("%0.3f ns: neighbor yp holds %0d flits on vc 0 and %0d on vc 1", $realtime, partner[PORT_YP].occupancy[0],
             partner[PORT_YP].occupancy[1]);

    // heads two cycles apart
    body = make_packet(PORT_XN, PORT_YP, 1, 1'b1);
    body.vc = 0;
    lead = make_packet(PORT_XP, HOST_FIRST + 1, 0, 1'b0);
    lead.vc = 2;
    send(lead);
    pool_head = make_packet(PORT_XP, PORT_YP, 7, 1'b0);
    pool_head.vc = 0;
    lead = make_packet(PORT_YN, HOST_FIRST + 1, 1, 1'b0);
    lead.vc = 0;
    send(lead);
    late = make_packet(PORT_YN, PORT_YP, 0, 1'b0);
    late.vc = 1;
    send(body);
    send(pool_head);
    send(late);
    wait_cycles(100);
    $display("%0.3f ns: neighbor yp holds %0d flits on vc 0 and %0d on vc 1, pool use %0d", $realtime,
             partner[PORT_YP].occupancy[0], partner[PORT_YP].occupancy[1], pool_use(partner[PORT_YP].occupancy));
    if (pool_head.deliveries != 1 || late.output_port >= 0)
      report_error($sformatf("link yp: %s delivered %0d times and %s left on port %0d with the pool full",
                             pool_head.describe(), pool_head.deliveries, late.describe(), late.output_port));
    partner[PORT_YP].held_vcs = '0;
    drain(3000);
    case_end();
  endtask

  task automatic allocator_cases();
    plain_models();
    case_back_to_back_heads();
    case_stale_request();
    case_last_transmit_entry();
    case_head_behind_tail();
    case_descriptor_store();
    case_injection_held();
    case_pairs_at_full_rate();
    case_head_beside_pending();
    case_short_and_long_inputs();
    case_short_fill();
    case_pool_behind_body();
    case_summary("allocator cases");
    check_error_counters(1'b0);
  endtask

  // end of run
  task automatic finish_run();
    int unsent;
    unsent = 0;
    for (int p = 0; p < 6; p++)
      partner[p].final_check();
    for (int k = 0; k < 2; k++)
      unsent += injector[k].queue.size();
    board.final_check(unsent);
    if (period_check) begin
      $display("core clock period %0.4f to %0.4f ns", core_period_min, core_period_max);
      if (core_period_min < expected_core_period * 0.99 || core_period_max > expected_core_period * 1.01)
        report_error($sformatf("core clock period %0.4f to %0.4f ns, expected %0.4f ns", core_period_min,
                               core_period_max, expected_core_period));
    end
    if (register_accesses == 0)
      report_error("no register access made");
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    finish_bench();
  endtask

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("run %s passed at %0.3f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
      $error("%0d check failures in run %s", error_count, test_name);
    end
    $finish;
  endfunction

  // watchdog
  initial begin
    #1;
    #(watchdog_ns);
    report_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("pll_config=%h", bring_up_config)) begin
      bring_up = 1'b1;
      $display("reference clock period %0.3f ns, bring-up at PLL_CONFIG %h", ref_period, bring_up_config);
    end else if ($value$plusargs("period_ns=%f", ref_period)) begin
      $display("reference clock period %0.3f ns", ref_period);
    end
    random_seed(seed);
    watchdog_ns = 30000.0;
    if (test_name == "restart" || test_name == "stream")
      watchdog_ns = 60000.0;
    if (test_name == "crc")
      watchdog_ns = 150000.0;
    expected_core_period = pll_period(pll_config_held);
    core_period_min = 1.0e9;
    core_period_max = 0.0;
    reset_period_min = 1.0e9;
    reset_period_max = 0.0;
    target_mask = 8'hff;
    stream_second_source = -1;
    stream_second_length = -1;
    queue_limit = 2;
    length_low = 0;
    length_high = 7;
    adaptive_per_mille = 500;
    tie_per_mille = 150;
    traffic_mode = TRAFFIC_NONE;
    board = new();
    for (int p = 0; p < 6; p++)
      partner[p] = new(p);
    for (int k = 0; k < 2; k++) begin
      injector[k] = new(k);
      receiver[k] = new(k);
    end
    for (int d = 0; d < 3; d++) begin
      node_coord[d] = 0;
      node_ring[d] = 1;
      node_dateline[d] = 0;
    end
    models_ready = 1'b1;
    $display("run %s, seed %0d", test_name, seed);

    if (test_name != "route_enable")
      start_up();
    run_start_cycle = cycle;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "stream": run_stream();
      "adaptive": run_adaptive();
      "dateline": run_dateline();
      "crc": run_crc();
      "restart": run_restart();
      "core_reset": run_core_reset();
      "mgmt_reset": run_mgmt_reset();
      "registers": run_registers();
      "route_enable": run_route_enable();
      "poison": run_poison();
      default: report_error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
