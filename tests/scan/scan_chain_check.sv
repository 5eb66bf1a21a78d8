`timescale 1ns/1ps
// Shift check of a level's scan chains: pattern in, the same pattern out after each chain's length
module scan_chain_check #(
  parameter int CHAINS = 1,
  parameter int MAX_LENGTH = 4096,
  parameter int EXTRA_CYCLES = 256,
  parameter int MIN_WINDOW = 128
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int expected [CHAINS];
  int measured [CHAINS];
  bit inverted [CHAINS];
  int cycles;
  int limit;
  int errors = 0;
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][];
  logic seen [CHAINS][];

  initial scan_in = '0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t scan: %s", $realtime, message);
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Smallest delay at which the output repeats the input, in either polarity, over
  // every sample that the run has for that delay. A delay with fewer than MIN_WINDOW
  // samples is never taken, so a chance match of a few bits is not a length.
  function automatic void measure(int chain, output int length, output bit flipped);
    length = -1;
    flipped = 1'b0;
    for (int delay = 1; delay <= cycles - MIN_WINDOW; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int t = 0; t + delay < cycles && match; t++)
          match = seen[chain][t + delay] === (sent[chain][t] ^ logic'(polarity));
        if (match) begin
          length = delay;
          flipped = polarity[0];
          return;
        end
      end
    end
  endfunction

  // For a chain that repeats no delay: the delay and polarity with the fewest
  // differing samples, as a hint to where the chain breaks
  function automatic void closest(int chain, output int length, output bit flipped, output int differences);
    differences = cycles + 1;
    length = -1;
    flipped = 1'b0;
    for (int delay = 1; delay <= cycles - MIN_WINDOW; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int count = 0;
        for (int t = 0; t + delay < cycles; t++)
          count += seen[chain][t + delay] !== (sent[chain][t] ^ logic'(polarity));
        if (count < differences) begin
          differences = count;
          length = delay;
          flipped = polarity[0];
        end
      end
    end
  endfunction

  initial begin
    int longest;
    int index;

    longest = 0;

    // expected lengths, one plusarg a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 0;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), expected[chain]) || expected[chain] <= 0)
        fail($sformatf("no expected length for chain %0d (+scan_length%0d=N)", chain, chain));
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    // the plan's longest chain, where given
    if (!$value$plusargs("scan_max_length=%d", limit))
      limit = 0;
    if (longest > MAX_LENGTH)
      fail($sformatf("an expected length of %0d exceeds the bench's %0d", longest, MAX_LENGTH));
    cycles = longest + EXTRA_CYCLES;

    // one pattern a chain, each from its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // The input changes on the falling edge, and the output is sampled there before
    // it, so sample t holds the chains' state after t rising edges.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        state[chain] = xorshift(state[chain]);
        sent[chain][t] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // Each scan cell drives the next one from its inverted output, so a chain of odd
    // length gives the pattern inverted.
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, measured[chain], inverted[chain]);
      if (measured[chain] < 0) begin
        int near_length;
        bit near_flipped;
        int near_differences;
        closest(chain, near_length, near_flipped, near_differences);
        $display("SCAN chain %0d length none expected %0d (closest delay %0d%s, %0d of %0d samples differ)",
                 chain, expected[chain], near_length, near_flipped ? " inverted" : "", near_differences,
                 cycles - near_length);
        index = -1;
        for (int t = expected[chain]; t < cycles && index < 0; t++)
          if ($isunknown(seen[chain][t]) || seen[chain][t] !== (sent[chain][t - expected[chain]] ^ logic'(expected[chain] % 2)))
            index = t;
        fail($sformatf("chain %0d: scan_out repeats no delay of scan_in (expected %0d, first difference at shift %0d, value %b)",
                       chain, expected[chain], index, index >= 0 ? seen[chain][index] : 1'bz));
      end else begin
        $display("SCAN chain %0d length %0d expected %0d%s", chain, measured[chain], expected[chain],
                 inverted[chain] ? " inverted" : "");
        if (measured[chain] != expected[chain])
          fail($sformatf("chain %0d: length %0d, expected %0d", chain, measured[chain], expected[chain]));
        if (limit > 0 && measured[chain] > limit)
          fail($sformatf("chain %0d: length %0d exceeds the plan's %0d", chain, measured[chain], limit));
        if (inverted[chain] != bit'(measured[chain] % 2))
          fail($sformatf("chain %0d: polarity does not follow its length %0d", chain, measured[chain]));
      end
    end

    $display("SCAN %0d chains, %0d shifts", CHAINS, cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
