// Ring node 0: status of the top and its accepted-row and accepted-beat counters.
module sjf_top_node
  import sjf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  // RING
  input  logic               ring_in_valid,
  input  logic [RING_W-1:0]  ring_in_data,
  output logic               ring_out_valid,
  output logic [RING_W-1:0]  ring_out_data,
  // STATUS AND EVENTS
  input  logic [SEQ_W-1:0]   next_seq,
  input  logic [SEQ_W-1:0]   release_ptr,
  input  logic               build_mode,
  input  logic               beat_taken,
  input  logic [1:0]         rows_taken
);

  localparam logic [10:0] ADDR_STATUS = 11'h000;
  localparam logic [10:0] ADDR_ROWS   = 11'h001;
  localparam logic [10:0] ADDR_BEATS  = 11'h002;

  // INPUT REGISTER
  logic              word_valid;
  logic [RING_W-1:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= ring_in_valid;
  end

  // Data registers load every cycle. Their inputs only move when a word arrives.
  always_ff @(posedge clk) begin
    word <= ring_in_data;
  end

  // ACCESS
  logic        word_write;
  logic        word_done;
  logic [2:0]  word_hop;
  logic [10:0] word_addr;
  logic [31:0] word_data;
  logic        access;
  logic        write_rows;
  logic        write_beats;
  logic [31:0] rows_accepted;
  logic [31:0] beats_accepted;
  logic [31:0] read_data;
  logic [RING_W-1:0] word_out;

  assign word_write = word[RING_WRITE];
  assign word_done  = word[RING_DONE];
  assign word_hop   = word[RING_HOP +: 3];
  assign word_addr  = word[RING_ADDR +: 11];
  assign word_data  = word[RING_DATA +: 32];

  assign access      = word_valid & !word_done & (word_hop == 3'd0);
  assign write_rows  = access & word_write & (word_addr == ADDR_ROWS);
  assign write_beats = access & word_write & (word_addr == ADDR_BEATS);

  always_comb begin
    case (word_addr)
      ADDR_STATUS: read_data = {13'h0, build_mode, release_ptr, next_seq};
      ADDR_ROWS:   read_data = rows_accepted;
      ADDR_BEATS:  read_data = beats_accepted;
      default:     read_data = 32'h0;
    endcase
  end

  always_comb begin
    word_out = word;
    if (access) begin
      word_out[RING_DONE] = 1'b1;
      if (!word_write)
        word_out[RING_DATA +: 32] = read_data;
    end else if (word_valid & !word_done) begin
      word_out[RING_HOP +: 3] = word_hop - 3'd1;
    end
  end

  // COUNTERS
  // A ring write in the same cycle as an increment wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_accepted  <= '0;
      beats_accepted <= '0;
    end else begin
      if (write_rows)
        rows_accepted <= word_data;
      else
        rows_accepted <= rows_accepted + {30'h0, rows_taken};
      if (write_beats)
        beats_accepted <= word_data;
      else
        beats_accepted <= beats_accepted + {31'h0, beat_taken};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    ring_out_data <= word_out;
  end

endmodule
