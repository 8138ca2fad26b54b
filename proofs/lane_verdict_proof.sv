// Lane back end against its mutant copy, both from one start state and on the same inputs.
module lane_verdict_proof
  import sjf_pkg::*;
#(
  parameter bit SPACE_RESET = 1'b0   // the mutant may load space with 1 in reset
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [1:0]       dimension,
  input  logic             bloom_en,
  input  logic             keyset_en,
  input  logic             grant,
  input  logic [ROW_W-1:0] grant_row,
  input  logic             grant_key_valid,
  input  logic [7:0]       grant_slot,
  input  logic [7:0]       word_hit,
  input  logic             flag,
  input  logic             out_space,
  input  logic [31:0]      keyset_word
);

  // GOLD AND MUTANT
  logic [7:0]       gold_flag_slot,  mutant_flag_slot;
  logic             gold_out_valid,  mutant_out_valid;
  logic [ROW_W-1:0] gold_out_row,    mutant_out_row;
  logic             gold_drop_valid, mutant_drop_valid;
  logic [TAG_W-1:0] gold_drop_tag,   mutant_drop_tag;
  logic             gold_room,       mutant_room;
  logic             gold_empty,      mutant_empty;
  logic             gold_probed,     mutant_probed;
  logic             gold_dropped,    mutant_dropped;

  sjf_lane_verdict u_gold (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .dimension       (dimension),
    .bloom_en        (bloom_en),
    .keyset_en       (keyset_en),
    .grant           (grant),
    .grant_row       (grant_row),
    .grant_key_valid (grant_key_valid),
    .grant_slot      (grant_slot),
    .word_hit        (word_hit),
    .flag_slot       (gold_flag_slot),
    .flag            (flag),
    .out_space       (out_space),
    .out_valid       (gold_out_valid),
    .out_row         (gold_out_row),
    .drop_valid      (gold_drop_valid),
    .drop_tag        (gold_drop_tag),
    .room            (gold_room),
    .empty           (gold_empty),
    .probed          (gold_probed),
    .dropped         (gold_dropped)
  );

  sjf_lane_verdict_mutant u_mutant (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .dimension       (dimension),
    .bloom_en        (bloom_en),
    .keyset_en       (keyset_en),
    .grant           (grant),
    .grant_row       (grant_row),
    .grant_key_valid (grant_key_valid),
    .grant_slot      (grant_slot),
    .word_hit        (word_hit),
    .flag_slot       (mutant_flag_slot),
    .flag            (flag),
    .out_space       (out_space),
    .out_valid       (mutant_out_valid),
    .out_row         (mutant_out_row),
    .drop_valid      (mutant_drop_valid),
    .drop_tag        (mutant_drop_tag),
    .room            (mutant_room),
    .empty           (mutant_empty),
    .probed          (mutant_probed),
    .dropped         (mutant_dropped)
  );

  // Both key-set copies return the same free word, so the proof holds for any RAM contents.
  assign u_gold.u_keyset.u_ram.read_word   = keyset_word;
  assign u_mutant.u_keyset.u_ram.read_word = keyset_word;

  // STATE
  // Every register and clock-gate latch but the drop tag, which only has to agree while its valid
  // is high. The list is also the induction invariant.
  logic same_state;
  logic space_after_reset;

  // A space copy loaded with 1 in reset may differ from the gold one until the next clock, while
  // the buffer and S6 are empty and both room bits are set, so that space reaches no port.
  assign space_after_reset = SPACE_RESET && u_mutant.space && u_gold.count == 2'd0 && !u_gold.s6_valid
                          && u_gold.room_by_space == 2'b11;

  assign same_state = u_gold.s5_valid == u_mutant.s5_valid
                   && u_gold.s5_row == u_mutant.s5_row
                   && u_gold.s5_key_valid == u_mutant.s5_key_valid
                   && u_gold.s5_slot == u_mutant.s5_slot
                   && u_gold.s6_valid == u_mutant.s6_valid
                   && u_gold.s6_row == u_mutant.s6_row
                   && u_gold.s6_key_valid == u_mutant.s6_key_valid
                   && u_gold.s6_slot == u_mutant.s6_slot
                   && u_gold.s6_word_hit == u_mutant.s6_word_hit
                   && u_gold.s6_key_match == u_mutant.s6_key_match
                   && u_gold.s6_flag == u_mutant.s6_flag
                   && (u_gold.space == u_mutant.space || space_after_reset)
                   && u_gold.count == u_mutant.count
                   && u_gold.read_ptr == u_mutant.read_ptr
                   && u_gold.write_ptr == u_mutant.write_ptr
                   && u_gold.g_held[0].value == u_mutant.g_held[0].value
                   && u_gold.g_held[1].value == u_mutant.g_held[1].value
                   && u_gold.g_held[0].u_gate.u_icg.enable_latch == u_mutant.g_held[0].u_gate.u_icg.enable_latch
                   && u_gold.g_held[1].u_gate.u_icg.enable_latch == u_mutant.g_held[1].u_gate.u_icg.enable_latch
                   && u_gold.u_out_gate.u_icg.enable_latch == u_mutant.u_out_gate.u_icg.enable_latch
                   && u_gold.out_row == u_mutant.out_row
                   && u_gold.out_valid == u_mutant.out_valid
                   && u_gold.drop_valid == u_mutant.drop_valid
                   && u_gold.room_by_space == u_mutant.room_by_space;

  // START
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (same_state && gold_drop_tag == mutant_drop_tag);

  // PORTS
  // The top reads a drop tag only while its valid is high. The tag passes the drop tag pipeline
  // beside its valid, and the reorder status table gates it with that valid (status_tags).
  always_comb begin
    assert (same_state);
    assert (gold_flag_slot == mutant_flag_slot);
    assert (gold_out_valid == mutant_out_valid);
    assert (gold_out_row == mutant_out_row);
    assert (gold_drop_valid == mutant_drop_valid);
    assert (!gold_drop_valid || gold_drop_tag == mutant_drop_tag);
    assert (gold_room == mutant_room);
    assert (gold_empty == mutant_empty);
    assert (gold_probed == mutant_probed);
    assert (gold_dropped == mutant_dropped);
  end

endmodule
