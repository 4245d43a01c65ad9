d0 RTL: one solver for each plane

The top's LANES default becomes 4, so that solver p serves plane p and
the hand-off of plane 3 to solver 0 is not built. Maps still leave in plane
order: a solver that finishes before the maps ahead of its plane have been
accepted holds its map. ID reads 0x494A0400. c1's ECC use flag (header
bit 27) is in the RTL from c1's patch 0001.

diff -uN a/rtl/repair_analyzer.sv b/rtl/repair_analyzer.sv
--- a/rtl/repair_analyzer.sv
+++ b/rtl/repair_analyzer.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module repair_analyzer #(
-    parameter int LANES = 3
+    parameter int LANES = 4
 ) (
     // Clocks and resets
     input  logic        clk,
diff -uN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -35,7 +35,7 @@
     input  logic [87:0] status_list
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h494A_0301;
+    localparam logic [31:0] ID_VALUE = 32'h494A_0400;
 
     localparam logic [9:0] ID         = 10'h000;
     localparam logic [9:0] CTRL       = 10'h001;
