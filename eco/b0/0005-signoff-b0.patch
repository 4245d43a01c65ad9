b0 sign-off: frozen outline and power goals

b0 is a full layout in the base's outline with the base's pins, so its
[frozen] table reads the base's routed DEF again, in place of eco1's
metal-only table. Each grade's configuration gains its power goal.

diff -uN a/signoff/common/repair_analyzer.toml b/signoff/common/repair_analyzer.toml
--- a/signoff/common/repair_analyzer.toml
+++ b/signoff/common/repair_analyzer.toml
@@ -19,14 +19,12 @@
 # ----------------------------------------------------------------------------
 # Frozen
 # ----------------------------------------------------------------------------
-# eco1 is a metal-only change of the drop's routed layout of the same build
-# folder: its cells, pins, pin order and outline stay, and so do met4, met5
-# and the vias that reach them, which hold the power grid.
+# b0 is laid out again in the base's outline with the base's pins: its
+# layout is held to the base's routed DEF of the same build folder.
 [frozen]
-start  = "$build/drop/route/repair_analyzer.def"
-keep   = ["base_layers", "pins", "pin_order", "outline"]
-layers = ["met4", "met5"]
-reason = "eco1 is made on the drop's spare cells in mcon, met1, via, met2, via2 and met3 alone"
+start  = "$build/base/route/repair_analyzer.def"
+keep   = ["pins", "pin_order", "outline"]
+reason = "b0 is delivered in the base's outline with the base's pins"
 
 # ----------------------------------------------------------------------------
 # Decks
diff -uN a/signoff/repair_analyzer.toml b/signoff/repair_analyzer.toml
--- a/signoff/repair_analyzer.toml
+++ b/signoff/repair_analyzer.toml
@@ -30,3 +30,10 @@
 name = "shift"
 sdc  = ["constraints/shift.sdc"]
 
+# ----------------------------------------------------------------------------
+# Goals
+# ----------------------------------------------------------------------------
+# Power of revision b0 at 83.3 MHz on the bench workload
+[[goal]]
+figure = "power_mw"
+max    = 100.0
diff -uN a/signoff/repair_analyzer_fast.toml b/signoff/repair_analyzer_fast.toml
--- a/signoff/repair_analyzer_fast.toml
+++ b/signoff/repair_analyzer_fast.toml
@@ -41,3 +41,11 @@
 # it runs at 10.0 ns, so that the activity gives power at 100 MHz.
 [power]
 workload = "test=workload +period_ns=10.0"
+
+# ----------------------------------------------------------------------------
+# Goals
+# ----------------------------------------------------------------------------
+# Power of revision b0 at 100 MHz on the bench workload
+[[goal]]
+figure = "power_mw"
+max    = 120.0
