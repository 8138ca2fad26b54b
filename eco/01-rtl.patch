diff -ruN a/rtl/slice/sjf_age_compare.sv b/rtl/slice/sjf_age_compare.sv
--- a/rtl/slice/sjf_age_compare.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/slice/sjf_age_compare.sv	2026-12-27 19:13:41.766813142 +0000
@@ -0,0 +1,19 @@
+// Age compare of the two lanes' head rows.
+module sjf_age_compare
+  import sjf_pkg::*;
+(
+  input  logic [SEQ_W-1:0] head0_seq,
+  input  logic [SEQ_W-1:0] head1_seq,
+  output logic             lane1_older      // lane 1's head is older than lane 0's
+);
+
+  // Lane 1's row is the older when lane 0's number minus its own lies in 1 to
+  // 255 modulo 512. Lane 0 only holds even numbers and lane 1 odd ones, so
+  // with a and b their bits 8:1 the difference is 2(a - b) - 1, which is odd,
+  // and its top bit equals the top bit of a + ~b on eight bits.
+  logic [SEQ_W-2:0] half;
+
+  assign half        = head0_seq[SEQ_W-1:1] + ~head1_seq[SEQ_W-1:1];
+  assign lane1_older = !half[SEQ_W-2];
+
+endmodule
diff -ruN a/rtl/slice/sjf_bank_arbiter.sv b/rtl/slice/sjf_bank_arbiter.sv
--- a/rtl/slice/sjf_bank_arbiter.sv	2026-12-27 19:13:34.078852524 +0000
+++ b/rtl/slice/sjf_bank_arbiter.sv	2026-12-27 19:13:41.991808324 +0000
@@ -14,6 +14,10 @@
   input  logic [7:0]  bank1,
   input  logic        room1,
 
+  // AGE
+  input  logic        older_first,
+  input  logic        lane1_older,      // lane 1's head older than lane 0's head
+
   // INSERT BUFFER
   input  logic        buffer_empty,
   input  logic        buffer_full,
@@ -50,9 +54,14 @@
   assign eligible1 = room1 & valid1 & (~|bank1 | (~|(bank1 & busy) & buffer_empty));
 
   // GRANT
-  assign conflict = eligible0 & eligible1 & (|(bank0 & bank1));
-  assign grant0   = eligible0 & !(conflict & lane1_first);
-  assign grant1   = eligible1 & !(conflict & !lane1_first);
+  // lane1_first flips on every conflict even while older_first decides, so
+  // that the rotation goes on once the bit is cleared.
+  logic lane1_wins;
+
+  assign lane1_wins = older_first ? lane1_older : lane1_first;
+  assign conflict   = eligible0 & eligible1 & (|(bank0 & bank1));
+  assign grant0     = eligible0 & !(conflict & lane1_wins);
+  assign grant1     = eligible1 & !(conflict & !lane1_wins);
 
   assign bank_grant0 = bank0 & {8{grant0 & free0}};
   assign bank_grant1 = bank1 & {8{grant1}};
diff -ruN a/rtl/slice/sjf_slice.sv b/rtl/slice/sjf_slice.sv
--- a/rtl/slice/sjf_slice.sv	2026-12-27 19:13:34.079253561 +0000
+++ b/rtl/slice/sjf_slice.sv	2026-12-27 19:13:41.992115504 +0000
@@ -69,6 +69,7 @@
   logic [31:0]  bloom_seed1;
   logic [31:0]  keyset_seed;
   logic [511:0] displacement;
+  logic         older_first;
   logic         clear_command;
   logic         clear_pending;
   logic         clearing;
@@ -96,6 +97,7 @@
     .bloom_seed1    (bloom_seed1),
     .keyset_seed    (keyset_seed),
     .displacement   (displacement),
+    .older_first    (older_first),
     .clear_command  (clear_command),
     .clearing       (clearing),
     .clear_pending  (clear_pending),
@@ -199,6 +201,15 @@
     .head_entry   (candidate[1])
   );
 
+  // AGE COMPARE
+  logic lane1_older;
+
+  sjf_age_compare u_age (
+    .head0_seq   (candidate[0][E_ROW + ROW_SEQ +: SEQ_W]),
+    .head1_seq   (candidate[1][E_ROW + ROW_SEQ +: SEQ_W]),
+    .lane1_older (lane1_older)
+  );
+
   // BANK ARBITER
   logic [1:0]  room;
   logic [7:0]  bank_grant0;
@@ -222,6 +233,8 @@
     .valid1            (head_valid[1]),
     .bank1             (candidate[1][E_BANK +: 8]),
     .room1             (room[1]),
+    .older_first       (older_first),
+    .lane1_older       (lane1_older),
     .buffer_empty      (buffer_empty),
     .buffer_full       (buffer_full),
     .buffer_issue_bank (issue_bank),
diff -ruN a/rtl/slice/sjf_slice_ring.sv b/rtl/slice/sjf_slice_ring.sv
--- a/rtl/slice/sjf_slice_ring.sv	2026-12-27 19:13:34.079397267 +0000
+++ b/rtl/slice/sjf_slice_ring.sv	2026-12-27 19:13:41.767930752 +0000
@@ -20,6 +20,7 @@
   output logic [31:0]       bloom_seed1,
   output logic [31:0]       keyset_seed,
   output logic [511:0]      displacement,   // entry e in bits [8e+7:8e]
+  output logic              older_first,
   output logic              clear_command,
 
   // STATUS AND EVENTS
@@ -74,13 +75,15 @@
   // MODE
   always_ff @(posedge clk) begin
     if (reset) begin
-      dimension <= 2'd0;
-      bloom_en  <= 1'b0;
-      keyset_en <= 1'b0;
+      dimension   <= 2'd0;
+      bloom_en    <= 1'b0;
+      keyset_en   <= 1'b0;
+      older_first <= 1'b0;
     end else if (write & (address == ADDR_MODE)) begin
-      dimension <= write_data[1:0];
-      bloom_en  <= write_data[2];
-      keyset_en <= write_data[3];
+      dimension   <= write_data[1:0];
+      bloom_en    <= write_data[2];
+      keyset_en   <= write_data[3];
+      older_first <= write_data[5];
     end
   end
 
@@ -186,7 +189,7 @@
       read_data = displacement[32 * int'(address[3:0]) +: 32];
     else begin
       case (address)
-        ADDR_MODE     : read_data = {26'd0, 1'b0, clear_pending | clearing, keyset_en, bloom_en, dimension};
+        ADDR_MODE     : read_data = {26'd0, older_first, clear_pending | clearing, keyset_en, bloom_en, dimension};
         ADDR_STATUS   : read_data = {29'd0, idle, clear_pending, clearing};
         ADDR_SEED0    : read_data = bloom_seed0;
         ADDR_SEED1    : read_data = bloom_seed1;
