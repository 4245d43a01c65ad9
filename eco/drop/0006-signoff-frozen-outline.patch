Drop sign-off: frozen outline and pins

The drop's copy of the sign-off settings that both speed grades share
holds its layout to the base's routed DEF for pins, pin order and
outline.

diff -uN a/signoff/common/repair_analyzer.toml b/signoff/common/repair_analyzer.toml
--- a/signoff/common/repair_analyzer.toml
+++ b/signoff/common/repair_analyzer.toml
@@ -17,6 +17,16 @@
 model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
 
 # ----------------------------------------------------------------------------
+# Frozen
+# ----------------------------------------------------------------------------
+# The drop keeps the base's outline, pins and pin order: its layout is held
+# to the base's routed DEF of the same build folder.
+[frozen]
+start  = "$build/base/route/repair_analyzer.def"
+keep   = ["pins", "pin_order", "outline"]
+reason = "the drop is delivered in the base's outline with the base's pins"
+
+# ----------------------------------------------------------------------------
 # Decks
 # ----------------------------------------------------------------------------
 # Metal fill is in the GDS, so the kit's density rules run too
