// ============================================================================
// crx_queues.sv
// Queue heads, successors, link chase and meta reads
// ============================================================================

module crx_queues
  import crx_pkg::*;
#(
  parameter  int NUM_SLOTS = 16,
  localparam int NQ        = 3 * NUM_SLOTS
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         pop_valid,
  input  logic [NQ-1:0]                pop_select,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [QUEUE_W-1:0]           pop_queue,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ENTRY_W-1:0]           pop_entry,
  output logic [BANKS-1:0]             release_bank,
  output logic                         retry_hold,

  input  logic                         i1_take,
  input  logic [QUEUE_W-1:0]           i1_queue,
  input  logic                         adm_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [QUEUE_W-1:0]           adm_queue,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ENTRY_W-1:0]           adm_entry,
  input  logic [LINK_CHECK_W-1:0]      adm_check,
  input  logic [STAMP_W-1:0]           adm_stamp,
  input  logic                         adm_ro,
  input  logic                         adm_ido,
  output logic [1:0]                   adm_avoid_bank,

  input  logic [STAMP_W-1:0]           stamp_now,

  output logic [ENTRY_W-1:0]           meta_read_entry,
  output logic [BANKS-1:0]             meta_bank,
  input  logic [BANKS-1:0][63:0]       meta_rdata,
  output logic                         link_read,
  output logic [ENTRY_W-1:0]           link_read_entry,
  input  logic [BANKS-1:0][63:0]       link_rdata,
  output logic                         link_write,
  output logic [ENTRY_W-1:0]           link_write_entry,
  output logic [LANE_W-1:0]            link_write_lane,
  output logic [BANKS-1:0][3:0]        link_write_lanes,

  output logic [NQ-1:0]                head_valid,
  output logic [NQ-1:0]                head_two,
  output logic [NQ-1:0]                head_pend,
  output logic [NQ-1:0][STAMP_W-1:0]   head_stamp,
  output logic [NQ-1:0]                s1_pend,
  output logic [NQ-1:0]                s1_aged,
  output logic [NQ-1:0][STAMP_W-1:0]   s1_stamp,
  output logic [NQ-1:0]                s1_ro,
  output logic [NQ-1:0]                s1_ido,
  output logic [NQ-1:0]                s2_pend,
  output logic [NQ-1:0]                s2_aged,
  output logic [NQ-1:0][STAMP_W-1:0]   s2_stamp,

  output logic [NQ-1:0]                next_valid,
  output logic [NQ-1:0]                next_two,
  output logic [NQ-1:0]                next_pend,
  output logic [NQ-1:0]                next_aged,
  output logic [NQ-1:0]                new_head,
  output logic [NQ-1:0]                new_s1,

  output logic                         land_head,
  output logic                         land_s1,
  output logic                         land_narrow,
  output logic [NQ-1:0]                land_select,
  output logic [STAMP_W-1:0]           land_stamp,
  output logic                         land_ro,
  output logic                         land_ido,

  output logic                         queues_idle,
  output logic                         fatal_error,
  output logic [1:0]                   corrected
);

  function automatic logic [BANKS-1:0] bank_of(input logic [1:0] bank);
    return BANKS'(1) << bank;
  endfunction

  // One flop per bank and lane, so no copy drives more than 16 macro pins
  function automatic logic [BANKS-1:0][3:0] lane_select(input logic [1:0] bank, input logic [1:0] lane);
    return (BANKS*4)'(1) << {bank, lane};
  endfunction

  // ==========================================================================
  // Selects
  // ==========================================================================

  // Every per-queue choice is a one-hot AND-OR, never a compare chain on a
  // queue number. The pop arrives late in the cycle, so each queue works out
  // what its own pop would do and pop_select only picks the result.
  // pop_select is all zero in a cycle without a pop, so the per-queue logic
  // takes it ungated and pop_valid keeps a small fanout.
  logic [NQ-1:0]  popped;
  logic [NQ-1:0]  adm_select;
  logic [NQ-1:0]  adm_hit;
  logic [NQ-1:0]  i1_select;
  logic [NQ-1:0]  lk_select;
  logic [NQ-1:0]  mt_select;
  logic [NQ-1:0]  rp_select;
  logic [NQ-1:0]  retry_select;

  assign popped    = pop_select;
  assign adm_hit   = adm_valid ? adm_select : '0;
  assign i1_select = NQ'(1) << i1_queue;

  // ==========================================================================
  // Per-queue views
  // ==========================================================================

  // Pop view: head, third and fourth pointer, six or more entries, and the
  // read decision of a pop of this queue
  localparam int POP_W  = 3 * ENTRY_W + 1 + 2 + 2 * BANKS;
  // Landing view: positions 0 to 2 after this cycle's pop
  localparam int LAND_W = 3 * ENTRY_W + 6;
  localparam int I1_W   = ENTRY_W + 4;

  logic [POP_W-1:0][NQ-1:0]   pop_column;
  logic [LAND_W-1:0][NQ-1:0]  land_column;
  logic [I1_W-1:0][NQ-1:0]    i1_column;
  logic [ENTRY_W-1:0][NQ-1:0] retry_column;
  logic [ENTRY_W-1:0][NQ-1:0] tail_column;
  logic [3:0][NQ-1:0]         pred_column;

  logic [POP_W-1:0]           pop_view;
  logic [LAND_W-1:0]          land_view;
  logic [I1_W-1:0]            i1_view;
  logic [ENTRY_W-1:0]         retry_ptr;

  logic [NQ-1:0]              has1;
  logic [NQ-1:0]              link_ok;
  logic [NQ-1:0]              need_read;
  logic [NQ-1:0]              retry_want;
  logic [NQ-1:0]              retry_pick;
  logic [NQ-1:0]              retry_late;

  // ==========================================================================
  // Shared state
  // ==========================================================================

  logic                     lk_valid;
  logic [BANKS-1:0]         lk_bank;
  logic [3:0]               lk_lane_select;
  logic [ENTRY_W-1:0]       lk_ptr;

  logic                     retry_valid;
  logic [ENTRY_W-1:0]       retry_entry;
  logic                     retry_urgent;
  logic [NQ-1:0]            retry_after;
  logic                     retry_lost;
  logic [BANKS-1:0]         retry_bank;
  logic                     retry_go;
  logic                     fill_go;

  logic                     meta_read;
  logic                     mt_valid;
  logic                     rp_valid;
  logic                     fill_head;
  logic                     fill_s1;
  logic                     fill_s2;
  logic                     land_valid;

  logic [ENTRY_W-1:0]       adm_tail;
  logic [1:0][1:0]          adm_pred;

  logic                     mature;

  // ==========================================================================
  // Queues
  // ==========================================================================

  for (genvar q = 0; q < NQ; q++) begin : g_queue
    logic [LEVEL_W-1:0]        count;
    logic [6:1]                count_ge;
    logic [4:0][ENTRY_W-1:0]   ptr;
    logic [ENTRY_W-1:0]        tail;
    logic [1:0][1:0]           pred_bank;
    logic [STAMP_W-1:0]        h_stamp;
    logic                      h_ro;
    logic                      h_ido;
    logic                      h_pend;
    logic [STAMP_W-1:0]        f_stamp;
    logic                      f_ro;
    logic                      f_ido;
    logic                      f_pend;
    logic [STAMP_W-1:0]        t_stamp;
    logic                      t_ro;
    logic                      t_ido;
    logic                      t_pend;
    logic [LEVEL_W-1:0]        aged;

    logic                      pop_q;
    logic                      adm_q;
    logic                      land_q;
    logic [7:0]                ge;
    logic [6:0]                kept_ge;
    logic [4:0]                kept_eq;
    logic [4:0][ENTRY_W-1:0]   shifted;
    logic [ENTRY_W-1:0]        fourth;

    logic [LEVEL_W-1:0]        count_d;
    logic [6:1]                count_ge_d;
    logic [4:0][ENTRY_W-1:0]   ptr_d;
    logic [STAMP_W-1:0]        h_stamp_d;
    logic                      h_ro_d;
    logic                      h_ido_d;
    logic                      h_pend_d;
    logic [STAMP_W-1:0]        f_stamp_d;
    logic                      f_ro_d;
    logic                      f_ido_d;
    logic                      f_pend_d;
    logic [STAMP_W-1:0]        t_stamp_d;
    logic                      t_ro_d;
    logic                      t_ido_d;
    logic                      t_pend_d;
    logic [LEVEL_W-1:0]        aged_d;

    logic                      need_head;
    logic                      need_s1;
    logic                      need_s2;
    logic                      fill_ok;
    logic                      retry_ok;
    logic                      fill_take;
    logic [BANKS-1:0]          read_bank;
    logic [POP_W-1:0]          pop_bundle;
    logic [LAND_W-1:0]         land_bundle;
    logic [I1_W-1:0]           i1_bundle;
    logic [ENTRY_W-1:0]        retry_target;

    assign pop_q  = popped[q];
    assign adm_q  = adm_hit[q];
    assign land_q = land_select[q];

    // Fill level after the pop, as flags
    assign ge = {count >= LEVEL_W'(7), count_ge, 1'b1};

    for (genvar k = 0; k < 7; k++) begin : g_kept
      assign kept_ge[k] = pop_q ? ge[k+1] : ge[k];
    end

    for (genvar k = 0; k < 5; k++) begin : g_kept_eq
      assign kept_eq[k] = kept_ge[k] && !kept_ge[k+1];
    end

    for (genvar k = 1; k < 7; k++) begin : g_count_ge
      assign count_ge_d[k] = adm_q ? kept_ge[k-1] : kept_ge[k];
    end

    assign count_d = adm_q ? (pop_q ? count : count + LEVEL_W'(1))
                           : (pop_q ? count - LEVEL_W'(1) : count);

    // Shift, without the admission
    assign fourth     = (lk_valid && lk_select[q]) ? lk_ptr : ptr[4];
    assign shifted[0] = pop_q ? ptr[1] : ptr[0];
    assign shifted[1] = pop_q ? ptr[2] : ptr[1];
    assign shifted[2] = pop_q ? ptr[3] : ptr[2];
    assign shifted[3] = pop_q ? fourth : ptr[3];
    assign shifted[4] = pop_q ? ptr[4] : fourth;

    for (genvar k = 0; k < 5; k++) begin : g_ptr
      assign ptr_d[k] = (adm_q && kept_eq[k]) ? adm_entry : shifted[k];
    end

    always_comb begin
      // Head
      h_stamp_d = h_stamp;
      h_ro_d    = h_ro;
      h_ido_d   = h_ido;
      h_pend_d  = h_pend;
      if (adm_q && kept_eq[0]) begin
        h_stamp_d = adm_stamp;
        h_ro_d    = adm_ro;
        h_ido_d   = adm_ido;
        h_pend_d  = 1'b0;
      end else if (pop_q) begin
        h_stamp_d = f_pend ? h_stamp : f_stamp;
        h_ro_d    = f_ro;
        h_ido_d   = f_ido;
        h_pend_d  = f_pend;
      end

      // First successor
      f_stamp_d = f_stamp;
      f_ro_d    = f_ro;
      f_ido_d   = f_ido;
      f_pend_d  = f_pend;
      if (adm_q && kept_eq[1]) begin
        f_stamp_d = adm_stamp;
        f_ro_d    = adm_ro;
        f_ido_d   = adm_ido;
        f_pend_d  = 1'b0;
      end else if (pop_q) begin
        f_stamp_d = t_stamp;
        f_ro_d    = t_ro;
        f_ido_d   = t_ido;
        f_pend_d  = t_pend;
      end

      // Second successor
      t_stamp_d = t_stamp;
      t_ro_d    = t_ro;
      t_ido_d   = t_ido;
      t_pend_d  = t_pend;
      if (adm_q && kept_eq[2]) begin
        t_stamp_d = adm_stamp;
        t_ro_d    = adm_ro;
        t_ido_d   = adm_ido;
        t_pend_d  = 1'b0;
      end else if (pop_q) begin
        t_pend_d  = 1'b1;
      end

      // Landing. A pending successor's stamp and attributes are never read,
      // so they are written before the syndrome is known and only the
      // pending flag waits for it. A pending head's stamp bounds the age
      // throttle, so the head waits for the whole check.
      if (fill_head && land_q && land_valid) begin
        h_stamp_d = land_stamp;
        h_ro_d    = land_ro;
        h_ido_d   = land_ido;
        h_pend_d  = 1'b0;
      end
      if (fill_s1 && land_q) begin
        f_stamp_d = land_stamp;
        f_ro_d    = land_ro;
        f_ido_d   = land_ido;
        f_pend_d  = f_pend_d && !land_valid;
      end
      if (fill_s2 && land_q) begin
        t_stamp_d = land_stamp;
        t_ro_d    = land_ro;
        t_ido_d   = land_ido;
        t_pend_d  = t_pend_d && !land_valid;
      end
    end

    // An admission never leaves a read owed, because it fills the position
    // it creates. The owed reads are therefore worked out without it.
    assign need_head    = kept_ge[1] && (pop_q ? f_pend : h_pend);
    assign need_s1      = kept_ge[2] && (pop_q ? t_pend : f_pend);
    assign need_s2      = kept_ge[3] && (pop_q || t_pend);
    assign need_read[q] = need_head || need_s1 || need_s2;
    assign retry_target = need_head ? shifted[0] : need_s1 ? shifted[1] : shifted[2];

    // Read decision if this queue is popped
    assign fill_ok   = count_ge[4] && ptr[3][ENTRY_W-1 -: 2] != ptr[0][ENTRY_W-1 -: 2];
    assign retry_ok  = retry_valid && (retry_bank & bank_of(ptr[0][ENTRY_W-1 -: 2])) == '0
                     && (retry_urgent || !fill_ok);
    assign fill_take = fill_ok && !retry_ok;
    assign read_bank = retry_ok ? retry_bank : fill_take ? bank_of(ptr[3][ENTRY_W-1 -: 2]) : '0;

    assign retry_want[q] = need_read[q]
                         && !(retry_go && retry_select[q])
                         && !(pop_q && fill_take)
                         && !(mt_valid && mt_select[q])
                         && !(rp_valid && rp_select[q]);

    // Views for the AND-OR selects
    assign pop_bundle  = {ptr[0], ptr[3], ptr[4], count_ge[6], retry_ok, fill_take,
                          bank_of(ptr[0][ENTRY_W-1 -: 2]), read_bank};
    assign land_bundle = {kept_ge[3:1], !pop_q && t_pend, pop_q ? t_pend : f_pend,
                          pop_q ? f_pend : h_pend, shifted[2], shifted[1], shifted[0]};
    assign i1_bundle   = {pred_bank, tail};

    for (genvar i = 0; i < POP_W; i++) begin : g_pop_bit
      assign pop_column[i][q] = pop_bundle[i];
    end
    for (genvar i = 0; i < LAND_W; i++) begin : g_land_bit
      assign land_column[i][q] = land_bundle[i];
    end
    for (genvar i = 0; i < I1_W; i++) begin : g_i1_bit
      assign i1_column[i][q] = i1_bundle[i];
    end
    for (genvar i = 0; i < ENTRY_W; i++) begin : g_entry_bit
      assign retry_column[i][q] = retry_target[i];
      assign tail_column[i][q]  = tail[i];
    end
    for (genvar i = 0; i < 4; i++) begin : g_pred_bit
      assign pred_column[i][q] = pred_bank[i/2][i%2];
    end

    assign has1[q]    = count_ge[1];
    assign link_ok[q] = kept_ge[1];

    // Aging, kept for non-posted and completion queues only
    if (q < NUM_SLOTS) begin : g_posted
      assign aged_d = '0;
    end else begin : g_aging
      logic [LEVEL_W-1:0] cand;
      logic [LEVEL_W-1:0] aged_left;
      logic [LEVEL_W-1:0] cand_left;

      assign aged_left = (pop_q && aged != '0) ? aged - LEVEL_W'(1) : aged;
      assign cand_left = (pop_q && cand != '0) ? cand - LEVEL_W'(1) : cand;
      assign aged_d    = mature ? cand_left : aged_left;

      always_ff @(posedge clk) begin
        if (rst) begin
          cand <= '0;
        end else begin
          cand <= mature ? count_d : cand_left;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count    <= '0;
        count_ge <= '0;
        ptr      <= '0;
        h_stamp  <= '0;
        h_ro     <= 1'b0;
        h_ido    <= 1'b0;
        h_pend   <= 1'b0;
        f_stamp  <= '0;
        f_ro     <= 1'b0;
        f_ido    <= 1'b0;
        f_pend   <= 1'b0;
        t_stamp  <= '0;
        t_ro     <= 1'b0;
        t_ido    <= 1'b0;
        t_pend   <= 1'b0;
        aged     <= '0;
      end else begin
        count    <= count_d;
        count_ge <= count_ge_d;
        ptr      <= ptr_d;
        h_stamp  <= h_stamp_d;
        h_ro     <= h_ro_d;
        h_ido    <= h_ido_d;
        h_pend   <= h_pend_d;
        f_stamp  <= f_stamp_d;
        f_ro     <= f_ro_d;
        f_ido    <= f_ido_d;
        f_pend   <= f_pend_d;
        t_stamp  <= t_stamp_d;
        t_ro     <= t_ro_d;
        t_ido    <= t_ido_d;
        t_pend   <= t_pend_d;
        aged     <= aged_d;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        tail      <= '0;
        pred_bank <= '0;
      end else if (adm_q) begin
        tail      <= adm_entry;
        pred_bank <= {adm_pred[0], adm_tail[ENTRY_W-1 -: 2]};
      end
    end

    // Views, current and after this cycle
    assign head_valid[q] = count_ge[1];
    assign head_two[q]   = count_ge[2];
    assign head_pend[q]  = h_pend;
    assign head_stamp[q] = h_stamp;
    assign s1_pend[q]    = f_pend;
    assign s1_aged[q]    = aged > LEVEL_W'(1);
    assign s1_stamp[q]   = f_stamp;
    assign s1_ro[q]      = f_ro;
    assign s1_ido[q]     = f_ido;
    assign s2_pend[q]    = t_pend;
    assign s2_aged[q]    = aged > LEVEL_W'(2);
    assign s2_stamp[q]   = t_stamp;

    assign next_valid[q] = adm_q || kept_ge[1];
    assign next_two[q]   = adm_q ? kept_ge[1] : kept_ge[2];
    assign next_pend[q]  = h_pend_d;
    assign next_aged[q]  = aged_d != '0;
    assign new_head[q]   = adm_q && kept_eq[0];
    assign new_s1[q]     = adm_q && kept_eq[1];
  end

  // ==========================================================================
  // Popped queue
  // ==========================================================================

  logic [ENTRY_W-1:0] pop_ptr3;
  logic [ENTRY_W-1:0] pop_ptr4;
  logic               pop_has6;
  logic               pop_retry_ok;
  logic               pop_fill_take;
  logic [BANKS-1:0]   pop_head_bank;
  logic [BANKS-1:0]   pop_read_bank;

  for (genvar i = 0; i < POP_W; i++) begin : g_pop_mux
    assign pop_view[i] = |(pop_select & pop_column[i]);
  end

  assign {pop_entry, pop_ptr3, pop_ptr4, pop_has6, pop_retry_ok, pop_fill_take,
          pop_head_bank, pop_read_bank} = pop_view;

  assign release_bank = pop_head_bank;

  // ==========================================================================
  // Link landing
  // ==========================================================================

  logic [LANE_W-1:0]        lk_lane;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINK_DATA_W-1:0]   lk_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     lk_single;
  logic                     lk_double;

  logic [BANKS*4-1:0][LANE_W-1:0] lk_lanes;

  for (genvar b = 0; b < BANKS; b++) begin : g_lk_bank
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign lk_lanes[b*4+l] = (lk_bank[b] && lk_lane_select[l]) ? link_rdata[b][l*LANE_W +: LANE_W] : '0;
    end
  end

  for (genvar i = 0; i < LANE_W; i++) begin : g_lk_bit
    logic [BANKS*4-1:0] column;
    for (genvar k = 0; k < BANKS * 4; k++) begin : g_source
      assign column[k] = lk_lanes[k][i];
    end
    assign lk_lane[i] = |column;
  end

  // The corrected pointer feeds the next link address directly. The decoder
  // adds about six gates to the chase, which the budget carries.
  crx_ecc_dec #(
    .DATA_W  (LINK_DATA_W),
    .CHECK_W (LINK_CHECK_W)
  ) u_link_dec (
    .data       (lk_lane[LINK_DATA_W-1:0]),
    .check      (lk_lane[LANE_W-1 -: LINK_CHECK_W]),
    .data_out   (lk_data),
    .single_err (lk_single),
    .double_err (lk_double)
  );

  assign lk_ptr = lk_data[ENTRY_W-1:0];

  // ==========================================================================
  // Link read
  // ==========================================================================

  logic pop_landing;

  assign pop_landing     = lk_valid && (lk_select & popped) != '0;
  assign link_read       = pop_valid && pop_has6;
  assign link_read_entry = pop_landing ? lk_ptr : pop_ptr4;

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid       <= 1'b0;
      lk_select      <= '0;
      lk_bank        <= '0;
      lk_lane_select <= '0;
    end else begin
      lk_valid       <= link_read;
      lk_select      <= popped;
      lk_bank        <= bank_of(link_read_entry[ENTRY_W-1 -: 2]);
      lk_lane_select <= 4'(1) << link_read_entry[1:0];
    end
  end

  // ==========================================================================
  // Meta read
  // ==========================================================================

  // A pop reads the word of the entry that becomes second successor, so a
  // promoted head has its stamp even in back-to-back picks. The release read
  // of the popped head owns its bank this cycle.
  assign retry_go  = pop_valid ? pop_retry_ok : retry_valid;
  assign fill_go   = pop_valid && pop_fill_take;
  assign meta_read = retry_go || fill_go;
  assign meta_bank = pop_valid ? pop_read_bank : retry_valid ? retry_bank : '0;

  assign meta_read_entry = retry_go ? retry_entry : pop_ptr3;

  // ==========================================================================
  // Meta landing
  // ==========================================================================

  logic [BANKS-1:0]         mt_bank;
  logic [ENTRY_W-1:0]       mt_entry;
  logic [63:0]              mt_word;
  logic [META_DATA_W-1:0]   mt_fixed;
  logic                     mt_single;
  logic                     mt_double;

  logic [ENTRY_W-1:0]       rp_entry;
  logic [STAMP_W-1:0]       rp_stamp;
  logic                     rp_ro;
  logic                     rp_ido;

  for (genvar i = 0; i < 64; i++) begin : g_mt_bit
    logic [BANKS-1:0] column;
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign column[b] = meta_rdata[b][i];
    end
    assign mt_word[i] = |(mt_bank & column);
  end

  crx_ecc_dec #(
    .DATA_W  (META_DATA_W),
    .CHECK_W (META_CHECK_W)
  ) u_meta_dec (
    .data       (mt_word[META_DATA_W-1:0]),
    .check      (mt_word[63 -: META_CHECK_W]),
    .data_out   (mt_fixed),
    .single_err (mt_single),
    .double_err (mt_double)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      mt_valid  <= 1'b0;
      mt_select <= '0;
      mt_bank   <= '0;
      mt_entry  <= '0;
    end else begin
      mt_valid  <= meta_read;
      mt_select <= retry_go ? retry_select : popped;
      mt_bank   <= meta_bank;
      mt_entry  <= meta_read_entry;
    end
  end

  // The raw word is applied when its syndrome is clean. A corrected word is
  // held and applied in the next cycle, in place of that cycle's landing,
  // which is dropped and read again later.
  logic                 mt_clean;
  logic                 land_word;
  logic [ENTRY_W-1:0]   land_entry;
  logic [BANKS-1:0]     bank_clean;

  // A word is clean when its check bits encode again to the stored ones.
  // The check runs on each bank's output ahead of the bank select and skips
  // the syndrome decode, because the landing enables hang on it.
  for (genvar b = 0; b < BANKS; b++) begin : g_meta_check
    logic [META_CHECK_W-1:0] expected;

    crx_ecc_enc #(
      .DATA_W  (META_DATA_W),
      .CHECK_W (META_CHECK_W)
    ) u_check (
      .data  (meta_rdata[b][META_DATA_W-1:0]),
      .check (expected)
    );

    assign bank_clean[b] = expected == meta_rdata[b][63 -: META_CHECK_W];
  end

  assign mt_clean    = mt_valid && !rp_valid && (mt_bank & bank_clean) != '0;
  assign land_word   = rp_valid || mt_valid;
  assign land_valid  = rp_valid || mt_clean;
  assign land_select = rp_valid ? rp_select : mt_select;
  assign land_entry  = rp_valid ? rp_entry : mt_entry;
  assign land_stamp  = rp_valid ? rp_stamp : mt_word[META_STAMP_LSB +: STAMP_W];
  assign land_ro     = rp_valid ? rp_ro : mt_word[META_RO];
  assign land_ido    = rp_valid ? rp_ido : mt_word[META_IDO];

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_valid  <= 1'b0;
      rp_select <= '0;
      rp_entry  <= '0;
      rp_stamp  <= '0;
      rp_ro     <= 1'b0;
      rp_ido    <= 1'b0;
    end else begin
      rp_valid  <= mt_valid && !rp_valid && mt_single;
      rp_select <= mt_select;
      rp_entry  <= mt_entry;
      rp_stamp  <= mt_fixed[META_STAMP_LSB +: STAMP_W];
      rp_ro     <= mt_fixed[META_RO];
      rp_ido    <= mt_fixed[META_IDO];
    end
  end

  assign fatal_error  = (lk_valid && lk_double) || (mt_valid && !rp_valid && mt_double);
  assign corrected[0] = lk_valid && lk_single;
  assign corrected[1] = mt_valid && !rp_valid && mt_single;

  // ==========================================================================
  // Landing place
  // ==========================================================================

  // A word acts only where its entry still stands. Positions are those after
  // this cycle's pop and before its admission.
  logic [2:0]                land_exists;
  logic [2:0]                land_pending;
  logic [2:0][ENTRY_W-1:0]   land_ptr;
  logic                      land_at_head;
  logic                      land_at_s1;
  logic                      land_at_s2;

  for (genvar i = 0; i < LAND_W; i++) begin : g_land_mux
    assign land_view[i] = |(land_select & land_column[i]);
  end

  assign {land_exists, land_pending, land_ptr} = land_view;

  assign land_at_head = land_exists[0] && land_entry == land_ptr[0];
  assign land_at_s1   = land_exists[1] && land_entry == land_ptr[1];
  assign land_at_s2   = land_exists[2] && land_entry == land_ptr[2];

  assign land_head   = land_valid && land_at_head && land_pending[0];
  assign land_s1     = land_valid && land_at_s1 && land_pending[1];
  assign fill_head   = land_word && land_at_head && land_pending[0];
  assign fill_s1     = land_word && land_at_s1 && land_pending[1];
  assign fill_s2     = land_word && land_at_s2 && land_pending[2];
  assign land_narrow = land_valid && !land_at_s1 && !land_at_s2 && land_select[NUM_SLOTS-1:0] != '0;

  // ==========================================================================
  // Aging of non-posted and completion entries
  // ==========================================================================

  logic [STAMP_W-1:0] mark_stamp;
  logic [STAMP_W-1:0] mark_age;

  assign mark_age = stamp_now - mark_stamp;
  assign mature   = mark_age >= MATURE_AGE;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_stamp <= '0;
    end else if (mature) begin
      mark_stamp <= stamp_now;
    end
  end

  // ==========================================================================
  // Tail and link write
  // ==========================================================================

  // The tail, predecessor banks and lane of the queue in I2 are looked up
  // when I1 moves into I2 and held in flops, so the write-bank choice and the
  // link macro pins start from registers. An admission into the same queue
  // in that cycle is forwarded.
  logic                 i1_same;
  logic [ENTRY_W-1:0]   i1_tail;
  logic [1:0][1:0]      i1_pred;
  logic [ENTRY_W-1:0]   next_tail;

  for (genvar i = 0; i < I1_W; i++) begin : g_i1_mux
    assign i1_view[i] = |(i1_select & i1_column[i]);
  end

  assign {i1_pred, i1_tail} = i1_view;
  assign i1_same   = adm_valid && (i1_select & adm_select) != '0;
  assign next_tail = i1_same ? adm_entry : i1_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      adm_select       <= '0;
      adm_tail         <= '0;
      adm_pred         <= '0;
      link_write_lanes <= '0;
    end else if (i1_take) begin
      adm_select       <= i1_select;
      adm_tail         <= next_tail;
      adm_pred         <= i1_same ? {adm_pred[0], adm_tail[ENTRY_W-1 -: 2]} : i1_pred;
      link_write_lanes <= lane_select(next_tail[ENTRY_W-1 -: 2], next_tail[1:0]);
    end
  end

  // Bank of the entry three places ahead
  assign adm_avoid_bank = adm_pred[1];

  // The old tail is linked only if it stays in the queue.
  assign link_write       = adm_valid && (adm_select & link_ok) != '0;
  assign link_write_entry = adm_tail;
  assign link_write_lane  = {adm_check, 1'b0, adm_entry};

  // ==========================================================================
  // Read retry
  // ==========================================================================

  // A head, first or second successor whose word was not read when it moved
  // up, or whose landing was dropped, is read here in a free slot. The pick
  // is round robin from the queue after the last retry issued, so a queue
  // that owes a read waits for at most NQ - 1 other retries. A fixed order
  // would let low queues, which can owe a read in almost every cycle under
  // load, hold a pending head off indefinitely.
  //
  // A retry that has waited a cycle loses only to the release read of its
  // bank. When it loses twice in a row the next pick is held, so the cycle
  // after it has no release read and the retry is issued. Picks of one bank
  // in a row could otherwise hold it off for as long as they last.
  assign retry_late = retry_want & retry_after;
  assign retry_pick = retry_late != '0 ? retry_late & (~retry_late + NQ'(1))
                                       : retry_want & (~retry_want + NQ'(1));

  for (genvar i = 0; i < ENTRY_W; i++) begin : g_retry_mux
    assign retry_ptr[i] = |(retry_pick & retry_column[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_valid  <= 1'b0;
      retry_select <= '0;
      retry_entry  <= '0;
      retry_bank   <= '0;
      retry_urgent <= 1'b0;
      retry_after  <= '0;
      retry_lost   <= 1'b0;
      retry_hold   <= 1'b0;
    end else begin
      retry_valid  <= retry_want != '0;
      retry_select <= retry_pick;
      retry_entry  <= retry_ptr;
      retry_bank   <= bank_of(retry_ptr[ENTRY_W-1 -: 2]);
      retry_urgent <= retry_valid && !retry_go;
      retry_lost   <= retry_valid && retry_urgent && !retry_go;
      retry_hold   <= retry_valid && retry_urgent && !retry_go && retry_lost;
      if (retry_go) retry_after <= ~(retry_select | (retry_select - NQ'(1)));
    end
  end

  // A stale read held over a closed clock could land on a reused entry, so the
  // unit stays clocked until every read has landed.
  assign queues_idle = ~|has1 && !lk_valid && !mt_valid && !rp_valid && !retry_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [ENTRY_W-1:0] tail_at_adm;
  logic [3:0]         pred_at_adm;

  for (genvar i = 0; i < ENTRY_W; i++) begin : g_tail_check
    assign tail_at_adm[i] = |(adm_select & tail_column[i]);
  end
  for (genvar i = 0; i < 4; i++) begin : g_pred_check
    assign pred_at_adm[i] = |(adm_select & pred_column[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!pop_valid || (pop_select & has1) != '0) else $error("crx_queues: pop of an empty queue");
      assert (!pop_valid || (pop_select != '0 && (pop_select & (pop_select - NQ'(1))) == '0)) else $error("crx_queues: pop select not one-hot");
      assert (!pop_valid || pop_select[pop_queue]) else $error("crx_queues: pop select and queue differ");
      assert (pop_valid || pop_select == '0) else $error("crx_queues: pop select without a pop");
      assert (!adm_valid || adm_select == NQ'(1) << adm_queue) else $error("crx_queues: admitted queue differs from I2 lookup");
      assert (!adm_valid || (adm_tail == tail_at_adm && adm_pred == pred_at_adm)) else $error("crx_queues: stale tail held for I2");
    end
  end

endmodule
