// CABAC encoder array
module cabac_array
  import cabac_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         noc_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out,

  // Syntax-element stream
  input  logic         se_tvalid,
  output logic         se_tready,
  input  logic [127:0] se_tdata,
  input  logic         se_tlast,
  input  logic [7:0]   se_tuser,

  // Memory write port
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

  // Entry points
  output logic         ep_valid,
  input  logic         ep_ready,
  output logic [31:0]  ep_data,
  output logic         ep_last,

  // Row-start commands and row status
  input  logic         seq_cmd_valid,
  output logic         seq_cmd_ready,
  input  logic [7:0]   seq_cmd_row,
  input  logic [8:0]   seq_cmd_ctus,
  input  logic [5:0]   seq_cmd_qp,
  input  logic [1:0]   seq_cmd_init_type,
  input  logic         seq_cmd_slice_first,
  input  logic         seq_cmd_slice_last,
  input  logic         seq_cmd_buffer,
  output logic         seq_sts_valid,
  input  logic         seq_sts_ready,
  output logic [7:0]   seq_sts_row,
  output logic [31:0]  seq_sts_bytes,
  output logic         seq_sts_error,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  input  logic [3:0]   ring_in_id,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  // Resets
  logic       core_reset;
  logic [3:0] encoder_rst_n;
  logic       writer_core_rst_n;
  logic       writer_noc_rst_n;
  logic       ring_reset;

  reset_tree u_reset_tree (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .noc_rst_n(noc_rst_n),
    .core_reset(core_reset),
    .encoder_rst_n(encoder_rst_n),
    .writer_core_rst_n(writer_core_rst_n),
    .writer_noc_rst_n(writer_noc_rst_n)
  );

  // Tie the top's chain outputs low until the flow stitches chains 48 to 55
  assign scan_out[55:48] = '0;

  // Encoder side of the hub, after the route registers
  logic [3:0]   re_se_valid;
  logic [127:0] re_se_data [4];
  logic [3:0]   re_row_start;
  logic [27:0]  re_row_fields [4];
  logic [3:0]   re_snap_grant;
  logic [3:0]   re_load_valid;
  logic [33:0]  re_load_word [4];
  logic [3:0]   re_bs_ready;

  logic [3:0]   re_se_ready;
  logic [3:0]   re_row_done;
  logic [3:0]   re_snap_req;
  logic [3:0]   re_snap_valid;
  logic [33:0]  re_snap_word [4];
  logic [3:0]   re_bs_valid;
  logic [34:0]  re_bs_word [4];
  logic [3:0]   re_rec_error;
  logic [3:0]   re_mark_ctu2;
  logic [3:0]   re_mark_first_bin;

  // Hub side
  logic [3:0]   hub_se_ready;
  logic [3:0]   hub_row_done;
  logic [3:0]   hub_snap_req;
  logic [3:0]   hub_snap_valid;
  logic [33:0]  hub_snap_word [4];
  logic [3:0]   hub_rec_error;
  logic [3:0]   hub_mark_ctu2;
  logic [3:0]   hub_mark_first_bin;
  logic [3:0]   hub_snap_grant;
  logic [3:0]   hub_load_valid;
  logic [33:0]  hub_load_word [4];

  // Stream writer side
  logic [3:0]   sw_bs_valid;
  logic [127:0] sw_bs_data;
  logic [7:0]   sw_bs_bytes;
  logic [3:0]   sw_bs_last;
  logic [3:0]   sw_bs_ready;
  logic [3:0]   sw_row_valid;
  logic [43:0]  sw_row_fields;
  logic         sw_slice_valid;
  logic [7:0]   sw_slice_row;
  logic         sw_done_valid;
  logic [7:0]   sw_done_row;
  logic [31:0]  sw_done_bytes;
  logic         sw_done_error;
  logic         sw_done_ready;
  logic         sw_wr_error;
  logic         sw_drain_busy;
  logic [39:0]  cfg_base0;
  logic [39:0]  cfg_base1;
  logic [31:0]  cfg_stride;
  logic [3:0]   cfg_max_burst;

  // Row encoders
  row_encoder u_row_encoder_0 (
    .core_clk(core_clk),
    .core_rst_n(encoder_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:0]),
    .scan_out(scan_out[9:0]),
    .se_valid(re_se_valid[0]),
    .se_data(re_se_data[0]),
    .se_ready(re_se_ready[0]),
    .row_start(re_row_start[0]),
    .row_number(re_row_fields[0][7:0]),
    .row_ctus(re_row_fields[0][16:8]),
    .row_qp(re_row_fields[0][22:17]),
    .row_init_type(re_row_fields[0][24:23]),
    .row_from_tables(re_row_fields[0][25]),
    .row_save(re_row_fields[0][26]),
    .row_slice_last(re_row_fields[0][27]),
    .row_done(re_row_done[0]),
    .snap_req(re_snap_req[0]),
    .snap_grant(re_snap_grant[0]),
    .snap_valid(re_snap_valid[0]),
    .snap_addr(re_snap_word[0][33:28]),
    .snap_data(re_snap_word[0][27:0]),
    .load_valid(re_load_valid[0]),
    .load_addr(re_load_word[0][33:28]),
    .load_data(re_load_word[0][27:0]),
    .bs_valid(re_bs_valid[0]),
    .bs_data(re_bs_word[0][31:0]),
    .bs_bytes(re_bs_word[0][33:32]),
    .bs_last(re_bs_word[0][34]),
    .bs_ready(re_bs_ready[0]),
    .rec_error(re_rec_error[0]),
    .mark_ctu2(re_mark_ctu2[0]),
    .mark_first_bin(re_mark_first_bin[0])
  );

  row_encoder u_row_encoder_1 (
    .core_clk(core_clk),
    .core_rst_n(encoder_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:10]),
    .scan_out(scan_out[19:10]),
    .se_valid(re_se_valid[1]),
    .se_data(re_se_data[1]),
    .se_ready(re_se_ready[1]),
    .row_start(re_row_start[1]),
    .row_number(re_row_fields[1][7:0]),
    .row_ctus(re_row_fields[1][16:8]),
    .row_qp(re_row_fields[1][22:17]),
    .row_init_type(re_row_fields[1][24:23]),
    .row_from_tables(re_row_fields[1][25]),
    .row_save(re_row_fields[1][26]),
    .row_slice_last(re_row_fields[1][27]),
    .row_done(re_row_done[1]),
    .snap_req(re_snap_req[1]),
    .snap_grant(re_snap_grant[1]),
    .snap_valid(re_snap_valid[1]),
    .snap_addr(re_snap_word[1][33:28]),
    .snap_data(re_snap_word[1][27:0]),
    .load_valid(re_load_valid[1]),
    .load_addr(re_load_word[1][33:28]),
    .load_data(re_load_word[1][27:0]),
    .bs_valid(re_bs_valid[1]),
    .bs_data(re_bs_word[1][31:0]),
    .bs_bytes(re_bs_word[1][33:32]),
    .bs_last(re_bs_word[1][34]),
    .bs_ready(re_bs_ready[1]),
    .rec_error(re_rec_error[1]),
    .mark_ctu2(re_mark_ctu2[1]),
    .mark_first_bin(re_mark_first_bin[1])
  );

  row_encoder u_row_encoder_2 (
    .core_clk(core_clk),
    .core_rst_n(encoder_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[29:20]),
    .scan_out(scan_out[29:20]),
    .se_valid(re_se_valid[2]),
    .se_data(re_se_data[2]),
    .se_ready(re_se_ready[2]),
    .row_start(re_row_start[2]),
    .row_number(re_row_fields[2][7:0]),
    .row_ctus(re_row_fields[2][16:8]),
    .row_qp(re_row_fields[2][22:17]),
    .row_init_type(re_row_fields[2][24:23]),
    .row_from_tables(re_row_fields[2][25]),
    .row_save(re_row_fields[2][26]),
    .row_slice_last(re_row_fields[2][27]),
    .row_done(re_row_done[2]),
    .snap_req(re_snap_req[2]),
    .snap_grant(re_snap_grant[2]),
    .snap_valid(re_snap_valid[2]),
    .snap_addr(re_snap_word[2][33:28]),
    .snap_data(re_snap_word[2][27:0]),
    .load_valid(re_load_valid[2]),
    .load_addr(re_load_word[2][33:28]),
    .load_data(re_load_word[2][27:0]),
    .bs_valid(re_bs_valid[2]),
    .bs_data(re_bs_word[2][31:0]),
    .bs_bytes(re_bs_word[2][33:32]),
    .bs_last(re_bs_word[2][34]),
    .bs_ready(re_bs_ready[2]),
    .rec_error(re_rec_error[2]),
    .mark_ctu2(re_mark_ctu2[2]),
    .mark_first_bin(re_mark_first_bin[2])
  );

  row_encoder u_row_encoder_3 (
    .core_clk(core_clk),
    .core_rst_n(encoder_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[39:30]),
    .scan_out(scan_out[39:30]),
    .se_valid(re_se_valid[3]),
    .se_data(re_se_data[3]),
    .se_ready(re_se_ready[3]),
    .row_start(re_row_start[3]),
    .row_number(re_row_fields[3][7:0]),
    .row_ctus(re_row_fields[3][16:8]),
    .row_qp(re_row_fields[3][22:17]),
    .row_init_type(re_row_fields[3][24:23]),
    .row_from_tables(re_row_fields[3][25]),
    .row_save(re_row_fields[3][26]),
    .row_slice_last(re_row_fields[3][27]),
    .row_done(re_row_done[3]),
    .snap_req(re_snap_req[3]),
    .snap_grant(re_snap_grant[3]),
    .snap_valid(re_snap_valid[3]),
    .snap_addr(re_snap_word[3][33:28]),
    .snap_data(re_snap_word[3][27:0]),
    .load_valid(re_load_valid[3]),
    .load_addr(re_load_word[3][33:28]),
    .load_data(re_load_word[3][27:0]),
    .bs_valid(re_bs_valid[3]),
    .bs_data(re_bs_word[3][31:0]),
    .bs_bytes(re_bs_word[3][33:32]),
    .bs_last(re_bs_word[3][34]),
    .bs_ready(re_bs_ready[3]),
    .rec_error(re_rec_error[3]),
    .mark_ctu2(re_mark_ctu2[3]),
    .mark_first_bin(re_mark_first_bin[3])
  );

  // Stream writer
  stream_writer u_stream_writer (
    .core_clk(core_clk),
    .core_rst_n(writer_core_rst_n),
    .noc_rst_n(writer_noc_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40]),
    .bs_valid(sw_bs_valid),
    .bs_data(sw_bs_data),
    .bs_bytes(sw_bs_bytes),
    .bs_last(sw_bs_last),
    .bs_ready(sw_bs_ready),
    .row_valid(sw_row_valid),
    .row_number(sw_row_fields[31:0]),
    .row_slice_first(sw_row_fields[35:32]),
    .row_slice_last(sw_row_fields[39:36]),
    .row_buffer(sw_row_fields[43:40]),
    .slice_valid(sw_slice_valid),
    .slice_row(sw_slice_row),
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
    .done_valid(sw_done_valid),
    .done_row(sw_done_row),
    .done_bytes(sw_done_bytes),
    .done_error(sw_done_error),
    .done_ready(sw_done_ready),
    .wr_error(sw_wr_error),
    .drain_busy(sw_drain_busy)
  );

  // Route registers between the hub and each encoder
  logic [3:0]   hub_se_valid;
  logic [127:0] hub_se_data;
  logic [3:0]   hub_row_start;
  logic [29:0]  hub_row_entry [4];

  for (genvar k = 0; k < 4; k++) begin : g_route

    pipe_stage #(
      .CTRL_WIDTH(4),
      .DATA_WIDTH(190)
    ) u_to_encoder (
      .clk(core_clk),
      .rst(core_reset),
      .in_ctrl({hub_se_valid[k], hub_row_start[k], hub_snap_grant[k], hub_load_valid[k]}),
      .in_data({hub_se_data, hub_row_entry[k][27:0], hub_load_word[k]}),
      .out_ctrl({re_se_valid[k], re_row_start[k], re_snap_grant[k], re_load_valid[k]}),
      .out_data({re_se_data[k], re_row_fields[k], re_load_word[k]})
    );

    pipe_stage #(
      .CTRL_WIDTH(7),
      .DATA_WIDTH(34)
    ) u_from_encoder (
      .clk(core_clk),
      .rst(core_reset),
      .in_ctrl({re_se_ready[k], re_row_done[k], re_snap_req[k], re_snap_valid[k], re_rec_error[k], re_mark_ctu2[k], re_mark_first_bin[k]}),
      .in_data(re_snap_word[k]),
      .out_ctrl({hub_se_ready[k], hub_row_done[k], hub_snap_req[k], hub_snap_valid[k], hub_rec_error[k], hub_mark_ctu2[k], hub_mark_first_bin[k]}),
      .out_data(hub_snap_word[k])
    );

    // Substream words go straight to the stream writer over their own route
    pipe_stage #(
      .CTRL_WIDTH(1),
      .DATA_WIDTH(35)
    ) u_bs_word (
      .clk(core_clk),
      .rst(core_reset),
      .in_ctrl(re_bs_valid[k]),
      .in_data(re_bs_word[k]),
      .out_ctrl(sw_bs_valid[k]),
      .out_data({sw_bs_last[k], sw_bs_bytes[2*k +: 2], sw_bs_data[32*k +: 32]})
    );
  end

  // Register the substream credits on their way to the encoders
  always_ff @(posedge core_clk) begin
    if (core_reset)
      re_bs_ready <= '0;
    else
      re_bs_ready <= sw_bs_ready;
  end

  // Send row starts and slice openings to the stream writer
  logic [43:0] hub_row_fields;
  logic        hub_slice_valid;
  logic [7:0]  hub_slice_row;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hub_row_fields[8*k +: 8] = hub_row_entry[k][7:0];
      hub_row_fields[32+k] = hub_row_entry[k][28];
      hub_row_fields[36+k] = hub_row_entry[k][27];
      hub_row_fields[40+k] = hub_row_entry[k][29];
    end
  end

  pipe_stage #(
    .CTRL_WIDTH(5),
    .DATA_WIDTH(52)
  ) u_to_writer (
    .clk(core_clk),
    .rst(core_reset),
    .in_ctrl({hub_slice_valid, hub_row_start}),
    .in_data({hub_slice_row, hub_row_fields}),
    .out_ctrl({sw_slice_valid, sw_row_valid}),
    .out_data({sw_slice_row, sw_row_fields})
  );

  // Status from the stream writer. The drain flag travels without reset,
  // so that the hub sees it in the first cycle after its own reset.
  logic        hub_done_valid;
  logic [7:0]  hub_done_row;
  logic [31:0] hub_done_bytes;
  logic        hub_done_error;
  logic        hub_done_ready;
  logic        hub_wr_error;
  logic        hub_drain_busy;

  pipe_stage #(
    .CTRL_WIDTH(2),
    .DATA_WIDTH(42)
  ) u_from_writer (
    .clk(core_clk),
    .rst(core_reset),
    .in_ctrl({sw_done_valid, sw_wr_error}),
    .in_data({sw_drain_busy, sw_done_error, sw_done_row, sw_done_bytes}),
    .out_ctrl({hub_done_valid, hub_wr_error}),
    .out_data({hub_drain_busy, hub_done_error, hub_done_row, hub_done_bytes})
  );

  always_ff @(posedge core_clk) begin
    if (core_reset)
      sw_done_ready <= 1'b0;
    else
      sw_done_ready <= hub_done_ready;
  end

  // Keep the input ports closed while the write port drains
  logic port_enable;

  assign port_enable = !hub_drain_busy;

  // Register the end of each entry-point table
  logic table_done;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      table_done <= 1'b0;
    else
      table_done <= ep_valid && ep_ready && ep_last;
  end

  // Row-start queue
  logic [3:0]  stream_offer;
  logic [2:0]  stream_index [4];
  logic [29:0] stream_entry [4];
  logic [2:0]  stream_owed [4];
  logic [3:0]  stream_take;
  logic        owe_end;
  logic [7:0]  owe_row;
  logic [3:0]  ctu2_mark;
  logic [3:0]  beats_mark;
  logic [2:0]  mark_index [4];
  logic [7:0]  above_sent;
  logic        command_due;
  logic [3:0]  start_offer;
  logic [2:0]  start_index [4];
  logic [29:0] start_entry [4];
  logic [3:0]  start_take;
  logic [3:0]  open_start;
  logic [2:0]  open_index [4];

  row_queue u_row_queue (
    .clk(core_clk),
    .rst(core_reset),
    .enable(port_enable),
    .cmd_valid(seq_cmd_valid),
    .cmd_ready(seq_cmd_ready),
    .cmd_row(seq_cmd_row),
    .cmd_ctus(seq_cmd_ctus),
    .cmd_qp(seq_cmd_qp),
    .cmd_init_type(seq_cmd_init_type),
    .cmd_slice_first(seq_cmd_slice_first),
    .cmd_slice_last(seq_cmd_slice_last),
    .cmd_buffer(seq_cmd_buffer),
    .stream_offer(stream_offer),
    .stream_index(stream_index),
    .stream_entry(stream_entry),
    .stream_owed(stream_owed),
    .stream_take(stream_take),
    .owe_end(owe_end),
    .owe_row(owe_row),
    .ctu2_mark(ctu2_mark),
    .beats_mark(beats_mark),
    .mark_index(mark_index),
    .above_sent(above_sent),
    .command_due(command_due),
    .start_offer(start_offer),
    .start_index(start_index),
    .start_entry(start_entry),
    .start_take(start_take),
    .open_start(open_start),
    .open_index(open_index),
    .slice_valid(hub_slice_valid),
    .slice_row(hub_slice_row),
    .table_done(table_done)
  );

  // Syntax-element distributor
  logic order_error;

  se_distributor u_se_distributor (
    .clk(core_clk),
    .rst(core_reset),
    .enable(port_enable),
    .se_tvalid(se_tvalid),
    .se_tready(se_tready),
    .se_tdata(se_tdata),
    .se_tlast(se_tlast),
    .se_tuser(se_tuser),
    .offer_valid(stream_offer),
    .offer_index(stream_index),
    .offer_entry(stream_entry),
    .offer_owed(stream_owed),
    .offer_take(stream_take),
    .owe_end(owe_end),
    .owe_row(owe_row),
    .above_sent(above_sent),
    .command_due(command_due),
    .ctu2_mark(ctu2_mark),
    .beats_mark(beats_mark),
    .slot_index(mark_index),
    .credit(hub_se_ready),
    .beat_valid(hub_se_valid),
    .beat_data(hub_se_data),
    .order_error(order_error)
  );

  // Dependency scoreboard
  logic [3:0] loader_ready;
  logic [3:0] loader_start;
  logic [3:0] store_empty;
  logic [3:0] coding_save;

  dep_scoreboard u_dep_scoreboard (
    .clk(core_clk),
    .rst(core_reset),
    .offer_valid(start_offer),
    .offer_index(start_index),
    .offer_entry(start_entry),
    .offer_take(start_take),
    .open_start(open_start),
    .open_index(open_index),
    .row_done(hub_row_done),
    .coding_save(coding_save),
    .loader_ready(loader_ready),
    .loader_start(loader_start),
    .row_start(hub_row_start),
    .row_entry(hub_row_entry)
  );

  // Snapshot stores, store k written by encoder k and read by encoder k+1
  logic        snapshot_ce [4];
  logic        snapshot_we [4];
  logic [5:0]  snapshot_addr [4];
  logic [27:0] snapshot_wdata [4];
  logic [27:0] snapshot_rdata [4];

  for (genvar k = 0; k < 4; k++) begin : g_snapshot
    snapshot_store u_snapshot_store (
      .clk(core_clk),
      .rst(core_reset),
      .snap_req(hub_snap_req[k]),
      .snap_valid(hub_snap_valid[k]),
      .snap_addr(hub_snap_word[k][33:28]),
      .snap_data(hub_snap_word[k][27:0]),
      .snap_grant(hub_snap_grant[k]),
      .loader_ready(loader_ready[(k + 1) % 4]),
      .loader_start(loader_start[k]),
      .empty(store_empty[k]),
      .load_valid(hub_load_valid[(k + 1) % 4]),
      .load_addr(hub_load_word[(k + 1) % 4][33:28]),
      .load_data(hub_load_word[(k + 1) % 4][27:0]),
      .sram_ce(snapshot_ce[k]),
      .sram_we(snapshot_we[k]),
      .sram_addr(snapshot_addr[k]),
      .sram_wdata(snapshot_wdata[k]),
      .sram_rdata(snapshot_rdata[k])
    );
  end

  sram_64x28 u_snapshot_0 (
    .clk(core_clk),
    .ce(snapshot_ce[0]),
    .we(snapshot_we[0]),
    .addr(snapshot_addr[0]),
    .wdata(snapshot_wdata[0]),
    .rdata(snapshot_rdata[0])
  );

  sram_64x28 u_snapshot_1 (
    .clk(core_clk),
    .ce(snapshot_ce[1]),
    .we(snapshot_we[1]),
    .addr(snapshot_addr[1]),
    .wdata(snapshot_wdata[1]),
    .rdata(snapshot_rdata[1])
  );

  sram_64x28 u_snapshot_2 (
    .clk(core_clk),
    .ce(snapshot_ce[2]),
    .we(snapshot_we[2]),
    .addr(snapshot_addr[2]),
    .wdata(snapshot_wdata[2]),
    .rdata(snapshot_rdata[2])
  );

  sram_64x28 u_snapshot_3 (
    .clk(core_clk),
    .ce(snapshot_ce[3]),
    .we(snapshot_we[3]),
    .addr(snapshot_addr[3]),
    .wdata(snapshot_wdata[3]),
    .rdata(snapshot_rdata[3])
  );

  // Hand-off monitor. An encoder waits for a hand-off only while the
  // encoder before it codes the row whose save it will take, which is the
  // row that saves, because saves and loads pair up in command order.
  logic [3:0]  handoff_waiting;
  logic        handoff_clear;
  logic [15:0] handoff_max;

  always_comb begin
    for (int k = 0; k < 4; k++)
      handoff_waiting[k] = loader_ready[k] && store_empty[(k + 3) % 4] && coding_save[(k + 3) % 4];
  end

  handoff_monitor u_handoff_monitor (
    .clk(core_clk),
    .rst(core_reset),
    .clear(handoff_clear),
    .mark_ctu2(hub_mark_ctu2),
    .mark_first_bin(hub_mark_first_bin),
    .waiting(handoff_waiting),
    .handoff_max(handoff_max)
  );

  // Row status
  status_queue u_status_queue (
    .clk(core_clk),
    .rst(core_reset),
    .done_valid(hub_done_valid),
    .done_row(hub_done_row),
    .done_bytes(hub_done_bytes),
    .done_error(hub_done_error),
    .done_ready(hub_done_ready),
    .sts_valid(seq_sts_valid),
    .sts_ready(seq_sts_ready),
    .sts_row(seq_sts_row),
    .sts_bytes(seq_sts_bytes),
    .sts_error(seq_sts_error)
  );

  // Register ring node and its crossing to the core
  logic        access_start;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        access_busy;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        core_in_reset;
  logic        commit;
  logic [7:0]  commit_addr;
  logic [31:0] commit_wdata;
  logic        commit_write;
  logic [31:0] commit_rdata;
  logic        commit_error;

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_id(ring_in_id),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_start(access_start),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_write(access_write),
    .access_busy(access_busy),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .held_addr(commit_addr),
    .held_wdata(commit_wdata),
    .held_write(commit_write),
    .core_in_reset(core_in_reset)
  );

  ring_crossing u_ring_crossing (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .access_start(access_start),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_write(access_write),
    .access_busy(access_busy),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .core_in_reset(core_in_reset),
    .commit(commit),
    .commit_addr(commit_addr),
    .commit_wdata(commit_wdata),
    .commit_write(commit_write),
    .commit_rdata(commit_rdata),
    .commit_error(commit_error)
  );

  // Configuration registers
  cfg_regs u_cfg_regs (
    .clk(core_clk),
    .rst(core_reset),
    .commit(commit),
    .commit_addr(commit_addr),
    .commit_wdata(commit_wdata),
    .commit_write(commit_write),
    .commit_rdata(commit_rdata),
    .commit_error(commit_error),
    .drain_busy(hub_drain_busy),
    .wr_error(hub_wr_error),
    .order_error(order_error),
    .rec_error(hub_rec_error),
    .handoff_max(handoff_max),
    .handoff_clear(handoff_clear),
    .cfg_base0(cfg_base0),
    .cfg_base1(cfg_base1),
    .cfg_stride(cfg_stride),
    .cfg_max_burst(cfg_max_burst)
  );

endmodule
