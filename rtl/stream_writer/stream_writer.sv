// Stream writer partition
module stream_writer
  import cabac_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         noc_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_SW-1:0] scan_in,
  output logic [SCAN_CHAINS_SW-1:0] scan_out,

  // Substream words from the encoders
  input  logic [3:0]   bs_valid,
  input  logic [127:0] bs_data,
  input  logic [7:0]   bs_bytes,
  input  logic [3:0]   bs_last,
  output logic [3:0]   bs_ready,

  // Row starts
  input  logic [3:0]   row_valid,
  input  logic [31:0]  row_number,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   row_slice_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   row_slice_last,
  input  logic [3:0]   row_buffer,

  // Slice openings
  input  logic         slice_valid,
  input  logic [7:0]   slice_row,

  // Configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  cfg_base0,
  input  logic [39:0]  cfg_base1,
  input  logic [31:0]  cfg_stride,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   cfg_max_burst,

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

  // Completed substreams
  output logic         done_valid,
  output logic [7:0]   done_row,
  output logic [31:0]  done_bytes,
  output logic         done_error,
  input  logic         done_ready,

  output logic         wr_error,
  output logic         drain_busy
);


  // Reset and configuration registers
  logic         core_reset;
  logic         noc_reset;
  logic         reset;
  logic [35:0]  base0;
  logic [35:0]  base1;
  logic [27:0]  stride;
  logic [3:0]   max_burst;

  always_ff @(posedge core_clk) begin
    core_reset <= ~core_rst_n;
    noc_reset <= ~noc_rst_n;
    base0 <= cfg_base0[39:4];
    base1 <= cfg_base1[39:4];
    stride <= cfg_stride[31:4];
    max_burst <= cfg_max_burst;
  end

  // The write port alone outlives a core reset. It takes the reset pins
  // unregistered, so that it offers no new address or data beat from the
  // first cycle of a reset.
  assign reset = core_reset | noc_reset;

  // Tie chain outputs low until the flow stitches the chains
  assign scan_out = '0;

  // Row start registers
  logic [3:0]   start_valid;
  logic [7:0]   start_row [4];
  logic [3:0]   start_last;
  logic [3:0]   start_buffer;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      start_valid <= 4'd0;
    end else begin
      start_valid <= row_valid;
    end
    for (int e = 0; e < 4; e++) begin
      start_row[e] <= row_number[8*e +: 8];
    end
    start_last <= row_slice_last;
    start_buffer <= row_buffer;
  end

  // Slice opening registers
  logic         open_valid;
  logic [7:0]   open_row;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= slice_valid;
    end
    open_row <= slice_row;
  end

  // Encoder lanes
  logic [3:0]   queue_full;
  logic [8:0]   committed [4];
  logic [3:0]   end_valid;
  logic [8:0]   end_pointer [4];
  logic [31:0]  end_bytes [4];
  logic [3:0]   read_enable;
  logic [3:0]   write_busy;
  logic [3:0]   quiet;
  logic [3:0]   burst_waiting;
  logic [127:0] read_data [4];
  logic [3:0]   outstanding_room;
  logic [3:0]   record_room;
  logic [3:0]   request;
  logic [3:0]   grant;
  logic [35:0]  plan_address [4];
  logic [3:0]   plan_length [4];
  logic [3:0]   plan_final;
  logic [7:0]   plan_row [4];
  logic [31:0]  plan_bytes [4];
  logic [3:0]   plan_slice_last;

  for (genvar e = 0; e < 4; e++) begin : g_lane
    sw_staging u_staging (
      .clk(core_clk),
      .reset(reset),
      .in_valid(bs_valid[e]),
      .in_data(bs_data[32*e +: 32]),
      .in_bytes(bs_bytes[2*e +: 2]),
      .in_last(bs_last[e]),
      .hold(queue_full[e] | burst_waiting[e]),
      .credit(bs_ready[e]),
      .committed(committed[e]),
      .end_valid(end_valid[e]),
      .end_pointer(end_pointer[e]),
      .end_bytes(end_bytes[e]),
      .read_enable(read_enable[e]),
      .write_busy(write_busy[e]),
      .quiet(quiet[e]),
      .read_data(read_data[e])
    );

    sw_planner u_planner (
      .clk(core_clk),
      .reset(reset),
      .row_valid(start_valid[e]),
      .row_number(start_row[e]),
      .row_slice_last(start_last[e]),
      .row_buffer(start_buffer[e]),
      .queue_full(queue_full[e]),
      .base0(base0),
      .base1(base1),
      .stride(stride),
      .max_burst(max_burst),
      .committed(committed[e]),
      .end_valid(end_valid[e]),
      .end_pointer(end_pointer[e]),
      .end_bytes(end_bytes[e]),
      .outstanding_room(outstanding_room[e]),
      .record_room(record_room[e]),
      .request(request[e]),
      .grant(grant[e]),
      .burst_address(plan_address[e]),
      .burst_length(plan_length[e]),
      .burst_final(plan_final[e]),
      .burst_row(plan_row[e]),
      .burst_bytes(plan_bytes[e]),
      .burst_slice_last(plan_slice_last[e])
    );
  end

  // Byte funnel
  logic         burst_free;
  logic         burst_load;
  logic [35:0]  burst_address;
  logic [3:0]   burst_length;
  logic [1:0]   burst_id;
  logic         burst_final;
  logic [3:0]   burst_tail;
  logic         beat_free;
  logic [1:0]   beat_id;
  logic         beat_read;
  logic         beat_load;
  logic [127:0] beat_data;

  sw_funnel u_funnel (
    .clk(core_clk),
    .reset(reset),
    .request(request),
    .grant(grant),
    .plan_address(plan_address),
    .plan_length(plan_length),
    .plan_final(plan_final),
    .plan_bytes(plan_bytes),
    .burst_free(burst_free),
    .burst_load(burst_load),
    .burst_address(burst_address),
    .burst_length(burst_length),
    .burst_id(burst_id),
    .burst_final(burst_final),
    .burst_tail(burst_tail),
    .write_busy(write_busy),
    .read_enable(read_enable),
    .read_data(read_data),
    .beat_free(beat_free),
    .beat_id(beat_id),
    .beat_read(beat_read),
    .beat_load(beat_load),
    .beat_data(beat_data)
  );

  // Write port
  logic         response_valid;
  logic [1:0]   response_id;
  logic         response_error;

  sw_axi_port u_axi_port (
    .clk(core_clk),
    .core_reset(~core_rst_n),
    .noc_reset(~noc_rst_n),
    .burst_load(burst_load),
    .burst_address(burst_address),
    .burst_length(burst_length),
    .burst_id(burst_id),
    .burst_final(burst_final),
    .burst_tail(burst_tail),
    .burst_free(burst_free),
    .beat_free(beat_free),
    .beat_id(beat_id),
    .beat_read(beat_read),
    .beat_load(beat_load),
    .beat_data(beat_data),
    .burst_waiting(burst_waiting),
    .quiet(quiet),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_error(response_error),
    .drain_busy(drain_busy),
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
    .m_axi_bresp(m_axi_bresp)
  );

  // Completion
  logic         offer_valid;
  logic [7:0]   offer_row;
  logic [31:0]  offer_bytes;
  logic         offer_error;
  logic         offer_slice_last;
  logic         offer_accept;

  sw_completion u_completion (
    .clk(core_clk),
    .reset(reset),
    .issue_valid(burst_load),
    .issue_id(burst_id),
    .issue_final(burst_final),
    .issue_row(plan_row[burst_id]),
    .issue_bytes(plan_bytes[burst_id]),
    .issue_slice_last(plan_slice_last[burst_id]),
    .outstanding_room(outstanding_room),
    .record_room(record_room),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_error(response_error),
    .offer_valid(offer_valid),
    .offer_row(offer_row),
    .offer_bytes(offer_bytes),
    .offer_error(offer_error),
    .offer_slice_last(offer_slice_last),
    .offer_accept(offer_accept),
    .done_valid(done_valid),
    .done_row(done_row),
    .done_bytes(done_bytes),
    .done_error(done_error),
    .done_ready(done_ready),
    .wr_error(wr_error)
  );

  // Entry points
  sw_entry_points u_entry_points (
    .clk(core_clk),
    .reset(reset),
    .open_valid(open_valid),
    .open_row(open_row),
    .offer_valid(offer_valid),
    .offer_row(offer_row),
    .offer_bytes(offer_bytes),
    .offer_error(offer_error),
    .offer_slice_last(offer_slice_last),
    .offer_accept(offer_accept),
    .ep_valid(ep_valid),
    .ep_ready(ep_ready),
    .ep_data(ep_data),
    .ep_last(ep_last)
  );

endmodule
