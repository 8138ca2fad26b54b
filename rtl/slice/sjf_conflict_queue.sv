// Conflict queue whose oldest entries sit in a shifting window of flops read directly by the arbiter.
module sjf_conflict_queue #(
  parameter int DEPTH  = 8,
  parameter int WINDOW = 2,
  parameter int WIDTH  = 270,
  parameter int SHOWN  = WINDOW
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    push_valid,
  input  logic [WIDTH-1:0]        push_entry,
  input  logic [WINDOW-1:0]       pop,            // one-hot window position, or zero
  output logic [SHOWN-1:0]        head_valid,     // oldest first, always packed from 0
  output logic [SHOWN*WIDTH-1:0]  head_entry
);

  localparam int BACK = DEPTH - WINDOW;

  // FILL SOURCE
  // Entries behind the window wait in a small circular store. The window is
  // always full while the store holds an entry, and a pop then refills it from
  // the store.
  logic             fill_valid;
  logic [WIDTH-1:0] fill_entry;

  // WINDOW SHIFT
  logic [WINDOW-1:0]       window_valid;
  logic [WINDOW*WIDTH-1:0] window_entry;
  logic [WINDOW-1:0]       shift;
  logic [WINDOW-1:0]       valid_shifted;
  logic [WINDOW-1:0]       fill_slot;

  // Each slot loads from one of three sources through one-hot selects. This
  // keeps a single AND-OR level between the grant and the slot flops.
  for (genvar i = 0; i < WINDOW; i++) begin : g_slot
    logic [WIDTH-1:0] entry;
    logic             keep;
    logic             take_next;
    logic [WIDTH-1:0] next_entry;

    if (i == 0) begin : g_first
      assign shift[i]     = pop[i];
      assign fill_slot[i] = fill_valid & !valid_shifted[i];
    end else begin : g_rest
      assign shift[i]     = shift[i-1] | pop[i];
      assign fill_slot[i] = fill_valid & !valid_shifted[i] & valid_shifted[i-1];
    end

    if (i == WINDOW - 1) begin : g_top
      assign valid_shifted[i] = !shift[i] & window_valid[i];
      assign take_next        = 1'b0;
      assign next_entry       = '0;
    end else begin : g_below
      assign valid_shifted[i] = shift[i] ? window_valid[i+1] : window_valid[i];
      assign take_next        = shift[i] & window_valid[i+1];
      assign next_entry       = window_entry[(i+1)*WIDTH +: WIDTH];
    end

    assign keep = !shift[i] & window_valid[i];

    always_ff @(posedge clk) begin
      entry <= (entry & {WIDTH{keep}})
             | (next_entry & {WIDTH{take_next}})
             | (fill_entry & {WIDTH{fill_slot[i]}});
    end

    assign window_entry[i*WIDTH +: WIDTH] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset)
      window_valid <= '0;
    else
      window_valid <= valid_shifted | fill_slot;
  end

  assign head_valid = window_valid[SHOWN-1:0];
  assign head_entry = window_entry[SHOWN*WIDTH-1:0];

  // BACK STORE
  if (BACK > 0) begin : g_back
    localparam int COUNT_W = $clog2(BACK + 1);

    logic [BACK-1:0]    read_sel;    // one-hot pointers
    logic [BACK-1:0]    write_sel;
    logic [COUNT_W-1:0] count;
    logic [WIDTH-1:0]   store [BACK];
    logic               store_has;
    logic               store_push;
    logic               store_pop;
    logic               window_room;

    // The push entry is written at write_sel whether or not it stays there, so
    // the store's clock gates see no grant on their enables.
    for (genvar k = 0; k < BACK; k++) begin : g_entry
      logic             gclk;
      logic [WIDTH-1:0] value;

      sjf_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_valid & write_sel[k]),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        value <= push_entry;
      end

      assign store[k] = value;
    end

    assign store_has   = (count != '0);
    assign window_room = !valid_shifted[WINDOW-1];
    assign fill_valid  = store_has | push_valid;
    assign store_pop   = store_has & window_room;
    assign store_push  = push_valid & (store_has | !window_room);

    always_comb begin
      fill_entry = push_entry & {WIDTH{!store_has}};
      for (int k = 0; k < BACK; k++)
        fill_entry = fill_entry | (store[k] & {WIDTH{store_has & read_sel[k]}});
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_sel  <= BACK'(1);
        write_sel <= BACK'(1);
        count     <= '0;
      end else begin
        if (store_pop)
          read_sel <= (read_sel << 1) | BACK'(read_sel[BACK-1]);
        if (store_push)
          write_sel <= (write_sel << 1) | BACK'(write_sel[BACK-1]);
        count <= count + COUNT_W'(store_push) - COUNT_W'(store_pop);
      end
    end
  end else begin : g_no_back
    assign fill_valid = push_valid;
    assign fill_entry = push_entry;
  end

endmodule
