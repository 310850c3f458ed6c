diff --git a/tb/cabac_array_tb.sv b/tb/cabac_array_tb.sv
--- a/tb/cabac_array_tb.sv
+++ b/tb/cabac_array_tb.sv
@@ -304,6 +304,12 @@
   bit clear_window;
   int clear_early;
   int clear_late;
+
+  // Clear of ORDER_ERRORS in run_clear_in_discards
+  localparam int DISCARD_MARGIN = 64;
+  localparam int DISCARD_SPACING_MIN = 16;
+  localparam int DISCARD_SPACING_MAX = 400;
+
   bit aw_waiting;
   logic [49:0] aw_waiting_payload;
   bit w_waiting;
@@ -1675,6 +1681,135 @@
     clear_window = 1'b0;
   endtask
 
+  // Send one access through the agent at a given ring cycle. The agent
+  // drives the frame two ring edges later.
+  task automatic access_at(input longint at, input logic [3:0] opcode, input logic [7:0] addr, input logic [31:0] data,
+                           output logic [3:0] answer, output logic [31:0] value);
+    bit got;
+    do
+      @(posedge ring_clk);
+    while (ring_cycle < at);
+    if (ring_cycle != at)
+      fail($sformatf("clear in discards: the access due at ring cycle %0d started at %0d", at, ring_cycle));
+    ring_access(opcode, addr, data, answer, value, got);
+    if (!got)
+      answer = 4'h0;
+  endtask
+
+  // Clear ORDER_ERRORS while the order checks discard a beat in every core
+  // cycle. Row 0 holds encoder 0 and every beat belongs to row 4, which has
+  // no command. The accesses go out a fixed number of ring cycles apart that
+  // is also a whole number of core cycles, so each one commits exactly that
+  // many core cycles after the one before. The count then grows by that
+  // number between two reads, and the last read must see as much after the
+  // clear, because the clear keeps the discard of its own cycle. The C
+  // stepping loses it and reads one less.
+  task automatic run_clear_in_discards();
+    realtime edge_time;
+    int core_ps;
+    int ring_ps;
+    int spacing;
+    int cycles;
+    int waited;
+    longint base;
+    longint start_cycle;
+    int start_index;
+    int stalls;
+    logic [3:0] answer [5];
+    logic [31:0] value [5];
+
+    // Measure both clock periods in picoseconds
+    @(posedge core_clk);
+    edge_time = $realtime;
+    @(posedge core_clk);
+    core_ps = $rtoi(($realtime - edge_time) * 1000.0 + 0.5);
+    @(posedge ring_clk);
+    edge_time = $realtime;
+    @(posedge ring_clk);
+    ring_ps = $rtoi(($realtime - edge_time) * 1000.0 + 0.5);
+
+    // Find the shortest spacing that is a whole number of core cycles
+    spacing = 0;
+    for (int s = DISCARD_SPACING_MIN; s <= DISCARD_SPACING_MAX && spacing == 0; s++) begin
+      if ((longint'(s) * ring_ps) % core_ps == 0)
+        spacing = s;
+    end
+    cycles = spacing == 0 ? 0 : int'(longint'(spacing) * ring_ps / core_ps);
+    if (spacing == 0 || 7 * cycles + 1024 > MAX_BEATS) begin
+      note($sformatf("clear in discards left out: no spacing of %0d to %0d ring cycles of %0d ps is a whole number of %0d ps core cycles within the beat table",
+                     DISCARD_SPACING_MIN, DISCARD_SPACING_MAX, ring_ps, core_ps));
+      return;
+    end
+
+    // Load one command and a stream of beats for a row without one
+    se_run <= 1'b0;
+    cmd_run <= 1'b0;
+    repeat (2) @(posedge core_clk);
+    case_name = "clear_in_discards";
+    beat_count = 7 * cycles + 1024;
+    cmd_count = 1;
+    line_count = 0;
+    ep_count = 0;
+    sts_count = 0;
+    inject_count = 0;
+    case_cmds[0] = {4'd0, 1'b0, 1'b1, 1'b1, 2'd0, 6'd26, 9'd1, 8'd0};
+    for (int i = 0; i < beat_count; i++) begin
+      case_beats[i] = {8'd4, 7'd0, 1'b0, 128'd0};
+      case_beat_cmds[i] = NO_COMMAND;
+    end
+    set_profile(0, 0, 0, 0, 0, 0);
+    start_case();
+
+    // Wait until the command is in and the discards run
+    waited = 0;
+    while ((cmd_index < 1 || se_index < DISCARD_MARGIN) && waited < 4000) begin
+      @(posedge core_clk);
+      waited = waited + 1;
+    end
+    if (cmd_index < 1 || se_index < DISCARD_MARGIN) begin
+      fail($sformatf("clear in discards: %0d beats and %0d commands taken after %0d cycles", se_index, cmd_index, waited));
+      return;
+    end
+    start_cycle = core_cycle;
+    start_index = se_index;
+
+    // Read, read, read, clear and read at equal spacing
+    @(posedge ring_clk);
+    base = ring_cycle + 2;
+    for (int k = 0; k < 5; k++)
+      access_at(base + longint'(k * spacing), k == 3 ? OP_WRITE : OP_READ, REG_ORDER_ERRORS, 32'd1, answer[k], value[k]);
+    repeat (DISCARD_MARGIN) @(posedge core_clk);
+    stalls = int'(core_cycle - start_cycle) - (se_index - start_index);
+    se_run <= 1'b0;
+    cmd_run <= 1'b0;
+
+    // Judge the counts
+    for (int k = 0; k < 5; k++) begin
+      if (answer[k] != (k == 3 ? OP_WRITE_OK : OP_READ_OK))
+        fail($sformatf("clear in discards: access %0d answered with opcode %0h", k, answer[k]));
+    end
+    if (stalls != 0) begin
+      fail($sformatf("clear in discards: the stream missed %0d of %0d cycles, so the counts cannot be compared",
+                     stalls, core_cycle - start_cycle));
+    end else if (value[1] - value[0] != 32'(cycles) || value[2] - value[1] != 32'(cycles)) begin
+      fail($sformatf("clear in discards: reads %0d ring cycles apart counted %0d and %0d discards, expected %0d",
+                     spacing, value[1] - value[0], value[2] - value[1], cycles));
+    end else if (value[4] != 32'(cycles)) begin
+      fail($sformatf("clear in discards: ORDER_ERRORS is %0d %0d ring cycles after a clear, expected %0d as between two reads%s",
+                     value[4], spacing, cycles, value[4] == 32'(cycles - 1) ? ", so the clear lost the discard of its own cycle" : ""));
+    end else begin
+      note($sformatf("clear in discards: %0d discards between reads and %0d after the clear, %0d ring cycles (%0d core cycles) apart",
+                     value[1] - value[0], value[4], spacing, cycles));
+    end
+
+    // Let the last beat in, then free encoder 0 with a core reset
+    repeat (4) @(posedge core_clk);
+    if (se_tvalid === 1'b1)
+      fail("clear in discards: a beat is still offered after the stream stopped");
+    quick_reset(1'b1, 1'b0, 1'b0, 1'b0);
+    reg_expect(REG_ORDER_ERRORS, 32'd0, "ORDER_ERRORS after the core reset that ends the discards");
+  endtask
+
   // Hold AWREADY low until every substream has several bursts staged. The
   // port's queue of four was filled in the block, so the grants after it
   // must then rotate through all four IDs.
@@ -2186,6 +2321,7 @@
         run_case("order_errors");
         run_case("raster");
         run_case("picture_wrap");
+        run_clear_in_discards();
         // Rows interleaved within the stream rules, stray beats, discarded CTU
         // ends and a stream row offered from the tail of a full queue
         if (case_override == "") begin
