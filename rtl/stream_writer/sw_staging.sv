// Substream staging buffer
module sw_staging (
  input  logic         clk,
  input  logic         reset,

  // Encoder words, straight from the partition port
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic [1:0]   in_bytes,
  input  logic         in_last,
  input  logic         hold,
  output logic         credit,

  // Staged lines
  output logic [8:0]   committed,
  output logic         end_valid,
  output logic [8:0]   end_pointer,
  output logic [31:0]  end_bytes,

  // Line reads for the write data
  input  logic         read_enable,
  output logic         write_busy,
  output logic         quiet,
  output logic [127:0] read_data
);

  // Lines held back for words already on their way when the credit falls
  localparam logic [8:0] CREDIT_LIMIT = 9'd236;

  // Cycles after the credit falls by which the encoder's last word has landed
  localparam logic [4:0] QUIET_CYCLES = 5'd17;

  logic        word_valid;
  logic [31:0] word_data;
  logic [1:0]  word_bytes;
  logic        word_last;
  logic [1:0]  slot;
  logic [95:0] partial;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [31:0] byte_count;
  logic [31:0] byte_total;
  logic [8:0]  lines_used;
  logic        line_write;
  logic [127:0] line_data;
  logic [4:0]  quiet_count;

  // Register the port
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
    word_data <= in_data;
    word_bytes <= in_bytes;
    word_last <= in_last;
  end

  // Assemble lines of four words
  assign line_write = word_valid & (slot == 2'd3 | word_last);
  assign line_data[127:96] = word_data;
  assign line_data[95:64] = (slot == 2'd2) ? word_data : partial[95:64];
  assign line_data[63:32] = (slot == 2'd1) ? word_data : partial[63:32];
  assign line_data[31:0] = (slot == 2'd0) ? word_data : partial[31:0];
  assign byte_total = byte_count + {29'd0, {1'b0, word_bytes} + 3'd1};

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 2'd0;
      write_pointer <= 9'd0;
      byte_count <= 32'd0;
      end_valid <= 1'b0;
    end else begin
      end_valid <= word_valid & word_last;
      if (word_valid) begin
        if (line_write) begin
          slot <= 2'd0;
          write_pointer <= write_pointer + 9'd1;
        end else begin
          slot <= slot + 2'd1;
        end
        if (word_last) begin
          byte_count <= 32'd0;
        end else begin
          byte_count <= byte_total;
        end
      end
    end
    if (word_valid) begin
      partial <= line_data[95:0];
    end
    end_pointer <= write_pointer + 9'd1;
    end_bytes <= byte_total;
  end

  assign committed = write_pointer;

  // Free lines as they are read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 9'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  // Count a line being assembled as used
  assign lines_used = write_pointer - read_pointer + {8'd0, slot != 2'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= ~hold & (lines_used <= CREDIT_LIMIT);
    end
  end

  // Count the cycles since the credit fell
  // A word may reach the port up to 16 cycles after the last cycle of a high
  // credit, and it writes its line a cycle later. Once the count is full, and
  // while the credit stays low, no word can arrive, so a burst's reads never
  // meet a write.
  always_ff @(posedge clk) begin
    if (reset | credit) begin
      quiet_count <= 5'd0;
    end else if (quiet_count != QUIET_CYCLES) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  assign quiet = (quiet_count == QUIET_CYCLES) & ~credit;

  // Writes take the SRAM first, reads fill the idle cycles
  assign write_busy = line_write;

  sram_256x128 u_sram (
    .clk(clk),
    .ce(line_write | read_enable),
    .we(line_write),
    .addr(line_write ? write_pointer[7:0] : read_pointer[7:0]),
    .wdata(line_data),
    .rdata(read_data)
  );

endmodule
