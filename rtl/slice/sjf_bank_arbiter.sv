// Bank arbiter that checks both lanes' heads against the busy banks, settles same-bank conflicts and grants.
module sjf_bank_arbiter (
  input  logic        clk,
  input  logic        reset,

  // LANE 0 HEAD
  input  logic        valid0,
  input  logic        build0,
  input  logic [7:0]  bank0,            // one-hot request, zero when none
  input  logic        room0,

  // LANE 1 HEAD
  input  logic        valid1,
  input  logic [7:0]  bank1,
  input  logic        room1,

  // INSERT BUFFER
  input  logic        buffer_empty,
  input  logic        buffer_full,
  input  logic [7:0]  buffer_issue_bank,

  output logic        grant0,
  output logic        grant1,
  output logic [7:0]  bank_grant0,
  output logic [7:0]  bank_grant1,
  output logic        insert,
  output logic        park,
  output logic        conflict,
  output logic [7:0]  busy
);

  // ARBITER STATE
  logic lane1_first;   // rotating priority, lane 1 wins the next conflict

  // LANE 0 CANDIDATE
  // An insert to a busy bank is parked, so it needs only a free slot. A probe
  // row waits until the buffer has drained, so that it reads every insert.
  logic needs0;
  logic free0;
  logic eligible0;

  assign needs0    = |bank0;
  assign free0     = ~|(bank0 & busy);
  assign eligible0 = room0 & valid0 & (!needs0 | (free0 & (build0 | buffer_empty)) | (build0 & !buffer_full));

  // LANE 1 CANDIDATE
  // Only probe rows need a bank in lane 1.
  logic eligible1;

  assign eligible1 = room1 & valid1 & (~|bank1 | (~|(bank1 & busy) & buffer_empty));

  // GRANT
  assign conflict = eligible0 & eligible1 & (|(bank0 & bank1));
  assign grant0   = eligible0 & !(conflict & lane1_first);
  assign grant1   = eligible1 & !(conflict & !lane1_first);

  assign bank_grant0 = bank0 & {8{grant0 & free0}};
  assign bank_grant1 = bank1 & {8{grant1}};
  assign insert      = grant0 & build0 & needs0 & free0;
  assign park        = grant0 & build0 & needs0 & !free0;

  // BUSY BANKS
  // A bank is busy in the cycle after an insert reads it, while its block is written back.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy        <= '0;
      lane1_first <= 1'b0;
    end else begin
      busy        <= (bank0 & {8{insert}}) | buffer_issue_bank;
      lane1_first <= lane1_first ^ conflict;
    end
  end

endmodule
