// Bloom filter banks with the pin mux for clear, insert write-back and reads.
module sjf_bank_port (
  input  logic        clk,
  input  logic        reset,

  // CLEAR
  input  logic        clearing_next,
  input  logic [5:0]  clear_row,

  // READS
  input  logic [7:0]  bank_grant0,
  input  logic [7:0]  bank_grant1,
  input  logic [5:0]  block_row0,
  input  logic [5:0]  block_row1,
  input  logic [39:0] bit_pos0,
  input  logic [39:0] bit_pos1,
  input  logic        insert,
  input  logic [7:0]  issue_bank,
  input  logic [5:0]  issue_row,
  input  logic [39:0] issue_bit_pos,
  input  logic        buffer_empty,

  // S5 RESULTS
  output logic [7:0]  word_hit0,
  output logic [7:0]  word_hit1
);

  // PORT 1
  // No lane-1 row reads a bank while an insert is parked, so the port's row and
  // bit positions follow the buffer whenever it holds one, issuing or not.
  logic [7:0]  read1;
  logic [5:0]  row1;
  logic [39:0] pos1;
  logic        issue;

  assign issue = |issue_bank;
  assign read1 = bank_grant1 | issue_bank;
  assign row1  = buffer_empty ? block_row1 : issue_row;
  assign pos1  = buffer_empty ? bit_pos1 : issue_bit_pos;

  // S5 READ STATE
  logic [7:0]  read_bank0;
  logic [7:0]  read_bank1;
  logic [39:0] read_bit_pos0;
  logic [39:0] read_bit_pos1;
  logic        read_insert0;
  logic        read_insert1;
  logic [5:0]  read_row0;
  logic [5:0]  read_row1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_insert0 <= 1'b0;
      read_insert1 <= 1'b0;
    end else begin
      read_insert0 <= insert;
      read_insert1 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_bank0    <= bank_grant0;
    read_bank1    <= read1;
    read_bit_pos0 <= bit_pos0;
    read_bit_pos1 <= pos1;
    read_row0     <= block_row0;
    read_row1     <= row1;
  end

  // WRITE-BACK
  // An insert's block is merged on its way from the bank's output back to its
  // input, in the cycle after the read.
  logic [7:0]   write_back0;
  logic [7:0]   write_back1;

  assign write_back0 = read_bank0 & {8{read_insert0}};
  assign write_back1 = read_bank1 & {8{read_insert1}};

  // BANKS
  // Clear, write-back and read never meet on one bank, because a clear starts
  // only with no bank busy, no row in the slice and no parked insert, a busy
  // bank takes no read, and the two reads of a cycle never share a bank. The
  // pins are therefore plain AND-OR terms.
  //
  // Each bank has its own copy of the sequencer's clearing state, loaded from
  // its next state, so that it always equals the sequencer's flop. With one
  // flop, its 256 write-data gates drove all eight banks across the slice and
  // missed setup by 39.9 ps at SS (slice sign-off, run 05); a copy a bank keeps
  // each bank's gates and pins beside it. Synthesis keeps the copies apart.
  logic [255:0] read_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         clear_copy;
    logic         ce;
    logic         we;
    logic [5:0]   address;

    always_ff @(posedge clk) begin
      if (reset)
        clear_copy <= 1'b0;
      else
        clear_copy <= clearing_next;
    end

    // Each mask bit is the AND of a one-hot of the position's upper three bits
    // and one of its lower two, so that it merges with the read data in one
    // AND-OR gate. The mask is zero outside a write-back, which keeps the clear's
    // zeros.
    logic [39:0]  merge_bit_pos;
    logic         merging;
    logic [255:0] write_data;

    assign merge_bit_pos = write_back1[b] ? read_bit_pos1 : read_bit_pos0;
    assign merging       = write_back0[b] | write_back1[b];

    for (genvar w = 0; w < 8; w++) begin : g_word
      logic [3:0] low;
      logic [7:0] high;

      always_comb begin
        low  = '0;
        high = '0;
        low[merge_bit_pos[5*w +: 2]]      = 1'b1;
        high[merge_bit_pos[5*w + 2 +: 3]] = merging;
      end

      for (genvar i = 0; i < 32; i++) begin : g_bit
        assign write_data[32*w + i] = (read_data[b][32*w + i] & !clear_copy) | (high[i / 4] & low[i % 4]);
      end
    end

    assign ce         = clear_copy | write_back0[b] | write_back1[b] | bank_grant0[b] | read1[b];
    assign we         = clear_copy | write_back0[b] | write_back1[b];
    assign address    = ({6{clear_copy}} & clear_row)
                      | ({6{write_back0[b]}} & read_row0)
                      | ({6{write_back1[b]}} & read_row1)
                      | ({6{bank_grant0[b]}} & block_row0)
                      | ({6{read1[b]}} & row1);

    sjf_bank_ram u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (write_data),
      .rdata (read_data[b])
    );
  end

  // BLOCK SELECT AND BIT TEST
  logic [255:0] block0;
  logic [255:0] block1;

  always_comb begin
    block0 = '0;
    block1 = '0;
    for (int b = 0; b < 8; b++) begin
      block0 = block0 | (read_data[b] & {256{read_bank0[b]}});
      block1 = block1 | (read_data[b] & {256{read_bank1[b]}});
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_word
    assign word_hit0[w] = block0[32*w + int'(read_bit_pos0[5*w +: 5])];
    assign word_hit1[w] = block1[32*w + int'(read_bit_pos1[5*w +: 5])];
  end

endmodule
