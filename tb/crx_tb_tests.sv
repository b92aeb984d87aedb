// ============================================================================
// crx_tb_tests.sv
// Test sequences of the comber_rxo testbench
// ============================================================================

`timescale 1ns/1ps

package crx_tb_test_pkg;

  import crx_tb_pkg::*;
  import crx_tb_env_pkg::*;

  localparam int RATE_MIN_PCT   = 85;
  localparam int READ_WAIT      = 110;
  localparam int BACKLOG        = 900;
  localparam int AGED_POINT     = 32768;
  localparam int BANK_ROUNDS    = 240;
  localparam int LIMIT_WINDOW   = 4000;
  localparam int SUSTAIN_WINDOW = 8000;
  localparam int FILL_POSTED    = 500;
  localparam int FILL_HELD      = 250;

  class crx_tb_tests extends crx_tb_env;

    longint unsigned watchdog_limit;
    longint unsigned test_start;
    int              old_read_cycles;
    int              aged_admissions;
    logic [15:0]     id_pool [$];
    logic [15:0]     id_candidates [$];

    function new(virtual crx_tb_if vif);
      super.new(vif);
      watchdog_limit  = 400000;
      test_start      = 0;
      old_read_cycles = 4000;
      void'($value$plusargs("old_read_cycles=%d", old_read_cycles));
      aged_admissions = 131072 + 16384;
    endfunction

    // ========================================================================
    // Run control
    // ========================================================================

    // A run may chain tests with '+' (single_queue+bank_share), each from
    // a drained block, because the sign-off bench takes at most twelve runs
    task run();
      string tests [$];
      start();
      tests.push_back("");
      for (int k = 0; k < test_name.len(); k++) begin
        if (test_name[k] == "+") tests.push_back("");
        else tests[tests.size() - 1] = {tests[tests.size() - 1], test_name.substr(k, k)};
      end
      foreach (tests[k]) begin
        if (k > 0) begin
          stop_traffic();
          router(READY_ALL);
          wait_drained(100000);
        end
        test_name = tests[k];
        test_start = cycle;
        run_test();
      end
      finish();
    endtask

    task run_test();
      case (test_name)
        "workload":     test_workload();
        "single_queue": test_single_queue();
        "interleave":   test_interleave();
        "backpressure": test_backpressure();
        "old_read":     test_old_read();
        "ordering":     test_ordering();
        "functions":    test_functions();
        "ecc":          test_ecc();
        "slot_map":     test_slot_map();
        "core_reset":   test_core_reset();
        "apb_reset":    test_apb_reset();
        "throttle":     test_throttle();
        "bank_share":   test_bank_share();
        "class_limits": test_class_limits();
        "aged":         test_aged();
        "stress":       test_stress();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    task start();
      logic [31:0] param;

      void'($urandom(seed));
      vif.core_rst_n       = 1'b0;
      vif.apb_rst_n        = 1'b0;
      vif.ing_valid        = 1'b0;
      vif.ing_hdr          = '0;
      vif.ing_prefix       = '0;
      vif.ing_prefix_valid = 1'b0;
      vif.ing_ptr          = '0;
      vif.ing_func         = '0;
      vif.rel_ready        = '0;
      vif.apb_psel         = 1'b0;
      vif.apb_penable      = 1'b0;
      vif.apb_pwrite       = 1'b0;
      vif.apb_paddr        = '0;
      vif.apb_pwdata       = '0;
      vif.scan_en          = 1'b0;
      vif.scan_in          = '0;
      vif.test_mode        = 1'b0;

      fork
        core_loop();
        watchdog();
      join_none

      // Both resets together, longer than either minimum
      core_reset_req = 1'b1;
      apb_idle(CORE_RESET_MIN + 4);
      vif.apb_rst_n = 1'b1;
      core_reset_req = 1'b0;
      wait_core(READY_RISE_LIMIT + 2);
      apb_idle(5);

      // Size of this build
      reg_read(REG_PARAM, param);
      num_slots = int'(param[4:0]);
      if (num_slots < 12 || num_slots > MAX_SLOTS) fail($sformatf("PARAM gives %0d slots, outside 12 to 18", num_slots));
      model.num_slots = num_slots;
      regs.num_slots = num_slots;
      regs.active.num_slots = num_slots;
      regs.shadow.num_slots = num_slots;
      reg_check(REG_PARAM);
      note($sformatf("seed %0d, %0d slots, core_clk %.3f ns", seed, num_slots, core_period_ns));

      // Reset values
      reg_check(REG_ID);
      reg_check(REG_FUNC_EN);
      reg_check(REG_IRQ_ENABLE);
      reg_check(REG_ERR_STATUS);
      reg_check(REG_DEFAULT_SLOT);
      reg_check(REG_SLOT_MAP + 12'h3C);
      reg_expect(REG_STATUS, 32'h1 << STATUS_EMPTY);
      if (vif.apb_irq !== 1'b0) fail("apb_irq is high after reset");

      build_id_lists();
    endtask

    task finish();
      stop_traffic();
      router(READY_ALL);
      wait_drained(100000);
      check_quiet_registers();
      wait_core(4);
      figure("cycles", longint'(cycle));
      note($sformatf("%0d TLPs admitted, %0d released, longest latency into an empty block %0d cycles",
                     admissions, transfers, max_latency));
      if (!failed) $display("BENCH PASS");
    endtask

    task watchdog();
      forever begin
        wait_core(1000);
        if (cycle - test_start > watchdog_limit) fail($sformatf("watchdog: the test went past %0d cycles", watchdog_limit));
      end
    endtask

    // ========================================================================
    // Slot map used by most tests
    // ========================================================================

    function logic [31:0] map_value(bit valid, bit bus_device, int slot, logic [15:0] id);
      return {valid, 6'd0, bus_device, 3'd0, 5'(slot), id};
    endfunction

    // Exact entries for slots 0 to 10, a disabled entry, two bus and device
    // entries (one shadowed by an exact entry), two IDs in one slot and a
    // slot number beyond NUM_SLOTS.
    function logic [31:0] standard_entry(int k);
      if (k <= 10) return map_value(1'b1, 1'b0, k, 16'h0100 + 16'(8 * k));
      case (k)
        11:      return map_value(1'b0, 1'b0, 11, 16'h0158);
        12:      return map_value(1'b1, 1'b1, 11, 16'h0200);
        13:      return map_value(1'b1, 1'b1, 12, 16'h0108);
        14:      return map_value(1'b1, 1'b0, 2, 16'h0168);
        default: return map_value(1'b1, 1'b0, 31, 16'h0400);
      endcase
    endfunction

    task setup_map();
      for (int k = 0; k < MAP_ENTRIES; k++) reg_write(REG_SLOT_MAP + 12'(4 * k), standard_entry(k));
      reg_write(REG_DEFAULT_SLOT, 13);
      settle_map();
    endtask

    task settle_map();
      wait_core(MAP_SETTLE + 8);
      if (regs.map_pending) fail("testbench: the slot map did not settle in an idle block");
    endtask

    function void build_id_lists();
      id_candidates.delete();
      for (int k = 0; k <= 10; k++) id_candidates.push_back(16'h0100 + 16'(8 * k));
      id_candidates.push_back(16'h0200);
      id_candidates.push_back(16'h0109);
      id_candidates.push_back(16'h0110);
      id_candidates.push_back(16'h0168);
      id_candidates.push_back(16'h0400);
      id_candidates.push_back(16'h0158);
      id_candidates.push_back(16'h7777);

      id_pool.delete();
      foreach (id_candidates[k]) id_pool.push_back(id_candidates[k]);
      id_pool.push_back(16'h0203);
      id_pool.push_back(16'h0207);
      id_pool.push_back(16'h010F);
      id_pool.push_back(16'hBEEF);
      id_pool.push_back(16'h0001);
    endfunction

    function bit slot_has_id(int slot);
      foreach (id_candidates[k]) if (regs.active.lookup(id_candidates[k]) == slot) return 1'b1;
      return 1'b0;
    endfunction

    function logic [15:0] id_for_slot(int slot);
      foreach (id_candidates[k]) if (regs.active.lookup(id_candidates[k]) == slot) return id_candidates[k];
      fail($sformatf("testbench: no ID maps to slot %0d", slot));
      return '0;
    endfunction

    function crx_traffic mixed_traffic();
      crx_traffic profile;
      profile = new();
      profile.ids = id_pool;
      profile.posted_pct = 50;
      profile.nonposted_pct = 25;
      profile.ro_pct = 40;
      profile.ido_pct = 40;
      profile.prefix_pct = 50;
      return profile;
    endfunction

    function crx_traffic write_stream(logic [15:0] ids [$], int attr_pct = 0);
      crx_traffic profile;
      profile = new();
      profile.ids = ids;
      profile.writes_only = 1'b1;
      profile.rotate_ids = 1'b1;
      profile.ro_pct = attr_pct;
      profile.ido_pct = attr_pct;
      return profile;
    endfunction

    // ========================================================================
    // Rate measurement
    // ========================================================================

    task measure_stream(crx_traffic profile, int warmup, int window, string name, output int rate);
      longint unsigned start_cycle;
      longint unsigned start_count;
      traffic = profile;
      router(READY_ALL);
      traffic_on = 1'b1;
      wait_core(warmup);
      start_cycle = cycle;
      start_count = transfers;
      wait_core(window);
      rate = int'((transfers - start_count) * 100 / (cycle - start_cycle));
      stop_traffic();
      wait_drained();
      figure(name, rate);
      if (rate < RATE_MIN_PCT) fail($sformatf("%s is %0d, below %0d", name, rate, RATE_MIN_PCT));
    endtask

    // Fills the store with the posted class held, then times the drain
    task measure_backlog(crx_tlp_t tlps [$], string name, output int rate);
      longint unsigned start_cycle;
      longint unsigned start_count;
      router(READY_ALL, 3'b001);
      foreach (tlps[k]) send(tlps[k]);
      wait_sent(4 * tlps.size() + 1000);
      wait_core(40);
      start_cycle = cycle;
      start_count = transfers;
      router(READY_ALL);
      wait_drained();
      rate = int'((transfers - start_count) * 100 / (last_transfer_cycle - start_cycle + 1));
      figure(name, rate);
      if (rate < RATE_MIN_PCT) fail($sformatf("%s is %0d, below %0d", name, rate, RATE_MIN_PCT));
    endtask

    function crx_tlp_t posted_write(logic [15:0] id, bit ro = 0, bit ido = 0);
      return build($urandom_range(1) ? TLP_MWR64 : TLP_MWR32, id, ro, ido, -1, -1, 16);
    endfunction

    // ========================================================================
    // 1. Sustained mixed workload
    // ========================================================================

    task test_workload();
      longint unsigned start_cycle;
      longint unsigned start_count;
      longint unsigned start_stalls;
      int              rate;
      logic [31:0]     level;

      watchdog_limit = 80000;
      setup_map();
      reg_write(REG_FUNC_EN, 32'h0000_3FF7);
      traffic = mixed_traffic();
      router(READY_ALL);
      traffic_on = 1'b1;
      wait_core(2000);

      // Steady window with the register reads a driver would make
      start_cycle = cycle;
      start_count = transfers;
      start_stalls = ingress_stalls;
      figure("workload_start_ns", longint'($realtime));
      while (cycle < start_cycle + 16000) begin
        check_counters_live();
        reg_read(REG_STORE_LEVEL, level);
        if (level > STORE_ENTRIES) fail($sformatf("STORE_LEVEL reads %0d", level));
        wait_core(1000);
      end
      rate = int'((transfers - start_count) * 100 / (cycle - start_cycle));
      figure("workload_end_ns", longint'($realtime));
      figure("ingress_stall_cycles", longint'(ingress_stalls - start_stalls));
      if (ingress_stalls != start_stalls)
        fail($sformatf("ing_ready was low in %0d cycles of the window with the store far from full", ingress_stalls - start_stalls));
      stop_traffic();
      wait_drained();

      // Idle tail with the clock running
      figure("idle_start_ns", longint'($realtime));
      wait_core(2000);
      figure("idle_end_ns", longint'($realtime));

      figure("release_rate_pct", rate);
      if (rate < RATE_MIN_PCT) fail($sformatf("release rate %0d%% is below %0d%%", rate, RATE_MIN_PCT));
    endtask

    // ========================================================================
    // 2. One queue
    // ========================================================================

    task test_single_queue();
      crx_tlp_t    tlps [$];
      logic [15:0] ids [$];
      int          rate;
      int          drain;

      watchdog_limit = 30000;
      setup_map();
      ids.push_back(id_for_slot(0));
      measure_stream(write_stream(ids, 50), 500, 4000, "single_queue_rate_pct", rate);

      for (int k = 0; k < BACKLOG; k++) tlps.push_back(posted_write(ids[0], $urandom_range(1), $urandom_range(1)));
      measure_backlog(tlps, "single_queue_drain_pct", drain);
    endtask

    // ========================================================================
    // 3. Interleaved strictly ordered writes
    // ========================================================================

    task test_interleave();
      crx_tlp_t    tlps [$];
      logic [15:0] ids [$];
      crx_traffic  profile;
      int          rate;

      watchdog_limit = 60000;
      setup_map();
      for (int slots = 2; slots <= 3; slots++) begin
        ids.delete();
        for (int s = 1; s <= slots; s++) ids.push_back(id_for_slot(s));
        measure_stream(write_stream(ids), 300, 3000, $sformatf("interleave%0d_rate_pct", slots), rate);
        tlps.delete();
        for (int k = 0; k < BACKLOG; k++) tlps.push_back(posted_write(ids[k % slots]));
        measure_backlog(tlps, $sformatf("interleave%0d_drain_pct", slots), rate);
      end

      // Three slots in random order, so that a first successor is often
      // older than the head promoted in another queue
      tlps.delete();
      for (int k = 0; k < BACKLOG; k++) tlps.push_back(posted_write(id_for_slot($urandom_range(1, 3))));
      measure_backlog(tlps, "interleave_random_drain_pct", rate);

      // One write of a second slot behind a long backlog
      tlps.delete();
      for (int k = 0; k < 1000; k++) tlps.push_back(posted_write(id_for_slot(1)));
      tlps.push_back(posted_write(id_for_slot(2)));
      measure_backlog(tlps, "backlog_rate_pct", rate);

      // The same in a running stream, one slot-2 write in every 500
      ids.delete();
      for (int k = 0; k < 499; k++) ids.push_back(id_for_slot(1));
      ids.push_back(id_for_slot(2));
      profile = write_stream(ids);
      measure_stream(profile, 300, 3000, "interleave_rare_rate_pct", rate);
    endtask

    // ========================================================================
    // 4. Back-pressure
    // ========================================================================

    task test_backpressure();
      logic [31:0] level;
      logic [31:0] status;

      watchdog_limit = 60000;
      setup_map();
      reg_write(REG_FUNC_EN, 32'h0000_5AFF);
      traffic = mixed_traffic();
      traffic.withdraw_pct = 5;
      traffic_on = 1'b1;

      // Random ready per class
      ready_pct = '{50, 50, 50};
      router(READY_RANDOM);
      wait_core(3000);
      ready_pct = '{35, 70, 20};
      wait_core(2000);

      // Single-cycle ready pulses
      ready_pct = '{70, 60, 60};
      router(READY_PULSE);
      wait_core(3000);

      // A router that takes a read only after a write
      ready_pct = '{60, 90, 70};
      router(READY_WRITE_FIRST);
      wait_core(2000);

      // Reads and completions held while writes stream
      traffic.posted_pct = 90;
      traffic.nonposted_pct = 5;
      router(READY_ALL, 3'b110);
      wait_core(3000);
      router(READY_PULSE, 3'b110);
      wait_core(1000);
      router(READY_ALL, 3'b100);
      wait_core(1000);
      router(READY_ALL);
      stop_traffic();
      wait_drained();

      // Full store, then drained through random ready with the ingress always
      // offered, so that admission meets bank stalls
      traffic.posted_pct = 50;
      traffic.nonposted_pct = 25;
      router(READY_ALL, 3'b111);
      traffic_on = 1'b1;
      wait_core(STORE_ENTRIES + 200);
      if (vif.ing_ready) fail("ing_ready is high with the store full");
      reg_read(REG_STORE_LEVEL, level);
      if (level != STORE_ENTRIES) fail($sformatf("STORE_LEVEL reads %0d with the store full and the router held", level));
      reg_read(REG_STATUS, status);
      if (status[STATUS_EMPTY] || status[STATUS_FATAL]) fail($sformatf("STATUS reads %h with the store full", status));
      note($sformatf("full store holds %0d TLPs in the block", model.in_block));
      ready_pct = '{30, 30, 30};
      router(READY_RANDOM);
      wait_core(3000);
      router(READY_PULSE);
      wait_core(1000);
      router(READY_ALL);
      wait_core(500);
    endtask

    // ========================================================================
    // 5. Long write stream with older reads
    // ========================================================================

    task test_old_read();
      logic [15:0] ids [$];
      crx_tlp_t    probe;
      longint unsigned end_cycle;
      int          kind;

      watchdog_limit = longint'(old_read_cycles) * 2 + 2 * AGED_POINT + 40000;
      setup_map();
      reg_write(REG_FUNC_EN, 32'h0000_FFFF);
      ids.push_back(id_for_slot(0));
      traffic = write_stream(ids);
      router(READY_ALL);
      traffic_on = 1'b1;
      end_cycle = cycle + longint'(old_read_cycles);
      kind = 0;
      while (cycle < end_cycle) begin
        wait_core($urandom_range(100, 250));
        case (kind % 5)
          0:       probe = build(TLP_MRD32, id_for_slot(1));
          1:       probe = build(TLP_MRD64, id_for_slot(1), 0, 1);
          2:       probe = build(TLP_MRD32, id_for_slot(0));
          3:       probe = build(TLP_CPLD, id_for_slot(2));
          default: probe = build(TLP_CFGRD0, id_for_slot(3));
        endcase
        send(probe);
        set_deadline(hdr_serial(probe.hdr), READ_WAIT);
        kind++;
      end
      stop_traffic();
      wait_drained();
      aged_counts();
    endtask

    // The aged counts mature every 2^15 admissions. Reads of slot 1 stand
    // in their queue at the first maturity and leave before the second.
    // A strict read admitted behind a held posted write just before the
    // second maturity is not aged by it, so it stays behind the write.
    task aged_counts();
      logic [15:0] ids [$];
      crx_traffic  completions;
      crx_tlp_t    write;
      crx_tlp_t    read;

      ids.push_back(id_for_slot(0));
      traffic = write_stream(ids);
      router(READY_ALL);
      traffic_on = 1'b1;
      while (regs.admit_count < AGED_POINT - 100) wait_core(1);
      router(READY_ALL, 3'b010);
      for (int k = 0; k < CLASS_FIFO; k++) send(build(TLP_MRD32, id_for_slot(4)));
      for (int k = 0; k < 8; k++) send(build(TLP_MRD32, id_for_slot(1)));
      while (regs.admit_count < AGED_POINT + 100) wait_core(1);
      router(READY_ALL);
      while (regs.admit_count < 2 * AGED_POINT - 200) wait_core(1);
      stop_traffic();
      wait_drained();

      router(READY_ALL, 3'b001);
      for (int k = 0; k < CLASS_FIFO; k++) send(posted_write(id_for_slot(0)));
      wait_sent();
      wait_core(20);
      write = posted_write(id_for_slot(2));
      read = build(TLP_MRD32, id_for_slot(1));
      send(write);
      send(read);
      wait_sent();
      completions = mixed_traffic();
      completions.posted_pct = 0;
      completions.nonposted_pct = 0;
      completions.ro_pct = 100;
      traffic = completions;
      traffic_on = 1'b1;
      while (regs.admit_count < 2 * AGED_POINT + 50) wait_core(1);
      stop_traffic();
      wait_core(20);
      router(READY_ALL);
      wait_drained();
    endtask

    // ========================================================================
    // 6. Directed ordering cases
    // ========================================================================

    // Token: class letter (P, N, C), slot letter (a, b, c, or s and t, two
    // IDs that share a slot), then r for RO and i for IDO.
    function void parse_pattern(string text, logic [15:0] slot_ids [5], ref crx_tlp_t tlps [$]);
      int position;
      position = 0;
      tlps.delete();
      while (position < text.len()) begin
        byte        letter;
        logic [15:0] id;
        bit          ro;
        bit          ido;
        tlp_kind_e   kind;
        if (text[position] == " ") begin
          position++;
          continue;
        end
        letter = text[position];
        case (text[position + 1])
          "a":     id = slot_ids[0];
          "b":     id = slot_ids[1];
          "c":     id = slot_ids[2];
          "s":     id = slot_ids[3];
          default: id = slot_ids[4];
        endcase
        position += 2;
        ro = 1'b0;
        ido = 1'b0;
        while (position < text.len() && text[position] != " ") begin
          if (text[position] == "r") ro = 1'b1;
          if (text[position] == "i") ido = 1'b1;
          position++;
        end
        case (letter)
          "P":     kind = tlp_kind_e'($urandom_range(int'(TLP_MSGD), int'(TLP_MWR32)));
          "N":     kind = tlp_kind_e'($urandom_range(int'(TLP_ODD), int'(TLP_MRD32)));
          default: kind = tlp_kind_e'($urandom_range(int'(TLP_CPLDLK), int'(TLP_CPL)));
        endcase
        tlps.push_back(build(kind, id, ro, ido));
      end
    endfunction

    task play(crx_tlp_t tlps [$], int gaps [$], int router_case, int hold, bit drain);
      case (router_case)
        0:       router(READY_ALL);
        1:       router(READY_ALL, 3'b001);
        2:       router(READY_ALL, 3'b110);
        3:       begin ready_pct = '{50, 50, 50}; router(READY_RANDOM); end
        default: begin ready_pct = '{60, 60, 60}; router(READY_PULSE); end
      endcase
      fork
        begin
          foreach (tlps[k]) begin
            wait_core(gaps[k]);
            send(tlps[k]);
            wait_sent();
          end
        end
        begin
          wait_core(hold);
          router(READY_ALL);
        end
      join
      if (drain) wait_drained();
    endtask

    function void random_pattern(logic [15:0] slot_ids [5], ref crx_tlp_t tlps [$]);
      string text;
      string letters;
      int    count;
      letters = "PNC";
      text = "";
      count = $urandom_range(3, 7);
      for (int k = 0; k < count; k++) begin
        string token;
        int    roll;
        roll = $urandom_range(99);
        token = (roll < 55) ? "P" : (roll < 80) ? "N" : "C";
        case ($urandom_range(4))
          0:       token = {token, "a"};
          1:       token = {token, "b"};
          2:       token = {token, "c"};
          3:       token = {token, "s"};
          default: token = {token, "t"};
        endcase
        if ($urandom_range(3) == 0) token = {token, "r"};
        if ($urandom_range(3) == 0) token = {token, "i"};
        text = {text, token, " "};
      end
      parse_pattern(text, slot_ids, tlps);
    endfunction

    task test_ordering();
      string       patterns [$];
      crx_tlp_t    tlps [$];
      int          gaps [$];
      logic [15:0] slot_ids [5];
      int          plays;

      watchdog_limit = 60000;
      setup_map();
      reg_write(REG_FUNC_EN, 32'h0000_FFFF);

      patterns = '{
        "Pa Pa Pb Pa Pa",
        "Pa Pa Pb Pa Pb Pa",
        "Na Pa Na Na",
        "Nai Pa Nai Nai",
        "Nai Pb Nai Na",
        "Nsi Pt Nsi Ns",
        "Pa Pa Pa Pb Pa Pb",
        "Pa Pb Pa Pb Pa Pb",
        "Pa Pa Pa Nb Pa Cb",
        "Pa Pa Pa Na Pa Ca",
        "Pa Nb Pa Nb Pa",
        "Pa Cb Cbr Pa Cbr",
        "Par Pb Par Pbr",
        "Pa Pa",
        "Pa Pa Pa",
        "Ca Pb Ca Cai",
        "Pa Pbi Pc Pai Pb",
        "Ps Pt Ps Pti Nti"
      };

      // Lone TLPs into an empty block, for the admission latency
      router(READY_ALL);
      for (int k = 0; k < 6; k++) begin
        send(build(tlp_kind_e'($urandom_range(int'(TLP_CPLDLK), int'(TLP_MWR32))), id_for_slot(k)));
        wait_drained();
      end
      if (max_latency == 0) fail("testbench: no lone TLP was timed");

      // Each case at fixed gaps, then at random gaps
      plays = 0;
      foreach (patterns[p]) begin
        for (int variant = 0; variant < 7; variant++) begin
          pick_slots(slot_ids);
          parse_pattern(patterns[p], slot_ids, tlps);
          gaps.delete();
          foreach (tlps[k]) gaps.push_back(variant < 5 ? ((variant == 4) ? 5 : variant) : $urandom_range(4));
          play(tlps, gaps, $urandom_range(4), $urandom_range(20), $urandom_range(2) != 0);
          plays++;
        end
      end

      // Random cases, some of them overlapping
      for (int k = 0; k < 150; k++) begin
        pick_slots(slot_ids);
        random_pattern(slot_ids, tlps);
        gaps.delete();
        foreach (tlps[n]) gaps.push_back($urandom_range(3));
        play(tlps, gaps, $urandom_range(4), $urandom_range(16), $urandom_range(2) != 0);
        plays++;
      end
      wait_drained();
      note($sformatf("%0d ordering cases played", plays));

      // Counterexamples of the protocol models
      for (int low_cycles = 2; low_cycles <= 8; low_cycles++) successor_word_sequence(low_cycles);
      for (int offset = -2; offset <= 8; offset++) promotion_admission_sequence(offset);
      completion_mask_sequence();
      note("model counterexample sequences released in their expected order");
    endtask

    function void pick_slots(ref logic [15:0] slot_ids [5]);
      int first;
      int second;
      int third;
      first = $urandom_range(10);
      do second = $urandom_range(10); while (second == first);
      do third = $urandom_range(10); while (third == first || third == second);
      slot_ids[0] = id_for_slot(first);
      slot_ids[1] = id_for_slot(second);
      slot_ids[2] = id_for_slot(third);
      slot_ids[3] = 16'h0110;
      slot_ids[4] = 16'h0168;
    endfunction

    // ========================================================================
    // Counterexamples of the protocol models
    // ========================================================================

    // Five strict writes of slot 0 fill the posted output buffer, with the
    // first of them shown on the east port
    task fill_posted_buffer(output int unsigned fill [$]);
      crx_tlp_t tlp;
      fill.delete();
      router(READY_ALL, 3'b001);
      for (int k = 0; k < CLASS_FIFO; k++) begin
        tlp = posted_write(id_for_slot(0));
        fill.push_back(hdr_serial(tlp.hdr));
        send(tlp);
      end
      wait_sent();
      wait_core(20);
      reg_expect(REG_STORE_LEVEL, 0);
    endtask

    // Waits for a rising edge first, because an APB access ends at any phase
    // of core_clk and the pulse would otherwise be lost
    task posted_ready_pulse();
      wait_core(1);
      router(READY_ALL);
      wait_core(1);
      router(READY_ALL, 3'b001);
    endtask

    function void expect_only_released(string name, int unsigned serial);
      if (release_log.size() != 1 || release_log[0] != serial)
        fail($sformatf("%s released %s during the ready pulse, expected %0d", name, serial_list(release_log), serial));
    endfunction

    // A3 is a second successor when A1 leaves, so its refill word lands
    // while A2 is the head and B1 still waits for A2
    task successor_word_sequence(int low_cycles);
      string       name;
      int unsigned fill [$];
      int unsigned expected [$];
      crx_tlp_t    a1;
      crx_tlp_t    a2;
      crx_tlp_t    a3;
      crx_tlp_t    b1;

      name = $sformatf("successor word sequence, %0d low cycles", low_cycles);
      start_release_log();
      fill_posted_buffer(fill);

      // A1 A2 B1 A3 on consecutive cycles
      a1 = posted_write(id_for_slot(0));
      a2 = posted_write(id_for_slot(0));
      b1 = posted_write(id_for_slot(1));
      a3 = posted_write(id_for_slot(0));
      send(a1);
      send(a2);
      send(b1);
      send(a3);
      wait_sent();
      reg_expect(REG_STORE_LEVEL, 4);

      // F1 leaves and A1 is picked
      posted_ready_pulse();
      expect_only_released(name, fill[0]);
      wait_core(low_cycles);
      router(READY_ALL);
      wait_drained();

      expected = fill;
      expected.push_back(hdr_serial(a1.hdr));
      expected.push_back(hdr_serial(a2.hdr));
      expected.push_back(hdr_serial(b1.hdr));
      expected.push_back(hdr_serial(a3.hdr));
      expect_release_order(name, expected);
    endtask

    // B1 is offered at the given cycle relative to the ready pulse
    task promotion_admission_sequence(int offset);
      string       name;
      int unsigned fill [$];
      int unsigned expected [$];
      crx_tlp_t    a1;
      crx_tlp_t    a2;
      crx_tlp_t    b1;

      name = $sformatf("promotion admission sequence, offset %0d", offset);
      start_release_log();
      fill_posted_buffer(fill);

      // A2 becomes the first successor of A1 from I2
      a1 = posted_write(id_for_slot(0));
      a2 = posted_write(id_for_slot(0));
      b1 = posted_write(id_for_slot(1));
      send(a1);
      send(a2);
      wait_sent();
      reg_expect(REG_STORE_LEVEL, 2);

      // Ready pulse with B1 around it; offsets after the pulse reach I2 only
      // after A1 is picked, hence the two earlier ones
      if (offset == -2) send(b1);
      wait_core(1);
      if (offset == -1) send(b1);
      router(READY_ALL);
      if (offset == 0) send(b1);
      wait_core(1);
      router(READY_ALL, 3'b001);
      expect_only_released(name, fill[0]);
      if (offset > 0) begin
        wait_core(offset - 1);
        send(b1);
      end
      wait_sent();
      router(READY_ALL);
      wait_drained();

      expected = fill;
      expected.push_back(hdr_serial(a1.hdr));
      expected.push_back(hdr_serial(a2.hdr));
      expected.push_back(hdr_serial(b1.hdr));
      expect_release_order(name, expected);
    endtask

    // K reaches its output FIFO while W1 and W2 are held in the posted FIFO
    task completion_mask_sequence();
      string       name;
      int unsigned expected [$];
      crx_tlp_t    w1;
      crx_tlp_t    w2;
      crx_tlp_t    completion;

      name = "completion mask sequence";
      w1 = posted_write(id_for_slot(1), 1'b0, 1'b1);
      w2 = posted_write(id_for_slot(1), 1'b1, 1'b0);
      completion = build($urandom_range(1) ? TLP_CPLD : TLP_CPL, id_for_slot(1), 1'b0, 1'b0);
      expected = '{hdr_serial(w1.hdr), hdr_serial(w2.hdr), hdr_serial(completion.hdr)};

      router(READY_ALL, 3'b001);
      start_release_log();
      send(w1);
      send(w2);
      send(completion);
      wait_sent();
      wait_core(20);
      if (!model.holds(expected[2])) fail($sformatf("%s: the completion left ahead of the held posted writes", name));

      router(READY_ALL);
      wait_drained();
      expect_release_order(name, expected);
    endtask

    // ========================================================================
    // 7. Functions, prefixes and the per-function enables
    // ========================================================================

    task test_functions();
      crx_tlp_t tlps [$];

      watchdog_limit = 40000;
      setup_map();
      reg_write(REG_FUNC_EN, 32'h0000_FFFF);

      // Every function with and without a prefix, queued behind five fillers
      // of its class so that each leaves its queue by promotion
      router(READY_ALL, 3'b111);
      for (int cls = 0; cls < 3; cls++) begin
        tlp_kind_e kind;
        kind = (cls == CLASS_POSTED) ? TLP_MWR64 : (cls == CLASS_NONPOSTED) ? TLP_MRD64 : TLP_CPLD;
        for (int k = 0; k < CLASS_FIFO; k++) send(build(kind, id_for_slot(9)));
        tlps.delete();
        for (int func = 0; func < 8; func++) begin
          tlps.push_back(build(kind, id_for_slot(3 + cls), 0, 0, func, 0));
          tlps.push_back(build(kind, id_for_slot(3 + cls), 0, 0, func, 1));
        end
        tlps.shuffle();
        foreach (tlps[k]) send(tlps[k]);
      end
      wait_sent();
      wait_core(50);
      router(READY_ALL);
      wait_drained();

      // Effective RO and IDO against a held posted write
      check_enables(32'h0000_A5C3);
      check_enables(32'h0000_3C0F);
      check_enables({16'd0, 16'($urandom)});

      // Passing TLPs stacked in their queues, so most leave by promotion
      check_deep_passing(1'b0);
      check_deep_passing(1'b1);
      for (int slot = 0; slot < num_slots; slot++) if (slot_has_id(slot)) check_back_to_back(slot);
      check_own_slot_passing();

      // An enable written after admission does not change a queued TLP
      reg_write(REG_FUNC_EN, 32'h0000_0000);
      router(READY_ALL, 3'b101);
      for (int k = 0; k <= CLASS_FIFO; k++) send(posted_write(id_for_slot(0)));
      for (int func = 0; func < 8; func++) send(build(TLP_CPLD, id_for_slot(1 + func), 1, 1, func));
      wait_sent();
      wait_core(20);
      reg_write(REG_FUNC_EN, 32'h0000_FFFF);
      router(READY_ALL, 3'b001);
      wait_core(100);
      router(READY_ALL);
      wait_drained();
    endtask

    // Completions with RO and reads with IDO, one function each, behind a
    // posted write that is kept a queue head by a full posted buffer
    task check_enables(logic [31:0] enables);
      int unsigned passing [$];

      reg_write(REG_FUNC_EN, enables);
      router(READY_ALL, 3'b111);
      for (int k = 0; k <= CLASS_FIFO; k++) send(posted_write(id_for_slot(0)));
      wait_sent();
      wait_core(20);
      for (int func = 0; func < 8; func++) begin
        crx_tlp_t completion;
        crx_tlp_t read;
        completion = build(TLP_CPLD, id_for_slot(1 + func), 1, 0, func);
        read = build(TLP_MRD32, id_for_slot(1 + func), 0, 1, func);
        send(completion);
        send(read);
        if (enables[func]) passing.push_back(hdr_serial(completion.hdr));
        if (enables[8 + func]) passing.push_back(hdr_serial(read.hdr));
      end
      wait_sent();
      router(READY_ALL, 3'b001);
      wait_core(80);
      foreach (passing[k])
        if (model.holds(passing[k])) fail($sformatf("%s may pass the held posted writes and was not released", model.describe(passing[k])));
      router(READY_ALL);
      wait_drained();
    endtask

    // Completions with RO or IDO and reads with IDO, several in each queue,
    // all younger than posted writes that the router holds. Every one may
    // pass them, so each must leave while the writes stay held. A strict TLP
    // closes each queue and must wait for the writes.
    task check_deep_passing(bit random_ready);
      crx_tlp_t    tlps [$];
      crx_tlp_t    strict [$];
      int unsigned passing [$];
      bit          held;

      reg_write(REG_FUNC_EN, 32'h0000_FFFF);
      router(READY_ALL, 3'b111);
      for (int k = 0; k <= CLASS_FIFO; k++) send(posted_write(id_for_slot(0)));
      wait_sent();
      wait_core(20);

      for (int slot = 0; slot < num_slots; slot++) begin
        if (!slot_has_id(slot)) continue;
        for (int k = 0; k < 4; k++) begin
          bit by_ro;
          by_ro = slot == 0 || $urandom_range(1);
          tlps.push_back(build(tlp_kind_e'($urandom_range(int'(TLP_CPLDLK), int'(TLP_CPL))), id_for_slot(slot), by_ro, !by_ro));
          if (slot != 0)
            tlps.push_back(build(tlp_kind_e'($urandom_range(int'(TLP_ODD), int'(TLP_MRD32))), id_for_slot(slot), $urandom_range(1), 1'b1));
        end
        strict.push_back(build(tlp_kind_e'($urandom_range(int'(TLP_CPLDLK), int'(TLP_CPL))), id_for_slot(slot)));
        strict.push_back(build(tlp_kind_e'($urandom_range(int'(TLP_ODD), int'(TLP_MRD32))), id_for_slot(slot)));
      end
      tlps.shuffle();

      if (random_ready) begin
        ready_pct = '{0, 40, 40};
        router(READY_RANDOM, 3'b001);
      end
      foreach (tlps[k]) begin
        send(tlps[k]);
        passing.push_back(hdr_serial(tlps[k].hdr));
      end
      foreach (strict[k]) send(strict[k]);
      wait_sent();
      router(READY_ALL, 3'b001);
      foreach (passing[k]) if (model.holds(passing[k])) set_deadline(passing[k], 100 + 2 * passing.size());

      held = 1'b1;
      while (held) begin
        wait_core(1);
        held = 1'b0;
        foreach (passing[k]) if (model.holds(passing[k])) held = 1'b1;
      end
      router(READY_ALL);
      wait_drained();
    endtask

    // A read with IDO passes the writes of other slots, but only the younger
    // writes of its own slot. Per slot, W1 R1 R2 W2 arrive while writes of
    // another slot fill the posted buffer. W1 is picked when the first of
    // them leaves, which promotes W2 while R2 stands behind R1. Once W1 has
    // left, both reads must leave while W2 is held. The cases run with
    // stamp bit 10 clear and then set, for the compares of the promotion.
    task check_own_slot_passing();
      reg_write(REG_FUNC_EN, 32'h0000_FFFF);
      router(READY_ALL, 3'b001);
      for (int half = 0; half < 2; half++) begin
        while ((regs.admit_count / 1024) % 2 != half || regs.admit_count % 1024 > 1024 - 12 * 10) begin
          send(build(TLP_CPLD, id_for_slot(10)));
          wait_sent();
        end
        for (int slot = 0; slot < num_slots; slot++) begin
          if (slot_has_id(slot)) own_slot_case(slot, (slot == 0) ? 1 : 0);
        end
      end
      router(READY_ALL);
      wait_drained();
    endtask

    task own_slot_case(int slot, int other);
      crx_tlp_t    w1;
      crx_tlp_t    w2;
      crx_tlp_t    r1;
      crx_tlp_t    r2;
      crx_tlp_t    filler;
      int unsigned first_filler;
      int          waited;

      router(READY_ALL, 3'b001);
      for (int k = 0; k < CLASS_FIFO; k++) begin
        filler = posted_write(id_for_slot(other));
        if (k == 0) first_filler = hdr_serial(filler.hdr);
        send(filler);
      end
      wait_sent();
      wait_core(20);
      w1 = posted_write(id_for_slot(slot));
      r1 = build(TLP_MRD32, id_for_slot(slot), 0, 1);
      r2 = build(TLP_MRD64, id_for_slot(slot), 0, 1);
      w2 = posted_write(id_for_slot(slot));
      send(w1);
      send(r1);
      send(r2);
      send(w2);
      wait_sent();
      wait_core(20);

      // First filler out, W1 in, reads picked behind it
      waited = 0;
      while (model.holds(first_filler)) begin
        posted_ready_pulse();
        if (++waited > 20) fail("testbench: the first posted filler did not leave");
      end
      wait_core(40);

      // Writes leave one at a time until W1 is gone
      waited = 0;
      while (model.holds(hdr_serial(w1.hdr))) begin
        posted_ready_pulse();
        if (++waited > 40) fail("testbench: W1 did not leave under ready pulses");
      end
      if (!model.holds(hdr_serial(w2.hdr))) fail("testbench: W2 left with W1");
      set_deadline(hdr_serial(r1.hdr), 40);
      set_deadline(hdr_serial(r2.hdr), 40);
      wait_core(50);
      router(READY_ALL);
      wait_drained();
    endtask

    // A passing TLP and a strict one behind it wait while passing fillers
    // hold their class buffer full. Once the router takes the fillers, the
    // queue is picked in consecutive cycles, and the strict TLP must still
    // stay behind the held posted writes.
    task check_back_to_back(int posted_slot);
      reg_write(REG_FUNC_EN, 32'h0000_FFFF);
      router(READY_ALL, 3'b001);
      for (int k = 0; k <= CLASS_FIFO; k++) send(posted_write(id_for_slot(posted_slot)));
      wait_sent();
      wait_core(20);

      for (int slot = 0; slot < num_slots; slot++) begin
        if (!slot_has_id(slot)) continue;
        for (int cls = CLASS_NONPOSTED; cls <= CLASS_COMPLETION; cls++) begin
          int unsigned passing [$];
          tlp_kind_e   kind;
          if (cls == CLASS_NONPOSTED && slot == posted_slot) continue;
          kind = (cls == CLASS_NONPOSTED) ? TLP_MRD32 : TLP_CPLD;
          router(READY_ALL, 3'b001 | (3'b001 << cls));
          for (int k = 0; k <= CLASS_FIFO; k++) begin
            crx_tlp_t tlp;
            bit       by_ro;
            by_ro = cls == CLASS_COMPLETION && (slot == posted_slot || $urandom_range(1));
            tlp = build(kind, id_for_slot(slot), by_ro, !by_ro);
            send(tlp);
            passing.push_back(hdr_serial(tlp.hdr));
          end
          send(build(kind, id_for_slot(slot)));
          wait_sent();
          wait_core(20);
          router(READY_ALL, 3'b001);
          foreach (passing[k]) set_deadline(passing[k], 60);
          wait_core(40);
        end
      end
      router(READY_ALL);
      wait_drained();
    endtask

    // ========================================================================
    // 8. SEC-DED faults in each memory kind
    // ========================================================================

    function logic [127:0] fault_mask(int kind, int bits);
      logic [127:0] mask;
      int           low;
      int           high;
      int           first;
      int           second;
      mask = '0;
      case (kind)
        crx_mem_fault_pkg::KIND_HEADER: begin low = 32; high = 127; end
        crx_mem_fault_pkg::KIND_PREFIX: begin low = 0;  high = 31;  end
        crx_mem_fault_pkg::KIND_META:   begin low = 0;  high = 63;  end
        default:                        begin low = 0;  high = 10;  end
      endcase
      first = $urandom_range(high, low);
      do second = $urandom_range(high, low); while (second == first);
      mask[first] = 1'b1;
      if (bits > 1) mask[second] = 1'b1;

      // A link write touches one 16-bit lane, which the bench cannot predict,
      // so the same flips go into every lane.
      if (kind == crx_mem_fault_pkg::KIND_LINK) mask = {64'd0, {4{mask[15:0]}}};
      return mask;
    endfunction

    function void arm(int kind, logic [127:0] mask);
      crx_mem_fault_pkg::mask[kind] = mask;
      crx_mem_fault_pkg::armed[kind] = 1'b1;
    endfunction

    task expect_consumed(int kind);
      if (crx_mem_fault_pkg::armed[kind]) fail($sformatf("no write reached a macro of kind %0d after the fault was armed", kind));
    endtask

    task wait_irq(bit level, int limit);
      int waited;
      waited = 0;
      while (vif.apb_irq !== level) begin
        apb_idle(1);
        if (++waited > limit) fail($sformatf("apb_irq did not go to %0d in %0d APB cycles", level, limit));
      end
    endtask

    task check_error_state();
      apb_idle(12);
      reg_check(REG_ERR_STATUS);
      reg_check(REG_UNCORR_COUNT);
      reg_expect_range(REG_CORR_COUNT, regs.corr_low, regs.corr_high, "CORR_COUNT");
      if (vif.apb_irq !== regs.irq_expected()) fail($sformatf("apb_irq is %0d, expected %0d", vif.apb_irq, regs.irq_expected()));
    endtask

    task clear_errors();
      reg_write(REG_ERR_STATUS, 32'h3);
      apb_idle(12);
      if (vif.apb_irq !== regs.irq_expected()) fail($sformatf("apb_irq is %0d after ERR_STATUS was cleared", vif.apb_irq));
    endtask

    task test_ecc();
      watchdog_limit = 80000;
      setup_map();

      // A corrected error with its interrupt disabled, then enabled
      reg_write(REG_IRQ_ENABLE, 32'h2);
      arm(crx_mem_fault_pkg::KIND_HEADER, fault_mask(crx_mem_fault_pkg::KIND_HEADER, 1));
      send(build(TLP_MWR64, id_for_slot(2), 0, 0, -1, 1));
      wait_drained();
      expect_consumed(crx_mem_fault_pkg::KIND_HEADER);
      regs.corr_low++;
      regs.corr_high++;
      regs.err_status[0] = 1'b1;
      check_error_state();
      reg_write(REG_IRQ_ENABLE, 32'h1);
      check_error_state();
      reg_write(REG_IRQ_ENABLE, 32'h0);
      check_error_state();
      reg_write(REG_IRQ_ENABLE, 32'h3);
      check_error_state();
      clear_errors();

      // Header and prefix words, single then double
      for (int kind = 0; kind < 2; kind++) begin
        for (int bits = 1; bits <= 2; bits++) begin
          for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
            crx_tlp_t     tlp;
            logic [127:0] flips;
            tlp = build($urandom_range(1) ? TLP_MWR64 : TLP_CPLD, id_for_slot($urandom_range(5)), 0, 0, -1, 1);
            flips = fault_mask(kind, bits);
            arm(kind, flips);
            if (bits == 2) begin
              next_expect_err = 1'b1;
              if (kind == crx_mem_fault_pkg::KIND_HEADER) next_hdr_flip = flips;
              else next_prefix_flip = flips[31:0];
            end
            send(tlp);
            wait_drained();
            expect_consumed(kind);
            if (bits == 1) begin
              regs.corr_low++;
              regs.corr_high++;
              regs.err_status[0] = 1'b1;
            end else begin
              regs.uncorr_count++;
              regs.err_status[1] = 1'b1;
            end
            check_error_state();
            clear_errors();
          end
        end
      end

      // Every correctable bit of the prefix and header words, one TLP each
      for (int kind = crx_mem_fault_pkg::KIND_HEADER; kind <= crx_mem_fault_pkg::KIND_PREFIX; kind++) begin
        int bits;
        bits = (kind == crx_mem_fault_pkg::KIND_HEADER) ? 128 : 32;
        for (int b = (kind == crx_mem_fault_pkg::KIND_HEADER) ? 32 : 0; b < bits; b++) begin
          arm(kind, 128'h1 << b);
          send(build(TLP_MWR32, id_for_slot(b % 6), 0, 0, -1, 1));
          wait_drained();
          expect_consumed(kind);
          regs.corr_low++;
          regs.corr_high++;
        end
      end
      regs.err_status[0] = 1'b1;
      check_error_state();
      clear_errors();

      // Single errors mixed into traffic, deep queues included
      traffic = mixed_traffic();
      traffic_on = 1'b1;
      for (int k = 0; k < 6; k++) begin
        int kind;
        wait_core($urandom_range(50, 150));
        kind = $urandom_range(3);
        arm(kind, fault_mask(kind, 1));
        wait_core(20);
        if (kind != crx_mem_fault_pkg::KIND_LINK) begin
          expect_consumed(kind);
          regs.corr_low += 1;
        end
        regs.corr_high += 2;
      end
      stop_traffic();
      wait_drained();
      for (int kind = 0; kind < 4; kind++) crx_mem_fault_pkg::armed[kind] = 1'b0;
      apb_idle(12);
      begin
        logic [31:0] count;
        reg_read(REG_CORR_COUNT, count);
        if (count < regs.corr_low || count > regs.corr_high)
          fail($sformatf("CORR_COUNT reads %0d after single errors in traffic, expected %0d to %0d", count, regs.corr_low, regs.corr_high));
        regs.corr_low = count;
        regs.corr_high = count;
      end
      regs.err_status[0] = 1'b1;
      check_error_state();
      clear_errors();

      // Meta word, single error in a lone TLP
      arm(crx_mem_fault_pkg::KIND_META, fault_mask(crx_mem_fault_pkg::KIND_META, 1));
      send(build(TLP_MRD32, id_for_slot(1)));
      wait_drained();
      expect_consumed(crx_mem_fault_pkg::KIND_META);
      regs.corr_low += 1;
      regs.corr_high += 2;
      regs.err_status[0] = 1'b1;
      check_error_state();
      clear_errors();

      // Link word, single error deep in a held queue. A link word is read
      // only when the chase needs it, so the count may stay.
      begin
        logic [31:0] count;
        deep_link_fault(1);
        apb_idle(12);
        reg_read(REG_CORR_COUNT, count);
        if (count < regs.corr_low || count > regs.corr_low + 1)
          fail($sformatf("CORR_COUNT reads %0d after one link error, was %0d", count, regs.corr_low));
        regs.err_status[0] = count != regs.corr_low;
        regs.corr_low = count;
        regs.corr_high = count;
        check_error_state();
        clear_errors();
      end

      // Every double error of the prefix word
      prefix_pair_sweep();

      // Meta word, single error in a word that the link chase reads
      chase_meta_fault();

      // Meta word, single error that leaves a queue head pending, and one
      // that lands while its entry moves up to first successor
      for (int cls = CLASS_NONPOSTED; cls <= CLASS_COMPLETION; cls++) begin
        for (int slot = 0; slot <= 10; slot++) begin
          pending_head_case(cls, slot);
          moving_landing_case(cls, slot);
          landed_head_case(cls, slot);
        end
      end
      regs.err_status[0] = 1'b1;
      check_error_state();
      clear_errors();

      // Meta word, double error: fatal until a core reset
      fatal_case(crx_mem_fault_pkg::KIND_META);

      // Link word, double error: fatal until a core reset
      fatal_case(crx_mem_fault_pkg::KIND_LINK);

      // Meta word, double error behind held posted writes
      fatal_status_case(top_stamp_flips(), id_for_slot(2));
      fatal_status_case(fault_mask(crx_mem_fault_pkg::KIND_META, 2), 16'h0100);
    endtask

    // One TLP per pair of flipped prefix bits, each released with rel_err and
    // the stored prefix
    task prefix_pair_sweep();
      int waited;
      for (int first = 0; first < 32; first++) begin
        for (int second = first + 1; second < 32; second++) begin
          arm(crx_mem_fault_pkg::KIND_PREFIX, (128'h1 << first) | (128'h1 << second));
          next_expect_err = 1'b1;
          next_prefix_flip = (32'h1 << first) | (32'h1 << second);
          send(build(TLP_MWR32, id_for_slot(second % 6), 0, 0, -1, 1));
          waited = 0;
          while (crx_mem_fault_pkg::armed[crx_mem_fault_pkg::KIND_PREFIX]) begin
            wait_core(1);
            if (++waited > 100) fail($sformatf("prefix fault of bits %0d and %0d not written", first, second));
          end
          regs.uncorr_count++;
        end
      end
      wait_drained();
      regs.err_status[1] = 1'b1;
      check_error_state();
      clear_errors();
    endtask

    // The meta word of a read that stands fourth in its queue carries a
    // flipped stamp bit, which would make it older than a posted write
    // admitted just before it. The chase reads the word when the first read
    // leaves, and the corrected stamp must keep the read behind the write.
    // Five reads and five writes of other slots fill both class buffers, and
    // the three reads ahead of it pass the writes by IDO.
    task chase_meta_fault();
      crx_tlp_t    posted;
      crx_tlp_t    late;
      int unsigned stamp;
      int          flip;

      reg_write(REG_FUNC_EN, 32'h0000_FFFF);
      router(READY_ALL, 3'b011);
      for (int k = 0; k < CLASS_FIFO; k++) send(build(TLP_MRD32, id_for_slot(4)));
      for (int k = 0; k < CLASS_FIFO; k++) send(posted_write(id_for_slot(3)));
      for (int k = 0; k < 3; k++) send(build(TLP_MRD64, id_for_slot(1), 0, 1));
      posted = posted_write(id_for_slot(2));
      send(posted);
      wait_sent();
      wait_core(20);

      // Stamps count the admissions since the core reset
      stamp = regs.admit_count % (1 << 18);
      flip = 0;
      for (int b = 1; b < 18; b++) if (stamp[b]) flip = b;
      if (flip == 0) fail($sformatf("testbench: stamp %0d has no bit to flip", stamp));
      arm(crx_mem_fault_pkg::KIND_META, 128'h1 << flip);
      late = build(TLP_MRD32, id_for_slot(1));
      send(late);
      wait_sent();
      wait_core(20);
      expect_consumed(crx_mem_fault_pkg::KIND_META);

      // Reads flow, the write stays held
      router(READY_ALL, 3'b001);
      wait_core(60);
      if (!model.holds(hdr_serial(posted.hdr))) fail("testbench: the held posted write left");
      if (model.depth(model.queue_of(CLASS_NONPOSTED, 1)) != 1)
        fail("the reads that pass the held writes by IDO were not released");
      router(READY_ALL);
      wait_drained();

      // Counted at the chase and at release
      regs.corr_low += 2;
      regs.corr_high += 2;
      regs.err_status[0] = 1'b1;
      check_error_state();
      clear_errors();
    endtask

    // Z, then T0 to T3 of the tested queue, with a meta error in T3, then W1
    // and W2 of a third slot, then T4. Writes of a fourth slot fill the
    // posted buffer. When the first of them leaves, Z is picked and T0 to T3
    // are picked back to back. The chase reads T3 at the first pop, and its
    // corrected word takes the landing slot of T4, which is read again
    // later, so T4 becomes the head with its stamp pending. The writes then
    // leave one at a time until W1 is gone, and T4 must still wait for W2.
    task pending_head_case(int cls, int slot);
      tlp_kind_e   kind;
      crx_tlp_t    filler;
      crx_tlp_t    first_write;
      int unsigned first_filler;
      int          waited;

      kind = (cls == CLASS_NONPOSTED) ? TLP_MRD32 : TLP_CPLD;
      router(READY_ALL, 3'b001);
      for (int k = 0; k < CLASS_FIFO; k++) begin
        filler = posted_write(id_for_slot((slot + 1) % 11));
        if (k == 0) first_filler = hdr_serial(filler.hdr);
        send(filler);
      end
      wait_sent();
      wait_core(20);

      send(posted_write(id_for_slot((slot + 2) % 11)));
      for (int k = 0; k < 3; k++) send(build(kind, id_for_slot(slot)));
      wait_sent();
      wait_core(8);
      arm(crx_mem_fault_pkg::KIND_META, fault_mask(crx_mem_fault_pkg::KIND_META, 1));
      send(build(kind, id_for_slot(slot)));
      wait_sent();
      wait_core(8);
      expect_consumed(crx_mem_fault_pkg::KIND_META);
      first_write = posted_write(id_for_slot((slot + 3) % 11));
      send(first_write);
      send(posted_write(id_for_slot((slot + 3) % 11)));
      send(build(kind, id_for_slot(slot)));
      wait_sent();
      wait_core(20);

      waited = 0;
      while (model.holds(first_filler)) begin
        posted_ready_pulse();
        if (++waited > 20) fail("testbench: the first posted filler did not leave");
      end
      wait_core(40);

      // Writes leave one at a time until W1 is gone, T4 stays behind W2
      waited = 0;
      while (model.holds(hdr_serial(first_write.hdr))) begin
        posted_ready_pulse();
        if (++waited > 40) fail("testbench: W1 did not leave under ready pulses");
      end
      wait_core(40);
      router(READY_ALL);
      wait_drained();
      regs.corr_low += 2;
      regs.corr_high += 2;
    endtask

    // Z, then T0 to T2 of the tested queue, then W1 and W2 of a third slot,
    // then T3 with a flipped stamp bit that would make it older than both.
    // Writes of a fourth slot fill the posted buffer. When the first of them
    // leaves, Z is picked and T0 to T2 are picked back to back, so the word
    // of T3 lands in the cycle in which T3 moves up to first successor. The
    // second filler lets W1 be picked, which promotes W2. The writes then
    // leave one at a time until W1 is gone, and T3 must still wait for W2.
    task moving_landing_case(int cls, int slot);
      tlp_kind_e   kind;
      crx_tlp_t    filler;
      crx_tlp_t    first_write;
      int unsigned fillers [$];
      int unsigned stamp;
      int          flip;

      kind = (cls == CLASS_NONPOSTED) ? TLP_MRD32 : TLP_CPLD;
      router(READY_ALL, 3'b001);
      for (int k = 0; k < CLASS_FIFO; k++) begin
        filler = posted_write(id_for_slot((slot + 1) % 11));
        fillers.push_back(hdr_serial(filler.hdr));
        send(filler);
      end
      wait_sent();
      wait_core(20);

      send(posted_write(id_for_slot((slot + 2) % 11)));
      for (int k = 0; k < 3; k++) send(build(kind, id_for_slot(slot)));
      first_write = posted_write(id_for_slot((slot + 3) % 11));
      send(first_write);
      send(posted_write(id_for_slot((slot + 3) % 11)));
      wait_sent();
      wait_core(8);
      stamp = regs.admit_count % (1 << 18);
      flip = 0;
      for (int b = 2; b < 18; b++) if (stamp[b]) flip = b;
      if (flip == 0) fail($sformatf("testbench: stamp %0d has no bit to flip", stamp));
      arm(crx_mem_fault_pkg::KIND_META, 128'h1 << flip);
      send(build(kind, id_for_slot(slot)));
      wait_sent();
      wait_core(8);
      expect_consumed(crx_mem_fault_pkg::KIND_META);
      wait_core(20);

      release_posted(fillers[0], "the first posted filler");
      wait_core(40);
      release_posted(fillers[1], "the second posted filler");
      wait_core(40);
      release_posted(hdr_serial(first_write.hdr), "W1");
      wait_core(40);
      router(READY_ALL);
      wait_drained();
      regs.corr_low += 2;
      regs.corr_high += 2;
    endtask

    // T0, T1, T2 and W of the tested queue wait behind five fillers of their
    // class in the output buffer, W with one flipped bit in its meta word.
    // Ready pulses let the queue leave one TLP at a time, so W is read once
    // when T0 leaves and becomes the head with its word already landed. The
    // word may then be counted at that read and at release, never more.
    task landed_head_case(int cls, int slot);
      tlp_kind_e   kind;
      logic [2:0]  hold;
      logic [31:0] count_start;
      logic [31:0] count_end;

      kind = (cls == CLASS_NONPOSTED) ? TLP_MRD32 : TLP_CPLD;
      hold = 3'b001 << cls;
      reg_read(REG_CORR_COUNT, count_start);
      router(READY_ALL, hold);
      for (int k = 0; k < CLASS_FIFO; k++) send(build(kind, id_for_slot((slot + 1) % 11)));
      wait_sent();
      wait_core(20);

      for (int k = 0; k < 3; k++) send(build(kind, id_for_slot(slot)));
      wait_sent();
      wait_core(8);
      arm(crx_mem_fault_pkg::KIND_META, fault_mask(crx_mem_fault_pkg::KIND_META, 1));
      send(build(kind, id_for_slot(slot)));
      wait_sent();
      wait_core(8);
      expect_consumed(crx_mem_fault_pkg::KIND_META);

      // T0, T1 and T2 picked one at a time
      for (int k = 0; k < 3; k++) begin
        ready_pulse(hold);
        wait_core(20);
      end
      router(READY_ALL);
      wait_drained();

      apb_idle(12);
      reg_read(REG_CORR_COUNT, count_end);
      if (count_end - count_start < 1 || count_end - count_start > 2)
        fail($sformatf("CORR_COUNT rose by %0d for one flipped bit in the meta word of a %s head, expected 1 or 2",
                       count_end - count_start, class_name(cls)));
      regs.corr_low += count_end - count_start;
      regs.corr_high += count_end - count_start;
    endtask

    task ready_pulse(logic [2:0] hold);
      wait_core(1);
      router(READY_ALL);
      wait_core(1);
      router(READY_ALL, hold);
    endtask

    // Posted ready pulses until the given TLP has left
    task release_posted(int unsigned serial, string name);
      int waited;
      waited = 0;
      while (model.holds(serial)) begin
        posted_ready_pulse();
        if (++waited > 40) fail($sformatf("testbench: %s did not leave under ready pulses", name));
      end
    endtask

    // Fills one posted queue well past the buffer, then corrupts a link in
    // the middle of it
    task deep_link_fault(int bits);
      logic [15:0] id;
      id = id_for_slot(4);
      router(READY_ALL, 3'b001);
      for (int k = 0; k < CLASS_FIFO + 6; k++) send(posted_write(id));
      wait_sent();
      wait_core(20);
      arm(crx_mem_fault_pkg::KIND_LINK, fault_mask(crx_mem_fault_pkg::KIND_LINK, bits));
      for (int k = 0; k < 8; k++) send(posted_write(id));
      wait_sent();
      wait_core(20);
      expect_consumed(crx_mem_fault_pkg::KIND_LINK);
      if (bits == 1) begin
        router(READY_ALL);
        wait_drained();
      end
    endtask

    task fatal_case(int kind);
      logic [31:0] status;

      fatal_allowed = 1'b1;
      if (kind == crx_mem_fault_pkg::KIND_META) begin
        arm(kind, fault_mask(kind, 2));
        next_never_release = 1'b1;
        send(build(TLP_MWR32, id_for_slot(1)));
        wait_sent();
      end else begin
        deep_link_fault(2);
        router(READY_ALL);
      end
      wait_irq(1'b1, 200);
      regs.fatal = 1'b1;

      // TLPs already past the pick may still leave, so the ports are judged
      // once the release side has had time to empty
      wait_core(100);
      fatal_blocked = 1'b1;

      // Admission and release stay stopped
      reg_read(REG_STATUS, status);
      if (!status[STATUS_FATAL]) fail($sformatf("STATUS reads %h after an uncorrectable %s error", status, kind == 2 ? "meta" : "link"));
      reg_expect(REG_ERR_STATUS, 32'h4, 32'h4);
      traffic = mixed_traffic();
      traffic_on = 1'b1;
      wait_core(300);
      stop_traffic();
      if (vif.ing_ready) fail("ing_ready is high after a fatal error");
      reg_read(REG_STATUS, status);
      if (!status[STATUS_FATAL]) fail("the fatal status cleared without a core reset");
      if (vif.apb_irq !== 1'b1) fail("apb_irq fell without a core reset");

      // Only the core reset clears it
      core_reset_pulse();
      wait_core(READY_RISE_LIMIT + 2);
      apb_idle(12);
      reg_expect(REG_STATUS, 32'h1 << STATUS_EMPTY);
      reg_check(REG_ERR_STATUS);
      if (vif.apb_irq !== 1'b0) fail("apb_irq is high after the core reset");
      setup_map();
      reg_write(REG_IRQ_ENABLE, 32'h3);
      traffic = mixed_traffic();
      traffic_on = 1'b1;
      wait_core(300);
      stop_traffic();
      wait_drained();
    endtask

    // Two of the stamp bits 17:14, so that a stamp taken from the bad word
    // would look 2^14 or more old whatever the stamp was
    function logic [127:0] top_stamp_flips();
      int first;
      int second;
      first = $urandom_range(17, 14);
      do second = $urandom_range(17, 14); while (second == first);
      return (128'h1 << first) | (128'h1 << second);
    endfunction

    // Six writes of one queue with the router held, the fourth with an
    // uncorrectable meta word. Every posted TLP is a few stamps old, so
    // STATUS must show the fatal error and not the throttle.
    task fatal_status_case(logic [127:0] flips, logic [15:0] id);
      crx_tlp_t    writes [6];
      logic [31:0] status;

      fatal_allowed = 1'b1;
      router(READY_ALL, 3'b111);
      foreach (writes[k]) writes[k] = posted_write(id);
      for (int k = 0; k < 3; k++) send(writes[k]);
      wait_sent();
      wait_core(8);
      arm(crx_mem_fault_pkg::KIND_META, flips);
      next_never_release = 1'b1;
      for (int k = 3; k < 6; k++) send(writes[k]);
      wait_sent();
      wait_core(8);
      expect_consumed(crx_mem_fault_pkg::KIND_META);
      wait_irq(1'b1, 200);
      regs.fatal = 1'b1;
      wait_core(100);
      fatal_blocked = 1'b1;

      for (int k = 0; k < 4; k++) begin
        reg_read(REG_STATUS, status);
        if (!status[STATUS_FATAL] || status[STATUS_THROTTLED])
          fail($sformatf("STATUS reads %h in read %0d after a meta error with flips %h behind held posted writes, expected fatal set and throttled clear",
                         status, k + 1, flips[63:0]));
        apb_idle($urandom_range(2, 20));
      end
      reg_expect(REG_ERR_STATUS, 32'h4, 32'h4);
      if (vif.ing_ready) fail("ing_ready is high after a fatal error");

      core_reset_pulse();
      router(READY_ALL);
      wait_core(READY_RISE_LIMIT + 2);
      apb_idle(12);
      reg_expect(REG_STATUS, 32'h1 << STATUS_EMPTY);
    endtask

    // ========================================================================
    // 9. Slot map shadow
    // ========================================================================

    task test_slot_map();
      crx_tlp_t    held;
      logic [31:0] status;
      longint unsigned stalls;
      longint unsigned start_cycle;

      watchdog_limit = 60000;
      register_sweep();
      random_map();
      lookup_sweep();
      setup_map();
      lookup_sweep();

      // One read kept in the release side keeps the block from emptying
      reg_write(REG_FUNC_EN, 32'h0000_FFFF);
      router(READY_ALL, 3'b010);
      held = build(TLP_MRD32, id_for_slot(5));
      send(held);
      wait_sent();
      traffic = mixed_traffic();
      traffic.posted_pct = 70;
      traffic.nonposted_pct = 0;
      traffic_on = 1'b1;
      wait_core(300);

      // New map written under traffic: pending, old map still used, and
      // admission does not stall for it
      stalls = ingress_stalls;
      start_cycle = cycle;
      for (int k = 0; k < MAP_ENTRIES; k++) begin
        logic [31:0] value;
        value = standard_entry(k);
        value[20:16] = 5'((int'(value[20:16]) + 5) % num_slots);
        reg_write(REG_SLOT_MAP + 12'(4 * k), value);
      end
      reg_write(REG_DEFAULT_SLOT, 3);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_PENDING]) fail($sformatf("STATUS reads %h with a slot map update waiting", status));
      wait_core(500);
      if ((ingress_stalls - stalls) * 50 > cycle - start_cycle)
        fail($sformatf("admission stalled %0d of %0d cycles while the slot map update waited", ingress_stalls - stalls, cycle - start_cycle));

      // Store and ingress empty, release side not: still the old map
      stop_traffic();
      wait_drained_except(1);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_PENDING]) fail("the slot map update applied while a read was held in the release side");
      for (int s = 0; s < 8; s++) send(posted_write(id_for_slot(s)));
      send(build(TLP_CPL, 16'h0200));
      wait_drained_except(1);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_PENDING]) fail("the slot map update applied while a read was held in the release side");

      // Read released: the block empties and the new map applies
      router(READY_ALL);
      wait_drained();
      settle_map();
      reg_read(REG_STATUS, status);
      if (status[STATUS_PENDING]) fail($sformatf("STATUS reads %h after the block emptied", status));
      traffic_on = 1'b1;
      wait_core(1000);
      stop_traffic();
      wait_drained();

      // Back to the first map, written while the block is idle
      setup_map();
      traffic_on = 1'b1;
      wait_core(500);
    endtask

    // IDs at and next to every map entry, so that each compared bit and the
    // bus and device mode decide some slot
    task lookup_sweep();
      logic [15:0] near [$];
      near = '{16'h0000, 16'h0001, 16'h0002, 16'h0004, 16'h0007, 16'h0008, 16'h0100, 16'h8000};
      router(READY_ALL);
      for (int k = 0; k < MAP_ENTRIES; k++) begin
        foreach (near[n]) begin
          logic [15:0] id;
          id = regs.active.entry[k][15:0] ^ near[n];
          send(build(tlp_kind_e'($urandom_range(int'(TLP_CPLDLK), int'(TLP_MWR32))), id));
        end
      end
      wait_drained();
    endtask

    task wait_drained_except(int left);
      int waited;
      waited = 0;
      while (!ingress_idle() || model.in_block > left) begin
        wait_core(1);
        if (++waited > 20000) fail("the block did not drain to the held read");
      end
      wait_core(20);
    endtask

    // Every register: reset values, field widths, clamping, read-only and
    // unused addresses
    task register_sweep();
      logic [11:0] unused [$];
      logic [31:0] value;

      reg_write(REG_FUNC_EN, 32'hFFFF_A55A);
      reg_check(REG_FUNC_EN);
      reg_write(REG_FUNC_EN, 32'h0000_5AA5);
      reg_check(REG_FUNC_EN);
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      for (int k = 0; k < MAP_ENTRIES; k++) begin
        value = $urandom;
        reg_write(REG_SLOT_MAP + 12'(4 * k), value);
        reg_check(REG_SLOT_MAP + 12'(4 * k));
      end
      reg_write(REG_SLOT_MAP + 12'h3C, 32'hFFFF_FFFF);
      reg_check(REG_SLOT_MAP + 12'h3C);
      reg_write(REG_DEFAULT_SLOT, 32'hFFFF_FFFF);
      reg_check(REG_DEFAULT_SLOT);
      reg_write(REG_DEFAULT_SLOT, 32'(num_slots));
      reg_check(REG_DEFAULT_SLOT);
      reg_write(REG_DEFAULT_SLOT, 32'(num_slots - 2));
      reg_check(REG_DEFAULT_SLOT);

      // Read-only registers ignore writes
      reg_write(REG_ID, 32'h0);
      reg_write(REG_PARAM, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_ADMIT_COUNT, 32'h1234_5678);
      reg_write(REG_RELEASE_COUNT, 32'h1234_5678);
      reg_write(REG_CORR_COUNT, 32'h1234_5678);
      reg_write(REG_UNCORR_COUNT, 32'h1234_5678);
      reg_write(REG_STORE_LEVEL, 32'h7FF);
      reg_check(REG_ID);
      reg_check(REG_PARAM);
      reg_check(REG_UNCORR_COUNT);
      reg_expect(REG_ADMIT_COUNT, regs.admit_count);
      reg_expect(REG_RELEASE_COUNT, regs.release_count);
      reg_expect(REG_CORR_COUNT, 0);
      reg_expect(REG_STORE_LEVEL, 0);

      // Unused addresses read zero without an error
      unused = '{12'h014, 12'h018, 12'h01C, 12'h028, 12'h030, 12'h03C, 12'h094, 12'h0C0, 12'h100, 12'h400, 12'h800,
                 12'hFFC, 12'h021, 12'h022, 12'h041, 12'h043, 12'h011, 12'h082};
      foreach (unused[k]) begin
        reg_write(unused[k], 32'hFFFF_FFFF);
        reg_expect(unused[k], 32'h0);
      end
      reg_check(REG_FUNC_EN);
      reg_check(REG_IRQ_ENABLE);
      reg_check(REG_ERR_STATUS);
      reg_check(REG_SLOT_MAP);
      reg_check(REG_SLOT_MAP + 12'h04);
      reg_check(REG_DEFAULT_SLOT);
    endtask

    // ========================================================================
    // 10. Core reset
    // ========================================================================

    function int core_cycles(real apb_periods);
      return int'($ceil(apb_periods * APB_PERIOD_NS / core_period_ns));
    endfunction

    task core_reset_pulse(int apb_periods = CORE_RESET_MIN);
      @(posedge vif.core_clk);
      core_reset_req = 1'b1;
      wait_core(core_cycles(apb_periods));
      core_reset_req = 1'b0;
    endtask

    // An access issued on the first APB edge after a reset: either refused
    // with pslverr while the APB side still sees the core reset, or done
    task first_access_after_core_reset();
      logic [31:0] data;
      bit          slverr;
      apb_access(1'b0, REG_ID, '0, data, slverr, APB_LIMIT + 4);
      if (!slverr && data !== ID_VALUE) fail($sformatf("ID reads %h in the first access after the core reset", data));
      apb_access(1'b1, REG_IRQ_ENABLE, 32'h2, data, slverr, APB_LIMIT + 4);
      if (!slverr) regs.irq_enable = 2'h2;
      reg_check(REG_IRQ_ENABLE);
      reg_check(REG_ID);
    endtask

    task test_core_reset();
      logic [31:0] data;
      bit          slverr;
      int          length;

      watchdog_limit = 80000;
      setup_map();

      // Mid-traffic, at the minimum length, with every port busy after it
      for (int round = 0; round < 3; round++) begin
        traffic = mixed_traffic();
        traffic_on = 1'b1;
        ready_pct = '{60, 60, 60};
        router(READY_RANDOM);
        wait_core($urandom_range(300, 1200));
        router(READY_ALL);
        core_reset_pulse();
        fork
          first_access_after_core_reset();
          wait_core(400);
        join
        if (round == 1) begin
          stop_traffic();
          wait_drained();
          setup_map();
        end
      end
      stop_traffic();
      wait_drained();

      // From a random state: traffic stopped at a random cycle, router held
      for (int round = 0; round < 3; round++) begin
        traffic = mixed_traffic();
        traffic_on = 1'b1;
        ready_pct = '{40, 40, 40};
        router(READY_RANDOM, 3'($urandom_range(7)));
        wait_core($urandom_range(200, 1500));
        stop_traffic();
        wait_core($urandom_range(40));
        core_reset_pulse();
        router(READY_ALL);
        wait_core(READY_RISE_LIMIT + 2);
        send(build(TLP_MWR32, 16'h0100));
        wait_drained();
      end

      // APB access while the core reset is applied
      @(posedge vif.core_clk);
      core_reset_req = 1'b1;
      apb_idle(6);
      apb_access(1'b0, REG_ID, '0, data, slverr, APB_TIMEOUT);
      if (!slverr) fail("a read during the core reset completed without apb_pslverr");
      apb_access(1'b1, REG_IRQ_ENABLE, 32'h3, data, slverr, APB_TIMEOUT);
      if (!slverr) fail("a write during the core reset completed without apb_pslverr");
      apb_idle(2);
      core_reset_req = 1'b0;
      wait_core(READY_RISE_LIMIT + 2);
      apb_idle(6);
      reg_check(REG_IRQ_ENABLE);

      // Core reset in each cycle of an APB transfer
      measure_access(length);
      for (int k = 0; k <= length; k++) begin
        bit write;
        write = k % 2;
        core_reset_during_access(write, k);
        wait_core(READY_RISE_LIMIT + 2);
        apb_idle(6);
        reg_read(REG_IRQ_ENABLE, data);
        if (data !== 32'h0 && !(write && data === 32'h1)) fail($sformatf("IRQ_ENABLE reads %h after a core reset during an access", data));
        regs.irq_enable = data[1:0];
        reg_check(REG_ID);
        reg_write(REG_IRQ_ENABLE, 32'h2);
        reg_check(REG_IRQ_ENABLE);
      end
      traffic = mixed_traffic();
      traffic_on = 1'b1;
      wait_core(500);
    endtask

    // Falling edges of apb_clk in a plain access, setup phase to idle
    task measure_access(output int length);
      int n;
      @(negedge vif.apb_clk);
      vif.apb_psel    = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite  = 1'b0;
      vif.apb_paddr   = REG_ID;
      n = 0;
      @(negedge vif.apb_clk);
      vif.apb_penable = 1'b1;
      n++;
      while (!vif.apb_pready) begin
        @(negedge vif.apb_clk);
        n++;
        if (n > APB_TIMEOUT) fail("APB access not completed");
      end
      @(negedge vif.apb_clk);
      vif.apb_psel    = 1'b0;
      vif.apb_penable = 1'b0;
      n++;
      length = n;
      note($sformatf("an APB access spans %0d apb_clk cycles", length));
    endtask

    // One access with a reset asserted on the given falling edge of apb_clk,
    // counted from the setup phase. An APB reset also resets the master, which
    // drops the access at once, while under a core reset it runs to its end.
    task access_with_reset(bit write, logic [11:0] addr, logic [31:0] wdata, int at, bit apb_side,
                           output bit completed, output logic [31:0] rdata, output bit slverr);
      int n;
      int waited;
      int phase;
      completed = 1'b0;
      rdata = '0;
      slverr = 1'b0;
      phase = 0;
      waited = 0;
      for (n = 0; ; n++) begin
        @(negedge vif.apb_clk);
        if (n == at) begin
          if (apb_side) begin
            vif.apb_rst_n   = 1'b0;
            vif.apb_psel    = 1'b0;
            vif.apb_penable = 1'b0;
            return;
          end
          core_reset_req = 1'b1;
          fork
            begin
              wait_core(core_cycles(CORE_RESET_MIN));
              core_reset_req = 1'b0;
            end
          join_none
        end
        case (phase)
          0: begin
            vif.apb_psel    = 1'b1;
            vif.apb_penable = 1'b0;
            vif.apb_pwrite  = write;
            vif.apb_paddr   = addr;
            vif.apb_pwdata  = wdata;
            phase = 1;
          end
          1: begin
            vif.apb_penable = 1'b1;
            if (vif.apb_pready) begin
              completed = 1'b1;
              rdata = vif.apb_prdata;
              slverr = vif.apb_pslverr;
              phase = 2;
            end else if (++waited > APB_TIMEOUT) begin
              fail($sformatf("APB access to %h not completed around a reset", addr));
            end
          end
          2: begin
            vif.apb_psel    = 1'b0;
            vif.apb_penable = 1'b0;
            phase = 3;
          end
          default: ;
        endcase
        if (phase == 3 && n >= at) return;
      end
    endtask

    task core_reset_during_access(bit write, int at);
      bit          completed;
      logic [31:0] data;
      bit          slverr;
      access_with_reset(write, write ? REG_IRQ_ENABLE : REG_ID, 32'h1, at, 1'b0, completed, data, slverr);
      if (!write && !slverr && data !== ID_VALUE) fail($sformatf("ID reads %h in an access met by a core reset", data));
      while (core_reset_req) wait_core(1);
    endtask

    // ========================================================================
    // 11. APB reset
    // ========================================================================

    task test_apb_reset();
      longint unsigned admitted;
      longint unsigned released;
      int              length;

      watchdog_limit = 80000;
      setup_map();
      reg_write(REG_FUNC_EN, 32'h0000_C3FF);

      // A corrected error with its interrupt enabled keeps apb_irq high
      reg_write(REG_IRQ_ENABLE, 32'h1);
      crx_mem_fault_pkg::mask[crx_mem_fault_pkg::KIND_HEADER] = 128'h1 << 100;
      crx_mem_fault_pkg::armed[crx_mem_fault_pkg::KIND_HEADER] = 1'b1;
      send(build(TLP_MWR32, id_for_slot(1)));
      wait_drained();
      regs.corr_low++;
      regs.corr_high++;
      regs.err_status[0] = 1'b1;
      apb_idle(8);
      if (vif.apb_irq !== 1'b1) fail("apb_irq is low with a corrected error enabled");

      // APB reset alone, at its minimum length, under back-pressure
      traffic = mixed_traffic();
      traffic.withdraw_pct = 10;
      traffic_on = 1'b1;
      ready_pct = '{50, 50, 50};
      router(READY_RANDOM);
      wait_core(500);
      for (int round = 0; round < 3; round++) begin
        admitted = admissions;
        released = transfers;
        @(negedge vif.apb_clk);
        vif.apb_rst_n = 1'b0;
        for (int k = 0; k < APB_RESET_MIN; k++) begin
          apb_idle(1);
          if (vif.apb_pready || vif.apb_pslverr) fail("apb_pready or apb_pslverr is high during the APB reset");
        end
        if (vif.apb_irq !== 1'b0) fail("apb_irq is high while the APB reset is applied");
        vif.apb_rst_n = 1'b1;
        if (admissions == admitted || transfers == released) fail("the data path stopped during the APB reset");
        apb_grace = 8;
        reg_check(REG_FUNC_EN);
        reg_check(REG_IRQ_ENABLE);
        reg_check(REG_SLOT_MAP + 12'h0C);
        check_counters_live();
        apb_idle(4);
        if (vif.apb_irq !== 1'b1) fail("apb_irq did not return after the APB reset");
        wait_core($urandom_range(100, 400));
      end
      clear_errors();

      // Both resets at their minimum lengths, released apart and together
      for (int round = 0; round < 2; round++) begin
        @(negedge vif.apb_clk);
        vif.apb_rst_n = 1'b0;
        core_reset_req = 1'b1;
        if (round == 0) begin
          apb_idle(APB_RESET_MIN);
          vif.apb_rst_n = 1'b1;
          apb_idle(CORE_RESET_MIN - APB_RESET_MIN);
        end else begin
          apb_idle(CORE_RESET_MIN);
          vif.apb_rst_n = 1'b1;
        end

        // The core reset reaches its port on the next falling core edge, so
        // one more core cycle keeps it at its minimum length
        wait_core(1);
        core_reset_req = 1'b0;
        apb_grace = 8;
        first_access_after_core_reset();
        wait_core(300);
      end
      stop_traffic();
      wait_drained();
      setup_map();
      reg_write(REG_FUNC_EN, 32'h0000_C3FF);

      // APB reset in each cycle of a transfer, then a good access
      traffic = mixed_traffic();
      traffic_on = 1'b1;
      measure_access(length);
      for (int at = 0; at <= length; at++) begin
        for (int write = 0; write < 2; write++) begin
          bit          completed;
          bit          slverr;
          logic [31:0] data;
          logic [1:0]  held_value;
          logic [1:0]  new_value;
          held_value = regs.irq_enable;
          new_value = held_value + 2'($urandom_range(1, 3));
          access_with_reset(write, write ? REG_IRQ_ENABLE : REG_FUNC_EN, {30'd0, new_value}, at, 1'b1, completed, data, slverr);
          apb_idle(APB_RESET_MIN);
          vif.apb_rst_n = 1'b1;
          apb_grace = 8;
          reg_read(REG_IRQ_ENABLE, data);
          if (write && completed && data[1:0] !== new_value)
            fail($sformatf("IRQ_ENABLE reads %h new_value a completed write of %h and an APB reset", data, new_value));
          if (data[31:2] !== '0 || (data[1:0] !== held_value && !(write && data[1:0] === new_value)))
            fail($sformatf("IRQ_ENABLE reads %h new_value an APB reset in cycle %0d of an access, held %h", data, at, held_value));
          regs.irq_enable = data[1:0];
          reg_check(REG_FUNC_EN);
          reg_check(REG_SLOT_MAP + 12'h1C);
          reg_write(REG_IRQ_ENABLE, {30'd0, 2'($urandom)});
          reg_check(REG_IRQ_ENABLE);
        end
      end
      held_write_sweep();
    endtask

    // Both resets fall in one APB cycle, and the APB reset rises after its
    // minimum length. A write of 8 to DEFAULT_SLOT has its setup phase three
    // APB cycles before that and is held until apb_pready. The core reset
    // rises k core cycles after its own minimum length, for each k that keeps
    // it within six APB cycles of the APB release.
    task held_write_sweep();
      real after;
      int  refused;
      int  performed;

      stop_traffic();
      router(READY_ALL);
      wait_drained();
      refused = 0;
      performed = 0;
      for (int k = 0; ; k++) begin
        bit slverr;
        held_write_case(k, after, slverr);
        if (slverr) refused++;
        else performed++;
        if (after + core_period_ns > 6.0 * APB_PERIOD_NS) break;
      end
      note($sformatf("held DEFAULT_SLOT write up to %.1f ns before the core release: %0d ended with apb_pslverr, %0d normally",
                     after, refused, performed));
    endtask

    task held_write_case(int extra, output real after, output bit slverr);
      real         core_fall;
      real         core_rise;
      real         apb_rise;
      logic [31:0] data;
      int          waited;

      @(posedge vif.apb_clk);
      @(posedge vif.core_clk);
      core_reset_req = 1'b1;
      core_fall = $realtime + core_period_ns * 5.0 / 8.0;
      fork
        begin
          wait_core(core_cycles(CORE_RESET_MIN) + extra);
          core_reset_req = 1'b0;
          core_rise = $realtime + core_period_ns * 5.0 / 8.0;
        end
        begin
          @(negedge vif.apb_clk);
          vif.apb_rst_n = 1'b0;

          // Setup phase, access phase, then the APB release
          @(negedge vif.apb_clk);
          vif.apb_psel    = 1'b1;
          vif.apb_penable = 1'b0;
          vif.apb_pwrite  = 1'b1;
          vif.apb_paddr   = REG_DEFAULT_SLOT;
          vif.apb_pwdata  = 32'd8;
          @(negedge vif.apb_clk);
          vif.apb_penable = 1'b1;
          apb_idle(2);
          vif.apb_rst_n = 1'b1;
          apb_rise = $realtime + 1.0;
          waited = 0;
          while (!vif.apb_pready) begin
            @(negedge vif.apb_clk);
            if (++waited > APB_TIMEOUT) fail("the DEFAULT_SLOT write held across the APB release did not complete");
          end
          slverr = vif.apb_pslverr;
          @(negedge vif.apb_clk);
          vif.apb_psel    = 1'b0;
          vif.apb_penable = 1'b0;
          vif.apb_pwrite  = 1'b0;
        end
      join
      after = core_rise - apb_rise;
      if (core_rise - core_fall < CORE_RESET_MIN * APB_PERIOD_NS)
        fail($sformatf("testbench: the core reset lasted %.1f ns", core_rise - core_fall));

      // An access that ended with apb_pslverr left the reset value
      wait_core(READY_RISE_LIMIT + 2);
      apb_idle(4);
      if (!slverr) begin
        regs.shadow.default_slot = regs.shadow.stored_default(32'd8);
        regs.active.copy(regs.shadow);
      end
      reg_read(REG_DEFAULT_SLOT, data);
      if (data !== {27'd0, regs.shadow.default_slot})
        fail($sformatf("DEFAULT_SLOT reads %h after a write of 8 that ended %s, with the core reset released %.1f ns after the APB reset",
                       data, slverr ? "with apb_pslverr" : "normally", after));
      send(build(TLP_MWR32, 16'h7777));
      wait_drained();
    endtask

    // ========================================================================
    // 12. Age throttle and long-held reads
    // ========================================================================

    task test_throttle();
      longint unsigned oldest;
      crx_tlp_t        first;

      watchdog_limit = 8 * THROTTLE_POINT + 60000;
      setup_map();

      // Six writes with the posted class held: five wait in its buffer and
      // the sixth stays a queue head
      router(READY_ALL, 3'b001);
      oldest = admissions;
      for (int k = 0; k <= CLASS_FIFO; k++) send(posted_write(id_for_slot(0)));
      wait_sent();
      wait_core(20);
      throttle_window(oldest, "throttle_taken_after_oldest");

      // The oldest write kept in the store. Younger writes that pass it by
      // RO take the posted buffer, so only the check of the queue heads
      // watches it.
      router(READY_ALL, 3'b001);
      for (int k = 0; k < CLASS_FIFO; k++) send(posted_write(id_for_slot(0)));
      wait_sent();
      wait_core(20);
      oldest = admissions;
      first = posted_write(id_for_slot(0));
      send(first);
      for (int k = 0; k < 8; k++) send(build(TLP_CPLD, id_for_slot(6), 1, 0));
      for (int slot = 1; slot <= CLASS_FIFO; slot++) send(posted_write(id_for_slot(slot), 1, 0));
      wait_sent();
      wait_core(20);
      for (int k = 0; k < CLASS_FIFO; k++) posted_ready_pulse();
      wait_core(20);
      if (!model.holds(hdr_serial(first.hdr)) || model.class_count[CLASS_POSTED] != CLASS_FIFO + 1)
        fail("the RO writes did not take the posted buffer ahead of the oldest write");
      throttle_window(oldest, "throttle_head_taken_after_oldest");
    endtask

    // Completions with RO pass the held writes at up to one per cycle until
    // the throttle stops admission, then the writes leave
    task throttle_window(longint unsigned oldest, string name);
      longint unsigned taken;
      logic [31:0]     status;
      int              stalled;
      int              waited;

      traffic = mixed_traffic();
      traffic.posted_pct = 0;
      traffic.nonposted_pct = 0;
      traffic.ro_pct = 100;
      traffic_on = 1'b1;
      wait_admissions(oldest + THROTTLE_POINT - 64, 4 * THROTTLE_POINT);
      stalled = 0;
      while (stalled < 64) begin
        wait_core(1);
        stalled = (vif.ing_valid && !vif.ing_ready) ? stalled + 1 : 0;
      end
      taken = admissions - oldest - 1;
      figure(name, longint'(taken));
      if (taken < THROTTLE_POINT - 1) fail($sformatf("admission stalled after %0d TLPs behind the oldest posted TLP", taken));
      reg_read(REG_STATUS, status);
      if (!status[STATUS_THROTTLED]) fail($sformatf("STATUS reads %h while admission is throttled", status));
      wait_core(100);
      if (vif.ing_ready) fail("ing_ready rose while a posted TLP was still too old");

      // The old writes leave and admission resumes
      router(READY_ALL);
      waited = 0;
      while (!vif.ing_ready) begin
        wait_core(1);
        if (++waited > 100) fail("admission did not resume after the old posted TLPs left");
      end
      wait_core(200);
      stop_traffic();
      wait_drained();
      reg_read(REG_STATUS, status);
      if (status[STATUS_THROTTLED]) fail($sformatf("STATUS reads %h after the throttle ended", status));
    endtask

    // ========================================================================
    // 13. One queue with its entries dealt into one bank
    // ========================================================================

    // With no reads in flight the allocator deals the banks out in turn, so
    // a queue that takes every fourth admission would find each entry in the
    // bank of the one three places ahead. Its release read and refill read
    // would then meet on one meta macro at every pick, and with a younger
    // posted head of another slot behind it, each pending head would wait
    // for a retry read. Only the bank preference keeps them apart. The
    // completions around the writes pass them by RO and leave first.
    task test_bank_share();
      crx_tlp_t tlps [$];
      int       rate;
      int       waited;

      watchdog_limit = 30000;
      setup_map();
      router(READY_ALL, 3'b111);
      for (int k = 0; k < CLASS_FIFO; k++) send(posted_write(id_for_slot(3)));
      for (int k = 0; k < CLASS_FIFO; k++) send(build(TLP_CPL, id_for_slot(4), 1'b1));
      wait_sent();
      wait_core(40);
      reg_expect(REG_STORE_LEVEL, 0);

      for (int k = 0; k < BANK_ROUNDS; k++) begin
        send(posted_write(id_for_slot(1)));
        for (int n = 0; n < 3; n++) send(build(TLP_CPL, id_for_slot(5 + n), 1'b1));
      end
      send(posted_write(id_for_slot(2)));
      wait_sent();
      wait_core(40);
      reg_expect(REG_STORE_LEVEL, 4 * BANK_ROUNDS + 1);

      router(READY_ALL, 3'b011);
      waited = 0;
      while (model.class_count[CLASS_COMPLETION] != 0) begin
        wait_core(1);
        if (++waited > 8 * BANK_ROUNDS) fail("the completions around the bank-aligned writes did not leave");
      end
      wait_core(40);
      measure_backlog(tlps, "bank_share_rate_pct", rate);
    endtask

    // ========================================================================
    // 14. Class limits with reads and completions held
    // ========================================================================

    // The transaction layer sends only against its header credits. Reads and
    // completions fill to their limits while the router holds them, and the
    // posted writes around them must keep their rate and never meet a low
    // ing_ready.
    task test_class_limits();
      logic [15:0]     ids [$];
      int              turn;
      int              rate;
      longint unsigned start_cycle;
      longint unsigned start_posted;
      longint unsigned refused_fill;
      int              low_level;
      int              high_level;
      int              held;

      watchdog_limit = 60000;
      setup_map();
      for (int slot = 0; slot < 4; slot++) ids.push_back(id_for_slot(slot));
      router(READY_ALL, 3'b110);
      posted_refusals = 0;

      // Fill, one read or completion in every four TLPs
      turn = 0;
      while (credit_free(CLASS_NONPOSTED) || credit_free(CLASS_COMPLETION)) begin
        if (ingress_idle()) begin
          if (turn % 4 == 3 && credit_free(CLASS_NONPOSTED) && (turn % 8 == 3 || !credit_free(CLASS_COMPLETION)))
            send(build(tlp_kind_e'($urandom_range(int'(TLP_ODD), int'(TLP_MRD32))), id_pool[$urandom_range(id_pool.size() - 1)]));
          else if (turn % 4 == 3 && credit_free(CLASS_COMPLETION))
            send(build(tlp_kind_e'($urandom_range(int'(TLP_CPLDLK), int'(TLP_CPL))), id_pool[$urandom_range(id_pool.size() - 1)]));
          else if (credit_free(CLASS_POSTED))
            send(posted_write(ids[turn % ids.size()], $urandom_range(3) == 0, $urandom_range(3) == 0));
          turn++;
        end
        wait_core(1);
        if (cycle - test_start > watchdog_limit / 2) fail("the held classes did not reach their limits");
      end
      wait_sent();
      held = model.class_count[CLASS_NONPOSTED] + model.class_count[CLASS_COMPLETION];
      refused_fill = posted_refusals;

      // Writes alone, as fast as the posted credits allow
      start_cycle = cycle;
      start_posted = transfers;
      low_level = STORE_ENTRIES;
      high_level = 0;
      while (cycle < start_cycle + LIMIT_WINDOW) begin
        if (ingress_idle() && credit_free(CLASS_POSTED)) begin
          send(posted_write(ids[turn % ids.size()], $urandom_range(3) == 0, $urandom_range(3) == 0));
          turn++;
        end
        wait_core(1);
        if (model.in_block > high_level) high_level = model.in_block;
        if (cycle >= start_cycle + LIMIT_WINDOW / 4 && model.in_block < low_level) low_level = model.in_block;
      end
      rate = int'((transfers - start_posted) * 100 / (cycle - start_cycle));
      wait_sent();

      figure("class_limits_held", held);
      figure("class_limits_posted_peak", model.class_peak[CLASS_POSTED]);
      figure("class_limits_high_in_block", high_level);
      figure("class_limits_low_in_block", low_level);
      figure("class_limits_posted_rate_pct", rate);
      figure("class_limits_fill_refusals", longint'(refused_fill));
      figure("class_limits_window_refusals", longint'(posted_refusals - refused_fill));
      if (model.over_limit != 0) fail($sformatf("testbench: %0d TLPs were sent beyond their class limit", model.over_limit));
      if (held != NONPOSTED_MAX + COMPLETION_MAX) fail($sformatf("testbench: %0d reads and completions held, not their limits", held));
      if (posted_refusals != 0)
        fail($sformatf("ing_ready was low for a posted TLP in %0d cycles with every class within its limit (%0d while the held classes filled)",
                       posted_refusals, refused_fill));
      if (rate < RATE_MIN_PCT)
        fail($sformatf("posted release rate %0d%% with reads and completions held at their limits, below %0d%%", rate, RATE_MIN_PCT));

      router(READY_ALL);
      wait_drained();
      sustained_three_class();
    endtask

    // RO writes and RO completions of slots 0 to 5 and IDO reads of slots 6
    // to 11, so every TLP may pass every TLP of another queue. The router
    // holds all three classes until the block holds at least 500, 250 and
    // 250 of them, then takes everything while a TLP is offered in every
    // cycle.
    //
    // Bound on the transfers that a head sees with rel_ready at 111: it is
    // picked within 3 x NUM_SLOTS picks, up to 15 earlier picks can still be
    // in the output buffer (its reservations cover R0 to R2), and once picked
    // it stands behind at most four TLPs in its class FIFO, between whose
    // transfers the east port takes at most two other classes. That gives
    // 3 x NUM_SLOTS - 1 + 15 + 10 other transfers.
    task sustained_three_class();
      int              open [$];
      int              cls;
      longint unsigned start_cycle;
      longint unsigned start_count;

      for (int k = 0; k < 12; k++)
        reg_write(REG_SLOT_MAP + 12'(4 * k), map_value(1'b1, 1'b0, k, 16'h0100 * 16'(k + 1) + 16'h0001));
      for (int k = 12; k < MAP_ENTRIES; k++) reg_write(REG_SLOT_MAP + 12'(4 * k), 32'h0);
      reg_write(REG_FUNC_EN, 32'h0000_FFFF);
      settle_map();
      head_limit = 3 * num_slots + 3 * CLASS_FIFO + 2 * CLASS_FIFO - 1;

      // Fill with the router held, a class at random in every cycle, sent
      // when its credits allow
      router(READY_ALL, 3'b111);
      while (model.class_count[CLASS_POSTED] < FILL_POSTED || model.class_count[CLASS_NONPOSTED] < FILL_HELD ||
             model.class_count[CLASS_COMPLETION] < FILL_HELD || !ingress_idle()) begin
        if (ingress_idle()) begin
          cls = $urandom_range(2);
          if (credit_free(cls)) send(passing_tlp(cls));
        end
        wait_core(1);
        if (cycle - test_start > watchdog_limit / 2) fail("testbench: the block did not fill to 500, 250 and 250 TLPs");
      end
      note($sformatf("filled to %0d, %0d and %0d TLPs at cycle %0d", model.class_count[CLASS_POSTED],
                     model.class_count[CLASS_NONPOSTED], model.class_count[CLASS_COMPLETION], cycle));

      // Router ready, input at one TLP per cycle within the credits
      start_cycle = cycle;
      start_count = transfers;
      head_watch = 1'b1;
      router(READY_ALL);
      while (cycle < start_cycle + SUSTAIN_WINDOW) begin
        if (ingress_idle()) begin
          open.delete();
          for (int c = 0; c < 3; c++) if (credit_free(c)) open.push_back(c);
          if (open.size() > 0) send(passing_tlp(open[$urandom_range(open.size() - 1)]));
        end
        wait_core(1);
      end
      wait_sent();
      figure("class_limits_sustained_rate_pct", longint'((transfers - start_count) * 100 / (cycle - start_cycle)));
      wait_drained();
      head_watch = 1'b0;
      figure("class_limits_head_wait_max", head_wait_max);
      note($sformatf("no queue head saw more than %0d transfers, limit %0d", head_wait_max, head_limit));
    endtask

    function crx_tlp_t passing_tlp(int cls);
      int slot;
      slot = $urandom_range(5);
      case (cls)
        CLASS_POSTED:    return posted_write(16'h0100 * 16'(slot + 1) + 16'h0001, 1'b1, 1'b0);
        CLASS_NONPOSTED: return build($urandom_range(1) ? TLP_MRD64 : TLP_MRD32, 16'h0100 * 16'(slot + 7) + 16'h0001, 1'b0, 1'b1);
        default:         return build($urandom_range(1) ? TLP_CPLD : TLP_CPL, 16'h0100 * 16'(slot + 1) + 16'h0001, 1'b1, 1'b0);
      endcase
    endfunction

    // Reads held for longer than the stamp window while posted writes
    // stream, then released into the running stream
    task test_aged();
      logic [15:0]     ids [$];
      longint unsigned stalls;
      longint unsigned start_cycle;
      longint unsigned next_probe;

      watchdog_limit = longint'(aged_admissions) * 3 + 60000;
      setup_map();
      router(READY_ALL, 3'b010);
      for (int k = 0; k < CLASS_FIFO + 3; k++) send(build(TLP_MRD32, id_for_slot(1)));
      wait_sent();

      // The held class takes every other east cycle, so the writes are
      // offered below half rate to keep the store from filling
      ids.push_back(id_for_slot(0));
      traffic = write_stream(ids);
      traffic.offer_pct = 40;
      traffic_on = 1'b1;
      stalls = ingress_stalls;
      start_cycle = cycle;
      next_probe = admissions + 20000;
      while (admissions < longint'(aged_admissions)) begin
        wait_core(1000);
        if (admissions > next_probe) begin
          send(build(TLP_MRD32, id_for_slot(3)));
          send(build(TLP_CPL, id_for_slot(3)));
          next_probe = admissions + 20000;
        end
      end
      if ((ingress_stalls - stalls) * 100 > cycle - start_cycle)
        fail($sformatf("admission stalled %0d of %0d cycles with only reads held", ingress_stalls - stalls, cycle - start_cycle));

      // Released into the running stream, each within the bound
      router(READY_ALL);
      foreach (model.entries[serial])
        if (model.entries[serial].cls == CLASS_NONPOSTED) set_deadline(serial, 200);
      wait_core(2000);
      stop_traffic();
      wait_drained();
    endtask

    // Random phases of traffic, back-pressure, register changes and resets
    task test_stress();
      watchdog_limit = 120000;
      setup_map();
      for (int phase = 0; phase < 24; phase++) begin
        int choice;
        choice = $urandom_range(9);
        traffic = mixed_traffic();
        traffic.posted_pct = $urandom_range(20, 80);
        traffic.nonposted_pct = $urandom_range(0, 100 - traffic.posted_pct);
        traffic.ro_pct = $urandom_range(100);
        traffic.ido_pct = $urandom_range(100);
        traffic.offer_pct = $urandom_range(30, 100);
        traffic.withdraw_pct = $urandom_range(10);
        foreach (ready_pct[c]) ready_pct[c] = $urandom_range(20, 100);
        router(ready_mode_e'($urandom_range(3)));
        traffic_on = 1'b1;
        wait_core($urandom_range(200, 800));
        case (choice)
          0, 1: begin
            stop_traffic();
            router(READY_ALL);
            wait_drained();
            reg_write(REG_FUNC_EN, {16'd0, 16'($urandom)});
          end
          2: begin
            stop_traffic();
            router(READY_ALL);
            wait_drained();
            random_map();
          end
          3: begin
            core_reset_pulse();
            apb_idle(6);
          end
          4: begin
            @(negedge vif.apb_clk);
            vif.apb_rst_n = 1'b0;
            apb_idle(APB_RESET_MIN);
            vif.apb_rst_n = 1'b1;
            apb_grace = 8;
          end
          default: check_counters_live();
        endcase
      end
    endtask

    task random_map();
      for (int k = 0; k < MAP_ENTRIES; k++)
        reg_write(REG_SLOT_MAP + 12'(4 * k), map_value($urandom_range(3) != 0, $urandom_range(3) == 0,
                                                       $urandom_range(31), id_pool[$urandom_range(id_pool.size() - 1)]));
      reg_write(REG_DEFAULT_SLOT, $urandom_range(31));
      settle_map();
    endtask

  endclass

endpackage
