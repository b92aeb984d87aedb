// ============================================================================
// crx_apb_bridge.sv
// APB slave with four-phase handshake into the core
// ============================================================================

module crx_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        test_mode,
  input  logic        core_irq,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // ==========================================================================
  // APB domain synchronizers
  // ==========================================================================

  logic apb_rst_n_applied;
  logic core_in_reset;
  logic ack;
  logic ack_seen;

  crx_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_applied)
  );

  // The core reset and acknowledge synchronizers keep running through the
  // APB reset. Cleared, they would show a running core and a low acknowledge
  // for two cycles after the release, and an access held across it could
  // start against a core that is still in reset.
  crx_sync u_core_reset_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_rst),
    .q     (core_in_reset)
  );

  crx_sync u_ack_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  crx_sync u_irq_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n_applied),
    .d     (core_irq),
    .q     (apb_irq)
  );

  // ==========================================================================
  // APB access state machine
  // ==========================================================================

  typedef enum logic [1:0] {
    APB_IDLE    = 2'd0,
    APB_REQUEST = 2'd1,
    APB_RELEASE = 2'd2
  } apb_state_t;

  apb_state_t  state;
  logic        req;
  logic        cut;
  logic        access;
  logic        start;
  logic [31:0] read_hold;

  assign access = apb_psel & apb_penable & ~apb_pready;
  assign start  = apb_rst_n_applied && state == APB_IDLE && access && !ack_seen && !core_in_reset;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n_applied) begin
      state       <= APB_IDLE;
      req         <= 1'b0;
      cut         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      case (state)
        APB_IDLE: begin
          if (access && !ack_seen) begin
            if (core_in_reset) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end else begin
              req   <= 1'b1;
              cut   <= 1'b0;
              state <= APB_REQUEST;
            end
          end
        end

        // The core may never answer while it is in reset, so the request is
        // withdrawn and the access ends with an error.
        APB_REQUEST: begin
          if (core_in_reset) begin
            req   <= 1'b0;
            cut   <= 1'b1;
            state <= APB_RELEASE;
          end else if (ack_seen) begin
            req        <= 1'b0;
            apb_prdata <= read_hold;
            state      <= APB_RELEASE;
          end
        end

        APB_RELEASE: begin
          if (core_in_reset) cut <= 1'b1;
          if (!ack_seen) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= cut | core_in_reset;
            if (cut || core_in_reset) apb_prdata <= '0;
            state       <= APB_IDLE;
          end
        end

        default: ;
      endcase
    end
  end

  // Request fields carry no reset, so that an APB reset never changes them
  // under a request that the core has already seen. They load only while the
  // request is low.
  always_ff @(posedge apb_clk) begin
    if (start) begin
      acc_write <= apb_pwrite;
      acc_addr  <= apb_paddr;
      acc_wdata <= apb_pwdata;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic req_seen;

  crx_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (~core_rst),
    .d     (req),
    .q     (req_seen)
  );

  // acc_valid pulses once per request, and ack rises with the read data in
  // read_hold. ack falls when the request is seen low, also after an APB reset.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acc_valid <= 1'b0;
      ack       <= 1'b0;
      read_hold <= '0;
    end else begin
      acc_valid <= req_seen & ~ack & ~acc_valid;
      ack       <= acc_valid | (ack & req_seen);
      if (acc_valid) read_hold <= acc_rdata;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // APB side: the request fields change only while the request is low, and
  // a request is raised only after the last acknowledge has fallen.
  always @(posedge apb_clk) begin
    if (apb_rst_n_applied) begin
      assert (!(start && req));
      assert (!(start && ack_seen));
      assert (req == (state == APB_REQUEST));
    end
  end

  // Core side: one pulse of acc_valid per request, never with ack high.
  always @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!(acc_valid && ack));
    end
  end

endmodule
