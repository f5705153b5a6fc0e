--- a/rtl/acl_slice_config.sv
+++ b/rtl/acl_slice_config.sv
@@ -159,7 +159,7 @@
     end else begin
       stage_refused_q <= stage_refusal || (stage_refused_q && !(status_write && wdata_q[1]));
       direct_refused_q <= direct_refusal || (direct_refused_q && !(status_write && wdata_q[2]));
-      commit_dropped_q <= commit_drop || (commit_dropped_q && !(status_write && wdata_q[3]));
+      commit_dropped_q <= commit_drop || (commit_dropped_q && !status_write);
     end
   end
 
