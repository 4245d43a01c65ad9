c1 sign-off: frozen metal-only change and c0's power goals

The c1 copy of the sign-off settings that both speed grades share holds its
layout to c0's routed DEF: the cells in their places, pins, pin order and
outline, and every wire, via and fill shape on met4 and met5. Each grade
keeps c0's power goal, 76.0 mW at 83.3 MHz and 91.0 mW at 100 MHz.

diff -uN a/signoff/common/repair_analyzer.toml b/signoff/common/repair_analyzer.toml
--- a/signoff/common/repair_analyzer.toml
+++ b/signoff/common/repair_analyzer.toml
@@ -19,12 +19,14 @@
 # ----------------------------------------------------------------------------
 # Frozen
 # ----------------------------------------------------------------------------
-# c0, as b0, is laid out again in the base's outline with the base's pins: its
-# layout is held to the base's routed DEF of the same build folder.
+# c1 is a metal-only change of c0's routed layout of the same build folder:
+# its cells, pins, pin order and outline stay, and so do met4, met5 and the
+# vias that reach them, which hold the power grid.
 [frozen]
-start  = "$build/base/route/repair_analyzer.def"
-keep   = ["pins", "pin_order", "outline"]
-reason = "c0 is delivered in the base's outline with the base's pins"
+start  = "$build/c0/route/repair_analyzer.def"
+keep   = ["base_layers", "pins", "pin_order", "outline"]
+layers = ["met4", "met5"]
+reason = "c1 is made on c0's spare cells in mcon, met1, via, met2, via2 and met3 alone"
 
 # ----------------------------------------------------------------------------
 # Decks
diff -uN a/signoff/repair_analyzer.toml b/signoff/repair_analyzer.toml
--- a/signoff/repair_analyzer.toml
+++ b/signoff/repair_analyzer.toml
@@ -33,7 +33,7 @@
 # ----------------------------------------------------------------------------
 # Goals
 # ----------------------------------------------------------------------------
-# Power of revision c0 at 83.3 MHz on the bench workload
+# Power of revision c1 at 83.3 MHz on the bench workload, held to c0's goal
 [[goal]]
 figure = "power_mw"
 max    = 76.0
diff -uN a/signoff/repair_analyzer_fast.toml b/signoff/repair_analyzer_fast.toml
--- a/signoff/repair_analyzer_fast.toml
+++ b/signoff/repair_analyzer_fast.toml
@@ -45,7 +45,7 @@
 # ----------------------------------------------------------------------------
 # Goals
 # ----------------------------------------------------------------------------
-# Power of revision c0 at 100 MHz on the bench workload
+# Power of revision c1 at 100 MHz on the bench workload, held to c0's goal
 [[goal]]
 figure = "power_mw"
 max    = 91.0
