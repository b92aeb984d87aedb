// ============================================================================
// crx_tb_pkg.sv
// Testbench types, register model and reference model
// ============================================================================

`timescale 1ns/1ps

package crx_tb_pkg;

  // ==========================================================================
  // Encodings and sizes
  // ==========================================================================

  localparam int CLASS_POSTED     = 0;
  localparam int CLASS_NONPOSTED  = 1;
  localparam int CLASS_COMPLETION = 2;

  localparam int MAX_SLOTS     = 18;
  localparam int STORE_ENTRIES = 1024;
  localparam int MAP_ENTRIES   = 16;
  localparam int CLASS_FIFO    = 5;

  // Most TLPs of each class in the block at once, as the transaction layer's
  // initial header credits and the read requester's reservation keep them
  localparam int POSTED_MAX     = 512;
  localparam int NONPOSTED_MAX  = 256;
  localparam int COMPLETION_MAX = 256;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_PARAM         = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_ERR_STATUS    = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] REG_FUNC_EN       = 12'h020;
  localparam logic [11:0] REG_DEFAULT_SLOT  = 12'h024;
  localparam logic [11:0] REG_SLOT_MAP      = 12'h040;
  localparam logic [11:0] REG_ADMIT_COUNT   = 12'h080;
  localparam logic [11:0] REG_RELEASE_COUNT = 12'h084;
  localparam logic [11:0] REG_CORR_COUNT    = 12'h088;
  localparam logic [11:0] REG_UNCORR_COUNT  = 12'h08C;
  localparam logic [11:0] REG_STORE_LEVEL   = 12'h090;

  localparam logic [31:0] ID_VALUE          = 32'h4352_5830;
  localparam logic [31:0] FUNC_EN_RESET     = 32'h0000_00FF;

  // STATUS bits
  localparam int STATUS_FATAL     = 0;
  localparam int STATUS_PENDING   = 1;
  localparam int STATUS_THROTTLED = 2;
  localparam int STATUS_EMPTY     = 3;

  // TLP kinds built by the generator
  typedef enum int {
    TLP_MWR32,
    TLP_MWR64,
    TLP_MSG,
    TLP_MSGD,
    TLP_MRD32,
    TLP_MRD64,
    TLP_MRDLK,
    TLP_IORD,
    TLP_IOWR,
    TLP_CFGRD0,
    TLP_CFGWR1,
    TLP_FETCHADD,
    TLP_SWAP,
    TLP_CAS,
    TLP_ODD,
    TLP_CPL,
    TLP_CPLD,
    TLP_CPLLK,
    TLP_CPLDLK
  } tlp_kind_e;

  // One TLP as seen on the west or east port
  typedef struct packed {
    logic [127:0] hdr;
    logic [31:0]  prefix;
    logic         prefix_valid;
    logic [11:0]  ptr;
    logic [2:0]   func;
  } crx_tlp_t;

  // One TLP held by the reference model
  typedef struct {
    crx_tlp_t        tlp;
    int unsigned     serial;
    longint unsigned seq;
    int              cls;
    int              slot;
    int              queue;
    bit              ro;
    bit              ido;
    longint unsigned admit_cycle;
    longint unsigned admit_ready;
    bit              expect_err;
    logic [127:0]    hdr_flip;
    logic [31:0]     prefix_flip;
    bit              never_release;
  } crx_entry_t;

  // ==========================================================================
  // Header fields
  // ==========================================================================

  function automatic logic [2:0] hdr_fmt(logic [127:0] hdr);
    return hdr[127:125];
  endfunction

  function automatic logic [4:0] hdr_type(logic [127:0] hdr);
    return hdr[124:120];
  endfunction

  function automatic bit hdr_ro(logic [127:0] hdr);
    return hdr[96 + 13];
  endfunction

  function automatic bit hdr_ido(logic [127:0] hdr);
    return hdr[96 + 18];
  endfunction

  function automatic logic [15:0] hdr_id(logic [127:0] hdr);
    return hdr[95:80];
  endfunction

  function automatic int unsigned hdr_serial(logic [127:0] hdr);
    return hdr[31:0];
  endfunction

  function automatic int tlp_class(logic [127:0] hdr);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt  = hdr_fmt(hdr);
    kind = hdr_type(hdr);
    if (kind[4:3] == 2'b10) return CLASS_POSTED;
    if (kind == 5'b00000 && fmt[2:1] == 2'b01) return CLASS_POSTED;
    if (kind == 5'b01010 || kind == 5'b01011) return CLASS_COMPLETION;
    return CLASS_NONPOSTED;
  endfunction

  function automatic int class_limit(int cls);
    case (cls)
      CLASS_POSTED:    return POSTED_MAX;
      CLASS_NONPOSTED: return NONPOSTED_MAX;
      default:         return COMPLETION_MAX;
    endcase
  endfunction

  function automatic string class_name(int cls);
    case (cls)
      CLASS_POSTED:     return "P";
      CLASS_NONPOSTED:  return "NP";
      CLASS_COMPLETION: return "CPL";
      default:          return "?";
    endcase
  endfunction

  // ==========================================================================
  // Header construction
  // ==========================================================================

  // DW3 carries the serial number that identifies the TLP at the east port,
  // so fault masks in the tests leave bits 31:0 alone.
  function automatic logic [127:0] make_header(tlp_kind_e kind, logic [15:0] id, bit ro, bit ido,
                                               int length_dw, int unsigned serial);
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [2:0]  fmt;
    logic [4:0]  code;
    bit          completion;

    completion = 1'b0;
    case (kind)
      TLP_MWR32:    begin fmt = 3'b010; code = 5'b00000; end
      TLP_MWR64:    begin fmt = 3'b011; code = 5'b00000; end
      TLP_MSG:      begin fmt = 3'b001; code = {2'b10, 3'($urandom_range(5))}; end
      TLP_MSGD:     begin fmt = 3'b011; code = {2'b10, 3'($urandom_range(5))}; end
      TLP_MRD32:    begin fmt = 3'b000; code = 5'b00000; end
      TLP_MRD64:    begin fmt = 3'b001; code = 5'b00000; end
      TLP_MRDLK:    begin fmt = 3'b000; code = 5'b00001; end
      TLP_IORD:     begin fmt = 3'b000; code = 5'b00010; end
      TLP_IOWR:     begin fmt = 3'b010; code = 5'b00010; end
      TLP_CFGRD0:   begin fmt = 3'b000; code = 5'b00100; end
      TLP_CFGWR1:   begin fmt = 3'b010; code = 5'b00101; end
      TLP_FETCHADD: begin fmt = 3'b011; code = 5'b01100; end
      TLP_SWAP:     begin fmt = 3'b010; code = 5'b01101; end
      TLP_CAS:      begin fmt = 3'b011; code = 5'b01110; end
      TLP_CPL:      begin fmt = 3'b000; code = 5'b01010; completion = 1'b1; end
      TLP_CPLD:     begin fmt = 3'b010; code = 5'b01010; completion = 1'b1; end
      TLP_CPLLK:    begin fmt = 3'b000; code = 5'b01011; completion = 1'b1; end
      TLP_CPLDLK:   begin fmt = 3'b010; code = 5'b01011; completion = 1'b1; end
      default: begin
        // Encodings outside the named kinds, all of them non-posted
        fmt = 3'($urandom_range(3));
        case ($urandom_range(3))
          0:       code = 5'b11011;
          1:       code = 5'b00011;
          2:       code = 5'b01111;
          default: code = 5'b11111;
        endcase
      end
    endcase

    dw0        = $urandom;
    dw0[31:29] = fmt;
    dw0[28:24] = code;
    dw0[18]    = ido;
    dw0[13]    = ro;
    dw0[9:0]   = 10'(length_dw);

    dw1 = $urandom;
    dw1[31:16] = id;
    dw2 = $urandom;
    if (completion) dw2[31:16] = 16'($urandom);
    return {dw0, dw1, dw2, serial};
  endfunction

  // ==========================================================================
  // Slot map
  // ==========================================================================

  class crx_slot_map;

    int          num_slots;
    logic [31:0] entry [MAP_ENTRIES];
    logic [4:0]  default_slot;

    function new(int num_slots);
      this.num_slots = num_slots;
      clear();
    endfunction

    function void clear();
      foreach (entry[k]) entry[k] = '0;
      default_slot = '0;
    endfunction

    function void copy(crx_slot_map from);
      foreach (entry[k]) entry[k] = from.entry[k];
      default_slot = from.default_slot;
    endfunction

    function logic [4:0] clamp(logic [4:0] slot);
      return (int'(slot) >= num_slots) ? 5'(num_slots - 1) : slot;
    endfunction

    // Register image of a written entry
    function logic [31:0] stored_entry(logic [31:0] value);
      logic [31:0] image;
      image        = '0;
      image[15:0]  = value[15:0];
      image[20:16] = clamp(value[20:16]);
      image[24]    = value[24];
      image[31]    = value[31];
      return image;
    endfunction

    function logic [31:0] stored_default(logic [31:0] value);
      return {27'd0, clamp(value[4:0])};
    endfunction

    function int lookup(logic [15:0] id);
      for (int k = 0; k < MAP_ENTRIES; k++) begin
        if (entry[k][31]) begin
          if (entry[k][24] ? (id[15:3] == entry[k][15:3]) : (id == entry[k][15:0])) return int'(entry[k][20:16]);
        end
      end
      return int'(default_slot);
    endfunction

  endclass

  // ==========================================================================
  // Register model
  // ==========================================================================

  class crx_reg_model;

    int          num_slots;
    logic [15:0] func_en;
    logic [1:0]  irq_enable;
    logic [1:0]  err_status;
    bit          fatal;
    crx_slot_map active;
    crx_slot_map shadow;
    bit          map_pending;
    int unsigned admit_count;
    int unsigned release_count;
    int unsigned corr_low;
    int unsigned corr_high;
    int unsigned uncorr_count;

    function new(int num_slots);
      this.num_slots = num_slots;
      active = new(num_slots);
      shadow = new(num_slots);
      reset();
    endfunction

    function void reset();
      func_en       = FUNC_EN_RESET[15:0];
      irq_enable    = '0;
      err_status    = '0;
      fatal         = 1'b0;
      map_pending   = 1'b0;
      admit_count   = 0;
      release_count = 0;
      corr_low      = 0;
      corr_high     = 0;
      uncorr_count  = 0;
      active.clear();
      shadow.clear();
    endfunction

    function bit ro_enabled(int func);
      return func_en[func];
    endfunction

    function bit ido_enabled(int func);
      return func_en[8 + func];
    endfunction

    function bit irq_expected();
      return fatal || ((err_status & irq_enable) != 0);
    endfunction

    // Value of a register whose contents the bench knows exactly
    function bit known(logic [11:0] addr, output logic [31:0] value);
      value = '0;
      if (addr >= REG_SLOT_MAP && addr < REG_SLOT_MAP + 4 * MAP_ENTRIES && addr[1:0] == 2'b00) begin
        value = shadow.entry[(addr - REG_SLOT_MAP) >> 2];
        return 1'b1;
      end
      case (addr)
        REG_ID:           value = ID_VALUE;
        REG_PARAM:        value = {16'd0, 8'(3 * num_slots), 3'd0, 5'(num_slots)};
        REG_ERR_STATUS:   value = {29'd0, fatal, err_status};
        REG_IRQ_ENABLE:   value = {30'd0, irq_enable};
        REG_FUNC_EN:      value = {16'd0, func_en};
        REG_DEFAULT_SLOT: value = {27'd0, shadow.default_slot};
        REG_UNCORR_COUNT: value = uncorr_count;
        REG_STATUS, REG_ADMIT_COUNT, REG_RELEASE_COUNT, REG_CORR_COUNT, REG_STORE_LEVEL: return 1'b0;
        default:          value = '0;
      endcase
      return 1'b1;
    endfunction

    // Effect of an accepted write
    function void write(logic [11:0] addr, logic [31:0] data);
      if (addr >= REG_SLOT_MAP && addr < REG_SLOT_MAP + 4 * MAP_ENTRIES && addr[1:0] == 2'b00) begin
        shadow.entry[(addr - REG_SLOT_MAP) >> 2] = shadow.stored_entry(data);
        return;
      end
      case (addr)
        REG_ERR_STATUS:   err_status &= ~data[1:0];
        REG_IRQ_ENABLE:   irq_enable = data[1:0];
        REG_FUNC_EN:      func_en = data[15:0];
        REG_DEFAULT_SLOT: shadow.default_slot = shadow.stored_default(data);
        default:          ;
      endcase
    endfunction

  endclass

  // ==========================================================================
  // Reference model of the store, queues and release order
  // ==========================================================================

  class crx_ref_model;

    int              num_slots;
    crx_entry_t      entries [int unsigned];
    // Keyed by queue number: fixed arrays of more than 32 queues lose
    // pushes in the Verilator release in use.
    int unsigned     queue_list [int][$];
    longint unsigned next_seq;
    int              in_block;
    int              class_count [3];
    int              class_peak [3];
    int              over_limit;

    function new(int num_slots);
      this.num_slots = num_slots;
      next_seq = 0;
      flush();
    endfunction

    // Everything in the block is lost at a core reset
    function void flush();
      entries.delete();
      queue_list.delete();
      in_block = 0;
      over_limit = 0;
      foreach (class_count[c]) class_count[c] = 0;
      foreach (class_peak[c]) class_peak[c] = 0;
    endfunction

    function int queue_of(int cls, int slot);
      return cls * num_slots + slot;
    endfunction

    // Pass rule of the ordering engine
    function bit may_pass(const ref crx_entry_t x, const ref crx_entry_t y);
      return ((x.cls == CLASS_POSTED || x.cls == CLASS_COMPLETION) && x.ro) || (x.ido && x.slot != y.slot);
    endfunction

    function void admit(ref crx_entry_t e);
      e.seq   = next_seq++;
      e.queue = queue_of(e.cls, e.slot);
      entries[e.serial] = e;
      queue_list[e.queue].push_back(e.serial);
      in_block++;
      class_count[e.cls]++;
      if (class_count[e.cls] > class_peak[e.cls]) class_peak[e.cls] = class_count[e.cls];
      if (class_count[e.cls] > class_limit(e.cls)) over_limit++;
    endfunction

    // Admission limits of the interface. A full store or a bank stall never
    // explains a refused posted TLP while every class is within its limit.
    function bit within_limits();
      foreach (class_count[c]) if (class_count[c] > class_limit(c)) return 1'b0;
      return 1'b1;
    endfunction

    function int depth(int queue);
      return queue_list.exists(queue) ? queue_list[queue].size() : 0;
    endfunction

    function bit holds(int unsigned serial);
      return entries.exists(serial);
    endfunction

    function string describe(int unsigned serial);
      crx_entry_t e;
      if (!entries.exists(serial)) return $sformatf("serial %0d (not in the block)", serial);
      e = entries[serial];
      return $sformatf("serial %0d (%s slot %0d ro %0d ido %0d func %0d, admitted cycle %0d)",
                       serial, class_name(e.cls), e.slot, e.ro, e.ido, e.tlp.func, e.admit_cycle);
    endfunction

    // Reason why releasing this TLP now breaks the order rule, or ""
    function string order_error(int unsigned serial);
      crx_entry_t x;
      crx_entry_t y;
      int unsigned first;
      x = entries[serial];
      first = queue_list[x.queue][0];
      if (first != serial) return $sformatf("older %s of the same queue is unreleased", describe(first));
      for (int slot = 0; slot < num_slots; slot++) begin
        int q;
        q = queue_of(CLASS_POSTED, slot);
        if (q == x.queue || depth(q) == 0) continue;
        y = entries[queue_list[q][0]];
        if (y.seq < x.seq && !may_pass(x, y)) return $sformatf("it may not pass the older posted %s", describe(y.serial));
      end
      return "";
    endfunction

    function void retire(int unsigned serial);
      crx_entry_t e;
      e = entries[serial];
      void'(queue_list[e.queue].pop_front());
      entries.delete(serial);
      in_block--;
      class_count[e.cls]--;
    endfunction

    // Oldest entry of the given classes, by admission order
    function bit oldest(bit [2:0] classes, output crx_entry_t e);
      bit found;
      found = 1'b0;
      for (int q = 0; q < 3 * num_slots; q++) begin
        if (depth(q) == 0) continue;
        if (!classes[q / num_slots]) continue;
        if (!found || entries[queue_list[q][0]].seq < e.seq) begin
          e = entries[queue_list[q][0]];
          found = 1'b1;
        end
      end
      return found;
    endfunction

  endclass

endpackage
