// Register ring node of a filter slice, with its settings, status and counters.
module sjf_slice_ring
  import sjf_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // RING
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  // SETTINGS
  output logic [1:0]        dimension,
  output logic              bloom_en,
  output logic              keyset_en,
  output logic [31:0]       bloom_seed0,
  output logic [31:0]       bloom_seed1,
  output logic [31:0]       keyset_seed,
  output logic [511:0]      displacement,   // entry e in bits [8e+7:8e]
  output logic              clear_command,

  // STATUS AND EVENTS
  input  logic              clearing,
  input  logic              clear_pending,
  input  logic              idle,
  input  logic [1:0]        probed,         // one bit per lane
  input  logic [1:0]        dropped,
  input  logic              conflict
);

  // REGISTER ADDRESSES
  localparam logic [10:0] ADDR_MODE     = 11'h000;
  localparam logic [10:0] ADDR_STATUS   = 11'h001;
  localparam logic [10:0] ADDR_SEED0    = 11'h002;
  localparam logic [10:0] ADDR_SEED1    = 11'h003;
  localparam logic [10:0] ADDR_KSEED    = 11'h004;
  localparam logic [10:0] ADDR_PROBED   = 11'h008;
  localparam logic [10:0] ADDR_DROPPED  = 11'h009;
  localparam logic [10:0] ADDR_CONFLICT = 11'h00A;
  localparam logic [6:0]  PAGE_DISP     = 7'h01;

  // INPUT REGISTER
  logic              word_valid;
  logic [RING_W-1:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= ring_in_valid;
      word       <= ring_in_data;
    end
  end

  // ACCESS DECODE
  logic        access;
  logic        write;
  logic [10:0] address;
  logic [31:0] write_data;
  logic        disp_page;

  assign access     = word_valid & !word[RING_DONE] & (word[RING_HOP +: 3] == 3'd0);
  assign write      = access & word[RING_WRITE];
  assign address    = word[RING_ADDR +: 11];
  assign write_data = word[RING_DATA +: 32];
  assign disp_page  = (address[10:4] == PAGE_DISP);

  assign clear_command = write & (address == ADDR_MODE) & write_data[4];

  // MODE
  always_ff @(posedge clk) begin
    if (reset) begin
      dimension <= 2'd0;
      bloom_en  <= 1'b0;
      keyset_en <= 1'b0;
    end else if (write & (address == ADDR_MODE)) begin
      dimension <= write_data[1:0];
      bloom_en  <= write_data[2];
      keyset_en <= write_data[3];
    end
  end

  // SEEDS
  // Each 32-bit setting sits behind its own clock gate, which also opens during
  // reset so that the synchronous reset reaches the gated flops.
  logic [2:0]  seed_load;
  logic [95:0] seed;

  assign seed_load[0] = reset | (write & (address == ADDR_SEED0));
  assign seed_load[1] = reset | (write & (address == ADDR_SEED1));
  assign seed_load[2] = reset | (write & (address == ADDR_KSEED));

  for (genvar i = 0; i < 3; i++) begin : g_seed
    logic        gclk;
    logic [31:0] value;

    sjf_clock_gate u_gate (
      .clk         (clk),
      .enable      (seed_load[i]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (reset)
        value <= '0;
      else
        value <= write_data;
    end

    assign seed[32*i +: 32] = value;
  end

  assign bloom_seed0 = seed[31:0];
  assign bloom_seed1 = seed[63:32];
  assign keyset_seed = seed[95:64];

  // DISPLACEMENT TABLE
  for (genvar i = 0; i < 16; i++) begin : g_disp
    logic        load;
    logic        gclk;
    logic [31:0] value;

    assign load = reset | (write & disp_page & (address[3:0] == 4'(i)));

    sjf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (reset)
        value <= '0;
      else
        value <= write_data;
    end

    assign displacement[32*i +: 32] = value;
  end

  // COUNTERS
  // A ring write replaces the count, and an event in the same cycle is lost.
  logic [31:0] rows_probed;
  logic [31:0] rows_dropped;
  logic [31:0] conflict_cycles;

  always_ff @(posedge clk) begin
    if (reset)
      rows_probed <= '0;
    else if (write & (address == ADDR_PROBED))
      rows_probed <= write_data;
    else
      rows_probed <= rows_probed + 32'(probed[0]) + 32'(probed[1]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      rows_dropped <= '0;
    else if (write & (address == ADDR_DROPPED))
      rows_dropped <= write_data;
    else
      rows_dropped <= rows_dropped + 32'(dropped[0]) + 32'(dropped[1]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      conflict_cycles <= '0;
    else if (write & (address == ADDR_CONFLICT))
      conflict_cycles <= write_data;
    else
      conflict_cycles <= conflict_cycles + 32'(conflict);
  end

  // READ MUX
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (disp_page)
      read_data = displacement[32 * int'(address[3:0]) +: 32];
    else begin
      case (address)
        ADDR_MODE     : read_data = {26'd0, 1'b0, clear_pending | clearing, keyset_en, bloom_en, dimension};
        ADDR_STATUS   : read_data = {29'd0, idle, clear_pending, clearing};
        ADDR_SEED0    : read_data = bloom_seed0;
        ADDR_SEED1    : read_data = bloom_seed1;
        ADDR_KSEED    : read_data = keyset_seed;
        ADDR_PROBED   : read_data = rows_probed;
        ADDR_DROPPED  : read_data = rows_dropped;
        ADDR_CONFLICT : read_data = conflict_cycles;
        default       : read_data = '0;
      endcase
    end
  end

  // OUTPUT REGISTER
  logic [RING_W-1:0] word_out;

  always_comb begin
    word_out = word;
    if (word_valid & !word[RING_DONE]) begin
      if (access) begin
        word_out[RING_DONE] = 1'b1;
        if (!word[RING_WRITE])
          word_out[RING_DATA +: 32] = read_data;
      end else begin
        word_out[RING_HOP +: 3] = word[RING_HOP +: 3] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= word_valid;
      ring_out_data  <= word_out;
    end
  end

endmodule
