// Row encoder partition
module row_encoder
  import cabac_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS_RE-1:0] scan_in,
  output logic [SCAN_CHAINS_RE-1:0] scan_out,

  // Syntax-element beats
  input  logic         se_valid,
  input  logic [127:0] se_data,
  output logic         se_ready,

  // Row start
  input  logic         row_start,
  input  logic [7:0]   row_number,
  input  logic [8:0]   row_ctus,
  input  logic [5:0]   row_qp,
  input  logic [1:0]   row_init_type,
  input  logic         row_from_tables,
  input  logic         row_save,
  input  logic         row_slice_last,
  output logic         row_done,

  // Context snapshot save
  output logic         snap_req,
  input  logic         snap_grant,
  output logic         snap_valid,
  output logic [5:0]   snap_addr,
  output logic [27:0]  snap_data,

  // Context snapshot load
  input  logic         load_valid,
  input  logic [5:0]   load_addr,
  input  logic [27:0]  load_data,

  // Substream words
  output logic         bs_valid,
  output logic [31:0]  bs_data,
  output logic [1:0]   bs_bytes,
  output logic         bs_last,
  input  logic         bs_ready,

  output logic         rec_error,
  output logic         mark_ctu2,
  output logic         mark_first_bin
);

  // Reset from the top's tree, registered like every other port
  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= !core_rst_n;
  end

  // Tie chain outputs low until the flow stitches the chains. Clock gates
  // take scan_en as their test enable, and test_mode selects nothing here.
  assign scan_out = '0;

  // Input registers
  logic         se_valid_in;
  logic [127:0] se_data_in;
  logic         row_start_in;
  logic [8:0]   row_ctus_in;
  logic [5:0]   row_qp_in;
  logic [1:0]   row_init_type_in;
  logic         row_from_tables_in;
  logic         row_save_in;
  logic         row_slice_last_in;
  logic         snap_grant_in;
  logic         load_valid_in;
  logic [5:0]   load_addr_in;
  logic [27:0]  load_data_in;
  logic         bs_ready_in;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      se_valid_in <= 1'b0;
      row_start_in <= 1'b0;
      snap_grant_in <= 1'b0;
      load_valid_in <= 1'b0;
      bs_ready_in <= 1'b0;
    end else begin
      se_valid_in <= se_valid;
      row_start_in <= row_start;
      snap_grant_in <= snap_grant;
      load_valid_in <= load_valid;
      bs_ready_in <= bs_ready;
    end
    se_data_in <= se_data;
    row_ctus_in <= row_ctus;
    row_qp_in <= row_qp;
    row_init_type_in <= row_init_type;
    row_from_tables_in <= row_from_tables;
    row_save_in <= row_save;
    row_slice_last_in <= row_slice_last;
    load_addr_in <= load_addr;
    load_data_in <= load_data;
  end

  // Syntax-element FIFO
  logic         se_ready_out;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_ready;

  re_se_fifo u_se_fifo (
    .clk(core_clk),
    .reset(rst),
    .se_valid(se_valid_in),
    .se_data(se_data_in),
    .se_ready(se_ready_out),
    .out_valid(beat_valid),
    .out_data(beat_data),
    .out_ready(beat_ready)
  );

  // Binarizer
  logic         rec_error_out;
  logic         first_valid;
  logic [1:0]   first_kind;
  logic [7:0]   first_ctx;
  logic         first_bin;
  logic         first_ctu_end;
  logic         first_seg_before;
  logic         second_valid;
  logic         second_seg_before;
  logic         first_pop;
  logic         regular_clear;
  logic         chunk_valid;
  logic         chunk_mark;
  logic [5:0]   chunk_length;
  logic [33:0]  chunk_bits;
  logic         chunk_pop;

  re_binarizer u_binarizer (
    .clk(core_clk),
    .reset(rst),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready),
    .row_start(row_start_in),
    .row_ctus(row_ctus_in),
    .row_slice_last(row_slice_last_in),
    .rec_error(rec_error_out),
    .first_valid(first_valid),
    .first_kind(first_kind),
    .first_ctx(first_ctx),
    .first_bin(first_bin),
    .first_ctu_end(first_ctu_end),
    .first_seg_before(first_seg_before),
    .second_valid(second_valid),
    .second_seg_before(second_seg_before),
    .first_pop(first_pop),
    .regular_clear(regular_clear),
    .chunk_valid(chunk_valid),
    .chunk_mark(chunk_mark),
    .chunk_length(chunk_length),
    .chunk_bits(chunk_bits),
    .chunk_pop(chunk_pop)
  );

  // Bin grouper
  logic                   grp_valid;
  logic                   grp_ready;
  logic [1:0]             grp_kind;
  logic                   grp_reg_valid;
  logic [7:0]             grp_reg_ctx;
  logic                   grp_reg_bin;
  logic [2:0]             grp_reg_pos;
  logic [2:0]             grp_byp_count;
  logic [BYPASS_BINS-1:0] grp_byp_bins;
  logic                   grp_trm_bin;
  logic                   grp_ctu_end;

  re_bin_grouper u_grouper (
    .clk(core_clk),
    .reset(rst),
    .first_valid(first_valid),
    .first_kind(first_kind),
    .first_ctx(first_ctx),
    .first_bin(first_bin),
    .first_ctu_end(first_ctu_end),
    .first_seg_before(first_seg_before),
    .second_valid(second_valid),
    .second_seg_before(second_seg_before),
    .first_pop(first_pop),
    .regular_clear(regular_clear),
    .chunk_valid(chunk_valid),
    .chunk_mark(chunk_mark),
    .chunk_length(chunk_length),
    .chunk_bits(chunk_bits),
    .chunk_pop(chunk_pop),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_kind(grp_kind),
    .grp_reg_valid(grp_reg_valid),
    .grp_reg_ctx(grp_reg_ctx),
    .grp_reg_bin(grp_reg_bin),
    .grp_reg_pos(grp_reg_pos),
    .grp_byp_count(grp_byp_count),
    .grp_byp_bins(grp_byp_bins),
    .grp_trm_bin(grp_trm_bin),
    .grp_ctu_end(grp_ctu_end)
  );

  // Contexts, coder and packer
  logic         row_done_out;
  logic         snap_req_out;
  logic         snap_valid_out;
  logic [5:0]   snap_addr_out;
  logic [27:0]  snap_data_out;
  logic         bs_valid_out;
  logic [31:0]  bs_data_out;
  logic [1:0]   bs_bytes_out;
  logic         bs_last_out;
  logic         mark_ctu2_out;
  logic         mark_first_bin_out;

  re_back u_back (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_kind(grp_kind),
    .grp_reg_valid(grp_reg_valid),
    .grp_reg_ctx(grp_reg_ctx),
    .grp_reg_bin(grp_reg_bin),
    .grp_reg_pos(grp_reg_pos),
    .grp_byp_count(grp_byp_count),
    .grp_byp_bins(grp_byp_bins),
    .grp_trm_bin(grp_trm_bin),
    .grp_ctu_end(grp_ctu_end),
    .row_start(row_start_in),
    .row_qp(row_qp_in),
    .row_init_type(row_init_type_in),
    .row_from_tables(row_from_tables_in),
    .row_save(row_save_in),
    .row_done(row_done_out),
    .snap_req(snap_req_out),
    .snap_grant(snap_grant_in),
    .snap_valid(snap_valid_out),
    .snap_addr(snap_addr_out),
    .snap_data(snap_data_out),
    .load_valid(load_valid_in),
    .load_addr(load_addr_in),
    .load_data(load_data_in),
    .bs_valid(bs_valid_out),
    .bs_data(bs_data_out),
    .bs_bytes(bs_bytes_out),
    .bs_last(bs_last_out),
    .bs_ready(bs_ready_in),
    .mark_ctu2(mark_ctu2_out),
    .mark_first_bin(mark_first_bin_out)
  );

  // Output registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      se_ready <= 1'b0;
      row_done <= 1'b0;
      snap_req <= 1'b0;
      snap_valid <= 1'b0;
      bs_valid <= 1'b0;
      rec_error <= 1'b0;
      mark_ctu2 <= 1'b0;
      mark_first_bin <= 1'b0;
    end else begin
      se_ready <= se_ready_out;
      row_done <= row_done_out;
      snap_req <= snap_req_out;
      snap_valid <= snap_valid_out;
      bs_valid <= bs_valid_out;
      rec_error <= rec_error_out;
      mark_ctu2 <= mark_ctu2_out;
      mark_first_bin <= mark_first_bin_out;
    end
    snap_addr <= snap_addr_out;
    snap_data <= snap_data_out;
    bs_data <= bs_data_out;
    bs_bytes <= bs_bytes_out;
    bs_last <= bs_last_out;
  end

endmodule
