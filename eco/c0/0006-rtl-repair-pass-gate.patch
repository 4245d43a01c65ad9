c0 RTL: clock gate of the must-repair pass

Each front end's must-repair pass gets a clock gate of its own on the free
clock in place of the lane clock. The gate opens from the region clear or
the pass's start until the pass is done; its enable is an OR of register
outputs. The pass's table address register stays on the lane clock, since
it loads in every lane cycle. Assertions check that no register behind
the gate would take a new value while the gate is shut, and that a count
SRAM's port 1 gate passes an edge in every selected cycle.

diff -uN a/rtl/plane_lane.sv b/rtl/plane_lane.sv
--- a/rtl/plane_lane.sv
+++ b/rtl/plane_lane.sv
@@ -255,8 +255,26 @@
     logic         retire_fail;
     logic         repair_done;
 
+    // The must-repair pass has a gate of its own on the free clock, open
+    // only from the region clear or the pass's start until it is done. Its
+    // enable is an OR of register outputs, because it is checked at the
+    // gate and launched at the leaves.
+    logic repair_clk;
+    logic repair_request;
+    logic repair_clock_enable;
+
+    assign repair_clock_enable = start_q | repair_start | repair_request;
+
+    clock_gate u_repair_gate (
+        .clk         (clk),
+        .enable      (repair_clock_enable),
+        .test_enable (test_mode),
+        .gated_clk   (repair_clk)
+    );
+
     lane_must_repair u_must_repair (
-        .clk            (lane_clk),
+        .clk            (repair_clk),
+        .lane_clk       (lane_clk),
         .rst_n          (rst_n),
         .region_clear   (start_q),
         .start          (repair_start),
@@ -268,7 +286,8 @@
         .retire_valid   (retire_valid),
         .retire_rel     (retire_rel),
         .retire_fail    (retire_fail),
-        .done           (repair_done)
+        .done           (repair_done),
+        .clock_request  (repair_request)
     );
 
     // ------------------------------------------------------------------------
@@ -471,4 +490,22 @@
         .p1_rdata  ()
     );
 
+    // ------------------------------------------------------------------------
+    // Gate checks
+    // ------------------------------------------------------------------------
+
+    // The must-repair gate must pass the edge of every cycle in which the pass
+    // asks for its clock or the lane starts it or clears the region, and
+    // every edge in test mode. The terms are read here in place of
+    // repair_clock_enable, so that a term lost from the enable fails. The
+    // gated clock is sampled just before the falling edge, and the terms and
+    // test_mode as the gate's latch held them. A reset between the two
+    // samples clears active, and the pass only runs while the lane is active.
+    always_ff @(negedge clk) begin
+        assert (!($past(start_q | repair_start | repair_request) === 1'b1 && $sampled(active) === 1'b1 ||
+                  $past(test_mode) === 1'b1 && $sampled(test_mode) === 1'b1)
+                || $sampled(repair_clk) === 1'b1)
+            else $error("plane_lane: must-repair gate shut in a cycle that it must pass");
+    end
+
 endmodule
diff -uN a/rtl/lane_must_repair.sv b/rtl/lane_must_repair.sv
--- a/rtl/lane_must_repair.sv
+++ b/rtl/lane_must_repair.sv
@@ -4,6 +4,7 @@
 
 module lane_must_repair (
     input  logic         clk,
+    input  logic         lane_clk,
     input  logic         rst_n,
     input  logic         region_clear,
     input  logic         start,
@@ -20,7 +21,10 @@
     output logic [104:0] retire_rel,
     output logic         retire_fail,
 
-    output logic         done
+    output logic         done,
+
+    // Clock request of the pass's own gate
+    output logic         clock_request
 );
 
     localparam logic [8:0] TABLE_BASE = 9'd288;
@@ -53,7 +57,9 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    // The address register loads in every cycle of the lane clock, as in b0,
+    // so it stays on that clock.
+    always_ff @(posedge lane_clk) begin
         read_addr <= TABLE_BASE + {2'd0, issue_rel};
     end
 
@@ -116,4 +122,42 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Clock request
+    // ------------------------------------------------------------------------
+
+    // Every register on the pass's clock changes only in a cycle in which one
+    // of these is set, or in the cycle after the start and region clear that
+    // the lane adds to the gate's enable.
+    assign clock_request = issuing | read_en | read_wait[0] | read_wait[1] | done;
+
+    // ------------------------------------------------------------------------
+    // Clock checks
+    // ------------------------------------------------------------------------
+
+    // The lane clock clocks every register's b0 twin. At each of its edges, a
+    // register on the pass's clock that would take a new value must find
+    // that clock asked for, by the pass or by the lane's start and region
+    // clear. The conditions are the registers' own, so that a request that
+    // ends a cycle early or starts one late fails here. An unknown condition,
+    // as before the first reset in a four-state simulation, takes no branch.
+    always_ff @(posedge lane_clk) begin
+        if (start || issuing) begin
+            assert (region_clear || start || clock_request)
+                else $error("lane_must_repair: issue counter loads without its clock");
+        end
+        if (read_en != issuing) begin
+            assert (region_clear || start || clock_request)
+                else $error("lane_must_repair: read enable changes without its clock");
+        end
+        if (read_wait != {read_wait[0], read_en}) begin
+            assert (region_clear || start || clock_request)
+                else $error("lane_must_repair: read wait changes without its clock");
+        end
+        if (region_clear || read_wait[1] || done) begin
+            assert (region_clear || start || clock_request)
+                else $error("lane_must_repair: slots or done load without their clock");
+        end
+    end
+
 endmodule
diff -uN a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -127,11 +127,20 @@
         end
     end
 
-    always_ff @(posedge clk1) begin
-        if (clk1 && !test_mode) begin
-            assert (P1_USED && p1_en)
-                else $error("sram_512x32: port 1 clocked in a cycle without a select");
-        end
+    // Port 1's gate takes the select itself, so its clock is checked instead.
+    // It is sampled just before the falling edge and must be high after every
+    // selected edge and low after every other one. p1_read_pending holds the
+    // select of that edge and is cleared by a reset that comes before it. The
+    // clock is not read in a block of its own edge, which lint would take for
+    // an asynchronous control, and the sampled values stay inside the
+    // assertions, which RTL readers that ignore assertions then skip whole.
+    always_ff @(negedge clk) begin
+        assert (!($past(test_mode) === 1'b0 && $sampled(test_mode) === 1'b0 && p1_read_pending === 1'b1)
+                || $sampled(clk1) === 1'b1)
+            else $error("sram_512x32: port 1 selected with its clock gate closed");
+        assert (!($past(test_mode) === 1'b0 && $sampled(test_mode) === 1'b0 && $sampled(clk1) === 1'b1)
+                || (P1_USED && p1_read_pending))
+            else $error("sram_512x32: port 1 clocked in a cycle without a select");
     end
 
 endmodule
