c1 sign-off: frozen outline and c0's power goals

c1, as c0, is laid out again in the base's outline with the base's pins:
the c1 copy of the sign-off settings that both speed grades share holds its
layout to the base's routed DEF for pins, pin order and outline. Each grade
keeps c0's power goal, 76.0 mW at 83.3 MHz and 91.0 mW at 100 MHz.

diff -uN a/signoff/common/repair_analyzer.toml b/signoff/common/repair_analyzer.toml
--- a/signoff/common/repair_analyzer.toml
+++ b/signoff/common/repair_analyzer.toml
@@ -19,12 +19,12 @@
 # ----------------------------------------------------------------------------
 # Frozen
 # ----------------------------------------------------------------------------
-# c0, as b0, is laid out again in the base's outline with the base's pins: its
+# c1, as c0, is laid out again in the base's outline with the base's pins: its
 # layout is held to the base's routed DEF of the same build folder.
 [frozen]
 start  = "$build/base/route/repair_analyzer.def"
 keep   = ["pins", "pin_order", "outline"]
-reason = "c0 is delivered in the base's outline with the base's pins"
+reason = "c1 is delivered in the base's outline with the base's pins"
 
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
