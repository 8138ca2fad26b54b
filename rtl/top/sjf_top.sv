// Top of the Ansan-SJF cascade with its four filter slices, the reorder partition and the channels between them.
module sjf_top
  import sjf_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                clk_core,
  input  logic                clk_ring,
  input  logic                rst_core_n,
  input  logic                rst_ring_n,
  // INPUT STREAM
  input  logic [319:0]        s_axis_tdata,
  input  logic [39:0]         s_axis_tkeep,
  input  logic                s_axis_tuser,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  // OUTPUT STREAM
  output logic [127:0]        m_axis_tdata,
  output logic [15:0]         m_axis_tkeep,
  output logic                m_axis_tlast,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  // REGISTER RING
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data,
  // TEST
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_ring_in,     // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                scan_ring_out
);

  localparam int BEAT_W = 128 + 16 + 1;

  // RESET CONTROL
  logic core_reset;
  logic core_fifo_clear;
  logic core_fifo_open;
  logic ring_fifo_clear;
  logic ring_read_open;
  logic ring_write_open;

  sjf_reset_ctrl u_reset_ctrl (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .scan_mode       (scan_mode),
    .core_reset      (core_reset),
    .core_fifo_clear (core_fifo_clear),
    .core_fifo_open  (core_fifo_open),
    .ring_fifo_clear (ring_fifo_clear),
    .ring_read_open  (ring_read_open),
    .ring_write_open (ring_write_open)
  );

  // RESET PIPELINE
  // Three north-channel stages reach the partitions, which register the reset once more. The top's
  // own logic takes its fourth stage here. Every level then leaves reset in the same cycle.
  logic [2:0] reset_pipe_n;
  logic       partition_rst_n;
  logic       top_rst_n;

  always_ff @(posedge clk_core) begin
    reset_pipe_n <= {reset_pipe_n[1:0], !core_reset};
    top_rst_n    <= reset_pipe_n[2];
  end

  assign partition_rst_n = reset_pipe_n[2];

  // PARTITION LINKS
  logic             slice_in_valid   [4][2];
  logic [ROW_W-1:0] slice_in_row     [4][2];
  logic             slice_in_ready   [4][2];
  logic             slice_out_valid  [4][2];
  logic [ROW_W-1:0] slice_out_row    [4][2];
  logic             slice_out_space  [4][2];
  logic             slice_drop_valid [4][2];
  logic [TAG_W-1:0] slice_drop_tag   [4][2];

  logic             reorder_in_valid [2];
  logic [OUT_W-1:0] reorder_in_row   [2];
  logic             reorder_in_ready [2];

  logic [7:0]         drop_valid;
  logic [8*TAG_W-1:0] drop_tag;

  logic               beat_valid;
  logic [127:0]       beat_data;
  logic [15:0]        beat_keep;
  logic               beat_last;
  logic               beat_space;
  logic [SEQ_W-1:0]   reorder_release_ptr;

  logic               node_valid [6];
  logic [RING_W-1:0]  node_data  [6];

  logic [CHAINS-1:0]  chain [5];

  // INGRESS
  logic [SEQ_W-1:0] release_pipe [4];
  logic [SEQ_W-1:0] next_seq;
  logic [SEQ_W-1:0] ingress_release_ptr;
  logic             build_mode;
  logic             beat_taken;
  logic [1:0]       rows_taken;

  sjf_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (top_rst_n),
    .rst_next_n        (reset_pipe_n[2]),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .release_ptr_early (release_pipe[3]),
    .lane0_valid       (slice_in_valid[0][0]),
    .lane0_row         (slice_in_row[0][0]),
    .lane0_ready       (slice_in_ready[0][0]),
    .lane1_valid       (slice_in_valid[0][1]),
    .lane1_row         (slice_in_row[0][1]),
    .lane1_ready       (slice_in_ready[0][1]),
    .next_seq          (next_seq),
    .release_ptr       (ingress_release_ptr),
    .build_mode        (build_mode),
    .beat_taken        (beat_taken),
    .rows_taken        (rows_taken)
  );

  // RELEASE POINTER PIPELINE
  // Four westbound stages here and the fifth inside ingress.
  always_ff @(posedge clk_core) begin
    if (!top_rst_n) begin
      for (int stage = 0; stage < 4; stage++)
        release_pipe[stage] <= '0;
    end else begin
      release_pipe[0] <= reorder_release_ptr;
      for (int stage = 1; stage < 4; stage++)
        release_pipe[stage] <= release_pipe[stage-1];
    end
  end

  // FILTER SLICES
  sjf_slice u_slice0 (
    .clk            (clk_core),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (chain[0]),
    .in0_valid      (slice_in_valid[0][0]),
    .in0_row        (slice_in_row[0][0]),
    .in0_ready      (slice_in_ready[0][0]),
    .in1_valid      (slice_in_valid[0][1]),
    .in1_row        (slice_in_row[0][1]),
    .in1_ready      (slice_in_ready[0][1]),
    .out0_valid     (slice_out_valid[0][0]),
    .out0_row       (slice_out_row[0][0]),
    .out0_space     (slice_out_space[0][0]),
    .out1_valid     (slice_out_valid[0][1]),
    .out1_row       (slice_out_row[0][1]),
    .out1_space     (slice_out_space[0][1]),
    .drop0_valid    (slice_drop_valid[0][0]),
    .drop0_tag      (slice_drop_tag[0][0]),
    .drop1_valid    (slice_drop_valid[0][1]),
    .drop1_tag      (slice_drop_tag[0][1]),
    .ring_in_valid  (node_valid[0]),
    .ring_in_data   (node_data[0]),
    .ring_out_valid (node_valid[1]),
    .ring_out_data  (node_data[1])
  );

  sjf_slice u_slice1 (
    .clk            (clk_core),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (chain[0]),
    .scan_out       (chain[1]),
    .in0_valid      (slice_in_valid[1][0]),
    .in0_row        (slice_in_row[1][0]),
    .in0_ready      (slice_in_ready[1][0]),
    .in1_valid      (slice_in_valid[1][1]),
    .in1_row        (slice_in_row[1][1]),
    .in1_ready      (slice_in_ready[1][1]),
    .out0_valid     (slice_out_valid[1][0]),
    .out0_row       (slice_out_row[1][0]),
    .out0_space     (slice_out_space[1][0]),
    .out1_valid     (slice_out_valid[1][1]),
    .out1_row       (slice_out_row[1][1]),
    .out1_space     (slice_out_space[1][1]),
    .drop0_valid    (slice_drop_valid[1][0]),
    .drop0_tag      (slice_drop_tag[1][0]),
    .drop1_valid    (slice_drop_valid[1][1]),
    .drop1_tag      (slice_drop_tag[1][1]),
    .ring_in_valid  (node_valid[1]),
    .ring_in_data   (node_data[1]),
    .ring_out_valid (node_valid[2]),
    .ring_out_data  (node_data[2])
  );

  sjf_slice u_slice2 (
    .clk            (clk_core),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (chain[1]),
    .scan_out       (chain[2]),
    .in0_valid      (slice_in_valid[2][0]),
    .in0_row        (slice_in_row[2][0]),
    .in0_ready      (slice_in_ready[2][0]),
    .in1_valid      (slice_in_valid[2][1]),
    .in1_row        (slice_in_row[2][1]),
    .in1_ready      (slice_in_ready[2][1]),
    .out0_valid     (slice_out_valid[2][0]),
    .out0_row       (slice_out_row[2][0]),
    .out0_space     (slice_out_space[2][0]),
    .out1_valid     (slice_out_valid[2][1]),
    .out1_row       (slice_out_row[2][1]),
    .out1_space     (slice_out_space[2][1]),
    .drop0_valid    (slice_drop_valid[2][0]),
    .drop0_tag      (slice_drop_tag[2][0]),
    .drop1_valid    (slice_drop_valid[2][1]),
    .drop1_tag      (slice_drop_tag[2][1]),
    .ring_in_valid  (node_valid[2]),
    .ring_in_data   (node_data[2]),
    .ring_out_valid (node_valid[3]),
    .ring_out_data  (node_data[3])
  );

  sjf_slice u_slice3 (
    .clk            (clk_core),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (chain[2]),
    .scan_out       (chain[3]),
    .in0_valid      (slice_in_valid[3][0]),
    .in0_row        (slice_in_row[3][0]),
    .in0_ready      (slice_in_ready[3][0]),
    .in1_valid      (slice_in_valid[3][1]),
    .in1_row        (slice_in_row[3][1]),
    .in1_ready      (slice_in_ready[3][1]),
    .out0_valid     (slice_out_valid[3][0]),
    .out0_row       (slice_out_row[3][0]),
    .out0_space     (slice_out_space[3][0]),
    .out1_valid     (slice_out_valid[3][1]),
    .out1_row       (slice_out_row[3][1]),
    .out1_space     (slice_out_space[3][1]),
    .drop0_valid    (slice_drop_valid[3][0]),
    .drop0_tag      (slice_drop_tag[3][0]),
    .drop1_valid    (slice_drop_valid[3][1]),
    .drop1_tag      (slice_drop_tag[3][1]),
    .ring_in_valid  (node_valid[3]),
    .ring_in_data   (node_data[3]),
    .ring_out_valid (node_valid[4]),
    .ring_out_data  (node_data[4])
  );

  // Q1 TO Q3
  // space(t+1) = count(t+1) <= 3 because up to three pushes are already on their way when it falls.
  for (genvar link = 1; link < 4; link++) begin : channel
    for (genvar lane = 0; lane < 2; lane++) begin : lane_queue
      logic       push;
      logic       pop;
      logic [2:0] count;
      logic [2:0] count_next;
      logic       space;

      assign push       = slice_out_valid[link-1][lane];
      assign pop        = slice_in_valid[link][lane] & slice_in_ready[link][lane];
      assign count_next = count + {2'b00, push} - {2'b00, pop};

      sjf_fifo #(
        .WIDTH (ROW_W),
        .DEPTH (6)
      ) u_queue (
        .clk        (clk_core),
        .rst_n      (top_rst_n),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (slice_out_row[link-1][lane]),
        .pop        (pop),
        .head_valid (slice_in_valid[link][lane]),
        .head_data  (slice_in_row[link][lane]),
        .count      (count)
      );

      always_ff @(posedge clk_core) begin
        if (!top_rst_n)
          space <= 1'b1;
        else
          space <= count_next <= 3'd3;
      end

      assign slice_out_space[link-1][lane] = space;
    end
  end

  // Q4
  // Only build, last, seq, row ID and slots go on to the reorder partition.
  for (genvar lane = 0; lane < 2; lane++) begin : survivor_queue
    logic             push;
    logic             pop;
    logic [OUT_W-1:0] row;
    logic [2:0]       count;
    logic [2:0]       count_next;
    logic             space;

    assign push       = slice_out_valid[3][lane];
    assign pop        = reorder_in_valid[lane] & reorder_in_ready[lane];
    assign row        = {slice_out_row[3][lane][ROW_SLOT +: 32], slice_out_row[3][lane][ROW_KEY-1:0]};
    assign count_next = count + {2'b00, push} - {2'b00, pop};

    sjf_fifo #(
      .WIDTH (OUT_W),
      .DEPTH (4)
    ) u_queue (
      .clk        (clk_core),
      .rst_n      (top_rst_n),
      .scan_en    (scan_en),
      .push       (push),
      .push_data  (row),
      .pop        (pop),
      .head_valid (reorder_in_valid[lane]),
      .head_data  (reorder_in_row[lane]),
      .count      (count)
    );

    always_ff @(posedge clk_core) begin
      if (!top_rst_n)
        space <= 1'b1;
      else
        space <= count_next <= 3'd1;
    end

    assign slice_out_space[3][lane] = space;
  end

  // DROP TAG PIPELINES
  // Tags of slice k pass 4 - k north-channel registers on their way east.
  for (genvar slice = 0; slice < 4; slice++) begin : drop_pipe
    for (genvar lane = 0; lane < 2; lane++) begin : lane_pipe
      localparam int STAGES = 4 - slice;

      logic             stage_valid [STAGES];
      logic [TAG_W-1:0] stage_tag   [STAGES];

      always_ff @(posedge clk_core) begin
        if (!top_rst_n) begin
          for (int stage = 0; stage < STAGES; stage++)
            stage_valid[stage] <= 1'b0;
        end else begin
          stage_valid[0] <= slice_drop_valid[slice][lane];
          for (int stage = 1; stage < STAGES; stage++)
            stage_valid[stage] <= stage_valid[stage-1];
        end
      end

      always_ff @(posedge clk_core) begin
        stage_tag[0] <= slice_drop_tag[slice][lane];
        for (int stage = 1; stage < STAGES; stage++)
          stage_tag[stage] <= stage_tag[stage-1];
      end

      assign drop_valid[2*slice+lane]              = stage_valid[STAGES-1];
      assign drop_tag[TAG_W*(2*slice+lane) +: TAG_W] = stage_tag[STAGES-1];
    end
  end

  // REORDER PARTITION
  sjf_reorder u_reorder (
    .clk            (clk_core),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (chain[3]),
    .scan_out       (chain[4]),
    .in0_valid      (reorder_in_valid[0]),
    .in0_row        (reorder_in_row[0]),
    .in0_ready      (reorder_in_ready[0]),
    .in1_valid      (reorder_in_valid[1]),
    .in1_row        (reorder_in_row[1]),
    .in1_ready      (reorder_in_ready[1]),
    .drop_valid     (drop_valid),
    .drop_tag       (drop_tag),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_last      (beat_last),
    .beat_space     (beat_space),
    .release_ptr    (reorder_release_ptr),
    .ring_in_valid  (node_valid[4]),
    .ring_in_data   (node_data[4]),
    .ring_out_valid (node_valid[5]),
    .ring_out_data  (node_data[5])
  );

  // EGRESS QUEUE
  // EQ keeps space while count(t+1) <= 2, one less than the other queues, because the record read
  // adds a stage to the loop.
  logic              egress_load;
  logic              eq_pop;
  logic              eq_valid;
  logic [BEAT_W-1:0] eq_beat;
  logic [2:0]        eq_count;
  logic [2:0]        eq_count_next;

  assign egress_load   = !m_axis_tvalid | m_axis_tready;
  assign eq_pop        = egress_load & eq_valid;
  assign eq_count_next = eq_count + {2'b00, beat_valid} - {2'b00, eq_pop};

  sjf_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (6)
  ) u_eq (
    .clk        (clk_core),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .push       (beat_valid),
    .push_data  ({beat_last, beat_keep, beat_data}),
    .pop        (eq_pop),
    .head_valid (eq_valid),
    .head_data  (eq_beat),
    .count      (eq_count)
  );

  always_ff @(posedge clk_core) begin
    if (!top_rst_n)
      beat_space <= 1'b1;
    else
      beat_space <= eq_count_next <= 3'd2;
  end

  // EGRESS PORT REGISTER
  logic egress_clk;

  sjf_clock_gate u_egress_gate (
    .clk         (clk_core),
    .enable      (eq_pop | !top_rst_n),
    .test_enable (scan_en),
    .gclk        (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    m_axis_tdata <= eq_beat[127:0];
    if (!top_rst_n)
      {m_axis_tlast, m_axis_tkeep} <= '0;
    else
      {m_axis_tlast, m_axis_tkeep} <= eq_beat[BEAT_W-1:128];
  end

  // Valid drops in the first cycle of a reset as well, from the stage ahead of top_rst_n.
  always_ff @(posedge clk_core) begin
    if (!top_rst_n || !reset_pipe_n[2])
      m_axis_tvalid <= 1'b0;
    else if (egress_load)
      m_axis_tvalid <= eq_valid;
  end

  // RING INPUT
  logic              ring_word_valid;
  logic [RING_W-1:0] ring_word;

  sjf_async_fifo #(
    .WIDTH (RING_W),
    .DEPTH (8)
  ) u_ring_in_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_ring),
    .wr_clear (ring_fifo_clear),
    .wr_open  (ring_write_open),
    .wr_valid (ring_in_valid),
    .wr_data  (ring_in_data),
    .wr_ready (ring_in_ready),
    .rd_clk   (clk_core),
    .rd_clear (core_fifo_clear),
    .rd_open  (core_fifo_open),
    .rd_pop   (1'b1),
    .rd_valid (ring_word_valid),
    .rd_data  (ring_word)
  );

  // TOP RING NODE
  sjf_top_node u_top_node (
    .clk            (clk_core),
    .rst_n          (top_rst_n),
    .ring_in_valid  (ring_word_valid),
    .ring_in_data   (ring_word),
    .ring_out_valid (node_valid[0]),
    .ring_out_data  (node_data[0]),
    .next_seq       (next_seq),
    .release_ptr    (ingress_release_ptr),
    .build_mode     (build_mode),
    .beat_taken     (beat_taken),
    .rows_taken     (rows_taken)
  );

  // RING OUTPUT
  // A word that meets a full FIFO is dropped. None does, because words leave the core no faster
  // than one per ring cycle and the ring side sends one every ring cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  logic              ring_out_fifo_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              ring_out_word_valid;
  logic [RING_W-1:0] ring_out_word;

  sjf_async_fifo #(
    .WIDTH (RING_W),
    .DEPTH (8)
  ) u_ring_out_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_clear (core_fifo_clear),
    .wr_open  (core_fifo_open),
    .wr_valid (node_valid[5]),
    .wr_data  (node_data[5]),
    .wr_ready (ring_out_fifo_ready),
    .rd_clk   (clk_ring),
    .rd_clear (ring_fifo_clear),
    .rd_open  (ring_read_open),
    .rd_pop   (1'b1),
    .rd_valid (ring_out_word_valid),
    .rd_data  (ring_out_word)
  );

  // The data register has no enable because the FIFO output only moves when a word is read.
  always_ff @(posedge clk_ring) begin
    ring_out_valid <= ring_out_word_valid;
    ring_out_data  <= ring_out_word;
  end

  // SCAN
  // The flow stitches the top's own chains and their ends. Both chain outputs are tied low until then.
  assign scan_out      = '0;
  assign scan_ring_out = 1'b0;

endmodule
