diff -ruN a/rtl/smem_counter_crossing.sv b/rtl/smem_counter_crossing.sv
--- a/rtl/smem_counter_crossing.sv
+++ b/rtl/smem_counter_crossing.sv
@@ -30,6 +30,9 @@
     end
   end
 
+  one_bit_per_edge: assert property (@(posedge core_clk) $countones(gray ^ $past(gray)) <= 1)
+    else $error("%m: Gray count changed in more than one bit");
+
   // fabric side
   smem_sync #(
     .WIDTH (WIDTH)
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -202,6 +202,31 @@
        then applied, counters and traffic go on; the write whose address
        phase is sampled at the first edge after the release is ignored, as
        the slave leaves reset at the second edge, so CARVE reads back 16
+   * - ``+test=fabric_reset_reads +seed=1``
+     - CARVE at 32 (16 at ``BANKS`` = 16), 6 dropped fills and 11 4-byte
+       loads with lane 0 off its word, then six fabric resets of 3 to 8
+       fabric cycles on an idle core with ``core_rst_n`` high. Each is
+       followed by 12 back-to-back reads from the first transfer the slave
+       takes, whose address phase is sampled at the third ``HCLK`` edge
+       after ``HRESETn`` rises. The reads alternate between the two counters
+       after three of the resets and read STATUS after the other three.
+     - ``FILL_DROPS`` reads 6 and ``LANE_ERRORS`` 11 in every read, and
+       ``CORE_IDLE`` is set in every STATUS read. Release 1.1 fails it,
+       since both counters and ``CORE_IDLE`` read 0 in the reads sampled at
+       the third and fourth edges.
+   * - ``+test=core_reset_counts +seed=1``
+     - five core resets of 1 to 10 core cycles with ``HRESETn`` high, the
+       counters held at values whose Gray codes have two or more bits set
+       (2 and 5, then 5 and 11, 11 and 2, 6 and 10, 10 and 6). 40
+       back-to-back reads of ``FILL_DROPS`` and ``LANE_ERRORS`` in turn run
+       from before each reset to about 60 cycles after it, and new drops and
+       errors follow once the ports are open.
+     - every read returns the value before the reset or 0, and no read
+       returns the old value after one has returned 0. Both counters read 0
+       before the reads end, and then count the new drops and errors from
+       0. Zero-delay simulation cannot read a mixed Gray code, so the
+       Gray register's assertion ``one_bit_per_edge`` fails any edge that
+       changes two of its bits, which release 1.1 does at the first reset.
    * - ``+test=reset_config +seed=1``, outside the sign-off runs
      - CARVE and SWIZZLE written during a core reset, with requests that tell
        the old and new values apart waiting at the port through the reset
diff -ruN a/tb/smem_stimulus.sv b/tb/smem_stimulus.sv
--- a/tb/smem_stimulus.sv
+++ b/tb/smem_stimulus.sv
@@ -89,6 +89,7 @@
     bit ignored;
     logic [31:0] rdata;
     longint done_cycle;
+    longint address_hclk;
 
     function new(bit write = 0, bit [11:0] addr = 0, bit [31:0] data = 0);
       this.write = write;
