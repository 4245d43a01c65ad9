c1 RTL: ECC use flag in header bit 27

ID reads 0x494A0301. Each front end's codeword-span filter gains the flag
ecc_used, set at a span's decision when the span held 1 to ALLOWANCE
failing groups and so was dropped, cleared at the region's start as the
span decision is, and reset by the core reset. The result unit puts the
flag of the plane it sends into bit 27 of the header, gated by the input
stage's stream_error, which holds from a region's first stream error to
the next region start. A STREAM_ERROR map therefore carries 0, as does
every map at an allowance of 0. One register is added per front end, and
the rest is gates and wiring.

diff -uN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -35,7 +35,7 @@
     input  logic [87:0] status_list
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h494A_0300;
+    localparam logic [31:0] ID_VALUE = 32'h494A_0301;
 
     localparam logic [9:0] ID         = 10'h000;
     localparam logic [9:0] CTRL       = 10'h001;
diff -uN a/rtl/lane_ecc_filter.sv b/rtl/lane_ecc_filter.sv
--- a/rtl/lane_ecc_filter.sv
+++ b/rtl/lane_ecc_filter.sv
@@ -23,7 +23,8 @@
     output logic [6:0]  out_rel,
     output logic        out_end,
 
-    output logic        busy
+    output logic        busy,
+    output logic        ecc_used
 );
 
     // ------------------------------------------------------------------------
@@ -153,6 +154,20 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // ECC use flag
+    // ------------------------------------------------------------------------
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            ecc_used <= 1'b0;
+        end else if (region_clear) begin
+            ecc_used <= 1'b0;
+        end else if (count_valid & count_last & (span_total != 8'd0) & (span_total <= {5'd0, allowance})) begin
+            ecc_used <= 1'b1;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Outputs
     // ------------------------------------------------------------------------
diff -uN a/rtl/plane_lane.sv b/rtl/plane_lane.sv
--- a/rtl/plane_lane.sv
+++ b/rtl/plane_lane.sv
@@ -40,7 +40,8 @@
     // Status
     output logic [9:0]   list_words,
     output logic [10:0]  list_entries,
-    output logic         list_overflow
+    output logic         list_overflow,
+    output logic         ecc_used
 );
 
     localparam logic [3:0] VERDICT_SOLVE         = 4'd0;
@@ -136,7 +137,8 @@
         .out_word     (delayed_word),
         .out_rel      (delayed_rel),
         .out_end      (delayed_end),
-        .busy         (filter_busy)
+        .busy         (filter_busy),
+        .ecc_used     (ecc_used)
     );
 
     // ------------------------------------------------------------------------
diff -uN a/rtl/repair_analyzer.sv b/rtl/repair_analyzer.sv
--- a/rtl/repair_analyzer.sv
+++ b/rtl/repair_analyzer.sv
@@ -120,6 +120,7 @@
     logic [3:0]  plane_slot_valid;
     logic [47:0] plane_slot_value;
     logic [3:0]  plane_release;
+    logic [3:0]  plane_ecc_used;
 
     // Status
     logic [15:0]             verdicts;
@@ -286,7 +287,8 @@
             .list_rd_data    (lane_list_rd_data[32*p +: 32]),
             .list_words      (lane_list_words[10*p +: 10]),
             .list_entries    (lane_list_entries[11*p +: 11]),
-            .list_overflow   (lane_list_overflow[p])
+            .list_overflow   (lane_list_overflow[p]),
+            .ecc_used        (plane_ecc_used[p])
         );
     end
 
@@ -375,6 +377,7 @@
         .region_start     (region_start),
         .block_first      (block_first),
         .error_kind       (error_kind),
+        .stream_error     (stream_error),
         .region_end       (region_end),
         .plane_done       (plane_done),
         .plane_verdict    (plane_verdict),
@@ -383,6 +386,7 @@
         .plane_slot_valid (plane_slot_valid),
         .plane_slot_value (plane_slot_value),
         .plane_release    (plane_release),
+        .plane_ecc_used   (plane_ecc_used),
         .verdicts         (verdicts),
         .nodes            (nodes),
         .res_valid        (res_valid),
diff -uN a/rtl/result_unit.sv b/rtl/result_unit.sv
--- a/rtl/result_unit.sv
+++ b/rtl/result_unit.sv
@@ -10,6 +10,7 @@
     input  logic        region_start,
     input  logic [9:0]  block_first,
     input  logic        error_kind,
+    input  logic        stream_error,
     output logic        region_end,
 
     // Plane results, plane p in slice p
@@ -20,6 +21,7 @@
     input  logic [3:0]  plane_slot_valid,
     input  logic [47:0] plane_slot_value,
     output logic [3:0]  plane_release,
+    input  logic [3:0]  plane_ecc_used,
 
     // Status
     output logic [15:0] verdicts,
@@ -52,6 +54,7 @@
     logic [3:0]  current_verdict;
     logic        current_slot_valid;
     logic [11:0] current_slot_value;
+    logic        ecc_bit;
 
     logic        scanning;
     logic        capture_valid;
@@ -85,6 +88,10 @@
     assign verdict            = verdicts[plane*4 +: 4];
     assign node_count         = nodes[plane*24 +: 24];
 
+    // A stream error leaves the held beats unfiltered, so a flag set before
+    // it would claim a drop that did not happen
+    assign ecc_bit = plane_ecc_used[plane] & ~stream_error;
+
     // Verdicts and node counts for status
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -247,7 +254,7 @@
         case (state)
             HEADER: begin
                 push      = push_ready;
-                push_data = {4'h1, 1'b0, error_kind, plane, 4'd0, verdict, 2'd0, spare_count, 4'd0, retire_count};
+                push_data = {4'h1, ecc_bit, error_kind, plane, 4'd0, verdict, 2'd0, spare_count, 4'd0, retire_count};
             end
             NODES: begin
                 push      = push_ready;
