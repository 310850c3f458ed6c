// Stream writer stand-in for the top's unit testbench
module stream_writer
  import cabac_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         noc_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS_SW-1:0] scan_in,
  output logic [SCAN_CHAINS_SW-1:0] scan_out,

  input  logic [3:0]   bs_valid,
  input  logic [127:0] bs_data,
  input  logic [7:0]   bs_bytes,
  input  logic [3:0]   bs_last,
  output logic [3:0]   bs_ready,

  input  logic [3:0]   row_valid,
  input  logic [31:0]  row_number,
  input  logic [3:0]   row_slice_first,
  input  logic [3:0]   row_slice_last,
  input  logic [3:0]   row_buffer,

  input  logic         slice_valid,
  input  logic [7:0]   slice_row,

  input  logic [39:0]  cfg_base0,
  input  logic [39:0]  cfg_base1,
  input  logic [31:0]  cfg_stride,
  input  logic [3:0]   cfg_max_burst,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [1:0]   m_axi_awid,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  output logic         ep_valid,
  input  logic         ep_ready,
  output logic [31:0]  ep_data,
  output logic         ep_last,

  output logic         done_valid,
  output logic [7:0]   done_row,
  output logic [31:0]  done_bytes,
  output logic         done_error,
  input  logic         done_ready,

  output logic         wr_error,
  output logic         drain_busy
);

  // Knobs and results, set and read by the testbench
  int  drain_cycles = 0;
  bit  wr_error_on = 0;
  bit  hold_credit = 0;
  int  done_gap = 1;
  int  errors = 0;
  int  words [4] = '{0, 0, 0, 0};
  int  slice_log [$];
  bit  hold_tables = 0;
  int  tables_owed = 0;
  int  most_tables = 0;

  assign scan_out = scan_in;
  assign m_axi_awvalid = 1'b0;
  assign m_axi_awaddr = '0;
  assign m_axi_awlen = '0;
  assign m_axi_awid = '0;
  assign m_axi_wvalid = 1'b0;
  assign m_axi_wdata = '0;
  assign m_axi_wstrb = '0;
  assign m_axi_wlast = 1'b0;
  assign m_axi_bready = 1'b0;
  assign ep_data = '0;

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
  logic         in_noc_rst_n;
  logic [3:0]   in_bs_valid;
  logic [127:0] in_bs_data;
  logic [7:0]   in_bs_bytes;
  logic [3:0]   in_bs_last;
  logic [3:0]   in_row_valid;
  logic [31:0]  in_row_number;
  logic         in_done_ready;
  logic         in_slice_valid;
  logic [7:0]   in_slice_row;

  always_ff @(posedge core_clk) begin
    in_rst_n <= core_rst_n;
    in_noc_rst_n <= noc_rst_n;
    in_bs_valid <= bs_valid;
    in_bs_data <= bs_data;
    in_bs_bytes <= bs_bytes;
    in_bs_last <= bs_last;
    in_row_valid <= row_valid;
    in_row_number <= row_number;
    in_done_ready <= done_ready;
    in_slice_valid <= slice_valid;
    in_slice_row <= slice_row;
  end

  logic [7:0]  rows [4][$];
  logic [31:0] bytes [4];
  logic [40:0] done_fifo [$];
  int drain_left = 0;
  bit was_in_reset = 0;
  int gap = 0;

  // Drain for a while after each core reset begins
  always_ff @(posedge core_clk) begin
    if (!in_rst_n && !was_in_reset)
      drain_left <= drain_cycles;
    else if (drain_left > 0)
      drain_left <= drain_left - 1;
    was_in_reset <= !in_rst_n;
    drain_busy <= (!in_rst_n && !was_in_reset && drain_cycles > 0) || drain_left > 1;
  end

  always_ff @(posedge core_clk) begin
    done_valid <= 1'b0;
    wr_error <= 1'b0;
    bs_ready <= '0;
    if (ep_valid && ep_ready)
      ep_valid <= 1'b0;
    if (!in_rst_n || !in_noc_rst_n) begin
      tables_owed <= 0;
      ep_valid <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        rows[k].delete();
        bytes[k] <= '0;
      end
      done_fifo.delete();
    end else if (reset_seen) begin
      bs_ready <= hold_credit ? 4'd0 : 4'hF;
      wr_error <= wr_error_on;
      if (in_slice_valid)
        slice_log.push_back(int'(in_slice_row));

      // Keep the first rows of 16 slices, as the entry-point assembler
      // does, and send each table as one entry point once they are let go
      if (in_slice_valid && tables_owed == 16) begin
        $display("STUB writer: slice opening for row %0d with 16 tables owed", in_slice_row);
        errors++;
      end
      if (tables_owed + 32'(in_slice_valid) > most_tables)
        most_tables <= tables_owed + 32'(in_slice_valid);
      if (!hold_tables && tables_owed > 0 && (!ep_valid || ep_ready)) begin
        ep_valid <= 1'b1;
        ep_last <= 1'b1;
        tables_owed <= tables_owed + 32'(in_slice_valid) - 1;
      end else begin
        tables_owed <= tables_owed + 32'(in_slice_valid);
      end
      for (int k = 0; k < 4; k++) begin
        if (in_row_valid[k])
          rows[k].push_back(in_row_number[8*k +: 8]);
        if (in_bs_valid[k]) begin
          words[k]++;
          if (rows[k].size() == 0 || in_bs_data[32*k+31 -: 8] != rows[k][0]) begin
            $display("STUB writer: word of an unexpected row on input %0d", k);
            errors++;
          end
          if (in_bs_last[k]) begin
            done_fifo.push_back({1'b0, rows[k][0], bytes[k] + 32'(in_bs_bytes[2*k +: 2]) + 32'd1});
            void'(rows[k].pop_front());
            bytes[k] <= '0;
          end else begin
            bytes[k] <= bytes[k] + 32'(in_bs_bytes[2*k +: 2]) + 32'd1;
          end
        end
      end

      // Send completions under the credit, done_gap cycles apart
      if (gap > 0)
        gap <= gap - 1;
      else if (in_done_ready && done_fifo.size() > 0) begin
        {done_error, done_row, done_bytes} <= done_fifo.pop_front();
        done_valid <= 1'b1;
        gap <= done_gap;
      end
    end
  end

endmodule
