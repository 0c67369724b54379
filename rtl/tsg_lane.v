// Access-time evaluator for one queued target, six register stages deep.
module tsg_lane (
  input          clk,
  input  [19:0]  target_cylinder,
  input  [8:0]   target_wedge,
  input          target_valid,
  input  [19:0]  position_cylinder,
  input  [8:0]   position_wedge,
  input  [8:0]   wedges,              // WEDGES modulo 512 is enough for one wrap
  input  [319:0] curve_distance,       // d_k at bits 20k+19:20k
  input  [191:0] curve_base,           // b_k at bits 12k+11:12k
  input  [255:0] curve_slope,          // s_k at bits 16k+15:16k
  input  [402:0] revolution_multiple,  // k * WEDGES for k = 1..31, held at 4096 once above it
  output [14:0]  cost,                 // revolutions to wait, then rotational offset
  output         cost_valid
);

  genvar k;
  genvar j;

  // DISTANCE AND ROTATIONAL OFFSET
  wire [20:0] outward = {1'b0, target_cylinder} - {1'b0, position_cylinder};
  wire [19:0] inward = position_cylinder - target_cylinder;
  wire [9:0]  offset = {1'b0, target_wedge} - {1'b0, position_wedge};
  wire [8:0]  offset_wrapped = target_wedge + wedges - position_wedge;

  reg [19:0] distance1;
  reg [8:0]  rotation1;
  reg        valid1;

  always @(posedge clk) begin
    distance1 <= outward[20] ? inward : outward[19:0];
    rotation1 <= offset[9] ? offset_wrapped[8:0] : offset[8:0];
    valid1 <= target_valid;
  end

  // BREAKPOINT COMPARES
  wire [15:0] reached;
  wire [15:0] reached_above;
  wire [15:0] segment;

  generate
    for (k = 0; k < 16; k = k + 1) begin : compare
      assign reached[k] = distance1 >= curve_distance[20*k +: 20];
    end
  endgenerate

  assign reached_above[15] = 1'b0;

  generate
    for (k = 0; k < 15; k = k + 1) begin : above
      assign reached_above[k] = reached_above[k+1] | reached[k+1];
    end
  endgenerate

  // Point 0 is also taken when no distance is reached, with the excess forced to 0
  assign segment[0] = ~reached_above[0];

  generate
    for (k = 1; k < 16; k = k + 1) begin : pick
      assign segment[k] = reached[k] & ~reached_above[k];
    end
  endgenerate

  reg [19:0] distance2;
  reg [8:0]  rotation2;
  reg        valid2;
  reg [15:0] segment2;
  reg        reached2;

  always @(posedge clk) begin
    distance2 <= distance1;
    rotation2 <= rotation1;
    valid2 <= valid1;
    segment2 <= segment;
    reached2 <= |reached;
  end

  // SEGMENT SELECT
  wire [19:0] start_terms [0:15];
  wire [11:0] base_terms [0:15];
  wire [15:0] slope_terms [0:15];
  wire [19:0] start_or [0:15];
  wire [11:0] base_or [0:15];
  wire [15:0] slope_or [0:15];

  generate
    for (k = 0; k < 16; k = k + 1) begin : select
      assign start_terms[k] = curve_distance[20*k +: 20] & {20{segment2[k]}};
      assign base_terms[k] = curve_base[12*k +: 12] & {12{segment2[k]}};
      assign slope_terms[k] = curve_slope[16*k +: 16] & {16{segment2[k]}};
    end
  endgenerate

  assign start_or[0] = start_terms[0];
  assign base_or[0] = base_terms[0];
  assign slope_or[0] = slope_terms[0];

  generate
    for (k = 1; k < 16; k = k + 1) begin : merge
      assign start_or[k] = start_or[k-1] | start_terms[k];
      assign base_or[k] = base_or[k-1] | base_terms[k];
      assign slope_or[k] = slope_or[k-1] | slope_terms[k];
    end
  endgenerate

  wire [19:0] excess = distance2 - start_or[15];

  reg [19:0] excess3;
  reg [11:0] base3;
  reg [15:0] slope3;
  reg [8:0]  rotation3;
  reg        valid3;

  always @(posedge clk) begin
    excess3 <= reached2 ? excess : 20'd0;
    base3 <= base_or[15];
    slope3 <= slope_or[15];
    rotation3 <= rotation2;
    valid3 <= valid2;
  end

  // MULTIPLY, PARTIAL PRODUCTS
  // Bits 9:0 of the low product never reach bit 16 of the sum, so they are not kept.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [25:0] low_product = slope3 * excess3[9:0];
  /* verilator lint_on UNUSEDSIGNAL */

  reg [15:0] product_low4;
  reg [25:0] product_high4;
  reg [11:0] base4;
  reg [8:0]  rotation4;
  reg        valid4;

  always @(posedge clk) begin
    product_low4 <= low_product[25:10];
    product_high4 <= slope3 * excess3[19:10];
    base4 <= base3;
    rotation4 <= rotation3;
    valid4 <= valid3;
  end

  // MULTIPLY, SUM AND BASE
  // Carry out of bits 15:10 of the product, where the two halves overlap
  wire        fraction_carry = product_high4[5:0] > ~product_low4[5:0];
  wire [20:0] seek_sum = {1'b0, product_high4[25:6]} + {11'd0, product_low4[15:6]} + {9'd0, base4} + {20'd0, fraction_carry};

  reg [11:0] seek5;
  reg [8:0]  rotation5;
  reg        valid5;

  always @(posedge clk) begin
    seek5 <= (|seek_sum[20:12]) ? 12'd4095 : seek_sum[11:0];
    rotation5 <= rotation4;
    valid5 <= valid4;
  end

  // ROTATIONAL WAIT
  // The access time is rotation + n * WEDGES for the least n that covers the seek.
  // The pair {n, rotation} orders exactly as that sum, since rotation is below WEDGES,
  // so the sum itself is never formed.
  wire [12:0] late = {1'b0, seek5} - {4'd0, rotation5};
  wire [31:0] later;
  wire [31:0] last_later;
  wire [5:0]  revolutions;

  assign later[0] = ~late[12] & (|late[11:0]);

  generate
    for (k = 1; k < 32; k = k + 1) begin : revolution
      assign later[k] = ~late[12] & ({1'b0, late[11:0]} > revolution_multiple[13*(k-1) +: 13]);
    end
  endgenerate

  generate
    for (k = 0; k < 31; k = k + 1) begin : boundary
      assign last_later[k] = later[k] & ~later[k+1];
    end
  endgenerate

  assign last_later[31] = later[31];

  generate
    for (j = 0; j < 6; j = j + 1) begin : encode
      wire [31:0] terms;
      for (k = 0; k < 32; k = k + 1) begin : term
        assign terms[k] = last_later[k] & ((((k + 1) >> j) & 1) == 1);
      end
      assign revolutions[j] = |terms;
    end
  endgenerate

  reg [14:0] cost6;
  reg        valid6;

  always @(posedge clk) begin
    cost6 <= {revolutions, rotation5};
    valid6 <= valid5;
  end

  assign cost = cost6;
  assign cost_valid = valid6;

endmodule