diff -ruN a/tb/smem_tb.sv b/tb/smem_tb.sv
--- a/tb/smem_tb.sv
+++ b/tb/smem_tb.sv
@@ -741,6 +741,7 @@
       if (sampled_ready === 1'b1) begin
         if (address_op != null) begin
           data_op = address_op;
+          data_op.address_hclk = hclk_cycle + 1;
           address_op = null;
           if (sampled_reset_n !== 1'b1) data_op.ignored = 1;
           ahb_next_wdata = data_op.write ? data_op.data : stimulus_rng.next();
@@ -2960,6 +2961,214 @@
     quiesce();
   endtask
 
+  // Counters across resets
+
+  // Fills on the scratchpad side and 4-byte loads with lane 0 off its word
+  task automatic make_counts(int drops, int errors);
+    smem_request r;
+    repeat (drops) send_fill(gen.random_fill(100));
+    repeat (errors) begin
+      r = gen.linear_random(0, 2);
+      r.addr[0] = r.addr[0] + stimulus_rng.between(1, 3);
+      send(r);
+    end
+    wait_drained();
+  endtask
+
+  task automatic expect_counts(int unsigned drops, int unsigned errors);
+    logic [31:0] value;
+    string text;
+    wait_drained();
+    wait_cycles(104);
+    text = model.commit_all_fills(cycle);
+    if (text != "") fail(text);
+    if (model.fill_drops != drops || model.lane_errors != errors) begin
+      fail($sformatf("bench: model counts %0d drops and %0d errors, expected %0d and %0d",
+                     model.fill_drops, model.lane_errors, drops, errors));
+    end
+    ahb_read(FILL_DROPS, value);
+    if (value !== drops) fail($sformatf("FILL_DROPS: expected %0d, read %0d", drops, value));
+    ahb_read(LANE_ERRORS, value);
+    if (value !== errors) fail($sformatf("LANE_ERRORS: expected %0d, read %0d", errors, value));
+  endtask
+
+  function automatic string register_name(bit [11:0] addr);
+    case (addr)
+      STATUS: return "STATUS";
+      FILL_DROPS: return "FILL_DROPS";
+      LANE_ERRORS: return "LANE_ERRORS";
+      default: return $sformatf("0x%03h", addr);
+    endcase
+  endfunction
+
+  localparam int FABRIC_RESET_READS = 12;
+
+  // Pulls HRESETn low for length fabric edges and reads first and second in
+  // turn, back to back, from the first transfer the slave takes. The slave
+  // leaves reset at the second edge after the release, so that transfer is
+  // the one sampled at the third edge.
+  task automatic read_after_fabric_reset(int length, bit [11:0] first, bit [11:0] second,
+                                         output smem_ahb_op reads [$], output longint released);
+    smem_ahb_op op;
+    reads.delete();
+    for (int i = 0; i < FABRIC_RESET_READS; i++) begin
+      op = new(0, (i % 2 == 0) ? first : second);
+      reads.push_back(op);
+    end
+
+    @(posedge HCLK);
+    #0.6;
+    HRESETn = 1'b0;
+    fabric_resets++;
+    ahb_carve = carve_reset();
+    ahb_swizzle = SWIZZLE_RESET;
+    repeat (length) @(posedge HCLK);
+    #0.5;
+    HRESETn = 1'b1;
+    released = hclk_cycle;
+    model.fabric_reset(cycle);
+
+    // the first address phase goes out after the second edge
+    @(posedge HCLK);
+    #0.2;
+    ahb_execute(reads);
+    foreach (reads[i]) begin
+      if (reads[i].address_hclk != released + 3 + i) begin
+        fail($sformatf("bench: read %0d after the fabric reset sampled at fabric edge %0d after the release, expected %0d",
+                       i, reads[i].address_hclk - released, 3 + i));
+      end
+    end
+  endtask
+
+  localparam int HELD_DROPS = 6;
+  localparam int HELD_ERRORS = 11;
+
+  task automatic test_fabric_reset_reads();
+    int lengths [6] = '{3, 8, 5, 4, 7, 6};
+    smem_ahb_op reads [$];
+    longint released;
+    bit [31:0] expected;
+
+    write_config(scaled_carve(32), 0);
+    set_traffic(0, 0, 0, 100);
+    make_counts(HELD_DROPS, HELD_ERRORS);
+    expect_counts(HELD_DROPS, HELD_ERRORS);
+
+    // counters in even rounds, STATUS in odd ones
+    foreach (lengths[round]) begin
+      if (round > 0) write_config(scaled_carve(32), 0);
+      wait_cycles(20);
+      if (round % 2 == 0) begin
+        read_after_fabric_reset(lengths[round], FILL_DROPS, LANE_ERRORS, reads, released);
+        foreach (reads[i]) begin
+          expected = (reads[i].addr == FILL_DROPS) ? HELD_DROPS : HELD_ERRORS;
+          if (reads[i].rdata !== expected) begin
+            fail($sformatf("fabric reset of %0d cycles: %s read %0d, address phase at fabric edge %0d after the release, expected %0d",
+                           lengths[round], register_name(reads[i].addr), reads[i].rdata,
+                           reads[i].address_hclk - released, expected));
+          end
+        end
+      end else begin
+        read_after_fabric_reset(lengths[round], STATUS, STATUS, reads, released);
+        foreach (reads[i]) begin
+          if (reads[i].rdata[1] !== 1'b1) begin
+            fail($sformatf("fabric reset of %0d cycles: STATUS 0x%0h, address phase at fabric edge %0d after the release, CORE_IDLE clear on an idle core",
+                           lengths[round], reads[i].rdata, reads[i].address_hclk - released));
+          end
+        end
+      end
+      wait_applied();
+    end
+    expect_counts(HELD_DROPS, HELD_ERRORS);
+  endtask
+
+  localparam int CORE_RESET_READS = 40;
+
+  function automatic longint first_zero(smem_ahb_op reads [$], int parity);
+    foreach (reads[i]) begin
+      if (i % 2 == parity && reads[i].rdata === 0) return reads[i].address_hclk;
+    end
+    return -1;
+  endfunction
+
+  // Pulses of one and two cycles are shorter than a clean reset needs. They
+  // are kept because the synchronizer asserts at once and releases two edges
+  // later, so the counters still clear.
+  task automatic test_core_reset_counts();
+    int lengths [5] = '{1, 4, 10, 2, 7};
+    // Gray codes of two or more bits, so that the clear changes several at once
+    int drops [6] = '{2, 5, 11, 6, 10, 3};
+    int errors [6] = '{5, 11, 2, 10, 6, 1};
+    smem_ahb_op reads [$];
+    smem_ahb_op op;
+    longint asserted;
+    int unsigned held;
+    bit zero_seen [2];
+    logic [31:0] value;
+
+    set_traffic(0, 0, 0, 100);
+    make_counts(drops[0], errors[0]);
+    expect_counts(drops[0], errors[0]);
+
+    foreach (lengths[round]) begin
+      reads.delete();
+      for (int i = 0; i < CORE_RESET_READS; i++) begin
+        op = new(0, (i % 2 == 0) ? FILL_DROPS : LANE_ERRORS);
+        reads.push_back(op);
+      end
+
+      // reads from before the reset to some 60 cycles after it, with the
+      // assertion at a different phase in each round
+      fork
+        ahb_execute(reads);
+        begin
+          repeat (3 + round % 3) @(posedge HCLK);
+          repeat (1 + round % 2) @(posedge core_clk);
+          #(period_ns * 0.3);
+          core_rst_n = 1'b0;
+          asserted = hclk_cycle;
+          core_resets++;
+          model.core_reset(cycle);
+          flush_core = 1;
+          repeat (lengths[round]) @(posedge core_clk);
+          release_core_reset();
+          wait_ready(300);
+        end
+      join
+      if (reads[0].address_hclk >= asserted || reads[CORE_RESET_READS - 1].address_hclk < released_hclk + 28) begin
+        fail("bench: the counter reads do not span the core reset and 56 core cycles after it");
+      end
+
+      zero_seen = '{0, 0};
+      foreach (reads[i]) begin
+        held = (i % 2 == 0) ? drops[round] : errors[round];
+        value = reads[i].rdata;
+        if (value === 0) begin
+          zero_seen[i % 2] = 1;
+        end else if (value !== held) begin
+          fail($sformatf("core reset of %0d cycles: %s read %0d, address phase at fabric edge %0d after the assertion, expected %0d or 0",
+                         lengths[round], register_name(reads[i].addr), value, reads[i].address_hclk - asserted, held));
+        end else if (zero_seen[i % 2]) begin
+          fail($sformatf("core reset of %0d cycles: %s read %0d, address phase at fabric edge %0d after the assertion, after it had read 0",
+                         lengths[round], register_name(reads[i].addr), value, reads[i].address_hclk - asserted));
+        end
+      end
+      foreach (zero_seen[k]) begin
+        if (!zero_seen[k]) begin
+          fail($sformatf("core reset of %0d cycles: %s never read 0 after it", lengths[round], (k == 0) ? "FILL_DROPS" : "LANE_ERRORS"));
+        end
+      end
+      $display("core reset of %0d cycles: counters read 0 from fabric edge %0d and %0d after the assertion", lengths[round],
+               first_zero(reads, 0) - asserted, first_zero(reads, 1) - asserted);
+
+      // counting again from zero
+      make_counts(drops[round + 1], errors[round + 1]);
+      expect_counts(drops[round + 1], errors[round + 1]);
+    end
+    ahb_read(CARVE, value);
+    ahb_read(SWIZZLE, value);
+  endtask
+
   // Main sequence
 
   initial begin : main
@@ -3083,6 +3292,8 @@
       "config": test_config();
       "core_reset": test_core_reset();
       "fabric_reset": test_fabric_reset();
+      "fabric_reset_reads": test_fabric_reset_reads();
+      "core_reset_counts": test_core_reset_counts();
       "random": test_random();
       "reset_config": test_reset_config();
       "reset_config_last_cycle": test_reset_config_last_cycle();
