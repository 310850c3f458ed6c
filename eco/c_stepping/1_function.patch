diff --git a/doc/interface.rst b/doc/interface.rst
index 5c523ec..c5a707c 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -206,6 +206,11 @@ Kind Name     Fields
               significant coefficients, from the highest scan position down.
 ==== ======== ==============================================================
 
+HEVC bounds an absolute level to 32,768. A level above 32,768 in an LVL
+record is coded as 32,768, the record's other levels are coded as given,
+and the row encoder pulses its record error once for the record, so the
+substream stays decodable and in step with the records.
+
 Other kinds are malformed: the row encoder skips the record and pulses its
 record error, which the top counts. Record 1 of a beat whose record 0 is
 CTU_END must be PAD, and that beat must carry ``se_tlast``. Every sub-block
@@ -256,7 +261,7 @@ bs_data          out 32    Substream bytes, first byte in bits 7 to 0
 bs_bytes         out 2     Valid bytes minus one; below 3 only on the last word
 bs_last          out 1     Last word of the row's substream
 bs_ready         in  1     Credit: at least 16 more words can be taken
-rec_error        out 1     One-cycle pulse: a malformed record was skipped
+rec_error        out 1     One-cycle pulse: a malformed record was skipped, or an LVL record held a level above 32,768
 mark_ctu2        out 1     One-cycle pulse: the second CTU's last bin is coded
 mark_first_bin   out 1     One-cycle pulse: the row's first bin is coded
 ================ === ===== ====================================================
@@ -334,7 +339,7 @@ Address Name          Type Reset       Description
 0x1C    STATUS        RO   0           Bit 0: the write port is draining
 0x20    WRITE_ERRORS  RW1C 0           Responses with SLVERR or DECERR, saturating at 0xFFFF
 0x24    ORDER_ERRORS  RW1C 0           Beats discarded by the order checks, saturating
-0x28    RECORD_ERRORS RW1C 0           Malformed records skipped, saturating
+0x28    RECORD_ERRORS RW1C 0           Malformed records skipped and levels limited, saturating
 0x2C    HANDOFF_MAX   RW1C 0           Longest uncontended hand-off in cycles, saturating
 ======= ============= ==== =========== ==========================================
 
