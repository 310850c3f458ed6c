diff --git a/doc/interface.rst b/doc/interface.rst
index c329fab..1ded85a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -341,12 +341,49 @@ Address Name          Type Reset       Description
 0x24    ORDER_ERRORS  RW1C 0           Beats discarded by the order checks, saturating
 0x28    RECORD_ERRORS RW1C 0           Malformed records skipped and levels limited, saturating
 0x2C    HANDOFF_MAX   RW1C 0           Longest uncontended hand-off in cycles, saturating
+0x30    REVISION      RO   3           Stepping: 3 (the D stepping); see below
 ======= ============= ==== =========== ==========================================
 
-The counters are 16 bits wide and saturate at 0xFFFF. A counter of type
-RW1C is cleared by a write of any value. When an
-increment and a clearing write meet in one cycle, the clear wins and the
-increment is lost. BASE0, BASE1, STRIDE and AXI_CTRL are read when a row
+The counters and HANDOFF_MAX are 16 bits wide (bits 31 to 16 read 0) and
+saturate at 0xFFFF: a counter at 0xFFFF stays there until it is cleared or
+reset. Any write clears a register of type RW1C, whatever its data, at the
+write's commit point (the ``core_clk`` edge at which the core side performs
+the access). The two kinds of RW1C register meet a same-cycle update
+differently:
+
+* WRITE_ERRORS, ORDER_ERRORS and RECORD_ERRORS: a clearing write leaves
+  the counter at the number of events taken at the commit edge, so no
+  event is lost. That is 0 or 1 for WRITE_ERRORS and ORDER_ERRORS, and 0
+  to 4 for RECORD_ERRORS (one for each row encoder's record error pulse in
+  that cycle, from a skipped record or a limited level). The value is the
+  event count itself, whatever the count was before, saturated or not. At
+  the A to C steppings the clear won and those events were lost.
+* HANDOFF_MAX: a clearing write wins over a new longest hand-off in the
+  same cycle, which is lost. This is the rule at every stepping.
+
+Reset clears every counter and HANDOFF_MAX, and wins over events. The
+ports show neither the commit point nor the edge at which an event is
+taken, so the order of a clearing write and an event that reach the ports
+close together is free: the event is counted before the clear (and
+cleared with the count) or after it (and kept), and is never lost.
+
+REVISION reads the stepping's number, 3 at the D stepping, in bits 7 to 0
+(the other bits read 0). A write to it gets a write error response and
+changes nothing, as at ID and STATUS. At the A, B and C steppings (whose
+numbers, 0, 1 and 2, cannot be read) 0x30 is not listed, so a read of it
+gets a read error response. Addresses must be multiples of 4: 0x31 to 0x33
+are not listed at any stepping.
+
+To tell the stepping, read ID and then REVISION, one access at a time. A
+read data response from ID shows that the core is out of reset. Read data
+from REVISION then gives the stepping, and a read error response shows an
+A, B or C stepping, which software cannot tell apart (they differ in timing
+and in the row encoder's level limit, not in registers). Any read can get
+an error response while the core is in reset, within 6 ``core_clk``
+cycles and 3 ``ring_clk`` cycles after ``core_rst_n`` or ``noc_rst_n``
+rises, or when a second request reaches the node before
+the first has been answered, so a single error response on its own does
+not identify a stepping. BASE0, BASE1, STRIDE and AXI_CTRL are read when a row
 starts, so a change applies to rows started after it. HANDOFF_MAX holds the longest time, in core cycles,
 from one row's ``mark_ctu2`` to the next row's ``mark_first_bin``, over the
 rows that load a snapshot and whose encoder was idle and waiting for its
diff --git a/rtl/top/cfg_regs.sv b/rtl/top/cfg_regs.sv
index d6c4210..5a603cc 100644
--- a/rtl/top/cfg_regs.sv
+++ b/rtl/top/cfg_regs.sv
@@ -27,6 +27,7 @@ module cfg_regs (
 );
 
   localparam logic [31:0] ID_VALUE = 32'h43414241;
+  localparam logic [31:0] REVISION_VALUE = 32'd3;
 
   localparam int REG_ID = 0;
   localparam int REG_BASE0_LO = 1;
@@ -40,7 +41,8 @@ module cfg_regs (
   localparam int REG_ORDER_ERRORS = 9;
   localparam int REG_RECORD_ERRORS = 10;
   localparam int REG_HANDOFF_MAX = 11;
-  localparam int REG_COUNT = 12;
+  localparam int REG_REVISION = 12;
+  localparam int REG_COUNT = 13;
 
   // Decode the word address
   logic [REG_COUNT-1:0] select;
@@ -54,7 +56,7 @@ module cfg_regs (
   end
 
   assign listed = |select;
-  assign writable = listed && !select[REG_ID] && !select[REG_STATUS];
+  assign writable = listed && !select[REG_ID] && !select[REG_STATUS] && !select[REG_REVISION];
   assign write_enable = (commit && commit_write && writable) ? select : '0;
   assign commit_error = commit_write ? !writable : !listed;
 
@@ -111,7 +113,9 @@ module cfg_regs (
     end
   end
 
-  // Saturating counters, a clearing write winning over an increment
+  // Saturating counters
+  // A clearing write leaves the count of its own cycle's events, so that none
+  // is lost.
   logic [15:0] write_errors;
   logic [15:0] order_errors;
   logic [15:0] record_errors;
@@ -120,22 +124,28 @@ module cfg_regs (
   assign record_errors_sum = {1'b0, record_errors} + {14'd0, record_error_events};
 
   always_ff @(posedge clk) begin
-    if (rst || write_enable[REG_WRITE_ERRORS])
+    if (rst)
       write_errors <= '0;
+    else if (write_enable[REG_WRITE_ERRORS])
+      write_errors <= 16'(write_error_event);
     else if (write_error_event && write_errors != 16'hFFFF)
       write_errors <= write_errors + 16'd1;
   end
 
   always_ff @(posedge clk) begin
-    if (rst || write_enable[REG_ORDER_ERRORS])
+    if (rst)
       order_errors <= '0;
+    else if (write_enable[REG_ORDER_ERRORS])
+      order_errors <= 16'(order_error_event);
     else if (order_error_event && order_errors != 16'hFFFF)
       order_errors <= order_errors + 16'd1;
   end
 
   always_ff @(posedge clk) begin
-    if (rst || write_enable[REG_RECORD_ERRORS])
+    if (rst)
       record_errors <= '0;
+    else if (write_enable[REG_RECORD_ERRORS])
+      record_errors <= 16'(record_error_events);
     else if (record_errors_sum[16])
       record_errors <= 16'hFFFF;
     else
@@ -160,6 +170,7 @@ module cfg_regs (
       select[REG_ORDER_ERRORS]:  commit_rdata = {16'd0, order_errors};
       select[REG_RECORD_ERRORS]: commit_rdata = {16'd0, record_errors};
       select[REG_HANDOFF_MAX]:   commit_rdata = {16'd0, handoff_max};
+      select[REG_REVISION]:      commit_rdata = REVISION_VALUE;
       default:                   commit_rdata = '0;
     endcase
   end
