diff -ruN pristine/model/sjf_model.sv edit/model/sjf_model.sv
--- pristine/model/sjf_model.sv	2026-12-27 19:13:08.626452119 +0000
+++ edit/model/sjf_model.sv	2026-12-27 19:15:40.746079902 +0000
@@ -231,6 +231,33 @@
     endcase
   endfunction
 
+  function automatic longint age_grants(input int slice);
+    case (slice)
+      0: return u_slice0.stat_age_grants;
+      1: return u_slice1.stat_age_grants;
+      2: return u_slice2.stat_age_grants;
+      default: return u_slice3.stat_age_grants;
+    endcase
+  endfunction
+
+  function automatic longint age_overrides(input int slice);
+    case (slice)
+      0: return u_slice0.stat_age_overrides;
+      1: return u_slice1.stat_age_overrides;
+      2: return u_slice2.stat_age_overrides;
+      default: return u_slice3.stat_age_overrides;
+    endcase
+  endfunction
+
+  function automatic longint age_wraps(input int slice);
+    case (slice)
+      0: return u_slice0.stat_age_wraps;
+      1: return u_slice1.stat_age_wraps;
+      2: return u_slice2.stat_age_wraps;
+      default: return u_slice3.stat_age_wraps;
+    endcase
+  endfunction
+
   function automatic longint inserts(input int slice);
     case (slice)
       0: return u_slice0.stat_inserts;
diff -ruN pristine/model/sjf_model_slice.sv edit/model/sjf_model_slice.sv
--- pristine/model/sjf_model_slice.sv	2026-12-27 19:13:20.708320711 +0000
+++ edit/model/sjf_model_slice.sv	2026-12-27 19:15:40.746377563 +0000
@@ -54,6 +54,7 @@
   logic [1:0]  dim;
   logic        bloom_en;
   logic        keyset_en;
+  logic        older_first;
   logic [31:0] bloom_seed0;
   logic [31:0] bloom_seed1;
   logic [31:0] keyset_seed;
@@ -102,6 +103,9 @@
   longint stat_inserts;         // counted at the block read, from lane 0 or the buffer
   longint stat_parked;
   longint stat_conflicts;
+  longint stat_age_grants;       // conflicts settled by age
+  longint stat_age_overrides;    // of those, against the rotating choice
+  longint stat_age_wraps;        // of those, with the older row holding the higher number
   longint stat_probes;
   longint stat_drops;
   longint stat_grants [2];
@@ -138,7 +142,7 @@
     logic idle;
     idle = slice_empty();
     case (address)
-      'h000: return {26'b0, 1'b0, clear_pending | clearing, keyset_en, bloom_en, dim};
+      'h000: return {26'b0, older_first, clear_pending | clearing, keyset_en, bloom_en, dim};
       'h001: return {29'b0, idle, clear_pending, clearing};
       'h002: return bloom_seed0;
       'h003: return bloom_seed1;
@@ -177,6 +181,13 @@
     last_insert_cycle = cycle;
   endfunction
 
+  // Row a is older than row b when b - a, modulo 512, lies in 1 to 255.
+  function automatic logic older(input logic [8:0] seq_a, input logic [8:0] seq_b);
+    logic [8:0] distance;
+    distance = seq_b - seq_a;
+    return distance != 9'd0 && !distance[8];
+  endfunction
+
   function automatic void fail(input string message);
     violations++;
     $error("sjf_model_slice %m cycle %0d: %s", cycle, message);
@@ -195,6 +206,7 @@
     logic        buffer_empty;
     logic        buffer_free;
     logic        conflict;
+    logic        winner;
     logic        launch_estimate;
     logic        survivor;
     logic        start_clear;
@@ -224,6 +236,7 @@
       dim             <= 2'd0;
       bloom_en        <= 1'b0;
       keyset_en       <= 1'b0;
+      older_first     <= 1'b0;
       bloom_seed0     <= '0;
       bloom_seed1     <= '0;
       keyset_seed     <= '0;
@@ -300,13 +313,24 @@
       end
 
       // GRANT
+      // The priority bit flips on every conflict, also while older_first settles them by age.
       conflict = eligible[0] && eligible[1] && wants_bank[0] && wants_bank[1] &&
                  chosen[0].bank == chosen[1].bank;
-      grant[0] = eligible[0] && (!conflict || priority_lane == 1'b0);
-      grant[1] = eligible[1] && (!conflict || priority_lane == 1'b1);
+      winner = priority_lane;
+      if (conflict && older_first)
+        winner = older(chosen[1].row.seq, chosen[0].row.seq);
+      grant[0] = eligible[0] && (!conflict || winner == 1'b0);
+      grant[1] = eligible[1] && (!conflict || winner == 1'b1);
       if (conflict) begin
         priority_lane <= !priority_lane;
         stat_conflicts++;
+        if (older_first) begin
+          stat_age_grants++;
+          if (winner != priority_lane)
+            stat_age_overrides++;
+          if (chosen[winner].row.seq > chosen[!winner].row.seq)
+            stat_age_wraps++;
+        end
       end
 
       // OCCUPANCY IN FRONT OF THE ARBITER
@@ -535,9 +559,10 @@
       while (pending_writes.size() > 0) begin
         case (pending_writes[0].address)
           11'h000: begin
-            dim       <= pending_writes[0].data[1:0];
-            bloom_en  <= pending_writes[0].data[2];
-            keyset_en <= pending_writes[0].data[3];
+            dim         <= pending_writes[0].data[1:0];
+            bloom_en    <= pending_writes[0].data[2];
+            keyset_en   <= pending_writes[0].data[3];
+            older_first <= pending_writes[0].data[5];
           end
           11'h002: bloom_seed0     <= pending_writes[0].data;
           11'h003: bloom_seed1     <= pending_writes[0].data;
@@ -565,6 +590,9 @@
     stat_inserts       = 0;
     stat_parked        = 0;
     stat_conflicts     = 0;
+    stat_age_grants    = 0;
+    stat_age_overrides = 0;
+    stat_age_wraps     = 0;
     stat_probes        = 0;
     stat_drops         = 0;
     stat_grants[0]     = 0;
