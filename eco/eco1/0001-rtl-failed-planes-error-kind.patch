Eco1 RTL: failed planes and the error kind in the map

ID reads 0x494A0101. STATUS[4] FAILED is decoded in the register file from
the status snapshot it already receives: DONE as read, with a verdict other
than REPAIRED on some plane. The result unit takes the input stage's error
kind into header bit 26. The flag is set only by a region's stream error,
which ends every plane STREAM_ERROR, and is cleared at the next region
start, so only STREAM_ERROR maps can carry it. Only gates are
added, ahead of flops that the drop's netlist already has.

diff -uN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -35,7 +35,7 @@
     input  logic [87:0] status_list
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h494A_0100;
+    localparam logic [31:0] ID_VALUE = 32'h494A_0101;
 
     localparam logic [9:0] ID         = 10'h000;
     localparam logic [9:0] CTRL       = 10'h001;
@@ -57,6 +57,7 @@
     logic        start_request;
     logic [31:0] read_value;
     logic [26:0] spares_clamped;
+    logic        failed;
 
     logic        write_start;
     logic        write_region;
@@ -89,6 +90,8 @@
     // Address decode
     // ------------------------------------------------------------------------
 
+    assign failed = status_done & ~busy & (status_verdict != 16'h1111);
+
     always_comb begin
         read_value = 32'd0;
         mapped     = 1'b1;
@@ -117,7 +120,7 @@
                 read_value = {29'd0, ecc_allowance};
             end
             STATUS: begin
-                read_value = {28'd0, status_error_kind, status_stream_error, status_done & ~busy, busy};
+                read_value = {27'd0, failed, status_error_kind, status_stream_error, status_done & ~busy, busy};
                 read_only  = 1'b1;
             end
             VERDICT: begin
diff -uN a/rtl/result_unit.sv b/rtl/result_unit.sv
--- a/rtl/result_unit.sv
+++ b/rtl/result_unit.sv
@@ -9,6 +9,7 @@
     // Region
     input  logic        region_start,
     input  logic [9:0]  block_first,
+    input  logic        error_kind,
     output logic        region_end,
 
     // Plane results, plane p in slice p
@@ -246,7 +247,7 @@
         case (state)
             HEADER: begin
                 push      = push_ready;
-                push_data = {4'h1, 2'd0, plane, 4'd0, verdict, 2'd0, spare_count, 4'd0, retire_count};
+                push_data = {4'h1, 1'b0, error_kind, plane, 4'd0, verdict, 2'd0, spare_count, 4'd0, retire_count};
             end
             NODES: begin
                 push      = push_ready;
diff -uN a/rtl/repair_analyzer.sv b/rtl/repair_analyzer.sv
--- a/rtl/repair_analyzer.sv
+++ b/rtl/repair_analyzer.sv
@@ -368,6 +368,7 @@
         .rst_n            (clk_rst_n),
         .region_start     (region_start),
         .block_first      (block_first),
+        .error_kind       (error_kind),
         .region_end       (region_end),
         .plane_done       (plane_done),
         .plane_verdict    (plane_verdict),
