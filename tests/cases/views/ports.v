// ============================================================================
// ports.v
// Ports of the excerpt cases, as the netlist declares them
// ============================================================================

module comber_rxo (core_clk,
    ing_valid,
    rel_err,
    crd_class);
 input core_clk;
 input ing_valid;
 output rel_err;
 output [1:0] crd_class;

endmodule
