diff -ruN a/rtl/smem_ahb_slave.sv b/rtl/smem_ahb_slave.sv
--- a/rtl/smem_ahb_slave.sv
+++ b/rtl/smem_ahb_slave.sv
@@ -46,7 +46,10 @@
   logic [15:0] read_data;
   logic [15:0] read_register;
 
-  smem_sync u_idle_sync (
+  // CORE_IDLE is core state, so a fabric reset leaves its copy alone.
+  smem_sync #(
+    .RESET (1'b0)
+  ) u_idle_sync (
     .clk      (clk),
     .rst_n    (rst_n),
     .async_in (core_idle),
diff -ruN a/rtl/smem_counter_crossing.sv b/rtl/smem_counter_crossing.sv
--- a/rtl/smem_counter_crossing.sv
+++ b/rtl/smem_counter_crossing.sv
@@ -1,20 +1,34 @@
 // Event counter in the core domain, read in the fabric domain through a
-// Gray-coded register and a synchronizer.
+// Gray-coded register and a synchronizer. A core reset clears the count at
+// once but the Gray register one bit an edge, while the fabric side reads 0
+// and the ports stay closed, so the far side never samples two changing bits.
 module smem_counter_crossing #(
   parameter int WIDTH = 16
 ) (
   input  logic             core_clk,
   input  logic             core_rst_n,
   input  logic             count_event,
+  output logic             clearing,
   input  logic             fabric_clk,
   input  logic             fabric_rst_n,
   output logic [WIDTH-1:0] value
 );
 
-  logic             event_delayed;
-  logic [WIDTH-1:0] count;
-  logic [WIDTH-1:0] gray;
-  logic [WIDTH-1:0] gray_sync;
+  // clear steps
+  // The first Gray bit falls MARGIN edges after the release and clearing
+  // falls MARGIN edges after the last one. Four core cycles cover the
+  // crossing's 1,000 ps bound and one fabric cycle at each end.
+  localparam int MARGIN = 4;
+  localparam int LAST_STEP = MARGIN + WIDTH - 1 + MARGIN;
+  localparam int STEP_W = $clog2(LAST_STEP + 1);
+
+  logic              event_delayed;
+  logic [WIDTH-1:0]  count;
+  logic [WIDTH-1:0]  gray;
+  logic [STEP_W-1:0] clear_step;
+  logic              clearing_sync;
+  logic [WIDTH-1:0]  gray_sync;
+  logic [WIDTH-1:0]  decoded;
 
   // The event is registered before the increment, which keeps the adder off
   // the resolver's issue path.
@@ -22,11 +36,31 @@
     if (!core_rst_n) begin
       event_delayed <= 1'b0;
       count <= '0;
-      gray <= '0;
+      clear_step <= '0;
+      clearing <= 1'b1;
     end else begin
       event_delayed <= count_event;
       count <= count + WIDTH'(event_delayed);
+      if (clearing) begin
+        clear_step <= clear_step + 1'b1;
+      end
+      if (clear_step == STEP_W'(LAST_STEP)) begin
+        clearing <= 1'b0;
+      end
+    end
+  end
+
+  // The Gray register keeps its value through a core reset, and is cleared
+  // from the top bit down after it.
+  always_ff @(posedge core_clk) begin
+    if (!clearing) begin
       gray <= count ^ (count >> 1);
+    end else begin
+      for (int index = 0; index < WIDTH; index++) begin
+        if (clear_step == STEP_W'(MARGIN + WIDTH - 1 - index)) begin
+          gray[index] <= 1'b0;
+        end
+      end
     end
   end
 
@@ -35,16 +69,19 @@
 
   // fabric side
   smem_sync #(
-    .WIDTH (WIDTH)
+    .WIDTH (WIDTH + 1),
+    .RESET (1'b0)
   ) u_sync (
     .clk      (fabric_clk),
     .rst_n    (fabric_rst_n),
-    .async_in (gray),
-    .sync_out (gray_sync)
+    .async_in ({clearing, gray}),
+    .sync_out ({clearing_sync, gray_sync})
   );
 
   for (genvar index = 0; index < WIDTH; index++) begin : g_decode
-    assign value[index] = ^gray_sync[WIDTH-1:index];
+    assign decoded[index] = ^gray_sync[WIDTH-1:index];
   end
 
+  assign value = clearing_sync ? '0 : decoded;
+
 endmodule
diff -ruN a/rtl/smem_sync.sv b/rtl/smem_sync.sv
--- a/rtl/smem_sync.sv
+++ b/rtl/smem_sync.sv
@@ -1,7 +1,10 @@
 // Two-stage synchronizer, one chain per bit. Each bit must be a level that
 // is stable for longer than two destination cycles, or Gray coded.
+// With RESET clear, the stages follow their input through the destination's
+// reset, as copies of the other domain's state must.
 module smem_sync #(
-  parameter int WIDTH = 1
+  parameter int WIDTH = 1,
+  parameter bit RESET = 1'b1
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -12,11 +15,18 @@
   logic [WIDTH-1:0] stage_1;
   logic [WIDTH-1:0] stage_2;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      stage_1 <= '0;
-      stage_2 <= '0;
-    end else begin
+  if (RESET) begin : g_reset
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        stage_1 <= '0;
+        stage_2 <= '0;
+      end else begin
+        stage_1 <= async_in;
+        stage_2 <= stage_1;
+      end
+    end
+  end else begin : g_follow
+    always_ff @(posedge clk) begin
       stage_1 <= async_in;
       stage_2 <= stage_1;
     end
diff -ruN a/rtl/smem_top.sv b/rtl/smem_top.sv
--- a/rtl/smem_top.sv
+++ b/rtl/smem_top.sv
@@ -120,6 +120,9 @@
   logic                          drained;
   logic                          core_idle;
   logic                          config_hold;
+  logic                          fill_drops_clearing;
+  logic                          lane_errors_clearing;
+  logic                          port_hold;
   logic [5:0]                    applied_boundary;
   logic [3:1]                    applied_swizzle_mode;
   logic                          transfer_request;
@@ -174,7 +177,7 @@
     .fill_valid   (fill_valid),
     .request_room (request_room),
     .fill_room    (fill_room),
-    .config_hold  (config_hold),
+    .config_hold  (port_hold),
     .slot_free    (slot_free),
     .order_empty  (order_empty),
     .group_valid  (group_valid),
@@ -366,6 +369,7 @@
     .core_clk     (core_clk),
     .core_rst_n   (core_reset_n),
     .count_event  (fill_drop),
+    .clearing     (fill_drops_clearing),
     .fabric_clk   (HCLK),
     .fabric_rst_n (fabric_reset_n),
     .value        (fill_drops)
@@ -375,11 +379,15 @@
     .core_clk     (core_clk),
     .core_rst_n   (core_reset_n),
     .count_event  (lane_error),
+    .clearing     (lane_errors_clearing),
     .fabric_clk   (HCLK),
     .fabric_rst_n (fabric_reset_n),
     .value        (lane_errors)
   );
 
+  // No count may move while a Gray register is being cleared.
+  assign port_hold = config_hold || fill_drops_clearing || lane_errors_clearing;
+
   // configuration
   smem_config_core #(
     .BANKS (BANKS)
