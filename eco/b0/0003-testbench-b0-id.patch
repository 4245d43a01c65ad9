b0 testbenches: expected ID and the list port's clock enable

The top-level testbench and the top smoke test expect ID 0x494A0200. The
unit testbenches connect the new list read activity port.

diff -uN a/tb/repair_analyzer_tb.sv b/tb/repair_analyzer_tb.sv
--- a/tb/repair_analyzer_tb.sv
+++ b/tb/repair_analyzer_tb.sv
@@ -24,7 +24,7 @@
     localparam logic [11:0] ADDR_LIST       = 12'h040;
 
     // Reset values
-    localparam logic [31:0] ID_VALUE         = 32'h494A_0101;
+    localparam logic [31:0] ID_VALUE         = 32'h494A_0200;
     localparam logic [31:0] REGION_RESET     = 32'h007F_0000;
     localparam logic [31:0] SPARES_RESET     = 32'h0492_4924;
     localparam logic [31:0] RETIRES_RESET    = 32'h0000_000F;
diff -uN a/tests/top/top_smoke_tb.sv b/tests/top/top_smoke_tb.sv
--- a/tests/top/top_smoke_tb.sv
+++ b/tests/top/top_smoke_tb.sv
@@ -302,7 +302,7 @@
         repeat (4) @(posedge pclk);
 
         // Identity and reset values
-        apb_check(ID, 32'h494A_0101);
+        apb_check(ID, 32'h494A_0200);
         apb_check(REGION, 32'h007F_0000);
         apb_check(SPARES, 32'h0492_4924);
         apb_check(RETIRES, 32'h0000_000F);
diff -uN a/tests/frontend/plane_lane_tb.sv b/tests/frontend/plane_lane_tb.sv
--- a/tests/frontend/plane_lane_tb.sv
+++ b/tests/frontend/plane_lane_tb.sv
@@ -67,6 +67,7 @@
         .job_slot_valid  (job_slot_valid),
         .job_slot_value  (job_slot_value),
         .list_rd_en      (list_rd_en),
+        .list_rd_active  (list_rd_en),
         .list_rd_addr    (list_rd_addr),
         .list_rd_data    (list_rd_data),
         .list_words      (list_words),
diff -uN a/tests/solver/lane_solver_tb.sv b/tests/solver/lane_solver_tb.sv
--- a/tests/solver/lane_solver_tb.sv
+++ b/tests/solver/lane_solver_tb.sv
@@ -55,6 +55,7 @@
         .job_slot_valid  (job_slot_valid),
         .job_slot_value  (job_slot_value),
         .list_rd_en      (list_rd_en),
+        .list_rd_active  (),
         .list_rd_addr    (list_rd_addr),
         .list_rd_data    (list_rd_data),
         .res_done        (res_done),
