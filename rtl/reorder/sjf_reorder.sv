// Reorder partition that returns the survivors to sequence order and packs them into output beats.
module sjf_reorder
  import sjf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]   scan_in,        // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]   scan_out,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                in0_valid,
  input  logic [OUT_W-1:0]    in0_row,        // seq[0] and seq[8] are not needed here
  output logic                in0_ready,
  input  logic                in1_valid,
  input  logic [OUT_W-1:0]    in1_row,
  output logic                in1_ready,

  input  logic [7:0]          drop_valid,
  input  logic [8*TAG_W-1:0]  drop_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                beat_valid,
  output logic [127:0]        beat_data,
  output logic [15:0]         beat_keep,
  output logic                beat_last,
  input  logic                beat_space,

  output logic [SEQ_W-1:0]    release_ptr,

  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data
);

  localparam int RECORD_W = OUT_W - OUT_ID;
  localparam int TAGS     = 8;

  // RESET AND READY
  logic reset_q_n;
  logic reset;

  always_ff @(posedge clk) begin
    reset_q_n <= rst_n;
  end

  assign reset = !reset_q_n;

  // The partition never stalls a lane, so ready only follows reset. Its own
  // flops keep the ready pins off the reset tree, and the AND keeps synthesis
  // from merging them with reset_q_n.
  always_ff @(posedge clk) begin
    in0_ready <= rst_n & reset_q_n;
    in1_ready <= rst_n & reset_q_n;
  end

  assign scan_out = '0;

  // SURVIVOR INPUT REGISTERS
  logic [1:0]            lane_valid;
  logic [1:0]            lane_build;
  logic [1:0]            lane_last;
  logic [13:0]           lane_seq;       // seq[7:1] per lane
  logic [2*RECORD_W-1:0] lane_record;

  always_ff @(posedge clk) begin
    lane_valid  <= {in1_valid, in0_valid} & {2{reset_q_n}};
    lane_build  <= {in1_row[OUT_BUILD], in0_row[OUT_BUILD]};
    lane_last   <= {in1_row[OUT_LAST], in0_row[OUT_LAST]};
    lane_seq    <= {in1_row[OUT_SEQ+1 +: 7], in0_row[OUT_SEQ+1 +: 7]};
    lane_record <= {in1_row[OUT_ID +: RECORD_W], in0_row[OUT_ID +: RECORD_W]};
  end

  // DROP TAG INPUT REGISTERS
  logic [TAGS-1:0]   drop_valid_q;
  logic [TAGS-1:0]   drop_last_q;
  logic [7*TAGS-1:0] drop_seq_q;         // seq[7:1] per tag

  always_ff @(posedge clk) begin
    drop_valid_q <= drop_valid & {TAGS{reset_q_n}};
    for (int tag = 0; tag < TAGS; tag++) begin
      drop_last_q[tag]       <= drop_tag[TAG_W*tag + SEQ_W];
      drop_seq_q[7*tag +: 7] <= drop_tag[TAG_W*tag + 1 +: 7];
    end
  end

  // EGRESS SPACE
  logic space_q;

  always_ff @(posedge clk) begin
    space_q <= beat_space;
  end

  // STATUS TABLE
  logic [63:0]  row_select;
  logic [3:0]   clear;
  logic [7:0]   window_done;
  logic [7:0]   window_survivor;
  logic [7:0]   window_last;

  sjf_reorder_status u_status (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_build      (lane_build),
    .lane_last       (lane_last),
    .lane_seq        (lane_seq),
    .drop_valid      (drop_valid_q),
    .drop_last       (drop_last_q),
    .drop_seq        (drop_seq_q),
    .pointer         (release_ptr[7:0]),
    .row_select      (row_select),
    .clear           (clear),
    .window_done     (window_done),
    .window_survivor (window_survivor),
    .window_last     (window_last)
  );

  // RECORD FILES
  logic [23:0]  read_addr;
  logic [255:0] read_data;

  sjf_reorder_records u_records (
    .clk          (clk),
    .write_valid  (lane_valid & ~lane_build),
    .write_seq    (lane_seq),
    .write_record (lane_record),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // RELEASE AND BEAT
  logic [2:0] retired;
  logic       beat_push;
  logic [1:0] beat_records;

  sjf_reorder_release u_release (
    .clk             (clk),
    .reset           (reset),
    .space           (space_q),
    .window_done     (window_done),
    .window_survivor (window_survivor),
    .window_last     (window_last),
    .row_select      (row_select),
    .clear           (clear),
    .retired         (retired),
    .pointer         (release_ptr),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .beat_push       (beat_push),
    .beat_records    (beat_records),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_last       (beat_last)
  );

  // RING NODE
  sjf_reorder_ring u_ring (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .release_ptr    (release_ptr),
    .retired        (retired),
    .beat_push      (beat_push),
    .beat_records   (beat_records)
  );

endmodule
