// ============================================================================
// crx_power_tb.sv
// Bench wrapper that records switching activity
// ============================================================================

`timescale 1ns/1ps

module crx_power_tb;

  comber_rxo_tb bench ();

  // The SAIF writer counts activity from time zero whatever the dump calls
  // say, so a window is the difference of two runs that stop at its ends
  string saif;
  real   stop_ns;

  initial begin
    if ($value$plusargs("saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER STOP %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
