// Reads the decision rows of each decoded codeword and packs them into payload words.
module payload_writer (
  input             clk,
  input             rst_n,

  input             done_valid,
  input             done_buffer,

  output reg        read_buffer,
  output reg [5:0]  read_row,
  input      [63:0] read_data,

  input      [1:0]  buffer_free,
  output reg        ram_write,
  output reg        ram_write_buffer,
  output reg [5:0]  ram_write_address,
  output reg [63:0] ram_write_data,

  output reg        written_valid,
  output reg        written_buffer,
  output reg        written_error,
  output reg [5:0]  written_wait,      // cycles the codeword waited to be read
  output reg        dropped
);

  localparam [5:0] LAST_ROW = 6'd56;

  // A codeword that has waited this many cycles starts now or is dropped. The
  // read register then holds row 0 at the 47th edge after done_valid, so the
  // partitions capture it within 48 cycles of completion.
  localparam [5:0] WAIT_LIMIT = 6'd45;

  // WAITING CODEWORDS
  // At most one per decision half, oldest first
  reg  [1:0] waiting;
  reg  [5:0] wait_cycles0;
  reg  [5:0] wait_cycles1;
  reg        oldest;
  reg        reading;
  reg        target;              // payload buffer of the next codeword

  wire       head = waiting[oldest] ? oldest : ~oldest;
  wire       rows_done = ~reading | (read_row == LAST_ROW);
  wire       start = rows_done & waiting[head] & buffer_free[target];
  wire       expire0 = waiting[0] & (wait_cycles0 == WAIT_LIMIT) & ~(start & ~head);
  wire       expire1 = waiting[1] & (wait_cycles1 == WAIT_LIMIT) & ~(start & head);

  wire [1:0] arrived = done_valid ? (done_buffer ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] started = start ? (head ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] kept = waiting & ~started & ~{expire1, expire0};

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 2'b00;
      oldest <= 1'b0;
      dropped <= 1'b0;
    end else begin
      waiting <= kept | arrived;
      if (kept == 2'b00) begin
        oldest <= done_buffer;
      end else if (kept != 2'b11) begin
        oldest <= kept[1];
      end
      dropped <= expire0 | expire1;
    end
  end

  always @(posedge clk) begin
    if (arrived[0]) begin
      wait_cycles0 <= 6'd0;
    end else begin
      wait_cycles0 <= wait_cycles0 + 6'd1;
    end
    if (arrived[1]) begin
      wait_cycles1 <= 6'd0;
    end else begin
      wait_cycles1 <= wait_cycles1 + 6'd1;
    end
  end

  // ROW READS
  reg       read_target;
  reg [5:0] read_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      target <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (read_row == LAST_ROW) begin
        reading <= 1'b0;
      end
      if (start) begin
        target <= ~target;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      read_row <= 6'd0;
      read_buffer <= head;
      read_target <= target;
      read_wait <= head ? wait_cycles1 : wait_cycles0;
    end else if (reading) begin
      read_row <= read_row + 6'd1;
    end
  end

  // READ ROUND TRIP
  // The partitions register the row at the next edge and show its bits one
  // edge later, so the tags wait two stages before the capture.
  reg [1:0] tag_valid;
  reg [1:0] tag_first;
  reg [1:0] tag_last;
  reg [1:0] tag_target;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 2'b00;
    end else begin
      tag_valid <= {tag_valid[0], reading};
    end
  end

  always @(posedge clk) begin
    tag_first <= {tag_first[0], read_row == 6'd0};
    tag_last <= {tag_last[0], read_row == LAST_ROW};
    tag_target <= {tag_target[0], read_target};
  end

  // ROW CAPTURE
  // Bit i of partition p is column p + 8i.
  wire [63:0] row_columns;

  genvar column;
  generate
    for (column = 0; column < 64; column = column + 1) begin : g_column
      assign row_columns[column] = read_data[8 * (column % 8) + column / 8];
    end
  endgenerate

  reg        row_valid;
  reg        row_first;
  reg        row_last;
  reg        row_target;
  reg [63:0] row_bits;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= tag_valid[1];
    end
  end

  always @(posedge clk) begin
    if (tag_valid[1]) begin
      row_first <= tag_first[1];
      row_last <= tag_last[1];
      row_target <= tag_target[1];
      row_bits <= row_columns;
    end
  end

  // ROW CHECK
  // Columns whose Hamming check value has bit check set. Data columns take the
  // values that are not powers of two in increasing order, parity column
  // 57 + i takes 2**i.
  function [62:0] column_mask;
    input integer check;
    integer value;
    integer position;
    begin
      column_mask = 63'd0;
      position = 0;
      for (value = 3; value < 64; value = value + 1) begin
        if ((value & (value - 1)) != 0) begin
          column_mask[position] = value[check];
          position = position + 1;
        end
      end
      column_mask[57 + check] = 1'b1;
    end
  endfunction

  wire [5:0] syndrome_next;

  genvar check;
  generate
    for (check = 0; check < 6; check = check + 1) begin : g_syndrome
      localparam [62:0] MASK = column_mask(check);
      assign syndrome_next[check] = ^(row_bits[62:0] & MASK);
    end
  endgenerate

  reg       check_valid;
  reg       check_first;
  reg [5:0] syndrome;
  reg       parity;
  reg       codeword_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= row_valid;
    end
  end

  always @(posedge clk) begin
    if (row_valid) begin
      check_first <= row_first;
      syndrome <= syndrome_next;
      parity <= ^row_bits;
    end
  end

  // The flag of row 56 is in by the edge before written_valid, and row 0 of
  // the next codeword restarts it at that edge at the earliest.
  always @(posedge clk) begin
    if (check_valid) begin
      codeword_error <= (codeword_error & ~check_first) | (|syndrome) | parity;
    end
  end

  // PACKING
  // Row r starts at bit 57r mod 64. Rotated to that offset, its low part
  // completes the held word and the wrapped part starts the next one.
  reg  [5:0]  offset;             // payload bits in held
  reg  [63:0] held;
  reg  [5:0]  word_index;
  reg         pack_target;
  reg  [5:0]  pack_wait;
  reg         flush;

  wire [63:0]  rotate_stage [0:6];
  wire [63:0]  row_rotated = rotate_stage[6];
  wire [63:0]  low_mask = ~({64{1'b1}} << offset);
  wire [63:0]  merged = (held & low_mask) | (row_rotated & ~low_mask);
  wire         word_full = row_valid & (offset >= 6'd7);

  assign rotate_stage[0] = {7'd0, row_bits[56:0]};

  genvar stage;
  generate
    for (stage = 0; stage < 6; stage = stage + 1) begin : g_rotate
      localparam integer STEP = 1 << stage;
      assign rotate_stage[stage + 1] = offset[stage] ? {rotate_stage[stage][63-STEP:0], rotate_stage[stage][63:64-STEP]}
                                                     : rotate_stage[stage];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      offset <= 6'd0;
      flush <= 1'b0;
    end else begin
      if (row_valid) begin
        offset <= row_last ? 6'd0 : offset + 6'd57;
      end
      flush <= row_valid & row_last;
    end
  end

  always @(posedge clk) begin
    if (row_valid) begin
      held <= word_full ? (row_rotated & low_mask) : merged;
    end
    if (row_valid & row_first) begin
      word_index <= 6'd0;
      pack_target <= row_target;
      pack_wait <= read_wait;
    end else if (word_full) begin
      word_index <= word_index + 6'd1;
    end
  end

  // BUFFER WRITES
  // Word 50 is written from the held bits in the cycle after row 56, which
  // may also take row 0 of the next codeword. Row 0 never completes a word.
  reg       final_word;
  reg       final_buffer;
  reg [5:0] final_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      ram_write <= 1'b0;
      final_word <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      ram_write <= word_full | flush;
      final_word <= flush;
      written_valid <= final_word;
    end
  end

  always @(posedge clk) begin
    if (word_full | flush) begin
      ram_write_buffer <= pack_target;
      ram_write_address <= word_index;
      ram_write_data <= flush ? held : merged;
    end
    final_buffer <= pack_target;
    final_wait <= pack_wait;
    written_buffer <= final_buffer;
    written_wait <= final_wait;
    written_error <= codeword_error;
  end

endmodule
