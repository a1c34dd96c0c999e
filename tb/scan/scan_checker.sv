// Scan chain checker

module scan_checker #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Each table row holds scan_out index, scan_in index, flop count and inversion.
  logic [31:0] chain_table [0:4*CHAINS-1];
  int          source [CHAINS];
  int          length [CHAINS];
  logic        inverting [CHAINS];
  logic [31:0] generator [CHAINS];
  logic [31:0] expected [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];

  function automatic logic [31:0] seed(int chain);
    return 32'h6a09_e667 ^ (32'h9e37_79b9 * (chain + 1)) | 32'h1;
  endfunction

  function automatic logic [31:0] advance(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    string table_file;
    int extra_bits;
    int longest;
    int total_cycles;
    int total_checked;
    int total_mismatches;
    logic observed;
    logic wanted;

    scan_in = '0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $finish;
    end
    if (!$value$plusargs("bits=%d", extra_bits)) begin
      extra_bits = 256;
    end

    // Read the traced chains
    for (int index = 0; index < 4 * CHAINS; index++) begin
      chain_table[index] = 32'hffff_ffff;
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_table[4 * chain] != chain || chain_table[4 * chain + 1] >= CHAINS
          || chain_table[4 * chain + 2] == 0) begin
        $display("SCAN FAIL: row %0d of %s does not describe scan_out[%0d]", chain, table_file, chain);
        $finish;
      end
      source[chain] = chain_table[4 * chain + 1];
      length[chain] = chain_table[4 * chain + 2];
      inverting[chain] = chain_table[4 * chain + 3][0];
      expected[chain] = seed(source[chain]);
      generator[chain] = seed(chain);
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    total_cycles = longest + extra_bits;
    $display("Shifting %0d cycles through %0d chains, longest %0d flops", total_cycles, CHAINS, longest);

    // Shift, comparing each scan_out once its chain is full
    // Inputs change on the falling edge, so the rising edge captures a settled value.
    total_checked = 0;
    total_mismatches = 0;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          observed = scan_out[chain];
          wanted = expected[chain][0] ^ inverting[chain];
          expected[chain] = advance(expected[chain]);
          checked[chain]++;
          total_checked++;
          if (observed !== wanted) begin
            mismatches[chain]++;
            total_mismatches++;
            if (total_mismatches <= 10) begin
              $display("  mismatch at cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain,
                       observed, wanted);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = generator[chain][0];
        generator[chain] = advance(generator[chain]);
      end
      if (cycle % 500 == 0) begin
        $display("Cycle %0d of %0d: %0d bits compared, %0d mismatches", cycle, total_cycles,
                 total_checked, total_mismatches);
        $fflush();
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("  scan_in[%0d] -> scan_out[%0d]: %0d flops, %s, %0d bits, %0d mismatches", source[chain],
               chain, length[chain], inverting[chain] ? "inverting" : "not inverting", checked[chain],
               mismatches[chain]);
    end
    if (total_mismatches == 0 && total_checked >= CHAINS * extra_bits && extra_bits > 0) begin
      $display("SCAN PASS: %0d chains, %0d bits compared", CHAINS, total_checked);
    end else begin
      $display("SCAN FAIL: %0d of %0d bits differ", total_mismatches, total_checked);
    end
    $finish;
  end

endmodule
