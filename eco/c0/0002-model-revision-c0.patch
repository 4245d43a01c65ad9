c0 model: ID of revision c0

The reference model's ID and its test name revision c0. No other figure of
the model changes, so every case comes out as b0's.

diff -uN a/model/repair_model.py b/model/repair_model.py
--- a/model/repair_model.py
+++ b/model/repair_model.py
@@ -52,7 +52,7 @@
 # ----------------------------------------------------------------------------
 # Register reset values
 # ----------------------------------------------------------------------------
-ID_VALUE         = 0x494A0200
+ID_VALUE         = 0x494A0300
 REGION_RESET     = 0x007F0000
 SPARES_RESET     = 0x04924924
 RETIRES_RESET    = 0x0000000F
diff -uN a/tests/model/test_eco1.py b/tests/model/test_eco1.py
--- a/tests/model/test_eco1.py
+++ b/tests/model/test_eco1.py
@@ -39,8 +39,8 @@
 # ----------------------------------------------------------------------------
 # Identification
 # ----------------------------------------------------------------------------
-def test_id_names_revision_b0():
-    assert ID_VALUE == 0x494A0200
+def test_id_names_revision_c0():
+    assert ID_VALUE == 0x494A0300
 
 
 # ----------------------------------------------------------------------------
