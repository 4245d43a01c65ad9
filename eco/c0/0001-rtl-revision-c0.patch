c0 RTL: ID of revision c0

c0 holds b0's RTL. Its register clock gates are made by synthesis from the
load enables of the register banks, so the RTL changes only in the ID,
which reads 0x494A0300.

diff -uN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -35,7 +35,7 @@
     input  logic [87:0] status_list
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h494A_0200;
+    localparam logic [31:0] ID_VALUE = 32'h494A_0300;
 
     localparam logic [9:0] ID         = 10'h000;
     localparam logic [9:0] CTRL       = 10'h001;
