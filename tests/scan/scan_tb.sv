// Shifts a pattern through every scan chain and checks what leaves each one.
module scan_tb;

  localparam int MAX_CHAINS = 64;
  localparam int MAX_LENGTH = 4096;
  localparam int LEAD = 16;              // walking one within the first bits

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  int length [MAX_CHAINS];
  logic observed [MAX_CHAINS][2*MAX_LENGTH+LEAD];

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5ns clk = ~clk;

  function automatic logic pattern(int chain, int position);
    if (position < LEAD)
      return position == chain % LEAD;
    return (position + chain) % 2 == 1;
  endfunction

  // STIMULUS AND CHECK
  initial begin
    string lengths_file;
    int chains;
    int longest;
    int cycles;
    int failures;

    if (!$value$plusargs("lengths=%s", lengths_file))
      $fatal(1, "no +lengths file");
    foreach (length[c])
      length[c] = 0;
    $readmemh(lengths_file, length);
    chains = 0;
    longest = 0;
    foreach (length[c])
      if (length[c] > 0) begin
        chains = c + 1;
        longest = length[c] > longest ? length[c] : longest;
      end
    if (chains == 0 || longest > MAX_LENGTH)
      $fatal(1, "unusable chain lengths in %s", lengths_file);

    // The pattern is as long as the longest chain, so every flop holds a
    // known bit before the first checked bit leaves.
    cycles = 2 * longest + LEAD;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < chains; c++) begin
        observed[c][cycle] = scan_out[c];
        scan_in[c] = pattern(c, cycle);
      end
    end

    failures = 0;
    for (int c = 0; c < chains; c++) begin
      int errors;
      logic polarity;
      errors = 0;
      polarity = length[c] % 2 == 1;
      for (int position = 0; position + length[c] < cycles; position++)
        if (observed[c][position + length[c]] !== (pattern(c, position) ^ polarity))
          errors++;
      $display("chain %0d length %0d errors %0d", c, length[c], errors);
      if (errors > 0)
        failures++;
    end
    if (failures > 0)
      $error("%0d chains failed", failures);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
