--- a/tb/dawsonite_eva_tb.sv
+++ b/tb/dawsonite_eva_tb.sv
@@ -2342,10 +2342,9 @@
       if (matcher[2].count[6][1] != 7) fail("early packet sequence did not reach its aim");
     endtask
 
-    // A read is acknowledged and rclk stops with reg_req still high. A uclk reset meanwhile makes
-    // the uclk side execute the read again, now with the reset value, and raise its acknowledge
-    // again, which the stopped rclk side never sees fall. reg_rdata must keep the first result
-    // for as long as reg_ack stays high.
+    // A read is acknowledged and rclk stops with reg_req still high, and a uclk reset comes
+    // meanwhile. The uclk side keeps its acknowledge through the reset, so the read does not run
+    // again, and reg_rdata must keep the first result for as long as reg_ack stays high.
     task stopped_rclk_sequence();
       /* verilator no_inline_task */
       bit [31:0] first;
@@ -2399,177 +2398,342 @@
       check_read(ADDR_HORIZON, 32, '1, "after the uclk reset");
     endtask
 
-    // One access whose reg_req stays high through a uclk reset that falls delay ns after reg_ack
-    // is seen high. reg_ack must fall, then rise again once the reset is over, and first and
-    // second are reg_rdata at the two acknowledges.
-    real held_fall_time;
-    real held_rise_time;
+    // One access with a uclk reset placed on its handshake: the pin falls delay ns after the raise
+    // of reg_req, after reg_ack is first seen high, or after reg_req falls. For a reset after the
+    // acknowledge the master keeps reg_req high until the reset is over. reg_ack must rise once
+    // and must not fall while reg_req is high.
+    localparam int AT_REQUEST = 0;
+    localparam int AT_ACKNOWLEDGE = 1;
+    localparam int AT_RELEASE = 2;
 
-    task reg_access_across_reset(input bit write, input bit [15:0] address, input bit [31:0] data, input real delay,
-                                 input string what, output bit [31:0] first, output bit [31:0] second);
+    bit  held_reset_done;
+    real held_ack_time;
+
+    task uclk_reset_pulse(real delay);
       /* verilator no_inline_task */
-      int waited;
-      bit fell;
-      bit reset_done;
-      first = 0;
-      second = 0;
-      held_fall_time = 0.0;
-      held_rise_time = 0.0;
+      #(delay);
+      uclk_reset_assert();
+      #(uclk_reset_length());
+      uclk_reset_release();
+      held_reset_done = 1;
+    endtask
+
+    task held_access(input bit write, input bit [15:0] address, input bit [31:0] data, input int anchor,
+                     input real delay, input string what, output bit [31:0] result);
+      /* verilator no_inline_task */
+      bit ack;
+      bit previous;
+      bit released;
+      bit reset_started;
+      int rises;
+      int hold_cycles;
+      result = 0;
+      held_ack_time = -1.0;
+      held_reset_done = 0;
       port_acquire();
       wait_rclk(1);
       wait_ack_low();
+
+      // the request is timed from an idle handshake, so the uclk side's acknowledge is low too
+      wait_rclk(4);
+      if (anchor == AT_REQUEST) begin
+        fork
+          uclk_reset_pulse(2.0 * RCLK_PERIOD + delay);
+        join_none
+        wait_rclk(2);
+      end
       pins.reg_write = write;
       pins.reg_addr = address;
       pins.reg_wdata = data;
       pins.reg_req = 1;
       accesses++;
-      waited = 0;
-      do begin
-        wait_rclk(1);
-        waited++;
-      end while (pins.reg_ack !== 1'b1 && waited < REG_TIMEOUT);
-      if (pins.reg_ack !== 1'b1) fail($sformatf("%s: no acknowledge before the uclk reset", what));
-      first = pins.reg_rdata;
 
-      // reset with the request held
-      fell = 0;
-      reset_done = 0;
-      fork
-        begin
-          #(delay);
-          uclk_reset_assert();
-          #(uclk_reset_length());
-          uclk_reset_release();
-          reset_done = 1;
+      // one sample per rclk cycle
+      previous = 0;
+      released = 0;
+      reset_started = 0;
+      rises = 0;
+      hold_cycles = 0;
+      for (int waited = 0; waited < 3 * REG_TIMEOUT; waited++) begin
+        wait_rclk(1);
+        ack = pins.reg_ack === 1'b1;
+        if (ack && !previous) begin
+          rises++;
+          if (rises == 1) begin
+            held_ack_time = $realtime;
+            result = pins.reg_rdata;
+          end else begin
+            fail($sformatf("%s: reg_ack rose a second time", what));
+          end
+        end else if (!ack && previous && pins.reg_req) begin
+          fail($sformatf("%s: reg_ack fell while reg_req was high", what));
+        end else if (ack && pins.reg_rdata !== result) begin
+          fail($sformatf("%s: reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", what, result,
+                         pins.reg_rdata));
         end
-        begin
-          #(delay);
-          for (int cycle = 0; !reset_done || (!fell && cycle < 6); cycle++) begin
-            wait_rclk(1);
-            if (pins.reg_ack === 1'b1 && !fell && pins.reg_rdata !== first) begin
-              fail($sformatf("%s: reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", what, first,
-                             pins.reg_rdata));
-            end
-            if (pins.reg_ack === 1'b0 && !fell) begin
-              fell = 1;
-              held_fall_time = $realtime;
-            end
-            if (pins.reg_ack === 1'b1 && fell && !reset_done) begin
-              fail($sformatf("%s: reg_ack rose again while uclk_rst_n was low", what));
-            end
-          end
+        previous = ack;
+        if (released && !ack) break;
+        if (released || !ack) continue;
+
+        // master
+        if (anchor == AT_ACKNOWLEDGE && !reset_started) begin
+          reset_started = 1;
+          fork
+            uclk_reset_pulse(delay);
+          join_none
+        end
+        if (anchor == AT_ACKNOWLEDGE && (!held_reset_done || hold_cycles < 2)) begin
+          if (held_reset_done) hold_cycles++;
+          continue;
+        end
+        released = 1;
+        pins.reg_req = 0;
+        pins.reg_wdata = random();
+        if (anchor == AT_RELEASE) begin
+          fork
+            uclk_reset_pulse(delay);
+          join_none
         end
-      join
-      if (!fell) begin
-        fail($sformatf("%s: reg_ack stayed high through the uclk reset", what));
-      end else if (held_fall_time - u_fall_time > 4.0 * RCLK_PERIOD + RCLK_DELAY) begin
-        fail($sformatf("%s: reg_ack fell %0.2f ns after uclk_rst_n", what, held_fall_time - u_fall_time));
-      end
-
-      // second acknowledge, from the request executed again
-      waited = 0;
-      while (fell && pins.reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
-        wait_rclk(1);
-        waited++;
       end
-      if (fell && pins.reg_ack !== 1'b1) fail($sformatf("%s: reg_ack did not rise again after the uclk reset", what));
-      held_rise_time = $realtime;
-      second = pins.reg_rdata;
-
-      // release
+      if (rises == 0) fail($sformatf("%s: no acknowledge", what));
+      else if (!released || pins.reg_ack !== 1'b0) fail($sformatf("%s: handshake not back at zero", what));
       pins.reg_req = 0;
-      pins.reg_wdata = random();
-      waited = 0;
-      do begin
-        wait_rclk(1);
-        waited++;
-        if (pins.reg_ack === 1'b1 && pins.reg_rdata !== second) begin
-          fail($sformatf("%s: reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", what, second,
-                         pins.reg_rdata));
-        end
-      end while (pins.reg_ack !== 1'b0 && waited < REG_TIMEOUT);
-      if (pins.reg_ack !== 1'b0) fail($sformatf("%s: reg_ack stuck high after reg_req fell", what));
       port_release();
+    endtask
 
-      // the uclk side is at reset, with the sweeps running
+    // The request level rises at the first rclk edge after reg_req and crosses in two uclk edges,
+    // and the uclk side acknowledges a write or a plain read two edges later. The reset acts from
+    // the third uclk edge after the pin falls. Between those bounds either order can happen.
+    localparam int ORDER_AFTER = 0;
+    localparam int ORDER_BEFORE = 1;
+    localparam int ORDER_EITHER = 2;
+
+    function int expected_order(int anchor, real delay, bit waiting);
+      real lead;
+      if (anchor != AT_REQUEST) return ORDER_BEFORE;
+      lead = delay - (RCLK_PERIOD - RCLK_DELAY);
+      if (lead < -0.05 || waiting) return ORDER_AFTER;
+      if (lead > 2.0 * uclk_period + 0.05) return ORDER_BEFORE;
+      return ORDER_EITHER;
+    endfunction
+
+    // An acknowledge raised ahead of the reset reaches the pin within three rclk cycles, well inside
+    // the reset, and one raised after it comes after the end of the reset. The pin decides only
+    // where the order is open, so that the effects are judged by the order that must hold.
+    function bit acknowledged_before(string what, int expected);
+      bit ahead;
+      ahead = held_ack_time >= 0.0 && held_ack_time < u_rise_time;
+      if (expected == ORDER_BEFORE && !ahead) begin
+        fail($sformatf("%s: reg_ack rose after the reset, though the uclk side had acknowledged before it", what));
+      end else if (expected == ORDER_AFTER && ahead) begin
+        fail($sformatf("%s: reg_ack rose %0.2f ns before the end of the reset, which came first", what,
+                       u_rise_time - held_ack_time));
+      end
+      return expected == ORDER_EITHER ? ahead : expected == ORDER_BEFORE;
+    endfunction
+
+    function void uclk_side_at_reset();
       horizon = 32;
       for (int m = 0; m < n_match; m++) matcher[m].reset();
       for (int m = 0; m < MAX_MATCH; m++) programmed[m] = 0;
       expected_merged = 0;
+    endfunction
+
+    // A counter read waits on a matcher that updates in every cycle, and a uclk reset meets it. The
+    // read then runs after the reset, when word 0 has been swept, so it returns 0 and not busy.
+    task held_counter_read(real delay);
+      /* verilator no_inline_task */
+      bit [31:0] value;
+      int drops_before[CORES];
+      string what;
+      what = $sformatf("held counter read, uclk reset %0.1f ns after reg_req rose", delay);
+      programs[0] = make_program(1, 0, 0, SELECT_ALL, SELECT_ALL, 16'hFFFF, 32'hFFFF_FFFF, 0);
+      program_matcher(0, programs[0], 1);
+      set_rates(256);
+      run_time(1);
+      traffic_on = 1;
+      wait_uclk(800);
+      reg_read32(counter_address(0, 0, 0), value);
+      if (value !== COUNTER_BUSY) fail($sformatf("%s: matcher 0 answered 0x%08h, so a read would not wait", what, value));
+
+      // the full queues keep the matcher updating for about 1,000 cycles after the cores stop
+      traffic_on = 0;
+      for (int c = 0; c < CORES; c++) drops_before[c] = expected_drops[c];
+      send_time_log.delete();
+      send_core_log.delete();
+      enter_loose();
+      held_access(0, counter_address(0, 0, 0), random(), AT_REQUEST, delay, what, value);
+      while (!held_reset_done) wait_rclk(1);
+      void'(acknowledged_before(what, expected_order(AT_REQUEST, delay, 1)));
+      if (value !== 0) fail($sformatf("%s: 0x%08h, expected 0 from the swept word", what, value));
+      uclk_side_at_reset();
+      stop_traffic_settings();
+      check_drops_after_uclk_reset(drops_before);
+      resync(0);
     endtask
 
-    // Accesses held across a uclk reset that falls 0.7 to 16.3 ns after reg_ack rose. Each is
-    // executed again after the reset, so a write leaves its value and a read returns data from
-    // after the reset. The next plain access must then work.
+    // Writes and reads with a uclk reset at each point of the handshake. A write acknowledged ahead
+    // of the reset is not repeated, so it reads back its reset value, and one that the reset met
+    // first takes effect after it. A read returns data from before or after the reset in the same
+    // way. A CONTROL clear shows in the busy time: the reset's own sweep of 128 cycles, or a second
+    // sweep after it when the clear runs after the reset.
+    localparam int HELD_KINDS = 6;
+    localparam int HELD_PLACES = 15;
+
     task held_request_sequence();
       /* verilator no_inline_task */
+      int  anchors[HELD_PLACES] = '{AT_REQUEST, AT_REQUEST, AT_REQUEST, AT_REQUEST, AT_REQUEST, AT_REQUEST, AT_REQUEST,
+                                    AT_REQUEST, AT_REQUEST, AT_ACKNOWLEDGE, AT_ACKNOWLEDGE, AT_RELEASE, AT_RELEASE,
+                                    AT_RELEASE, AT_RELEASE};
+      real delays[HELD_PLACES] = '{-6.0, 2.0, 4.2, 5.0, 5.8, 7.0, 9.5, 13.0, 17.0, 0.3, 3.1, 0.2, 2.7, 5.3, 8.1};
+      int  in_reset;
       drain();
       stop_traffic_settings();
-      for (int offset = 0; offset < 10; offset++) begin
-        bit [31:0] first;
-        bit [31:0] second;
+      held_counter_read(10.0);
+      held_counter_read(31.0);
+
+      in_reset = 0;
+      for (int index = 0; index < HELD_PLACES * HELD_KINDS; index++) begin
         bit [31:0] value;
+        bit [31:0] result;
         bit [31:0] merged;
         bit [31:0] cycles;
         bit [15:0] address;
         string     what;
-        real       delay;
+        string     place;
+        bit        ahead;
+        int        anchor;
+        int        order;
         int        m;
-        int        bound;
-        m = offset % n_match;
-        delay = 0.2 + 1.73 * offset;
-        case (offset % 5)
+        real       delay;
+        real       busy_ns;
+        anchor = anchors[index / HELD_KINDS];
+        delay = delays[index / HELD_KINDS];
+        m = (index / HELD_KINDS) % n_match;
+        order = expected_order(anchor, delay, 0);
+        case (anchor)
+          AT_REQUEST: place = $sformatf("%0.1f ns after reg_req rose", delay);
+          AT_ACKNOWLEDGE: place = $sformatf("%0.1f ns after reg_ack rose", delay);
+          default: place = $sformatf("%0.1f ns after reg_req fell", delay);
+        endcase
+
+        case (index % HELD_KINDS)
+          // SNAPSHOT write
           0: begin
-            address = matcher_address(m, REG_WINDOW);
-            value = 32'hC35A_0000 | 32'(offset);
-            what = $sformatf("held request %0d, write of 0x%04h", offset, address);
-            reg_access_across_reset(1, address, value, delay, what, first, second);
-            void'(matcher[m].write(REG_WINDOW, value));
-            check_read(address, value, '1, what);
+            what = $sformatf("held request %0d, write of 0x%04h, uclk reset %s", index, ADDR_SNAPSHOT, place);
+            held_access(1, ADDR_SNAPSHOT, random(), anchor, delay, what, result);
+            reg_read32(ADDR_CYCLE_COUNT, value);
+            while (!held_reset_done) wait_rclk(1);
+            ahead = acknowledged_before(what, order);
+            if (ahead && value != 0) begin
+              fail($sformatf("%s: CYCLE_COUNT 0x%08h, so the snapshot was taken again after the reset", what, value));
+            end else if (!ahead && (value == 0 || value > 32'(int'((held_ack_time - u_rise_time) / uclk_period) + 1))) begin
+              fail($sformatf("%s: CYCLE_COUNT 0x%08h, not from a snapshot after the reset", what, value));
+            end
+            uclk_side_at_reset();
           end
+
+          // CONTROL clear
           1: begin
-            write_horizon(16'h0040 + 16'(offset));
-            what = $sformatf("held request %0d, read of 0x%04h", offset, ADDR_HORIZON);
-            reg_access_across_reset(0, ADDR_HORIZON, random(), delay, what, first, second);
-            if (first !== 32'h0000_0040 + 32'(offset)) fail($sformatf("%s: 0x%08h before the uclk reset", what, first));
-            if (second !== 32'd32) fail($sformatf("%s: 0x%08h after the uclk reset, expected 0x%08h", what, second, 32));
-            check_read(ADDR_ID, id_value(n_match), '1, what);
+            address = matcher_address(m, REG_CONTROL);
+            what = $sformatf("held request %0d, clear of 0x%04h, uclk reset %s", index, address, place);
+            wait_sweep(m);
+            value = CONTROL_CLEAR | 32'h0000_0502;
+            held_access(1, address, value, anchor, delay, what, result);
+            busy_ns = -1.0;
+            for (int polls = 0; polls < 24; polls++) begin
+              reg_read32(address, result);
+              if (!result[16]) begin
+                busy_ns = last_access_start;
+                break;
+              end
+            end
+            while (!held_reset_done) wait_rclk(1);
+            ahead = acknowledged_before(what, order);
+            uclk_side_at_reset();
+            if (busy_ns < 0.0) begin
+              fail($sformatf("%s: the sweep never ends", what));
+            end else begin
+              busy_ns -= u_rise_time;
+              if (ahead && busy_ns > 192.0 * uclk_period) begin
+                fail($sformatf("%s: busy until %0.1f ns after the reset, so the clear ran again", what, busy_ns));
+              end else if (!ahead && busy_ns < 192.0 * uclk_period) begin
+                fail($sformatf("%s: busy only until %0.1f ns after the reset, so the clear was lost", what, busy_ns));
+              end
+              if (!ahead) void'(matcher[m].write(REG_CONTROL, value));
+              matcher[m].sweeping = 0;
+              if ((result & ~CONTROL_CLEAR) !== (matcher[m].read(REG_CONTROL) & ~CONTROL_CLEAR)) begin
+                fail($sformatf("%s: CONTROL reads 0x%08h after the sweep", what, result));
+              end
+            end
           end
+
+          // HORIZON write
           2: begin
-            value = {16'(random()), 16'h0050 + 16'(offset)};
-            what = $sformatf("held request %0d, write of 0x%04h", offset, ADDR_HORIZON);
-            reg_access_across_reset(1, ADDR_HORIZON, value, delay, what, first, second);
-            horizon = value[15:0];
-            check_read(ADDR_HORIZON, {16'd0, horizon}, '1, what);
+            value = {16'(random()), 16'h0050 + 16'(index)};
+            what = $sformatf("held request %0d, write of 0x%04h, uclk reset %s", index, ADDR_HORIZON, place);
+            held_access(1, ADDR_HORIZON, value, anchor, delay, what, result);
+            reg_read32(ADDR_HORIZON, result);
+            while (!held_reset_done) wait_rclk(1);
+            ahead = acknowledged_before(what, order);
+            uclk_side_at_reset();
+            if (!ahead) horizon = value[15:0];
+            if (result !== {16'd0, horizon}) begin
+              fail($sformatf("%s: HORIZON reads 0x%08h, expected 0x%08h", what, result, horizon));
+            end
           end
+
+          // WINDOW write
           3: begin
-            snapshot(merged, cycles);
-            what = $sformatf("held request %0d, read of 0x%04h", offset, ADDR_CYCLE_COUNT);
-            reg_access_across_reset(0, ADDR_CYCLE_COUNT, random(), delay, what, first, second);
-            if (first !== cycles) fail($sformatf("%s: 0x%08h before the uclk reset, expected 0x%08h", what, first, cycles));
-            if (second !== 0) fail($sformatf("%s: 0x%08h after the uclk reset, expected 0", what, second));
-            check_read(ADDR_HORIZON, {16'd0, horizon}, '1, what);
+            address = matcher_address(m, REG_WINDOW);
+            value = 32'hC35A_0000 | 32'(index);
+            what = $sformatf("held request %0d, write of 0x%04h, uclk reset %s", index, address, place);
+            held_access(1, address, value, anchor, delay, what, result);
+            reg_read32(address, result);
+            while (!held_reset_done) wait_rclk(1);
+            ahead = acknowledged_before(what, order);
+            uclk_side_at_reset();
+            if (!ahead) void'(matcher[m].write(REG_WINDOW, value));
+            if (result !== matcher[m].window) begin
+              fail($sformatf("%s: WINDOW reads 0x%08h, expected 0x%08h", what, result, matcher[m].window));
+            end
+          end
+
+          // HORIZON read
+          4: begin
+            write_horizon(16'h0040 + 16'(index));
+            what = $sformatf("held request %0d, read of 0x%04h, uclk reset %s", index, ADDR_HORIZON, place);
+            held_access(0, ADDR_HORIZON, random(), anchor, delay, what, result);
+            while (!held_reset_done) wait_rclk(1);
+            ahead = acknowledged_before(what, order);
+            value = ahead ? {16'd0, horizon} : 32'd32;
+            if (result !== value) fail($sformatf("%s: 0x%08h, expected 0x%08h", what, result, value));
+            uclk_side_at_reset();
           end
+
+          // CYCLE_COUNT read
           default: begin
-            // the snapshot taken again falls between the end of the reset and the second acknowledge
-            what = $sformatf("held request %0d, write of 0x%04h", offset, ADDR_SNAPSHOT);
-            reg_access_across_reset(1, ADDR_SNAPSHOT, random(), delay, what, first, second);
-            bound = int'((held_rise_time - u_rise_time) / uclk_period) + 1;
-            reg_read32(ADDR_CYCLE_COUNT, value);
-            if (value == 0 || value > 32'(bound)) begin
-              fail($sformatf("%s: CYCLE_COUNT 0x%08h, expected 1 to %0d", what, value, bound));
-            end
+            snapshot(merged, cycles);
+            what = $sformatf("held request %0d, read of 0x%04h, uclk reset %s", index, ADDR_CYCLE_COUNT, place);
+            held_access(0, ADDR_CYCLE_COUNT, random(), anchor, delay, what, result);
+            while (!held_reset_done) wait_rclk(1);
+            ahead = acknowledged_before(what, order);
+            value = ahead ? cycles : 32'd0;
+            if (result !== value) fail($sformatf("%s: 0x%08h, expected 0x%08h", what, result, value));
+            uclk_side_at_reset();
           end
         endcase
-        note($sformatf("held request %0d: uclk reset %0.2f ns after reg_ack rose, reg_ack low from %0.2f to %0.2f ns into it",
-                       offset, delay + RCLK_DELAY, held_fall_time - u_fall_time, held_rise_time - u_fall_time));
+        if (held_ack_time > u_fall_time && held_ack_time < u_rise_time) in_reset++;
+        trace($sformatf("%s: acknowledged %s the reset", what, ahead ? "ahead of" : "after"));
       end
+      note($sformatf("held requests: %0d accesses across a uclk reset, %0d acknowledged at the pin while uclk_rst_n was low",
+                     HELD_PLACES * HELD_KINDS, in_reset));
     endtask
 
     // Each reset alone in traffic, at its minimum length
     task test_reset_alone();
       /* verilator no_inline_task */
-      watchdog_ns = 150000.0;
+      watchdog_ns = 180000.0;
       power_on(40'hFF_FFFF_FFFF - 40'd1600);
       reset_programs();
       ack_percent = 50;
@@ -3046,6 +3210,8 @@
       latency_late = 0;
       flight_done = 0;
       flight_ack_time = 0.0;
+      held_reset_done = 1;
+      held_ack_time = 0.0;
       for (int c = 0; c < CORES; c++) begin
         credits[c] = 0;
         send_rate[c] = 0;
--- a/tb/xprop/xprop_tb.sv
+++ b/tb/xprop/xprop_tb.sv
@@ -3,8 +3,8 @@
 
 module xprop_tb;
 
-  localparam real RESET_NS = 400.0;          // above every minimum reset length
   localparam real WATCH_NS = 4000.0;
+  localparam int ORDERS = 6;
 
   // CLOCKS AND TIME BASE
   logic uclk = 0;
@@ -18,6 +18,97 @@
   always #1.0 time_count = time_count + 40'd1;
   wire [39:0] time_gray = time_count ^ (time_count >> 1);
 
+  // ONE BLOCK PER RELEASE ORDER
+  // Every copy starts from unknown state, so each order is a power-on of its own. The last copy
+  // releases all three together, at the minimum length of the uclk reset, the longest.
+  wire [ORDERS:0] ready;
+  wire [31:0]     unknowns [ORDERS+1];
+
+  genvar order;
+  generate
+    for (order = 0; order < ORDERS; order++) begin : g_order
+      xprop_power_up #(
+        .ORDER(order)
+      ) power_up (
+        .uclk(uclk),
+        .evclk(evclk),
+        .rclk(rclk),
+        .time_gray(time_gray),
+        .ready(ready[order]),
+        .unknowns(unknowns[order])
+      );
+    end
+  endgenerate
+
+  xprop_power_up #(
+    .ORDER(0),
+    .GAP_NS(0.0)
+  ) together (
+    .uclk(uclk),
+    .evclk(evclk),
+    .rclk(rclk),
+    .time_gray(time_gray),
+    .ready(ready[ORDERS]),
+    .unknowns(unknowns[ORDERS])
+  );
+
+  // VERDICT
+  initial begin
+    int total;
+    wait (&ready === 1'b1);
+    #(WATCH_NS);
+    total = 0;
+    for (int index = 0; index <= ORDERS; index++) total += unknowns[index];
+    if (total != 0) begin
+      $display("MISS %0d unknown samples of control outputs after reset", total);
+      $fatal(1, "unknown control output");
+    end
+    $display("XPROP PASS: control outputs known for %0.0f ns after reset, for %0d release orders and all together", WATCH_NS,
+             ORDERS);
+    $finish;
+  end
+
+endmodule
+
+module xprop_power_up #(
+  parameter int  ORDER = 0,
+  parameter real GAP_NS = 30.0
+) (
+  input               uclk,
+  input               evclk,
+  input               rclk,
+  input        [39:0] time_gray,
+  output logic        ready,
+  output logic [31:0] unknowns
+);
+
+  // RESETS
+  // All three are asserted from time zero with every clock running. The first to be released
+  // goes at its minimum length and the others follow it GAP_NS apart.
+  localparam int UCLK = 0;
+  localparam int EVCLK = 1;
+  localparam int RCLK = 2;
+  localparam real OFFSET_NS = 0.13;          // keeps the releases off the clock edges
+
+  localparam int SEQUENCE [6][3] = '{'{UCLK, EVCLK, RCLK}, '{UCLK, RCLK, EVCLK}, '{EVCLK, UCLK, RCLK},
+                                      '{EVCLK, RCLK, UCLK}, '{RCLK, UCLK, EVCLK}, '{RCLK, EVCLK, UCLK}};
+  localparam real MINIMUM_NS [3] = '{24 * 0.9375, 16 * 1.25, 4 * 5.0};
+  localparam string NAMES [3] = '{"uclk", "evclk", "rclk"};
+
+  function automatic real release_time(int domain);
+    real first;
+    first = MINIMUM_NS[SEQUENCE[ORDER][0]] + OFFSET_NS;
+    for (int position = 0; position < 3; position++) begin
+      if (SEQUENCE[ORDER][position] == domain) return first + GAP_NS * position;
+    end
+    return first;
+  endfunction
+
+  function automatic string order_text();
+    if (GAP_NS == 0.0) return "together";
+    return $sformatf("%s, %s, %s", NAMES[SEQUENCE[ORDER][0]], NAMES[SEQUENCE[ORDER][1]], NAMES[SEQUENCE[ORDER][2]]);
+  endfunction
+
   // PORTS
   // Every input is driven to a known value from time zero.
   logic          uclk_rst_n = 0;
@@ -67,29 +158,30 @@
   );
 
   // WATCH
-  // From the release of the resets on, each control output is sampled at both edges of its clock.
-  bit watching = 0;
-  int unknowns = 0;
+  // Each control output is sampled at both edges of its clock from the release of its own
+  // domain's reset on, and scan_out once every domain is out of reset.
+  int count = 0;
+  assign unknowns = count;
 
-  task automatic look(string name, logic [15:0] value);
+  task automatic look(bit watching, string name, logic [15:0] value);
     if (watching && $isunknown(value)) begin
-      unknowns++;
-      if (unknowns <= 10) $display("[%0t] %s is %b", $time, name, value);
+      count++;
+      if (count <= 4) $display("[%0t] release %s: %s is %b", $time, order_text(), name, value);
     end
   endtask
 
   always @(uclk) begin
-    look("trig_irq", trig_irq);
-    look("trig_record_valid", {15'd0, trig_record_valid});
-    look("scan_out", scan_out);
+    look(uclk_rst_n, "trig_irq", trig_irq);
+    look(uclk_rst_n, "trig_record_valid", {15'd0, trig_record_valid});
+    look(uclk_rst_n && evclk_rst_n && rclk_rst_n, "scan_out", scan_out);
   end
-  always @(evclk) look("ev_credit", ev_credit);
-  always @(rclk) look("reg_ack", {15'd0, reg_ack});
+  always @(evclk) look(evclk_rst_n, "ev_credit", ev_credit);
+  always @(rclk) look(rclk_rst_n, "reg_ack", {15'd0, reg_ack});
 
   // TRAFFIC
-  // A register write and read and one packet on each port after the reset, so that the
-  // outputs are watched while the logic behind them works as well as at rest. A port that
-  // does not answer is noted and left, since the verdict rests on the unknowns alone.
+  // A register write and read and one packet on each port once all three resets are released,
+  // so that the outputs are watched while the logic behind them works as well as at rest. A port
+  // that does not answer is noted and left, since the verdict rests on the unknowns alone.
   task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
     @(posedge rclk);
     reg_write <= write;
@@ -98,7 +190,7 @@
     reg_req <= 1'b1;
     for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
       if (wait_cycles > 200) begin
-        $display("no acknowledge at address %h", address);
+        $display("release %s: no acknowledge at address %h", order_text(), address);
         break;
       end
       @(posedge rclk);
@@ -106,7 +198,7 @@
     reg_req <= 1'b0;
     for (int wait_cycles = 0; reg_ack !== 1'b0; wait_cycles++) begin
       if (wait_cycles > 200) begin
-        $display("acknowledge stays high at address %h", address);
+        $display("release %s: acknowledge stays high at address %h", order_text(), address);
         break;
       end
       @(posedge rclk);
@@ -123,11 +215,21 @@
   end
 
   initial begin
-    #(RESET_NS);
-    uclk_rst_n = 1;
-    evclk_rst_n = 1;
-    rclk_rst_n = 1;
-    watching = 1;
+    ready = 0;
+    fork
+      begin
+        #(release_time(UCLK));
+        uclk_rst_n = 1;
+      end
+      begin
+        #(release_time(EVCLK));
+        evclk_rst_n = 1;
+      end
+      begin
+        #(release_time(RCLK));
+        rclk_rst_n = 1;
+      end
+    join
 
     access(1, 16'h0001, 32'd40);
     access(0, 16'h0000, 32'd0);
@@ -136,7 +238,7 @@
         @(posedge evclk);
       end
       if (credits[core] == 0) begin
-        $display("core %0d gets no credit", core);
+        $display("release %s: core %0d gets no credit", order_text(), core);
         continue;
       end
       @(posedge evclk);
@@ -145,14 +247,9 @@
       @(posedge evclk);
       ev_valid[core] <= 1'b0;
     end
-
-    #(WATCH_NS);
-    if (unknowns != 0) begin
-      $display("MISS %0d unknown samples of control outputs after reset", unknowns);
-      $fatal(1, "unknown control output");
-    end
-    $display("XPROP PASS: control outputs known for %0.0f ns after reset", WATCH_NS);
-    $finish;
+    $display("[%0t] release %s: resets released at %0.2f, %0.2f and %0.2f ns, traffic done", $time, order_text(),
+             release_time(SEQUENCE[ORDER][0]), release_time(SEQUENCE[ORDER][1]), release_time(SEQUENCE[ORDER][2]));
+    ready = 1;
   end
 
 endmodule
