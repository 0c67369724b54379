// Radix-2 divider with a scaled numerator, for track numbers and target wedges.
module tsg_divider (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         start,
  input  [11:0] remainder_start,  // below divisor
  input  [15:0] numerator_bits,   // taken most significant first
  input  [11:0] addend,           // held while busy
  input  [11:0] divisor,          // held while busy
  output        busy,
  output [15:0] quotient,
  output [11:0] remainder
);

  // Every step doubles the partial remainder and adds addend for a numerator bit of 1.
  // With addend 1 this is plain division of {remainder_start, numerator_bits}.
  // With addend s below divisor it gives floor(s * numerator_bits / divisor), so a step can take out the divisor twice.

  // STEP COUNT
  reg  [4:0]  steps_left;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 5'd0;
    end else if (start) begin
      steps_left <= 5'd16;
    end else if (busy) begin
      steps_left <= steps_left - 5'd1;
    end
  end

  assign busy = (steps_left != 5'd0);

  // STEP
  reg  [11:0] partial;
  reg  [15:0] bits;
  reg  [15:0] quotient_reg;

  wire [13:0] widened = {1'b0, partial, 1'b0} + (bits[15] ? {2'b00, addend} : 14'd0);
  wire [14:0] less_once = {1'b0, widened} - {3'b000, divisor};
  wire [14:0] less_twice = {1'b0, widened} - {2'b00, divisor, 1'b0};
  wire [1:0]  digit = ~less_twice[14] ? 2'd2 : (~less_once[14] ? 2'd1 : 2'd0);
  wire [11:0] partial_next = ~less_twice[14] ? less_twice[11:0] : (~less_once[14] ? less_once[11:0] : widened[11:0]);

  // DATAPATH CLOCK
  wire        step_clk;

  tsg_clkgate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always @(posedge step_clk) begin
    if (start) begin
      partial <= remainder_start;
      bits <= numerator_bits;
      quotient_reg <= 16'd0;
    end else begin
      partial <= partial_next;
      bits <= {bits[14:0], 1'b0};
      quotient_reg <= {quotient_reg[14:0], 1'b0} + {14'd0, digit};
    end
  end

  assign quotient = quotient_reg;
  assign remainder = partial;

endmodule
