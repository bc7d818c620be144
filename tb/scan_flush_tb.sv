// Scan chain flush test
`timescale 1ns / 1ps

// Block under test, which a derivative names
`ifndef SCAN_TOP
`define SCAN_TOP t2_comb_demap
`endif

module scan_flush_tb;

  localparam int Chains = 8;
  localparam int ExtraBits = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // The ports that shift mode does not use are left open
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Watch the BIST enables of the five SRAMs
  // Whatever the shifted state of the memory test's controller, scan_en or test_mode at 1 must hold every
  // enable at 0, so that no shift or capture reaches an array through the BIST ports.
  wire [9:0] bist_enables = {
    dut.\pb_store.sram_p0.macro .A_BIST_EN, dut.\pb_store.sram_p0.macro .B_BIST_EN,
    dut.\pb_store.sram_p1.macro .A_BIST_EN, dut.\pb_store.sram_p1.macro .B_BIST_EN,
    dut.\pb_store.sram_e0.macro .A_BIST_EN, dut.\pb_store.sram_e0.macro .B_BIST_EN,
    dut.\pb_store.sram_e1.macro .A_BIST_EN, dut.\pb_store.sram_e1.macro .B_BIST_EN,
    dut.\pb_store.sram_e2.macro .A_BIST_EN, dut.\pb_store.sram_e2.macro .B_BIST_EN};
  int bist_cycles;
  int bist_errors;
  always @(negedge clk) begin
    if (scan_en || test_mode) begin
      bist_cycles++;
      if (bist_enables !== '0) begin
        if (bist_errors < 3) begin
          $display("scan_flush: BIST enables %b with scan_en %b and test_mode %b", bist_enables, scan_en, test_mode);
        end
        bist_errors++;
      end
    end
  end

  // Run both clocks at the 25 MHz shift rate
  always #20 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  string lengths_text;
  string inverted_text;
  int length [Chains];
  int inverted [Chains];
  bit pattern [Chains][$];
  int checked [Chains];
  int errors [Chains];
  int longest;

  initial begin
    // Read the expected chain lengths
    if (!$value$plusargs("chain_lengths=%s", lengths_text) || !$value$plusargs("chain_inverted=%s", inverted_text)) begin
      $fatal(1, "scan_flush: give +chain_lengths=L0,...,L7 and +chain_inverted=I0,...,I7");
    end
    if ($sscanf(lengths_text, "%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3], length[4],
                length[5], length[6], length[7]) != Chains ||
        $sscanf(inverted_text, "%d,%d,%d,%d,%d,%d,%d,%d", inverted[0], inverted[1], inverted[2], inverted[3],
                inverted[4], inverted[5], inverted[6], inverted[7]) != Chains) begin
      $fatal(1, "scan_flush: cannot read %s and %s", lengths_text, inverted_text);
    end
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (length[chain] < 1) $fatal(1, "scan_flush: chain %0d has no flops", chain);
      if (length[chain] > longest) longest = length[chain];
      pattern[chain].push_back(1'b1);
    end
    $display("scan_flush: shifting %0d bits through %0d chains", 3 * longest + ExtraBits, Chains);

    // Fill every chain with ones, then with zeros, then shift a random pattern, and compare what leaves
    // each chain. The bit put in before edge k leaves the last flop after edge k + length - 1.
    for (int edge_count = 0; edge_count <= 3 * longest + ExtraBits; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (edge_count >= 2 * longest + length[chain] && edge_count < 2 * longest + length[chain] + ExtraBits) begin
          logic expected;
          expected = pattern[chain][edge_count - length[chain] + 1] ^ inverted[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan_flush: chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        if (edge_count + 1 < longest) begin
          pattern[chain].push_back(1'b1);
        end else if (edge_count + 1 < 2 * longest) begin
          pattern[chain].push_back(1'b0);
        end else begin
          pattern[chain].push_back(1'($urandom));
        end
        scan_in[chain] = pattern[chain][edge_count + 1];
      end
    end

    // Report each chain
    for (int chain = 0; chain < Chains; chain++) begin
      $display("scan_flush: chain %0d, %0d flops, %0d bits checked, %0d errors", chain, length[chain],
               checked[chain], errors[chain]);
    end
    $display("scan_flush: BIST enables watched in %0d cycles of shift, %0d with an enable not 0", bist_cycles,
             bist_errors);
    if (errors.sum() != 0 || bist_errors != 0 || bist_cycles == 0) begin
      $error("scan_flush: FAIL, %0d bits came out wrong, %0d cycles with a BIST enable not 0", errors.sum(),
             bist_errors);
    end else begin
      $display("scan_flush: pass");
    end
    $finish;
  end

endmodule
