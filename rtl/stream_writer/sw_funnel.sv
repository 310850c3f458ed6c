// Byte funnel: burst arbiter and beat reader
module sw_funnel (
  input  logic         clk,
  input  logic         reset,

  // Planner requests
  input  logic [3:0]   request,
  output logic [3:0]   grant,
  input  logic [35:0]  plan_address [4],
  input  logic [3:0]   plan_length [4],
  input  logic [3:0]   plan_final,
  input  logic [31:0]  plan_bytes [4],

  // Address to the write port
  input  logic         burst_free,
  output logic         burst_load,
  output logic [35:0]  burst_address,
  output logic [3:0]   burst_length,
  output logic [1:0]   burst_id,
  output logic         burst_final,
  output logic [3:0]   burst_tail,

  // Staging reads
  input  logic [3:0]   write_busy,
  output logic [3:0]   read_enable,
  input  logic [127:0] read_data [4],

  // Beats to the write port
  input  logic         beat_free,
  input  logic [1:0]   beat_id,
  output logic         beat_read,
  output logic         beat_load,
  output logic [127:0] beat_data
);

  logic [1:0] last_grant;
  logic [1:0] pick;
  logic       found;
  logic [1:0] read_id;
  logic       read_start;

  // Pick round robin, starting after the last grant
  always_comb begin
    pick = last_grant;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (~found & request[2'(last_grant + 2'(step))]) begin
        pick = 2'(last_grant + 2'(step));
        found = 1'b1;
      end
    end
  end

  assign burst_load = found & burst_free;
  assign burst_address = plan_address[pick];
  assign burst_length = plan_length[pick];
  assign burst_id = pick;
  assign burst_final = plan_final[pick];
  assign burst_tail = plan_bytes[pick][3:0] - 4'd1;

  always_comb begin
    grant = 4'd0;
    grant[pick] = burst_load;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 2'd3;
    end else if (burst_load) begin
      last_grant <= pick;
    end
  end

  // Read a line a cycle for the port's skid
  assign read_start = beat_free & ~write_busy[beat_id];
  assign beat_read = read_start;

  always_comb begin
    read_enable = 4'd0;
    read_enable[beat_id] = read_start;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_load <= 1'b0;
    end else begin
      beat_load <= read_start;
    end
    read_id <= beat_id;
  end

  assign beat_data = read_data[read_id];

endmodule
