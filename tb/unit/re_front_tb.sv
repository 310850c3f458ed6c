// Row encoder front testbench

module re_front_tb;
  import cabac_pkg::*;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_BINS = 262144;
  localparam int CREDIT_DELAY = 3;
  localparam int STALL_LIMIT = 20000;
  localparam logic [127:0] NO_BEAT = '1;
  localparam logic [15:0] NO_BIN = 16'hffff;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = !clk;

  // Trace of one row
  logic [127:0] beats [MAX_BEATS];
  logic [15:0]  expected_bins [MAX_BINS];
  logic [31:0]  rowinfo [1];
  int           beat_total;
  int           bin_total;

  // Front under test
  logic         se_valid;
  logic [127:0] se_data;
  logic         se_ready;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_ready;
  logic         row_start;
  logic [8:0]   row_ctus;
  logic         row_slice_last;
  logic         rec_error;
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
  logic         grp_valid;
  logic         grp_ready;
  logic [1:0]   grp_kind;
  logic         grp_reg_valid;
  logic [7:0]   grp_reg_ctx;
  logic         grp_reg_bin;
  logic [2:0]   grp_reg_pos;
  logic [2:0]   grp_byp_count;
  logic [BYPASS_BINS-1:0] grp_byp_bins;
  logic         grp_trm_bin;
  logic         grp_ctu_end;

  re_se_fifo u_fifo (
    .clk(clk),
    .reset(reset),
    .se_valid(se_valid),
    .se_data(se_data),
    .se_ready(se_ready),
    .out_valid(beat_valid),
    .out_data(beat_data),
    .out_ready(beat_ready)
  );

  re_binarizer u_binarizer (
    .clk(clk),
    .reset(reset),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready),
    .row_start(row_start),
    .row_ctus(row_ctus),
    .row_slice_last(row_slice_last),
    .rec_error(rec_error),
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

  re_bin_grouper u_grouper (
    .clk(clk),
    .reset(reset),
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

  // Second FIFO for the rate measurement
  logic         rate_in_valid;
  logic [127:0] rate_in_data;
  logic         rate_credit;
  logic         rate_out_valid;
  logic [127:0] rate_out_data;
  logic         rate_out_ready;

  re_se_fifo u_rate_fifo (
    .clk(clk),
    .reset(reset),
    .se_valid(rate_in_valid),
    .se_data(rate_in_data),
    .se_ready(rate_credit),
    .out_valid(rate_out_valid),
    .out_data(rate_out_data),
    .out_ready(rate_out_ready)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %s", message);
    end
  endtask

  // Sender: sees the credit a few cycles late, as across the partition edge
  logic [CREDIT_DELAY-1:0] credit_seen;
  int  next_beat;
  int  gap_percent;
  int  ready_percent;
  bit  feeding;

  always_ff @(posedge clk) begin
    credit_seen <= {credit_seen[CREDIT_DELAY-2:0], se_ready};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      se_valid <= 1'b0;
      next_beat <= 0;
    end else if (!feeding) begin
      se_valid <= 1'b0;
    end else if (credit_seen[CREDIT_DELAY-1] && next_beat < beat_total && $urandom_range(99) >= gap_percent) begin
      se_valid <= 1'b1;
      se_data <= beats[next_beat];
      next_beat <= next_beat + 1;
    end else begin
      se_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    grp_ready <= $urandom_range(99) < ready_percent;
  end

  // Receiver: flatten each group and compare it bin by bin
  int  bin_index;
  int  groups;
  int  regular_groups;
  int  record_errors;
  bit  finished;
  int  extra_groups;
  int  bubbles;
  bit  started;

  function automatic logic [15:0] bin_word(input int kind, input logic value, input logic [7:0] context_index,
                                           input logic ctu_end);
    return {kind[1:0], ctu_end, 4'd0, value, context_index};
  endfunction

  task automatic expect_bin(input logic [15:0] word);
    if (bin_index >= bin_total) begin
      fail($sformatf("extra bin %04h after the last expected bin", word));
    end else if (expected_bins[bin_index] != word) begin
      fail($sformatf("bin %0d: got %04h, expected %04h", bin_index, word, expected_bins[bin_index]));
    end
    bin_index++;
  endtask

  always @(posedge clk) begin
    if (!reset && rec_error) begin
      record_errors++;
    end
    if (!reset && started && !finished && !grp_valid) begin
      bubbles++;
    end
    if (!reset && grp_valid) begin
      started = 1'b1;
    end
    if (!reset && grp_valid && grp_ready) begin
      if (finished) begin
        extra_groups++;
      end
      groups++;
      case (grp_kind)
        2'd0: begin
          if (grp_byp_count > 3'(BYPASS_BINS) || (!grp_reg_valid && grp_byp_count == 3'd0) ||
              (grp_reg_valid && grp_reg_pos > grp_byp_count)) begin
            fail($sformatf("malformed group: reg %0d pos %0d count %0d", grp_reg_valid, grp_reg_pos, grp_byp_count));
          end
          if (grp_reg_valid) begin
            regular_groups++;
          end
          for (int i = 0; i <= int'(grp_byp_count); i++) begin
            if (grp_reg_valid && i == int'(grp_reg_pos)) begin
              expect_bin(bin_word(0, grp_reg_bin, grp_reg_ctx, 1'b0));
            end
            if (i < int'(grp_byp_count)) begin
              expect_bin(bin_word(1, grp_byp_bins[i], 8'd0, 1'b0));
            end
          end
        end
        2'd1: begin
          expect_bin(bin_word(2, grp_trm_bin, 8'd0, grp_ctu_end));
        end
        2'd2: begin
          expect_bin(bin_word(3, 1'b0, 8'd0, 1'b0));
          finished = 1'b1;
        end
        default: begin
          fail("group of unknown kind");
        end
      endcase
    end
  end

  // Trace the hand-over between the binarizer and the grouper
  bit debug;

  always @(posedge clk) begin
    if (debug && !reset && feeding) begin
      $display("%0t first %0d kind %0d seg %0d second %0d/%0d | chunk %0d mark %0d len %0d | fill %0d done %0d | grp %0d | p1 %0d kind %0d acc %0d jobsp %0d entsp %0d",
               $time, first_valid, first_kind, first_seg_before, second_valid, second_seg_before,
               chunk_valid, chunk_mark, chunk_length, u_grouper.fill, u_grouper.run_done, grp_valid,
               u_binarizer.p1_valid, u_binarizer.p1_kind, u_binarizer.accept, u_binarizer.job_space, u_binarizer.entry_space);
      $display("   fifo stored %0d wfull %0d pcount %0d occ %0d se_valid %0d beat %0d/%0d half %0d", u_fifo.stored, u_fifo.write_full, u_fifo.prefetch_count, u_fifo.occupancy, se_valid, beat_valid, beat_ready, u_binarizer.half);
    end
  end

  // Run the row once
  task automatic run_row(input int gaps, input int ready, input int start_delay, output int cycles);
    int last_index;
    int idle;
    int first_cycle;
    reset = 1'b1;
    feeding = 1'b0;
    row_start = 1'b0;
    gap_percent = gaps;
    ready_percent = ready;
    bin_index = 0;
    groups = 0;
    regular_groups = 0;
    record_errors = 0;
    finished = 1'b0;
    extra_groups = 0;
    bubbles = 0;
    started = 1'b0;
    repeat (4) @(posedge clk);
    reset = 1'b0;
    feeding = 1'b1;
    repeat (start_delay) @(posedge clk);
    row_ctus = rowinfo[0][16:8];
    row_slice_last = rowinfo[0][26];
    row_start = 1'b1;
    @(posedge clk);
    row_start = 1'b0;
    first_cycle = 0;
    cycles = 0;
    idle = 0;
    last_index = 0;
    while (!finished && idle < STALL_LIMIT && errors == 0) begin
      @(posedge clk);
      cycles++;
      if (bin_index != last_index) begin
        idle = 0;
        last_index = bin_index;
      end else begin
        idle++;
      end
    end
    repeat (50) @(posedge clk);
    if (!finished) begin
      fail($sformatf("stalled after %0d of %0d bins", bin_index, bin_total));
    end
    if (bin_index != bin_total) begin
      fail($sformatf("got %0d bins, expected %0d", bin_index, bin_total));
    end
    if (extra_groups != 0 || record_errors != 0) begin
      fail($sformatf("%0d groups after the finish, %0d record errors", extra_groups, record_errors));
    end
  endtask

  // Rate of the FIFO alone: one beat a cycle in and out through the bypass, then fill and drain
  task automatic measure_fifo();
    int in_count;
    int out_count;
    int cycles;
    int backlog;
    logic [127:0] expected;
    rate_in_valid = 1'b0;
    rate_out_ready = 1'b0;
    in_count = 0;
    out_count = 0;
    @(posedge clk);
    rate_out_ready = 1'b1;
    for (cycles = 0; cycles < 200; cycles++) begin
      rate_in_valid = 1'b1;
      rate_in_data = 128'(in_count);
      @(posedge clk);
      in_count++;
      if (rate_out_valid && rate_out_ready) begin
        expected = 128'(out_count);
        if (rate_out_data != expected) begin
          fail($sformatf("FIFO beat %0d out of order", out_count));
        end
        out_count++;
      end
    end
    $display("fifo streaming: %0d beats in and %0d out in 200 cycles", in_count, out_count);
    if (out_count < 195) begin
      fail("FIFO does not stream one beat a cycle");
    end
    rate_out_ready = 1'b0;
    for (cycles = 0; cycles < 230; cycles++) begin
      rate_in_data = 128'(in_count);
      @(posedge clk);
      in_count++;
      if (rate_out_valid && rate_out_ready) begin
        out_count++;
      end
    end
    rate_in_valid = 1'b0;
    $display("fifo fill: 230 beats in 230 cycles, credit %0d", rate_credit);
    backlog = in_count - out_count;
    rate_out_ready = 1'b1;
    cycles = 0;
    while (out_count < in_count && cycles < 1000) begin
      @(posedge clk);
      cycles++;
      if (rate_out_valid && rate_out_ready) begin
        expected = 128'(out_count);
        if (rate_out_data != expected) begin
          fail($sformatf("FIFO beat %0d out of order", out_count));
        end
        out_count++;
      end
    end
    $display("fifo drain: %0d beats out in %0d cycles", backlog, cycles);
    if (out_count != in_count || cycles > backlog + 4) begin
      fail("FIFO does not drain one beat a cycle");
    end

    // Share the one SRAM access a cycle: input at full rate while 100 beats are stored
    rate_out_ready = 1'b0;
    rate_in_valid = 1'b1;
    for (cycles = 0; cycles < 100; cycles++) begin
      rate_in_data = 128'(in_count);
      @(posedge clk);
      in_count++;
    end
    backlog = out_count;
    rate_out_ready = 1'b1;
    for (cycles = 0; cycles < 100; cycles++) begin
      rate_in_data = 128'(in_count);
      @(posedge clk);
      in_count++;
      if (rate_out_valid && rate_out_ready) begin
        expected = 128'(out_count);
        if (rate_out_data != expected) begin
          fail($sformatf("FIFO beat %0d out of order", out_count));
        end
        out_count++;
      end
    end
    rate_in_valid = 1'b0;
    $display("fifo shared: 100 beats in and %0d out in 100 cycles with 100 beats stored", out_count - backlog);
    while (out_count < in_count && cycles < 1000) begin
      @(posedge clk);
      cycles++;
      if (rate_out_valid && rate_out_ready) begin
        expected = 128'(out_count);
        if (rate_out_data != expected) begin
          fail($sformatf("FIFO beat %0d out of order", out_count));
        end
        out_count++;
      end
    end
    if (out_count != in_count) begin
      fail("FIFO lost beats");
    end
  endtask

  initial begin
    string directory;
    string tag;
    int cycles_random;
    int cycles_free;
    int seed_gap;
    int start_delay;
    real rate;
    rate_in_valid = 1'b0;
    rate_out_ready = 1'b0;
    row_ctus = '0;
    row_slice_last = 1'b0;
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/re_front/trace/smoke";
    end
    debug = $test$plusargs("debug");
    if (!$value$plusargs("row=%s", tag)) begin
      tag = "000";
    end
    if (!$value$plusargs("gaps=%d", seed_gap)) begin
      seed_gap = 30;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = NO_BEAT;
    end
    for (int i = 0; i < MAX_BINS; i++) begin
      expected_bins[i] = NO_BIN;
    end
    $readmemh({directory, "/beats_s", tag, ".hex"}, beats);
    $readmemh({directory, "/bins_s", tag, ".hex"}, expected_bins);
    $readmemh({directory, "/rowinfo_s", tag, ".hex"}, rowinfo);
    beat_total = 0;
    while (beat_total < MAX_BEATS && beats[beat_total] != NO_BEAT) begin
      beat_total++;
    end
    bin_total = 0;
    while (bin_total < MAX_BINS && expected_bins[bin_total] != NO_BIN) begin
      bin_total++;
    end
    $display("row %s of %s: %0d beats, %0d bins, %0d CTUs", tag, directory, beat_total, bin_total,
             rowinfo[0][16:8] == 9'd0 ? 256 : int'(rowinfo[0][16:8]));

    reset = 1'b1;
    repeat (4) @(posedge clk);
    reset = 1'b0;
    measure_fifo();

    $display("pass 1: input gaps %0d%%, group ready 60%%", seed_gap);
    run_row(seed_gap, 60, 37, cycles_random);
    $display("pass 1: %0d bins in %0d groups, %0d cycles, %0d mismatches", bin_index, groups, cycles_random, errors);

    if (!$value$plusargs("start=%d", start_delay)) begin
      start_delay = 0;
    end
    $display("pass 2: no gaps, no back-pressure, row started %0d cycles after the first beat", start_delay);
    run_row(0, 100, start_delay, cycles_free);
    rate = real'(bin_total) / real'(cycles_free);
    $display("pass 2: %0d bins in %0d groups (%0d with a regular bin), %0d cycles, %0d empty cycles after the first group, %0d mismatches",
             bin_index, groups, regular_groups, cycles_free, bubbles, errors);
    $display("FIGURE front_bins_per_cycle %0.3f", rate);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
      $error("front bench failed");
    end
    $finish;
  end

endmodule
