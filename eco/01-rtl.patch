diff -ruN a/rtl/slice/sjf_age_flags.sv b/rtl/slice/sjf_age_flags.sv
--- a/rtl/slice/sjf_age_flags.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/slice/sjf_age_flags.sv	2026-12-25 09:37:23.563560811 +0000
@@ -0,0 +1,89 @@
+// Age flags of lane 1's window against lane 0's window, registered for the older-first grant.
+module sjf_age_flags
+  import sjf_pkg::*;
+(
+  input  logic               clk,
+
+  // LANE 0 WINDOW AND ITS LOADS
+  input  logic [4*SEQ_W-1:0] window0_seq,     // slot i in bits [9i+8:9i]
+  input  logic [3:0]         keep0,
+  input  logic [3:0]         above0,
+  input  logic [3:0]         fill0,
+  input  logic [SEQ_W-1:0]   fill0_seq,
+
+  // LANE 1 WINDOW AND ITS LOADS
+  input  logic [2*SEQ_W-1:0] window1_seq,
+  input  logic [1:0]         keep1,
+  input  logic [1:0]         above1,
+  input  logic [1:0]         fill1,
+  input  logic [SEQ_W-1:0]   fill1_seq,
+
+  output logic [3:0]         lane1_older      // lane 1's head is older than lane 0's slot i
+);
+
+  // Lane 1's row is the older when lane 0's number minus its own lies in 1 to
+  // 255 modulo 512. Lane 0 only holds even numbers and lane 1 odd ones, so
+  // with a and b their bits 8:1 the difference is 2(a - b) - 1, which is odd,
+  // and its top bit equals the top bit of a + ~b on eight bits.
+  function automatic logic lane1_ahead(input logic [SEQ_W-1:0] lane0_seq, input logic [SEQ_W-1:0] lane1_seq);
+    logic [SEQ_W-2:0] half;
+    half = lane0_seq[SEQ_W-1:1] + ~lane1_seq[SEQ_W-1:1];
+    return !half[SEQ_W-2];
+  endfunction
+
+  // FLAGS
+  // older[i][j]: lane 1's slot j is older than lane 0's slot i. The flags
+  // have no reset, like the window slots, because a flag is read only beside
+  // two valid slots and every row enters a slot through a fill that sets it.
+  logic [3:0][1:0] older;
+  logic [3:0][1:0] older_next;
+
+  // EVERY PAIR FOR THE NEXT CYCLE
+  // Rows 0 to 3 are lane 0's slots and row 4 its fill entry. Columns 0 and 1
+  // are lane 1's slots and column 2 its fill entry. Two slots take their flag,
+  // and a pair with a fill entry is compared here, all from flops.
+  logic [4:0][SEQ_W-1:0] source0;
+  logic [2:0][SEQ_W-1:0] source1;
+  logic [4:0][2:0]       ahead;
+
+  assign source0 = {fill0_seq, window0_seq};
+  assign source1 = {fill1_seq, window1_seq};
+
+  for (genvar row = 0; row < 5; row++) begin : g_row
+    for (genvar column = 0; column < 3; column++) begin : g_column
+      if (row < 4 && column < 2) begin : g_flag
+        assign ahead[row][column] = older[row][column];
+      end else begin : g_compare
+        assign ahead[row][column] = lane1_ahead(source0[row], source1[column]);
+      end
+    end
+  end
+
+  // SELECT BY THE WINDOW LOADS
+  // The loads follow the grant, so they only pick among ready pairs: lane 1's
+  // first, then lane 0's, whose shift runs through four slots.
+  logic [4:0][1:0] by_lane1;
+
+  for (genvar row = 0; row < 5; row++) begin : g_lane1
+    assign by_lane1[row][0] = (keep1[0] & ahead[row][0]) | (above1[0] & ahead[row][1]) | (fill1[0] & ahead[row][2]);
+    assign by_lane1[row][1] = (keep1[1] & ahead[row][1]) | (fill1[1] & ahead[row][2]);
+  end
+
+  for (genvar i = 0; i < 4; i++) begin : g_lane0
+    logic [1:0] from_above;
+
+    if (i < 3) begin : g_below
+      assign from_above = by_lane1[i+1] & {2{above0[i]}};
+    end else begin : g_top
+      assign from_above = '0;
+    end
+
+    assign older_next[i] = (by_lane1[i] & {2{keep0[i]}}) | from_above | (by_lane1[4] & {2{fill0[i]}});
+    assign lane1_older[i] = older[i][0];
+  end
+
+  always_ff @(posedge clk) begin
+    older <= older_next;
+  end
+
+endmodule
diff -ruN a/rtl/slice/sjf_bank_arbiter.sv b/rtl/slice/sjf_bank_arbiter.sv
--- a/rtl/slice/sjf_bank_arbiter.sv	2026-12-25 09:28:28.021959996 +0000
+++ b/rtl/slice/sjf_bank_arbiter.sv	2026-12-25 09:28:57.082015253 +0000
@@ -14,6 +14,10 @@
   input  logic [7:0]  bank1,
   input  logic        room1,
 
