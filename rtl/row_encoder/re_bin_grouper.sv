// Bin grouper
module re_bin_grouper
  import cabac_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Regular, terminate and finish entries
  input  logic                   first_valid,
  input  logic [1:0]             first_kind,
  input  logic [7:0]             first_ctx,
  input  logic                   first_bin,
  input  logic                   first_ctu_end,
  input  logic                   first_seg_before,
  input  logic                   second_valid,
  input  logic                   second_seg_before,
  output logic                   first_pop,
  input  logic                   regular_clear,

  // Bypass chunks
  input  logic                   chunk_valid,
  input  logic                   chunk_mark,
  input  logic [5:0]             chunk_length,
  input  logic [33:0]            chunk_bits,
  output logic                   chunk_pop,

  // Groups to the coder
  output logic                   grp_valid,
  input  logic                   grp_ready,
  output logic [1:0]             grp_kind,
  output logic                   grp_reg_valid,
  output logic [7:0]             grp_reg_ctx,
  output logic                   grp_reg_bin,
  output logic [2:0]             grp_reg_pos,
  output logic [2:0]             grp_byp_count,
  output logic [BYPASS_BINS-1:0] grp_byp_bins,
  output logic                   grp_trm_bin,
  output logic                   grp_ctu_end
);

  localparam int WINDOW = 64;
  localparam int LONGEST_CHUNK = 34;

  localparam logic [1:0] KIND_BINS = 2'd0;
  localparam logic [1:0] KIND_TERMINATE = 2'd1;

  // Bypass bits in stream order from the top bit down, each with an end-of-run flag
  logic [WINDOW-1:0] bits;
  logic [WINDOW-1:0] ends;
  logic [6:0]        fill;
  logic              run_done;

  logic              open;
  logic [2:0]        available;
  logic              end_found;
  logic [2:0]        end_take;
  logic              pending;
  logic              is_regular;
  logic              emit;
  logic              place;
  logic [2:0]        take;
  logic [2:0]        regular_position;
  logic              run_done_next;
  logic              close_empty;
  logic              window_full;
  logic              drain;

  assign open = !grp_valid || grp_ready;
  assign available = (fill < 7'(BYPASS_BINS)) ? fill[2:0] : 3'(BYPASS_BINS);

  // Find the first run end within the bits that can be taken
  always_comb begin
    end_found = 1'b0;
    end_take = 3'd0;
    for (int i = BYPASS_BINS - 1; i >= 0; i--) begin
      if (ends[WINDOW-1-i] && 3'(i) < available) begin
        end_found = 1'b1;
        end_take = 3'(i + 1);
      end
    end
  end

  assign pending = first_seg_before && !run_done;
  assign is_regular = first_kind == KIND_BINS;

  // Send bypass-only groups from a window too full for the next chunk
  // while no bin waits ahead of its bits. A run longer than the bypass
  // buffers would otherwise stop the binarizer in front of the record that
  // ends the run, and with it the bin that frees the window.
  assign drain = !first_valid && regular_clear && window_full && ends[WINDOW-1 -: BYPASS_BINS] == '0;

  // Form the group: the run before the head entry, or the head entry and the run after it
  always_comb begin
    emit = 1'b0;
    place = 1'b0;
    take = 3'd0;
    regular_position = 3'd0;
    run_done_next = run_done;
    if (open && first_valid) begin
      if (pending) begin
        take = end_found ? end_take : available;
        place = end_found && is_regular;
        emit = take != 3'd0;
        regular_position = take;
        if (end_found) begin
          run_done_next = !is_regular;
        end
      end else begin
        emit = 1'b1;
        place = 1'b1;
        run_done_next = 1'b0;
        if (is_regular && second_valid && second_seg_before) begin
          take = end_found ? end_take : available;
          run_done_next = end_found;
        end
      end
    end else if (open && drain) begin
      take = 3'(BYPASS_BINS);
      emit = 1'b1;
      regular_position = take;
    end
  end

  assign first_pop = place;

  // Append a chunk only when the longest one fits
  assign chunk_pop = chunk_valid && fill <= 7'(WINDOW - LONGEST_CHUNK);
  assign close_empty = chunk_pop && chunk_mark && fill == {4'd0, take};

  logic [WINDOW-1:0] appended;
  logic [WINDOW-1:0] marked;
  logic [6:0]        shift;

  assign shift = 7'(WINDOW) - fill - {1'b0, chunk_length};
  assign appended = chunk_pop ? bits | ({{(WINDOW-LONGEST_CHUNK){1'b0}}, chunk_bits} << shift) : bits;
  assign marked = (chunk_pop && chunk_mark && fill != 7'd0) ? ends | ({{(WINDOW-1){1'b0}}, 1'b1} << (7'(WINDOW) - fill))
                                                           : ends;

  // Flag a full window a cycle late, to keep the compare out of the take
  // path. The window then still holds at least 27 bits, a full group.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_full <= 1'b0;
    end else begin
      window_full <= fill > 7'(WINDOW - LONGEST_CHUNK);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bits <= '0;
      ends <= '0;
      fill <= 7'd0;
      run_done <= 1'b0;
    end else begin
      bits <= appended << take;
      ends <= marked << take;
      fill <= fill + (chunk_pop ? {1'b0, chunk_length} : 7'd0) - {4'd0, take};
      run_done <= run_done_next || close_empty;
    end
  end

  // Output register
  logic [BYPASS_BINS-1:0] taken_bits;

  always_comb begin
    taken_bits = '0;
    for (int i = 0; i < BYPASS_BINS; i++) begin
      if (3'(i) < take) begin
        taken_bits[i] = bits[WINDOW-1-i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grp_valid <= 1'b0;
    end else if (open) begin
      grp_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (open && emit) begin
      grp_kind <= place ? first_kind : KIND_BINS;
      grp_reg_valid <= place && is_regular;
      grp_reg_ctx <= first_ctx;
      grp_reg_bin <= first_bin;
      grp_reg_pos <= regular_position;
      grp_byp_count <= take;
      grp_byp_bins <= taken_bits;
      grp_trm_bin <= first_bin;
      grp_ctu_end <= first_ctu_end && first_kind == KIND_TERMINATE;
    end
  end

endmodule
