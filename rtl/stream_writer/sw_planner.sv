// Burst planner of one substream queue
module sw_planner (
  input  logic         clk,
  input  logic         reset,

  // Row starts
  input  logic         row_valid,
  input  logic [7:0]   row_number,
  input  logic         row_slice_last,
  input  logic         row_buffer,
  output logic         queue_full,

  // Configuration, line addresses
  input  logic [35:0]  base0,
  input  logic [35:0]  base1,
  input  logic [27:0]  stride,
  input  logic [3:0]   max_burst,

  // Staging state
  input  logic [8:0]   committed,
  input  logic         end_valid,
  input  logic [8:0]   end_pointer,
  input  logic [31:0]  end_bytes,

  // Room behind the write port
  input  logic         outstanding_room,
  input  logic         record_room,

  // Burst request
  output logic         request,
  input  logic         grant,
  output logic [35:0]  burst_address,
  output logic [3:0]   burst_length,
  output logic         burst_final,
  output logic [7:0]   burst_row,
  output logic [31:0]  burst_bytes,
  output logic         burst_slice_last
);

  // Row queue
  logic [7:0]  entry_row [3];
  logic        entry_slice_last [3];
  logic [35:0] entry_address [3];
  logic [3:0]  entry_max_burst [3];
  logic        entry_ended [3];
  logic [8:0]  entry_end [3];
  logic [31:0] entry_bytes [3];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  receiving;
  logic [1:0]  count;
  logic        pop;

  // Substream address
  logic        address_ready;
  logic        multiply_busy;
  logic        multiply_done;
  logic [1:0]  product_entry;
  logic [35:0] multiplicand;
  logic [7:0]  multiplier;
  logic [1:0]  sum_entry;
  logic [35:0] addend;
  logic [35:0] sum;
  logic [8:0]  issue_pointer;

  // Plan pipeline
  logic [1:0]  settle;
  logic        event_now;
  logic [8:0]  to_boundary;
  logic [4:0]  beats_allowed;
  logic [4:0]  longest;
  logic [4:0]  longest_q;
  logic [8:0]  available_q;
  logic [8:0]  remaining_q;
  logic        ended_q;
  logic        remaining_short;
  logic [4:0]  beats;
  logic        ready_next;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  function automatic logic [4:0] beats_of(input logic [3:0] length);
    return {1'b0, length} + 5'd1;
  endfunction

  assign pop = grant & burst_final;
  assign queue_full = (count == 2'd3);

  // Keep the queue in row order
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      receiving <= 2'd0;
      count <= 2'd0;
      for (int i = 0; i < 3; i++) begin
        entry_ended[i] <= 1'b0;
      end
    end else begin
      if (row_valid) begin
        entry_ended[tail] <= 1'b0;
        tail <= next_index(tail);
      end
      if (end_valid) begin
        entry_ended[receiving] <= 1'b1;
        receiving <= next_index(receiving);
      end
      if (pop) begin
        head <= next_index(head);
      end
      count <= count + {1'b0, row_valid} - {1'b0, pop};
    end
    if (row_valid) begin
      entry_row[tail] <= row_number;
      entry_slice_last[tail] <= row_slice_last;
      entry_max_burst[tail] <= max_burst;
    end
    if (end_valid) begin
      entry_end[receiving] <= end_pointer;
      entry_bytes[receiving] <= end_bytes;
    end
  end

  // Multiply the row by the stride into its entry, one bit a cycle
  // The product starts on the row's start, so a row keeps the base and stride
  // of its start. The next row of the encoder starts at least 48 cycles later,
  // long after the eight steps end. No burst is planned while the product
  // runs, so that the product and the granted bursts share one adder.
  assign multiply_done = multiply_busy & (multiplier[7:1] == 7'd0);
  assign address_ready = (count != 2'd0) & ~multiply_busy;
  assign sum_entry = multiply_busy ? product_entry : head;
  assign addend = multiply_busy ? (multiplicand & {36{multiplier[0]}}) : {31'd0, beats_of(burst_length)};
  assign sum = entry_address[sum_entry] + addend;

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_busy <= 1'b0;
      issue_pointer <= 9'd0;
    end else begin
      if (row_valid) begin
        multiply_busy <= 1'b1;
      end else if (multiply_done) begin
        multiply_busy <= 1'b0;
      end
      if (grant) begin
        issue_pointer <= issue_pointer + {4'd0, beats_of(burst_length)};
      end
    end
    if (row_valid) begin
      product_entry <= tail;
      multiplicand <= {8'd0, stride};
      multiplier <= row_number;
    end else begin
      multiplicand <= {multiplicand[34:0], 1'b0};
      multiplier <= {1'b0, multiplier[7:1]};
    end
    for (int i = 0; i < 3; i++) begin
      if (row_valid & (tail == 2'(i))) begin
        entry_address[i] <= row_buffer ? base1 : base0;
      end else if ((multiply_busy | grant) & (sum_entry == 2'(i))) begin
        entry_address[i] <= sum;
      end
    end
  end

  // Stage one: limits of the next burst
  assign to_boundary = 9'd256 - {1'b0, entry_address[head][7:0]};
  assign beats_allowed = beats_of(entry_max_burst[head]);
  assign longest = (to_boundary < {4'd0, beats_allowed}) ? to_boundary[4:0] : beats_allowed;

  always_ff @(posedge clk) begin
    longest_q <= longest;
    available_q <= committed - issue_pointer;
    remaining_q <= entry_end[head] - issue_pointer;
    ended_q <= entry_ended[head];
  end

  // Hold the plan back two cycles after anything it reads changes
  assign event_now = grant | end_valid | row_valid | multiply_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 2'd2;
    end else if (event_now) begin
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // Stage two: the burst
  assign remaining_short = (remaining_q <= {4'd0, longest_q});
  assign beats = (ended_q & remaining_short) ? remaining_q[4:0] : longest_q;
  assign ready_next = address_ready & ~event_now & (settle == 2'd0) & outstanding_room
                    & (ended_q ? (~remaining_short | record_room) : (available_q >= {4'd0, longest_q}));

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= ready_next;
    end
    burst_length <= 4'(beats - 5'd1);
    burst_final <= ended_q & remaining_short;
  end

  assign burst_address = entry_address[head];
  assign burst_row = entry_row[head];
  assign burst_bytes = entry_bytes[head];
  assign burst_slice_last = entry_slice_last[head];

endmodule
