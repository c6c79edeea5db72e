// Half-iteration slots, bank addresses and the loop delay line of the two decoding streams.
module iteration_sequencer (
  input            clk,
  input            rst_n,

  input      [2:0] cfg_alpha1,
  input      [2:0] cfg_alpha2,
  input      [2:0] cfg_alpha3,
  input      [2:0] cfg_beta,

  input            filled_valid,
  input      [1:0] filled_slot,
  output reg       slot_release,
  output reg [1:0] release_slot,

  output     [15:0]  channel_read_enable,
  output     [111:0] channel_read_address,
  output     [15:0]  extrinsic_read_enable,
  output     [111:0] extrinsic_read_address,
  output     [15:0]  extrinsic_write_enable,
  output     [111:0] extrinsic_write_address,

  output reg       read_channel_enable,
  output reg       read_extrinsic_enable,
  output reg [2:0] read_rotation,
  output reg       read_column_mode,

  output reg       write_align_enable,
  output reg       write_register_enable,
  output reg [2:0] write_rotation,
  output reg       write_column_mode,

  output reg [7:0]  decode_valid,
  output reg [7:0]  decode_second,
  output reg [23:0] decode_alpha,
  output reg [23:0] decode_beta,
  output reg [7:0]  decode_last,
  output reg [7:0]  decode_buffer,
  output reg [23:0] decode_index,

  output           done_valid,
  output           done_buffer
);

  // The last column's decisions leave the decoder by edge 14 after its
  // address and are stored at edge 15. A read that the payload writer starts
  // on the done pulse reaches the partition two edges later, so edge 14 would
  // do, and edge 18 keeps 4 edges for a slower decoder.
  localparam integer DONE_DELAY = 18;

  // Block row bi held by a bank pair in cycle t of a half. R is even, so
  // banks 2i and 2i + 1 always hold the same block row.
  function [3:0] block_row;
    input [2:0] bank_pair;
    input [3:0] cycle_index;
    input       column;
    reg   [2:0] slot_pair;
    begin
      slot_pair = bank_pair - {cycle_index[3] ^ cycle_index[0], cycle_index[2:1]};
      if (column) begin
        block_row = {cycle_index[0], slot_pair[1:0], slot_pair[2]};
      end else begin
        block_row = {cycle_index[3:1], slot_pair[2]};
      end
    end
  endfunction

  // FILLED CODEWORDS
  reg  [7:0] fifo_slot;
  reg  [1:0] fifo_read;
  reg  [1:0] fifo_write;
  reg  [2:0] fifo_count;

  wire       fifo_empty = fifo_count == 3'd0;
  wire [1:0] fifo_head = fifo_slot[2*fifo_read +: 2];

  // SLOT COUNTER AND SLOT CONTEXT
  reg  [3:0] cycle;          // cycle whose addresses are registered at the next edge
  reg        stream;
  reg        active;
  reg  [1:0] half;
  reg  [1:0] channel_slot;
  reg  [2:0] alpha;
  reg  [2:0] beta;

  // STREAM STATE
  reg  [1:0] stream_busy;    // a codeword with halves still to run
  reg  [3:0] stream_half;    // next half of each stream
  reg  [3:0] stream_channel;
  reg  [5:0] stream_alpha1;
  reg  [5:0] stream_alpha2;
  reg  [5:0] stream_alpha3;
  reg  [5:0] stream_beta;

  wire       slot_end = cycle == 4'd15;
  wire       next_stream = ~stream;
  wire       proceed = stream_busy[next_stream];
  wire [1:0] proceed_half = stream_half[2*next_stream +: 2];
  wire       start = !proceed && (!fifo_empty || filled_valid);
  wire [1:0] start_slot = fifo_empty ? filled_slot : fifo_head;
  wire       push = filled_valid && !(start && slot_end && fifo_empty);
  wire       pop = start && slot_end && !fifo_empty;

  reg  [2:0] proceed_alpha;

  always @(*) begin
    case (proceed_half)
      2'd1:    proceed_alpha = stream_alpha1[3*next_stream +: 3];
      2'd2:    proceed_alpha = stream_alpha2[3*next_stream +: 3];
      2'd3:    proceed_alpha = stream_alpha3[3*next_stream +: 3];
      default: proceed_alpha = 3'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // FIFO entries and stream states are written through constant part-selects. Yosys reads a
  // written part-select with a variable base as a select with a negative base, and Verilator
  // simulates that text with the wrong bits, which breaks the mutant check's runs.
  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 4; entry = entry + 1) begin
      if (push && fifo_write == entry[1:0]) begin
        fifo_slot[2*entry +: 2] <= filled_slot;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 4'd15;
      stream <= 1'b1;
      active <= 1'b0;
      stream_busy <= 2'b00;
    end else begin
      cycle <= cycle + 4'd1;
      if (slot_end) begin
        stream <= next_stream;
        active <= proceed || start;
        if (proceed && proceed_half == 2'd3) begin
          stream_busy[next_stream] <= 1'b0;
        end else if (start) begin
          stream_busy[next_stream] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (slot_end) begin
      if (proceed) begin
        half <= proceed_half;
        channel_slot <= stream_channel[2*next_stream +: 2];
        alpha <= proceed_alpha;
        beta <= stream_beta[3*next_stream +: 3];
      end else if (start) begin
        half <= 2'd0;
        channel_slot <= start_slot;
        alpha <= 3'd0;
        beta <= cfg_beta;
      end
    end
  end

  integer index;

  always @(posedge clk) begin
    for (index = 0; index < 2; index = index + 1) begin
      if (slot_end && next_stream == index[0]) begin
        if (proceed) begin
          stream_half[2*index +: 2] <= proceed_half + 2'd1;
        end else if (start) begin
          stream_half[2*index +: 2] <= 2'd1;
          stream_channel[2*index +: 2] <= start_slot;
          stream_alpha1[3*index +: 3] <= cfg_alpha1;
          stream_alpha2[3*index +: 3] <= cfg_alpha2;
          stream_alpha3[3*index +: 3] <= cfg_alpha3;
          stream_beta[3*index +: 3] <= cfg_beta;
        end
      end
    end
  end

  // LOOP STATE, EDGES 0 AND 1
  reg        read_active;     // edge 0
  reg        read_extrinsic;
  reg        read_write;
  reg        read_finish;
  reg        read_stream;
  reg        read_column;
  reg        read_last;
  reg  [3:0] read_cycle;
  reg  [1:0] read_slot;
  reg  [2:0] read_alpha;
  reg  [2:0] read_beta;

  reg        rotate_write;    // edge 1
  reg        rotate_stream;
  reg        rotate_column;
  reg        rotate_last;
  reg  [3:0] rotate_cycle;
  reg  [2:0] rotate_alpha;
  reg  [2:0] rotate_beta;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_extrinsic <= 1'b0;
      read_write <= 1'b0;
      read_finish <= 1'b0;
      rotate_write <= 1'b0;
      read_channel_enable <= 1'b0;
      read_extrinsic_enable <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      read_active <= active;
      read_extrinsic <= active && half != 2'd0;
      read_write <= active && half != 2'd3;
      read_finish <= active && half == 2'd3 && slot_end;
      rotate_write <= read_write;
      read_channel_enable <= read_active;
      read_extrinsic_enable <= read_extrinsic;
      slot_release <= read_finish;
    end
  end

  always @(posedge clk) begin
    read_stream <= stream;
    read_column <= half[0];
    read_last <= half == 2'd3;
    read_cycle <= cycle;
    read_slot <= channel_slot;
    read_alpha <= alpha;
    read_beta <= beta;
    rotate_stream <= read_stream;
    rotate_column <= read_column;
    rotate_last <= read_last;
    rotate_cycle <= read_cycle;
    rotate_alpha <= read_alpha;
    rotate_beta <= read_beta;
    read_rotation <= {read_cycle[3] ^ read_cycle[0], read_cycle[2:1]};
    read_column_mode <= read_column;
    release_slot <= read_slot;
  end

  // BANK READ ADDRESSES, EDGE 0
  // Banks 2i and 2i + 1 share one block row register, and the slot bits and
  // enables are shared by all banks of a kind.
  reg  [31:0] read_row;       // bank pair i in bits 4i + 3 to 4i

  genvar b;
  genvar p;
  genvar i;

  generate
    for (i = 0; i < 8; i = i + 1) begin : read_pair
      always @(posedge clk) begin
        read_row[4*i +: 4] <= block_row(i[2:0], cycle, half[0]);
      end
    end

    for (b = 0; b < 16; b = b + 1) begin : read_address
      assign channel_read_enable[b] = read_active;
      assign extrinsic_read_enable[b] = read_extrinsic;
      assign channel_read_address[7*b +: 7] = {1'b0, read_slot, read_row[4*(b/2) +: 4]};
      assign extrinsic_read_address[7*b +: 7] = {2'b00, read_stream, read_row[4*(b/2) +: 4]};
    end
  endgenerate

  // PARTITION CONTROLS, EDGE 2
  // One copy per partition, placed beside that partition's read register.
  generate
    for (p = 0; p < 8; p = p + 1) begin : partition
      always @(posedge clk) begin
        if (!rst_n) begin
          decode_valid[p] <= 1'b0;
        end else begin
          decode_valid[p] <= read_channel_enable;
        end
      end

      always @(posedge clk) begin
        decode_second[p] <= rotate_cycle[0];
        decode_alpha[3*p +: 3] <= rotate_alpha;
        decode_beta[3*p +: 3] <= rotate_beta;
        decode_last[p] <= rotate_last;
        decode_buffer[p] <= rotate_stream;
        decode_index[3*p +: 3] <= rotate_cycle[3:1];
      end
    end
  endgenerate

  // LOOP DELAY LINE, EDGES 2 TO 14
  // Write flag, stream, mode and cycle travel with the data, and the write
  // addresses are formed again at the end instead of being delayed.
  reg  [12:2] delay_write;
  reg  [5:0]  delay_record [2:14];
  integer     stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      delay_write <= 11'd0;
    end else begin
      delay_write <= {delay_write[11:2], rotate_write};
    end
  end

  always @(posedge clk) begin
    delay_record[2] <= {rotate_stream, rotate_column, rotate_cycle};
    for (stage = 3; stage <= 14; stage = stage + 1) begin
      delay_record[stage] <= delay_record[stage - 1];
    end
  end

  wire       align_column = delay_record[13][4];
  wire [3:0] align_cycle = delay_record[13][3:0];
  wire       write_stream = delay_record[14][5];
  wire       write_column = delay_record[14][4];
  wire [3:0] write_cycle = delay_record[14][3:0];

  // WRITE ROTATOR CONTROLS, EDGES 13 AND 14
  always @(posedge clk) begin
    if (!rst_n) begin
      write_align_enable <= 1'b0;
      write_register_enable <= 1'b0;
    end else begin
      write_align_enable <= delay_write[12];
      write_register_enable <= write_align_enable;
    end
  end

  always @(posedge clk) begin
    write_rotation <= {align_cycle[3] ^ align_cycle[0], align_cycle[2:1]};
    write_column_mode <= align_column;
  end

  // EXTRINSIC WRITE ADDRESSES, EDGE 15
  reg  [31:0] write_row;      // bank pair i in bits 4i + 3 to 4i
  reg         write_slot;
  reg         write_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= write_register_enable;
    end
  end

  always @(posedge clk) begin
    write_slot <= write_stream;
  end

  generate
    for (i = 0; i < 8; i = i + 1) begin : write_pair
      always @(posedge clk) begin
        write_row[4*i +: 4] <= block_row(i[2:0], write_cycle, write_column);
      end
    end

    for (b = 0; b < 16; b = b + 1) begin : write_address
      assign extrinsic_write_enable[b] = write_active;
      assign extrinsic_write_address[7*b +: 7] = {2'b00, write_slot, write_row[4*(b/2) +: 4]};
    end
  endgenerate

  // CODEWORD DONE
  reg  [DONE_DELAY:2] done_line;
  reg  [DONE_DELAY:16] done_stream;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_line <= {(DONE_DELAY - 1){1'b0}};
    end else begin
      done_line <= {done_line[DONE_DELAY-1:2], slot_release};
    end
  end

  always @(posedge clk) begin
    done_stream <= {done_stream[DONE_DELAY-1:16], write_slot};
  end

  assign done_valid = done_line[DONE_DELAY];
  assign done_buffer = done_stream[DONE_DELAY];

endmodule
