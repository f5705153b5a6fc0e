--- a/tb/acl_tb.sv
+++ b/tb/acl_tb.sv
@@ -144,6 +144,22 @@
   int errors = 0;
   string test_name = "workload";
 
+  // REVISION
+  // +revision=b1 checks the B1 changes: a non-first fragment takes port index 63, and a commit
+  // dropped while busy sets slice STATUS bit 3. +cases names the folder of the model's vectors.
+  bit revision_b1 = 0;
+  string cases_dir = "tests/cases";
+
+  initial begin
+    string revision;
+    revision = "a0";
+    void'($value$plusargs("revision=%s", revision));
+    void'($value$plusargs("cases=%s", cases_dir));
+    revision_b1 = (revision == "b1");
+    if (revision != "a0" && revision != "b1")
+      $display("ERROR unknown revision %s", revision);
+  end
+
   function automatic void fail(string message);
     errors++;
     if (errors == 1 && key_trace)
@@ -244,6 +260,7 @@
   bit [31:0] sb_direct_lo [4];
   bit sb_stage_refused [4];
   bit sb_direct_refused [4];
+  bit sb_commit_dropped [4];
   bit [31:0] sb_scratch = 0;
   bit sb_swap_refused = 0;
   bit sb_boundary_refused = 0;
@@ -333,6 +350,7 @@
       sb_direct_lo[s] = 0;
       sb_stage_refused[s] = 0;
       sb_direct_refused[s] = 0;
+      sb_commit_dropped[s] = 0;
     end
     for (int i = 0; i < boundary_count; i++) begin
       sb_boundary[0][i] = 0;
@@ -514,7 +532,7 @@
     sel = (phase == NEW) ? 1 : 0;
     epoch = sb_epoch[sel];
     refresh_caches(sel, epoch);
-    index = interval_index(key[47:32], epoch);
+    index = (revision_b1 && key[23]) ? 63 : interval_index(key[47:32], epoch);
     address = key[111:48];
     for (int k = 0; k < table_count - 2; k++)
       entries[k] = address[63 - 8 * k -: 8];
@@ -1266,8 +1284,8 @@
       job = job_commit[s] || job_replace[s] || (epoch_pending && registered[s] >= 0);
       case (register)
         SL_STATUS: begin
-          value = {25'h0, sb_epoch[0], 1'(registered[s] >= 0), 1'(job_commit[s]), 1'b0, sb_direct_refused[s],
-                   sb_stage_refused[s], 1'(busy_of(s))};
+          value = {25'h0, sb_epoch[0], 1'(registered[s] >= 0), 1'(job_commit[s]), sb_commit_dropped[s],
+                   sb_direct_refused[s], sb_stage_refused[s], 1'(busy_of(s))};
           if (job)
             mask = 32'hFFFF_FF8E;
           if (epoch_pending)
@@ -1361,6 +1379,8 @@
           sb_stage_refused[s] = 0;
         if (data[2])
           sb_direct_refused[s] = 0;
+        if (data[3])
+          sb_commit_dropped[s] = 0;
       end else if (register == SL_ENABLE_LO || register == SL_ENABLE_HI) begin
         open_change();
         if (register == SL_ENABLE_LO)
@@ -1387,7 +1407,8 @@
           job_mask[s] = data[25:16];
           job_stage[s] = sb_stage[s];
           job_hold[s] = $countones(data[25:16]) >= 2;
-        end
+        end else if (revision_b1)
+          sb_commit_dropped[s] = 1;
       end else if (register == SL_DIRECT_ENTRY || register == SL_DIRECT_DATA_LO || register == SL_DIRECT_DATA_HI) begin
         if (busy_of(s))
           sb_direct_refused[s] = 1;
@@ -1560,6 +1581,9 @@
 
   task automatic check_reg(int block, int register, bit [31:0] value, bit [31:0] mask = '1);
     bit [31:0] data;
+    // The tests give slice STATUS values without bit 3, which the scoreboard supplies.
+    if (block >= 2 && block <= 5 && register == SL_STATUS)
+      value[3] = sb_commit_dropped[block - 2];
     read_reg(block, register, data);
     if (((data ^ value) & mask) != 0)
       fail($sformatf("register %02h:%02h reads %h, expected %h (mask %h)", block, register, data, value, mask));
@@ -1850,9 +1874,9 @@
       config_line[i] = {8'hFF, 56'h0};
     for (int i = 0; i < 8192; i++)
       key_file[i] = '1;
-    $readmemh("tests/cases/workload_config.hex", config_line);
-    $readmemh("tests/cases/workload_keys.hex", key_file);
-    $readmemh("tests/cases/workload_results.hex", result_file);
+    $readmemh({cases_dir, "/workload_config.hex"}, config_line);
+    $readmemh({cases_dir, "/workload_keys.hex"}, key_file);
+    $readmemh({cases_dir, "/workload_results.hex"}, result_file);
     key_file_count = 0;
     while (key_file_count < 8192 && key_file[key_file_count] != '1)
       key_file_count++;
@@ -2638,7 +2662,7 @@
     // model frames, cycle by cycle
     for (int i = 0; i < 256; i++)
       frame_line[i] = '1;
-    $readmemh("tests/cases/ring_frames.hex", frame_line);
+    $readmemh({cases_dir, "/ring_frames.hex"}, frame_line);
     frame_count = 0;
     while (frame_count < 256 && frame_line[frame_count] != '1)
       frame_count++;
