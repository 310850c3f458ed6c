diff --git a/doc/interface.rst b/doc/interface.rst
index c5a707c..c329fab 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -392,6 +392,7 @@ The reference model writes these files and the testbench reads them. A case fold
   - ep.hex: the expected entry-point words in order, 9 digits: bit 32 ep_last, bits 31..0 ep_data.
   - sts.hex: the expected row status, one per substream, in any order, 12 digits: bit 40 error, bits 39..32 row, bits 31..0 bytes.
   - errors.hex: write responses the memory model must return as errors, 6 digits: bits 23..16 row, 15..8 burst index within that row's substream (0 = its first burst, counted in issue order), 1..0 BRESP (2 SLVERR, 3 DECERR). Applies to every substream of that row number in the case. An empty case has a single line 000000 and count 0.
+  - record_errors.hex (1 line, 8 digits): the value RECORD_ERRORS must read once the case has ended, when it read 0 at the case's start. It counts the malformed records and the LVL records with a level above 32,768, and saturates at 0xFFFF. It is 0 for a case without such records.
   ## Rules the expected output follows
   - Substream of picture row r starts at base_sel + r * stride (low 4 bits of base and stride ignored, so it is 16-byte aligned), and its bytes are consecutive from there.
   - Bursts: a substream is cut into bursts in order; each burst is as long as possible up to (longest burst + 1) beats, but never crosses a 4 KB boundary and never passes the substream's end. The last beat of a substream has strobes only for its bytes.
diff --git a/model/README.rst b/model/README.rst
index cda5056..ab81162 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -81,6 +81,11 @@ by one, up to 4, whenever baseLevel plus the remaining value exceeds
 the sub-block's last and first significant scan positions differ by more
 than 3.
 
+A level above 32,768 is coded as 32,768, as the interface document gives
+in section "Syntax-element records". Each LVL record that holds such a
+level adds one to the case's expected RECORD_ERRORS value, once however
+many of its levels are over the limit.
+
 The context table, with each index's syntax element and initValue, is
 generated into the Contexts document. An element that is never coded at
 an init type, and every spare slot, gets initValue 154 there.
@@ -130,8 +135,16 @@ late_table       Row 2 ends with dense CTUs and row 3 has only skipped CTUs
 write_errors     SLVERR on row 0's first burst, DECERR on row 1's middle and on
                  row 2's last burst
 reset_short      2 rows of 2 small CTUs
+level_limit      Levels 32,767, 32,768, 32,769 and 65,535 at every cRiceParam from
+                 0 to 4, in LVL records of one and of three levels, in all four
+                 encoders, with 87 records over the level limit
 ================ ================================================================
 
+For ``level_limit``, ``gen_cases.py`` also checks the model's record of
+every ``coeff_abs_level_remaining`` that it binarized: each encoder must
+meet every combination of level, cRiceParam and record size, 40 in all,
+or the script stops with an error that lists the missing ones.
+
 The generator builds CTUs from plausible coding-unit syntax (SAO, split and
 skip flags, merge, motion vector differences, intra modes, coded block
 flags and residual blocks) with context indices inside each element's
diff --git a/model/cabac_model/array.py b/model/cabac_model/array.py
index aed2d76..c18a33f 100644
--- a/model/cabac_model/array.py
+++ b/model/cabac_model/array.py
@@ -55,6 +55,7 @@ class RowResult:
     load: list
     save: list = None
     counts: dict = dataclass_field(default_factory=dict)
+    coded_levels: list = dataclass_field(default_factory=list)
 
 
 def encode_row(row, start_contexts):
@@ -91,8 +92,9 @@ def encode_row(row, start_contexts):
         "terminate": sum(1 for b in bins if binarizer.bin_kind(b) == TERMINATE),
         "bytes": len(data),
         "emulation": len(data) - len(rbsp),
+        "record_errors": binarizer_.record_errors,
     }
-    return RowResult(bins, rbsp, data, list(start_contexts), save, counts)
+    return RowResult(bins, rbsp, data, list(start_contexts), save, counts, binarizer_.coded_levels)
 
 
 def decode_check(result):
diff --git a/model/cabac_model/binarizer.py b/model/cabac_model/binarizer.py
index 0da35e6..8ca3748 100644
--- a/model/cabac_model/binarizer.py
+++ b/model/cabac_model/binarizer.py
@@ -146,7 +146,7 @@ def field(record, high, low):
 class Residual:
     """State of one transform block between its TU, SB and LVL records."""
 
-    def __init__(self, record):
+    def __init__(self, record, coded_levels=None):
         self.log2 = field(record, 1, 0) + 2
         self.c_idx = field(record, 3, 2)
         self.scan_idx = field(record, 5, 4)
@@ -169,6 +169,7 @@ class Residual:
         self.coded = {}
         self.greater1_carry = None
         self.pending = None
+        self.coded_levels = coded_levels
 
     def last_bins(self):
         bins = []
@@ -233,27 +234,28 @@ class Residual:
 
         positions = [n for n in range(15, -1, -1) if (sig_map >> n) & 1]
         self.next_sub_block = i - 1
-        self.pending = (i, positions, signs, [])
+        self.pending = (i, positions, signs, [], [])
         if not positions:
             self.pending = None
         return bins
 
     def levels(self, record):
         assert self.pending is not None, "LVL record without significant coefficients"
-        i, positions, signs, levels = self.pending
+        i, positions, signs, levels, given = self.pending
         count = field(record, 49, 48)
         assert 1 <= count <= 3, "bad level count"
         for k in range(count):
             level = field(record, 16 * k + 15, 16 * k)
             assert level >= 1, "zero level"
             levels.append(min(level, LEVEL_LIMIT))
+            given.append((level, count))
         assert len(levels) <= len(positions), "too many levels"
         if len(levels) < len(positions):
             return []
         self.pending = None
