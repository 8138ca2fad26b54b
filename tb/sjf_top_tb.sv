`timescale 1ns/1ps

module sjf_top_tb;

  import sjf_pkg::*;

  // RUN SETTINGS
  string test_name   = "workload";
  int    seed        = 1;
  real   period_ns   = 0.909;
  real   watchdog_ns = 60000.0;

  // Core reset reaches the ports within 49 ns of the pin (ring handshake and reset pipeline),
  // ring reset within three ring cycles. Port checks start after these margins.
  localparam real CORE_RESET_REACH_NS = 50.0;
  localparam real RING_RESET_REACH_NS = 40.0;
  localparam real CORE_RESET_MIN_NS   = 60.0;
  localparam real RING_RESET_MIN_NS   = 50.0;
  localparam int  READY_AFTER_CORE    = 20;    // core cycles from rst_core_n rising to s_axis_tready
  localparam int  READY_AFTER_RING    = 8;     // ring cycles from the last reset rising to ring_in_ready

  // In test mode the pins act without synchronizers. The core ports close within the reset pipeline,
  // ring_out_valid within two ring edges (output FIFO and port register), and ring_in_ready rises at the
  // first ring edge after release, with one more ring cycle allowed for the sampling of the pin.
  localparam real SCAN_RESET_REACH_NS = 20.0;
  localparam int  READY_AFTER_RING_SCAN = 2;

  // RING EXPECTATION KINDS
  localparam int RING_EXACT = 0;
  localparam int RING_MODEL = 1;
  localparam int RING_RANGE = 2;
  localparam int RING_FRAME = 3;

  // RING WORD TIMING
  localparam int TIMING_NONE  = 0;
  localparam int TIMING_PROBE = 1;   // counter read that measures the ring latency to its node
  localparam int TIMING_WRITE = 2;   // write given to the model in the cycle that the node performs it

  // EGRESS READY PATTERNS
  localparam int EGRESS_OPEN   = 0;
  localparam int EGRESS_HOLD   = 1;
  localparam int EGRESS_RANDOM = 2;

  // SLICE REGISTER ADDRESSES
  localparam int MODE            = 'h000;
  localparam int STATUS          = 'h001;
  localparam int BLOOM_SEED0     = 'h002;
  localparam int BLOOM_SEED1     = 'h003;
  localparam int KEYSET_SEED     = 'h004;
  localparam int ROWS_PROBED     = 'h008;
  localparam int ROWS_DROPPED    = 'h009;
  localparam int CONFLICT_CYCLES = 'h00A;
  localparam int DISP0           = 'h010;

  // TOP AND REORDER REGISTER ADDRESSES
  localparam int NODE_STATUS     = 'h000;
  localparam int ROWS_ACCEPTED   = 'h001;
  localparam int BEATS_ACCEPTED  = 'h002;
  localparam int ROWS_EMITTED    = 'h001;
  localparam int BEATS_EMITTED   = 'h002;
  localparam int ROWS_RETIRED    = 'h003;

  localparam int NODE_TOP     = 0;
  localparam int NODE_REORDER = 5;

  localparam logic [3:0] BLOOM_EN  = 4'b0100;
  localparam logic [3:0] KEYSET_EN = 4'b1000;

  // TYPES
  typedef struct {
    logic [319:0] data;
    logic [39:0]  keep;
    logic         user;
    logic         last;
    int           gap;        // idle cycles before the beat
  } beat_t;

  typedef struct packed {
    logic         present;
    logic [31:0]  id;
    logic [127:0] keys;       // key k in [32k +: 32]
    logic [3:0]   key_valid;
  } row_t;

  typedef struct {
    logic [47:0] word;
    bit          fixed;       // expected data given by the caller
    logic [31:0] value;
    logic [31:0] mask;
    bit          keep_result;
    int          id;
    int          timing;
  } ring_request_t;

  typedef struct {
    logic [47:0] word;
    logic [47:0] expected;
    logic [31:0] mask;
    int          kind;
    logic [31:0] low;
    bit          lossy;
    bit          keep_result;
    int          id;
    int          timing;
  } ring_pending_t;

  typedef struct {
    longint      cycle;
    int          node;
    int          address;
    logic [31:0] data;
  } timed_write_t;

  // PORTS
  logic         clk_core      = 1'b0;
  logic         clk_ring      = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         rst_ring_n    = 1'b0;
  logic [319:0] s_axis_tdata  = '0;
  logic [39:0]  s_axis_tkeep  = '0;
  logic         s_axis_tuser  = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         scan_mode_pin = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [47:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [7:0]   scan_out;
  logic         scan_ring_out;

  // DESIGN UNDER TEST
  sjf_top dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode_pin),
    .scan_in        (8'b0),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  // REFERENCE MODEL
  // The model runs one core cycle behind the design. Its reset is released in the cycle in which the
  // design first raises s_axis_tready (design cycle 1), so model cycle n falls in design cycle n+1.
  // In cycle mode it sees the design's inputs one cycle late and is compared with the design's outputs
  // registered once. In content mode it is fed the beats that the design took, at its own pace, and
  // only the stream of records and frame ends is compared.
  logic         model_rst = 1'b1;
  logic [319:0] late_s_tdata  = '0;
  logic [39:0]  late_s_tkeep  = '0;
  logic         late_s_tuser  = 1'b0;
  logic         late_s_tlast  = 1'b0;
  logic         late_s_tvalid = 1'b0;
  logic         late_m_tready = 1'b0;
  logic [319:0] feed_tdata    = '0;
  logic [39:0]  feed_tkeep    = '0;
  logic         feed_tuser    = 1'b0;
  logic         feed_tlast    = 1'b0;
  logic         feed_tvalid   = 1'b0;
  bit           content_mode  = 1'b0;
  logic         model_s_tready;
  logic [127:0] model_m_tdata;
  logic [15:0]  model_m_tkeep;
  logic         model_m_tlast;
  logic         model_m_tvalid;

  sjf_model model (
    .clk           (clk_core),
    .rst           (model_rst),
    .s_axis_tdata  (content_mode ? feed_tdata  : late_s_tdata),
    .s_axis_tkeep  (content_mode ? feed_tkeep  : late_s_tkeep),
    .s_axis_tuser  (content_mode ? feed_tuser  : late_s_tuser),
    .s_axis_tlast  (content_mode ? feed_tlast  : late_s_tlast),
    .s_axis_tvalid (content_mode ? feed_tvalid : late_s_tvalid),
    .s_axis_tready (model_s_tready),
    .m_axis_tdata  (model_m_tdata),
    .m_axis_tkeep  (model_m_tkeep),
    .m_axis_tlast  (model_m_tlast),
    .m_axis_tvalid (model_m_tvalid),
    .m_axis_tready (content_mode ? 1'b1 : late_m_tready)
  );

  logic         late_d_tready = 1'b0;
  logic         late_d_tvalid = 1'b0;
  logic [127:0] late_d_tdata  = '0;
  logic [15:0]  late_d_tkeep  = '0;
  logic         late_d_tlast  = 1'b0;

  always @(posedge clk_core) begin
    late_s_tdata  <= s_axis_tdata;
    late_s_tkeep  <= s_axis_tkeep;
    late_s_tuser  <= s_axis_tuser;
    late_s_tlast  <= s_axis_tlast;
    late_s_tvalid <= s_axis_tvalid;
    late_m_tready <= m_axis_tready;
    late_d_tready <= s_axis_tready;
    late_d_tvalid <= m_axis_tvalid;
    late_d_tdata  <= m_axis_tdata;
    late_d_tkeep  <= m_axis_tkeep;
    late_d_tlast  <= m_axis_tlast;
  end

  // BENCH STATE
  int          errors = 0;
  longint      cycle = 0;             // core cycles since time 0
  longint      model_cycle = 0;
  bit          aligned = 1'b0;
  int          wait_ready_cycles = 0;
  bit          first_beat_pending = 1'b0;
  bit          first_beat_taken = 1'b0;

  // ingress
  beat_t       in_queue [$];
  beat_t       in_beat;
  bit          in_taken = 1'b0;
  longint      beats_accepted = 0;
  longint      seqs_accepted = 0;
  longint      probe_rows_accepted = 0;
  longint      build_beats_accepted = 0;
  longint      build_first_cycle = -1;        // cycles of the first and last build beat taken
  longint      build_last_cycle = -1;
  longint      frames_sent = 0;
  logic [31:0] next_row_id = 32'h0100_0000;

  // egress
  int          egress_mode = EGRESS_OPEN;
  int          egress_percent = 100;
  longint      frames_out = 0;
  longint      records_out = 0;
  longint      beats_out = 0;
  longint      row_frame [logic [31:0]];      // rows sent and not yet seen, with their frame
  logic [31:0] slot_expect [logic [31:0]];
  bit          must_drop [logic [31:0]];
  bit          all_survive = 1'b0;
  bit          last_id_valid = 1'b0;
  logic [31:0] last_id = '0;
  bit          hold_valid = 1'b0;
  logic [144:0] hold_beat = '0;

  // content mode
  beat_t       feed_queue [$];
  bit          feed_taken = 1'b0;
  logic [64:0] design_tokens [$];             // {frame end, record}
  logic [64:0] model_tokens [$];
  longint      tokens_matched = 0;

  // ring
  ring_request_t ring_send_queue [$];
  ring_pending_t ring_wait_queue [$];
  bit            ring_taken = 1'b0;
  ring_request_t ring_current;
  int            ring_next_id = 1;
  logic [31:0]   ring_result [int];
  longint        ring_words_out = 0;
  longint        ring_words_lost = 0;
  bit            core_quiet = 1'b1;
  logic [31:0]   image [1:4][0:31];
  bit            clear_busy [1:4];
  ring_request_t model_writes [$];
  int            ring_ready_wait = 0;
  bit            ring_ready_seen = 1'b0;
  bit            ring_first_pending = 1'b0;
  bit            ring_first_taken = 1'b0;

  // ring latency, in core cycles from the ring edge that takes a word to the cycle of its access
  real           core_high_ns = 0.455;
  longint        ring_base [int];             // by request id
  longint        ring_latency [1:4];
  int            history_node = -1;
  logic [31:0]   counter_history [longint];   // model ROWS_PROBED of history_node, by bench cycle
  timed_write_t  timed_writes [$];

  // resets
  realtime     core_fall_time = 0.0;
  realtime     ring_fall_time = 0.0;
  bit          powered_up = 1'b0;

  // ERRORS
  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic real core_reach_ns();
    return scan_mode_pin ? SCAN_RESET_REACH_NS : CORE_RESET_REACH_NS;
  endfunction

  function automatic real ring_reach_ns();
    return scan_mode_pin ? SCAN_RESET_REACH_NS : RING_RESET_REACH_NS;
  endfunction

  function automatic int ring_ready_limit();
    return scan_mode_pin ? READY_AFTER_RING_SCAN : READY_AFTER_RING;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && model.total_violations() == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors, %0d model violations", errors, model.total_violations());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // HASH OF THE SLICES
  function automatic logic [31:0] rotl(input logic [31:0] x, input int amount);
    return (x << amount) | (x >> (32 - amount));
  endfunction

  function automatic logic [31:0] key_hash(input logic [31:0] key, input logic [31:0] seed);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    a = key ^ seed;
    b = a ^ (~rotl(a, 5) & rotl(a, 13));
    c = b ^ rotl(b, 7) ^ rotl(b, 19);
    d = c ^ (~rotl(c, 11) & rotl(c, 23));
    return d ^ rotl(d, 3) ^ rotl(d, 17);
  endfunction

  function automatic logic [7:0] disp_entry(input int slice, input int bucket);
    return image[slice + 1][DISP0 + bucket / 4][8 * (bucket % 4) +: 8];
  endfunction

  function automatic logic [7:0] keyset_slot(input int slice, input logic [31:0] key);
    logic [31:0] h3;
    h3 = key_hash(key, image[slice + 1][KEYSET_SEED]);
    return h3[13:6] ^ disp_entry(slice, int'(h3[5:0]));
  endfunction

  // Hash-and-displace: the largest buckets first, each at the first displacement whose slots are free.
  // Returns 0 when two keys share bucket and base slot, so the caller must take another seed.
  function automatic bit place_keys(input logic [31:0] keys [$], input logic [31:0] keyset_seed,
                                    output logic [7:0] disp [64]);
    bit          used [256];
    bit          trial [256];
    int          count [64];
    int          bucket_of [$];
    logic [7:0]  base_of [$];
    logic [31:0] h3;
    int          best;
    bit          done [64];
    bit          fits;
    int          offset;

    for (int slot = 0; slot < 256; slot++)
      used[slot] = 1'b0;
    for (int bucket = 0; bucket < 64; bucket++) begin
      count[bucket] = 0;
      done[bucket]  = 1'b0;
      disp[bucket]  = 8'd0;
    end
    foreach (keys[index]) begin
      h3 = key_hash(keys[index], keyset_seed);
      bucket_of.push_back(int'(h3[5:0]));
      base_of.push_back(h3[13:6]);
      count[h3[5:0]]++;
    end

    offset = $urandom_range(255);
    for (int round = 0; round < 64; round++) begin
      best = -1;
      for (int bucket = 0; bucket < 64; bucket++)
        if (!done[bucket] && count[bucket] > 0 && (best < 0 || count[bucket] > count[best]))
          best = bucket;
      if (best < 0)
        break;
      done[best] = 1'b1;
      fits = 1'b0;
      for (int step = 0; step < 256 && !fits; step++) begin
        logic [7:0] candidate;
        candidate = 8'(step + offset);
        fits = 1'b1;
        for (int slot = 0; slot < 256; slot++)
          trial[slot] = 1'b0;
        foreach (keys[index]) begin
          if (bucket_of[index] == best) begin
            if (used[base_of[index] ^ candidate] || trial[base_of[index] ^ candidate])
              fits = 1'b0;
            trial[base_of[index] ^ candidate] = 1'b1;
          end
        end
        if (fits) begin
          disp[best] = candidate;
          for (int slot = 0; slot < 256; slot++)
            if (trial[slot])
              used[slot] = 1'b1;
        end
      end
      if (!fits)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // BEATS
  function automatic logic [3:0] absent_keep();
    logic [3:0] pattern;
    pattern = 4'($urandom_range(14));
    return pattern;
  endfunction

  function automatic row_t probe_row(input logic [127:0] keys, input logic [3:0] key_valid);
    row_t row;
    row.present   = 1'b1;
    row.id        = next_row_id;
    row.keys      = keys;
    row.key_valid = key_valid;
    next_row_id   = next_row_id + 32'd1;
    return row;
  endfunction

  function automatic row_t no_row();
    row_t row;
    row.present   = 1'b0;
    row.id        = $urandom();
    row.keys      = {$urandom(), $urandom(), $urandom(), $urandom()};
    row.key_valid = 4'($urandom_range(15));
    return row;
  endfunction

  function automatic beat_t probe_beat(input row_t row0, input row_t row1, input bit last, input int gap);
    beat_t beat;
    row_t  rows [2];
    rows[0]   = row0;
    rows[1]   = row1;
    // argument order is free, so the older ID goes to row 0
    if (row0.present && row1.present && row0.id > row1.id) begin
      rows[0].id = row1.id;
      rows[1].id = row0.id;
    end
    beat.user = 1'b0;
    beat.last = last;
    beat.gap  = gap;
    for (int index = 0; index < 2; index++) begin
      beat.data[160 * index +: 160] = {rows[index].keys, rows[index].id};
      beat.keep[20 * index +: 4]    = rows[index].present ? 4'hF : absent_keep();
      for (int key = 0; key < 4; key++)
        beat.keep[20 * index + 4 + 4 * key +: 4] = rows[index].key_valid[key] ? 4'hF : absent_keep();
    end
    return beat;
  endfunction

  function automatic beat_t build_beat(input logic [127:0] keys, input logic [3:0] present, input bit last,
                                       input int gap);
    beat_t beat;
    beat.user = 1'b1;
    beat.last = last;
    beat.gap  = gap;
    beat.data = {160'b0, keys, $urandom()};
    beat.keep = {20'b0, 16'b0, 4'hF};
    for (int key = 0; key < 4; key++)
      beat.keep[4 + 4 * key +: 4] = present[key] ? 4'hF : absent_keep();
    return beat;
  endfunction

  function automatic beat_t end_marker(input int gap);
    return probe_beat(no_row(), no_row(), 1'b1, gap);
  endfunction

  function automatic beat_t null_beat(input int gap);
    return probe_beat(no_row(), no_row(), 1'b0, gap);
  endfunction

  function automatic void send(input beat_t beat);
    in_queue.push_back(beat);
  endfunction

  // INGRESS BOOKKEEPING
  function automatic void note_accept(input beat_t beat);
    logic [1:0] present;
    int         rows;
    beats_accepted++;
    present[0] = &beat.keep[3:0];
    present[1] = &beat.keep[23:20];
    if (beat.user) begin
      rows = 2;
      build_beats_accepted++;
      if (build_first_cycle < 0)
        build_first_cycle = cycle;
      build_last_cycle = cycle;
    end else begin
      rows = int'(present[0]) + int'(present[1]);
      probe_rows_accepted += rows;
      for (int index = 0; index < 2; index++)
        if (present[index])
          row_frame[beat.data[160 * index +: 32]] = frames_sent;
      if (rows == 0 && beat.last)
        rows = 1;
    end
    seqs_accepted += rows;
    if (beat.last)
      frames_sent++;
    if (content_mode)
      feed_queue.push_back(beat);
  endfunction

  // OWN EGRESS CHECKS
  function automatic void note_record(input logic [63:0] record);
    logic [31:0] id;
    logic [31:0] oldest;
    id = record[31:0];
    records_out++;
    if (!row_frame.exists(id)) begin
      fail($sformatf("record of row %08x that was never sent or was sent already", id));
      return;
    end
    if (row_frame[id] != frames_out)
      fail($sformatf("row %08x of frame %0d leaves in frame %0d", id, row_frame[id], frames_out));
    if (last_id_valid && id <= last_id)
      fail($sformatf("row %08x leaves after row %08x", id, last_id));
    if (all_survive) begin
      void'(row_frame.first(oldest));
      if (oldest != id)
        fail($sformatf("row %08x is missing before row %08x", oldest, id));
    end
    if (must_drop.exists(id))
      fail($sformatf("row %08x should have been dropped", id));
    if (slot_expect.exists(id) && slot_expect[id] != record[63:32])
      fail($sformatf("row %08x slots %08x, expected %08x", id, record[63:32], slot_expect[id]));
    last_id_valid = 1'b1;
    last_id = id;
    row_frame.delete(id);
  endfunction

  function automatic void note_output(input logic [127:0] data, input logic [15:0] keep, input logic last);
    beats_out++;
    if (keep != 16'h0000 && keep != 16'h00FF && keep != 16'hFFFF)
      fail($sformatf("m_axis_tkeep %04x", keep));
    if (keep == 16'h0000 && !last)
      fail("empty beat without tlast");
    for (int index = 0; index < 2; index++) begin
      if (keep[8 * index]) begin
        note_record(data[64 * index +: 64]);
        if (content_mode)
          design_tokens.push_back({1'b0, data[64 * index +: 64]});
      end
    end
    if (last) begin
      frames_out++;
      if (frames_out > frames_sent)
        fail("tlast of a frame that has not ended at the input");
      if (content_mode)
        design_tokens.push_back({1'b1, 64'b0});
    end
  endfunction

  function automatic void match_tokens();
    while (design_tokens.size() > 0 && model_tokens.size() > 0) begin
      if (design_tokens[0] != model_tokens[0])
        fail($sformatf("output %0d: design %s %016x, model %s %016x", tokens_matched,
                       design_tokens[0][64] ? "frame end" : "record", design_tokens[0][63:0],
                       model_tokens[0][64] ? "frame end" : "record", model_tokens[0][63:0]));
      void'(design_tokens.pop_front());
      void'(model_tokens.pop_front());
      tokens_matched++;
    end
  endfunction

  // ALIGNMENT AFTER A CORE RESET
  task automatic apply_model_writes();
    while (model_writes.size() > 0) begin
      model.write_reg(int'(model_writes[0].word[45:43]), int'(model_writes[0].word[42:32]),
                      model_writes[0].word[31:0]);
      void'(model_writes.pop_front());
    end
  endtask

  task automatic track_core_reset();
    if (!rst_core_n) begin
      model_rst = 1'b1;
      aligned = 1'b0;
      wait_ready_cycles = 0;
      if ($realtime - core_fall_time >= core_reach_ns()) begin
        if (s_axis_tready)
          fail("s_axis_tready high during core reset");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high during core reset");
      end
    end else if (!aligned) begin
      if (m_axis_tvalid)
        fail("m_axis_tvalid high before the core has left reset");
      if (s_axis_tready) begin
        aligned = 1'b1;
        model_rst = 1'b0;
        model_cycle = 0;
        frames_out = frames_sent;
        row_frame.delete();
        hold_valid = 1'b0;
        feed_queue.delete();
        feed_tvalid = 1'b0;
        feed_taken = 1'b0;
        design_tokens.delete();
        model_tokens.delete();
        apply_model_writes();
      end else begin
        wait_ready_cycles++;
        if (wait_ready_cycles == READY_AFTER_CORE + 1)
          fail($sformatf("s_axis_tready still low %0d core cycles after reset", READY_AFTER_CORE));
      end
    end else begin
      model_cycle++;
    end
  endtask

  // CYCLE COMPARISON
  function automatic void compare_model();
    if (!aligned || content_mode || model_cycle < 1)
      return;
    if (late_d_tready !== model_s_tready)
      fail($sformatf("s_axis_tready %b, model %b", late_d_tready, model_s_tready));
    if (late_d_tvalid !== model_m_tvalid)
      fail($sformatf("m_axis_tvalid %b, model %b", late_d_tvalid, model_m_tvalid));
    else if (late_d_tvalid &&
             {late_d_tdata, late_d_tkeep, late_d_tlast} !== {model_m_tdata, model_m_tkeep, model_m_tlast})
      fail($sformatf("m_axis beat %032x keep %04x last %b, model %032x keep %04x last %b",
                     late_d_tdata, late_d_tkeep, late_d_tlast, model_m_tdata, model_m_tkeep, model_m_tlast));
  endfunction

  // EGRESS DRIVER
  function automatic void drive_egress();
    case (egress_mode)
      EGRESS_OPEN: m_axis_tready = 1'b1;
      EGRESS_HOLD: m_axis_tready = 1'b0;
      default:     m_axis_tready = $urandom_range(99) < egress_percent;
    endcase
    if (!aligned) begin
      hold_valid = 1'b0;
      return;
    end
    if (hold_valid && (!m_axis_tvalid || {m_axis_tdata, m_axis_tkeep, m_axis_tlast} != hold_beat))
      fail("m_axis beat changed before its transfer");
    hold_valid = m_axis_tvalid && !m_axis_tready;
    hold_beat  = {m_axis_tdata, m_axis_tkeep, m_axis_tlast};
    if (m_axis_tvalid && m_axis_tready)
      note_output(m_axis_tdata, m_axis_tkeep, m_axis_tlast);
    if (content_mode && model_m_tvalid && !model_rst) begin
      for (int index = 0; index < 2; index++)
        if (model_m_tkeep[8 * index])
          model_tokens.push_back({1'b0, model_m_tdata[64 * index +: 64]});
      if (model_m_tlast)
        model_tokens.push_back({1'b1, 64'b0});
    end
    if (content_mode)
      match_tokens();
  endfunction

  // INGRESS DRIVER
  function automatic void drive_ingress();
    if (in_taken) begin
      s_axis_tvalid = 1'b0;
      in_taken = 1'b0;
    end
    if (!s_axis_tvalid && in_queue.size() > 0) begin
      if (in_queue[0].gap > 0) begin
        in_queue[0].gap--;
      end else begin
        in_beat = in_queue.pop_front();
        s_axis_tdata  = in_beat.data;
        s_axis_tkeep  = in_beat.keep;
        s_axis_tuser  = in_beat.user;
        s_axis_tlast  = in_beat.last;
        s_axis_tvalid = 1'b1;
      end
    end
    in_taken = s_axis_tvalid && s_axis_tready;
    if (in_taken)
      note_accept(in_beat);
  endfunction

  function automatic void flush_ingress();
    in_queue.delete();
    s_axis_tvalid = 1'b0;
    in_taken = 1'b0;
  endfunction

  // MODEL FEED IN CONTENT MODE
  function automatic void drive_feed();
    if (!content_mode)
      return;
    if (feed_taken) begin
      feed_tvalid = 1'b0;
      feed_taken = 1'b0;
    end
    if (!feed_tvalid && feed_queue.size() > 0) begin
      feed_tdata  = feed_queue[0].data;
      feed_tkeep  = feed_queue[0].keep;
      feed_tuser  = feed_queue[0].user;
      feed_tlast  = feed_queue[0].last;
      feed_tvalid = 1'b1;
      void'(feed_queue.pop_front());
    end
    feed_taken = feed_tvalid && model_s_tready && !model_rst;
  endfunction

  // TIMED MODEL WRITES
  // A write given to the model during bench cycle n acts as a write that the design performs in cycle
  // n-1, because the model runs one cycle behind.
  task automatic apply_timed_writes();
    while (timed_writes.size() > 0 && timed_writes[0].cycle <= cycle) begin
      if (timed_writes[0].cycle < cycle || !aligned || content_mode)
        fail($sformatf("timed write to node %0d address %03x missed its cycle %0d", timed_writes[0].node,
                       timed_writes[0].address, timed_writes[0].cycle));
      model.write_reg(timed_writes[0].node, timed_writes[0].address, timed_writes[0].data);
      void'(timed_writes.pop_front());
    end
  endtask

  // CORE CYCLE
  // Inputs change and outputs are sampled at the falling edge, half a cycle from the design's edge.
  always @(negedge clk_core) begin
    cycle++;
    compare_model();
    track_core_reset();
    drive_egress();
    drive_ingress();
    drive_feed();
    if (first_beat_pending && aligned) begin
      first_beat_pending = 1'b0;
      first_beat_taken = in_taken;
    end
    if (history_node > 0)
      counter_history[cycle] = model.read_reg(history_node, ROWS_PROBED);
    apply_timed_writes();
  end

  // RING EXPECTATIONS
  function automatic void image_reset();
    for (int node = 1; node <= 4; node++) begin
      for (int address = 0; address < 32; address++)
        image[node][address] = 32'b0;
      clear_busy[node] = 1'b1;
    end
  endfunction

  function automatic bit is_counter(input int node, input int address);
    if (node == NODE_TOP)
      return address == ROWS_ACCEPTED || address == BEATS_ACCEPTED;
    if (node == NODE_REORDER)
      return address >= ROWS_EMITTED && address <= ROWS_RETIRED;
    return address >= ROWS_PROBED && address <= CONFLICT_CYCLES;
  endfunction

  function automatic bit is_setting(input int node, input int address);
    return node >= 1 && node <= 4 &&
           (address == MODE || (address >= BLOOM_SEED0 && address <= KEYSET_SEED) ||
            (address >= DISP0 && address < DISP0 + 16));
  endfunction

  task automatic read_expectation(input int node, input int address, input bit lossy,
                                  inout ring_pending_t pending);
    pending.kind  = RING_EXACT;
    pending.mask  = 32'hFFFF_FFFF;
    pending.low   = 32'b0;
    pending.expected[31:0] = 32'b0;
    if (is_setting(node, address)) begin
      pending.expected[31:0] = image[node][address];
      if (address == MODE && clear_busy[node])
        pending.mask = 32'hFFFF_FFEF;
    end else if (is_counter(node, address)) begin
      pending.kind = lossy ? RING_FRAME : RING_RANGE;
      pending.low  = aligned ? model.read_reg(node, address) : 32'b0;
    end else if (address == STATUS && node >= 1 && node <= 4) begin
      pending.kind = (core_quiet && !clear_busy[node] && !lossy) ? RING_MODEL : RING_FRAME;
    end else if (address == NODE_STATUS && (node == NODE_TOP || node == NODE_REORDER)) begin
      pending.kind = (core_quiet && !lossy) ? RING_MODEL : RING_FRAME;
    end
  endtask

  task automatic timed_model_write(input int node, input int address, input logic [31:0] data);
    timed_write_t write;
    longint       base;
    base = core_cycle_after($realtime + 5.0);
    if (node < 1 || node > 4 || base < 0 || ring_latency[node] < 0) begin
      fail($sformatf("timed write to node %0d without a known ring latency", node));
      return;
    end
    write.cycle   = base + ring_latency[node] + 1;
    write.node    = node;
    write.address = address;
    write.data    = data;
    timed_writes.push_back(write);
  endtask

  task automatic model_write(input int node, input int address, input logic [31:0] data);
    ring_request_t request;
    if (aligned) begin
      model.write_reg(node, address, data);
    end else begin
      request.word = {1'b1, 1'b0, 3'(node), 11'(address), data};
      model_writes.push_back(request);
    end
  endtask

  // Bench cycle at whose falling edge the first core edge after a ring edge at edge_time has passed.
  // Returns -1 when the two edges are within 3 ps, where the order in which they act is not certain.
  function automatic longint core_cycle_after(input realtime edge_time);
    longint edge_ps;
    longint period_ps;
    longint low_ps;
    longint phase;
    edge_ps   = longint'(edge_time * 1000.0);
    period_ps = longint'(period_ns * 1000.0);
    low_ps    = period_ps - longint'(core_high_ns * 1000.0);
    phase     = (edge_ps - low_ps) % period_ps;
    if (phase < 3 || phase > period_ps - 3)
      return -1;
    return (edge_ps - low_ps) / period_ps + 2;
  endfunction

  // A word taken while either reset pin is low can be lost, so its effect is not recorded and its data
  // is checked only when the bench knows it exactly.
  task automatic ring_launch(input ring_request_t request);
    ring_pending_t pending;
    logic          write;
    logic          done;
    int            hop;
    int            address;
    logic [31:0]   data;

    write   = request.word[RING_WRITE];
    done    = request.word[RING_DONE];
    hop     = int'(request.word[RING_HOP +: 3]);
    address = int'(request.word[RING_ADDR +: 11]);
    data    = request.word[RING_DATA +: 32];

    pending.word        = request.word;
    pending.lossy       = !rst_core_n || !rst_ring_n;
    pending.keep_result = request.keep_result;
    pending.id          = request.id;
    pending.timing      = request.timing;
    pending.kind        = RING_EXACT;
    pending.mask        = 32'hFFFF_FFFF;
    pending.low         = 32'b0;

    if (done) begin
      pending.expected = request.word;
    end else if (hop > 5) begin
      pending.expected = request.word;
      pending.expected[RING_HOP +: 3] = 3'(hop - 6);
    end else begin
      pending.expected = {write, 1'b1, 3'b000, 11'(address), data};
      if (write) begin
        if (!pending.lossy) begin
          if (is_setting(hop, address)) begin
            if (address == MODE) begin
              image[hop][MODE] = {28'b0, data[3:0]};
              if (data[4])
                clear_busy[hop] = 1'b1;
            end else begin
              image[hop][address] = data;
            end
          end
          if (request.timing == TIMING_WRITE)
            timed_model_write(hop, address, data);
          else
            model_write(hop, address, data);
        end
      end else begin
        read_expectation(hop, address, pending.lossy, pending);
      end
    end

    // the ring edge that takes the word is half a ring cycle after this falling edge
    if (request.timing != TIMING_NONE)
      ring_base[request.id] = core_cycle_after($realtime + 5.0);

    if (request.fixed) begin
      pending.kind = RING_EXACT;
      pending.expected[31:0] = request.value;
      pending.mask = request.mask;
    end
    ring_wait_queue.push_back(pending);
  endtask

  function automatic bit ring_frame_matches(input ring_pending_t pending, input logic [47:0] word);
    if (word[47:32] != pending.expected[47:32])
      return 1'b0;
    if (pending.kind == RING_EXACT && (word[31:0] & pending.mask) != (pending.expected[31:0] & pending.mask))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic ring_receive(input logic [47:0] word);
    ring_pending_t pending;
    logic [31:0]   value;
    logic [31:0]   high;
    ring_words_out++;
    while (ring_wait_queue.size() > 0 && ring_wait_queue[0].lossy &&
           !ring_frame_matches(ring_wait_queue[0], word)) begin
      void'(ring_wait_queue.pop_front());
      ring_words_lost++;
    end
    if (ring_wait_queue.size() == 0) begin
      fail($sformatf("ring_out word %012x that nothing explains", word));
      return;
    end
    pending = ring_wait_queue.pop_front();
    if (word[47:32] != pending.expected[47:32]) begin
      fail($sformatf("ring_out word %012x, expected %012x (sent %012x)", word, pending.expected, pending.word));
      return;
    end
    value = word[31:0];
    case (pending.kind)
      RING_EXACT: begin
        if ((value & pending.mask) != (pending.expected[31:0] & pending.mask))
          fail($sformatf("ring read node %0d address %03x: %08x, expected %08x (mask %08x)",
                         pending.word[45:43], pending.word[42:32], value, pending.expected[31:0], pending.mask));
      end
      RING_MODEL: begin
        high = model.read_reg(int'(pending.word[45:43]), int'(pending.word[42:32]));
        if (value != high)
          fail($sformatf("ring read node %0d address %03x: %08x, model %08x",
                         pending.word[45:43], pending.word[42:32], value, high));
      end
      RING_RANGE: begin
        high = model.read_reg(int'(pending.word[45:43]), int'(pending.word[42:32]));
        if (value - pending.low > high - pending.low)
          fail($sformatf("ring read node %0d address %03x: %08x, model %08x to %08x",
                         pending.word[45:43], pending.word[42:32], value, pending.low, high));
      end
      default: ;
    endcase
    if (pending.keep_result)
      ring_result[pending.id] = value;
  endtask

  function automatic void ring_mark_lossy();
    foreach (ring_wait_queue[index]) begin
      ring_wait_queue[index].lossy = 1'b1;
      if (ring_wait_queue[index].kind != RING_EXACT)
        ring_wait_queue[index].kind = RING_FRAME;
    end
  endfunction

  // RING CYCLE
  always @(negedge clk_ring) begin
    realtime since_core;
    realtime since_ring;
    bit      blocked;

    since_core = $realtime - core_fall_time;
    since_ring = $realtime - ring_fall_time;
    blocked = (!rst_core_n && since_core >= core_reach_ns()) ||
              (!rst_ring_n && since_ring >= ring_reach_ns());
    if (blocked && ring_in_ready)
      fail("ring_in_ready high during reset");
    if (blocked && ring_out_valid)
      fail("ring_out_valid high during reset");

    // nothing is judged before the power-up reset has acted
    if (ring_out_valid && powered_up)
      ring_receive(ring_out_data);

    if (ring_taken) begin
      ring_in_valid = 1'b0;
      ring_taken = 1'b0;
    end
    if (!ring_in_valid && ring_send_queue.size() > 0) begin
      ring_current = ring_send_queue.pop_front();
      ring_in_data = ring_current.word;
      ring_in_valid = 1'b1;
    end
    ring_taken = ring_in_valid && ring_in_ready;

    if (rst_core_n && rst_ring_n && !ring_ready_seen) begin
      ring_ready_wait++;
      if (ring_in_ready) begin
        ring_ready_seen = 1'b1;
        if (ring_first_pending) begin
          ring_first_pending = 1'b0;
          ring_first_taken = ring_taken;
        end
      end else if (ring_ready_wait == ring_ready_limit() + 1) begin
        fail($sformatf("ring_in_ready still low %0d ring cycles after reset", ring_ready_limit()));
      end
    end

    if (ring_taken)
      ring_launch(ring_current);
  end

  // RESET EVENTS
  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    ring_ready_seen = 1'b0;
    ring_ready_wait = 0;
    ring_mark_lossy();
    image_reset();
  end

  always @(negedge rst_ring_n) begin
    ring_fall_time = $realtime;
    ring_ready_seen = 1'b0;
    ring_ready_wait = 0;
    ring_mark_lossy();
  end

  always @(posedge rst_core_n) ring_ready_wait = 0;
  always @(posedge rst_ring_n) ring_ready_wait = 0;

  // RING REQUESTS
  task automatic ring_request(input logic [47:0] word, input bit fixed, input logic [31:0] value,
                              input logic [31:0] mask, input bit keep_result, output int id,
                              input int timing = TIMING_NONE);
    ring_request_t request;
    request.timing      = timing;
    request.word        = word;
    request.fixed       = fixed;
    request.value       = value;
    request.mask        = mask;
    request.keep_result = keep_result;
    request.id          = ring_next_id;
    id = ring_next_id;
    ring_next_id++;
    ring_send_queue.push_back(request);
  endtask

  task automatic reg_write(input int node, input int address, input logic [31:0] data);
    int id;
    ring_request({1'b1, 1'b0, 3'(node), 11'(address), data}, 1'b0, 32'b0, 32'b0, 1'b0, id);
  endtask

  task automatic reg_read(input int node, input int address);
    int id;
    ring_request({1'b0, 1'b0, 3'(node), 11'(address), 32'b0}, 1'b0, 32'b0, 32'b0, 1'b0, id);
  endtask

  task automatic reg_read_expect(input int node, input int address, input logic [31:0] value,
                                 input logic [31:0] mask);
    int id;
    ring_request({1'b0, 1'b0, 3'(node), 11'(address), 32'b0}, 1'b1, value, mask, 1'b0, id);
  endtask

  task automatic ring_word(input logic [47:0] word);
    int id;
    ring_request(word, 1'b0, 32'b0, 32'b0, 1'b0, id);
  endtask

  task automatic ring_drain(input int limit_ring_cycles = 400);
    int waited;
    waited = 0;
    while ((ring_send_queue.size() > 0 || ring_in_valid || ring_wait_queue.size() > 0) &&
           waited < limit_ring_cycles) begin
      @(negedge clk_ring);
      waited++;
    end
    if (waited >= limit_ring_cycles) begin
      fail($sformatf("ring words still outstanding after %0d ring cycles (%0d to send, %0d on the way)",
                     limit_ring_cycles, ring_send_queue.size(), ring_wait_queue.size()));
      ring_send_queue.delete();
      ring_wait_queue.delete();
    end
  endtask

  task automatic reg_read_value(input int node, input int address, output logic [31:0] value);
    int id;
    int waited;
    ring_request({1'b0, 1'b0, 3'(node), 11'(address), 32'b0}, 1'b0, 32'b0, 32'b0, 1'b1, id);
    waited = 0;
    while (!ring_result.exists(id) && waited < 400) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_result.exists(id)) begin
      value = ring_result[id];
      ring_result.delete(id);
    end else begin
      fail($sformatf("no answer to the read of node %0d address %03x", node, address));
      value = 32'b0;
    end
  endtask

  // Ring latency to a slice, from a read of its ROWS_PROBED while probe rows reach it in most cycles. The
  // read returns the count of the cycle in which the slice performs it, and the model's count of every
  // cycle shows which one that was. Retried while the count stands still around the read.
  task automatic measure_ring_latency(input int node);
    int          id;
    int          waited;
    int          hits;
    longint      access;
    logic [31:0] value;
    ring_latency[node] = -1;
    for (int attempt = 0; attempt < 8 && ring_latency[node] < 0; attempt++) begin
      counter_history.delete();
      history_node = node;
      ring_request({1'b0, 1'b0, 3'(node), 11'(ROWS_PROBED), 32'b0}, 1'b0, 32'b0, 32'b0, 1'b1, id, TIMING_PROBE);
      waited = 0;
      while (!ring_result.exists(id) && waited < 400) begin
        @(negedge clk_ring);
        waited++;
      end
      history_node = -1;
      if (!ring_result.exists(id) || !ring_base.exists(id) || ring_base[id] < 0)
        continue;
      value = ring_result[id];
      ring_result.delete(id);
      hits = 0;
      foreach (counter_history[index])
        if (counter_history[index] == value) begin
          hits++;
          access = index - 1;
        end
      if (hits == 1)
        ring_latency[node] = access - ring_base[id];
      ring_base.delete(id);
    end
    if (ring_latency[node] < 0)
      fail($sformatf("ring latency to node %0d not found", node));
    else
      $display("ring latency to node %0d: %0d core cycles", node, ring_latency[node]);
  endtask

  task automatic timed_clear(input int slice, input logic [1:0] dim, input logic [3:0] enables);
    int          id;
    logic [31:0] data;
    data = {27'b0, 1'b1, enables | {2'b00, dim}};
    ring_request({1'b1, 1'b0, 3'(slice + 1), 11'(MODE), data}, 1'b0, 32'b0, 32'b0, 1'b0, id, TIMING_WRITE);
  endtask

  // SLICE SETTINGS
  task automatic set_mode(input int slice, input logic [1:0] dim, input logic [3:0] enables);
    reg_write(slice + 1, MODE, {28'b0, enables | {2'b00, dim}});
  endtask

  task automatic set_seeds(input int slice, input logic [31:0] seed0, input logic [31:0] seed1,
                           input logic [31:0] keyset_seed);
    reg_write(slice + 1, BLOOM_SEED0, seed0);
    reg_write(slice + 1, BLOOM_SEED1, seed1);
    reg_write(slice + 1, KEYSET_SEED, keyset_seed);
  endtask

  task automatic set_disp(input int slice, input logic [7:0] disp [64]);
    for (int word = 0; word < 16; word++)
      reg_write(slice + 1, DISP0 + word,
                {disp[4 * word + 3], disp[4 * word + 2], disp[4 * word + 1], disp[4 * word]});
  endtask

  // Waits for the end of every clear that the bench has started, in the design and in the model.
  task automatic wait_clears();
    logic [31:0] status;
    int          polls;
    for (int node = 1; node <= 4; node++) begin
      if (!clear_busy[node])
        continue;
      polls = 0;
      do begin
        reg_read_value(node, STATUS, status);
        polls++;
      end while (status[1:0] != 2'b00 && polls < 40);
      if (status[1:0] != 2'b00)
        fail($sformatf("slice %0d still clearing", node - 1));
      polls = 0;
      while (model.read_reg(node, STATUS) & 32'h3) begin
        @(negedge clk_core);
        polls++;
        if (polls > 2000) begin
          fail($sformatf("model slice %0d still clearing", node - 1));
          break;
        end
      end
      clear_busy[node] = 1'b0;
      reg_read(node, MODE);
    end
    ring_drain();
  endtask

  // TRAFFIC CONTROL
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Every beat sent, every frame closed at the output, and nothing moving for a while.
  task automatic wait_quiet(input int limit = 6000);
    int waited;
    int still;
    logic [31:0] oldest;
    waited = 0;
    still  = 0;
    while (still < 24 && waited < limit) begin
      @(negedge clk_core);
      waited++;
      if (in_queue.size() == 0 && !s_axis_tvalid && frames_out == frames_sent && !m_axis_tvalid &&
          aligned && (!content_mode || (feed_queue.size() == 0 && !feed_tvalid && !model_m_tvalid)))
        still++;
      else
        still = 0;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain: %0d beats to send, frames %0d in and %0d out",
                     in_queue.size(), frames_sent, frames_out));
    if (content_mode && (design_tokens.size() != 0 || model_tokens.size() != 0))
      fail($sformatf("outputs left over: design %0d, model %0d", design_tokens.size(), model_tokens.size()));
    if (all_survive && row_frame.size() > 0) begin
      void'(row_frame.first(oldest));
      fail($sformatf("%0d rows lost, the first %08x", row_frame.size(), oldest));
    end
    row_frame.delete();
    core_quiet = 1'b1;
  endtask

  task automatic start_traffic();
    core_quiet = 1'b0;
  endtask

  // KEY POOLS
  logic [31:0] pool [4][$];

  function automatic void fill_pool(input int dim, input int count);
    pool[dim].delete();
    repeat (count)
      pool[dim].push_back($urandom());
  endfunction

  function automatic logic [127:0] pool_keys();
    logic [127:0] keys;
    for (int dim = 0; dim < 4; dim++)
      keys[32 * dim +: 32] = pool[dim][$urandom_range(pool[dim].size() - 1)];
    return keys;
  endfunction

  function automatic logic [127:0] random_keys();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // One build beat for every pool entry, all four keys present.
  task automatic build_pools(input int gap_max);
    int count;
    logic [127:0] keys;
    count = pool[0].size();
    for (int index = 0; index < count; index++) begin
      for (int dim = 0; dim < 4; dim++)
        keys[32 * dim +: 32] = pool[dim][index];
      send(build_beat(keys, 4'hF, index == count - 1, $urandom_range(gap_max)));
    end
  endtask

  // Key-set seed and displacements for the keys, searched with the bench's own hash.
  task automatic load_keyset(input int slice, input logic [31:0] keys [$]);
    logic [7:0]  disp [64];
    logic [31:0] keyset_seed;
    int          attempts;
    attempts = 0;
    do begin
      keyset_seed = $urandom();
      attempts++;
    end while (!place_keys(keys, keyset_seed, disp) && attempts < 200);
    if (attempts >= 200)
      fail($sformatf("no key-set seed found for slice %0d", slice));
    reg_write(slice + 1, KEYSET_SEED, keyset_seed);
    set_disp(slice, disp);
  endtask

  // RESETS
  // Pulls one or both reset pins low at a random point of a core cycle, and loads a beat and a ring
  // write once the ports have closed, so both are taken in the first cycle that their port is ready.
  task automatic pulse_reset(input bit core, input bit ring, input real length_ns, input int slice_for_write,
                             input bit jitter);
    logic [31:0] data;
    bit          first_beat;
    if (jitter)
      #($urandom_range(900) / 1000.0);
    if (core)
      rst_core_n = 1'b0;
    if (ring)
      rst_ring_n = 1'b0;
    #((core ? core_reach_ns() : ring_reach_ns()) + 1.0);
    ring_send_queue.delete();
    if (!ring_taken)
      ring_in_valid = 1'b0;
    first_beat = core;
    if (core) begin
      flush_ingress();
      send(probe_beat(probe_row(random_keys(), 4'hF), probe_row(random_keys(), 4'hF), 1'b1, 0));
      first_beat_pending = 1'b1;
      first_beat_taken = 1'b0;
    end
    data = $urandom();
    reg_write(slice_for_write + 1, BLOOM_SEED1, data);
    reg_read(slice_for_write + 1, BLOOM_SEED1);
    ring_first_pending = 1'b1;
    ring_first_taken = 1'b0;
    #(length_ns - (core ? core_reach_ns() : ring_reach_ns()) - 1.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    fork
      begin
        int waited = 0;
        while (first_beat && first_beat_pending && waited < 4 * READY_AFTER_CORE) begin
          @(negedge clk_core);
          waited++;
        end
      end
      begin
        int waited = 0;
        while (ring_first_pending && waited < 4 * READY_AFTER_RING) begin
          @(negedge clk_ring);
          waited++;
        end
      end
    join
    if (first_beat && !first_beat_taken)
      fail("the beat waiting at s_axis was not taken in the first ready cycle");
    if (!ring_first_taken)
      fail("the ring write waiting at ring_in was not taken in the first ready cycle");
  endtask

  // WORKLOAD
  // Every slice filters its own dimension through its Bloom filter, and every probe key was inserted,
  // so every row survives while the banks still conflict.
  task automatic test_workload();
    longint rows_start;
    longint cycle_start;
    int     beats;
    logic [31:0] value;

    for (int slice = 0; slice < 4; slice++) begin
      set_seeds(slice, $urandom(), $urandom(), $urandom());
      set_mode(slice, 2'(slice), BLOOM_EN);
    end
    ring_drain();
    for (int dim = 0; dim < 4; dim++)
      fill_pool(dim, 256);
    start_traffic();
    build_pools(0);
    wait_quiet();
    $display("built %0d keys in each slice", pool[0].size());

    all_survive = 1'b1;
    egress_mode = EGRESS_OPEN;
    start_traffic();
    beats = 2600;
    for (int index = 0; index < beats; index++)
      send(probe_beat(probe_row(pool_keys(), 4'hF), probe_row(pool_keys(), 4'hF),
                      index % 64 == 63 || index == beats - 1, 0));
    while (probe_rows_accepted < 400)
      @(negedge clk_core);
    rows_start  = probe_rows_accepted;
    cycle_start = cycle;
    core_cycles(2000);
    if (in_queue.size() == 0)
      fail("the input ran dry inside the measuring window");
    $display("rows accepted %0d in %0d cycles", probe_rows_accepted - rows_start, cycle - cycle_start);
    $display("FIGURE rows_per_kcycle %0d", (probe_rows_accepted - rows_start) * 1000 / (cycle - cycle_start));
    wait_quiet();
    all_survive = 1'b0;

    for (int slice = 0; slice < 4; slice++) begin
      reg_read_value(slice + 1, CONFLICT_CYCLES, value);
      $display("slice %0d conflict cycles %0d", slice, value);
      reg_read(slice + 1, ROWS_PROBED);
      reg_read_expect(slice + 1, ROWS_DROPPED, 32'b0, 32'hFFFF_FFFF);
    end
    reg_read(NODE_TOP, ROWS_ACCEPTED);
    reg_read(NODE_REORDER, ROWS_EMITTED);
    ring_drain();
    $display("rows %0d in, records %0d out, frames %0d", probe_rows_accepted, records_out, frames_out);
  endtask

  // FILTER
  // Every slice filters, and in each phase another slice drops most rows, so that the drop tags of every
  // slice and lane land on every status entry, between survivors, over several laps of the sequence
  // numbers.
  task automatic test_filter();
    int          dims [4];
    logic [3:0]  enables [4];
    logic [3:0]  pattern [4];
    int          other;
    int          swap;
    int          rows_left;
    int          frame_beats;
    int          pick;
    int          miss;
    row_t        rows [2];
    logic [127:0] keys;
    logic [3:0]  key_valid;
    logic [3:0]  present;
    int          half;

    for (int slice = 0; slice < 4; slice++)
      dims[slice] = slice;
    for (int slice = 3; slice > 0; slice--) begin
      other = $urandom_range(slice);
      swap = dims[slice];
      dims[slice] = dims[other];
      dims[other] = swap;
    end
    pattern[0] = BLOOM_EN | KEYSET_EN;
    pattern[1] = BLOOM_EN;
    pattern[2] = KEYSET_EN;
    pattern[3] = BLOOM_EN | KEYSET_EN;
    swap = $urandom_range(3);

    for (int dim = 0; dim < 4; dim++)
      fill_pool(dim, 48);
    for (int slice = 0; slice < 4; slice++) begin
      reg_write(slice + 1, BLOOM_SEED0, $urandom());
      reg_write(slice + 1, BLOOM_SEED1, $urandom());
      load_keyset(slice, pool[dims[slice]]);
      set_mode(slice, 2'(dims[slice]), 4'b0000);
    end
    ring_drain();

    // build in two frames, a few keys left out
    start_traffic();
    half = pool[0].size() / 2;
    for (int index = 0; index < pool[0].size(); index++) begin
      for (int dim = 0; dim < 4; dim++)
        keys[32 * dim +: 32] = pool[dim][index];
      for (int dim = 0; dim < 4; dim++)
        present[dim] = $urandom_range(23) != 0;
      send(build_beat(keys, present, index == half - 1 || index == pool[0].size() - 1,
                      $urandom_range(3) == 0 ? $urandom_range(2) : 0));
    end
    wait_quiet();

    // probe frames of every shape, one phase per main slice
    for (int main = 0; main < 4; main++) begin
      for (int slice = 0; slice < 4; slice++) begin
        enables[slice] = pattern[(slice + main + swap) % 4];
        set_mode(slice, 2'(dims[slice]), enables[slice]);
      end
      ring_drain();
      $display("phase %0d: slice %0d drops most; bloom %b, key set %b (slices 3 to 0)", main, main,
               {enables[3][2], enables[2][2], enables[1][2], enables[0][2]},
               {enables[3][3], enables[2][3], enables[1][3], enables[0][3]});

      egress_mode = EGRESS_RANDOM;
      egress_percent = 70;
      start_traffic();
      rows_left = 2000;
      while (rows_left > 0) begin
        frame_beats = $urandom_range(1, 12);
        for (int beat = 0; beat < frame_beats; beat++) begin
          for (int index = 0; index < 2; index++) begin
            for (int dim = 0; dim < 4; dim++) begin
              miss = dim == dims[main] ? 50 : 5;
              pick = $urandom_range(99);
              keys[32 * dim +: 32] = pool[dim][$urandom_range(pool[dim].size() - 1)];
              key_valid[dim] = 1'b1;
              if (pick < miss / 3)
                key_valid[dim] = 1'b0;
              else if (pick < miss)
                keys[32 * dim +: 32] = $urandom();
            end
            rows[index] = probe_row(keys, key_valid);
          end
          pick = $urandom_range(99);
          if (pick < 5 && beat != frame_beats - 1) begin
            send(null_beat($urandom_range(1)));
            beat--;
            continue;
          end
          if (pick < 12)
            rows[0] = no_row();
          else if (pick < 19)
            rows[1] = no_row();
          else if (pick < 23 && beat == frame_beats - 1) begin
            rows[0] = no_row();
            rows[1] = no_row();
          end
          rows_left -= int'(rows[0].present) + int'(rows[1].present);
          send(probe_beat(rows[0], rows[1], beat == frame_beats - 1,
                          $urandom_range(3) == 0 ? $urandom_range(3) : 0));
        end
      end
      wait_quiet();
      for (int slice = 0; slice < 4; slice++)
        reg_read(slice + 1, ROWS_DROPPED);
      ring_drain();
    end

    for (int slice = 0; slice < 4; slice++) begin
      reg_read(slice + 1, ROWS_PROBED);
      reg_read(slice + 1, CONFLICT_CYCLES);
    end
    reg_read(NODE_TOP, ROWS_ACCEPTED);
    reg_read(NODE_TOP, BEATS_ACCEPTED);
    reg_read(NODE_REORDER, ROWS_EMITTED);
    reg_read(NODE_REORDER, ROWS_RETIRED);
    ring_drain();
    for (int slice = 0; slice < 4; slice++)
      $display("slice %0d: %0d probed, %0d dropped", slice, model.read_reg(slice + 1, ROWS_PROBED),
               model.read_reg(slice + 1, ROWS_DROPPED));
    $display("rows %0d in, records %0d out, frames %0d in and %0d out",
             probe_rows_accepted, records_out, frames_sent, frames_out);
  endtask

  // WINDOW
  // The egress is held until ingress stops taking beats. The pointer parity is set by the rows sent
  // before. Survivors leave the reorder partition in pairs, so two-row beats end the window at 256 in
  // flight, one one-row beat sent after the egress queue has filled ends it at 255 with a two-row beat
  // waiting, and one-row beats alone end it at 256 with a one-row beat waiting. A sweep then lets the
  // egress go for a few cycles at a time, so that the window is full again with the release pointer at
  // every position of the status table.
  function automatic int beat_rows(input beat_t beat);
    return int'(&beat.keep[3:0]) + int'(&beat.keep[23:20]);
  endfunction

  function automatic beat_t one_row_beat(input bit second, input bit last);
    row_t row;
    row = probe_row(random_keys(), 4'hF);
    return second ? probe_beat(no_row(), row, last, 0) : probe_beat(row, no_row(), last, 0);
  endfunction

  task automatic test_window();
    bit          seen_odd;
    bit          seen_even;
    bit          seen_255;
    bit          seen_256;
    int          low;
    int          waited;
    logic [31:0] top_status;
    logic [31:0] reorder_status;
    int          in_flight;
    int          in_flight_seen;
    bit          want_odd;
    int          shape;
    int          holds_one;
    int          holds_two;
    int          beats_sent;

    seen_odd  = 1'b0;
    seen_even = 1'b0;
    seen_255  = 1'b0;
    seen_256  = 1'b0;
    all_survive = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      want_odd = phase[0];
      shape    = phase / 2;
      egress_mode = EGRESS_OPEN;
      start_traffic();
      if (seqs_accepted % 2 != longint'(want_odd)) begin
        send(probe_beat(probe_row(random_keys(), 4'hF), no_row(), 1'b1, 0));
        wait_quiet();
        start_traffic();
      end

      egress_mode = EGRESS_HOLD;
      if (shape == 2) begin
        for (int index = 0; index < 300; index++)
          send(one_row_beat(index % 3 == 0, index % 32 == 31 || index == 299));
      end else begin
        for (int index = 0; index < 160; index++) begin
          if (shape == 1 && index == 80)
            send(probe_beat(no_row(), probe_row(random_keys(), 4'hF), 1'b0, 0));
          send(probe_beat(probe_row(random_keys(), 4'hF), probe_row(random_keys(), 4'hF), index % 32 == 31, 0));
        end
      end
      low = 0;
      waited = 0;
      while (low < 40 && waited < 3000) begin
        @(negedge clk_core);
        waited++;
        low = s_axis_tready ? 0 : low + 1;
      end

      reg_read_value(NODE_TOP, NODE_STATUS, top_status);
      reg_read_value(NODE_REORDER, NODE_STATUS, reorder_status);
      if (top_status != model.read_reg(NODE_TOP, NODE_STATUS))
        fail($sformatf("top STATUS %08x, model %08x", top_status, model.read_reg(NODE_TOP, NODE_STATUS)));
      if (reorder_status != model.read_reg(NODE_REORDER, NODE_STATUS))
        fail($sformatf("reorder STATUS %08x, model %08x", reorder_status, model.read_reg(NODE_REORDER, NODE_STATUS)));
      in_flight      = int'(9'(top_status[8:0] - reorder_status[8:0]));
      in_flight_seen = int'(9'(top_status[8:0] - top_status[17:9]));
      $display("phase %0d: next seq %0d, release pointer %0d (seen at ingress %0d), %0d in flight",
               phase, top_status[8:0], reorder_status[8:0], top_status[17:9], in_flight);
      if (in_flight > 256 || in_flight_seen > 256)
        fail("more than 256 sequence numbers in flight");
      if (in_flight_seen < 255)
        fail("the window did not fill");
      if (shape == 2 && (in_flight_seen != 256 || !s_axis_tvalid || beat_rows(in_beat) != 1))
        fail("one-row beats did not fill the window to 256 with a one-row beat waiting");
      if (top_status[9])
        seen_odd = 1'b1;
      else
        seen_even = 1'b1;
      if (in_flight_seen == 255)
        seen_255 = 1'b1;
      if (in_flight_seen == 256)
        seen_256 = 1'b1;

      egress_mode = EGRESS_RANDOM;
      egress_percent = 80;
      wait_quiet();
    end
    if (!seen_odd || !seen_even)
      fail("the window was not filled with the release pointer at both parities");
    if (!seen_255 || !seen_256)
      fail("the window did not end at both 255 and 256 in flight");

    // sweep of the release pointer with a full window
    holds_one  = 0;
    holds_two  = 0;
    beats_sent = 0;
    egress_mode = EGRESS_HOLD;
    start_traffic();
    for (int step = 0; step < 200; step++) begin
      while (in_queue.size() < 12) begin
        if ($urandom_range(1))
          send(one_row_beat($urandom_range(1), beats_sent % 20 == 19));
        else
          send(probe_beat(probe_row(random_keys(), 4'hF), probe_row(random_keys(), 4'hF), beats_sent % 20 == 19, 0));
        beats_sent++;
      end
      low = 0;
      waited = 0;
      while (low < 12 && waited < 400) begin
        @(negedge clk_core);
        waited++;
        low = s_axis_tready ? 0 : low + 1;
      end
      top_status = model.read_reg(NODE_TOP, NODE_STATUS);
      in_flight_seen = int'(9'(top_status[8:0] - top_status[17:9]));
      if (in_flight_seen > 256)
        fail("more than 256 sequence numbers in flight");
      if (in_flight_seen == 256 && s_axis_tvalid && beat_rows(in_beat) == 1)
        holds_one++;
      if (in_flight_seen == 255 && s_axis_tvalid && beat_rows(in_beat) == 2)
        holds_two++;
      egress_mode = EGRESS_OPEN;
      core_cycles($urandom_range(1, 3));
      egress_mode = EGRESS_HOLD;
    end
    send(end_marker(0));
    egress_mode = EGRESS_OPEN;
    wait_quiet();
    all_survive = 1'b0;
    $display("sweep: 200 holds, %0d at 256 with a one-row beat waiting, %0d at 255 with a two-row beat waiting",
             holds_one, holds_two);
    if (holds_one == 0 || holds_two == 0)
      fail("the sweep did not hold the window at both edges");
  endtask

  // FRAMES
  // Slice 0 keeps rows whose key 0 was inserted and drops rows whose key 0 is not valid.
  function automatic row_t frames_row(input bit survive);
    logic [127:0] keys;
    keys = random_keys();
    keys[31:0] = pool[0][$urandom_range(pool[0].size() - 1)];
    return probe_row(keys, survive ? 4'hF : 4'hE);
  endfunction

  task automatic test_frames();
    int   recipe;
    int   beats;
    logic [127:0] keys;
    int   counts [8];

    for (int dim = 0; dim < 4; dim++)
      fill_pool(dim, 32);
    set_seeds(0, $urandom(), $urandom(), $urandom());
    set_mode(0, 2'd0, BLOOM_EN);
    ring_drain();
    start_traffic();
    build_pools(0);
    wait_quiet();

    for (int index = 0; index < 8; index++)
      counts[index] = 0;
    egress_mode = EGRESS_RANDOM;
    egress_percent = 60;
    start_traffic();
    for (int frame = 0; frame < 64; frame++) begin
      recipe = $urandom_range(7);
      counts[recipe]++;
      beats = $urandom_range(1, 3);
      case (recipe)
        0: begin   // last row survives
          for (int beat = 0; beat < beats; beat++)
            send(probe_beat(frames_row($urandom_range(1)), frames_row(beat == beats - 1 || $urandom_range(1)),
                            beat == beats - 1, 0));
        end
        1: begin   // last row dropped, the row before it survives
          for (int beat = 0; beat < beats; beat++)
            send(probe_beat(frames_row(beat == beats - 1 || $urandom_range(1)),
                            frames_row(beat != beats - 1 && $urandom_range(1)), beat == beats - 1, 0));
        end
        2: begin   // last beat with one row, in either position
          for (int beat = 0; beat < beats - 1; beat++)
            send(probe_beat(frames_row(1'b1), frames_row($urandom_range(1)), 1'b0, 0));
          if ($urandom_range(1))
            send(probe_beat(frames_row($urandom_range(1)), no_row(), 1'b1, 0));
          else
            send(probe_beat(no_row(), frames_row($urandom_range(1)), 1'b1, 0));
        end
        3: begin   // build frame, new keys joining the pool
          for (int beat = 0; beat < beats; beat++) begin
            keys = random_keys();
            pool[0].push_back(keys[31:0]);
            send(build_beat(keys, 4'hF, beat == beats - 1, 0));
          end
        end
        4: begin   // rows, then an end marker
          for (int beat = 0; beat < beats; beat++)
            send(probe_beat(frames_row($urandom_range(1)), frames_row($urandom_range(1)), 1'b0, 0));
          send(end_marker(0));
        end
        5: begin   // end marker alone
          send(end_marker(0));
        end
        6: begin   // one-row frames
          for (int beat = 0; beat < beats; beat++)
            send(probe_beat(frames_row($urandom_range(3) != 0), no_row(), 1'b1, 0));
        end
        default: begin   // every row dropped, null beats inside
          for (int beat = 0; beat < beats; beat++) begin
            send(probe_beat(frames_row(1'b0), frames_row(1'b0), beat == beats - 1, 0));
            if (beat != beats - 1)
              send(null_beat(0));
          end
        end
      endcase
    end
    wait_quiet();
    $display("frames ending in a survivor %0d, a dropped row %0d, a one-row beat %0d, a build row %0d",
             counts[0], counts[1], counts[2], counts[3]);
    $display("frames ending in an end marker after rows %0d, alone %0d, one-row frames %0d, all rows dropped %0d",
             counts[4], counts[5], counts[6], counts[7]);
    $display("frames %0d in and %0d out, records %0d", frames_sent, frames_out, records_out);
  endtask

  // BUILD
  function automatic logic [31:0] bloom_hash(input int slice, input logic [31:0] key);
    return key_hash(key, image[slice + 1][BLOOM_SEED0]);
  endfunction

  task automatic test_build();
    longint      beats_start;
    longint      cycle_start;
    longint      base;
    logic [31:0] first;
    logic [31:0] candidate;
    logic [31:0] same_block [4][$];
    logic [31:0] same_bank [4][$];
    logic [127:0] keys;
    logic [31:0] built [4][$];

    for (int slice = 0; slice < 4; slice++) begin
      set_seeds(slice, $urandom(), $urandom(), $urandom());
      set_mode(slice, 2'(slice), BLOOM_EN);
    end
    ring_drain();

    // sustained build rate
    for (int dim = 0; dim < 4; dim++)
      fill_pool(dim, 600);
    start_traffic();
    base = build_beats_accepted;
    build_pools(0);
    while (build_beats_accepted - base < 100)
      @(negedge clk_core);
    beats_start = build_beats_accepted;
    cycle_start = cycle;
    while (build_beats_accepted - base < 500)
      @(negedge clk_core);
    $display("build beats %0d in %0d cycles", build_beats_accepted - beats_start, cycle - cycle_start);
    $display("FIGURE build_keys_per_kcycle %0d", (build_beats_accepted - beats_start) * 1000 / (cycle - cycle_start));
    wait_quiet();

    // every inserted key hits
    all_survive = 1'b1;
    start_traffic();
    for (int index = 0; index < 100; index++)
      send(probe_beat(probe_row(pool_keys(), 4'hF), probe_row(pool_keys(), 4'hF), index % 25 == 24, 0));
    wait_quiet();

    // back-to-back inserts into one block, then into one bank
    for (int slice = 0; slice < 4; slice++) begin
      first = $urandom();
      same_block[slice].push_back(first);
      same_block[slice].push_back(first);
      while (same_block[slice].size() < 6) begin
        candidate = $urandom();
        if (bloom_hash(slice, candidate) % 512 == bloom_hash(slice, first) % 512)
          same_block[slice].push_back(candidate);
      end
      while (same_bank[slice].size() < 6) begin
        candidate = $urandom();
        if (bloom_hash(slice, candidate) % 8 == bloom_hash(slice, first) % 8)
          same_bank[slice].push_back(candidate);
      end
      for (int index = 0; index < 6; index++) begin
        built[slice].push_back(same_block[slice][index]);
        built[slice].push_back(same_bank[slice][index]);
      end
    end
    start_traffic();
    for (int index = 0; index < 6; index++) begin
      for (int slice = 0; slice < 4; slice++)
        keys[32 * slice +: 32] = same_block[slice][index];
      send(build_beat(keys, 4'hF, 1'b0, 0));
    end
    for (int index = 0; index < 6; index++) begin
      for (int slice = 0; slice < 4; slice++)
        keys[32 * slice +: 32] = same_bank[slice][index];
      send(build_beat(keys, 4'hF, index == 5, 0));
    end
    wait_quiet();
    start_traffic();
    for (int index = 0; index < 12; index += 2) begin
      row_t rows [2];
      for (int half = 0; half < 2; half++) begin
        for (int slice = 0; slice < 4; slice++)
          keys[32 * slice +: 32] = built[slice][index + half];
        rows[half] = probe_row(keys, 4'hF);
      end
      send(probe_beat(rows[0], rows[1], index == 10, 0));
    end
    wait_quiet();
    all_survive = 1'b0;
    $display("inserts into one block and one bank found again in every slice");

    walk_parked_masks();
    // Dense block b is on bank b % 8, so bank k frees k + 8j + offset (j < 4), all 32 over offsets 0 to 7.
    for (int offset = 0; offset < 8; offset++)
      dense_near_misses(offset);
    build_behind_slow_slice();
  endtask

  // bit position of word w in bits [5w+4:5w]
  function automatic logic [39:0] bloom_positions(input int slice, input logic [31:0] key);
    logic [31:0] h1;
    logic [31:0] h2;
    h1 = key_hash(key, image[slice + 1][BLOOM_SEED0]);
    h2 = key_hash(key, image[slice + 1][BLOOM_SEED1]);
    return {h2[19:0], h1[28:9]};
  endfunction

  function automatic logic [31:0] key_on_bank(input int slice, input int bank);
    logic [31:0] key;
    do
      key = $urandom();
    while (bloom_hash(slice, key) % 8 != bank);
    return key;
  endfunction

  task automatic clear_filters();
    for (int slice = 0; slice < 4; slice++)
      reg_write(slice + 1, MODE, {27'b0, 1'b1, BLOOM_EN | 4'(slice)});
    ring_drain();
    wait_clears();
  endtask

  // PARKED INSERT MASKS
  // Each walk key follows a lead key of its bank, so it finds the bank busy and is parked in the insert
  // buffer. Walk key j of a slice sets bit j % 32 of word j / 32 and is alone in its block of a cleared
  // filter, so a bit lost on the buffer's bank port shows as a member that misses.
  task automatic walk_parked_masks();
    logic [31:0]  walk [4][256];
    logic [31:0]  lead [4][256];
    bit           walk_block [4][512];
    logic [31:0]  candidate;
    logic [31:0]  h1;
    logic [39:0]  positions;
    logic [127:0] keys;
    longint       parked_before [4];
    row_t         rows [2];

    clear_filters();

    // walk and lead keys
    for (int slice = 0; slice < 4; slice++) begin
      for (int block = 0; block < 512; block++)
        walk_block[slice][block] = 1'b0;
      for (int index = 0; index < 256; index++) begin
        do begin
          candidate = key_on_bank(slice, index % 8);
          h1        = bloom_hash(slice, candidate);
          positions = bloom_positions(slice, candidate);
        end while (walk_block[slice][h1[8:0]] || positions[5 * (index / 32) +: 5] != 5'(index % 32));
        walk[slice][index] = candidate;
        walk_block[slice][h1[8:0]] = 1'b1;
      end
      for (int index = 0; index < 256; index++) begin
        do begin
          candidate = key_on_bank(slice, index % 8);
          h1        = bloom_hash(slice, candidate);
        end while (walk_block[slice][h1[8:0]]);
        lead[slice][index] = candidate;
      end
    end

    // leads before walk keys
    for (int slice = 0; slice < 4; slice++)
      parked_before[slice] = model.parked(slice);
    start_traffic();
    for (int index = 0; index < 256; index++) begin
      for (int slice = 0; slice < 4; slice++)
        keys[32 * slice +: 32] = lead[slice][index];
      send(build_beat(keys, 4'hF, 1'b0, 0));
      for (int slice = 0; slice < 4; slice++)
        keys[32 * slice +: 32] = walk[slice][index];
      send(build_beat(keys, 4'hF, index == 255, 0));
    end
    wait_quiet();
    for (int slice = 0; slice < 4; slice++)
      if (model.parked(slice) - parked_before[slice] < 256)
        fail($sformatf("slice %0d parked %0d inserts for 256 walk keys", slice,
                       model.parked(slice) - parked_before[slice]));

    // walk keys found again
    all_survive = 1'b1;
    start_traffic();
    for (int index = 0; index < 256; index += 2) begin
      for (int half = 0; half < 2; half++) begin
        for (int slice = 0; slice < 4; slice++)
          keys[32 * slice +: 32] = walk[slice][index + half];
        rows[half] = probe_row(keys, 4'hF);
      end
      send(probe_beat(rows[0], rows[1], index % 64 == 62, 0));
    end
    wait_quiet();
    all_survive = 1'b0;
    $display("256 parked walk keys per slice found again");
  endtask

  // NEAR MISSES
  // Dense block b of a slice holds 64 members, none of them at its free position (b + offset) % 32 in any
  // word, and every second member is parked behind a member of its bank. Near miss (b, w) is at the free
  // position in word w and at positions that the members set in the seven other words, so a bit that an
  // insert sets outside its mask shows as a near miss that hits.
  //
  // Each pass starts with a clear and ends by reading the densest block of every bank, and a bank's
  // output holds its last read while the clear writes. Each pass moves the free positions by one, onto
  // positions that the blocks of the pass before fill, so that its near misses see any bit of that last
  // read that the clear left set. Every member is probed again after the build, so that a bit that a
  // write-back drops from the old block shows as an earlier member of that block that misses.
  localparam int DENSE_BLOCKS   = 32;
  localparam int DENSE_MEMBERS  = 64;
  localparam int DENSE_KEYS     = DENSE_BLOCKS * DENSE_MEMBERS;
  localparam int CLEARED_PROBES = 256;

  task automatic dense_near_misses(input int offset);
    int           dense_of [4][512];            // dense block of each block, -1 for none
    logic [31:0]  members [4][8][$];            // by bank
    bit           covered [4][DENSE_BLOCKS][256];
    int           member_count [4][DENSE_BLOCKS];
    logic [31:0]  near [4][DENSE_BLOCKS][8];
    bit           found [4][DENSE_BLOCKS][8];
    logic [31:0]  order [4][DENSE_KEYS];
    logic [31:0]  candidate;
    logic [31:0]  h1;
    logic [39:0]  positions;
    logic [4:0]   position;
    int           slice;
    int           dense;
    int           missing;
    int           attempts;
    int           word;
    int           at_dense;
    int           hits;
    int           block;
    int           pick;
    int           density [DENSE_BLOCKS];
    int           densest [8];
    logic [127:0] keys;
    logic [127:0] keys_last [8];
    longint       parked_before [4];
    row_t         rows [2];

    clear_filters();

    // non-members after the clear
    // Only the slice under test filters, so that every row reaches it.
    for (int target = 0; target < 4; target++) begin
      for (slice = 0; slice < 4; slice++)
        set_mode(slice, 2'(slice), slice == target ? BLOOM_EN : 4'b0000);
      ring_drain();
      start_traffic();
      for (int index = 0; index < CLEARED_PROBES; index += 2) begin
        for (int half = 0; half < 2; half++) begin
          for (slice = 0; slice < 4; slice++)
            keys[32 * slice +: 32] = key_on_bank(slice, (index + half) % 8);
          rows[half] = probe_row(keys, 4'hF);
          must_drop[rows[half].id] = 1'b1;
        end
        send(probe_beat(rows[0], rows[1], index % 32 == 30, 0));
      end
      wait_quiet();
    end
    for (slice = 0; slice < 4; slice++)
      set_mode(slice, 2'(slice), BLOOM_EN);
    ring_drain();
    $display("offset %0d: %0d non-members per slice dropped after the clear", offset, CLEARED_PROBES);

    // dense blocks, four on each bank
    for (int index = 0; index < 4 * 512; index++)
      dense_of[index / 512][index % 512] = -1;
    for (int index = 0; index < 4 * DENSE_BLOCKS; index++) begin
      slice = index / DENSE_BLOCKS;
      dense = index % DENSE_BLOCKS;
      do
        block = 8 * $urandom_range(63) + dense % 8;
      while (dense_of[slice][block] >= 0);
      dense_of[slice][block] = dense;
      member_count[slice][dense] = 0;
      for (int bit_index = 0; bit_index < 256; bit_index++)
        covered[slice][dense][bit_index] = 1'b0;
      for (word = 0; word < 8; word++)
        found[slice][dense][word] = 1'b0;
    end

    // members
    missing  = 4 * DENSE_KEYS;
    attempts = 0;
    while (missing > 0 && attempts < 2000000) begin
      candidate = $urandom();
      attempts++;
      for (slice = 0; slice < 4; slice++) begin
        h1    = bloom_hash(slice, candidate);
        dense = dense_of[slice][h1[8:0]];
        if (dense < 0 || member_count[slice][dense] == DENSE_MEMBERS)
          continue;
        positions = bloom_positions(slice, candidate);
        at_dense  = 0;
        for (word = 0; word < 8; word++)
          if (positions[5 * word +: 5] == 5'(dense + offset))
            at_dense++;
        if (at_dense != 0)
          continue;
        for (word = 0; word < 8; word++)
          covered[slice][dense][32 * word + int'(positions[5 * word +: 5])] = 1'b1;
        members[slice][dense % 8].push_back(candidate);
        member_count[slice][dense]++;
        missing--;
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d dense members not found", missing));
      return;
    end

    // near misses
    missing  = 4 * DENSE_BLOCKS * 8;
    attempts = 0;
    while (missing > 0 && attempts < 2000000) begin
      candidate = $urandom();
      attempts++;
      for (slice = 0; slice < 4; slice++) begin
        h1    = bloom_hash(slice, candidate);
        dense = dense_of[slice][h1[8:0]];
        if (dense < 0)
          continue;
        positions = bloom_positions(slice, candidate);
        at_dense  = 0;
        hits      = 0;
        for (int other = 0; other < 8; other++) begin
          position = positions[5 * other +: 5];
          if (position == 5'(dense + offset)) begin
            at_dense++;
            word = other;
          end else if (covered[slice][dense][32 * other + int'(position)]) begin
            hits++;
          end
        end
        if (at_dense == 1 && hits == 7 && !found[slice][dense][word]) begin
          near[slice][dense][word]  = candidate;
          found[slice][dense][word] = 1'b1;
          missing--;
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d near misses not found", missing));
      return;
    end

    // members in bank pairs
    for (slice = 0; slice < 4; slice++)
      for (int index = 0; index < DENSE_KEYS; index++)
        order[slice][index] = members[slice][(index / 2) % 8][2 * (index / 16) + index % 2];
    for (slice = 0; slice < 4; slice++)
      parked_before[slice] = model.parked(slice);
    start_traffic();
    for (int index = 0; index < DENSE_KEYS; index++) begin
      for (slice = 0; slice < 4; slice++)
        keys[32 * slice +: 32] = order[slice][index];
      send(build_beat(keys, 4'hF, index == DENSE_KEYS - 1, 0));
    end
    wait_quiet();
    for (slice = 0; slice < 4; slice++)
      if (model.parked(slice) - parked_before[slice] < DENSE_KEYS / 2)
        fail($sformatf("slice %0d parked %0d of %0d dense members", slice,
                       model.parked(slice) - parked_before[slice], DENSE_KEYS));

    // every member found again
    // Each beat pairs members of two neighbouring banks, so that its two reads never share a bank.
    all_survive = 1'b1;
    start_traffic();
    for (int index = 0; index < DENSE_KEYS / 2; index++) begin
      for (int half = 0; half < 2; half++) begin
        pick = 4 * (index / 2) + index % 2 + 2 * half;
        for (slice = 0; slice < 4; slice++)
          keys[32 * slice +: 32] = order[slice][pick];
        rows[half] = probe_row(keys, 4'hF);
      end
      send(probe_beat(rows[0], rows[1], index % 32 == 31, 0));
    end
    wait_quiet();
    all_survive = 1'b0;

    // near misses dropped
    // Each row carries members in the other dimensions, so it reaches the slice that tests it.
    start_traffic();
    for (int index = 0; index < 4 * DENSE_BLOCKS * 4; index++) begin
      slice = index / (4 * DENSE_BLOCKS);
      dense = index / 4 % DENSE_BLOCKS;
      word  = 2 * (index % 4);
      for (int half = 0; half < 2; half++) begin
        pick = $urandom_range(DENSE_KEYS - 1);
        for (int other = 0; other < 4; other++)
          keys[32 * other +: 32] = order[other][pick];
        keys[32 * slice +: 32] = near[slice][dense][word + half];
        rows[half] = probe_row(keys, 4'hF);
        must_drop[rows[half].id] = 1'b1;
      end
      send(probe_beat(rows[0], rows[1], index % 4 == 3, 0));
    end
    wait_quiet();
    $display("offset %0d: %0d members in %0d dense blocks per slice, %0d near misses per slice dropped", offset,
             DENSE_KEYS, DENSE_BLOCKS, DENSE_BLOCKS * 8);

    // densest block of each bank read last
    for (slice = 0; slice < 4; slice++) begin
      for (dense = 0; dense < DENSE_BLOCKS; dense++) begin
        density[dense] = 0;
        for (int bit_index = 0; bit_index < 256; bit_index++)
          density[dense] += int'(covered[slice][dense][bit_index]);
        if (dense < 8 || density[dense] > density[densest[dense % 8]])
          densest[dense % 8] = dense;
      end
      for (int bank = 0; bank < 8; bank++)
        foreach (members[slice][bank][index]) begin
          h1 = bloom_hash(slice, members[slice][bank][index]);
          if (dense_of[slice][h1[8:0]] == densest[bank])
            keys_last[bank][32 * slice +: 32] = members[slice][bank][index];
        end
    end
    all_survive = 1'b1;
    start_traffic();
    for (int bank = 0; bank < 8; bank += 2) begin
      for (int half = 0; half < 2; half++)
        rows[half] = probe_row(keys_last[bank + half], 4'hF);
      send(probe_beat(rows[0], rows[1], bank == 6, 0));
    end
    wait_quiet();
    all_survive = 1'b0;
  endtask

  // BUILD BEHIND A SLOW SLICE
  // The slow slice inserts keys of one bank, so its insert buffer stays full and it takes a key every
  // other cycle. The slices in front then run out of space while their own inserts, drawn from two
  // banks, wait on a busy bank or sit in a buffer that is nearly full.
  localparam int SLOW_BEATS = 400;

  task automatic build_behind_slow_slice();
    logic [31:0]  built [4][$];
    logic [127:0] keys;
    int           banks [4][2];
    row_t         rows [2];
    longint       parked_before [4];
    longint       cycle_start;

    for (int slow = 1; slow < 4; slow++) begin
      for (int slice = 0; slice < 4; slice++) begin
        built[slice].delete();
        banks[slice][0] = $urandom_range(7);
        banks[slice][1] = (banks[slice][0] + $urandom_range(1, 7)) % 8;
        parked_before[slice] = model.parked(slice);
      end

      start_traffic();
      cycle_start = cycle;
      for (int index = 0; index < SLOW_BEATS; index++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (slice == slow)
            keys[32 * slice +: 32] = key_on_bank(slice, banks[slice][0]);
          else if (slice < slow)
            keys[32 * slice +: 32] = key_on_bank(slice, banks[slice][$urandom_range(1)]);
          else
            keys[32 * slice +: 32] = $urandom();
          built[slice].push_back(keys[32 * slice +: 32]);
        end
        send(build_beat(keys, 4'hF, index == SLOW_BEATS - 1, 0));
      end
      wait_quiet();
      $display("%0d build beats in %0d cycles behind slow slice %0d, parked in slices 0 to 3: %0d %0d %0d %0d",
               SLOW_BEATS, cycle - cycle_start, slow, model.parked(0) - parked_before[0],
               model.parked(1) - parked_before[1], model.parked(2) - parked_before[2],
               model.parked(3) - parked_before[3]);
      if (cycle - cycle_start < 3 * SLOW_BEATS / 2)
        fail($sformatf("slice %0d was not slow: %0d build beats in %0d cycles", slow, SLOW_BEATS,
                       cycle - cycle_start));

      all_survive = 1'b1;
      start_traffic();
      for (int index = 0; index < 100; index++) begin
        for (int half = 0; half < 2; half++) begin
          for (int slice = 0; slice < 4; slice++)
            keys[32 * slice +: 32] = built[slice][$urandom_range(SLOW_BEATS - 1)];
          rows[half] = probe_row(keys, 4'hF);
        end
        send(probe_beat(rows[0], rows[1], index % 25 == 24, 0));
      end
      wait_quiet();
      all_survive = 1'b0;
    end
  endtask

  // LONG BUILD STREAM
  // A core reset and its clear, then build beats of random keys offered in every cycle. Each slice loads
  // one key per cycle, so every cycle from the first transfer to the last must take a beat.
  localparam int LONG_BUILD_BEATS = 8000;

  task automatic test_build_long();
    logic [3:0] bloom_slices;
    longint     base;
    longint     beats;
    longint     span;
    longint     idle;

    // core reset and clear
    // The pin falls between core edges, so that the bench has noted the fall when it next samples the ports.
    @(posedge clk_core);
    #(core_high_ns / 2.0);
    rst_core_n = 1'b0;
    #(CORE_RESET_MIN_NS);
    rst_core_n = 1'b1;
    wait (aligned);
    wait (ring_ready_seen);
    wait_clears();

    // slice settings
    for (int slice = 0; slice < 4; slice++) begin
      bloom_slices[slice] = 1'($urandom_range(1));
      set_seeds(slice, $urandom(), $urandom(), $urandom());
      set_mode(slice, 2'(slice), bloom_slices[slice] ? BLOOM_EN : 4'b0000);
    end
    ring_drain();

    // stream
    egress_mode = EGRESS_OPEN;
    base = build_beats_accepted;
    build_first_cycle = -1;
    start_traffic();
    for (int index = 0; index < LONG_BUILD_BEATS; index++)
      send(build_beat(random_keys(), 4'hF, index == LONG_BUILD_BEATS - 1, 0));
    wait_quiet(2 * LONG_BUILD_BEATS);

    // rate
    beats = build_beats_accepted - base;
    span  = build_last_cycle - build_first_cycle + 1;
    idle  = span - beats;
    $display("long build stream, bloom_en in slices %b (3 to 0): %0d beats in %0d cycles", bloom_slices, beats,
             span);
    $display("FIGURE build_long_keys_per_kcycle %0d", beats * 1000 / span);
    $display("FIGURE build_long_keys_per_100kcycle %0d", beats * 100000 / span);
    $display("FIGURE build_long_idle_cycles %0d", idle);
    if (idle > 0)
      fail($sformatf("long build stream: %0d of %0d cycles without a transfer, below one key per cycle per slice",
                     idle, span));
  endtask

  // KEYSET
  task automatic test_keyset();
    logic [31:0] words [0:528];
    logic [31:0] keys [256];
    logic [7:0]  slots [256];
    logic [7:0]  disp [64];
    logic [31:0] keyset_seed;
    logic [31:0] h3;
    bit          used [256];
    int          order [256];
    int          swap;
    int          other;
    row_t        rows [2];
    logic [127:0] probe_keys;
    int          bank_keys [8][$];
    int          bank;
    int          pick;
    longint      conflicts_before;

    for (int index = 0; index <= 528; index++)
      words[index] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/keyset256.hex", words);
    keyset_seed = words[0];
    for (int word = 0; word < 16; word++)
      for (int part = 0; part < 4; part++)
        disp[4 * word + part] = words[1 + word][8 * part +: 8];
    for (int slot = 0; slot < 256; slot++)
      used[slot] = 1'b0;
    for (int index = 0; index < 256; index++) begin
      keys[index] = words[17 + index];
      if (words[273 + index] > 32'd255) begin
        fail("tests/cases/keyset256.hex is missing or short");
        return;
      end
      slots[index] = words[273 + index][7:0];
      if (used[slots[index]])
        fail($sformatf("slot %0d given twice in the key-set file", slots[index]));
      used[slots[index]] = 1'b1;
      h3 = key_hash(keys[index], keyset_seed);
      if ((h3[13:6] ^ disp[h3[5:0]]) != slots[index])
        fail($sformatf("key %08x: file slot %0d, hash gives %0d", keys[index], slots[index],
                       h3[13:6] ^ disp[h3[5:0]]));
    end

    for (int slice = 0; slice < 4; slice++) begin
      reg_write(slice + 1, BLOOM_SEED0, $urandom());
      reg_write(slice + 1, KEYSET_SEED, keyset_seed);
      set_disp(slice, disp);
      set_mode(slice, 2'(slice), KEYSET_EN);
    end
    ring_drain();

    start_traffic();
    for (int index = 0; index < 256; index++)
      send(build_beat({4{keys[index]}}, 4'hF, index == 255, 0));
    wait_quiet();

    for (int index = 0; index < 256; index++)
      order[index] = index;
    for (int index = 255; index > 0; index--) begin
      other = $urandom_range(index);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    all_survive = 1'b1;
    egress_mode = EGRESS_RANDOM;
    egress_percent = 80;
    start_traffic();
    for (int index = 0; index < 256; index += 2) begin
      for (int half = 0; half < 2; half++) begin
        rows[half] = probe_row({4{keys[order[index + half]]}}, 4'hF);
        slot_expect[rows[half].id] = {4{slots[order[index + half]]}};
      end
      send(probe_beat(rows[0], rows[1], index % 64 == 62, 0));
    end
    wait_quiet();
    all_survive = 1'b0;

    start_traffic();
    for (int index = 0; index < 16; index++) begin
      probe_keys = {4{$urandom()}};
      rows[0] = probe_row(probe_keys, 4'hF);
      must_drop[rows[0].id] = 1'b1;
      send(probe_beat(rows[0], no_row(), index == 15, 0));
    end
    wait_quiet();

    // backlog behind one bank
    // Slices 3, 2 and 1 in turn switch on their Bloom filter, which the build has filled as well, and both
    // lanes probe keys on one of its banks. The slice then grants one row a cycle, and the slices in front
    // hold rows in their conflict queues.
    for (int slow = 3; slow > 0; slow--) begin
      for (bank = 0; bank < 8; bank++)
        bank_keys[bank].delete();
      for (int index = 0; index < 256; index++)
        bank_keys[bloom_hash(slow, keys[index]) % 8].push_back(index);
      bank = 0;
      for (other = 1; other < 8; other++)
        if (bank_keys[other].size() > bank_keys[bank].size())
          bank = other;
      set_mode(slow, 2'(slow), BLOOM_EN | KEYSET_EN);
      ring_drain();

      conflicts_before = model.conflicts(slow);
      all_survive = 1'b1;
      start_traffic();
      for (int index = 0; index < 96; index++) begin
        for (int half = 0; half < 2; half++) begin
          pick = bank_keys[bank][$urandom_range(bank_keys[bank].size() - 1)];
          rows[half] = probe_row({4{keys[pick]}}, 4'hF);
          slot_expect[rows[half].id] = {4{slots[pick]}};
        end
        send(probe_beat(rows[0], rows[1], index % 32 == 31, 0));
      end
      wait_quiet();
      all_survive = 1'b0;
      set_mode(slow, 2'(slow), KEYSET_EN);
      ring_drain();

      $display("slice %0d probed %0d keys of bank %0d: %0d conflicts", slow, bank_keys[bank].size(), bank,
               model.conflicts(slow) - conflicts_before);
      if (model.conflicts(slow) - conflicts_before < 96)
        fail($sformatf("slice %0d: %0d conflicts for 192 rows on one bank", slow,
                       model.conflicts(slow) - conflicts_before));
    end

    for (int slice = 0; slice < 4; slice++) begin
      reg_read(slice + 1, ROWS_PROBED);
      reg_read(slice + 1, ROWS_DROPPED);
    end
    ring_drain();
    $display("256 keys probed in four slices, %0d records, %0d slots checked", records_out, slot_expect.size());
  endtask

  // CLEAR
  // Clears during steady traffic are compared cycle by cycle, each write given to the model in the
  // cycle that the slice performs it. The last part stalls the slices behind a held egress, where the
  // ring latency cannot be measured, so there the outputs are compared with the model by content and
  // order only. Slices 1 and 2 then have both filters off, so a clear changes when rows pass but never
  // whether they pass.
  bit feeder_on = 1'b0;

  task automatic pool_feeder();
    int index;
    index = 0;
    while (feeder_on) begin
      if (in_queue.size() < 8) begin
        send(probe_beat(probe_row(pool_keys(), 4'hF), probe_row(pool_keys(), 4'hF), index % 16 == 15, 0));
        index++;
      end
      @(negedge clk_core);
    end
    send(end_marker(0));
  endtask

  // Every key of a pool row in both lanes, as one-row beats.
  task automatic probe_pool_rows(input int count, input bit drop);
    row_t         row;
    logic [127:0] keys;
    for (int index = 0; index < count; index++) begin
      for (int dim = 0; dim < 4; dim++)
        keys[32 * dim +: 32] = pool[dim][index];
      for (int lane = 0; lane < 2; lane++) begin
        row = probe_row(keys, 4'hF);
        if (drop)
          must_drop[row.id] = 1'b1;
        send(probe_beat(row, no_row(), index == count - 1 && lane == 1, 0));
      end
    end
  endtask

  task automatic test_clear();
    int beats;
    bit traffic_done;

    for (int dim = 0; dim < 4; dim++)
      fill_pool(dim, 64);
    for (int slice = 0; slice < 4; slice++) begin
      set_seeds(slice, $urandom(), $urandom(), $urandom());
      set_mode(slice, 2'(slice), slice == 0 ? BLOOM_EN : 4'b0000);
    end
    ring_drain();
    start_traffic();
    build_pools(0);
    wait_quiet();

    // Timed clears with the modes unchanged, because a mode that changes under traffic can apply to
    // part of a look-up. Slices 3 to 1 pass every row, and slice 0 drops every row after its clear.
    egress_mode = EGRESS_OPEN;
    start_traffic();
    feeder_on = 1'b1;
    fork
      pool_feeder();
      begin
        core_cycles(100);
        for (int slice = 3; slice >= 0; slice--) begin
          measure_ring_latency(slice + 1);
          timed_clear(slice, 2'(slice), image[slice + 1][MODE][3:0]);
          wait_clears();
          $display("clear of slice %0d ended at cycle %0d", slice, cycle);
        end
        core_cycles(100);
        feeder_on = 1'b0;
      end
    join
    wait_quiet();

    // key sets cleared under their keys: every key hits before the clear and misses after it
    for (int slice = 0; slice < 4; slice++) begin
      load_keyset(slice, pool[slice]);
      set_mode(slice, 2'(slice), KEYSET_EN);
    end
    ring_drain();
    start_traffic();
    build_pools(0);
    wait_quiet();
    all_survive = 1'b1;
    start_traffic();
    probe_pool_rows(pool[0].size(), 1'b0);
    wait_quiet();
    all_survive = 1'b0;
    for (int slice = 0; slice < 4; slice++)
      reg_write(slice + 1, MODE, {27'b0, 1'b1, KEYSET_EN | 4'(slice)});
    ring_drain();
    wait_clears();
    for (int slice = 0; slice < 4; slice++) begin
      for (int other = 0; other < 4; other++)
        set_mode(other, 2'(other), other == slice ? KEYSET_EN : 4'b0000);
      ring_drain();
      start_traffic();
      probe_pool_rows(pool[0].size(), 1'b1);
      wait_quiet();
    end
    $display("key sets of all four slices miss after their clears");

    // clears behind a held egress, compared by content
    content_mode = 1'b1;
    $display("outputs are compared with the model by content and order");
    set_mode(0, 2'd0, BLOOM_EN);
    set_mode(1, 2'd1, 4'b0000);
    set_mode(2, 2'd2, 4'b0000);
    set_mode(3, 2'd3, BLOOM_EN);
    ring_drain();
    start_traffic();
    build_pools(0);
    wait_quiet();

    all_survive = 1'b1;
    egress_mode = EGRESS_RANDOM;
    egress_percent = 60;
    start_traffic();
    beats = 500;
    for (int index = 0; index < beats; index++)
      send(probe_beat(probe_row(pool_keys(), 4'hF), probe_row(pool_keys(), 4'hF),
                      index % 16 == 15 || index == beats - 1, $urandom_range(4) == 0 ? 1 : 0));
    traffic_done = 1'b0;
    fork
      begin
        while (!traffic_done) begin
          core_cycles(150);
          egress_mode = EGRESS_HOLD;
          core_cycles(60);
          egress_mode = EGRESS_RANDOM;
        end
      end
      begin
        while (probe_rows_accepted < 2 * 64 + 200)
          @(negedge clk_core);
        reg_write(3, MODE, 32'h12);
        reg_read_expect(3, MODE, 32'h12, 32'hFFFF_FFFF);
        while (egress_mode != EGRESS_HOLD)
          @(negedge clk_core);
        reg_write(2, MODE, 32'h11);
        reg_read_expect(2, MODE, 32'h11, 32'hFFFF_FFFF);
        wait_clears();
        $display("clears of slices 1 and 2 ended at cycle %0d, %0d rows accepted", cycle, probe_rows_accepted);
        wait_quiet(8000);
        traffic_done = 1'b1;
      end
    join
    egress_mode = EGRESS_OPEN;
    all_survive = 1'b0;
    $display("%0d records and frame ends compared with the model", tokens_matched);

    // the cleared Bloom filter of slice 2 has no key left
    set_mode(2, 2'd2, BLOOM_EN);
    ring_drain();
    start_traffic();
    for (int index = 0; index < 20; index++) begin
      row_t row;
      row = probe_row(pool_keys(), 4'hF);
      must_drop[row.id] = 1'b1;
      send(probe_beat(row, no_row(), index == 19, 0));
    end
    wait_quiet();
    reg_read(3, ROWS_DROPPED);
    ring_drain();
  endtask

  // RESETS
  bit background_on = 1'b0;

  // Random probe beats and ring reads, with writes that store what the register already holds.
  task automatic background_traffic();
    int   frame_length;
    int   index;
    logic [127:0] keys;
    frame_length = $urandom_range(1, 16);
    index = 0;
    while (background_on) begin
      if (in_queue.size() < 8) begin
        keys = pool_keys();
        send(probe_beat(probe_row(keys, 4'hF), $urandom_range(3) == 0 ? no_row() : probe_row(pool_keys(), 4'hF),
                        index == frame_length - 1, $urandom_range(3) == 0 ? 1 : 0));
        index++;
        if (index == frame_length) begin
          index = 0;
          frame_length = $urandom_range(1, 16);
        end
      end
      if (ring_send_queue.size() == 0 && $urandom_range(15) == 0) begin
        case ($urandom_range(3))
          0: reg_read(2, ROWS_PROBED);
          1: reg_read(NODE_REORDER, ROWS_RETIRED);
          2: reg_read(2, BLOOM_SEED0);
          default: reg_write(2, BLOOM_SEED0, image[2][BLOOM_SEED0]);
        endcase
      end
      @(negedge clk_core);
    end
    // close the open frame
    send(end_marker(0));
  endtask

  // RESET VALUES
  function automatic string slice_register(input int address);
    case (address)
      MODE:            return "MODE";
      BLOOM_SEED0:     return "BLOOM_SEED0";
      BLOOM_SEED1:     return "BLOOM_SEED1";
      KEYSET_SEED:     return "KEYSET_SEED";
      ROWS_PROBED:     return "ROWS_PROBED";
      ROWS_DROPPED:    return "ROWS_DROPPED";
      CONFLICT_CYCLES: return "CONFLICT_CYCLES";
      default:         return $sformatf("DISP%0d", address - DISP0);
    endcase
  endfunction

  // Every slice register that has a reset value, which is 0 for all of them.
  task automatic reset_value_addresses(output int addresses [$]);
    addresses = '{MODE, BLOOM_SEED0, BLOOM_SEED1, KEYSET_SEED, ROWS_PROBED, ROWS_DROPPED, CONFLICT_CYCLES};
    for (int word = 0; word < 16; word++)
      addresses.push_back(DISP0 + word);
  endtask

  // Run with the core quiet and every clear over. STATUS has no reset value and is compared with the model.
  task automatic check_reset_values(input string after);
    int addresses [$];
    int ids [4][$];
    int id;

    reset_value_addresses(addresses);
    for (int slice = 0; slice < 4; slice++) begin
      reg_read(slice + 1, STATUS);
      foreach (addresses[index]) begin
        ring_request({1'b0, 1'b0, 3'(slice + 1), 11'(addresses[index]), 32'b0}, 1'b0, 32'b0, 32'b0, 1'b1, id);
        ids[slice].push_back(id);
      end
    end
    ring_drain(1000);

    for (int slice = 0; slice < 4; slice++) begin
      foreach (addresses[index]) begin
        id = ids[slice][index];
        if (!ring_result.exists(id)) begin
          fail($sformatf("no answer to the read of slice %0d %s after %s", slice, slice_register(addresses[index]),
                         after));
        end else begin
          if (ring_result[id] != 32'b0)
            fail($sformatf("slice %0d %s reads %08x after %s, reset value 0", slice,
                           slice_register(addresses[index]), ring_result[id], after));
          ring_result.delete(id);
        end
      end
    end
    $display("reset values of %0d registers in each slice read after %s", addresses.size(), after);
  endtask

  // MODE keeps its clear bit low, so that no clear is running when the reset comes.
  task automatic load_nonzero_registers();
    int addresses [$];

    reset_value_addresses(addresses);
    for (int slice = 0; slice < 4; slice++) begin
      foreach (addresses[index]) begin
        if (addresses[index] == MODE)
          set_mode(slice, 2'(slice), BLOOM_EN | KEYSET_EN);
        else
          reg_write(slice + 1, addresses[index], $urandom() | 32'h0000_0001);
      end
    end
    ring_drain();

    for (int slice = 0; slice < 4; slice++)
      foreach (addresses[index])
        reg_read(slice + 1, addresses[index]);
    ring_drain(1000);
  endtask

  task automatic test_reset();
    check_reset_values("the power-up reset");

    for (int dim = 0; dim < 4; dim++)
      fill_pool(dim, 32);
    set_seeds(1, $urandom(), $urandom(), $urandom());
    set_mode(1, 2'd1, BLOOM_EN);
    ring_drain();
    start_traffic();
    build_pools(0);
    wait_quiet();

    egress_mode = EGRESS_RANDOM;
    egress_percent = 70;
    start_traffic();
    background_on = 1'b1;
    fork
      background_traffic();
      begin
        core_cycles($urandom_range(200, 400));
        $display("core reset alone at cycle %0d", cycle);
        pulse_reset(1'b1, 1'b0, CORE_RESET_MIN_NS, 3, 1'b1);
        core_cycles($urandom_range(200, 400));
        $display("ring reset alone at cycle %0d", cycle);
        pulse_reset(1'b0, 1'b1, RING_RESET_MIN_NS, 3, 1'b1);
        core_cycles($urandom_range(200, 400));
        $display("both resets at cycle %0d", cycle);
        pulse_reset(1'b1, 1'b1, CORE_RESET_MIN_NS, 3, 1'b1);
        core_cycles($urandom_range(100, 200));
        egress_mode = EGRESS_HOLD;
        core_cycles(300);
        $display("core reset with the egress held at cycle %0d", cycle);
        pulse_reset(1'b1, 1'b0, CORE_RESET_MIN_NS, 3, 1'b1);
        egress_mode = EGRESS_RANDOM;
        core_cycles($urandom_range(200, 300));
        background_on = 1'b0;
      end
    join
    wait_quiet();
    ring_drain();
    for (int slice = 0; slice < 4; slice++) begin
      reg_read(slice + 1, MODE);
      reg_read(slice + 1, BLOOM_SEED1);
      reg_read(slice + 1, ROWS_PROBED);
    end
    reg_read(NODE_TOP, ROWS_ACCEPTED);
    reg_read(NODE_REORDER, ROWS_RETIRED);
    ring_drain();

    // TEST MODE
    // With scan_mode high and scan_en low the reset pins act without their synchronizers and the ring
    // handshake. The ports still take no transfer while a pin that reaches their logic is low, both ring
    // FIFOs are held while either pin is low, and the reset pipeline still lets every level leave reset
    // together. With no handshake left, ring_in_ready must rise at the first ring edge after both pins
    // are high. The cycles at which the core ports close and open, the fate of words already in the ring
    // and the minimum pulse lengths are not specified in this mode, so only bounds are checked and the
    // functional pulse lengths are kept.
    scan_mode_pin = 1'b1;
    egress_mode = EGRESS_RANDOM;
    start_traffic();
    background_on = 1'b1;
    fork
      background_traffic();
      begin
        core_cycles($urandom_range(100, 200));
        $display("test mode: core reset alone at cycle %0d", cycle);
        pulse_reset(1'b1, 1'b0, CORE_RESET_MIN_NS, 3, 1'b1);
        core_cycles($urandom_range(150, 250));
        $display("test mode: ring reset alone at cycle %0d", cycle);
        pulse_reset(1'b0, 1'b1, RING_RESET_MIN_NS, 2, 1'b1);
        core_cycles($urandom_range(150, 250));
        $display("test mode: both resets at cycle %0d", cycle);
        pulse_reset(1'b1, 1'b1, CORE_RESET_MIN_NS, 1, 1'b1);
        core_cycles($urandom_range(150, 250));
        background_on = 1'b0;
      end
    join
    wait_quiet();
    ring_drain();
    for (int slice = 0; slice < 4; slice++)
      reg_read(slice + 1, BLOOM_SEED1);
    reg_read(NODE_TOP, ROWS_ACCEPTED);
    ring_drain();
    scan_mode_pin = 1'b0;
    $display("ring words %0d out, %0d lost in resets", ring_words_out, ring_words_lost);

    // CORE RESET OVER WRITTEN REGISTERS
    load_nonzero_registers();

    // The pin falls away from every clock edge, where the port checks could run before the bench has
    // noted the fall.
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    #(CORE_RESET_MIN_NS);
    rst_core_n = 1'b1;
    wait (aligned);
    wait (ring_ready_seen);
    wait_clears();
    check_reset_values("a core reset");
  endtask

  // A core reset whose pin falls in each core cycle of a ring read's journey, from before the word is
  // taken until it has left the design three times in a row. The sweep starts 40 cycles early because
  // ring_in_ready falls about 33 ns after the pin.
  task automatic test_reset_sweep();
    int     offset;
    longint lost_before;
    bit     lost_seen;
    int     returned_after;
    int     first_lost;
    int     last_lost;
    int     resets;

    lost_seen = 1'b0;
    returned_after = 0;
    first_lost = 0;
    last_lost = 0;
    resets = 0;
    offset = -40;
    while (returned_after < 3 && offset <= 100) begin
      ring_drain();
      start_traffic();
      repeat (4)
        send(probe_beat(probe_row(random_keys(), 4'hF), probe_row(random_keys(), 4'hF), 1'b0, 0));
      lost_before = ring_words_lost;

      // the read is loaded mid ring cycle, so it is taken at the rising edge 45 ns after this one
      @(negedge clk_ring);
      fork
        begin
          #32.0;
          reg_read(3, BLOOM_SEED1);
        end
        begin
          #(45.0 + offset * period_ns);
          pulse_reset(1'b1, 1'b0, CORE_RESET_MIN_NS, 2, 1'b0);
        end
      join
      ring_drain();
      resets++;

      if (ring_words_lost != lost_before) begin
        if (!lost_seen)
          first_lost = offset;
        last_lost = offset;
        lost_seen = 1'b1;
        returned_after = 0;
      end else if (lost_seen) begin
        returned_after++;
      end
      offset++;
    end
    ring_drain();
    send(end_marker(0));
    wait_quiet();
    $display("%0d core resets, the pin falling %0d to %0d core cycles after the ring read is taken",
             resets, -40, offset - 1);
    if (lost_seen)
      $display("the read was lost when the pin fell %0d to %0d cycles after it was taken", first_lost, last_lost);
    else
      $display("the read was never lost");
  endtask

  // RING
  task automatic ring_addresses(input int node, output int addresses [$]);
    addresses.delete();
    if (node == NODE_TOP || node == NODE_REORDER) begin
      for (int address = 0; address < 4; address++)
        addresses.push_back(address);
      addresses.push_back(8);
      addresses.push_back('h7FF);
    end else begin
      for (int address = 0; address < 'h20; address++)
        addresses.push_back(address);
      addresses.push_back('h020);
      addresses.push_back('h400);
      addresses.push_back('h7FF);
    end
  endtask

  task automatic test_ring();
    int          addresses [$];
    logic [31:0] data;
    logic [31:0] start [string];
    logic [31:0] value;
    longint      seqs_before;
    longint      beats_before;
    longint      records_before;
    longint      beats_out_before;
    longint      probes_before;
    logic [31:0] dropped;
    logic [47:0] word;

    // every register of every node, written upwards and then downwards so that a write landing on a
    // second address is seen in one of the two passes
    for (int pass = 0; pass < 2; pass++) begin
      for (int node = 0; node <= 5; node++) begin
        ring_addresses(node, addresses);
        if (pass == 1)
          addresses.reverse();
        foreach (addresses[index]) begin
          data = $urandom();
          if (node >= 1 && node <= 4 && addresses[index] == MODE)
            data[4] = 1'b0;
          reg_write(node, addresses[index], data);
        end
        foreach (addresses[index])
          reg_read(node, addresses[index]);
      end
      ring_drain();
    end
    $display("%0d ring words, every register written and read back", ring_words_out);

    // reserved MODE bits, clear through MODE
    reg_write(1, MODE, 32'hFFFF_FFEF);
    reg_read_expect(1, MODE, 32'h0000_000F, 32'hFFFF_FFFF);
    reg_write(4, MODE, 32'h0000_0033);
    reg_read_expect(4, MODE, 32'h0000_0013, 32'hFFFF_FFFF);
    ring_drain();
    wait_clears();

    // counters near the wrap, then traffic through a Bloom filter on slice 2
    for (int dim = 0; dim < 4; dim++)
      fill_pool(dim, 16);
    for (int slice = 0; slice < 4; slice++)
      set_mode(slice, 2'(slice), 4'b0000);
    set_seeds(2, $urandom(), $urandom(), $urandom());
    set_mode(2, 2'd2, BLOOM_EN);
    ring_drain();
    start_traffic();
    build_pools(0);
    wait_quiet();
    reg_write(1, ROWS_PROBED, 32'hFFFF_FFD0);
    reg_write(NODE_TOP, ROWS_ACCEPTED, 32'hFFFF_FFE0);
    reg_write(NODE_REORDER, ROWS_RETIRED, 32'hFFFF_FFF0);
    ring_drain();
    for (int node = 0; node <= 5; node++) begin
      ring_addresses(node, addresses);
      foreach (addresses[index])
        if (is_counter(node, addresses[index])) begin
          reg_read_value(node, addresses[index], value);
          start[$sformatf("%0d.%0d", node, addresses[index])] = value;
        end
    end
    seqs_before      = seqs_accepted;
    beats_before     = beats_accepted;
    records_before   = records_out;
    beats_out_before = beats_out;
    probes_before    = probe_rows_accepted;

    egress_mode = EGRESS_RANDOM;
    egress_percent = 70;
    start_traffic();
    for (int index = 0; index < 120; index++) begin
      logic [127:0] keys [2];
      for (int half = 0; half < 2; half++) begin
        keys[half] = pool_keys();
        if ($urandom_range(1))
          keys[half][95:64] = $urandom();
      end
      send(probe_beat(probe_row(keys[0], 4'hF), probe_row(keys[1], 4'hF), index % 20 == 19, 0));
    end
    repeat (4) begin
      core_cycles(40);
      for (int slice = 0; slice < 4; slice++)
        reg_read(slice + 1, ROWS_PROBED);
      reg_read(NODE_TOP, ROWS_ACCEPTED);
      reg_read(NODE_TOP, BEATS_ACCEPTED);
      reg_read(NODE_REORDER, ROWS_EMITTED);
      reg_read(NODE_REORDER, ROWS_RETIRED);
    end
    wait_quiet();
    ring_drain();

    // counts against the bench's own
    reg_read_value(NODE_TOP, ROWS_ACCEPTED, value);
    if (value - start["0.1"] != 32'(seqs_accepted - seqs_before))
      fail($sformatf("ROWS_ACCEPTED grew by %0d for %0d rows", value - start["0.1"], seqs_accepted - seqs_before));
    reg_read_value(NODE_TOP, BEATS_ACCEPTED, value);
    if (value - start["0.2"] != 32'(beats_accepted - beats_before))
      fail($sformatf("BEATS_ACCEPTED grew by %0d for %0d beats", value - start["0.2"],
                     beats_accepted - beats_before));
    reg_read_value(NODE_REORDER, ROWS_EMITTED, value);
    if (value - start["5.1"] != 32'(records_out - records_before))
      fail($sformatf("ROWS_EMITTED grew by %0d for %0d records", value - start["5.1"], records_out - records_before));
    reg_read_value(NODE_REORDER, BEATS_EMITTED, value);
    if (value - start["5.2"] != 32'(beats_out - beats_out_before))
      fail($sformatf("BEATS_EMITTED grew by %0d for %0d beats", value - start["5.2"], beats_out - beats_out_before));
    reg_read_value(NODE_REORDER, ROWS_RETIRED, value);
    if (value - start["5.3"] != 32'(seqs_accepted - seqs_before))
      fail($sformatf("ROWS_RETIRED grew by %0d for %0d rows", value - start["5.3"], seqs_accepted - seqs_before));
    if (value > 32'h0000_1000)
      fail("ROWS_RETIRED did not wrap");
    reg_read_value(1, ROWS_PROBED, value);
    if (value - start["1.8"] != 32'(probe_rows_accepted - probes_before))
      fail($sformatf("slice 0 ROWS_PROBED grew by %0d for %0d rows", value - start["1.8"],
                     probe_rows_accepted - probes_before));
    dropped = 32'b0;
    for (int slice = 0; slice < 4; slice++) begin
      reg_read_value(slice + 1, ROWS_DROPPED, value);
      dropped += value - start[$sformatf("%0d.9", slice + 1)];
    end
    if (dropped != 32'(probe_rows_accepted - probes_before - (records_out - records_before)))
      fail($sformatf("%0d rows dropped by the slices, %0d missing at the output", dropped,
                     probe_rows_accepted - probes_before - (records_out - records_before)));
    reg_read_value(NODE_TOP, NODE_STATUS, value);
    if (value[8:0] != 9'(seqs_accepted) || value[17:9] != 9'(seqs_accepted) || value[18])
      fail($sformatf("top STATUS %08x after %0d sequence numbers in probe mode", value, seqs_accepted));
    reg_read_value(NODE_REORDER, NODE_STATUS, value);
    if (value[8:0] != 9'(seqs_accepted))
      fail($sformatf("reorder STATUS %08x after %0d sequence numbers", value, seqs_accepted));
    $display("counters agree: %0d rows, %0d beats in, %0d records, %0d beats out, %0d dropped",
             seqs_accepted - seqs_before, beats_accepted - beats_before, records_out - records_before,
             beats_out - beats_out_before, dropped);

    // Words with hop counts 6 and 7 on addresses that the nodes decode reach the reorder partition with a
    // hop count of 1 or 2 and must change no register.
    for (int node = 0; node <= 5; node += 5)
      for (int address = 1; address <= 3; address++) begin
        reg_read_value(node, address, value);
        start[$sformatf("%0d.%0d", node, address)] = value;
      end
    for (int hop = 6; hop <= 7; hop++)
      for (int address = 0; address <= 4; address++) begin
        data = $urandom() | 32'h8000_0001;
        ring_word({1'b1, 1'b0, 3'(hop), 11'(address), data});
        ring_word({1'b0, 1'b0, 3'(hop), 11'(address), ~data});
      end
    ring_drain();
    for (int node = 0; node <= 5; node += 5)
      for (int address = 1; address <= 3; address++) begin
        reg_read_value(node, address, value);
        if (value != start[$sformatf("%0d.%0d", node, address)])
          fail($sformatf("node %0d address %03x changed from %08x to %08x by words addressed to no node", node,
                         address, start[$sformatf("%0d.%0d", node, address)], value));
      end
    for (int slice = 0; slice < 4; slice++)
      for (int address = 0; address <= 4; address++)
        reg_read(slice + 1, address);
    ring_drain();

    // words that no node performs, and words already done
    for (int index = 0; index < 8; index++) begin
      word = {$urandom(), $urandom()};
      word[RING_DONE] = 1'b0;
      word[RING_HOP +: 3] = 3'(6 + index % 2);
      ring_word(word);
    end
    for (int index = 0; index < 8; index++) begin
      word = {$urandom(), $urandom()};
      word[RING_DONE] = 1'b1;
      if (index < 4) begin
        word[RING_WRITE] = 1'b1;
        word[RING_HOP +: 3] = 3'(1 + index);
        word[RING_ADDR +: 11] = 11'(BLOOM_SEED0);
      end
      ring_word(word);
    end
    for (int slice = 0; slice < 4; slice++)
      reg_read(slice + 1, BLOOM_SEED0);
    ring_drain();
    $display("%0d ring words in all", ring_words_out);
  endtask

  // SLOTS
  // Slice 0 finds slot[0] and slices 1 to 3, at all-zero modes, must carry it on. Then slice 1 finds
  // the slot of another dimension and slice 3 filters that dimension by its Bloom filter only.
  task automatic test_slots();
    int          other_dim;
    row_t        row;
    logic [127:0] keys;
    logic [31:0] expect_slots;

    other_dim = $urandom_range(1, 3);
    for (int dim = 0; dim < 4; dim++)
      fill_pool(dim, 24);
    load_keyset(0, pool[0]);
    load_keyset(1, pool[other_dim]);
    set_seeds(3, $urandom(), $urandom(), image[4][KEYSET_SEED]);
    set_mode(0, 2'd0, 4'b0000);
    set_mode(1, 2'(other_dim), 4'b0000);
    set_mode(2, 2'd0, 4'b0000);
    set_mode(3, 2'(other_dim), 4'b0000);
    ring_drain();
    start_traffic();
    build_pools(0);
    wait_quiet();

    // slot of dimension 0 through three passive slices
    set_mode(0, 2'd0, KEYSET_EN);
    set_mode(1, 2'd0, 4'b0000);
    set_mode(3, 2'd0, 4'b0000);
    ring_drain();
    egress_mode = EGRESS_RANDOM;
    egress_percent = 80;
    start_traffic();
    for (int index = 0; index < 32; index++) begin
      keys = random_keys();
      if (index < 24)
        keys[31:0] = pool[0][index];
      row = probe_row(keys, 4'hF);
      if (index < 24)
        slot_expect[row.id] = {24'b0, keyset_slot(0, keys[31:0])};
      else
        must_drop[row.id] = 1'b1;
      send(probe_beat(no_row(), row, index % 8 == 7, 0));
    end
    wait_quiet();

    // key set in slice 1, Bloom filter of the same dimension in slice 3
    set_mode(0, 2'd0, 4'b0000);
    set_mode(1, 2'(other_dim), KEYSET_EN);
    set_mode(3, 2'(other_dim), BLOOM_EN);
    ring_drain();
    start_traffic();
    for (int index = 0; index < 32; index++) begin
      keys = random_keys();
      if (index < 24)
        keys[32 * other_dim +: 32] = pool[other_dim][index];
      row = probe_row(keys, 4'hF);
      expect_slots = 32'b0;
      expect_slots[8 * other_dim +: 8] = keyset_slot(1, keys[32 * other_dim +: 32]);
      if (index < 24)
        slot_expect[row.id] = expect_slots;
      else
        must_drop[row.id] = 1'b1;
      send(probe_beat(row, no_row(), index % 8 == 7, 0));
    end
    wait_quiet();
    $display("dimension 0 slot through three passive slices, dimension %0d slot past a Bloom filter", other_dim);
    $display("%0d records, %0d with checked slots", records_out, slot_expect.size());
  endtask


  // BLOOM
  // About 24 keys go into every block, so that keys never inserted hit often enough to show a filter
  // address that inserts and probes share. Every row carries one such key and three inserted ones, so it
  // reaches the slice that tests it.
  task automatic test_bloom();
    row_t         rows [2];
    logic [127:0] keys;
    int           tested [4];
    int           dim;

    for (int slice = 0; slice < 4; slice++) begin
      set_seeds(slice, $urandom(), $urandom(), $urandom());
      set_mode(slice, 2'(slice), BLOOM_EN);
      tested[slice] = 0;
    end
    ring_drain();
    for (dim = 0; dim < 4; dim++)
      fill_pool(dim, 12288);
    start_traffic();
    build_pools(0);
    wait_quiet(20000);
    $display("built %0d keys in each slice", pool[0].size());

    egress_mode = EGRESS_RANDOM;
    egress_percent = 80;
    start_traffic();
    for (int index = 0; index < 3000; index++) begin
      for (int half = 0; half < 2; half++) begin
        dim = (2 * index + half) % 4;
        keys = pool_keys();
        keys[32 * dim +: 32] = $urandom();
        tested[dim]++;
        rows[half] = probe_row(keys, 4'hF);
      end
      send(probe_beat(rows[0], rows[1], index % 50 == 49 || index == 2999, 0));
    end
    wait_quiet();
    for (int slice = 0; slice < 4; slice++) begin
      reg_read(slice + 1, ROWS_PROBED);
      reg_read(slice + 1, ROWS_DROPPED);
    end
    ring_drain();
    for (int slice = 0; slice < 4; slice++) begin
      $display("slice %0d: %0d keys never inserted, %0d of them hit", slice, tested[slice],
               tested[slice] - int'(model.read_reg(slice + 1, ROWS_DROPPED)));
      if (model.read_reg(slice + 1, ROWS_DROPPED) == 32'(tested[slice]))
        fail($sformatf("no false positive in slice %0d, so its filter was not dense enough", slice));
    end
    $display("rows %0d in, records %0d out", probe_rows_accepted, records_out);
  endtask

  // SECOND TEST OF A RUN
  // The sign-off command takes twelve runs at most, so later tests ride on existing runs. +then names a
  // test that follows the run's own.
  task automatic run_then();
    string then_test;
    if (!$value$plusargs("then=%s", then_test))
      return;
    ring_drain();
    $display("then test %s", then_test);
    case (then_test)
      "backlog":    test_backlog();
      "scan_ring":  test_scan_ring();
      "build_long": test_build_long();
      default:      fail($sformatf("unknown test %s", then_test));
    endcase
  endtask

  // RELEASE BACKLOG
  // The egress takes a beat in 40% of the cycles, so survivors wait in the release window, while each
  // slice in turn drops about half the rows. Drop tags of rows eight and more entries younger then land
  // in the status table in cycles in which the window reaches past a group of eight entries. Fewer
  // beats or a faster egress reach that case under some seeds only.
  task automatic test_backlog();
    row_t         rows [2];
    logic [127:0] keys;

    for (int dim = 0; dim < 4; dim++)
      fill_pool(dim, 32);
    for (int slice = 0; slice < 4; slice++) begin
      set_seeds(slice, $urandom(), $urandom(), $urandom());
      set_mode(slice, 2'(slice), 4'b0000);
    end
    ring_drain();
    start_traffic();
    build_pools(0);
    wait_quiet();

    for (int main = 3; main >= 0; main--) begin
      for (int slice = 0; slice < 4; slice++)
        set_mode(slice, 2'(slice), slice == main ? BLOOM_EN : 4'b0000);
      ring_drain();
      egress_mode = EGRESS_RANDOM;
      egress_percent = 40;
      start_traffic();
      for (int index = 0; index < 800; index++) begin
        for (int half = 0; half < 2; half++) begin
          keys = pool_keys();
          if ($urandom_range(1))
            keys[32 * main +: 32] = $urandom();
          rows[half] = probe_row(keys, 4'hF);
        end
        send(probe_beat(rows[0], rows[1], index % 16 == 15 || index == 799, 0));
      end
      wait_quiet();
      reg_read(main + 1, ROWS_DROPPED);
      ring_drain();
    end
    egress_mode = EGRESS_OPEN;
    $display("backlog: rows %0d in, records %0d out", probe_rows_accepted, records_out);
  endtask

  // TEST-MODE RING RESET
  // In test mode the ring FIFOs follow the reset pins alone. With both clocks at the 10 ns test period a
  // ring word takes longer to cross the core than a ring reset lasts, so words taken before the pin falls
  // reach the output FIFO after it has risen. They must leave as soon as words that met no reset: no word
  // may take longer from its ring edge at ring_in to ring_out than the slowest one measured without a
  // reset. The words carry hop count 6, which no node performs, and a serial number in their data.
  localparam real TEST_CLOCK_NS = 10.0;

  bit          scan_watch = 1'b0;
  bit          scan_learning = 1'b0;
  realtime     scan_taken [logic [31:0]];
  realtime     scan_fall = 0.0;
  realtime     scan_latency_max = 0.0;
  int          scan_crossed = 0;

  // Sampled 1 ns after the falling ring edge, where the bench has set ring_in for the next rising edge.
  always @(negedge clk_ring) begin
    realtime latency;
    logic [31:0] serial;
    #1.0;
    if (scan_watch) begin
      if (ring_in_valid && ring_in_ready && ring_in_data[RING_HOP +: 3] == 3'd6)
        scan_taken[ring_in_data[31:0]] = $realtime;
      serial = ring_out_data[31:0];
      if (ring_out_valid && scan_taken.exists(serial)) begin
        latency = $realtime - scan_taken[serial];
        if (scan_learning) begin
          if (latency > scan_latency_max)
            scan_latency_max = latency;
        end else begin
          if (scan_taken[serial] < scan_fall)
            scan_crossed++;
          if (latency > scan_latency_max + 1.0)
            fail($sformatf("ring word %08x left %0.1f ns after it was taken, at most %0.1f ns without a reset",
                           serial, latency, scan_latency_max));
        end
        scan_taken.delete(serial);
      end
    end
  end

  task automatic test_scan_ring();
    real         period_saved;
    logic [31:0] serial;

    period_saved = period_ns;
    scan_mode_pin = 1'b1;
    // core edges about 2 ns after the ring edges, so that the two never coincide
    @(posedge clk_ring);
    #2.0;
    period_ns = TEST_CLOCK_NS;
    repeat (4) @(negedge clk_ring);

    serial = 32'h5CA0_0000;
    scan_watch = 1'b1;
    scan_learning = 1'b1;
    for (int index = 0; index < 16; index++) begin
      ring_word({1'b0, 1'b0, 3'd6, 11'h7FF, serial});
      serial++;
    end
    ring_drain();
    scan_learning = 1'b0;
    $display("test mode at %0.1f ns: ring words take %0.1f ns at most without a reset", TEST_CLOCK_NS,
             scan_latency_max);

    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 40; index++) begin
        ring_word({1'b0, 1'b0, 3'd6, 11'h7FF, serial});
        serial++;
      end
      repeat (14 + 3 * round) @(negedge clk_ring);
      #(2.0 + 1.7 * round);
      scan_fall = $realtime;
      rst_ring_n = 1'b0;
      #(RING_RESET_MIN_NS);
      rst_ring_n = 1'b1;
      ring_drain();
    end
    scan_watch = 1'b0;
    scan_taken.delete();
    $display("test mode: %0d ring words crossed a ring reset", scan_crossed);
    if (scan_crossed == 0)
      fail("no ring word crossed a ring reset in test mode");

    period_ns = period_saved;
    repeat (4) @(negedge clk_ring);
    scan_mode_pin = 1'b0;
  endtask

  // MAIN
  initial begin
    real core_high;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_high_ns = core_high;
    for (int node = 1; node <= 4; node++)
      ring_latency[node] = -1;
    fork
      forever begin
        #(period_ns - core_high) clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
      end
      begin
        #(3.7 + 0.4 * (seed % 5));
        forever #5.0 clk_ring = ~clk_ring;
      end
      begin
        #(watchdog_ns);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    image_reset();
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);

    // power-up reset of both domains
    #100.0;
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    powered_up = 1'b1;
    wait (aligned);
    wait (ring_ready_seen);
    wait_clears();

    case (test_name)
      "workload":    test_workload();
      "filter":      test_filter();
      "window":      test_window();
      "frames":      test_frames();
      "build":       test_build();
      "build_long":  test_build_long();
      "keyset":      test_keyset();
      "clear":       test_clear();
      "reset":       test_reset();
      "reset_sweep": test_reset_sweep();
      "ring":        test_ring();
      "slots":       test_slots();
      "bloom":       test_bloom();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    run_then();

    ring_drain();
    finish_run();
  end

endmodule
