diff -ruN a/tb/sjf_top_tb.sv b/tb/sjf_top_tb.sv
--- a/tb/sjf_top_tb.sv	2026-12-27 22:54:26.939380471 +0000
+++ b/tb/sjf_top_tb.sv	2026-12-27 22:54:26.939380471 +0000
@@ -9,6 +9,7 @@
   int    seed        = 1;
   real   period_ns   = 0.909;
   real   watchdog_ns = 60000.0;
+  logic [3:0] older_first_slices = 4'b0000;   // +older_first, hex mask with bit k for slice k
 
   // Core reset reaches the ports within 49 ns of the pin (ring handshake and reset pipeline),
   // ring reset within three ring cycles. Port checks start after these margins.
@@ -321,6 +322,9 @@
   endfunction
 
   task automatic finish_run();
+    for (int slice = 0; slice < 4; slice++)
+      $display("slice %0d: %0d conflicts, %0d settled by age, %0d of them against the rotating priority",
+               slice, model.conflicts(slice), model.age_grants(slice), model.age_overrides(slice));
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0 && model.total_violations() == 0)
       $display("BENCH PASS");
@@ -874,7 +878,7 @@
         if (!pending.lossy) begin
           if (is_setting(hop, address)) begin
             if (address == MODE) begin
-              image[hop][MODE] = {28'b0, data[3:0]};
+              image[hop][MODE] = {26'b0, data[5], 1'b0, data[3:0]};
               if (data[4])
                 clear_busy[hop] = 1'b1;
             end else begin
@@ -1144,13 +1148,18 @@
   task automatic timed_clear(input int slice, input logic [1:0] dim, input logic [3:0] enables);
     int          id;
     logic [31:0] data;
-    data = {27'b0, 1'b1, enables | {2'b00, dim}};
+    data = mode_word(slice, dim, enables, 1'b1);
     ring_request({1'b1, 1'b0, 3'(slice + 1), 11'(MODE), data}, 1'b0, 32'b0, 32'b0, 1'b0, id, TIMING_WRITE);
   endtask
 
   // SLICE SETTINGS
+  function automatic logic [31:0] mode_word(input int slice, input logic [1:0] dim, input logic [3:0] enables,
+                                            input bit clear);
+    return {26'b0, older_first_slices[slice], clear, enables | {2'b00, dim}};
+  endfunction
+
   task automatic set_mode(input int slice, input logic [1:0] dim, input logic [3:0] enables);
-    reg_write(slice + 1, MODE, {28'b0, enables | {2'b00, dim}});
+    reg_write(slice + 1, MODE, mode_word(slice, dim, enables, 1'b0));
   endtask
 
   task automatic set_seeds(input int slice, input logic [31:0] seed0, input logic [31:0] seed1,
@@ -1388,6 +1397,159 @@
     $display("rows %0d in, records %0d out, frames %0d", probe_rows_accepted, records_out, frames_out);
   endtask
 
+  // HOT KEYS
+  // Every slice filters its own dimension through its Bloom filter, and most keys of each dimension
+  // come from four inserted keys on one bank of their slice, so both lanes often want that bank
+  // together. The same traffic runs with older_first off in every slice, on in every slice, and off
+  // again, where the rotating priority must carry on from every conflict of the phases before. One-row
+  // beats, keys on other banks and a random egress shift the lanes against each other, which the age
+  // rule needs to differ from the rotating priority.
+  //
+  // A third phase, with older_first still on, lets lane 1 run ahead in slice 0. Most of its rows are
+  // dropped there or use another bank, while slice 1 holds lane 0's hot rows back. Lane 0's rows then
+  // enter its window older than the lane 1 head that waits beside them, which the hot traffic alone
+  // never produces in slice 0.
+  logic [31:0] hot_pool [4][$];
+
+  function automatic logic [127:0] hot_row_keys();
+    logic [127:0] keys;
+    keys = pool_keys();
+    for (int dim = 0; dim < 4; dim++)
+      if ($urandom_range(3) != 0)
+        keys[32 * dim +: 32] = hot_pool[dim][$urandom_range(hot_pool[dim].size() - 1)];
+    return keys;
+  endfunction
+
+  function automatic logic [31:0] bank_key(input int dim, input bit hot, input bit inserted);
+    logic [2:0]  bank;
+    logic [31:0] key;
+    if (hot && inserted)
+      return hot_pool[dim][$urandom_range(hot_pool[dim].size() - 1)];
+    bank = 3'(bloom_hash(dim, hot_pool[dim][0]));
+    do
+      key = inserted ? pool[dim][$urandom_range(pool[dim].size() - 1)] : $urandom();
+    while ((3'(bloom_hash(dim, key)) == bank) != hot);
+    return key;
+  endfunction
+
+  // Lane 0 rows are hot in slices 0 and 1. Of the lane 1 rows, 15% carry a key for slice 0 that was
+  // never inserted on the hot bank, 25% one that was never inserted on another bank, and the rest an
+  // inserted key on another bank.
+  function automatic row_t ahead_row(input bit lane);
+    logic [127:0] keys;
+    int           pick;
+    keys = hot_row_keys();
+    keys[63:32] = bank_key(1, 1'b1, 1'b1);
+    pick = $urandom_range(99);
+    keys[31:0] = lane ? bank_key(0, pick < 15, pick >= 40) : bank_key(0, 1'b1, 1'b1);
+    return probe_row(keys, 4'hF);
+  endfunction
+
+  task automatic test_hot_keys();
+    logic [2:0]  bank;
+    logic [3:0]  setting;
+    longint      rows_start;
+    longint      cycle_start;
+    longint      decided [4];
+    longint      overridden [4];
+    longint      wrapped;
+    string       state;
+    int          beats;
+    bit          last;
+    bit          ahead;
+    bit          first_lane;
+    row_t        row;
+
+    for (int slice = 0; slice < 4; slice++) begin
+      set_seeds(slice, $urandom(), $urandom(), $urandom());
+      set_mode(slice, 2'(slice), BLOOM_EN);
+    end
+    ring_drain();
+    for (int dim = 0; dim < 4; dim++)
+      fill_pool(dim, 64);
+    start_traffic();
+    build_pools(0);
+    wait_quiet();
+
+    for (int dim = 0; dim < 4; dim++) begin
+      hot_pool[dim].delete();
+      bank = 3'(bloom_hash(dim, pool[dim][0]));
+      foreach (pool[dim][index])
+        if (hot_pool[dim].size() < 4 && 3'(bloom_hash(dim, pool[dim][index])) == bank)
+          hot_pool[dim].push_back(pool[dim][index]);
+    end
+
+    setting = older_first_slices;
+    for (int phase = 0; phase < 4; phase++) begin
+      ahead = phase == 2;
+      older_first_slices = phase == 1 || ahead ? 4'b1111 : 4'b0000;
+      state = "off";
+      if (phase == 1)
+        state = "on";
+      if (ahead)
+        state = "on (lane 1 ahead)";
+      $display("hot keys with older_first %s in every slice from cycle %0d", state, cycle);
+      for (int slice = 0; slice < 4; slice++)
+        set_mode(slice, 2'(slice), BLOOM_EN);
+      ring_drain();
+      for (int slice = 0; slice < 4; slice++) begin
+        decided[slice]    = model.age_grants(slice);
+        overridden[slice] = model.age_overrides(slice);
+      end
+      wrapped = model.age_wraps(0) + model.age_wraps(1) + model.age_wraps(2) + model.age_wraps(3);
+
+      all_survive = !ahead;
+      egress_mode = EGRESS_RANDOM;
+      egress_percent = 80;
+      start_traffic();
+      beats = 1200;
+
+      // Every beat of the third phase holds two rows, so its first row always lands in the same lane.
+      first_lane = 1'(seqs_accepted % 2);
+      for (int index = 0; index < beats; index++) begin
+        last = index % 32 == 31 || index == beats - 1;
+        if (ahead) begin
+          send(probe_beat(ahead_row(first_lane), ahead_row(!first_lane), last, 0));
+        end else begin
+          row = probe_row(hot_row_keys(), 4'hF);
+          case ($urandom_range(7))
+            0: send(probe_beat(row, no_row(), last, 0));
+            1: send(probe_beat(no_row(), row, last, 0));
+            default: send(probe_beat(row, probe_row(hot_row_keys(), 4'hF), last, $urandom_range(15) == 0 ? 1 : 0));
+          endcase
+        end
+      end
+      rows_start  = probe_rows_accepted;
+      cycle_start = cycle;
+      while (in_queue.size() > 0 || s_axis_tvalid)
+        @(negedge clk_core);
+      $display("hot keys, older_first %s: %0d rows in %0d cycles, %0d per 1000", state,
+               probe_rows_accepted - rows_start, cycle - cycle_start,
+               (probe_rows_accepted - rows_start) * 1000 / (cycle - cycle_start));
+      wait_quiet();
+      all_survive = 1'b0;
+      for (int slice = 0; slice < 4; slice++)
+        reg_read(slice + 1, CONFLICT_CYCLES);
+      ring_drain();
+
+      for (int slice = 0; slice < 4; slice++) begin
+        decided[slice]    = model.age_grants(slice) - decided[slice];
+        overridden[slice] = model.age_overrides(slice) - overridden[slice];
+        $display("hot keys, older_first %s: slice %0d, %0d conflicts settled by age, %0d against the rotation",
+                 state, slice, decided[slice], overridden[slice]);
+        if (phase == 1 && overridden[slice] == 0)
+          fail($sformatf("slice %0d: no conflict settled by age against the rotating priority", slice));
+      end
+      wrapped = model.age_wraps(0) + model.age_wraps(1) + model.age_wraps(2) + model.age_wraps(3) - wrapped;
+      if (phase == 1) begin
+        $display("hot keys: %0d conflicts settled by age across the wrap of the sequence numbers", wrapped);
+        if (wrapped == 0)
+          fail("no conflict settled by age across the wrap of the sequence numbers");
+      end
+    end
+    older_first_slices = setting;
+  endtask
+
   // FILTER
   // Every slice filters, and in each phase another slice drops most rows, so that the drop tags of every
   // slice and lane land on every status entry, between survivors, over several laps of the sequence
@@ -2516,7 +2678,7 @@
     wait_quiet();
     all_survive = 1'b0;
     for (int slice = 0; slice < 4; slice++)
-      reg_write(slice + 1, MODE, {27'b0, 1'b1, KEYSET_EN | 4'(slice)});
+      reg_write(slice + 1, MODE, mode_word(slice, 2'(slice), KEYSET_EN, 1'b1));
     ring_drain();
     wait_clears();
     for (int slice = 0; slice < 4; slice++) begin
@@ -2562,12 +2724,12 @@
       begin
         while (probe_rows_accepted < 2 * 64 + 200)
           @(negedge clk_core);
-        reg_write(3, MODE, 32'h12);
-        reg_read_expect(3, MODE, 32'h12, 32'hFFFF_FFFF);
+        reg_write(3, MODE, mode_word(2, 2'd2, 4'b0000, 1'b1));
+        reg_read_expect(3, MODE, mode_word(2, 2'd2, 4'b0000, 1'b1), 32'hFFFF_FFFF);
         while (egress_mode != EGRESS_HOLD)
           @(negedge clk_core);
-        reg_write(2, MODE, 32'h11);
-        reg_read_expect(2, MODE, 32'h11, 32'hFFFF_FFFF);
+        reg_write(2, MODE, mode_word(1, 2'd1, 4'b0000, 1'b1));
+        reg_read_expect(2, MODE, mode_word(1, 2'd1, 4'b0000, 1'b1), 32'hFFFF_FFFF);
         wait_clears();
         $display("clears of slices 1 and 2 ended at cycle %0d, %0d rows accepted", cycle, probe_rows_accepted);
         wait_quiet(8000);
@@ -2825,11 +2987,11 @@
     end
     $display("%0d ring words, every register written and read back", ring_words_out);
 
-    // reserved MODE bits, clear through MODE
+    // reserved MODE bits, older_first read back, clear through MODE
     reg_write(1, MODE, 32'hFFFF_FFEF);
-    reg_read_expect(1, MODE, 32'h0000_000F, 32'hFFFF_FFFF);
+    reg_read_expect(1, MODE, 32'h0000_002F, 32'hFFFF_FFFF);
     reg_write(4, MODE, 32'h0000_0033);
-    reg_read_expect(4, MODE, 32'h0000_0013, 32'hFFFF_FFFF);
+    reg_read_expect(4, MODE, 32'h0000_0033, 32'hFFFF_FFFF);
     ring_drain();
     wait_clears();
 
@@ -3110,6 +3272,7 @@
       "backlog":    test_backlog();
       "scan_ring":  test_scan_ring();
       "build_long": test_build_long();
+      "hot_keys":   test_hot_keys();
       default:      fail($sformatf("unknown test %s", then_test));
     endcase
   endtask
@@ -3254,6 +3417,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("older_first=%h", older_first_slices));
     void'($urandom(seed));
 
     core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
@@ -3278,7 +3442,8 @@
     join_none
 
     image_reset();
-    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
+    $display("test %s, seed %0d, core clock %0.3f ns, older_first in slices %b (3 to 0)", test_name, seed,
+             period_ns, older_first_slices);
 
     // power-up reset of both domains
     #100.0;
@@ -3303,6 +3468,7 @@
       "ring":        test_ring();
       "slots":       test_slots();
       "bloom":       test_bloom();
+      "hot_keys":    test_hot_keys();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     run_then();
