// Filter slice that checks both lanes of rows against one dimension's Bloom filter and key set.
module sjf_slice
  import sjf_pkg::*;
#(
  parameter int CQ_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,

  // ROWS IN
  input  logic              in0_valid,
  input  logic [ROW_W-1:0]  in0_row,
  output logic              in0_ready,
  input  logic              in1_valid,
  input  logic [ROW_W-1:0]  in1_row,
  output logic              in1_ready,

  // SURVIVORS OUT
  output logic              out0_valid,
  output logic [ROW_W-1:0]  out0_row,
  input  logic              out0_space,
  output logic              out1_valid,
  output logic [ROW_W-1:0]  out1_row,
  input  logic              out1_space,

  // DROP TAGS
  output logic              drop0_valid,
  output logic [TAG_W-1:0]  drop0_tag,
  output logic              drop1_valid,
  output logic [TAG_W-1:0]  drop1_tag,

  // REGISTER RING
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data
);

  // CONFLICT QUEUE ENTRY
  localparam int E_ROW       = 0;
  localparam int E_KEY_VALID = ROW_W;
  localparam int E_BANK      = E_KEY_VALID + 1;
  localparam int E_BLOCK_ROW = E_BANK + 8;
  localparam int E_BIT_POS   = E_BLOCK_ROW + 6;
  localparam int E_SLOT      = E_BIT_POS + 40;
  localparam int ENTRY_W     = E_SLOT + 8;
  localparam int WINDOW      = 2;

  assign scan_out = '0;

  // RESET
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // REGISTER RING
  logic [1:0]   dimension;
  logic         bloom_en;
  logic         keyset_en;
  logic [31:0]  bloom_seed0;
  logic [31:0]  bloom_seed1;
  logic [31:0]  keyset_seed;
  logic [511:0] displacement;
  logic         clear_command;
  logic         clear_pending;
  logic         clearing;
  logic         clearing_next;
  logic [5:0]   clear_row;
  logic         clear_flags;
  logic         hold_next;
  logic         idle;
  logic [1:0]   probed;
  logic [1:0]   dropped;
  logic         conflict;

  sjf_slice_ring u_ring (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .dimension      (dimension),
    .bloom_en       (bloom_en),
    .keyset_en      (keyset_en),
    .bloom_seed0    (bloom_seed0),
    .bloom_seed1    (bloom_seed1),
    .keyset_seed    (keyset_seed),
    .displacement   (displacement),
    .clear_command  (clear_command),
    .clearing       (clearing),
    .clear_pending  (clear_pending),
    .idle           (idle),
    .probed         (probed),
    .dropped        (dropped),
    .conflict       (conflict)
  );

  // CLEAR
  sjf_clear_sequencer u_clear (
    .clk           (clk),
    .reset         (reset),
    .command       (clear_command),
    .empty         (idle),
    .clear_pending (clear_pending),
    .clearing      (clearing),
    .clearing_next (clearing_next),
    .clear_row     (clear_row),
    .clear_flags   (clear_flags),
    .hold_next     (hold_next)
  );

  // LANE FRONT ENDS
  logic [1:0]              in_valid;
  logic [1:0][ROW_W-1:0]   in_row;
  logic [1:0]              in_ready;
  logic [1:0]              front_empty;
  logic [1:0]              push_valid;
  logic [1:0][ENTRY_W-1:0] push_entry;
  logic [1:0]              grant;

  assign in_valid  = {in1_valid, in0_valid};
  assign in_row    = {in1_row, in0_row};
  assign in0_ready = in_ready[0];
  assign in1_ready = in_ready[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_front
    sjf_lane_front #(
      .LANE     (lane),
      .CQ_DEPTH (CQ_DEPTH)
    ) u_front (
      .clk            (clk),
      .reset          (reset),
      .in_valid       (in_valid[lane]),
      .in_row         (in_row[lane]),
      .in_ready       (in_ready[lane]),
      .dimension      (dimension),
      .bloom_en       (bloom_en),
      .bloom_seed0    (bloom_seed0),
      .bloom_seed1    (bloom_seed1),
      .keyset_seed    (keyset_seed),
      .displacement   (displacement),
      .grant          (grant[lane]),
      .hold_next      (hold_next),
      .empty          (front_empty[lane]),
      .push_valid     (push_valid[lane]),
      .push_row       (push_entry[lane][E_ROW +: ROW_W]),
      .push_key_valid (push_entry[lane][E_KEY_VALID]),
      .push_bank      (push_entry[lane][E_BANK +: 8]),
      .push_block_row (push_entry[lane][E_BLOCK_ROW +: 6]),
      .push_bit_pos   (push_entry[lane][E_BIT_POS +: 40]),
      .push_slot      (push_entry[lane][E_SLOT +: 8])
    );
  end

  // CONFLICT QUEUES
  // Each keeps its head and next entry in flops and shows only the head.
  logic [1:0]              head_valid;
  logic [1:0][ENTRY_W-1:0] candidate;

  sjf_conflict_queue #(
    .DEPTH  (CQ_DEPTH),
    .WINDOW (WINDOW),
    .WIDTH  (ENTRY_W),
    .SHOWN  (1)
  ) u_queue0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push_valid   (push_valid[0]),
    .push_entry   (push_entry[0]),
    .pop          ({1'b0, grant[0]}),
    .head_valid   (head_valid[0]),
    .head_entry   (candidate[0])
  );

  sjf_conflict_queue #(
    .DEPTH  (CQ_DEPTH),
    .WINDOW (WINDOW),
    .WIDTH  (ENTRY_W),
    .SHOWN  (1)
  ) u_queue1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push_valid   (push_valid[1]),
    .push_entry   (push_entry[1]),
    .pop          ({1'b0, grant[1]}),
    .head_valid   (head_valid[1]),
    .head_entry   (candidate[1])
  );

  // BANK ARBITER
  logic [1:0]  room;
  logic [7:0]  bank_grant0;
  logic [7:0]  bank_grant1;
  logic        insert;
  logic        park;
  logic [7:0]  busy;
  logic        buffer_empty;
  logic        buffer_full;
  logic [7:0]  issue_bank;
  logic [5:0]  issue_row;
  logic [39:0] issue_bit_pos;

  sjf_bank_arbiter u_arbiter (
    .clk               (clk),
    .reset             (reset),
    .valid0            (head_valid[0]),
    .build0            (candidate[0][E_ROW + ROW_BUILD]),
    .bank0             (candidate[0][E_BANK +: 8]),
    .room0             (room[0]),
    .valid1            (head_valid[1]),
    .bank1             (candidate[1][E_BANK +: 8]),
    .room1             (room[1]),
    .buffer_empty      (buffer_empty),
    .buffer_full       (buffer_full),
    .buffer_issue_bank (issue_bank),
    .grant0            (grant[0]),
    .grant1            (grant[1]),
    .bank_grant0       (bank_grant0),
    .bank_grant1       (bank_grant1),
    .insert            (insert),
    .park              (park),
    .conflict          (conflict),
    .busy              (busy)
  );

  // INSERT BUFFER
  sjf_insert_buffer u_inserts (
    .clk           (clk),
    .reset         (reset),
    .park          (park),
    .park_bank     (candidate[0][E_BANK +: 8]),
    .park_row      (candidate[0][E_BLOCK_ROW +: 6]),
    .park_bit_pos  (candidate[0][E_BIT_POS +: 40]),
    .busy          (busy),
    .head_bank     (candidate[0][E_BANK +: 8] & {8{head_valid[0] & candidate[0][E_ROW + ROW_BUILD]}}),
    .issue_bank    (issue_bank),
    .issue_row     (issue_row),
    .issue_bit_pos (issue_bit_pos),
    .empty         (buffer_empty),
    .full          (buffer_full)
  );

  // BLOOM FILTER BANKS
  logic [1:0][7:0] word_hit;

  sjf_bank_port u_banks (
    .clk           (clk),
    .reset         (reset),
    .clearing_next (clearing_next),
    .clear_row     (clear_row),
    .bank_grant0   (bank_grant0),
    .bank_grant1   (bank_grant1),
    .block_row0    (candidate[0][E_BLOCK_ROW +: 6]),
    .block_row1    (candidate[1][E_BLOCK_ROW +: 6]),
    .bit_pos0      (candidate[0][E_BIT_POS +: 40]),
    .bit_pos1      (candidate[1][E_BIT_POS +: 40]),
    .insert        (insert),
    .issue_bank    (issue_bank),
    .issue_row     (issue_row),
    .issue_bit_pos (issue_bit_pos),
    .buffer_empty  (buffer_empty),
    .word_hit0     (word_hit[0]),
    .word_hit1     (word_hit[1])
  );

  // KEY-SET VALID FLAGS
  logic [1:0][7:0] flag_slot;
  logic [1:0]      flag;

  sjf_keyset_valid u_flags (
    .clk        (clk),
    .clear      (clear_flags),
    .set        (grant[0] & candidate[0][E_ROW + ROW_BUILD] & candidate[0][E_KEY_VALID]),
    .set_slot   (candidate[0][E_SLOT +: 8]),
    .read_slot0 (flag_slot[0]),
    .read_slot1 (flag_slot[1]),
    .flag0      (flag[0]),
    .flag1      (flag[1])
  );

  // VERDICT AND OUTPUT
  logic [1:0]             out_space;
  logic [1:0]             out_valid;
  logic [1:0][ROW_W-1:0]  out_row;
  logic [1:0]             drop_valid;
  logic [1:0][TAG_W-1:0]  drop_tag;
  logic [1:0]             back_empty;

  assign out_space = {out1_space, out0_space};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    sjf_lane_verdict u_verdict (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .dimension       (dimension),
      .bloom_en        (bloom_en),
      .keyset_en       (keyset_en),
      .grant           (grant[lane]),
      .grant_row       (candidate[lane][E_ROW +: ROW_W]),
      .grant_key_valid (candidate[lane][E_KEY_VALID]),
      .grant_slot      (candidate[lane][E_SLOT +: 8]),
      .word_hit        (word_hit[lane]),
      .flag_slot       (flag_slot[lane]),
      .flag            (flag[lane]),
      .out_space       (out_space[lane]),
      .out_valid       (out_valid[lane]),
      .out_row         (out_row[lane]),
      .drop_valid      (drop_valid[lane]),
      .drop_tag        (drop_tag[lane]),
      .room            (room[lane]),
      .empty           (back_empty[lane]),
      .probed          (probed[lane]),
      .dropped         (dropped[lane])
    );
  end

  assign out0_valid  = out_valid[0];
  assign out0_row    = out_row[0];
  assign out1_valid  = out_valid[1];
  assign out1_row    = out_row[1];
  assign drop0_valid = drop_valid[0];
  assign drop0_tag   = drop_tag[0];
  assign drop1_valid = drop_valid[1];
  assign drop1_tag   = drop_tag[1];

  // IDLE
  assign idle = (&front_empty) & (&back_empty) & (busy == 8'd0) & buffer_empty;

endmodule
