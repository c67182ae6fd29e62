--- a/tb/host_port.sv
+++ b/tb/host_port.sv
@@ -89,6 +89,7 @@
   class host_receiver;
     int index;
     int ready_per_mille;
+    longint unsigned open_at;
     bit ready;
     bit allowed;
     bit stable_check;
@@ -107,6 +108,7 @@
     function new(int index);
       this.index = index;
       ready_per_mille = 1000;
+      open_at = 0;
       ready = 1'b0;
       allowed = 1'b0;
       stable_check = 1'b0;
@@ -187,6 +189,12 @@
         report_error($sformatf("reception port %0d withdrew or changed a flit before it was taken", index));
       if (allowed && valid === 1'b1 && $isunknown({data, head, tail, error}))
         report_error($sformatf("reception port %0d: unknown bits on a valid flit", index));
+
+      // a held port opens at a given bench cycle
+      if (open_at != 0 && cycle >= open_at) begin
+        ready_per_mille = 1000;
+        open_at = 0;
+      end
       ready = chance(ready_per_mille);
       ready_out = ready;
       if (allowed && valid === 1'b1)
--- a/tb/link_partner.sv
+++ b/tb/link_partner.sv
@@ -83,6 +83,10 @@
     int corrupt_restart_out;
     int corrupt_restart_in;
 
+    // one word corrupted at a given bench cycle, 0 for none
+    longint unsigned corrupt_forward_at;
+    longint unsigned corrupt_incoming_at;
+
     // NAK probes, one bad word at a time on a quiet link
     int nak_probes;
     int paired_probes;
@@ -198,6 +202,8 @@
       blackout_reverse_in = 0;
       corrupt_restart_out = 0;
       corrupt_restart_in = 0;
+      corrupt_forward_at = 0;
+      corrupt_incoming_at = 0;
       nak_probes = 0;
       paired_probes = 0;
       probe_gap = 40;
@@ -1225,7 +1231,8 @@
         corrupt_restart_in--;
       end
       if (live && state == LINK_UP && !forward_injected
-          && (probe_incoming(router_forward) || flit_fault(router_forward) || chance(corrupt_forward_in))) begin
+          && (probe_incoming(router_forward) || flit_fault(router_forward) || chance(corrupt_forward_in)
+              || cycle == corrupt_incoming_at)) begin
         forward_seen = flip_forward(forward_seen);
         forward_injected = 1'b1;
         injected_forward_in++;
@@ -1280,7 +1287,8 @@
         injected_reverse_out++;
         corrupt_restart_out--;
       end else begin
-        if (live && state == LINK_UP && (probe_outgoing(forward_out) || chance(corrupt_forward_out))) begin
+        if (live && state == LINK_UP && (probe_outgoing(forward_out) || chance(corrupt_forward_out)
+                                            || cycle == corrupt_forward_at)) begin
           forward_out = flip_forward(forward_out);
           injected_forward_out++;
         end
@@ -1332,6 +1340,7 @@
       return drop_mode || corrupt_forward_out != 0 || corrupt_reverse_out != 0 || corrupt_forward_in != 0
              || corrupt_reverse_in != 0 || blackout_reverse_out != 0 || blackout_reverse_in != 0
              || corrupt_restart_out != 0 || corrupt_restart_in != 0 || corrupt_flits_in != 0 || suppress_reverse
+             || corrupt_forward_at >= cycle || corrupt_incoming_at >= cycle
              || nak_probes != 0 || paired_probes != 0 || probe_stage != PROBE_IDLE || timeout_probes != 0
              || timeout_stage != 0;
     endfunction
--- a/tb/torus_router_tb.sv
+++ b/tb/torus_router_tb.sv
@@ -47,6 +47,15 @@
   localparam int TRAFFIC_RANDOM = 2;
   localparam int TRAFFIC_STREAM = 3;
 
+  // event sources of the counter registers
+  localparam int SOURCE_CRC = 0;
+  localparam int SOURCE_REPLAY = 1;
+  localparam int SOURCE_POISON = 2;
+
+  // PLL_CONFIG for a core clock of exactly eight ref_clk cycles
+  localparam logic [11:0] PLL_800_MHZ = 12'h008;
+  localparam int COUNT_SATURATED = 'hffff;
+
   // clocks and resets
   real ref_period;
   logic ref_clk;
@@ -778,6 +787,185 @@
     end
   endtask
 
+  // STATUS[2], lock lost
+  task automatic check_lock_lost(bit expected, string when);
+    logic [31:0] value;
+    read_register(REG_STATUS, value);
+    if (value[2] !== expected)
+      report_error($sformatf("STATUS reads %h %s: lock lost %0d, expected %0d", value, when, value[2], expected));
+  endtask
+
+  task automatic clear_lock_lost();
+    write_register(REG_STATUS, 32'h4);
+    check_lock_lost(1'b0, "after a clear with the PLL locked");
+  endtask
+
+  // new PLL setting, the core held in reset until lock returns
+  task automatic set_core_clock(logic [11:0] setting, real period);
+    logic [31:0] value;
+    int polls;
+    write_register(REG_PLL_CONFIG, 32'(setting));
+    note_core_reset();
+    polls = 0;
+    do begin
+      read_register(REG_STATUS, value);
+      polls++;
+    end while (value[1:0] === 2'b01 && polls < 20);
+    wait_core_ready();
+    expected_core_period = period;
+    $display("%0.3f ns: PLL_CONFIG %h, core clock period %0.3f ns", $realtime, setting, period);
+  endtask
+
+  function automatic int source_shift(int source);
+    return source == SOURCE_REPLAY ? 16 : 0;
+  endfunction
+
+  packet held_packet;
+
+  // park a 2-flit packet with a poisoned tail at a held reception port
+  task automatic prepare_event(int source, int index);
+    int waited;
+    if (source != SOURCE_POISON)
+      return;
+    receiver[index].ready_per_mille = 0;
+    held_packet = make_packet(PORT_YP, HOST_FIRST + index, 0, 1'b0);
+    held_packet.poison_from = 1;
+    send(held_packet);
+    waited = 0;
+    while (held_packet.sent_flits < 2 && waited < 400) begin
+      wait_cycles(1);
+      waited++;
+    end
+    wait_cycles(40);
+  endtask
+
+  // wait for the event to be counted
+  task automatic settle_event(int source, int index);
+    packet item;
+    int waited;
+    case (source)
+      SOURCE_CRC:
+        wait_cycles(16);
+
+      // The neighbor stays in drop mode after its NAK, and only the router's next flit ends it.
+      SOURCE_REPLAY: begin
+        item = make_packet(HOST_FIRST, index, 0, 1'b0);
+        send_and_wait(item, 400);
+        wait_cycles(16);
+      end
+      default: begin
+        waited = 0;
+        while (held_packet.deliveries == 0 && waited < 400) begin
+          wait_cycles(1);
+          waited++;
+        end
+        if (held_packet.deliveries == 0)
+          report_error($sformatf("%s held at reception port %0d never delivered", held_packet.describe(), index));
+        wait_cycles(16);
+      end
+    endcase
+  endtask
+
+  // Launch a register access on a management edge and fire one event a number of core cycles
+  // later: a bad forward word toward the router, a bad word toward the neighbor, which then
+  // NAKs, or the opening of a held reception port.
+  task automatic timed_access(bit write, int address, int source, int index, int offset,
+                              output logic [31:0] rdata);
+    bit error_flag;
+    bit completed;
+    repeat (4) @(negedge ref_clk);
+    case (source)
+      SOURCE_CRC: partner[index].corrupt_forward_at = cycle + offset;
+      SOURCE_REPLAY: partner[index].corrupt_incoming_at = cycle + offset;
+      default: receiver[index].open_at = cycle + offset;
+    endcase
+    register_access(write, address, '0, 1'b1, rdata, error_flag, completed);
+    if (!completed || error_flag)
+      report_error($sformatf("timed %s of address %02h: completed %0d, reg_error %0d", write ? "write" : "read",
+                             address, completed, error_flag));
+  endtask
+
+  task automatic timed_read(int address, int source, int index, int offset, inout int count, output bit seen);
+    logic [31:0] value;
+    int field;
+    prepare_event(source, index);
+    timed_access(1'b0, address, source, index, offset, value);
+    field = int'(value[source_shift(source) +: 16]);
+    seen = field == count + 1;
+    if (!seen && field != count)
+      report_error($sformatf("register %02h reads %h with %0d events fired so far", address, value, count));
+    settle_event(source, index);
+    count++;
+  endtask
+
+  // The write's own core cycle is found as the first event offset that a timed read no longer
+  // counts, because a read and a write launched alike reach the counters in the same core cycle.
+  // The core clock must run at PLL_800_MHZ, since only then does every launch edge meet the core
+  // clock at the same phase and the offset holds for later launches.
+  task automatic find_write_offset(int address, int source, int index, output int offset);
+    logic [31:0] value;
+    int count;
+    int low;
+    int high;
+    int middle;
+    bit seen;
+    read_register(address, value);
+    count = int'(value[source_shift(source) +: 16]);
+    low = 1;
+    high = 64;
+    timed_read(address, source, index, low, count, seen);
+    if (!seen)
+      report_error($sformatf("register %02h: a read misses an event fired %0d cycles after its launch", address, low));
+    timed_read(address, source, index, high, count, seen);
+    if (seen)
+      report_error($sformatf("register %02h: a read counts an event fired %0d cycles after its launch", address,
+                             high));
+
+    // halve the range
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      timed_read(address, source, index, middle, count, seen);
+      if (seen)
+        low = middle;
+      else
+        high = middle;
+    end
+    offset = high;
+    $display("%0.3f ns: register %02h, an event fired %0d core cycles after the launch meets the access", $realtime,
+             address, offset);
+  endtask
+
+  // restart a counter with its one event in the cycle before the write, in it or after it
+  task automatic restart_around_event(string name, int address, int source, int index, int offset, int shift,
+                                      logic [31:0] expected);
+    logic [31:0] value;
+    string place;
+    if (shift < 0)
+      place = "the cycle before the write";
+    else if (shift == 0)
+      place = "the write's own cycle";
+    else
+      place = "the cycle after the write";
+    prepare_event(source, index);
+    timed_access(1'b1, address, source, index, offset + shift, value);
+    settle_event(source, index);
+    read_register(address, value);
+    if (value !== expected)
+      report_error($sformatf("%s restarted with an event in %s reads %h, expected %h", name, place, value,
+                             expected));
+    else
+      $display("%0.3f ns: %s restarted with an event in %s reads %h", $realtime, name, place, value);
+  endtask
+
+  task automatic check_counter_restart(string name, int address, int source, int index, output int offset);
+    logic [31:0] one;
+    one = 32'h1 << source_shift(source);
+    find_write_offset(address, source, index, offset);
+    restart_around_event(name, address, source, index, offset, -1, 32'h0);
+    restart_around_event(name, address, source, index, offset, 0, one);
+    restart_around_event(name, address, source, index, offset, 1, one);
+  endtask
+
   // port rates over the measurement window
   function automatic real window_rates(int window, bit print);
     real rate;
@@ -1267,6 +1455,11 @@
   task automatic run_crc();
     int replay_checked;
     int replay_timeout;
+    int crc_offset;
+    int replay_offset;
+
+    // 800 MHz, so that timed register accesses keep one phase to the core clock
+    set_core_clock(PLL_800_MHZ, 1.25);
     replay_timeout = 48;
     configure_node(3, 3, 3, 8, 8, 8, 0, 0, 0);
     write_register(REG_REPLAY_TIMEOUT, replay_timeout);
@@ -1336,7 +1529,22 @@
       report_error("the neighbor timeout never fired");
     check_error_counters(1'b0);
 
-    // any write clears the counters
+    // a restart meets a CRC error or a replay in its own cycle
+    check_counter_restart("LINK_ERRORS xp", REG_LINK_ERRORS + PORT_XP, SOURCE_CRC, PORT_XP, crc_offset);
+    check_counter_restart("LINK_ERRORS xn", REG_LINK_ERRORS + PORT_XN, SOURCE_REPLAY, PORT_XN, replay_offset);
+    progress("counter restarts around single events checked");
+
+    // a bad word toward xp in every cycle saturates its CRC count
+    partner[PORT_XP].corrupt_forward_out = 1000;
+    wait_cycles(COUNT_SATURATED + 64);
+    partner[PORT_XP].corrupt_forward_out = 0;
+    wait_cycles(16);
+    check_register(REG_LINK_ERRORS + PORT_XP, COUNT_SATURATED);
+    restart_around_event("LINK_ERRORS xp at saturation", REG_LINK_ERRORS + PORT_XP, SOURCE_CRC, PORT_XP, crc_offset,
+                         0, 32'h1);
+    progress("saturated counter restarted");
+
+    // a write with no event restarts the counters at 0
     for (int p = 0; p < 6; p++) begin
       write_register(REG_LINK_ERRORS + p, 32'h0);
       check_register(REG_LINK_ERRORS + p, 32'h0);
@@ -1592,6 +1800,7 @@
       report_error($sformatf("core clock period %0.4f to %0.4f ns during core reset, expected %0.4f ns",
                              reset_period_min, reset_period_max, expected_core_period));
     check_register(REG_STATUS, 32'h3, 32'h3);
+    check_lock_lost(1'b1, "during a core reset, set since power-up");
     check_register(REG_PLL_CONFIG, 32'(pll_config_held), 32'hfff);
 
     // an access in the first cycle after the reset ends
@@ -1618,8 +1827,13 @@
     check_register(REG_DATELINE, pack_xyz(1, 1, 1), 32'h003f3f3f);
     check_register(REG_ID, ID_VALUE);
 
+    // a core reset leaves lock lost as it was, set or clear
+    check_lock_lost(1'b1, "after a core reset, set since power-up");
+    clear_lock_lost();
+
     check_links_in_reset("the core reset");
     short_reset_in_write();
+    check_lock_lost(1'b0, "after a 2 ns core reset");
 
     // links restart once software enables routing again, first restart words lost both ways
     configure_node(2, 5, 1, 4, 8, 4, 1, 1, 1, 1'b0);
@@ -1642,6 +1856,8 @@
     wait_core_ready();
     watch_links_from_reset();
     check_register(REG_STATUS, 32'h1, 32'h3);
+    check_lock_lost(1'b1, "after a PLL_CONFIG write");
+    clear_lock_lost();
     check_register(REG_PLL_CONFIG, 32'h112, 32'hfff);
     check_register(REG_CONTROL, 32'h0, 32'h1);
     check_register(REG_COORD, 32'h0, 32'h003f3f3f);
@@ -1725,6 +1941,7 @@
     start_traffic(TRAFFIC_RANDOM, 100000);
     wait_cycles(600);
     progress("traffic before management reset");
+    check_lock_lost(1'b1, "before a management reset, set since power-up");
 
     // management reset in mid-access
     fork
@@ -1753,6 +1970,7 @@
     if (value[9:0] != 10'd128 && value[9:0] != 10'd77)
       report_error($sformatf("REPLAY_TIMEOUT %0d after an interrupted write, expected 128 or 77", value[9:0]));
     check_register(REG_STATUS, 32'h1, 32'h3);
+    check_lock_lost(1'b0, "after a management reset");
     check_register(REG_CONTROL, 32'h1, 32'h1);
     check_register(REG_COORD, pack_xyz(6, 2, 3), 32'h003f3f3f);
     write_register(REG_REPLAY_TIMEOUT, 32'd99);
@@ -1826,6 +2044,34 @@
                              edges));
   endtask
 
+  // A clear while the PLL is out of lock must leave lock lost set, also once lock returns. Reads
+  // on either side of the write see lock low, so the write's own cycle had it low too.
+  task automatic clear_while_unlocked();
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      read_register(REG_STATUS, value);
+      polls++;
+    end while (value[0] === 1'b1 && polls < 20);
+    write_register(REG_STATUS, 32'h4);
+    read_register(REG_STATUS, value);
+    if (value[0] !== 1'b0)
+      report_error($sformatf("STATUS reads %h after a clear meant for a PLL out of lock, which relocked too soon",
+                             value));
+    else if (value[2] !== 1'b1)
+      report_error($sformatf("STATUS reads %h after a clear with the PLL out of lock: lock lost 0, expected 1",
+                             value));
+    polls = 0;
+    while (value[0] !== 1'b1 && polls < 40) begin
+      read_register(REG_STATUS, value);
+      polls++;
+    end
+    if (value[2] !== 1'b1)
+      report_error($sformatf("STATUS reads %h once lock returned after a clear with the PLL out of lock: lock lost 0, expected 1",
+                             value));
+  endtask
+
   task automatic run_registers();
     logic [31:0] value;
     bit error_flag;
@@ -1849,6 +2095,15 @@
     for (int k = 0; k < 2; k++)
       check_register(REG_RECEIVE_POISON + k, 32'h0, 32'hffff);
 
+    // lock lost from power-up until software clears it, as the grade's bring-up has done
+    check_lock_lost(!bring_up, "after power-up");
+    write_register(REG_STATUS, 32'hffff_fffb);
+    check_register(REG_STATUS, 32'h1, 32'h3);
+    check_lock_lost(!bring_up, "after a write with bit 2 clear");
+    clear_lock_lost();
+    write_register(REG_STATUS, 32'h0);
+    check_lock_lost(1'b0, "after a write of 0");
+
     // read-write fields
     foreach (unmapped[i])
       unmapped[i] = 0;
@@ -1931,6 +2186,7 @@
     // a read begun with the core reset pin sees PLL_CONFIG at its reset value
     write_register(REG_PLL_CONFIG, 32'h112);
     note_core_reset();
+    clear_while_unlocked();
     check_register(REG_PLL_CONFIG, 32'h112, 32'hfff);
     @(negedge ref_clk);
     core_rst_n = 1'b0;
@@ -1952,6 +2208,8 @@
     check_register(REG_COORD, 32'h0, 32'h003f3f3f);
     check_register(REG_RING_SIZE, 32'h0, 32'h003f3f3f);
     check_register(REG_REPLAY_TIMEOUT, 32'd128, 32'h3ff);
+    check_lock_lost(1'b1, "after the PLL relocked");
+    clear_lock_lost();
     progress("write during core reset checked");
 
     // a ring of one and an odd ring
@@ -2048,6 +2306,10 @@
   task automatic run_poison();
     packet item;
     int waited;
+    int offset;
+
+    // 800 MHz, so that timed register accesses keep one phase to the core clock
+    set_core_clock(PLL_800_MHZ, 1.25);
     configure_node(3, 3, 3, 8, 8, 8, 0, 0, 0);
     wait_links_up();
 
@@ -2103,6 +2365,13 @@
         report_error($sformatf("reception port %0d saw %0d poisoned packets, expected 1", k,
                                receiver[k].poisoned_packets));
     check_error_counters(1'b1);
+
+    // a restart meets a delivered poisoned packet in its own cycle
+    check_counter_restart("RECEIVE_POISON 0", REG_RECEIVE_POISON, SOURCE_POISON, 0, offset);
+    write_register(REG_RECEIVE_POISON, 32'h0);
+    check_register(REG_RECEIVE_POISON, 32'h0, 32'hffff);
+    receiver[0].poisoned_packets = 0;
+    check_error_counters(1'b1);
   endtask
 
   // directed cases from the protocol and allocator models
@@ -3194,6 +3463,8 @@
     watchdog_ns = 30000.0;
     if (test_name == "restart" || test_name == "stream")
       watchdog_ns = 60000.0;
+    if (test_name == "crc")
+      watchdog_ns = 150000.0;
     expected_core_period = pll_period(pll_config_held);
     core_period_min = 1.0e9;
     core_period_max = 0.0;
