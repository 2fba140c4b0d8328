// -----------------------------------------------------------------------------
// scan_shift.sv : shifts a pattern through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 10.0;
  localparam int  SEARCH = 64;

  int length [CHAINS];
  int pattern_bits = 256;
  int cycles;

  // Bits driven before each rising edge, and outputs sampled just before it
  logic sent     [CHAINS][];
  logic received [CHAINS][];

  // ===========================================================================
  // Chain lengths
  // ===========================================================================

  initial begin
    string chain_file;
    int file;
    int chain;
    int flops;
    int longest;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    void'($value$plusargs("pattern=%d", pattern_bits));

    foreach (length[index]) begin
      length[index] = -1;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", chain_file);
    end
    while ($fscanf(file, "%d %d\n", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "scan: bad line '%0d %0d' in %s", chain, flops, chain_file);
      end
      length[chain] = flops;
    end
    $fclose(file);

    longest = 0;
    foreach (length[index]) begin
      if (length[index] < 0) begin
        $fatal(1, "scan: %s gives no length for chain %0d", chain_file, index);
      end
      longest = (length[index] > longest) ? length[index] : longest;
    end
    cycles = longest + pattern_bits + SEARCH;
  end

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Data changes on the falling edge and is sampled a nanosecond before the
  // rising one, well clear of the flops' output delay.
  initial begin
    logic [31:0] state [CHAINS];

    clk     = 1'b0;
    scan_in = '0;
    #1;
    foreach (sent[index]) begin
      sent[index]     = new[cycles];
      received[index] = new[cycles];
      state[index]    = 32'h1234_5678 ^ (32'h9e37_79b9 * (index + 1));
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        state[index] = {state[index][30:0], state[index][31] ^ state[index][21] ^ state[index][1] ^ state[index][0]};
        scan_in[index] = state[index][0];
        sent[index][cycle] = state[index][0];
      end
      #(PERIOD / 2 - 2);
      for (int index = 0; index < CHAINS; index++) begin
        received[index][cycle] = scan_out[index];
      end
      #1 clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    judge();
    $finish;
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  // Each flop of a chain inverts (SDFH has only QN), so after L edges the
  // output is the input of L edges before, inverted when L is odd.
  function automatic int agreeing_bits(int index, int delay, logic invert);
    int count = 0;
    for (int cycle = delay; cycle < delay + pattern_bits; cycle++) begin
      if (received[index][cycle] === (sent[index][cycle - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      int   flops  = length[index];
      logic invert = flops[0];
      int   known  = -1;
      int   found  = -1;
      logic found_invert;

      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(received[index][cycle])) begin
          known = cycle;
          break;
        end
      end

      if (agreeing_bits(index, flops, invert) == pattern_bits) begin
        $display("scan: chain %0d passes, %0d flops, first known output after %0d edges, %0d bits%s",
                 index, flops, known, pattern_bits, invert ? ", inverted" : "");
        continue;
      end

      failed++;
      for (int delay = flops - SEARCH; delay <= flops + SEARCH; delay++) begin
        if (delay < 1) continue;
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (found < 0 && agreeing_bits(index, delay, polarity[0]) == pattern_bits) begin
            found = delay;
            found_invert = polarity[0];
          end
        end
      end
      if (found >= 0) begin
        $display("scan: chain %0d FAILS, pattern returns after %0d edges%s, expected %0d%s",
                 index, found, found_invert ? " inverted" : "", flops, invert ? " inverted" : "");
      end else begin
        $display("scan: chain %0d FAILS, pattern not found within %0d edges of %0d, first known output after %0d edges",
                 index, SEARCH, flops, known);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan: %0d chains fail", failed);
    end
  endtask

endmodule
