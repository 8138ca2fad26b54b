// Cycle-exact reference model of the Ansan-SJF cascade for the testbench.
module sjf_model
  import sjf_pkg::*;
  import sjf_model_pkg::*;
#(
  parameter int CQ_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [319:0] s_axis_tdata,
  input  logic [39:0]  s_axis_tkeep,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam int QUEUE_DEPTH       = 4;   // Q0 and Q4
  localparam int INNER_QUEUE_DEPTH = 6;   // Q1 to Q3
  localparam int EGRESS_DEPTH      = 6;
  localparam int WINDOW            = 256;

  // SLICE LINKS
  logic [1:0]            slice_in_valid [4];
  row_t [1:0]            slice_in_row [4];
  logic [1:0]            slice_in_ready [4];
  logic [1:0]            slice_out_valid [4];
  row_t [1:0]            slice_out_row [4];
  logic [1:0]            slice_out_space [4];
  logic [1:0]            slice_drop_valid [4];
  logic [1:0][TAG_W-1:0] slice_drop_tag [4];

  // REORDER LINKS
  logic [1:0]            reorder_in_valid;
  out_row_t [1:0]        reorder_in_row;
  logic [1:0]            reorder_in_ready;
  logic [7:0]            reorder_drop_valid;
  logic [7:0][TAG_W-1:0] reorder_drop_tag;
  logic                  beat_valid;
  out_beat_t             beat;
  logic                  beat_space;
  logic [8:0]            release_ptr;

  // INGRESS
  logic        port_valid;
  beat_t       port_beat;
  beat_t       skid [$];
  logic        build_mode;
  logic [8:0]  next_seq;
  logic [8:0]  release_pipe [5];
  logic [31:0] rows_accepted;
  logic [31:0] beats_accepted;

  // QUEUES
  row_t        slice_queue [4][2][$];   // Q0 to Q3, in front of slice k
  out_row_t    final_queue [2][$];      // Q4
  out_beat_t   egress_queue [$];        // EQ

  // NORTH CHANNEL DROP TAGS
  logic [1:0]            drop_chain_valid [4][4];
  logic [1:0][TAG_W-1:0] drop_chain_tag [4][4];

  // MODEL STATISTICS
  longint cycle;
  longint stat_rows_accepted;       // probe rows, end markers excluded
  longint stat_keys_accepted;       // build beats
  longint stat_rows_emitted;        // records sent on m_axis
  longint stat_beats_emitted;
  longint first_accept_cycle;
  longint last_accept_cycle;
  longint first_emit_cycle;
  longint last_emit_cycle;
  longint max_in_flight;
  int     violations;

  typedef struct packed {
    logic [10:0] address;
    logic [31:0] data;
  } ring_write_t;

  ring_write_t pending_writes [$];

  // SLICES
  sjf_model_slice #(.CQ_DEPTH(CQ_DEPTH)) u_slice0 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (slice_in_valid[0]),
    .in_row     (slice_in_row[0]),
    .in_ready   (slice_in_ready[0]),
    .out_valid  (slice_out_valid[0]),
    .out_row    (slice_out_row[0]),
    .out_space  (slice_out_space[0]),
    .drop_valid (slice_drop_valid[0]),
    .drop_tag   (slice_drop_tag[0])
  );

  sjf_model_slice #(.CQ_DEPTH(CQ_DEPTH)) u_slice1 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (slice_in_valid[1]),
    .in_row     (slice_in_row[1]),
    .in_ready   (slice_in_ready[1]),
    .out_valid  (slice_out_valid[1]),
    .out_row    (slice_out_row[1]),
    .out_space  (slice_out_space[1]),
    .drop_valid (slice_drop_valid[1]),
    .drop_tag   (slice_drop_tag[1])
  );

  sjf_model_slice #(.CQ_DEPTH(CQ_DEPTH)) u_slice2 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (slice_in_valid[2]),
    .in_row     (slice_in_row[2]),
    .in_ready   (slice_in_ready[2]),
    .out_valid  (slice_out_valid[2]),
    .out_row    (slice_out_row[2]),
    .out_space  (slice_out_space[2]),
    .drop_valid (slice_drop_valid[2]),
    .drop_tag   (slice_drop_tag[2])
  );

  sjf_model_slice #(.CQ_DEPTH(CQ_DEPTH)) u_slice3 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (slice_in_valid[3]),
    .in_row     (slice_in_row[3]),
    .in_ready   (slice_in_ready[3]),
    .out_valid  (slice_out_valid[3]),
    .out_row    (slice_out_row[3]),
    .out_space  (slice_out_space[3]),
    .drop_valid (slice_drop_valid[3]),
    .drop_tag   (slice_drop_tag[3])
  );

  // REORDER
  sjf_model_reorder u_reorder (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (reorder_in_valid),
    .in_row      (reorder_in_row),
    .in_ready    (reorder_in_ready),
    .drop_valid  (reorder_drop_valid),
    .drop_tag    (reorder_drop_tag),
    .beat_valid  (beat_valid),
    .beat        (beat),
    .beat_space  (beat_space),
    .release_ptr (release_ptr)
  );

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int lane = 0; lane < 2; lane++) begin
        reorder_drop_valid[2 * slice + lane] = drop_chain_valid[slice][3 - slice][lane];
        reorder_drop_tag[2 * slice + lane]   = drop_chain_tag[slice][3 - slice][lane];
      end
    end
  end

  // RING ACCESS
  task automatic write_reg(input int node, input int address, input logic [31:0] data);
    case (node)
      0: pending_writes.push_back({11'(address), data});
      1: u_slice0.write_reg(address, data);
      2: u_slice1.write_reg(address, data);
      3: u_slice2.write_reg(address, data);
      4: u_slice3.write_reg(address, data);
      5: u_reorder.write_reg(address, data);
      default: ;
    endcase
  endtask

  function automatic logic [31:0] read_reg(input int node, input int address);
    case (node)
      0: begin
        case (address)
          'h000: return {13'b0, build_mode, release_pipe[4], next_seq};
          'h001: return rows_accepted;
          'h002: return beats_accepted;
          default: return 32'b0;
        endcase
      end
      1: return u_slice0.read_reg(address);
      2: return u_slice1.read_reg(address);
      3: return u_slice2.read_reg(address);
      4: return u_slice3.read_reg(address);
      5: return u_reorder.read_reg(address);
      default: return 32'b0;
    endcase
  endfunction

  // FIGURES
  function automatic real rows_per_cycle();
    if (last_accept_cycle <= first_accept_cycle)
      return 0.0;
    return real'(stat_rows_accepted) / real'(last_accept_cycle - first_accept_cycle + 1);
  endfunction

  function automatic real emitted_rows_per_cycle();
    if (last_emit_cycle <= first_emit_cycle)
      return 0.0;
    return real'(stat_rows_emitted) / real'(last_emit_cycle - first_emit_cycle + 1);
  endfunction

  function automatic real build_keys_per_cycle(input int slice);
    longint inserts;
    longint first;
    longint last;
    case (slice)
      0: begin inserts = u_slice0.stat_inserts; first = u_slice0.first_insert_cycle; last = u_slice0.last_insert_cycle; end
      1: begin inserts = u_slice1.stat_inserts; first = u_slice1.first_insert_cycle; last = u_slice1.last_insert_cycle; end
      2: begin inserts = u_slice2.stat_inserts; first = u_slice2.first_insert_cycle; last = u_slice2.last_insert_cycle; end
      default: begin inserts = u_slice3.stat_inserts; first = u_slice3.first_insert_cycle; last = u_slice3.last_insert_cycle; end
    endcase
    if (inserts == 0)
      return 0.0;
    return real'(inserts) / real'(last - first + 1);
  endfunction

  function automatic longint conflicts(input int slice);
    case (slice)
      0: return u_slice0.stat_conflicts;
      1: return u_slice1.stat_conflicts;
      2: return u_slice2.stat_conflicts;
      default: return u_slice3.stat_conflicts;
    endcase
  endfunction

  function automatic longint inserts(input int slice);
    case (slice)
      0: return u_slice0.stat_inserts;
      1: return u_slice1.stat_inserts;
      2: return u_slice2.stat_inserts;
      default: return u_slice3.stat_inserts;
    endcase
  endfunction

  function automatic longint parked(input int slice);
    case (slice)
      0: return u_slice0.stat_parked;
      1: return u_slice1.stat_parked;
      2: return u_slice2.stat_parked;
      default: return u_slice3.stat_parked;
    endcase
  endfunction

  function automatic int total_violations();
    return violations + u_slice0.violations + u_slice1.violations + u_slice2.violations +
           u_slice3.violations + u_reorder.violations;
  endfunction

  task automatic report_figures();
    $display("sjf_model: rows accepted %0d in cycles %0d to %0d, %.3f rows per cycle",
             stat_rows_accepted, first_accept_cycle, last_accept_cycle, rows_per_cycle());
    $display("sjf_model: records emitted %0d in cycles %0d to %0d, %.3f rows per cycle",
             stat_rows_emitted, first_emit_cycle, last_emit_cycle, emitted_rows_per_cycle());
    for (int slice = 0; slice < 4; slice++)
      $display("sjf_model: slice %0d conflicts %0d, inserts %0d (%0d parked), %.3f build keys per cycle",
               slice, conflicts(slice), inserts(slice), parked(slice), build_keys_per_cycle(slice));
    $display("sjf_model: most sequence numbers in flight %0d, violations %0d", max_in_flight, total_violations());
  endtask

  function automatic void fail(input string message);
    violations++;
    $error("sjf_model cycle %0d: %s", cycle, message);
  endfunction

  function automatic int slice_queue_depth(input int slice);
    return slice == 0 ? QUEUE_DEPTH : INNER_QUEUE_DEPTH;
  endfunction

  function automatic row_t probe_row(input beat_t head, input int index, input logic [8:0] seq, input logic is_last);
    row_t row;
    row = '0;
    row.seq    = seq;
    row.last   = is_last;
    row.row_id = head.data[160 * index +: 32];
    for (int key = 0; key < 4; key++) begin
      row.key[key]       = head.data[160 * index + 32 + 32 * key +: 32];
      row.key_valid[key] = &head.keep[20 * index + 4 + 4 * key +: 4];
    end
    return row;
  endfunction

  // CYCLE
  always @(posedge clk) begin : step
    logic [8:0] seen_pointer;
    int         in_flight;
    int         rows;
    logic [1:0] present;
    logic [1:0] lane_used;
    logic [1:0] lane_room;
    logic       take_beat;
    logic       pop_skid;
    logic [1:0] slice_pop [4];
    logic [1:0] final_pop;
    row_t       new_rows [2];
    beat_t      head;
    int         size;

    if (rst) begin
      port_valid     <= 1'b0;
      s_axis_tready  <= 1'b0;
      build_mode     <= 1'b0;
      next_seq       <= '0;
      rows_accepted  <= '0;
      beats_accepted <= '0;
      for (int stage = 0; stage < 5; stage++)
        release_pipe[stage] <= '0;
      skid.delete();
      for (int slice = 0; slice < 4; slice++) begin
        for (int lane = 0; lane < 2; lane++)
          slice_queue[slice][lane].delete();
        slice_in_valid[slice]  <= '0;
        slice_out_space[slice] <= 2'b11;
        for (int stage = 0; stage < 4; stage++)
          drop_chain_valid[slice][stage] <= '0;
      end
      for (int lane = 0; lane < 2; lane++)
        final_queue[lane].delete();
      reorder_in_valid <= '0;
      egress_queue.delete();
      beat_space    <= 1'b1;
      m_axis_tvalid <= 1'b0;
      pending_writes.delete();
      cycle <= 0;
    end else begin
      // RELEASE POINTER PIPELINE
      seen_pointer = release_pipe[4];
      release_pipe[0] <= release_ptr;
      for (int stage = 1; stage < 5; stage++)
        release_pipe[stage] <= release_pipe[stage - 1];
      in_flight = int'(9'(next_seq - seen_pointer));

      // QUEUE POPS
      for (int slice = 0; slice < 4; slice++)
        for (int lane = 0; lane < 2; lane++)
          slice_pop[slice][lane] = slice_queue[slice][lane].size() > 0 && slice_in_ready[slice][lane];
      for (int lane = 0; lane < 2; lane++)
        final_pop[lane] = final_queue[lane].size() > 0 && reorder_in_ready[lane];

      // TAG STAGE
      take_beat = 1'b0;
      pop_skid  = 1'b0;
      rows      = 0;
      if (skid.size() > 0) begin
        head = skid[0];
        present[0] = &head.keep[3:0];
        present[1] = &head.keep[23:20];
        if (head.user)
          rows = 2;
        else if (present != 2'b00)
          rows = int'(present[0]) + int'(present[1]);
        else if (head.last)
          rows = 1;

        if (rows == 0) begin
          pop_skid = 1'b1;
        end else begin
          lane_used = '0;
          for (int index = 0; index < rows; index++)
            lane_used[next_seq[0] ^ index[0]] = 1'b1;
          for (int lane = 0; lane < 2; lane++)
            lane_room[lane] = slice_queue[0][lane].size() < QUEUE_DEPTH || slice_pop[0][lane];
          take_beat = in_flight + rows <= WINDOW &&
                      (head.user == build_mode || in_flight == 0) &&
                      (lane_used & ~lane_room) == 2'b00;
          pop_skid = take_beat;
        end
      end

      if (take_beat) begin
        if (head.user) begin
          for (int index = 0; index < 2; index++) begin
            new_rows[index]           = probe_row(head, 0, next_seq + 9'(index), index == 1 && head.last);
            new_rows[index].build     = 1'b1;
          end
          stat_keys_accepted++;
        end else if (present == 2'b00) begin
          new_rows[0]       = '0;
          new_rows[0].build = 1'b1;
          new_rows[0].last  = 1'b1;
          new_rows[0].seq   = next_seq;
        end else begin
          size = 0;
          for (int index = 0; index < 2; index++) begin
            if (present[index]) begin
              new_rows[size] = probe_row(head, index, next_seq + 9'(size), head.last && size == rows - 1);
              size++;
            end
          end
          stat_rows_accepted += longint'(rows);
          if (first_accept_cycle < 0)
            first_accept_cycle = cycle;
          last_accept_cycle = cycle;
        end
        next_seq      <= next_seq + 9'(rows);
        build_mode    <= head.user;
        rows_accepted <= rows_accepted + 32'(rows);
        if (int'(9'(next_seq + 9'(rows) - release_ptr)) > WINDOW)
          fail("more than 256 sequence numbers in flight");
        if (longint'(9'(next_seq + 9'(rows) - release_ptr)) > max_in_flight)
          max_in_flight = longint'(9'(next_seq + 9'(rows) - release_ptr));
      end

      // QUEUES IN FRONT OF THE SLICES
      for (int slice = 0; slice < 4; slice++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (slice_pop[slice][lane])
            void'(slice_queue[slice][lane].pop_front());
          if (slice == 0) begin
            for (int index = 0; index < rows; index++)
              if (take_beat && new_rows[index].seq[0] == lane[0])
                slice_queue[0][lane].push_back(new_rows[index]);
          end else if (slice_out_valid[slice - 1][lane]) begin
            slice_queue[slice][lane].push_back(slice_out_row[slice - 1][lane]);
          end
          if (slice_queue[slice][lane].size() > slice_queue_depth(slice))
            fail($sformatf("Q%0d lane %0d overflows", slice, lane));
        end
      end

      // QUEUE BEHIND THE LAST SLICE
      for (int lane = 0; lane < 2; lane++) begin
        if (final_pop[lane])
          void'(final_queue[lane].pop_front());
        if (slice_out_valid[3][lane])
          final_queue[lane].push_back(to_out_row(slice_out_row[3][lane]));
        if (final_queue[lane].size() > QUEUE_DEPTH)
          fail($sformatf("Q4 lane %0d overflows", lane));
      end

      // QUEUE HEADS AND SPACE
      for (int slice = 0; slice < 4; slice++) begin
        for (int lane = 0; lane < 2; lane++) begin
          slice_in_valid[slice][lane] <= slice_queue[slice][lane].size() > 0;
          if (slice_queue[slice][lane].size() > 0)
            slice_in_row[slice][lane] <= slice_queue[slice][lane][0];
          if (slice < 3)
            slice_out_space[slice][lane] <= slice_queue[slice + 1][lane].size() <= slice_queue_depth(slice + 1) - 3;
          else
            slice_out_space[slice][lane] <= final_queue[lane].size() <= QUEUE_DEPTH - 3;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        reorder_in_valid[lane] <= final_queue[lane].size() > 0;
        if (final_queue[lane].size() > 0)
          reorder_in_row[lane] <= final_queue[lane][0];
      end

      // DROP TAG CHAINS
      for (int slice = 0; slice < 4; slice++) begin
        drop_chain_valid[slice][0] <= slice_drop_valid[slice];
        drop_chain_tag[slice][0]   <= slice_drop_tag[slice];
        for (int stage = 1; stage < 4; stage++) begin
          drop_chain_valid[slice][stage] <= drop_chain_valid[slice][stage - 1];
          drop_chain_tag[slice][stage]   <= drop_chain_tag[slice][stage - 1];
        end
      end

      // EGRESS QUEUE AND PORT REGISTER
      if (m_axis_tvalid && m_axis_tready) begin
        stat_rows_emitted += longint'(m_axis_tkeep[0]) + longint'(m_axis_tkeep[8]);
        stat_beats_emitted++;
        if (m_axis_tkeep != '0) begin
          if (first_emit_cycle < 0)
            first_emit_cycle = cycle;
          last_emit_cycle = cycle;
        end
      end
      if (!m_axis_tvalid || m_axis_tready) begin
        m_axis_tvalid <= egress_queue.size() > 0;
        if (egress_queue.size() > 0) begin
          m_axis_tdata <= egress_queue[0].data;
          m_axis_tkeep <= egress_queue[0].keep;
          m_axis_tlast <= egress_queue[0].last;
          void'(egress_queue.pop_front());
        end
      end
      if (beat_valid)
        egress_queue.push_back(beat);
      if (egress_queue.size() > EGRESS_DEPTH)
        fail("EQ overflows");
      beat_space <= egress_queue.size() <= EGRESS_DEPTH - 4;

      // PORT REGISTER AND SKID BUFFER
      if (pop_skid)
        void'(skid.pop_front());
      if (port_valid)
        skid.push_back(port_beat);
      if (skid.size() > 3)
        fail("skid buffer overflows");
      port_valid <= s_axis_tvalid && s_axis_tready;
      if (s_axis_tvalid && s_axis_tready) begin
        port_beat <= {s_axis_tdata, s_axis_tkeep, s_axis_tuser, s_axis_tlast};
        beats_accepted <= beats_accepted + 32'd1;
      end
      s_axis_tready <= skid.size() + int'(s_axis_tvalid && s_axis_tready) <= 2;

      // RING WRITES
      while (pending_writes.size() > 0) begin
        case (pending_writes[0].address)
          11'h001: rows_accepted  <= pending_writes[0].data;
          11'h002: beats_accepted <= pending_writes[0].data;
          default: ;
        endcase
        void'(pending_writes.pop_front());
      end

      cycle <= cycle + 1;
    end
  end

  initial begin
    if ($bits(row_t) != ROW_W || $bits(out_row_t) != OUT_W)
      $fatal(1, "sjf_model: row layout differs from sjf_pkg");
    stat_rows_accepted = 0;
    stat_keys_accepted = 0;
    stat_rows_emitted  = 0;
    stat_beats_emitted = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    first_emit_cycle   = -1;
    last_emit_cycle    = -1;
    max_in_flight      = 0;
    violations         = 0;
  end

endmodule
