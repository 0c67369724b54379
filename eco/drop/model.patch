diff -ruN a/model/tsg_model.sv b/model/tsg_model.sv
--- a/model/tsg_model.sv
+++ b/model/tsg_model.sv
@@ -13,6 +13,15 @@
   localparam int MAX_TRACK   = 65536;
   localparam int SEEK_LIMIT  = 4095;
 
+  // THREE-VALUED FACTS
+  localparam int KNOWN_NO  = 0;
+  localparam int KNOWN_YES = 1;
+  localparam int UNKNOWN   = 2;
+
+  // AGING BOUNDS
+  localparam int PASS_OVER_MARGIN = 62;   // added to AGE_LIMIT for the takes of others from transfer to take
+  localparam int AGED_TAKE_LIMIT  = 31;   // takes of others once a command is aged
+
   typedef struct {
     int unsigned sector;
     int unsigned length;
@@ -85,6 +94,16 @@
     int unsigned seek_dist [16];
     int unsigned seek_base [16];
     int unsigned seek_slope [16];
+    int unsigned head_penalty;
+    int unsigned write_penalty;
+    int unsigned age_limit;
+
+    // PASS-OVER COUNTS
+    // A count is kept as a range, because the ports do not always fix the edge of a take or of a join.
+    int unsigned count_low [32];
+    int unsigned count_high [32];
+    int unsigned earlier_low [32];    // the range before the latest take
+    int unsigned earlier_high [32];
 
     // BANDS IN DISK ORDER
     int unsigned     band_count;
@@ -108,6 +127,10 @@
         seek_base[k] = 0;
         seek_slope[k] = 0;
       end
+      head_penalty = 0;
+      write_penalty = 0;
+      age_limit = 0;
+      for (int t = 0; t < 32; t++) age_load(t);
       index_bands();
     endfunction
 
@@ -279,13 +302,24 @@
       return 32'(time_value);
     endfunction
 
-    function int unsigned access_time(target_t target, int unsigned cylinder, int unsigned wedge);
+    function int unsigned penalty(target_t target, bit write, int unsigned head);
+      int unsigned sum;
+      sum = 0;
+      if (target.head != head) sum += head_penalty;
+      if (write) sum += write_penalty;
+      return sum;
+    endfunction
+
+    // The penalty joins the seek before the rotational wait is reduced.
+    function int unsigned access_time(target_t target, bit write, int unsigned cylinder, int unsigned head,
+                                      int unsigned wedge);
       int unsigned distance;
       int unsigned seek;
       int rotation;
       int remaining;
       distance = target.cylinder > cylinder ? target.cylinder - cylinder : cylinder - target.cylinder;
-      seek = seek_time(distance);
+      seek = seek_time(distance) + penalty(target, write, head);
+      if (seek > SEEK_LIMIT) seek = SEEK_LIMIT;
       rotation = (int'(target.wedge) - int'(wedge)) % int'(wedges);
       if (rotation < 0) rotation += wedges;
       remaining = (rotation - int'(seek)) % int'(wedges);
@@ -293,11 +327,92 @@
       return seek + remaining;
     endfunction
 
-    // Returns true when tag_a ranks ahead of tag_b.
-    function bit ranks_ahead(int unsigned cost_a, int unsigned tag_a, int unsigned cost_b, int unsigned tag_b);
+    // Returns true when a ranks ahead of b: an aged command first, then the lesser access time, then the lower tag.
+    function bit ranks_ahead(bit aged_a, int unsigned cost_a, int unsigned tag_a,
+                             bit aged_b, int unsigned cost_b, int unsigned tag_b);
+      if (aged_a != aged_b) return aged_a;
       return cost_a < cost_b || (cost_a == cost_b && tag_a < tag_b);
     endfunction
 
+    // AGING
+    // A tag's count is held at AGE_LIMIT while the tag is free.
+    function void age_load(int unsigned tag);
+      count_low[tag] = age_limit;
+      count_high[tag] = age_limit;
+      earlier_low[tag] = age_limit;
+      earlier_high[tag] = age_limit;
+    endfunction
+
+    // Whether the command of a tag is aged, given whether it is queued. With either_range set the
+    // count may also be the one from before the latest take.
+    function int aged(int unsigned tag, int queued, bit either_range);
+      int unsigned low;
+      int unsigned high;
+      low = count_low[tag];
+      high = count_high[tag];
+      if (either_range && earlier_low[tag] < low) low = earlier_low[tag];
+      if (either_range && earlier_high[tag] > high) high = earlier_high[tag];
+      if (age_limit == 0 || queued == KNOWN_NO || low > 0) return KNOWN_NO;
+      if (queued == KNOWN_YES && high == 0) return KNOWN_YES;
+      return UNKNOWN;
+    endfunction
+
+    // A take at edge T. counted[t] says whether the command of tag t is another command that was
+    // transferred before T, queued[t] whether it is queued after T. Each counted command's count
+    // falls by one, unless a command queued after T is aged.
+    function void age_take(int counted [32], int queued [32]);
+      bit freeze_sure;
+      bit freeze_possible;
+      freeze_sure = 1'b0;
+      freeze_possible = 1'b0;
+      for (int t = 0; t < 32; t++) begin
+        int state;
+        state = aged(t, queued[t], 1'b0);
+        if (state == KNOWN_YES) freeze_sure = 1'b1;
+        if (state != KNOWN_NO) freeze_possible = 1'b1;
+      end
+      for (int t = 0; t < 32; t++) begin
+        earlier_low[t] = count_low[t];
+        earlier_high[t] = count_high[t];
+        if (counted[t] == KNOWN_YES && !freeze_possible && count_high[t] > 0) count_high[t]--;
+        if (counted[t] != KNOWN_NO && !freeze_sure && count_low[t] > 0) count_low[t]--;
+      end
+    endfunction
+
+    // Order of takes when every given command is queued and a rank from one position runs before
+    // each take. The counts must be exact.
+    function void take_order(int unsigned tags [$], int unsigned costs [$], ref int unsigned order [$]);
+      int unsigned count [32];
+      bit          queued [32];
+      int          index [32];
+      order.delete();
+      for (int t = 0; t < 32; t++) begin
+        count[t] = count_low[t];
+        queued[t] = 1'b0;
+        index[t] = -1;
+      end
+      foreach (tags[i]) begin
+        queued[tags[i]] = 1'b1;
+        index[tags[i]] = i;
+      end
+      repeat (tags.size()) begin
+        int best;
+        bit frozen;
+        best = -1;
+        for (int t = 0; t < 32; t++) begin
+          if (!queued[t]) continue;
+          if (best < 0 || ranks_ahead(age_limit != 0 && count[t] == 0, costs[index[t]], t,
+                                      age_limit != 0 && count[best] == 0, costs[index[best]], best))
+            best = t;
+        end
+        order.push_back(best);
+        queued[best] = 1'b0;
+        frozen = 1'b0;
+        for (int t = 0; t < 32; t++) if (queued[t] && age_limit != 0 && count[t] == 0) frozen = 1'b1;
+        for (int t = 0; t < 32; t++) if (queued[t] && !frozen && count[t] > 0) count[t]--;
+      end
+    endfunction
+
   endclass
 
 endpackage
