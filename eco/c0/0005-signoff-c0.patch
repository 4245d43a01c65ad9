c0 sign-off: power goals

c0 is a full layout in the base's outline with the base's pins, as b0, so
its [frozen] table stays b0's. Each grade's power goal becomes c0's:
76.0 mW at 83.3 MHz and 91.0 mW at 100 MHz.

diff -uN a/signoff/common/repair_analyzer.toml b/signoff/common/repair_analyzer.toml
--- a/signoff/common/repair_analyzer.toml
+++ b/signoff/common/repair_analyzer.toml
@@ -19,12 +19,12 @@
 # ----------------------------------------------------------------------------
 # Frozen
 # ----------------------------------------------------------------------------
-# b0 is laid out again in the base's outline with the base's pins: its
+# c0, as b0, is laid out again in the base's outline with the base's pins: its
 # layout is held to the base's routed DEF of the same build folder.
 [frozen]
 start  = "$build/base/route/repair_analyzer.def"
 keep   = ["pins", "pin_order", "outline"]
-reason = "b0 is delivered in the base's outline with the base's pins"
+reason = "c0 is delivered in the base's outline with the base's pins"
 
 # ----------------------------------------------------------------------------
 # Decks
diff -uN a/signoff/repair_analyzer.toml b/signoff/repair_analyzer.toml
--- a/signoff/repair_analyzer.toml
+++ b/signoff/repair_analyzer.toml
@@ -33,7 +33,7 @@
 # ----------------------------------------------------------------------------
 # Goals
 # ----------------------------------------------------------------------------
-# Power of revision b0 at 83.3 MHz on the bench workload
+# Power of revision c0 at 83.3 MHz on the bench workload
 [[goal]]
 figure = "power_mw"
-max    = 100.0
+max    = 76.0
diff -uN a/signoff/repair_analyzer_fast.toml b/signoff/repair_analyzer_fast.toml
--- a/signoff/repair_analyzer_fast.toml
+++ b/signoff/repair_analyzer_fast.toml
@@ -45,7 +45,7 @@
 # ----------------------------------------------------------------------------
 # Goals
 # ----------------------------------------------------------------------------
-# Power of revision b0 at 100 MHz on the bench workload
+# Power of revision c0 at 100 MHz on the bench workload
 [[goal]]
 figure = "power_mw"
-max    = 120.0
+max    = 91.0
