Drop testbenches: ECC register and cases

The top-level testbench reads the ECC register back after each
configuration, checks its field and reset value in the register run, and
runs ecc_a0, ecc_a7 and ecc_spans in the budgets run, the last one with
stream gaps and back-pressure and one with the register rewritten during the
region, and ecc_last_span in the stalls run, its last beat after a gap.
The front-end testbench builds with the new module and ties the allowance
to 0.

diff -uN a/tb/repair_analyzer_tb.sv b/tb/repair_analyzer_tb.sv
--- a/tb/repair_analyzer_tb.sv
+++ b/tb/repair_analyzer_tb.sv
@@ -284,6 +284,10 @@
         return written & 32'h00FF_FFFF;
     endfunction
 
+    function automatic logic [31:0] ecc_stored(input logic [31:0] written);
+        return written & 32'h0000_0007;
+    endfunction
+
     // Configuration of another case, read without disturbing the one running
     logic [31:0] header_words [CASE_WORDS];
 
@@ -816,6 +820,7 @@
         reg_expect(ADDR_SPARES, spares_stored(case_spares), "SPARES read back");
         reg_expect(ADDR_RETIRES, retires_stored(case_retires), "RETIRES read back");
         reg_expect(ADDR_NODE_LIMIT, node_limit_stored(case_node_limit), "NODE_LIMIT read back");
+        reg_expect(ADDR_ECC, ecc_stored(case_ecc), "ECC read back");
     endtask
 
     task automatic do_wait_not_busy();
@@ -997,6 +1002,7 @@
         reg_expect(ADDR_SPARES, spares_stored(case_spares), "SPARES kept over rst_n");
         reg_expect(ADDR_RETIRES, retires_stored(case_retires), "RETIRES kept over rst_n");
         reg_expect(ADDR_NODE_LIMIT, node_limit_stored(case_node_limit), "NODE_LIMIT kept over rst_n");
+        reg_expect(ADDR_ECC, ecc_stored(case_ecc), "ECC kept over rst_n");
     endtask
 
     // Status registers return to their reset values after the next snapshot
@@ -1195,6 +1201,7 @@
         run_case("dr2_a");
         set_traffic(5, 30, 100, 1);
         run_case("last_beat");
+        run_case("ecc_last_span");
         set_traffic(0, 1, 100, 1);
         run_case("small_a");
     endtask
@@ -1524,6 +1531,19 @@
         set_traffic(0, 1, 100, 1);
         run_case("budget0");
         run_case("budgetmax");
+        run_case("ecc_a0");
+        run_case("ecc_a7");
+        set_traffic(20, 4, 60, 1);
+        run_case("ecc_spans");
+
+        // The allowance is taken at START, like the rest of the configuration
+        set_traffic(0, 1, 100, 1);
+        load_case("ecc_a7");
+        configure_case();
+        start_region();
+        reg_write(ADDR_ECC, 32'h0);
+        finish_region();
+
         run_case("mark_overflow");
         run_case("retire9");
         run_rotated("retire9", 1);
@@ -1694,7 +1714,11 @@
         reg_write(ADDR_NODE_LIMIT, 32'h00A5_A5A5);
         reg_expect(ADDR_NODE_LIMIT, 32'h00A5_A5A5, "NODE_LIMIT pattern");
         reg_write(ADDR_ECC, 32'hFFFF_FFFF);
-        reg_expect(ADDR_ECC, 32'h0, "ECC in the base");
+        reg_expect(ADDR_ECC, 32'h0000_0007, "ECC all ones");
+        reg_write(ADDR_ECC, 32'h0000_0005);
+        reg_expect(ADDR_ECC, 32'h0000_0005, "ECC pattern");
+        reg_write(ADDR_ECC, 32'hFFFF_FFFA);
+        reg_expect(ADDR_ECC, 32'h0000_0002, "ECC unused bits");
         reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
         reg_expect(ADDR_CTRL, 32'h0, "CTRL reads 0");
         reg_expect(ADDR_STATUS, 32'h0, "STATUS after a CTRL write without START");
@@ -1719,6 +1743,7 @@
         reg_expect(ADDR_SPARES, 32'h0124_9249, "SPARES after bad writes");
         reg_expect(ADDR_RETIRES, 32'h0000_000A, "RETIRES after bad writes");
         reg_expect(ADDR_NODE_LIMIT, 32'h00A5_A5A5, "NODE_LIMIT after bad writes");
+        reg_expect(ADDR_ECC, 32'h0000_0002, "ECC after bad writes");
         expect_status_reset("status after bad writes");
 
         // START while BUSY, and configuration written while a region runs
diff -uN a/tests/frontend/plane_lane_tb.sv b/tests/frontend/plane_lane_tb.sv
--- a/tests/frontend/plane_lane_tb.sv
+++ b/tests/frontend/plane_lane_tb.sv
@@ -51,6 +51,7 @@
         .block_count_m1  (block_count_m1),
         .spare_budget    (spare_budget),
         .retire_budget   (retire_budget),
+        .ecc_allowance   (3'd0),
         .region_start    (region_start),
         .beat_valid      (beat_valid),
         .beat_flags      (beat_flags),
diff -uN a/tests/frontend/run.sh b/tests/frontend/run.sh
--- a/tests/frontend/run.sh
+++ b/tests/frontend/run.sh
@@ -16,7 +16,7 @@
 python3 "$here/lane_reference.py" --out "$build" --seed "$seed"
 
 # Lint of the RTL
-rtl=(plane_lane lane_compressor lane_count lane_list lane_must_repair sram_512x32 clock_gate)
+rtl=(plane_lane lane_ecc_filter lane_compressor lane_count lane_list lane_must_repair sram_512x32 clock_gate)
 rtl_files=()
 for name in "${rtl[@]}"; do
     rtl_files+=("$root/rtl/$name.sv")
