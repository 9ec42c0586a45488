diff -ruN a/rtl/smem_config_core.sv b/rtl/smem_config_core.sv
--- a/rtl/smem_config_core.sv
+++ b/rtl/smem_config_core.sv
@@ -1,7 +1,9 @@
 // Core side of the configuration crossing. The transfer copy is captured on
 // the synchronized request and acknowledged at once; a copy that differs
-// from the applied one, or any copy after a core reset, is applied once the
-// queues, the lane-group register and the pass register are empty.
+// from the applied one is applied once the queues, the lane-group register
+// and the pass register are empty. After a core reset the first copy is
+// acknowledged and dropped, and the reload request stays up until the next
+// one has been applied, so the core opens with the fabric side's values.
 module smem_config_core #(
   parameter int BANKS = 32
 ) (
@@ -24,6 +26,7 @@
   logic       waiting_next;
   logic       reload_next;
   logic       apply;
+  logic       stale_copy;
   logic [7:0] captured;
   logic [7:0] applied;
   logic [3:1] captured_mode;
@@ -39,7 +42,9 @@
   // without a synchronizer of its own.
   assign capture = request_sync && !acknowledge;
   assign apply = waiting && drained && !capture;
-  assign waiting_next = capture ? ((transfer_copy != applied) || reload) : (waiting && !apply);
+  // The fabric side may have sampled the first copy after a core reset
+  // before the reset ended, as it sees our reload request in reset.
+  assign waiting_next = capture ? (!stale_copy && ((transfer_copy != applied) || reload)) : (waiting && !apply);
   assign reload_next = reload && !apply;
   assign hold_next = waiting_next || reload_next;
 
@@ -54,6 +59,7 @@
       acknowledge <= 1'b0;
       waiting <= 1'b0;
       reload <= 1'b1;
+      stale_copy <= 1'b1;
       busy <= 1'b1;
       captured <= {2'd0, 6'(BANKS / 2)};
       applied <= {2'd0, 6'(BANKS / 2)};
@@ -62,6 +68,7 @@
       acknowledge <= request_sync;
       waiting <= waiting_next;
       reload <= reload_next;
+      stale_copy <= stale_copy && !capture;
       busy <= hold_next;
       if (capture) begin
         captured <= transfer_copy;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -205,8 +205,43 @@
    * - ``+test=reset_config +seed=1``, outside the sign-off runs
      - CARVE and SWIZZLE written during a core reset, with requests that tell
        the old and new values apart waiting at the port through the reset
-     - every request after the reset uses the values written; fails (see
-       Misses)
+     - every request after the reset uses the values written; release 1.0
+       fails it (see Misses)
+   * - ``+test=reset_config_last_cycle +seed=1``, release 1.1
+     - four core resets, each with a write of CARVE or SWIZZLE whose data
+       phase ends at the last ``HCLK`` edge before ``core_rst_n`` rises, and
+       the release 0.1 to 1.5 ns after that edge; eight requests that tell
+       the two states apart wait through each reset
+     - every request after the reset uses the value written; STATUS reads
+       0x3 in the reset and from the release until both ports have opened,
+       and ``CFG_BUSY`` clears only after that
+   * - ``+test=reset_config_handover +seed=1``, release 1.1
+     - thirteen core resets, each with CARVE written in the reset and a
+       write of SWIZZLE that ends 3 to 19 fabric edges after the release
+     - no request uses the values from before the reset; the requests that
+       use the reset's values and those that use the later write are split
+       by an edge at which both ports are closed; over the thirteen resets
+       the later write reaches the core both with the hand-over and after it
+   * - ``+test=reset_config_fabric_reset +seed=1``, release 1.1
+     - a fabric reset inside a core reset, with CARVE and SWIZZLE written ten
+       fabric cycles after it, and again without the write
+     - requests after the core reset use the values written after the fabric
+       reset, or the reset values without the write; STATUS as in
+       ``reset_config_last_cycle``
+   * - ``+test=reset_config_back_to_back +seed=1``, release 1.1
+     - two writes on consecutive fabric edges (CARVE then SWIZZLE, SWIZZLE
+       then CARVE, or CARVE twice), the second in the last fabric cycle of
+       the reset
+     - requests after the reset use both writes, never the first alone
+   * - ``+test=reset_config_first_request +seed=1``, release 1.1
+     - a write in the reset, then a load or a store and a fill offered in the
+       first core cycle after the reset ends, from the second edge after the
+       release on
+     - neither is taken at the third edge, and both use the value written
+
+The five release 1.1 runs write 16 core cycles into the reset, after
+release 1.0 has sent its copy of the registers, and allow the ports 300
+cycles after the release to open.
 
 The directed cases of the stores run:
 
@@ -294,7 +329,10 @@
 ``reset_config`` in the simulator, and write ``build/bench/32/summary.txt``
 and ``build/bench/16/summary.txt``. The two simulators order the processes
 that wake at one edge differently, so one seed gives slightly different
-traffic and cycle counts in each.
+traffic and cycle counts in each. The release 1.1 runs are not in the
+table below. ``make eco-bench-32`` and ``make eco-bench-16`` run them with
+every other run and write ``build/eco/bench/32/summary.txt`` and
+``build/eco/bench/16/summary.txt``.
 
 .. list-table::
    :header-rows: 1
@@ -402,3 +440,7 @@
 ``req_ready`` and ``fill_ready`` low until it is applied, so the bench
 takes the values written before the release. The run is kept out of the
 sign-off runs, and the make targets list it as a miss.
+
+Release 1.1 passes ``reset_config`` and its five own runs at both sizes.
+``make eco-bench-frozen-rtl-16`` and ``-32`` run these six on the release 1.0
+RTL, where each must fail.
diff -ruN a/tb/smem_tb.sv b/tb/smem_tb.sv
--- a/tb/smem_tb.sv
+++ b/tb/smem_tb.sv
@@ -2365,8 +2365,14 @@
   // Releases the core reset in mid-cycle. Store data is taken again from the
   // third edge after the release, so st_ready must rise at exactly that edge.
   task automatic release_core_reset();
-    #(period_ns * 0.6);
+    release_core_reset_after(period_ns * 0.6);
+  endtask
+
+  task automatic release_core_reset_after(real delay);
+    #(delay);
     core_rst_n = 1'b1;
+    released_at = cycle;
+    released_hclk = hclk_cycle;
     model.restart_core(cycle);
     for (int edge_count = 1; edge_count <= 3; edge_count++) begin
       @(posedge core_clk);
@@ -2542,8 +2548,8 @@
     quiesce();
   endtask
 
-  // Kept out of the sign-off runs, since the block fails it. The make
-  // targets list it as a miss.
+  // Kept out of the sign-off runs, which hold release 1.0, and that release
+  // fails it.
   task automatic test_reset_config();
     write_config(scaled_carve(12), 1);
     write_during_core_reset();
@@ -2551,6 +2557,320 @@
     quiesce();
   endtask
 
+  // Configuration after a core reset
+
+  // Release 1.0 sends a copy early in the reset, so the writes of these runs
+  // come after the first 16 cycles of it.
+  localparam int RESET_WRITE_CYCLES = 16;
+
+  // A write task returns 0.1 ns after the fabric edge that ends its data
+  // phase. The core is released this long after that, ahead of the next
+  // fabric edge.
+  real release_delays [4] = '{0.0, 0.45, 0.9, 1.4};
+
+  longint ports_opened;
+  longint released_at;
+  longint released_hclk;
+
+  // Asserts the core reset in mid-cycle on a drained core and queues
+  // requests that tell the planned states apart, to wait through the reset.
+  task automatic enter_core_reset(int requests);
+    wait_drained();
+    set_traffic(0, 0, 0, 100);
+    #(period_ns * 0.3);
+    core_rst_n = 1'b0;
+    core_resets++;
+    model.core_reset(cycle);
+    flush_core = 1;
+    @(posedge core_clk);
+    wait_flushed();
+    repeat (requests) send(gen.distinguishing(planned, 40));
+    wait_cycles(RESET_WRITE_CYCLES);
+  endtask
+
+  task automatic expect_status_reset(string what);
+    logic [31:0] value;
+    ahb_read(STATUS, value);
+    if (value[1:0] !== 2'b11) fail($sformatf("%s: STATUS 0x%0h in a core reset, expected CFG_BUSY and CORE_IDLE set", what, value));
+  endtask
+
+  // From the release on, STATUS must read 0x3 until both ports have opened,
+  // and CFG_BUSY clears only after that.
+  task automatic expect_status_after_release(string what);
+    logic [31:0] value;
+    ports_opened = -1;
+    fork
+      begin
+        while (!(req_ready === 1'b1 && fill_ready === 1'b1)) begin
+          @(posedge core_clk);
+          #(period_ns * 0.1);
+        end
+        ports_opened = cycle;
+      end
+    join_none
+    for (int i = 0; i < 100; i++) begin
+      ahb_read(STATUS, value);
+      if (ports_opened < 0 && value[1:0] !== 2'b11) begin
+        fail($sformatf("%s: STATUS 0x%0h after the core reset with the ports still closed, expected 0x3", what, value));
+        return;
+      end
+      if (value[0] === 1'b0) break;
+    end
+    if (value[0] !== 1'b0) fail($sformatf("%s: CFG_BUSY still set 100 reads after the core reset", what));
+    $display("%s: ports open %0d core cycles after the release, CFG_BUSY read 0 at fabric cycle %0d after it",
+             what, ports_opened - released_at, hclk_cycle - released_hclk);
+    wait_applied();
+  endtask
+
+  function automatic void expect_latest(string what, int unsigned carve, int unsigned swizzle);
+    if (model.latest().carve != carve || model.latest().swizzle != swizzle || !model.settled()) begin
+      fail($sformatf("%s: %s, expected CARVE=%0d SWIZZLE=%0d applied", what, model.latest().image(), carve, swizzle));
+    end
+  endfunction
+
+  // One write in the last fabric cycle of the reset, CARVE and SWIZZLE in
+  // turn
+  task automatic test_reset_config_last_cycle();
+    int unsigned carve;
+    int unsigned swizzle;
+    logic [31:0] value;
+    write_config(scaled_carve(12), 1);
+    foreach (release_delays[i]) begin
+      carve = (i % 2 == 1) ? model.latest().carve : (i == 0) ? scaled_carve(20) : scaled_carve(8);
+      swizzle = (i % 2 == 0) ? model.latest().swizzle : (model.latest().swizzle + 1) % 4;
+      plan_current();
+      plan(carve, swizzle);
+      enter_core_reset(8);
+      expect_status_reset("write in the last fabric cycle");
+      ahb_read(CARVE, value);
+      ahb_read(SWIZZLE, value);
+      if (i % 2 == 0) ahb_write(CARVE, carve);
+      else ahb_write(SWIZZLE, swizzle);
+      release_core_reset_after(release_delays[i]);
+      expect_status_after_release("write in the last fabric cycle");
+      wait_drained();
+      $display("write in the last fabric cycle, core released %.2f ns after the edge that ends it: %s",
+               release_delays[i] + 0.1, model.latest().image());
+      expect_latest("write in the last fabric cycle", carve, swizzle);
+    end
+    sweep_memory(0);
+    quiesce();
+  endtask
+
+  // A write in the reset, then another that ends 3 to 19 fabric edges after
+  // the release. Requests that use the first must come before an edge with
+  // both ports closed and all that use the second.
+  task automatic test_reset_config_handover();
+    int gaps [13] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16};
+    int unsigned first_carve;
+    int unsigned second_swizzle;
+    int first_index;
+    int second_index;
+    int used_first;
+    int used_second;
+    int taken_along;
+    int applied_later;
+    longint write_edge;
+    taken_along = 0;
+    applied_later = 0;
+    write_config(scaled_carve(12), 1);
+    foreach (gaps[i]) begin
+      first_carve = (i % 2 == 0) ? scaled_carve(20) : scaled_carve(8);
+      second_swizzle = (model.latest().swizzle + 1 + i % 3) % 4;
+      plan_current();
+      plan(first_carve, model.latest().swizzle);
+      plan(first_carve, second_swizzle);
+      enter_core_reset(8);
+      ahb_write(CARVE, first_carve);
+      first_index = model.latest_index();
+      wait_cycles(4);
+      watch_switch();
+      fork
+        release_core_reset();
+        begin
+          repeat (gaps[i]) @(posedge HCLK);
+          ahb_write(SWIZZLE, second_swizzle);
+          write_edge = hclk_cycle - released_hclk;
+        end
+      join
+      second_index = model.latest_index();
+      wait_ready(300);
+      wait_applied();
+      repeat (6) send(gen.distinguishing(planned, 40));
+      wait_drained();
+      used_first = 0;
+      used_second = 0;
+      foreach (switch_requests[j]) begin
+        if (switch_requests[j].config_sure && switch_requests[j].config_index == first_index) used_first++;
+        if (switch_requests[j].config_sure && switch_requests[j].config_index == second_index) used_second++;
+      end
+      $display("write ending at fabric edge %0d after the release: %0d requests used the values of the reset, %0d the later write",
+               write_edge, used_first, used_second);
+      if (used_first > 0) begin
+        applied_later++;
+        expect_closed_switch("write in the hand-over", first_index, second_index);
+      end else begin
+        taken_along++;
+        switch_watch = 0;
+      end
+      expect_latest("write in the hand-over", first_carve, second_swizzle);
+    end
+    if (taken_along == 0 || applied_later == 0) begin
+      fail($sformatf("bench: the later write reached the core in the hand-over %0d times and after it %0d times, both expected",
+                     taken_along, applied_later));
+    end
+    sweep_memory(0);
+    quiesce();
+  endtask
+
+  // A fabric reset inside a core reset, with a write after it and without
+  task automatic test_reset_config_fabric_reset();
+    int unsigned carve;
+    logic [31:0] value;
+    carve = scaled_carve(20);
+    write_config(scaled_carve(12), 1);
+    for (int round = 0; round < 2; round++) begin
+      plan_current();
+      plan(carve_reset(), SWIZZLE_RESET);
+      if (round == 0) plan(carve, 2);
+      enter_core_reset(8);
+      expect_status_reset("fabric reset in a core reset");
+
+      @(posedge HCLK);
+      #0.6;
+      HRESETn = 1'b0;
+      fabric_resets++;
+      ahb_carve = carve_reset();
+      ahb_swizzle = SWIZZLE_RESET;
+      repeat (4) @(posedge HCLK);
+      #0.5;
+      HRESETn = 1'b1;
+      model.fabric_reset(cycle);
+
+      // Release 1.0 starts sending the defaults within five fabric cycles.
+      repeat (10) @(posedge HCLK);
+      if (round == 0) write_config(carve, 2, 0);
+      ahb_read(CARVE, value);
+      ahb_read(SWIZZLE, value);
+      expect_status_reset("fabric reset in a core reset");
+      wait_cycles(4);
+      release_core_reset();
+      expect_status_after_release("fabric reset in a core reset");
+      wait_drained();
+      $display("fabric reset in a core reset, %s: %s", round == 0 ? "write after it" : "no write", model.latest().image());
+      if (round == 0) expect_latest("fabric reset in a core reset", carve, 2);
+      else expect_latest("fabric reset in a core reset", carve_reset(), SWIZZLE_RESET);
+      write_config(scaled_carve(12), 1);
+    end
+    sweep_memory(0);
+    quiesce();
+  endtask
+
+  // Two writes on consecutive fabric edges, the second in the last fabric
+  // cycle of the reset. Requests must see neither the old state nor the
+  // half-changed one.
+  task automatic test_reset_config_back_to_back();
+    smem_ahb_op ops [$];
+    smem_ahb_op op;
+    bit [11:0] first_address;
+    bit [11:0] second_address;
+    int unsigned first_value;
+    int unsigned second_value;
+    int unsigned carve;
+    int unsigned swizzle;
+    write_config(scaled_carve(12), 1);
+    foreach (release_delays[i]) begin
+      carve = (i % 2 == 0) ? scaled_carve(24) : scaled_carve(8);
+      swizzle = (model.latest().swizzle + 1 + i % 3) % 4;
+      plan_current();
+      case (i % 3)
+        0: begin
+          first_address = CARVE;
+          first_value = carve;
+          second_address = SWIZZLE;
+          second_value = swizzle;
+          plan(carve, model.latest().swizzle);
+        end
+        1: begin
+          first_address = SWIZZLE;
+          first_value = swizzle;
+          second_address = CARVE;
+          second_value = carve;
+          plan(model.latest().carve, swizzle);
+        end
+        default: begin
+          first_address = CARVE;
+          first_value = scaled_carve(20);
+          second_address = CARVE;
+          second_value = carve;
+          swizzle = model.latest().swizzle;
+          plan(first_value, swizzle);
+        end
+      endcase
+      plan(carve, swizzle);
+      enter_core_reset(8);
+      ops.delete();
+      op = new(1, first_address, first_value);
+      ops.push_back(op);
+      op = new(1, second_address, second_value);
+      ops.push_back(op);
+      ahb_execute(ops);
+      release_core_reset_after(release_delays[i]);
+      expect_status_after_release("back-to-back writes in a core reset");
+      wait_drained();
+      $display("back-to-back writes of 0x%03h and 0x%03h in a core reset, core released %.2f ns after the edge that ends the second: %s",
+               first_address, second_address, release_delays[i] + 0.1, model.latest().image());
+      expect_latest("back-to-back writes in a core reset", carve, swizzle);
+    end
+    sweep_memory(0);
+    quiesce();
+  endtask
+
+  // A load or a store, and a fill, offered in the first core cycle after the
+  // reset ends, after a write in the reset. Neither may be taken at the next
+  // edge, and both must use the values written.
+  task automatic test_reset_config_first_request();
+    smem_request first;
+    smem_fill f;
+    int unsigned carve;
+    write_config(scaled_carve(12), 1);
+    for (int round = 0; round < 4; round++) begin
+      carve = (round % 2 == 0) ? scaled_carve(20) : scaled_carve(8);
+      plan_current();
+      plan(carve, (round + 2) % 4);
+      enter_core_reset(0);
+      write_config(carve, (round + 2) % 4, 0);
+      wait_cycles(4);
+
+      // The core leaves reset at the second edge after the release. The
+      // request and fill are queued after the first, so that the drivers
+      // raise both valids at the second.
+      #(period_ns * 0.6);
+      core_rst_n = 1'b1;
+      released_at = cycle;
+      model.restart_core(cycle);
+      @(posedge core_clk);
+      #(period_ns * 0.1);
+      first = gen.distinguishing(planned, round % 2 == 0 ? 0 : 100);
+      send(first, BEATS_AHEAD);
+      f = gen.random_fill(0);
+      send_fill(f);
+      @(posedge core_clk);
+      #(period_ns * 0.1);
+      if (req_valid !== 1'b1 || fill_valid !== 1'b1) fail("bench: request and fill not offered in the first cycle after the core reset");
+      @(posedge core_clk);
+      #(period_ns * 0.1);
+      if (taken_at(first) >= 0 || fill_taken_at.exists(fills_queued - 1)) fail("request or fill taken at the edge that ends the first cycle after the core reset");
+      wait_ready(300);
+      wait_drained();
+      $display("request offered in the first cycle after the core reset: accepted %0d cycles after the release with %s",
+               taken_at(first) - released_at, model.latest().image());
+      expect_latest("request in the first cycle after the reset", carve, (round + 2) % 4);
+    end
+    sweep_memory(0);
+    quiesce();
+  endtask
+
   task automatic test_fabric_reset();
     smem_ahb_op ops [$];
     smem_ahb_op op;
@@ -2765,6 +3085,11 @@
       "fabric_reset": test_fabric_reset();
       "random": test_random();
       "reset_config": test_reset_config();
+      "reset_config_last_cycle": test_reset_config_last_cycle();
+      "reset_config_handover": test_reset_config_handover();
+      "reset_config_fabric_reset": test_reset_config_fabric_reset();
+      "reset_config_back_to_back": test_reset_config_back_to_back();
+      "reset_config_first_request": test_reset_config_first_request();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
