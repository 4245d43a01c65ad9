c1 testbenches: ID, header bit 27 and the ecc_flag run

The top-level testbench expects ID 0x494A0301 and checks bit 27 of every
header against its own count of the case's spans: 1 where the plane has a
span of 1 to ALLOWANCE fails, 0 in a STREAM_ERROR map. The new run ecc_flag
sends allowance 7 then 0, the edge cases back to back and rotated, stream
errors inside a span after spans were dropped, and rst_n alone in the
stream once every plane has dropped spans, followed by a region with other
flags. design.json already holds the twelve runs that sign-off allows, so
ecc_flag joins the extra bench of the shared sign-off settings, which runs
on the RTL alone. The top smoke test reads the new ID, checks bit 27 of
every header and sends region 1's fails again at an allowance of 1. The
front-end test connects the lane's new output. Every run of c0 is
unchanged.

diff -uN a/tb/repair_analyzer_tb.sv b/tb/repair_analyzer_tb.sv
--- a/tb/repair_analyzer_tb.sv
+++ b/tb/repair_analyzer_tb.sv
@@ -24,7 +24,7 @@
     localparam logic [11:0] ADDR_LIST       = 12'h040;
 
     // Reset values
-    localparam logic [31:0] ID_VALUE         = 32'h494A_0300;
+    localparam logic [31:0] ID_VALUE         = 32'h494A_0301;
     localparam logic [31:0] REGION_RESET     = 32'h007F_0000;
     localparam logic [31:0] SPARES_RESET     = 32'h0492_4924;
     localparam logic [31:0] RETIRES_RESET    = 32'h0000_000F;
@@ -47,6 +47,7 @@
     localparam int BEATS_PER_BLOCK = 288;
     localparam int MAX_BEATS       = 128 * BEATS_PER_BLOCK;
     localparam int GROUPS          = 2304;
+    localparam int SPANS           = 18;
 
     // Timing
     localparam real PCLK_HALF_NS  = 10.0;
@@ -251,6 +252,7 @@
     logic [31:0] case_status     = '0;
     logic [31:0] case_nodes [4];
     logic [31:0] case_list  [4];
+    logic [3:0]  case_ecc_used   = '0;
     int          case_records    = 0;
     int          case_results    = 0;
     int          block_first     = 0;
@@ -394,6 +396,8 @@
             beat_flags[beat][group % 32] = 1'b1;
         end
 
+        find_ecc_use();
+
         // Expected result words, maps in plane order after the rotation
         result_base = RECORD_BASE + case_records;
         plane = 0;
@@ -443,6 +447,26 @@
         progress_limit = budget + 16 * block_count + 4000;
     endtask
 
