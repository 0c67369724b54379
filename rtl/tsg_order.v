// Ordering unit: target table, seek curve, pass sequencer, evaluator lanes and minimum tree.
module tsg_order #(
  parameter LANES = 8
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         pos_valid,
  input  [19:0] pos_cylinder,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [2:0]  pos_head,              // heads enter the access time in a later revision
  /* verilator lint_on UNUSEDSIGNAL */
  input  [8:0]  pos_wedge,
  input         insert_valid,
  input  [4:0]  insert_tag,
  input  [19:0] insert_cylinder,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [2:0]  insert_head,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [8:0]  insert_wedge,
  output        choice_valid,
  output [4:0]  choice_tag,
  output [7:0]  choice_stamp,
  input         take,
  input  [9:0]  wedges,
  input         curve_write,
  input  [4:0]  curve_index,
  input  [31:0] curve_wdata,
  output [31:0] curve_rdata,
  output [7:0]  rank_time_max,
  input         rank_time_clear,
  output        queue_empty
);

  localparam PASSES = (32 + LANES - 1) / LANES;
  localparam PASS_BITS = (PASSES > 4) ? 3 : (PASSES > 2) ? 2 : 1;
  localparam PASS_SLOTS = 1 << PASS_BITS;
  localparam integer FINAL_PASS = PASSES - 1;
  localparam [PASS_BITS-1:0] LAST_PASS = FINAL_PASS[PASS_BITS-1:0];
  localparam integer LANE_COUNT = LANES;
  localparam [4:0] LANE_STEP = LANE_COUNT[4:0];

  genvar t;
  genvar k;
  genvar i;
  genvar j;
  genvar p;

  reg        offer_valid;
  reg [4:0]  offer_tag;

  // TARGET TABLE
  reg  [31:0]  entry_valid;
  wire [639:0] table_cylinder;
  wire [287:0] table_wedge;

  generate
    for (t = 0; t < 32; t = t + 1) begin : entry
      wire       write_clock;
      reg [19:0] cylinder;
      reg [8:0]  wedge;

      tsg_clkgate u_gate (
        .clk         (clk),
        .enable      (insert_valid & (insert_tag == t)),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
      );

      always @(posedge write_clock) begin
        cylinder <= insert_cylinder;
        wedge <= insert_wedge;
      end

      assign table_cylinder[20*t +: 20] = cylinder;
      assign table_wedge[9*t +: 9] = wedge;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid[t] <= 1'b0;
        end else if (insert_valid & (insert_tag == t)) begin
          entry_valid[t] <= 1'b1;
        end else if (take & (offer_tag == t)) begin
          entry_valid[t] <= 1'b0;
        end
      end
    end
  endgenerate

  assign queue_empty = ~|entry_valid;

  // SEEK CURVE
  // Even words hold d_k, odd words hold b_k and s_k.
  wire [319:0]  curve_distance;
  wire [191:0]  curve_base;
  wire [255:0]  curve_slope;
  wire [1023:0] curve_words;

  generate
    for (k = 0; k < 16; k = k + 1) begin : point
      wire       distance_clock;
      wire       time_clock;
      reg [19:0] distance;
      reg [11:0] base;
      reg [15:0] slope;

      tsg_clkgate u_distance_gate (
        .clk         (clk),
        .enable      (curve_write & (curve_index == 2 * k)),
        .test_enable (scan_en),
        .gated_clk   (distance_clock)
      );

      tsg_clkgate u_time_gate (
        .clk         (clk),
        .enable      (curve_write & (curve_index == 2 * k + 1)),
        .test_enable (scan_en),
        .gated_clk   (time_clock)
      );

      always @(posedge distance_clock or negedge rst_n) begin
        if (!rst_n) begin
          distance <= 20'd0;
        end else begin
          distance <= curve_wdata[19:0];
        end
      end

      always @(posedge time_clock or negedge rst_n) begin
        if (!rst_n) begin
          base <= 12'd0;
          slope <= 16'd0;
        end else begin
          base <= curve_wdata[11:0];
          slope <= curve_wdata[31:16];
        end
      end

      assign curve_distance[20*k +: 20] = distance;
      assign curve_base[12*k +: 12] = base;
      assign curve_slope[16*k +: 16] = slope;
      assign curve_words[64*k +: 32] = {12'd0, distance};
      assign curve_words[64*k+32 +: 32] = {slope, 4'd0, base};
    end
  endgenerate

  reg [31:0] curve_read;

  always @(posedge clk) begin
    curve_read <= curve_words[32*curve_index +: 32];
  end

  assign curve_rdata = curve_read;

  // REVOLUTION MULTIPLES
  // Rebuilt whenever WEDGES differs from the copy they were built from. The copy
  // resets to 0, which no legal WEDGES matches, so they are rebuilt after every reset.
  wire         revolution_clock;
  reg  [9:0]   revolution_wedges;
  wire [402:0] revolution_multiple;

  tsg_clkgate u_revolution_gate (
    .clk         (clk),
    .enable      (wedges != revolution_wedges),
    .test_enable (scan_en),
    .gated_clk   (revolution_clock)
  );

  always @(posedge revolution_clock or negedge rst_n) begin
    if (!rst_n) begin
      revolution_wedges <= 10'd0;
    end else begin
      revolution_wedges <= wedges;
    end
  end

  assign revolution_multiple[12:0] = {3'd0, revolution_wedges};

  generate
    for (k = 2; k < 32; k = k + 1) begin : multiple
      wire [13:0] product = k * wedges;
      reg  [12:0] held;

      always @(posedge revolution_clock) begin
        held <= (|product[13:12]) ? 13'd4096 : product[12:0];
      end

      assign revolution_multiple[13*(k-1) +: 13] = held;
    end
  endgenerate

  // HEAD POSITION
  reg [19:0] current_cylinder;
  reg [8:0]  current_wedge;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_cylinder <= 20'd0;
      current_wedge <= 9'd0;
    end else if (pos_valid) begin
      current_cylinder <= pos_cylinder;
      current_wedge <= pos_wedge;
    end
  end

  // Pass 0 of a servo rank reads the port registers directly
  wire [19:0] rank_cylinder = pos_valid ? pos_cylinder : current_cylinder;
  wire [8:0]  rank_wedge = pos_valid ? pos_wedge : current_wedge;

  // PASS SEQUENCER
  reg       issuing;
  reg [PASS_BITS-1:0] next_pass;
  reg       running;
  reg       pending;
  reg [2:0] rank_number;
  reg       servo_rank;
  reg       offer_taken;   // the offered tag was taken at the last edge
  reg [4:0] rank_timer;
  wire      publish;

  wire       start_queue = ~pos_valid & pending & ~running;
  wire       start = pos_valid | start_queue;
  wire       issue_valid = start | issuing;
  wire [PASS_BITS-1:0] issue_pass = start ? {PASS_BITS{1'b0}} : next_pass;
  wire [2:0] rank_next = rank_number + {2'd0, start};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      next_pass <= {PASS_BITS{1'b0}};
    end else if (start) begin
      issuing <= 1'b1;
      next_pass <= {{(PASS_BITS-1){1'b0}}, 1'b1};
    end else if (issuing) begin
      issuing <= next_pass != LAST_PASS;
      next_pass <= next_pass + {{(PASS_BITS-1){1'b0}}, 1'b1};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_number <= 3'd0;
      running <= 1'b0;
      pending <= 1'b0;
      servo_rank <= 1'b0;
      offer_taken <= 1'b0;
    end else begin
      rank_number <= rank_next;
      running <= start | (running & ~publish);
      pending <= insert_valid | take | (pending & ~start);
      servo_rank <= start ? pos_valid : servo_rank;
      offer_taken <= take;
    end
  end

  // The timer reads 2 after the edge that follows the servo sample, so at the
  // publishing edge it has counted 8 + PASSES edges from the sample.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_timer <= 5'd0;
    end else if (pos_valid) begin
      rank_timer <= 5'd2;
    end else if (running) begin
      rank_timer <= rank_timer + 5'd1;
    end
  end

  // PASS TAGS
  reg [PASS_BITS-1:0] stage_pass [1:6];
  reg [2:0] stage_rank [1:6];
  reg [6:1] stage_valid;

  wire [20*LANES-1:0] lane_cylinder;
  wire [9*LANES-1:0]  lane_wedge;
  wire [LANES-1:0]    lane_valid;
  wire [15*LANES-1:0] lane_cost;
  wire [LANES-1:0]    lane_cost_valid;
  wire [LANES-1:0]    lane_present;
  wire [5*LANES-1:0]  lane_tag;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : feed
      wire [20*PASS_SLOTS-1:0] cylinder_by_pass;
      wire [9*PASS_SLOTS-1:0]  wedge_by_pass;
      wire [PASS_SLOTS-1:0]    valid_by_pass;

      for (p = 0; p < PASS_SLOTS; p = p + 1) begin : pass
        if (p * LANES + i < 32) begin : used
          assign cylinder_by_pass[20*p +: 20] = table_cylinder[20*(p*LANES+i) +: 20];
          assign wedge_by_pass[9*p +: 9] = table_wedge[9*(p*LANES+i) +: 9];
          assign valid_by_pass[p] = entry_valid[p*LANES+i];
        end else begin : beyond
          assign cylinder_by_pass[20*p +: 20] = 20'd0;
          assign wedge_by_pass[9*p +: 9] = 9'd0;
          assign valid_by_pass[p] = 1'b0;
        end
      end

      assign lane_cylinder[20*i +: 20] = cylinder_by_pass[20*issue_pass +: 20];
      assign lane_wedge[9*i +: 9] = wedge_by_pass[9*issue_pass +: 9];
      assign lane_valid[i] = valid_by_pass[issue_pass];

      // Still queued when the pass reaches the minimum, so a take masks it
      assign lane_present[i] = valid_by_pass[stage_pass[6]];
      localparam integer LANE_NUMBER = i;
      localparam [4:0] LANE_OFFSET = LANE_NUMBER[4:0];

      assign lane_tag[5*i +: 5] = {{(5-PASS_BITS){1'b0}}, stage_pass[6]} * LANE_STEP + LANE_OFFSET;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[5:1], issue_valid};
    end
  end

  always @(posedge clk) begin
    stage_pass[1] <= issue_pass;
    stage_rank[1] <= rank_next;
  end

  generate
    for (k = 2; k <= 6; k = k + 1) begin : stage
      always @(posedge clk) begin
        stage_pass[k] <= stage_pass[k-1];
        stage_rank[k] <= stage_rank[k-1];
      end
    end
  endgenerate

  // LANES
  wire lane_clock;

  tsg_clkgate u_lane_gate (
    .clk         (clk),
    .enable      (issue_valid | (|stage_valid[5:1])),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  generate
    for (i = 0; i < LANES; i = i + 1) begin : lane
      tsg_lane u_lane (
        .clk                 (lane_clock),
        .target_cylinder     (lane_cylinder[20*i +: 20]),
        .target_wedge        (lane_wedge[9*i +: 9]),
        .target_valid        (lane_valid[i]),
        .position_cylinder   (rank_cylinder),
        .position_wedge      (rank_wedge),
        .wedges              (revolution_wedges[8:0]),
        .curve_distance      (curve_distance),
        .curve_base          (curve_base),
        .curve_slope         (curve_slope),
        .revolution_multiple (revolution_multiple),
        .cost                (lane_cost[15*i +: 15]),
        .cost_valid          (lane_cost_valid[i])
      );
    end
  endgenerate

  // MINIMUM OVER THE LANES
  // Two winners are kept: one over every candidate, and one without the offered
  // tag, which stands in if a take removes the offered tag during the rank.
  wire             pass_live = stage_valid[6] & (stage_rank[6] == rank_number) & ~pos_valid;
  wire [LANES-1:0] candidate = lane_cost_valid & lane_present & {LANES{pass_live}};
  wire [LANES-1:0] offered;
  wire [LANES-1:0] win_all;
  wire [LANES-1:0] win_other;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : contest
      wire [LANES-1:0] beats_all;
      wire [LANES-1:0] beats_other;

      assign offered[i] = lane_tag[5*i +: 5] == offer_tag;

      for (j = 0; j < LANES; j = j + 1) begin : rival
        if (j == i) begin : self
          assign beats_all[j] = 1'b1;
          assign beats_other[j] = 1'b1;
        end else begin : other
          // The lower lane holds the lower tag and wins a tie
          wire ahead;
          if (i < j) begin : lower
            assign ahead = lane_cost[15*i +: 15] <= lane_cost[15*j +: 15];
          end else begin : higher
            assign ahead = lane_cost[15*i +: 15] < lane_cost[15*j +: 15];
          end
          assign beats_all[j] = ahead | ~candidate[j];
          assign beats_other[j] = ahead | ~candidate[j] | offered[j];
        end
      end

      assign win_all[i] = candidate[i] & (&beats_all);
      assign win_other[i] = candidate[i] & ~offered[i] & (&beats_other);
    end
  endgenerate

  wire [14:0] cost_all [0:LANES-1];
  wire [14:0] cost_other [0:LANES-1];
  wire [3:0]  index_all [0:LANES-1];
  wire [3:0]  index_other [0:LANES-1];

  assign cost_all[0] = lane_cost[14:0] & {15{win_all[0]}};
  assign cost_other[0] = lane_cost[14:0] & {15{win_other[0]}};
  assign index_all[0] = 4'd0;
  assign index_other[0] = 4'd0;

  generate
    for (i = 1; i < LANES; i = i + 1) begin : winner
      assign cost_all[i] = cost_all[i-1] | (lane_cost[15*i +: 15] & {15{win_all[i]}});
      assign cost_other[i] = cost_other[i-1] | (lane_cost[15*i +: 15] & {15{win_other[i]}});
      assign index_all[i] = index_all[i-1] | (i[3:0] & {4{win_all[i]}});
      assign index_other[i] = index_other[i-1] | (i[3:0] & {4{win_other[i]}});
    end
  endgenerate

  reg        minimum_valid;
  reg [PASS_BITS-1:0] minimum_pass;
  reg        minimum_all_found;
  reg [14:0] minimum_all_cost;
  reg [3:0]  minimum_all_lane;
  reg        minimum_other_found;
  reg [14:0] minimum_other_cost;
  reg [3:0]  minimum_other_lane;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minimum_valid <= 1'b0;
    end else begin
      minimum_valid <= pass_live;
    end
  end

  always @(posedge clk) begin
    minimum_pass <= stage_pass[6];
    minimum_all_found <= |candidate;
    minimum_all_cost <= cost_all[LANES-1];
    minimum_all_lane <= index_all[LANES-1];
    minimum_other_found <= |(candidate & ~offered);
    minimum_other_cost <= cost_other[LANES-1];
    minimum_other_lane <= index_other[LANES-1];
  end

  // RUNNING BEST
  reg        best_all_found;
  reg [14:0] best_all_cost;
  reg [4:0]  best_all_tag;
  reg        best_other_found;
  reg [14:0] best_other_cost;
  reg [4:0]  best_other_tag;

  wire       best_live = minimum_valid & ~pos_valid;
  wire       first_pass = minimum_pass == {PASS_BITS{1'b0}};
  wire       last_pass = minimum_pass == LAST_PASS;

  // A later pass holds higher tags, so it replaces a best only when strictly cheaper
  wire [4:0] pass_base = {{(5-PASS_BITS){1'b0}}, minimum_pass} * LANE_STEP;

  // Best without the offered tag
  wire        prior_other_found = ~first_pass & best_other_found;
  wire [4:0]  incoming_other_tag = pass_base + {1'b0, minimum_other_lane};
  wire        replace_other = minimum_other_found & (~prior_other_found | (minimum_other_cost < best_other_cost));
  wire        next_other_found = replace_other | prior_other_found;
  wire [14:0] next_other_cost = replace_other ? minimum_other_cost : best_other_cost;
  wire [4:0]  next_other_tag = replace_other ? incoming_other_tag : best_other_tag;

  // Best over every tag. The pass minimum loaded at a take still holds the
  // taken tag, so it gives way to its second winner for one cycle.
  wire        prior_all_found = ~first_pass & best_all_found;
  wire        incoming_all_found = offer_taken ? minimum_other_found : minimum_all_found;
  wire [14:0] incoming_all_cost = offer_taken ? minimum_other_cost : minimum_all_cost;
  wire [4:0]  incoming_all_tag = pass_base + {1'b0, offer_taken ? minimum_other_lane : minimum_all_lane};
  wire        replace_all = incoming_all_found & (~prior_all_found | (incoming_all_cost < best_all_cost));
  wire        kept_all_found = replace_all | prior_all_found;
  wire [14:0] kept_all_cost = replace_all ? incoming_all_cost : best_all_cost;
  wire [4:0]  kept_all_tag = replace_all ? incoming_all_tag : best_all_tag;

  // A take removes the offered tag, and from then on both bests are the same.
  // The take only steers the last multiplexer, since it arrives late in the cycle.
  wire        next_all_found = take ? next_other_found : kept_all_found;
  wire [14:0] next_all_cost = take ? next_other_cost : kept_all_cost;
  wire [4:0]  next_all_tag = take ? next_other_tag : kept_all_tag;

  always @(posedge clk) begin
    if (best_live) begin
      best_all_found <= next_all_found;
      best_all_cost <= next_all_cost;
      best_all_tag <= next_all_tag;
      best_other_found <= next_other_found;
      best_other_cost <= next_other_cost;
      best_other_tag <= next_other_tag;
    end
  end

  // CHOICE
  reg [7:0] stamp;

  assign publish = best_live & last_pass;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_tag <= 5'd0;
      stamp <= 8'd0;
    end else if (publish) begin
      offer_valid <= next_all_found;
      offer_tag <= next_all_tag;
      stamp <= current_wedge[7:0];
    end else if (take) begin
      offer_valid <= 1'b0;
    end
  end

  assign choice_valid = offer_valid;
  assign choice_tag = offer_tag;
  assign choice_stamp = stamp;

  // RANK TIME
  reg  [4:0] rank_time;
  wire [4:0] rank_time_base = rank_time_clear ? 5'd0 : rank_time;
  wire [4:0] rank_time_now = rank_timer + 5'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_time <= 5'd0;
    end else if (publish & servo_rank & (rank_time_now > rank_time_base)) begin
      rank_time <= rank_time_now;
    end else begin
      rank_time <= rank_time_base;
    end
  end

  assign rank_time_max = {3'd0, rank_time};

endmodule
