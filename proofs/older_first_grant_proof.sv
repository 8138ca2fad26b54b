// Conflict queues, age compare and bank arbiter of the ECO slice, wired as in the slice.
module older_first_grant_proof
  import sjf_pkg::*;
#(
  parameter bit  WRONG_BIT       = 1'b0,
  parameter bit  WRONG_ENTRY     = 1'b0,   // the compare reads lane 0's head number of the cycle before
  parameter bit  WINNER_INVERTED = 1'b0,
  parameter bit  MODE_IGNORED    = 1'b0,
  localparam int WIDTH           = SEQ_W + 9
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [1:0]       push_valid,
  input  logic [WIDTH-1:0] push_entry0,
  input  logic [WIDTH-1:0] push_entry1,
  input  logic [1:0]       room,
  input  logic             older_first,
  input  logic             buffer_empty,
  input  logic             buffer_full,
  input  logic [7:0]       buffer_issue_bank
);

  // ENTRY
  // The queue treats every entry bit alike, so the entry holds only what the
  // arbiter and the age compare read.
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
  logic             head0_valid;
  logic [WIDTH-1:0] head0_entry;
  logic             head1_valid;
  logic [WIDTH-1:0] head1_entry;
  logic [1:0]       grant;

  sjf_conflict_queue #(
    .DEPTH  (8),
    .WINDOW (2),
    .WIDTH  (WIDTH),
    .SHOWN  (1)
  ) u_queue0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push_valid (push_valid[0]),
    .push_entry (push_entry0),
    .pop        ({1'b0, grant[0]}),
    .head_valid (head0_valid),
    .head_entry (head0_entry)
  );

  sjf_conflict_queue #(
    .DEPTH  (8),
    .WINDOW (2),
    .WIDTH  (WIDTH),
    .SHOWN  (1)
  ) u_queue1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push_valid (push_valid[1]),
    .push_entry (push_entry1),
    .pop        ({1'b0, grant[1]}),
    .head_valid (head1_valid),
    .head_entry (head1_entry)
  );

  // HEADS
  logic [7:0]       head0_bank;
  logic             head0_build;
  logic [SEQ_W-1:0] head0_seq;
  logic [7:0]       head1_bank;
  logic [SEQ_W-1:0] head1_seq;

  assign head0_bank  = head0_entry[E_BANK +: 8];
  assign head0_build = head0_entry[E_BUILD];
  assign head0_seq   = head0_entry[E_SEQ +: SEQ_W];
  assign head1_bank  = head1_entry[E_BANK +: 8];
  assign head1_seq   = head1_entry[E_SEQ +: SEQ_W];

  // AGE COMPARE
  // The controls break the wiring around the compare and the arbiter, so that
  // the patched sources are read as they are. WRONG_BIT shifts both numbers
  // up by one bit, which makes the compare read bits 7:0.
  logic [SEQ_W-1:0] head0_seq_before;
  logic [SEQ_W-1:0] compare0_seq;
  logic [SEQ_W-1:0] compare1_seq;
  logic             lane1_older;

  always_ff @(posedge clk)
    head0_seq_before <= head0_seq;

  always_comb begin
    compare0_seq = WRONG_ENTRY ? head0_seq_before : head0_seq;
    compare1_seq = head1_seq;
    if (WRONG_BIT) begin
      compare0_seq = {compare0_seq[SEQ_W-2:0], 1'b0};
      compare1_seq = {compare1_seq[SEQ_W-2:0], 1'b1};
    end
  end

  sjf_age_compare u_age (
    .head0_seq   (compare0_seq),
    .head1_seq   (compare1_seq),
    .lane1_older (lane1_older)
  );

  // BANK ARBITER
  logic [7:0] bank_grant0;
  logic [7:0] bank_grant1;
  logic       insert;
  logic       park;
  logic       conflict;
  logic [7:0] busy;

  sjf_bank_arbiter u_arbiter (
    .clk               (clk),
    .reset             (reset),
    .valid0            (head0_valid),
    .build0            (head0_build),
    .bank0             (head0_bank),
    .room0             (room[0]),
    .valid1            (head1_valid),
    .bank1             (head1_bank),
    .room1             (room[1]),
    .older_first       (older_first | MODE_IGNORED),
    .lane1_older       (lane1_older ^ WINNER_INVERTED),
    .buffer_empty      (buffer_empty),
    .buffer_full       (buffer_full),
    .buffer_issue_bank (buffer_issue_bank),
    .grant0            (grant[0]),
    .grant1            (grant[1]),
    .bank_grant0       (bank_grant0),
    .bank_grant1       (bank_grant1),
    .insert            (insert),
    .park              (park),
    .conflict          (conflict),
    .busy              (busy)
  );

  // REFERENCE BUSY BANKS
  logic [7:0] busy_banks;
  logic       needs0;
  logic       needs1;
  logic       free0;
  logic       free1;
  logic       insert_read;

  assign needs0      = |head0_bank;
  assign needs1      = |head1_bank;
  assign free0       = ~|(head0_bank & busy_banks);
  assign free1       = ~|(head1_bank & busy_banks);
  assign insert_read = grant[0] & head0_build & needs0 & free0;

  always_ff @(posedge clk)
    if (reset)
      busy_banks <= '0;
    else
      busy_banks <= (head0_bank & {8{insert_read}}) | buffer_issue_bank;

  // REFERENCE GRANT
  // A lane-1 head with a bank request is taken as a probe row, because lane
  // 1's build rows never request a bank.
  logic eligible0;
  logic eligible1;
  logic contest;
  logic lane1_turn;      // lane 1 wins the next rotating conflict

  assign eligible0 = room[0] & head0_valid
                   & (!needs0
                      | (head0_build & (free0 | !buffer_full))
                      | (!head0_build & free0 & buffer_empty));
  assign eligible1 = room[1] & head1_valid & (!needs1 | (free1 & buffer_empty));
  assign contest   = eligible0 & eligible1 & needs0 & needs1 & (|(head0_bank & head1_bank));

  always_ff @(posedge clk)
    if (reset)
      lane1_turn <= 1'b0;
    else
      lane1_turn <= lane1_turn ^ contest;

  // Row a is older than row b when (seq_b - seq_a) mod 512 lies in 1 to 255.
  function automatic logic older(input logic [SEQ_W-1:0] seq_a, input logic [SEQ_W-1:0] seq_b);
    logic [SEQ_W-1:0] distance;
    distance = seq_b - seq_a;
    return distance != '0 && !distance[SEQ_W-1];
  endfunction

  // RULE
  // In the slice lane 0 holds even numbers and lane 1 odd ones, and the
  // compare is exact only for such a pair.
  always_comb
    if (started && head0_valid && head1_valid && !head0_seq[0] && head1_seq[0])
      assert (lane1_older == older(head1_seq, head0_seq));

  // BUSY
  // The reference eligibility reads the proof's own busy banks, so these must
  // equal the arbiter's flops.
  always_comb
    if (started)
      assert (busy == busy_banks);

  // NO CONFLICT
  always_comb
    if (started) begin
      assert (conflict == contest);
      if (!contest) begin
        assert (grant[0] == eligible0);
        assert (grant[1] == eligible1);
      end
    end

  // OLDER FIRST
  always_comb
    if (started && contest && older_first && !head0_seq[0] && head1_seq[0]) begin
      assert (grant[1] == older(head1_seq, head0_seq));
      assert (grant[0] == older(head0_seq, head1_seq));
    end

  // ROTATION
  // The reference turn must equal the arbiter's own flop, because k-induction
  // would otherwise start from states where the two disagree.
  always_comb
    if (started) begin
      assert (lane1_turn == u_arbiter.lane1_first);
      if (contest && !older_first) begin
        assert (grant[1] == lane1_turn);
        assert (grant[0] == !lane1_turn);
      end
    end

endmodule