@@ -367,7 +372,7 @@ Bin groups inside the row encoder
     output logic           grp_ctu_end     // TERMINATE: this bin is the CTU's end_of_slice_segment_flag
   A BINS group has at least one bin. Coding order inside a BINS group: bypass bins 0..reg_pos-1, then the regular bin, then bypass bins reg_pos..count-1. A TERMINATE group holds exactly one terminate bin and nothing else. FINISH is the last group of a row: the back flushes the arithmetic coder (EncodeFlush after a terminate bin equal to 1, Recommendation H.265 clause 9.3.4.3), whose last written bit is the 1 that serves as the stop or alignment bit, then writes zero bits up to the byte boundary and ends the substream. No second 1 bit is written.
   Row structure produced by the front for each CTU_END record: a TERMINATE group with grp_ctu_end=1 whose value is end_of_slice_segment_flag (1 only on the last CTU of a row whose row_slice_last is set). On the last CTU of the row (the front counts CTU_END records against row_ctus, 0 meaning 256): if end_of_slice_segment_flag is 0, a second TERMINATE group with value 1 (end_of_subset_one_bit, grp_ctu_end=0) follows; then a FINISH group. The front then waits for the next row_start (it must not start binarizing the next row's records, which may already be in the FIFO, before that).
-  Front control inputs, driven by the back (row_encoder.sv) when it accepts a row: row_start (one-cycle pulse), row_ctus[8:0], row_slice_last. Front outputs: rec_error (one-cycle pulse per skipped malformed record), se_ready (credit, see doc/interface.rst: at least 16 free FIFO entries). Front inputs from the partition's input registers: se_valid, se_data[127:0].
+  Front control inputs, driven by the back (row_encoder.sv) when it accepts a row: row_start (one-cycle pulse), row_ctus[8:0], row_slice_last. Front outputs: rec_error (one-cycle pulse per skipped malformed record or LVL record with a level above 32,768), se_ready (credit, see doc/interface.rst: at least 16 free FIFO entries). Front inputs from the partition's input registers: se_valid, se_data[127:0].
   Context numbering (cabac_pkg): the residual elements use fixed bases, context index = base + ctxInc of H.265 clause 9.3.4.2: CTX_LAST_X=43 (18 contexts, ctxInc of last_sig_coeff_x_prefix), CTX_LAST_Y=61 (18), CTX_CSBF=79 (4), CTX_SIG=83 (42: luma sigCtx 0..26, chroma sigCtx+27), CTX_GT1=125 (24), CTX_GT2=149 (6). All other contexts (indices 0..42 and 155..191) arrive in REG records with their index; the model defines which element has which index.
 
 
diff --git a/model/cabac_model/binarizer.py b/model/cabac_model/binarizer.py
index 9beafb3..0da35e6 100644
--- a/model/cabac_model/binarizer.py
+++ b/model/cabac_model/binarizer.py
@@ -101,6 +101,19 @@ def sig_context(log2_size, c_idx, scan_idx, x_c, y_c, prev_csbf):
     return sig if c_idx == 0 else 27 + sig
 
 
+# Largest absolute level that a row encoder codes. A larger level in an LVL
+# record is coded as this one, and the record counts as a record error.
+LEVEL_LIMIT = 32768
+
+
+def over_limit(record):
+    """True for an LVL record that gives a level above LEVEL_LIMIT."""
+    if record_kind(record) != LVL:
+        return False
+    count = field(record, 49, 48)
+    return any(field(record, 16 * k + 15, 16 * k) > LEVEL_LIMIT for k in range(count))
+
+
 def remaining_bins(value, rice):
     """coeff_abs_level_remaining of version 1: TR prefix with cMax 4 << k,
     then EG(k+1) of the rest."""
@@ -233,7 +246,7 @@ class Residual:
         for k in range(count):
             level = field(record, 16 * k + 15, 16 * k)
             assert level >= 1, "zero level"
-            levels.append(level)
+            levels.append(min(level, LEVEL_LIMIT))
         assert len(levels) <= len(positions), "too many levels"
         if len(levels) < len(positions):
             return []
@@ -300,6 +313,7 @@ class RowBinarizer:
         self.slice_last = slice_last
         self.ctus_done = 0
         self.residual = None
+        self.record_errors = 0
 
     def record(self, record):
         kind = record_kind(record)
@@ -321,6 +335,8 @@ class RowBinarizer:
         if kind == SB:
             return self.residual.sub_block(record)
         if kind == LVL:
+            if over_limit(record):
+                self.record_errors += 1
             return self.residual.levels(record)
         if kind == CTU_END:
             assert self.residual is None or self.residual.complete(), "CTU ends inside a TU"
diff --git a/rtl/row_encoder/re_binarizer.sv b/rtl/row_encoder/re_binarizer.sv
index 07ce6b0..4de00da 100644
--- a/rtl/row_encoder/re_binarizer.sv
+++ b/rtl/row_encoder/re_binarizer.sv
@@ -55,6 +55,20 @@ module re_binarizer
   assign record_kind = record[63:60];
   assign malformed = record_kind > REC_LVL;
   assign dropped = half && beat_data[63:60] == REC_CTU_END;
+
+  // Find a level above 32,768 among the record's levels
+  logic [1:0]  record_levels;
+  logic [2:0]  level_over;
+  logic        levels_over;
+
+  assign record_levels = record[49:48];
+  always_comb begin
+    for (int i = 0; i < 3; i++) begin
+      level_over[i] = record[16*i+15] && record[16*i+:15] != 15'd0 && record_levels > 2'(i);
+    end
+  end
+  assign levels_over = record_kind == REC_LVL && level_over != 3'd0;
+
   assign p1_load = beat_valid && (!p1_valid || accept);
   assign beat_ready = p1_load && half;
 
@@ -120,7 +134,7 @@ module re_binarizer
       end else if (accept) begin
         p1_valid <= 1'b0;
       end
-      rec_error <= p1_load && (malformed || (dropped && record_kind != REC_PAD));
+      rec_error <= p1_load && (malformed || (dropped && record_kind != REC_PAD) || levels_over);
     end
   end
 
diff --git a/rtl/row_encoder/re_bz_levels.sv b/rtl/row_encoder/re_bz_levels.sv
index 5fd0026..cbf377a 100644
--- a/rtl/row_encoder/re_bz_levels.sv
+++ b/rtl/row_encoder/re_bz_levels.sv
@@ -76,14 +76,23 @@ module re_bz_levels (
   assign last_level = {4'd0, level_index} + 6'd1 >= head_length;
   assign entry_pop = issue && (!head_levels || last_level);
 
+  logic [15:0] record_level;
+  logic        level_over;
+
   // Select the level of this cycle; an LVL record holds at most three
   always_comb begin
     case (level_index)
-      2'd1: level = head_data[31:16];
-      2'd2: level = head_data[47:32];
-      default: level = head_data[15:0];
+      2'd1: record_level = head_data[31:16];
+      2'd2: record_level = head_data[47:32];
+      default: record_level = head_data[15:0];
     endcase
   end
+
+  // Code a level above 32,768 as 32,768
+  // Its escape length would need a fifth bit. The binarizer reports the
+  // record as an error.
+  assign level_over = record_level[15] && record_level[14:0] != 15'd0;
+  assign level = level_over ? 16'h8000 : record_level;
   assign above1 = level[15:1] != 15'd0;
   assign above2 = level[15:2] != 14'd0 || level[1:0] == 2'd3;
   assign in_flags = coefficient < 4'd8;
