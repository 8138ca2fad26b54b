// Conflict queues, age compare and bank arbiter of the ECO slice, wired as in the slice.
module older_first_grant_proof
  import sjf_pkg::*;
#(
  parameter bit  WRONG_BIT       = 1'b0,
  parameter bit  WRONG_ENTRY     = 1'b0,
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
  input  logic [7:0]       write_back_bank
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
  logic [3:0]         window0_valid;
  logic [4*WIDTH-1:0] window0_entry;
  logic               head1_valid;
  logic [WIDTH-1:0]   head1_entry;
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
    .head_entry (window0_entry)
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

  // HEADS THAT CAN MEET
  // Lane 0 selects an entry behind its head only while the head is a build
  // row whose bank is busy, so the head is an insert. Ingress never has build
  // and probe rows in flight together, and lane 1's build rows need no bank,
  // so lane 1's head then requests none. End markers also carry the build
  // flag, but they need no bank and are left free here.
  logic [31:0] window0_bank;
  logic [3:0]  window0_build;
  logic [7:0]  head1_bank;

  for (genvar i = 0; i < 4; i++) begin : g_bank0
    assign window0_bank[8*i +: 8] = window0_entry[WIDTH*i + E_BANK +: 8];
    assign window0_build[i]       = window0_entry[WIDTH*i + E_BUILD];
  end

  assign head1_bank = head1_entry[E_BANK +: 8];

  always_comb
    if (window0_valid[0] && window0_build[0] && |window0_bank[7:0] && head1_valid)
      assume (head1_bank == '0);

  // AGE COMPARE
  // The controls break the wiring around the compare and the arbiter, so that
  // the patched sources are read as they are. WRONG_BIT shifts both numbers
  // up by one bit, which makes the compare read bits 7:0.
  logic [4*SEQ_W-1:0] window0_seq;
  logic [SEQ_W-1:0]   head0_seq;
  logic [SEQ_W-1:0]   head1_seq;
  logic [SEQ_W-1:0]   compare0_seq;
  logic [SEQ_W-1:0]   compare1_seq;
  logic               lane1_older;

  for (genvar i = 0; i < 4; i++) begin : g_seq0
    assign window0_seq[SEQ_W*i +: SEQ_W] = window0_entry[WIDTH*i + E_SEQ +: SEQ_W];
  end

  assign head0_seq = window0_seq[SEQ_W-1:0];
  assign head1_seq = head1_entry[E_SEQ +: SEQ_W];

  always_comb begin
    compare0_seq = WRONG_ENTRY ? window0_seq[SEQ_W +: SEQ_W] : head0_seq;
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
  logic [7:0]  bank_grant0;
  logic [7:0]  bank_grant1;
  logic        insert;
  logic        conflict;
  logic [7:0]  busy;

  sjf_bank_arbiter u_arbiter (
    .clk             (clk),
    .reset           (reset),
    .valid0          (window0_valid),
    .build0          (window0_build),
    .bank0           (window0_bank),
    .room0           (room[0]),
    .valid1          (head1_valid),
    .bank1           (head1_bank),
    .room1           (room[1]),
    .older_first     (older_first | MODE_IGNORED),
    .lane1_older     (lane1_older ^ WINNER_INVERTED),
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

  // REFERENCE GRANT
  // Lane 0's candidate comes from the arbiter's select, which the ECO leaves
  // as it was. Everything after it is rebuilt here from the rule.
  logic [7:0]       chosen0_bank;
  logic [SEQ_W-1:0] chosen0_seq;
  logic             eligible0;
  logic             eligible1;
  logic             contest;
  logic             lane1_turn;      // lane 1 wins the next rotating conflict

  always_comb begin
    chosen0_bank = '0;
    chosen0_seq  = '0;
    for (int i = 0; i < 4; i++) begin
      chosen0_bank = chosen0_bank | (window0_bank[8*i +: 8] & {8{select0[i]}});
      chosen0_seq  = chosen0_seq | (window0_seq[SEQ_W*i +: SEQ_W] & {SEQ_W{select0[i]}});
    end
  end

  assign eligible0 = room[0] & (|select0);
  assign eligible1 = room[1] & head1_valid & ~|(head1_bank & busy);
  assign contest   = eligible0 & eligible1 & (|(chosen0_bank & head1_bank));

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
    if (started && window0_valid[0] && head1_valid && !head0_seq[0] && head1_seq[0])
      assert (lane1_older == older(head1_seq, head0_seq));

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
    if (started && contest && older_first && !chosen0_seq[0] && head1_seq[0]) begin
      assert (grant[1] == older(head1_seq, chosen0_seq));
      assert (grant[0] == older(chosen0_seq, head1_seq));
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
