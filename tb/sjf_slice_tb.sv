`timescale 1ns/1ps

module sjf_slice_tb;

  import sjf_pkg::*;

  // RUN SETTINGS
  int  seed        = 1;
  real period_ns   = 0.909;
  real watchdog_ns = 20000.0;

  localparam int CLEAR_ROWS  = 64;
  localparam int READY_CYCLE = CLEAR_ROWS + 1;   // first cycle after a reset with in_ready high

  // PORTS
  logic             clk        = 1'b0;
  logic             rst_n      = 1'b1;
  logic             in0_valid  = 1'b0;
  logic [ROW_W-1:0] in0_row    = '0;
  logic             in0_ready;
  logic             in1_valid  = 1'b0;
  logic [ROW_W-1:0] in1_row    = '0;
  logic             in1_ready;
  logic             out0_valid;
  logic [ROW_W-1:0] out0_row;
  logic             out1_valid;
  logic [ROW_W-1:0] out1_row;
  logic             drop0_valid;
  logic [TAG_W-1:0] drop0_tag;
  logic             drop1_valid;
  logic [TAG_W-1:0] drop1_tag;
  logic             ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic [CHAINS-1:0] scan_out;

  // DESIGN UNDER TEST
  sjf_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .in0_valid      (in0_valid),
    .in0_row        (in0_row),
    .in0_ready      (in0_ready),
    .in1_valid      (in1_valid),
    .in1_row        (in1_row),
    .in1_ready      (in1_ready),
    .out0_valid     (out0_valid),
    .out0_row       (out0_row),
    .out0_space     (1'b1),
    .out1_valid     (out1_valid),
    .out1_row       (out1_row),
    .out1_space     (1'b1),
    .drop0_valid    (drop0_valid),
    .drop0_tag      (drop0_tag),
    .drop1_valid    (drop1_valid),
    .drop1_tag      (drop1_tag),
    .ring_in_valid  (1'b0),
    .ring_in_data   ({RING_W{1'b0}}),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // BENCH STATE
  int  errors = 0;
  int  resets = 0;
  int  rises = 0;
  bit  reset_now = 1'b0;     // reset inside the slice in the cycle that ends at the next edge
  bit  reset_last = 1'b0;    // and in the cycle before
  int  clear_cycle = -1;     // cycles since the slice left reset, -1 before the first reset
  bit  taken0 = 1'b0;
  bit  taken1 = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [ROW_W-1:0] probe_row();
    logic [223:0] bits;
    bits = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    bits[ROW_BUILD] = 1'b0;
    return bits[ROW_W-1:0];
  endfunction

  // IN_READY AROUND RESETS
  // The slice registers rst_n once more, so its reset starts one cycle after the pin is sampled low. A
  // cycle with that reset is followed by one with in_ready low on both lanes, and after the last one the
  // clear holds in_ready low up to cycle 64 and lets it rise at cycle 65.
  always @(posedge clk) begin
    logic [1:0] ready;
    ready = {in1_ready, in0_ready};

    for (int lane = 0; lane < 2; lane++) begin
      if (reset_last && ready[lane] !== 1'b0)
        fail($sformatf("lane %0d in_ready %b in the cycle after a reset cycle", lane, ready[lane]));
      else if (!reset_now && clear_cycle >= 0 && clear_cycle < READY_CYCLE && ready[lane] !== 1'b0)
        fail($sformatf("lane %0d in_ready %b in cycle %0d after reset, before the clear has ended", lane,
                       ready[lane], clear_cycle));
      else if (!reset_now && clear_cycle == READY_CYCLE && ready[lane] !== 1'b1)
        fail($sformatf("lane %0d in_ready %b in cycle %0d after reset", lane, ready[lane], clear_cycle));
    end
    if (!reset_now && clear_cycle == READY_CYCLE)
      rises++;

    taken0 = in0_valid && in0_ready;
    taken1 = in1_valid && in1_ready;

    reset_last = reset_now;
    if (reset_now)
      clear_cycle = 0;
    else if (clear_cycle >= 0)
      clear_cycle++;
    reset_now = !rst_n;
  end

  // ROWS
  // Both lanes offer a row in every cycle while rows_on is set, a new one after each taken row.
  bit rows_on = 1'b0;

  always @(negedge clk) begin
    if (taken0 || (rows_on && !in0_valid))
      in0_row = probe_row();
    if (taken1 || (rows_on && !in1_valid))
      in1_row = probe_row();
    in0_valid = rows_on;
    in1_valid = rows_on;
  end

  // STIMULUS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_both_ready();
    int waited;
    waited = 0;
    while (!(in0_ready === 1'b1 && in1_ready === 1'b1) && waited < 4 * READY_CYCLE) begin
      @(negedge clk);
      waited++;
    end
    if (!(in0_ready === 1'b1 && in1_ready === 1'b1))
      fail($sformatf("in_ready %b %b (lane 1, lane 0) after %0d cycles", in1_ready, in0_ready, waited));
  endtask

  task automatic pulse_reset(input int length);
    $display("reset of %0d cycles at %0.3f ns, in_ready %b %b (lane 1, lane 0)", length, $realtime, in1_ready,
             in0_ready);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    resets++;
  endtask

  // MAIN
  initial begin
    int lengths [$];
    real high_ns;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(period_ns - high_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
      begin
        #(watchdog_ns);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    $display("seed %0d, clock %0.3f ns", seed, period_ns);

    // power-up reset with no row offered
    @(negedge clk);
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    resets++;
    cycles(READY_CYCLE + 4);
    wait_both_ready();

    // resets while both lanes offer rows and in_ready is high
    lengths = '{1, 1, 2, 3, 5, 9};
    lengths.shuffle();
    rows_on = 1'b1;
    foreach (lengths[index]) begin
      cycles($urandom_range(3, 24));
      wait_both_ready();
      pulse_reset(lengths[index]);
      cycles(READY_CYCLE + 4);
    end

    // a reset that falls during the clear of the one before
    wait_both_ready();
    pulse_reset(1);
    cycles($urandom_range(8, 48));
    pulse_reset($urandom_range(1, 3));
    cycles(READY_CYCLE + 4);
    wait_both_ready();
    rows_on = 1'b0;
    cycles(4);

    $display("%0d resets, in_ready judged at cycle %0d after %0d of them", resets, READY_CYCLE, rises);
    if (rises != resets - 1)
      fail($sformatf("in_ready judged at cycle %0d after %0d resets, expected %0d", READY_CYCLE, rises,
                     resets - 1));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
