diff -ruN a/rtl/tsg_order.v b/rtl/tsg_order.v
--- a/rtl/tsg_order.v
+++ b/rtl/tsg_order.v
@@ -30,7 +30,8 @@
   output [31:0] curve_rdata,
   output [7:0]  rank_time_max,
   input         rank_time_clear,
-  output        queue_empty
+  output        queue_empty,
+  output        aged_take
 );
 
   localparam PASSES = (32 + LANES - 1) / LANES;
@@ -595,6 +596,25 @@
     end
   end
 
+  // AGED TAKE
+  // The offered command's aged bit is the top bit of its key, read from the running best in
+  // the cycle after the publishing edge, which no pass can overwrite that soon.
+  reg  publish_seen;
+  reg  offer_fresh;   // the offered command was not aged when its pass evaluated it
+  wire offer_fresh_now = publish_seen ? best_all_key[15] : offer_fresh;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      publish_seen <= 1'b0;
+      offer_fresh <= 1'b0;
+    end else begin
+      publish_seen <= publish;
+      offer_fresh <= offer_fresh_now;
+    end
+  end
+
+  assign aged_take = take & ~offer_fresh_now;
+
   assign choice_valid = offer_valid;
   assign choice_tag = offer_tag;
   assign choice_stamp = stamp;
diff -ruN a/rtl/tsg_regs.v b/rtl/tsg_regs.v
--- a/rtl/tsg_regs.v
+++ b/rtl/tsg_regs.v
@@ -12,6 +12,7 @@
   output        access_done,
   output [31:0] access_rdata,
   input         port_reset_seen,
+  input         aged_take,
   output        halt,
   output [9:0]  wedges,
   output [7:0]  head_penalty,
@@ -57,7 +58,7 @@
 
   localparam [7:0] LANES_FIELD  = LANES;
   localparam [7:0] PASSES_FIELD = PASSES;
-  localparam [7:0] REVISION     = 8'd1;
+  localparam [7:0] REVISION     = 8'd2;
 
   // ACCESS CAPTURE
   // The access is copied at access_valid, so a register-port reset later in the access can change none of it.
@@ -161,6 +162,7 @@
   reg         cmd_error;
   reg         refused_flag;
   reg         port_reset_flag;
+  reg         aged_flag;
   reg  [2:0]  error_code;
   reg  [4:0]  error_tag;
   reg  [5:0]  queue_count;
@@ -185,6 +187,7 @@
       cmd_error <= 1'b0;
       refused_flag <= 1'b0;
       port_reset_flag <= 1'b0;
+      aged_flag <= 1'b0;
       error_code <= 3'd0;
       error_tag <= 5'd0;
     end else begin
@@ -193,6 +196,7 @@
       cmd_error <= (cmd_error & ~(status_clear & wdata[2])) | intake_refuse_valid | xlate_refuse_valid;
       refused_flag <= (refused_flag & ~(status_clear & wdata[3])) | refused;
       port_reset_flag <= (port_reset_flag & ~(status_clear & wdata[5])) | port_reset_seen;
+      aged_flag <= (aged_flag & ~(status_clear & wdata[6])) | aged_take;
       // The intake's refusal is of a later command than the translator's, so it wins a tie.
       if (intake_refuse_valid) begin
         error_code <= intake_refuse_code;
@@ -204,7 +208,7 @@
     end
   end
 
-  wire [31:0] status_word = {2'b00, queue_count, 3'b000, error_tag, 5'b00000, error_code, 2'b00, port_reset_flag, 1'b0, refused_flag, cmd_error, writable, empty};
+  wire [31:0] status_word = {2'b00, queue_count, 3'b000, error_tag, 5'b00000, error_code, 1'b0, aged_flag, port_reset_flag, 1'b0, refused_flag, cmd_error, writable, empty};
 
   // MEMORY AND CURVE STROBES
   reg         zone_low_strobe;
diff -ruN a/rtl/tsg_top.v b/rtl/tsg_top.v
--- a/rtl/tsg_top.v
+++ b/rtl/tsg_top.v
@@ -73,6 +73,7 @@
   wire [4:0]  choice_tag;
   wire [7:0]  choice_stamp;
   wire        take;
+  wire        aged_take;
   wire        curve_write;
   wire [4:0]  curve_index;
   wire [31:0] curve_wdata;
@@ -258,7 +259,8 @@
     .curve_rdata     (curve_rdata),
     .rank_time_max   (rank_time_max),
     .rank_time_clear (rank_time_clear),
-    .queue_empty     (queue_empty)
+    .queue_empty     (queue_empty),
+    .aged_take       (aged_take)
   );
 
   // MERGE ENGINE AND SEGMENT PORT
@@ -339,6 +341,7 @@
     .access_done             (access_done),
     .access_rdata            (access_rdata),
     .port_reset_seen         (port_reset_seen),
+    .aged_take               (aged_take),
     .halt                    (halt),
     .wedges                  (wedges),
     .head_penalty            (head_penalty),
