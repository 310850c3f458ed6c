// Stream writer unit testbench
`timescale 1ns/1ps
module stream_writer_tb;
  import cabac_pkg::*;

  localparam int MAX_ROWS = 256;
  localparam int MAX_BYTES = 2400;
  localparam int LONG_BYTES = 5120;
  localparam int MAX_BURSTS = 320;
  localparam int CYCLE_LIMIT = 400000;

  typedef struct packed {
    logic [35:0] line;
    logic [3:0]  length;
    logic [7:0]  row_index;
    logic [8:0]  burst_index;
    logic        final_burst;
    logic [3:0]  tail;
  } burst_t;

  typedef struct packed {
    logic [35:0] line;
    logic [3:0]  length;
    logic [1:0]  id;
    logic        checked;
    logic        final_burst;
    logic [3:0]  tail;
    logic [1:0]  resp;
  } accepted_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [1:0]  resp;
    int unsigned ready_cycle;
  } response_t;

  // Clock and ports
  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic         core_rst_n;
  logic         noc_rst_n;
  logic [7:0]   scan_out;
  logic [3:0]   bs_valid;
  logic [127:0] bs_data;
  logic [7:0]   bs_bytes;
  logic [3:0]   bs_last;
  logic [3:0]   bs_ready;
  logic [3:0]   row_valid;
  logic [31:0]  row_number;
  logic [3:0]   row_slice_first;
  logic [3:0]   row_slice_last;
  logic [3:0]   row_buffer;
  logic         slice_valid;
  logic [7:0]   slice_row;
  logic [39:0]  cfg_base0;
  logic [39:0]  cfg_base1;
  logic [31:0]  cfg_stride;
  logic [3:0]   cfg_max_burst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [1:0]   m_axi_awid;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         ep_valid;
  logic         ep_ready;
  logic [31:0]  ep_data;
  logic         ep_last;
  logic         done_valid;
  logic [7:0]   done_row;
  logic [31:0]  done_bytes;
  logic         done_error;
  logic         done_ready;
  logic         wr_error;
  logic         drain_busy;

  stream_writer u_dut (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .noc_rst_n(noc_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .bs_valid(bs_valid),
    .bs_data(bs_data),
    .bs_bytes(bs_bytes),
    .bs_last(bs_last),
    .bs_ready(bs_ready),
    .row_valid(row_valid),
    .row_number(row_number),
    .row_slice_first(row_slice_first),
    .row_slice_last(row_slice_last),
    .row_buffer(row_buffer),
    .slice_valid(slice_valid),
    .slice_row(slice_row),
    .cfg_base0(cfg_base0),
    .cfg_base1(cfg_base1),
    .cfg_stride(cfg_stride),
    .cfg_max_burst(cfg_max_burst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awid(m_axi_awid),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .ep_valid(ep_valid),
    .ep_ready(ep_ready),
    .ep_data(ep_data),
    .ep_last(ep_last),
    .done_valid(done_valid),
    .done_row(done_row),
    .done_bytes(done_bytes),
    .done_error(done_error),
    .done_ready(done_ready),
    .wr_error(wr_error),
    .drain_busy(drain_busy)
  );

  // Bench state
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned batch_id = 0;

  // Rows of the running batch
  int          rows = 0;
  logic [7:0]  row_num [MAX_ROWS];
  logic [1:0]  row_enc [MAX_ROWS];
  int          row_len [MAX_ROWS];
  logic        row_first [MAX_ROWS];
  logic        row_final [MAX_ROWS];
  logic        row_buf [MAX_ROWS];
  logic [39:0] row_addr [MAX_ROWS];
  logic        row_err [MAX_ROWS];
  logic        row_done [MAX_ROWS];
  logic [1:0]  inject [MAX_ROWS][MAX_BURSTS];
  int          row_bursts [MAX_ROWS];
  logic [7:0]  row_bytes [MAX_ROWS][LONG_BYTES];

  // Expected traffic
  burst_t      expect_bursts [4][$];
  logic [32:0] expect_ep [$];
  int unsigned expect_errors = 0;
  int unsigned seen_errors = 0;
  int unsigned done_count = 0;
  int unsigned early_last = 0;

  // Memory model
  logic [7:0]  memory [logic [39:0]];
  accepted_t   accepted [$];
  beat_t       beats [$];
  response_t   responses [4][$];
  int unsigned beat_in_burst = 0;
  int unsigned outstanding = 0;
  int unsigned w_accepted_in_burst = 0;
  int          aw_ready_percent = 70;
  int          w_ready_percent = 80;
  int          b_delay = 12;
  logic        stall_aw = 1'b0;
  logic        stall_w = 1'b0;
  logic        stall_b = 1'b0;

  // Reset tracking for the drain checks
  logic        running = 1'b0;
  logic        long_rows = 1'b0;
  logic        drain_window = 1'b0;
  int          reset_samples = 0;
  int          handshake_index = -1;
  logic        prev_wvalid = 1'b0;
  logic        prev_wready = 1'b0;
  logic        prev_awvalid = 1'b0;
  logic        prev_awready = 1'b0;
  logic        prev_drain = 1'b0;
  int unsigned drain_cycles = 0;

  // Encoder drivers
  int          next_start = 0;
  int          start_limit = 0;
  int          word_percent = 85;
  int          length_low = 0;
  int          length_high = 0;
  int          enc_state [4];
  int          enc_row [4];
  int          enc_word [4];
  int unsigned enc_wait [4];
  int          credit_lag = 0;
  logic [3:0]  ready_history [16];
  logic [3:0]  ready_seen;
  int          ep_hold_until = 0;
  int          ep_ready_percent = 70;
  int          done_ready_percent = 80;

  task automatic fail(input string message);
    errors++;
    $error("[%0d] %s", cycle, message);
  endtask

  function automatic logic [15:0] tail_mask(input logic [3:0] tail);
    return 16'hFFFF >> (4'd15 - tail);
  endfunction

  // Cut a substream into bursts as the write port must
  task automatic plan_bursts(input int index, input int unsigned max_burst);
    logic [35:0] line;
    int lines;
    int count;
    int to_boundary;
    int length;
    burst_t burst;
    line = row_addr[index][39:4];
    lines = (row_len[index] + 15) / 16;
    count = 0;
    while (lines > 0) begin
      to_boundary = 256 - int'(line[7:0]);
      length = max_burst + 1;
      if (to_boundary < length) begin
        length = to_boundary;
      end
      if (lines < length) begin
        length = lines;
      end
      burst.line = line;
      burst.length = 4'(length - 1);
      burst.row_index = 8'(index);
      burst.burst_index = 9'(count);
      burst.final_burst = (lines == length);
      burst.tail = 4'(row_len[index] - 1);
      expect_bursts[row_enc[index]].push_back(burst);
      line = line + 36'(length);
      lines = lines - length;
      count++;
    end
    row_bursts[index] = count;
  endtask

  function automatic int pick_length();
    int kind;
    if (long_rows) begin
      return MAX_BYTES;
    end
    if (length_high != 0) begin
      return $urandom_range(length_low, length_high);
    end
    kind = $urandom_range(0, 9);
    if (kind < 3) begin
      return $urandom_range(1, 40);
    end else if (kind < 8) begin
      return $urandom_range(41, 600);
    end
    return $urandom_range(601, MAX_BYTES);
  endfunction

  // Empty the expected traffic and idle the encoders
  task automatic clear_batch();
    for (int e = 0; e < 4; e++) begin
      expect_bursts[e].delete();
      enc_state[e] = 0;
      // Keep the wait after each encoder's last row
      if (enc_wait[e] < cycle) begin
        enc_wait[e] = cycle;
      end
    end
    expect_ep.delete();
    next_start = 0;
    start_limit = MAX_ROWS;
  endtask

  // Add a one-row slice at the given base, stride and longest burst
  task automatic add_row(input logic [7:0] number, input logic buffer, input int length, input logic [39:0] base,
                         input logic [31:0] stride, input int unsigned max_burst);
    int index = rows;
    row_num[index] = number;
    row_enc[index] = number[1:0];
    row_first[index] = 1'b1;
    row_final[index] = 1'b1;
    row_buf[index] = buffer;
    row_len[index] = length;
    row_addr[index] = (base & ~40'hF) + 40'(number) * 40'(stride & ~32'hF);
    for (int j = 0; j < length; j++) begin
      row_bytes[index][j] = 8'($urandom);
    end
    row_done[index] = 1'b0;
    row_err[index] = 1'b0;
    for (int j = 0; j < MAX_BURSTS; j++) begin
      inject[index][j] = 2'd0;
    end
    plan_bursts(index, max_burst);
    expect_ep.push_back({1'b1, 24'd0, number});
    rows++;
  endtask

  // Expect the slices' tables in slice order
  task automatic build_tables();
    int index = 0;
    int slice_start;
    logic [31:0] header;
    logic        slice_error;
    while (index < rows) begin
      slice_start = index;
      slice_error = 1'b0;
      while (!row_final[index]) begin
        slice_error |= row_err[index];
        index++;
      end
      slice_error |= row_err[index];
      header = {15'd0, slice_error, 8'(index - slice_start), row_num[slice_start]};
      expect_ep.push_back({(index == slice_start), header});
      for (int j = slice_start; j < index; j++) begin
        expect_ep.push_back({(j == index - 1), 32'(row_len[j])});
      end
      index++;
    end
  endtask

  // Build a batch: pictures of rows, slices, lengths and injected errors
  task automatic make_batch(input int pictures, input int per_picture, input logic forced, input int unsigned max_burst,
                            input int error_percent);
    int index;
    int slice_left;
    int          burst;
    batch_id++;
    rows = pictures * per_picture;
    cfg_base0 = {4'(batch_id), 16'd0, 20'd0} + {24'd0, 12'($urandom_range(0, 4095)), 4'd0};
    cfg_base1 = cfg_base0 + 40'h0000_8000_00;
    cfg_stride = {20'd0, 12'(($urandom_range(2560, 4095) >> 4) << 4)} + 32'($urandom_range(0, 3) * 4096);
    cfg_stride[3:0] = 4'($urandom_range(0, 15));
    if (length_high > 2560) begin
      cfg_stride = cfg_stride + 32'(length_high);
    end
    cfg_base0[3:0] = 4'($urandom_range(0, 15));
    cfg_max_burst = 4'(max_burst);
    clear_batch();
    index = 0;
    for (int p = 0; p < pictures; p++) begin
      slice_left = 0;
      for (int r = 0; r < per_picture; r++) begin
        if (slice_left == 0) begin
          slice_left = $urandom_range(1, 4);
          if (forced & p == 0 & r == 0) begin
            slice_left = 2;
          end else if (forced & p == 0 & r == 2) begin
            slice_left = 3;
          end
          if (slice_left > per_picture - r) begin
            slice_left = per_picture - r;
          end
          row_first[index] = 1'b1;
        end else begin
          row_first[index] = 1'b0;
        end
        slice_left--;
        row_final[index] = (slice_left == 0);
        row_num[index] = 8'(r);
        row_enc[index] = 2'(r);
        row_buf[index] = 1'(p);
        row_len[index] = pick_length();
        if (forced & p == 0 & r == 2) begin
          row_len[index] = MAX_BYTES;
        end
        if (forced & p == 0 & r == 4) begin
          row_len[index] = 3;
        end
        row_addr[index] = (row_buf[index] ? cfg_base1 : cfg_base0) & ~40'hF;
        row_addr[index] = row_addr[index] + 40'(r) * 40'(cfg_stride & ~32'hF);
        for (int j = 0; j < row_len[index]; j++) begin
          row_bytes[index][j] = 8'($urandom);
        end
        row_done[index] = 1'b0;
        plan_bursts(index, max_burst);
        row_err[index] = 1'b0;
        for (int j = 0; j < MAX_BURSTS; j++) begin
          inject[index][j] = 2'd0;
        end
        if ($urandom_range(0, 99) < error_percent) begin
          case ($urandom_range(0, 2))
            0: burst = 0;
            1: burst = row_bursts[index] / 2;
            default: burst = row_bursts[index] - 1;
          endcase
          inject[index][burst] = 2'($urandom_range(2, 3));
          row_err[index] = 1'b1;
          expect_errors++;
        end
        index++;
      end
    end

    build_tables();
    $display("batch %0d: %0d rows, %0d pictures, longest burst %0d, stride 0x%0h, %0d tables words",
             batch_id, rows, pictures, max_burst + 1, cfg_stride, expect_ep.size());
  endtask

  // Encoders: rows start in picture order, one encoder each
  // The credit reaches the encoders credit_lag cycles late, as over a route
  // with pipeline registers.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    row_valid <= 4'd0;
    slice_valid <= 1'b0;
    bs_valid <= 4'd0;
    ready_seen = (credit_lag == 0) ? bs_ready : ready_history[credit_lag - 1];
    for (int k = 15; k > 0; k--) begin
      ready_history[k] <= ready_history[k - 1];
    end
    ready_history[0] <= bs_ready;
    if (!core_rst_n) begin
      for (int e = 0; e < 4; e++) begin
        enc_state[e] = 0;
      end
    end else if (running) begin
      if (next_start < rows && next_start < start_limit) begin
        automatic int e = row_enc[next_start];
        if (enc_state[e] == 0 && cycle >= enc_wait[e]) begin
          row_valid[e] <= 1'b1;
          row_number[8*e +: 8] <= row_num[next_start];
          row_slice_first[e] <= row_first[next_start];
          row_slice_last[e] <= row_final[next_start];
          row_buffer[e] <= row_buf[next_start];
          // Open the slice with its first row's start, as the top does
          if (row_first[next_start]) begin
            slice_valid <= 1'b1;
            slice_row <= row_num[next_start];
          end
          enc_state[e] = 1;
          enc_row[e] = next_start;
          enc_word[e] = 0;
          enc_wait[e] = cycle + $urandom_range(3, 15);
          next_start++;
        end
      end
      for (int e = 0; e < 4; e++) begin
        if (enc_state[e] == 1 && cycle >= enc_wait[e] && ready_seen[e] && $urandom_range(0, 99) < word_percent) begin
          automatic int index = enc_row[e];
          automatic int first_byte = 4 * enc_word[e];
          automatic int left = row_len[index] - first_byte;
          automatic logic [31:0] word = 32'($urandom);
          for (int b = 0; b < 4; b++) begin
            if (b < left) begin
              word[8*b +: 8] = row_bytes[index][first_byte + b];
            end
          end
          bs_valid[e] <= 1'b1;
          bs_data[32*e +: 32] <= word;
          bs_bytes[2*e +: 2] <= (left >= 4) ? 2'd3 : 2'(left - 1);
          bs_last[e] <= (left <= 4);
          enc_word[e]++;
          if (left <= 4) begin
            enc_state[e] = 0;
            enc_wait[e] = cycle + $urandom_range(50, 90);
          end
        end
      end
    end
  end

  // Region check for strobed bytes of the running batch
  function automatic logic inside_row(input logic [39:0] address);
    for (int i = 0; i < rows; i++) begin
      if (address >= row_addr[i] && address < row_addr[i] + 40'(row_len[i])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Memory model
  always @(posedge clk) begin
    automatic logic new_beat;
    automatic logic new_address;

    // Channel handshakes
    new_beat = m_axi_wvalid && !(prev_wvalid && !prev_wready);
    new_address = m_axi_awvalid && !(prev_awvalid && !prev_awready);
    if (noc_rst_n && drain_window) begin
      if (new_address) begin
        fail("new address offered during a core reset drain");
      end
      if (new_beat && m_axi_wstrb != 16'd0) begin
        fail("beat with strobes first offered during a core reset drain");
      end
    end
    reset_samples <= core_rst_n ? 0 : reset_samples + 1;
    drain_window <= !core_rst_n || (drain_window && drain_busy);
    handshake_index <= (m_axi_wvalid && m_axi_wready) ? int'(w_accepted_in_burst) : -1;
    prev_wvalid <= m_axi_wvalid;
    prev_wready <= m_axi_wready;
    prev_awvalid <= m_axi_awvalid;
    prev_awready <= m_axi_awready;
    prev_drain <= drain_busy;

    if (!noc_rst_n) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        automatic accepted_t entry;
        entry.line = m_axi_awaddr[39:4];
        entry.length = m_axi_awlen[3:0];
        entry.id = m_axi_awid;
        entry.checked = 1'b0;
        entry.final_burst = 1'b0;
        entry.tail = 4'd15;
        entry.resp = 2'd0;
        if (m_axi_awaddr[3:0] != 4'd0 || m_axi_awlen[7:4] != 4'd0) begin
          fail($sformatf("misaligned address %h or length %0d", m_axi_awaddr, m_axi_awlen));
        end
        if (int'(m_axi_awaddr[11:4]) + int'(m_axi_awlen) + 1 > 256) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", m_axi_awaddr, m_axi_awlen + 1));
        end
        if (running) begin
          if (expect_bursts[m_axi_awid].size() == 0) begin
            fail($sformatf("unexpected burst at %h id %0d", m_axi_awaddr, m_axi_awid));
          end else begin
            automatic burst_t want = expect_bursts[m_axi_awid].pop_front();
            if (want.line != m_axi_awaddr[39:4] || want.length != m_axi_awlen[3:0]) begin
              fail($sformatf("id %0d burst %h+%0d, expected %h+%0d", m_axi_awid, m_axi_awaddr,
                             m_axi_awlen + 1, {want.line, 4'd0}, want.length + 1));
            end
            entry.checked = 1'b1;
            entry.final_burst = want.final_burst;
            entry.tail = want.tail;
            entry.resp = inject[want.row_index][want.burst_index];
          end
        end
        accepted.push_back(entry);
        outstanding++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        automatic beat_t beat;
        beat.data = m_axi_wdata;
        beat.strobe = m_axi_wstrb;
        beat.last = m_axi_wlast;
        beats.push_back(beat);
        w_accepted_in_burst = m_axi_wlast ? 0 : w_accepted_in_burst + 1;
      end

      // Write accepted beats into memory
      if (accepted.size() != 0 && beats.size() != 0) begin
        automatic accepted_t burst = accepted[0];
        automatic beat_t beat = beats.pop_front();
        automatic logic [39:0] address = {burst.line + 36'(beat_in_burst), 4'd0};
        automatic logic last = (beat_in_burst == int'(burst.length));
        if (beat.last != last) begin
          fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", beat.last, beat_in_burst, burst.length + 1));
        end
        if (burst.checked && running) begin
          automatic logic [15:0] want = (burst.final_burst && last) ? tail_mask(burst.tail) : 16'hFFFF;
          if (beat.strobe != want) begin
            fail($sformatf("strobes %h at %h, expected %h", beat.strobe, address, want));
          end
        end
        for (int b = 0; b < 16; b++) begin
          if (beat.strobe[b]) begin
            if (burst.checked && !inside_row(address + 40'(b))) begin
              fail($sformatf("byte written outside every substream at %h", address + 40'(b)));
            end
            memory[address + 40'(b)] = beat.data[8*b +: 8];
          end
        end
        if (last) begin
          automatic response_t response;
          response.resp = burst.resp;
          response.ready_cycle = cycle + $urandom_range(1, b_delay);
          responses[burst.id].push_back(response);
          void'(accepted.pop_front());
          beat_in_burst = 0;
        end else begin
          beat_in_burst++;
        end
      end

      // Responses, in order for each ID
      if (m_axi_bvalid && m_axi_bready) begin
        void'(responses[m_axi_bid].pop_front());
        outstanding--;
      end
      if (!m_axi_bvalid || m_axi_bready) begin
        automatic int start = $urandom_range(0, 3);
        m_axi_bvalid <= 1'b0;
        for (int step = 0; step < 4; step++) begin
          automatic int id = (start + step) % 4;
          if (!stall_b && responses[id].size() != 0 && responses[id][0].ready_cycle <= cycle) begin
            m_axi_bvalid <= 1'b1;
            m_axi_bid <= 2'(id);
            m_axi_bresp <= responses[id][0].resp;
            break;
          end
        end
      end

      // Ports whose logic is in reset stay quiet, and the drain ends clean
      if (reset_samples >= 2) begin
        if (ep_valid || done_valid || bs_ready != 4'd0) begin
          fail("entry-point, completion or credit output active during core reset");
        end
        if (!drain_busy && (m_axi_awvalid || m_axi_wvalid || m_axi_bready)) begin
          fail("write port active in reset after its drain");
        end
      end
      if (prev_drain && !drain_busy) begin
        if (outstanding != 0 || m_axi_awvalid || m_axi_wvalid || accepted.size() != 0) begin
          fail($sformatf("drain ended with %0d responses owed", outstanding));
        end
      end
      if (drain_busy) begin
        drain_cycles++;
      end
      m_axi_awready <= !stall_aw && $urandom_range(0, 99) < aw_ready_percent;
      m_axi_wready <= !stall_w && $urandom_range(0, 99) < w_ready_percent;
    end
  end

  // Completions, entry points and error pulses
  always @(posedge clk) begin
    done_ready <= $urandom_range(0, 99) < done_ready_percent;
    ep_ready <= (int'(cycle) >= ep_hold_until) && $urandom_range(0, 99) < ep_ready_percent;
    if (running) begin
      if (wr_error) begin
        seen_errors++;
      end
      if (done_valid) begin
        automatic int found = -1;
        for (int i = 0; i < rows; i++) begin
          if (found < 0 && row_num[i] == done_row && !row_done[i]) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("completion of row %0d not expected", done_row));
        end else begin
          row_done[found] = 1'b1;
          done_count++;
          if (row_final[found] && !row_first[found] && !row_done[found - 1]) begin
            early_last++;
          end
          if (done_bytes != 32'(row_len[found]) || done_error != row_err[found]) begin
            fail($sformatf("row %0d completed with %0d bytes error %0d, expected %0d bytes error %0d",
                           done_row, done_bytes, done_error, row_len[found], row_err[found]));
          end
        end
      end
      if (ep_valid && ep_ready) begin
        if (expect_ep.size() == 0) begin
          fail($sformatf("entry-point word %h not expected", ep_data));
        end else begin
          automatic logic [32:0] want = expect_ep.pop_front();
          if (want != {ep_last, ep_data}) begin
            fail($sformatf("entry-point word %0d_%h, expected %0d_%h", ep_last, ep_data, want[32], want[31:0]));
          end
        end
      end
    end
  end

  // AXI and entry-point stability
  property hold_address;
    @(posedge clk) disable iff (!noc_rst_n)
      m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(m_axi_awaddr) && $stable(m_axi_awlen) && $stable(m_axi_awid);
  endproperty

  property hold_data;
    @(posedge clk) disable iff (!noc_rst_n)
      m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(m_axi_wdata) && $stable(m_axi_wstrb) && $stable(m_axi_wlast);
  endproperty

  property hold_entry;
    @(posedge clk) disable iff (!core_rst_n)
      ep_valid && !ep_ready |=> ep_valid && $stable(ep_data) && $stable(ep_last);
  endproperty

  a_hold_address: assert property (hold_address) else fail("AW payload changed before AWREADY");
  a_hold_data: assert property (hold_data) else fail("W payload changed before WREADY");
  a_hold_entry: assert property (hold_entry) else fail("entry-point word changed before ep_ready");

  // Check the encoders' row spacing and credit latency
  int unsigned last_start [4];
  int unsigned last_high [4];
  logic [3:0]  started = 4'd0;
  int unsigned late_words = 0;

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!core_rst_n) begin
        started[e] = 1'b0;
        last_high[e] = cycle;
      end else begin
        if (row_valid[e]) begin
          if (started[e] && cycle - last_start[e] < 48) begin
            fail($sformatf("encoder %0d started a row %0d cycles after its previous one", e,
                           cycle - last_start[e]));
          end
          started[e] = 1'b1;
          last_start[e] = cycle;
        end
        if (bs_ready[e]) begin
          last_high[e] = cycle;
        end else if (bs_valid[e]) begin
          late_words++;
          if (cycle - last_high[e] > 16) begin
            fail($sformatf("encoder %0d sent a word %0d cycles after its credit fell", e, cycle - last_high[e]));
          end
        end
      end
    end
  end

  // Check that no staging holds more lines than its SRAM
  for (genvar e = 0; e < 4; e++) begin : g_credit
    a_staging_room: assert property (@(posedge clk) disable iff (!core_rst_n)
      u_dut.g_lane[e].u_staging.lines_used <= 9'd256)
      else fail($sformatf("staging %0d holds more lines than its SRAM", e));
  end

  // Beat spacing within each burst
  logic        spacing_check = 1'b0;
  logic [3:0]  spacing_lengths [$];
  int unsigned spacing_first = 0;
  int unsigned spacing_beat = 0;
  int unsigned spacing_seen [16];
  int unsigned spacing_partial = 0;
  int unsigned spacing_late = 0;

  always @(posedge clk) begin
    if (!spacing_check || !noc_rst_n) begin
      spacing_lengths.delete();
      spacing_beat = 0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        spacing_lengths.push_back(m_axi_awlen[3:0]);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (spacing_beat == 0) begin
          spacing_first = cycle;
        end
        spacing_beat++;
        if (m_axi_wlast) begin
          if (spacing_lengths.size() == 0) begin
            fail("last W beat of a burst whose address was not seen");
          end else begin
            automatic logic [3:0] length = spacing_lengths.pop_front();
            spacing_seen[length]++;
            if (m_axi_wstrb != 16'hFFFF) begin
              spacing_partial++;
            end
            if (cycle - spacing_first != int'(length)) begin
              spacing_late++;
              if (spacing_late <= 10) begin
                fail($sformatf("%0d-beat burst took %0d cycles from its first beat to its last, expected %0d",
                               length + 1, cycle - spacing_first, length));
              end else begin
                errors++;
              end
            end
          end
          spacing_beat = 0;
        end
      end
    end
  end

  // Wait for a batch to finish, then compare memory
  task automatic finish_batch(input string name);
    int unsigned start = cycle;
    while ((done_count < rows || expect_ep.size() != 0 || outstanding != 0) && cycle - start < 60000) begin
      @(posedge clk);
    end
    if (done_count < rows || expect_ep.size() != 0) begin
      fail($sformatf("%s: timed out with %0d of %0d rows complete, %0d entry words left",
                     name, done_count, rows, expect_ep.size()));
    end
    for (int i = 0; i < rows; i++) begin
      for (int j = 0; j < row_len[i]; j++) begin
        automatic logic [39:0] address = row_addr[i] + 40'(j);
        if (!memory.exists(address) || memory[address] != row_bytes[i][j]) begin
          fail($sformatf("%s: row %0d byte %0d at %h wrong", name, row_num[i], j, address));
          break;
        end
      end
    end
    for (int e = 0; e < 4; e++) begin
      if (expect_bursts[e].size() != 0) begin
        fail($sformatf("%s: encoder %0d has %0d bursts never issued", name, e, expect_bursts[e].size()));
      end
    end
    $display("%s: %0d rows complete in %0d cycles, errors so far %0d", name, done_count, cycle - start, errors);
  endtask

  task automatic start_batch();
    done_count = 0;
    running = 1'b1;
  endtask

  // Core reset in mid-traffic with the memory model left running
  task automatic core_reset(input int length);
    running = 1'b0;
    core_rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    while (drain_busy) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (outstanding != 0) begin
      fail($sformatf("%0d responses still owed after the drain", outstanding));
    end
  endtask

  task automatic reset_in_beat(input int beat);
    long_rows = 1'b1;
    make_batch(1, 4, 1'b0, 15, 0);
    long_rows = 1'b0;
    start_batch();
    do begin
      @(posedge clk);
    end while (handshake_index != beat);
    core_reset($urandom_range(2, 12));
  endtask

  // Every picture row, as the last row of its slice and as an inner one
  task automatic row_sweep(input int pattern);
    logic [39:0] base;
    logic [31:0] stride;
    batch_id++;
    base = {4'(batch_id), 36'd0} + {24'd0, 12'($urandom_range(0, 4095)), 4'd0};
    stride = 32'h40;
    cfg_base0 = base;
    cfg_base1 = base + 40'h0000_8000_00;
    cfg_stride = stride;
    cfg_max_burst = 4'd15;
    clear_batch();
    rows = 0;
    for (int r = 0; r < 256; r++) begin
      add_row(8'(r), 1'b0, $urandom_range(1, 40), base, stride, 15);
    end

    // Pattern 0 ends a slice on every row, 1 on odd rows, 2 on even rows
    for (int r = 0; r < 256; r++) begin
      case (pattern)
        0: row_final[r] = 1'b1;
        1: row_final[r] = r[0];
        default: row_final[r] = (r == 0) || !r[0] || (r == 255);
      endcase
      row_first[r] = (r == 0) || row_final[r - 1];
    end
    expect_ep.delete();
    build_tables();
    $display("batch %0d: row sweep, pattern %0d, %0d tables words", batch_id, pattern, expect_ep.size());
    start_batch();
    finish_batch($sformatf("row sweep, pattern %0d", pattern));
  endtask

  // Rows keep the base and stride of their start while their bursts wait
  task automatic late_base_write(input logic write_stride);
    logic [39:0] base0;
    logic [39:0] base1;
    logic [31:0] stride;
    logic [39:0] new_base0;
    logic [31:0] new_stride;
    string       name;
    name = write_stride ? "STRIDE written after a row's start" : "BASE0 written after a row's start";
    batch_id++;
    base0 = {4'(batch_id), 36'd0} + {24'd0, 12'($urandom_range(0, 4095)), 4'($urandom_range(0, 15))};
    base1 = base0 + 40'h0000_8000_00;
    stride = 32'h0000_1000 + {20'd0, 12'($urandom_range(0, 4095))};
    new_base0 = write_stride ? base0 : base0 + 40'h0000_4000_00 + {28'd0, 8'($urandom), 4'd0};
    new_stride = write_stride ? stride + 32'h0000_2000 + {24'd0, 4'($urandom), 4'd0} : stride;
    cfg_base0 = base0;
    cfg_base1 = base1;
    cfg_stride = stride;
    cfg_max_burst = 4'd15;
    clear_batch();
    rows = 0;

    // Rows 0 to 4 start before the write, row 4 behind row 0 on encoder 0
    for (int r = 0; r < 4; r++) begin
      add_row(8'(r), 1'b0, $urandom_range(760, 840), base0, stride, 15);
    end
    add_row(8'd4, 1'b0, $urandom_range(20, 60), base0, stride, 15);

    // Rows 5 to 8 start after it
    for (int r = 5; r < 9; r++) begin
      automatic logic buffer = (r == 6);
      add_row(8'(r), buffer, $urandom_range(100, 800), buffer ? base1 : new_base0, new_stride, 15);
    end
    $display("batch %0d: %s, base0 %h to %h, stride 0x%0h to 0x%0h", batch_id, name, base0, new_base0, stride,
             new_stride);

    // Hold the addresses back until row 4 has started, then write
    start_limit = 5;
    stall_aw = 1'b1;
    start_batch();
    while (next_start < 5) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (outstanding != 0) begin
      fail($sformatf("%s: %0d bursts accepted while AWREADY was low", name, outstanding));
    end
    cfg_base0 = new_base0;
    cfg_stride = new_stride;
    repeat (20) @(posedge clk);
    start_limit = rows;
    stall_aw = 1'b0;
    finish_batch(name);
  endtask

  // A row keeps the longest burst of its start while its responses wait
  task automatic late_burst_write();
    int unsigned old_burst;
    int unsigned last_outstanding;
    int unsigned quiet;
    logic [39:0] base;
    logic [31:0] stride;
    string       name;
    name = "AXI_CTRL written after a row's start";
    batch_id++;
    old_burst = $urandom_range(0, 3);
    base = {4'(batch_id), 36'd0} + {24'd0, 12'($urandom_range(0, 4095)), 4'd0};
    stride = 32'h0000_1000;
    cfg_base0 = base;
    cfg_base1 = base + 40'h0000_8000_00;
    cfg_stride = stride;
    cfg_max_burst = 4'(old_burst);
    clear_batch();
    rows = 0;
    add_row(8'd0, 1'b0, $urandom_range(1980, 2100), base, stride, old_burst);
    add_row(8'd1, 1'b0, $urandom_range(600, 1000), base, stride, 15);
    $display("batch %0d: %s, longest burst %0d to 16", batch_id, name, old_burst + 1);

    // Hold the responses until the port stops with bursts out, then write
    start_limit = 1;
    stall_b = 1'b1;
    start_batch();
    last_outstanding = 0;
    quiet = 0;
    while (quiet < 100 || outstanding == 0) begin
      @(posedge clk);
      quiet = (outstanding == last_outstanding) ? quiet + 1 : 0;
      last_outstanding = outstanding;
    end
    $display("%s: the port stopped with %0d bursts out", name, outstanding);
    cfg_max_burst = 4'd15;
    repeat (20) @(posedge clk);
    start_limit = rows;
    stall_b = 1'b0;
    finish_batch(name);
  endtask

  // Beats of a burst on consecutive cycles at full rate
  task automatic beat_spacing();
    int unsigned lagged_bursts [4] = '{1, 3, 7, 15};
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay = 1;
    ep_ready_percent = 100;
    done_ready_percent = 100;
    word_percent = 100;
    for (int e = 0; e < 16; e++) begin
      spacing_seen[e] = 0;
    end
    for (int max_burst = 0; max_burst < 16; max_burst++) begin
      length_low = 1024;
      length_high = LONG_BYTES;
      make_batch(1, 8, 1'b0, max_burst, 0);
      spacing_check = 1'b1;
      start_batch();
      finish_batch($sformatf("beat spacing, longest burst %0d", max_burst + 1));
      spacing_check = 1'b0;
    end

    // Repeat some lengths with the credit 15 cycles late, so that words are
    // still arriving when the credit has fallen
    credit_lag = 15;
    foreach (lagged_bursts[i]) begin
      length_low = 1024;
      length_high = LONG_BYTES;
      make_batch(1, 8, 1'b0, lagged_bursts[i], 0);
      spacing_check = 1'b1;
      start_batch();
      finish_batch($sformatf("beat spacing, longest burst %0d, credit 15 cycles late", lagged_bursts[i] + 1));
      spacing_check = 1'b0;
    end
    credit_lag = 0;
    length_low = 0;
    length_high = 0;
    word_percent = 85;
    $display("beat spacing: %0d bursts late, %0d with a partial last beat, %0d words after the credit fell",
             spacing_late, spacing_partial, late_words);
    for (int e = 0; e < 16; e++) begin
      $display("beat spacing: %0d bursts of %0d beats", spacing_seen[e], e + 1);
      if (spacing_seen[e] == 0) begin
        fail($sformatf("beat spacing: no burst of %0d beats", e + 1));
      end
    end
    if (spacing_partial == 0) begin
      fail("beat spacing: no burst ended in a partial beat");
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("stream writer bench, seed %0d", seed);
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    for (int e = 0; e < 4; e++) begin
      enc_state[e] = 0;
      enc_wait[e] = 0;
    end
    cfg_base0 = 40'd0;
    cfg_base1 = 40'd0;
    cfg_stride = 32'd0;
    cfg_max_burst = 4'd15;

    // Power-up reset from random register contents
    repeat (2) @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      if (m_axi_awvalid || m_axi_wvalid || m_axi_bready || drain_busy || ep_valid || done_valid) begin
        fail("port not idle during the power-up reset");
      end
    end
    noc_rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    core_rst_n <= 1'b1;
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      if (m_axi_awvalid || m_axi_wvalid || drain_busy) begin
        fail("write port active after the power-up reset");
      end
    end
    $display("power-up reset: port idle, drain cycles %0d", drain_cycles);

    // Entry points of a two-row slice, ep_ready held low
    make_batch(1, 12, 1'b1, 15, 25);
    ep_hold_until = cycle + 6000;
    start_batch();
    finish_batch("two-row slice, ep_ready held low");

    // Two pictures reuse the row numbers, so counts wait for unsent entries
    make_batch(2, 8, 1'b0, $urandom_range(0, 15), 25);
    ep_hold_until = cycle + 8000;
    start_batch();
    finish_batch("two pictures, ep_ready held low");

    // Random traffic with short bursts and heavy stalls
    for (int round = 0; round < 3; round++) begin
      aw_ready_percent = $urandom_range(20, 90);
      w_ready_percent = $urandom_range(20, 90);
      b_delay = $urandom_range(1, 60);
      ep_ready_percent = $urandom_range(30, 100);
      done_ready_percent = $urandom_range(30, 100);
      make_batch(1, $urandom_range(8, 24), 1'b0, (round == 0) ? 0 : $urandom_range(0, 15), 30);
      start_batch();
      finish_batch($sformatf("random round %0d", round));
    end

    // Core reset in every beat of a burst
    aw_ready_percent = 70;
    w_ready_percent = 70;
    b_delay = 30;
    for (int beat = 0; beat < 16; beat++) begin
      reset_in_beat(beat);
    end
    $display("core reset in each beat of a 16-beat burst: done, drain cycles %0d", drain_cycles);

    // Core reset with AWVALID high and AWREADY low
    make_batch(1, 4, 1'b0, 15, 0);
    stall_aw = 1'b1;
    start_batch();
    while (!(m_axi_awvalid && prev_awvalid)) begin
      @(posedge clk);
    end
    fork
      begin
        repeat (10) @(posedge clk);
        stall_aw = 1'b0;
      end
    join_none
    core_reset(4);
    $display("core reset with AWREADY low: done");

    // Core reset with WVALID high and WREADY low
    make_batch(1, 4, 1'b0, 15, 0);
    stall_w = 1'b1;
    start_batch();
    while (!(m_axi_wvalid && prev_wvalid)) begin
      @(posedge clk);
    end
    fork
      begin
        repeat (10) @(posedge clk);
        stall_w = 1'b0;
      end
    join_none
    core_reset(4);
    $display("core reset with WREADY low: done");

    // Traffic after the resets
    make_batch(1, 12, 1'b0, $urandom_range(0, 15), 30);
    start_batch();
    finish_batch("after the resets");

    // Every row of the entry-point assembler
    for (int pattern = 0; pattern < 3; pattern++) begin
      row_sweep(pattern);
    end

    // Register writes after a row's start
    aw_ready_percent = 70;
    w_ready_percent = 80;
    b_delay = 12;
    late_base_write(1'b0);
    late_base_write(1'b1);
    late_burst_write();

    // Beat rate within a burst
    beat_spacing();

    $display("slices whose last row completed before an earlier row: %0d", early_last);
    if (early_last == 0) begin
      fail("no slice had its last row complete first");
    end
    if (seen_errors != expect_errors) begin
      fail($sformatf("%0d error pulses, expected %0d", seen_errors, expect_errors));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL (cycle limit)");
      $fatal(1, "cycle limit reached");
    end
  end

endmodule
