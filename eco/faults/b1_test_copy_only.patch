--- a/rtl/acl_slice_config.sv
+++ b/rtl/acl_slice_config.sv
@@ -125,7 +125,7 @@
 
   assign commit_access = command_write && addr_q == ADDR_COMMIT;
   assign commit_start = commit_access && !busy && int'(commit_rule) < RULES;
-  assign commit_drop = commit_access && busy;
+  assign commit_drop = commit_access && engine_busy;
   assign commit_rule = wdata_q[5:0];
   assign commit_tables = wdata_q[25:16];
 
