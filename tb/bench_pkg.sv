// Testbench reference model
`timescale 1ns/1ps

package bench_pkg;

  import router_pkg::*;

  typedef logic [FWD_W-1:0] forward_word_t;
  typedef logic [REV_W-1:0] reverse_word_t;
  typedef logic [FLIT_W-1:0] flit_t;

  typedef enum int {
    LINK_UP,
    LINK_ECHO,
    LINK_REQUEST,
    LINK_DRAIN,
    LINK_RESET
  } link_state_t;

  localparam int HOST_FIRST = 6;
  localparam int ADAPTIVE_FIRST = 2;
  localparam int ERROR_LIMIT = 30;
  // Cycles after a router's first restart word reaches its neighbor by which the allocator has
  // stopped granting toward that link: cr_link_up and the allocator's copy of it are each one
  // register behind link_tx's state, and the partner sees the word at least a cycle after it left.
  localparam int TOWARD_MARGIN = 16;

  // node configuration as software wrote it
  int node_coord [3];
  int node_ring [3];
  int node_dateline [3];

  // run state shared by the models
  longint unsigned cycle;
  int error_count;
  bit measuring;
  bit check_latency;
  int header_cycles_max;
  int header_cycles_min = 1000;
  int header_samples;
  int header_cycles_expected;

  // port names
  function automatic string port_label(int port);
    case (port)
      0: return "xp";
      1: return "xn";
      2: return "yp";
      3: return "yn";
      4: return "zp";
      5: return "zn";
      6: return "host0";
      7: return "host1";
      default: return "none";
    endcase
  endfunction

  // report a check failure
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // xorshift random source
  int unsigned random_state = 32'h2545_f491;

  function automatic void random_seed(int unsigned seed);
    random_state = seed ^ 32'h2545_f491;
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  // link word with one bit inverted
  function automatic forward_word_t flip_forward(forward_word_t word);
    int position;
    position = random_range(0, FWD_W - 1);
    word[position] = ~word[position];
    return word;
  endfunction

  function automatic reverse_word_t flip_reverse(reverse_word_t word);
    int position;
    position = random_range(0, REV_W - 1);
    word[position] = ~word[position];
    return word;
  endfunction

  function automatic bit chance(int per_mille);
    return (random32() % 1000) < per_mille;
  endfunction

  // flit payload pattern
  function automatic flit_t pattern(int id, int index);
    int unsigned mix;
    flit_t data;
    mix = id * 32'h9e37_79b1 + index * 32'h85eb_ca77 + 32'h1;
    for (int word = 0; word < 4; word++) begin
      mix = mix ^ (mix >> 15);
      mix = mix * 32'h2c1b_3c6d;
      mix = mix ^ (mix >> 12);
      mix = mix * 32'h297a_2d39;
      mix = mix ^ (mix >> 15);
      data[32*word +: 32] = mix;
    end
    return data;
  endfunction

  function automatic int header_id(flit_t header);
    return int'(header[54:23]);
  endfunction

  // ring offset from this node
  function automatic int ring_offset(int dimension, int destination);
    int size;
    size = node_ring[dimension];
    return ((destination - node_coord[dimension]) % size + size) % size;
  endfunction

  // coordinate at a signed distance from this node
  function automatic int ring_step(int dimension, int distance);
    int size;
    size = node_ring[dimension];
    return ((node_coord[dimension] + distance) % size + size) % size;
  endfunction

  // route of a head flit at this node
  function automatic void route_reference(input flit_t header, input int arrival_port, input int arrival_vc,
                                          output bit local_route, output int local_port,
                                          output logic [5:0] productive, output int escape_port,
                                          output int escape_class);
    int destination [3];
    int size;
    int offset;
    int dimension;
    bit plus;
    bit crossing;
    bit continuing;
    destination[0] = int'(header[HDR_X +: COORD_W]);
    destination[1] = int'(header[HDR_Y +: COORD_W]);
    destination[2] = int'(header[HDR_Z +: COORD_W]);
    local_route = 1'b1;
    local_port = HOST_FIRST + int'(header[HDR_RECEIVE]);
    productive = '0;
    escape_port = -1;
    escape_class = 0;
    for (int d = 0; d < 3; d++) begin
      size = node_ring[d];
      offset = ring_offset(d, destination[d]);
      if (offset != 0) begin
        local_route = 1'b0;
        if (offset <= size - offset)
          productive[2*d] = 1'b1;
        if (offset >= size - offset)
          productive[2*d+1] = 1'b1;
        if (escape_port < 0)
          escape_port = (offset <= size - offset) ? 2*d : 2*d + 1;
      end
    end
    if (!local_route) begin
      dimension = escape_port / 2;
      plus = (escape_port % 2) == 0;
      if (plus)
        crossing = node_coord[dimension] == node_dateline[dimension];
      else
        crossing = node_coord[dimension] == (node_dateline[dimension] + 1) % node_ring[dimension];
      continuing = arrival_vc == 1 && arrival_port == (escape_port ^ 1);
      escape_class = (crossing || continuing) ? 1 : 0;
    end
  endfunction

  // shared-pool rule of a downstream buffer
  function automatic int pool_use(int occupancy [NUM_VC]);
    int total;
    total = 0;
    for (int v = 0; v < NUM_VC; v++)
      if (occupancy[v] > VC_RESERVE)
        total += occupancy[v] - VC_RESERVE;
    return total;
  endfunction

  function automatic bit pool_allows(int occupancy [NUM_VC], int vc, int length);
    int pool_before;
    int pool_after;
    if (occupancy[vc] + length <= VC_RESERVE)
      return 1'b1;
    pool_before = occupancy[vc] > VC_RESERVE ? occupancy[vc] - VC_RESERVE : 0;
    pool_after = occupancy[vc] + length - VC_RESERVE;
    return pool_use(occupancy) + pool_after - pool_before <= POOL_SIZE;
  endfunction

  // congestion figure of a link output from the downstream occupancy
  function automatic int congestion_figure(int occupancy [NUM_VC]);
    int free_entries;
    free_entries = POOL_SIZE - pool_use(occupancy);
    for (int v = ADAPTIVE_FIRST; v < NUM_VC; v++)
      free_entries += VC_RESERVE - (occupancy[v] < VC_RESERVE ? occupancy[v] : VC_RESERVE);
    free_entries = free_entries / 8;
    return free_entries > 15 ? 15 : free_entries;
  endfunction

  // one packet and its delivery record
  class packet;
    int id;
    int source;
    int vc;
    int stream_index;
    int length_code;
    int flits;
    int destination [3];
    bit receive_select;
    bit adaptive;
    int poison_from;
    bit forbidden;
    bit started;
    bit head_acked;
    bit tail_acked;
    int sent_flits;
    bit at_risk;
    bit must_arrive;
    int deliveries;
    bit delivered_poisoned;
    int output_port;
    int output_vc;
    int expected_port;
    longint unsigned head_cycle;
    longint unsigned arrival_cycle;

    function new(int id, int source, int x, int y, int z, int length_code, bit receive_select, bit adaptive);
      this.id = id;
      this.source = source;
      this.vc = -1;
      this.stream_index = 0;
      this.length_code = length_code;
      this.flits = 2 * (length_code + 1);
      this.destination[0] = x;
      this.destination[1] = y;
      this.destination[2] = z;
      this.receive_select = receive_select;
      this.adaptive = adaptive;
      this.poison_from = this.flits;
      this.forbidden = 1'b0;
      this.started = 1'b0;
      this.head_acked = 1'b0;
      this.tail_acked = 1'b0;
      this.sent_flits = 0;
      this.at_risk = 1'b0;
      this.must_arrive = 1'b0;
      this.deliveries = 0;
      this.delivered_poisoned = 1'b0;
      this.output_port = -1;
      this.output_vc = -1;
      this.expected_port = -1;
      this.head_cycle = 0;
      this.arrival_cycle = 0;
    endfunction

    function flit_t flit(int index);
      flit_t data;
      if (index >= poison_from)
        return '0;
      data = pattern(id, index);
      if (index == 0) begin
        data[HDR_X +: COORD_W] = COORD_W'(destination[0]);
        data[HDR_Y +: COORD_W] = COORD_W'(destination[1]);
        data[HDR_Z +: COORD_W] = COORD_W'(destination[2]);
        data[HDR_LENGTH +: LENGTH_W] = LENGTH_W'(length_code);
        data[HDR_RECEIVE] = receive_select;
        data[HDR_ADAPTIVE] = adaptive;
        data[54:23] = id;
      end else begin
        data[31:0] = id;
        data[35:32] = 4'(index);
      end
      return data;
    endfunction

    function string describe();
      return $sformatf("packet %0d (from %s vc %0d, to %0d,%0d,%0d sel %0d, %0d flits, adaptive %0d)",
                       id, port_label(source), vc, destination[0], destination[1], destination[2],
                       receive_select, flits, adaptive);
    endfunction
  endclass

  // delivery scoreboard
  class scoreboard;
    packet packets [int];
    int next_id;
    int last_stream [int];
    int delivered_intact;
    int delivered_poisoned;
    int route_adaptive;
    int route_escape [2];
    int route_local;
    int class_crossing;
    int class_continuing;
    bit check_expected_port;

    // sources of the heads that leave on one port while measuring
    int watch_port;
    int watch_sources [$];

    function new();
      next_id = 1;
      delivered_intact = 0;
      delivered_poisoned = 0;
      route_adaptive = 0;
      route_escape[0] = 0;
      route_escape[1] = 0;
      route_local = 0;
      class_crossing = 0;
      class_continuing = 0;
      check_expected_port = 1'b0;
      watch_port = -1;
    endfunction

    function packet create(int source, int x, int y, int z, int length_code, bit receive_select, bit adaptive);
      packet item;
      item = new(next_id, source, x, y, z, length_code, receive_select, adaptive);
      packets[next_id] = item;
      next_id++;
      return item;
    endfunction

    // ports that a packet may leave on
    function logic [7:0] possible_ports(packet item);
      bit local_route;
      int local_port;
      logic [5:0] productive;
      int escape_port;
      int escape_class;
      route_reference(item.flit(0), item.source, item.vc, local_route, local_port, productive, escape_port,
                      escape_class);
      if (local_route)
        return 8'(1 << local_port);
      if (item.adaptive && NUM_VC > 2)
        return {2'b00, productive} | 8'(1 << escape_port);
      return 8'(1 << escape_port);
    endfunction

    // head flit seen on an output
    function packet arrive_head(flit_t header, int port, int vc);
      packet item;
      int id;
      bit local_route;
      int local_port;
      logic [5:0] productive;
      int escape_port;
      int escape_class;
      int arrival_vc;
      int key;
      int latency;
      id = header_id(header);
      if (!packets.exists(id)) begin
        report_error($sformatf("unknown head %h on %s vc %0d", header, port_label(port), vc));
        return null;
      end
      item = packets[id];
      if (item.forbidden)
        report_error($sformatf("%s was offered before routing was enabled but left on %s", item.describe(),
                               port_label(port)));
      if (header !== item.flit(0))
        report_error($sformatf("%s head changed on %s: %h, expected %h", item.describe(), port_label(port), header,
                               item.flit(0)));
      item.output_port = port;
      item.output_vc = vc;
      item.arrival_cycle = cycle;
      if (measuring && port == watch_port)
        watch_sources.push_back(item.source);
      arrival_vc = item.source < HOST_FIRST ? item.vc : 0;
      route_reference(item.flit(0), item.source, arrival_vc, local_route, local_port, productive, escape_port,
                      escape_class);
      if (local_route) begin
        route_local++;
        if (port != local_port)
          report_error($sformatf("%s is for this node and reception port %s but left on %s", item.describe(),
                                 port_label(local_port), port_label(port)));
      end else if (port >= HOST_FIRST) begin
        report_error($sformatf("%s is not for this node but left on %s", item.describe(), port_label(port)));
      end else if (vc < ADAPTIVE_FIRST) begin
        route_escape[vc]++;
        if (port != escape_port || vc != escape_class)
          report_error($sformatf("%s left on %s escape vc %0d, expected escape %s vc %0d", item.describe(),
                                 port_label(port), vc, port_label(escape_port), escape_class));
        if (vc == 1 && (arrival_vc == 1 && item.source == (escape_port ^ 1)))
          class_continuing++;
        else if (vc == 1)
          class_crossing++;
      end else begin
        route_adaptive++;
        if (vc >= NUM_VC)
          report_error($sformatf("%s left on %s vc %0d, beyond the last vc", item.describe(), port_label(port), vc));
        else if (!item.adaptive)
          report_error($sformatf("%s has adaptive routing off but left on %s adaptive vc %0d", item.describe(),
                                 port_label(port), vc));
        else if (!productive[port])
          report_error($sformatf("%s left on %s, not a productive direction (productive %b, order zn..xp)",
                                 item.describe(), port_label(port), productive));
      end
      if (check_expected_port && item.expected_port >= 0 && item.expected_port != port)
        report_error($sformatf("%s left on %s vc %0d, expected %s from the congestion figures", item.describe(),
                               port_label(port), vc, port_label(item.expected_port)));
      key = ((item.source * 8 + arrival_vc) * 8 + port) * 8 + vc;
      if (last_stream.exists(key) && last_stream[key] >= item.stream_index)
        report_error($sformatf("%s overtook an earlier packet of its input vc on %s vc %0d", item.describe(),
                               port_label(port), vc));
      last_stream[key] = item.stream_index;
      if (check_latency && item.source < HOST_FIRST && port < HOST_FIRST) begin
        latency = int'(cycle - item.head_cycle);
        header_samples++;
        if (header_cycles_expected > 0 && latency != header_cycles_expected)
          report_error($sformatf("%s head crossed from %s to %s in %0d cycles, the pipeline takes %0d",
                                 item.describe(), port_label(item.source), port_label(port), latency,
                                 header_cycles_expected));
        if (latency > header_cycles_max)
          header_cycles_max = latency;
        if (latency < header_cycles_min)
          header_cycles_min = latency;
      end
      return item;
    endfunction

    // whole packet seen on an output
    function void complete(packet item, bit poisoned, int port);
      if (item == null)
        return;
      item.deliveries++;
      if (item.deliveries > 1)
        report_error($sformatf("%s delivered twice, now on %s", item.describe(), port_label(port)));
      if (poisoned) begin
        item.delivered_poisoned = 1'b1;
        delivered_poisoned++;
        if (!item.at_risk && item.poison_from >= item.flits)
          report_error($sformatf("%s arrived poisoned on %s with no restart or reset on its way", item.describe(),
                                 port_label(port)));
      end else begin
        delivered_intact++;
        if (item.poison_from < item.flits)
          report_error($sformatf("%s was sent poisoned but arrived clean on %s", item.describe(), port_label(port)));
      end
    endfunction

    // core reset puts every packet inside the router at risk
    function void mark_core_reset();
      foreach (packets[id])
        if (packets[id].started && packets[id].deliveries == 0) begin
          packets[id].at_risk = 1'b1;
          packets[id].must_arrive = 1'b0;
        end
    endfunction

    // a restarting neighbor loses what is open on its link
    function void mark_link_restart(int port);
      packet item;
      foreach (packets[id]) begin
        item = packets[id];
        if (!item.started || item.deliveries != 0)
          continue;
        if (item.source == port) begin
          if (item.tail_acked && !possible_ports(item)[port])
            continue;
          item.at_risk = 1'b1;
          if (item.head_acked && !possible_ports(item)[port])
            item.must_arrive = 1'b1;
        end else if (possible_ports(item)[port]) begin
          item.at_risk = 1'b1;
          item.must_arrive = 1'b0;
        end
      end
    endfunction

    // A link's state reaches the allocator some cycles after its link_tx has left UP, and the
    // heads granted toward it in those cycles are discarded with the rest of their packets
    // (specification, Link restart). Called some cycles after the router's first restart word:
    // a packet for that port that has started by then and whose head has not left may be lost.
    function void mark_toward_restart(int port);
      packet item;
      foreach (packets[id]) begin
        item = packets[id];
        if (!item.started || item.deliveries != 0 || item.output_port >= 0 || item.forbidden)
          continue;
        if (possible_ports(item)[port]) begin
          item.at_risk = 1'b1;
          item.must_arrive = 1'b0;
        end
      end
    endfunction

    // the packets that outstanding() counts, for a drain that did not finish
    function void list_outstanding(int limit);
      int shown;
      shown = 0;
      foreach (packets[id])
        if (!packets[id].forbidden && packets[id].deliveries == 0 && (!packets[id].at_risk || packets[id].must_arrive)) begin
          if (shown < limit)
            $display("  outstanding: %s, started %0b, head acknowledged %0b, tail acknowledged %0b, at risk %0b, must arrive %0b",
                     packets[id].describe(), packets[id].started, packets[id].head_acked, packets[id].tail_acked,
                     packets[id].at_risk, packets[id].must_arrive);
          shown++;
        end
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (packets[id])
        if (!packets[id].forbidden && packets[id].deliveries == 0 && (!packets[id].at_risk || packets[id].must_arrive))
          count++;
      return count;
    endfunction

    // end-of-run accounting
    function void final_check(int unsent);
      int lost;
      int lost_allowed;
      lost = 0;
      lost_allowed = 0;
      foreach (packets[id]) begin
        if (packets[id].forbidden || !packets[id].started)
          continue;
        if (packets[id].deliveries == 0) begin
          if (packets[id].at_risk && !packets[id].must_arrive) begin
            lost_allowed++;
          end else begin
            lost++;
            if (lost <= 10)
              report_error($sformatf("%s never delivered%s", packets[id].describe(),
                                     packets[id].must_arrive ? " (its head had been acknowledged)" : ""));
          end
        end
      end
      if (lost > 10)
        report_error($sformatf("%0d packets never delivered", lost));
      if (unsent > 0)
        report_error($sformatf("%0d packets were never sent by the bench", unsent));
      $display("scoreboard: %0d packets, %0d intact, %0d poisoned, %0d lost where a reset or restart allows it",
               next_id - 1, delivered_intact, delivered_poisoned, lost_allowed);
      $display("scoreboard: heads local %0d, adaptive %0d, escape class 0 %0d, class 1 %0d (dateline %0d, continuing %0d)",
               route_local, route_adaptive, route_escape[0], route_escape[1], class_crossing, class_continuing);
    endfunction
  endclass

  scoreboard board;

endpackage
