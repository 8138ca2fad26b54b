// Dual-clock FIFO with Gray-coded pointers crossing through two-flop synchronizers.
module sjf_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             scan_en,
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_clear,    // pointers to zero
  input  logic             wr_open,     // writes allowed in the next cycle
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_clear,
  input  logic             rd_open,     // reads allowed in the next cycle
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W  = ADDR_W + 1;

  logic [WIDTH-1:0] memory [DEPTH];

  // WRITE POINTER
  logic             push;
  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_gray_next;
  logic [PTR_W-1:0] read_gray_seen;
  logic             full_next;

  // READ POINTER
  logic             pop;
  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_bin_next;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_next;
  logic [PTR_W-1:0] write_gray_seen;
  logic             empty_next;

  // WRITE SIDE
  assign push            = wr_valid & wr_ready;
  assign write_bin_next  = write_bin + PTR_W'(push);
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_next       = write_gray_next == {~read_gray_seen[PTR_W-1 -: 2], read_gray_seen[PTR_W-3:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
      wr_ready   <= 1'b0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_gray_next;
      wr_ready   <= wr_open & !full_next;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : memory_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    sjf_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (push & (write_bin[ADDR_W-1:0] == ADDR_W'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign memory[entry] = entry_data;
  end

  sjf_sync #(
    .WIDTH (PTR_W)
  ) u_read_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // READ SIDE
  assign pop            = rd_pop & rd_valid;
  assign read_bin_next  = read_bin + PTR_W'(pop);
  assign read_gray_next = read_bin_next ^ (read_bin_next >> 1);
  assign empty_next     = read_gray_next == write_gray_seen;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_bin  <= '0;
      read_gray <= '0;
      rd_valid  <= 1'b0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_gray_next;
      rd_valid  <= rd_open & !empty_next;
    end
  end

  // The entry under the read pointer was written before its pointer crossed, so it is stable here.
  always_comb begin
    rd_data = '0;
    for (int entry = 0; entry < DEPTH; entry++)
      rd_data = rd_data | ({WIDTH{read_bin[ADDR_W-1:0] == ADDR_W'(entry)}} & memory[entry]);
  end

  sjf_sync #(
    .WIDTH (PTR_W)
  ) u_write_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

endmodule
