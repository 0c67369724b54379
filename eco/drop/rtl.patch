diff -ruN a/rtl/tsg_lane.v b/rtl/tsg_lane.v
--- a/rtl/tsg_lane.v
+++ b/rtl/tsg_lane.v
@@ -1,11 +1,15 @@
-// Access-time evaluator for one queued target, six register stages deep.
+// Access-time evaluator for one queued target, seven register stages deep.
 module tsg_lane (
   input          clk,
   input  [19:0]  target_cylinder,
-  input  [8:0]   target_wedge,
   input          target_valid,
   input  [19:0]  position_cylinder,
+  input  [8:0]   target_wedge,        // five edges after the cylinder
   input  [8:0]   position_wedge,
+  input  [1:0]   penalty_select,      // head differs, write
+  input  [7:0]   head_penalty,
+  input  [7:0]   write_penalty,
+  input  [8:0]   penalty_sum,
   input  [8:0]   wedges,              // WEDGES modulo 512 is enough for one wrap
   input  [319:0] curve_distance,       // d_k at bits 20k+19:20k
   input  [191:0] curve_base,           // b_k at bits 12k+11:12k
@@ -18,19 +22,15 @@
   genvar k;
   genvar j;
 
-  // DISTANCE AND ROTATIONAL OFFSET
+  // DISTANCE
   wire [20:0] outward = {1'b0, target_cylinder} - {1'b0, position_cylinder};
   wire [19:0] inward = position_cylinder - target_cylinder;
-  wire [9:0]  offset = {1'b0, target_wedge} - {1'b0, position_wedge};
-  wire [8:0]  offset_wrapped = target_wedge + wedges - position_wedge;
 
   reg [19:0] distance1;
-  reg [8:0]  rotation1;
   reg        valid1;
 
   always @(posedge clk) begin
     distance1 <= outward[20] ? inward : outward[19:0];
-    rotation1 <= offset[9] ? offset_wrapped[8:0] : offset[8:0];
     valid1 <= target_valid;
   end
 
@@ -63,14 +63,12 @@
   endgenerate
 
   reg [19:0] distance2;
-  reg [8:0]  rotation2;
   reg        valid2;
   reg [15:0] segment2;
   reg        reached2;
 
   always @(posedge clk) begin
     distance2 <= distance1;
-    rotation2 <= rotation1;
     valid2 <= valid1;
     segment2 <= segment;
     reached2 <= |reached;
@@ -109,14 +107,12 @@
   reg [19:0] excess3;
   reg [11:0] base3;
   reg [15:0] slope3;
-  reg [8:0]  rotation3;
   reg        valid3;
 
   always @(posedge clk) begin
     excess3 <= reached2 ? excess : 20'd0;
     base3 <= base_or[15];
     slope3 <= slope_or[15];
-    rotation3 <= rotation2;
     valid3 <= valid2;
   end
 
@@ -129,14 +125,12 @@
   reg [15:0] product_low4;
   reg [25:0] product_high4;
   reg [11:0] base4;
-  reg [8:0]  rotation4;
   reg        valid4;
 
   always @(posedge clk) begin
     product_low4 <= low_product[25:10];
     product_high4 <= slope3 * excess3[19:10];
     base4 <= base3;
-    rotation4 <= rotation3;
     valid4 <= valid3;
   end
 
@@ -146,20 +140,34 @@
   wire [20:0] seek_sum = {1'b0, product_high4[25:6]} + {11'd0, product_low4[15:6]} + {9'd0, base4} + {20'd0, fraction_carry};
 
   reg [11:0] seek5;
-  reg [8:0]  rotation5;
   reg        valid5;
 
   always @(posedge clk) begin
     seek5 <= (|seek_sum[20:12]) ? 12'd4095 : seek_sum[11:0];
-    rotation5 <= rotation4;
     valid5 <= valid4;
   end
 
+  // PENALTIES AND ROTATIONAL OFFSET
+  wire [8:0]  penalty = penalty_select[1] ? (penalty_select[0] ? penalty_sum : {1'b0, head_penalty}) : (penalty_select[0] ? {1'b0, write_penalty} : 9'd0);
+  wire [12:0] settled = {1'b0, seek5} + {4'd0, penalty};
+  wire [9:0]  offset = {1'b0, target_wedge} - {1'b0, position_wedge};
+  wire [8:0]  offset_wrapped = target_wedge + wedges - position_wedge;
+
+  reg [11:0] seek6;
+  reg [8:0]  rotation6;
+  reg        valid6;
+
+  always @(posedge clk) begin
+    seek6 <= settled[12] ? 12'd4095 : settled[11:0];
+    rotation6 <= offset[9] ? offset_wrapped : offset[8:0];
+    valid6 <= valid5;
+  end
+
   // ROTATIONAL WAIT
   // The access time is rotation + n * WEDGES for the least n that covers the seek.
   // The pair {n, rotation} orders exactly as that sum, since rotation is below WEDGES,
   // so the sum itself is never formed.
-  wire [12:0] late = {1'b0, seek5} - {4'd0, rotation5};
+  wire [12:0] late = {1'b0, seek6} - {4'd0, rotation6};
   wire [31:0] later;
   wire [31:0] last_later;
   wire [5:0]  revolutions;
@@ -190,15 +198,15 @@
     end
   endgenerate
 
-  reg [14:0] cost6;
-  reg        valid6;
+  reg [14:0] cost7;
+  reg        valid7;
 
   always @(posedge clk) begin
-    cost6 <= {revolutions, rotation5};
-    valid6 <= valid5;
+    cost7 <= {revolutions, rotation6};
+    valid7 <= valid6;
   end
 
-  assign cost = cost6;
-  assign cost_valid = valid6;
+  assign cost = cost7;
+  assign cost_valid = valid7;
 
 endmodule
diff -ruN a/rtl/tsg_order.v b/rtl/tsg_order.v
--- a/rtl/tsg_order.v
+++ b/rtl/tsg_order.v
@@ -7,22 +7,23 @@
   input         scan_en,
   input         pos_valid,
   input  [19:0] pos_cylinder,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  [2:0]  pos_head,              // heads enter the access time in a later revision
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  [2:0]  pos_head,
   input  [8:0]  pos_wedge,
   input         insert_valid,
   input  [4:0]  insert_tag,
   input  [19:0] insert_cylinder,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  [2:0]  insert_head,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  [8:0]  insert_wedge,
+  input         insert_write,
+  input  [31:0] tags_in_use,
   output        choice_valid,
   output [4:0]  choice_tag,
   output [7:0]  choice_stamp,
   input         take,
   input  [9:0]  wedges,
+  input  [7:0]  head_penalty,
+  input  [7:0]  write_penalty,
+  input  [3:0]  age_limit,
   input         curve_write,
   input  [4:0]  curve_index,
   input  [31:0] curve_wdata,
@@ -53,12 +54,16 @@
   reg  [31:0]  entry_valid;
   wire [639:0] table_cylinder;
   wire [287:0] table_wedge;
+  wire [95:0]  table_head;
+  wire [31:0]  table_direction;   // 1 for a write
 
   generate
     for (t = 0; t < 32; t = t + 1) begin : entry
       wire       write_clock;
       reg [19:0] cylinder;
       reg [8:0]  wedge;
+      reg [2:0]  head;
+      reg        direction;
 
       tsg_clkgate u_gate (
         .clk         (clk),
@@ -70,10 +75,14 @@
       always @(posedge write_clock) begin
         cylinder <= insert_cylinder;
         wedge <= insert_wedge;
+        head <= insert_head;
+        direction <= insert_write;
       end
 
       assign table_cylinder[20*t +: 20] = cylinder;
       assign table_wedge[9*t +: 9] = wedge;
+      assign table_head[3*t +: 3] = head;
+      assign table_direction[t] = direction;
 
       always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -191,21 +200,23 @@
 
   // HEAD POSITION
   reg [19:0] current_cylinder;
+  reg [2:0]  current_head;
   reg [8:0]  current_wedge;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       current_cylinder <= 20'd0;
+      current_head <= 3'd0;
       current_wedge <= 9'd0;
     end else if (pos_valid) begin
       current_cylinder <= pos_cylinder;
+      current_head <= pos_head;
       current_wedge <= pos_wedge;
     end
   end
 
   // Pass 0 of a servo rank reads the port registers directly
   wire [19:0] rank_cylinder = pos_valid ? pos_cylinder : current_cylinder;
-  wire [8:0]  rank_wedge = pos_valid ? pos_wedge : current_wedge;
 
   // PASS SEQUENCER
   reg       issuing;
@@ -254,7 +265,7 @@
   end
 
   // The timer reads 2 after the edge that follows the servo sample, so at the
-  // publishing edge it has counted 8 + PASSES edges from the sample.
+  // publishing edge it has counted 9 + PASSES edges from the sample.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rank_timer <= 5'd0;
@@ -265,55 +276,115 @@
     end
   end
 
+  // PASS-OVER COUNTS
+  // The aging-on copy lags AGE_LIMIT by one edge, which nothing shows because the
+  // limit is written only while no tag is in use.
+  reg         aging_on;
+  reg  [4:0]  taken_tag;   // valid while offer_taken is set
+  wire [31:0] aged;
+  wire        aged_any = |aged;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      aging_on <= 1'b0;
+    end else begin
+      aging_on <= age_limit != 4'd0;
+    end
+  end
+
+  always @(posedge clk) begin
+    taken_tag <= offer_tag;
+  end
+
+  // A free tag holds AGE_LIMIT. A tag in use counts down once at the edge after each
+  // take of another tag, and no count moves while a queued entry is aged.
+  generate
+    for (t = 0; t < 32; t = t + 1) begin : age
+      wire       count_clock;
+      reg  [3:0] count;
+      wire       count_zero = count == 4'd0;
+
+      tsg_clkgate u_gate (
+        .clk         (clk),
+        .enable      (~tags_in_use[t] | (offer_taken & (taken_tag != t) & ~count_zero & ~aged_any)),
+        .test_enable (scan_en),
+        .gated_clk   (count_clock)
+      );
+
+      always @(posedge count_clock) begin
+        count <= tags_in_use[t] ? count - 4'd1 : age_limit;
+      end
+
+      assign aged[t] = entry_valid[t] & count_zero & aging_on;
+    end
+  endgenerate
+
   // PASS TAGS
-  reg [PASS_BITS-1:0] stage_pass [1:6];
-  reg [2:0] stage_rank [1:6];
-  reg [6:1] stage_valid;
+  reg [PASS_BITS-1:0] stage_pass [1:7];
+  reg [2:0] stage_rank [1:7];
+  reg [7:1] stage_valid;
 
   wire [20*LANES-1:0] lane_cylinder;
-  wire [9*LANES-1:0]  lane_wedge;
   wire [LANES-1:0]    lane_valid;
+  wire [9*LANES-1:0]  lane_wedge;
+  wire [2*LANES-1:0]  lane_penalty_select;
   wire [15*LANES-1:0] lane_cost;
   wire [LANES-1:0]    lane_cost_valid;
   wire [LANES-1:0]    lane_present;
+  wire [LANES-1:0]    lane_aged;
   wire [5*LANES-1:0]  lane_tag;
 
   generate
     for (i = 0; i < LANES; i = i + 1) begin : feed
       wire [20*PASS_SLOTS-1:0] cylinder_by_pass;
       wire [9*PASS_SLOTS-1:0]  wedge_by_pass;
+      wire [3*PASS_SLOTS-1:0]  head_by_pass;
+      wire [PASS_SLOTS-1:0]    direction_by_pass;
       wire [PASS_SLOTS-1:0]    valid_by_pass;
+      wire [PASS_SLOTS-1:0]    aged_by_pass;
 
       for (p = 0; p < PASS_SLOTS; p = p + 1) begin : pass
         if (p * LANES + i < 32) begin : used
           assign cylinder_by_pass[20*p +: 20] = table_cylinder[20*(p*LANES+i) +: 20];
           assign wedge_by_pass[9*p +: 9] = table_wedge[9*(p*LANES+i) +: 9];
+          assign head_by_pass[3*p +: 3] = table_head[3*(p*LANES+i) +: 3];
+          assign direction_by_pass[p] = table_direction[p*LANES+i];
           assign valid_by_pass[p] = entry_valid[p*LANES+i];
+          assign aged_by_pass[p] = aged[p*LANES+i];
         end else begin : beyond
           assign cylinder_by_pass[20*p +: 20] = 20'd0;
           assign wedge_by_pass[9*p +: 9] = 9'd0;
+          assign head_by_pass[3*p +: 3] = 3'd0;
+          assign direction_by_pass[p] = 1'b0;
           assign valid_by_pass[p] = 1'b0;
+          assign aged_by_pass[p] = 1'b0;
         end
       end
 
       assign lane_cylinder[20*i +: 20] = cylinder_by_pass[20*issue_pass +: 20];
-      assign lane_wedge[9*i +: 9] = wedge_by_pass[9*issue_pass +: 9];
       assign lane_valid[i] = valid_by_pass[issue_pass];
 
+      // Wedge, head and direction are read for the penalty stage. An entry that is
+      // queued at both the first read and the minimum cannot be rewritten in between.
+      assign lane_wedge[9*i +: 9] = wedge_by_pass[9*stage_pass[5] +: 9];
+      assign lane_penalty_select[2*i+1] = head_by_pass[3*stage_pass[5] +: 3] != current_head;
+      assign lane_penalty_select[2*i] = direction_by_pass[stage_pass[5]];
+
       // Still queued when the pass reaches the minimum, so a take masks it
-      assign lane_present[i] = valid_by_pass[stage_pass[6]];
+      assign lane_present[i] = valid_by_pass[stage_pass[7]];
+      assign lane_aged[i] = aged_by_pass[stage_pass[7]];
       localparam integer LANE_NUMBER = i;
       localparam [4:0] LANE_OFFSET = LANE_NUMBER[4:0];
 
-      assign lane_tag[5*i +: 5] = {{(5-PASS_BITS){1'b0}}, stage_pass[6]} * LANE_STEP + LANE_OFFSET;
+      assign lane_tag[5*i +: 5] = {{(5-PASS_BITS){1'b0}}, stage_pass[7]} * LANE_STEP + LANE_OFFSET;
     end
   endgenerate
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stage_valid <= 6'd0;
+      stage_valid <= 7'd0;
     end else begin
-      stage_valid <= {stage_valid[5:1], issue_valid};
+      stage_valid <= {stage_valid[6:1], issue_valid};
     end
   end
 
@@ -323,7 +394,7 @@
   end
 
   generate
-    for (k = 2; k <= 6; k = k + 1) begin : stage
+    for (k = 2; k <= 7; k = k + 1) begin : stage
       always @(posedge clk) begin
         stage_pass[k] <= stage_pass[k-1];
         stage_rank[k] <= stage_rank[k-1];
@@ -332,11 +403,12 @@
   endgenerate
 
   // LANES
-  wire lane_clock;
+  wire       lane_clock;
+  wire [8:0] penalty_sum = {1'b0, head_penalty} + {1'b0, write_penalty};
 
   tsg_clkgate u_lane_gate (
     .clk         (clk),
-    .enable      (issue_valid | (|stage_valid[5:1])),
+    .enable      (issue_valid | (|stage_valid[6:1])),
     .test_enable (scan_en),
     .gated_clk   (lane_clock)
   );
@@ -346,10 +418,14 @@
       tsg_lane u_lane (
         .clk                 (lane_clock),
         .target_cylinder     (lane_cylinder[20*i +: 20]),
-        .target_wedge        (lane_wedge[9*i +: 9]),
         .target_valid        (lane_valid[i]),
         .position_cylinder   (rank_cylinder),
-        .position_wedge      (rank_wedge),
+        .target_wedge        (lane_wedge[9*i +: 9]),
+        .position_wedge      (current_wedge),
+        .penalty_select      (lane_penalty_select[2*i +: 2]),
+        .head_penalty        (head_penalty),
+        .write_penalty       (write_penalty),
+        .penalty_sum         (penalty_sum),
         .wedges              (revolution_wedges[8:0]),
         .curve_distance      (curve_distance),
         .curve_base          (curve_base),
@@ -364,9 +440,12 @@
   // MINIMUM OVER THE LANES
   // Two winners are kept: one over every candidate, and one without the offered
   // tag, which stands in if a take removes the offered tag during the rank.
-  wire             pass_live = stage_valid[6] & (stage_rank[6] == rank_number) & ~pos_valid;
+  // The key is the inverted aged bit above the access time, so aged entries come
+  // first whatever their access times.
+  wire             pass_live = stage_valid[7] & (stage_rank[7] == rank_number) & ~pos_valid;
   wire [LANES-1:0] candidate = lane_cost_valid & lane_present & {LANES{pass_live}};
   wire [LANES-1:0] offered;
+  wire [16*LANES-1:0] lane_key;
   wire [LANES-1:0] win_all;
   wire [LANES-1:0] win_other;
 
@@ -375,6 +454,7 @@
       wire [LANES-1:0] beats_all;
       wire [LANES-1:0] beats_other;
 
+      assign lane_key[16*i +: 16] = {~lane_aged[i], lane_cost[15*i +: 15]};
       assign offered[i] = lane_tag[5*i +: 5] == offer_tag;
 
       for (j = 0; j < LANES; j = j + 1) begin : rival
@@ -385,9 +465,9 @@
           // The lower lane holds the lower tag and wins a tie
           wire ahead;
           if (i < j) begin : lower
-            assign ahead = lane_cost[15*i +: 15] <= lane_cost[15*j +: 15];
+            assign ahead = lane_key[16*i +: 16] <= lane_key[16*j +: 16];
           end else begin : higher
-            assign ahead = lane_cost[15*i +: 15] < lane_cost[15*j +: 15];
+            assign ahead = lane_key[16*i +: 16] < lane_key[16*j +: 16];
           end
           assign beats_all[j] = ahead | ~candidate[j];
           assign beats_other[j] = ahead | ~candidate[j] | offered[j];
@@ -399,20 +479,20 @@
     end
   endgenerate
 
-  wire [14:0] cost_all [0:LANES-1];
-  wire [14:0] cost_other [0:LANES-1];
+  wire [15:0] key_all [0:LANES-1];
+  wire [15:0] key_other [0:LANES-1];
   wire [3:0]  index_all [0:LANES-1];
   wire [3:0]  index_other [0:LANES-1];
 
-  assign cost_all[0] = lane_cost[14:0] & {15{win_all[0]}};
-  assign cost_other[0] = lane_cost[14:0] & {15{win_other[0]}};
+  assign key_all[0] = lane_key[15:0] & {16{win_all[0]}};
+  assign key_other[0] = lane_key[15:0] & {16{win_other[0]}};
   assign index_all[0] = 4'd0;
   assign index_other[0] = 4'd0;
 
   generate
     for (i = 1; i < LANES; i = i + 1) begin : winner
-      assign cost_all[i] = cost_all[i-1] | (lane_cost[15*i +: 15] & {15{win_all[i]}});
-      assign cost_other[i] = cost_other[i-1] | (lane_cost[15*i +: 15] & {15{win_other[i]}});
+      assign key_all[i] = key_all[i-1] | (lane_key[16*i +: 16] & {16{win_all[i]}});
+      assign key_other[i] = key_other[i-1] | (lane_key[16*i +: 16] & {16{win_other[i]}});
       assign index_all[i] = index_all[i-1] | (i[3:0] & {4{win_all[i]}});
       assign index_other[i] = index_other[i-1] | (i[3:0] & {4{win_other[i]}});
     end
@@ -421,10 +501,10 @@
   reg        minimum_valid;
   reg [PASS_BITS-1:0] minimum_pass;
   reg        minimum_all_found;
-  reg [14:0] minimum_all_cost;
+  reg [15:0] minimum_all_key;
   reg [3:0]  minimum_all_lane;
   reg        minimum_other_found;
-  reg [14:0] minimum_other_cost;
+  reg [15:0] minimum_other_key;
   reg [3:0]  minimum_other_lane;
 
   always @(posedge clk or negedge rst_n) begin
@@ -436,62 +516,62 @@
   end
 
   always @(posedge clk) begin
-    minimum_pass <= stage_pass[6];
+    minimum_pass <= stage_pass[7];
     minimum_all_found <= |candidate;
-    minimum_all_cost <= cost_all[LANES-1];
+    minimum_all_key <= key_all[LANES-1];
     minimum_all_lane <= index_all[LANES-1];
     minimum_other_found <= |(candidate & ~offered);
-    minimum_other_cost <= cost_other[LANES-1];
+    minimum_other_key <= key_other[LANES-1];
     minimum_other_lane <= index_other[LANES-1];
   end
 
   // RUNNING BEST
   reg        best_all_found;
-  reg [14:0] best_all_cost;
+  reg [15:0] best_all_key;
   reg [4:0]  best_all_tag;
   reg        best_other_found;
-  reg [14:0] best_other_cost;
+  reg [15:0] best_other_key;
   reg [4:0]  best_other_tag;
 
   wire       best_live = minimum_valid & ~pos_valid;
   wire       first_pass = minimum_pass == {PASS_BITS{1'b0}};
   wire       last_pass = minimum_pass == LAST_PASS;
 
-  // A later pass holds higher tags, so it replaces a best only when strictly cheaper
+  // A later pass holds higher tags, so it replaces a best only when its key is strictly lower
   wire [4:0] pass_base = {{(5-PASS_BITS){1'b0}}, minimum_pass} * LANE_STEP;
 
   // Best without the offered tag
   wire        prior_other_found = ~first_pass & best_other_found;
   wire [4:0]  incoming_other_tag = pass_base + {1'b0, minimum_other_lane};
-  wire        replace_other = minimum_other_found & (~prior_other_found | (minimum_other_cost < best_other_cost));
+  wire        replace_other = minimum_other_found & (~prior_other_found | (minimum_other_key < best_other_key));
   wire        next_other_found = replace_other | prior_other_found;
-  wire [14:0] next_other_cost = replace_other ? minimum_other_cost : best_other_cost;
+  wire [15:0] next_other_key = replace_other ? minimum_other_key : best_other_key;
   wire [4:0]  next_other_tag = replace_other ? incoming_other_tag : best_other_tag;
 
   // Best over every tag. The pass minimum loaded at a take still holds the
   // taken tag, so it gives way to its second winner for one cycle.
   wire        prior_all_found = ~first_pass & best_all_found;
   wire        incoming_all_found = offer_taken ? minimum_other_found : minimum_all_found;
-  wire [14:0] incoming_all_cost = offer_taken ? minimum_other_cost : minimum_all_cost;
+  wire [15:0] incoming_all_key = offer_taken ? minimum_other_key : minimum_all_key;
   wire [4:0]  incoming_all_tag = pass_base + {1'b0, offer_taken ? minimum_other_lane : minimum_all_lane};
-  wire        replace_all = incoming_all_found & (~prior_all_found | (incoming_all_cost < best_all_cost));
+  wire        replace_all = incoming_all_found & (~prior_all_found | (incoming_all_key < best_all_key));
   wire        kept_all_found = replace_all | prior_all_found;
-  wire [14:0] kept_all_cost = replace_all ? incoming_all_cost : best_all_cost;
+  wire [15:0] kept_all_key = replace_all ? incoming_all_key : best_all_key;
   wire [4:0]  kept_all_tag = replace_all ? incoming_all_tag : best_all_tag;
 
   // A take removes the offered tag, and from then on both bests are the same.
   // The take only steers the last multiplexer, since it arrives late in the cycle.
   wire        next_all_found = take ? next_other_found : kept_all_found;
-  wire [14:0] next_all_cost = take ? next_other_cost : kept_all_cost;
+  wire [15:0] next_all_key = take ? next_other_key : kept_all_key;
   wire [4:0]  next_all_tag = take ? next_other_tag : kept_all_tag;
 
   always @(posedge clk) begin
     if (best_live) begin
       best_all_found <= next_all_found;
-      best_all_cost <= next_all_cost;
+      best_all_key <= next_all_key;
       best_all_tag <= next_all_tag;
       best_other_found <= next_other_found;
-      best_other_cost <= next_other_cost;
+      best_other_key <= next_other_key;
       best_other_tag <= next_other_tag;
     end
   end
diff -ruN a/rtl/tsg_regs.v b/rtl/tsg_regs.v
--- a/rtl/tsg_regs.v
+++ b/rtl/tsg_regs.v
@@ -14,6 +14,9 @@
   input         port_reset_seen,
   output        halt,
   output [9:0]  wedges,
+  output [7:0]  head_penalty,
+  output [7:0]  write_penalty,
+  output [3:0]  age_limit,
   output [31:0] capacity,
   output [9:0]  slip_count,
   input  [31:0] tags_in_use,
@@ -54,6 +57,7 @@
 
   localparam [7:0] LANES_FIELD  = LANES;
   localparam [7:0] PASSES_FIELD = PASSES;
+  localparam [7:0] REVISION     = 8'd1;
 
   // ACCESS CAPTURE
   // The access is copied at access_valid, so a register-port reset later in the access can change none of it.
@@ -86,12 +90,16 @@
   wire        at_wedges = in_low & (address[2:0] == 3'd4);
   wire        at_capacity = in_low & (address[2:0] == 3'd5);
   wire        at_slip_count = in_low & (address[2:0] == 3'd6);
+  wire        in_penalty = (address[15:2] == 14'd2);
+  wire        at_head_penalty = in_penalty & (address[1:0] == 2'd0);
+  wire        at_write_penalty = in_penalty & (address[1:0] == 2'd1);
+  wire        at_age_limit = in_penalty & (address[1:0] == 2'd2);
   wire        at_seek = (address[15:5] == 11'h002);
   wire        at_zone = (address[15:9] == 7'h08);
   wire        at_slip = (address[15:10] == 6'h08);
   wire        at_split = (address[15:9] == 7'h18);
   wire        at_memory = at_zone | at_slip | at_split;
-  wire        at_table = at_wedges | at_capacity | at_slip_count | at_seek;
+  wire        at_table = at_wedges | at_capacity | at_slip_count | at_seek | at_head_penalty | at_write_penalty | at_age_limit;
 
   reg         empty;
   reg         halt_reg;
@@ -111,6 +119,9 @@
   reg  [9:0]  wedges_reg;
   reg  [31:0] capacity_reg;
   reg  [9:0]  slip_count_reg;
+  reg  [7:0]  head_penalty_reg;
+  reg  [7:0]  write_penalty_reg;
+  reg  [3:0]  age_limit_reg;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -118,6 +129,9 @@
       wedges_reg <= 10'd400;
       capacity_reg <= 32'd0;
       slip_count_reg <= 10'd0;
+      head_penalty_reg <= 8'd0;
+      write_penalty_reg <= 8'd0;
+      age_limit_reg <= 4'd0;
     end else begin
       if (do_write & at_control) begin
         halt_reg <= wdata[0];
@@ -131,6 +145,15 @@
       if (table_write & at_slip_count) begin
         slip_count_reg <= wdata[9:0];
       end
+      if (table_write & at_head_penalty) begin
+        head_penalty_reg <= wdata[7:0];
+      end
+      if (table_write & at_write_penalty) begin
+        write_penalty_reg <= wdata[7:0];
+      end
+      if (table_write & at_age_limit) begin
+        age_limit_reg <= wdata[3:0];
+      end
     end
   end
 
@@ -240,7 +263,7 @@
       read_value = status_word;
     end
     if (in_low & (address[2:0] == 3'd2)) begin
-      read_value = {8'd0, 8'd0, PASSES_FIELD, LANES_FIELD};
+      read_value = {8'd0, REVISION, PASSES_FIELD, LANES_FIELD};
     end
     if (at_rank_time) begin
       read_value = {24'd0, rank_time_max};
@@ -257,6 +280,15 @@
     if (in_low & (address[2:0] == 3'd7)) begin
       read_value = tags_in_use;
     end
+    if (at_head_penalty) begin
+      read_value = {24'd0, head_penalty_reg};
+    end
+    if (at_write_penalty) begin
+      read_value = {24'd0, write_penalty_reg};
+    end
+    if (at_age_limit) begin
+      read_value = {28'd0, age_limit_reg};
+    end
     if (at_seek) begin
       read_value = curve_rdata;
     end
@@ -301,6 +333,9 @@
   assign access_rdata = rdata;
   assign halt = halt_reg;
   assign wedges = wedges_reg;
+  assign head_penalty = head_penalty_reg;
+  assign write_penalty = write_penalty_reg;
+  assign age_limit = age_limit_reg;
   assign capacity = capacity_reg;
   assign slip_count = slip_count_reg;
   assign curve_write = curve_strobe;
diff -ruN a/rtl/tsg_top.v b/rtl/tsg_top.v
--- a/rtl/tsg_top.v
+++ b/rtl/tsg_top.v
@@ -52,6 +52,9 @@
   // CONFIGURATION
   wire        halt;
   wire [9:0]  wedges;
+  wire [7:0]  head_penalty;
+  wire [7:0]  write_penalty;
+  wire [3:0]  age_limit;
   wire [31:0] capacity;
   wire [9:0]  slip_count;
 
@@ -65,6 +68,7 @@
   wire [19:0] insert_cylinder;
   wire [2:0]  insert_head;
   wire [8:0]  insert_wedge;
+  wire        insert_write;
   wire        choice_valid;
   wire [4:0]  choice_tag;
   wire [7:0]  choice_stamp;
@@ -204,6 +208,7 @@
     .insert_cylinder        (insert_cylinder),
     .insert_head            (insert_head),
     .insert_wedge           (insert_wedge),
+    .insert_write           (insert_write),
     .refuse_valid           (xlate_refuse_valid),
     .refuse_code            (xlate_refuse_code),
     .refuse_tag             (xlate_refuse_tag),
@@ -237,11 +242,16 @@
     .insert_cylinder (insert_cylinder),
     .insert_head     (insert_head),
     .insert_wedge    (insert_wedge),
+    .insert_write    (insert_write),
+    .tags_in_use     (tags_in_use),
     .choice_valid    (choice_valid),
     .choice_tag      (choice_tag),
     .choice_stamp    (choice_stamp),
     .take            (take),
     .wedges          (wedges),
+    .head_penalty    (head_penalty),
+    .write_penalty   (write_penalty),
+    .age_limit       (age_limit),
     .curve_write     (curve_write),
     .curve_index     (curve_index),
     .curve_wdata     (curve_wdata),
@@ -331,6 +341,9 @@
     .port_reset_seen         (port_reset_seen),
     .halt                    (halt),
     .wedges                  (wedges),
+    .head_penalty            (head_penalty),
+    .write_penalty           (write_penalty),
+    .age_limit               (age_limit),
     .capacity                (capacity),
     .slip_count              (slip_count),
     .tags_in_use             (tags_in_use),
diff -ruN a/rtl/tsg_xlate.v b/rtl/tsg_xlate.v
--- a/rtl/tsg_xlate.v
+++ b/rtl/tsg_xlate.v
@@ -33,6 +33,7 @@
   output [19:0] insert_cylinder,
   output [2:0]  insert_head,
   output [8:0]  insert_wedge,
+  output        insert_write,
   output        refuse_valid,
   output [2:0]  refuse_code,
   output [4:0]  refuse_tag,
@@ -428,6 +429,7 @@
   assign insert_cylinder = target_cylinder;
   assign insert_head = target_head;
   assign insert_wedge = target_wedge;
+  assign insert_write = write;
   assign refuse_valid = (state == S_REFUSE);
   assign refuse_code = code;
   assign refuse_tag = tag;
