`timescale 1ns / 1ps

module shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CODE = 12;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int flush;
  int edges;

  // shift mode, 10 ns on both clocks
  always #5 clk = ~clk;

  `DUT dut (
    .clk       (clk),
`ifdef ACLK
    .aclk      (clk),
`endif
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // a marker that names its chain, so that crossed chains show too
  function automatic bit code_bit(int chain, int position);
    bit [CODE-1:0] code;
    code = {3'b110, chain[3], !chain[3], chain[2], !chain[2], chain[1], !chain[1], chain[0], !chain[0], 1'b1};
    return code[CODE-1-position];
  endfunction

  // The marker goes in after a few zeros, and the flops' unknown start values leave
  // ahead of it, so one chain length plus the marker flushes every flop.
  function automatic bit pattern(int chain, int edge_number);
    if (edge_number >= flush && edge_number < flush + CODE)
      return code_bit(chain, edge_number - flush);
    return 1'b0;
  endfunction

  initial begin
    string table_file;
    int handle;
    int chain;
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int seen [CHAINS];
    int faults;

    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "FAULT no chain table given");
    handle = $fopen(table_file, "r");
    if (handle == 0)
      $fatal(1, "FAULT can't open %s", table_file);
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(handle, "%d %d %d\n", chain, length[index], inverted[index]) != 3 || chain != index)
        $fatal(1, "FAULT chain table %s has no row for chain %0d", table_file, index);
      if (length[index] > longest)
        longest = length[index];
      mismatches[index] = 0;
      first_mismatch[index] = -1;
      seen[index] = -1;
    end
    $fclose(handle);
    faults = 0;

    flush = 4;
    edges = flush + CODE + longest + 4;

    // the input before edge t shows at the output after edge t + length - 1
    for (int t = 0; t < edges; t++) begin
      for (int index = 0; index < CHAINS; index++)
        scan_in[index] = pattern(index, t);
      @(posedge clk);
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        int source;
        logic expected;
        source = t - length[index] + 1;
        if (source < 0)
          continue;
        expected = pattern(index, source) ^ inverted[index];
        if (scan_out[index] !== expected) begin
          if (mismatches[index] == 0)
            first_mismatch[index] = t;
          mismatches[index]++;
        end
        if (seen[index] < 0 && t >= flush && (scan_out[index] ^ inverted[index]) === 1'b1)
          seen[index] = t - flush + 1;
      end
    end

    for (int index = 0; index < CHAINS; index++) begin
      if (mismatches[index] == 0 && seen[index] == length[index]) begin
        string sense;
        sense = inverted[index] ? "inverting" : "not inverting";
        $display("chain %0d: %0d flops, %s, marker out after %0d edges", index, length[index], sense, seen[index]);
      end else begin
        string marker;
        if (seen[index] < 0)
          marker = "marker never out";
        else
          marker = $sformatf("marker out after %0d edges", seen[index]);
        $display("FAULT %s: chain %0d of %0d flops: %0d mismatches from edge %0d, %s",
                 `LEVEL, index, length[index], mismatches[index], first_mismatch[index], marker);
        faults++;
      end
    end
    if (faults)
      $display("SCAN FAIL %s: %0d of %0d chains", `LEVEL, faults, CHAINS);
    else
      $display("SCAN PASS %s: %0d chains over %0d edges", `LEVEL, CHAINS, edges);
    $finish;
  end

endmodule
