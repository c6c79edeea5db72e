// Paces the codewords of the two payload buffers onto the valid/ready payload port.
module payload_output (
  input             clk,
  input             rst_n,

  input             ram_write,
  input             ram_write_buffer,
  input      [5:0]  ram_write_address,
  input      [63:0] ram_write_data,
  input             written_valid,
  input             written_buffer,
  input             written_error,
  input      [5:0]  written_wait,
  output     [1:0]  buffer_free,

  output reg [63:0] pay_data,
  output reg        pay_valid,
  input             pay_ready,
  output reg        pay_last,
  output reg        pay_error,

  output reg        delivered,
  output reg        delivered_error
);

  localparam [5:0] LAST_WORD = 6'd50;
  localparam [2:0] QUEUE_DEPTH = 3'd4;

  // BUFFER STATE
  // A buffer is released when its last word is read into the queue, before
  // that word has left the port, to give the writer more time.
  reg  [1:0] full;
  reg  [1:0] due;
  reg  [1:0] codeword_error;
  reg  [5:0] codeword_wait [0:1];
  reg        due_pointer;
  reg  [6:0] since_due;           // cycles since the last due time, held at 127
  reg        read_pointer;
  reg  [5:0] read_address;

  reg        issue_valid;
  reg        fetch_valid;
  reg  [2:0] queue_count;

  wire [2:0] occupancy = queue_count + {2'b00, issue_valid} + {2'b00, fetch_valid};
  wire       due_now = full[due_pointer] & ~due[due_pointer] & since_due[6];
  wire       issue_now = due[read_pointer] & (occupancy < QUEUE_DEPTH);
  wire       issue_last = read_address == LAST_WORD;
  wire       release_now = issue_now & issue_last;

  // A due time is set back by the cycles that the writer waited, at most to
  // the cycle in which the pace allowed it. A writer held up by a stall then
  // delays its own codeword but no later due time.
  wire [5:0] due_wait = codeword_wait[due_pointer];
  wire [5:0] past_pace = since_due[5:0];
  wire [5:0] due_back = (due_wait < past_pace) ? due_wait : past_pace;

  wire [1:0] written_one = written_valid ? (written_buffer ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] due_one = due_now ? (due_pointer ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] released_one = release_now ? (read_pointer ? 2'b10 : 2'b01) : 2'b00;

  assign buffer_free = ~full;

  always @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      due <= 2'b00;
      due_pointer <= 1'b0;
      since_due <= 7'd127;
      read_pointer <= 1'b0;
      read_address <= 6'd0;
    end else begin
      full <= (full & ~released_one) | written_one;
      due <= (due & ~released_one) | due_one;
      if (due_now) begin
        due_pointer <= ~due_pointer;
        since_due <= {1'b0, due_back} + 7'd1;
      end else if (since_due != 7'd127) begin
        since_due <= since_due + 7'd1;
      end
      if (issue_now) begin
        read_address <= issue_last ? 6'd0 : read_address + 6'd1;
      end
      if (release_now) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  always @(posedge clk) begin
    if (written_valid) begin
      codeword_error[written_buffer] <= written_error;
      codeword_wait[written_buffer] <= written_wait;
    end
  end

  // BUFFER READS
  // Reads are issued against the queue space, never against pay_ready, so
  // the late pay_ready only moves the queue into the port register.
  reg        issue_buffer;
  reg  [5:0] issue_address;
  reg        issue_final;
  reg        issue_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_now;
    end
  end

  always @(posedge clk) begin
    if (issue_now) begin
      issue_buffer <= read_pointer;
      issue_address <= read_address;
      issue_final <= issue_last;
      issue_error <= codeword_error[read_pointer];
    end
  end

  // PAYLOAD BUFFERS
  // The writer only fills a free buffer and reads only come from a full one,
  // so a buffer never sees a read and a write in the same cycle.
  wire        ram0_write = ram_write & ~ram_write_buffer;
  wire        ram1_write = ram_write & ram_write_buffer;
  wire        ram0_read = issue_valid & ~issue_buffer;
  wire        ram1_read = issue_valid & issue_buffer;
  wire [63:0] ram0_data;
  wire [63:0] ram1_data;

  fec_payload_ram u_payload_ram0 (
    .clk        (clk),
    .enable     (ram0_write | ram0_read),
    .write      (ram0_write),
    .address    ({1'b0, ram0_write ? ram_write_address : issue_address}),
    .write_data (ram_write_data),
    .read_data  (ram0_data)
  );

  fec_payload_ram u_payload_ram1 (
    .clk        (clk),
    .enable     (ram1_write | ram1_read),
    .write      (ram1_write),
    .address    ({1'b0, ram1_write ? ram_write_address : issue_address}),
    .write_data (ram_write_data),
    .read_data  (ram1_data)
  );

  reg fetch_buffer;
  reg fetch_final;
  reg fetch_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
    end
  end

  always @(posedge clk) begin
    fetch_buffer <= issue_buffer;
    fetch_final <= issue_final;
    fetch_error <= issue_error;
  end

  // OUTPUT QUEUE
  reg  [63:0] queue_data [0:3];
  reg  [3:0]  queue_final;
  reg  [3:0]  queue_error;
  reg  [1:0]  queue_write_pointer;
  reg  [1:0]  queue_read_pointer;

  wire        load = ~pay_valid | pay_ready;
  wire        queue_pop = load & (queue_count != 3'd0);

  always @(posedge clk) begin
    if (fetch_valid) begin
      queue_data[queue_write_pointer] <= fetch_buffer ? ram1_data : ram0_data;
      queue_final[queue_write_pointer] <= fetch_final;
      queue_error[queue_write_pointer] <= fetch_error;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (fetch_valid) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'b00, fetch_valid} - {2'b00, queue_pop};
    end
  end

  // PORT REGISTER
  // pay_last and pay_error are reset with pay_valid so that the port never
  // shows an unknown framing bit.
  always @(posedge clk) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
      pay_last <= 1'b0;
      pay_error <= 1'b0;
    end else if (load) begin
      pay_valid <= queue_pop;
      pay_last <= queue_pop & queue_final[queue_read_pointer];
      pay_error <= queue_pop & queue_error[queue_read_pointer];
    end
  end

  always @(posedge clk) begin
    if (queue_pop) begin
      pay_data <= queue_data[queue_read_pointer];
    end
  end

  // DELIVERY
  always @(posedge clk) begin
    if (!rst_n) begin
      delivered <= 1'b0;
      delivered_error <= 1'b0;
    end else begin
      delivered <= pay_valid & pay_ready & pay_last;
      delivered_error <= pay_valid & pay_ready & pay_last & pay_error;
    end
  end

endmodule
