// ============================================================================
// comber_rxo.sv
// Receive TLP ordering engine, top level
// ============================================================================

module comber_rxo
  import crx_pkg::*;
#(
  parameter  int NUM_SLOTS = 12,
  localparam int NQ        = 3 * NUM_SLOTS
) (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_hdr,
  input  logic [31:0]  ing_prefix,
  input  logic         ing_prefix_valid,
  input  logic [11:0]  ing_ptr,
  input  logic [2:0]   ing_func,

  output logic         crd_valid,
  output logic [1:0]   crd_class,

  output logic         rel_valid,
  input  logic [2:0]   rel_ready,
  output logic [127:0] rel_hdr,
  output logic [31:0]  rel_prefix,
  output logic         rel_prefix_valid,
  output logic [11:0]  rel_ptr,
  output logic [2:0]   rel_func,
  output logic [4:0]   rel_slot,
  output logic [1:0]   rel_class,
  output logic         rel_err,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         test_mode
);

  // ==========================================================================
  // Reset and clock gates
  // ==========================================================================

  logic       core_rst_n_applied;
  logic       rst;
  logic [3:0] busy;
  logic [3:0] gated_clk;
  logic       clk_core;
  logic       clk_admit;
  logic       clk_buffer;
  logic       clk_alloc;

  crx_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_applied)
  );

  assign rst = !core_rst_n_applied;

  crx_clock_ctrl #(
    .GROUPS (4)
  ) u_clock_ctrl (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .busy      (busy),
    .gated_clk (gated_clk)
  );

  assign clk_core   = gated_clk[0];
  assign clk_admit  = gated_clk[1];
  assign clk_buffer = gated_clk[2];
  assign clk_alloc  = gated_clk[3];

  // Scan is stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic [7:0]           ro_en;
  logic [7:0]           ido_en;
  logic [15:0]          map_valid;
  logic [15:0][15:0]    map_id;
  logic [15:0][4:0]     map_slot;
  logic [15:0]          map_busdev;
  logic [4:0]           default_slot;

  logic                 i1_valid;
  logic                 i1_take;
  logic [127:0]         i1_hdr;
  logic [31:0]          i1_prefix;
  logic [63:0]          i1_meta;
  logic [QUEUE_W-1:0]   i1_queue;
  logic [17:0]          stamp_count;
  logic [17:0]          stamp_stopped;
  logic [17:0]          stamp_now;
  logic                 ingress_empty;
  logic                 ingress_rst;

  logic                 i2_valid;
  logic                 alloc;
  logic                 alloc_ok;
  logic [BANKS-1:0]     alloc_select;
  logic [ENTRY_W-1:0]   alloc_entry;
  logic [LINK_CHECK_W-1:0] alloc_check;
  logic [BANKS-1:0]     bank_read;
  logic                 store_empty;
  logic [LEVEL_W-1:0]   store_level;

  logic                 adm_valid;
  logic [QUEUE_W-1:0]   adm_queue;
  logic [ENTRY_W-1:0]   adm_entry;
  logic [STAMP_W-1:0]   adm_stamp;
  logic                 adm_ro;
  logic                 adm_ido;
  logic [1:0]           adm_avoid_bank;
  logic [127:0]         write_hdr;
  logic [31:0]          write_prefix;
  logic [63:0]          write_meta;

  logic                 pop_valid;
  logic [NQ-1:0]        pop_select;
  logic [QUEUE_W-1:0]   pop_queue;
  logic [ENTRY_W-1:0]   pop_entry;
  logic [BANKS-1:0]     release_bank;
  logic                 retry_hold;
  logic                 free_valid;
  logic [ENTRY_W-1:0]   free_entry;

  logic [ENTRY_W-1:0]   meta_read_entry;
  logic [BANKS-1:0]     meta_bank;
  logic                 link_read;
  logic [ENTRY_W-1:0]   link_read_entry;
  logic                 link_write;
  logic [ENTRY_W-1:0]   link_write_entry;
  logic [LANE_W-1:0]    link_write_lane;
  logic [BANKS-1:0][3:0] link_write_lanes;

  logic [NQ-1:0]              head_valid;
  logic [NQ-1:0]              head_two;
  logic [NQ-1:0]              head_pend;
  logic [NQ-1:0][STAMP_W-1:0] head_stamp;
  logic [NQ-1:0]              s1_pend;
  logic [NQ-1:0]              s1_aged;
  logic [NQ-1:0][STAMP_W-1:0] s1_stamp;
  logic [NQ-1:0]              s1_ro;
  logic [NQ-1:0]              s1_ido;
  logic [NQ-1:0]              s2_pend;
  logic [NQ-1:0]              s2_aged;
  logic [NQ-1:0][STAMP_W-1:0] s2_stamp;
  logic [NQ-1:0]              next_valid;
  logic [NQ-1:0]              next_two;
  logic [NQ-1:0]              next_pend;
  logic [NQ-1:0]              next_aged;
  logic [NQ-1:0]              new_head;
  logic [NQ-1:0]              new_s1;
  logic                       land_head;
  logic                       land_s1;
  logic                       land_narrow;
  logic [NQ-1:0]              land_select;
  logic [STAMP_W-1:0]         land_stamp;
  logic                       land_ro;
  logic                       land_ido;
  logic                       queues_idle;
  logic                       chase_fatal;
  logic [1:0]                 chase_corrected;

  logic [NQ-1:0]        ready;
  logic                 throttle;
  logic                 posted_too_old;
  logic                 throttle_any;
  logic                 fatal;
  logic                 release_empty;
  logic                 buffer_busy;

  logic                 ev_release;
  logic                 ev_uncorr;
  logic [1:0]           ev_corr_count;
  logic                 all_empty;
  logic                 core_irq;

  logic                 acc_valid;
  logic                 acc_write;
  logic [11:0]          acc_addr;
  logic [31:0]          acc_wdata;
  logic [31:0]          acc_rdata;

  logic [BANKS-1:0]         hdr_ce;
  logic [BANKS-1:0]         hdr_we;
  logic [BANKS-1:0][7:0]    hdr_addr;
  logic [BANKS-1:0][127:0]  hdr_wd;
  logic [BANKS-1:0][127:0]  hdr_rd;
  logic [BANKS-1:0]         pre_ce;
  logic [BANKS-1:0]         pre_we;
  logic [BANKS-1:0][7:0]    pre_addr;
  logic [BANKS-1:0][31:0]   pre_wd;
  logic [BANKS-1:0][31:0]   pre_rd;
  logic [BANKS-1:0]         meta_ce;
  logic [BANKS-1:0]         meta_we;
  logic [BANKS-1:0][7:0]    meta_addr;
  logic [BANKS-1:0][63:0]   meta_wd;
  logic [BANKS-1:0][63:0]   meta_rd;
  logic [BANKS-1:0]         link_ren;
  logic [BANKS-1:0][5:0]    link_raddr;
  logic [BANKS-1:0][63:0]   link_rdata;
  logic [BANKS-1:0]         link_wen;
  logic [BANKS-1:0][5:0]    link_waddr;
  logic [BANKS-1:0][63:0]   link_wdata;
  logic [BANKS-1:0][63:0]   link_wmask;

  // ==========================================================================
  // Gate enables, one cycle ahead
  // ==========================================================================

  assign busy[0] = !queues_idle || !ingress_empty || i2_valid || !release_empty;
  assign busy[1] = !ingress_empty || i2_valid;
  assign busy[2] = buffer_busy;
  assign busy[3] = i1_valid || i2_valid || pop_valid || free_valid;

  // ==========================================================================
  // Ingress I0, I1
  // ==========================================================================

  // After a fatal error the ingress is held in reset, which drops ing_ready.
  assign ingress_rst = rst || fatal;

  crx_ingress #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_ingress (
    .clk              (core_clk),
    .rst              (ingress_rst),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_hdr          (ing_hdr),
    .ing_prefix       (ing_prefix),
    .ing_prefix_valid (ing_prefix_valid),
    .ing_ptr          (ing_ptr),
    .ing_func         (ing_func),
    .ro_en            (ro_en),
    .ido_en           (ido_en),
    .map_valid        (map_valid),
    .map_id           (map_id),
    .map_slot         (map_slot),
    .map_busdev       (map_busdev),
    .default_slot     (default_slot),
    .i1_valid         (i1_valid),
    .i1_take          (i1_take),
    .i1_hdr           (i1_hdr),
    .i1_prefix        (i1_prefix),
    /* verilator lint_off PINCONNECTEMPTY */
    .i1_prefix_valid  (),
    .i1_ptr           (),
    .i1_func          (),
    .i1_slot          (),
    .i1_class         (),
    .i1_ro            (),
    .i1_ido           (),
    .i1_stamp         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .i1_queue         (i1_queue),
    .i1_meta          (i1_meta),
    .stamp_now        (stamp_count),
    .empty            (ingress_empty)
  );

  // Stamp at a fatal stop
  //
  // The ingress reset that holds the stop also clears the stamp counter,
  // while the posted TLPs in the block keep their stamps. The stamp of the
  // stop cycle is kept and ORed in, since the counter stays zero for the
  // whole stop, so the age compares see no jump and take no mux.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      stamp_stopped <= '0;
    end else if (fatal) begin
      stamp_stopped <= stamp_now;
    end
  end

  assign stamp_now = stamp_count | stamp_stopped;

  // ==========================================================================
  // Admission I2 and allocator
  // ==========================================================================

  crx_admit u_admit (
    .clk          (clk_admit),
    .rst          (rst),
    .stop         (fatal),
    .throttle     (throttle_any),
    .i1_valid     (i1_valid),
    .i1_take      (i1_take),
    .i1_hdr       (i1_hdr),
    .i1_prefix    (i1_prefix),
    .i1_meta      (i1_meta),
    .alloc_ok     (alloc_ok),
    .alloc_entry  (alloc_entry),
    .alloc        (alloc),
    .adm_valid    (adm_valid),
    .adm_queue    (adm_queue),
    .adm_entry    (adm_entry),
    .adm_stamp    (adm_stamp),
    .adm_ro       (adm_ro),
    .adm_ido      (adm_ido),
    .write_hdr    (write_hdr),
    .write_prefix (write_prefix),
    .write_meta   (write_meta),
    .i2_valid     (i2_valid)
  );

  crx_alloc u_alloc (
    .clk         (clk_alloc),
    .rst         (rst),
    .bank_read   (bank_read),
    .avoid_bank  (adm_avoid_bank),
    .alloc       (alloc),
    .alloc_ok    (alloc_ok),
    .alloc_select (alloc_select),
    .alloc_entry (alloc_entry),
    .alloc_check (alloc_check),
    .free_valid  (free_valid),
    .free_entry  (free_entry),
    .store_empty (store_empty),
    .store_level (store_level)
  );

  // ==========================================================================
  // Queues and matrices
  // ==========================================================================

  crx_queues #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_queues (
    .clk              (clk_core),
    .rst              (rst),
    .pop_valid        (pop_valid),
    .pop_select       (pop_select),
    .pop_queue        (pop_queue),
    .pop_entry        (pop_entry),
    .release_bank     (release_bank),
    .retry_hold       (retry_hold),
    .i1_take          (i1_take),
    .i1_queue         (i1_queue),
    .adm_valid        (adm_valid),
    .adm_queue        (adm_queue),
    .adm_entry        (adm_entry),
    .adm_check        (alloc_check),
    .adm_stamp        (adm_stamp),
    .adm_ro           (adm_ro),
    .adm_ido          (adm_ido),
    .adm_avoid_bank   (adm_avoid_bank),
    .stamp_now        (stamp_now),
    .meta_read_entry  (meta_read_entry),
    .meta_bank        (meta_bank),
    .meta_rdata       (meta_rd),
    .link_read        (link_read),
    .link_read_entry  (link_read_entry),
    .link_rdata       (link_rdata),
    .link_write       (link_write),
    .link_write_entry (link_write_entry),
    .link_write_lane  (link_write_lane),
    .link_write_lanes (link_write_lanes),
    .head_valid       (head_valid),
    .head_two         (head_two),
    .head_pend        (head_pend),
    .head_stamp       (head_stamp),
    .s1_pend          (s1_pend),
    .s1_aged          (s1_aged),
    .s1_stamp         (s1_stamp),
    .s1_ro            (s1_ro),
    .s1_ido           (s1_ido),
    .s2_pend          (s2_pend),
    .s2_aged          (s2_aged),
    .s2_stamp         (s2_stamp),
    .next_valid       (next_valid),
    .next_two         (next_two),
    .next_pend        (next_pend),
    .next_aged        (next_aged),
    .new_head         (new_head),
    .new_s1           (new_s1),
    .land_head        (land_head),
    .land_s1          (land_s1),
    .land_narrow      (land_narrow),
    .land_select      (land_select),
    .land_stamp       (land_stamp),
    .land_ro          (land_ro),
    .land_ido         (land_ido),
    .queues_idle      (queues_idle),
    .fatal_error      (chase_fatal),
    .corrected        (chase_corrected)
  );

  crx_depmatrix #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_depmatrix (
    .clk         (clk_core),
    .rst         (rst),
    .pop_select  (pop_select),
    .head_valid  (head_valid),
    .head_two    (head_two),
    .head_pend   (head_pend),
    .head_stamp  (head_stamp),
    .s1_pend     (s1_pend),
    .s1_aged     (s1_aged),
    .s1_stamp    (s1_stamp),
    .s1_ro       (s1_ro),
    .s1_ido      (s1_ido),
    .s2_pend     (s2_pend),
    .s2_aged     (s2_aged),
    .s2_stamp    (s2_stamp),
    .next_valid  (next_valid),
    .next_two    (next_two),
    .next_pend   (next_pend),
    .next_aged   (next_aged),
    .new_head    (new_head),
    .new_s1      (new_s1),
    .adm_ro      (adm_ro),
    .adm_ido     (adm_ido),
    .land_head   (land_head),
    .land_s1     (land_s1),
    .land_narrow (land_narrow),
    .land_select (land_select),
    .land_stamp  (land_stamp),
    .land_ro     (land_ro),
    .land_ido    (land_ido),
    .stamp_now   (stamp_now),
    .ready       (ready),
    .throttle    (throttle)
  );

  // ==========================================================================
  // Release
  // ==========================================================================

  crx_release #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_release (
    .clk              (core_clk),
    .clk_buffer       (clk_buffer),
    .rst              (rst),
    .ready            (ready),
    .hold_pick        (retry_hold),
    .fatal_in         (chase_fatal),
    .fatal            (fatal),
    .pop_valid        (pop_valid),
    .pop_select       (pop_select),
    .pop_queue        (pop_queue),
    .pop_entry        (pop_entry),
    .post_head_stamp  (head_stamp[NUM_SLOTS-1:0]),
    .hdr_rdata        (hdr_rd),
    .pre_rdata        (pre_rd),
    .meta_rdata       (meta_rd),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .rel_ready        (rel_ready),
    .rel_valid        (rel_valid),
    .rel_hdr          (rel_hdr),
    .rel_prefix       (rel_prefix),
    .rel_prefix_valid (rel_prefix_valid),
    .rel_ptr          (rel_ptr),
    .rel_func         (rel_func),
    .rel_slot         (rel_slot),
    .rel_class        (rel_class),
    .rel_err          (rel_err),
    .crd_valid        (crd_valid),
    .crd_class        (crd_class),
    .chase_corrected  (chase_corrected),
    .ev_release       (ev_release),
    .ev_uncorr        (ev_uncorr),
    .ev_corr_count    (ev_corr_count),
    .stamp_now        (stamp_now),
    .posted_too_old   (posted_too_old),
    .release_empty    (release_empty),
    .buffer_busy      (buffer_busy)
  );

  // Posted TLPs past the queue heads hold admission as well
  assign throttle_any = throttle | posted_too_old;

  // ==========================================================================
  // Entry store
  // ==========================================================================

  crx_store_port u_store_port (
    .clk              (core_clk),
    .rst              (rst),
    .release_bank     (release_bank),
    .release_entry    (pop_entry),
    .meta_bank        (meta_bank),
    .meta_entry       (meta_read_entry),
    .write            (alloc),
    .write_select     (alloc_select),
    .write_entry      (alloc_entry),
    .write_hdr        (write_hdr),
    .write_prefix     (write_prefix),
    .write_meta       (write_meta),
    .link_read        (link_read),
    .link_read_entry  (link_read_entry),
    .link_write       (link_write),
    .link_write_entry (link_write_entry),
    .link_write_lane  (link_write_lane),
    .link_write_lanes (link_write_lanes),
    .bank_read        (bank_read),
    .hdr_ce           (hdr_ce),
    .hdr_we           (hdr_we),
    .hdr_addr         (hdr_addr),
    .hdr_wd           (hdr_wd),
    .pre_ce           (pre_ce),
    .pre_we           (pre_we),
    .pre_addr         (pre_addr),
    .pre_wd           (pre_wd),
    .meta_ce          (meta_ce),
    .meta_we          (meta_we),
    .meta_addr        (meta_addr),
    .meta_wd          (meta_wd),
    .link_ren         (link_ren),
    .link_raddr       (link_raddr),
    .link_wen         (link_wen),
    .link_waddr       (link_waddr),
    .link_wdata       (link_wdata),
    .link_wmask       (link_wmask)
  );

  crx_store u_store (
    .clk        (core_clk),
    .hdr_ce     (hdr_ce),
    .hdr_we     (hdr_we),
    .hdr_addr   (hdr_addr),
    .hdr_wd     (hdr_wd),
    .hdr_rd     (hdr_rd),
    .pre_ce     (pre_ce),
    .pre_we     (pre_we),
    .pre_addr   (pre_addr),
    .pre_wd     (pre_wd),
    .pre_rd     (pre_rd),
    .meta_ce    (meta_ce),
    .meta_we    (meta_we),
    .meta_addr  (meta_addr),
    .meta_wd    (meta_wd),
    .meta_rd    (meta_rd),
    .link_ren   (link_ren),
    .link_raddr (link_raddr),
    .link_rdata (link_rdata),
    .link_wen   (link_wen),
    .link_waddr (link_waddr),
    .link_wdata (link_wdata),
    .link_wmask (link_wmask)
  );

  // ==========================================================================
  // Registers and APB
  // ==========================================================================

  assign all_empty = store_empty && ingress_empty && !i2_valid && release_empty;

  crx_regs #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_regs (
    .clk           (core_clk),
    .rst           (rst),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .ro_en         (ro_en),
    .ido_en        (ido_en),
    .map_valid     (map_valid),
    .map_id        (map_id),
    .map_slot      (map_slot),
    .map_busdev    (map_busdev),
    .default_slot  (default_slot),
    .all_empty     (all_empty),
    .fatal         (fatal),
    .throttled     (throttle_any),
    .store_level   (store_level),
    .ev_admit      (adm_valid),
    .ev_release    (ev_release),
    .ev_corr_count (ev_corr_count),
    .ev_uncorr     (ev_uncorr),
    .irq           (core_irq)
  );

  crx_apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .core_clk    (core_clk),
    .core_rst    (rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .test_mode   (test_mode),
    .core_irq    (core_irq),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The held stop stamp relies on the stamp counter staying cleared.
  always @(posedge core_clk) begin
    if (!rst && stamp_stopped != '0) begin
      assert (stamp_count == '0);
    end
  end

endmodule
