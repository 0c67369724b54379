diff -ruN a/model/tsg_model.sv b/model/tsg_model.sv
--- a/model/tsg_model.sv
+++ b/model/tsg_model.sv
@@ -37,6 +37,13 @@
     int unsigned wedge;
   } target_t;
 
+  // A take that may set STATUS.AGED, or a write that may clear it, with the core edges it may have come at.
+  typedef struct {
+    longint low;
+    longint high;
+    int     fact;   // take: its rank found the command aged; write: it was performed
+  } aged_event_t;
+
   // WORD FORMATS
   function automatic logic [71:0] command_word(input int unsigned tag, input logic [47:0] lba,
                                                input logic [15:0] count, input bit write);
@@ -105,6 +112,12 @@
     int unsigned earlier_low [32];    // the range before the latest take
     int unsigned earlier_high [32];
 
+    // STATUS.AGED
+    // Kept as events rather than a bit, because a take is known only when its first segment appears,
+    // which can be after a read that it may have reached.
+    aged_event_t aged_sets [$];
+    aged_event_t aged_clears [$];
+
     // BANDS IN DISK ORDER
     int unsigned     band_count;
     longint unsigned band_start [256];
@@ -131,6 +144,8 @@
       write_penalty = 0;
       age_limit = 0;
       for (int t = 0; t < 32; t++) age_load(t);
+      aged_sets.delete();
+      aged_clears.delete();
       index_bands();
     endfunction
 
@@ -413,6 +428,63 @@
       end
     endfunction
 
+    // AGED STATUS BIT
+    // A take at an edge from low to high whose offering rank found the command aged as fact says.
+    function void aged_take(longint low, longint high, int fact);
+      aged_event_t entry;
+      if (fact == KNOWN_NO) return;
+      entry.low = low;
+      entry.high = high;
+      entry.fact = fact;
+      aged_sets.push_back(entry);
+    endfunction
+
+    // A STATUS write with bit 6 at 1, performed at an edge from low to high or, where performed is
+    // UNKNOWN, perhaps not at all.
+    function void aged_clear(longint low, longint high, int performed);
+      aged_event_t entry;
+      entry.low = low;
+      entry.high = high;
+      entry.fact = performed;
+      aged_clears.push_back(entry);
+    endfunction
+
+    // A read from low to high returned 1, so the bit was set before the read's edge.
+    function void aged_seen(longint low, longint high);
+      aged_take(low - 1, high - 1, KNOWN_YES);
+    endfunction
+
+    // AGED as returned by a read performed at an edge from low to high. Every take before high must be
+    // known. A take at the edge of a clearing write survives it, and a take at the edge of the read is
+    // not yet returned.
+    function int aged_status(longint low, longint high);
+      bit possible;
+      possible = 1'b0;
+      foreach (aged_sets[i]) begin
+        bit sure;
+        bit blocked;
+        longint take_edge;
+        longint read_edge;
+
+        // surely before the read, and surely at or after every write that may clear it first
+        sure = aged_sets[i].fact == KNOWN_YES && aged_sets[i].high < low;
+        foreach (aged_clears[k])
+          if (aged_clears[k].low < high && aged_clears[k].high > aged_sets[i].low) sure = 1'b0;
+        if (sure) return KNOWN_YES;
+
+        // The latest take and the earliest read after it leave the least room for a clearing write.
+        take_edge = aged_sets[i].high < high - 1 ? aged_sets[i].high : high - 1;
+        if (take_edge < aged_sets[i].low) continue;
+        read_edge = low > take_edge + 1 ? low : take_edge + 1;
+        blocked = 1'b0;
+        foreach (aged_clears[k])
+          if (aged_clears[k].fact == KNOWN_YES && aged_clears[k].low > take_edge && aged_clears[k].high < read_edge)
+            blocked = 1'b1;
+        if (!blocked) possible = 1'b1;
+      end
+      return possible ? UNKNOWN : KNOWN_NO;
+    endfunction
+
   endclass
 
 endpackage
