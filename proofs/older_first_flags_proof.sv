// Conflict queues, age flags and bank arbiter of the ECO slice, wired as in the slice.
module older_first_flags_proof
  import sjf_pkg::*;
#(
  parameter bit  MISS_FILL1 = 1'b0,
  localparam int WIDTH      = SEQ_W + 9
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [1:0]       push_valid,
  input  logic [WIDTH-1:0] push_entry0,
  input  logic [WIDTH-1:0] push_entry1,
  input  logic [1:0]       room,
  input  logic             older_first,
  input  logic [7:0]       write_back_bank
);

  // ENTRY
  // The queue treats every entry bit alike, so the entry holds only what the
  // arbiter and the flags read.
  localparam int E_SEQ   = 0;
  localparam int E_BANK  = SEQ_W;
  localparam int E_BUILD = SEQ_W + 8;

  // START
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (reset);

  // CONFLICT QUEUES
  logic [3:0]         window0_valid;
  logic [4*WIDTH-1:0] window0_entry;
  logic [1:0]         window1_valid;
  logic [2*WIDTH-1:0] window1_entry;
  logic [3:0]         keep0, above0, fill0;
  logic [1:0]         keep1, above1, fill1;
  logic [WIDTH-1:0]   fill0_entry, fill1_entry;
  logic [3:0]         select0;
  logic [1:0]         grant;

  sjf_conflict_queue #(
    .DEPTH  (8),
    .WINDOW (4),
    .WIDTH  (WIDTH)
  ) u_queue0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push_valid (push_valid[0]),
    .push_entry (push_entry0),
    .pop        (select0 & {4{grant[0]}}),
    .head_valid (window0_valid),
    .head_entry (window0_entry),
    .load_keep  (keep0),
    .load_above (above0),
    .load_fill  (fill0),
    .load_entry (fill0_entry)
  );

  sjf_conflict_queue #(
    .DEPTH  (8),
    .WINDOW (2),
    .WIDTH  (WIDTH)
  ) u_queue1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push_valid (push_valid[1]),
    .push_entry (push_entry1),
    .pop        ({1'b0, grant[1]}),
    .head_valid (window1_valid),
    .head_entry (window1_entry),
    .load_keep  (keep1),
    .load_above (above1),
    .load_fill  (fill1),
    .load_entry (fill1_entry)
  );

  // AGE FLAGS
  // The control leaves out lane 1's fill, as a flag update that misses the
  // refill of lane 1's window would.
  logic [4*SEQ_W-1:0] window0_seq;
  logic [2*SEQ_W-1:0] window1_seq;
  logic [3:0]         lane1_older;

  for (genvar i = 0; i < 4; i++) begin : g_seq0
    assign window0_seq[SEQ_W*i +: SEQ_W] = window0_entry[WIDTH*i + E_SEQ +: SEQ_W];
  end

  for (genvar j = 0; j < 2; j++) begin : g_seq1
    assign window1_seq[SEQ_W*j +: SEQ_W] = window1_entry[WIDTH*j + E_SEQ +: SEQ_W];
  end

  sjf_age_flags u_age (
    .clk         (clk),
    .window0_seq (window0_seq),
    .keep0       (keep0),
    .above0      (above0),
    .fill0       (fill0),
    .fill0_seq   (fill0_entry[E_SEQ +: SEQ_W]),
    .window1_seq (window1_seq),
    .keep1       (keep1),
    .above1      (above1),
    .fill1       (MISS_FILL1 ? 2'b00 : fill1),
    .fill1_seq   (fill1_entry[E_SEQ +: SEQ_W]),
    .lane1_older (lane1_older)
  );

  // BANK ARBITER
  logic [31:0] window0_bank;
  logic [3:0]  window0_build;
  logic [7:0]  bank_grant0;
  logic [7:0]  bank_grant1;
  logic        insert;
  logic        conflict;
  logic [7:0]  busy;

  for (genvar i = 0; i < 4; i++) begin : g_bank0
    assign window0_bank[8*i +: 8] = window0_entry[WIDTH*i + E_BANK +: 8];
    assign window0_build[i]       = window0_entry[WIDTH*i + E_BUILD];
  end

  sjf_bank_arbiter u_arbiter (
    .clk             (clk),
    .reset           (reset),
    .valid0          (window0_valid),
    .build0          (window0_build),
    .bank0           (window0_bank),
    .room0           (room[0]),
    .valid1          (window1_valid[0]),
    .bank1           (window1_entry[E_BANK +: 8]),
    .room1           (room[1]),
    .older_first     (older_first),
    .lane1_older     (lane1_older),
    .write_back_bank (write_back_bank),
    .select0         (select0),
    .grant0          (grant[0]),
    .grant1          (grant[1]),
    .bank_grant0     (bank_grant0),
    .bank_grant1     (bank_grant1),
    .insert          (insert),
    .conflict        (conflict),
    .busy            (busy)
  );

  // AGE FROM THE CURRENT SLOTS
  // The flags' compare, taken straight from the slots, and the rule itself:
  // row a is older than row b when (seq_b - seq_a) mod 512 lies in 1 to 255.
  function automatic logic compare(input logic [SEQ_W-1:0] lane0_seq, input logic [SEQ_W-1:0] lane1_seq);
    logic [SEQ_W-2:0] half;
    half = lane0_seq[SEQ_W-1:1] + ~lane1_seq[SEQ_W-1:1];
    return !half[SEQ_W-2];
  endfunction

  function automatic logic older(input logic [SEQ_W-1:0] seq_a, input logic [SEQ_W-1:0] seq_b);
    logic [SEQ_W-1:0] distance;
    distance = seq_b - seq_a;
    return distance != '0 && !distance[SEQ_W-1];
  endfunction

  // FLAGS
  // Every flag of two valid slots equals the compare of their numbers, which
  // is also the induction invariant. In the slice lane 0 holds even numbers
  // and lane 1 odd ones, and for such a pair the flag follows the rule.
  for (genvar i = 0; i < 4; i++) begin : g_flag0
    for (genvar j = 0; j < 2; j++) begin : g_flag1
      logic [SEQ_W-1:0] seq0;
      logic [SEQ_W-1:0] seq1;

      assign seq0 = window0_seq[SEQ_W*i +: SEQ_W];
      assign seq1 = window1_seq[SEQ_W*j +: SEQ_W];

      always_comb
        if (started && window0_valid[i] && window1_valid[j]) begin
          assert (u_age.older[i][j] == compare(seq0, seq1));
          if (!seq0[0] && seq1[0])
            assert (u_age.older[i][j] == older(seq1, seq0));
        end
    end
  end

  // GRANT
  // A conflict with older_first set goes to the lane with the older row, for
  // rows that sit in their lanes by seq[0] as in the slice.
  logic [SEQ_W-1:0] chosen0_seq;
  logic [SEQ_W-1:0] head1_seq;

  always_comb begin
    chosen0_seq = '0;
    for (int i = 0; i < 4; i++)
      chosen0_seq = chosen0_seq | (window0_seq[SEQ_W*i +: SEQ_W] & {SEQ_W{select0[i]}});
  end

  assign head1_seq = window1_seq[SEQ_W-1:0];

  always_comb
    if (started && conflict && older_first && !chosen0_seq[0] && head1_seq[0]) begin
      assert (grant[1] == older(head1_seq, chosen0_seq));
      assert (grant[0] == older(chosen0_seq, head1_seq));
    end

endmodule
