// Link partner model
`timescale 1ns/1ps

package link_partner_pkg;

  import router_pkg::*;
  import bench_pkg::*;

  typedef enum int {
    PROBE_IDLE,
    PROBE_NAK,
    PROBE_REPLAY,
    PROBE_FIRST_ACCEPT,
    PROBE_SECOND_ERROR,
    PROBE_REWIND
  } probe_stage_t;

  class link_partner;
    int port;
    link_state_t state;
    bit restart_final;
    bit anchored;
    bit fresh;
    int hold_left;
    int hold_cycles;
    bit peer_synced;
    bit router_reset;
    bit expect_restart;

    // transmit side toward the router
    forward_word_t replay_word [128];
    packet replay_owner [128];
    int replay_index [128];
    int oldest_seq;
    int send_seq;
    int next_seq;
    bit nak_armed;
    int ack_timer;
    int timeout_cycles;
    int mirror_reserved [NUM_VC];
    int mirror_read [NUM_VC];
    packet send_queue [$];
    packet open_packet [NUM_VC];
    int open_next [NUM_VC];
    int stream_count [NUM_VC];
    int next_vc;
    int vc_low;
    int vc_high;
    bit interleave;
    int idle_per_mille;
    bit rogue;
    packet rogue_packet;
    int rogue_next;
    int rogue_seq;

    // receive side from the router
    int expected_seq;
    bit drop_mode;
    int write_count [NUM_VC];
    int read_count [NUM_VC];
    int occupancy [NUM_VC];
    int buffer_vc [$];
    longint unsigned buffer_cycle [$];
    packet receive_packet [NUM_VC];
    int receive_next [NUM_VC];
    bit receive_poisoned [NUM_VC];
    int completion_left [NUM_VC];
    forward_word_t history [128];
    bit history_valid [128];
    int consume_per_mille;
    bit consume_hold;
    int last_router_seq;
    bit last_router_seq_valid;
    int idle_seq;
    bit idle_seq_valid;

    // error injection, per mille or cycles or words
    int corrupt_forward_out;
    int corrupt_reverse_out;
    int corrupt_forward_in;
    int corrupt_reverse_in;
    int blackout_reverse_out;
    int blackout_reverse_in;
    int corrupt_restart_out;
    int corrupt_restart_in;

    // one word corrupted at a given bench cycle, 0 for none
    longint unsigned corrupt_forward_at;
    longint unsigned corrupt_incoming_at;

    // NAK probes, one bad word at a time on a quiet link
    int nak_probes;
    int paired_probes;
    int probe_gap;
    int nak_limit;
    int replay_limit;
    int rewind_limit;
    probe_stage_t probe_stage;
    int probe_wait;
    int probe_seq;
    int probe_steps;
    longint unsigned probe_cycle;
    bit new_flit_out;
    bit router_nak_clear;
    bit suppress_reverse;
    int nak_probes_done;
    int paired_probes_done;
    int nak_latency_max;
    int replay_latency_max;
    int rewind_latency_max;

    // replay timeout probes, acknowledgements withheld after one that moved ack_seq on
    int timeout_probes;
    int timeout_expect;
    int timeout_stage;
    int timeout_seq;
    int timeout_wait;
    longint unsigned timeout_cycle;
    int timeout_probes_done;
    int timeout_latency_min;
    int timeout_latency_max;

    // counts
    int injected_forward_out;
    int injected_reverse_out;
    int injected_forward_in;
    int injected_reverse_in;
    int rewinds_seen;
    int replays_done;
    int timeouts_done;
    int replay_checked;
    int new_flits;
    int replayed_flits;
    int received_flits;
    int window_sent;
    int window_received;
    int restarts_seen;
    int router_restart_words;
    int router_final_words;
    int router_write_count_max;

    // PHY latency, restart pacing, reader and injected faults
    int phy_latency;
    forward_word_t forward_line_in [$];
    reverse_word_t reverse_line_in [$];
    forward_word_t forward_line_out [$];
    reverse_word_t reverse_line_out [$];
    int drain_linger;
    int drain_wait;
    int consume_level;
    int release_flits;
    int pause_at;
    int corrupt_flits_in;

    // flits of these vcs stay in the buffer while the others are read
    bit [NUM_VC-1:0] held_vcs;

    // cycles from a flit's arrival to the earliest read, 0 for a read at once
    int read_delay;

    // long reverse-word losses across a restart: words to the router lost from its first final
    // word on, and words from the router lost from this neighbor's entry into DRAIN until the
    // bench ends the loss, also while the router is in reset
    int final_loss_out;
    bit drain_loss_in;

    // reset this neighbor on the router's first final word
    bit reset_at_final;
    bit reverse_in_lost;
    int reverse_in_lost_words;

    // router link state seen on its reverse words
    bit router_down;
    bit router_gone;
    bit first_flit_due;
    longint unsigned router_down_cycle;
    bit toward_marked;
    int router_downs;
    int router_ups;
    int router_hold_min;
    int router_led;
    int router_drain_words;
    int router_normal_words;
    bit router_drain_seen;
    bit router_final_seen;
    int drain_into_up;
    int forward_jumps;
    int ack_jumps;
    bit nak_out;
    longint unsigned nak_start_cycle;
    int tail_gaps;
    bit last_was_tail;
    longint unsigned last_flit_cycle;
    bit final_counts_armed;
    int final_check_count [NUM_VC];
    int final_check_words;

    function new(int port);
      this.port = port;
      timeout_cycles = 200;
      hold_cycles = 48;
      hold_left = hold_cycles;
      anchored = 1'b0;
      fresh = 1'b0;
      consume_per_mille = 1000;
      consume_hold = 1'b0;
      vc_low = 0;
      vc_high = NUM_VC - 1;
      next_vc = 0;
      interleave = 1'b0;
      idle_per_mille = 0;
      rogue = 1'b0;
      rogue_packet = null;
      peer_synced = 1'b0;
      router_reset = 1'b1;
      expect_restart = 1'b1;
      corrupt_forward_out = 0;
      corrupt_reverse_out = 0;
      corrupt_forward_in = 0;
      corrupt_reverse_in = 0;
      blackout_reverse_out = 0;
      blackout_reverse_in = 0;
      corrupt_restart_out = 0;
      corrupt_restart_in = 0;
      corrupt_forward_at = 0;
      corrupt_incoming_at = 0;
      nak_probes = 0;
      paired_probes = 0;
      probe_gap = 40;

      // A bad word reaches the router's input register, its check stage and
      // then its reverse-word register, so the NAK is due three steps later.
      nak_limit = 3;
      replay_limit = 48;

      // A NAK reaches the router's reverse input register, moves its send
      // pointer, reads the replay buffer and fills its link output register.
      rewind_limit = 4;
      probe_stage = PROBE_IDLE;
      probe_wait = 0;
      new_flit_out = 1'b0;
      router_nak_clear = 1'b0;
      suppress_reverse = 1'b0;
      nak_probes_done = 0;
      paired_probes_done = 0;
      nak_latency_max = 0;
      replay_latency_max = 0;
      rewind_latency_max = 0;
      timeout_probes = 0;
      timeout_expect = 0;
      timeout_stage = 0;
      timeout_seq = 0;
      timeout_wait = 0;
      timeout_probes_done = 0;
      timeout_latency_min = 1 << 30;
      timeout_latency_max = 0;
      phy_latency = 0;
      drain_linger = 0;
      drain_wait = 0;
      consume_level = -1;
      release_flits = 0;
      pause_at = -1;
      corrupt_flits_in = 0;
      held_vcs = '0;
      read_delay = 0;
      final_loss_out = 0;
      drain_loss_in = 1'b0;
      reset_at_final = 1'b0;
      reverse_in_lost = 1'b0;
      reverse_in_lost_words = 0;
      router_down = 1'b1;
      router_gone = 1'b0;
      first_flit_due = 1'b0;
      router_down_cycle = 0;
      toward_marked = 1'b1;
      final_counts_armed = 1'b0;
      last_was_tail = 1'b0;
      last_flit_cycle = 0;
      clear_observation();
      clear_counts();
      for (int v = 0; v < NUM_VC; v++) begin
        stream_count[v] = 0;
        open_packet[v] = null;
        receive_packet[v] = null;
        mirror_reserved[v] = 0;
        mirror_read[v] = 0;
      end
      clear_transmit();
      clear_receive(1'b1);
      state = LINK_ECHO;
      restart_final = 1'b1;
    endfunction

    function void clear_counts();
      injected_forward_out = 0;
      injected_reverse_out = 0;
      injected_forward_in = 0;
      injected_reverse_in = 0;
      rewinds_seen = 0;
      replays_done = 0;
      timeouts_done = 0;
      replay_checked = 0;
      new_flits = 0;
      replayed_flits = 0;
      received_flits = 0;
      window_sent = 0;
      window_received = 0;
      restarts_seen = 0;
      router_restart_words = 0;
      router_final_words = 0;
      router_write_count_max = 0;
    endfunction

    // per-case view of the router's restart words
    function void clear_observation();
      router_downs = 0;
      router_ups = 0;
      router_hold_min = 1 << 30;
      router_led = 0;
      router_drain_words = 0;
      router_normal_words = 0;
      router_restart_words = 0;
      router_final_words = 0;
      router_drain_seen = 1'b0;
      router_final_seen = 1'b0;
      drain_into_up = 0;
      forward_jumps = 0;
      ack_jumps = 0;
      tail_gaps = 0;
    endfunction

    // drop the transmit state, as on entering a restart
    function void clear_transmit();
      for (int v = 0; v < NUM_VC; v++)
        open_packet[v] = null;
      for (int s = 0; s < 128; s++) begin
        replay_owner[s] = null;
        replay_word[s] = '0;
        replay_index[s] = 0;
      end
      oldest_seq = 0;
      send_seq = 0;
      next_seq = 0;
      nak_armed = 1'b1;
      ack_timer = 0;
    endfunction

    // drop the receive state, keeping open packets for poisoned completion unless the buffer is lost
    function void clear_receive(bit lose_buffer);
      expected_seq = 0;
      drop_mode = 1'b0;
      last_router_seq_valid = 1'b0;
      idle_seq_valid = 1'b0;
      for (int s = 0; s < 128; s++)
        history_valid[s] = 1'b0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (lose_buffer) begin
          write_count[v] = 0;
          read_count[v] = 0;
          occupancy[v] = 0;
          receive_packet[v] = null;
          completion_left[v] = 0;
        end else begin
          completion_left[v] = receive_packet[v] != null ? receive_packet[v].flits - receive_next[v] : 0;
        end
      end
      if (lose_buffer) begin
        buffer_vc.delete();
        buffer_cycle.delete();
      end
    endfunction

    // restart started by this neighbor, as after its own reset
    function void restart_link(int corrupt_words);
      board.mark_link_restart(port);
      clear_transmit();
      clear_receive(1'b1);
      for (int v = 0; v < NUM_VC; v++) begin
        mirror_reserved[v] = 0;
        mirror_read[v] = 0;
      end
      state = LINK_REQUEST;
      restart_final = 1'b1;
      start_round();
      corrupt_restart_out = corrupt_words;
      corrupt_restart_in = corrupt_words;
      $display("%0.3f ns: %s neighbor restarts its link", $realtime, port_label(port));
    endfunction

    // neighbor reset that leaves its route_enable clear, so its link stays in RESET
    function void reset_link();
      restart_link(0);
      state = LINK_RESET;
      expect_restart = 1'b1;
    endfunction

    // software at the neighbor clears route_enable, its input buffer stays
    function void disable_link();
      if (state == LINK_UP) begin
        board.mark_link_restart(port);
        abandon_transmit();
        clear_transmit();
        clear_receive(1'b0);
        restart_final = !completion_pending();
      end
      if (state != LINK_RESET)
        start_round();
      state = LINK_RESET;
      expect_restart = 1'b1;
      $display("%0.3f ns: %s neighbor clears route_enable", $realtime, port_label(port));
    endfunction

    function void enable_link();
      if (state == LINK_RESET)
        state = LINK_REQUEST;
      $display("%0.3f ns: %s neighbor sets route_enable", $realtime, port_label(port));
    endfunction

    // the same replay timeout and restart hold as a router
    function void set_replay_timeout(int cycles);
      hold_cycles = cycles;
      timeout_cycles = cycles;
    endfunction

    function bit completion_pending();
      for (int v = 0; v < NUM_VC; v++)
        if (completion_left[v] > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // what the router held of our packets is gone
    function void abandon_transmit();
      for (int s = 0; s < 128; s++)
        if (replay_owner[s] != null && replay_owner[s].deliveries == 0) begin
          replay_owner[s].at_risk = 1'b1;
          replay_owner[s].must_arrive = 1'b0;
        end
      for (int v = 0; v < NUM_VC; v++)
        if (open_packet[v] != null) begin
          open_packet[v].at_risk = 1'b1;
          open_packet[v].must_arrive = 1'b0;
        end
    endfunction

    // restart started by the router
    function void enter_echo();
      if (!expect_restart && !router_reset) begin
        report_error($sformatf("router restarted link %s with no reset or restart to cause it", port_label(port)));
        board.mark_link_restart(port);
      end
      restarts_seen++;
      abandon_transmit();
      state = LINK_ECHO;
      start_round();
      clear_transmit();
      clear_receive(1'b0);
      restart_final = !completion_pending();
    endfunction

    // every round start clears the anchor and restarts the hold
    function void start_round();
      anchored = 1'b0;
      fresh = 1'b0;
      hold_left = hold_cycles;
      drain_wait = -1;
    endfunction

    function bit final_out();
      return state != LINK_RESET && anchored && restart_final;
    endfunction

    // up on a drain word, with the router's read counts still to come
    function void link_up();
      state = LINK_UP;
      router_gone = 1'b0;
      fresh = 1'b0;
      expect_restart = 1'b0;
      last_router_seq_valid = 1'b0;
      idle_seq_valid = 1'b0;
      nak_armed = 1'b1;
      ack_timer = 0;
    endfunction

    function bit is_up();
      return state == LINK_UP;
    endfunction

    // replay entry acknowledged
    function void release_entry(int seq);
      packet owner;
      owner = replay_owner[seq];
      if (owner != null) begin
        if (replay_index[seq] == 0)
          owner.head_acked = 1'b1;
        if (replay_index[seq] == owner.flits - 1)
          owner.tail_acked = 1'b1;
      end
      replay_owner[seq] = null;
    endfunction

    function void handle_ack(int ack, bit nak);
      int window;
      int advance;
      int sent;
      window = (next_seq - oldest_seq) & 127;
      advance = (ack - oldest_seq) & 127;
      if (advance > window) begin
        report_error($sformatf("link %s: router acknowledged seq %0d outside the window %0d..%0d", port_label(port),
                               ack, oldest_seq, next_seq));
        return;
      end
      if (advance > 0) begin
        sent = (send_seq - oldest_seq) & 127;
        for (int i = 0; i < advance; i++)
          release_entry((oldest_seq + i) & 127);
        if (sent < advance)
          send_seq = ack;
        oldest_seq = ack;
        nak_armed = 1'b1;
        ack_timer = 0;
      end
      if (nak) begin
        if (nak_armed) begin
          send_seq = ack;
          nak_armed = 1'b0;
          replays_done++;
        end
      end else begin
        nak_armed = 1'b1;
      end
    endfunction

    // expect every final word to count all that we reserved, cut packets included
    function void expect_final_counts();
      final_counts_armed = 1'b1;
      final_check_words = 0;
      for (int v = 0; v < NUM_VC; v++)
        final_check_count[v] = mirror_reserved[v];
    endfunction

    // stay in DRAIN for drain_linger cycles after the router's first drain word
    function bit drain_done();
      return drain_linger == 0 || drain_wait == 0;
    endfunction

    // follow the router's restart state on its good reverse words
    function void observe_router(reverse_word_t word);
      int held;

      // In a restart word only the drain bit of ack_seq may be set (interface, Link words).
      if (word[REV_RESTART] && !router_reset && word[REV_ACK + 1 +: SEQ_W - 1] != '0)
        report_error($sformatf("link %s: router restart word carries ack_seq %0d, only drain may be set",
                               port_label(port), int'(word[REV_ACK +: SEQ_W])));
      if (word[REV_RESTART] && !router_down) begin
        router_down = 1'b1;
        router_gone = 1'b1;
        router_downs++;
        router_down_cycle = cycle;
        toward_marked = 1'b0;
      end else if (!word[REV_RESTART] && router_down) begin
        router_down = 1'b0;
        router_ups++;
        held = int'(cycle - router_down_cycle);
        if (held < router_hold_min)
          router_hold_min = held;
        if (state != LINK_UP)
          router_led++;
        first_flit_due = 1'b1;
      end
      if (!word[REV_RESTART])
        router_normal_words++;
      if (word[REV_RESTART] && word[REV_NAK])
        router_final_seen = 1'b1;
      if (word[REV_RESTART] && word[REV_ACK]) begin
        router_drain_words++;
        router_drain_seen = 1'b1;
        if (state != LINK_UP && drain_wait < 0)
          drain_wait = drain_linger;
      end

      // final restart words must carry the whole of every packet that was open
      if (word[REV_RESTART] && word[REV_NAK] && final_counts_armed) begin
        final_check_words++;
        for (int v = 0; v < NUM_VC; v++)
          if (int'(word[REV_COUNT + 8*v +: 8]) != final_check_count[v]) begin
            report_error($sformatf("link %s: router sent final=1 with write_count[%0d] %0d, expected %0d",
                                   port_label(port), v, int'(word[REV_COUNT + 8*v +: 8]), final_check_count[v]));
            final_counts_armed = 1'b0;
          end
      end
    endfunction

    // reverse word from the router about our transmissions
    function void process_reverse(reverse_word_t word, bit injected);
      bit good;
      int count;
      if ($isunknown(word))
        good = 1'b0;
      else
        good = word[REV_VALID] && word[REV_CRC +: 8] == crc8(word[REV_CRC-1:0]);
      if (!good) begin
        if (peer_synced && !injected && !router_reset)
          report_error($sformatf("link %s: reverse word from the router is not valid or fails CRC-8: %h",
                                 port_label(port), word));
        return;
      end
      if (!router_reset)
        peer_synced = 1'b1;
      observe_router(word);
      if (word[REV_RESTART]) begin
        router_restart_words++;
        if (word[REV_NAK])
          router_final_words++;
        // drain words reaching an end that is up carry stale counts
        if (state == LINK_UP && word[REV_ACK])
          return;
        for (int v = 0; v < NUM_VC; v++) begin
          count = int'(word[REV_COUNT + 8*v +: 8]);
          mirror_reserved[v] = count;
          if (count > router_write_count_max)
            router_write_count_max = count;
        end
        if (state != LINK_UP && hold_left == 0)
          anchored = 1'b1;
        case (state)
          LINK_UP:
            enter_echo();
          LINK_REQUEST,
          LINK_ECHO:
            if (word[REV_NAK] && final_out())
              state = LINK_DRAIN;
          LINK_DRAIN:
            if (word[REV_ACK] && hold_left == 0 && drain_done())
              link_up();
            else if (!word[REV_NAK])
              state = LINK_REQUEST;
          default: ;
        endcase
        return;
      end
      for (int v = 0; v < NUM_VC; v++)
        mirror_read[v] = int'(word[REV_COUNT + 8*v +: 8]);
      case (state)
        // A restart=0 word in DRAIN may be left from the router's earlier round, so it sends
        // this end back to REQUEST with its anchor and hold kept, and the router then answers
        // with its current counts (specification, Link restart).
        LINK_DRAIN:
          state = LINK_REQUEST;
        LINK_UP: begin
          fresh = 1'b1;
          handle_ack(int'(word[REV_ACK +: SEQ_W]), word[REV_NAK]);
        end
        default: ;
      endcase
    endfunction

    // one flit written into this neighbor's input buffer
    function void write_buffer(int vc);
      int total;
      write_count[vc] = (write_count[vc] + 1) & 255;
      occupancy[vc]++;
      buffer_vc.push_back(vc);
      buffer_cycle.push_back(cycle);
      total = 0;
      for (int v = 0; v < NUM_VC; v++)
        total += occupancy[v];
      if (pool_use(occupancy) > POOL_SIZE || total > BUFFER_DEPTH)
        report_error($sformatf("link %s: router overfilled the neighbor's buffer, vc %0d holds %0d, %0d in all",
                               port_label(port), vc, occupancy[vc], total));
    endfunction

    // one flit of a packet received on a vc
    function void receive_flit(int vc, flit_t data, bit head, bit tail, bit poison);
      packet item;
      int index;
      if (head) begin
        if (receive_packet[vc] != null) begin
          report_error($sformatf("link %s vc %0d: new head before the tail of %s", port_label(port), vc,
                                 receive_packet[vc].describe()));
          receive_packet[vc] = null;
        end
        if (poison)
          report_error($sformatf("link %s vc %0d: poisoned head", port_label(port), vc));
        if (tail)
          report_error($sformatf("link %s vc %0d: head flit also marked tail", port_label(port), vc));
        item = board.arrive_head(data, port, vc);
        receive_packet[vc] = item;
        receive_next[vc] = 1;
        receive_poisoned[vc] = 1'b0;
        return;
      end
      item = receive_packet[vc];
      if (item == null) begin
        report_error($sformatf("link %s vc %0d: flit with no open packet, data %h", port_label(port), vc, data));
        return;
      end
      index = receive_next[vc];
      if (tail != (index == item.flits - 1))
        report_error($sformatf("link %s vc %0d: tail flag %0d on flit %0d of %s", port_label(port), vc, tail, index,
                               item.describe()));
      if (poison) begin
        if (!item.at_risk && index < item.poison_from)
          report_error($sformatf("link %s vc %0d: flit %0d of %s poisoned with no restart on its way",
                                 port_label(port), vc, index, item.describe()));
        if (data != '0)
          report_error($sformatf("link %s vc %0d: poisoned flit %0d of %s carries data %h", port_label(port), vc,
                                 index, item.describe(), data));
        receive_poisoned[vc] = 1'b1;
      end else begin
        if (receive_poisoned[vc])
          report_error($sformatf("link %s vc %0d: clean flit %0d after a poisoned one in %s", port_label(port), vc,
                                 index, item.describe()));
        if (index >= item.poison_from)
          report_error($sformatf("link %s vc %0d: flit %0d of %s lost its poison bit", port_label(port), vc, index,
                                 item.describe()));
        else if (data !== item.flit(index))
          report_error($sformatf("link %s vc %0d: flit %0d of %s corrupted: %h, expected %h", port_label(port), vc,
                                 index, item.describe(), data, item.flit(index)));
      end
      receive_next[vc] = index + 1;
      if (tail || index >= item.flits - 1) begin
        board.complete(item, receive_poisoned[vc], port);
        receive_packet[vc] = null;
      end
    endfunction

    // A router sends flits only once it has a restart=0 word of ours, and its first flit
    // after a restart is a head with sequence 0. Words from a router in reset are not judged,
    // since a netlist starts from any state.
    function void check_restart_flit(forward_word_t word);
      if (router_reset) begin
        router_gone = 1'b0;
        first_flit_due = 1'b0;
        return;
      end
      if (router_gone)
        report_error($sformatf("link %s: router sent flit seq %0d before this neighbor sent a restart=0 word",
                               port_label(port), int'(word[FWD_SEQ +: SEQ_W])));
      if (first_flit_due && (word[FWD_SEQ +: SEQ_W] != '0 || !word[FWD_HEAD]))
        report_error($sformatf("link %s: first flit after the router came up has seq %0d head %0d, expected seq 0 and a head",
                               port_label(port), int'(word[FWD_SEQ +: SEQ_W]), word[FWD_HEAD]));
      first_flit_due = 1'b0;
    endfunction

    // forward word from the router
    function void process_forward(forward_word_t word, bit injected, forward_word_t original);
      bit good;
      bit original_good;
      bit stored;
      int seq;
      int vc;
      int step;
      original_good = !$isunknown(original) && original[FWD_CRC +: 16] == crc16(original[FWD_CRC-1:0]);

      // A restart empties the transmit queue, so every word until the link is up carries sequence 0
      // (specification, Link restart).
      if (original_good && original[FWD_RESTART] && !router_reset && original[FWD_SEQ +: SEQ_W] != '0)
        report_error($sformatf("link %s: router restart word carries seq %0d, expected 0", port_label(port),
                               int'(original[FWD_SEQ +: SEQ_W])));
      if (original_good && original[FWD_VALID] && !original[FWD_RESTART])
        check_restart_flit(original);

      // An idle word carries the sequence of the router's next flit, so with no rewind on the way
      // the next flit carries it too (interface, Link words).
      if (rewind_possible() || router_reset || state != LINK_UP || !original_good || original[FWD_RESTART]) begin
        idle_seq_valid = 1'b0;
      end else if (!original[FWD_VALID]) begin
        idle_seq = int'(original[FWD_SEQ +: SEQ_W]);
        idle_seq_valid = 1'b1;
      end else begin
        if (idle_seq_valid && int'(original[FWD_SEQ +: SEQ_W]) != idle_seq)
          report_error($sformatf("link %s: router flit seq %0d follows an idle word with seq %0d", port_label(port),
                                 int'(original[FWD_SEQ +: SEQ_W]), idle_seq));
        idle_seq_valid = 1'b0;
      end
      if (original_good && original[FWD_VALID] && !original[FWD_RESTART] && state == LINK_UP) begin
        seq = int'(original[FWD_SEQ +: SEQ_W]);
        if (last_router_seq_valid) begin
          step = (seq - last_router_seq) & 127;
          if (step == 0 || step >= 64)
            rewinds_seen++;
          else if (step > 1) begin
            forward_jumps++;

            // A NAK of ours moves the router's flits four cycles and a round trip of the PHY later
            // at the earliest, so a jump before that came from an acknowledgement alone.
            if (!nak_out || cycle < nak_start_cycle + 4 + 2 * phy_latency)
              ack_jumps++;
          end
        end
        last_router_seq = seq;
        last_router_seq_valid = 1'b1;
      end
      if (!injected)
        good = original_good;
      else if ($isunknown(word))
        good = 1'b0;
      else
        good = word[FWD_CRC +: 16] == crc16(word[FWD_CRC-1:0]);
      if (!good) begin
        if (peer_synced && !injected && !router_reset)
          report_error($sformatf("link %s: forward word from the router fails CRC-16: %h", port_label(port), word));
        if (state == LINK_UP)
          drop_mode = 1'b1;
        return;
      end
      if (word[FWD_RESTART] || !word[FWD_VALID] || state != LINK_UP)
        return;
      seq = int'(word[FWD_SEQ +: SEQ_W]);
      stored = history_valid[seq];
      if (stored) begin
        replay_checked++;
        if (word[FWD_POISON:FWD_DATA] !== history[seq][FWD_POISON:FWD_DATA])
          report_error($sformatf("link %s: flit seq %0d resent with different contents: head %0d tail %0d vc %0d, first sent head %0d tail %0d vc %0d",
                                 port_label(port), seq, word[FWD_HEAD], word[FWD_TAIL], word[FWD_VC +: 3],
                                 history[seq][FWD_HEAD], history[seq][FWD_TAIL], history[seq][FWD_VC +: 3]));
      end
      if (seq == expected_seq) begin
        drop_mode = 1'b0;
        history[seq] = word;
        history_valid[seq] = 1'b1;
        history_valid[(seq + 64) & 127] = 1'b0;
        expected_seq = (expected_seq + 1) & 127;
        received_flits++;
        if (measuring) begin
          window_received++;
          if (last_was_tail && word[FWD_HEAD] && cycle != last_flit_cycle + 1)
            tail_gaps++;
        end
        last_was_tail = word[FWD_TAIL];
        last_flit_cycle = cycle;
        vc = int'(word[FWD_VC +: 3]);
        if (vc >= NUM_VC) begin
          report_error($sformatf("link %s: flit on vc %0d", port_label(port), vc));
          return;
        end
        write_buffer(vc);
        receive_flit(vc, word[FWD_DATA +: FLIT_W], word[FWD_HEAD], word[FWD_TAIL], word[FWD_POISON]);
      end else begin
        if (!stored && ((seq - expected_seq) & 127) < 64) begin
          history[seq] = word;
          history_valid[seq] = 1'b1;
        end
        drop_mode = 1'b1;
      end
    endfunction

    // poisoned completion of open packets while echoing a restart
    function void complete_open_packets();
      packet item;
      for (int v = 0; v < NUM_VC; v++) begin
        if (completion_left[v] > 0) begin
          item = receive_packet[v];
          write_buffer(v);
          completion_left[v]--;
          receive_next[v]++;
          if (completion_left[v] == 0) begin
            board.complete(item, 1'b1, port);
            receive_packet[v] = null;
          end
          return;
        end
      end
      restart_final = 1'b1;
    endfunction

    // read one flit out of the input buffer
    function void consume();
      int vc;
      int index;
      if (consume_hold && release_flits == 0)
        return;
      if (buffer_vc.size() == 0)
        return;

      // oldest flit of a vc that is not held
      index = 0;
      while (index < buffer_vc.size() && held_vcs[buffer_vc[index]])
        index++;
      if (index == buffer_vc.size() || cycle < buffer_cycle[index] + read_delay)
        return;
      if (consume_hold)
        release_flits--;
      else if (consume_level >= 0 && occupancy[buffer_vc[index]] <= consume_level)
        return;
      else if (consume_level < 0 && !chance(consume_per_mille))
        return;
      vc = buffer_vc[index];
      buffer_vc.delete(index);
      buffer_cycle.delete(index);
      read_count[vc] = (read_count[vc] + 1) & 255;
      occupancy[vc]--;
    endfunction

    // downstream vc for a new packet, or -1
    function int grant_vc(packet item);
      int occupancy_mirror [NUM_VC];
      int span;
      int vc;
      for (int v = 0; v < NUM_VC; v++)
        occupancy_mirror[v] = (mirror_reserved[v] - mirror_read[v]) & 255;
      if (item.vc >= 0) begin
        if (open_packet[item.vc] == null && pool_allows(occupancy_mirror, item.vc, item.flits))
          return item.vc;
        return -1;
      end
      span = vc_high - vc_low + 1;
      for (int i = 0; i < span; i++) begin
        vc = vc_low + (next_vc + i) % span;
        if (open_packet[vc] == null && pool_allows(occupancy_mirror, vc, item.flits)) begin
          next_vc = (next_vc + i + 1) % span;
          return vc;
        end
      end
      return -1;
    endfunction

    // next new flit to send, if any
    function bit pick_flit(output forward_word_t word);
      int open_vcs [$];
      int vc;
      int index;
      bit start_new;
      packet item;
      word = '0;
      for (int v = 0; v < NUM_VC; v++)
        if (open_packet[v] != null && open_next[v] != pause_at)
          open_vcs.push_back(v);
      start_new = open_vcs.size() == 0 || (interleave && open_vcs.size() < NUM_VC && chance(300));
      vc = -1;
      if (start_new && send_queue.size() > 0) begin
        vc = grant_vc(send_queue[0]);
        if (vc >= 0) begin
          item = send_queue.pop_front();
          item.vc = vc;
          item.stream_index = stream_count[vc];
          stream_count[vc]++;
          item.started = 1'b1;
          mirror_reserved[vc] = (mirror_reserved[vc] + item.flits) & 255;
          open_packet[vc] = item;
          open_next[vc] = 0;
        end
      end
      if (vc < 0) begin
        if (open_vcs.size() == 0)
          return 1'b0;
        vc = open_vcs[random_range(0, open_vcs.size() - 1)];
      end
      item = open_packet[vc];
      index = open_next[vc];
      word[FWD_VALID] = 1'b1;
      word[FWD_DATA +: FLIT_W] = item.flit(index);
      word[FWD_HEAD] = index == 0;
      word[FWD_TAIL] = index == item.flits - 1;
      word[FWD_VC +: 3] = 3'(vc);
      word[FWD_POISON] = index >= item.poison_from;
      word[FWD_SEQ +: SEQ_W] = SEQ_W'(next_seq);
      replay_word[next_seq] = word;
      replay_owner[next_seq] = item;
      replay_index[next_seq] = index;
      next_seq = (next_seq + 1) & 127;
      send_seq = next_seq;
      if (index == 0)
        item.head_cycle = cycle;
      item.sent_flits = index + 1;
      open_next[vc] = index + 1;
      if (index == item.flits - 1)
        open_packet[vc] = null;
      new_flits++;
      if (measuring)
        window_sent++;
      return 1'b1;
    endfunction

    // flit word offered while the router must not take it
    function forward_word_t rogue_word();
      forward_word_t word;
      word = '0;
      word[FWD_VALID] = 1'b1;
      word[FWD_DATA +: FLIT_W] = rogue_packet.flit(rogue_next);
      word[FWD_HEAD] = rogue_next == 0;
      word[FWD_TAIL] = rogue_next == rogue_packet.flits - 1;
      word[FWD_SEQ +: SEQ_W] = SEQ_W'(rogue_seq);
      rogue_packet.started = 1'b1;
      rogue_seq = (rogue_seq + 1) & 127;
      rogue_next = (rogue_next + 1) % rogue_packet.flits;
      return word;
    endfunction

    function forward_word_t build_forward();
      forward_word_t word;
      word = '0;
      new_flit_out = 1'b0;
      if (state == LINK_UP && fresh) begin
        if (send_seq != next_seq) begin
          word = replay_word[send_seq];
          send_seq = (send_seq + 1) & 127;
          replayed_flits++;
        end else if (((next_seq - oldest_seq) & 127) < REPLAY_DEPTH && !chance(idle_per_mille)) begin
          new_flit_out = pick_flit(word);
        end
        if (!word[FWD_VALID])
          word[FWD_SEQ +: SEQ_W] = SEQ_W'(send_seq);
      end else if (rogue && rogue_packet != null) begin
        word = rogue_word();
      end else begin
        word[FWD_RESTART] = state != LINK_UP;
        word[FWD_SEQ +: SEQ_W] = SEQ_W'(send_seq);
      end
      word[FWD_CRC +: 16] = crc16(word[FWD_CRC-1:0]);
      return word;
    endfunction

    function reverse_word_t build_reverse();
      reverse_word_t word;
      bit restart_out;
      restart_out = state != LINK_UP;
      word = '0;
      word[REV_VALID] = 1'b1;
      word[REV_ACK +: SEQ_W] = restart_out ? SEQ_W'(state == LINK_DRAIN) : SEQ_W'(expected_seq);
      word[REV_NAK] = restart_out ? final_out() : drop_mode;
      if (!restart_out && drop_mode && !nak_out)
        nak_start_cycle = cycle;
      nak_out = !restart_out && drop_mode;
      word[REV_RESTART] = restart_out;
      for (int v = 0; v < NUM_VC; v++)
        word[REV_COUNT + 8*v +: 8] = 8'(restart_out ? write_count[v] : read_count[v]);
      word[REV_CRC +: 8] = crc8(word[REV_CRC-1:0]);
      return word;
    endfunction

    function bit good_reverse(reverse_word_t word);
      if ($isunknown(word))
        return 1'b0;
      return word[REV_VALID] && word[REV_CRC +: 8] == crc8(word[REV_CRC-1:0]);
    endfunction

    function bit good_flit(forward_word_t word);
      if ($isunknown(word))
        return 1'b0;
      return word[FWD_CRC +: 16] == crc16(word[FWD_CRC-1:0]) && word[FWD_VALID] && !word[FWD_RESTART];
    endfunction

    function void end_probe(bit paired);
      probe_stage = PROBE_IDLE;
      probe_wait = probe_gap;
      if (paired)
        paired_probes_done++;
      else
        nak_probes_done++;
    endfunction

    // watch the router's answer to a probe
    function void watch_probe(forward_word_t router_forward, reverse_word_t router_reverse);
      bit good;
      int ack;
      int latency;
      good = good_reverse(router_reverse) && !router_reverse[REV_RESTART];
      latency = int'(cycle - probe_cycle);
      if (state != LINK_UP) begin
        probe_stage = PROBE_IDLE;
        return;
      end
      if (probe_stage == PROBE_IDLE && probe_wait > 0)
        probe_wait--;

      // NAK for our bad word, carrying the sequence the router expects
      if (probe_stage == PROBE_NAK) begin
        if (good && router_reverse[REV_NAK]) begin
          ack = int'(router_reverse[REV_ACK +: SEQ_W]);
          if (ack != probe_seq)
            report_error($sformatf("link %s: NAK for the bad word with seq %0d carries ack_seq %0d", port_label(port),
                                   probe_seq, ack));
          if (latency > nak_latency_max)
            nak_latency_max = latency;
          probe_stage = PROBE_REPLAY;
        end else if (latency >= nak_limit) begin
          report_error($sformatf("link %s: no NAK from the router %0d cycles after a bad word with seq %0d",
                                 port_label(port), latency, probe_seq));
          probe_stage = PROBE_REPLAY;
        end
      end

      // resend of the router's flit after the second NAK
      if (probe_stage == PROBE_REWIND && latency > 0) begin
        if (good_flit(router_forward) && int'(router_forward[FWD_SEQ +: SEQ_W]) == probe_seq) begin
          if (latency > rewind_latency_max)
            rewind_latency_max = latency;
          end_probe(1'b1);
        end else if (latency >= rewind_limit) begin
          report_error($sformatf("link %s: router did not resend seq %0d within %0d cycles of a NAK that moved ack_seq on",
                                 port_label(port), probe_seq, latency));
          end_probe(1'b1);
        end
      end
      if (good)
        router_nak_clear = !router_reverse[REV_NAK];
    endfunction

    // Corrupt the flit we expect from the router, to start a paired probe or to give it its second error.
    function bit probe_incoming(forward_word_t router_forward);
      bit expected;
      expected = good_flit(router_forward) && int'(router_forward[FWD_SEQ +: SEQ_W]) == expected_seq && !drop_mode;
      if (probe_stage == PROBE_IDLE && probe_wait == 0 && nak_probes == 0 && paired_probes > 0 && expected) begin
        paired_probes--;
        probe_stage = PROBE_FIRST_ACCEPT;
        probe_seq = expected_seq;
        probe_cycle = cycle;
        return 1'b1;
      end
      if (probe_stage == PROBE_SECOND_ERROR && expected) begin
        probe_stage = PROBE_REWIND;
        probe_seq = expected_seq;
        probe_cycle = cycle;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Hide every NAK-free reverse word between the two errors of a paired probe,
    // so the router sees one NAK run straight into the next with a higher ack_seq.
    function void follow_probe_receive();
      int latency;
      latency = int'(cycle - probe_cycle);
      case (probe_stage)
        PROBE_FIRST_ACCEPT:
          if (!drop_mode) begin
            suppress_reverse = 1'b1;
            probe_stage = PROBE_SECOND_ERROR;
            probe_steps = 0;
          end else if (latency > 300) begin
            report_error($sformatf("link %s: router never resent seq %0d after a NAK", port_label(port), probe_seq));
            probe_stage = PROBE_IDLE;
          end
        PROBE_SECOND_ERROR:
          if (drop_mode) begin
            probe_stage = PROBE_REWIND;
            probe_seq = expected_seq;
            probe_cycle = cycle;
          end else if (probe_steps < 8) begin
            suppress_reverse = 1'b1;
            probe_steps++;
          end else begin
            probe_stage = PROBE_IDLE;
            probe_wait = probe_gap;
            paired_probes++;
          end
        default: ;
      endcase
    endfunction

    // Start a single probe on a new flit of ours while the router is not in drop mode.
    function bit probe_outgoing(forward_word_t word);
      if (probe_stage == PROBE_IDLE && probe_wait == 0 && nak_probes > 0 && new_flit_out && router_nak_clear) begin
        nak_probes--;
        probe_stage = PROBE_NAK;
        probe_seq = int'(word[FWD_SEQ +: SEQ_W]);
        probe_cycle = cycle;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // check our resend after the NAK
    function void follow_probe_replay(forward_word_t word);
      int latency;
      if (probe_stage != PROBE_REPLAY)
        return;
      latency = int'(cycle - probe_cycle);
      if (word[FWD_VALID] && int'(word[FWD_SEQ +: SEQ_W]) == probe_seq) begin
        if (latency > replay_latency_max)
          replay_latency_max = latency;
        end_probe(1'b0);
      end else if (latency >= replay_limit) begin
        report_error($sformatf("link %s: bad word with seq %0d not resent within %0d cycles", port_label(port),
                               probe_seq, latency));
        end_probe(1'b0);
      end
    endfunction

    // Start a timeout probe on a step whose reverse word acknowledged a new flit. The router must then
    // send the next flit at once, so its timer runs from that acknowledgement with a flit outstanding.
    function void follow_timeout_probe(forward_word_t router_forward, bit accepted, bit reverse_clean);
      int latency;
      latency = int'(cycle - timeout_cycle);
      case (timeout_stage)
        0: begin
          if (timeout_wait > 0)
            timeout_wait--;
          else if (timeout_probes > 0 && accepted && reverse_clean && !drop_mode && probe_stage == PROBE_IDLE
                   && nak_probes == 0 && paired_probes == 0 && blackout_reverse_out == 0) begin
            timeout_probes--;
            timeout_stage = 1;
            timeout_seq = expected_seq;
            timeout_cycle = cycle;
            blackout_reverse_out = timeout_expect + 32;
          end
        end
        1: begin
          if (good_flit(router_forward) && int'(router_forward[FWD_SEQ +: SEQ_W]) == timeout_seq) begin
            timeout_stage = 2;
          end else begin
            timeout_probes++;
            timeout_stage = 0;
            timeout_wait = 20;
            blackout_reverse_out = 0;
          end
        end
        2: begin
          if (good_flit(router_forward) && int'(router_forward[FWD_SEQ +: SEQ_W]) == timeout_seq) begin
            if (latency < timeout_latency_min)
              timeout_latency_min = latency;
            if (latency > timeout_latency_max)
              timeout_latency_max = latency;
            if (latency != timeout_expect)
              report_error($sformatf("link %s: replay timeout resent seq %0d %0d cycles after the last acknowledgement, expected %0d",
                                     port_label(port), timeout_seq, latency, timeout_expect));
            timeout_probes_done++;
            timeout_stage = 0;
            timeout_wait = 200;
            blackout_reverse_out = 0;
          end else if (latency > timeout_expect + 16) begin
            report_error($sformatf("link %s: no replay of seq %0d within %0d cycles of the last acknowledgement",
                                   port_label(port), timeout_seq, latency));
            timeout_stage = 0;
            timeout_wait = 200;
            blackout_reverse_out = 0;
          end
        end
        default: ;
      endcase
    endfunction

    function bit probes_done();
      return nak_probes == 0 && paired_probes == 0 && probe_stage == PROBE_IDLE;
    endfunction

    // one core cycle: words from the router in, words to the router out
    function void step(input forward_word_t forward_pins, input reverse_word_t reverse_pins,
                       output forward_word_t forward_out, output reverse_word_t reverse_out);
      forward_word_t router_forward;
      reverse_word_t router_reverse;
      forward_word_t forward_seen;
      reverse_word_t reverse_seen;
      bit forward_injected;
      bit reverse_injected;
      bit restart_in;
      bit live;
      bit reverse_clean;
      reverse_word_t reverse_built;
      int expected_before;
      link_state_t state_before;

      // Packets toward this link that the router may still grant after leaving UP: the mark
      // comes TOWARD_MARGIN cycles after its first restart word reached this end, which is at
      // least that long after its link_tx left UP.
      if (!toward_marked && cycle >= router_down_cycle + TOWARD_MARGIN) begin
        board.mark_toward_restart(port);
        toward_marked = 1'b1;
      end

      // words from the router through the PHY
      forward_line_in.push_back(forward_pins);
      reverse_line_in.push_back(reverse_pins);
      fit_line_forward(forward_line_in);
      fit_line_reverse(reverse_line_in);
      router_forward = forward_line_in.pop_front();
      router_reverse = reverse_line_in.pop_front();
      live = peer_synced && !router_reset;
      if (live)
        watch_probe(router_forward, router_reverse);

      // corrupt incoming words
      forward_seen = router_forward;
      reverse_seen = router_reverse;
      forward_injected = 1'b0;
      reverse_injected = 1'b0;
      restart_in = !$isunknown(router_forward) && !$isunknown(router_reverse)
                   && (router_forward[FWD_RESTART] || router_reverse[REV_RESTART]);
      if (live && corrupt_restart_in > 0 && restart_in) begin
        forward_seen = flip_forward(forward_seen);
        reverse_seen = flip_reverse(reverse_seen);
        forward_injected = 1'b1;
        reverse_injected = 1'b1;
        injected_forward_in++;
        injected_reverse_in++;
        corrupt_restart_in--;
      end
      if (live && state == LINK_UP && !forward_injected
          && (probe_incoming(router_forward) || flit_fault(router_forward) || chance(corrupt_forward_in)
              || cycle == corrupt_incoming_at)) begin
        forward_seen = flip_forward(forward_seen);
        forward_injected = 1'b1;
        injected_forward_in++;
      end
      if (live && !reverse_injected && (blackout_reverse_in > 0 || (state == LINK_UP && chance(corrupt_reverse_in)))) begin
        reverse_seen = flip_reverse(reverse_seen);
        reverse_injected = 1'b1;
        injected_reverse_in++;
      end
      if (blackout_reverse_in > 0)
        blackout_reverse_in--;

      // words from the router lost whatever its state
      if (reverse_in_lost && !reverse_injected) begin
        reverse_seen = flip_reverse(reverse_seen);
        reverse_injected = 1'b1;
        reverse_in_lost_words++;
      end

      // receive
      state_before = state;
      process_reverse(reverse_seen, reverse_injected);
      if (final_loss_out > 0 && router_final_seen) begin
        blackout_reverse_out = final_loss_out;
        final_loss_out = 0;
      end
      if (reset_at_final && router_final_seen) begin
        reset_at_final = 1'b0;
        restart_link(0);
      end
      if (drain_loss_in && state == LINK_DRAIN && state_before != LINK_DRAIN) begin
        reverse_in_lost = 1'b1;
        reverse_in_lost_words = 0;
        drain_loss_in = 1'b0;
      end
      expected_before = expected_seq;
      process_forward(forward_seen, forward_injected, router_forward);
      if (live && state == LINK_UP)
        follow_probe_receive();
      if (state != LINK_UP && !restart_final)
        complete_open_packets();
      if (hold_left > 0)
        hold_left--;
      if (drain_wait > 0)
        drain_wait--;
      consume();

      // replay timeout
      if (state == LINK_UP && oldest_seq != next_seq) begin
        ack_timer++;
        if (ack_timer >= timeout_cycles) begin
          send_seq = oldest_seq;
          ack_timer = 0;
          replays_done++;
          timeouts_done++;
        end
      end else begin
        ack_timer = 0;
      end

      // transmit
      forward_out = build_forward();
      reverse_out = build_reverse();
      reverse_built = reverse_out;
      if (live && state == LINK_UP)
        follow_probe_replay(forward_out);

      // corrupt outgoing words
      if (live && corrupt_restart_out > 0 && (forward_out[FWD_RESTART] || reverse_out[REV_RESTART])) begin
        forward_out = flip_forward(forward_out);
        reverse_out = flip_reverse(reverse_out);
        injected_forward_out++;
        injected_reverse_out++;
        corrupt_restart_out--;
      end else begin
        if (live && state == LINK_UP && (probe_outgoing(forward_out) || chance(corrupt_forward_out)
                                            || cycle == corrupt_forward_at)) begin
          forward_out = flip_forward(forward_out);
          injected_forward_out++;
        end
        if (live && (suppress_reverse || blackout_reverse_out > 0
                     || (state == LINK_UP && chance(corrupt_reverse_out)))) begin
          reverse_out = flip_reverse(reverse_out);
          injected_reverse_out++;
        end
      end
      reverse_clean = !suppress_reverse && blackout_reverse_out == 0 && reverse_out == reverse_built;
      suppress_reverse = 1'b0;
      if (blackout_reverse_out > 0)
        blackout_reverse_out--;
      if (live && state == LINK_UP && (timeout_stage != 0 || timeout_probes > 0))
        follow_timeout_probe(router_forward, expected_seq != expected_before, reverse_clean);

      // words to the router through the PHY
      forward_line_out.push_back(forward_out);
      reverse_line_out.push_back(reverse_out);
      fit_line_forward(forward_line_out);
      fit_line_reverse(reverse_line_out);
      forward_out = forward_line_out.pop_front();
      reverse_out = reverse_line_out.pop_front();

      // our drain words reaching a router that is already up
      if (reverse_pins[REV_VALID] === 1'b1 && reverse_pins[REV_RESTART] === 1'b0 && reverse_out[REV_RESTART]
          && reverse_out[REV_ACK])
        drain_into_up++;
    endfunction

    // Keep phy_latency words in a PHY line. A new latency repeats or drops words, so it is
    // set while the link restarts, where both kinds of word repeat anyway.
    function void fit_line_forward(ref forward_word_t line [$]);
      while (line.size() < phy_latency + 1)
        line.push_front(line[0]);
      while (line.size() > phy_latency + 1)
        void'(line.pop_front());
    endfunction

    function void fit_line_reverse(ref reverse_word_t line [$]);
      while (line.size() < phy_latency + 1)
        line.push_front(line[0]);
      while (line.size() > phy_latency + 1)
        void'(line.pop_front());
    endfunction

    // anything that may rewind the router's send pointer: a NAK, a replay timeout, an injected fault
    function bit rewind_possible();
      return drop_mode || corrupt_forward_out != 0 || corrupt_reverse_out != 0 || corrupt_forward_in != 0
             || corrupt_reverse_in != 0 || blackout_reverse_out != 0 || blackout_reverse_in != 0
             || corrupt_restart_out != 0 || corrupt_restart_in != 0 || corrupt_flits_in != 0 || suppress_reverse
             || final_loss_out != 0 || reverse_in_lost
             || corrupt_forward_at >= cycle || corrupt_incoming_at >= cycle
             || nak_probes != 0 || paired_probes != 0 || probe_stage != PROBE_IDLE || timeout_probes != 0
             || timeout_stage != 0;
    endfunction

    // corrupt the next flits that we would accept
    function bit flit_fault(forward_word_t router_forward);
      if (corrupt_flits_in == 0)
        return 1'b0;
      if (!good_flit(router_forward) || int'(router_forward[FWD_SEQ +: SEQ_W]) != expected_seq || drop_mode)
        return 1'b0;
      corrupt_flits_in--;
      return 1'b1;
    endfunction

    function int open_transmit_flits();
      for (int v = 0; v < NUM_VC; v++)
        if (open_packet[v] != null)
          return open_next[v];
      return 0;
    endfunction

    function bit open_receive();
      for (int v = 0; v < NUM_VC; v++)
        if (receive_packet[v] != null)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit idle();
      if (send_queue.size() != 0 || oldest_seq != next_seq || send_seq != next_seq)
        return 1'b0;
      for (int v = 0; v < NUM_VC; v++)
        if (open_packet[v] != null || receive_packet[v] != null)
          return 1'b0;
      return 1'b1;
    endfunction

    // end-of-run state
    function void final_check();
      if (state != LINK_UP)
        report_error($sformatf("link %s is not up at the end (state %s)", port_label(port), state.name()));
      if (oldest_seq != next_seq)
        report_error($sformatf("link %s: %0d flits never acknowledged by the router", port_label(port),
                               (next_seq - oldest_seq) & 127));
      if (send_queue.size() != 0)
        report_error($sformatf("link %s: %0d packets never sent for lack of credit", port_label(port),
                               send_queue.size()));
      for (int v = 0; v < NUM_VC; v++) begin
        if (open_packet[v] != null)
          report_error($sformatf("link %s: %s never finished sending", port_label(port), open_packet[v].describe()));
        if (receive_packet[v] != null)
          report_error($sformatf("link %s vc %0d: %s never completed by the router", port_label(port), v,
                                 receive_packet[v].describe()));
      end
    endfunction
  endclass

endpackage
