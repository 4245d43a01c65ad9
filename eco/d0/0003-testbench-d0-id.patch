d0 testbenches: ID 0x494A0400

The top-level testbench and the top smoke test expect ID 0x494A0400. Both
instantiate the block with the top's default, so in d0 they test four
solvers.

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
