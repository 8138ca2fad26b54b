// Bank arbiter that picks each lane's candidate, settles same-bank conflicts and grants.
module sjf_bank_arbiter (
  input  logic        clk,
  input  logic        reset,

  // LANE 0 WINDOW
  input  logic [3:0]  valid0,
  input  logic [3:0]  build0,
  input  logic [31:0] bank0,            // one-hot request per entry, zero when none
  input  logic        room0,

  // LANE 1 HEAD
  input  logic        valid1,
  input  logic [7:0]  bank1,
  input  logic        room1,

  // WRITE-BACK IN THE NEXT CYCLE
  input  logic [7:0]  write_back_bank,

  output logic [3:0]  select0,          // one-hot window position of the lane 0 candidate
  output logic        grant0,
  output logic        grant1,
  output logic [7:0]  bank_grant0,
  output logic [7:0]  bank_grant1,
  output logic        insert,
  output logic        conflict,
  output logic [7:0]  busy
);

  // ARBITER STATE
  logic lane1_first;   // rotating priority, lane 1 wins the next conflict

  // LANE 0 CANDIDATE
  // Behind a build row at the head, any of the first four entries that is a
  // build row with a free bank may go first, because inserts commute.
  logic [3:0] free0;
  logic [3:0] clash;
  logic [3:0] qualify;
  logic       head_build;
  logic       eligible0;
  logic [7:0] chosen0;
  logic       chosen_build;

  assign head_build = valid0[0] & build0[0];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign free0[i] = ~|(bank0[8*i +: 8] & busy);
    assign clash[i] = |(bank0[8*i +: 8] & bank1);
  end

  assign qualify[0] = valid0[0] & free0[0];
  assign qualify[1] = valid0[1] & build0[1] & head_build & free0[1];
  assign qualify[2] = valid0[2] & build0[2] & head_build & free0[2];
  assign qualify[3] = valid0[3] & build0[3] & head_build & free0[3];

  assign select0[0] = qualify[0];
  assign select0[1] = qualify[1] & !qualify[0];
  assign select0[2] = qualify[2] & !qualify[1] & !qualify[0];
  assign select0[3] = qualify[3] & !qualify[2] & !qualify[1] & !qualify[0];

  assign eligible0 = room0 & (|qualify);

  always_comb begin
    chosen0 = '0;
    for (int i = 0; i < 4; i++)
      chosen0 = chosen0 | (bank0[8*i +: 8] & {8{select0[i]}});
  end

  assign chosen_build = |(select0 & build0);

  // LANE 1 CANDIDATE
  logic eligible1;

  assign eligible1 = room1 & valid1 & ~|(bank1 & busy);

  // GRANT
  assign conflict = eligible0 & eligible1 & (|(select0 & clash));
  assign grant0   = eligible0 & !(conflict & lane1_first);
  assign grant1   = eligible1 & !(conflict & !lane1_first);

  assign bank_grant0 = chosen0 & {8{grant0}};
  assign bank_grant1 = bank1 & {8{grant1}};
  assign insert      = grant0 & chosen_build & (|chosen0);

  // BUSY BANKS
  // A bank is busy in the two cycles after an insert's grant, while its block
  // is merged and written back.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy        <= '0;
      lane1_first <= 1'b0;
    end else begin
      busy        <= (chosen0 & {8{insert}}) | write_back_bank;
      lane1_first <= lane1_first ^ conflict;
    end
  end

endmodule
