--- a/rtl/acl_frontend.sv
+++ b/rtl/acl_frontend.sv
@@ -251,7 +251,7 @@
   always_ff @(posedge clk) begin
     lu_chunk <= compare_chunk;
     lu_proto <= compare_proto;
-    lu_index <= interval_index | {6{compare_frag}};
+    lu_index <= interval_index | {{5{compare_frag}}, 1'b0};
   end
 
   // COUNTERS
