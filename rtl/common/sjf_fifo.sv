// Bubble-free synchronous FIFO whose head leaves from its own register.
module sjf_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int BODY    = DEPTH - 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // CONTROL
  logic             head_free;
  logic             body_busy;
  logic             head_load;
  logic             body_write;
  logic             body_read;
  logic [BODY-1:0]  write_slot;   // one-hot
  logic [BODY-1:0]  read_slot;    // one-hot

  assign head_free  = !head_valid | pop;
  assign body_busy  = count > COUNT_W'(1);
  assign head_load  = head_free & (body_busy | push);
  assign body_write = push & !(head_free & !body_busy);
  assign body_read  = head_free & body_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      count      <= '0;
      write_slot <= BODY'(1);
      read_slot  <= BODY'(1);
    end else begin
      head_valid <= (head_valid & !pop) | push | body_busy;
      count      <= count + COUNT_W'(push) - COUNT_W'(pop);
      if (body_write)
        write_slot <= BODY'({write_slot, write_slot[BODY-1]});
      if (body_read)
        read_slot <= BODY'({read_slot, read_slot[BODY-1]});
    end
  end

  // HEAD REGISTER
  // The head takes push_data or one body entry through a single AND-OR level of one-hot selects.
  logic             head_clk;
  logic [WIDTH-1:0] head_next;
  logic [WIDTH-1:0] body [BODY];

  always_comb begin
    head_next = {WIDTH{!body_busy}} & push_data;
    for (int entry = 0; entry < BODY; entry++)
      head_next = head_next | ({WIDTH{body_busy & read_slot[entry]}} & body[entry]);
  end

  sjf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  // BODY ENTRIES
  for (genvar entry = 0; entry < BODY; entry++) begin : body_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    sjf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (body_write & write_slot[entry]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign body[entry] = entry_data;
  end

endmodule
