// Scan shift through every chain of a level's netlist at 25 MHz
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WORD_BITS = 64;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

  scan_harness harness (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Chain table from the netlist trace: index, length, inversion
  int chain_count = 0;
  int length[CHAINS];
  bit inverted[CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    int index;
    int flops;
    int flip;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d", index, flops, flip) == 3) begin
      length[index] = flops;
      inverted[index] = flip;
      chain_count = chain_count + 1;
      if (flops > longest) longest = flops;
    end
    $fclose(file);
    if (chain_count == 0) begin
      $fatal(1, "no chain in %s", path);
    end
  end

  // Pattern of each chain
  // Zeros flush the chain, then a walking 1 and, a little later, a random
  // word. A chain shorter or longer than its traced length shows the 1 on
  // the wrong cycle, so every cycle from the chain's length on is compared.
  bit [WORD_BITS-1:0] word[CHAINS];

  function automatic bit pattern(int chain, int cycle);
    int offset = cycle - length[chain];
    if (offset == 0) return 1'b1;
    if (offset >= 8 && offset < 8 + WORD_BITS) return word[chain][offset - 8];
    return 1'b0;
  endfunction

  int errors = 0;
  int compared[CHAINS];

  initial begin
    int cycles;
    #1;
    for (int chain = 0; chain < chain_count; chain++) begin
      word[chain] = {$urandom, $urandom};
      compared[chain] = 0;
    end
    cycles = 2 * longest + WORD_BITS + 16;
    $display("shifting %0d cycles through %0d chains", cycles, chain_count);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors <= 20) begin
              $display("mismatch on chain %0d at cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
          compared[chain] = compared[chain] + 1;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < chain_count; chain++) begin
      $display("chain %0d: %0d flops, %0d cycles compared", chain, length[chain], compared[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
