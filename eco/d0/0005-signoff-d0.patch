d0 sign-off: configurations of both grades, their shared settings and
the open items

d0 is signed off as repair_analyzer_d0 at 83.3 MHz and
repair_analyzer_d0_fast at 100 MHz. Each includes its locked limits and
common/repair_analyzer_d0.toml, which carries the block's shared settings
but for two: the supply points are d0's met5 strap ends, written by
scripts/supply_sources.py from d0's routed DEF, and there is no frozen
start, since d0 has an outline of its own. Each grade keeps c0's power goal,
76.0 mW at 83.3 MHz and 91.0 mW at 100 MHz, on the workload run. The goals
of d0's RTL freeze, its die area and the bound on
bench_region_result_cycles, stand in the specification's limits.
The testbench's pending list, the one list of open items that sign-off
takes beside the locked testbench, gains the own check that d0's layout
fails, solver 2's spine quarter. The extra bench holds the APB probe, as
the block's shared settings do.

diff -uN a/signoff/repair_analyzer_d0.toml b/signoff/repair_analyzer_d0.toml
--- a/signoff/repair_analyzer_d0.toml
+++ b/signoff/repair_analyzer_d0.toml
@@ -0,0 +1,39 @@
+# ============================================================================
+# repair_analyzer_d0.toml : sign-off configuration of d0 at 83.3 MHz
+# ============================================================================
+
+include = ["signoff/repair_analyzer_d0.limits.toml", "signoff/common/repair_analyzer_d0.toml"]
+name    = "repair_analyzer_d0-$rev"
+design  = "design.json"
+
+[vars]
+rev   = "d0"
+build = "build"
+
+# ----------------------------------------------------------------------------
+# Built views
+# ----------------------------------------------------------------------------
+[files]
+synth = "$build/$rev/synth/repair_analyzer.v"
+def   = "$build/$rev/route/repair_analyzer.def"
+gds   = "$build/$rev/route/repair_analyzer.gds"
+
+# ----------------------------------------------------------------------------
+# Modes
+# ----------------------------------------------------------------------------
+[[mode]]
+name = "func"
+sdc  = ["constraints/func.sdc"]
+vars = { CLK_PERIOD_NS = "12.0" }
+
+[[mode]]
+name = "shift"
+sdc  = ["constraints/shift.sdc"]
+
+# ----------------------------------------------------------------------------
+# Goals
+# ----------------------------------------------------------------------------
+# Power of revision d0 at 83.3 MHz on the bench workload, held to c0's goal
+[[goal]]
+figure = "power_mw"
+max    = 76.0
diff -uN a/signoff/repair_analyzer_d0_fast.toml b/signoff/repair_analyzer_d0_fast.toml
--- a/signoff/repair_analyzer_d0_fast.toml
+++ b/signoff/repair_analyzer_d0_fast.toml
@@ -0,0 +1,51 @@
+# ============================================================================
+# repair_analyzer_d0_fast.toml : sign-off configuration of d0 at 100 MHz
+# ============================================================================
+#
+# The grade signs off the same layout of each revision as the 83.3 MHz
+# configuration, with its own limits and the functional constraints at
+# 10.0 ns. Scan shift is the same in both grades.
+
+include = ["signoff/repair_analyzer_d0_fast.limits.toml", "signoff/common/repair_analyzer_d0.toml"]
+name    = "repair_analyzer_d0_fast-$rev"
+design  = "design.json"
+
+[vars]
+rev   = "d0"
+build = "build"
+
+# ----------------------------------------------------------------------------
+# Built views
+# ----------------------------------------------------------------------------
+[files]
+synth = "$build/$rev/synth/repair_analyzer.v"
+def   = "$build/$rev/route/repair_analyzer.def"
+gds   = "$build/$rev/route/repair_analyzer.gds"
+
+# ----------------------------------------------------------------------------
+# Modes
+# ----------------------------------------------------------------------------
+[[mode]]
+name = "func"
+sdc  = ["constraints/func.sdc"]
+vars = { CLK_PERIOD_NS = "10.0" }
+
+[[mode]]
+name = "shift"
+sdc  = ["constraints/shift.sdc"]
+
+# ----------------------------------------------------------------------------
+# Power
+# ----------------------------------------------------------------------------
+# The bench's workload run takes the clk period at run time: at this grade
+# it runs at 10.0 ns, so that the activity gives power at 100 MHz.
+[power]
+workload = "test=workload +period_ns=10.0"
+
+# ----------------------------------------------------------------------------
+# Goals
+# ----------------------------------------------------------------------------
+# Power of revision d0 at 100 MHz on the bench workload, held to c0's goal
+[[goal]]
+figure = "power_mw"
+max    = 91.0
diff -uN a/signoff/common/repair_analyzer_d0.toml b/signoff/common/repair_analyzer_d0.toml
--- a/signoff/common/repair_analyzer_d0.toml
+++ b/signoff/common/repair_analyzer_d0.toml
@@ -0,0 +1,245 @@
+# ============================================================================
+# common/repair_analyzer_d0.toml : sign-off settings of both grades of d0
+# ============================================================================
+#
+# d0 is laid out in an outline of its own, so its grades share this file in
+# place of the block's: the supply points are d0's own, and it has no frozen
+# start. The other entries are the block's.
+
+# ----------------------------------------------------------------------------
+# Macros
+# ----------------------------------------------------------------------------
+# The run-time LEF gives the input pins an antenna gate area
+[[macro]]
+name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
+lef   = "$build/$rev/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
+model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
+
+# ----------------------------------------------------------------------------
+# Decks
+# ----------------------------------------------------------------------------
+# Metal fill is in the GDS, so the kit's density rules run too
+[decks]
+density = true
+
+# ----------------------------------------------------------------------------
+# Timing cases
+# ----------------------------------------------------------------------------
+[[timing.macro_pin]]
+name   = ["g_lane*.u_lane.u_*_sram.u_macro/addr0*", "g_lane*.u_lane.u_*_sram.u_macro/wmask0*", "g_lane*.u_lane.u_*_sram.u_macro/addr1*"]
+reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell meets; the SDC holds these pins to 1.0 ns"
+
+# ----------------------------------------------------------------------------
+# Supply
+# ----------------------------------------------------------------------------
+# The chip's ring meets the met5 straps at their east and west ends, so the
+# grid is fed there and not along the whole strap that each pin covers.
+# scripts/supply_sources.py writes these points from d0's routed DEF.
+[power]
+sources.VDD = [
+    ["met5",    0.80,   43.52], ["met5", 2430.88,   43.52],
+    ["met5",    0.80,   54.59], ["met5", 2430.88,   54.59],
+    ["met5",    0.80,   70.72], ["met5", 2430.88,   70.72],
+    ["met5",    0.80,   97.92], ["met5", 2430.88,   97.92],
+    ["met5",    0.80,  125.12], ["met5", 2430.88,  125.12],
+    ["met5",    0.80,  152.32], ["met5", 2430.88,  152.32],
+    ["met5",    0.80,  179.52], ["met5", 2430.88,  179.52],
+    ["met5",    0.80,  206.72], ["met5", 2430.88,  206.72],
+    ["met5",    0.80,  233.92], ["met5", 2430.88,  233.92],
+    ["met5",    0.80,  261.12], ["met5", 2430.88,  261.12],
+    ["met5",    0.80,  288.32], ["met5", 2430.88,  288.32],
+    ["met5",    0.80,  315.52], ["met5", 2430.88,  315.52],
+    ["met5",    0.80,  342.72], ["met5", 2430.88,  342.72],
+    ["met5",    0.80,  369.92], ["met5", 2430.88,  369.92],
+    ["met5",    0.80,  397.12], ["met5", 2430.88,  397.12],
+    ["met5",    0.80,  424.32], ["met5", 2430.88,  424.32],
+    ["met5",    0.80,  451.52], ["met5", 2430.88,  451.52],
+    ["met5",    0.80,  478.72], ["met5", 2430.88,  478.72],
+    ["met5",    0.80,  505.92], ["met5", 2430.88,  505.92],
+    ["met5",    0.80,  533.12], ["met5", 2430.88,  533.12],
+    ["met5",    0.80,  560.32], ["met5", 2430.88,  560.32],
+    ["met5",    0.80,  587.52], ["met5", 2430.88,  587.52],
+    ["met5",    0.80,  614.72], ["met5", 2430.88,  614.72],
+    ["met5",    0.80,  641.92], ["met5", 2430.88,  641.92],
+    ["met5",    0.80,  669.12], ["met5", 2430.88,  669.12],
+    ["met5",    0.80,  696.32], ["met5", 2430.88,  696.32],
+    ["met5",    0.80,  726.43], ["met5", 2430.88,  726.43],
+    ["met5",    0.80,  750.72], ["met5", 2430.88,  750.72],
+    ["met5",    0.80,  777.92], ["met5", 2430.88,  777.92],
+    ["met5",    0.80,  805.12], ["met5", 2430.88,  805.12],
+    ["met5",    0.80,  832.32], ["met5", 2430.88,  832.32],
+    ["met5",    0.80,  859.52], ["met5", 2430.88,  859.52],
+    ["met5",    0.80,  889.63], ["met5", 2430.88,  889.63],
+    ["met5",    0.80,  913.92], ["met5", 2430.88,  913.92],
+    ["met5",    0.80,  941.12], ["met5", 2430.88,  941.12],
+    ["met5",    0.80,  968.32], ["met5", 2430.88,  968.32],
+    ["met5",    0.80,  995.52], ["met5", 2430.88,  995.52],
+    ["met5",    0.80, 1022.72], ["met5", 2430.88, 1022.72],
+    ["met5",    0.80, 1049.92], ["met5", 2430.88, 1049.92],
+    ["met5",    0.80, 1077.12], ["met5", 2430.88, 1077.12],
+    ["met5",    0.80, 1104.32], ["met5", 2430.88, 1104.32],
+    ["met5",    0.80, 1131.52], ["met5", 2430.88, 1131.52],
+    ["met5",    0.80, 1158.72], ["met5", 2430.88, 1158.72],
+    ["met5",    0.80, 1185.92], ["met5", 2430.88, 1185.92],
+    ["met5",    0.80, 1213.12], ["met5", 2430.88, 1213.12],
+    ["met5",    0.80, 1240.32], ["met5", 2430.88, 1240.32],
+    ["met5",    0.80, 1267.52], ["met5", 2430.88, 1267.52],
+    ["met5",    0.80, 1294.72], ["met5", 2430.88, 1294.72],
+    ["met5",    0.80, 1321.92], ["met5", 2430.88, 1321.92],
+    ["met5",    0.80, 1349.12], ["met5", 2430.88, 1349.12],
+    ["met5",    0.80, 1376.32], ["met5", 2430.88, 1376.32],
+    ["met5",    0.80, 1403.52], ["met5", 2430.88, 1403.52],
+    ["met5",    0.80, 1430.72], ["met5", 2430.88, 1430.72],
+    ["met5",    0.80, 1457.92], ["met5", 2430.88, 1457.92],
+    ["met5",    0.80, 1485.12], ["met5", 2430.88, 1485.12],
+    ["met5",    0.80, 1512.32], ["met5", 2430.88, 1512.32],
+    ["met5",    0.80, 1539.52], ["met5", 2430.88, 1539.52],
+    ["met5",    0.80, 1561.47], ["met5", 2430.88, 1561.47],
+    ["met5",    0.80, 1593.92], ["met5", 2430.88, 1593.92],
+]
+sources.VSS = [
+    ["met5",    0.80,   29.92], ["met5", 2430.88,   29.92],
+    ["met5",    0.80,   51.19], ["met5", 2430.88,   51.19],
+    ["met5",    0.80,   84.32], ["met5", 2430.88,   84.32],
+    ["met5",    0.80,  111.52], ["met5", 2430.88,  111.52],
+    ["met5",    0.80,  138.72], ["met5", 2430.88,  138.72],
+    ["met5",    0.80,  165.92], ["met5", 2430.88,  165.92],
+    ["met5",    0.80,  193.12], ["met5", 2430.88,  193.12],
+    ["met5",    0.80,  220.32], ["met5", 2430.88,  220.32],
+    ["met5",    0.80,  247.52], ["met5", 2430.88,  247.52],
+    ["met5",    0.80,  274.72], ["met5", 2430.88,  274.72],
+    ["met5",    0.80,  301.92], ["met5", 2430.88,  301.92],
+    ["met5",    0.80,  329.12], ["met5", 2430.88,  329.12],
+    ["met5",    0.80,  356.32], ["met5", 2430.88,  356.32],
+    ["met5",    0.80,  383.52], ["met5", 2430.88,  383.52],
+    ["met5",    0.80,  410.72], ["met5", 2430.88,  410.72],
+    ["met5",    0.80,  437.92], ["met5", 2430.88,  437.92],
+    ["met5",    0.80,  465.12], ["met5", 2430.88,  465.12],
+    ["met5",    0.80,  492.32], ["met5", 2430.88,  492.32],
+    ["met5",    0.80,  519.52], ["met5", 2430.88,  519.52],
+    ["met5",    0.80,  546.72], ["met5", 2430.88,  546.72],
+    ["met5",    0.80,  573.92], ["met5", 2430.88,  573.92],
+    ["met5",    0.80,  601.12], ["met5", 2430.88,  601.12],
+    ["met5",    0.80,  628.32], ["met5", 2430.88,  628.32],
+    ["met5",    0.80,  655.52], ["met5", 2430.88,  655.52],
+    ["met5",    0.80,  682.72], ["met5", 2430.88,  682.72],
+    ["met5",    0.80,  709.92], ["met5", 2430.88,  709.92],
+    ["met5",    0.80,  729.83], ["met5", 2430.88,  729.83],
+    ["met5",    0.80,  737.12], ["met5", 2430.88,  737.12],
+    ["met5",    0.80,  764.32], ["met5", 2430.88,  764.32],
+    ["met5",    0.80,  791.52], ["met5", 2430.88,  791.52],
+    ["met5",    0.80,  818.72], ["met5", 2430.88,  818.72],
+    ["met5",    0.80,  845.92], ["met5", 2430.88,  845.92],
+    ["met5",    0.80,  873.12], ["met5", 2430.88,  873.12],
+    ["met5",    0.80,  886.23], ["met5", 2430.88,  886.23],
+    ["met5",    0.80,  900.32], ["met5", 2430.88,  900.32],
+    ["met5",    0.80,  927.52], ["met5", 2430.88,  927.52],
+    ["met5",    0.80,  954.72], ["met5", 2430.88,  954.72],
+    ["met5",    0.80,  981.92], ["met5", 2430.88,  981.92],
+    ["met5",    0.80, 1009.12], ["met5", 2430.88, 1009.12],
+    ["met5",    0.80, 1036.32], ["met5", 2430.88, 1036.32],
+    ["met5",    0.80, 1063.52], ["met5", 2430.88, 1063.52],
+    ["met5",    0.80, 1090.72], ["met5", 2430.88, 1090.72],
+    ["met5",    0.80, 1117.92], ["met5", 2430.88, 1117.92],
+    ["met5",    0.80, 1145.12], ["met5", 2430.88, 1145.12],
+    ["met5",    0.80, 1172.32], ["met5", 2430.88, 1172.32],
+    ["met5",    0.80, 1199.52], ["met5", 2430.88, 1199.52],
+    ["met5",    0.80, 1226.72], ["met5", 2430.88, 1226.72],
+    ["met5",    0.80, 1253.92], ["met5", 2430.88, 1253.92],
+    ["met5",    0.80, 1281.12], ["met5", 2430.88, 1281.12],
+    ["met5",    0.80, 1308.32], ["met5", 2430.88, 1308.32],
+    ["met5",    0.80, 1335.52], ["met5", 2430.88, 1335.52],
+    ["met5",    0.80, 1362.72], ["met5", 2430.88, 1362.72],
+    ["met5",    0.80, 1389.92], ["met5", 2430.88, 1389.92],
+    ["met5",    0.80, 1417.12], ["met5", 2430.88, 1417.12],
+    ["met5",    0.80, 1444.32], ["met5", 2430.88, 1444.32],
+    ["met5",    0.80, 1471.52], ["met5", 2430.88, 1471.52],
+    ["met5",    0.80, 1498.72], ["met5", 2430.88, 1498.72],
+    ["met5",    0.80, 1525.92], ["met5", 2430.88, 1525.92],
+    ["met5",    0.80, 1553.12], ["met5", 2430.88, 1553.12],
+    ["met5",    0.80, 1564.87], ["met5", 2430.88, 1564.87],
+    ["met5",    0.80, 1580.32], ["met5", 2430.88, 1580.32],
+    ["met5",    0.80, 1607.52], ["met5", 2430.88, 1607.52],
+]
+
+# ----------------------------------------------------------------------------
+# Structure
+# ----------------------------------------------------------------------------
+[[allow]]
+what   = "unread_input"
+names  = ["paddr[0]", "paddr[1]"]
+reason = "registers are 32-bit words selected by paddr[11:2], and the interface ignores paddr[1:0]"
+
+[[allow]]
+what   = "unread_input"
+names  = ["pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
+reason = "no register has a writable bit above 26; SPARES, the widest, holds nine 3-bit fields in bits 26:0"
+
+# ----------------------------------------------------------------------------
+# Inserted logic
+# ----------------------------------------------------------------------------
+[[inserted]]
+hold   = { scan_en = 0, test_mode = 0 }
+ports  = ["scan_in*", "scan_out*"]
+stage  = "layout"
+reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and test_mode at 0"
+
+# ----------------------------------------------------------------------------
+# Clock-domain crossings
+# ----------------------------------------------------------------------------
+[[crossing]]
+scheme = "synchroniser"
+from   = ["u_cfg_sync.req", "u_cfg_sync.ack", "u_status_sync.req", "u_status_sync.ack"]
+reason = "four-phase request and acknowledge of the configuration and status crossings, each into a sync_2ff of the other clock"
+
+[[crossing]]
+scheme = "qualified"
+from   = ["u_cfg_sync.holding"]
+to     = ["u_cfg_sync.block_count_m1", "u_cfg_sync.block_first", "u_cfg_sync.node_limit", "u_cfg_sync.retire_budget", "u_cfg_sync.spare_budget", "u_cfg_sync.ecc_allowance"]
+reason = "configuration held in a pclk register from the load until the acknowledge returns; the clk side copies it only once its request synchronizer shows the request"
+
+[[crossing]]
+scheme = "qualified"
+from   = ["u_status_sync.holding"]
+to     = ["u_status_sync.status_out"]
+reason = "status snapshot held in a clk register while a transfer is open; the pclk side captures it only once its request synchronizer shows the request"
+
+[[crossing]]
+scheme = "reset"
+modes  = ["func"]
+from   = ["rst_n"]
+to     = ["u_clk_reset_sync.stage1", "u_clk_reset_sync.stage2"]
+reason = "outside reset of the clk domain, asserted at once and released through reset_sync"
+
+[[crossing]]
+scheme = "reset"
+modes  = ["func"]
+from   = ["presetn"]
+to     = ["u_pclk_reset_sync.stage1", "u_pclk_reset_sync.stage2"]
+reason = "outside reset of the pclk domain, asserted at once and released through reset_sync"
+
+# ----------------------------------------------------------------------------
+# Bench runs on the RTL alone
+# ----------------------------------------------------------------------------
+# The design.json list holds the twelve runs that sign-off allows, so these
+# runs form an extra bench. It counts for coverage and mutants while working,
+# but not at a release, and the netlist runs leave it out.
+#
+# The APB probe checks PREADY at every pclk edge, in idle and setup cycles as
+# well as in the access phase, over transfers sent back to back and with idle
+# cycles between them. The main testbench samples PREADY only in the access
+# phase, as a master does.
+[[extra_bench]]
+top      = "apb_idle_probe_tb"
+files    = ["tests/mutant_probes/apb_idle_probe_tb.sv"]
+plusargs = ["+seed=1"]
+
+# nodes_long takes plane 0's node count past bit 17, which needs about 0.4
+# million cycles of solver 0, about 20 s on the synthesized netlist and 50 s
+# on the final one. start_latency checks the clk edge at which fail_ready
+# rises after a START, with the core out of reset and in it. ecc_flag is
+# c1's run of the ECC use flag.
+[[extra_bench]]
+top      = "repair_analyzer_tb"
+files    = ["tb/repair_analyzer_tb.sv"]
+plusargs = ["+test=nodes_long", "+test=start_latency", "+test=ecc_flag +seed=19"]
diff -uN a/tb/pending b/tb/pending
--- a/tb/pending
+++ b/tb/pending
@@ -1,2 +1,3 @@
 # Open items that the project may list while the testbench is locked
 *    any item may stay open, with its own row and reason, in the project's list
+d0:check-floorplan:solver 2 quarter   79.5% of solver 2's cell area lies in the spine's northwest quarter, against the floorplan check's 90% (run d0-record3)
