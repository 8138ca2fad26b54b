// Cycle model of the reorder partition: status table, records and release.
module sjf_model_reorder
  import sjf_pkg::*;
  import sjf_model_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            in_valid,
  input  out_row_t [1:0]        in_row,
  output logic [1:0]            in_ready,
  input  logic [7:0]            drop_valid,
  input  logic [7:0][TAG_W-1:0] drop_tag,
  output logic                  beat_valid,
  output out_beat_t             beat,
  input  logic                  beat_space,
  output logic [8:0]            release_ptr
);

  // INPUT REGISTER
  logic [1:0]            input_valid;
  out_row_t [1:0]        input_row;
  logic [7:0]            input_drop_valid;
  logic [7:0][TAG_W-1:0] input_drop_tag;

  // STATUS TABLE AND RECORDS
  logic        done [256];
  logic        survivor [256];
  logic        last_mark [256];
  logic [8:0]  owner [256];         // model only, for the retire check
  logic [63:0] records [4][64];

  // RELEASE AND BEAT
  logic        space_copy;
  logic [63:0] read_data [4];
  logic [2:0]  retired_count;
  logic [1:0]  retired_survivors;
  logic [1:0][8:0] retired_seq;     // survivors retired last cycle, oldest first
  logic        retired_last;

  // REGISTERS ON THE RING
  logic [31:0] rows_emitted;
  logic [31:0] beats_emitted;
  logic [31:0] rows_retired;

  // MODEL STATISTICS
  longint cycle;
  longint stat_retired;
  longint stat_records;
  longint stat_beats;
  int     violations;

  // PENDING RING WRITES
  typedef struct packed {
    logic [10:0] address;
    logic [31:0] data;
  } ring_write_t;

  ring_write_t pending_writes [$];

  task automatic write_reg(input int address, input logic [31:0] data);
    pending_writes.push_back({11'(address), data});
  endtask

  function automatic logic [31:0] read_reg(input int address);
    case (address)
      'h000: return {23'b0, release_ptr};
      'h001: return rows_emitted;
      'h002: return beats_emitted;
      'h003: return rows_retired;
      default: return 32'b0;
    endcase
  endfunction

  function automatic void fail(input string message);
    violations++;
    $error("sjf_model_reorder cycle %0d: %s", cycle, message);
  endfunction

  task automatic mark_done(input logic [8:0] seq, input logic is_survivor, input logic is_last);
    if (done[seq[7:0]])
      fail($sformatf("entry of seq %0d is already done (held by seq %0d)", seq, owner[seq[7:0]]));
    done[seq[7:0]]      <= 1'b1;
    survivor[seq[7:0]]  <= is_survivor;
    last_mark[seq[7:0]] <= is_last;
    owner[seq[7:0]]     <= seq;
  endtask

  // CYCLE
  always @(posedge clk) begin : step
    int          count;
    int          survivors;
    logic [8:0]  seq;
    logic [1:0][8:0] survivor_seq;
    logic        stop_last;
    out_beat_t   next_beat;
    logic        load_beat;

    if (rst) begin
      input_valid       <= '0;
      input_drop_valid  <= '0;
      for (int entry = 0; entry < 256; entry++) begin
        done[entry]      <= 1'b0;
        survivor[entry]  <= 1'b0;
        last_mark[entry] <= 1'b0;
      end
      space_copy        <= 1'b0;
      retired_count     <= '0;
      retired_survivors <= '0;
      retired_last      <= 1'b0;
      rows_emitted      <= '0;
      beats_emitted     <= '0;
      rows_retired      <= '0;
      in_ready          <= 2'b11;
      beat_valid        <= 1'b0;
      release_ptr       <= '0;
      pending_writes.delete();
      cycle <= 0;
    end else begin
      // BEAT OF LAST CYCLE'S RELEASE
      next_beat = '0;
      for (int index = 0; index < 2; index++) begin
        if (index < int'(retired_survivors)) begin
          next_beat.data[64 * index +: 64] = read_data[retired_seq[index][1:0]];
          next_beat.keep[8 * index +: 8]   = 8'hFF;
        end
      end
      next_beat.last = retired_last;
      load_beat = retired_count != 0 && (retired_survivors != 0 || retired_last);
      beat_valid <= load_beat;
      if (load_beat) begin
        beat <= next_beat;
        stat_beats++;
        stat_records += longint'(retired_survivors);
      end

      // RELEASE
      count        = 0;
      survivors    = 0;
      stop_last    = 1'b0;
      survivor_seq = '0;
      if (space_copy) begin
        for (int index = 0; index < 4; index++) begin
          seq = release_ptr + 9'(index);
          if (!done[seq[7:0]])
            break;
          if (survivor[seq[7:0]] && survivors == 2)
            break;
          if (owner[seq[7:0]] != seq)
            fail($sformatf("retiring seq %0d but the entry holds seq %0d", seq, owner[seq[7:0]]));
          if (survivor[seq[7:0]]) begin
            survivor_seq[survivors] = seq;
            survivors++;
          end
          count++;
          if (last_mark[seq[7:0]]) begin
            stop_last = 1'b1;
            break;
          end
        end
      end
      retired_count     <= 3'(count);
      retired_survivors <= 2'(survivors);
      retired_seq       <= survivor_seq;
      retired_last      <= stop_last;
      stat_retired      += longint'(count);

      // RECORD READS
      for (int index = 0; index < 4; index++) begin
        seq = release_ptr + 9'(index);
        read_data[seq[1:0]] <= records[seq[1:0]][seq[7:2]];
      end

      // INPUT REGISTER WRITES
      for (int lane = 0; lane < 2; lane++) begin
        if (input_valid[lane]) begin
          if (input_row[lane].seq[0] != lane[0])
            fail($sformatf("seq %0d arrived on lane %0d", input_row[lane].seq, lane));
          mark_done(input_row[lane].seq, !input_row[lane].build, input_row[lane].last);
          if (!input_row[lane].build)
            records[input_row[lane].seq[1:0]][input_row[lane].seq[7:2]] <=
              {input_row[lane].slot, input_row[lane].row_id};
        end
      end
      for (int index = 0; index < 8; index++)
        if (input_drop_valid[index])
          mark_done(input_drop_tag[index][8:0], 1'b0, input_drop_tag[index][9]);

      // CLEAR RETIRED ENTRIES
      for (int index = 0; index < count; index++) begin
        seq = release_ptr + 9'(index);
        done[seq[7:0]]      <= 1'b0;
        survivor[seq[7:0]]  <= 1'b0;
        last_mark[seq[7:0]] <= 1'b0;
      end
      release_ptr <= release_ptr + 9'(count);

      // COUNTERS
      // Ring writes below come later in this block, so a counter write wins over a count in the same cycle.
      rows_retired <= rows_retired + 32'(count);
      if (load_beat) begin
        rows_emitted  <= rows_emitted + 32'(retired_survivors);
        beats_emitted <= beats_emitted + 32'd1;
      end

      // RING WRITES
      while (pending_writes.size() > 0) begin
        case (pending_writes[0].address)
          11'h001: rows_emitted  <= pending_writes[0].data;
          11'h002: beats_emitted <= pending_writes[0].data;
          11'h003: rows_retired  <= pending_writes[0].data;
          default: ;
        endcase
        void'(pending_writes.pop_front());
      end

      // INPUT REGISTER LOAD
      input_valid      <= in_valid & in_ready;
      input_row        <= in_row;
      input_drop_valid <= drop_valid;
      input_drop_tag   <= drop_tag;
      space_copy       <= beat_space;
      in_ready         <= 2'b11;
      cycle <= cycle + 1;
    end
  end

  initial begin
    stat_retired = 0;
    stat_records = 0;
    stat_beats   = 0;
    violations   = 0;
    for (int entry = 0; entry < 256; entry++)
      owner[entry] = 9'(entry);
  end

endmodule
