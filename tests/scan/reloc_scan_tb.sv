// Shift test of every scan chain of the gate-level netlist.
`timescale 1ns/1ps
module reloc_scan_tb;
  import reloc_scan_chains_pkg::*;

  localparam int MARGIN = 256;   // cycles checked on the longest chain
  localparam int CYCLES = LONGEST_CHAIN + MARGIN;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  // Both clocks run at the tester's 10 ns in shift mode.
  always #5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  reloc_scan_dut dut (
    .core_clk(core_clk), .apb_clk(apb_clk), .core_rst_n(1'b1), .apb_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  logic [CHAIN_COUNT-1:0] pattern [CYCLES];
  int unsigned seed = 1;
  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];

  initial begin
    int failed;
    logic expected;

    // PATTERN
    // Each chain takes its own random stream, so that crossed chains of equal length fail too.
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++)
      pattern[cycle] = CHAIN_COUNT'($urandom);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // SHIFT
    // The input changes at the falling edge. After rising edge t, the last flop of a chain of
    // length L holds the bit taken at edge t - L + 1.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int taken;
        taken = cycle - CHAIN_LENGTH[chain] + 1;
        if (taken < 0) continue;
        expected = pattern[taken][chain] ^ CHAIN_INVERT[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] > 0)
        $display("chain %0d: pass, length %0d, %s, %0d bits checked", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERT[chain] ? "inverting" : "true", checked[chain]);
      else begin
        failed++;
        $display("chain %0d: FAIL, length %0d, %0d of %0d bits wrong, first at cycle %0d", chain,
                 CHAIN_LENGTH[chain], mismatches[chain], checked[chain], first_mismatch[chain]);
      end
    end
    $display("scan_sim: %0d chains passed, %0d failed", CHAIN_COUNT - failed, failed);
    if (failed) $error("scan_sim: %0d chains failed", failed);
    $finish;
  end
endmodule
