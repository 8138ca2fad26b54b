// Cycle model of one filter slice with its two lanes, bank arbiter, insert buffer and clear.
module sjf_model_slice
  import sjf_pkg::*;
  import sjf_model_pkg::*;
#(
  parameter int CQ_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            in_valid,
  input  row_t [1:0]            in_row,
  output logic [1:0]            in_ready,
  output logic [1:0]            out_valid,
  output row_t [1:0]            out_row,
  input  logic [1:0]            out_space,
  output logic [1:0]            drop_valid,
  output logic [1:0][TAG_W-1:0] drop_tag
);

  // STAGE CONTENTS
  typedef struct packed {
    row_t             row;
    logic [31:0]      key;
    logic             key_ok;     // key_valid[dim]
    logic [2:0][31:0] round1;     // seeds 0, 1 and key set
  } hash_stage_t;

  typedef struct packed {
    row_t         row;
    logic [31:0]  key;
    logic         key_ok;
    logic [2:0]   bank;
    logic [5:0]   block_row;
    logic [255:0] mask;
    logic [7:0]   slot;
  } entry_t;

  typedef struct packed {
    entry_t       entry;
    logic [255:0] block;
    logic [31:0]  stored_key;
    logic         stored_valid;
  } read_stage_t;

  typedef struct packed {
    logic [2:0]   bank;
    logic [5:0]   block_row;
    logic [255:0] mask;
  } parked_insert_t;

  localparam int BUFFER_SLOTS = 4;

  // REGISTERS ON THE RING
  logic [1:0]  dim;
  logic        bloom_en;
  logic        keyset_en;
  logic [31:0] bloom_seed0;
  logic [31:0] bloom_seed1;
  logic [31:0] keyset_seed;
  logic [7:0]  disp [64];
  logic [31:0] rows_probed;
  logic [31:0] rows_dropped;
  logic [31:0] conflict_cycles;

  // CLEAR
  logic        clear_pending;
  logic        clearing;
  logic [5:0]  clear_row;

  // LANES
  logic        s1_valid [2];
  row_t        s1_row [2];
  logic        s2_valid [2];
  hash_stage_t s2 [2];
  logic        s3_valid [2];
  entry_t      s3 [2];
  entry_t      conflict_queue [2][$];
  logic        s5_valid [2];
  read_stage_t s5 [2];
  logic        s6_valid [2];
  row_t        s6_row [2];
  logic        s6_survive [2];
  row_t        verdict_buffer [2][$];
  logic        space_copy [2];

  // ARBITER, INSERT BUFFER AND WRITE-BACK
  logic           priority_lane;
  logic           insert_buffer_valid [BUFFER_SLOTS];
  parked_insert_t insert_buffer [BUFFER_SLOTS];
  logic           insert_valid [2];   // by bank port, read last cycle and written back this cycle
  logic [2:0]     insert_bank [2];
  logic [5:0]     insert_row [2];
  logic [255:0]   insert_data [2];

  // MACROS
  logic [255:0] bloom [8][64];
  logic [31:0]  keyset [2][256];
  logic         keyset_valid [256];

  // MODEL STATISTICS
  longint cycle;
  longint stat_inserts;         // counted at the block read, from lane 0 or the buffer
  longint stat_parked;
  longint stat_conflicts;
  longint stat_probes;
  longint stat_drops;
  longint stat_grants [2];
  longint first_insert_cycle;
  longint last_insert_cycle;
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

  function automatic logic slice_empty();
    for (int lane = 0; lane < 2; lane++) begin
      if (s1_valid[lane] || s2_valid[lane] || s3_valid[lane] || s5_valid[lane] || s6_valid[lane])
        return 1'b0;
      if (conflict_queue[lane].size() != 0 || verdict_buffer[lane].size() != 0)
        return 1'b0;
    end
    for (int slot = 0; slot < BUFFER_SLOTS; slot++)
      if (insert_buffer_valid[slot])
        return 1'b0;
    return !(insert_valid[0] || insert_valid[1]);
  endfunction

  function automatic logic [31:0] read_reg(input int address);
    logic idle;
    idle = slice_empty();
    case (address)
      'h000: return {26'b0, 1'b0, clear_pending | clearing, keyset_en, bloom_en, dim};
      'h001: return {29'b0, idle, clear_pending, clearing};
      'h002: return bloom_seed0;
      'h003: return bloom_seed1;
      'h004: return keyset_seed;
      'h008: return rows_probed;
      'h009: return rows_dropped;
      'h00A: return conflict_cycles;
      default: begin
        if (address >= 'h010 && address <= 'h01F)
          return {disp[4 * (address - 'h10) + 3], disp[4 * (address - 'h10) + 2],
                  disp[4 * (address - 'h10) + 1], disp[4 * (address - 'h10)]};
        return 32'b0;
      end
    endcase
  endfunction

  function automatic logic needs_bank(input entry_t entry, input int lane);
    if (!entry.key_ok)
      return 1'b0;
    if (entry.row.build)
      return lane == 0;
    return bloom_en;
  endfunction

  function automatic int lowest_free_slot();
    for (int slot = 0; slot < BUFFER_SLOTS; slot++)
      if (!insert_buffer_valid[slot])
        return slot;
    return -1;
  endfunction

  function automatic void count_insert();
    stat_inserts++;
    if (first_insert_cycle < 0)
      first_insert_cycle = cycle;
    last_insert_cycle = cycle;
  endfunction

  function automatic void fail(input string message);
    violations++;
    $error("sjf_model_slice %m cycle %0d: %s", cycle, message);
  endfunction

  // CYCLE
  always @(posedge clk) begin : step
    logic [1:0]  take;
    logic [1:0]  grant;
    logic [1:0]  eligible;
    logic [1:0]  wants_bank;
    logic [1:0]  room;
    logic [7:0]  busy;
    logic [1:0]  reads_bank;
    logic [1:0][7:0] read_banks;
    logic        buffer_empty;
    logic        buffer_free;
    logic        conflict;
    logic        launch_estimate;
    logic        survivor;
    logic        start_clear;
    logic        clear_pending_next;
    logic        clearing_next;
    logic        write_clear;
    logic [1:0]  new_insert;
    logic [2:0]  new_insert_bank [2];
    logic [5:0]  new_insert_row [2];
    logic [255:0] new_insert_data [2];
    logic        bloom_hit;
    logic        keyset_hit;
    logic [31:0] h1;
    logic [31:0] h2;
    logic [31:0] h3;
    int          probes;
    int          drops;
    int          occupancy [2];
    int          park_slot;
    int          issue_slot;
    entry_t      chosen [2];
    row_t        verdict_row;
    hash_stage_t hashed;
    entry_t      queued;

    if (rst) begin
      dim             <= 2'd0;
      bloom_en        <= 1'b0;
      keyset_en       <= 1'b0;
      bloom_seed0     <= '0;
      bloom_seed1     <= '0;
      keyset_seed     <= '0;
      rows_probed     <= '0;
      rows_dropped    <= '0;
      conflict_cycles <= '0;
      for (int entry = 0; entry < 64; entry++)
        disp[entry] <= '0;
      clear_pending   <= 1'b1;
      clearing        <= 1'b0;
      clear_row       <= '0;
      priority_lane   <= 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        s1_valid[lane]   <= 1'b0;
        s2_valid[lane]   <= 1'b0;
        s3_valid[lane]   <= 1'b0;
        s5_valid[lane]   <= 1'b0;
        s6_valid[lane]   <= 1'b0;
        space_copy[lane] <= 1'b0;
        insert_valid[lane] <= 1'b0;
        conflict_queue[lane].delete();
        verdict_buffer[lane].delete();
      end
      for (int slot = 0; slot < BUFFER_SLOTS; slot++)
        insert_buffer_valid[slot] <= 1'b0;
      in_ready   <= 2'b00;
      out_valid  <= 2'b00;
      drop_valid <= 2'b00;
      pending_writes.delete();
      cycle <= 0;
    end else begin
      // INPUT HANDSHAKE
      take = in_valid & in_ready;

      // BUSY BANKS
      busy = '0;
      for (int port = 0; port < 2; port++)
        if (insert_valid[port])
          busy[insert_bank[port]] = 1'b1;

      // INSERT BUFFER STATE
      buffer_empty = 1'b1;
      buffer_free  = 1'b0;
      for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
        if (insert_buffer_valid[slot])
          buffer_empty = 1'b0;
        else
          buffer_free = 1'b1;
      end

      // ROOM BEHIND THE BANK READ
      for (int lane = 0; lane < 2; lane++) begin
        launch_estimate = space_copy[lane] && (verdict_buffer[lane].size() > 0 || s6_valid[lane]);
        room[lane] = (int'(s5_valid[lane]) + int'(s6_valid[lane]) + verdict_buffer[lane].size()
                      - int'(launch_estimate)) <= 1;
      end

      // CANDIDATES
      // An insert to a busy bank is eligible while a slot is free, since it parks there. A probe row
      // waits for an empty buffer, so that it reads every insert that went before it.
      for (int lane = 0; lane < 2; lane++) begin
        eligible[lane]   = 1'b0;
        wants_bank[lane] = 1'b0;
        if (conflict_queue[lane].size() > 0) begin
          chosen[lane]     = conflict_queue[lane][0];
          wants_bank[lane] = needs_bank(chosen[lane], lane);
          if (!wants_bank[lane])
            eligible[lane] = room[lane];
          else if (chosen[lane].row.build)
            eligible[lane] = room[lane] && (!busy[chosen[lane].bank] || buffer_free);
          else
            eligible[lane] = room[lane] && !busy[chosen[lane].bank] && buffer_empty;
        end
      end

      // GRANT
      conflict = eligible[0] && eligible[1] && wants_bank[0] && wants_bank[1] &&
                 chosen[0].bank == chosen[1].bank;
      grant[0] = eligible[0] && (!conflict || priority_lane == 1'b0);
      grant[1] = eligible[1] && (!conflict || priority_lane == 1'b1);
      if (conflict) begin
        priority_lane <= !priority_lane;
        stat_conflicts++;
      end

      // OCCUPANCY IN FRONT OF THE ARBITER
      for (int lane = 0; lane < 2; lane++)
        occupancy[lane] = int'(s1_valid[lane]) + int'(s2_valid[lane]) + int'(s3_valid[lane]) +
                          conflict_queue[lane].size();

      // CLEAR CONTROL
      write_clear = 1'b0;
      foreach (pending_writes[index])
        if (pending_writes[index].address == 11'h000 && pending_writes[index].data[4])
          write_clear = 1'b1;
      start_clear = clear_pending && slice_empty() && take == 2'b00;
      clear_pending_next = (clear_pending && !start_clear) || write_clear;
      clearing_next = start_clear || (clearing && clear_row != 6'd63);
      if (start_clear)
        clear_row <= '0;
      else if (clearing)
        clear_row <= clear_row + 6'd1;
      clear_pending <= clear_pending_next;
      clearing      <= clearing_next;

      // S6 VERDICT AND OUTPUT
      probes = 0;
      drops  = 0;
      for (int lane = 0; lane < 2; lane++) begin
        survivor = s6_valid[lane] && s6_survive[lane];
        if (s6_valid[lane] && !s6_row[lane].build) begin
          probes++;
          if (!s6_survive[lane])
            drops++;
        end

        out_valid[lane] <= space_copy[lane] && (verdict_buffer[lane].size() > 0 || survivor);
        if (space_copy[lane] && verdict_buffer[lane].size() > 0) begin
          out_row[lane] <= verdict_buffer[lane].pop_front();
          if (survivor)
            verdict_buffer[lane].push_back(s6_row[lane]);
        end else if (space_copy[lane] && survivor) begin
          out_row[lane] <= s6_row[lane];
        end else if (survivor) begin
          verdict_buffer[lane].push_back(s6_row[lane]);
        end
        if (verdict_buffer[lane].size() > 2)
          fail($sformatf("verdict buffer of lane %0d overflows", lane));

        drop_valid[lane] <= s6_valid[lane] && !s6_survive[lane];
        drop_tag[lane]   <= drop_tag_of(s6_row[lane]);
      end
      stat_probes += longint'(probes);
      stat_drops  += longint'(drops);

      // COUNTERS
      // Ring writes below come later in this block, so a counter write wins over a count in the same cycle.
      rows_probed  <= rows_probed + 32'(probes);
      rows_dropped <= rows_dropped + 32'(drops);
      if (conflict)
        conflict_cycles <= conflict_cycles + 32'd1;

      // S5 TO S6
      for (int lane = 0; lane < 2; lane++) begin
        s6_valid[lane] <= s5_valid[lane];
        if (s5_valid[lane]) begin
          bloom_hit   = (s5[lane].block & s5[lane].entry.mask) == s5[lane].entry.mask;
          keyset_hit  = s5[lane].stored_valid && s5[lane].stored_key == s5[lane].entry.key;
          verdict_row = s5[lane].entry.row;
          if (verdict_row.build) begin
            s6_survive[lane] <= 1'b1;
          end else begin
            s6_survive[lane] <= (!bloom_en || (s5[lane].entry.key_ok && bloom_hit)) &&
                                (!keyset_en || (s5[lane].entry.key_ok && keyset_hit));
            if (keyset_en)
              verdict_row.slot[dim] = s5[lane].entry.slot;
          end
          s6_row[lane] <= verdict_row;
        end
      end

      // GRANTED ROWS TO S5
      // A granted insert to a busy bank parks instead of reading.
      new_insert = 2'b00;
      read_banks = '0;
      for (int lane = 0; lane < 2; lane++) begin
        s5_valid[lane] <= grant[lane];
        reads_bank[lane] = grant[lane] && wants_bank[lane] &&
                           !(chosen[lane].row.build && busy[chosen[lane].bank]);
        if (reads_bank[lane])
          read_banks[lane][chosen[lane].bank] = 1'b1;
        if (grant[lane]) begin
          void'(conflict_queue[lane].pop_front());
          stat_grants[lane]++;
          s5[lane].entry        <= chosen[lane];
          s5[lane].block        <= reads_bank[lane] ? bloom[chosen[lane].bank][chosen[lane].block_row] : '0;
          s5[lane].stored_key   <= keyset[lane][chosen[lane].slot];
          s5[lane].stored_valid <= keyset_valid[chosen[lane].slot];
          if (chosen[lane].row.build && chosen[lane].key_ok) begin
            keyset[lane][chosen[lane].slot] <= chosen[lane].key;
            if (lane == 0)
              keyset_valid[chosen[lane].slot] <= 1'b1;
          end
        end
      end

      // LANE 0 INSERT
      if (grant[0] && chosen[0].row.build && wants_bank[0]) begin
        if (reads_bank[0]) begin
          new_insert[0]      = 1'b1;
          new_insert_bank[0] = chosen[0].bank;
          new_insert_row[0]  = chosen[0].block_row;
          new_insert_data[0] = bloom[chosen[0].bank][chosen[0].block_row] | chosen[0].mask;
          count_insert();
        end else begin
          park_slot = lowest_free_slot();
          if (park_slot < 0) begin
            fail("insert buffer overflows");
          end else begin
            insert_buffer_valid[park_slot] <= 1'b1;
            insert_buffer[park_slot]       <= {chosen[0].bank, chosen[0].block_row, chosen[0].mask};
          end
          stat_parked++;
        end
      end

      // INSERT BUFFER ISSUE
      // The slot never takes the bank of an insert at lane 0's head, granted or not, so that the
      // issue does not depend on the grant. A slot parked in this cycle is held only from the next one.
      issue_slot = -1;
      for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
        if (insert_buffer_valid[slot] && !busy[insert_buffer[slot].bank] &&
            !(wants_bank[0] && chosen[0].row.build && insert_buffer[slot].bank == chosen[0].bank)) begin
          issue_slot = slot;
          break;
        end
      end
      if (issue_slot >= 0) begin
        if (reads_bank[1])
          fail("insert buffer and lane 1 read in one cycle");
        insert_buffer_valid[issue_slot] <= 1'b0;
        read_banks[1][insert_buffer[issue_slot].bank] = 1'b1;
        new_insert[1]      = 1'b1;
        new_insert_bank[1] = insert_buffer[issue_slot].bank;
        new_insert_row[1]  = insert_buffer[issue_slot].block_row;
        new_insert_data[1] = bloom[new_insert_bank[1]][new_insert_row[1]] | insert_buffer[issue_slot].mask;
        count_insert();
      end

      // READ CHECKS
      if ((read_banks[0] & read_banks[1]) != 8'b0)
        fail("two reads on one bank");
      if (((read_banks[0] | read_banks[1]) & busy) != 8'b0)
        fail("read of a busy bank");

      // INSERT WRITE-BACK
      for (int port = 0; port < 2; port++) begin
        if (insert_valid[port])
          bloom[insert_bank[port]][insert_row[port]] <= insert_data[port];
        insert_valid[port] <= new_insert[port];
        insert_bank[port]  <= new_insert_bank[port];
        insert_row[port]   <= new_insert_row[port];
        insert_data[port]  <= new_insert_data[port];
      end

      // CLEAR WRITES
      if (clearing) begin
        for (int bank = 0; bank < 8; bank++)
          bloom[bank][clear_row] <= '0;
        if (clear_row == 6'd0)
          for (int slot = 0; slot < 256; slot++)
            keyset_valid[slot] <= 1'b0;
      end

      // S3 TO THE CONFLICT QUEUE
      for (int lane = 0; lane < 2; lane++) begin
        if (s3_valid[lane])
          conflict_queue[lane].push_back(s3[lane]);
        if (conflict_queue[lane].size() > CQ_DEPTH)
          fail($sformatf("conflict queue of lane %0d overflows", lane));
      end

      // S2 TO S3
      for (int lane = 0; lane < 2; lane++) begin
        s3_valid[lane] <= s2_valid[lane];
        if (s2_valid[lane]) begin
          h1 = hash_round2(s2[lane].round1[0]);
          h2 = hash_round2(s2[lane].round1[1]);
          h3 = hash_round2(s2[lane].round1[2]);
          queued.row       = s2[lane].row;
          queued.key       = s2[lane].key;
          queued.key_ok    = s2[lane].key_ok;
          queued.bank      = bloom_bank(h1);
          queued.block_row = bloom_row(h1);
          queued.mask      = bloom_mask(h1, h2);
          queued.slot      = keyset_base(h3) ^ disp[keyset_bucket(h3)];
          s3[lane] <= queued;
        end
      end

      // S1 TO S2
      for (int lane = 0; lane < 2; lane++) begin
        s2_valid[lane] <= s1_valid[lane];
        if (s1_valid[lane]) begin
          hashed.row       = s1_row[lane];
          hashed.key       = s1_row[lane].key[dim];
          hashed.key_ok    = s1_row[lane].key_valid[dim];
          hashed.round1[0] = hash_round1(hashed.key, bloom_seed0);
          hashed.round1[1] = hash_round1(hashed.key, bloom_seed1);
          hashed.round1[2] = hash_round1(hashed.key, keyset_seed);
          s2[lane] <= hashed;
        end
      end

      // INPUT REGISTER AND READY
      for (int lane = 0; lane < 2; lane++) begin
        s1_valid[lane] <= take[lane];
        if (take[lane]) begin
          s1_row[lane] <= in_row[lane];
          if (in_row[lane].seq[0] != lane[0])
            fail($sformatf("row %0d arrived on lane %0d", in_row[lane].seq, lane));
        end
        in_ready[lane] <= (occupancy[lane] + int'(take[lane]) - int'(grant[lane]) < CQ_DEPTH) &&
                          !clear_pending_next && !clearing_next;
        space_copy[lane] <= out_space[lane];
      end

      // RING WRITES
      while (pending_writes.size() > 0) begin
        case (pending_writes[0].address)
          11'h000: begin
            dim       <= pending_writes[0].data[1:0];
            bloom_en  <= pending_writes[0].data[2];
            keyset_en <= pending_writes[0].data[3];
          end
          11'h002: bloom_seed0     <= pending_writes[0].data;
          11'h003: bloom_seed1     <= pending_writes[0].data;
          11'h004: keyset_seed     <= pending_writes[0].data;
          11'h008: rows_probed     <= pending_writes[0].data;
          11'h009: rows_dropped    <= pending_writes[0].data;
          11'h00A: conflict_cycles <= pending_writes[0].data;
          default: begin
            if (pending_writes[0].address >= 11'h010 && pending_writes[0].address <= 11'h01F)
              for (int byte_index = 0; byte_index < 4; byte_index++)
                disp[4 * (int'(pending_writes[0].address) - 'h10) + byte_index] <=
                  pending_writes[0].data[8 * byte_index +: 8];
          end
        endcase
        void'(pending_writes.pop_front());
      end

      cycle <= cycle + 1;
    end
  end

  initial begin
    first_insert_cycle = -1;
    last_insert_cycle  = -1;
    stat_inserts       = 0;
    stat_parked        = 0;
    stat_conflicts     = 0;
    stat_probes        = 0;
    stat_drops         = 0;
    stat_grants[0]     = 0;
    stat_grants[1]     = 0;
    violations         = 0;
  end

endmodule
