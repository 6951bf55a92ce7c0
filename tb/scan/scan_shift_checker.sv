`timescale 1ns/1ps

module scan_shift_checker #(
  parameter int Chains = 4,
  parameter int Depth = 16384
) (
  input  logic              clock,
  output logic [Chains-1:0] scan_in,
  input  logic [Chains-1:0] scan_out
);

  int source [Chains];
  int length [Chains];
  int inverted [Chains];
  int compared [Chains];
  int mismatches [Chains];
  int first_mismatch [Chains];
  bit pattern [Chains][Depth];
  int cycles;
  int failures;
  int seed;

  // chain table: scan_in, scan_out, length, inverted, first and last stage
  task automatic read_chains();
    string path;
    string header;
    string first;
    string last;
    int handle;
    int fields;
    int in_bit;
    int out_bit;
    int stages;
    int parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fgets(header, handle));
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d %d %s %s\n", in_bit, out_bit, stages, parity, first, last);
      if (fields == 6) begin
        if (out_bit < 0 || out_bit >= Chains || in_bit < 0 || in_bit >= Chains) begin
          $fatal(1, "chain %0d -> %0d outside the scan ports", in_bit, out_bit);
        end
        source[out_bit] = in_bit;
        length[out_bit] = stages;
        inverted[out_bit] = parity;
      end
    end
    $fclose(handle);
  endtask

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      source[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    read_chains();
    if (!$value$plusargs("cycles=%d", cycles) || cycles > Depth) begin
      $fatal(1, "+cycles missing or above %0d", Depth);
    end
    seed = 7919;
    for (int chain = 0; chain < Chains; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $random(seed) & 1;
      end
    end

    // a bit driven before edge c is captured on edge c + 1 and leaves the chain after its length
    for (int chain = 0; chain < Chains; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < Chains; chain++) begin
        if (source[chain] >= 0 && cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[source[chain]][cycle - length[chain]] ^ inverted[chain][0])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (source[chain] < 0) begin
        failures++;
        $display("chain -> scan_out[%0d]: no chain expected here", chain);
      end else if (compared[chain] == 0 || mismatches[chain] != 0) begin
        failures++;
        $display("chain scan_in[%0d] -> scan_out[%0d] length %0d: FAIL %0d of %0d bits wrong, first at cycle %0d",
                 source[chain], chain, length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
      end else begin
        $display("chain scan_in[%0d] -> scan_out[%0d] length %0d inverted %0d: %0d bits ok",
                 source[chain], chain, length[chain], inverted[chain], compared[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
