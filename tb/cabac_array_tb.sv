// CABAC array testbench
`timescale 1ns/1ps

module cabac_array_tb;

  // Case table sizes
  localparam int MAX_BEATS = 65536;
  localparam int MAX_LINES = 65536;
  localparam int MAX_CMDS = 1024;
  localparam int MAX_EP = 4096;
  localparam int MAX_STS = 1024;
  localparam int MAX_INJECT = 1024;

  // Reset lengths and reach
  // The array must show a reset within its minimum length, so outputs are
  // judged from that many cycles after the falling edge of the reset port.
  localparam int RESET_CORE_CYCLES = 8;
  localparam int RESET_RING_CYCLES = 4;
  localparam int CORE_REACH = 8;
  localparam int RING_REACH = 4;
  // The ring node leaves reset three ring cycles after ring_rst_n rises and
  // drops the frames of those cycles, because the ring has no ready
  localparam int RING_RELEASE = 3;

  // Limits
  localparam int MAX_FAILS = 20;
  localparam int STALL_LIMIT = 40000;
  localparam int RING_TIMEOUT = 300;

  // Ring node
  localparam logic [3:0] NODE_ID = 4'h6;
  localparam logic [31:0] ID_VALUE = 32'h4341_4241;
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_READ_OK = 4'h9;
  localparam logic [3:0] OP_WRITE_OK = 4'hA;
  localparam logic [3:0] OP_READ_ERR = 4'hD;
  localparam logic [3:0] OP_WRITE_ERR = 4'hE;

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_BASE0_LO = 8'h04;
  localparam logic [7:0] REG_BASE0_HI = 8'h08;
  localparam logic [7:0] REG_BASE1_LO = 8'h0C;
  localparam logic [7:0] REG_BASE1_HI = 8'h10;
  localparam logic [7:0] REG_STRIDE = 8'h14;
  localparam logic [7:0] REG_AXI_CTRL = 8'h18;
  localparam logic [7:0] REG_STATUS = 8'h1C;
  localparam logic [7:0] REG_WRITE_ERRORS = 8'h20;
  localparam logic [7:0] REG_ORDER_ERRORS = 8'h24;
  localparam logic [7:0] REG_RECORD_ERRORS = 8'h28;
  localparam logic [7:0] REG_HANDOFF_MAX = 8'h2C;

  // Clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic noc_rst_n;
  logic scan_en;
  logic test_mode;
  logic [55:0] scan_in;
  logic [55:0] scan_out;

  // Syntax-element stream
  logic se_tvalid;
  logic se_tready;
  logic [127:0] se_tdata;
  logic se_tlast;
  logic [7:0] se_tuser;

  // Memory write port
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [1:0] m_axi_awid;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_bid;
  logic [1:0] m_axi_bresp;

  // Entry points
  logic ep_valid;
  logic ep_ready;
  logic [31:0] ep_data;
  logic ep_last;

  // Sequencer
  logic seq_cmd_valid;
  logic seq_cmd_ready;
  logic [7:0] seq_cmd_row;
  logic [8:0] seq_cmd_ctus;
  logic [5:0] seq_cmd_qp;
  logic [1:0] seq_cmd_init_type;
  logic seq_cmd_slice_first;
  logic seq_cmd_slice_last;
  logic seq_cmd_buffer;
  logic seq_sts_valid;
  logic seq_sts_ready;
  logic [7:0] seq_sts_row;
  logic [31:0] seq_sts_bytes;
  logic seq_sts_error;

  // Register ring
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic [3:0] ring_in_id;
  logic ring_out_valid;
  logic [47:0] ring_out_data;

  cabac_array dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .noc_rst_n(noc_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .se_tvalid(se_tvalid),
    .se_tready(se_tready),
    .se_tdata(se_tdata),
    .se_tlast(se_tlast),
    .se_tuser(se_tuser),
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
    .seq_cmd_valid(seq_cmd_valid),
    .seq_cmd_ready(seq_cmd_ready),
    .seq_cmd_row(seq_cmd_row),
    .seq_cmd_ctus(seq_cmd_ctus),
    .seq_cmd_qp(seq_cmd_qp),
    .seq_cmd_init_type(seq_cmd_init_type),
    .seq_cmd_slice_first(seq_cmd_slice_first),
    .seq_cmd_slice_last(seq_cmd_slice_last),
    .seq_cmd_buffer(seq_cmd_buffer),
    .seq_sts_valid(seq_sts_valid),
    .seq_sts_ready(seq_sts_ready),
    .seq_sts_row(seq_sts_row),
    .seq_sts_bytes(seq_sts_bytes),
    .seq_sts_error(seq_sts_error),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_id(ring_in_id),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // ---------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------

  string test_name;
  string case_override;
  real period_ns;
  int unsigned seed;
  int fail_count;
  bit bench_done;
  longint watchdog_limit;
  longint core_cycle;
  longint ring_cycle;

  // Case tables
  string case_name;
  logic [39:0] case_config [0:10];
  logic [143:0] case_beats [0:MAX_BEATS-1];
  logic [15:0] case_beat_cmds [0:MAX_BEATS-1];
  logic [31:0] case_cmds [0:MAX_CMDS-1];
  logic [183:0] case_mem [0:MAX_LINES-1];
  logic [35:0] case_ep [0:MAX_EP-1];
  logic [47:0] case_sts [0:MAX_STS-1];
  logic [23:0] case_inject [0:MAX_INJECT-1];
  logic [31:0] case_order [0:0];
  int beat_count;
  int cmd_count;
  int line_count;
  int ep_count;
  int sts_count;
  int inject_count;
  int order_expected;
  longint total_bins;
  logic [39:0] cfg_base0;
  logic [39:0] cfg_base1;
  logic [39:0] cfg_stride;
  logic [3:0] cfg_max_burst;
  int longest_burst;

  // Substream of each command
  logic [39:0] sub_start [0:MAX_CMDS-1];
  logic [7:0] sub_row [0:MAX_CMDS-1];
  longint sub_bytes [0:MAX_CMDS-1];
  int line_of [logic [39:0]];

  // Traffic profile
  int aw_stall;
  int w_stall;
  int b_delay;
  int se_gap;
  int cmd_gap;
  int ep_mode;
  int sts_stall;
  bit fwd_enable;
  bit aw_block;
  bit w_block;
  bit b_block;
  int ep_hold;
  longint ep_hold_until;

  // Arbitration watch after an address block
  int fair_skip;
  int fair_left;
  logic [1:0] fair_recent [$];

  // Source and sink control
  bit se_run;
  bit cmd_run;
  int se_restart_req;
  int se_restart_ack;
  int cmd_restart_req;
  int cmd_restart_ack;
  int sink_restart_req;
  int sink_restart_ack;
  int mem_clear_req;
  int mem_clear_ack;
  int count_clear_req;
  int count_clear_ack;
  bit mem_reset;

  // Source and sink progress
  int se_index;
  int cmd_index;
  int ep_got;
  int sts_got;
  bit sts_used [0:MAX_STS-1];
  longint first_beat_cycle;
  longint last_sts_cycle;
  int ep_low_count;

  // Memory model state
  typedef struct packed {
    logic [39:0] addr;
    logic [7:0] len;
    logic [1:0] id;
    logic [1:0] resp;
  } burst_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] strb;
    logic last;
  } wbeat_t;

  typedef struct packed {
    logic [1:0] id;
    logic [1:0] resp;
    logic [63:0] due;
  } bresp_t;

  burst_t aw_queue [$];
  wbeat_t w_queue [$];
  bresp_t b_queue [$];
  int aw_beat;
  logic [127:0] got_data [0:MAX_LINES-1];
  logic [15:0] got_mask [0:MAX_LINES-1];
  logic [39:0] sub_next [0:MAX_CMDS-1];
  int sub_bursts [0:MAX_CMDS-1];
  int mem_bursts;
  int mem_beats;
  int mem_error_responses;
  int mem_responses;
  bit aw_waiting;
  logic [49:0] aw_waiting_payload;
  bit w_waiting;
  logic [144:0] w_waiting_payload;
  bit drain_active;
  bit drain_held_aw;
  bit drain_held_w;
  int drain_count;
  logic [31:0] aw_rng;
  logic [31:0] w_rng;
  logic [31:0] b_rng;

  // Source, sink and ring random state
  logic [31:0] se_rng;
  logic [31:0] cmd_rng;
  logic [31:0] ep_rng;
  logic [31:0] sts_rng;
  logic [31:0] ring_rng;

  // Sink stability
  bit ep_waiting;
  logic [32:0] ep_waiting_payload;
  bit sts_waiting;
  logic [40:0] sts_waiting_payload;
  int core_reset_age;
  int ring_reset_age;

  // Ring master
  logic [47:0] ring_req_frame;
  int ring_req_seq;
  int ring_req_ack;
  int ring_clear_req;
  int ring_clear_ack;
  bit ring_lossy;
  bit trace_ring;
  bit restart_commands;
  logic [47:0] fwd_queue [$];
  logic [47:0] ring_responses [$];
  int fwd_sent;
  int fwd_seen;

  // Rows whose substream is not checked, and settings written once a row has started
  logic [15:0] case_unchecked [0:MAX_CMDS];
  logic [39:0] case_reconfig [0:4];
  bit sub_unchecked [0:MAX_CMDS-1];
  int reconfig_from = -1;
  logic [39:0] reconfig_base0;
  logic [39:0] reconfig_base1;
  logic [39:0] reconfig_stride;
  logic [3:0] reconfig_max_burst;

  // W beats of a burst
  bit w_in_burst;
  longint w_burst_first;
  int w_burst_beats;
  int w_gaps;
  int w_rate_bursts;
  longint w_rate_beats;
  longint w_rate_cycles;

  // Command port at stray beats, and status order
  localparam int QUEUE_COMMANDS = 8;
  localparam logic [15:0] NO_COMMAND = 16'hFFFF;
  bit port_watch;
  int stray_taken;
  logic stray_cmd_ready;
  int stray_commands;
  int status_rank [0:255];
  int status_seen;

  // ---------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic bit chance(input logic [31:0] value, input int percent);
    return (value % 100) < percent;
  endfunction

  task automatic fail(input string message);
    if (!bench_done) begin
      fail_count = fail_count + 1;
      $display("[%0t] ERROR %s", $realtime, message);
      if (fail_count >= MAX_FAILS) begin
        bench_done = 1;
        $display("[bench] stopping after %0d errors", fail_count);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic note(input string message);
    $display("[%0t] [bench] %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Start the ring clock at an odd phase so that its edges never meet the core's
  initial begin
    ring_clk = 1'b0;
    #(ring_phase_start());
    forever #5.0 ring_clk = ~ring_clk;
  end

  function automatic real ring_phase_start();
    int unsigned value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return 0.3 + 0.71 * real'(value % 13);
  endfunction

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ---------------------------------------------------------------------
  // Syntax-element source
  // ---------------------------------------------------------------------

  always @(posedge core_clk) begin : se_source
    int index;
    bit restart;
    bit take;
    se_rng <= xorshift(se_rng);
    index = se_index;
    take = se_tvalid && se_tready;
    restart = se_restart_req != se_restart_ack;
    if (take) begin
      if (first_beat_cycle < 0)
        first_beat_cycle <= core_cycle;
      index = index + 1;
    end
    if (restart) begin
      se_restart_ack <= se_restart_req;
      index = 0;
    end
    se_index <= index;
    if (se_tvalid && !take && !restart) begin
      se_tvalid <= 1'b1;
    end else if (se_run && index < beat_count && (restart || !chance(se_rng, se_gap))
                 && !before_command(index)) begin
      se_tvalid <= 1'b1;
      se_tdata <= case_beats[index][127:0];
      se_tlast <= case_beats[index][128];
      se_tuser <= case_beats[index][143:136];
    end else begin
      se_tvalid <= 1'b0;
    end
  end

  // Hold a beat until its command has been taken, because the sequencer
  // sends a row's command before the row's first beat. A command taken on
  // this edge counts, and a beat of a row without a command goes at once.
  function automatic bit before_command(input int index);
    int taken;
    if (case_beat_cmds[index] === NO_COMMAND)
      return 1'b0;
    taken = cmd_index + int'(seq_cmd_valid === 1'b1 && seq_cmd_ready === 1'b1);
    if (cmd_restart_req != cmd_restart_ack)
      taken = 0;
    return int'(case_beat_cmds[index]) >= taken;
  endfunction

  // Record the command port at each beat of a row without a command, and
  // the order of the statuses
  always @(posedge core_clk) begin : command_watch
    if (port_watch && se_tvalid === 1'b1 && se_tready === 1'b1) begin
      if (case_beat_cmds[se_index] === NO_COMMAND) begin
        if (stray_taken == 0) begin
          stray_cmd_ready = seq_cmd_ready;
          stray_commands = cmd_index;
        end
        stray_taken = stray_taken + 1;
      end
    end
    if (port_watch && seq_sts_valid === 1'b1 && seq_sts_ready) begin
      status_rank[seq_sts_row] = status_seen;
      status_seen = status_seen + 1;
    end
  end

  // ---------------------------------------------------------------------
  // Row-start commands
  // ---------------------------------------------------------------------

  always @(posedge core_clk) begin : cmd_source
    int index;
    bit restart;
    bit take;
    logic [31:0] command;
    cmd_rng <= xorshift(cmd_rng);
    index = cmd_index;
    take = seq_cmd_valid && seq_cmd_ready;
    restart = cmd_restart_req != cmd_restart_ack;
    if (take)
      index = index + 1;
    if (restart) begin
      cmd_restart_ack <= cmd_restart_req;
      index = 0;
    end
    cmd_index <= index;
    command = case_cmds[index < MAX_CMDS ? index : 0];
    if (seq_cmd_valid && !take && !restart) begin
      seq_cmd_valid <= 1'b1;
    end else if (cmd_run && index < cmd_count && !chance(cmd_rng, cmd_gap)) begin
      seq_cmd_valid <= 1'b1;
      seq_cmd_row <= command[7:0];
      seq_cmd_ctus <= command[16:8];
      seq_cmd_qp <= command[22:17];
      seq_cmd_init_type <= command[24:23];
      seq_cmd_slice_first <= command[25];
      seq_cmd_slice_last <= command[26];
      seq_cmd_buffer <= command[27];
    end else begin
      seq_cmd_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Entry-point and status sinks
  // ---------------------------------------------------------------------

  always @(posedge core_clk) begin : ep_sink
    logic [32:0] word;
    ep_rng <= xorshift(ep_rng);
    word = {ep_last, ep_data};

    // Check that a stalled word is held
    if (ep_waiting && core_rst_n && !bench_done) begin
      if (ep_valid !== 1'b1)
        fail("ep_valid dropped before ep_ready");
      else if (word !== ep_waiting_payload)
        fail($sformatf("entry-point word changed while stalled: %09h to %09h", ep_waiting_payload, word));
    end
    ep_waiting <= core_rst_n && ep_valid === 1'b1 && !ep_ready;
    ep_waiting_payload <= word;

    // Compare accepted words in order
    if (sink_restart_req != sink_restart_ack) begin
      ep_got <= 0;
    end else if (ep_valid === 1'b1 && ep_ready && !bench_done) begin
      if (ep_got >= ep_count)
        fail($sformatf("extra entry-point word %09h", word));
      else if (word !== case_ep[ep_got][32:0])
        fail($sformatf("entry-point word %0d is %09h, expected %09h", ep_got, word, case_ep[ep_got][32:0]));
      ep_got <= ep_got + 1;
    end

    // Drive ep_ready by mode, low in a core reset because the outputs are not judged before the reset acts
    if (!core_rst_n || core_cycle < ep_hold_until)
      ep_ready <= 1'b0;
    else case (ep_mode)
      0: ep_ready <= 1'b1;
      1: ep_ready <= ep_rng[0];
      default: begin
        // Hold ep_ready low in long stretches, opening it for a few cycles at a time
        if (ep_ready) begin
          ep_ready <= ep_rng[1:0] != 2'd0;
          ep_low_count <= 0;
        end else if (ep_low_count >= 6000 || (sts_got >= sts_count && ep_low_count >= 200)) begin
          ep_ready <= 1'b1;
        end else begin
          ep_low_count <= ep_low_count + 1;
        end
      end
    endcase
  end

  always @(posedge core_clk) begin : sts_sink
    logic [40:0] status;
    int found;
    sts_rng <= xorshift(sts_rng);
    status = {seq_sts_error, seq_sts_row, seq_sts_bytes};

    // Check that a stalled status is held
    if (sts_waiting && core_rst_n && !bench_done) begin
      if (seq_sts_valid !== 1'b1)
        fail("seq_sts_valid dropped before seq_sts_ready");
      else if (status !== sts_waiting_payload)
        fail("row status changed while stalled");
    end
    sts_waiting <= core_rst_n && seq_sts_valid === 1'b1 && !seq_sts_ready;
    sts_waiting_payload <= status;

    // Match accepted status against the expected set
    if (sink_restart_req != sink_restart_ack) begin
      sts_got <= 0;
      for (int i = 0; i < MAX_STS; i++)
        sts_used[i] = 1'b0;
    end else if (seq_sts_valid === 1'b1 && seq_sts_ready && !bench_done) begin
      found = -1;
      for (int i = 0; i < sts_count; i++) begin
        if (found < 0 && !sts_used[i] && case_sts[i][40:0] === status)
          found = i;
      end
      if (found < 0)
        found = unchecked_status(status);
      if (found < 0) begin
        fail($sformatf("unexpected row status: row %0d, %0d bytes, error %0d", seq_sts_row, seq_sts_bytes, seq_sts_error));
      end else begin
        sts_used[found] = 1'b1;
        last_sts_cycle <= core_cycle;
      end
      sts_got <= sts_got + 1;
    end
    seq_sts_ready <= core_rst_n && !chance(sts_rng, sts_stall);
  end

  always @(posedge core_clk) begin : sink_restart
    if (sink_restart_req != sink_restart_ack)
      sink_restart_ack <= sink_restart_req;
  end

  // ---------------------------------------------------------------------
  // Memory model
  // ---------------------------------------------------------------------

  function automatic int find_substream(input logic [39:0] addr);
    int best;
    best = -1;
    for (int k = 0; k < cmd_count; k++) begin
      if (sub_start[k] <= addr && (best < 0 || sub_start[k] > sub_start[best]))
        best = k;
    end
    return best;
  endfunction

  function automatic logic [1:0] injected_response(input logic [7:0] row, input int index);
    logic [1:0] resp;
    resp = 2'd0;
    for (int i = 0; i < inject_count; i++) begin
      if (case_inject[i][23:16] == row && int'(case_inject[i][15:8]) == index)
        resp = case_inject[i][1:0];
    end
    return resp;
  endfunction

  // Longest burst, in beats minus one, that command k took at its start
  function automatic logic [3:0] burst_setting(input int k);
    return reconfig_from >= 0 && k >= reconfig_from ? reconfig_max_burst : cfg_max_burst;
  endfunction

  // Lines of a substream whose bytes are not checked, up to the next row's start
  function automatic bit in_unchecked_substream(input logic [39:0] line);
    int k;
    k = find_substream(line);
    return k >= 0 && sub_unchecked[k] && line - sub_start[k] < (cfg_stride & ~40'hF);
  endfunction

  // Status of a row whose byte count is not checked: row and error bit alone.
  // Status line k of a case belongs to command k.
  function automatic int unchecked_status(input logic [40:0] status);
    for (int i = 0; i < sts_count && i < cmd_count; i++) begin
      if (sub_unchecked[i] && !sts_used[i] && case_sts[i][40:32] === status[40:32])
        return i;
    end
    return -1;
  endfunction

  task automatic accept_address();
    burst_t burst;
    int k;
    int index;
    int beats;
    longint limit;
    longint remaining;
    longint to_boundary;
    burst.addr = m_axi_awaddr;
    burst.len = m_axi_awlen;
    burst.id = m_axi_awid;
    burst.resp = 2'd0;
    beats = int'(m_axi_awlen) + 1;
    mem_bursts = mem_bursts + 1;

    // Check round robin once the bursts queued in the block have gone
    if (fair_skip > 0) begin
      fair_skip = fair_skip - 1;
    end else if (fair_left > 0) begin
      foreach (fair_recent[i])
        if (fair_recent[i] == m_axi_awid)
          fail($sformatf("awid %0d granted again within four grants while every substream had bursts staged", m_axi_awid));
      fair_recent.push_back(m_axi_awid);
      if (fair_recent.size() > 3)
        void'(fair_recent.pop_front());
      fair_left = fair_left - 1;
    end

    // Check the address rules
    if (m_axi_awlen > 8'd15)
      fail($sformatf("awlen %0d above 15", m_axi_awlen));
    if (m_axi_awaddr[3:0] != 4'd0)
      fail($sformatf("awaddr %010h not 16-byte aligned", m_axi_awaddr));
    if (int'(m_axi_awaddr[11:0]) + beats * 16 > 4096)
      fail($sformatf("burst at %010h of %0d beats crosses 4 KB", m_axi_awaddr, beats));
    if (drain_active) begin
      if (drain_held_aw)
        drain_held_aw = 1'b0;
      else
        fail($sformatf("new address %010h issued during the reset drain", m_axi_awaddr));
    end

    // Find the substream and the burst index
    k = find_substream(m_axi_awaddr);
    if (k < 0) begin
      fail($sformatf("burst at %010h lies in no substream", m_axi_awaddr));
    end else begin
      if (int'(m_axi_awid) != int'(sub_row[k]) % 4)
        fail($sformatf("burst of row %0d has awid %0d", sub_row[k], m_axi_awid));
      if (m_axi_awaddr == sub_start[k]) begin
        index = 0;
      end else if (m_axi_awaddr == sub_next[k]) begin
        index = sub_bursts[k];
      end else begin
        index = sub_bursts[k];
        fail($sformatf("burst at %010h out of order in row %0d (expected %010h)", m_axi_awaddr, sub_row[k], sub_next[k]));
      end

      // Check the length: as long as the limit, the 4 KB boundary and the substream allow
      limit = longint'(burst_setting(k)) + 1;
      to_boundary = (4096 - longint'(m_axi_awaddr[11:0])) / 16;
      if (to_boundary < limit)
        limit = to_boundary;
      if (sub_bytes[k] >= 0) begin
        remaining = (longint'(sub_start[k]) + sub_bytes[k] - longint'(m_axi_awaddr) + 15) / 16;
        if (remaining < limit)
          limit = remaining;
      end
      if (longint'(beats) != limit && !(sub_unchecked[k] && longint'(beats) < limit))
        fail($sformatf("burst %0d of row %0d at %010h has %0d beats, expected %0d", index, sub_row[k], m_axi_awaddr, beats, limit));
      sub_next[k] = m_axi_awaddr + 40'(beats * 16);
      sub_bursts[k] = index + 1;
      burst.resp = injected_response(sub_row[k], index);
    end
    aw_queue.push_back(burst);
  endtask

  task automatic write_beat(input burst_t burst, input int beat, input wbeat_t w);
    logic [39:0] line;
    int index;
    line = burst.addr + 40'(beat * 16);
    if (w.strb == 16'd0)
      return;
    if (!line_of.exists(line)) begin
      if (!in_unchecked_substream(line))
        fail($sformatf("strobed write to line %010h outside the expected memory", line));
      return;
    end
    index = line_of[line];
    if ((w.strb & ~case_mem[index][143:128]) != 16'd0)
      fail($sformatf("strobes %04h at line %010h outside the mask %04h", w.strb, line, case_mem[index][143:128]));
    // Every strobed byte must already hold its final value, even in a drain
    for (int i = 0; i < 16; i++) begin
      if (w.strb[i]) begin
        if (case_mem[index][128 + i] && w.data[8*i +: 8] !== case_mem[index][8*i +: 8])
          fail($sformatf("byte %010h written as %02h, expected %02h", line + 40'(i), w.data[8*i +: 8], case_mem[index][8*i +: 8]));
        got_data[index][8*i +: 8] = w.data[8*i +: 8];
        got_mask[index][i] = 1'b1;
      end
    end
  endtask

  task automatic pair_beats();
    wbeat_t w;
    bresp_t response;
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      w = w_queue.pop_front();
      write_beat(aw_queue[0], aw_beat, w);
      if (w.last != (aw_beat == int'(aw_queue[0].len)))
        fail($sformatf("wlast %0d on beat %0d of a burst of %0d beats at %010h", w.last, aw_beat, aw_queue[0].len + 1, aw_queue[0].addr));
      if (aw_beat == int'(aw_queue[0].len)) begin
        response.id = aw_queue[0].id;
        response.resp = aw_queue[0].resp;
        response.due = 64'(core_cycle) + 64'(b_delay > 0 ? int'(b_rng % 32'(b_delay + 1)) : 0);
        b_queue.push_back(response);
        void'(aw_queue.pop_front());
        aw_beat = 0;
      end else begin
        aw_beat = aw_beat + 1;
      end
    end
  endtask

  function automatic bit memory_quiet();
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 && !m_axi_bvalid;
  endfunction

  always @(posedge core_clk) begin : memory_model
    wbeat_t w;
    logic [49:0] aw_payload;
    logic [144:0] w_payload;
    bit draining_now;
    bit aw_stalled_before;
    bit w_stalled_before;
    aw_rng <= xorshift(aw_rng);
    w_rng <= xorshift(w_rng);
    b_rng <= xorshift(b_rng);
    aw_payload = {m_axi_awaddr, m_axi_awlen, m_axi_awid};
    w_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

    if (mem_reset || mem_clear_req != mem_clear_ack) begin
      // Drop every burst, as the NoC does in its own reset
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      aw_beat = 0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      drain_active = 1'b0;
      if (mem_clear_req != mem_clear_ack) begin
        for (int i = 0; i < line_count; i++) begin
          got_data[i] = 128'd0;
          got_mask[i] = 16'd0;
        end
        for (int k = 0; k < cmd_count; k++) begin
          sub_next[k] = sub_start[k];
          sub_bursts[k] = 0;
        end
        mem_bursts = 0;
        mem_beats = 0;
        mem_responses = 0;
        mem_error_responses = 0;
        mem_clear_ack <= mem_clear_req;
      end
    end else begin

      // Check that a stalled address and data are held
      if (aw_waiting && noc_rst_n && !bench_done) begin
        if (m_axi_awvalid !== 1'b1)
          fail("m_axi_awvalid dropped before m_axi_awready");
        else if (aw_payload !== aw_waiting_payload)
          fail("address channel changed while stalled");
      end
      if (w_waiting && noc_rst_n && !bench_done) begin
        if (m_axi_wvalid !== 1'b1)
          fail("m_axi_wvalid dropped before m_axi_wready");
        else if (w_payload !== w_waiting_payload)
          fail("write data changed while stalled");
      end
      aw_stalled_before = aw_waiting;
      w_stalled_before = w_waiting;
      aw_waiting = noc_rst_n && m_axi_awvalid === 1'b1 && !m_axi_awready;
      aw_waiting_payload = aw_payload;
      w_waiting = noc_rst_n && m_axi_wvalid === 1'b1 && !m_axi_wready;
      w_waiting_payload = w_payload;

      // Start the drain watch once the core reset has reached the port
      draining_now = !core_rst_n && noc_rst_n && core_reset_age >= CORE_REACH;
      if (draining_now && !drain_active) begin
        drain_active = 1'b1;
        drain_count = drain_count + 1;
        // A transfer stalled on the edge before was offered ahead of the
        // drain, even when it is taken on the edge that starts the watch
        drain_held_aw = m_axi_awvalid === 1'b1 && (!m_axi_awready || aw_stalled_before);
        drain_held_w = m_axi_wvalid === 1'b1 && (!m_axi_wready || w_stalled_before);
      end

      // Accept addresses and data
      if (m_axi_awvalid === 1'b1 && m_axi_awready && noc_rst_n)
        accept_address();
      if (m_axi_wvalid === 1'b1 && m_axi_wready && noc_rst_n) begin
        w.data = m_axi_wdata;
        w.strb = m_axi_wstrb;
        w.last = m_axi_wlast;
        if (drain_active) begin
          if (drain_held_w)
            drain_held_w = 1'b0;
          else if (m_axi_wstrb != 16'd0)
            fail($sformatf("write beat with strobes %04h sent during the reset drain", m_axi_wstrb));
        end
        w_queue.push_back(w);
        mem_beats = mem_beats + 1;
      end
      pair_beats();

      // Retire a response; a core reset clears the array's counter
      if (count_clear_req != count_clear_ack) begin
        mem_error_responses = 0;
        count_clear_ack <= count_clear_req;
      end
      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        mem_responses = mem_responses + 1;
        if (b_queue[0].resp >= 2'd2)
          mem_error_responses = mem_error_responses + 1;
        void'(b_queue.pop_front());
      end

      // End the drain watch when the array takes input again
      if (drain_active && core_rst_n && (se_tready === 1'b1 || seq_cmd_ready === 1'b1)) begin
        if (aw_queue.size() != 0 || aw_beat != 0)
          fail("input accepted before the drain completed every burst");
        if (w_queue.size() != 0)
          fail($sformatf("%0d write beats belong to no burst after the drain", w_queue.size()));
        if (b_queue.size() != 0)
          fail($sformatf("input accepted with %0d write responses still owed", b_queue.size()));
        if (m_axi_awvalid === 1'b1)
          fail("address offered after the drain");
        drain_active = 1'b0;
      end

      // Drive the channels
      m_axi_awready <= !aw_block && !chance(aw_rng, aw_stall);
      m_axi_wready <= !w_block && !chance(w_rng, w_stall);
      if (m_axi_bvalid && m_axi_bready !== 1'b1) begin
        m_axi_bvalid <= 1'b1;
      end else if (!b_block && b_queue.size() > 0 && b_queue[0].due <= 64'(core_cycle)) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bid <= b_queue[0].id;
        m_axi_bresp <= b_queue[0].resp;
      end else begin
        m_axi_bvalid <= 1'b0;
      end
    end
    if (mem_reset && mem_clear_req == mem_clear_ack)
      drain_active = 1'b0;
  end

  // Check that the beats of a burst follow each other while wready is high.
  // Every beat is staged before its address goes out, so only wready may
  // part them. The check runs while the memory holds wready high throughout.
  always @(posedge core_clk) begin : w_beat_watch
    if (!core_rst_n || !noc_rst_n || mem_reset || drain_active || w_stall != 0 || w_block) begin
      w_in_burst = 1'b0;
    end else begin
      if (w_in_burst && m_axi_wready && m_axi_wvalid !== 1'b1 && !bench_done) begin
        w_gaps = w_gaps + 1;
        if (w_gaps <= 3)
          fail($sformatf("no W beat in the cycle after beat %0d of a burst, with wready high (%0d gaps so far)",
                         w_burst_beats - 1, w_gaps));
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
        if (!w_in_burst) begin
          w_burst_first = core_cycle;
          w_burst_beats = 0;
        end
        w_burst_beats = w_burst_beats + 1;
        w_in_burst = m_axi_wlast !== 1'b1;
        if (!w_in_burst && w_burst_beats > 1) begin
          w_rate_bursts = w_rate_bursts + 1;
          w_rate_beats = w_rate_beats + longint'(w_burst_beats - 1);
          w_rate_cycles = w_rate_cycles + (core_cycle - w_burst_first);
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Outputs during a reset
  // ---------------------------------------------------------------------

  always @(posedge core_clk) begin : core_reset_watch
    if (!core_rst_n)
      core_reset_age <= core_reset_age + 1;
    else
      core_reset_age <= 0;
    if (!core_rst_n && core_reset_age >= CORE_REACH && !bench_done) begin
      if (se_tready !== 1'b0)
        fail("se_tready high during the core reset");
      if (seq_cmd_ready !== 1'b0)
        fail("seq_cmd_ready high during the core reset");
      if (ep_valid !== 1'b0)
        fail("ep_valid high during the core reset");
      if (seq_sts_valid !== 1'b0)
        fail("seq_sts_valid high during the core reset");
      if (!noc_rst_n && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0))
        fail("write port valid or ready high during its power-on reset");
    end
  end

  // Check control outputs for unknowns once the resets have acted
  always @(posedge core_clk) begin : unknown_watch
    if (core_rst_n && noc_rst_n && core_cycle > 64 && !bench_done) begin
      if ($isunknown({se_tready, seq_cmd_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, ep_valid, seq_sts_valid}))
        fail("unknown value on a valid or ready output");
    end
  end

  // ---------------------------------------------------------------------
  // Ring master and monitor
  // ---------------------------------------------------------------------

  function automatic bit is_response(input logic [3:0] opcode);
    return opcode == OP_READ_OK || opcode == OP_WRITE_OK || opcode == OP_READ_ERR || opcode == OP_WRITE_ERR;
  endfunction

  always @(posedge ring_clk) begin : ring_port
    logic [47:0] frame;
    int found;
    if (trace_ring && ring_in_valid === 1'b1)
      $display("[%0t] ring in  %012h", $realtime, ring_in_data);
    if (trace_ring && ring_out_valid === 1'b1)
      $display("[%0t] ring out %012h", $realtime, ring_out_data);
    ring_cycle <= ring_cycle + 1;
    ring_rng <= xorshift(ring_rng);
    if (!ring_rst_n)
      ring_reset_age <= ring_reset_age + 1;
    else
      ring_reset_age <= 0;

    // Sample the ring output
    if (!ring_rst_n && ring_reset_age >= RING_REACH && ring_out_valid !== 1'b0 && !bench_done)
      fail("ring_out_valid high during the ring reset");
    if (ring_out_valid === 1'b1 && !bench_done) begin
      frame = ring_out_data;
      found = -1;
      for (int i = 0; i < fwd_queue.size(); i++) begin
        if (found < 0 && fwd_queue[i] === frame)
          found = i;
      end
      if (found == 0 || (ring_lossy && found > 0)) begin
        for (int i = 0; i <= found; i++)
          void'(fwd_queue.pop_front());
        fwd_seen = fwd_seen + 1;
      end else if (found > 0) begin
        fail($sformatf("ring frame %012h forwarded ahead of %012h", frame, fwd_queue[0]));
        for (int i = 0; i <= found; i++)
          void'(fwd_queue.pop_front());
      end else if (is_response(frame[47:44])) begin
        if (!ring_lossy)
          ring_responses.push_back(frame);
      end else if (!ring_lossy) begin
        fail($sformatf("unexpected ring frame %012h", frame));
      end
    end

    if (ring_clear_req != ring_clear_ack) begin
      fwd_queue.delete();
      ring_responses.delete();
      ring_clear_ack <= ring_clear_req;
    end

    // Drive a request, or now and then a frame for another node
    if (ring_req_seq != ring_req_ack) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_req_frame;
      ring_req_ack <= ring_req_seq;
    end else if (fwd_enable && ring_rst_n && !ring_lossy && !ring_in_valid && ring_rng[3:0] < 4'd3) begin
      frame[47:44] = ring_rng[8] ? OP_WRITE : OP_READ;
      frame[43:40] = NODE_ID ^ (ring_rng[12:9] == 4'd0 ? 4'd1 : ring_rng[12:9]);
      frame[39:32] = {ring_rng[18:13], 2'b00};
      frame[31:0] = {ring_rng[31:19], ring_rng[18:0]} ^ 32'(ring_cycle);
      fwd_queue.push_back(frame);
      fwd_sent = fwd_sent + 1;
      ring_in_valid <= 1'b1;
      ring_in_data <= frame;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // Send a frame at the next ring edge and wait for the answer
  task automatic ring_send(input logic [3:0] opcode, input logic [7:0] addr, input logic [31:0] data);
    ring_req_frame <= {opcode, NODE_ID, addr, data};
    ring_req_seq <= ring_req_seq + 1;
  endtask

  task automatic ring_wait(input logic [7:0] addr, output logic [47:0] frame, output bit got);
    got = 1'b0;
    frame = '0;
    for (int t = 0; t < RING_TIMEOUT && !got; t++) begin
      @(posedge ring_clk);
      if (ring_responses.size() > 0) begin
        frame = ring_responses.pop_front();
        got = 1'b1;
      end
    end
    if (got && frame[39:32] != addr)
      fail($sformatf("ring response %012h for address %02h, expected %02h", frame, frame[39:32], addr));
  endtask

  task automatic ring_wait_any(output logic [47:0] frame, output bit got);
    got = 1'b0;
    frame = '0;
    for (int t = 0; t < RING_TIMEOUT && !got; t++) begin
      @(posedge ring_clk);
      if (ring_responses.size() > 0) begin
        frame = ring_responses.pop_front();
        got = 1'b1;
      end
    end
  endtask

  // Register agent
  // Every register access runs in this one process, so that the simulator
  // builds the ring handshake once rather than at each call. A write or a
  // read is retried while the core answers that it is in reset.
  localparam int AGENT_RAW = 0;
  localparam int AGENT_WRITE = 1;
  localparam int AGENT_READ = 2;
  int agent_kind;
  logic [3:0] agent_opcode;
  logic [7:0] agent_addr;
  logic [31:0] agent_data;
  logic [3:0] agent_answer;
  logic [31:0] agent_value;
  bit agent_got;
  int agent_req = 0;
  int agent_ack = 0;

  initial begin : register_agent
    logic [47:0] frame;
    int tries;
    forever begin
      wait (agent_req != agent_ack);
      tries = 0;
      do begin
        @(posedge ring_clk);
        ring_send(agent_opcode, agent_addr, agent_data);
        ring_wait(agent_addr, frame, agent_got);
        agent_answer = frame[47:44];
        agent_value = frame[31:0];
        tries = tries + 1;
      end while (agent_kind != AGENT_RAW && agent_got && tries < 20
                 && agent_answer == (agent_kind == AGENT_WRITE ? OP_WRITE_ERR : OP_READ_ERR));
      if (agent_kind == AGENT_WRITE && !agent_got)
        fail($sformatf("no response to the write of register %02h", agent_addr));
      else if (agent_kind == AGENT_WRITE && agent_answer != OP_WRITE_OK)
        fail($sformatf("write of register %02h answered with opcode %0h", agent_addr, agent_answer));
      else if (agent_kind == AGENT_READ && !agent_got)
        fail($sformatf("no response to the read of register %02h", agent_addr));
      else if (agent_kind == AGENT_READ && agent_answer != OP_READ_OK)
        fail($sformatf("read of register %02h answered with opcode %0h", agent_addr, agent_answer));
      agent_ack = agent_req;
    end
  end

  // Hand one access to the agent and wait for its end
  task automatic agent_call(input int kind, input logic [3:0] opcode, input logic [7:0] addr, input logic [31:0] data);
    if (agent_req != agent_ack)
      fail("a register access started while another was open");
    agent_kind = kind;
    agent_opcode = opcode;
    agent_addr = addr;
    agent_data = data;
    agent_req = agent_req + 1;
    wait (agent_ack == agent_req);
  endtask

  task automatic ring_access(input logic [3:0] opcode, input logic [7:0] addr, input logic [31:0] data,
                             output logic [3:0] answer, output logic [31:0] value, output bit got);
    agent_call(AGENT_RAW, opcode, addr, data);
    answer = agent_answer;
    value = agent_value;
    got = agent_got;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    agent_call(AGENT_WRITE, OP_WRITE, addr, data);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    agent_call(AGENT_READ, OP_READ, addr, 32'd0);
    data = agent_value;
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic reg_expect_error(input logic [3:0] opcode, input logic [7:0] addr, input string what);
    logic [3:0] answer;
    logic [31:0] value;
    bit got;
    ring_access(opcode, addr, 32'h5A5A_5A5A, answer, value, got);
    if (!got)
      fail($sformatf("no response to %s", what));
    else if (answer != (opcode == OP_READ ? OP_READ_ERR : OP_WRITE_ERR))
      fail($sformatf("%s answered with opcode %0h, expected an error", what, answer));
  endtask

  // ---------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Count the expected bytes from a substream's start up to its first partial line
  function automatic longint expected_length(input logic [39:0] start);
    logic [39:0] line;
    logic [15:0] mask;
    longint bytes;
    line = start;
    bytes = 0;
    while (line_of.exists(line)) begin
      mask = case_mem[line_of[line]][143:128];
      for (int b = 0; b < 16; b++)
        bytes = bytes + longint'(mask[b]);
      if (mask != 16'hFFFF)
        break;
      line = line + 40'd16;
    end
    return bytes;
  endfunction

  task automatic load_case_step(input string name);
    string dir;
    int found;

    // Stop the sources before their tables change
    se_run <= 1'b0;
    cmd_run <= 1'b0;
    repeat (2) @(posedge core_clk);
    if (se_tvalid === 1'b1 || seq_cmd_valid === 1'b1)
      fail("a source still offers an item of the previous case");
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    if (!file_exists({dir, "config.hex"})) begin
      fail($sformatf("case %s has no files in %s", name, dir));
      finish_bench();
    end
    $readmemh({dir, "config.hex"}, case_config);
    cfg_base0 = case_config[0];
    cfg_base1 = case_config[1];
    cfg_stride = case_config[2];
    cfg_max_burst = case_config[3][3:0];
    beat_count = int'(case_config[4]);
    cmd_count = int'(case_config[5]);
    line_count = int'(case_config[6]);
    ep_count = int'(case_config[7]);
    sts_count = int'(case_config[8]);
    total_bins = longint'(case_config[9]);
    inject_count = int'(case_config[10]);
    if (beat_count > MAX_BEATS || cmd_count > MAX_CMDS || line_count > MAX_LINES || ep_count > MAX_EP
        || sts_count > MAX_STS || inject_count > MAX_INJECT) begin
      fail($sformatf("case %s exceeds the bench's tables", name));
      finish_bench();
    end
    $readmemh({dir, "beats.hex"}, case_beats, 0, beat_count > 0 ? beat_count - 1 : 0);
    $readmemh({dir, "cmds.hex"}, case_cmds, 0, cmd_count > 0 ? cmd_count - 1 : 0);
    if (!file_exists({dir, "beat_cmds.hex"})) begin
      fail($sformatf("case %s has no beat_cmds.hex", name));
      finish_bench();
    end
    $readmemh({dir, "beat_cmds.hex"}, case_beat_cmds, 0, beat_count > 0 ? beat_count - 1 : 0);
    if (line_count > 0)
      $readmemh({dir, "mem.hex"}, case_mem, 0, line_count - 1);
    if (ep_count > 0)
      $readmemh({dir, "ep.hex"}, case_ep, 0, ep_count - 1);
    if (sts_count > 0)
      $readmemh({dir, "sts.hex"}, case_sts, 0, sts_count - 1);
    $readmemh({dir, "errors.hex"}, case_inject, 0, inject_count > 0 ? inject_count - 1 : 0);
    order_expected = 0;
    if (file_exists({dir, "order.hex"})) begin
      $readmemh({dir, "order.hex"}, case_order);
      order_expected = int'(case_order[0]);
    end

    // Index the expected memory by line
    line_of.delete();
    for (int i = 0; i < line_count; i++)
      line_of[case_mem[i][183:144]] = i;

    // Place each command's substream
    longest_burst = 0;
    for (int k = 0; k < cmd_count; k++) begin
      sub_row[k] = case_cmds[k][7:0];
      sub_start[k] = (case_cmds[k][27] ? cfg_base1 : cfg_base0) & ~40'hF;
      sub_start[k] = sub_start[k] + 40'(case_cmds[k][7:0]) * (cfg_stride & ~40'hF);
      sub_bytes[k] = -1;
      found = 0;
      for (int i = 0; i < sts_count; i++) begin
        if (case_sts[i][39:32] == sub_row[k]) begin
          if (found == 0)
            sub_bytes[k] = longint'(case_sts[i][31:0]);
          else if (sub_bytes[k] != longint'(case_sts[i][31:0]))
            sub_bytes[k] = -1;
          found = found + 1;
        end
      end
      // Measure a row that recurs in the case from the expected memory, since its status words differ
      if (sub_bytes[k] < 0 && found > 1)
        sub_bytes[k] = expected_length(sub_start[k]);
      if (sub_bytes[k] > 0 && (sub_bytes[k] + 15) / 16 > longint'(longest_burst))
        longest_burst = int'((sub_bytes[k] + 15) / 16);
    end
    if (longest_burst > int'(cfg_max_burst) + 1)
      longest_burst = int'(cfg_max_burst) + 1;
    note($sformatf("case %s: %0d beats, %0d rows, %0d memory lines, %0d entry-point words, %0d injected errors",
                   name, beat_count, cmd_count, line_count, ep_count, inject_count));
  endtask

  // Traffic profiles
  task automatic set_profile(input int aw, input int w, input int b, input int se, input int ep, input int sts);
    aw_stall = aw;
    w_stall = w;
    b_delay = b;
    se_gap = se;
    cmd_gap = se;
    ep_mode = ep;
    sts_stall = sts;
  endtask

  task automatic program_config();
    reg_write(REG_BASE0_LO, {cfg_base0[31:4], 4'h0});
    reg_write(REG_BASE0_HI, {24'd0, cfg_base0[39:32]});
    reg_write(REG_BASE1_LO, {cfg_base1[31:4], 4'h0});
    reg_write(REG_BASE1_HI, {24'd0, cfg_base1[39:32]});
    reg_write(REG_STRIDE, {cfg_stride[31:4], 4'h0});
    reg_write(REG_AXI_CTRL, {28'd0, cfg_max_burst});
  endtask

  task automatic check_config(input string when);
    reg_expect(REG_BASE0_LO, {cfg_base0[31:4], 4'h0}, {"BASE0_LO ", when});
    reg_expect(REG_BASE0_HI, {24'd0, cfg_base0[39:32]}, {"BASE0_HI ", when});
    reg_expect(REG_BASE1_LO, {cfg_base1[31:4], 4'h0}, {"BASE1_LO ", when});
    reg_expect(REG_BASE1_HI, {24'd0, cfg_base1[39:32]}, {"BASE1_HI ", when});
    reg_expect(REG_STRIDE, {cfg_stride[31:4], 4'h0}, {"STRIDE ", when});
    reg_expect(REG_AXI_CTRL, {28'd0, cfg_max_burst}, {"AXI_CTRL ", when});
  endtask

  // Clear the sinks and the memory model, then let the sources run from the first beat
  task automatic start_case();
    @(posedge core_clk);
    se_run <= 1'b0;
    cmd_run <= 1'b0;
    se_restart_req <= se_restart_req + 1;
    cmd_restart_req <= cmd_restart_req + 1;
    sink_restart_req <= sink_restart_req + 1;
    mem_clear_req <= mem_clear_req + 1;
    first_beat_cycle <= -1;
    repeat (4) @(posedge core_clk);
    ep_hold_until = core_cycle + longint'(ep_hold);
    se_run <= 1'b1;
    cmd_run <= 1'b1;
  endtask

  // Restart the sources and sinks after a core reset, keeping the memory
  task automatic restart_case(input bit keep_commands);
    if (!keep_commands)
      cmd_run <= 1'b0;
    count_clear_req <= count_clear_req + 1;
    se_restart_req <= se_restart_req + 1;
    cmd_restart_req <= cmd_restart_req + 1;
    sink_restart_req <= sink_restart_req + 1;
    first_beat_cycle <= -1;
  endtask

  function automatic bit case_complete();
    return sts_got >= sts_count && ep_got >= ep_count;
  endfunction

  function automatic longint progress_mark();
    return longint'(se_index) + longint'(cmd_index) + longint'(ep_got) + longint'(sts_got)
           + longint'(mem_beats) + longint'(mem_responses);
  endfunction

  task automatic wait_complete();
    longint mark;
    longint quiet;
    longint start;
    start = core_cycle;
    mark = progress_mark();
    quiet = 0;
    while (!case_complete()) begin
      @(posedge core_clk);
      if (progress_mark() != mark) begin
        mark = progress_mark();
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
      if ((core_cycle - start) % 20000 == 0)
        note($sformatf("%s: %0d/%0d beats, %0d/%0d commands, %0d/%0d status, %0d/%0d entry points, %0d bursts",
                       case_name, se_index, beat_count, cmd_index, cmd_count, sts_got, sts_count, ep_got, ep_count, mem_bursts));
      if (quiet > longint'(STALL_LIMIT)) begin
        fail($sformatf("%s made no progress for %0d cycles: %0d/%0d beats, %0d/%0d commands, %0d/%0d status, %0d/%0d entry points",
                       case_name, STALL_LIMIT, se_index, beat_count, cmd_index, cmd_count, sts_got, sts_count, ep_got, ep_count));
        finish_bench();
      end
    end
  endtask

  // Compare the memory and the counters once every output has arrived
  task automatic check_case_step();
    int missing;
    int wrong;
    logic [31:0] value;
    repeat (64) @(posedge core_clk);
    if (!memory_quiet())
      fail($sformatf("%s: memory port still busy after the last status (%0d addresses, %0d beats, %0d responses open)",
                     case_name, aw_queue.size(), w_queue.size(), b_queue.size()));
    if (se_index != beat_count || cmd_index != cmd_count)
      fail($sformatf("%s: finished with %0d/%0d beats and %0d/%0d commands taken", case_name, se_index, beat_count, cmd_index, cmd_count));
    missing = 0;
    wrong = 0;
    for (int i = 0; i < line_count; i++) begin
      for (int b = 0; b < 16; b++) begin
        if (case_mem[i][128 + b]) begin
          if (!got_mask[i][b]) begin
            if (missing < 4)
              fail($sformatf("%s: byte %010h never written", case_name, case_mem[i][183:144] + 40'(b)));
            missing = missing + 1;
          end else if (got_data[i][8*b +: 8] !== case_mem[i][8*b +: 8]) begin
            if (wrong < 4)
              fail($sformatf("%s: byte %010h is %02h, expected %02h", case_name, case_mem[i][183:144] + 40'(b),
                             got_data[i][8*b +: 8], case_mem[i][8*b +: 8]));
            wrong = wrong + 1;
          end
        end
      end
    end
    if (missing + wrong > 0)
      fail($sformatf("%s: %0d bytes missing and %0d wrong in memory", case_name, missing, wrong));

    // Read and clear the counters
    reg_read(REG_WRITE_ERRORS, value);
    if (value != 32'(mem_error_responses))
      fail($sformatf("%s: WRITE_ERRORS is %0d, the memory returned %0d errors", case_name, value, mem_error_responses));
    reg_expect(REG_ORDER_ERRORS, 32'(order_expected), {case_name, " ORDER_ERRORS"});
    reg_expect(REG_RECORD_ERRORS, 32'd0, {case_name, " RECORD_ERRORS"});
    reg_write(REG_WRITE_ERRORS, 32'd1);
    reg_write(REG_ORDER_ERRORS, 32'd1);
    reg_write(REG_RECORD_ERRORS, 32'd1);
    reg_expect(REG_WRITE_ERRORS, 32'd0, "WRITE_ERRORS after a clear");
    reg_expect(REG_ORDER_ERRORS, 32'd0, "ORDER_ERRORS after a clear");
    note($sformatf("case %s done: %0d bursts, %0d beats, %0d error responses, %0d status, %0d entry points, %0d errors so far",
                   case_name, mem_bursts, mem_beats, mem_error_responses, sts_got, ep_got, fail_count));
  endtask

  // Case steps
  // Loading, running and checking a case run in this one process, so that
  // the simulator builds each step once rather than at each call.
  localparam int STEP_LOAD = 0;
  localparam int STEP_CHECK = 1;
  localparam int STEP_RUN = 2;
  int step_kind;
  string step_name;
  int step_req = 0;
  int step_ack = 0;

  initial begin : case_steps
    forever begin
      wait (step_req != step_ack);
      if (step_kind != STEP_CHECK)
        load_case_step(step_name);
      if (step_kind == STEP_RUN) begin
        program_config();
        check_config("after programming");
        start_case();
        wait_complete();
      end
      if (step_kind != STEP_LOAD)
        check_case_step();
      step_ack = step_req;
    end
  end

  // Hand one step to the case process and wait for its end
  task automatic case_call(input int kind, input string name);
    if (step_req != step_ack)
      fail("a case step started while another was open");
    step_kind = kind;
    step_name = name;
    step_req = step_req + 1;
    wait (step_ack == step_req);
  endtask

  task automatic load_case(input string name);
    case_call(STEP_LOAD, name);
  endtask

  task automatic check_case();
    case_call(STEP_CHECK, "");
  endtask

  task automatic run_case(input string name);
    case_call(STEP_RUN, name);
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // Hold the chosen resets for their minimum length. A restart clears the
  // sinks and moves the sources back to their first item in the last reset
  // cycle, so that a kept command is offered in the first cycle after the
  // release and the first beat once that command is taken. A probe frame
  // goes out in the first ring cycle after the reset ends: at once after a
  // core reset, and after the ring node's release window after a ring reset.
  task automatic pulse_reset(input bit core, input bit ring, input bit noc, input int extra_ring,
                             input bit restart, input bit probe, input logic [47:0] probe_frame);
    realtime start;
    longint ring_start;
    int core_edges;
    int ring_edges;
    start = $realtime;
    ring_start = ring_cycle;
    if (core)
      core_rst_n <= 1'b0;
    if (ring) begin
      ring_rst_n <= 1'b0;
      ring_lossy <= 1'b1;
    end
    if (noc) begin
      noc_rst_n <= 1'b0;
      mem_reset <= 1'b1;
    end
    if (core || noc) begin
      core_edges = 0;
      forever begin
        @(posedge core_clk);
        core_edges = core_edges + 1;
        ring_edges = int'(ring_cycle - ring_start);
        if (core_edges + 1 >= RESET_CORE_CYCLES && ring_edges >= RESET_RING_CYCLES + extra_ring
            && $realtime + period_ns - start >= 10.0 * real'(RESET_RING_CYCLES + extra_ring))
          break;
      end
      if (restart)
        restart_case(restart_commands);
      if (ring)
        ring_clear_req <= ring_clear_req + 1;
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      noc_rst_n <= 1'b1;
      mem_reset <= 1'b0;
      ring_rst_n <= 1'b1;
      if (ring) begin
        repeat (RING_RELEASE) @(posedge ring_clk);
        ring_lossy <= 1'b0;
      end
      if (probe) begin
        ring_req_frame <= probe_frame;
        ring_req_seq <= ring_req_seq + 1;
      end
    end else begin
      ring_edges = 0;
      forever begin
        @(posedge ring_clk);
        ring_edges = ring_edges + 1;
        if (ring_edges + 1 >= RESET_RING_CYCLES + extra_ring)
          break;
      end
      ring_clear_req <= ring_clear_req + 1;
      @(posedge ring_clk);
      ring_rst_n <= 1'b1;
      repeat (RING_RELEASE) @(posedge ring_clk);
      ring_lossy <= 1'b0;
      if (probe) begin
        ring_req_frame <= probe_frame;
        ring_req_seq <= ring_req_seq + 1;
      end
    end
  endtask

  task automatic quick_reset(input bit core, input bit ring, input bit noc, input bit restart);
    pulse_reset(core, ring, noc, 0, restart, 1'b0, 48'd0);
  endtask

  // Wait for the answer to a probe read, passing over the answer to an
  // interrupted write of the same register; a core still in reset may refuse
  task automatic probe_read_result(input logic [7:0] addr, input bit core_was_reset, output logic [31:0] value, output bit ok);
    logic [47:0] frame;
    bit got;
    int tries;
    ok = 1'b0;
    value = 32'd0;
    tries = 0;
    forever begin
      ring_wait_any(frame, got);
      if (!got) begin
        fail($sformatf("ring read of %02h after a reset was lost", addr));
        break;
      end
      if (frame[39:32] == addr && (frame[47:44] == OP_WRITE_OK || frame[47:44] == OP_WRITE_ERR))
        continue;
      if (frame[39:32] != addr) begin
        fail($sformatf("ring response %012h after a reset, expected one for %02h", frame, addr));
        break;
      end
      if (frame[47:44] == OP_READ_OK) begin
        ok = 1'b1;
        value = frame[31:0];
        break;
      end
      if (!(frame[47:44] == OP_READ_ERR && core_was_reset) || tries >= 20) begin
        fail($sformatf("ring read of %02h after a reset answered %012h", addr, frame));
        break;
      end
      tries = tries + 1;
      @(posedge ring_clk);
      ring_send(OP_READ, addr, 32'd0);
    end
  endtask

  // Wait for the answer to a probe write after a core reset: done, or refused while the core is in reset
  task automatic probe_write_result(input logic [7:0] addr);
    logic [47:0] frame;
    bit got;
    ring_wait(addr, frame, got);
    if (!got)
      fail($sformatf("ring write of %02h in the first cycle after a reset was lost", addr));
    else if (frame[47:44] != OP_WRITE_OK && frame[47:44] != OP_WRITE_ERR)
      fail($sformatf("ring write of %02h after a reset answered %012h", addr, frame));
  endtask

  // Bits that a configuration register keeps
  function automatic logic [31:0] reg_mask(input logic [7:0] addr);
    case (addr)
      REG_BASE0_HI, REG_BASE1_HI: return 32'h0000_00FF;
      REG_AXI_CTRL: return 32'h0000_000F;
      default: return 32'hFFFF_FFF0;
    endcase
  endfunction

  function automatic string reset_name(input bit core, input bit ring);
    if (core && ring)
      return "core and ring reset";
    if (core)
      return "core reset";
    return "ring reset";
  endfunction

  // Hold a reset in each core cycle of one register write, and read back the outcome
  task automatic sweep_transfer(input bit core, input bit ring, input logic [7:0] addr, inout logic [31:0] current);
    logic [47:0] frame;
    logic [31:0] target;
    logic [31:0] value;
    bit got;
    bit ok;
    longint sent;
    int span;

    // Time one undisturbed write
    target = (current ^ 32'h0123_4565) & reg_mask(addr);
    @(posedge ring_clk);
    ring_send(OP_WRITE, addr, target);
    @(posedge ring_clk);
    sent = core_cycle;
    ring_wait(addr, frame, got);
    span = int'(core_cycle - sent) + 4;
    if (!got || frame[47:44] != OP_WRITE_OK)
      fail($sformatf("write of register %02h before the sweep failed", addr));
    current = target;
    note($sformatf("sweep: %s in each of %0d core cycles of a write to %02h", reset_name(core, ring), span, addr));

    for (int offset = 0; offset < span; offset++) begin
      target = (current ^ (32'h0000_1235 + 32'(offset * 17))) & reg_mask(addr);
      if (target == current)
        target = current ^ (32'h0000_0011 & reg_mask(addr));
      @(posedge ring_clk);
      ring_send(OP_WRITE, addr, target);
      @(posedge ring_clk);
      repeat (offset) @(posedge core_clk);
      pulse_reset(core, ring, 1'b0, 0, core, 1'b1, {OP_READ, NODE_ID, addr, 32'd0});

      // The write in flight must have committed or been dropped, never half done
      probe_read_result(addr, core, value, ok);
      repeat (8) @(posedge ring_clk);
      while (ring_responses.size() > 0) begin
        frame = ring_responses.pop_front();
        if (!(frame[39:32] == addr && (frame[47:44] == OP_WRITE_OK || frame[47:44] == OP_WRITE_ERR)))
          fail($sformatf("stray ring frame %012h after the sweep's reset", frame));
      end
      // A core reset returns the register to 0, and a write sent before it never lands after it
      if (!ok)
        value = current;
      else if (core && value !== 32'd0)
        fail($sformatf("offset %0d: register %02h reads %08h after a core reset, expected its reset value 0", offset, addr, value));
      else if (!core && value !== current && value !== target)
        fail($sformatf("offset %0d: register %02h reads %08h, expected %08h or %08h", offset, addr, value, current, target));
      current = value;
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  task automatic power_up(input bit minimum);
    @(posedge core_clk);
    pulse_reset(1'b1, 1'b1, 1'b1, minimum ? 0 : 12, minimum, minimum, {OP_READ, NODE_ID, REG_ID, 32'd0});
    if (minimum)
      note("resets released after their minimum length");
    else
      note("resets released");
  endtask

  task automatic check_ring_node();
    logic [31:0] value;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect_error(OP_READ, 8'h30, "a read of unlisted address 30");
    reg_expect_error(OP_READ, 8'hFC, "a read of unlisted address FC");
    reg_expect_error(OP_WRITE, REG_ID, "a write of ID");
    reg_expect_error(OP_WRITE, REG_STATUS, "a write of STATUS");
    reg_expect_error(OP_WRITE, 8'h40, "a write of unlisted address 40");
    reg_expect(REG_AXI_CTRL, 32'hF, "AXI_CTRL after reset");
    reg_write(REG_BASE0_LO, 32'hFFFF_FFFF);
    reg_expect(REG_BASE0_LO, 32'hFFFF_FFF0, "BASE0_LO low bits");
    reg_write(REG_BASE0_LO, 32'd0);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS shows a drain while idle");
  endtask

  // Run each mix with longer bypass runs at full rate, and hold each to the
  // throughput goal on its own
  task automatic run_mixes();
    string names[6] = '{"mix1_1", "mix1_2", "mix1_3", "mix2_1", "mix2_2", "mix2_3"};
    longint cycles;
    real rate;
    set_profile(0, 0, 0, 0, 0, 0);
    foreach (names[i]) begin
      run_case(names[i]);
      cycles = last_sts_cycle - first_beat_cycle;
      if (cycles <= 0) begin
        fail($sformatf("%s: timing not recorded", names[i]));
      end else begin
        rate = real'(total_bins) / real'(cycles);
        $display("FIGURE %s_bins_per_cycle %0.3f", names[i], rate);
        if (rate < 4.5)
          fail($sformatf("%s: bins_per_cycle %0.3f is under the goal of 4.5", names[i], rate));
      end
    end
  endtask

  task automatic run_workload();
    longint cycles;
    logic [31:0] handoff;
    real rate;
    set_profile(0, 0, 0, 0, 0, 0);
    run_case(case_override != "" ? case_override : "workload");
    cycles = last_sts_cycle - first_beat_cycle;
    reg_read(REG_HANDOFF_MAX, handoff);
    if (cycles <= 0) begin
      fail("workload timing not recorded");
    end else begin
      rate = real'(total_bins) / real'(cycles);
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE bins_per_cycle %0.2f", rate);
      $display("FIGURE handoff_cycles %0d", handoff);
      if (rate < 4.5)
        fail($sformatf("bins_per_cycle %0.2f is under the goal of 4.5", rate));
      if (handoff == 0 || handoff > 110)
        fail($sformatf("handoff_cycles %0d is outside 1 to 110", handoff));
    end
    if (case_override == "")
      run_arbitration();
  endtask

  // Row 1 of the smoke case gives the only hand-off, to encoder 1. The rows
  // of slices_w1 all start from the tables, so HANDOFF_MAX keeps its value.
  task automatic run_handoff_alone();
    logic [31:0] smoke_handoff;
    logic [31:0] later_handoff;
    reg_read(REG_HANDOFF_MAX, smoke_handoff);
    note($sformatf("smoke handoff_cycles %0d", smoke_handoff));
    if (smoke_handoff == 0 || smoke_handoff > 110)
      fail($sformatf("smoke handoff_cycles %0d is outside 1 to 110", smoke_handoff));
    set_profile(5, 5, 2, 5, 1, 5);
    run_case("slices_w1");
    reg_read(REG_HANDOFF_MAX, later_handoff);
    if (later_handoff != smoke_handoff)
      fail($sformatf("HANDOFF_MAX went from %0d to %0d over rows that start from the tables", smoke_handoff, later_handoff));
  endtask

  // Hold AWREADY low until every substream has several bursts staged. The
  // port's queue of four was filled in the block, so the grants after it
  // must then rotate through all four IDs.
  task automatic run_arbitration();
    load_case("workload");
    program_config();
    start_case();
    fork
      wait_complete();
      begin
        while (mem_bursts < 16 && !case_complete())
          @(posedge core_clk);
        aw_block <= 1'b1;
        repeat (8000) @(posedge core_clk);
        note($sformatf("arbitration: address block released after %0d bursts", mem_bursts));
        fair_recent.delete();
        fair_skip = 4;
        fair_left = 8;
        aw_block <= 1'b0;
      end
    join
    if (fair_left != 0)
      fail($sformatf("arbitration: %0d grants after the block were not seen", fair_left));
    check_case();
  endtask

  // Withhold every write response until no burst has been issued for a
  // while. The case's substreams are one burst each, so every encoder soon
  // has substreams waiting for their responses, and the burst of its next
  // substream must wait until one of them completes.
  task automatic run_held_responses(input string name);
    int quiet;
    int seen;
    load_case(name);
    program_config();
    b_block <= 1'b1;
    start_case();
    fork
      wait_complete();
      begin
        quiet = 0;
        seen = 0;
        while (quiet < 3000 && !case_complete()) begin
          @(posedge core_clk);
          if (mem_bursts != seen) begin
            seen = mem_bursts;
            quiet = 0;
          end else begin
            quiet = quiet + 1;
          end
        end
        note($sformatf("responses released after %0d bursts, %0d status so far", mem_bursts, sts_got));
        b_block <= 1'b0;
      end
    join
    check_case();
  endtask

  // Hold the address channel from the start, so that every encoder fills
  // its staging and stream buffers and its coder must stop
  task automatic run_held_addresses(input string name, input int cycles);
    load_case(name);
    program_config();
    aw_block <= 1'b1;
    start_case();
    repeat (cycles) @(posedge core_clk);
    note($sformatf("addresses released after %0d cycles, %0d/%0d beats taken", cycles, se_index, beat_count));
    aw_block <= 1'b0;
    wait_complete();
    check_case();
  endtask

  // Hold the addresses while each encoder starts row after row of a few
  // bins, so that its fourth row is ready while three wait for their bursts
  task automatic run_queued_rows();
    set_profile(5, 5, 2, 5, 1, 5);
    run_held_addresses("queued_rows", 3000);
  endtask

  // Bursts of two beats with WREADY always high. The held addresses fill
  // the staging buffer, so lines are still written while bursts are read.
  task automatic run_paired_bursts();
    set_profile(0, 0, 0, 0, 0, 0);
    w_rate_bursts = 0;
    w_rate_beats = 0;
    w_rate_cycles = 0;
    run_held_addresses("paired_bursts", 14000);
    note($sformatf("paired_bursts: %0d beats after the first of %0d bursts in %0d cycles",
                   w_rate_beats, w_rate_bursts, w_rate_cycles));
    if (w_rate_bursts == 0)
      fail("paired_bursts: no burst of two beats was watched");
    else if (w_rate_beats != w_rate_cycles)
      fail($sformatf("paired_bursts: second beats took %0d cycles after their first, expected %0d",
                     w_rate_cycles, w_rate_beats));
  endtask

  // A count that waits for an older table, while the row that the table
  // waits for completes on another encoder
  task automatic run_row_reuse();
    set_profile(5, 5, 2, 5, 1, 5);
    run_case("row_reuse");
  endtask

  // Run the case of a substream over 512 KB, which takes about a million
  // cycles. It is left out once the run has failed, to keep failing runs short.
  task automatic run_long_substream();
    longint start;
    if (fail_count != 0) begin
      note("long_substream left out after the errors above");
      return;
    end
    watchdog_limit = watchdog_limit + 1500000;
    start = core_cycle;
    run_case("long_substream");
    note($sformatf("long_substream took %0d cycles", core_cycle - start));
  endtask

  // Read the case files of unchecked rows and of settings written during the case
  task automatic load_port_files(input string name);
    string dir;
    int count;
    int k;
    logic [39:0] base;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_CMDS; i++)
      sub_unchecked[i] = 1'b0;
    reconfig_from = -1;

    // Mark the rows whose substream is not checked
    if (file_exists({dir, "unchecked.hex"})) begin
      $readmemh({dir, "unchecked.hex"}, case_unchecked);
      count = int'(case_unchecked[0]);
      for (int i = 1; i <= count; i++) begin
        k = int'(case_unchecked[i]);
        if (k >= cmd_count || k >= sts_count || case_sts[k][39:32] != sub_row[k])
          fail($sformatf("case %s: unchecked row %0d has no command or status of its own", name, k));
        else begin
          sub_unchecked[k] = 1'b1;
          sub_bytes[k] = -1;
        end
      end
      note($sformatf("case %s: %0d rows whose substream and byte count are not checked", name, count));
    end

    // Place the rows that start after the settings change
    if (file_exists({dir, "reconfig.hex"})) begin
      $readmemh({dir, "reconfig.hex"}, case_reconfig);
      reconfig_from = int'(case_reconfig[0]);
      reconfig_base0 = case_reconfig[1];
      reconfig_base1 = case_reconfig[2];
      reconfig_stride = case_reconfig[3];
      reconfig_max_burst = case_reconfig[4][3:0];
      for (k = reconfig_from; k < cmd_count; k++) begin
        base = case_cmds[k][27] ? reconfig_base1 : reconfig_base0;
        sub_start[k] = (base & ~40'hF) + 40'(case_cmds[k][7:0]) * (reconfig_stride & ~40'hF);
      end
      note($sformatf("case %s: rows from command %0d on take BASE0 %010h, BASE1 %010h, STRIDE %0h, AXI_CTRL %0d",
                     name, reconfig_from, reconfig_base0, reconfig_base1, reconfig_stride, reconfig_max_burst));
    end
  endtask

  task automatic clear_port_files();
    for (int i = 0; i < MAX_CMDS; i++)
      sub_unchecked[i] = 1'b0;
    reconfig_from = -1;
  endtask

  // Hold the stream back until every command of the case has been accepted.
  // Called in the step in which start_case returns, so the stream never starts.
  task automatic hold_stream_for_commands();
    int waited;
    se_run <= 1'b0;
    waited = 0;
    while (cmd_index < cmd_count && waited < 4000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (cmd_index < cmd_count)
      fail($sformatf("%s: %0d of %0d commands accepted before the first beat", case_name, cmd_index, cmd_count));
    else
      note($sformatf("%s: all %0d commands accepted, stream starts", case_name, cmd_count));
    se_run <= 1'b1;
  endtask

  task automatic run_port_case(input string name, input bit commands_first);
    load_case(name);
    load_port_files(name);
    program_config();
    start_case();
    if (commands_first)
      hold_stream_for_commands();
    wait_complete();
    check_case();
    clear_port_files();
  endtask

  // Rows interleaved at CTU granularity within the stream rules
  task automatic run_stream_interleave();
    set_profile(5, 5, 2, 5, 1, 5);
    if (case_override != "") begin
      run_port_case(case_override, case_override != "picture_overlap");
      return;
    end
    run_port_case("rows_interleaved", 1'b1);
    run_port_case("rows_interleaved_long", 1'b1);
    run_port_case("picture_overlap", 1'b0);
  endtask

  // Run a port case with the stray beats and the statuses watched
  task automatic run_watched_case(input string name);
    stray_taken = 0;
    status_seen = 0;
    for (int i = 0; i < 256; i++)
      status_rank[i] = -1;
    port_watch = 1'b1;
    run_port_case(name, 1'b0);
    port_watch = 1'b0;
  endtask

  // Eight slices wait for their tables while encoder 0 codes row 0, and
  // the rows of the later slices must still start, end and report. Row 9
  // reporting ahead of row 0 shows that the eighth slice opened with the
  // first slice's table still owed.
  task automatic run_slices_waiting();
    set_profile(0, 0, 0, 0, 0, 0);
    run_watched_case("slices_waiting");
    if (status_rank[9] < 0 || status_rank[0] < 0)
      fail("slices_waiting: rows 0 and 9 did not both report");
    else if (status_rank[9] > status_rank[0])
      fail($sformatf("slices_waiting: row 9 reported as status %0d, after row 0 as status %0d, so eight slices never waited",
                     status_rank[9], status_rank[0]));
    else
      note($sformatf("slices_waiting: row 9 reported as status %0d, row 0 as status %0d", status_rank[9], status_rank[0]));
  endtask

  // A PAD beat of row 201, which has no command, comes while the queue
  // holds eight rows and row 8's command waits. It must be discarded.
  task automatic run_full_queue_stray();
    // Offer every command and beat without gaps
    set_profile(5, 5, 2, 0, 1, 5);
    run_watched_case("full_queue_stray");
    if (stray_taken != 1)
      fail($sformatf("full_queue_stray: %0d beats of row 201 taken, expected 1", stray_taken));
    else if (stray_cmd_ready !== 1'b0 || stray_commands != QUEUE_COMMANDS)
      fail($sformatf("full_queue_stray: the beat of row 201 was taken with seq_cmd_ready %b after %0d commands, not behind a full queue of %0d",
                     stray_cmd_ready, stray_commands, QUEUE_COMMANDS));
    else
      note($sformatf("full_queue_stray: the beat of row 201 was taken with seq_cmd_ready low after %0d commands", stray_commands));
  endtask

  // Write the settings that differ from the case's configuration
  task automatic write_reconfig();
    if (reconfig_base0[31:4] != cfg_base0[31:4])
      reg_write(REG_BASE0_LO, {reconfig_base0[31:4], 4'h0});
    if (reconfig_base0[39:32] != cfg_base0[39:32])
      reg_write(REG_BASE0_HI, {24'd0, reconfig_base0[39:32]});
    if (reconfig_base1[31:4] != cfg_base1[31:4])
      reg_write(REG_BASE1_LO, {reconfig_base1[31:4], 4'h0});
    if (reconfig_base1[39:32] != cfg_base1[39:32])
      reg_write(REG_BASE1_HI, {24'd0, reconfig_base1[39:32]});
    if (reconfig_stride[31:4] != cfg_stride[31:4])
      reg_write(REG_STRIDE, {reconfig_stride[31:4], 4'h0});
    if (reconfig_max_burst != cfg_max_burst)
      reg_write(REG_AXI_CTRL, {28'd0, reconfig_max_burst});
  endtask

  // Write new settings once the rows before reconfig_from have started, as
  // the ports show it, and hold back the later rows' commands and beats
  // until the writes are done. With hold_addresses, AWREADY is low until
  // then and a row has started once all its beats are in, more than its
  // FIFO holds. Otherwise the write responses are held until no further
  // address goes out, with the row's bursts partly issued.
  task automatic run_config_after_start(input string name, input bit hold_addresses);
    int total_commands;
    int total_beats;
    int held_beats;
    int row_beats;
    int last;
    int quiet;
    int seen;
    longint waited;
    load_case(name);
    load_port_files(name);
    if (reconfig_from < 1 || reconfig_from >= cmd_count) begin
      fail($sformatf("case %s has no rows on both sides of a settings change", name));
      return;
    end
    last = reconfig_from - 1;
    total_commands = cmd_count;
    total_beats = beat_count;
    held_beats = beat_count;
    row_beats = 0;
    for (int i = beat_count - 1; i >= 0; i--) begin
      if (case_beats[i][143:136] == sub_row[reconfig_from])
        held_beats = i;
      if (case_beats[i][143:136] == sub_row[last])
        row_beats = row_beats + 1;
    end
    program_config();
    if (hold_addresses)
      aw_block <= 1'b1;
    else
      b_block <= 1'b1;
    start_case();
    cmd_count = reconfig_from;
    beat_count = held_beats;

    if (hold_addresses) begin
      // Wait until every beat of the last row before the change is in.
      // The FIFO holds 256 beats and a few more wait in its buffers, so
      // only a row of at least 300 beats shows its start this way.
      if (row_beats < 300)
        fail($sformatf("%s: row %0d has %0d beats, too few to show its start", name, sub_row[last], row_beats));
      waited = 0;
      while (se_index < beat_count && waited < 100000) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      if (se_index < beat_count) begin
        fail($sformatf("%s: %0d of %0d beats taken with AWREADY low, so row %0d never showed its start",
                       name, se_index, beat_count, sub_row[last]));
      end else begin
        note($sformatf("%s: all %0d beats of row %0d taken with no address accepted; writing the new settings",
                       name, row_beats, sub_row[last]));
      end
    end else begin
      // Wait until no address has gone out for a while
      quiet = 0;
      seen = 0;
      while (quiet < 3000 && !case_complete()) begin
        @(posedge core_clk);
        if (mem_bursts != seen) begin
          seen = mem_bursts;
          quiet = 0;
        end else begin
          quiet = quiet + 1;
        end
      end
      if (sub_bursts[last] < 2 || sts_got != 0
          || longint'(sub_next[last]) >= longint'(sub_start[last]) + sub_bytes[last])
        fail($sformatf("%s: row %0d has %0d bursts out and %0d status with responses held, so the change cannot meet its bursts",
                       name, sub_row[last], sub_bursts[last], sts_got));
      else
        note($sformatf("%s: row %0d stopped with %0d bursts out and its responses held; writing the new settings",
                       name, sub_row[last], sub_bursts[last]));
    end

    // Change the settings, then let the held rows and the memory go
    write_reconfig();
    cmd_count = total_commands;
    beat_count = total_beats;
    aw_block <= 1'b0;
    b_block <= 1'b0;
    wait_complete();
    check_case();
    clear_port_files();
  endtask

  task automatic run_config_at_start();
    set_profile(5, 5, 2, 5, 1, 5);
    run_config_after_start(case_override != "" ? case_override : "base_after_start",
                           case_override == "" || case_override == "base_after_start");
    if (case_override == "")
      run_config_after_start("burst_after_start", 1'b0);
  endtask

  // Rows of 1 to 5 KB with the port always ready, and the W beat rate within bursts
  task automatic run_w_beat_rate();
    real rate;
    set_profile(0, 0, 0, 0, 0, 0);
    w_rate_bursts = 0;
    w_rate_beats = 0;
    w_rate_cycles = 0;
    run_port_case(case_override != "" ? case_override : "burst_rate", 1'b0);
    if (w_rate_bursts == 0 || w_rate_cycles == 0) begin
      fail("W beat rate: no burst of two or more beats was seen");
    end else begin
      rate = real'(w_rate_beats) / real'(w_rate_cycles);
      note($sformatf("W beat rate within bursts: %0.2f beats a cycle, %0d beats after the first of %0d bursts in %0d cycles",
                     rate, w_rate_beats, w_rate_bursts, w_rate_cycles));
      if (w_rate_beats != w_rate_cycles)
        fail($sformatf("W beat rate within bursts is %0.2f with wready always high, expected 1.00", rate));
    end
  endtask

  // Wait, a quarter cycle after an edge, until beat k of a longest burst is offered
  task automatic trigger_on_beat(input int beat, output bit hit);
    hit = 1'b0;
    while (!hit && !case_complete()) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      if (m_axi_wvalid === 1'b1 && aw_queue.size() > 0 && w_queue.size() == 0 && aw_beat == beat
          && int'(aw_queue[0].len) + 1 >= longest_burst)
        hit = 1'b1;
    end
  endtask

  // Reset the core alone, write the configuration from the first ring cycle after it, and replay
  task automatic core_reset_point(input string what, input int extra_ring);
    note($sformatf("core reset %s (%0d beats, %0d bursts so far)", what, se_index, mem_bursts));
    pulse_reset(1'b1, 1'b0, 1'b0, extra_ring, 1'b1, 1'b1, {OP_WRITE, NODE_ID, REG_BASE0_LO, cfg_base0[31:4], 4'h0});
    probe_write_result(REG_BASE0_LO);
    program_config();
    @(posedge core_clk);
    cmd_run <= 1'b1;
  endtask

  task automatic run_core_reset();
    logic [3:0] answer;
    logic [31:0] value;
    bit got;
    set_profile(10, 25, 6, 10, 1, 10);
    load_case(case_override != "" ? case_override : "reset_short");
    program_config();
    start_case();

    // Hold a long reset in mid-traffic and access the core's registers during it
    while (!(se_index >= beat_count / 2 || case_complete()))
      @(posedge core_clk);
    @(posedge core_clk);
    note($sformatf("long core reset with ring accesses (%0d beats, %0d bursts so far)", se_index, mem_bursts));
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, 24, 1'b1, 1'b0, 48'd0);
      begin
        repeat (6) @(posedge ring_clk);
        ring_access(OP_READ, REG_BASE0_LO, 32'd0, answer, value, got);
        if (!got || answer != OP_READ_ERR)
          fail("register read during the core reset was not answered with an error");
        ring_access(OP_WRITE, REG_STRIDE, 32'h100, answer, value, got);
        if (!got || answer != OP_WRITE_ERR)
          fail("register write during the core reset was not answered with an error");
      end
    join
    program_config();
    @(posedge core_clk);
    cmd_run <= 1'b1;

    // Reset while an address waits for AWREADY
    aw_block <= 1'b1;
    while (!(m_axi_awvalid === 1'b1 || case_complete()))
      @(posedge core_clk);
    #(period_ns / 4.0);
    fork
      core_reset_point("while an address is stalled", 0);
      begin
        repeat (40) @(posedge core_clk);
        aw_block <= 1'b0;
      end
    join

    // Reset in each beat of a burst, with the memory model left running
    sweep_beats();
    wait_complete();
    check_case();
    check_config("after the core resets");

    // Repeat the sweep on a case with bursts of 16 beats
    if (case_override == "") begin
      set_profile(5, 20, 4, 0, 0, 0);
      load_case("tu_sizes");
      program_config();
      start_case();
      sweep_beats();
      wait_complete();
      check_case();
    end
    note($sformatf("%0d drains watched", drain_count));
  endtask

  // Reset in each beat of a burst. The burst's response is withheld until the
  // configuration is written again, so the drain outlasts the reset and the
  // command offered in the first cycle after it must wait for the drain.
  task automatic sweep_beats();
    bit hit;
    for (int beat = 0; beat < longest_burst; beat++) begin
      trigger_on_beat(beat, hit);
      if (!hit) begin
        note($sformatf("no burst reached beat %0d before the case ended", beat));
        core_reset_point($sformatf("after the case, for beat %0d", beat), 0);
        continue;
      end
      note($sformatf("core reset in beat %0d of a burst of %0d, command offered at once", beat, longest_burst));
      b_block <= 1'b1;
      restart_commands = 1'b1;
      pulse_reset(1'b1, 1'b0, 1'b0, 0, 1'b1, 1'b1, {OP_WRITE, NODE_ID, REG_BASE0_LO, cfg_base0[31:4], 4'h0});
      restart_commands = 1'b0;
      probe_write_result(REG_BASE0_LO);
      program_config();
      if (cmd_index != 0)
        fail("a command was taken before the drain ended");
      @(posedge core_clk);
      b_block <= 1'b0;
    end
  endtask

  task automatic run_ring_reset();
    logic [7:0] spare;
    logic [31:0] current;
    logic [31:0] value;
    bit ok;
    bit uses0;
    bit uses1;
    set_profile(5, 5, 2, 5, 1, 5);
    load_case(case_override != "" ? case_override : "reset_short");
    program_config();
    start_case();

    // Ring resets in mid-traffic, one of them long, each followed by a read in the first ring cycle
    for (int point = 1; point <= 3; point++) begin
      while (!(se_index >= beat_count * point / 5 || case_complete()))
        @(posedge core_clk);
      @(posedge ring_clk);
      note($sformatf("ring reset in mid-traffic at beat %0d", se_index));
      pulse_reset(1'b0, 1'b1, 1'b0, point == 2 ? 10 : 0, 1'b0, 1'b1, {OP_READ, NODE_ID, REG_ID, 32'd0});
      probe_read_result(REG_ID, 1'b0, value, ok);
      if (ok && value !== ID_VALUE)
        fail("ID read in the first cycle after a ring reset is wrong");
    end

    // Sweep a ring reset over a write to a base register that the case does not use
    uses0 = 1'b0;
    uses1 = 1'b0;
    for (int k = 0; k < cmd_count; k++) begin
      if (case_cmds[k][27])
        uses1 = 1'b1;
      else
        uses0 = 1'b1;
    end
    if (uses0 && uses1)
      wait_complete();
    spare = uses1 && !uses0 ? REG_BASE0_HI : REG_BASE1_HI;
    reg_read(spare, current);
    sweep_transfer(1'b0, 1'b1, spare, current);
    if (spare == REG_BASE0_HI)
      reg_write(spare, {24'd0, cfg_base0[39:32]});
    else
      reg_write(spare, {24'd0, cfg_base1[39:32]});

    wait_complete();
    check_case();
    check_config("after the ring resets");
  endtask

  task automatic run_noc_reset();
    set_profile(15, 15, 4, 5, 1, 5);
    load_case(case_override != "" ? case_override : "reset_short");
    program_config();
    start_case();

    // Reset the write port and the core with a burst in flight, and the memory with them
    while (!((m_axi_wvalid === 1'b1 && aw_queue.size() > 0) || case_complete()))
      @(posedge core_clk);
    @(posedge core_clk);
    note($sformatf("write-port and core reset at beat %0d, %0d bursts", se_index, mem_bursts));
    pulse_reset(1'b1, 1'b0, 1'b1, 0, 1'b1, 1'b1, {OP_WRITE, NODE_ID, REG_BASE0_LO, cfg_base0[31:4], 4'h0});
    probe_write_result(REG_BASE0_LO);
    program_config();
    @(posedge core_clk);
    cmd_run <= 1'b1;
    wait_complete();
    check_case();
  endtask

  task automatic run_reset_min();
    logic [31:0] value;
    logic [31:0] current;
    bit ok;
    int which;

    // Accesses in the first cycle after the power-up reset
    probe_read_result(REG_ID, 1'b1, value, ok);
    if (ok && value !== ID_VALUE)
      fail("ID read after power-up is wrong");

    // Each reset alone and together, several rounds
    for (int round = 0; round < 3; round++) begin
      for (int kind = 0; kind < 3; kind++) begin
        which = (kind + round) % 3;
        @(posedge core_clk);
        note($sformatf("round %0d: %s at its minimum length", round, reset_name(which != 1, which != 0)));
        pulse_reset(which != 1, which != 0, 1'b0, 0, which != 1, 1'b1, {OP_READ, NODE_ID, REG_ID, 32'd0});
        probe_read_result(REG_ID, which != 1, value, ok);
        if (ok && value !== ID_VALUE)
          fail("ID read in the first cycle after a reset is wrong");
        reg_expect(REG_ID, ID_VALUE, "ID after a reset");
      end
    end

    // Each reset in each cycle of a ring-to-core write
    reg_read(REG_BASE1_LO, current);
    sweep_transfer(1'b0, 1'b1, REG_BASE1_LO, current);
    sweep_transfer(1'b1, 1'b0, REG_BASE1_LO, current);
    sweep_transfer(1'b1, 1'b1, REG_BASE1_LO, current);

    // Run the case after a last reset of both
    @(posedge core_clk);
    mem_clear_req <= mem_clear_req + 1;
    @(posedge core_clk);
    pulse_reset(1'b1, 1'b1, 1'b0, 0, 1'b1, 1'b1, {OP_WRITE, NODE_ID, REG_BASE0_LO, cfg_base0[31:4], 4'h0});
    probe_write_result(REG_BASE0_LO);
    program_config();
    check_config("after the minimum resets");
    @(posedge core_clk);
    cmd_run <= 1'b1;
    wait_complete();
    check_case();
  endtask

  task automatic finish_bench();
    bench_done = 1'b1;
    #1;
    $display("[bench] test %s: %0d errors", test_name, fail_count);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Stop a run that outlives its budget
  initial begin : watchdog
    if (!$value$plusargs("max_cycles=%d", watchdog_limit))
      watchdog_limit = 400000;
    while (core_cycle < watchdog_limit)
      @(posedge core_clk);
    fail($sformatf("watchdog: %0d core cycles", watchdog_limit));
    finish_bench();
  end

  // ---------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------

  initial begin : main
    // Idle every input
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    se_tvalid = 1'b0;
    se_tdata = '0;
    se_tlast = 1'b0;
    se_tuser = '0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    ep_ready = 1'b0;
    seq_cmd_valid = 1'b0;
    seq_cmd_row = '0;
    seq_cmd_ctus = '0;
    seq_cmd_qp = '0;
    seq_cmd_init_type = '0;
    seq_cmd_slice_first = 1'b0;
    seq_cmd_slice_last = 1'b0;
    seq_cmd_buffer = 1'b0;
    seq_sts_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_in_id = NODE_ID;

    // Clear the bench's own state
    fail_count = 0;
    bench_done = 1'b0;
    core_cycle = 0;
    ring_cycle = 0;
    beat_count = 0;
    cmd_count = 0;
    line_count = 0;
    ep_count = 0;
    sts_count = 0;
    inject_count = 0;
    order_expected = 0;
    cfg_max_burst = 4'hF;
    se_run = 1'b0;
    cmd_run = 1'b0;
    se_restart_req = 0;
    se_restart_ack = 0;
    cmd_restart_req = 0;
    cmd_restart_ack = 0;
    sink_restart_req = 0;
    sink_restart_ack = 0;
    mem_clear_req = 0;
    mem_clear_ack = 0;
    count_clear_req = 0;
    count_clear_ack = 0;
    mem_reset = 1'b1;
    se_index = 0;
    cmd_index = 0;
    ep_got = 0;
    sts_got = 0;
    first_beat_cycle = -1;
    last_sts_cycle = 0;
    ep_low_count = 0;
    aw_beat = 0;
    mem_bursts = 0;
    mem_beats = 0;
    mem_responses = 0;
    mem_error_responses = 0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    drain_active = 1'b0;
    drain_held_aw = 1'b0;
    drain_held_w = 1'b0;
    drain_count = 0;
    ep_waiting = 1'b0;
    sts_waiting = 1'b0;
    core_reset_age = 0;
    ring_reset_age = 0;
    ring_req_frame = '0;
    ring_req_seq = 0;
    ring_req_ack = 0;
    ring_clear_req = 0;
    ring_clear_ack = 0;
    ring_lossy = 1'b0;
    trace_ring = 1'b0;
    restart_commands = 1'b0;
    fwd_sent = 0;
    fwd_seen = 0;
    fwd_enable = 1'b0;
    aw_block = 1'b0;
    w_block = 1'b0;
    b_block = 1'b0;
    ep_hold = 0;
    ep_hold_until = 0;
    fair_skip = 0;
    fair_left = 0;
    port_watch = 1'b0;
    stray_taken = 0;
    status_seen = 0;
    for (int i = 0; i < MAX_STS; i++)
      sts_used[i] = 1'b0;
    set_profile(0, 0, 0, 0, 0, 0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("case=%s", case_override))
      case_override = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_ring = $test$plusargs("trace_ring");
    se_rng = 32'h1234_5679 ^ seed;
    cmd_rng = 32'h2345_678B ^ seed;
    ep_rng = 32'h3456_789D ^ seed;
    sts_rng = 32'h4567_89AF ^ seed;
    aw_rng = 32'h5678_9AB1 ^ seed;
    w_rng = 32'h6789_ABC3 ^ seed;
    b_rng = 32'h789A_BCD5 ^ seed;
    ring_rng = 32'h89AB_CDE7 ^ seed;
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns));

    // Power up; the minimum-reset run offers its first beat in the first cycle after the release
    #(1.0);
    mem_reset = 1'b1;
    if (test_name == "reset_min") begin
      set_profile(5, 5, 2, 0, 0, 0);
      load_case(case_override != "" ? case_override : "reset_short");
      se_run = 1'b1;
    end
    power_up(test_name == "reset_min");
    mem_reset <= 1'b0;
    // Runs other than reset_min leave the first cycles after power-up to the reset runs
    if (test_name != "reset_min") begin
      repeat (16) @(posedge ring_clk);
      check_ring_node();
      fwd_enable <= 1'b1;
    end

    case (test_name)
      "workload": run_workload();
      "mixes": run_mixes();
      "smoke": begin
        set_profile(10, 10, 3, 10, 1, 10);
        run_case(case_override != "" ? case_override : "smoke");
        if (case_override == "")
          run_handoff_alone();
      end
      "slices": begin
        set_profile(5, 5, 2, 5, 1, 5);
        run_case("slices_w1");
        run_case("slices_w2");
        // Keep the tables back at first, so that 16 slices wait for their tables and the next opening must wait
        ep_hold = 5000;
        run_case("row_sweep");
        ep_hold = 0;
        run_case("one_row_slices");
        run_long_substream();
      end
      "residual": begin
        run_mixes();
        set_profile(0, 0, 0, 0, 0, 0);
        run_case("tu_sizes");
        set_profile(30, 30, 8, 40, 1, 20);
        run_case("same_ctx");
        set_profile(5, 5, 2, 5, 1, 5);
        run_case("bypass_records");
      end
      "slice_order": begin
        set_profile(5, 5, 2, 5, 2, 5);
        run_case("two_slices");
        set_profile(5, 5, 2, 5, 1, 5);
        run_case("late_table");
        run_case("snapshot_reuse");
        run_case("ctx_reload");
        run_case("snapshot_reads");
        run_case("all_contexts");
        // Eight slices waiting for their tables, and a beat of a row
        // without a command behind a full queue
        run_slices_waiting();
        run_full_queue_stray();
      end
      "order": begin
        set_profile(5, 5, 2, 5, 1, 5);
        run_case("order_errors");
        run_case("raster");
        run_case("picture_wrap");
        // Rows interleaved within the stream rules, stray beats, discarded CTU
        // ends and a stream row offered from the tail of a full queue
        if (case_override == "") begin
          run_stream_interleave();
          set_profile(5, 5, 2, 5, 1, 5);
          run_port_case("stray_beats", 1'b0);
          run_port_case("discarded_ctu_end", 1'b1);
          run_port_case("queued_ctu_end", 1'b1);
          run_port_case("tail_offer", 1'b0);
        end
      end
      "write_errors": begin
        set_profile(10, 10, 4, 5, 1, 5);
        run_case(case_override != "" ? case_override : "write_errors");
        // Settings written after a row's start, and the W beat rate
        if (case_override == "") begin
          run_config_at_start();
          run_w_beat_rate();
          run_paired_bursts();
        end
      end
      "stalls": begin
        set_profile(60, 60, 24, 30, 1, 40);
        run_case(case_override != "" ? case_override : "tu_sizes");
        // Delay responses until a third substream of an encoder issues its bursts
        if (case_override == "") begin
          set_profile(5, 5, 1500, 5, 1, 40);
          run_case("short_bursts");
          set_profile(5, 5, 2, 5, 1, 5);
          run_held_responses("slices_w1");
          run_held_addresses("dense_rows", 18000);
          run_queued_rows();
          run_row_reuse();
        end
      end
      "stream_interleave": run_stream_interleave();
      "stray_beats": begin
        set_profile(5, 5, 2, 5, 1, 5);
        run_port_case(case_override != "" ? case_override : "stray_beats", 1'b0);
      end
      "discarded_ctu_end": begin
        set_profile(5, 5, 2, 5, 1, 5);
        run_port_case(case_override != "" ? case_override : "discarded_ctu_end", 1'b1);
      end
      "queued_ctu_end": begin
        set_profile(5, 5, 2, 5, 1, 5);
        run_port_case(case_override != "" ? case_override : "queued_ctu_end", 1'b1);
      end
      "tail_offer": begin
        set_profile(5, 5, 2, 5, 1, 5);
        run_port_case(case_override != "" ? case_override : "tail_offer", 1'b0);
      end
      "slices_waiting": run_slices_waiting();
      "full_queue_stray": run_full_queue_stray();
      "config_at_start": run_config_at_start();
      "w_beat_rate": run_w_beat_rate();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "noc_reset": run_noc_reset();
      "reset_min": run_reset_min();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Check that every frame for another node came round
    fwd_enable <= 1'b0;
    repeat (40) @(posedge ring_clk);
    if (fwd_queue.size() != 0)
      fail($sformatf("%0d ring frames for other nodes were not forwarded", fwd_queue.size()));
    note($sformatf("ring: %0d frames for other nodes sent, %0d forwarded", fwd_sent, fwd_seen));
    finish_bench();
  end

endmodule
