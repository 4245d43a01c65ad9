Eco1 testbenches: STATUS, header and reset checks

The top-level testbench expects ID 0x494A0101 and checks on every STATUS
read that FAILED comes only with DONE and never with BUSY, and on every
header that bit 26 is the case's error kind in a STREAM_ERROR map and 0 in
any other. The rst_core run resets the core alone while idle after a region
with failed planes, and rst_apb resets the register file alone at the same
point, each checked against what that reset does to DONE and the verdicts.
The stream-error cases expect FAILED. The top smoke test reads the new ID,
STATUS with FAILED after its order error, and bit 26 in those headers.

diff -uN a/tb/repair_analyzer_tb.sv b/tb/repair_analyzer_tb.sv
--- a/tb/repair_analyzer_tb.sv
+++ b/tb/repair_analyzer_tb.sv
@@ -24,15 +24,17 @@
     localparam logic [11:0] ADDR_LIST       = 12'h040;
 
     // Reset values
-    localparam logic [31:0] ID_VALUE         = 32'h494A_0100;
+    localparam logic [31:0] ID_VALUE         = 32'h494A_0101;
     localparam logic [31:0] REGION_RESET     = 32'h007F_0000;
     localparam logic [31:0] SPARES_RESET     = 32'h0492_4924;
     localparam logic [31:0] RETIRES_RESET    = 32'h0000_000F;
     localparam logic [31:0] NODE_LIMIT_RESET = 32'h00FF_FFFF;
 
     // STATUS fields
-    localparam int STATUS_BUSY = 0;
-    localparam int STATUS_DONE = 1;
+    localparam int STATUS_BUSY     = 0;
+    localparam int STATUS_DONE     = 1;
+    localparam int STATUS_ERR_KIND = 3;
+    localparam int STATUS_FAILED   = 4;
 
     // Case files
     localparam logic [31:0] CASE_MAGIC   = 32'h1CA5_E001;
@@ -497,6 +499,10 @@
             apb_read_data  = prdata;
             apb_read_error = pslverr;
             apb_done++;
+            if (!pwrite && paddr[11:2] == ADDR_STATUS[11:2] && prdata[STATUS_FAILED] !== 1'b0 &&
+                    (prdata[STATUS_BUSY] !== 1'b0 || prdata[STATUS_DONE] !== 1'b1)) begin
+                fail($sformatf("STATUS reads 0x%08h, FAILED without DONE or with BUSY", prdata));
+            end
         end
     end
 
@@ -789,6 +795,11 @@
     function automatic void check_result_word();
         int index;
         index = results_accepted;
