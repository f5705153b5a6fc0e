--- a/rtl/acl_frontend.sv
+++ b/rtl/acl_frontend.sv
@@ -247,10 +247,11 @@
     end
   end
 
+  // A non-first fragment takes index 63, which only any-port rules cover.
   always_ff @(posedge clk) begin
     lu_chunk <= compare_chunk;
     lu_proto <= compare_proto;
-    lu_index <= interval_index_q;
+    lu_index <= interval_index | {6{compare_frag}};
   end
 
   // COUNTERS
