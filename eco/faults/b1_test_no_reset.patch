--- a/rtl/acl_slice_config.sv
+++ b/rtl/acl_slice_config.sv
@@ -155,7 +155,6 @@
     if (rst_sync) begin
       stage_refused_q <= 1'b0;
       direct_refused_q <= 1'b0;
-      commit_dropped_q <= 1'b0;
     end else begin
       stage_refused_q <= stage_refusal || (stage_refused_q && !(status_write && wdata_q[1]));
       direct_refused_q <= direct_refusal || (direct_refused_q && !(status_write && wdata_q[2]));
