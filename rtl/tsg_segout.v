// Four-entry segment queue and the formatter port register.
module tsg_segout (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         push_valid,
  input  [63:0] push_word,
  output [2:0]  free_count,
  output        seg_valid,
  output [63:0] seg_data,
  input         seg_ready,
  output        release_valid,
  output [4:0]  release_tag,
  output        segout_empty
);

  reg  [2:0]   write_pointer;    // bit 2 marks the wrap
  reg  [2:0]   read_pointer;
  reg          port_valid;
  reg  [63:0]  port_word;
  reg          released;
  reg  [4:0]   released_tag;

  wire [2:0]   used;
  wire         queue_empty;
  wire         load;
  wire [255:0] stored;
  wire [63:0]  oldest;
  wire [3:0]   entry_clock;

  assign used = write_pointer - read_pointer;
  assign queue_empty = write_pointer == read_pointer;

  // QUEUE
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
      reg [63:0] value;

      tsg_clkgate u_gate (
        .clk         (clk),
        .enable      (push_valid & (write_pointer[1:0] == slot)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[slot])
      );

      always @(posedge entry_clock[slot]) begin
        value <= push_word;
      end

      assign stored[slot * 64 +: 64] = value;
    end
  endgenerate

  assign oldest = stored[read_pointer[1:0] * 64 +: 64];

  // PORT
  // seg_ready reaches only the load enable and the read pointer, because its input
  // budget leaves about 7.6 ns.
  assign load = ~queue_empty & (~port_valid | seg_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      port_valid <= 1'b0;
      released <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      port_valid <= ~queue_empty | (port_valid & ~seg_ready);
      released <= port_valid & seg_ready & port_word[54];
    end
  end

  always @(posedge clk) begin
    if (load) begin
      port_word <= oldest;
    end
    released_tag <= port_word[51:47];
  end

  assign free_count = 3'd4 - used;
  assign seg_valid = port_valid;
  assign seg_data = port_word;
  assign release_valid = released;
  assign release_tag = released_tag;
  assign segout_empty = queue_empty & ~port_valid;

endmodule