-        return self.level_bins(i, positions, signs, levels)
+        return self.level_bins(i, positions, signs, levels, given)
 
-    def level_bins(self, i, positions, signs, levels):
+    def level_bins(self, i, positions, signs, levels, given=None):
         bins = []
         chroma = self.c_idx > 0
 
@@ -294,6 +296,8 @@ class Residual:
             threshold = (3 if n == first_greater1 else 2) if count < 8 else 1
             if base == threshold:
                 remaining = level - base
+                if self.coded_levels is not None and given is not None:
+                    self.coded_levels.append((given[count][0], rice, given[count][1]))
                 bins += [bin_word(BYPASS, b) for b in remaining_bins(remaining, rice)]
                 if base + remaining > 3 * (1 << rice):
                     rice = min(rice + 1, 4)
@@ -314,6 +318,9 @@ class RowBinarizer:
         self.ctus_done = 0
         self.residual = None
         self.record_errors = 0
+        # Level as given, cRiceParam and the record's level count of every
+        # coeff_abs_level_remaining
+        self.coded_levels = []
 
     def record(self, record):
         kind = record_kind(record)
@@ -330,7 +337,7 @@ class RowBinarizer:
             return [bin_word(BYPASS, (value >> b) & 1) for b in range(count - 1, -1, -1)]
         if kind == TU:
             assert self.residual is None or self.residual.complete(), "TU inside a TU"
-            self.residual = Residual(record)
+            self.residual = Residual(record, self.coded_levels)
             return self.residual.last_bins()
         if kind == SB:
             return self.residual.sub_block(record)
diff --git a/model/cabac_model/cases.py b/model/cabac_model/cases.py
index bd13c3c..12945b8 100644
--- a/model/cabac_model/cases.py
+++ b/model/cabac_model/cases.py
@@ -16,6 +16,7 @@ NAMES = [
     "ctx_reload", "late_table", "write_errors", "reset_short",
     "row_sweep", "short_bursts", "one_row_slices", "snapshot_reads",
     "all_contexts", "dense_rows", "long_substream", "bypass_records",
+    "level_limit",
 ]
 
 # Bypass runs of 128 bins in long_substream's row 0, which take its
@@ -25,6 +26,9 @@ LONG_STRIDE = 0x9_0000
 
 OKAY, EXOKAY, SLVERR, DECERR = range(4)
 
+# Levels of level_limit, on both sides of the row encoder's level limit
+LIMIT_LEVELS = (32767, 32768, 32769, 65535)
+
 
 @dataclass
 class Case:
@@ -266,6 +270,20 @@ def build(name):
         rows = slices([4], 4, shaped, 30, 1)
         return Case(name, number(rows))
 
+    if name == "level_limit":
+        # Each row, and so each encoder, meets every level of LIMIT_LEVELS
+        # at each cRiceParam in records of one and of three levels. An
+        # ordinary CTU comes first, and the rows take the levels in a
+        # rotated order.
+        gen = Generator(seed, Profile(bins=100, init_type=1))
+
+        def shaped(r, c, w):
+            if c == 0:
+                return gen.ctu()
+            return gen.level_limit_ctu(LIMIT_LEVELS[(r + c) % 4], LIMIT_LEVELS)
+        rows = slices([4], 5, shaped, 30, 1)
+        return Case(name, number(rows))
+
     raise KeyError(name)
 
 
@@ -282,6 +300,22 @@ class Expected:
     starts: list
 
 