+    // Planes with a span of 1 to ALLOWANCE fails, which the filter drops. The
+    // beats already carry the rotation.
+    function automatic void find_ecc_use();
+        int fails;
+        case_ecc_used = '0;
+        for (int p = 0; p < 4; p++) begin
+            for (int rel = 0; rel < block_count; rel++) begin
+                for (int span = 0; span < SPANS; span++) begin
+                    fails = 0;
+                    for (int word = 4 * span; word < 4 * span + 4; word++) begin
+                        fails += $countones(beat_flags[rel * BEATS_PER_BLOCK + 4 * word + p]);
+                    end
+                    if (fails != 0 && fails <= int'(case_ecc[2:0])) begin
+                        case_ecc_used[p] = 1'b1;
+                    end
+                end
+            end
+        end
+    endfunction
+
     // Result words of the maps ahead of a plane
     function automatic int map_words_before(input int plane);
         int count;
@@ -800,6 +824,11 @@
             fail($sformatf("header 0x%08h: bit 26 differs from ERR_KIND 0x%0h of a STREAM_ERROR map", res_data,
                            case_status[STATUS_ERR_KIND]));
         end
+        if (res_data[31:28] == 4'h1 &&
+                res_data[27] !== (case_ecc_used[res_data[25:24]] && res_data[19:16] != 4'd6)) begin
+            fail($sformatf("header 0x%08h: bit 27 differs from the ECC use 0x%0h of the planes at allowance %0d",
+                           res_data, case_ecc_used, case_ecc[2:0]));
+        end
         if (res_data !== expected_data[index] || res_last !== expected_last[index]) begin
             fail($sformatf("result word %0d (plane %0d): data 0x%08h last %0b, expected data 0x%08h last %0b",
                            index, expected_plane[index], res_data, res_last,
@@ -1682,6 +1711,50 @@
         run_case("small_a");
     endtask
 
+    // A fixed stream error of the ECC error cases: block 1, word 21, plane 0,
+    // inside a span of two fails after every plane has dropped spans
+    localparam int ECC_ERROR_BEAT = BEATS_PER_BLOCK + 4 * 21;
+
+    task automatic test_ecc_flag();
+        logic [31:0] status;
+
+        // Allowance 7 then 0, a span at the allowance and one over it, a
+        // one-block region, each region right after one with other flags
+        set_traffic(0, 1, 100, 1);
+        run_case("ecc_a7");
+        run_case("ecc_a0");
+        run_case("ecc_a7_edge");
+        run_case("ecc_exact");
+        set_traffic(20, 4, 60, 1);
+        run_case("ecc_one_block");
+        run_rotated("ecc_exact", 1);
+        run_rotated("ecc_a7_edge", 2);
+
+        // Stream errors after spans were dropped
+        set_traffic(10, 3, 70, 1);
+        run_stream_error("ecc_err_rot", 0, ECC_ERROR_BEAT);
+        run_stream_error("ecc_err_ord", 1, ECC_ERROR_BEAT);
+        run_stream_error("ecc_err_ord", 1, -1);
+        set_traffic(0, 1, 100, 1);
+        run_case("ecc_exact");
+
+        // rst_n alone in the stream, once every plane has dropped spans
+        load_case("ecc_a7");
+        configure_case();
+        start_region();
+        wait_beats(total_beats / 2 + random_below(rng_main, total_beats / 4));
+        @(negedge clk);
+        #(core_offset());
+        core_reset(RESET_NS);
+        reg_read(ADDR_STATUS, status);
+        if (status[STATUS_BUSY] !== 1'b0) begin
+            fail("BUSY set after rst_n in the stream");
+        end
+        expect_config_kept();
+        expect_status_reset("status after rst_n with the ECC flags set");
+        run_case("ecc_exact");
+    endtask
+
     task automatic test_budgets();
         set_traffic(0, 1, 100, 1);
         run_case("budget0");
@@ -1989,6 +2062,7 @@
             "review":     test_review();
             "regs":       test_regs();
             "random":     test_random();
+            "ecc_flag":   test_ecc_flag();
             default:      fatal({"unknown test ", test_name});
         endcase
         wait_clk(20);
diff -uN a/signoff/common/repair_analyzer.toml b/signoff/common/repair_analyzer.toml
--- a/signoff/common/repair_analyzer.toml
+++ b/signoff/common/repair_analyzer.toml
@@ -236,8 +236,9 @@
 # nodes_long takes plane 0's node count past bit 17, which needs about 0.4
 # million cycles of solver 0, about 20 s on the synthesized netlist and 50 s
 # on the final one. start_latency checks the clk edge at which fail_ready
-# rises after a START, with the core out of reset and in it.
+# rises after a START, with the core out of reset and in it. ecc_flag is
+# c1's run of the ECC use flag.
 [[extra_bench]]
 top      = "repair_analyzer_tb"
 files    = ["tb/repair_analyzer_tb.sv"]
-plusargs = ["+test=nodes_long", "+test=start_latency"]
+plusargs = ["+test=nodes_long", "+test=start_latency", "+test=ecc_flag +seed=19"]
diff -uN a/tests/frontend/plane_lane_tb.sv b/tests/frontend/plane_lane_tb.sv
--- a/tests/frontend/plane_lane_tb.sv
+++ b/tests/frontend/plane_lane_tb.sv
@@ -43,6 +43,7 @@
     logic [9:0]   list_words;
     logic [10:0]  list_entries;
     logic         list_overflow;
+    logic         ecc_used;
 
     plane_lane u_lane (
         .clk             (clk),
@@ -72,7 +73,8 @@
         .list_rd_data    (list_rd_data),
         .list_words      (list_words),
         .list_entries    (list_entries),
-        .list_overflow   (list_overflow)
+        .list_overflow   (list_overflow),
+        .ecc_used        (ecc_used)
     );
 
     // ------------------------------------------------------------------------
diff -uN a/tests/top/top_smoke_tb.sv b/tests/top/top_smoke_tb.sv
--- a/tests/top/top_smoke_tb.sv
+++ b/tests/top/top_smoke_tb.sv
@@ -17,6 +17,7 @@
     localparam logic [11:0] SPARES     = 12'h00C;
     localparam logic [11:0] RETIRES    = 12'h010;
     localparam logic [11:0] NODE_LIMIT = 12'h014;
+    localparam logic [11:0] ECC        = 12'h018;
     localparam logic [11:0] UNMAPPED   = 12'h01C;
     localparam logic [11:0] STATUS     = 12'h020;
     localparam logic [11:0] VERDICT    = 12'h024;
@@ -240,6 +241,10 @@
         for (int i = 0; i < wanted.size() && i < result_words.size(); i++) begin
             expect_equal($sformatf("result word %0d", i), result_words[i], wanted[i]);
             expect_equal($sformatf("res_last of word %0d", i), {31'd0, result_lasts[i]}, {31'd0, wanted_last[i]});
+            if (wanted[i][31:28] == 4'h1) begin
+                expect_equal($sformatf("bit 27 of header word %0d", i), {31'd0, result_words[i][27]},
+                             {31'd0, wanted[i][27]});
+            end
         end
         result_words.delete();
         result_lasts.delete();
@@ -302,7 +307,7 @@
         repeat (4) @(posedge pclk);
 
         // Identity and reset values
-        apb_check(ID, 32'h494A_0300);
+        apb_check(ID, 32'h494A_0301);
         apb_check(REGION, 32'h007F_0000);
         apb_check(SPARES, 32'h0492_4924);
         apb_check(RETIRES, 32'h0000_000F);
@@ -391,6 +396,28 @@
         apb_check(VERDICT, 32'h0000_6666);
         apb_check(NODES_P0, 32'd0);
 
+        // Region 3: the fails of region 1 at an allowance of 1. Every span
+        // with a single fail is dropped, and plane 3 keeps its span of five.
+        apb_write(REGION, 32'h0003_03FE, 1'b0);
+        apb_write(ECC, 32'h0000_0001, 1'b0);
+        fail_plane_list = '{0, 1, 1, 1, 1, 3, 3, 3, 3, 3, 3};
+        fail_rel_list   = '{1, 0, 1, 2, 3, 2, 2, 2, 2, 2, 3};
+        fail_group_list = '{5, 700, 700, 700, 700, 96, 97, 98, 99, 100, 2000};
+        apb_write(CTRL, 32'h0000_0001, 1'b0);
+        send_region(1022, 4, -1, 0, first_cycle, last_cycle);
+
+        wanted      = '{32'h1801_0000, 32'h2000_0000, 32'h1901_0000, 32'h2000_0000,
+                        32'h1201_0000, 32'h2000_0000,
+                        32'h1B01_0001, 32'h2000_0000, 32'h4000_0000};
+        wanted_last = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
+        wait_results(wanted.size());
+        check_results(wanted, wanted_last);
+
+        wait_idle();
+        apb_check(STATUS, 32'h0000_0002);
+        apb_check(VERDICT, 32'h0000_1111);
+        apb_check(NODES_P0 + 12'hC, 32'd0);
+
         $display("%0d checks, %0d mismatches", checks, errors);
         if (errors != 0) begin
             $fatal(1, "smoke test FAILED");
