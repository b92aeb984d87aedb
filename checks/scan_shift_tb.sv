// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain on the netlist
// ============================================================================

`timescale 1ns/1ps

module crx_scan_shift_tb;

  `include "ports.svh"
  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;

  comber_rxo dut (.*);

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result) result = LENGTH[chain];
    return result;
  endfunction

  localparam int CYCLES = 2 * longest() + 16;

  bit sent     [CHAINS][CYCLES];
  bit received [CHAINS][CYCLES];
  int errors   [CHAINS];
  int checked  [CHAINS];

  // --------------------------------------------------------------------------
  // Delay and polarity that a failing chain shows instead
  // --------------------------------------------------------------------------
  function automatic string seen_shift(int chain);
    for (int delay = 0; delay < CYCLES / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = CYCLES / 2; cycle < CYCLES; cycle++)
          if (received[chain][cycle] != (sent[chain][cycle - delay] ^ polarity[0])) match = 1'b0;
        if (match) return $sformatf("shifts by %0d cycles, %s", delay, polarity ? "inverted" : "not inverted");
      end
    end
    return "matches no shift of the input";
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Inputs change and outputs are sampled in the low phase. After cycle m the
  // last flop of a chain of L holds the bit sent in cycle m - L.
  initial begin
    int failed;

    clear_inputs();
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    core_clk   = 1'b0;
    apb_clk    = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) errors[chain]++;
        end
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain]     = sent[chain][cycle];
      end
      #(PERIOD_NS / 4);
      core_clk = 1'b1;
      apb_clk  = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      apb_clk  = 1'b0;
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < LENGTH[chain]) begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, %s", chain, LENGTH[chain], errors[chain],
                 checked[chain], seen_shift(chain));
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through", chain, LENGTH[chain], checked[chain]);
      end
    end
    $display("SCAN CHAINS %0d of %0d", CHAINS - failed, CHAINS);
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
