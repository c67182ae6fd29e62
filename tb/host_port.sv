// Host injection and reception models
`timescale 1ns/1ps

package host_port_pkg;

  import router_pkg::*;
  import bench_pkg::*;

  // injection port master
  class host_injector;
    int index;
    packet queue [$];
    packet current;
    int next_flit;
    bit valid;
    flit_t data;
    int idle_per_mille;
    bit allowed;
    int stream_count;
    int sent_flits;
    int window_flits;
    int early_ready;

    function new(int index);
      this.index = index;
      current = null;
      next_flit = 0;
      valid = 1'b0;
      data = '0;
      idle_per_mille = 0;
      allowed = 1'b0;
      stream_count = 0;
      sent_flits = 0;
      window_flits = 0;
      early_ready = 0;
    endfunction

    // transfer at the next edge when valid and ready are both high now
    function void step(input logic ready, output bit valid_out, output flit_t data_out);
      if (!valid) begin
        if (current == null && queue.size() > 0) begin
          current = queue.pop_front();
          next_flit = 0;
        end
        if (current != null && !chance(idle_per_mille)) begin
          valid = 1'b1;
          data = current.flit(next_flit);
        end
      end
      valid_out = valid;
      data_out = data;
      if (ready === 1'b1 && !allowed) begin
        early_ready++;
        if (early_ready == 1)
          report_error($sformatf("injection port %0d ready while routing is disabled or the core is in reset",
                                 index));
      end
      if (valid && ready === 1'b1) begin
        if (next_flit == 0) begin
          current.started = 1'b1;
          current.stream_index = stream_count;
          stream_count++;
          current.head_cycle = cycle;
        end
        next_flit++;
        current.sent_flits = next_flit;
        sent_flits++;
        if (measuring)
          window_flits++;
        valid = 1'b0;
        if (next_flit == current.flits)
          current = null;
      end
    endfunction

    // host side of a core reset: a packet cut short is abandoned
    function void reset_abort();
      if (current != null && next_flit > 0)
        current = null;
      valid = 1'b0;
    endfunction

    function bit idle();
      return current == null && queue.size() == 0;
    endfunction
  endclass

  // reception port slave
  class host_receiver;
    int index;
    int ready_per_mille;
    longint unsigned open_at;
    bit ready;
    bit allowed;
    bit stable_check;
    bit last_valid;
    bit last_ready;
    flit_t last_data;
    logic [2:0] last_flags;
    packet current;
    int next_flit;
    bit poisoned;
    int packets;
    int poisoned_packets;
    int received_flits;
    int window_flits;

    function new(int index);
      this.index = index;
      ready_per_mille = 1000;
      open_at = 0;
      ready = 1'b0;
      allowed = 1'b0;
      stable_check = 1'b0;
      last_valid = 1'b0;
      last_ready = 1'b0;
      last_data = '0;
      last_flags = '0;
      current = null;
      next_flit = 0;
      poisoned = 1'b0;
      packets = 0;
      poisoned_packets = 0;
      received_flits = 0;
      window_flits = 0;
    endfunction

    function void accept(flit_t data, bit head, bit tail, bit error);
      int port;
      port = HOST_FIRST + index;
      received_flits++;
      if (measuring)
        window_flits++;
      if (head) begin
        if (current != null)
          report_error($sformatf("reception port %0d: new head before the tail of %s", index, current.describe()));
        if (tail)
          report_error($sformatf("reception port %0d: head flit also marked tail", index));
        if (error)
          report_error($sformatf("reception port %0d: error flag on a head flit", index));
        current = board.arrive_head(data, port, 0);
        next_flit = 1;
        poisoned = 1'b0;
        return;
      end
      if (current == null) begin
        report_error($sformatf("reception port %0d: flit with no open packet, data %h", index, data));
        return;
      end
      if (tail != (next_flit == current.flits - 1))
        report_error($sformatf("reception port %0d: tail flag %0d on flit %0d of %s", index, tail, next_flit,
                               current.describe()));
      if (error) begin
        if (!current.at_risk && next_flit < current.poison_from)
          report_error($sformatf("reception port %0d: error flag on flit %0d of %s with no restart on its way",
                                 index, next_flit, current.describe()));
        if (!(tail && poisoned) && data != '0)
          report_error($sformatf("reception port %0d: poisoned flit %0d of %s carries data %h", index, next_flit,
                                 current.describe(), data));
        poisoned = 1'b1;
      end else begin
        if (poisoned)
          report_error($sformatf("reception port %0d: flit %0d of %s after a poisoned flit has no error flag", index,
                                 next_flit, current.describe()));
        if (next_flit >= current.poison_from)
          report_error($sformatf("reception port %0d: flit %0d of %s is poisoned but has no error flag", index,
                                 next_flit, current.describe()));
        else if (data !== current.flit(next_flit))
          report_error($sformatf("reception port %0d: flit %0d of %s corrupted: %h, expected %h", index, next_flit,
                                 current.describe(), data, current.flit(next_flit)));
      end
      next_flit++;
      if (tail || next_flit >= current.flits) begin
        board.complete(current, poisoned, port);
        packets++;
        if (poisoned)
          poisoned_packets++;
        current = null;
      end
    endfunction

    // transfer at the next edge when valid and ready are both high now
    function void step(input logic valid, input flit_t data, input logic head, input logic tail, input logic error,
                       output bit ready_out);
      if (valid === 1'b1 && !allowed)
        report_error($sformatf("reception port %0d valid while the core is in reset", index));
      if (stable_check && last_valid && !last_ready
          && (valid !== 1'b1 || data !== last_data || {head, tail, error} !== last_flags))
        report_error($sformatf("reception port %0d withdrew or changed a flit before it was taken", index));
      if (allowed && valid === 1'b1 && $isunknown({data, head, tail, error}))
        report_error($sformatf("reception port %0d: unknown bits on a valid flit", index));

      // a held port opens at a given bench cycle
      if (open_at != 0 && cycle >= open_at) begin
        ready_per_mille = 1000;
        open_at = 0;
      end
      ready = chance(ready_per_mille);
      ready_out = ready;
      if (allowed && valid === 1'b1)
        if (ready)
          accept(data, head, tail, error);
      last_valid = allowed && valid === 1'b1;
      last_ready = ready;
      last_data = data;
      last_flags = {head, tail, error};
    endfunction

    function void reset_abort();
      current = null;
      last_valid = 1'b0;
    endfunction
  endclass

endpackage
