Drop RTL: codeword-span tolerance

Adds lane_ecc_filter, a four-beat delay line with the span decision, between
the input registers and the compressor of each front end. The ECC register
(0x018, ALLOWANCE in [2:0]) becomes read/write and its allowance travels with
the region configuration through cfg_sync. The lane's end of stream now comes
from the delay line once its last span has left.

diff -uN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/reset_sync.sv",
     "rtl/clock_gate.sv",
     "rtl/sram_512x32.sv",
+    "rtl/lane_ecc_filter.sv",
     "rtl/lane_compressor.sv",
     "rtl/lane_count.sv",
     "rtl/lane_list.sv",
diff -uN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -22,6 +22,7 @@
     output logic [26:0] spare_budget,
     output logic [3:0]  retire_budget,
     output logic [23:0] node_limit,
+    output logic [2:0]  ecc_allowance,
     output logic        start,
     input  logic        busy,
 
@@ -62,6 +63,7 @@
     logic        write_spares;
     logic        write_retires;
     logic        write_node_limit;
+    logic        write_ecc;
 
     // ------------------------------------------------------------------------
     // Transfer phases
@@ -112,7 +114,7 @@
                 read_value = {8'd0, node_limit};
             end
             ECC: begin
-                read_value = 32'd0;
+                read_value = {29'd0, ecc_allowance};
             end
             STATUS: begin
                 read_value = {28'd0, status_error_kind, status_stream_error, status_done & ~busy, busy};
@@ -151,6 +153,7 @@
             write_spares     <= 1'b0;
             write_retires    <= 1'b0;
             write_node_limit <= 1'b0;
+            write_ecc        <= 1'b0;
         end else if (capture) begin
             prdata           <= pwrite ? 32'd0 : read_value;
             pslverr          <= ~mapped | (pwrite & read_only) | (start_request & busy);
@@ -159,6 +162,7 @@
             write_spares     <= pwrite & (index == SPARES);
             write_retires    <= pwrite & (index == RETIRES);
             write_node_limit <= pwrite & (index == NODE_LIMIT);
+            write_ecc        <= pwrite & (index == ECC);
         end
     end
 
@@ -179,6 +183,7 @@
             spare_budget   <= {9{3'd4}};
             retire_budget  <= 4'd15;
             node_limit     <= 24'hFF_FFFF;
+            ecc_allowance  <= 3'd0;
         end else if (commit) begin
             if (write_region) begin
                 block_first    <= pwdata[9:0];
@@ -193,6 +198,9 @@
             if (write_node_limit) begin
                 node_limit <= pwdata[23:0];
             end
+            if (write_ecc) begin
+                ecc_allowance <= pwdata[2:0];
+            end
         end
     end
 
diff -uN a/rtl/cfg_sync.sv b/rtl/cfg_sync.sv
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -12,6 +12,7 @@
     input  logic [26:0] reg_spare_budget,
     input  logic [3:0]  reg_retire_budget,
     input  logic [23:0] reg_node_limit,
+    input  logic [2:0]  reg_ecc_allowance,
     output logic        busy,
 
     // Core side
@@ -26,7 +27,8 @@
     output logic [6:0]  block_count_m1,
     output logic [26:0] spare_budget,
     output logic [3:0]  retire_budget,
-    output logic [23:0] node_limit
+    output logic [23:0] node_limit,
+    output logic [2:0]  ecc_allowance
 );
 
     localparam logic [2:0] IDLE    = 3'd0;
@@ -35,7 +37,7 @@
     localparam logic [2:0] DELIVER = 3'd3;
     localparam logic [2:0] RELEASE = 3'd4;
 
-    logic [71:0] holding;
+    logic [74:0] holding;
     logic        req;
     logic        ack;
     logic        req_sync;
@@ -62,7 +64,7 @@
 
     always_ff @(posedge pclk) begin
         if (load) begin
-            holding <= {reg_node_limit, reg_retire_budget, reg_spare_budget, reg_block_count_m1, reg_block_first};
+            holding <= {reg_ecc_allowance, reg_node_limit, reg_retire_budget, reg_spare_budget, reg_block_count_m1, reg_block_first};
         end
     end
 
@@ -91,7 +93,7 @@
 
     always_ff @(posedge clk) begin
         if (take) begin
-            {node_limit, retire_budget, spare_budget, block_count_m1, block_first} <= holding;
+            {ecc_allowance, node_limit, retire_budget, spare_budget, block_count_m1, block_first} <= holding;
         end
     end
 
diff -uN a/rtl/lane_ecc_filter.sv b/rtl/lane_ecc_filter.sv
--- a/rtl/lane_ecc_filter.sv
+++ b/rtl/lane_ecc_filter.sv
@@ -0,0 +1,168 @@
+// ============================================================================
+// lane_ecc_filter.sv : codeword-span tolerance ahead of the front end
+// ============================================================================
+
+module lane_ecc_filter (
+    input  logic        clk,
+    input  logic        rst_n,
+    input  logic        region_clear,
+    input  logic [2:0]  allowance,
+    input  logic        stream_error,
+
+    // Beats from the lane input registers
+    input  logic        in_valid,
+    input  logic [31:0] in_flags,
+    input  logic [6:0]  in_word,
+    input  logic [6:0]  in_rel,
+    input  logic        in_end,
+
+    // Beats to the compressor, four beats later
+    output logic        out_valid,
+    output logic [31:0] out_flags,
+    output logic [6:0]  out_word,
+    output logic [6:0]  out_rel,
+    output logic        out_end,
+
+    output logic        busy
+);
+
+    // ------------------------------------------------------------------------
+    // Delay line
+    // ------------------------------------------------------------------------
+
+    // Stage 0 holds the newest beat. A beat leaves from stage 3 when the beat
+    // of the same position in the next span arrives, so the whole span has
+    // been seen by then. After the stream's end the line is flushed by its
+    // own ticks instead.
+    logic [3:0]       line_valid;
+    logic [3:0][31:0] line_flags;
+    logic [3:0][6:0]  line_word;
+    logic [3:0][6:0]  line_rel;
+    logic             line_empty;
+    logic             end_pending;
+    logic [1:0]       spacing;
+    logic             flush;
+    logic             shift;
+    logic             drained;
+
+    // Flush ticks keep four cycles between beats, as the count unit expects
+    assign line_empty = (line_valid == 4'd0);
+    assign flush      = end_pending & ~line_empty & (spacing == 2'd0);
+    assign shift      = in_valid | flush;
+    assign drained    = end_pending & line_empty;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            line_valid  <= 4'd0;
+            end_pending <= 1'b0;
+            spacing     <= 2'd0;
+            out_end     <= 1'b0;
+        end else if (region_clear) begin
+            line_valid  <= 4'd0;
+            end_pending <= 1'b0;
+            spacing     <= 2'd0;
+            out_end     <= 1'b0;
+        end else begin
+            if (shift) begin
+                line_valid <= {line_valid[2:0], in_valid};
+                spacing    <= 2'd3;
+            end else if (spacing != 2'd0) begin
+                spacing <= spacing - 2'd1;
+            end
+            end_pending <= in_end | (end_pending & ~drained);
+            out_end     <= drained;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (shift) begin
+            line_flags <= {line_flags[2:0], in_flags};
+            line_word  <= {line_word[2:0], in_word};
+            line_rel   <= {line_rel[2:0], in_rel};
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Span fail count
+    // ------------------------------------------------------------------------
+
+    logic [15:0][1:0] pair_sum;
+    logic [7:0][2:0]  quad_sum;
+    logic [3:0][3:0]  octet_sum;
+    logic [1:0][4:0]  half_sum;
+    logic [5:0]       flag_total;
+
+    always_comb begin
+        for (int i = 0; i < 16; i++) begin
+            pair_sum[i] = {1'b0, in_flags[2*i]} + {1'b0, in_flags[2*i+1]};
+        end
+        for (int i = 0; i < 8; i++) begin
+            quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
+        end
+        for (int i = 0; i < 4; i++) begin
+            octet_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
+        end
+        for (int i = 0; i < 2; i++) begin
+            half_sum[i] = {1'b0, octet_sum[2*i]} + {1'b0, octet_sum[2*i+1]};
+        end
+        flag_total = {1'b0, half_sum[0]} + {1'b0, half_sum[1]};
+    end
+
+    logic       count_valid;
+    logic       count_first;
+    logic       count_last;
+    logic [5:0] count_fails;
+    logic [7:0] span_fails;
+    logic [7:0] span_total;
+    logic       span_clear;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            count_valid <= 1'b0;
+        end else begin
+            count_valid <= in_valid;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (in_valid) begin
+            count_fails <= flag_total;
+            count_first <= (in_word[1:0] == 2'd0);
+            count_last  <= (in_word[1:0] == 2'd3);
+        end
+    end
+
+    assign span_total = (count_first ? 8'd0 : span_fails) + {2'd0, count_fails};
+
+    always_ff @(posedge clk) begin
+        if (count_valid) begin
+            span_fails <= span_total;
+        end
+    end
+
+    // The decision lands one cycle after the span's last beat. Beats of a
+    // plane come at least four cycles apart, so it is in place before the
+    // span's first beat leaves stage 3.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            span_clear <= 1'b0;
+        end else if (region_clear) begin
+            span_clear <= 1'b0;
+        end else if (count_valid & count_last) begin
+            span_clear <= (span_total <= {5'd0, allowance});
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Outputs
+    // ------------------------------------------------------------------------
+
+    // After a stream error the beats still held leave unchanged, so an
+    // allowance of 0 gives exactly the lists of the base in every case.
+    assign out_valid = shift & line_valid[3];
+    assign out_flags = (span_clear & ~stream_error) ? 32'd0 : line_flags[3];
+    assign out_word  = line_word[3];
+    assign out_rel   = line_rel[3];
+    assign busy      = ~line_empty | end_pending | out_end;
+
+endmodule
diff -uN a/rtl/plane_lane.sv b/rtl/plane_lane.sv
--- a/rtl/plane_lane.sv
+++ b/rtl/plane_lane.sv
@@ -11,6 +11,7 @@
     input  logic [6:0]   block_count_m1,
     input  logic [26:0]  spare_budget,
     input  logic [3:0]   retire_budget,
+    input  logic [2:0]   ecc_allowance,
 
     // Beats from the input stage
     input  logic         region_start,
@@ -108,6 +109,36 @@
     end
 
     // ------------------------------------------------------------------------
+    // Codeword-span tolerance
+    // ------------------------------------------------------------------------
+
+    logic        delayed_valid;
+    logic [31:0] delayed_flags;
+    logic [6:0]  delayed_word;
+    logic [6:0]  delayed_rel;
+    logic        delayed_end;
+    logic        filter_busy;
+
+    lane_ecc_filter u_ecc_filter (
+        .clk          (lane_clk),
+        .rst_n        (rst_n),
+        .region_clear (start_q),
+        .allowance    (ecc_allowance),
+        .stream_error (error_q),
+        .in_valid     (in_valid),
+        .in_flags     (in_flags),
+        .in_word      (in_word),
+        .in_rel       (in_rel),
+        .in_end       (end_q),
+        .out_valid    (delayed_valid),
+        .out_flags    (delayed_flags),
+        .out_word     (delayed_word),
+        .out_rel      (delayed_rel),
+        .out_end      (delayed_end),
+        .busy         (filter_busy)
+    );
+
+    // ------------------------------------------------------------------------
     // Compressor, count unit, list writer, must-repair pass
     // ------------------------------------------------------------------------
 
@@ -124,10 +155,10 @@
         .clk           (lane_clk),
         .rst_n         (rst_n),
         .spare_budget  (spare_budget),
-        .in_valid      (in_valid),
-        .in_flags      (in_flags),
-        .in_word       (in_word),
-        .in_rel        (in_rel),
+        .in_valid      (delayed_valid),
+        .in_flags      (delayed_flags),
+        .in_word       (delayed_word),
+        .in_rel        (delayed_rel),
         .counted_valid (counted_valid),
         .counted_flags (counted_flags),
         .counted_word  (counted_word),
@@ -300,7 +331,7 @@
     logic        drained;
     logic [3:0]  verdict;
 
-    assign pipeline_busy = in_valid | compressor_busy | count_busy | list_busy;
+    assign pipeline_busy = in_valid | filter_busy | compressor_busy | count_busy | list_busy;
     assign drained       = end_seen & ~pipeline_busy;
 
     always_comb begin
@@ -341,7 +372,7 @@
             end else begin
                 case (state)
                     STATE_STREAM: begin
-                        end_seen <= end_seen | end_q;
+                        end_seen <= end_seen | delayed_end;
                         if (drained & error_q) begin
                             state       <= STATE_OFFER;
                             job_valid   <= 1'b1;
diff -uN a/rtl/repair_analyzer.sv b/rtl/repair_analyzer.sv
--- a/rtl/repair_analyzer.sv
+++ b/rtl/repair_analyzer.sv
@@ -54,6 +54,7 @@
     logic [26:0] reg_spare_budget;
     logic [3:0]  reg_retire_budget;
     logic [23:0] reg_node_limit;
+    logic [2:0]  reg_ecc_allowance;
     logic        start;
     logic        busy;
 
@@ -63,6 +64,7 @@
     logic [26:0] spare_budget;
     logic [3:0]  retire_budget;
     logic [23:0] node_limit;
+    logic [2:0]  ecc_allowance;
     logic        region_start;
     logic        region_end;
     logic        region_done;
@@ -167,6 +169,7 @@
         .spare_budget        (reg_spare_budget),
         .retire_budget       (reg_retire_budget),
         .node_limit          (reg_node_limit),
+        .ecc_allowance       (reg_ecc_allowance),
         .start               (start),
         .busy                (busy),
         .status_done         (status_register[0]),
@@ -186,6 +189,7 @@
         .reg_spare_budget   (reg_spare_budget),
         .reg_retire_budget  (reg_retire_budget),
         .reg_node_limit     (reg_node_limit),
+        .reg_ecc_allowance  (reg_ecc_allowance),
         .busy               (busy),
         .clk                (clk),
         .rst_n              (clk_rst_n),
@@ -198,7 +202,8 @@
         .block_count_m1     (block_count_m1),
         .spare_budget       (spare_budget),
         .retire_budget      (retire_budget),
-        .node_limit         (node_limit)
+        .node_limit         (node_limit),
+        .ecc_allowance      (ecc_allowance)
     );
 
     // Status snapshot
@@ -258,6 +263,7 @@
             .block_count_m1  (block_count_m1),
             .spare_budget    (spare_budget),
             .retire_budget   (retire_budget),
+            .ecc_allowance   (ecc_allowance),
             .region_start    (region_start),
             .beat_valid      (beat_valid[p]),
             .beat_flags      (beat_flags),
