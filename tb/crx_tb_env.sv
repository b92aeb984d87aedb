// ============================================================================
// crx_tb_env.sv
// Drivers, monitors and checks around comber_rxo
// ============================================================================

`timescale 1ns/1ps

package crx_tb_env_pkg;

  import crx_tb_pkg::*;

  // ==========================================================================
  // Limits of the checks
  // ==========================================================================

  localparam int RESET_GRACE      = 3;      // core cycles from core_rst_n low to quiet ports
  localparam int READY_RISE_LIMIT = 4;      // core cycles from core_rst_n high to ing_ready
  localparam int LATENCY_LIMIT    = 8;      // admission into an empty block to rel_valid
  localparam int STALL_LIMIT      = 256;    // router ready and nothing released
  localparam int POSTED_LIMIT     = 128;    // posted ready and no posted TLP released
  localparam int AGE_LIMIT        = 4096;   // cycles in the block while the router is ready
  localparam int MAP_SETTLE       = 16;     // idle cycles given to a slot map write
  localparam int MAP_APPLY        = 2;      // cycles from the first empty cycle to the new map
  localparam int APB_LIMIT        = 12;     // apb_clk cycles from setup phase to apb_pready
  localparam int APB_TIMEOUT      = 64;     // the same, for an access that meets a reset
  localparam int THROTTLE_POINT   = 16384;  // admissions after a posted TLP that stop admission
  localparam int THROTTLE_LATE    = 3;      // further admissions the throttle may let in
  localparam int THROTTLE_EARLY   = 64;     // admissions short of the point at which a stall may begin
  localparam int STALL_LEVEL      = 496;    // TLPs in the block below which two banks cannot be full
  localparam int STALL_SETTLE     = 256;    // cycles a released old posted TLP may still explain a stall
  localparam int CORE_RESET_MIN   = 8;      // apb_clk periods
  localparam int APB_RESET_MIN    = 4;      // apb_clk periods
  localparam real APB_PERIOD_NS   = 10.0;

  // READY_WRITE_FIRST takes a read only after a posted write has been taken
  // since the last read, as a router whose read path waits on writes
  typedef enum int {
    READY_ALL,
    READY_RANDOM,
    READY_PULSE,
    READY_WRITE_FIRST
  } ready_mode_e;

  // ==========================================================================
  // Random traffic profile
  // ==========================================================================

  class crx_traffic;
    int          offer_pct     = 100;
    int          posted_pct    = 50;
    int          nonposted_pct = 25;
    int          ro_pct        = 30;
    int          ido_pct       = 30;
    int          prefix_pct    = 50;
    bit          writes_only   = 1'b0;
    bit          rotate_ids    = 1'b0;
    int          withdraw_pct  = 0;
    int          next_id       = 0;
    logic [7:0]  funcs         = 8'hFF;
    logic [15:0] ids [$];
  endclass

  // ==========================================================================
  // Environment
  // ==========================================================================

  class crx_tb_env;

    virtual crx_tb_if vif;
    string            test_name;
    int unsigned      seed;
    int               num_slots;
    real              core_period_ns;
    bit               trace;

    crx_ref_model     model;
    crx_reg_model     regs;

    // Run state
    longint unsigned  cycle;
    bit               failed;
    bit               reset_seen;
    bit               core_reset_req;
    int               reset_low;
    int               since_rise;

    // Ingress driver
    crx_tlp_t         directed [$];
    crx_traffic       traffic;
    bit               traffic_on;
    bit               offer_valid;
    bit               offer_random;
    crx_tlp_t         offer;
    int unsigned      next_serial;

    // Expectations for the next admitted TLP (fault injection)
    bit               next_expect_err;
    logic [127:0]     next_hdr_flip;
    logic [31:0]      next_prefix_flip;
    bit               next_never_release;

    // Router driver
    ready_mode_e      ready_mode;
    int               ready_pct [3];
    logic [2:0]       ready_hold;
    logic [2:0]       ready_prev;
    bit               write_since_read;

    // Monitor history
    bit               prev_valid;
    bit               prev_transfer;
    logic [1:0]       prev_class;
    int unsigned      prev_serial;

    // Counters
    longint unsigned  admissions;
    longint unsigned  transfers;
    longint unsigned  last_transfer_cycle;
    longint unsigned  ingress_stalls;
    longint unsigned  old_posted_cycle;
    longint unsigned  ready_cycles;
    int               stall_count;
    int               posted_stall;
    int               max_latency;
    longint unsigned  posted_refusals;

    // Header credits held by TLPs that were taken and not yet returned
    int               credits_out [3];

    // Latency of a TLP admitted into an empty block
    bit               solo_valid;
    int unsigned      solo_serial;

    // Release order of a directed sequence
    bit               log_releases;
    int unsigned      release_log [$];

    // Release deadlines for chosen TLPs
    int unsigned      deadline_serial [$];
    longint unsigned  deadline_cycle [$];

    // Slot map update
    bit               map_write_busy;
    bit               empty_seen;
    bit               empty_after_write;
    longint unsigned  first_empty;

    // Extra wait states allowed for the first access after an APB reset
    int               apb_grace;

    // Fatal error handling
    bit               fatal_allowed;
    bit               fatal_blocked;

    // Queue heads timed in transfers while the whole router is ready
    bit               head_watch;
    int               head_limit;
    int unsigned      head_serial [int];
    int               head_transfers [int];
    longint unsigned  head_since [int];
    int               head_wait_max;

    function new(virtual crx_tb_if vif);
      this.vif = vif;
      test_name = "workload";
      seed = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      core_period_ns = 1.176;
      void'($value$plusargs("period_ns=%f", core_period_ns));
      trace = $test$plusargs("trace");
      num_slots = 16;
      model = new(num_slots);
      regs = new(num_slots);
      traffic = new();
      cycle = 0;
      failed = 1'b0;
      reset_seen = 1'b0;
      core_reset_req = 1'b1;
      reset_low = 0;
      since_rise = 1000;
      traffic_on = 1'b0;
      offer_valid = 1'b0;
      offer_random = 1'b0;
      offer = '0;
      next_serial = 1;
      clear_fault_expectation();
      ready_mode = READY_ALL;
      foreach (ready_pct[c]) ready_pct[c] = 50;
      ready_hold = '0;
      ready_prev = '0;
      write_since_read = 1'b0;
      prev_valid = 1'b0;
      prev_transfer = 1'b0;
      prev_class = '0;
      prev_serial = 0;
      admissions = 0;
      transfers = 0;
      last_transfer_cycle = 0;
      ingress_stalls = 0;
      old_posted_cycle = 0;
      ready_cycles = 0;
      stall_count = 0;
      posted_stall = 0;
      max_latency = 0;
      posted_refusals = 0;
      foreach (credits_out[c]) credits_out[c] = 0;
      solo_valid = 1'b0;
      solo_serial = 0;
      log_releases = 1'b0;
      map_write_busy = 1'b0;
      empty_seen = 1'b0;
      empty_after_write = 1'b0;
      first_empty = 0;
      fatal_allowed = 1'b0;
      fatal_blocked = 1'b0;
      apb_grace = 0;
      head_watch = 1'b0;
      head_limit = 0;
      head_wait_max = 0;
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(string message);
      $display("BENCH FAIL %s cycle %0d (%.3f ns): %s", test_name, cycle, $realtime, message);
      failed = 1'b1;
      $finish;
    endfunction

    function void note(string message);
      $display("%s: %s", test_name, message);
    endfunction

    function void figure(string name, longint value);
      $display("FIGURE %s %0d", name, value);
    endfunction

    function void clear_fault_expectation();
      next_expect_err = 1'b0;
      next_hdr_flip = '0;
      next_prefix_flip = '0;
      next_never_release = 1'b0;
    endfunction

    // ========================================================================
    // TLP generation
    // ========================================================================

    function logic [31:0] random_prefix();
      logic [31:0] prefix;
      prefix        = $urandom;
      prefix[31:24] = 8'h91;
      return prefix;
    endfunction

    function crx_tlp_t build(tlp_kind_e kind, logic [15:0] id, bit ro = 0, bit ido = 0, int func = -1,
                             int with_prefix = -1, int length_dw = -1);
      crx_tlp_t tlp;
      if (length_dw < 0) length_dw = (kind == TLP_MWR32 || kind == TLP_MWR64) ? 16 : $urandom_range(1, 32);
      tlp.hdr = make_header(kind, id, ro, ido, length_dw, next_serial);
      next_serial++;
      tlp.func = (func < 0) ? 3'($urandom_range(7)) : 3'(func);
      tlp.prefix_valid = (with_prefix < 0) ? 1'($urandom_range(1)) : 1'(with_prefix);
      tlp.prefix = tlp.prefix_valid ? random_prefix() : ($urandom_range(1) ? 32'($urandom) : '0);
      tlp.ptr = 12'($urandom);
      return tlp;
    endfunction

    function crx_tlp_t random_tlp(crx_traffic profile);
      tlp_kind_e   kind;
      int          roll;
      int          func;
      logic [15:0] id;
      roll = $urandom_range(99);
      if (profile.writes_only) kind = $urandom_range(1) ? TLP_MWR64 : TLP_MWR32;
      else if (roll < profile.posted_pct) kind = tlp_kind_e'($urandom_range(int'(TLP_MSGD), int'(TLP_MWR32)));
      else if (roll < profile.posted_pct + profile.nonposted_pct) kind = tlp_kind_e'($urandom_range(int'(TLP_ODD), int'(TLP_MRD32)));
      else kind = tlp_kind_e'($urandom_range(int'(TLP_CPLDLK), int'(TLP_CPL)));
      do func = $urandom_range(7); while (!profile.funcs[func]);
      if (profile.rotate_ids) begin
        id = profile.ids[profile.next_id];
        profile.next_id = (profile.next_id + 1) % profile.ids.size();
      end else begin
        id = profile.ids[$urandom_range(profile.ids.size() - 1)];
      end
      return build(kind, id,
                   $urandom_range(99) < profile.ro_pct, $urandom_range(99) < profile.ido_pct, func,
                   $urandom_range(99) < profile.prefix_pct);
    endfunction

    // ========================================================================
    // Core clock domain, driven and checked on the falling edge
    // ========================================================================

    // Inputs change on the falling edge and outputs of flops are stable then,
    // so one process both drives and samples without a race.
    task core_loop();
      forever begin
        @(negedge vif.core_clk);
        drive_core();
        check_core();
        cycle++;
      end
    endtask

    function logic [2:0] router_ready();
      logic [2:0] ready;
      for (int c = 0; c < 3; c++) begin
        case (ready_mode)
          READY_ALL:    ready[c] = 1'b1;
          READY_RANDOM: ready[c] = $urandom_range(99) < ready_pct[c];
          READY_PULSE:  ready[c] = !ready_prev[c] && $urandom_range(99) < ready_pct[c];
          default:      ready[c] = (c != CLASS_NONPOSTED || write_since_read) && $urandom_range(99) < ready_pct[c];
        endcase
      end
      ready &= ~ready_hold;
      ready_prev = ready;
      return ready;
    endfunction

    function void drive_core();
      vif.core_rst_n = !core_reset_req;

      // Ingress offer, sometimes withdrawn or changed before it is taken
      if (!offer_valid) begin
        if (directed.size() > 0) begin
          offer = directed[0];
          directed.delete(0);
          offer_valid = 1'b1;
          offer_random = 1'b0;
        end else if (traffic_on && $urandom_range(99) < traffic.offer_pct) begin
          offer = random_tlp(traffic);
          offer_valid = 1'b1;
          offer_random = 1'b1;
        end
      end else if (offer_random && traffic_on && $urandom_range(99) < traffic.withdraw_pct) begin
        if ($urandom_range(1)) offer_valid = 1'b0;
        else offer = random_tlp(traffic);
      end
      vif.ing_valid        = offer_valid;
      vif.ing_hdr          = offer.hdr;
      vif.ing_prefix       = offer.prefix;
      vif.ing_prefix_valid = offer.prefix_valid;
      vif.ing_ptr          = offer.ptr;
      vif.ing_func         = offer.func;

      vif.rel_ready = router_ready();
    endfunction

    function void check_core();
      bit applied;
      bit grace;
      bit transfer;
      int transfer_class;

      // Reset phase of this cycle
      if (!vif.core_rst_n) begin
        reset_low++;
        since_rise = 0;
      end else begin
        if (reset_low > 0) since_rise = 0;
        else if (since_rise < 1000) since_rise++;
        reset_low = 0;
      end
      grace   = reset_low >= 1 && reset_low <= RESET_GRACE;
      applied = reset_low > RESET_GRACE || (reset_low == 0 && since_rise <= 1);

      if (reset_low == RESET_GRACE + 1) core_reset_acted();
      if (!reset_seen) return;

      if (applied) begin
        if (vif.ing_ready) fail("ing_ready is high while the core reset is applied");
        if (vif.rel_valid) fail("rel_valid is high while the core reset is applied");
        if (vif.crd_valid) fail("crd_valid is high while the core reset is applied");
        prev_valid = 1'b0;
        prev_transfer = 1'b0;
        return;
      end
      if (reset_low == 0 && since_rise == READY_RISE_LIMIT && !vif.ing_ready)
        fail($sformatf("ing_ready is still low %0d cycles after the core reset ended", READY_RISE_LIMIT));

      // Slot map update, judged on the state before this cycle's handshakes.
      // The new map is used from the third cycle after the first empty cycle
      // that follows the write.
      if (regs.map_pending) begin
        if (model.in_block == 0) empty_seen = 1'b1;
        if (!map_write_busy && !empty_after_write && model.in_block == 0) begin
          empty_after_write = 1'b1;
          first_empty = cycle;
        end
        if (empty_after_write && cycle > first_empty + MAP_APPLY) begin
          regs.active.copy(regs.shadow);
          regs.map_pending = 1'b0;
        end
      end

      // West handshake
      if (vif.ing_valid && !vif.ing_ready) ingress_stalls++;
      if (vif.ing_valid && !vif.ing_ready && tlp_class(offer.hdr) == CLASS_POSTED && model.within_limits()) posted_refusals++;
      if (!vif.ing_ready && reset_low == 0 && since_rise > READY_RISE_LIMIT && !fatal_allowed && !stall_explained())
        fail($sformatf("ing_ready is low with %0d TLPs in the block and no posted TLP near the throttle point", model.in_block));
      if (vif.ing_valid && vif.ing_ready) begin
        offer_valid = 1'b0;
        if (fatal_blocked) fail("a TLP was taken after a fatal error");
        if (!grace) admit();
      end

      // East port
      transfer = 1'b0;
      transfer_class = 0;
      if (vif.rel_valid) begin
        int unsigned serial;
        string       reason;
        serial = hdr_serial(vif.rel_hdr);
        if (!model.holds(serial)) begin
          fail($sformatf("rel_ shows serial %0d, which is not in the block (lost, shown twice or corrupted), rel_hdr %h class %0d slot %0d",
                         serial, vif.rel_hdr, vif.rel_class, vif.rel_slot));
          return;
        end
        check_fields(serial);
        reason = model.order_error(serial);
        if (reason != "") fail($sformatf("rel_ shows %s although %s", model.describe(serial), reason));
        if (solo_valid && solo_serial == serial) begin
          int latency;
          latency = int'(cycle - model.entries[serial].admit_cycle);
          if (latency > max_latency) max_latency = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("%s reached rel_valid %0d cycles after admission into an empty block", model.describe(serial), latency));
          solo_valid = 1'b0;
        end
        if (vif.rel_class > 2'd2) fail("rel_class is 3");
        else if (vif.rel_ready[vif.rel_class]) begin
          if (fatal_blocked) fail($sformatf("%s was released after a fatal error", model.describe(serial)));
          transfer = 1'b1;
          transfer_class = int'(vif.rel_class);
          if (transfer_class == CLASS_POSTED) write_since_read = 1'b1;
          if (transfer_class == CLASS_NONPOSTED) write_since_read = 1'b0;
          release_tlp(serial);
        end
      end else if (prev_valid && !prev_transfer && !grace && !fatal_allowed) begin
        fail($sformatf("rel_valid fell without a transfer, serial %0d was shown", prev_serial));
      end

      // Credit return, one cycle after each transfer
      if (!grace) begin
        if (vif.crd_valid !== prev_transfer)
          fail($sformatf("crd_valid is %0d, a transfer %s in the previous cycle", vif.crd_valid, prev_transfer ? "happened" : "did not happen"));
        else if (vif.crd_valid && vif.crd_class !== prev_class)
          fail($sformatf("crd_class is %0d for a released TLP of class %0d", vif.crd_class, prev_class));
        else if (vif.crd_valid)
          credits_out[vif.crd_class]--;
      end

      check_liveness(transfer, transfer_class);

      prev_valid    = vif.rel_valid;
      prev_transfer = transfer;
      prev_class    = 2'(transfer_class);
      prev_serial   = hdr_serial(vif.rel_hdr);
    endfunction

    function void core_reset_acted();
      model.flush();
      regs.reset();
      reset_seen = 1'b1;
      solo_valid = 1'b0;
      stall_count = 0;
      posted_stall = 0;
      deadline_serial.delete();
      deadline_cycle.delete();
      fatal_allowed = 1'b0;
      fatal_blocked = 1'b0;
      empty_seen = 1'b0;
      empty_after_write = 1'b0;
      prev_valid = 1'b0;
      prev_transfer = 1'b0;
      foreach (credits_out[c]) credits_out[c] = 0;
      head_serial.delete();
    endfunction

    function void admit();
      crx_entry_t e;
      int         slot_old;
      int         slot_new;
      logic [15:0] id;

      id = hdr_id(offer.hdr);
      e.tlp    = offer;
      e.serial = hdr_serial(offer.hdr);
      e.cls    = tlp_class(offer.hdr);
      slot_old = regs.active.lookup(id);
      if (regs.map_pending) begin
        slot_new = regs.shadow.lookup(id);
        if (slot_new != slot_old && empty_seen)
          fail("testbench: a TLP was offered in the window in which either slot map may apply");
      end
      e.slot = slot_old;
      e.ro   = hdr_ro(offer.hdr) && regs.ro_enabled(int'(offer.func));
      e.ido  = hdr_ido(offer.hdr) && regs.ido_enabled(int'(offer.func));
      e.admit_cycle = cycle;
      e.admit_ready = ready_cycles;
      e.expect_err = next_expect_err;
      e.hdr_flip = next_hdr_flip;
      e.prefix_flip = next_prefix_flip;
      e.never_release = next_never_release;
      next_expect_err = 1'b0;
      next_hdr_flip = '0;
      next_prefix_flip = '0;
      next_never_release = 1'b0;
      if (model.holds(e.serial)) fail($sformatf("testbench: serial %0d admitted twice", e.serial));

      solo_valid = model.in_block == 0 && ready_mode == READY_ALL && ready_hold == 0;
      solo_serial = e.serial;

      model.admit(e);
      credits_out[e.cls]++;
      check_throttle_bound();
      if (trace) note($sformatf("cycle %0d admit %s", cycle, model.describe(e.serial)));
      regs.admit_count++;
      admissions++;
    endfunction

    // Admission stalls only when every bank outside the cycle's two reads is
    // full, which takes at least two full banks, or when the throttle holds.
    // A pending posted head counts as old as the posted TLP before it in its
    // queue, so a recently released old posted TLP still explains a stall.
    function bit stall_explained();
      crx_entry_t oldest_posted;
      if (model.in_block >= STALL_LEVEL) return 1'b1;
      if (old_posted_cycle != 0 && cycle - old_posted_cycle <= STALL_SETTLE) return 1'b1;
      if (model.oldest(3'b001, oldest_posted) && model.next_seq - oldest_posted.seq - 1 >= THROTTLE_POINT - THROTTLE_EARLY)
        return 1'b1;
      return 1'b0;
    endfunction

    // No posted TLP sees more than the throttle point and its slack of later
    // admissions while it is in the block
    function void check_throttle_bound();
      crx_entry_t oldest_posted;
      if (!model.oldest(3'b001, oldest_posted)) return;
      if (model.next_seq - oldest_posted.seq - 1 > THROTTLE_POINT + THROTTLE_LATE)
        fail($sformatf("%0d TLPs were taken after the posted %s", model.next_seq - oldest_posted.seq - 1, model.describe(oldest_posted.serial)));
    endfunction

    // A TLP with an uncorrectable header or prefix word is released with the
    // stored words as they are, so the injected flips are expected on rel_.
    function void check_fields(int unsigned serial);
      crx_entry_t  e;
      crx_tlp_t    want;
      logic [31:0] stored_prefix;
      e = model.entries[serial];
      want = e.tlp;
      stored_prefix = want.prefix_valid ? want.prefix : 32'd0;
      if (e.never_release) fail($sformatf("%s had an uncorrectable meta or link error and was shown", model.describe(serial)));
      if (vif.rel_hdr !== (want.hdr ^ e.hdr_flip))
        fail($sformatf("rel_hdr of serial %0d is %h, admitted %h with stored flips %h", serial, vif.rel_hdr, want.hdr, e.hdr_flip));
      if (vif.rel_prefix !== (stored_prefix ^ e.prefix_flip))
        fail($sformatf("rel_prefix of serial %0d is %h, admitted %h (valid %0d) with stored flips %h",
                       serial, vif.rel_prefix, want.prefix, want.prefix_valid, e.prefix_flip));
      if (!e.expect_err && vif.rel_prefix_valid !== (want.prefix_valid && want.prefix != 0))
        fail($sformatf("rel_prefix_valid of serial %0d is %0d, admitted %0d with prefix %h", serial, vif.rel_prefix_valid, want.prefix_valid, want.prefix));
      if (vif.rel_ptr !== want.ptr)
        fail($sformatf("rel_ptr of serial %0d is %h, admitted %h", serial, vif.rel_ptr, want.ptr));
      if (vif.rel_func !== want.func)
        fail($sformatf("rel_func of serial %0d is %0d, admitted %0d", serial, vif.rel_func, want.func));
      if (int'(vif.rel_slot) != e.slot)
        fail($sformatf("rel_slot of serial %0d is %0d, the slot map gives %0d", serial, vif.rel_slot, e.slot));
      if (int'(vif.rel_class) != e.cls)
        fail($sformatf("rel_class of serial %0d is %0d, the header gives %0d", serial, vif.rel_class, e.cls));
      if (vif.rel_err !== e.expect_err)
        fail($sformatf("rel_err of serial %0d is %0d, expected %0d", serial, vif.rel_err, e.expect_err));
    endfunction

    function void release_tlp(int unsigned serial);
      crx_entry_t e;
      longint unsigned age;
      e = model.entries[serial];
      if (trace) note($sformatf("cycle %0d release %s", cycle, model.describe(serial)));
      age = ready_cycles - e.admit_ready;
      if (!fatal_allowed && age > AGE_LIMIT)
        fail($sformatf("%s spent %0d router-ready cycles in the block", model.describe(serial), age));
      foreach (deadline_serial[k]) begin
        if (deadline_serial[k] == serial) begin
          deadline_serial.delete(k);
          deadline_cycle.delete(k);
          break;
        end
      end
      if (log_releases) release_log.push_back(serial);
      if (e.cls == CLASS_POSTED && model.next_seq - e.seq - 1 >= THROTTLE_POINT - THROTTLE_EARLY) old_posted_cycle = cycle;
      model.retire(serial);
      regs.release_count++;
      transfers++;
      last_transfer_cycle = cycle;
    endfunction

    function void check_liveness(bit transfer, int transfer_class);
      crx_entry_t oldest_entry;
      bit all_ready;

      foreach (deadline_cycle[k]) begin
        if (cycle > deadline_cycle[k]) fail($sformatf("%s missed its release deadline", model.describe(deadline_serial[k])));
      end
      if (fatal_allowed) begin
        stall_count = 0;
        posted_stall = 0;
        return;
      end

      // Whole router ready
      all_ready = vif.rel_ready == 3'b111;
      if (all_ready) ready_cycles++;
      if (all_ready && model.in_block > 0 && !transfer) stall_count++;
      else if (transfer || model.in_block == 0) stall_count = 0;
      if (stall_count > STALL_LIMIT)
        fail($sformatf("nothing released for %0d cycles with the router ready and %0d TLPs in the block", STALL_LIMIT, model.in_block));

      if (head_watch) check_head_wait(transfer, all_ready);

      // Posted TLPs never wait for held reads or completions
      if (model.class_count[CLASS_POSTED] == 0 || (transfer && transfer_class == CLASS_POSTED)) posted_stall = 0;
      else if (vif.rel_ready[CLASS_POSTED]) posted_stall++;
      if (posted_stall > POSTED_LIMIT)
        fail($sformatf("no posted TLP released in %0d posted-ready cycles with %0d posted TLPs in the block",
                       POSTED_LIMIT, model.class_count[CLASS_POSTED]));

      if (cycle % 512 == 0 && model.oldest(3'b111, oldest_entry)) begin
        if (ready_cycles - oldest_entry.admit_ready > AGE_LIMIT)
          fail($sformatf("%s has spent more than %0d router-ready cycles in the block", model.describe(oldest_entry.serial), AGE_LIMIT));
      end
    endfunction

    // The head of a queue is its oldest TLP not yet transferred. It counts
    // the transfers of other TLPs made while it is the head and every
    // rel_ready bit is high.
    function void check_head_wait(bit transfer, bit all_ready);
      for (int q = 0; q < 3 * num_slots; q++) begin
        int unsigned serial;
        if (model.depth(q) == 0) begin
          head_serial.delete(q);
          continue;
        end
        serial = model.queue_list[q][0];
        if (!head_serial.exists(q) || head_serial[q] != serial) begin
          head_serial[q] = serial;
          head_transfers[q] = 0;
          head_since[q] = cycle;
        end else if (all_ready && transfer) begin
          head_transfers[q]++;
          if (head_transfers[q] > head_wait_max) head_wait_max = head_transfers[q];
          if (head_transfers[q] > head_limit)
            fail($sformatf("%s has been the head of its queue since cycle %0d, for %0d transfers with rel_ready 111, more than %0d",
                           model.describe(serial), head_since[q], head_transfers[q], head_limit));
        end
      end
    endfunction

    // ========================================================================
    // Core-side helpers for the tests (called between rising edges)
    // ========================================================================

    task wait_core(int cycles);
      repeat (cycles) @(posedge vif.core_clk);
    endtask

    function void send(crx_tlp_t tlp);
      directed.push_back(tlp);
    endfunction

    function bit ingress_idle();
      return directed.size() == 0 && !offer_valid;
    endfunction

    task wait_sent(int limit = 20000);
      int waited;
      waited = 0;
      while (!ingress_idle()) begin
        @(posedge vif.core_clk);
        if (++waited > limit) fail($sformatf("ingress did not take the directed TLPs in %0d cycles", limit));
      end
    endtask

    task wait_drained(int limit = 20000);
      int waited;
      waited = 0;
      while (!ingress_idle() || model.in_block != 0) begin
        @(posedge vif.core_clk);
        if (++waited > limit) fail($sformatf("%0d TLPs still in the block after %0d cycles", model.in_block, limit));
      end
      @(posedge vif.core_clk);
    endtask

    task wait_admissions(longint unsigned count, int limit = 20000);
      int waited;
      waited = 0;
      while (admissions < count) begin
        @(posedge vif.core_clk);
        if (++waited > limit) fail($sformatf("only %0d of %0d TLPs admitted after %0d cycles", admissions, count, limit));
      end
    endtask

    function void start_release_log();
      release_log.delete();
      log_releases = 1'b1;
    endfunction

    function string serial_list(int unsigned serials [$]);
      string text;
      text = "";
      foreach (serials[k]) text = {text, (k == 0) ? "" : " ", $sformatf("%0d", serials[k])};
      return text;
    endfunction

    // Every TLP released since start_release_log, in exactly this order
    function void expect_release_order(string name, int unsigned expected [$]);
      bit same;
      log_releases = 1'b0;
      same = release_log.size() == expected.size();
      foreach (expected[k]) if (same && release_log[k] != expected[k]) same = 1'b0;
      if (!same)
        fail($sformatf("%s released %s, expected %s", name, serial_list(release_log), serial_list(expected)));
    endfunction

    // A transaction layer sends a TLP only while it holds a header credit
    function bit credit_free(int cls);
      return credits_out[cls] < class_limit(cls);
    endfunction

    function void set_deadline(int unsigned serial, int cycles);
      deadline_serial.push_back(serial);
      deadline_cycle.push_back(cycle + longint'(cycles));
    endfunction

    function void stop_traffic();
      traffic_on = 1'b0;
    endfunction

    function void router(ready_mode_e mode, logic [2:0] hold = '0);
      ready_mode = mode;
      ready_hold = hold;
    endfunction

    // ========================================================================
    // APB master, driven and sampled on the falling edge of apb_clk
    // ========================================================================

    task apb_idle(int cycles);
      repeat (cycles) @(negedge vif.apb_clk);
    endtask

    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output bit slverr, input int limit = APB_LIMIT);
      int waited;

      // Setup phase
      @(negedge vif.apb_clk);
      vif.apb_psel    = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite  = write;
      vif.apb_paddr   = addr;
      vif.apb_pwdata  = write ? wdata : 32'($urandom);
      if (vif.apb_pready) fail($sformatf("apb_pready is high in the setup phase (address %h)", addr));

      // Access phase
      @(negedge vif.apb_clk);
      vif.apb_penable = 1'b1;
      waited = 1;
      limit += apb_grace;
      apb_grace = 0;
      while (!vif.apb_pready) begin
        @(negedge vif.apb_clk);
        if (++waited > limit) fail($sformatf("APB access to %h not completed %0d cycles after its setup phase", addr, limit));
      end
      rdata  = vif.apb_prdata;
      slverr = vif.apb_pslverr;

      @(negedge vif.apb_clk);
      vif.apb_psel    = 1'b0;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite  = 1'b0;
      vif.apb_paddr   = 12'($urandom);
      if (vif.apb_pready) fail($sformatf("apb_pready is high for more than one cycle (address %h)", addr));
    endtask

    function bit is_map_register(logic [11:0] addr);
      return addr == REG_DEFAULT_SLOT || (addr >= REG_SLOT_MAP && addr < REG_SLOT_MAP + 4 * MAP_ENTRIES && addr[1:0] == 2'b00);
    endfunction

    task reg_write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] ignored;
      bit          slverr;
      if (is_map_register(addr)) begin
        map_write_busy    = 1'b1;
        regs.map_pending  = 1'b1;
        empty_seen        = 1'b0;
        empty_after_write = 1'b0;
        regs.write(addr, data);
      end
      apb_access(1'b1, addr, data, ignored, slverr);
      if (slverr) fail($sformatf("apb_pslverr on a write to %h", addr));
      if (!is_map_register(addr)) regs.write(addr, data);
      map_write_busy = 1'b0;
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data);
      bit slverr;
      apb_access(1'b0, addr, '0, data, slverr);
      if (slverr) fail($sformatf("apb_pslverr on a read of %h", addr));
    endtask

    task reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, expected, mask));
    endtask

    // Reads a register whose value the model knows exactly
    task reg_check(logic [11:0] addr);
      logic [31:0] expected;
      if (!regs.known(addr, expected)) fail($sformatf("testbench: register %h has no fixed value", addr));
      reg_expect(addr, expected);
    endtask

    // Counter read while traffic may be flowing
    task reg_expect_range(logic [11:0] addr, longint unsigned low, longint unsigned high, string name);
      logic [31:0] data;
      reg_read(addr, data);
      if (data < low || data > high) fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, low, high));
    endtask

    task check_counters_live();
      longint unsigned low;
      low  = (regs.admit_count > 4) ? regs.admit_count - 4 : 0;
      reg_read_between(REG_ADMIT_COUNT, low, "ADMIT_COUNT", 0);
      low  = (regs.release_count > 2) ? regs.release_count - 2 : 0;
      reg_read_between(REG_RELEASE_COUNT, low, "RELEASE_COUNT", 1);
    endtask

    task reg_read_between(logic [11:0] addr, longint unsigned low, string name, bit released);
      logic [31:0] data;
      longint unsigned high;
      reg_read(addr, data);
      high = released ? regs.release_count : regs.admit_count;
      if (data < low || data > high) fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, low, high));
    endtask

    // Counters, store level and status once the block is empty and idle
    task check_quiet_registers();
      logic [31:0] status;
      reg_expect(REG_ADMIT_COUNT, regs.admit_count);
      reg_expect(REG_RELEASE_COUNT, regs.release_count);
      reg_expect(REG_STORE_LEVEL, 0);
      reg_read(REG_STATUS, status);
      if (status !== ((32'h1 << STATUS_EMPTY) | (regs.fatal ? 32'h1 : 32'h0)))
        fail($sformatf("STATUS reads %h in an empty idle block", status));
      reg_check(REG_UNCORR_COUNT);
      reg_expect_range(REG_CORR_COUNT, regs.corr_low, regs.corr_high, "CORR_COUNT");
      reg_check(REG_ERR_STATUS);
      if (vif.apb_irq !== regs.irq_expected()) fail($sformatf("apb_irq is %0d, expected %0d", vif.apb_irq, regs.irq_expected()));

      // Every writable register still holds what was written
      reg_check(REG_FUNC_EN);
      reg_check(REG_IRQ_ENABLE);
      reg_check(REG_DEFAULT_SLOT);
      for (int k = 0; k < MAP_ENTRIES; k++) reg_check(REG_SLOT_MAP + 12'(4 * k));
    endtask

  endclass

endpackage
