d0 testbenches: ID 0x494A0400 and the four-solver bound on solve_load

The top-level testbench and the top smoke test expect ID 0x494A0400. The
top-level testbench instantiates the block with the top's default, so in d0
it tests four solvers, and its nodes run fails when solve_load's last map
leaves more than 18,358 cycles after the last beat: 60% of the 30,597
cycles that three solvers take on that case. The smoke test and the
four-solver test set four solvers themselves.

diff -uN a/tb/repair_analyzer_tb.sv b/tb/repair_analyzer_tb.sv
--- a/tb/repair_analyzer_tb.sv
+++ b/tb/repair_analyzer_tb.sv
@@ -24,7 +24,7 @@
     localparam logic [11:0] ADDR_LIST       = 12'h040;
 
     // Reset values
-    localparam logic [31:0] ID_VALUE         = 32'h494A_0301;
+    localparam logic [31:0] ID_VALUE         = 32'h494A_0400;
     localparam logic [31:0] REGION_RESET     = 32'h007F_0000;
     localparam logic [31:0] SPARES_RESET     = 32'h0492_4924;
     localparam logic [31:0] RETIRES_RESET    = 32'h0000_000F;
@@ -58,6 +58,8 @@
     localparam int  BUSY_POLLS    = 100;
     localparam int  APB_WAIT      = 200;
     localparam int  REGION_CYCLES_GOAL = 37000;
+    // 60% of the cycles after the last beat of solve_load with three solvers
+    localparam int  SOLVE_LOAD_TAIL_LIMIT = 18358;
 
     // ========================================================================
     // Ports
@@ -1801,6 +1803,14 @@
         end
         $display("FIGURE region_result_cycles %0d", last_result_cycle - first_beat_cycle + 1);
         $display("FIGURE region_result_tail %0d", last_result_cycle - last_beat_cycle);
+
+        // Four solvers search all planes at once, so the last map follows the
+        // last beat within about one search. Three search plane 3 only after
+        // map 0 has been accepted, two searches in a row.
+        if (last_result_cycle - last_beat_cycle > SOLVE_LOAD_TAIL_LIMIT) begin
+            fail($sformatf("solve_load sent its last result word %0d cycles after the last beat, limit %0d",
+                           last_result_cycle - last_beat_cycle, SOLVE_LOAD_TAIL_LIMIT));
+        end
     endtask
 
     // Bit 18 of the node count is reached only after 262,144 nodes. The run
diff -uN a/tests/top/top_smoke_tb.sv b/tests/top/top_smoke_tb.sv
--- a/tests/top/top_smoke_tb.sv
+++ b/tests/top/top_smoke_tb.sv
@@ -307,7 +307,7 @@
         repeat (4) @(posedge pclk);
 
         // Identity and reset values
-        apb_check(ID, 32'h494A_0301);
+        apb_check(ID, 32'h494A_0400);
         apb_check(REGION, 32'h007F_0000);
         apb_check(SPARES, 32'h0492_4924);
         apb_check(RETIRES, 32'h0000_000F);
