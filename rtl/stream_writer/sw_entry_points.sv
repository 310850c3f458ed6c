// Entry-point table assembler
module sw_entry_points (
  input  logic         clk,
  input  logic         reset,

  // Slice openings, in slice order
  input  logic         open_valid,
  input  logic [7:0]   open_row,

  // Completed substreams
  input  logic         offer_valid,
  input  logic [7:0]   offer_row,
  input  logic [31:0]  offer_bytes,
  input  logic         offer_error,
  input  logic         offer_slice_last,
  output logic         offer_accept,

  output logic         ep_valid,
  input  logic         ep_ready,
  output logic [31:0]  ep_data,
  output logic         ep_last
);

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_READ,
    WRITE_MERGE
  } write_state_t;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_FETCH,
    SEND_CHECK,
    SEND_HEADER,
    SEND_READ,
    SEND_LOAD,
    SEND_FINISH
  } send_state_t;

  // Slice openings
  logic [7:0]  slice_first [16];
  logic [3:0]  slice_read;
  logic [3:0]  slice_write;
  logic [4:0]  slice_count;
  logic        slice_pop;

  // Row flags, by picture row
  logic [255:0] row_complete;
  logic [255:0] row_slice_last;
  logic [255:0] row_error;

  // Count writer
  write_state_t write_state;
  logic [7:0]  write_row;
  logic [31:0] write_bytes;
  logic        write_error;
  logic        write_slice_last;

  // Table sender
  send_state_t send_state;
  logic [7:0]  first_row;
  logic [7:0]  row;
  logic [7:0]  final_row;
  logic        table_error;
  logic        flag_complete;
  logic        flag_slice_last;
  logic        flag_error;
  logic        ep_load;
  logic [31:0] ep_load_data;
  logic        ep_load_last;
  logic        clear_valid;
  logic [7:0]  clear_row;

  // SRAM port
  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic        send_read;

  // Queue slice openings
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_read <= 4'd0;
      slice_write <= 4'd0;
      slice_count <= 5'd0;
    end else begin
      if (open_valid) begin
        slice_write <= slice_write + 4'd1;
      end
      if (slice_pop) begin
        slice_read <= slice_read + 4'd1;
      end
      slice_count <= slice_count + {4'd0, open_valid} - {4'd0, slice_pop};
    end
    if (open_valid) begin
      slice_first[slice_write] <= open_row;
    end
  end

  // Take a count once the old entry of its row has gone out
  assign offer_accept = offer_valid & ~row_complete[offer_row] & (write_state == WRITE_IDLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_state <= WRITE_IDLE;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (offer_accept) begin
            write_state <= WRITE_READ;
          end
        end
        WRITE_READ: begin
          write_state <= WRITE_MERGE;
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
    if (offer_accept) begin
      write_row <= offer_row;
      write_bytes <= offer_bytes;
      write_error <= offer_error;
      write_slice_last <= offer_slice_last;
    end
  end

  // Set and clear row flags
  always_ff @(posedge clk) begin
    if (reset) begin
      row_complete <= 256'd0;
    end else begin
      if (write_state == WRITE_MERGE) begin
        row_complete[write_row] <= 1'b1;
      end
      if (clear_valid) begin
        row_complete[clear_row] <= 1'b0;
      end
    end
    if (write_state == WRITE_MERGE) begin
      row_slice_last[write_row] <= write_slice_last;
      row_error[write_row] <= write_error;
    end
  end

  // Read, merge and write back one half of a word
  assign send_read = (send_state == SEND_READ) & ~ep_valid & (write_state == WRITE_IDLE);

  always_comb begin
    sram_ce = 1'b0;
    sram_we = 1'b0;
    sram_addr = row[7:1];
    sram_wdata = sram_rdata;
    if (write_state == WRITE_READ) begin
      sram_ce = 1'b1;
      sram_addr = write_row[7:1];
    end else if (write_state == WRITE_MERGE) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = write_row[7:1];
      if (write_row[0]) begin
        sram_wdata[63:32] = write_bytes;
      end else begin
        sram_wdata[31:0] = write_bytes;
      end
    end else if (send_read) begin
      sram_ce = 1'b1;
    end
  end

  sram_128x64 u_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // Walk the oldest slice until its last row, then send its table
  always_comb begin
    ep_load = 1'b0;
    ep_load_data = row[0] ? sram_rdata[63:32] : sram_rdata[31:0];
    ep_load_last = (row + 8'd1 == final_row);
    clear_valid = 1'b0;
    clear_row = row;
    slice_pop = 1'b0;
    case (send_state)
      SEND_HEADER: begin
        ep_load = ~ep_valid;
        ep_load_data = {15'd0, table_error, final_row - first_row, first_row};
        ep_load_last = (final_row == first_row);
      end
      SEND_LOAD: begin
        ep_load = 1'b1;
        clear_valid = 1'b1;
      end
      SEND_FINISH: begin
        clear_valid = 1'b1;
        clear_row = final_row;
        slice_pop = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_state <= SEND_IDLE;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (slice_count != 5'd0) begin
            send_state <= SEND_FETCH;
          end
        end
        SEND_FETCH: begin
          send_state <= SEND_CHECK;
        end
        SEND_CHECK: begin
          if (flag_complete & flag_slice_last) begin
            send_state <= SEND_HEADER;
          end else begin
            send_state <= SEND_FETCH;
          end
        end
        SEND_HEADER: begin
          if (ep_load) begin
            send_state <= (final_row == first_row) ? SEND_FINISH : SEND_READ;
          end
        end
        SEND_READ: begin
          if (send_read) begin
            send_state <= SEND_LOAD;
          end
        end
        SEND_LOAD: begin
          send_state <= ep_load_last ? SEND_FINISH : SEND_READ;
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
    case (send_state)
      SEND_IDLE: begin
        first_row <= slice_first[slice_read];
        row <= slice_first[slice_read];
        table_error <= 1'b0;
      end
      SEND_CHECK: begin
        if (flag_complete) begin
          table_error <= table_error | flag_error;
          if (flag_slice_last) begin
            final_row <= row;
          end else begin
            row <= row + 8'd1;
          end
        end
      end
      SEND_HEADER: begin
        row <= first_row;
      end
      SEND_LOAD: begin
        row <= row + 8'd1;
      end
      default: begin
      end
    endcase
    flag_complete <= row_complete[row];
    flag_slice_last <= row_slice_last[row];
    flag_error <= row_error[row];
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      ep_valid <= 1'b0;
      ep_last <= 1'b0;
    end else if (ep_load) begin
      ep_valid <= 1'b1;
      ep_last <= ep_load_last;
    end else if (ep_ready) begin
      ep_valid <= 1'b0;
    end
    if (ep_load) begin
      ep_data <= ep_load_data;
    end
  end

endmodule
