// Bloom filter banks with the pin mux for clear, insert write-back and granted reads.
module sjf_bank_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // CLEAR
  input  logic        clearing_next,
  input  logic [5:0]  clear_row,

  // GRANTS
  input  logic [7:0]  bank_grant0,
  input  logic [7:0]  bank_grant1,
  input  logic [5:0]  block_row0,
  input  logic [5:0]  block_row1,
  input  logic [39:0] bit_pos0,
  input  logic [39:0] bit_pos1,
  input  logic        insert,

  // S5 RESULTS
  output logic [7:0]  word_hit0,
  output logic [7:0]  word_hit1,
  output logic [7:0]  write_back_bank
);

  // S5 READ STATE
  logic [7:0]  read_bank0;
  logic [7:0]  read_bank1;
  logic [39:0] read_bit_pos0;
  logic [39:0] read_bit_pos1;
  logic        read_insert;
  logic [5:0]  read_row0;

  always_ff @(posedge clk) begin
    if (reset)
      read_insert <= 1'b0;
    else
      read_insert <= insert;
  end

  always_ff @(posedge clk) begin
    read_bank0    <= bank_grant0;
    read_bank1    <= bank_grant1;
    read_bit_pos0 <= bit_pos0;
    read_bit_pos1 <= bit_pos1;
    read_row0     <= block_row0;
  end

  assign write_back_bank = read_bank0 & {8{read_insert}};

  // WRITE-BACK REGISTER
  logic [7:0]   merge_bank;
  logic [5:0]   merge_row;
  logic [255:0] merge_data;
  logic [255:0] block0;
  logic [255:0] block1;
  logic [255:0] insert_mask;
  logic         merge_clock;

  always_comb begin
    insert_mask = '0;
    for (int w = 0; w < 8; w++)
      insert_mask[32*w + int'(read_bit_pos0[5*w +: 5])] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      merge_bank <= '0;
    else
      merge_bank <= write_back_bank;
  end

  sjf_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (read_insert),
    .test_enable (scan_en),
    .gclk        (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_row  <= read_row0;
    merge_data <= block0 | insert_mask;
  end

  // BANKS
  // Clear, write-back and grant never meet on one bank, because a clear starts
  // only with no bank busy and no row in the slice, and a busy bank takes no
  // grant. The pins are therefore plain AND-OR terms.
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
    logic [255:0] write_data;

    always_ff @(posedge clk) begin
      if (reset)
        clear_copy <= 1'b0;
      else
        clear_copy <= clearing_next;
    end

    assign write_data = merge_data & {256{!clear_copy}};
    assign ce         = clear_copy | merge_bank[b] | bank_grant0[b] | bank_grant1[b];
    assign we         = clear_copy | merge_bank[b];
    assign address    = ({6{clear_copy}} & clear_row)
                      | ({6{merge_bank[b]}} & merge_row)
                      | ({6{bank_grant0[b]}} & block_row0)
                      | ({6{bank_grant1[b]}} & block_row1);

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
