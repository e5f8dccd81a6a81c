localparam int MARGIN = 64;

function automatic int longest();
  int result = 0;
  foreach (LENGTH[chain])
    if (LENGTH[chain] > result)
      result = LENGTH[chain];
  return result;
endfunction

localparam int CYCLES = longest() + MARGIN;

bit pattern [CHAINS][CYCLES];
logic captured [CHAINS][CYCLES];
int errors = 0;

initial begin
  bit [31:0] state;
  for (int chain = 0; chain < CHAINS; chain++) begin
    state = 32'h1234_5679 ^ (chain * 32'h9e37_79b9);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      pattern[chain][cycle] = state[0];
    end
  end
end

// the lag at which the chain's output repeats the pattern, or -1
function automatic int delivered_after(int chain);
  for (int lag = 1; lag < CYCLES - 16; lag++) begin
    bit inverted;
    bit found = 1;
    inverted = captured[chain][lag] ^ pattern[chain][0];
    for (int cycle = lag; cycle < CYCLES; cycle++)
      if (captured[chain][cycle] !== (pattern[chain][cycle - lag] ^ inverted))
        found = 0;
    if (found)
      return lag;
  end
  return -1;
endfunction

task automatic compare_chains();
  for (int chain = 0; chain < CHAINS; chain++) begin
    int wrong = 0;
    int first = -1;
    if (LENGTH[chain] <= 0) begin
      $display("FAIL chain %0d: length unknown", chain);
      errors++;
      continue;
    end
    for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++)
      if (captured[chain][cycle] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
        wrong++;
        if (first < 0)
          first = cycle;
      end
    if (wrong == 0) begin
      $display("chain %0d: %0d flops, %s, %0d bits delivered", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", CYCLES - LENGTH[chain]);
    end
    else begin
      int lag = delivered_after(chain);
      errors++;
      $display("FAIL chain %0d: %0d of %0d bits wrong from cycle %0d (output %b); expected after %0d flops, %s",
               chain, wrong, CYCLES - LENGTH[chain], first, captured[chain][first], LENGTH[chain],
               lag < 0 ? "pattern not found at any length" : $sformatf("pattern found after %0d", lag));
    end
  end
endtask