+        if (res_data[31:28] == 4'h1 &&
+                res_data[26] !== (res_data[19:16] == 4'd6 && case_status[STATUS_ERR_KIND])) begin
+            fail($sformatf("header 0x%08h: bit 26 differs from ERR_KIND 0x%0h of a STREAM_ERROR map", res_data,
+                           case_status[STATUS_ERR_KIND]));
+        end
         if (res_data !== expected_data[index] || res_last !== expected_last[index]) begin
             fail($sformatf("result word %0d (plane %0d): data 0x%08h last %0b, expected data 0x%08h last %0b",
                            index, expected_plane[index], res_data, res_last,
@@ -881,6 +892,10 @@
     endtask
 
     task automatic do_check_final_status();
+        if (case_status[STATUS_FAILED] !== (case_verdict[15:0] != 16'h1111)) begin
+            fatal($sformatf("%s: STATUS 0x%08h disagrees with VERDICT 0x%08h on FAILED", case_name,
+                            case_status, case_verdict));
+        end
         reg_expect(ADDR_STATUS, case_status, "final STATUS");
         reg_expect(ADDR_VERDICT, case_verdict, "final VERDICT");
         for (int p = 0; p < 4; p++) begin
@@ -1214,6 +1229,18 @@
         set_traffic(0, 1, 100, 1);
         run_case("small_b");
 
+        // rst_n alone while idle after planes failed. DONE and the verdicts
+        // return to 0 with the next snapshot, so FAILED clears with them.
+        if (case_status[STATUS_FAILED] !== 1'b1) begin
+            fatal("small_b has no failed plane");
+        end
+        reg_expect(ADDR_STATUS, case_status, "STATUS before rst_n while idle");
+        @(negedge clk);
+        #(core_offset());
+        core_reset(RESET_NS);
+        expect_config_kept();
+        expect_status_reset("status after rst_n while idle");
+
         // Reset during the stream
         load_case("small_a");
         configure_case();
@@ -1371,6 +1398,7 @@
 
     task automatic test_rst_apb();
         logic [31:0] status;
+        int          polls;
 
         // presetn during the stream, with an access waiting through it
         load_case("small_a");
@@ -1394,6 +1422,27 @@
         expect_config_reset();
         finish_region();
 
+        // presetn alone while idle after planes failed. The status registers
+        // clear, and the next snapshot brings back DONE, the verdicts and
+        // FAILED of the region, which the core keeps.
+        if (case_status[STATUS_FAILED] !== 1'b1) begin
+            fatal("small_a has no failed plane");
+        end
+        @(negedge pclk);
+        #(1.05 + real'(random_below(rng_main, 8)));
+        apb_reset(RESET_NS);
+        polls = 0;
+        do begin
+            reg_read(ADDR_STATUS, status);
+            if (status !== 32'h0 && status !== case_status) begin
+                fail($sformatf("STATUS reads 0x%08h after presetn while idle, expected 0 or 0x%08h", status,
+                               case_status));
+            end
+            polls++;
+        end while (status !== case_status && polls < 8);
+        check_final_status();
+        expect_config_reset();
+
         // presetn while solving, access in the first cycle after release
         load_case("small_b");
         configure_case();
@@ -1496,7 +1545,7 @@
         if (position == -2) begin
             position = total_beats - 1;
         end
-        if (case_status !== (32'h6 | (32'(kind) << 3))) begin
+        if (case_status !== (32'h16 | (32'(kind) << 3))) begin
             fatal($sformatf("%s expects STATUS 0x%08h, not a %s error", name, case_status,
                             kind ? "order" : "rotation"));
         end
diff -uN a/tests/top/top_smoke_tb.sv b/tests/top/top_smoke_tb.sv
--- a/tests/top/top_smoke_tb.sv
+++ b/tests/top/top_smoke_tb.sv
@@ -302,7 +302,7 @@
         repeat (4) @(posedge pclk);
 
         // Identity and reset values
-        apb_check(ID, 32'h494A_0100);
+        apb_check(ID, 32'h494A_0101);
         apb_check(REGION, 32'h007F_0000);
         apb_check(SPARES, 32'h0492_4924);
         apb_check(RETIRES, 32'h0000_000F);
@@ -380,14 +380,14 @@
         apb_write(CTRL, 32'h0000_0001, 1'b0);
         send_region(5, 1, 9, 20, first_cycle, last_cycle);
 
-        wanted      = '{32'h1006_0000, 32'h2000_0000, 32'h1106_0000, 32'h2000_0000,
-                        32'h1206_0000, 32'h2000_0000, 32'h1306_0000, 32'h2000_0000};
+        wanted      = '{32'h1406_0000, 32'h2000_0000, 32'h1506_0000, 32'h2000_0000,
+                        32'h1606_0000, 32'h2000_0000, 32'h1706_0000, 32'h2000_0000};
         wanted_last = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
         wait_results(wanted.size());
         check_results(wanted, wanted_last);
 
         wait_idle();
-        apb_check(STATUS, 32'h0000_000E);
+        apb_check(STATUS, 32'h0000_001E);
         apb_check(VERDICT, 32'h0000_6666);
         apb_check(NODES_P0, 32'd0);
 