+  // AGE
+  input  logic        older_first,
+  input  logic [3:0]  lane1_older,      // lane 1's head older than entry i, from flops
+
   // WRITE-BACK IN THE NEXT CYCLE
   input  logic [7:0]  write_back_bank,
 
@@ -74,9 +78,14 @@
   assign eligible1 = room1 & valid1 & ~|(bank1 & busy);
 
   // GRANT
-  assign conflict = eligible0 & eligible1 & (|(select0 & clash));
-  assign grant0   = eligible0 & !(conflict & lane1_first);
-  assign grant1   = eligible1 & !(conflict & !lane1_first);
+  // lane1_first flips on every conflict even while older_first decides, so
+  // that the rotation goes on as in the base revision once the bit is cleared.
+  logic lane1_wins;
+
+  assign lane1_wins = older_first ? |(select0 & clash & lane1_older) : lane1_first;
+  assign conflict   = eligible0 & eligible1 & (|(select0 & clash));
+  assign grant0     = eligible0 & !(conflict & lane1_wins);
+  assign grant1     = eligible1 & !(conflict & !lane1_wins);
 
   assign bank_grant0 = chosen0 & {8{grant0}};
   assign bank_grant1 = bank1 & {8{grant1}};
diff -ruN a/rtl/slice/sjf_conflict_queue.sv b/rtl/slice/sjf_conflict_queue.sv
--- a/rtl/slice/sjf_conflict_queue.sv	2026-12-25 09:28:28.022113614 +0000
+++ b/rtl/slice/sjf_conflict_queue.sv	2026-12-25 09:28:47.906677373 +0000
@@ -12,7 +12,13 @@
   input  logic [WIDTH-1:0]        push_entry,
   input  logic [WINDOW-1:0]       pop,            // one-hot window position, or zero
   output logic [SHOWN-1:0]        head_valid,     // oldest first, always packed from 0
-  output logic [SHOWN*WIDTH-1:0]  head_entry
+  output logic [SHOWN*WIDTH-1:0]  head_entry,
+
+  // WINDOW LOADS
+  output logic [WINDOW-1:0]       load_keep,      // slot keeps its entry
+  output logic [WINDOW-1:0]       load_above,     // slot takes the entry of the slot above
+  output logic [WINDOW-1:0]       load_fill,      // slot takes load_entry
+  output logic [WIDTH-1:0]        load_entry
 );
 
   localparam int BACK = DEPTH - WINDOW;
@@ -66,6 +72,8 @@
     end
 
     assign window_entry[i*WIDTH +: WIDTH] = entry;
+    assign load_keep[i]                   = keep;
+    assign load_above[i]                  = take_next;
   end
 
   always_ff @(posedge clk) begin
@@ -77,6 +85,8 @@
 
   assign head_valid = window_valid[SHOWN-1:0];
   assign head_entry = window_entry[SHOWN*WIDTH-1:0];
+  assign load_fill  = fill_slot;
+  assign load_entry = fill_entry;
 
   // BACK STORE
   if (BACK > 0) begin : g_back
diff -ruN a/rtl/slice/sjf_slice.sv b/rtl/slice/sjf_slice.sv
--- a/rtl/slice/sjf_slice.sv	2026-12-25 09:28:28.022311113 +0000
+++ b/rtl/slice/sjf_slice.sv	2026-12-25 09:29:04.438954740 +0000
@@ -70,6 +70,7 @@
   logic [31:0]  bloom_seed1;
   logic [31:0]  keyset_seed;
   logic [511:0] displacement;
+  logic         older_first;
   logic         clear_command;
   logic         clear_pending;
   logic         clearing;
@@ -97,6 +98,7 @@
     .bloom_seed1    (bloom_seed1),
     .keyset_seed    (keyset_seed),
     .displacement   (displacement),
+    .older_first    (older_first),
     .clear_command  (clear_command),
     .clearing       (clearing),
     .clear_pending  (clear_pending),
@@ -165,12 +167,22 @@
 
   // CONFLICT QUEUES
   // Lane 0 shows four entries for the build-mode insert window. Lane 1 keeps
