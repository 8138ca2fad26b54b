// Key-set valid flags shared by both lanes, set by lane 0 inserts and read in S5.
module sjf_keyset_valid (
  input  logic       clk,
  input  logic       clear,
  input  logic       set,
  input  logic [7:0] set_slot,
  input  logic [7:0] read_slot0,
  input  logic [7:0] read_slot1,
  output logic       flag0,
  output logic       flag1
);

  logic [255:0] flags;

  // The clear that follows every core reset empties the flags before any row
  // can read them, so they take no reset of their own.
  always_ff @(posedge clk) begin
    if (clear)
      flags <= '0;
    else if (set)
      flags[set_slot] <= 1'b1;
  end

  assign flag0 = flags[read_slot0];
  assign flag1 = flags[read_slot1];

endmodule
