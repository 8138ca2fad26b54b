// Lane back end with the key-set copy, the verdict and the survivor buffer in front of the output register.
module sjf_lane_verdict
  import sjf_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // SETTINGS
  input  logic [1:0]       dimension,
  input  logic             bloom_en,
  input  logic             keyset_en,

  // GRANTED ENTRY
  input  logic             grant,
  input  logic [ROW_W-1:0] grant_row,
  input  logic             grant_key_valid,
  input  logic [7:0]       grant_slot,

  // S5 LOOK-UPS
  input  logic [7:0]       word_hit,
  output logic [7:0]       flag_slot,
  input  logic             flag,

  // OUTPUT
  input  logic             out_space,
  output logic             out_valid,
  output logic [ROW_W-1:0] out_row,
  output logic             drop_valid,
  output logic [TAG_W-1:0] drop_tag,

  // STATUS
  output logic             room,
  output logic             empty,
  output logic             probed,
  output logic             dropped
);

  // KEY-SET COPY
  // A probe with a valid key reads its slot and a build row with a valid key
  // writes its key there, both at the grant.
  logic [31:0] grant_key;
  logic [31:0] keyset_word;

  assign grant_key = grant_row[ROW_KEY + 32 * int'(dimension) +: 32];

  sjf_keyset_ram u_keyset (
    .clk   (clk),
    .ce    (grant & grant_key_valid),
    .we    (grant_row[ROW_BUILD]),
    .addr  (grant_slot),
    .wdata (grant_key),
    .rdata (keyset_word)
  );

  // S5
  logic             s5_valid;
  logic [ROW_W-1:0] s5_row;
  logic             s5_key_valid;
  logic [7:0]       s5_slot;
  logic [31:0]      s5_key;

  always_ff @(posedge clk) begin
    if (reset)
      s5_valid <= 1'b0;
    else
      s5_valid <= grant;
  end

  always_ff @(posedge clk) begin
    s5_row       <= grant_row;
    s5_key_valid <= grant_key_valid;
    s5_slot      <= grant_slot;
  end

  assign s5_key    = s5_row[ROW_KEY + 32 * int'(dimension) +: 32];
  assign flag_slot = s5_slot;

  // S6
  logic             s6_valid;
  logic [ROW_W-1:0] s6_row;
  logic             s6_key_valid;
  logic [7:0]       s6_slot;
  logic [7:0]       s6_word_hit;
  logic             s6_key_match;
  logic             s6_flag;

  always_ff @(posedge clk) begin
    if (reset)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge clk) begin
    s6_row       <= s5_row;
    s6_key_valid <= s5_key_valid;
    s6_slot      <= s5_slot;
    s6_word_hit  <= word_hit;
    s6_key_match <= (keyset_word == s5_key);
    s6_flag      <= flag;
  end

  // VERDICT
  logic             bloom_hit;
  logic             keyset_hit;
  logic             build;
  logic             pass;
  logic             survivor;
  logic [ROW_W-1:0] result_row;

  assign bloom_hit  = &s6_word_hit;
  assign keyset_hit = s6_key_match & s6_flag;
  assign build      = s6_row[ROW_BUILD];
  assign pass       = build
                    | ((!bloom_en | (s6_key_valid & bloom_hit)) & (!keyset_en | (s6_key_valid & keyset_hit)));
  assign survivor   = s6_valid & pass;
  assign dropped    = s6_valid & !pass;
  assign probed     = s6_valid & !build;

  // One static slice per dimension, since a write through a variable part
  // select elaborates to a constant in the Yosys front end.
  always_comb begin
    result_row = s6_row;
    for (int field = 0; field < 4; field++) begin
      if (keyset_en && dimension == 2'(field))
        result_row[ROW_SLOT + 8 * field +: 8] = s6_slot;
    end
  end

  // SURVIVOR BUFFER
  logic             space;        // registered copy of the queue's space
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             read_ptr;
  logic             write_ptr;
  logic [ROW_W-1:0] held [2];
  logic             launch;
  logic             buffer_push;
  logic             buffer_pop;

  assign launch      = space & ((count != 2'd0) | survivor);
  assign buffer_pop  = space & (count != 2'd0);
  assign buffer_push = survivor & !(space & (count == 2'd0));
  assign count_next  = count + 2'(buffer_push) - 2'(buffer_pop);

  for (genvar k = 0; k < 2; k++) begin : g_held
    logic             gclk;
    logic [ROW_W-1:0] value;

    sjf_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_push & (write_ptr == 1'(k))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= result_row;
    end

    assign held[k] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      space     <= 1'b0;
      count     <= 2'd0;
      read_ptr  <= 1'b0;
      write_ptr <= 1'b0;
    end else begin
      space     <= out_space;
      count     <= count_next;
      read_ptr  <= read_ptr ^ buffer_pop;
      write_ptr <= write_ptr ^ buffer_push;
    end
  end

  assign empty = !s5_valid & !s6_valid & (count == 2'd0);

  // OUTPUT REGISTERS
  logic out_clock;

  sjf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gclk        (out_clock)
  );

  logic take_held0;
  logic take_held1;
  logic take_result;

  assign take_held0  = (count != 2'd0) & !read_ptr;
  assign take_held1  = (count != 2'd0) & read_ptr;
  assign take_result = (count == 2'd0);

  always_ff @(posedge out_clock) begin
    out_row <= (held[0] & {ROW_W{take_held0}})
             | (held[1] & {ROW_W{take_held1}})
             | (result_row & {ROW_W{take_result}});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      out_valid  <= launch;
      drop_valid <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (dropped)
      drop_tag <= {s6_row[ROW_LAST], s6_row[ROW_SEQ +: SEQ_W]};
  end

  // ROOM FOR A GRANT
  // Room depends on the rows in S5, S6 and the buffer and on this cycle's
  // space. Its value for either space bit is registered, with the grant picking
  // what is loaded, and the arbiter sees a flop and one mux.
  function automatic logic has_room(input logic in_s5, input logic in_s6, input logic [1:0] held_rows,
                                    input logic space_now);
    logic [2:0] total;
    logic       launch_estimate;
    launch_estimate = space_now & ((held_rows != 2'd0) | in_s6);
    total = 3'(in_s5) + 3'(in_s6) + 3'(held_rows) - 3'(launch_estimate);
    return total <= 3'd1;
  endfunction

  logic [1:0] room_by_space;   // index is the space bit of the next cycle

  always_ff @(posedge clk) begin
    if (reset) begin
      room_by_space <= 2'b11;
    end else begin
      room_by_space[0] <= has_room(grant, s5_valid, count_next, 1'b0);
      room_by_space[1] <= has_room(grant, s5_valid, count_next, 1'b1);
    end
  end

  assign room = space ? room_by_space[1] : room_by_space[0];

endmodule
