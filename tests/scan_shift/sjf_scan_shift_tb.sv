`timescale 1ns/1ps

module sjf_scan_shift_tb;

  import scan_shift_setup::*;

  // SHIFT CLOCK
  localparam real SHIFT_PERIOD_NS = 10.0;

  // RUN PLAN
  // Each phase is longer than every chain, so the zeros flush a chain
  // completely before the ones start, and the ones before the random bits.
  function automatic int longest_chain();
    int longest = 1;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int PHASE   = LONGEST + 16;
  localparam int CYCLES  = 3 * PHASE + LONGEST + 1;

  // DESIGN
  logic               clock = 1'b0;
  logic [CHAINS-1:0]  chain_in = '0;
  logic [CHAINS-1:0]  chain_out;
  logic [NOISE_W-1:0] noise = '0;

  scan_shift_dut u_dut (
    .clock     (clock),
    .chain_in  (chain_in),
    .chain_out (chain_out),
    .noise     (noise)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clock = ~clock;

  // RANDOM SOURCE
  // A xorshift generator keeps the bits the same in every simulator for a given seed.
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63];
  endfunction

  function automatic bit stimulus(int cycle);
    if (cycle < PHASE)
      return 1'b0;
    if (cycle < 2 * PHASE)
      return 1'b1;
    if (cycle < 3 * PHASE)
      return random_bit();
    return 1'b0;
  endfunction

  // CHECK STATE
  bit history [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit flushed_value [CHAINS];
  int measured_length [CHAINS];

  function automatic string answer(bit value);
    return value ? "yes" : "no";
  endfunction

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled on the falling edge, so the bit
  // driven in cycle t is loaded by the rising edge inside that cycle and
  // leaves the chain in cycle t + LENGTH.
  initial begin
    int seed;
    int failed;
    int flops;

    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ longint'(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain]      = 0;
      first_mismatch[chain]  = -1;
      measured_length[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          if (chain_out[chain] !== (history[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        if (cycle == PHASE - 1)
          flushed_value[chain] = chain_out[chain];
        if (cycle >= PHASE && cycle < 2 * PHASE && measured_length[chain] < 0 && chain_out[chain] !== flushed_value[chain])
          measured_length[chain] = cycle - PHASE;
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = stimulus(cycle);
        chain_in[chain] = history[chain][cycle];
      end
      for (int index = 0; index < NOISE_W; index++)
        noise[index] = random_bit();
    end

    // VERDICT
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += LENGTH[chain];
      $display("chain %0d: length %0d measured, %0d in the chain report; inverted %s measured, %s in the report; %0d mismatches%s",
               chain, measured_length[chain], LENGTH[chain],
               answer(flushed_value[chain]), answer(INVERTED[chain]),
               mismatches[chain],
               (mismatches[chain] > 0) ? $sformatf(" from cycle %0d", first_mismatch[chain]) : "");
      if (mismatches[chain] > 0 || measured_length[chain] != LENGTH[chain] || flushed_value[chain] != INVERTED[chain])
        failed++;
    end
    if (failed > 0)
      $display("SCAN-SHIFT FAIL: %0d of %0d chains differ from the chain report", failed, CHAINS);
    else
      $display("SCAN-SHIFT PASS: %0d chains, %0d flops, %0d shift cycles at %.0f ns", CHAINS, flops, CYCLES, SHIFT_PERIOD_NS);
    $finish;
  end

endmodule
