// Ingress from the input port to the lane queues in front of slice 0.
module sjf_ingress
  import sjf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_next_n,   // rst_n one cycle ahead
  input  logic               scan_en,
  // INPUT STREAM
  input  logic [319:0]       s_axis_tdata,
  input  logic [39:0]        s_axis_tkeep,
  input  logic               s_axis_tuser,
  input  logic               s_axis_tlast,
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,
  // RELEASE POINTER
  input  logic [SEQ_W-1:0]   release_ptr_early,   // one register ahead of ingress
  // Q0 TO SLICE 0
  output logic               lane0_valid,
  output logic [ROW_W-1:0]   lane0_row,
  input  logic               lane0_ready,
  output logic               lane1_valid,
  output logic [ROW_W-1:0]   lane1_row,
  input  logic               lane1_ready,
  // STATUS
  output logic [SEQ_W-1:0]   next_seq,
  output logic [SEQ_W-1:0]   release_ptr,
  output logic               build_mode,
  output logic               beat_taken,
  output logic [1:0]         rows_taken
);

  localparam int BEAT_W = 320 + 8 + 6;
  localparam int Q0_W   = ROW_SLOT;       // slots are zero until slice 0

  // PORT REGISTER
  logic         port_load;
  logic         port_clk;
  logic         port_valid;
  logic [319:0] port_data;
  logic [39:0]  port_keep;
  logic         port_build;
  logic         port_last;

  assign port_load = s_axis_tvalid & s_axis_tready;

  sjf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data  <= s_axis_tdata;
    port_keep  <= s_axis_tkeep;
    port_build <= s_axis_tuser;
    port_last  <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= port_load;
  end

  // BEAT DECODE
  logic [1:0] row_present;
  logic [3:0] row_keys [2];
  logic       marker;
  logic       first_row1;
  logic       beat_two;
  logic       beat_one;
  logic [BEAT_W-1:0] beat;

  for (genvar row = 0; row < 2; row++) begin : decode_row
    assign row_present[row] = &port_keep[20*row +: 4];
    for (genvar key = 0; key < 4; key++) begin : decode_key
      assign row_keys[row][key] = &port_keep[20*row + 4 + 4*key +: 4];
    end
  end

  assign marker     = !port_build & (row_present == 2'b00) & port_last;
  assign first_row1 = !port_build & (row_present == 2'b10);
  assign beat_two   = port_build | (row_present == 2'b11);
  assign beat_one   = !beat_two & ((row_present != 2'b00) | port_last);

  // An end marker carries no valid key, so row 0's flags are cleared for it here.
  assign beat = {port_data, row_keys[1], marker ? 4'b0000 : row_keys[0],
                 marker, first_row1, beat_two, beat_one, port_last, port_build};

  // SKID BUFFER
  logic              skid_valid;
  logic [BEAT_W-1:0] skid_beat;
  logic [1:0]        skid_count;
  logic              skid_pop;

  sjf_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (3)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (port_valid),
    .push_data  (beat),
    .pop        (skid_pop),
    .head_valid (skid_valid),
    .head_data  (skid_beat),
    .count      (skid_count)
  );

  logic [1:0] skid_count_next;

  assign skid_count_next = skid_count + {1'b0, port_valid} - {1'b0, skid_pop};

  // Ready also looks one cycle ahead at the reset, so it is low in the first cycle of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_next_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= (skid_count_next <= 2'd1) | ((skid_count_next == 2'd2) & !port_load);
  end

  // HEAD BEAT FIELDS
  logic [319:0] head_data;
  logic [3:0]   head_keys1;
  logic [3:0]   head_keys0;
  logic         head_marker;
  logic         head_first_row1;
  logic         head_two;
  logic         head_one;
  logic         head_last;
  logic         head_build;

  assign {head_data, head_keys1, head_keys0,
          head_marker, head_first_row1, head_two, head_one, head_last, head_build} = skid_beat;

  // TAG STAGE
  logic       window_one;     // in flight at most 255
  logic       window_two;     // in flight at most 254
  logic       window_empty;   // nothing in flight
  logic [1:0] lane_pop;
  logic [1:0] lane_room;
  logic [2:0] lane_count [2];
  logic [1:0] lane_valid;
  logic [1:0] lane_ready;
  logic       first_lane;
  logic       window_ok;
  logic       mode_ok;
  logic       room_ok;
  logic       take;

  assign lane_ready = {lane1_ready, lane0_ready};
  assign lane_pop   = lane_valid & lane_ready;

  for (genvar lane = 0; lane < 2; lane++) begin : room
    assign lane_room[lane] = (lane_count[lane] != 3'd4) | lane_pop[lane];
  end

  assign first_lane = next_seq[0];
  assign window_ok  = head_two ? window_two : window_one;
  assign mode_ok    = (head_build == build_mode) | window_empty;
  assign room_ok    = head_two ? &lane_room : lane_room[first_lane];
  assign take       = skid_valid & (head_one | head_two) & window_ok & mode_ok & room_ok;
  assign skid_pop   = skid_valid & (take | !(head_one | head_two));

  // ROW ASSEMBLY
  // A lane takes the first row when bit 0 of next_seq names it and the second row otherwise.
  // The first row comes from row 1 only in a probe beat without row 0. In a build beat the
  // second row is row 0 again.
  logic [SEQ_W-1:0] seq_plus_one;
  logic [SEQ_W-1:0] seq_plus_two;
  logic [Q0_W-1:0]  lane_row [2];
  logic [1:0]       lane_push;

  assign seq_plus_one = next_seq + SEQ_W'(1);
  assign seq_plus_two = next_seq + SEQ_W'(2);

  for (genvar lane = 0; lane < 2; lane++) begin : route
    logic         first;
    logic         from_row1;
    logic [159:0] data;
    logic [3:0]   keys;
    logic         last;
    logic         build;

    assign first     = first_lane == 1'(lane);
    assign from_row1 = first ? head_first_row1 : !head_build;
    assign data      = from_row1 ? head_data[319:160] : head_data[159:0];
    assign keys      = from_row1 ? head_keys1 : head_keys0;
    assign last      = head_last & !(first & head_two);
    assign build     = head_build | (first & head_marker);

    assign lane_row[lane]  = {keys, data, first ? next_seq : seq_plus_one, last, build};
    assign lane_push[lane] = take & (head_two | first);
  end

  // SEQUENCE AND WINDOW
  // The window flags are computed a cycle ahead from the fourth stage of the release pointer
  // pipeline. Only a select by take remains behind the tag decision.
  logic [SEQ_W-1:0] distance;
  logic [SEQ_W-1:0] distance_one;
  logic [SEQ_W-1:0] distance_two;

  assign distance     = next_seq - release_ptr_early;
  assign distance_one = distance + SEQ_W'(1);
  assign distance_two = distance + SEQ_W'(2);

  function automatic logic [2:0] window_flags(input logic [SEQ_W-1:0] in_flight);
    window_flags = {in_flight == '0, !in_flight[8] & (in_flight[7:0] != 8'hFF), !in_flight[8]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq     <= '0;
      build_mode   <= 1'b0;
      release_ptr  <= '0;
      {window_empty, window_two, window_one} <= 3'b111;
    end else begin
      release_ptr <= release_ptr_early;
      if (take) begin
        next_seq   <= head_two ? seq_plus_two : seq_plus_one;
        build_mode <= head_build;
        {window_empty, window_two, window_one} <= window_flags(head_two ? distance_two : distance_one);
      end else begin
        {window_empty, window_two, window_one} <= window_flags(distance);
      end
    end
  end

  assign beat_taken = skid_pop;
  assign rows_taken = take ? {head_two, head_one} : 2'b00;

  // Q0
  logic [Q0_W-1:0] lane_head [2];

  sjf_fifo #(
    .WIDTH (Q0_W),
    .DEPTH (4)
  ) u_q0_lane0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (lane_push[0]),
    .push_data  (lane_row[0]),
    .pop        (lane_pop[0]),
    .head_valid (lane_valid[0]),
    .head_data  (lane_head[0]),
    .count      (lane_count[0])
  );

  sjf_fifo #(
    .WIDTH (Q0_W),
    .DEPTH (4)
  ) u_q0_lane1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (lane_push[1]),
    .push_data  (lane_row[1]),
    .pop        (lane_pop[1]),
    .head_valid (lane_valid[1]),
    .head_data  (lane_head[1]),
    .count      (lane_count[1])
  );

  assign lane0_valid = lane_valid[0];
  assign lane1_valid = lane_valid[1];
  assign lane0_row   = {32'h0, lane_head[0]};
  assign lane1_row   = {32'h0, lane_head[1]};

endmodule
