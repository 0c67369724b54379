// Streaming table reader with a six-entry queue whose two oldest entries sit in flops.
module tsg_prefetch #(
  parameter DATA_WIDTH  = 32,
  parameter ENTRY_WIDTH = 12
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,

  input                    start,          // drop everything, then read from start_index
  input  [9:0]             start_index,
  input  [9:0]             stop_index,     // first index not read
  input                    flush,

  output                   read_enable,
  output [8:0]             read_index,
  input  [DATA_WIDTH-1:0]  read_data,

  output [DATA_WIDTH-1:0]  fetch_data,     // transport register
  input                    fetch_keep,     // write the converted word into the queue
  input                    fetch_finish,   // the stream ends at this word
  input  [ENTRY_WIDTH-1:0] fetch_entry,

  input                    pop,
  output                   head_valid,
  output [ENTRY_WIDTH-1:0] head,
  output                   done            // no further word will arrive
);

  localparam DEPTH = 3'd6;

  reg                    issue;
  reg  [8:0]             address;
  reg  [9:0]             next_index;
  reg                    issuing;
  reg                    active;
  reg                    in_macro;
  reg                    in_capture;
  reg                    transport_valid;
  reg  [DATA_WIDTH-1:0]  transport;

  reg  [2:0]             count;
  reg                    first_valid;
  reg                    second_valid;
  reg  [ENTRY_WIDTH-1:0] first_entry;
  reg  [ENTRY_WIDTH-1:0] second_entry;
  reg  [1:0]             read_pointer;
  reg  [1:0]             write_pointer;

  wire                   clear;
  wire                   finish;
  wire [2:0]             in_flight;
  wire [3:0]             claimed;
  wire                   room;
  wire                   issue_now;
  wire [9:0]             index_after;
  wire [9:0]             start_after;

  // ISSUE
  // A slot is claimed from the read's launch until its entry leaves the queue, so the
  // transport register and a discarded word still hold one.
  assign clear = start | flush;
  assign finish = transport_valid & fetch_finish;
  assign in_flight = {2'b00, issue} + {2'b00, in_macro} + {2'b00, in_capture} + {2'b00, transport_valid};
  assign claimed = {1'b0, count} + {1'b0, in_flight};
  assign room = claimed < {1'b0, DEPTH};
  assign issue_now = issuing & room & ~finish;
  assign index_after = next_index + 10'd1;
  assign start_after = start_index + 10'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      issuing <= 1'b0;
      active <= 1'b0;
      in_macro <= 1'b0;
      in_capture <= 1'b0;
      transport_valid <= 1'b0;
    end else if (start) begin
      issue <= start_index < stop_index;
      issuing <= start_after < stop_index;
      active <= 1'b1;
      in_macro <= 1'b0;
      in_capture <= 1'b0;
      transport_valid <= 1'b0;
    end else if (flush) begin
      issue <= 1'b0;
      issuing <= 1'b0;
      active <= 1'b0;
      in_macro <= 1'b0;
      in_capture <= 1'b0;
      transport_valid <= 1'b0;
    end else if (finish) begin
      issue <= 1'b0;
      issuing <= 1'b0;
      in_macro <= 1'b0;
      in_capture <= 1'b0;
      transport_valid <= 1'b0;
    end else begin
      issue <= issue_now;
      if (issue_now) begin
        issuing <= index_after < stop_index;
      end
      in_macro <= issue;
      in_capture <= in_macro;
      transport_valid <= in_capture;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      address <= start_index[8:0];
      next_index <= start_after;
    end else if (issue_now) begin
      address <= next_index[8:0];
      next_index <= index_after;
    end
  end

  // TRANSPORT
  always @(posedge clk) begin
    if (in_capture) begin
      transport <= read_data;
    end
  end

  // QUEUE
  // The queue is read as one list: first, second, the stored entry at the read
  // pointer, then the incoming word. A pop moves the list up by one.
  wire                   write;
  wire                   write_stored;
  wire [2:0]             count_after;
  wire [ENTRY_WIDTH-1:0] stored_first;
  wire [ENTRY_WIDTH-1:0] list0;
  wire [ENTRY_WIDTH-1:0] list1;
  wire [ENTRY_WIDTH-1:0] list2;
  wire                   stored_one;
  wire [4*ENTRY_WIDTH-1:0] stored;
  wire [3:0]             entry_clock;

  assign write = transport_valid & fetch_keep;
  assign write_stored = write & second_valid;
  assign count_after = count - {2'b00, pop} + {2'b00, write};

  assign stored_first = stored[read_pointer * ENTRY_WIDTH +: ENTRY_WIDTH];
  assign list0 = first_valid ? first_entry : fetch_entry;
  assign list1 = second_valid ? second_entry : fetch_entry;
  assign list2 = (count > 3'd2) ? stored_first : fetch_entry;

  // a stored entry after this edge's write
  assign stored_one = (count > 3'd2) | write_stored;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else if (clear) begin
      count <= 3'd0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      count <= count_after;
      first_valid <= count_after != 3'd0;
      second_valid <= count_after > 3'd1;
      if (pop & stored_one) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (write_stored) begin
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      first_entry <= list1;
      second_entry <= list2;
    end else begin
      first_entry <= list0;
      second_entry <= list1;
    end
  end

  // STORED ENTRIES
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
      reg [ENTRY_WIDTH-1:0] value;

      tsg_clkgate u_gate (
        .clk         (clk),
        .enable      (write_stored & (write_pointer == slot)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[slot])
      );

      always @(posedge entry_clock[slot]) begin
        value <= fetch_entry;
      end

      assign stored[slot * ENTRY_WIDTH +: ENTRY_WIDTH] = value;
    end
  endgenerate

  // OUTPUTS
  assign read_enable = issue;
  assign read_index = address;
  assign fetch_data = transport;
  assign head_valid = first_valid;
  assign head = first_entry;
  assign done = active & ~issuing & ~issue & ~in_macro & ~in_capture & ~transport_valid;

endmodule
