// Done, survivor and last flags of the 256 sequence numbers in the reorder window.
module sjf_reorder_status (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [1:0]  lane_valid,
  input  logic [1:0]  lane_build,
  input  logic [1:0]  lane_last,
  input  logic [13:0] lane_seq,         // seq[7:1] per lane

  input  logic [7:0]  drop_valid,
  input  logic [7:0]  drop_last,
  input  logic [55:0] drop_seq,         // seq[7:1] per tag

  input  logic [7:0]  pointer,          // status index of P
  input  logic [63:0] row_select,       // one-hot of pointer[7:2]
  input  logic [3:0]  clear,            // per column, the entry just below the pointer

  output logic [7:0]  window_done,      // entries P to P+7 as they will be next cycle
  output logic [7:0]  window_survivor,
  output logic [7:0]  window_last
);

  localparam int ROWS    = 64;
  localparam int WRITERS = 5;           // per lane: the survivor lane and four drop tags

  // Entry s sits in row s[7:2], column s[1:0]. A lane only ever carries
  // sequence numbers with seq[0] equal to its own number, so each writer
  // decodes seq[7:1] and reaches the two columns of its lane only.

  // WRITERS
  logic [2*WRITERS-1:0]   writer_valid;  // writer lane*WRITERS + source
  logic [2*WRITERS-1:0]   writer_last;
  logic [2*WRITERS*8-1:0] writer_seq;    // full status index per writer

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign writer_valid[lane*WRITERS]      = lane_valid[lane];
    assign writer_last[lane*WRITERS]       = lane_last[lane];
    assign writer_seq[8*lane*WRITERS +: 8] = {lane_seq[7*lane +: 7], 1'(lane)};

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      localparam int WRITER = lane*WRITERS + slice + 1;
      localparam int TAG    = 2*slice + lane;

      assign writer_valid[WRITER]      = drop_valid[TAG];
      assign writer_last[WRITER]       = drop_last[TAG];
      assign writer_seq[8*WRITER +: 8] = {drop_seq[7*TAG +: 7], 1'(lane)};
    end
  end

  // COLUMN ROW SELECT
  // base_select picks the row of the first entry at or above the pointer in
  // each column. The second window entry of a column is one row up and the
  // entry just below the pointer one row down.
  logic [4*ROWS-1:0] base_select;
  logic [4*ROWS-1:0] upper_select;
  logic [4*ROWS-1:0] lower_select;

  for (genvar column = 0; column < 4; column++) begin : g_select
    logic [ROWS-1:0] base;

    if (column == 3) begin : g_same_row
      assign base = row_select;
    end else begin : g_next_row
      assign base = (pointer[1:0] > 2'(column)) ? {row_select[ROWS-2:0], row_select[ROWS-1]} : row_select;
    end

    assign base_select[ROWS*column +: ROWS]  = base;
    assign upper_select[ROWS*column +: ROWS] = {base[ROWS-2:0], base[ROWS-1]};
    assign lower_select[ROWS*column +: ROWS] = {base[0], base[ROWS-1:1]};
  end

  // ENTRY FLOPS
  // Flags are kept column by column, bit ROWS*column + row.
  logic [4*ROWS-1:0] done;
  logic [4*ROWS-1:0] survivor;
  logic [4*ROWS-1:0] last;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [3:0] set_entry;
    logic [3:0] set_survivor;
    logic [3:0] set_last;
    logic [3:0] clear_entry;
    logic       row_enable;
    logic       row_clk;
    logic [3:0] row_done;
    logic [3:0] row_survivor;
    logic [3:0] row_last;

    for (genvar column = 0; column < 4; column++) begin : g_column
      localparam int LANE  = column % 2;
      localparam int INDEX = 4*row + column;

      logic [WRITERS-1:0] hit;

      for (genvar source = 0; source < WRITERS; source++) begin : g_source
        localparam int WRITER = LANE*WRITERS + source;

        assign hit[source] = writer_valid[WRITER] & (writer_seq[8*WRITER +: 8] == 8'(INDEX));
      end

      assign set_entry[column]    = |hit;
      assign set_survivor[column] = hit[0] & !lane_build[LANE];
      assign set_last[column]     = |(hit & writer_last[LANE*WRITERS +: WRITERS]);
      assign clear_entry[column]  = lower_select[ROWS*column + row] & clear[column];

      assign done[ROWS*column + row]     = row_done[column];
      assign survivor[ROWS*column + row] = row_survivor[column];
      assign last[ROWS*column + row]     = row_last[column];
    end

    // An entry changes twice per lap of 256, so each row of four runs on its own gated clock.
    assign row_enable = reset | (|set_entry) | (|clear_entry);

    sjf_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        row_done <= '0;
      end else begin
        row_done <= set_entry | (row_done & ~clear_entry);
      end
      row_survivor <= set_survivor | (row_survivor & ~set_entry);
      row_last     <= set_last | (row_last & ~set_entry);
    end
  end

  // TABLE READ
  logic [3:0] base_done;
  logic [3:0] base_survivor;
  logic [3:0] base_last;
  logic [3:0] upper_done;
  logic [3:0] upper_survivor;
  logic [3:0] upper_last;

  for (genvar column = 0; column < 4; column++) begin : g_read
    assign base_done[column]      = |(base_select[ROWS*column +: ROWS] & done[ROWS*column +: ROWS]);
    assign base_survivor[column]  = |(base_select[ROWS*column +: ROWS] & survivor[ROWS*column +: ROWS]);
    assign base_last[column]      = |(base_select[ROWS*column +: ROWS] & last[ROWS*column +: ROWS]);
    assign upper_done[column]     = |(upper_select[ROWS*column +: ROWS] & done[ROWS*column +: ROWS]);
    assign upper_survivor[column] = |(upper_select[ROWS*column +: ROWS] & survivor[ROWS*column +: ROWS]);
    assign upper_last[column]     = |(upper_select[ROWS*column +: ROWS] & last[ROWS*column +: ROWS]);
  end

  // SETS INSIDE THE WINDOW
  // Sets of this cycle reach the window in parallel with the table read. A
  // writer lands at position i when its low three bits equal those of P+i and
  // its high five bits equal those of P, or of P plus 8 where P+i wraps.
  logic [4:0]            pointer_high_next;
  logic [2*WRITERS*8-1:0] position_hit;   // writer*8 + position

  assign pointer_high_next = pointer[7:3] + 5'd1;

  for (genvar writer = 0; writer < 2*WRITERS; writer++) begin : g_writer
    logic [7:0] seq;
    logic       high_same;
    logic       high_next;

    assign seq       = writer_seq[8*writer +: 8];
    assign high_same = seq[7:3] == pointer[7:3];
    assign high_next = seq[7:3] == pointer_high_next;

    for (genvar position = 0; position < 8; position++) begin : g_position
      logic [3:0] target;

      assign target = {1'b0, pointer[2:0]} + 4'(position);

      assign position_hit[8*writer + position] = writer_valid[writer] & (seq[2:0] == target[2:0]) & (target[3] ? high_next : high_same);
    end
  end

  logic [7:0] window_set;
  logic [7:0] window_set_survivor;
  logic [7:0] window_set_last;

  for (genvar position = 0; position < 8; position++) begin : g_window_set
    logic [2*WRITERS-1:0] hit;

    for (genvar writer = 0; writer < 2*WRITERS; writer++) begin : g_gather
      assign hit[writer] = position_hit[8*writer + position];
    end

    assign window_set[position]          = |hit;
    assign window_set_last[position]     = |(hit & writer_last);
    assign window_set_survivor[position] = (hit[0] & !lane_build[0]) | (hit[WRITERS] & !lane_build[1]);
  end

  // WINDOW
  // The window shows entries P to P+7 as they will be next cycle, with this
  // cycle's sets and without the clears, which only touch entries below P.
  for (genvar k = 0; k < 4; k++) begin : g_window
    logic [1:0] column;

    assign column = pointer[1:0] + 2'(k);

    assign window_done[k]       = window_set[k] | base_done[column];
    assign window_done[k+4]     = window_set[k+4] | upper_done[column];
    assign window_survivor[k]   = window_set[k] ? window_set_survivor[k] : base_survivor[column];
    assign window_survivor[k+4] = window_set[k+4] ? window_set_survivor[k+4] : upper_survivor[column];
    assign window_last[k]       = window_set[k] ? window_set_last[k] : base_last[column];
    assign window_last[k+4]     = window_set[k+4] ? window_set_last[k+4] : upper_last[column];
  end

endmodule
