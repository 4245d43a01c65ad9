Drop sign-off: the ECC allowance crossing

The ECC allowance joins the configuration that the clk side copies from
the pclk holding register once the request is seen, so the drop's copy of
the sign-off settings of both grades lists it with the rest of that crossing.

diff -uN a/signoff/common/repair_analyzer.toml b/signoff/common/repair_analyzer.toml
--- a/signoff/common/repair_analyzer.toml
+++ b/signoff/common/repair_analyzer.toml
@@ -203,7 +203,7 @@
 [[crossing]]
 scheme = "qualified"
 from   = ["u_cfg_sync.holding"]
-to     = ["u_cfg_sync.block_count_m1", "u_cfg_sync.block_first", "u_cfg_sync.node_limit", "u_cfg_sync.retire_budget", "u_cfg_sync.spare_budget"]
+to     = ["u_cfg_sync.block_count_m1", "u_cfg_sync.block_first", "u_cfg_sync.node_limit", "u_cfg_sync.retire_budget", "u_cfg_sync.spare_budget", "u_cfg_sync.ecc_allowance"]
 reason = "configuration held in a pclk register from the load until the acknowledge returns; the clk side copies it only once its request synchronizer shows the request"
 
 [[crossing]]
