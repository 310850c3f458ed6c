--- a/tb/cabac_array_tb.sv
+++ b/tb/cabac_array_tb.sv
@@ -1,6 +1,11 @@
 // CABAC array testbench
 `timescale 1ns/1ps
 
+// Case folder, from the root the bench runs in
+`ifndef CASES
+`define CASES "tests/cases/"
+`endif
+
 module cabac_array_tb;
 
   // Case table sizes
@@ -1176,7 +1181,7 @@
     repeat (2) @(posedge core_clk);
     if (se_tvalid === 1'b1 || seq_cmd_valid === 1'b1)
       fail("a source still offers an item of the previous case");
-    dir = {"tests/cases/", name, "/"};
+    dir = {`CASES, name, "/"};
     case_name = name;
     if (!file_exists({dir, "config.hex"})) begin
       fail($sformatf("case %s has no files in %s", name, dir));
@@ -1784,7 +1789,7 @@
     int count;
     int k;
     logic [39:0] base;
-    dir = {"tests/cases/", name, "/"};
+    dir = {`CASES, name, "/"};
     for (int i = 0; i < MAX_CMDS; i++)
       sub_unchecked[i] = 1'b0;
     reconfig_from = -1;
