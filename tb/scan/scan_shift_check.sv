`timescale 1ns/10ps

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int fill;
  int cycles;

  // 0011 shifted by the chain number, then a single one in zeros
  function automatic bit pattern(int chain, int cycle);
    if (cycle < fill)
      return ((cycle + chain) >> 1) & 1;
    return cycle == fill + 8 + 3 * chain;
  endfunction

  task automatic read_chains();
    string file;
    string header;
    int handle;
    int chain;
    int chain_length;
    int chain_inverted;
    int seen;
    if (!$value$plusargs("chains=%s", file))
      $fatal(1, "no +chains=FILE");
    handle = $fopen(file, "r");
    if (handle == 0)
      $fatal(1, "cannot read %s", file);
    void'($fgets(header, handle));
    seen = 0;
    while ($fscanf(handle, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "%s: chain %0d out of range", file, chain);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      seen++;
    end
    $fclose(handle);
    if (seen != CHAINS)
      $fatal(1, "%s lists %0d chains, %0d expected", file, seen, CHAINS);
  endtask

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_known [CHAINS];
  logic [CHAINS-1:0] sampled;
  logic expected;

  initial begin
    read_chains();
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      first_known[chain] = -1;
    end
    fill = longest + 16;
    cycles = fill + 8 + 3 * CHAINS + longest + 8;
    scan_in = 'x;
    wait (start);

    // the lockup latches ahead of scan_out are open 2 ns after the falling edge, so a bit taken
    // at rising edge t is seen in sample t + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #2;
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(sampled[chain]))
          first_known[chain] = cycle;
        if (cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
          compared[chain]++;
          if (sampled[chain] !== expected) begin
            if (mismatches[chain] < 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, sampled[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: length %0d, %s, %0d bits compared, %0d mismatches, first known output at cycle %0d",
               chain, length[chain], inverted[chain] ? "inverted" : "not inverted", compared[chain],
               mismatches[chain], first_known[chain]);
    foreach (mismatches[chain])
      if (mismatches[chain] != 0 || compared[chain] < longest)
        $error("scan shift failed on chain %0d", chain);
    $display("scan shift: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
