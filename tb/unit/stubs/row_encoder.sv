// Row encoder stand-in for the top's unit testbench
module row_encoder
  import cabac_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS_RE-1:0] scan_in,
  output logic [SCAN_CHAINS_RE-1:0] scan_out,

  input  logic         se_valid,
  input  logic [127:0] se_data,
  output logic         se_ready,

  input  logic         row_start,
  input  logic [7:0]   row_number,
  input  logic [8:0]   row_ctus,
  input  logic [5:0]   row_qp,
  input  logic [1:0]   row_init_type,
  input  logic         row_from_tables,
  input  logic         row_save,
  input  logic         row_slice_last,
  output logic         row_done,

  output logic         snap_req,
  input  logic         snap_grant,
  output logic         snap_valid,
  output logic [5:0]   snap_addr,
  output logic [27:0]  snap_data,

  input  logic         load_valid,
  input  logic [5:0]   load_addr,
  input  logic [27:0]  load_data,

  output logic         bs_valid,
  output logic [31:0]  bs_data,
  output logic [1:0]   bs_bytes,
  output logic         bs_last,
  input  logic         bs_ready,

  output logic         rec_error,
  output logic         mark_ctu2,
  output logic         mark_first_bin
);

  // Knobs and results, set and read by the testbench
  int  index = 0;
  bit  pause = 0;
  bit  force_rec_error = 0;
  int  first_bin_delay = 0;
  int  errors = 0;
  int  rows_done = 0;
  int  loads_checked = 0;
  int  beats_taken = 0;
  int  stand_ins = 0;
  int  row_log [$];
  int  done_log [$];

  assign scan_out = scan_in;

  // Ignore the power-up state until a reset longer than the top's reset
  // tree has been seen, because the tree itself starts from random values
  bit reset_seen = 1'b0;
  int reset_length = 0;

  always_ff @(posedge core_clk) begin
    reset_length <= in_rst_n ? 0 : reset_length + 1;
    if (reset_length >= 8)
      reset_seen <= 1'b1;
  end

  // Input registers
  logic         in_rst_n;
  logic         in_se_valid;
  logic [127:0] in_se_data;
  logic         in_row_start;
  logic [7:0]   in_row_number;
  logic [8:0]   in_row_ctus;
  logic         in_from_tables;
  logic         in_save;
  logic         in_snap_grant;
  logic         in_load_valid;
  logic [5:0]   in_load_addr;
  logic [27:0]  in_load_data;
  logic         in_bs_ready;

  always_ff @(posedge core_clk) begin
    in_rst_n <= core_rst_n;
    in_se_valid <= se_valid;
    in_se_data <= se_data;
    in_row_start <= row_start;
    in_row_number <= row_number;
    in_row_ctus <= row_ctus;
    in_from_tables <= row_from_tables;
    in_save <= row_save;
    in_snap_grant <= snap_grant;
    in_load_valid <= load_valid;
    in_load_addr <= load_addr;
    in_load_data <= load_data;
    in_bs_ready <= bs_ready;
  end

  function automatic logic [27:0] pattern(input logic [7:0] row, input logic [5:0] addr);
    return {row, addr, 2'b10, row ^ 8'h5A, addr};
  endfunction

  typedef enum int {IDLE, LOAD, CODE, SAVE_WAIT, SAVE, SUBSTREAM} state_t;

  logic [127:0] fifo [$];
  state_t state;
  logic [7:0] row;
  int ctus;
  int ctus_coded;
  bit save;
  logic [47:0] loaded;
  int wait_cycles;
  int save_word;
  int bs_word;
  int load_wait;

  // Outputs are registered, as in the partition
  always_ff @(posedge core_clk) begin
    se_ready <= 1'b0;
    row_done <= 1'b0;
    snap_valid <= 1'b0;
    bs_valid <= 1'b0;
    bs_last <= 1'b0;
    rec_error <= force_rec_error;
    mark_ctu2 <= 1'b0;
    mark_first_bin <= 1'b0;
    if (!in_rst_n) begin
      fifo.delete();
      state <= IDLE;
      snap_req <= 1'b0;
      loaded <= '0;
    end else if (reset_seen) begin
      se_ready <= fifo.size() <= 200;
      if (in_se_valid) begin
        if (fifo.size() >= 256) begin
          $display("STUB %0d: FIFO overflow", index);
          errors++;
        end
        fifo.push_back(in_se_data);
      end

      // Loads may only come for a started row that loads
      if (in_load_valid) begin
        if (state != LOAD || loaded[in_load_addr]) begin
          $display("STUB %0d: load word %0d out of place", index, in_load_addr);
          errors++;
        end else if (in_load_data != pattern(row - 8'd1, in_load_addr)) begin
          $display("STUB %0d: row %0d load word %0d is %h", index, row, in_load_addr, in_load_data);
          errors++;
        end
        loaded[in_load_addr] <= 1'b1;
        loads_checked++;
      end

      if (in_row_start) begin
        if (state != IDLE) begin
          $display("STUB %0d: row %0d started while busy", index, in_row_number);
          errors++;
        end
        if (in_row_number[1:0] != 2'(index)) begin
          $display("STUB %0d: row %0d sent to the wrong encoder", index, in_row_number);
          errors++;
        end
        row <= in_row_number;
        ctus <= in_row_ctus == 0 ? 256 : int'(in_row_ctus);
        ctus_coded <= 0;
        save <= in_save;
        loaded <= '0;
        wait_cycles <= 3;
        row_log.push_back(int'(in_row_number));
        state <= in_from_tables ? CODE : LOAD;
        if (in_from_tables)
          mark_first_bin <= 1'b1;
      end

      case (state)
        LOAD: begin
          if (!(&loaded)) begin
            load_wait <= 0;
          end else if (load_wait < first_bin_delay) begin
            load_wait <= load_wait + 1;
          end else begin
            mark_first_bin <= 1'b1;
            state <= CODE;
          end
        end
        CODE: begin
          if (wait_cycles > 0) begin
            wait_cycles <= wait_cycles - 1;
          end else if (!(pause && ctus_coded >= 2) && fifo.size() > 0) begin
            logic [127:0] beat;
            beat = fifo.pop_front();
            beats_taken++;
            wait_cycles <= 1;
            // A bare CTU_END record stands in for a discarded beat that ended a CTU
            if (beat == {64'd0, 4'h3, 60'd0}) begin
              stand_ins++;
            end else if (beat[127:120] != row) begin
              $display("STUB %0d: beat of row %0d while coding row %0d", index, beat[127:120], row);
              errors++;
            end
            if (beat[63:60] == 4'hF)
              rec_error <= 1'b1;
            if (beat[119] || beat[63:60] == 4'h3) begin
              ctus_coded <= ctus_coded + 1;
              if (ctus_coded + 1 == 2)
                mark_ctu2 <= 1'b1;
              if (ctus_coded + 1 == 2 && save) begin
                snap_req <= 1'b1;
                state <= SAVE_WAIT;
              end else if (ctus_coded + 1 == ctus) begin
                bs_word <= 0;
                state <= SUBSTREAM;
              end
            end
          end
        end
        SAVE_WAIT: begin
          if (in_snap_grant) begin
            save_word <= -1;
            state <= SAVE;
          end
        end
        SAVE: begin
          save_word <= save_word + 1;
          if (save_word >= 0 && save_word <= 47) begin
            snap_valid <= 1'b1;
            snap_addr <= 6'(save_word);
            snap_data <= pattern(row, 6'(save_word));
          end
          if (save_word == 48) begin
            snap_req <= 1'b0;
            if (ctus == 2) begin
              bs_word <= 0;
              state <= SUBSTREAM;
            end else begin
              state <= CODE;
            end
          end
        end
        SUBSTREAM: begin
          if (in_bs_ready) begin
            bs_valid <= 1'b1;
            bs_data <= {row, 24'(bs_word)};
            bs_bytes <= 2'd3;
            bs_last <= bs_word == 2;
            bs_word <= bs_word + 1;
            if (bs_word == 2) begin
              row_done <= 1'b1;
              rows_done++;
              done_log.push_back(int'(row));
              state <= IDLE;
            end
          end
        end
        default: ;
      endcase
    end
  end

endmodule
