Eco1 sign-off: frozen metal-only change

The eco1 copy of the sign-off settings that both speed grades share holds
its layout to the drop's routed DEF: the cells in their places, pins, pin
order and outline, and every wire, via and fill shape on met4 and met5.

diff -uN a/signoff/common/repair_analyzer.toml b/signoff/common/repair_analyzer.toml
--- a/signoff/common/repair_analyzer.toml
+++ b/signoff/common/repair_analyzer.toml
@@ -19,12 +19,14 @@
 # ----------------------------------------------------------------------------
 # Frozen
 # ----------------------------------------------------------------------------
-# The drop keeps the base's outline, pins and pin order: its layout is held
-# to the base's routed DEF of the same build folder.
+# eco1 is a metal-only change of the drop's routed layout of the same build
+# folder: its cells, pins, pin order and outline stay, and so do met4, met5
+# and the vias that reach them, which hold the power grid.
 [frozen]
-start  = "$build/base/route/repair_analyzer.def"
-keep   = ["pins", "pin_order", "outline"]
-reason = "the drop is delivered in the base's outline with the base's pins"
+start  = "$build/drop/route/repair_analyzer.def"
+keep   = ["base_layers", "pins", "pin_order", "outline"]
+layers = ["met4", "met5"]
+reason = "eco1 is made on the drop's spare cells in mcon, met1, via, met2, via2 and met3 alone"
 
 # ----------------------------------------------------------------------------
 # Decks
