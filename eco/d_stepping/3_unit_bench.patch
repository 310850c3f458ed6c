diff --git a/tb/unit/top_tb.sv b/tb/unit/top_tb.sv
--- a/tb/unit/top_tb.sv
+++ b/tb/unit/top_tb.sv
@@ -501,7 +501,7 @@
     ring_expect(OP_WRITE, STATUS, 32'h1, OP_WRITE_ERROR);
     ring_expect(OP_WRITE, 8'h30, 32'h1, OP_WRITE_ERROR);
     ring_expect(OP_WRITE, 8'h05, 32'h1, OP_WRITE_ERROR);
-    ring_expect(OP_READ, 8'h30, 32'h0, OP_READ_ERROR);
+    ring_check_read(8'h30, 32'd3);
     ring_expect(OP_READ, 8'h06, 32'h0, OP_READ_ERROR);
     ring_expect(OP_READ, 8'hFC, 32'h0, OP_READ_ERROR);
     ring_check_read(ID, 32'h43414241);
@@ -572,7 +572,7 @@
       begin
         @(posedge core_clk iff dut.commit);
         #0.1;
-        check(dut.u_cfg_regs.write_errors == 16'd0, "increment won over a clearing write");
+        check(dut.u_cfg_regs.write_errors == 16'd1, "a clearing write did not keep its cycle's write error");
       end
     join
     dut.u_stream_writer.wr_error_on = 1'b0;
@@ -581,7 +581,7 @@
       begin
         @(posedge core_clk iff dut.commit);
         #0.1;
-        check(dut.u_cfg_regs.record_errors == 16'd0, "increment won over a clearing write");
+        check(dut.u_cfg_regs.record_errors == 16'd2, "a clearing write did not keep its cycle's two record errors");
       end
     join
     dut.u_row_encoder_2.force_rec_error = 1'b0;
@@ -904,8 +904,9 @@
     // Reads that start in the ring cycles after a core reset ends get their
     // register's data or a read error, one response each. The release falls
     // in each of the eight core-clock phases of a ring cycle, and the read
-    // starts 0 to 7 ring cycles after it. ID and AXI_CTRL (0xF after reset)
-    // alternate, so that a response left over from an earlier read shows.
+    // starts 0 to 7 ring cycles after it. ID, AXI_CTRL (0xF after reset) and
+    // REVISION take turns, so that a response left over from an earlier read
+    // shows.
     $display("TEST reads around the end of a core reset");
     begin
       int data_count;
@@ -917,8 +918,8 @@
       for (int offset = 0; offset < 64; offset++) begin
         logic [7:0] addr;
         logic [31:0] expected;
-        addr = offset % 2 == 0 ? ID : AXI_CTRL;
-        expected = offset % 2 == 0 ? 32'h43414241 : 32'hF;
+        addr = offset % 3 == 0 ? ID : offset % 3 == 1 ? AXI_CTRL : 8'h30;
+        expected = offset % 3 == 0 ? 32'h43414241 : offset % 3 == 1 ? 32'hF : 32'd3;
         @(posedge ring_clk);
         #0.1;
         core_rst_n = 1'b0;
