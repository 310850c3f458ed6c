`timescale 1ns/1ps
// Top-level unit testbench
module top_tb;

  localparam logic [3:0] NODE = 4'h5;

  // Opcodes
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_READ_RESPONSE = 4'h9;
  localparam logic [3:0] OP_WRITE_RESPONSE = 4'hA;
  localparam logic [3:0] OP_READ_ERROR = 4'hD;
  localparam logic [3:0] OP_WRITE_ERROR = 4'hE;

  // Register addresses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] BASE0_LO = 8'h04;
  localparam logic [7:0] BASE0_HI = 8'h08;
  localparam logic [7:0] BASE1_LO = 8'h0C;
  localparam logic [7:0] BASE1_HI = 8'h10;
  localparam logic [7:0] STRIDE = 8'h14;
  localparam logic [7:0] AXI_CTRL = 8'h18;
  localparam logic [7:0] STATUS = 8'h1C;
  localparam logic [7:0] WRITE_ERRORS = 8'h20;
  localparam logic [7:0] ORDER_ERRORS = 8'h24;
  localparam logic [7:0] RECORD_ERRORS = 8'h28;
  localparam logic [7:0] HANDOFF_MAX = 8'h2C;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         noc_rst_n = 1'b0;
  logic [43:0]  scan_in = '0;
  logic [43:0]  scan_out;
  logic         se_tvalid = 1'b0;
  logic         se_tready;
  logic [127:0] se_tdata = '0;
  logic         se_tlast = 1'b0;
  logic [7:0]   se_tuser = '0;
  logic         m_axi_awvalid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [1:0]   m_axi_awid;
  logic         m_axi_wvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         ep_valid;
  logic [31:0]  ep_data;
  logic         ep_last;
  logic         seq_cmd_valid = 1'b0;
  logic         seq_cmd_ready;
  logic [27:0]  seq_cmd = '0;
  logic         seq_sts_valid;
  logic         seq_sts_ready = 1'b1;
  logic [7:0]   seq_sts_row;
  logic [31:0]  seq_sts_bytes;
  logic         seq_sts_error;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  always #0.625 core_clk = !core_clk;

  initial begin
    #0.37;
    forever #5 ring_clk = !ring_clk;
  end

  cabac_array dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .noc_rst_n(noc_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .se_tvalid(se_tvalid),
    .se_tready(se_tready),
    .se_tdata(se_tdata),
    .se_tlast(se_tlast),
    .se_tuser(se_tuser),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(1'b1),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awid(m_axi_awid),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b1),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(2'd0),
    .m_axi_bresp(2'd0),
    .ep_valid(ep_valid),
    .ep_ready(1'b1),
    .ep_data(ep_data),
    .ep_last(ep_last),
    .seq_cmd_valid(seq_cmd_valid),
    .seq_cmd_ready(seq_cmd_ready),
    .seq_cmd_row(seq_cmd[7:0]),
    .seq_cmd_ctus(seq_cmd[16:8]),
    .seq_cmd_qp(seq_cmd[22:17]),
    .seq_cmd_init_type(seq_cmd[24:23]),
    .seq_cmd_slice_first(seq_cmd[25]),
    .seq_cmd_slice_last(seq_cmd[26]),
    .seq_cmd_buffer(seq_cmd[27]),
    .seq_sts_valid(seq_sts_valid),
    .seq_sts_ready(seq_sts_ready),
    .seq_sts_row(seq_sts_row),
    .seq_sts_bytes(seq_sts_bytes),
    .seq_sts_error(seq_sts_error),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_id(NODE),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Ring monitor: frames not for this node must come out two ring cycles
  // later, and anything else on the output is a response from this node
  logic [47:0] responses [$];
  bit          ring_in_history_valid [2] = '{1'b0, 1'b0};
  logic [47:0] ring_in_history [2];
  int          forwarded = 0;
  bit          ring_node_reset = 1'b0;
  bit          ring_monitor_on = 1'b0;

  function automatic bit for_node(input logic [47:0] frame);
    return frame[43:40] == NODE && (frame[47:44] == OP_READ || frame[47:44] == OP_WRITE);
  endfunction

  always @(posedge ring_clk) begin
    if (ring_node_reset)
      check(!ring_out_valid, "ring output valid during a ring reset");
    if (ring_monitor_on)
      check(!$isunknown(ring_out_valid), "unknown ring output valid");
    ring_node_reset = dut.u_ring_node.ring_reset;
    if (ring_monitor_on && !dut.u_ring_node.ring_reset) begin
      if (ring_in_history_valid[1]) begin
        check(ring_out_valid && ring_out_data == ring_in_history[1], "frame not forwarded with the fixed latency");
        forwarded++;
      end else if (ring_out_valid) begin
        check(ring_out_data[43:40] == NODE, "response with the wrong node");
        responses.push_back(ring_out_data);
      end
    end
    ring_in_history_valid[1] = ring_in_history_valid[0];
    ring_in_history[1] = ring_in_history[0];
    ring_in_history_valid[0] = ring_in_valid && !for_node(ring_in_data) && !dut.u_ring_node.ring_reset;
    ring_in_history[0] = ring_in_data;
  end

  function automatic logic [47:0] frame(input logic [3:0] opcode, input logic [3:0] node, input logic [7:0] addr, input logic [31:0] data);
    return {opcode, node, addr, data};
  endfunction

  task automatic ring_send(input logic [47:0] value);
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_data = value;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = frame(4'h0, 4'h0, 8'h00, $urandom);
  endtask

  task automatic ring_wait_response(output logic [47:0] response, input int limit);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (responses.size() == 0) begin
      check(1'b0, "no response on the ring");
      response = '0;
    end else begin
      response = responses.pop_front();
    end
  endtask

  task automatic ring_access(input logic [3:0] opcode, input logic [7:0] addr, input logic [31:0] data, output logic [47:0] response);
    ring_send(frame(opcode, NODE, addr, data));
    ring_wait_response(response, 100);
    check(response[39:32] == addr, $sformatf("response for address %h has address %h", addr, response[39:32]));
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] value);
    logic [47:0] response;
    ring_access(OP_READ, addr, 32'h0, response);
    check(response[47:44] == OP_READ_RESPONSE, $sformatf("read of %h answered with opcode %h", addr, response[47:44]));
    value = response[31:0];
  endtask

  task automatic ring_expect(input logic [3:0] opcode, input logic [7:0] addr, input logic [31:0] data, input logic [3:0] expected);
    logic [47:0] response;
    ring_access(opcode, addr, data, response);
    check(response[47:44] == expected, $sformatf("access %h to %h answered with %h, expected %h", opcode, addr, response[47:44], expected));
  endtask

  task automatic ring_check_read(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(addr, value);
    check(value == expected, $sformatf("register %h reads %h, expected %h", addr, value, expected));
  endtask

  // Reset checks on every port
  int core_reset_cycles = 0;
  int noc_reset_cycles = 0;
  bit drain_seen [3] = '{1'b0, 1'b0, 1'b0};

  always @(posedge core_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    noc_reset_cycles = noc_rst_n ? 0 : noc_reset_cycles + 1;
    if (ring_monitor_on)
      check(!$isunknown({se_tready, seq_cmd_ready, seq_sts_valid}), "unknown control output");
    if (core_reset_cycles >= 6 || noc_reset_cycles >= 6) begin
      check(!se_tready && !seq_cmd_ready && !seq_sts_valid, "input ready or status valid during a core reset");
      check(dut.u_row_encoder_0.core_rst_n == 1'b0 && dut.u_row_encoder_3.core_rst_n == 1'b0, "encoders out of reset during a core reset");
      check(dut.u_stream_writer.core_rst_n == 1'b0, "stream writer out of reset during a core reset");
    end
    if (noc_reset_cycles >= 6)
      check(dut.u_stream_writer.noc_rst_n == 1'b0, "write port out of reset during a NoC reset");
    // The hub sees the drain flag through one route register, so the ready
    // outputs answer to the flag as it was two edges earlier
    drain_seen[2] = drain_seen[1];
    drain_seen[1] = drain_seen[0];
    drain_seen[0] = dut.u_stream_writer.drain_busy === 1'b1;
    if (drain_seen[2])
      check(!se_tready && !seq_cmd_ready, "input ready while the write port drains");
  end

  // Syntax-element stream and commands
  localparam int STALL_LIMIT = 30000;

  logic [27:0]  commands [$];
  logic [143:0] beats [$];
  int           stream_gap = 0;
  int           command_delay = 0;
  bit           commands_first = 1'b0;
  bit           hold_for_commands = 1'b1;
  bit           drivers_done = 1'b0;
  bit           stalled = 1'b0;

  // Command of each beat, as an index into the stream's commands, or -1
  int           beat_commands [$];
  int           commands_taken = 0;

  function automatic logic [27:0] command(input int row, input int ctus, input bit first, input bit last);
    return {1'b0, last, first, 2'd0, 6'd30, 9'(ctus), 8'(row)};
  endfunction

  function automatic logic [143:0] beat(input int row, input bit last, input logic [3:0] kind);
    logic [127:0] data;
    data = {8'(row), last, 55'd0, kind, 60'd0};
    return {8'(row), 7'd0, last, data};
  endfunction

  task automatic add_beat(input int row, input bit last);
    beats.push_back(beat(row, last, 4'h0));
  endtask

  task automatic add_raster(input int first_row, input int last_row, input int ctus);
    for (int row = first_row; row <= last_row; row++)
      for (int ctu = 0; ctu < ctus; ctu++)
        add_beat(row, 1'b1);
  endtask

  task automatic add_slice(input int first_row, input int last_row, input int ctus);
    for (int row = first_row; row <= last_row; row++)
      commands.push_back(command(row, ctus, row == first_row, row == last_row));
  endtask

  // Give up on a port that stays closed, so that a hung array fails the
  // test instead of the whole bench
  task automatic drive_commands();
    int waited;
    core_cycles(command_delay);
    while (commands.size() > 0 && !stalled) begin
      @(posedge core_clk);
      #0.1;
      seq_cmd_valid = 1'b1;
      seq_cmd = commands.pop_front();
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (!seq_cmd_ready && waited < STALL_LIMIT);
      if (seq_cmd_ready)
        commands_taken++;
      else
        stalled = 1'b1;
      #0.1;
      seq_cmd_valid = 1'b0;
    end
  endtask

  // Give each beat the command of its row whose CTUs it ends, counting
  // se_tlast, so that a row number that comes again waits for its own
  // command. Beats past the last CTU of a row's commands get none.
  task automatic map_beats();
    int row_commands [256][$];
    int ctus_sent [256];
    int row;
    int index;
    int ctus;
    beat_commands.delete();
    commands_taken = 0;
    for (int k = 0; k < commands.size(); k++)
      row_commands[commands[k][7:0]].push_back(k);
    for (int i = 0; i < 256; i++)
      ctus_sent[i] = 0;
    foreach (beats[i]) begin
      row = int'(beats[i][143:136]);
      if (row_commands[row].size() == 0) begin
        beat_commands.push_back(-1);
        continue;
      end
      index = row_commands[row][0];
      beat_commands.push_back(index);
      ctus = commands[index][16:8] == 9'd0 ? 256 : int'(commands[index][16:8]);
      if (beats[i][128]) begin
        ctus_sent[row]++;
        if (ctus_sent[row] == ctus) begin
          void'(row_commands[row].pop_front());
          ctus_sent[row] = 0;
        end
      end
    end
  endtask

  // Send a beat only once its command is in, as the sequencer must. Beats
  // of no command go out once every command is in.
  task automatic drive_beats();
    logic [143:0] value;
    int index;
    int waited;
    while (beats.size() > 0 && !stalled) begin
      core_cycles(stream_gap);
      value = beats.pop_front();
      index = beat_commands.pop_front();
      while (hold_for_commands && !stalled
             && (index >= 0 ? commands_taken <= index : commands.size() > 0 || seq_cmd_valid))
        @(posedge core_clk);
      #0.1;
      se_tvalid = 1'b1;
      se_tuser = value[143:136];
      se_tlast = value[128];
      se_tdata = value[127:0];
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (!se_tready && waited < STALL_LIMIT);
      if (!se_tready)
        stalled = 1'b1;
      #0.1;
      se_tvalid = 1'b0;
    end
  endtask

  task automatic drive();
    drivers_done = 1'b0;
    map_beats();
    if (commands_first) begin
      drive_commands();
      drive_beats();
    end else begin
      fork
        drive_commands();
        drive_beats();
      join
    end
    check(!stalled, $sformatf("input port closed for %0d cycles, %0d beats and %0d commands left", STALL_LIMIT, beats.size(), commands.size()));
    drivers_done = 1'b1;
  endtask

  // Row status
  int status_count = 0;
  int status_bad = 0;

  always @(posedge core_clk) begin
    if (dut.hub_done_valid && dut.u_status_queue.count == 4'd8 && !(seq_sts_valid && seq_sts_ready))
      check(1'b0, "completion arrived at a full status queue");
    if (seq_sts_valid && seq_sts_ready) begin
      status_count++;
      if (seq_sts_bytes != 32'd12 || seq_sts_error)
        status_bad++;
    end
  end

  // Snapshot sources and hand-off reference
  int forwards = 0;
  int sram_reads = 0;
  int blocked_saves = 0;
  int cycle = 0;
  int handoff_start [4];
  bit handoff_active [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int handoff_expected = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (dut.g_snapshot[0].u_snapshot_store.loader_start) begin
      if (dut.g_snapshot[0].u_snapshot_store.empty)
        forwards++;
      else
        sram_reads++;
    end
    if (dut.g_snapshot[1].u_snapshot_store.loader_start) begin
      if (dut.g_snapshot[1].u_snapshot_store.empty)
        forwards++;
      else
        sram_reads++;
    end
    if (dut.g_snapshot[2].u_snapshot_store.loader_start) begin
      if (dut.g_snapshot[2].u_snapshot_store.empty)
        forwards++;
      else
        sram_reads++;
    end
    if (dut.g_snapshot[3].u_snapshot_store.loader_start) begin
      if (dut.g_snapshot[3].u_snapshot_store.empty)
        forwards++;
      else
        sram_reads++;
    end
    if (dut.hub_snap_req[0] && !dut.hub_snap_grant[0] && !dut.store_empty[0])
      blocked_saves++;
    for (int k = 0; k < 4; k++) begin
      if (dut.core_reset) begin
        handoff_active[k] = 1'b0;
      end else begin
        if (dut.hub_mark_ctu2[(k + 3) % 4] && dut.handoff_waiting[k] && !handoff_active[k]) begin
          handoff_active[k] = 1'b1;
          handoff_start[k] = cycle;
        end
        if (dut.hub_mark_first_bin[k] && handoff_active[k]) begin
          handoff_active[k] = 1'b0;
          if (cycle - handoff_start[k] > handoff_expected)
            handoff_expected = cycle - handoff_start[k];
        end
      end
    end
  end

  function automatic int rows_done();
    return dut.u_row_encoder_0.rows_done + dut.u_row_encoder_1.rows_done + dut.u_row_encoder_2.rows_done + dut.u_row_encoder_3.rows_done;
  endfunction

  function automatic int stub_errors();
    return dut.u_row_encoder_0.errors + dut.u_row_encoder_1.errors + dut.u_row_encoder_2.errors + dut.u_row_encoder_3.errors + dut.u_stream_writer.errors;
  endfunction

  task automatic wait_rows(input int target, input int limit);
    int waited;
    waited = 0;
    while (rows_done() < target && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    check(rows_done() >= target, $sformatf("%0d rows done, expected %0d", rows_done(), target));
  endtask

  task automatic run_stream(input string name, input int rows, input int order_errors);
    int rows_before;
    int status_before;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    ring_read(ORDER_ERRORS, errors_before);
    rows_before = rows_done();
    status_before = status_count;
    drive();
    wait_rows(rows_before + rows, 200000);
    core_cycles(100);
    ring_read(ORDER_ERRORS, errors_after);
    check(errors_after - errors_before == 32'(order_errors), $sformatf("%s: %0d order errors, expected %0d", name, errors_after - errors_before, order_errors));
    check(status_count - status_before == rows, $sformatf("%s: %0d row status, expected %0d", name, status_count - status_before, rows));
    check(stub_errors() == 0, $sformatf("%s: stand-ins report %0d errors", name, stub_errors()));
    $display("%s: %0d rows, %0d order errors, %0d forwarded, %0d read back", name, rows, errors_after - errors_before, forwards, sram_reads);
  endtask

  // Slice openings seen by the stream writer since a point in its log
  task automatic check_slices(input int from, input int expected [], input string name);
    string seen;
    bit same;
    seen = "";
    for (int i = from; i < dut.u_stream_writer.slice_log.size(); i++)
      seen = {seen, $sformatf(" %0d", dut.u_stream_writer.slice_log[i])};
    same = dut.u_stream_writer.slice_log.size() - from == expected.size();
    for (int i = 0; same && i < expected.size(); i++)
      same = dut.u_stream_writer.slice_log[from + i] == expected[i];
    check(same, $sformatf("%s: slices opened at rows%s", name, seen));
  endtask

  // One CTU of a row in a given number of beats
  task automatic add_ctu(input int row, input int count);
    for (int i = 1; i <= count; i++)
      add_beat(row, i == count);
  endtask

  // Free a hung array with a core reset, and drop what the drivers held
  task automatic recover();
    $display("core reset after a hang");
    beats.delete();
    commands.delete();
    beat_commands.delete();
    seq_cmd_valid = 1'b0;
    se_tvalid = 1'b0;
    core_reset_pulse();
    wait (se_tready);
    stalled = 1'b0;
  endtask

  // Run a stream that must not hang, and recover if it does
  task automatic run_mixed(input string name, input bit all_commands_first, input int rows, input int order_errors, input int expected_slices []);
    int rows_before;
    int status_before;
    int slices_before;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    ring_read(ORDER_ERRORS, errors_before);
    rows_before = rows_done();
    status_before = status_count;
    slices_before = dut.u_stream_writer.slice_log.size();
    commands_first = all_commands_first;
    drive();
    commands_first = 1'b0;
    wait_rows(rows_before + rows, 20000);
    core_cycles(100);
    ring_read(ORDER_ERRORS, errors_after);
    check(errors_after - errors_before == 32'(order_errors), $sformatf("%s: %0d order errors, expected %0d", name, errors_after - errors_before, order_errors));
    check(status_count - status_before == rows, $sformatf("%s: %0d row status, expected %0d", name, status_count - status_before, rows));
    check(stub_errors() == 0, $sformatf("%s: stand-ins report %0d errors", name, stub_errors()));
    check_slices(slices_before, expected_slices, name);
    $display("%s: %0d of %0d rows, %0d order errors", name, rows_done() - rows_before, rows, errors_after - errors_before);
    if (stalled || rows_done() - rows_before < rows)
      recover();
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(5);
    #0.1;
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(4);
    responses.delete();
    ring_monitor_on = 1'b1;
  endtask

  // Hold a core reset for the shortest length, 4 ring cycles (32 core cycles)
  task automatic core_reset_pulse();
    #0.1;
    core_rst_n = 1'b0;
    #40;
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    #0.1;
    ring_rst_n = 1'b0;
    #40;
    ring_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    logic [47:0] response;
    int forwards_before;
    int reads_before;

    dut.u_row_encoder_0.index = 0;
    dut.u_row_encoder_1.index = 1;
    dut.u_row_encoder_2.index = 2;
    dut.u_row_encoder_3.index = 3;
    reset_all();

    // Ring registers
    $display("TEST ring registers");
    ring_check_read(ID, 32'h43414241);
    ring_check_read(AXI_CTRL, 32'hF);
    ring_check_read(STATUS, 32'h0);
    ring_expect(OP_WRITE, BASE0_LO, 32'h1234567F, OP_WRITE_RESPONSE);
    ring_expect(OP_WRITE, BASE0_HI, 32'hFFFFFFAB, OP_WRITE_RESPONSE);
    ring_expect(OP_WRITE, BASE1_LO, 32'h89ABCDEF, OP_WRITE_RESPONSE);
    ring_expect(OP_WRITE, BASE1_HI, 32'h00000012, OP_WRITE_RESPONSE);
    ring_expect(OP_WRITE, STRIDE, 32'h00001234, OP_WRITE_RESPONSE);
    ring_expect(OP_WRITE, AXI_CTRL, 32'h00000007, OP_WRITE_RESPONSE);
    ring_check_read(BASE0_LO, 32'h12345670);
    ring_check_read(BASE0_HI, 32'h000000AB);
    ring_check_read(BASE1_LO, 32'h89ABCDE0);
    ring_check_read(STRIDE, 32'h00001230);
    ring_check_read(AXI_CTRL, 32'h7);
    check(dut.u_stream_writer.cfg_base0 == 40'hAB12345670, "cfg_base0 at the stream writer");
    check(dut.u_stream_writer.cfg_base1 == 40'h1289ABCDE0, "cfg_base1 at the stream writer");
    check(dut.u_stream_writer.cfg_stride == 32'h1230, "cfg_stride at the stream writer");
    check(dut.u_stream_writer.cfg_max_burst == 4'h7, "cfg_max_burst at the stream writer");
    ring_expect(OP_WRITE, ID, 32'h1, OP_WRITE_ERROR);
    ring_expect(OP_WRITE, STATUS, 32'h1, OP_WRITE_ERROR);
    ring_expect(OP_WRITE, 8'h30, 32'h1, OP_WRITE_ERROR);
    ring_expect(OP_WRITE, 8'h05, 32'h1, OP_WRITE_ERROR);
    ring_expect(OP_READ, 8'h30, 32'h0, OP_READ_ERROR);
    ring_expect(OP_READ, 8'h06, 32'h0, OP_READ_ERROR);
    ring_expect(OP_READ, 8'hFC, 32'h0, OP_READ_ERROR);
    ring_check_read(ID, 32'h43414241);

    // Frames for other nodes and responses pass through
    $display("TEST ring forwarding");
    forwarded = 0;
    ring_send(frame(OP_READ, 4'h3, 8'h00, 32'h11));
    ring_send(frame(OP_WRITE, 4'h6, 8'h04, 32'h22));
    ring_send(frame(OP_READ_RESPONSE, NODE, 8'h00, 32'h33));
    ring_send(frame(OP_WRITE_ERROR, 4'h2, 8'h00, 32'h44));
    ring_send(frame(4'h0, NODE, 8'h00, 32'h55));
    ring_cycles(4);
    check(forwarded == 5, $sformatf("%0d frames forwarded, expected 5", forwarded));
    check(responses.size() == 0, "response to a frame for another node");

    // A second request while one is in flight gets an error at once
    $display("TEST ring busy");
    ring_send(frame(OP_WRITE, NODE, STRIDE, 32'h5550));
    ring_send(frame(OP_READ, NODE, ID, 32'h0));
    ring_send(frame(OP_WRITE, NODE, BASE1_HI, 32'h77));
    for (int i = 0; i < 3; i++) begin
      ring_wait_response(response, 100);
      case (response[39:32])
        ID: check(response[47:44] == OP_READ_ERROR, "busy read not refused");
        BASE1_HI: check(response[47:44] == OP_WRITE_ERROR, "busy write not refused");
        STRIDE: check(response[47:44] == OP_WRITE_RESPONSE, "first write not answered");
        default: check(1'b0, "response for an address not accessed");
      endcase
    end
    ring_check_read(STRIDE, 32'h5550);
    ring_check_read(BASE1_HI, 32'h12);

    // Forwarding goes on around an access
    ring_send(frame(OP_READ, NODE, BASE0_HI, 32'h0));
    ring_send(frame(OP_READ, 4'h7, 8'h00, 32'h66));
    ring_send(frame(OP_READ_RESPONSE, 4'h8, 8'h00, 32'h77));
    ring_wait_response(response, 100);
    check(response == frame(OP_READ_RESPONSE, NODE, BASE0_HI, 32'hAB), "read between forwarded frames");

    // Counters
    $display("TEST counters");
    dut.u_stream_writer.wr_error_on = 1'b1;
    core_cycles(10);
    #0.1;
    dut.u_stream_writer.wr_error_on = 1'b0;
    ring_check_read(WRITE_ERRORS, 32'd10);
    dut.u_row_encoder_0.force_rec_error = 1'b1;
    dut.u_row_encoder_1.force_rec_error = 1'b1;
    dut.u_row_encoder_2.force_rec_error = 1'b1;
    dut.u_row_encoder_3.force_rec_error = 1'b1;
    core_cycles(5);
    #0.1;
    dut.u_row_encoder_0.force_rec_error = 1'b0;
    dut.u_row_encoder_1.force_rec_error = 1'b0;
    dut.u_row_encoder_2.force_rec_error = 1'b0;
    dut.u_row_encoder_3.force_rec_error = 1'b0;
    ring_check_read(RECORD_ERRORS, 32'd20);
    dut.u_stream_writer.wr_error_on = 1'b1;
    core_cycles(66000);
    ring_check_read(WRITE_ERRORS, 32'hFFFF);
    dut.u_row_encoder_2.force_rec_error = 1'b1;
    dut.u_row_encoder_3.force_rec_error = 1'b1;
    core_cycles(33000);
    ring_check_read(RECORD_ERRORS, 32'hFFFF);
    fork
      ring_expect(OP_WRITE, WRITE_ERRORS, 32'h0, OP_WRITE_RESPONSE);
      begin
        @(posedge core_clk iff dut.commit);
        #0.1;
        check(dut.u_cfg_regs.write_errors == 16'd0, "increment won over a clearing write");
      end
    join
    dut.u_stream_writer.wr_error_on = 1'b0;
    fork
      ring_expect(OP_WRITE, RECORD_ERRORS, 32'h0, OP_WRITE_RESPONSE);
      begin
        @(posedge core_clk iff dut.commit);
        #0.1;
        check(dut.u_cfg_regs.record_errors == 16'd0, "increment won over a clearing write");
      end
    join
    dut.u_row_encoder_2.force_rec_error = 1'b0;
    dut.u_row_encoder_3.force_rec_error = 1'b0;
    ring_expect(OP_WRITE, WRITE_ERRORS, 32'hFFFFFFFF, OP_WRITE_RESPONSE);
    ring_expect(OP_WRITE, RECORD_ERRORS, 32'h1, OP_WRITE_RESPONSE);
    ring_check_read(WRITE_ERRORS, 32'd0);
    ring_check_read(RECORD_ERRORS, 32'd0);

    // Wavefront slice, commands late so that beats wait for them
    $display("TEST wavefront slice");
    add_slice(0, 7, 4);
    for (int step = 0; step < 18; step++)
      for (int row = 0; row < 8; row++)
        if (step - 2 * row >= 0 && step - 2 * row < 4)
          add_beat(row, 1'b1);
    command_delay = 40;
    hold_for_commands = 1'b0;
    forwards_before = forwards;
    run_stream("wavefront", 8, 0);
    command_delay = 0;
    hold_for_commands = 1'b1;
    check(forwards - forwards_before >= 6, "a waiting encoder did not take the save as it was written");
    check(handoff_expected > 50 && handoff_expected < 110, $sformatf("hand-off of %0d cycles", handoff_expected));
    ring_check_read(HANDOFF_MAX, 32'(handoff_expected));
    $display("FIGURE handoff_cycles %0d", handoff_expected);
    ring_expect(OP_WRITE, HANDOFF_MAX, 32'h0, OP_WRITE_RESPONSE);
    handoff_expected = 0;
    ring_check_read(HANDOFF_MAX, 32'h0);

    // Raster order, with malformed records counted
    $display("TEST raster slice");
    add_slice(8, 15, 3);
    add_raster(8, 15, 3);
    beats[4] = beat(9, 1'b1, 4'hF);
    beats[10] = beat(11, 1'b1, 4'hF);
    run_stream("raster", 8, 0);
    ring_check_read(RECORD_ERRORS, 32'd2);

    // Rule a: a row's first beat before its predecessor's second CTU. The
    // early beat still ends row 17's first CTU, so the last of row 17's
    // beats has no row left and is discarded too.
    $display("TEST order rule a");
    add_slice(16, 19, 4);
    add_beat(16, 1'b1);
    add_beat(17, 1'b1);
    add_beat(16, 1'b1);
    add_beat(17, 1'b1);
    add_beat(17, 1'b1);
    add_beat(16, 1'b1);
    add_beat(16, 1'b1);
    add_beat(17, 1'b1);
    add_beat(17, 1'b1);
    add_raster(18, 19, 4);
    run_stream("rule a", 4, 2);

    // Rule b: row r's first beat before all of row r-4. The early beat
    // still ends a CTU of row 24 once row 20 is done, so row 24's last beat
    // has no row left and is discarded too.
    $display("TEST order rule b");
    add_slice(20, 27, 4);
    for (int step = 0; step < 18; step++) begin
      for (int row = 20; row < 28; row++)
        if (step - 2 * (row - 20) >= 0 && step - 2 * (row - 20) < 4)
          add_beat(row, 1'b1);
      if (step == 2)
        add_beat(24, 1'b1);
    end
    run_stream("rule b", 8, 2);

    // Per-encoder rule across pictures: 135 rows, then row 0 of the next.
    // The early beat still ends a CTU of row 0 once row 132 is done, so
    // row 0's last beat has no CTU left and is discarded too.
    $display("TEST picture boundary");
    add_slice(0, 134, 2);
    add_slice(0, 3, 2);
    add_raster(0, 131, 2);
    add_beat(132, 1'b1);
    add_beat(0, 1'b1);
    add_beat(132, 1'b1);
    add_raster(0, 0, 2);
    add_raster(133, 134, 2);
    add_raster(1, 3, 2);
    run_stream("picture boundary", 139, 2);

    // A table row starts at once while another slice's row is held
    $display("TEST table start");
    add_slice(100, 103, 3);
    add_slice(104, 107, 3);
    add_raster(100, 107, 3);
    dut.u_row_encoder_3.pause = 1'b1;
    reads_before = sram_reads;
    begin
      int rows_before;
      int encoder_3_before;
      rows_before = rows_done();
      encoder_3_before = dut.u_row_encoder_3.rows_done;
      fork
        drive();
      join_none
      wait_rows(rows_before + 6, 20000);
      check(dut.u_row_encoder_3.rows_done == encoder_3_before, "held encoder finished a row");
      #0.1;
      dut.u_row_encoder_3.pause = 1'b0;
      wait_rows(rows_before + 8, 20000);
      wait (drivers_done);
    end
    check(sram_reads > reads_before, "a row that started late did not read the snapshot SRAM");
    core_cycles(100);
    check(stub_errors() == 0, "table start: stand-ins report errors");

    // A new slice's table row starts while an earlier row of another
    // encoder is held. Row 208's save waits until row 205 has read row
    // 204's snapshot, and the slices still open in command order.
    $display("TEST start order");
    add_slice(200, 205, 3);
    add_slice(206, 207, 3);
    add_slice(208, 209, 3);
    add_raster(200, 209, 3);
    dut.u_row_encoder_1.pause = 1'b1;
    begin
      int rows_before;
      int encoder_2_before;
      int slices_before;
      int blocked_before;
      bit early_start;
      rows_before = rows_done();
      encoder_2_before = dut.u_row_encoder_2.row_log.size();
      slices_before = dut.u_stream_writer.slice_log.size();
      blocked_before = blocked_saves;
      fork
        drive();
      join_none
      core_cycles(20000);
      early_start = 1'b0;
      for (int i = encoder_2_before; i < dut.u_row_encoder_2.row_log.size(); i++)
        early_start |= dut.u_row_encoder_2.row_log[i] == 206;
      check(early_start, "row 206 waited for the held rows of another encoder");
      check(blocked_saves > blocked_before, "row 208 saved before row 204's snapshot was read");
      #0.1;
      dut.u_row_encoder_1.pause = 1'b0;
      wait_rows(rows_before + 10, 20000);
      wait (drivers_done);
      check_slices(slices_before, '{200, 206, 208}, "start order");
    end
    core_cycles(100);
    check(stub_errors() == 0, "start order: stand-ins report errors");

    // Slices one CTU wide start every row from the tables, and a row of
    // 256 CTUs is coded with ctus 0
    $display("TEST narrow and wide rows");
    add_slice(120, 125, 1);
    add_raster(120, 125, 1);
    run_stream("one CTU wide", 6, 0);
    add_slice(128, 129, 0);
    add_raster(128, 129, 256);
    run_stream("256 CTUs wide", 2, 0);

    // Rows from the tables sent ahead of an unfinished row, each row its own
    // slice. Row 6 follows row 2 on encoder 2 and must start while row 1
    // still owes its second CTU, which the stream sends after it.
    $display("TEST table rows sent ahead");
    for (int row = 0; row < 7; row++)
      add_slice(row, row, 2);
    add_ctu(0, 2);
    add_ctu(0, 1);
    add_ctu(1, 3);
    add_ctu(2, 1);
    add_ctu(2, 2);
    add_ctu(6, 3);
    add_ctu(1, 1);
    add_ctu(6, 2);
    for (int row = 3; row < 6; row++) begin
      add_ctu(row, 1 + row % 3);
      add_ctu(row, 1 + (row + 1) % 3);
    end
    run_mixed("table rows sent ahead", 1'b1, 7, 0, '{0, 1, 2, 3, 4, 5, 6});

    // The same with a first CTU of row 6 longer than its encoder's FIFO
    $display("TEST long table row sent ahead");
    for (int row = 0; row < 7; row++)
      add_slice(row, row, 2);
    add_ctu(0, 2);
    add_ctu(0, 1);
    add_ctu(1, 3);
    add_ctu(2, 1);
    add_ctu(2, 2);
    add_ctu(6, 301);
    add_ctu(1, 1);
    add_ctu(6, 2);
    for (int row = 3; row < 6; row++) begin
      add_ctu(row, 1 + row % 3);
      add_ctu(row, 1 + (row + 1) % 3);
    end
    run_mixed("long table row sent ahead", 1'b1, 7, 0, '{0, 1, 2, 3, 4, 5, 6});

    // Two pictures of one slice each. Row 1 owes its third CTU while rows 2
    // to 4 go whole, then the next picture's row 0, whose save must wait
    // until row 5 has read row 4's snapshot.
    $display("TEST next picture sent ahead");
    add_slice(0, 5, 3);
    add_slice(0, 5, 3);
    add_ctu(0, 1);
    add_ctu(0, 2);
    add_ctu(1, 1);
    add_ctu(0, 1);
    add_ctu(1, 2);
    for (int row = 2; row < 5; row++)
      for (int ctu = 0; ctu < 3; ctu++)
        add_ctu(row, 1 + (row + ctu) % 2);
    for (int ctu = 0; ctu < 3; ctu++)
      add_ctu(0, 1 + ctu % 2);
    add_ctu(1, 1);
    for (int ctu = 0; ctu < 3; ctu++)
      add_ctu(5, 1 + ctu % 2);
    for (int row = 1; row < 6; row++)
      for (int ctu = 0; ctu < 3; ctu++)
        add_ctu(row, 1 + (row + ctu) % 2);
    run_mixed("next picture sent ahead", 1'b0, 12, 0, '{0, 0});

    // Beats of a row without a command are discarded at once
    $display("TEST row without a command");
    add_slice(0, 5, 2);
    add_raster(0, 4, 2);
    beats.push_back(beat(162, 1'b0, 4'h0));
    beats.push_back(beat(162, 1'b1, 4'h0));
    add_raster(5, 5, 2);
    run_mixed("row without a command", 1'b1, 6, 2, '{0});

    // A discarded single-beat CTU still ends its row's CTU, so that the next
    // picture's row 1 keeps its own beats
    $display("TEST discarded CTU end");
    begin
      int stand_ins_before;
      int beats_before;
      stand_ins_before = dut.u_row_encoder_1.stand_ins;
      beats_before = dut.u_row_encoder_1.beats_taken;
      add_slice(0, 1, 2);
      add_slice(0, 3, 2);
      add_beat(0, 1'b1);
      beats.push_back({8'd1, 7'd0, 1'b1, 64'd0, 4'h3, 60'd0});
      add_beat(0, 1'b1);
      add_beat(1, 1'b1);
      for (int step = 0; step < 10; step++)
        for (int row = 0; row < 4; row++)
          if (step - 2 * row >= 0 && step - 2 * row < 2)
            add_beat(row, 1'b1);
      run_mixed("discarded CTU end", 1'b1, 6, 1, '{0, 0});
      check(dut.u_row_encoder_1.stand_ins - stand_ins_before == 1, "discarded CTU end: no stand-in beat for the discarded CTU");
      check(dut.u_row_encoder_1.beats_taken - beats_before == 4, $sformatf("discarded CTU end: encoder 1 took %0d beats, expected 4",
                                                                        dut.u_row_encoder_1.beats_taken - beats_before));
    end

    // A CTU end discarded under rule b still ends a CTU of its row once the
    // row is its encoder's stream row. Row 4 gets one, and row 8 gets eight,
    // which stand for all its three CTUs, so its own beats are discarded
    // while row 9 is queued.
    $display("TEST queued CTU end");
    begin
      int stand_ins_before;
      int beats_before;
      stand_ins_before = dut.u_row_encoder_0.stand_ins;
      beats_before = dut.u_row_encoder_0.beats_taken;
      add_slice(0, 3, 2);
      add_slice(4, 4, 2);
      add_beat(0, 1'b1);
      beats.push_back({8'd4, 7'd0, 1'b1, 64'd0, 4'h3, 60'd0});
      add_beat(0, 1'b1);
      add_raster(1, 3, 2);
      add_beat(4, 1'b1);
      run_mixed("queued CTU end", 1'b1, 5, 1, '{0, 4});
      check(dut.u_row_encoder_0.stand_ins - stand_ins_before == 1, "queued CTU end: no stand-in beat for the discarded CTU end");
      check(dut.u_row_encoder_0.beats_taken - beats_before == 4, $sformatf("queued CTU end: encoder 0 took %0d beats, expected 4",
                                                                        dut.u_row_encoder_0.beats_taken - beats_before));

      stand_ins_before = dut.u_row_encoder_0.stand_ins;
      add_slice(4, 7, 2);
      add_slice(8, 8, 3);
      add_slice(9, 9, 1);
      add_beat(4, 1'b1);
      for (int i = 0; i < 8; i++)
        beats.push_back({8'd8, 7'd0, 1'b1, 64'd0, 4'h3, 60'd0});
      add_beat(4, 1'b1);
      add_raster(5, 7, 2);
      add_raster(8, 8, 3);
      add_raster(9, 9, 1);
      run_mixed("eight queued CTU ends", 1'b1, 6, 11, '{4, 8, 9});
      check(dut.u_row_encoder_0.stand_ins - stand_ins_before == 3, $sformatf("eight queued CTU ends: %0d stand-in beats, expected 3",
                                                                          dut.u_row_encoder_0.stand_ins - stand_ins_before));
    end

    // The writer keeps the first rows of 16 slices whose tables are owed.
    // Twenty one-row slices finish while it holds its tables, and the top
    // must hold the openings past the sixteenth until tables go out.
    $display("TEST slice places");
    begin
      int rows_before;
      int slices_before;
      int waited;
      rows_before = rows_done();
      slices_before = dut.u_stream_writer.slice_log.size();
      dut.u_stream_writer.hold_tables = 1'b1;
      dut.u_stream_writer.most_tables = 0;
      for (int row = 20; row < 40; row++)
        add_slice(row, row, 1);
      add_raster(20, 39, 1);
      fork
        drive();
      join_none
      waited = 0;
      while (rows_done() < rows_before + 18 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      core_cycles(200);
      check(dut.u_stream_writer.most_tables <= 16, $sformatf("slice places: %0d tables owed at once, the writer keeps 16",
                                                             dut.u_stream_writer.most_tables));
      #0.1;
      dut.u_stream_writer.hold_tables = 1'b0;
      wait_rows(rows_before + 20, 20000);
      wait (drivers_done);
      core_cycles(100);
      check(dut.u_stream_writer.slice_log.size() - slices_before == 20, $sformatf("slice places: %0d slices opened, expected 20",
                                                                               dut.u_stream_writer.slice_log.size() - slices_before));
      check(stub_errors() == 0, "slice places: stand-ins report errors");
      $display("slice places: at most %0d tables owed", dut.u_stream_writer.most_tables);
    end

    // Saturation of the hand-off time and the order error count
    $display("TEST saturation");
    dut.u_row_encoder_1.first_bin_delay = 70000;
    add_slice(140, 141, 2);
    add_raster(140, 141, 2);
    run_stream("long hand-off", 2, 0);
    dut.u_row_encoder_1.first_bin_delay = 0;
    ring_check_read(HANDOFF_MAX, 32'hFFFF);
    fork
      ring_expect(OP_WRITE, HANDOFF_MAX, 32'h0, OP_WRITE_RESPONSE);
      begin
        @(posedge core_clk iff dut.commit);
        #0.1;
        check(dut.handoff_max == 16'd0, "hand-off maximum kept over a clearing write");
      end
    join
    ring_expect(OP_WRITE, ORDER_ERRORS, 32'h0, OP_WRITE_RESPONSE);
    add_slice(144, 145, 3);
    add_beat(144, 1'b1);
    repeat (65540)
      add_beat(145, 1'b1);
    add_raster(144, 144, 2);
    add_raster(145, 145, 3);
    run_stream("order error saturation", 2, 65535);
    ring_check_read(ORDER_ERRORS, 32'hFFFF);
    ring_expect(OP_WRITE, ORDER_ERRORS, 32'h0, OP_WRITE_RESPONSE);
    ring_check_read(ORDER_ERRORS, 32'h0);

    // Status queue under a stalled sequencer
    $display("TEST status backpressure");
    seq_sts_ready = 1'b0;
    dut.u_stream_writer.done_gap = 0;
    add_slice(40, 51, 2);
    add_raster(40, 51, 2);
    begin
      int status_before;
      int rows_before;
      status_before = status_count;
      rows_before = rows_done();
      drive();
      wait_rows(rows_before + 12, 20000);
      core_cycles(300);
      check(dut.u_status_queue.count <= 4'd8, "status queue overflow");
      check(dut.u_stream_writer.done_fifo.size() > 0, "completions not held back by the credit");
      check(!dut.u_stream_writer.in_done_ready, "credit high with the queue nearly full");
      repeat (400) begin
        @(posedge core_clk);
        #0.1;
        seq_sts_ready = $urandom_range(0, 5) == 0;
      end
      seq_sts_ready = 1'b1;
      core_cycles(200);
      check(status_count - status_before == 12, $sformatf("%0d status after backpressure, expected 12", status_count - status_before));
      dut.u_stream_writer.done_gap = 1;
    end

    // Accesses during a core reset get errors, and forwarding goes on
    $display("TEST core reset");
    ring_expect(OP_WRITE, BASE0_LO, 32'hCAFE0000, OP_WRITE_RESPONSE);
    #0.1;
    core_rst_n = 1'b0;
    ring_cycles(6);
    forwarded = 0;
    ring_expect(OP_READ, ID, 32'h0, OP_READ_ERROR);
    ring_expect(OP_WRITE, BASE0_LO, 32'h1, OP_WRITE_ERROR);
    ring_send(frame(OP_READ, 4'h1, 8'h00, 32'h0));
    ring_cycles(3);
    check(forwarded == 1, "no forwarding during a core reset");
    #0.1;
    core_rst_n = 1'b1;
    ring_cycles(1);
    ring_access(OP_READ, ID, 32'h0, response);
    check(response[47:44] == OP_READ_RESPONSE || response[47:44] == OP_READ_ERROR, "first access after a core reset");
    ring_cycles(4);
    ring_check_read(BASE0_LO, 32'h0);
    ring_check_read(AXI_CTRL, 32'hF);

    // NoC reset alone resets the core side too
    $display("TEST noc reset");
    ring_expect(OP_WRITE, STRIDE, 32'h40, OP_WRITE_RESPONSE);
    #0.1;
    noc_rst_n = 1'b0;
    #40;
    noc_rst_n = 1'b1;
    ring_cycles(6);
    ring_check_read(STRIDE, 32'h0);

    // Core reset in each phase of a write
    $display("TEST core reset in mid-access");
    for (int offset = 0; offset < 48; offset++) begin
      ring_send(frame(OP_WRITE, NODE, BASE1_LO, 32'h1000 + offset * 16));
      core_cycles(offset);
      core_reset_pulse();
      ring_wait_response(response, 100);
      check(response[47:44] == OP_WRITE_RESPONSE || response[47:44] == OP_WRITE_ERROR, "write hit by a core reset not answered");
      ring_cycles(6);
      ring_check_read(BASE1_LO, 32'h0);
    end

    // A read hit by a core reset gets an error or the data from before the
    // reset, since the core performs no access while it is in reset.
    // AXI_CTRL holds 7 before each reset and 0xF after it.
    $display("TEST core reset in mid-read");
    begin
      int data_count;
      int error_count;
      data_count = 0;
      error_count = 0;
      for (int offset = 0; offset < 48; offset++) begin
        ring_expect(OP_WRITE, AXI_CTRL, 32'h7, OP_WRITE_RESPONSE);
        ring_send(frame(OP_READ, NODE, AXI_CTRL, 32'h0));
        core_cycles(offset);
        core_reset_pulse();
        ring_wait_response(response, 100);
        if (response[47:44] == OP_READ_RESPONSE) begin
          data_count++;
          check(response[31:0] == 32'h7, $sformatf("read of AXI_CTRL hit by a core reset %0d core cycles after it was sent gives %h, expected 7 from before the reset",
                                                   offset, response[31:0]));
        end else begin
          error_count++;
          check(response[47:44] == OP_READ_ERROR, $sformatf("read hit by a core reset answered with opcode %h", response[47:44]));
        end
        ring_cycles(6);
        ring_check_read(AXI_CTRL, 32'hF);
      end
      check(data_count > 0 && error_count > 0, "the reads hit by a core reset did not meet both sides of the reset's start");
      $display("reads hit by a core reset: %0d with data, %0d with an error", data_count, error_count);
    end

    // Ring reset in each phase of a write drops it, and the core side recovers
    $display("TEST ring reset in mid-access");
    ring_expect(OP_WRITE, BASE1_HI, 32'h0, OP_WRITE_RESPONSE);
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] previous;
      ring_read(BASE1_HI, previous);
      ring_send(frame(OP_WRITE, NODE, BASE1_HI, 32'(offset + 1)));
      ring_cycles(offset);
      ring_reset_pulse();
      ring_cycles(3);
      responses.delete();
      ring_read(BASE1_HI, value);
      check(value == previous || value == 32'(offset + 1), $sformatf("BASE1_HI is %h after a ring reset", value));
    end

    // Ring reset leaves the core encoding with its configuration
    $display("TEST ring reset during encoding");
    ring_expect(OP_WRITE, BASE0_HI, 32'h5A, OP_WRITE_RESPONSE);
    add_slice(60, 67, 4);
    add_raster(60, 67, 4);
    begin
      int rows_before;
      rows_before = rows_done();
      fork
        drive();
      join_none
      core_cycles(50);
      #0.1;
      ring_rst_n = 1'b0;
      core_cycles(400);
      #0.1;
      ring_rst_n = 1'b1;
      wait_rows(rows_before + 8, 20000);
      wait (drivers_done);
    end
    check(dut.u_stream_writer.cfg_base0[39:32] == 8'h5A, "configuration changed by a ring reset");
    ring_cycles(2);
    ring_check_read(BASE0_HI, 32'h5A);

    // The input ports stay closed while the write port drains
    $display("TEST drain after a core reset");
    dut.u_stream_writer.drain_cycles = 80;
    core_reset_pulse();
    wait (se_tready);
    check(dut.u_stream_writer.drain_busy == 1'b0, "input ready before the drain ended");
    dut.u_stream_writer.drain_cycles = 0;
    add_slice(70, 73, 2);
    add_raster(70, 73, 2);
    run_stream("after drain", 4, 0);

    // Reads that start in the ring cycles after a core reset ends get their
    // register's data or a read error, one response each. The release falls
    // in each of the eight core-clock phases of a ring cycle, and the read
    // starts 0 to 7 ring cycles after it. ID and AXI_CTRL (0xF after reset)
    // alternate, so that a response left over from an earlier read shows.
    $display("TEST reads around the end of a core reset");
    begin
      int data_count;
      int error_count;
      int latest_error;
      data_count = 0;
      error_count = 0;
      latest_error = -1;
      for (int offset = 0; offset < 64; offset++) begin
        logic [7:0] addr;
        logic [31:0] expected;
        addr = offset % 2 == 0 ? ID : AXI_CTRL;
        expected = offset % 2 == 0 ? 32'h43414241 : 32'hF;
        @(posedge ring_clk);
        #0.1;
        core_rst_n = 1'b0;
        ring_cycles(5);
        #(1.25 * (offset % 8));
        core_rst_n = 1'b1;
        ring_cycles(offset / 8);
        ring_access(OP_READ, addr, 32'h0, response);
        if (response[47:44] == OP_READ_RESPONSE) begin
          data_count++;
          check(response[31:0] == expected, $sformatf("read of %h %0d ring cycles after a core reset gives %h, expected %h",
                                                      addr, offset / 8, response[31:0], expected));
        end else begin
          error_count++;
          latest_error = offset / 8;
          check(response[47:44] == OP_READ_ERROR, $sformatf("read of %h after a core reset answered with opcode %h", addr, response[47:44]));
        end
        ring_cycles(8);
        check(responses.size() == 0, "a second response to a read after a core reset");
        responses.delete();
      end
      check(data_count > 0 && error_count > 0, "the reads did not meet both sides of the end of the core reset");
      $display("reads after a core reset: %0d with data, %0d with an error, the latest error %0d ring cycles after the release",
               data_count, error_count, latest_error);
      ring_check_read(ID, 32'h43414241);
    end

    // Core and ring reset together, then traffic at once
    $display("TEST both resets");
    fork
      core_reset_pulse();
      ring_reset_pulse();
    join
    ring_send(frame(OP_READ, NODE, ID, 32'h0));
    ring_cycles(20);
    check(responses.size() == 0, "frame taken while the ring node was still in reset");
    responses.delete();
    ring_access(OP_READ, ID, 32'h0, response);
    check(response[47:44] == OP_READ_RESPONSE || response[47:44] == OP_READ_ERROR, "first access after both resets");
    ring_cycles(4);
    ring_check_read(ID, 32'h43414241);
    add_slice(80, 83, 2);
    add_raster(80, 83, 2);
    run_stream("after both resets", 4, 0);

    check(stub_errors() == 0, "stand-ins report errors");
    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("BENCH FAIL");
    $error("timeout");
    $finish;
  end

endmodule
