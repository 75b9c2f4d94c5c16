// -----------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift through every chain of a level
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `ZSA_CHAINS;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift at 200 MHz, both clocks from one source
  `ZSA_LEVEL dut (
    .clk      (clk),
`ifdef ZSA_REG_CLOCK
    .reg_clk  (clk),
    .reg_rst_n(1'b1),
`endif
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ===========================================================================
  // Chain table
  // ===========================================================================

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    int rows = 0;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL: cannot open %s", path);
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length < 1) $fatal(1, "SCAN FAIL: bad row %0d in %s", rows, path);
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
      longest = chain_length > longest ? chain_length : longest;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) $fatal(1, "SCAN FAIL: %0d rows in %s for %0d chains", rows, path, CHAINS);
  end

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Each cycle reads scan_out while the clock is low, then drives the next
  // bit. The bit sent in cycle t leaves a chain of length L in cycle t + L.
  initial begin
    int cycles;
    bit sent [CHAINS][$];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int failed = 0;

    #1;
    cycles = 2 * longest + 16;
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (sent[c][t - length[c]] ^ inverted[c])) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) first_mismatch[c] = t;
          end
        end
        sent[c].push_back(1'($urandom));
        scan_in[c] = sent[c][t];
      end
      #2.5 clk = 1'b1;
      #2.5 clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d inverted %0d compared %0d mismatches %0d first %0d",
               c, length[c], inverted[c], compared[c], mismatches[c], first_mismatch[c]);
      if (mismatches[c] != 0 || compared[c] < length[c]) failed++;
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
