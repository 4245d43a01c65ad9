Eco1 sign-off: frozen outline

eco1, as the drop, is laid out in the base's outline with the base's pins.
The eco1 copy of the sign-off settings that both speed grades share holds
its layout to the base's routed DEF for pins, pin order and outline.

diff -uN a/signoff/common/repair_analyzer.toml b/signoff/common/repair_analyzer.toml
--- a/signoff/common/repair_analyzer.toml
+++ b/signoff/common/repair_analyzer.toml
@@ -19,12 +19,12 @@
 # ----------------------------------------------------------------------------
 # Frozen
 # ----------------------------------------------------------------------------
-# The drop keeps the base's outline, pins and pin order: its layout is held
-# to the base's routed DEF of the same build folder.
+# eco1, as the drop, is laid out in the base's outline with the base's pins:
+# its layout is held to the base's routed DEF of the same build folder.
 [frozen]
 start  = "$build/base/route/repair_analyzer.def"
 keep   = ["pins", "pin_order", "outline"]
-reason = "the drop is delivered in the base's outline with the base's pins"
+reason = "eco1 is delivered in the base's outline with the base's pins"
 
 # ----------------------------------------------------------------------------
 # Decks
