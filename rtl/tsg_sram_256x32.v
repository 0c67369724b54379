// 256-word by 32-bit memory with a write port, a read port and read-data capture flops.
module tsg_sram_256x32 (
  input         clk,
  input         write_enable,
  input  [7:0]  write_addr,
  input  [31:0] write_data,
  input         read_enable,
  input  [7:0]  read_addr,
  output [31:0] read_data
);

  wire [31:0] port1_data;

  reg         read_pending;
  reg  [31:0] captured;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_addr),
    .dout1  (port1_data)
  );

  // READ CAPTURE
  // The macro drives dout1 after the falling edge, so the data is taken at the next rising edge.
  always @(posedge clk) begin
    read_pending <= read_enable;
  end

  always @(posedge clk) begin
    if (read_pending) begin
      captured <= port1_data;
    end
  end

  assign read_data = captured;

endmodule
