// ============================================================================
// crx_release.sv
// Pick, release pipeline, output buffer and east port
// ============================================================================

module crx_release
  import crx_pkg::*;
#(
  parameter  int NUM_SLOTS = 16,
  localparam int NQ        = 3 * NUM_SLOTS,
  localparam int NS        = NUM_SLOTS
) (
  input  logic                      clk,
  input  logic                      clk_buffer,
  input  logic                      rst,

  input  logic [NQ-1:0]             ready,
  input  logic                      hold_pick,
  input  logic                      fatal_in,
  output logic                      fatal,

  output logic                      pop_valid,
  output logic [NQ-1:0]             pop_select,
  output logic [QUEUE_W-1:0]        pop_queue,
  input  logic [ENTRY_W-1:0]        pop_entry,
  input  logic [NS-1:0][STAMP_W-1:0] post_head_stamp,

  input  logic [BANKS-1:0][127:0]   hdr_rdata,
  input  logic [BANKS-1:0][31:0]    pre_rdata,
  input  logic [BANKS-1:0][63:0]    meta_rdata,
  output logic                      free_valid,
  output logic [ENTRY_W-1:0]        free_entry,

  input  logic [2:0]                rel_ready,
  output logic                      rel_valid,
  output logic [127:0]              rel_hdr,
  output logic [31:0]               rel_prefix,
  output logic                      rel_prefix_valid,
  output logic [11:0]               rel_ptr,
  output logic [2:0]                rel_func,
  output logic [4:0]                rel_slot,
  output logic [1:0]                rel_class,
  output logic                      rel_err,

  output logic                      crd_valid,
  output logic [1:0]                crd_class,

  input  logic [1:0]                chase_corrected,
  output logic                      ev_release,
  output logic                      ev_uncorr,
  output logic [1:0]                ev_corr_count,

  input  logic [STAMP_W-1:0]        stamp_now,
  output logic                      posted_too_old,

  output logic                      release_empty,
  output logic                      buffer_busy
);

  // ==========================================================================
  // Class buffer state
  // ==========================================================================

  typedef struct packed {
    logic [127:0] hdr;
    logic [31:0]  prefix;
    logic         prefix_valid;
    logic [11:0]  ptr;
    logic [2:0]   func;
    logic [4:0]   slot;
    logic         err;
  } tlp_t;

  localparam int SOURCES = CLASSES * OUT_DEPTH + 1;
  localparam int R2_SRC  = CLASSES * OUT_DEPTH;

  // Arrays indexed by a variable are unpacked, which Icarus needs.
  tlp_t                 fifo_tlp   [CLASSES][OUT_DEPTH];
  logic [OUT_DEPTH-1:0] wait_mask  [CLASSES][OUT_DEPTH];
  logic [2:0]           rd_index   [CLASSES];
  logic [2:0]           wr_index   [CLASSES];
  logic [2:0]           fill       [CLASSES];
  logic [2:0]           reserved   [CLASSES];
  logic [STAMP_W-1:0]   post_stamp [OUT_DEPTH];
  logic [CLASSES-1:0]   filled;

  function automatic logic [2:0] bump(input logic [2:0] index);
    return (index == 3'(OUT_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // ==========================================================================
  // Fatal stop
  // ==========================================================================

  logic r2_fatal;

  always_ff @(posedge clk) begin
    if (rst) begin
      fatal <= 1'b0;
    end else if (fatal_in || r2_fatal) begin
      fatal <= 1'b1;
    end
  end

  // ==========================================================================
  // P: class and slot pick
  // ==========================================================================

  logic [NS-1:0]              eligible    [CLASSES];
  logic [NS-1:0]              upper       [CLASSES];
  logic [NS-1:0]              reach_all   [CLASSES];
  logic [NS-1:0]              reach_upper [CLASSES];
  logic [NS-1:0]              above       [CLASSES];
  logic [NS-1:0]              above_next  [CLASSES];
  logic [NS-1:0]              slot_pick   [CLASSES];
  logic [CLASSES-1:0]         class_any;
  logic [CLASSES-1:0]         room;
  logic [1:0]                 last_class;
  logic [CLASSES-1:0]         class_pick;
  logic                       pick;
  logic [1:0]                 pick_class;
  logic [4:0]                 pick_slot;
  logic [NQ-1:0]              pick_select;
  logic [NS-1:0]              pick_slot_bit;
  logic [QUEUE_W-1:0]         pick_queue;
  logic [1:0]                 r0_class;
  logic [4:0]                 r0_slot;

  // Inclusive prefix OR, log depth: bit s is set when any bit at or below s is.
  function automatic logic [NS-1:0] reach(input logic [NS-1:0] bits);
    logic [NS-1:0] result;
    result = bits;
    for (int span = 1; span < NS; span = span * 2) result = result | (result << span);
    return result;
  endfunction

  // Constant masks for the one-hot to binary encoders
  function automatic logic [NQ-1:0] queue_bit(input int b);
    logic [NQ-1:0] mask;
    for (int q = 0; q < NQ; q++) mask[q] = 1'((q >> b) & 1);
    return mask;
  endfunction

  function automatic logic [NS-1:0] slot_bit(input int b);
    logic [NS-1:0] mask;
    for (int q = 0; q < NS; q++) mask[q] = 1'((q >> b) & 1);
    return mask;
  endfunction

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      room[c]     = reserved[c] < 3'(OUT_DEPTH);
      eligible[c] = fatal || hold_pick || !room[c] ? '0 : ready[c*NS +: NS];
    end
  end

  // Round robin within each class, all three in parallel. above holds the
  // slots after the last pick of the class as a mask, so no decoder sits
  // between ready and the pick.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      upper[c]       = eligible[c] & above[c];
      reach_all[c]   = reach(eligible[c]);
      reach_upper[c] = reach(upper[c]);
      class_any[c]   = reach_all[c][NS-1];
      if (reach_upper[c][NS-1]) begin
        slot_pick[c]  = upper[c] & ~(reach_upper[c] << 1);
        above_next[c] = reach_upper[c] << 1;
      end else begin
        slot_pick[c]  = eligible[c] & ~(reach_all[c] << 1);
        above_next[c] = reach_all[c] << 1;
      end
    end
  end

  // Round robin over the classes
  always_comb begin
    logic [1:0] first;
    logic [1:0] second;
    first      = (last_class == 2'd2) ? 2'd0 : last_class + 2'd1;
    second     = (first == 2'd2) ? 2'd0 : first + 2'd1;
    class_pick = '0;
    if (class_any[first]) begin
      class_pick[first] = 1'b1;
    end else if (class_any[second]) begin
      class_pick[second] = 1'b1;
    end else if (class_any[last_class]) begin
      class_pick[last_class] = 1'b1;
    end
  end

  always_comb begin
    pick          = |class_pick;
    pick_class    = {class_pick[2], class_pick[1]};
    pick_slot_bit = '0;
    for (int c = 0; c < CLASSES; c++) begin
      pick_select[c*NS +: NS] = class_pick[c] ? slot_pick[c] : '0;
      pick_slot_bit           = pick_slot_bit | pick_select[c*NS +: NS];
    end
    for (int b = 0; b < QUEUE_W; b++) pick_queue[b] = |(pick_select & queue_bit(b));
    for (int b = 0; b < 5; b++) pick_slot[b] = |(pick_slot_bit & slot_bit(b));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid  <= 1'b0;
      pop_select <= '0;
      pop_queue  <= '0;
      r0_class   <= '0;
      r0_slot    <= '0;
      last_class <= 2'd2;
      for (int c = 0; c < CLASSES; c++) above[c] <= ~NS'(1);
    end else begin
      pop_valid  <= pick;
      pop_select <= pick_select;
      pop_queue  <= pick_queue;
      r0_class   <= pick_class;
      r0_slot    <= pick_slot;
      if (pick) last_class <= pick_class;
      for (int c = 0; c < CLASSES; c++) begin
        if (class_pick[c]) above[c] <= above_next[c];
      end
    end
  end

  // ==========================================================================
  // R0 and R1: store read, bank select and syndromes
  // ==========================================================================

  logic [STAMP_W-1:0]  r0_stamp;
  logic                r1_valid;
  logic [ENTRY_W-1:0]  r1_entry;
  logic [1:0]          r1_class;
  logic [4:0]          r1_slot;
  logic [STAMP_W-1:0]  r1_stamp;

  // Stamp of a posted pick, from the queue head that is still in place
  for (genvar b = 0; b < STAMP_W; b++) begin : g_r0_stamp
    logic [NS-1:0] column;
    for (genvar q = 0; q < NS; q++) begin : g_queue
      assign column[q] = pop_select[q] & post_head_stamp[q][b];
    end
    assign r0_stamp[b] = |column;
  end

  always_ff @(posedge clk_buffer) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (pop_valid) begin
      r1_entry <= pop_entry;
      r1_class <= r0_class;
      r1_slot  <= r0_slot;
      r1_stamp <= r0_stamp;
    end
  end

  // The entry is free once its words have left the macros.
  assign free_valid = r1_valid;
  assign free_entry = r1_entry;

  logic [1:0]              r1_bank;
  logic [127:0]            r1_hdr;
  logic [31:0]             r1_pre;
  logic [63:0]             r1_meta;
  logic [8:0]              r1_hdr_parity;
  logic [6:0]              r1_pre_parity;
  logic [META_CHECK_W-1:0] r1_meta_parity;

  assign r1_bank = r1_entry[ENTRY_W-1 -: 2];
  assign r1_hdr  = hdr_rdata[r1_bank];
  assign r1_pre  = pre_rdata[r1_bank];
  assign r1_meta = meta_rdata[r1_bank];

  // The XOR trees of all three words are taken in R1, behind the macro
  // outputs, which leaves only the corrections for R2.
  crx_ecc_enc #(
    .DATA_W  (META_DATA_W),
    .CHECK_W (META_CHECK_W)
  ) u_meta_enc (
    .data  (r1_meta[META_DATA_W-1:0]),
    .check (r1_meta_parity)
  );

  crx_ecc_enc #(
    .DATA_W  (128),
    .CHECK_W (9)
  ) u_hdr_enc (
    .data  (r1_hdr),
    .check (r1_hdr_parity)
  );

  crx_ecc_enc #(
    .DATA_W  (32),
    .CHECK_W (7)
  ) u_pre_enc (
    .data  (r1_pre),
    .check (r1_pre_parity)
  );

  logic                    r2_valid;
  logic [127:0]            r2_hdr;
  logic [31:0]             r2_pre;
  logic [META_DATA_W-1:0]  r2_meta;
  logic [8:0]              r2_hdr_parity;
  logic [6:0]              r2_pre_parity;
  logic [META_CHECK_W-1:0] r2_meta_syndrome;
  logic [1:0]              r2_class;
  logic [4:0]              r2_slot;

  always_ff @(posedge clk_buffer) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (r1_valid) begin
      r2_hdr           <= r1_hdr;
      r2_pre           <= r1_pre;
      r2_meta          <= r1_meta[META_DATA_W-1:0];
      r2_hdr_parity    <= r1_hdr_parity;
      r2_pre_parity    <= r1_pre_parity;
      r2_meta_syndrome <= r1_meta_parity ^ r1_meta[63 -: META_CHECK_W];
      r2_class         <= r1_class;
      r2_slot          <= r1_slot;
    end
  end

  // ==========================================================================
  // R2: correct
  // ==========================================================================

  logic [META_DATA_W-1:0] meta_fixed;
  logic                   meta_single;
  logic                   meta_double;
  logic [127:0]           hdr_fixed;
  logic                   hdr_single;
  logic                   hdr_double;
  logic [31:0]            pre_fixed;
  logic                   pre_single;
  logic                   pre_double;

  crx_ecc_dec #(
    .DATA_W      (META_DATA_W),
    .CHECK_W     (META_CHECK_W),
    .SYNDROME_IN (1'b1)
  ) u_meta_dec (
    .data       (r2_meta),
    .check      (r2_meta_syndrome),
    .data_out   (meta_fixed),
    .single_err (meta_single),
    .double_err (meta_double)
  );

  // The header and prefix check bits come out of the corrected meta word.
  crx_ecc_dec #(
    .DATA_W      (128),
    .CHECK_W     (9),
    .SYNDROME_IN (1'b1)
  ) u_hdr_dec (
    .data       (r2_hdr),
    .check      (r2_hdr_parity ^ meta_fixed[META_HCHK_LSB +: 9]),
    .data_out   (hdr_fixed),
    .single_err (hdr_single),
    .double_err (hdr_double)
  );

  crx_ecc_dec #(
    .DATA_W      (32),
    .CHECK_W     (7),
    .SYNDROME_IN (1'b1)
  ) u_pre_dec (
    .data       (r2_pre),
    .check      (r2_pre_parity ^ meta_fixed[META_PCHK_LSB +: 7]),
    .data_out   (pre_fixed),
    .single_err (pre_single),
    .double_err (pre_double)
  );

  tlp_t r2_tlp;

  always_comb begin
    r2_tlp.hdr          = hdr_fixed;
    r2_tlp.prefix       = pre_fixed;
    r2_tlp.prefix_valid = pre_fixed != '0;
    r2_tlp.ptr          = meta_fixed[META_PTR_LSB +: 12];
    r2_tlp.func         = meta_fixed[META_FUNC_LSB +: 3];
    r2_tlp.slot         = r2_slot;
    r2_tlp.err          = hdr_double || pre_double;
  end

  assign r2_fatal = r2_valid && meta_double;

  // ==========================================================================
  // R2: wait mask against the posted buffer
  // ==========================================================================

  // Every posted entry present counts as older. A posted entry held by the
  // router can be older than any stamp compare covers, and one that is in
  // fact younger only delays this TLP.
  logic [OUT_DEPTH-1:0] post_live;
  logic [OUT_DEPTH-1:0] r2_mask;

  always_comb begin
    for (int k = 0; k < OUT_DEPTH; k++) begin
      logic [2:0] offset;
      /* verilator lint_off UNUSEDSIGNAL */
      tlp_t       posted;
      /* verilator lint_on UNUSEDSIGNAL */
      posted       = fifo_tlp[0][k];
      offset       = (3'(k) >= rd_index[0]) ? 3'(k) - rd_index[0] : 3'(k) + 3'(OUT_DEPTH) - rd_index[0];
      post_live[k] = offset < fill[0];
      r2_mask[k]   = r2_class != CLASS_POSTED
                   && post_live[k]
                   && !may_pass(r2_class, meta_fixed[META_RO], meta_fixed[META_IDO], posted.slot == r2_slot);
    end
  end

  // ==========================================================================
  // East port choice
  // ==========================================================================

  // Two choices are made ahead of rel_ready: one for a transfer in this cycle
  // (the shown class pops) and one for no transfer. rel_ready then selects
  // between them in crx_output_select, which is the only logic it reaches.
  logic                            shown;
  logic [1:0]                      rr_class;
  logic [CLASSES-1:0]              refused;
  logic [2:0]                      since_refused;
  logic [CLASSES-1:0]              refused_move;
  logic [CLASSES-1:0]              ok_hold;
  logic                            keep_pointer;
  logic [OUT_DEPTH-1:0]            post_pop_bit;
  logic [SOURCES-1:0]              pick_hold;
  logic [SOURCES-1:0]              pick_move;
  logic                            show_hold;
  logic                            show_move;
  logic [1:0]                      class_hold;
  logic [1:0]                      class_move;
  logic [SOURCES-1:0]              src_hold [CLASSES];
  logic [SOURCES-1:0]              src_move [CLASSES];

  // rel_valid is ANDed with the applied reset, so no transfer is taken while
  // the reset is applied.
  assign rel_valid    = shown && !rst;
  assign post_pop_bit = (rel_class == CLASS_POSTED) ? (OUT_DEPTH'(1) << rd_index[0]) : '0;

  function automatic logic [SOURCES-1:0] source_bit(input int index);
    return SOURCES'(1) << index;
  endfunction

  always_comb begin
    logic [CLASSES-1:0]                     ok_move;
    logic [CLASSES-1:0]                     take_move;
    logic                                   skip_refused;
    logic [1:0]                             order [3];
    logic [1:0]                             after [3];
    logic                                   r2_here;

    for (int c = 0; c < CLASSES; c++) begin
      logic [2:0] next_index;
      r2_here    = r2_valid && !meta_double && r2_class == 2'(c);
      next_index = bump(rd_index[c]);

      // Held: the buffer head, else the word arriving from R2
      if (filled[c]) begin
        ok_hold[c]  = (c == 0) || wait_mask[c][rd_index[c]] == '0;
        src_hold[c] = source_bit(c * OUT_DEPTH + int'(rd_index[c]));
      end else begin
        ok_hold[c]  = r2_here && ((c == 0) || r2_mask == '0);
        src_hold[c] = source_bit(R2_SRC);
      end

      // Moved: as held, with the shown entry gone and its posted bit cleared
      if (c == int'(rel_class)) begin
        if (fill[c] > 3'd1) begin
          ok_move[c]  = (c == 0) || wait_mask[c][next_index] == '0;
          src_move[c] = source_bit(c * OUT_DEPTH + int'(next_index));
        end else begin
          ok_move[c]  = r2_here && ((c == 0) || r2_mask == '0);
          src_move[c] = source_bit(R2_SRC);
        end
      end else if (filled[c]) begin
        ok_move[c]  = (c == 0) || (wait_mask[c][rd_index[c]] & ~post_pop_bit) == '0;
        src_move[c] = src_hold[c];
      end else begin
        ok_move[c]  = r2_here && ((c == 0) || (r2_mask & ~post_pop_bit) == '0);
        src_move[c] = src_hold[c];
      end
    end

    // After a transfer, or from idle, the classes are taken round robin.
    // After a refusal, a class that the router has not refused comes first,
    // so one held class does not take the turns of another held class.
    // After a transfer, a refused class takes part only once since_refused
    // has counted seven transfers past the last refused class shown, or when
    // no other class is a candidate. Leaving it out keeps the pointer, so the
    // held classes still take their turns in order.
    refused_move = refused & ~(CLASSES'(1) << rel_class);
    skip_refused = since_refused != 3'd7 && (ok_move & ~refused_move) != '0;
    take_move    = skip_refused ? ok_move & ~refused_move : ok_move;
    keep_pointer = skip_refused && (ok_move & refused_move) != '0;

    order[0] = (rr_class == 2'd2) ? 2'd0 : rr_class + 2'd1;
    order[1] = (order[0] == 2'd2) ? 2'd0 : order[0] + 2'd1;
    order[2] = rr_class;
    after[0] = (rel_class == 2'd2) ? 2'd0 : rel_class + 2'd1;
    after[1] = (after[0] == 2'd2) ? 2'd0 : after[0] + 2'd1;
    after[2] = rel_class;

    show_hold  = 1'b0;
    class_hold = rr_class;
    pick_hold  = '0;
    show_move  = 1'b0;
    class_move = rr_class;
    pick_move  = '0;
    for (int n = 2; n >= 0; n--) begin
      if (shown ? ok_hold[after[n]] : ok_hold[order[n]]) begin
        show_hold  = 1'b1;
        class_hold = shown ? after[n] : order[n];
        pick_hold  = shown ? src_hold[after[n]] : src_hold[order[n]];
      end
      if (take_move[order[n]]) begin
        show_move  = 1'b1;
        class_move = order[n];
        pick_move  = src_move[order[n]];
      end
    end
    for (int n = 1; n >= 0; n--) begin
      if (shown && ok_hold[after[n]] && !refused[after[n]]) begin
        class_hold = after[n];
        pick_hold  = src_hold[after[n]];
      end
    end
  end

  // ==========================================================================
  // East output register
  // ==========================================================================

  // Every register that a transfer changes takes one of two candidates, both
  // worked out from flops. rel_ready selects between them in a module of its
  // own, which synthesis keeps apart so that the select stays the last stage.
  localparam int EAST_W = 1 + 2 + 2 + CLASSES + 3 + $bits(tlp_t);

  tlp_t                 sources [SOURCES];
  tlp_t                 tlp_hold;
  tlp_t                 tlp_move;
  logic [CLASSES-1:0]   class_bit;
  logic [EAST_W-1:0]    east_hold;
  logic [EAST_W-1:0]    east_move;
  logic [EAST_W-1:0]    east_next;
  logic [2:0]           since_move;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int k = 0; k < OUT_DEPTH; k++) begin
        sources[c*OUT_DEPTH + k] = fifo_tlp[c][k];
      end
    end
    sources[R2_SRC] = r2_tlp;
  end

  // Both candidate TLPs
  always_comb begin
    tlp_hold = '0;
    tlp_move = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (pick_hold[s]) tlp_hold = tlp_hold | sources[s];
      if (pick_move[s]) tlp_move = tlp_move | sources[s];
    end
  end

  // A move is only taken while a TLP is shown, so its refused bit is cleared
  // without a further check.
  assign class_bit  = CLASSES'(1) << rel_class;
  assign since_move = (show_move && refused_move[class_move]) ? 3'd0 : since_refused + 3'(since_refused != 3'd7);
  assign east_hold  = {!fatal && show_hold,
                       class_hold,
                       (!shown && show_hold) ? class_hold : rr_class,
                       shown ? refused | class_bit : refused,
                       since_refused,
                       tlp_hold};
  assign east_move  = {!fatal && show_move,
                       class_move,
                       (show_move && !keep_pointer) ? class_move : rr_class,
                       refused_move,
                       since_move,
                       tlp_move};

  crx_output_select #(
    .WIDTH (EAST_W)
  ) u_select_east (
    .rel_ready (rel_ready),
    .rel_valid (rel_valid),
    .rel_class (rel_class),
    .hold      (east_hold),
    .move      (east_move),
    .selected  (east_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      shown            <= 1'b0;
      rel_class        <= '0;
      rr_class         <= 2'd2;
      refused          <= '0;
      since_refused    <= '0;
      rel_hdr          <= '0;
      rel_prefix       <= '0;
      rel_prefix_valid <= 1'b0;
      rel_ptr          <= '0;
      rel_func         <= '0;
      rel_slot         <= '0;
      rel_err          <= 1'b0;
    end else begin
      {shown, rel_class, rr_class, refused, since_refused,
       rel_hdr, rel_prefix, rel_prefix_valid, rel_ptr, rel_func, rel_slot, rel_err} <= east_next;
    end
  end

  // ==========================================================================
  // Class buffers
  // ==========================================================================

  localparam int MASK_W   = OUT_DEPTH * OUT_DEPTH;
  localparam int BUFFER_W = CLASSES * 6 + (CLASSES - 1) * MASK_W;

  logic [CLASSES-1:0]   written;
  logic [CLASSES-1:0]   granted;
  logic [CLASSES*3-1:0] reserve_hold;
  logic [CLASSES*3-1:0] reserve_move;
  logic [CLASSES*3-1:0] reserve_next;
  logic [BUFFER_W-1:0]  buffer_hold;
  logic [BUFFER_W-1:0]  buffer_move;
  logic [BUFFER_W-1:0]  buffer_next;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      written[c] = r2_valid && !meta_double && r2_class == 2'(c);
      granted[c] = pick && pick_class == 2'(c);
    end
  end

  // Reservations
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      reserve_hold[c*3 +: 3] = reserved[c] + 3'(granted[c]);
      reserve_move[c*3 +: 3] = reserved[c] + 3'(granted[c]) - 3'(rel_class == 2'(c));
    end
  end

  crx_output_select #(
    .WIDTH (CLASSES * 3)
  ) u_select_reserve (
    .rel_ready (rel_ready),
    .rel_valid (rel_valid),
    .rel_class (rel_class),
    .hold      (reserve_hold),
    .move      (reserve_move),
    .selected  (reserve_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CLASSES; c++) reserved[c] <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) reserved[c] <= reserve_next[c*3 +: 3];
    end
  end

  // Read index and fill of each class, then the wait masks of classes 1 and 2
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [2:0] fill_written;
      fill_written           = fill[c] + 3'(written[c]);
      buffer_hold[c*6 +: 6]  = {fill_written, rd_index[c]};
      buffer_move[c*6 +: 6]  = (rel_class == 2'(c)) ? {fill_written - 3'd1, bump(rd_index[c])}
                                                    : {fill_written, rd_index[c]};
    end
    for (int c = 1; c < CLASSES; c++) begin
      for (int k = 0; k < OUT_DEPTH; k++) begin
        logic [OUT_DEPTH-1:0] mask;
        mask = (written[c] && wr_index[c] == 3'(k)) ? r2_mask : wait_mask[c][k];
        buffer_hold[CLASSES*6 + ((c-1)*OUT_DEPTH + k)*OUT_DEPTH +: OUT_DEPTH] = mask;
        buffer_move[CLASSES*6 + ((c-1)*OUT_DEPTH + k)*OUT_DEPTH +: OUT_DEPTH] = mask & ~post_pop_bit;
      end
    end
  end

  crx_output_select #(
    .WIDTH (BUFFER_W)
  ) u_select_buffer (
    .rel_ready (rel_ready),
    .rel_valid (rel_valid),
    .rel_class (rel_class),
    .hold      (buffer_hold),
    .move      (buffer_move),
    .selected  (buffer_next)
  );

  // Posted TLPs wait for nothing, so the class 0 masks keep their reset value.
  always_ff @(posedge clk_buffer) begin
    if (rst) begin
      for (int c = 0; c < CLASSES; c++) begin
        rd_index[c] <= '0;
        wr_index[c] <= '0;
        fill[c]     <= '0;
        for (int k = 0; k < OUT_DEPTH; k++) wait_mask[c][k] <= '0;
      end
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        rd_index[c] <= buffer_next[c*6 +: 3];
        fill[c]     <= buffer_next[c*6 + 3 +: 3];
        if (written[c]) wr_index[c] <= bump(wr_index[c]);
      end
      for (int c = 1; c < CLASSES; c++) begin
        for (int k = 0; k < OUT_DEPTH; k++) begin
          wait_mask[c][k] <= buffer_next[CLASSES*6 + ((c-1)*OUT_DEPTH + k)*OUT_DEPTH +: OUT_DEPTH];
        end
      end
    end
  end

  always_ff @(posedge clk_buffer) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (written[c]) fifo_tlp[c][wr_index[c]] <= r2_tlp;
    end
    if (written[0]) post_stamp[wr_index[0]] <= meta_fixed[META_STAMP_LSB +: STAMP_W];
  end

  // ==========================================================================
  // Age of posted TLPs held here
  // ==========================================================================

  // Every posted TLP from R0 to the output register is watched, the queue
  // heads being left to the dependency matrix. The flag is registered and
  // joins the admission stall.
  function automatic logic too_old(input logic [STAMP_W-1:0] now, input logic [STAMP_W-1:0] stamp);
    return (now - stamp) >= THROTTLE_AGE;
  endfunction

  always_ff @(posedge clk) begin
    logic [OUT_DEPTH+2:0] old_here;

    old_here[0] = pop_valid && r0_class == CLASS_POSTED && too_old(stamp_now, r0_stamp);
    old_here[1] = r1_valid && r1_class == CLASS_POSTED && too_old(stamp_now, r1_stamp);
    old_here[2] = r2_valid && r2_class == CLASS_POSTED && too_old(stamp_now, meta_fixed[META_STAMP_LSB +: STAMP_W]);
    for (int k = 0; k < OUT_DEPTH; k++) begin
      old_here[k+3] = post_live[k] && too_old(stamp_now, post_stamp[k]);
    end

    if (rst) begin
      posted_too_old <= 1'b0;
    end else begin
      posted_too_old <= |old_here;
    end
  end

  // ==========================================================================
  // Credits and events
  // ==========================================================================

  logic       crd_err;
  logic [1:0] credit_next;
  logic [4:0] corr_seen;
  logic [3:0] corr_carry;
  logic [4:0] corr_sum;

  crx_output_select #(
    .WIDTH (2)
  ) u_select_credit (
    .rel_ready (rel_ready),
    .rel_valid (rel_valid),
    .rel_class (rel_class),
    .hold      (2'b00),
    .move      ({1'b1, rel_err}),
    .selected  (credit_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crd_valid <= 1'b0;
      crd_class <= '0;
      crd_err   <= 1'b0;
    end else begin
      {crd_valid, crd_err} <= credit_next;
      crd_class            <= rel_class;
    end
  end

  assign ev_release = crd_valid;
  assign ev_uncorr  = crd_err;

  // Up to five words can be corrected in one cycle. Two are reported per
  // cycle and the rest are carried. The flags are registered first to keep
  // the chase and R2 decoders off the adder.
  assign corr_sum = 5'(corr_carry)
                  + 5'(corr_seen[0])
                  + 5'(corr_seen[1])
                  + 5'(corr_seen[2])
                  + 5'(corr_seen[3])
                  + 5'(corr_seen[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_seen     <= '0;
      corr_carry    <= '0;
      ev_corr_count <= '0;
    end else begin
      corr_seen     <= {chase_corrected, r2_valid && meta_single, r2_valid && pre_single, r2_valid && hdr_single};
      ev_corr_count <= (corr_sum > 5'd2) ? 2'd2 : corr_sum[1:0];
      corr_carry    <= (corr_sum > 5'd17) ? 4'd15 : (corr_sum > 5'd2) ? 4'(corr_sum - 5'd2) : 4'd0;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < CLASSES; c++) filled[c] = fill[c] != '0;
  end

  assign release_empty = !pop_valid && !r1_valid && !r2_valid && filled == '0 && !shown;
  assign buffer_busy   = pick || pop_valid || r1_valid || r2_valid || filled != '0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Cycles that a held class has waited to be shown, counted while the
  // router takes posted TLPs alone and both other classes are refused. The
  // bound is 20, not the 19 of a steady stream, because a posted buffer that
  // runs empty can leave the pointer on the class shown last.
  logic [4:0] held_wait [1:CLASSES-1];

  always_ff @(posedge clk) begin
    for (int c = 1; c < CLASSES; c++) begin
      if (rst) begin
        held_wait[c] <= '0;
      end else if (!fatal && ok_hold[c] && rel_ready == 3'b001 && refused[2:1] == 2'b11 && !(shown && rel_class == 2'(c))) begin
        held_wait[c] <= held_wait[c] + 5'd1;
      end else begin
        held_wait[c] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < CLASSES; c++) begin
        assert (reserved[c] <= 3'(OUT_DEPTH)) else $error("crx_release: class %0d over-reserved", c);
        assert (fill[c] <= reserved[c]) else $error("crx_release: class %0d buffer above its reservation", c);
      end
      for (int c = 1; c < CLASSES; c++) begin
        assert (held_wait[c] < 5'd20) else $error("crx_release: held class %0d not shown in 20 cycles", c);
      end
      assert (!shown || filled[rel_class]) else $error("crx_release: shown TLP not in its buffer");
    end
  end

endmodule
