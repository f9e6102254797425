// Scan shift test

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_COLUMN
  localparam int Chains = 9;
`else
  localparam int Chains = 8;
`endif
  localparam real HalfPeriod = 5.0;

  logic              clk_core = 1'b1;
  logic              clk_fabric = 1'b1;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

`ifdef SCAN_COLUMN
  zeb_column dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .fill_valid   (1'b0),
    .fill_data    (256'd0),
    .fill_ready   (),
    .result_valid (),
    .result_data  (),
    .result_ready (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  zeb_tile dut (
    .clk_core         (clk_core),
    .rst_core_n       (1'b1),
    .scan_en          (scan_en),
    .tile_index       (3'd0),
    .bc_in_valid      (1'b0),
    .bc_in_tag        (8'd0),
    .bc_in_data       (256'd0),
    .bc_out_valid     (),
    .bc_out_tag       (),
    .bc_out_data      (),
    .feed_valid       (1'b0),
    .feed_tag         (1'b0),
    .feed_data        (256'd0),
    .feed_credit      (),
    .drain_out_valid  (),
    .drain_out_data   (),
    .drain_out_credit (1'b0),
    .drain_in_valid   (1'b0),
    .drain_in_data    (128'd0),
    .drain_in_credit  (),
    .credit_out       (),
    .credit_in        (7'd0),
    .done_out         (),
    .done_in          (6'd0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // Run both clocks at the shift period, in phase, falling first
  always #(HalfPeriod) clk_core = ~clk_core;
  always #(HalfPeriod) clk_fabric = ~clk_fabric;

  int   length [Chains];
  int   invert [Chains];
  int   pattern_bits = 256;
  int   cycles;
  logic sent [Chains][$];
  logic seen [Chains][$];
  logic [30:0] lfsr [Chains];

  // Read the chain lengths and polarities
  initial begin
    int missing;
    int longest;
    missing = 0;
    longest = 0;
    void'($value$plusargs("pattern=%d", pattern_bits));
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_shift: no length for chain %0d (+length%0d=N)", chain, chain);
        missing++;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) || !(invert[chain] inside {0, 1})) begin
        $display("scan_shift: no polarity for chain %0d (+invert%0d=0|1)", chain, chain);
        missing++;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h0badc0d;
    end
    if (missing > 0 || pattern_bits < 32) begin
      $error("scan_shift: cannot run without every chain length and polarity and at least 32 pattern bits");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    cycles = longest + pattern_bits;
    $display("scan_shift: %0d chains, longest %0d flops, %0d pattern bits, %0d shift cycles",
             Chains, longest, pattern_bits, cycles);
  end

  // Sample each output and drive the next pattern bit between rising edges
  // After n rising edges the last flop of a chain of L holds the bit sent before edge n - L.
  initial begin
    #1;
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = lfsr[chain][30];
        sent[chain].push_back(lfsr[chain][30]);
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      if (edge_count > 0 && edge_count % 2000 == 0) begin
        $display("scan_shift: %0d of %0d cycles", edge_count, cycles);
      end
    end
    @(negedge clk_core);
    for (int chain = 0; chain < Chains; chain++) begin
      seen[chain].push_back(scan_out[chain]);
    end
    judge();
    $finish;
  end

  // Compare each chain's output with its input
  // The flops start unknown, so the first known output gives the chain's length. The bits
  // that follow must be those sent, complemented on a chain of odd polarity and never shifted.
  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int first_known = -1;
      int errors = 0;
      int inverted = 0;
      int first_error = -1;
      for (int index = 0; index < seen[chain].size(); index++) begin
        if (!$isunknown(seen[chain][index])) begin
          first_known = index;
          break;
        end
      end
      for (int index = length[chain]; index < length[chain] + pattern_bits; index++) begin
        logic expected = sent[chain][index - length[chain]] ^ invert[chain][0];
        if (seen[chain][index] !== expected) begin
          errors++;
          if (first_error < 0) begin
            first_error = index - length[chain];
          end
        end
        if (seen[chain][index] === ~expected) begin
          inverted++;
        end
      end
      if (first_known == length[chain] && errors == 0) begin
        $display("scan_shift: chain %0d PASS, %0d flops, %0d bits through %s",
                 chain, length[chain], pattern_bits, invert[chain] ? "inverted" : "unchanged");
      end else begin
        failed++;
        $display("scan_shift: chain %0d FAIL, %0d flops %s expected, %s, %0d of %0d bits wrong (%0d inverted), first wrong bit %0d",
                 chain, length[chain], invert[chain] ? "inverting" : "non-inverting",
                 first_known < 0 ? "output never known" : $sformatf("first known output after %0d cycles", first_known),
                 errors, pattern_bits, inverted, first_error);
      end
    end
    if (failed > 0) begin
      $error("scan_shift: %0d of %0d chains failed", failed, Chains);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
  endtask

endmodule
