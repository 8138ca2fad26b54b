// Lane front end that takes a row, hashes its key in two stages and decodes its bank request.
module sjf_lane_front
  import sjf_pkg::*;
#(
  parameter int LANE     = 0,
  parameter int CQ_DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,

  // ROW IN
  input  logic             in_valid,
  input  logic [ROW_W-1:0] in_row,
  output logic             in_ready,

  // SETTINGS
  input  logic [1:0]       dimension,
  input  logic             bloom_en,
  input  logic [31:0]      bloom_seed0,
  input  logic [31:0]      bloom_seed1,
  input  logic [31:0]      keyset_seed,
  input  logic [511:0]     displacement,

  // FLOW CONTROL
  input  logic             grant,
  input  logic             hold_next,
  output logic             empty,

  // S3, PUSHED INTO THE CONFLICT QUEUE
  output logic             push_valid,
  output logic [ROW_W-1:0] push_row,
  output logic             push_key_valid,
  output logic [7:0]       push_bank,        // one-hot, zero when no bank is needed
  output logic [5:0]       push_block_row,
  output logic [39:0]      push_bit_pos,     // word w in bits [5w+4:5w]
  output logic [7:0]       push_slot
);

  localparam int  COUNT_W = $clog2(CQ_DEPTH + 2);
  localparam bit  INSERTS = (LANE == 0);

  // HASH ROUNDS
  function automatic logic [31:0] rotl(input logic [31:0] x, input int amount);
    return (x << amount) | (x >> (32 - amount));
  endfunction

  function automatic logic [31:0] round1(input logic [31:0] key, input logic [31:0] seed);
    logic [31:0] a;
    logic [31:0] b;
    a = key ^ seed;
    b = a ^ (~rotl(a, 5) & rotl(a, 13));
    return b ^ rotl(b, 7) ^ rotl(b, 19);
  endfunction

  function automatic logic [31:0] round2(input logic [31:0] c);
    logic [31:0] d;
    d = c ^ (~rotl(c, 11) & rotl(c, 23));
    return d ^ rotl(d, 3) ^ rotl(d, 17);
  endfunction

  // ADMISSION
  // Occupancy counts the rows in S1 to S3 and the conflict queue. The grant
  // only picks one of two compares that are ready before it, to keep the
  // arbiter loop short.
  logic               accept;
  logic [COUNT_W-1:0] occupancy;
  logic [COUNT_W-1:0] occupancy_in;
  logic               ready_if_granted;
  logic               ready_if_waiting;

  assign accept           = in_valid & in_ready;
  assign occupancy_in     = occupancy + COUNT_W'(accept);
  assign ready_if_granted = (occupancy_in <= COUNT_W'(CQ_DEPTH)) & !hold_next;
  assign ready_if_waiting = (occupancy_in < COUNT_W'(CQ_DEPTH)) & !hold_next;
  assign empty            = (occupancy == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
      in_ready  <= 1'b0;
    end else begin
      occupancy <= occupancy_in - COUNT_W'(grant);
      in_ready  <= grant ? ready_if_granted : ready_if_waiting;
    end
  end

  // S1
  logic             s1_valid;
  logic [ROW_W-1:0] s1_row;
  logic [31:0]      s1_key;

  always_ff @(posedge clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= accept;
  end

  always_ff @(posedge clk) begin
    s1_row <= in_row;
  end

  assign s1_key = s1_row[ROW_KEY + 32 * int'(dimension) +: 32];

  // S2
  logic             s2_valid;
  logic [ROW_W-1:0] s2_row;
  logic             s2_key_valid;
  logic [31:0]      s2_mix0;
  logic [31:0]      s2_mix1;
  logic [31:0]      s2_mix_key;

  always_ff @(posedge clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_row       <= s1_row;
    s2_key_valid <= s1_row[ROW_KVALID + int'(dimension)];
    s2_mix0      <= round1(s1_key, bloom_seed0);
    s2_mix1      <= round1(s1_key, bloom_seed1);
    s2_mix_key   <= round1(s1_key, keyset_seed);
  end

  // S3
  logic [28:0] hash0;
  logic [19:0] hash1;
  logic [13:0] hash_key;
  logic        needs_bank;
  logic [5:0]  bucket;

  assign hash0    = 29'(round2(s2_mix0));
  assign hash1    = 20'(round2(s2_mix1));
  assign hash_key = 14'(round2(s2_mix_key));
  assign bucket   = hash_key[5:0];

  assign needs_bank = s2_key_valid & (s2_row[ROW_BUILD] ? INSERTS : bloom_en);

  always_ff @(posedge clk) begin
    if (reset)
      push_valid <= 1'b0;
    else
      push_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    push_row       <= s2_row;
    push_key_valid <= s2_key_valid;
    push_bank      <= needs_bank ? (8'd1 << hash0[2:0]) : 8'd0;
    push_block_row <= hash0[8:3];
    push_bit_pos   <= {hash1[19:0], hash0[28:9]};
    push_slot      <= hash_key[13:6] ^ displacement[8 * int'(bucket) +: 8];
  end

endmodule
