// Servo port registers placed beside the evaluator lanes.
module tsg_servo (
  input         clk,
  input         rst_n,
  input         srv_valid,
  input  [31:0] srv_pos,
  output        pos_valid,
  output [19:0] pos_cylinder,
  output [2:0]  pos_head,
  output [8:0]  pos_wedge
);

  reg        valid;
  reg [31:0] position;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= srv_valid;
    end
  end

  always @(posedge clk) begin
    position <= srv_pos;
  end

  assign pos_valid = valid;
  assign pos_cylinder = position[31:12];
  assign pos_head = position[11:9];
  assign pos_wedge = position[8:0];

endmodule
