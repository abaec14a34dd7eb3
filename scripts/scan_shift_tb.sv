`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef WFP_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 16384;
  localparam int EXTRA_BITS = 64;
  localparam real HALF_PERIOD_NS = 5.0;
  // scan_out is strobed just before the rising edge of clk, where its output budget ends
  localparam real STROBE_NS = 0.001;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode: scan_en and test_mode high, resets released; pclk runs at the period of clk, +pclk_skew_ps later
  // (earlier where negative)
`ifdef WFP_TOP
  wfp_top dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  wfp_part dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int chain_count;
  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int seed;
  int pclk_skew_ps;

  initial begin
    if (!$value$plusargs("pclk_skew_ps=%d", pclk_skew_ps)) begin
      pclk_skew_ps = 0;
    end
    if (pclk_skew_ps <= -HALF_PERIOD_NS * 1000 || pclk_skew_ps >= HALF_PERIOD_NS * 1000) begin
      $display("SCAN SHIFT FAIL: pclk skew of %0d ps is not within half a period", pclk_skew_ps);
      $fatal(1);
    end
    #(HALF_PERIOD_NS + pclk_skew_ps / 1000.0);
    forever begin
      pclk = 1'b1;
      #(HALF_PERIOD_NS);
      pclk = 1'b0;
      #(HALF_PERIOD_NS);
    end
  end

  initial begin
    int longest;
    int failures;

    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("SCAN SHIFT FAIL: the netlist has %0d chains, the testbench %0d", chain_count, CHAINS);
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), invert[c]) ||
          length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: no usable length or parity for chain %0d", c);
        $fatal(1);
      end
      longest = length[c] > longest ? length[c] : longest;
      for (int i = 0; i < length[c] + EXTRA_BITS; i++) begin
        pattern[c][i] = 1'($urandom);
      end
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // bit i goes in before edge i + 1 and is at scan_out from edge i + length until the strobe before the next one
    for (int cycle = 0; cycle <= 2 * longest + EXTRA_BITS; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = cycle < length[c] + EXTRA_BITS ? pattern[c][cycle] : 1'b0;
      end
      #(HALF_PERIOD_NS - STROBE_NS);
      for (int c = 0; c < CHAINS; c++) begin
        int bit_index;
        bit_index = cycle - length[c];
        if (bit_index >= 0 && bit_index < length[c] + EXTRA_BITS) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][bit_index] ^ 1'(invert[c]))) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = cycle;
            end
          end
        end
      end
      #(STROBE_NS);
      clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches%s", c, length[c], compared[c],
               mismatches[c], mismatches[c] ? $sformatf(", first after edge %0d", first_mismatch[c]) : "");
      if (mismatches[c] != 0 || compared[c] != length[c] + EXTRA_BITS) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, pclk skew %0d ps", failures, CHAINS, pclk_skew_ps);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS, pclk skew %0d ps", pclk_skew_ps);
    $finish;
  end

endmodule
