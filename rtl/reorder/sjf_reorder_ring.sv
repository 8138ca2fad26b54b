// Register ring node of the reorder partition with its status and counters.
module sjf_reorder_ring
  import sjf_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               ring_in_valid,
  input  logic [RING_W-1:0]  ring_in_data,
  output logic               ring_out_valid,
  output logic [RING_W-1:0]  ring_out_data,

  input  logic [SEQ_W-1:0]   release_ptr,
  input  logic [2:0]         retired,
  input  logic               beat_push,
  input  logic [1:0]         beat_records
);

  localparam int DATA_W = RING_ADDR - RING_DATA;
  localparam int ADDR_W = RING_HOP - RING_ADDR;
  localparam int HOP_W  = RING_DONE - RING_HOP;

  localparam logic [ADDR_W-1:0] ADDR_STATUS        = 11'h000;
  localparam logic [ADDR_W-1:0] ADDR_ROWS_EMITTED  = 11'h001;
  localparam logic [ADDR_W-1:0] ADDR_BEATS_EMITTED = 11'h002;
  localparam logic [ADDR_W-1:0] ADDR_ROWS_RETIRED  = 11'h003;

  // INPUT REGISTER
  logic              in_valid;
  logic              in_clk;
  logic [RING_W-1:0] in_word;

  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid & !reset;
  end

  // At most one word arrives per ring cycle, so the word flops are clocked only when one does.
  sjf_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_word <= ring_in_data;
  end

  // ACCESS
  logic              word_write;
  logic              word_done;
  logic [HOP_W-1:0]  word_hop;
  logic [ADDR_W-1:0] word_addr;
  logic [DATA_W-1:0] word_data;
  logic              access;
  logic              write_rows_emitted;
  logic              write_beats_emitted;
  logic              write_rows_retired;

  assign word_write = in_word[RING_WRITE];
  assign word_done  = in_word[RING_DONE];
  assign word_hop   = in_word[RING_HOP +: HOP_W];
  assign word_addr  = in_word[RING_ADDR +: ADDR_W];
  assign word_data  = in_word[RING_DATA +: DATA_W];

  assign access = in_valid & !word_done & (word_hop == '0);

  assign write_rows_emitted  = access & word_write & (word_addr == ADDR_ROWS_EMITTED);
  assign write_beats_emitted = access & word_write & (word_addr == ADDR_BEATS_EMITTED);
  assign write_rows_retired  = access & word_write & (word_addr == ADDR_ROWS_RETIRED);

  // COUNTERS
  logic [DATA_W-1:0] rows_emitted;
  logic [DATA_W-1:0] beats_emitted;
  logic [DATA_W-1:0] rows_retired;
  logic [DATA_W-1:0] rows_retired_base;
  logic [2:0]        retired_pending;

  // The retire count settles late in the cycle, so it is added one cycle
  // later. The base plus the pending count still reads as every sequence
  // number retired before this cycle.
  assign rows_retired = rows_retired_base + DATA_W'(retired_pending);

  // Beats and records count at the edge that loads the beat register. A ring
  // write takes precedence over the count of the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      rows_emitted      <= '0;
      beats_emitted     <= '0;
      rows_retired_base <= '0;
      retired_pending   <= '0;
    end else begin
      if (write_rows_emitted) begin
        rows_emitted <= word_data;
      end else begin
        rows_emitted <= rows_emitted + DATA_W'(beat_records[0]) + DATA_W'(beat_records[1]);
      end
      if (write_beats_emitted) begin
        beats_emitted <= word_data;
      end else begin
        beats_emitted <= beats_emitted + DATA_W'(beat_push);
      end
      if (write_rows_retired) begin
        rows_retired_base <= word_data;
        retired_pending   <= '0;
      end else begin
        rows_retired_base <= rows_retired;
        retired_pending   <= retired;
      end
    end
  end

  // READ DATA
  logic [DATA_W-1:0] read_value;

  always_comb begin
    case (word_addr)
      ADDR_STATUS:        read_value = DATA_W'(release_ptr);
      ADDR_ROWS_EMITTED:  read_value = rows_emitted;
      ADDR_BEATS_EMITTED: read_value = beats_emitted;
      ADDR_ROWS_RETIRED:  read_value = rows_retired;
      default:            read_value = '0;
    endcase
  end

  // HOP RULE
  logic [RING_W-1:0] out_word;

  always_comb begin
    out_word = in_word;
    if (!word_done) begin
      if (word_hop == '0) begin
        out_word[RING_DONE] = 1'b1;
        if (!word_write) begin
          out_word[RING_DATA +: DATA_W] = read_value;
        end
      end else begin
        out_word[RING_HOP +: HOP_W] = word_hop - 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  logic out_clk;

  always_ff @(posedge clk) begin
    ring_out_valid <= in_valid & !reset;
  end

  sjf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_data <= out_word;
  end

endmodule
