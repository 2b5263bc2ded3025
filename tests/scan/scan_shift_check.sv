module scan_shift_check #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit invert [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int chains_given;
  int longest;
  int cycles;
  int failures;

  // a walking one over the first CHAINS + 1 bits, one chain at a time, then 0011 repeating with each chain
  // a bit ahead of the one before
  function automatic logic pattern(int chain, int position);
    if (position <= CHAINS) begin
      return position == chain;
    end
    return ((position + chain) >> 1) & 1;
  endfunction

  initial begin
    int value;
    logic expected;

    scan_in = '0;
    failures = 0;
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $display("SCAN setup: the bench has %0d chains, the netlist %0d", CHAINS, chains_given);
      failures++;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      invert[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN setup: no length for chain %0d", chain);
        failures++;
      end
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        invert[chain] = value[0];
      end else begin
        $display("SCAN setup: no inversion for chain %0d", chain);
        failures++;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = 2 * longest + CHAINS;

    // scan_in changes and scan_out is sampled at the falling edge, half a period from the rising edges
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int shift = 1; shift <= cycles; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          expected = pattern(chain, shift - length[chain]) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (failures < 10) begin
              $display("SCAN mismatch chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain],
                       expected);
            end
            failures++;
          end
        end
        scan_in[chain] = pattern(chain, shift);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d checked %0d mismatches %0d", chain, length[chain], checked[chain],
               mismatches[chain]);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d bits wrong or missing", failures);
    end
    $finish;
  end

endmodule
