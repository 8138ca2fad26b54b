// Insert buffer that holds inserts whose bank was busy and issues one a cycle on lane 1's bank port.
module sjf_insert_buffer #(
  parameter int SLOTS = 4
) (
  input  logic        clk,
  input  logic        reset,

  // PARK
  input  logic        park,
  input  logic [7:0]  park_bank,
  input  logic [5:0]  park_row,
  input  logic [39:0] park_bit_pos,

  // ISSUE
  input  logic [7:0]  busy,
  input  logic [7:0]  head_bank,       // bank of an insert at lane 0's head, zero when none
  output logic [7:0]  issue_bank,      // one-hot, zero when nothing issues
  output logic [5:0]  issue_row,
  output logic [39:0] issue_bit_pos,

  output logic        empty,
  output logic        full
);

  // SLOTS
  logic [SLOTS-1:0]       valid;
  logic [SLOTS-1:0][7:0]  bank;
  logic [SLOTS-1:0][5:0]  row;
  logic [SLOTS-1:0][39:0] bit_pos;

  assign empty = ~|valid;
  assign full  = &valid;

  // ISSUE SELECT
  // The head insert's bank is left out whether or not the head is granted, so
  // that the select needs no grant term and the two reads of a cycle never
  // meet. A probe head reads nothing while a slot is occupied.
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] issue;

  for (genvar s = 0; s < SLOTS; s++) begin : g_ready
    assign ready[s] = valid[s] & ~|(bank[s] & (busy | head_bank));
  end

  always_comb begin
    issue = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (ready[s])
        issue = SLOTS'(1) << s;
  end

  always_comb begin
    issue_bank    = '0;
    issue_row     = '0;
    issue_bit_pos = '0;
    for (int s = 0; s < SLOTS; s++) begin
      issue_bank    = issue_bank    | (bank[s]    & {8{issue[s]}});
      issue_row     = issue_row     | (row[s]     & {6{issue[s]}});
      issue_bit_pos = issue_bit_pos | (bit_pos[s] & {40{issue[s]}});
    end
  end

  // PARK SELECT
  logic [SLOTS-1:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!valid[s])
        free_slot = SLOTS'(1) << s;
  end

  // SLOT STATE
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic load;

    assign load = park & free_slot[s];

    always_ff @(posedge clk) begin
      if (reset)
        valid[s] <= 1'b0;
      else
        valid[s] <= (valid[s] & !issue[s]) | load;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        bank[s]    <= park_bank;
        row[s]     <= park_row;
        bit_pos[s] <= park_bit_pos;
      end
    end
  end

endmodule
