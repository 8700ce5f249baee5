module scan_shift_tb;
  `include "scan_shift_chains.svh"

  // 20 MHz shift clock; the netlist is simulated without delays
  localparam time HALF_PERIOD = 25ns;
  localparam int RANDOM_BITS = 2 * LONGEST + 64;
  localparam int FLUSH_BITS = LONGEST + 32;
  localparam int CYCLES = RANDOM_BITS + 3 * FLUSH_BITS;

  logic [CLOCKS-1:0] clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  bit stimulus [CYCLES][CHAINS];
  bit response [CYCLES][CHAINS];
  int moved [CHAINS];
  int moved_clock [CHAINS];
  bit passed [CHAINS];
  string result [CHAINS];
  int failed = 0;

  function automatic bit delayed_copy(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (response[cycle][chain] != (stimulus[cycle - delay][chain] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string observed(int chain);
    for (int delay = 1; delay <= RANDOM_BITS; delay++) begin
      if (delayed_copy(chain, delay, 1'b0)) return $sformatf("shifts at a delay of %0d", delay);
      if (delayed_copy(chain, delay, 1'b1)) return $sformatf("shifts inverted at a delay of %0d", delay);
    end
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      if (response[cycle][chain] != response[0][chain]) return "never shows the pattern";
    end
    return $sformatf("never shows the pattern, stuck at %0d", response[0][chain]);
  endfunction

  // random bits, then a flush of zeros, one of ones, and random bits again
  initial begin
    bit [31:0] state;
    state = 32'h2545_f491;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (cycle < RANDOM_BITS || cycle >= RANDOM_BITS + 2 * FLUSH_BITS) stimulus[cycle][chain] = state[0];
        else stimulus[cycle][chain] = cycle >= RANDOM_BITS + FLUSH_BITS;
      end
    end
  end

  // one clock at a time, so that a chain shifts only on its own clock; the chains of the
  // other clocks must hold their output while their inputs keep changing
  initial begin
    #(HALF_PERIOD);
    for (int active = 0; active < CLOCKS; active++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[cycle][chain];
        #(HALF_PERIOD);
        for (int chain = 0; chain < CHAINS; chain++) response[cycle][chain] = scan_out[chain];
        clock[active] = 1'b1;
        #(HALF_PERIOD);
        clock[active] = 1'b0;
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] == active) begin
          passed[chain] = CHAIN_LENGTH[chain] > 0 && delayed_copy(chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain]);
          if (passed[chain]) begin
            result[chain] = $sformatf("shifts at the traced delay of %0d", CHAIN_LENGTH[chain]);
            if (CHAIN_INVERTED[chain]) result[chain] = {"inverted, ", result[chain]};
          end else begin
            result[chain] = observed(chain);
          end
        end else begin
          for (int cycle = 1; cycle < CYCLES; cycle++) begin
            if (response[cycle][chain] != response[cycle - 1][chain]) begin
              if (moved[chain] == 0) moved_clock[chain] = active;
              moved[chain]++;
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (moved[chain] > 0) begin
        result[chain] = $sformatf("%s, but moves %0d times while %s runs", result[chain], moved[chain],
                                  clock_name(moved_clock[chain]));
      end
      passed[chain] &= CHAIN_TRACE_PASSED[chain] && moved[chain] == 0;
      $display("%s chain %0d %s: %s; %s", passed[chain] ? "PASS" : "FAIL", chain, clock_name(CHAIN_CLOCK[chain]),
               trace_note(chain), result[chain]);
      failed += !passed[chain];
    end

    $display("scan shift done, %0d cycles per clock, %0d failed", CYCLES, failed);
    $finish;
  end
endmodule
