// Binarizer
module re_binarizer
  import cabac_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Beats from the FIFO
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_ready,

  // Row control
  input  logic         row_start,
  input  logic [8:0]   row_ctus,
  input  logic         row_slice_last,
  output logic         rec_error,

  // Regular, terminate and finish entries
  output logic         first_valid,
  output logic [1:0]   first_kind,
  output logic [7:0]   first_ctx,
  output logic         first_bin,
  output logic         first_ctu_end,
  output logic         first_seg_before,
  output logic         second_valid,
  output logic         second_seg_before,
  input  logic         first_pop,
  output logic         regular_clear,

  // Bypass chunks
  output logic         chunk_valid,
  output logic         chunk_mark,
  output logic [5:0]   chunk_length,
  output logic [33:0]  chunk_bits,
  input  logic         chunk_pop
);

  localparam logic [1:0] JOB_REG = 2'd0;
  localparam logic [1:0] JOB_LAST = 2'd1;
  localparam logic [1:0] JOB_SB = 2'd2;
  localparam logic [1:0] JOB_END = 2'd3;

  // Record select
  logic        half;
  logic        p1_valid;
  logic        p1_load;
  logic        accept;
  logic [63:0] record;
  logic [3:0]  record_kind;
  logic        malformed;
  logic        dropped;

  assign record = half ? beat_data[127:64] : beat_data[63:0];
  assign record_kind = record[63:60];
  assign malformed = record_kind > REC_LVL;
  assign dropped = half && beat_data[63:60] == REC_CTU_END;
  assign p1_load = beat_valid && (!p1_valid || accept);
  assign beat_ready = p1_load && half;

  logic [3:0]  decoded_x_prefix;
  logic [3:0]  decoded_y_prefix;
  logic [3:0]  decoded_x_bins;
  logic [3:0]  decoded_y_bins;
  logic [3:0]  decoded_offset;
  logic [1:0]  decoded_shift;
  logic [5:0]  decoded_suffix;
  logic [2:0]  decoded_suffix_length;
  logic [15:0] decoded_signs;
  logic [4:0]  decoded_count;
  logic [3:0]  decoded_last;
  logic        decoded_hide;
  logic        decoded_dc_alone;

  re_bz_decode u_decode (
    .record(record),
    .last_x_prefix(decoded_x_prefix),
    .last_y_prefix(decoded_y_prefix),
    .last_x_bins(decoded_x_bins),
    .last_y_bins(decoded_y_bins),
    .last_offset(decoded_offset),
    .last_shift(decoded_shift),
    .suffix_bits(decoded_suffix),
    .suffix_length(decoded_suffix_length),
    .sign_bits(decoded_signs),
    .sign_count(decoded_count),
    .last_position(decoded_last),
    .hide_allowed(decoded_hide),
    .dc_alone(decoded_dc_alone)
  );

  // Decoded record register
  logic [3:0]  p1_kind;
  logic [63:0] p1_record;
  logic [3:0]  p1_x_prefix;
  logic [3:0]  p1_y_prefix;
  logic [3:0]  p1_x_bins;
  logic [3:0]  p1_y_bins;
  logic [3:0]  p1_offset;
  logic [1:0]  p1_shift;
  logic [5:0]  p1_suffix;
  logic [2:0]  p1_suffix_length;
  logic [15:0] p1_signs;
  logic [4:0]  p1_count;
  logic [3:0]  p1_last;
  logic        p1_hide;
  logic        p1_dc_alone;

  always_ff @(posedge clk) begin
    if (reset) begin
      half <= 1'b0;
      p1_valid <= 1'b0;
      rec_error <= 1'b0;
    end else begin
      if (p1_load) begin
        half <= !half;
      end
      if (p1_load) begin
        p1_valid <= 1'b1;
      end else if (accept) begin
        p1_valid <= 1'b0;
      end
      rec_error <= p1_load && (malformed || (dropped && record_kind != REC_PAD));
    end
  end

  always_ff @(posedge clk) begin
    if (p1_load) begin
      p1_kind <= (malformed || dropped) ? REC_PAD : record_kind;
      p1_record <= record;
      p1_x_prefix <= decoded_x_prefix;
      p1_y_prefix <= decoded_y_prefix;
      p1_x_bins <= decoded_x_bins;
      p1_y_bins <= decoded_y_bins;
      p1_offset <= decoded_offset;
      p1_shift <= decoded_shift;
      p1_suffix <= decoded_suffix;
      p1_suffix_length <= decoded_suffix_length;
      p1_signs <= decoded_signs;
      p1_count <= decoded_count;
      p1_last <= decoded_last;
      p1_hide <= decoded_hide;
      p1_dc_alone <= decoded_dc_alone;
    end
  end

  // Row state
  logic       row_active;
  logic [8:0] ctus_left;
  logic       slice_last;
  logic       start_pending;
  logic [8:0] start_ctus;
  logic       start_slice_last;
  logic       activate;
  logic       ctu_last;

  assign activate = !row_active && start_pending;
  assign ctu_last = ctus_left == 9'd1;

  // Transform unit state
  logic [1:0]  tu_log2_minus2;
  logic        tu_chroma;
  logic [1:0]  tu_scan;
  logic        tu_hide;
  logic        tu_first;
  logic        carry_zero;
  logic [63:0] coded_map;
  logic        bypass_open;

  // Sub-block waiting for its levels
  logic        sb_open;
  logic        gt_pending;
  logic [4:0]  levels_left;
  logic [4:0]  sb_coefficient;
  logic [7:0]  sb_gt1_bits;
  logic        sb_gt2_seen;
  logic        sb_gt2_bin;
  logic        sb_seg_before;
  logic        sb_zero;
  logic [3:0]  sb_gt1_count;

  logic        job_space;
  logic        entry_space;
  logic        is_pad;
  logic        is_reg;
  logic        is_byp;
  logic        is_end;
  logic        is_tu;
  logic        is_sb;
  logic        is_lvl;
  logic        finalize;

  assign is_pad = p1_kind == REC_PAD;
  assign is_reg = p1_kind == REC_REG;
  assign is_byp = p1_kind == REC_BYP;
  assign is_end = p1_kind == REC_CTU_END;
  assign is_tu = p1_kind == REC_TU;
  assign is_sb = p1_kind == REC_SB;
  assign is_lvl = p1_kind == REC_LVL;

  // Take the record once its job and its bypass entry are both queued
  logic        active_record;
  logic        need_job;
  logic        need_entry;
  logic        job_done;
  logic        close_sb;
  logic        job_push;
  logic        entry_push;
  logic        entry_allowed;

  assign active_record = p1_valid && !is_pad && row_active && !(sb_open && !is_lvl);
  assign close_sb = p1_valid && !is_pad && row_active && sb_open && !is_lvl && (job_space || !gt_pending);
  assign finalize = close_sb && gt_pending;
  assign entry_allowed = !need_job || job_done || job_space;
  assign job_push = finalize || (active_record && need_job && !job_done && job_space);
  assign entry_push = active_record && need_entry && entry_allowed && entry_space;
  assign accept = p1_valid && (is_pad || (active_record && entry_allowed && (!need_entry || entry_space)));

  always_ff @(posedge clk) begin
    if (reset) begin
      job_done <= 1'b0;
    end else if (accept) begin
      job_done <= 1'b0;
    end else if (job_push && !finalize) begin
      job_done <= 1'b1;
    end
  end

  // Sub-block fields from the SB record
  logic [2:0]  x_sb;
  logic [2:0]  y_sb;
  logic        at_origin;
  logic        right_coded;
  logic        below_coded;
  logic        now_csbf_coded;
  logic [3:0]  now_sig_first;
  logic [4:0]  now_sig_count;
  logic        now_empty;

  assign x_sb = p1_record[2:0];
  assign y_sb = p1_record[5:3];
  assign at_origin = x_sb == 3'd0 && y_sb == 3'd0;
  assign right_coded = x_sb != 3'd7 && coded_map[{y_sb, x_sb + 3'd1}];
  assign below_coded = y_sb != 3'd7 && coded_map[{y_sb + 3'd1, x_sb}];
  assign now_csbf_coded = !tu_first && !at_origin;
  assign now_empty = p1_count == 5'd0;

  always_comb begin
    if (tu_first) begin
      now_sig_first = p1_last - 4'd1;
      now_sig_count = {1'b0, p1_last};
    end else if (now_csbf_coded && now_empty) begin
      now_sig_first = 4'd15;
      now_sig_count = 5'd0;
    end else begin
      now_sig_first = 4'd15;
      now_sig_count = (now_csbf_coded && p1_dc_alone) ? 5'd15 : 5'd16;
    end
  end

  // Greater-than-1 and greater-than-2 values from a level record
  logic [1:0]  level_count;
  logic [4:0]  levels_used;
  logic [7:0]  next_gt1_bits;
  logic        next_gt2_seen;
  logic        next_gt2_bin;

  assign level_count = p1_record[49:48];
  assign levels_used = (levels_left < {3'd0, level_count}) ? levels_left : {3'd0, level_count};

  always_comb begin
    logic [15:0] level;
    logic [4:0]  index;
    next_gt1_bits = sb_gt1_bits;
    next_gt2_seen = sb_gt2_seen;
    next_gt2_bin = sb_gt2_bin;
    for (int j = 0; j < 3; j++) begin
      level = p1_record[16*j +: 16];
      index = sb_coefficient + 5'(j);
      if (5'(j) < levels_used && index < 5'd8 && level[15:1] != 15'd0) begin
        next_gt1_bits[index[2:0]] = 1'b1;
        if (!next_gt2_seen) begin
          next_gt2_seen = 1'b1;
          next_gt2_bin = level[15:2] != 14'd0 || level[1:0] == 2'd3;
        end
      end
    end
  end

  // Jobs for the regular bins: significance with the SB record, greater-than flags once the levels are in
  logic       level_done;
  logic       gt_ready;
  logic       sig_job;
  logic       gt_job;
  logic [1:0] job_kind;
  logic       job_seg_before;
  logic [1:0] push_ctx_set;
  logic       sequencer_idle;

  assign level_done = is_lvl && sb_open && levels_used == levels_left;
  assign gt_ready = is_lvl && gt_pending && sb_coefficient + levels_used >= {1'b0, sb_gt1_count};
  assign sig_job = is_sb && (now_csbf_coded || now_sig_count != 5'd0);
  assign gt_job = finalize || gt_ready;
  assign push_ctx_set = {!(sb_zero || tu_chroma), carry_zero};

  always_comb begin
    need_job = is_reg || is_tu || is_end || sig_job || gt_ready;
    job_kind = is_reg ? JOB_REG : is_tu ? JOB_LAST : is_end ? JOB_END : JOB_SB;
    job_seg_before = gt_job ? sb_seg_before : bypass_open;
  end

  re_bz_regular u_regular (
    .clk(clk),
    .reset(reset),
    .job_push(job_push),
    .job_kind(job_kind),
    .job_seg_before(job_seg_before),
    .reg_bins({p1_record[57:56], p1_record[35:0]}),
    .last_x_prefix(p1_x_prefix),
    .last_y_prefix(p1_y_prefix),
    .last_x_bins(p1_x_bins),
    .last_y_bins(p1_y_bins),
    .last_offset(p1_offset),
    .last_shift(p1_shift),
    .sb_significant(p1_record[21:6]),
    .sb_sig_first(now_sig_first),
    .sb_sig_count(gt_job ? 5'd0 : now_sig_count),
    .sb_csbf_coded(!gt_job && now_csbf_coded),
    .sb_csbf_ctx({tu_chroma, right_coded || below_coded}),
    .sb_prev_csbf({below_coded, right_coded}),
    .sb_zero(at_origin),
    .sb_log2_minus2(tu_log2_minus2),
    .sb_chroma(tu_chroma),
    .sb_scan(tu_scan),
    .sb_ctx_set(push_ctx_set),
    .sb_gt1_count(gt_job ? sb_gt1_count : 4'd0),
    .sb_gt1_bits(finalize ? sb_gt1_bits : gt_job ? next_gt1_bits : 8'd0),
    .sb_gt2_bin(finalize ? sb_gt2_bin : next_gt2_bin),
    .end_slice(ctu_last && slice_last),
    .end_row(ctu_last),
    .job_space(job_space),
    .first_valid(first_valid),
    .first_kind(first_kind),
    .first_ctx(first_ctx),
    .first_bin(first_bin),
    .first_ctu_end(first_ctu_end),
    .first_seg_before(first_seg_before),
    .second_valid(second_valid),
    .second_seg_before(second_seg_before),
    .first_pop(first_pop),
    .idle(sequencer_idle)
  );

  // Every regular bin ahead of the queued bypass bins has gone to the
  // grouper. The greater-than flags of an open sub-block follow its record
  // but come before its signs, so an open sub-block holds this low until
  // their job is queued.
  assign regular_clear = sequencer_idle && !gt_pending;

  // Entries for the bypass bins
  logic        entry_mark;
  logic        entry_levels;
  logic        entry_sb_start;
  logic [5:0]  entry_length;
  logic [47:0] entry_data;
  logic [5:0]  bypass_length;
  logic        hidden;

  assign bypass_length = (p1_record[53:48] > 6'd32) ? 6'd32 : p1_record[53:48];
  assign hidden = tu_hide && p1_hide;

  always_comb begin
    need_entry = 1'b0;
    entry_mark = 1'b0;
    entry_levels = 1'b0;
    entry_sb_start = 1'b0;
    entry_length = 6'd0;
    entry_data = '0;
    if (is_reg || is_end) begin
      need_entry = bypass_open;
      entry_mark = 1'b1;
    end else if (is_byp) begin
      need_entry = bypass_length != 6'd0;
      entry_length = bypass_length;
      entry_data[31:0] = p1_record[31:0] & ~(32'hffff_ffff << bypass_length);
    end else if (is_tu) begin
      need_entry = bypass_open || p1_suffix_length != 3'd0;
      entry_mark = bypass_open;
      entry_length = {3'd0, p1_suffix_length};
      entry_data[5:0] = p1_suffix;
    end else if (is_sb) begin
      need_entry = bypass_open || !now_empty;
      entry_mark = bypass_open;
      entry_sb_start = !now_empty;
      entry_length = hidden ? {1'b0, p1_count} - 6'd1 : {1'b0, p1_count};
      entry_data[15:0] = hidden ? p1_signs >> 1 : p1_signs;
    end else if (is_lvl) begin
      need_entry = sb_open && levels_used != 5'd0;
      entry_levels = 1'b1;
      entry_length = {1'b0, levels_used};
      entry_data = p1_record[47:0];
    end
  end

  re_bz_levels u_levels (
    .clk(clk),
    .reset(reset),
    .entry_push(entry_push),
    .entry_mark(entry_mark),
    .entry_levels(entry_levels),
    .entry_sb_start(entry_sb_start),
    .entry_length(entry_length),
    .entry_data(entry_data),
    .entry_space(entry_space),
    .chunk_valid(chunk_valid),
    .chunk_mark(chunk_mark),
    .chunk_length(chunk_length),
    .chunk_bits(chunk_bits),
    .chunk_pop(chunk_pop)
  );

  // Row start and CTU count
  always_ff @(posedge clk) begin
    if (reset) begin
      row_active <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      if (row_start) begin
        start_pending <= 1'b1;
      end else if (activate) begin
        start_pending <= 1'b0;
      end
      if (activate) begin
        row_active <= 1'b1;
      end else if (accept && is_end && ctu_last) begin
        row_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      start_ctus <= (row_ctus == 9'd0) ? 9'd256 : row_ctus;
      start_slice_last <= row_slice_last;
    end
    if (activate) begin
      ctus_left <= start_ctus;
      slice_last <= start_slice_last;
    end else if (accept && is_end) begin
      ctus_left <= ctus_left - 9'd1;
    end
  end

  // Residual state
  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_open <= 1'b0;
      sb_open <= 1'b0;
      gt_pending <= 1'b0;
    end else begin
      if (accept) begin
        if (is_reg || is_end) begin
          bypass_open <= 1'b0;
        end else if (is_byp) begin
          bypass_open <= bypass_open || bypass_length != 6'd0;
        end else if (is_tu) begin
          bypass_open <= p1_suffix_length != 3'd0;
        end else if (is_sb) begin
          bypass_open <= !now_empty;
        end
      end
      if (accept && is_sb) begin
        sb_open <= !now_empty;
        gt_pending <= !now_empty;
      end else if (close_sb) begin
        sb_open <= 1'b0;
        gt_pending <= 1'b0;
      end else if (accept && is_lvl) begin
        sb_open <= sb_open && !level_done;
        gt_pending <= gt_pending && !gt_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && is_tu) begin
      tu_log2_minus2 <= p1_record[1:0];
      tu_chroma <= p1_record[3:2] != 2'd0;
      tu_scan <= p1_record[5:4];
      tu_hide <= p1_record[16];
      tu_first <= 1'b1;
      carry_zero <= 1'b0;
      coded_map <= '0;
    end else if (accept && is_sb) begin
      tu_first <= 1'b0;
      coded_map[{y_sb, x_sb}] <= !now_empty;
    end
    if (finalize && sb_gt1_count != 4'd0) begin
      carry_zero <= sb_gt1_bits != 8'd0;
    end else if (accept && gt_ready && sb_gt1_count != 4'd0) begin
      carry_zero <= next_gt1_bits != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && is_sb) begin
      levels_left <= p1_count;
      sb_coefficient <= 5'd0;
      sb_gt1_bits <= 8'd0;
      sb_gt2_seen <= 1'b0;
      sb_gt2_bin <= 1'b0;
      sb_seg_before <= bypass_open && !sig_job;
      sb_zero <= at_origin;
      sb_gt1_count <= (p1_count > 5'd8) ? 4'd8 : p1_count[3:0];
    end else if (accept && is_lvl && sb_open) begin
      levels_left <= levels_left - levels_used;
      sb_coefficient <= sb_coefficient + levels_used;
      sb_gt1_bits <= next_gt1_bits;
      sb_gt2_seen <= next_gt2_seen;
      sb_gt2_bin <= next_gt2_bin;
    end
  end

endmodule
