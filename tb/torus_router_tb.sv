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

  // The last good acknowledgement reaches the router's reverse input register and its
  // acknowledgement stage before the timer starts, and the resent flit leaves through the
  // replay buffer read and the link output register.
  localparam int TIMEOUT_LOOP = 4;

  // traffic patterns
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_STREAM = 3;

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
  int stream_target;
  int stream_length;
  int stream_vc;
  real expected_core_period;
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
      receiver[k].stable_check = core_active && core_rst_n;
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
    if (traffic_mode == TRAFFIC_NONE || traffic_budget <= 0)
      return;
    for (int source = 0; source < 8; source++) begin
      if (traffic_mode == TRAFFIC_STREAM && source != stream_source)
        continue;
      while (queued(source) < queue_limit && traffic_budget > 0) begin
        case (traffic_mode)
          TRAFFIC_WORKLOAD:
            item = make_packet(source, workload_target[source], random_range(length_low, length_high),
                               chance(adaptive_per_mille));
          TRAFFIC_STREAM: begin
            item = make_packet(source, stream_target, stream_length, 1'b0);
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

  task automatic start_up();
    repeat (4) @(negedge ref_clk);
    mgmt_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // configure the node as software does, routing enabled last
  task automatic configure_node(int x, int y, int z, int size_x, int size_y, int size_z, int line_x, int line_y,
                                int line_z, bit enable = 1'b1);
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
    check_latency = 1'b1;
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

  task automatic run_stream();
    int source;
    int target;
    int length_code;
    int vc;
    configure_node(4, 4, 4, 8, 8, 8, 0, 0, 0);
    wait_links_up();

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

  task automatic run_crc();
    int replay_checked;
    int replay_timeout;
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
    stop_traffic();
    progress("timeout probes done");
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

    // any write clears the counters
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
    repeat (20) @(negedge ref_clk);
    if (core_edges_in_reset - edges_before < 100)
      report_error("core clock stopped during core reset");
    $display("core clock period during core reset %0.4f to %0.4f ns", reset_period_min, reset_period_max);
    if (reset_period_min < expected_core_period * 0.99 || reset_period_max > expected_core_period * 1.01)
      report_error($sformatf("core clock period %0.4f to %0.4f ns during core reset, expected %0.4f ns",
                             reset_period_min, reset_period_max, expected_core_period));
    check_register(REG_STATUS, 32'h3, 32'h3);
    check_register(REG_PLL_CONFIG, 32'h111, 32'hfff);

    // an access in the first cycle after the reset ends
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    register_access(1'b1, REG_COORD, pack_xyz(2, 5, 1), 1'b1, rdata, error_flag, completed);
    if (!completed)
      report_error("first access after core reset did not complete");
    $display("%0.3f ns: first access after core reset ended with reg_error %0d", $realtime, error_flag);
    wait_core_ready();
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
    start_traffic(TRAFFIC_RANDOM, 100000);
    wait_cycles(900);
    stop_traffic();
    drain(6000);
    check_error_counters(1'b0);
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
    expected_core_period = 1.0 / 0.9;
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
    check_register(REG_CONTROL, 32'h1, 32'h1);
    check_register(REG_COORD, pack_xyz(6, 2, 3), 32'h003f3f3f);
    write_register(REG_REPLAY_TIMEOUT, 32'd99);
    check_register(REG_REPLAY_TIMEOUT, 32'd99, 32'h3ff);
    check_register(REG_ID, ID_VALUE);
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
    @(negedge ref_clk);
    test_mode = 1'b1;
    repeat (2) @(negedge ref_clk);
    edges = host_clock_edges;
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
    check_register(REG_PLL_CONFIG, 32'h111, 32'hfff);
    check_register(REG_STATUS, 32'h1, 32'h3);
    for (int p = 0; p < 6; p++)
      check_register(REG_LINK_ERRORS + p, 32'h0);
    for (int k = 0; k < 2; k++)
      check_register(REG_RECEIVE_POISON + k, 32'h0, 32'hffff);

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
    check_register(REG_PLL_CONFIG, 32'h111, 32'hfff);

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
    check_register(REG_PLL_CONFIG, 32'h111, 32'hfff);
    progress("register map checked");

    // a read begun with the core reset pin sees PLL_CONFIG at its reset value
    write_register(REG_PLL_CONFIG, 32'h112);
    note_core_reset();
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
    if ($value$plusargs("period_ns=%f", ref_period))
      $display("reference clock period %0.3f ns", ref_period);
    random_seed(seed);
    watchdog_ns = 30000.0;
    expected_core_period = 1.0 / 0.85;
    core_period_min = 1.0e9;
    core_period_max = 0.0;
    reset_period_min = 1.0e9;
    reset_period_max = 0.0;
    target_mask = 8'hff;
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
