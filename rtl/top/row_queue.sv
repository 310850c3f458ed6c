// Row-start command queue
module row_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [7:0]  cmd_row,
  input  logic [8:0]  cmd_ctus,
  input  logic [5:0]  cmd_qp,
  input  logic [1:0]  cmd_init_type,
  input  logic        cmd_slice_first,
  input  logic        cmd_slice_last,
  input  logic        cmd_buffer,

  // Next row to stream, per encoder
  output logic [3:0]  stream_offer,
  output logic [2:0]  stream_index [4],
  output logic [29:0] stream_entry [4],
  output logic [2:0]  stream_owed [4],
  input  logic [3:0]  stream_take,
  input  logic        owe_end,
  input  logic [7:0]  owe_row,
  input  logic [3:0]  ctu2_mark,
  input  logic [3:0]  beats_mark,
  input  logic [2:0]  mark_index [4],
  output logic [7:0]  above_sent,
  output logic        command_due,

  // Next row to start, per encoder
  output logic [3:0]  start_offer,
  output logic [2:0]  start_index [4],
  output logic [29:0] start_entry [4],
  input  logic [3:0]  start_take,
  input  logic [3:0]  open_start,
  input  logic [2:0]  open_index [4],

  // Slice openings, in command order, and tables sent
  output logic        slice_valid,
  output logic [7:0]  slice_row,
  input  logic        table_done
);

  localparam int DEPTH = 8;

  logic [29:0] entries [DEPTH];
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] streamed;
  logic [DEPTH-1:0] ctu2_in;
  logic [DEPTH-1:0] beats_in;
  logic [DEPTH-1:0] claimed;
  logic [DEPTH-1:0] started;
  logic [DEPTH-1:0] opened;
  logic [2:0] owed [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [3:0] count_next;
  logic ready_q;
  logic push;
  logic retire;
  logic single_ctu;
  logic from_tables;
  logic save;
  logic [29:0] push_entry;

  // Find the oldest entry of a mask, counting from the head
  function automatic logic [3:0] oldest(input logic [DEPTH-1:0] mask, input logic [2:0] head);
    logic [3:0] result;
    result = 4'd0;
    for (int step = DEPTH - 1; step >= 0; step--) begin
      if (mask[3'(head + 3'(step))])
        result = {1'b1, 3'(head + 3'(step))};
    end
    return result;
  endfunction

  assign push = cmd_valid && ready_q;

  // Derive the row attributes on entry. The entry holds, from bit 0 up: row,
  // ctus, qp, init_type, from_tables, save, slice_last, slice_first, buffer.
  assign single_ctu = cmd_ctus == 9'd1;
  assign from_tables = cmd_slice_first || single_ctu;
  assign save = !cmd_slice_last && !single_ctu;
  assign push_entry = {cmd_buffer, cmd_slice_first, cmd_slice_last, save, from_tables, cmd_init_type, cmd_qp, cmd_ctus, cmd_row};

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= push_entry;
  end

  // Offer each encoder its oldest row not yet streamed and not yet taken for a start
  logic [3:0] stream_pick [4];
  logic [3:0] start_pick [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [DEPTH-1:0] mine;
      for (int i = 0; i < DEPTH; i++)
        mine[i] = live[i] && entries[i][1:0] == 2'(k);
      stream_pick[k] = oldest(mine & ~streamed, read_pointer);
      start_pick[k] = oldest(mine & ~claimed, read_pointer);
      stream_offer[k] = stream_pick[k][3];
      stream_index[k] = stream_pick[k][2:0];
      stream_entry[k] = entries[stream_pick[k][2:0]];
      stream_owed[k] = owed[stream_pick[k][2:0]];
      start_offer[k] = start_pick[k][3];
      start_index[k] = start_pick[k][2:0];
      start_entry[k] = entries[start_pick[k][2:0]];
    end
  end

  // Count the CTU ends that a row owes from beats discarded before it
  // became its encoder's stream row. The count saturates at seven, which
  // the distributor takes as every CTU of the row.
  logic [DEPTH-1:0] owe_match;
  logic [3:0]       owe_pick;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      owe_match[i] = live[i] && !streamed[i] && entries[i][7:0] == owe_row;
  end

  assign owe_pick = oldest(owe_match, read_pointer);

  always_ff @(posedge clk) begin
    if (push)
      owed[write_pointer] <= 3'd0;
    if (owe_end && owe_pick[3] && owed[owe_pick[2:0]] != 3'd7)
      owed[owe_pick[2:0]] <= owed[owe_pick[2:0]] + 3'd1;
  end

  // The row above an entry is the command before it, or has retired
  assign above_sent = {ctu2_in[DEPTH-2:0], ctu2_in[DEPTH-1]} | (8'd1 << read_pointer);

  // Open slices in command order, each once its first row has started.
  // The stream writer keeps the first rows of 16 slices whose tables have
  // not gone out, so an opening waits while 16 tables are owed. A table
  // counts as sent on its last entry point, which the writer gives after
  // it frees the slice's place. The count takes each opening a cycle late,
  // from slice_valid, to keep its adder off the search, so the limit also
  // counts the opening in that register.
  localparam int SLICE_PLACES = 16;

  logic [3:0] open_pick;
  logic       open_now;
  logic [4:0] tables_owed;
  logic       places_full;

  assign places_full = tables_owed == 5'(SLICE_PLACES) || (tables_owed == 5'(SLICE_PLACES - 1) && slice_valid);
  assign open_pick = oldest(live & ~opened, read_pointer);
  assign open_now = open_pick[3] && started[open_pick[2:0]] && !places_full;

  always_ff @(posedge clk) begin
    if (rst)
      tables_owed <= '0;
    else if (slice_valid && !(table_done && tables_owed != '0))
      tables_owed <= tables_owed + 5'd1;
    else if (!slice_valid && table_done && tables_owed != '0)
      tables_owed <= tables_owed - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      slice_valid <= 1'b0;
    else
      slice_valid <= open_now;
    if (open_now)
      slice_row <= entries[open_pick[2:0]][7:0];
  end

  // Retire the head once it is streamed, handed to its encoder and opened
  assign retire = live[read_pointer] && beats_in[read_pointer] && claimed[read_pointer] && opened[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
    end else begin
      if (push)
        live[write_pointer] <= 1'b1;
      if (retire)
        live[read_pointer] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      streamed[write_pointer] <= 1'b0;
      ctu2_in[write_pointer] <= 1'b0;
      beats_in[write_pointer] <= 1'b0;
      claimed[write_pointer] <= 1'b0;
      started[write_pointer] <= 1'b0;
      opened[write_pointer] <= !cmd_slice_first;
    end
    for (int k = 0; k < 4; k++) begin
      if (stream_take[k])
        streamed[stream_index[k]] <= 1'b1;
      if (ctu2_mark[k])
        ctu2_in[mark_index[k]] <= 1'b1;
      if (beats_mark[k])
        beats_in[mark_index[k]] <= 1'b1;
      if (start_take[k])
        claimed[start_index[k]] <= 1'b1;
      if (open_start[k])
        started[open_index[k]] <= 1'b1;
    end
    if (open_now)
      opened[open_pick[2:0]] <= 1'b1;
  end

  // Pointers and fill level
  always_comb begin
    count_next = count;
    if (push && !retire)
      count_next = count + 4'd1;
    else if (retire && !push)
      count_next = count - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (retire)
        read_pointer <= read_pointer + 3'd1;
      count <= count_next;
      ready_q <= enable && count_next != 4'(DEPTH);
    end
  end

  assign cmd_ready = ready_q;

  // A beat of a row without a command may still see its command come while
  // the queue is empty and in the cycle after the port opens, so the
  // distributor holds such a beat then and discards it otherwise. A full
  // queue never holds it, because the queued rows may need the beats behind
  // it, and a command that waits behind a full queue must go before its
  // row's first beat.
  logic ready_seen;

  always_ff @(posedge clk) begin
    if (rst)
      ready_seen <= 1'b0;
    else
      ready_seen <= ready_q;
  end

  assign command_due = count == 4'd0 || (ready_q && !ready_seen);

endmodule
