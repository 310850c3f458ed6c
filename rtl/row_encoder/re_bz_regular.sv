// Regular bin sequencer
module re_bz_regular
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Jobs from the record parser
  input  logic        job_push,
  input  logic [1:0]  job_kind,
  input  logic        job_seg_before,
  input  logic [37:0] reg_bins,
  input  logic [3:0]  last_x_prefix,
  input  logic [3:0]  last_y_prefix,
  input  logic [3:0]  last_x_bins,
  input  logic [3:0]  last_y_bins,
  input  logic [3:0]  last_offset,
  input  logic [1:0]  last_shift,
  input  logic [15:0] sb_significant,
  input  logic [3:0]  sb_sig_first,
  input  logic [4:0]  sb_sig_count,
  input  logic        sb_csbf_coded,
  input  logic [1:0]  sb_csbf_ctx,
  input  logic [1:0]  sb_prev_csbf,
  input  logic        sb_zero,
  input  logic [1:0]  sb_log2_minus2,
  input  logic        sb_chroma,
  input  logic [1:0]  sb_scan,
  input  logic [1:0]  sb_ctx_set,
  input  logic [3:0]  sb_gt1_count,
  input  logic [7:0]  sb_gt1_bits,
  input  logic        sb_gt2_bin,
  input  logic        end_slice,
  input  logic        end_row,
  output logic        job_space,

  // Bins to the grouper, two entries visible
  output logic        first_valid,
  output logic [1:0]  first_kind,
  output logic [7:0]  first_ctx,
  output logic        first_bin,
  output logic        first_ctu_end,
  output logic        first_seg_before,
  output logic        second_valid,
  output logic        second_seg_before,
  input  logic        first_pop,
  output logic        idle
);

  // Job kinds
  localparam logic [1:0] JOB_REG = 2'd0;
  localparam logic [1:0] JOB_LAST = 2'd1;
  localparam logic [1:0] JOB_SB = 2'd2;
  localparam logic [1:0] JOB_END = 2'd3;

  // Entry kinds
  localparam logic [1:0] BIN_REGULAR = 2'd0;
  localparam logic [1:0] BIN_TERMINATE = 2'd1;
  localparam logic [1:0] BIN_FINISH = 2'd2;

  // Phases
  localparam logic [3:0] PH_REG = 4'd0;
  localparam logic [3:0] PH_LAST_X = 4'd1;
  localparam logic [3:0] PH_LAST_Y = 4'd2;
  localparam logic [3:0] PH_CSBF = 4'd3;
  localparam logic [3:0] PH_SIG = 4'd4;
  localparam logic [3:0] PH_GT1 = 4'd5;
  localparam logic [3:0] PH_GT2 = 4'd6;
  localparam logic [3:0] PH_END = 4'd7;
  localparam logic [3:0] PH_SUBSET = 4'd8;
  localparam logic [3:0] PH_FINISH = 4'd9;
  localparam logic [3:0] PH_START = 4'd14;
  localparam logic [3:0] PH_DONE = 4'd15;

  localparam int PAYLOAD = 51;
  localparam int JOB_WIDTH = PAYLOAD + 3;
  localparam int JOB_DEPTH = 4;
  localparam int OUT_DEPTH = 4;

  // Pack the job fields of each kind over one payload
  logic [PAYLOAD-1:0] push_payload;

  always_comb begin
    push_payload = '0;
    case (job_kind)
      JOB_REG: begin
        push_payload[37:0] = reg_bins;
      end
      JOB_LAST: begin
        push_payload[21:0] = {last_shift, last_offset, last_y_bins, last_x_bins, last_y_prefix, last_x_prefix};
      end
      JOB_SB: begin
        push_payload = {sb_gt2_bin, sb_gt1_bits, sb_gt1_count, sb_ctx_set, sb_scan, sb_chroma, sb_log2_minus2,
                        sb_zero, sb_prev_csbf, sb_csbf_ctx, sb_csbf_coded, sb_sig_count, sb_sig_first, sb_significant};
      end
      JOB_END: begin
        push_payload[1:0] = {end_row, end_slice};
      end
    endcase
  end

  logic [JOB_WIDTH-1:0]        job_head;
  logic [$clog2(JOB_DEPTH+1)-1:0] job_count;
  logic                        job_pop;

  re_bz_queue #(
    .WIDTH(JOB_WIDTH),
    .DEPTH(JOB_DEPTH)
  ) u_jobs (
    .clk(clk),
    .reset(reset),
    .push(job_push),
    .push_data({job_seg_before, job_kind, push_payload}),
    .pop(job_pop),
    .head(job_head),
    .count(job_count)
  );

  assign job_space = job_count != ($clog2(JOB_DEPTH+1))'(JOB_DEPTH);

  // Sequencer state
  logic               busy;
  logic [1:0]         kind;
  logic [PAYLOAD-1:0] payload;
  logic [3:0]         phase;
  logic [4:0]         remaining;
  logic [3:0]         index;
  logic [3:0]         sig_position;
  logic [1:0]         greater1;
  logic               first_of_job;

  logic [$clog2(OUT_DEPTH+1)-1:0] out_count;
  logic               e1_valid;
  logic               issue;
  logic               phase_end;
  logic [3:0]         follow;
  logic               job_end;
  logic [3:0]         load_phase;

  logic [1:0]         head_kind;
  logic [PAYLOAD-1:0] head_payload;

  logic [15:0]        significant;
  logic [7:0]         gt1_bits;

  assign head_kind = job_head[PAYLOAD+1:PAYLOAD];
  assign head_payload = job_head[PAYLOAD-1:0];
  assign significant = payload[15:0];
  assign gt1_bits = payload[49:42];

  assign issue = busy && ({1'b0, out_count} + {3'd0, e1_valid} < ($clog2(OUT_DEPTH+1)+1)'(OUT_DEPTH));
  assign phase_end = remaining == 5'd1;
  logic [4:0]         follow_length;
  logic [4:0]         load_length;

  re_bz_phase u_follow (
    .job(kind),
    .from(phase),
    .reg_last(payload[37:36]),
    .x_bins(payload[11:8]),
    .y_bins(payload[15:12]),
    .csbf_coded(payload[25]),
    .sig_count(payload[24:20]),
    .gt1_count(payload[41:38]),
    .gt2_coded(gt1_bits != 8'd0),
    .slice_end(payload[0]),
    .row_end(payload[1]),
    .next(follow),
    .length(follow_length)
  );

  re_bz_phase u_load (
    .job(head_kind),
    .from(PH_START),
    .reg_last(head_payload[37:36]),
    .x_bins(head_payload[11:8]),
    .y_bins(head_payload[15:12]),
    .csbf_coded(head_payload[25]),
    .sig_count(head_payload[24:20]),
    .gt1_count(head_payload[41:38]),
    .gt2_coded(head_payload[49:42] != 8'd0),
    .slice_end(head_payload[0]),
    .row_end(head_payload[1]),
    .next(load_phase),
    .length(load_length)
  );

  assign job_end = issue && phase_end && follow == PH_DONE;
  assign job_pop = (job_count != '0) && (!busy || job_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      first_of_job <= 1'b0;
    end else begin
      if (job_pop) begin
        busy <= 1'b1;
        first_of_job <= job_head[JOB_WIDTH-1];
      end else if (job_end) begin
        busy <= 1'b0;
      end else if (issue) begin
        first_of_job <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      kind <= head_kind;
      payload <= head_payload;
      phase <= load_phase;
      remaining <= load_length;
      index <= 4'd0;
      sig_position <= head_payload[19:16];
      greater1 <= 2'd1;
    end else if (issue && phase_end) begin
      phase <= follow;
      remaining <= follow_length;
      index <= 4'd0;
      greater1 <= 2'd1;
    end else if (issue) begin
      remaining <= remaining - 5'd1;
      index <= index + 4'd1;
      sig_position <= sig_position - 4'd1;
      if (phase == PH_GT1 && greater1 != 2'd0) begin
        greater1 <= gt1_bits[index[2:0]] ? 2'd0 : (greater1 == 2'd3) ? 2'd3 : greater1 + 2'd1;
      end
    end
  end

  // Bin and context of the current step
  logic [1:0] step_kind;
  logic [7:0] step_ctx;
  logic       step_bin;
  logic       step_ctu_end;
  logic [3:0] last_step;

  assign last_step = index >> payload[21:20];

  always_comb begin
    step_kind = BIN_REGULAR;
    step_ctx = '0;
    step_bin = 1'b0;
    step_ctu_end = 1'b0;
    case (phase)
      PH_REG: begin
        step_ctx = payload[9*index[1:0]+1 +: 8];
        step_bin = payload[9*index[1:0]];
      end
      PH_LAST_X: begin
        step_ctx = 8'(CTX_LAST_X) + {4'd0, payload[19:16]} + {4'd0, last_step};
        step_bin = index < payload[3:0];
      end
      PH_LAST_Y: begin
        step_ctx = 8'(CTX_LAST_Y) + {4'd0, payload[19:16]} + {4'd0, last_step};
        step_bin = index < payload[7:4];
      end
      PH_CSBF: begin
        step_ctx = 8'(CTX_CSBF) + {6'd0, payload[27:26]};
        step_bin = significant != 16'd0;
      end
      PH_SIG: begin
        step_bin = significant[sig_position];
      end
      PH_GT1: begin
        step_ctx = 8'(CTX_GT1) + {3'd0, payload[33], payload[37:36], greater1};
        step_bin = gt1_bits[index[2:0]];
      end
      PH_GT2: begin
        step_ctx = 8'(CTX_GT2) + {5'd0, payload[33], payload[37:36]};
        step_bin = payload[50];
      end
      PH_END: begin
        step_kind = BIN_TERMINATE;
        step_bin = payload[0];
        step_ctu_end = 1'b1;
      end
      PH_SUBSET: begin
        step_kind = BIN_TERMINATE;
        step_bin = 1'b1;
      end
      PH_FINISH: begin
        step_kind = BIN_FINISH;
      end
      default: begin
      end
    endcase
  end

  // Significance context stage
  logic       e1_is_sig;
  logic [1:0] e1_kind;
  logic [7:0] e1_ctx;
  logic       e1_bin;
  logic       e1_ctu_end;
  logic       e1_seg_before;
  logic [3:0] e1_position;
  logic [1:0] e1_scan;
  logic [1:0] e1_log2_minus2;
  logic       e1_chroma;
  logic [1:0] e1_prev_csbf;
  logic       e1_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      e1_is_sig <= phase == PH_SIG;
      e1_kind <= step_kind;
      e1_ctx <= step_ctx;
      e1_bin <= step_bin;
      e1_ctu_end <= step_ctu_end;
      e1_seg_before <= first_of_job;
      e1_position <= sig_position;
      e1_scan <= payload[35:34];
      e1_log2_minus2 <= payload[32:31];
      e1_chroma <= payload[33];
      e1_prev_csbf <= payload[29:28];
      e1_zero <= payload[30];
    end
  end

  logic [1:0] x_in_block;
  logic [1:0] y_in_block;
  logic [2:0] x_plus_y;
  logic [1:0] pattern;
  logic [4:0] sig_ctx;
  logic [7:0] out_ctx;

  re_bz_scan u_scan (
    .scan(e1_scan),
    .position(e1_position),
    .x(x_in_block),
    .y(y_in_block)
  );

  assign x_plus_y = {1'b0, x_in_block} + {1'b0, y_in_block};

  // Position pattern by the coded neighbours
  always_comb begin
    case (e1_prev_csbf)
      2'd0:    pattern = (x_plus_y == 3'd0) ? 2'd2 : (x_plus_y < 3'd3) ? 2'd1 : 2'd0;
      2'd1:    pattern = (y_in_block == 2'd0) ? 2'd2 : (y_in_block == 2'd1) ? 2'd1 : 2'd0;
      2'd2:    pattern = (x_in_block == 2'd0) ? 2'd2 : (x_in_block == 2'd1) ? 2'd1 : 2'd0;
      default: pattern = 2'd2;
    endcase
  end

  always_comb begin
    if (e1_log2_minus2 == 2'd0) begin
      case ({y_in_block, x_in_block})
        4'd0:    sig_ctx = 5'd0;
        4'd1:    sig_ctx = 5'd1;
        4'd2:    sig_ctx = 5'd4;
        4'd3:    sig_ctx = 5'd5;
        4'd4:    sig_ctx = 5'd2;
        4'd5:    sig_ctx = 5'd3;
        4'd6:    sig_ctx = 5'd4;
        4'd7:    sig_ctx = 5'd5;
        4'd8:    sig_ctx = 5'd6;
        4'd9:    sig_ctx = 5'd6;
        4'd10:   sig_ctx = 5'd8;
        4'd11:   sig_ctx = 5'd8;
        4'd12:   sig_ctx = 5'd7;
        4'd13:   sig_ctx = 5'd7;
        default: sig_ctx = 5'd8;
      endcase
    end else if (e1_zero && x_plus_y == 3'd0) begin
      sig_ctx = 5'd0;
    end else begin
      sig_ctx = {3'd0, pattern} + ((!e1_chroma && !e1_zero) ? 5'd3 : 5'd0);
      if (e1_log2_minus2 == 2'd1) begin
        sig_ctx = sig_ctx + ((e1_chroma || e1_scan == 2'd0) ? 5'd9 : 5'd15);
      end else begin
        sig_ctx = sig_ctx + (e1_chroma ? 5'd12 : 5'd21);
      end
    end
  end

  assign out_ctx = e1_is_sig ? 8'(CTX_SIG) + (e1_chroma ? 8'd27 : 8'd0) + {3'd0, sig_ctx} : e1_ctx;

  // Entry queue with its first two entries visible
  localparam int ENTRY = 13;

  logic [ENTRY-1:0] entry [OUT_DEPTH];
  logic [1:0]       out_read;
  logic [1:0]       out_write;
  logic [ENTRY-1:0] first_entry;

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      entry[out_write] <= {e1_seg_before, e1_ctu_end, e1_kind, e1_bin, out_ctx};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_read <= 2'd0;
      out_write <= 2'd0;
      out_count <= '0;
    end else begin
      if (e1_valid) begin
        out_write <= out_write + 2'd1;
      end
      if (first_pop) begin
        out_read <= out_read + 2'd1;
      end
      out_count <= out_count + ($clog2(OUT_DEPTH+1))'(e1_valid) - ($clog2(OUT_DEPTH+1))'(first_pop);
    end
  end

  assign first_entry = entry[out_read];
  assign first_valid = out_count != '0;
  assign second_valid = out_count > ($clog2(OUT_DEPTH+1))'(1);
  assign first_ctx = first_entry[7:0];
  assign first_bin = first_entry[8];
  assign first_kind = first_entry[10:9];
  assign first_ctu_end = first_entry[11];
  assign first_seg_before = first_entry[12];
  assign second_seg_before = entry[out_read + 2'd1][12];

  // No job or bin left anywhere in the sequencer
  assign idle = job_count == '0 && !busy && !e1_valid && out_count == '0;

endmodule