+def limit_coverage(expected):
+    """The (level, cRiceParam, levels in the record) of every
+    coeff_abs_level_remaining of a level in LIMIT_LEVELS, for each encoder."""
+    seen = {encoder: set() for encoder in range(array.ENCODERS)}
+    for row in expected.case.rows:
+        for level, rice, size in expected.results[row.seq].coded_levels:
+            if level in LIMIT_LEVELS:
+                seen[row.encoder].add((level, rice, size))
+    return seen
+
+
+def record_errors(expected):
+    """RECORD_ERRORS at the end of the case, saturating as the counter does."""
+    return min(sum(result.counts["record_errors"] for result in expected.results), 0xFFFF)
+
+
 def insert_order_faults(rows, order):
     """Copies of real beats that break the stream rules: a beat of row r
     right after row r-1's first CTU, and a beat of row r+4 right before
diff --git a/model/cabac_model/files.py b/model/cabac_model/files.py
index 1045a6a..cebcb8a 100644
--- a/model/cabac_model/files.py
+++ b/model/cabac_model/files.py
@@ -2,7 +2,7 @@
 
 import os
 
-from . import array, contexts
+from . import array, cases, contexts
 
 
 def write_lines(path, lines):
@@ -82,6 +82,7 @@ def write_case(expected, directory):
         write_lines(order_path, ["%08x" % expected.inserted])
     elif os.path.exists(order_path):
         os.remove(order_path)
+    write_lines(os.path.join(directory, "record_errors.hex"), ["%08x" % cases.record_errors(expected)])
     write_lines(os.path.join(directory, "counts.txt"), count_lines(expected))
 
 
diff --git a/model/cabac_model/generator.py b/model/cabac_model/generator.py
index 9ce7861..bad3bbe 100644
--- a/model/cabac_model/generator.py
+++ b/model/cabac_model/generator.py
@@ -433,3 +433,26 @@ class Generator:
             records.append(rec.sb(0, 0, 0xFFFF, rng.randrange(1 << 16)))
             records += rec.lvl([rng.randint(low, high) for _ in range(16)])
         return records + [rec.ctu_end()]
+
+    def level_limit_ctu(self, level, others):
+        """4x4 luma blocks that bring level to coeff_abs_level_remaining at
+        each cRiceParam from 0 to 4, in LVL records of three levels and of
+        one. Each large level ahead of it in its block raises cRiceParam by
+        one and each level of 1 leaves it, so a block's last level meets the
+        cRiceParam that the large levels before it set. Those large levels
+        are picked from others."""
+        rng = self.rng
+        blocks = [[level] * 7, [level]]
+        for raised in (1, 2, 3):
+            blocks.append([rng.choice(others) for _ in range(raised)] + [1] * (3 - raised) + [level])
+        rng.shuffle(blocks)
+        records = []
+        for levels in blocks:
+            count = len(levels)
+            last_x, last_y = SCAN[4][0][count - 1]
+            sig_map = (1 << count) - 1
+            records += rec.reg([(ctx.CBF_LUMA + 1, 1)])
+            records.append(rec.tu(2, 0, 0, last_x, last_y, False))
+            records.append(rec.sb(0, 0, sig_map, rng.randrange(1 << 16) & sig_map))
+            records += rec.lvl(levels)
+        return records + [rec.ctu_end()]
diff --git a/tb/cabac_array_tb.sv b/tb/cabac_array_tb.sv
index 1bd1402..af440e2 100644
--- a/tb/cabac_array_tb.sv
+++ b/tb/cabac_array_tb.sv
@@ -192,6 +192,7 @@ module cabac_array_tb;
   logic [47:0] case_sts [0:MAX_STS-1];
   logic [23:0] case_inject [0:MAX_INJECT-1];
   logic [31:0] case_order [0:0];
+  logic [31:0] case_record_errors [0:0];
   int beat_count;
   int cmd_count;
   int line_count;
@@ -199,6 +200,7 @@ module cabac_array_tb;
   int sts_count;
   int inject_count;
   int order_expected;
+  int record_expected;
   longint total_bins;
   logic [39:0] cfg_base0;
   logic [39:0] cfg_base1;
@@ -1138,6 +1140,12 @@ module cabac_array_tb;
       $readmemh({dir, "order.hex"}, case_order);
       order_expected = int'(case_order[0]);
     end
+    if (!file_exists({dir, "record_errors.hex"})) begin
+      fail($sformatf("case %s has no record_errors.hex", name));
+      finish_bench();
+    end
+    $readmemh({dir, "record_errors.hex"}, case_record_errors);
+    record_expected = int'(case_record_errors[0]);
 
     // Index the expected memory by line
     line_of.delete();
@@ -1169,8 +1177,8 @@ module cabac_array_tb;
     end
     if (longest_burst > int'(cfg_max_burst) + 1)
       longest_burst = int'(cfg_max_burst) + 1;
-    note($sformatf("case %s: %0d beats, %0d rows, %0d memory lines, %0d entry-point words, %0d injected errors",
-                   name, beat_count, cmd_count, line_count, ep_count, inject_count));
+    note($sformatf("case %s: %0d beats, %0d rows, %0d memory lines, %0d entry-point words, %0d injected errors, %0d record errors",
+                   name, beat_count, cmd_count, line_count, ep_count, inject_count, record_expected));
   endtask
 
   // Traffic profiles
@@ -1301,12 +1309,13 @@ module cabac_array_tb;
     if (value != 32'(mem_error_responses))
       fail($sformatf("%s: WRITE_ERRORS is %0d, the memory returned %0d errors", case_name, value, mem_error_responses));
     reg_expect(REG_ORDER_ERRORS, 32'(order_expected), {case_name, " ORDER_ERRORS"});
-    reg_expect(REG_RECORD_ERRORS, 32'd0, {case_name, " RECORD_ERRORS"});
+    reg_expect(REG_RECORD_ERRORS, 32'(record_expected), {case_name, " RECORD_ERRORS"});
     reg_write(REG_WRITE_ERRORS, 32'd1);
     reg_write(REG_ORDER_ERRORS, 32'd1);
     reg_write(REG_RECORD_ERRORS, 32'd1);
     reg_expect(REG_WRITE_ERRORS, 32'd0, "WRITE_ERRORS after a clear");
     reg_expect(REG_ORDER_ERRORS, 32'd0, "ORDER_ERRORS after a clear");
+    reg_expect(REG_RECORD_ERRORS, 32'd0, "RECORD_ERRORS after a clear");
     note($sformatf("case %s done: %0d bursts, %0d beats, %0d error responses, %0d status, %0d entry points, %0d errors so far",
                    case_name, mem_bursts, mem_beats, mem_error_responses, sts_got, ep_got, fail_count));
   endtask
@@ -1987,6 +1996,7 @@ module cabac_array_tb;
     sts_count = 0;
     inject_count = 0;
     order_expected = 0;
+    record_expected = 0;
     cfg_max_burst = 4'hF;
     se_run = 1'b0;
     cmd_run = 1'b0;
@@ -2103,6 +2113,7 @@ module cabac_array_tb;
         run_case("same_ctx");
         set_profile(5, 5, 2, 5, 1, 5);
         run_case("bypass_records");
+        run_case("level_limit");
       end
       "slice_order": begin
         set_profile(5, 5, 2, 5, 2, 5);
diff --git a/tests/cases/all_contexts/record_errors.hex b/tests/cases/all_contexts/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/all_contexts/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/base_after_start/record_errors.hex b/tests/cases/base_after_start/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/base_after_start/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/burst_after_start/record_errors.hex b/tests/cases/burst_after_start/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/burst_after_start/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/burst_rate/record_errors.hex b/tests/cases/burst_rate/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/burst_rate/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/bypass_records/record_errors.hex b/tests/cases/bypass_records/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/bypass_records/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/ctx_reload/record_errors.hex b/tests/cases/ctx_reload/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/ctx_reload/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/dense_rows/record_errors.hex b/tests/cases/dense_rows/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/dense_rows/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/discarded_ctu_end/record_errors.hex b/tests/cases/discarded_ctu_end/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/discarded_ctu_end/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/full_queue_stray/record_errors.hex b/tests/cases/full_queue_stray/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/full_queue_stray/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/late_table/record_errors.hex b/tests/cases/late_table/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/late_table/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/level_limit/beat_cmds.hex b/tests/cases/level_limit/beat_cmds.hex
new file mode 100644
index 0000000..3a77e63
--- /dev/null
+++ b/tests/cases/level_limit/beat_cmds.hex
@@ -0,0 +1,287 @@
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0001
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0002
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
+0003
diff --git a/tests/cases/level_limit/beats.hex b/tests/cases/level_limit/beats.hex
new file mode 100644
index 0000000..ba49f62
--- /dev/null
+++ b/tests/cases/level_limit/beats.hex
@@ -0,0 +1,287 @@
+00001200000000cc622213000000a8481801
+0000120000000134964a2001000000000001
+00001300000210ec42352005000000000010
+00001100000000009c3d1300000211087842
+000040000000000100901000000000000052
+000060020000000200025000000001000140
+00001200000001487a421300000210f08442
+000050000000000000404000000000010020
+000013000000e85426106001000000000002
+0000100000000000001f2002000000000002
+000013000001e108843b2002000000000001
+0000110000000000a0511300000278f48442
+000010000000000000522001000000000000
+000050000000004000404000000000000000
+00001300000210f084426001000000000001
+000013000001186c2c141300000090407842
+000020010000000000001000000000000025
+000020010000000000001200000000c86222
+00002005000000000012120000000134944b
+000013000002110c78421300000210ec4235
+0000110000000000a2511300000289449e3c
+000010000000000000542004000000000009
+000050000000008001c04000000000010094
+00001300000210f084426003000100040003
+000130000000000000001100000000007842
+00004000000000001800100000000000003f
+00006003800080008000500000001b801fc0
+000060010000000080006003800080008000
+00004000000000001000100000000000003f
+0000600300017fff80015000000001c003c0
+0000100000000000003f6001000000008000
+00005000000000c003c04000000000001000
+000060010000000080006003ffffffff7fff
+00004000000000000000100000000000003f
+000060010000000080005000000000000040
+00004000000000001000100000000000003f
+000060030001000180005000000001c003c0
+000130000000000000006001000000008000
+010010000000000000251300000068902201
+010013000000e854260c2001000000000000
+0100100000000000001f2002000000000003
+010013000001e108843b2002000000000001
+010013000002893c78431300000210f08442
+01002001000000000000120000000140a251
+010040000000000000081000000000000054
+010060010000000000035000000000400040
+010013000000d85828121300000070f08442
+010020010000000000001100000000004a23
+010020010000000000011200000000cc6222
+010020080000000000c8130000026134964b
+01001200000001387a421300000218ec4235
+010040000000000100601000000000000052
+0100600200000001000150000000008000c0
+010040000000000108541000000000000054
+010060030001000100015000000000400b40
+01001300000218f084426001000000000004
+010040000000000000841200000001507842
+010060030002000200015000000008400dc0
+010013000002a0f084436002000000030001
+01005000000001c001c04000000000000044
+010130000000000000006003000200010006
+00004000000000001000100000000000003f
+000060030001000180015000000003c003c0
+0000100000000000003f6001000000008001
+000050000000014003c04000000000001000
+00006001000000008001600380007fffffff
+00004000000000001800100000000000003f
+000060038001800180015000000006c01fc0
+000060010000000080016003800180018001
+00004000000000000000100000000000003f
+000060010000000080015000000000000040
+00004000000000001000100000000000003f
+0000600300017fff800050000000020003c0
+000130000000000000006001000000008001
+01004000000000000000100000000000003f
+010060010000000080015000000000000040
+01004000000000001000100000000000003f
+0100600300018001ffff5000000001c003c0
+0100100000000000003f6001000000008001
+01005000000018401fc04000000000001800
+010060038001800180016003800180018001
+0100100000000000003f6001000000008001
+010050000000024003c04000000000001000
+010060010000000080016003000100018000
+01004000000000001000100000000000003f
+010060037fff8000ffff50000000010003c0
+010130000000000000006001000000008001
+0200201d00001fdfbdfe1100000000000600
+020020160000003ffcf81000000000000003
+02001300000190c4441b13000000b050240c
+0200130000026934964b2001000000000000
+020012000000009046352008000000000010
+020013000002010074212001000000000001
+020013000001288c341713000000a048203e
+020011000000000048232001000000000000
+020013000002110876212001000000000000
+02001300000270f4844313000001e108843c
+020040000000000100001000000000000052
+020060010000000000015000000000000040
+020040000000000100541000000000000054
+020060020000000100045000000000c000c0
+020130000000000000001200000000f08442
+00004000000000000000100000000000003f
+0000600100000000ffff5000000000000040
+00004000000000001800100000000000003f
+00006003ffffffffffff500000000ac01fc0
+0000600100000000ffff6003ffffffffffff
+00004000000000001000100000000000003f
+00006003ffffffff80015000000001c003c0
+0000100000000000003f600100000000ffff
+000050000000034003c04000000000001000
+0000600100000000ffff600300017fffffff
+00004000000000001000100000000000003f
+0000600300010001800050000000024003c0
+00013000000000000000600100000000ffff
+01004000000000001000100000000000003f
+01006003000180007fff50000000000003c0
+0100100000000000003f600100000000ffff
+01005000000003c003c04000000000001000
+0100600100000000ffff6003000100018001
+01004000000000001000100000000000003f
+0100600380018001800050000000030003c0
+0100100000000000003f600100000000ffff
+010050000000004000404000000000000000
+0100100000000000003f600100000000ffff
+01005000000006c01fc04000000000001800
+01006003ffffffffffff6003ffffffffffff
+01013000000000000000600100000000ffff
+02004000000000001000100000000000003f
+0200600300018000800150000000034003c0
+0200100000000000003f600100000000ffff
+02005000000002c003c04000000000001000
+0200600100000000ffff6003000100018001
+02004000000000000000100000000000003f
+0200600100000000ffff5000000000000040
+02004000000000001000100000000000003f
+020060038001ffff7fff50000000008003c0
+0200100000000000003f600100000000ffff
+02005000000005001fc04000000000001800
+02006003ffffffffffff6003ffffffffffff
+02013000000000000000600100000000ffff
+030020150000000efec61100000000000600
+030020180000007edbcd1000000000000003
+0300200200000000000313000000e854260c
+03002002000000000000100000000000001f
+0300110000000000a04f13000001e908863b
+030010000000000000522001000000000001
+030050000000000000404000000000000000
+030010000000000000546001000000000002
+0300500000000040024040000000000100d4
+030013000002a0f08443600200001b360002
+03005000000003000b804000000000010854
+030060010000000000016003000300010001
+030040000000000000801300000290f48442
+03006003000100010001500000000c000cc0
+03001200000000f084426001000000000002
+030100000000000000003000000000000000
+00004000000000000000100000000000003f
+00006001000000007fff5000000000000040
+00004000000000001000100000000000003f
+0000600300018001ffff5000000003c003c0
+0000100000000000003f6001000000007fff
+000050000000020003c04000000000001000
+00006001000000007fff6003000100018000
+00004000000000001800100000000000003f
+000060037fff7fff7fff500000000a801fc0
+00006001000000007fff60037fff7fff7fff
+00004000000000001000100000000000003f
+00006003ffff80007fff5000000000c003c0
+000130000000000000006001000000007fff
+01004000000000001000100000000000003f
+010060030001ffffffff50000000034003c0
+0100100000000000003f6001000000007fff
+010050000000000000404000000000000000
+0100100000000000003f6001000000007fff
+010050000000018003c04000000000001000
+01006001000000007fff6003ffff80017fff
+01004000000000001000100000000000003f
+01006003000100017fff50000000014003c0
+0100100000000000003f6001000000007fff
+01005000000000001fc04000000000001800
+010060037fff7fff7fff60037fff7fff7fff
+010130000000000000006001000000007fff
+02004000000000000000100000000000003f
+02006001000000007fff5000000000400040
+02004000000000001000100000000000003f
+02006003000180007fff5000000002c003c0
+0200100000000000003f6001000000007fff
+020050000000034003c04000000000001000
+02006001000000007fff6003000100018000
+02004000000000001000100000000000003f
+0200600380017fff7fff50000000038003c0
+0200100000000000003f6001000000007fff
+02005000000013801fc04000000000001800
+020060037fff7fff7fff60037fff7fff7fff
+020130000000000000006001000000007fff
+03004000000000001000100000000000003f
+0300600300018001800150000000014003c0
+0300100000000000003f6001000000007fff
+030050000000000000404000000000000000
+0300100000000000003f6001000000007fff
+03005000000009801fc04000000000001800
+030060037fff7fff7fff60037fff7fff7fff
+0300100000000000003f6001000000007fff
+030050000000018003c04000000000001000
+03006001000000007fff600380007fffffff
+03004000000000001000100000000000003f
+0300600300010001800050000000000003c0
+030130000000000000006001000000007fff
+01004000000000001000100000000000003f
+0100600300017fff80015000000003c003c0
+0100100000000000003f6001000000008000
+010050000000004000404000000000000000
+0100100000000000003f6001000000008000
+010050000000010003c04000000000001000
+010060010000000080006003ffffffff8000
+01004000000000001800100000000000003f
+010060038000800080005000000001401fc0
+010060010000000080006003800080008000
+01004000000000001000100000000000003f
+0100600300010001800050000000004003c0
+010130000000000000006001000000008000
+02004000000000001000100000000000003f
+02006003000100017fff5000000000c003c0
+0200100000000000003f6001000000008000
+02005000000011c01fc04000000000001800
+020060038000800080006003800080008000
+0200100000000000003f6001000000008000
+020050000000008003c04000000000001000
+0200600100000000800060037fff80008000
+02004000000000000000100000000000003f
+020060010000000080005000000000400040
+02004000000000001000100000000000003f
+0200600300017fffffff5000000002c003c0
+020130000000000000006001000000008000
+03004000000000001800100000000000003f
+030060038000800080005000000003001fc0
+030060010000000080006003800080008000
+03004000000000001000100000000000003f
+03006003000180017fff50000000030003c0
+0300100000000000003f6001000000008000
+030050000000000000404000000000000000
+0300100000000000003f6001000000008000
+030050000000018003c04000000000001000
+030060010000000080006003800080007fff
+03004000000000001000100000000000003f
+0300600300010001800050000000020003c0
+030130000000000000006001000000008000
+02004000000000001000100000000000003f
+020060037fff7fffffff50000000028003c0
+0200100000000000003f6001000000008001
+020050000000010003c04000000000001000
+02006001000000008001600300010001ffff
+02004000000000001000100000000000003f
+020060030001ffff7fff50000000018003c0
+0200100000000000003f6001000000008001
+020050000000000000404000000000000000
+0200100000000000003f6001000000008001
+02005000000005401fc04000000000001800
+020060038001800180016003800180018001
+020130000000000000006001000000008001
+03004000000000001000100000000000003f
+030060037fff8000ffff50000000020003c0
+0300100000000000003f6001000000008001
+030050000000000000404000000000000000
+0300100000000000003f6001000000008001
+030050000000020003c04000000000001000
+03006001000000008001600300018000ffff
+03004000000000001800100000000000003f
+030060038001800180015000000000801fc0
+030060010000000080016003800180018001
+03004000000000001000100000000000003f
+030060030001000180015000000003c003c0
+030130000000000000006001000000008001
+03004000000000000000100000000000003f
+0300600100000000ffff5000000000000040
+03004000000000001800100000000000003f
+03006003ffffffffffff5000000016801fc0
+0300600100000000ffff6003ffffffffffff
+03004000000000001000100000000000003f
+03006003000100017fff50000000004003c0
+0300100000000000003f600100000000ffff
+030050000000018003c04000000000001000
+0300600100000000ffff60037fff80008001
+03004000000000001000100000000000003f
+0300600300017fff800050000000018003c0
+03013000000000000000600100000000ffff
diff --git a/tests/cases/level_limit/cmds.hex b/tests/cases/level_limit/cmds.hex
new file mode 100644
index 0000000..e56b16d
--- /dev/null
+++ b/tests/cases/level_limit/cmds.hex
@@ -0,0 +1,4 @@
+02bc0500
+00bc0501
+00bc0502
+04bc0503
diff --git a/tests/cases/level_limit/config.hex b/tests/cases/level_limit/config.hex
new file mode 100644
index 0000000..5f7d98c
--- /dev/null
+++ b/tests/cases/level_limit/config.hex
@@ -0,0 +1,11 @@
+1000000f40
+1800000fc0
+0000013370
+000000000f
+000000011f
+0000000004
+000000004f
+0000000004
+0000000004
+00000027cd
+0000000000
diff --git a/tests/cases/level_limit/counts.txt b/tests/cases/level_limit/counts.txt
new file mode 100644
index 0000000..15740a6
--- /dev/null
+++ b/tests/cases/level_limit/counts.txt
@@ -0,0 +1,7 @@
+case level_limit
+seq row encoder ctus qp init from_tables saves bins regular bypass terminate bytes emulation
+  0   0 0   5 30 1 1 1   2546    362   2178   6    312   0
+  1   1 1   5 30 1 0 1   2555    363   2186   6    311   0
+  2   2 2   5 30 1 0 1   2529    311   2212   6    303   0
+  3   3 3   5 30 1 0 0   2559    321   2233   5    307   0
+total bins 10189, ctus 20, bins per ctu 509.4, bypass share 0.865, beats 287, inserted beats 0, bursts 8, bytes 1233
diff --git a/tests/cases/level_limit/ep.hex b/tests/cases/level_limit/ep.hex
new file mode 100644
index 0000000..58b39ae
--- /dev/null
+++ b/tests/cases/level_limit/ep.hex
@@ -0,0 +1,4 @@
+000000300
+000000138
+000000137
+10000012f
diff --git a/tests/cases/level_limit/errors.hex b/tests/cases/level_limit/errors.hex
new file mode 100644
index 0000000..c4949eb
--- /dev/null
+++ b/tests/cases/level_limit/errors.hex
@@ -0,0 +1 @@
+000000
diff --git a/tests/cases/level_limit/mem.hex b/tests/cases/level_limit/mem.hex
new file mode 100644
index 0000000..0466021
--- /dev/null
+++ b/tests/cases/level_limit/mem.hex
@@ -0,0 +1,79 @@
+1000000f40ffffa8b33c7f6a68ac07ff7f09ee22313ac8
+1000000f50ffff67ff07fdd9ffcffeecfff3a4bd4a86cb
+1000000f60ffff19d8b3ff8c3dfbcfd8b3ffbc3efb9fea
+1000000f70ffffbfe29ce75dff337cd7ffbbbeebff5774
+1000000f80ffff43d8f0c87f081ff99fdd47fecfee23ff
+1000000f90ffffff78dbf37dffeffbbeff9fb55cf790ff
+1000000fa0fffffff5ffaffffaff9332e90bff5ff885ff
+1000000fb0ffff7f9ee7f97f7a0a01a7bffe5ffad7ff0f
+1000000fc0ffff797e6e93e7679879fe2439cf3f0ccff3
+1000000fd0ffff3fd663fdef9407f67fff7f3d93e7e736
+1000000fe0fffff7ffab3d62f67fff3fde1cebbf82c7fa
+1000000ff0ffffeedebf73effdb7f6bdffb57eefff7bbf
+1000001000ffff9ff5ffaccffaffa578eedebfefeefdfb
+1000001010ffffe8ff466ff47fe7c7a2b3fe297ad67f30
+1000001020ffff6dc773fd9febb9feefb49e71a3ffd4dd
+1000001030ffff9df11fb867fc3fe333feffe2b77de7ff
+1000001040ffffbddaff06c974e0d2fe977669ff295f8b
+1000001050ffffd7b06a7f61adf66fd1d5fe0379b5ff16
+1000001060ffffb9757cffdc3abeff1b88ae6a7f0dabf6
+100000107000ff0000000000000000c05f8bef07b6f1fd
+10000142b0ffffd0e15cc1128db4c0a4ca0536f84757d6
+10000142c0ffffc77bbcff4fbf32fddbff8f5a707a9149
+10000142d0fffff7ffb88ffb7f4bc013ade3fd73f578ff
+10000142e0ffff6de3fed836ee8fb4e3fe017bdc7f4e1f
+10000142f0ffff2f13a33bd1ff899ee8ffee4a9436ee8f
+1000014300ffff0812d158ffbc1ceb9f97c7fa3fd663fd
+1000014310ffff89ff7fdf53fbe1ff697ff8ffb43ffcff
+1000014320ffffff9ebcd4ffa55eea7f64e4e913ff9ff8
+1000014330ffff77fc7f8b91c57cd4ffb38496faabe752
+1000014340ffffb7d8f1f7c31dff06bce3bf72eff87fc7
+1000014350ffffe177febff33bffdffe80d8f1778b1d7f
+1000014360ffffd97f81deec7f17de79beff05fedef95f
+1000014370ffffff897de0ff73f09536fb7bea66ff02bd
+1000014380ffff6f98ff921de63ffd0ef3bf33d869f9c0
+1000014390ffff07c223cc1f48c2fc8124cc1f17c3fcd3
+10000143a0ffffbda7fc3fa1f7c6ffa9bef1ff8ddff8ff
+10000143b0ffffd86e7f73dded5fa577fbbfdbbbfd4f4d
+10000143c0ffffe79f90e7fc87f039ffcff99cff470908
+10000143d0fffff5bf00712e73fe3c33e7cf3373fe6c39
+10000143e0007f000000000000000000406bceeb7f5ee7
+1000027620fffffa27b0f8fbbef25ece3ae159cb128c72
+1000027630ffffff3f74f9fdf2ffbebffcffe55ffeffbd
+1000027640ffff3bc9ff901ad90dfe47b0f9b7ffbffddb
+1000027650ffffff0bd138334cf267c249fe717792ffb8
+1000027660ffff22fc982fc21fea46f867d911fe8ff008
+1000027670fffffd9f856c9cd9ff72fa21fc2820c28f02
+1000027680fffff7788fff9b4fc30ced4fa143fba7d0a1
+1000027690ffffb0cbfdc7f272ff7d7ab9ff8574e71eff
+10000276a0ffffdcbf2b27f78fa793fb4f7548da5aeeaf
+10000276b0ffff5946eea769e47e9a46ee67b0e4fe789a
+10000276c0ffffeff88eff1f7fa1e8f7feaff57bff3fe2
+10000276d0ffffe3ef163bfe7eb8e3df8077fc57ee1dff
+10000276e0fffff587cd79fdcfebbcfe23ef0f3bfe6eb1
+10000276f0ffff577555fff7b2abb3fbdf112aaf3f6ce6
+1000027700ffff069ff5ffaccffa3fc42babfa07e0aafe
+1000027710ffff3de3ff199ff17f3f68a3b3fe8379d6ff
+1000027720fffffc0fa4b7c6bfe1aef1df70d7f85f405a
+1000027730ffffe3dce95f9177fabfd33bfd5f33aebf7b
+10000277407fff00604beaf4bba44ebf4beaf4fbd04e7f
+100003a990fffffa8045fa4f8ddf99435bdaf7f8931f36
+100003a9a0fffffddff257ffbffaabffdfc540b86def2d
+100003a9b0ffff5ef4bf8b2ffabf8afd1e1de07f8f905f
+100003a9c0ffff5f3a8bfea5b3e85f978bfebb78d1ffe8
+100003a9d0ffff86b7c37f96eef07f8777f8dfd249b3e8
+100003a9e0ffffbfb2dcb8def3ff9eeff93f4863711dfe
+100003a9f0fffff28fc523ff217ce47f761ff9ffc88ffc
+100003aa00fffffda7e4a1fe17abb538f28f8e23ffe838
+100003aa10ffff61789effa902f465ff27620ef54fc943
+100003aa20fffff22cffab7f3099e74f92f3fcc3f03cff
+100003aa30fffff6f6d7d2bdfdefeddefea398d859fecf
+100003aa40fffffeaff00aff7394a23bfb8f54acb7bf96
+100003aa50ffff0ffff3ff9ffff9ff47b0d856f8b7d915
+100003aa60ffffe7ff397ffe9ff3e7ff997ffe3ff9cfff
+100003aa70ffffccbbc5ff40c975fdafebbafe3ff74ff3
+100003aa80ffff0cf247c141fe497790ff833cc8ff443f
+100003aa90fffffef0ff972b8a203fd008f2038d203f4c
+100003aaa0ffffcefe0abab3ff9dddd97f2b34fde1ffd3
+100003aab0ffffe85f7323fa1fd111fd07be5775f657d0
+100003aac0000700000000000000000000000000c0b38c
diff --git a/tests/cases/level_limit/record_errors.hex b/tests/cases/level_limit/record_errors.hex
new file mode 100644
index 0000000..30e228b
--- /dev/null
+++ b/tests/cases/level_limit/record_errors.hex
@@ -0,0 +1 @@
+00000057
diff --git a/tests/cases/level_limit/start.hex b/tests/cases/level_limit/start.hex
new file mode 100644
index 0000000..2d465da
--- /dev/null
+++ b/tests/cases/level_limit/start.hex
@@ -0,0 +1,4 @@
+0000
+0001
+0002
+0003
diff --git a/tests/cases/level_limit/sts.hex b/tests/cases/level_limit/sts.hex
new file mode 100644
index 0000000..bcd485a
--- /dev/null
+++ b/tests/cases/level_limit/sts.hex
@@ -0,0 +1,4 @@
+000000000138
+000100000137
+00020000012f
+000300000133
diff --git a/tests/cases/long_substream/record_errors.hex b/tests/cases/long_substream/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/long_substream/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/mix1_1/record_errors.hex b/tests/cases/mix1_1/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/mix1_1/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/mix1_2/record_errors.hex b/tests/cases/mix1_2/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/mix1_2/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/mix1_3/record_errors.hex b/tests/cases/mix1_3/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/mix1_3/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/mix2_1/record_errors.hex b/tests/cases/mix2_1/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/mix2_1/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/mix2_2/record_errors.hex b/tests/cases/mix2_2/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/mix2_2/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/mix2_3/record_errors.hex b/tests/cases/mix2_3/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/mix2_3/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/one_row_slices/record_errors.hex b/tests/cases/one_row_slices/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/one_row_slices/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/order_errors/record_errors.hex b/tests/cases/order_errors/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/order_errors/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/paired_bursts/record_errors.hex b/tests/cases/paired_bursts/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/paired_bursts/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/picture_overlap/record_errors.hex b/tests/cases/picture_overlap/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/picture_overlap/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/picture_wrap/record_errors.hex b/tests/cases/picture_wrap/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/picture_wrap/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/queued_ctu_end/record_errors.hex b/tests/cases/queued_ctu_end/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/queued_ctu_end/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/queued_rows/record_errors.hex b/tests/cases/queued_rows/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/queued_rows/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/raster/record_errors.hex b/tests/cases/raster/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/raster/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/reset_short/record_errors.hex b/tests/cases/reset_short/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/reset_short/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/row_reuse/record_errors.hex b/tests/cases/row_reuse/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/row_reuse/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/row_sweep/record_errors.hex b/tests/cases/row_sweep/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/row_sweep/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/rows_interleaved/record_errors.hex b/tests/cases/rows_interleaved/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/rows_interleaved/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/rows_interleaved_long/record_errors.hex b/tests/cases/rows_interleaved_long/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/rows_interleaved_long/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/same_ctx/record_errors.hex b/tests/cases/same_ctx/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/same_ctx/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/short_bursts/record_errors.hex b/tests/cases/short_bursts/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/short_bursts/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/slices_w1/record_errors.hex b/tests/cases/slices_w1/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/slices_w1/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/slices_w2/record_errors.hex b/tests/cases/slices_w2/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/slices_w2/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/slices_waiting/record_errors.hex b/tests/cases/slices_waiting/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/slices_waiting/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/smoke/record_errors.hex b/tests/cases/smoke/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/smoke/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/snapshot_reads/record_errors.hex b/tests/cases/snapshot_reads/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/snapshot_reads/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/snapshot_reuse/record_errors.hex b/tests/cases/snapshot_reuse/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/snapshot_reuse/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/stray_beats/record_errors.hex b/tests/cases/stray_beats/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/stray_beats/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/tail_offer/record_errors.hex b/tests/cases/tail_offer/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/tail_offer/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/tu_sizes/record_errors.hex b/tests/cases/tu_sizes/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/tu_sizes/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/two_slices/record_errors.hex b/tests/cases/two_slices/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/two_slices/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/workload/record_errors.hex b/tests/cases/workload/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/workload/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/cases/write_errors/record_errors.hex b/tests/cases/write_errors/record_errors.hex
new file mode 100644
index 0000000..5b290d0
--- /dev/null
+++ b/tests/cases/write_errors/record_errors.hex
@@ -0,0 +1 @@
+00000000
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index e90b43f..5e002fc 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -10,6 +10,8 @@
 
 from cabac_model import cases, files, mixes  # noqa: E402
 
+LIMIT_WANTED = {(level, rice, size) for level in cases.LIMIT_LEVELS for rice in range(5) for size in (1, 3)}
+
 
 def main():
     parser = argparse.ArgumentParser(description="Write tests/cases/NAME for every case")
@@ -18,6 +20,8 @@
     args = parser.parse_args()
     for name in args.names or cases.NAMES + mixes.NAMES:
         expected = cases.expect(build(name))
+        if name == "level_limit":
+            check_limit_coverage(expected)
         files.write_case(expected, os.path.join(args.out, name))
         print("%-15s %s" % (name, files.count_lines(expected)[-1]))
         if name == "workload":
@@ -37,5 +41,18 @@
     return cases.build(name)
 
 
+def check_limit_coverage(expected):
+    # Check that each encoder meets every level, cRiceParam and record size
+    seen = cases.limit_coverage(expected)
+    for encoder in sorted(seen):
+        missing = sorted(LIMIT_WANTED - seen[encoder])
+        if missing:
+            sys.exit("level_limit: encoder %d never codes %s (level, cRiceParam, record size)"
+                     % (encoder, missing))
+    print("level_limit combinations per encoder %s of %d, record errors %d"
+          % (" ".join(str(len(seen[encoder])) for encoder in sorted(seen)), len(LIMIT_WANTED),
+             cases.record_errors(expected)))
+
+
 if __name__ == "__main__":
     sys.exit(main())
diff --git a/tests/test_model.py b/tests/test_model.py
index 594ead1..9603f02 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -141,6 +141,47 @@ def test_remaining_binarization():
     assert binarizer.remaining_bins(5, 1) == [1, 1, 0, 1]
 
 
+# Level limit
+def limit_bins(levels):
+    """Bins and record errors of one 4x4 luma block with the given levels."""
+    count = len(levels)
+    last_x, last_y = binarizer.SCAN[4][0][count - 1]
+    records = [rec.tu(2, 0, 0, last_x, last_y, False), rec.sb(0, 0, (1 << count) - 1, 0)] + rec.lvl(levels)
+    row = binarizer.RowBinarizer(1, True)
+    bins = []
+    for record in records:
+        bins += row.record(record)
+    return bins, row.record_errors
+
+
+def test_level_above_limit_is_coded_as_limit():
+    limited, errors = limit_bins([65535])
+    exact, no_errors = limit_bins([32768])
+    assert limited == exact
+    assert (errors, no_errors) == (1, 0)
+    assert limit_bins([32769])[1] == 1
+    # 32768 is binarized exactly: coeff_abs_level_remaining 32765 at cRiceParam 0
+    remaining = [binarizer.bin_value(word) for word in limited if binarizer.bin_kind(word) == BYPASS][1:]
+    assert remaining == binarizer.remaining_bins(32765, 0)
+
+
+def test_level_limit_counts_records_and_keeps_other_levels():
+    # One error for each record over the limit, however many of its levels are
+    bins, errors = limit_bins([65535, 40000, 5, 32769, 2, 1])
+    assert errors == 2
+    assert bins == limit_bins([32768, 32768, 5, 32768, 2, 1])[0]
+    assert limit_bins([32767, 32768, 5])[1] == 0
+
+
+def test_level_limit_reaches_every_rice_parameter_in_every_encoder():
+    expected = cases.expect(cases.build("level_limit"), check=False)
+    wanted = {(level, rice, size) for level in cases.LIMIT_LEVELS for rice in range(5) for size in (1, 3)}
+    for encoder, seen in cases.limit_coverage(expected).items():
+        assert seen == wanted, encoder
+    assert cases.record_errors(expected) == sum(
+        1 for row in expected.case.rows for ctu in row.ctus for record in ctu if binarizer.over_limit(record))
+
+
 def test_sig_context_uses_coded_sub_block_map():
     # 8x8 luma TU, diagonal scan, sub-blocks (1,0) and (0,0) coded: the flag
     # at (1,0) of sub-block (0,0) has prevCsbf 1 and sigCtx 11
