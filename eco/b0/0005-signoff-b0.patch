b0 sign-off: frozen outline and power goals

b0, as eco1, is a full layout in the base's outline with the base's pins,
so its [frozen] table reads the base's routed DEF for pins, pin order and
outline, under b0's name. Each grade's configuration gains its power goal.

diff -uN a/signoff/common/repair_analyzer.toml b/signoff/common/repair_analyzer.toml
--- a/signoff/common/repair_analyzer.toml
+++ b/signoff/common/repair_analyzer.toml
@@ -19,12 +19,12 @@
 # ----------------------------------------------------------------------------
 # Frozen
 # ----------------------------------------------------------------------------
-# eco1, as the drop, is laid out in the base's outline with the base's pins:
-# its layout is held to the base's routed DEF of the same build folder.
+# b0 is laid out again in the base's outline with the base's pins: its
+# layout is held to the base's routed DEF of the same build folder.
 [frozen]
 start  = "$build/base/route/repair_analyzer.def"
 keep   = ["pins", "pin_order", "outline"]
-reason = "eco1 is delivered in the base's outline with the base's pins"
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
