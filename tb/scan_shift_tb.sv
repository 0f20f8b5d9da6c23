`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // every clock of the design shifts at 100 MHz, with scan_en and test_mode high and the resets low
  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  initial forever #5.0 shift_clock = ~shift_clock;

  // one pseudo-random stream per chain
  logic [127:0]      random_state = 128'h243F6A8885A308D3_13198A2E03707344;
  logic [CHAINS-1:0] sent [0:SHIFT_CYCLES-1];

  function automatic logic [CHAINS-1:0] next_pattern();
    logic [63:0] low;
    logic [63:0] high;
    low = random_state[63:0];
    high = random_state[127:64];
    low = low ^ (low << 23);
    random_state = {high ^ low ^ (low >> 17) ^ (high >> 26), high};
    return CHAINS'({random_state[63:0], random_state[127:64]});
  endfunction

  int compared [CHAINS];
  int wrong [CHAINS];
  int failures = 0;

  initial begin
    logic expected;
    int   length;

    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
    end

    // compare before each new bit, so cycle n shows the bit sent length cycles earlier
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = int'(CHAIN_LENGTH[chain*16 +: 16]);
        if (cycle >= length) begin
          expected = sent[cycle - length][chain] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            failures++;
            if (wrong[chain] <= 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b (bit sent in cycle %0d)", chain, cycle,
                       scan_out[chain], expected, cycle - length);
          end
        end
      end
      sent[cycle] = next_pattern();
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain*16 +: 16],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", compared[chain], wrong[chain]);
    if (failures == 0)
      $display("SCAN PASS: %0d chains flushed over %0d shift cycles", CHAINS, SHIFT_CYCLES);
    else
      $display("SCAN FAIL: %0d wrong bits", failures);
    $finish;
  end

endmodule