-  // its head and next entry in flops and shows only the head.
+  // its head and next entry in flops, and the arbiter takes only the head.
   logic [WINDOW0-1:0]         window0_valid;
   logic [WINDOW0*ENTRY_W-1:0] window0_entry;
+  logic [WINDOW1-1:0]         window1_valid;
+  logic [WINDOW1*ENTRY_W-1:0] window1_entry;
   logic                       head1_valid;
   logic [ENTRY_W-1:0]         head1_entry;
   logic [WINDOW0-1:0]         select0;
+  logic [WINDOW0-1:0]         keep0;
+  logic [WINDOW0-1:0]         above0;
+  logic [WINDOW0-1:0]         fill0;
+  logic [ENTRY_W-1:0]         fill0_entry;
+  logic [WINDOW1-1:0]         keep1;
+  logic [WINDOW1-1:0]         above1;
+  logic [WINDOW1-1:0]         fill1;
+  logic [ENTRY_W-1:0]         fill1_entry;
 
   sjf_conflict_queue #(
     .DEPTH  (CQ_DEPTH),
@@ -184,14 +196,17 @@
     .push_entry   (push_entry[0]),
     .pop          (select0 & {WINDOW0{grant[0]}}),
     .head_valid   (window0_valid),
-    .head_entry   (window0_entry)
+    .head_entry   (window0_entry),
+    .load_keep    (keep0),
+    .load_above   (above0),
+    .load_fill    (fill0),
+    .load_entry   (fill0_entry)
   );
 
   sjf_conflict_queue #(
     .DEPTH  (CQ_DEPTH),
     .WINDOW (WINDOW1),
-    .WIDTH  (ENTRY_W),
-    .SHOWN  (1)
+    .WIDTH  (ENTRY_W)
   ) u_queue1 (
     .clk          (clk),
     .reset        (reset),
@@ -199,8 +214,43 @@
     .push_valid   (push_valid[1]),
     .push_entry   (push_entry[1]),
     .pop          ({1'b0, grant[1]}),
-    .head_valid   (head1_valid),
-    .head_entry   (head1_entry)
+    .head_valid   (window1_valid),
+    .head_entry   (window1_entry),
+    .load_keep    (keep1),
+    .load_above   (above1),
+    .load_fill    (fill1),
+    .load_entry   (fill1_entry)
+  );
+
+  assign head1_valid = window1_valid[0];
+  assign head1_entry = window1_entry[ENTRY_W-1:0];
+
+  // AGE FLAGS
+  logic [WINDOW0*SEQ_W-1:0] window0_seq;
+  logic [WINDOW1*SEQ_W-1:0] window1_seq;
+  logic [WINDOW0-1:0]       lane1_older;
+
+  for (genvar i = 0; i < WINDOW0; i++) begin : g_seq0
+    assign window0_seq[SEQ_W*i +: SEQ_W] = window0_entry[i*ENTRY_W + E_ROW + ROW_SEQ +: SEQ_W];
+  end
+
+  for (genvar i = 0; i < WINDOW1; i++) begin : g_seq1
+    assign window1_seq[SEQ_W*i +: SEQ_W] = window1_entry[i*ENTRY_W + E_ROW + ROW_SEQ +: SEQ_W];
+  end
+
+  sjf_age_flags u_age (
+    .clk          (clk),
+    .window0_seq  (window0_seq),
+    .keep0        (keep0),
+    .above0       (above0),
+    .fill0        (fill0),
+    .fill0_seq    (fill0_entry[E_ROW + ROW_SEQ +: SEQ_W]),
+    .window1_seq  (window1_seq),
+    .keep1        (keep1),
+    .above1       (above1),
+    .fill1        (fill1),
+    .fill1_seq    (fill1_entry[E_ROW + ROW_SEQ +: SEQ_W]),
+    .lane1_older  (lane1_older)
   );
 
   // CANDIDATES
@@ -239,6 +289,8 @@
     .valid1          (head1_valid),
     .bank1           (head1_entry[E_BANK +: 8]),
     .room1           (room[1]),
+    .older_first     (older_first),
+    .lane1_older     (lane1_older),
     .write_back_bank (write_back_bank),
     .select0         (select0),
     .grant0          (grant[0]),
diff -ruN a/rtl/slice/sjf_slice_ring.sv b/rtl/slice/sjf_slice_ring.sv
--- a/rtl/slice/sjf_slice_ring.sv	2026-12-25 09:28:28.022376796 +0000
+++ b/rtl/slice/sjf_slice_ring.sv	2026-12-25 09:28:28.026541462 +0000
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
