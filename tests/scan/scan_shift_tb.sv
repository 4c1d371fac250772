`timescale 1ns/1ps

// Scan shift through every chain of a placed netlist
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 8;
  localparam int WORD_BITS = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Every other input floats. With scan_en at 1 the scan flops take SI alone,
  // and the clock gates are held open.
  `SCAN_DUT dut (
    .clk      (clk),
`ifdef SCAN_RING_CLOCK
    .ring_clk (clk),
`endif
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int length[CHAINS];
  bit invert[CHAINS];
  int longest = 0;
  int errors = 0;

  // Bits driven before each rising edge and seen after it, per chain
  bit driven[CHAINS][$];
  logic seen[CHAINS][$];

  // Expected chains from the netlist
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) begin
        $display("chain %0d: no expected length or inversion given", chain);
        errors++;
        length[chain] = -1;
      end
      invert[chain] = value[0];
      if (length[chain] < 1) begin
        $display("chain %0d: broken in the netlist", chain);
        errors++;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    scan_in = bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain].push_back(bits[chain]);
    end
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain].push_back(scan_out[chain]);
    end
  endtask

  // Flush with zeros, then a single one, then a random word, then zeros
  // until the word has left the longest chain.
  int flush;
  initial begin
    #1;
    flush = longest + MARGIN;
    repeat (flush) shift('0);
    shift('1);
    repeat (MARGIN) shift('0);
    repeat (WORD_BITS) shift(CHAINS'({$urandom(), $urandom()}));
    repeat (longest + MARGIN) shift('0);
    check();
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, longest %0d", CHAINS, longest);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

  // The bit of shift i reaches scan_out of a chain of length L in the sample
  // of shift i + L - 1.
  function automatic void check();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int arrival = -1;
      int mismatches = 0;
      int first_mismatch = -1;
      int last = length[chain] - 1;

      // First arrival of the single one
      for (int index = flush; index < seen[chain].size(); index++) begin
        if (seen[chain][index] !== seen[chain][flush - 1]) begin
          arrival = index - flush + 1;
          break;
        end
      end

      // A chain broken in the netlist has already failed, and only its arrival is shown
      if (length[chain] < 1) begin
        $display("chain %0d: broken, arrival %0d, output %b after the flush", chain, arrival, seen[chain][flush - 1]);
        continue;
      end

      // Every bit out equals the bit in, once through the chain
      for (int index = last; index < seen[chain].size(); index++) begin
        logic expected = driven[chain][index - last] ^ invert[chain];
        if (seen[chain][index] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = index;
          end
        end
      end

      if (arrival != length[chain]) begin
        errors++;
      end
      if (mismatches != 0) begin
        errors++;
      end
      $display("chain %0d: length %0d arrival %0d inverted %0d mismatches %0d%s", chain, length[chain], arrival,
               invert[chain], mismatches,
               first_mismatch < 0 ? "" : $sformatf(" (first at shift %0d)", first_mismatch));
    end
  endfunction

endmodule
