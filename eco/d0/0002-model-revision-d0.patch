d0 model: ID 0x494A0400

The reference model's ID is 0x494A0400. The model gives each map's words
and the register reads, which do not depend on the number of solvers, so
nothing else changes.

diff -uN a/model/repair_model.py b/model/repair_model.py
--- a/model/repair_model.py
+++ b/model/repair_model.py
@@ -52,7 +52,7 @@
 # ----------------------------------------------------------------------------
 # Register reset values
 # ----------------------------------------------------------------------------
-ID_VALUE         = 0x494A0301
+ID_VALUE         = 0x494A0400
 REGION_RESET     = 0x007F0000
 SPARES_RESET     = 0x04924924
 RETIRES_RESET    = 0x0000000F
diff -uN a/tests/model/test_c1.py b/tests/model/test_c1.py
--- a/tests/model/test_c1.py
+++ b/tests/model/test_c1.py
@@ -59,8 +59,8 @@
 # ----------------------------------------------------------------------------
 # Identification
 # ----------------------------------------------------------------------------
-def test_id_names_revision_c1():
-    assert ID_VALUE == 0x494A0301
+def test_id_names_revision_d0():
+    assert ID_VALUE == 0x494A0400
 
 
 # ----------------------------------------------------------------------------
diff -uN a/tests/model/test_eco1.py b/tests/model/test_eco1.py
--- a/tests/model/test_eco1.py
+++ b/tests/model/test_eco1.py
@@ -39,8 +39,8 @@
 # ----------------------------------------------------------------------------
 # Identification
 # ----------------------------------------------------------------------------
-def test_id_names_revision_c1():
-    assert ID_VALUE == 0x494A0301
+def test_id_names_revision_d0():
+    assert ID_VALUE == 0x494A0400
 
 
 # ----------------------------------------------------------------------------
