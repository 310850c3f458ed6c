// AXI4 write port with reset drain
module sw_axi_port (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         noc_reset,

  // Bursts from the funnel
  input  logic         burst_load,
  input  logic [35:0]  burst_address,
  input  logic [3:0]   burst_length,
  input  logic [1:0]   burst_id,
  input  logic         burst_final,
  input  logic [3:0]   burst_tail,
  output logic         burst_free,

  // Line reads into the skid
  output logic         beat_free,
  output logic [1:0]   beat_id,
  input  logic         beat_read,
  input  logic         beat_load,
  input  logic [127:0] beat_data,
  output logic [3:0]   burst_waiting,
  input  logic [3:0]   quiet,

  // Responses to the completion logic
  output logic         response_valid,
  output logic [1:0]   response_id,
  output logic         response_error,

  output logic         drain_busy,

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
  // OKAY and EXOKAY count alike, so only the error bit is kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_bresp
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Bursts whose address is out and whose beats are not all offered
  logic [1:0]  queue_id [4];
  logic [3:0]  queue_length [4];
  logic        queue_final [4];
  logic [3:0]  queue_tail [4];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic [3:0]  beat_index;

  // Bursts whose lines are not all read
  logic [3:0]  queue_unread;
  logic [1:0]  fetch_read;
  logic [3:0]  fetch_index;
  logic [2:0]  fetch_count;
  logic        fetch_last;

  // Beats read but not yet in the W register
  logic [127:0] skid_data [2];
  logic        skid_read;
  logic        skid_write;
  logic [1:0]  skid_count;

  logic        drain;
  logic        draining;
  logic        idle;
  logic        port_reset;
  logic [5:0]  owed;
  logic        aw_accept;
  logic        b_valid;
  logic [1:0]  b_id;
  logic        b_error;
  logic        push;
  logic        w_free;
  logic        start_ready;
  logic        offer;
  logic        pop;
  logic        beat_last;
  logic [15:0] tail_strobe;

  // Drain state
  assign idle = ~m_axi_awvalid & ~m_axi_wvalid & (queue_count == 3'd0) & (owed == 6'd0);
  assign draining = ~noc_reset & (drain | core_reset);
  assign port_reset = noc_reset | ((drain | core_reset) & idle);

  always_ff @(posedge clk) begin
    drain <= draining & ~idle;
  end

  assign drain_busy = drain;

  // Address channel
  assign burst_free = ~m_axi_awvalid & ~draining & (queue_count != 3'd4);
  assign push = burst_load & burst_free;
  assign aw_accept = m_axi_awvalid & m_axi_awready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_accept) begin
      m_axi_awvalid <= 1'b0;
    end else if (push) begin
      m_axi_awvalid <= 1'b1;
    end
    if (push) begin
      m_axi_awaddr <= {burst_address, 4'd0};
      m_axi_awlen <= {4'd0, burst_length};
      m_axi_awid <= burst_id;
    end
  end

  // Line reads, in burst order, while the skid has room
  // A burst of three beats or more is read only once its encoder has stopped
  // sending, so that no staging write takes a read slot from it. A shorter
  // burst fits in the skid, and its first beat waits until all are read,
  // which covers a write between its reads. Reads take
  // the drain flop rather than the reset pins, to keep the pins' fan-out
  // short. A read in the first cycle of a reset only fills the skid, which the
  // drain does not use and the port reset clears.
  assign beat_free = ~drain & (fetch_count != 3'd0) & ({1'b0, skid_count} + {2'd0, beat_load} <= 3'd1)
                   & (quiet[beat_id] | ~queue_unread[fetch_read]);
  assign beat_id = queue_id[fetch_read];
  assign fetch_last = (fetch_index == queue_length[fetch_read]);

  // Hold the credit of each encoder with a burst of three beats or more to read
  always_comb begin
    burst_waiting = 4'd0;
    for (int k = 0; k < 4; k++) begin
      if (queue_unread[k] & ~draining) begin
        burst_waiting[queue_id[k]] = 1'b1;
      end
    end
    if (push & (burst_length >= 4'd2)) begin
      burst_waiting[burst_id] = 1'b1;
    end
  end

  // Data channel: the skid's beats, the line being loaded, or empty beats while draining
  assign w_free = ~m_axi_wvalid | m_axi_wready;
  assign start_ready = (beat_index != 4'd0) | (queue_length[queue_read] >= 4'd2)
                     | ({2'd0, skid_count} + {3'd0, beat_load} > queue_length[queue_read]);
  assign offer = w_free & (queue_count != 3'd0)
               & (draining | (((skid_count != 2'd0) | beat_load) & start_ready));
  assign pop = offer & ~draining;
  assign beat_last = (beat_index == queue_length[queue_read]);
  assign tail_strobe = 16'hFFFF >> (4'd15 - queue_tail[queue_read]);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_wvalid <= 1'b0;
    end else if (w_free) begin
      m_axi_wvalid <= offer;
    end
    if (port_reset) begin
      m_axi_wlast <= 1'b0;
    end else if (offer) begin
      m_axi_wlast <= beat_last;
    end
    if (offer) begin
      if (draining) begin
        m_axi_wdata <= 128'd0;
        m_axi_wstrb <= 16'd0;
      end else begin
        m_axi_wdata <= (skid_count != 2'd0) ? skid_data[skid_read] : beat_data;
        m_axi_wstrb <= (queue_final[queue_read] & beat_last) ? tail_strobe : 16'hFFFF;
      end
    end
  end

  // Burst queue
  always_ff @(posedge clk) begin
    if (port_reset) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      beat_index <= 4'd0;
      queue_unread <= 4'd0;
      fetch_read <= 2'd0;
      fetch_index <= 4'd0;
      fetch_count <= 3'd0;
    end else begin
      if (push) begin
        queue_unread[queue_write] <= (burst_length >= 4'd2);
      end
      if (beat_read & fetch_last) begin
        queue_unread[fetch_read] <= 1'b0;
      end
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (offer) begin
        if (beat_last) begin
          beat_index <= 4'd0;
          queue_read <= queue_read + 2'd1;
        end else begin
          beat_index <= beat_index + 4'd1;
        end
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, offer & beat_last};
      if (beat_read) begin
        if (fetch_last) begin
          fetch_index <= 4'd0;
          fetch_read <= fetch_read + 2'd1;
        end else begin
          fetch_index <= fetch_index + 4'd1;
        end
      end
      fetch_count <= fetch_count + {2'd0, push} - {2'd0, beat_read & fetch_last};
    end
    if (push) begin
      queue_id[queue_write] <= burst_id;
      queue_length[queue_write] <= burst_length;
      queue_final[queue_write] <= burst_final;
      queue_tail[queue_write] <= burst_tail;
    end
  end

  // Skid, filled by lines that the W register cannot take
  always_ff @(posedge clk) begin
    if (port_reset) begin
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (beat_load & ~(pop & (skid_count == 2'd0))) begin
        skid_write <= ~skid_write;
      end
      if (pop & (skid_count != 2'd0)) begin
        skid_read <= ~skid_read;
      end
      skid_count <= skid_count + {1'b0, beat_load} - {1'b0, pop};
    end
    if (beat_load) begin
      skid_data[skid_write] <= beat_data;
    end
  end

  // Responses still owed, counted from the address handshake
  always_ff @(posedge clk) begin
    if (port_reset) begin
      owed <= 6'd0;
      m_axi_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      owed <= owed + {5'd0, aw_accept} - {5'd0, b_valid};
      m_axi_bready <= 1'b1;
      b_valid <= m_axi_bvalid & m_axi_bready;
    end
    b_id <= m_axi_bid;
    b_error <= m_axi_bresp[1];
  end

  // Responses of the drain belong to the old traffic
  assign response_valid = b_valid & ~drain & ~core_reset;
  assign response_id = b_id;
  assign response_error = b_error;

endmodule
