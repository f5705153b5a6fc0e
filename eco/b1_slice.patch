--- a/rtl/acl_slice_config.sv
+++ b/rtl/acl_slice_config.sv
@@ -100,6 +100,7 @@
   logic       replace_access;
   logic       stage_refusal;
   logic       direct_refusal;
+  logic       commit_drop;
 
   assign command_write = sel_q && write_q;
   assign command_read = sel_q && !write_q;
@@ -124,6 +125,7 @@
 
   assign commit_access = command_write && addr_q == ADDR_COMMIT;
   assign commit_start = commit_access && !busy && int'(commit_rule) < RULES;
+  assign commit_drop = commit_access && busy;
   assign commit_rule = wdata_q[5:0];
   assign commit_tables = wdata_q[25:16];
 
@@ -147,14 +149,17 @@
   // STATUS
   logic stage_refused_q;
   logic direct_refused_q;
+  logic commit_dropped_q;
 
   always_ff @(posedge clk) begin
     if (rst_sync) begin
       stage_refused_q <= 1'b0;
       direct_refused_q <= 1'b0;
+      commit_dropped_q <= 1'b0;
     end else begin
       stage_refused_q <= stage_refusal || (stage_refused_q && !(status_write && wdata_q[1]));
       direct_refused_q <= direct_refusal || (direct_refused_q && !(status_write && wdata_q[2]));
+      commit_dropped_q <= commit_drop || (commit_dropped_q && !(status_write && wdata_q[3]));
     end
   end
 
@@ -322,6 +327,7 @@
   logic [31:0]      chunk_word;
   logic [31:0]      priority_word;
   logic [31:0]      read_data;
+  logic             dropped_read;
 
   always_comb begin
     hold_vector = '0;
@@ -367,11 +373,15 @@
     endcase
   end
 
+  // The dropped-commit flag is ORed into bit 3 behind the multiplexer, which stays as in A0, so
+  // that the metal fix adds gates only at the read register.
+  assign dropped_read = addr_q == ADDR_STATUS && commit_dropped_q;
+
   always_ff @(posedge clk) begin
     if (rst_sync)
       cfg_rdata <= '0;
     else if (command_read)
-      cfg_rdata <= read_data;
+      cfg_rdata <= read_data | {28'd0, dropped_read, 3'd0};
   end
 
 endmodule
