// Row dependency scoreboard
module dep_scoreboard (
  input  logic        clk,
  input  logic        rst,

  // Next row of each encoder, offered by the queue
  input  logic [3:0]  offer_valid,
  input  logic [2:0]  offer_index [4],
  input  logic [29:0] offer_entry [4],
  output logic [3:0]  offer_take,

  // Starts of rows that open a slice
  output logic [3:0]  open_start,
  output logic [2:0]  open_index [4],

  // Encoder progress
  input  logic [3:0]  row_done,
  output logic [3:0]  coding_save,

  // Snapshot sources, store k feeding encoder (k+1) mod 4
  output logic [3:0]  loader_ready,
  input  logic [3:0]  loader_start,

  // Row starts
  output logic [3:0]  row_start,
  output logic [29:0] row_entry [4]
);

  logic [3:0] pending;
  logic [3:0] busy;
  logic [3:0] saving;
  logic [3:0] from_tables;
  logic [3:0] start;
  logic [2:0] pending_index [4];

  // Each encoder starts its own rows in command order, and never waits for
  // another encoder's start. A table row starts once the encoder is idle,
  // and a loading row when its snapshot store says so.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      from_tables[k] = row_entry[k][25];
      loader_ready[k] = pending[k] && !busy[k] && !from_tables[k];
      offer_take[k] = offer_valid[k] && !pending[k];
      coding_save[k] = busy[k] && saving[k];
      open_index[k] = pending_index[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      start[k] = pending[k] && !busy[k] && (from_tables[k] || loader_start[(k + 3) % 4]);
      open_start[k] = start[k] && row_entry[k][28];
    end
  end

  // Track each encoder's next row and whether it is coding
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      busy <= '0;
      row_start <= '0;
    end else begin
      row_start <= start;
      for (int k = 0; k < 4; k++) begin
        if (offer_take[k])
          pending[k] <= 1'b1;
        else if (start[k])
          pending[k] <= 1'b0;
        if (start[k])
          busy[k] <= 1'b1;
        else if (row_done[k])
          busy[k] <= 1'b0;
      end
    end
  end

  // Hold the row's fields until the next row is taken, past its start pulse
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (offer_take[k]) begin
        row_entry[k] <= offer_entry[k];
        pending_index[k] <= offer_index[k];
      end
      if (start[k])
        saving[k] <= row_entry[k][26];
    end
  end

endmodule
