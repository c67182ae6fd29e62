diff -ru a/rtl/torus_router/core_regs.sv b/rtl/torus_router/core_regs.sv
--- a/rtl/torus_router/core_regs.sv
+++ b/rtl/torus_router/core_regs.sv
@@ -104,15 +104,15 @@
   end
 
   // Count link errors
-  // A write clears a counter, and an event in the same cycle is lost with the old count.
+  // A write restarts a counter with the event of its own cycle, so that no event is lost.
   for (genvar p = 0; p < 6; p++) begin : g_link_counter
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         crc_errors[p] <= '0;
         replays[p] <= '0;
       end else if (write_strobe && request_address == 8'h10 + 8'(p)) begin
-        crc_errors[p] <= '0;
-        replays[p] <= '0;
+        crc_errors[p] <= 16'(crc_event[p]);
+        replays[p] <= 16'(replay_event[p]);
       end else begin
         if (crc_event[p] && !(&crc_errors[p])) begin
           crc_errors[p] <= crc_errors[p] + 1'b1;
@@ -130,7 +130,7 @@
       if (!rst_n) begin
         poisoned_packets[k] <= '0;
       end else if (write_strobe && request_address == 8'h18 + 8'(k)) begin
-        poisoned_packets[k] <= '0;
+        poisoned_packets[k] <= 16'(poison_event[k]);
       end else if (poison_event[k] && !(&poisoned_packets[k])) begin
         poisoned_packets[k] <= poisoned_packets[k] + 1'b1;
       end
diff -ru a/rtl/torus_router/reg_port.sv b/rtl/torus_router/reg_port.sv
--- a/rtl/torus_router/reg_port.sv
+++ b/rtl/torus_router/reg_port.sv
@@ -55,6 +55,8 @@
   logic                is_core;
   logic                launch;
   logic                pll_write;
+  logic                lock_clear;
+  logic                lock_lost;
   logic [31:0]         local_data;
 
   // Register the port inputs
@@ -93,6 +95,7 @@
     if (is_status) begin
       local_data[0] = pll_locked;
       local_data[1] = !core_running;
+      local_data[2] = lock_lost;
     end
   end
 
@@ -194,6 +197,20 @@
     end
   end
 
+  // Hold a loss of lock until a STATUS write clears it
+  // A cycle without lock sets the bit even while the same write clears it.
+  assign lock_clear = new_access && is_status && write_q && wdata_q[2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lock_lost <= 1'b0;
+    end else if (!pll_locked) begin
+      lock_lost <= 1'b1;
+    end else if (lock_clear) begin
+      lock_lost <= 1'b0;
+    end
+  end
+
   // Drop the acknowledge from the moment the reset asserts
   assign reg_ack = acknowledge_q && rst_n;
 
