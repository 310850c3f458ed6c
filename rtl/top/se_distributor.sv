// Syntax-element distributor
module se_distributor (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,

  // Input stream
  input  logic         se_tvalid,
  output logic         se_tready,
  input  logic [127:0] se_tdata,
  input  logic         se_tlast,
  input  logic [7:0]   se_tuser,

  // Rows offered by the queue, and what has arrived of them
  input  logic [3:0]   offer_valid,
  input  logic [2:0]   offer_index [4],
  input  logic [29:0]  offer_entry [4],
  input  logic [2:0]   offer_owed [4],
  output logic [3:0]   offer_take,
  output logic         owe_end,
  output logic [7:0]   owe_row,
  input  logic [7:0]   above_sent,
  input  logic         command_due,
  output logic [3:0]   ctu2_mark,
  output logic [3:0]   beats_mark,
  output logic [2:0]   slot_index [4],

  // Beats to the encoders
  input  logic [3:0]   credit,
  output logic [3:0]   beat_valid,
  output logic [127:0] beat_data,

  output logic         order_error
);

  // Register the input beat, with a skid entry so that se_tready comes from a flop
  logic         ready_q;
  logic         hold_valid;
  logic [136:0] hold_beat;
  logic         skid_valid;
  logic [136:0] skid_beat;
  logic         take;
  logic         consume;
  logic         skid_valid_next;

  assign take = se_tvalid && ready_q;

  always_comb begin
    skid_valid_next = skid_valid;
    if (consume || !hold_valid)
      skid_valid_next = skid_valid && take;
    else if (take)
      skid_valid_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (consume || !hold_valid)
        hold_valid <= skid_valid || take;
      skid_valid <= skid_valid_next;
      ready_q <= enable && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (consume || !hold_valid) begin
      if (skid_valid)
        hold_beat <= skid_beat;
      else
        hold_beat <= {se_tuser, se_tlast, se_tdata};
    end
    if (take && (skid_valid || (hold_valid && !consume)))
      skid_beat <= {se_tuser, se_tlast, se_tdata};
  end

  assign se_tready = ready_q;

  // Keep each encoder's stream row
  logic [3:0]      slot_busy;
  logic [7:0]      slot_row [4];
  logic [8:0]      slot_remaining [4];
  logic [3:0]      slot_last_ctu;
  logic [3:0]      slot_one_seen;
  logic [3:0]      slot_first;
  logic [3:0]      slot_from_tables;
  logic [2:0]      slot_owed [4];

  // Check the held beat against its encoder's stream row
  localparam logic [127:0] CTU_END_BEAT = {64'd0, 4'h3, 60'd0};

  logic [7:0]   beat_row;
  logic         beat_last;
  logic [1:0]   beat_encoder;
  logic         row_match;
  logic         early;
  logic         keep;
  logic         stand_in;
  logic         wait_row;
  logic         discard;
  logic         send;
  logic [3:0]   send_to;
  logic [3:0]   owing;
  logic [3:0]   pay;
  logic         paying;
  logic [3:0]   ctu_end;
  logic [3:0]   finish;

  assign beat_row = hold_beat[136:129];
  assign beat_last = hold_beat[128];
  assign beat_encoder = beat_row[1:0];
  assign row_match = slot_busy[beat_encoder] && slot_row[beat_encoder] == beat_row;
  assign early = slot_first[beat_encoder] && !slot_from_tables[beat_encoder] && !above_sent[slot_index[beat_encoder]];
  assign keep = row_match && !early;
  assign wait_row = !slot_busy[beat_encoder] && (offer_valid[beat_encoder] || command_due);

  // A discarded beat that ends a CTU of the stream row still ends it, so
  // that the row keeps its commanded CTU count. The encoder gets a beat
  // holding a bare CTU_END in its place.
  assign stand_in = row_match && early && beat_last;
  assign discard = !keep && !wait_row;

  // Send the stream row's owed CTU ends ahead of its own beats. A beat
  // discarded while its row waits behind its encoder's stream row leaves
  // that row owing the CTU end it carried, so that the row still ends with
  // its commanded CTU count. Owed ends take the beat bus ahead of the held
  // beat.
  always_comb begin
    for (int k = 0; k < 4; k++)
      owing[k] = slot_busy[k] && slot_owed[k] != 3'd0;
    pay = '0;
    for (int k = 3; k >= 0; k--) begin
      if (owing[k] && credit[k])
        pay = 4'(1 << k);
    end
  end

  assign paying = |pay;
  assign send = hold_valid && (keep || stand_in) && !owing[beat_encoder] && credit[beat_encoder] && !paying;
  assign consume = send || (hold_valid && discard && !stand_in);
  assign owe_end = hold_valid && discard && !stand_in && beat_last;
  assign owe_row = beat_row;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      send_to[k] = send && beat_encoder == 2'(k);
      ctu_end[k] = (send_to[k] && beat_last) || pay[k];
      finish[k] = ctu_end[k] && slot_last_ctu[k];
      ctu2_mark[k] = ctu_end[k] && (slot_one_seen[k] || slot_last_ctu[k]);
      beats_mark[k] = finish[k];
      offer_take[k] = offer_valid[k] && (!slot_busy[k] || finish[k]);
    end
  end

  assign beat_valid = send_to | pay;
  assign beat_data = stand_in || paying ? CTU_END_BEAT : hold_beat[127:0];

  always_ff @(posedge clk) begin
    if (rst)
      order_error <= 1'b0;
    else
      order_error <= consume && discard;
  end

  // Take each encoder's next row as its last one ends
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (offer_take[k])
          slot_busy[k] <= 1'b1;
        else if (finish[k])
          slot_busy[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (offer_take[k]) begin
        slot_index[k] <= offer_index[k];
        slot_row[k] <= offer_entry[k][7:0];
        slot_remaining[k] <= offer_entry[k][16:8] == 9'd0 ? 9'd256 : offer_entry[k][16:8];
        slot_last_ctu[k] <= offer_entry[k][16:8] == 9'd1;
        slot_one_seen[k] <= 1'b0;
        slot_first[k] <= 1'b1;
        slot_from_tables[k] <= offer_entry[k][25];
        slot_owed[k] <= offer_owed[k];
      end else begin
        if (send_to[k])
          slot_first[k] <= 1'b0;
        if (ctu_end[k]) begin
          slot_remaining[k] <= slot_remaining[k] - 9'd1;
          slot_last_ctu[k] <= slot_remaining[k] == 9'd2;
          slot_one_seen[k] <= 1'b1;
        end
        // Seven owed ends stand for every CTU left in the row
        if (pay[k] && slot_owed[k] != 3'd7)
          slot_owed[k] <= slot_owed[k] - 3'd1;
      end
    end
  end

endmodule
