// HARQ soft-buffer manager: clocking, hit pipeline, line engine and fabric side.
module hsb
  import hsb_pkg::*;
(
  // dematcher
  input  logic                        dm_valid,
  output logic                        dm_ready,
  input  logic [LANES*LLR_BITS-1:0]   dm_llr,
  input  logic [PROCESS_BITS-1:0]     dm_process,
  input  logic [OFFSET_BITS-1:0]      dm_offset,
  input  logic                        dm_initial,
  input  logic                        dm_last,
  input  logic                        dm_rate,

  // decoder
  output logic                        dec_valid,
  input  logic                        dec_ready,
  output logic [LANES*LLR_BITS-1:0]   dec_llr,
  output logic [PROCESS_BITS-1:0]     dec_process,
  output logic [OFFSET_BITS-1:0]      dec_offset,
  output logic                        dec_last,
  input  logic                        dec_rate,

  // scheduler
  input  logic                        sch_valid,
  output logic                        sch_ready,
  input  logic [31:0]                 sch_data,
  input  logic                        sch_rate,

  // AXI4 master
  output logic [1:0]                  axi_awid,
  output logic [31:0]                 axi_awaddr,
  output logic [7:0]                  axi_awlen,
  output logic [2:0]                  axi_awsize,
  output logic [1:0]                  axi_awburst,
  output logic                        axi_awvalid,
  input  logic                        axi_awready,
  output logic [63:0]                 axi_wdata,
  output logic [7:0]                  axi_wstrb,
  output logic                        axi_wlast,
  output logic                        axi_wvalid,
  input  logic                        axi_wready,
  input  logic [1:0]                  axi_bid,
  input  logic [1:0]                  axi_bresp,
  input  logic                        axi_bvalid,
  output logic                        axi_bready,
  output logic [1:0]                  axi_arid,
  output logic [31:0]                 axi_araddr,
  output logic [7:0]                  axi_arlen,
  output logic [2:0]                  axi_arsize,
  output logic [1:0]                  axi_arburst,
  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  input  logic [1:0]                  axi_rid,
  input  logic [63:0]                 axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,

  // AHB-Lite slave
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,
  output logic                        irq,

  // clocks, resets, rate and test
  input  logic                        clk_hi,
  input  logic                        clk_lo,
  input  logic                        fab_clk,
  input  logic                        scan_clk,
  input  logic                        core_rst_n,
  input  logic                        fab_rst_n,
  output logic                        core_rate,
  input  logic                        test_mode,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                 scan_in,         // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                 scan_out
);

  localparam int ENTRY_BITS = TAG_BITS + PROCESS_BITS + 2;
  localparam int WORD_BITS = LANES*CODE_BITS;
  localparam int BEAT_BITS = LANES*LLR_BITS;

  // clocks and resets
  logic                         core_clk;
  logic                         fab_clk_tree;
  logic                         core_rst_sync_n;
  logic                         fab_rst_sync_n;
  logic                         lo_active;
  logic                         select_lo;

  // rate change
  logic                         rate_request;
  logic                         rate_target;
  logic                         rate_ack;
  logic                         rate_busy;
  logic                         rate_current;
  logic                         hold_ports;
  logic                         hold_out;
  logic                         ports_open;
  logic                         core_drained;
  logic                         core_init_done;

  // core register bus
  logic                         f_req;
  logic                         f_write;
  logic [11:0]                  f_addr;
  logic [31:0]                  f_wdata;
  logic                         f_idle;
  logic                         f_core_running;
  logic                         f_done;
  logic [31:0]                  f_rdata;
  logic                         f_error;
  logic [3:0]                   f_status;
  logic [3:0]                   f_event;
  logic                         c_valid;
  logic                         c_write;
  logic [11:0]                  c_addr;
  logic [31:0]                  c_wdata;
  logic                         c_ack;
  logic [31:0]                  c_rdata;
  logic                         c_error;
  logic [3:0]                   c_status;
  logic [3:0]                   c_event;
  logic                         regs_hit;
  logic [31:0]                  regs_rdata;
  logic                         table_hit;
  logic [31:0]                  table_rdata;
  logic                         regs_selected;
  logic                         access_pending;
  logic [1:0]                   access_hit;      // {regs, table} for the access of the last cycle

  // process table
  logic [PROCESS_BITS-1:0]      beat_process;
  logic [LINE_BITS-1:0]         beat_base;
  logic [PROCESS_BITS-1:0]      lookup_process;
  logic [LINE_BITS-1:0]         lookup_base;
  logic                         lookup_grant;
  logic [WAYS*PROCESS_BITS-1:0] owner_process;
  logic [WAYS*DEADLINE_BITS-1:0] owner_deadline;
  logic [WAYS-1:0]              owner_active;
  logic                         deadline_valid;
  logic [PROCESS_BITS-1:0]      deadline_process;
  logic [DEADLINE_BITS-1:0]     deadline_value;
  logic                         activate_valid;
  logic [PROCESS_BITS-1:0]      activate_process;
  logic                         release_valid;
  logic [PROCESS_BITS-1:0]      release_process;
  logic                         base_changed;

  // scheduler port
  logic                         prefetch_valid;
  logic [LINE_BITS-1:0]         prefetch_line;
  logic [PROCESS_BITS-1:0]      prefetch_process;
  logic                         prefetch_done;
  logic                         release_pending;
  logic                         release_taken;
  logic                         release_busy;
  logic                         release_done;
  logic                         walk_ready;
  logic                         walk_start;
  logic                         walk_done;
  logic                         beat_illegal;
  logic                         illegal_op;
  logic                         illegal_process;
  logic                         sched_idle;

  // S1 and S2
  logic                         s1_valid;
  logic [BEAT_BITS-1:0]         s1_llr;
  logic [PROCESS_BITS-1:0]      s1_process;
  logic [OFFSET_BITS-1:0]       s1_offset;
  logic                         s1_initial;
  logic                         s1_last;
  logic                         s1_nocache;
  logic [LINE_BITS-1:0]         s1_line;
  logic                         s1_old_base;
  logic                         s1_ready;
  logic                         s2_valid;
  logic                         s2_held;
  logic                         front_empty;

  // tag arrays
  logic                         tag_read;
  logic [WAYS-1:0]              tag_write;
  logic [SET_BITS-1:0]          tag_addr;
  logic [ENTRY_BITS-1:0]        tag_wdata;
  logic [WAYS*ENTRY_BITS-1:0]   tag_rdata;
  logic                         engine_tag_valid;
  logic                         engine_tag_urgent;
  logic                         engine_tag_grant;
  logic                         engine_tag_write;
  logic [SET_BITS-1:0]          engine_tag_set;
  logic [WAYS-1:0]              engine_tag_mask;
  logic [ENTRY_BITS-1:0]        engine_tag_data;
  logic                         block_valid;
  logic [SET_BITS-1:0]          block_set;

  // misses and way state
  logic [3:0]                   mshr_valid;
  logic [4*LINE_BITS-1:0]       mshr_line;
  logic                         miss_valid;
  logic [LINE_BITS-1:0]         miss_line;
  logic [PROCESS_BITS-1:0]      miss_process;
  logic                         s2_commit;
  logic [SET_BITS-1:0]          s2_commit_set;
  logic [1:0]                   s2_commit_way;
  logic [SET_BITS-1:0]          query_set;
  logic [WAYS-1:0]              query_busy;
  logic                         victim_load;
  logic [WAYS*ENTRY_BITS-1:0]   victim_entries;
  logic [WAYS-1:0]              victim_eligible;
  logic                         victim_found;
  logic [WAYS-1:0]              victim_way;
  logic                         victim_writeback;
  logic                         engine_quiet;
  logic                         fabric_lost;

  // S3 beat
  logic                         s3_valid;
  logic [2:0]                   s3_bank;
  logic [SET_BITS-1:0]          s3_set;
  logic [1:0]                   s3_way;
  logic [BEAT_BITS-1:0]         s3_llr;
  logic [PROCESS_BITS-1:0]      s3_process;
  logic [OFFSET_BITS-1:0]       s3_offset;
  logic                         s3_last;
  logic                         s3_initial;
  logic                         s3_nocache;
  logic                         s3_hold;
  logic [3:0]                   room;
  logic                         datapath_empty;

  // line transfers in the banks
  logic                         fill_valid;
  logic [2:0]                   fill_bank;
  logic [7:0]                   fill_addr;
  logic [WORD_BITS-1:0]         fill_data;
  logic                         fill_ready;
  logic                         wbr_valid;
  logic [2:0]                   wbr_bank;
  logic [7:0]                   wbr_addr;
  logic                         wbr_ready;
  logic                         wbr_data_valid;
  logic [WORD_BITS-1:0]         wbr_data;
  logic [16*LLR_BITS-1:0]       expand_table;
  logic [64*CODE_BITS-1:0]      compand_table;

  // FIFOs, core sides
  logic                         core_cmd_valid;
  logic                         core_cmd_ready;
  logic [LINE_BITS:0]           core_cmd_data;
  logic                         core_wb_valid;
  logic                         core_wb_ready;
  logic [63:0]                  core_wb_data;
  logic                         core_fill_valid;
  logic                         core_fill_ready;
  logic [63:0]                  core_fill_data;
  logic                         core_resp_valid;
  logic                         core_resp_ready;
  logic [1:0]                   core_resp_data;
  logic                         cmd_wr_clear;
  logic                         wb_wr_clear;
  logic                         fill_rd_clear;
  logic                         resp_rd_clear;
  logic                         flush_req;

  // FIFOs, fabric sides
  logic                         fab_cmd_valid;
  logic                         fab_cmd_ready;
  logic [LINE_BITS:0]           fab_cmd_data;
  logic                         fab_wb_valid;
  logic                         fab_wb_ready;
  logic [63:0]                  fab_wb_data;
  logic                         fab_fill_valid;
  logic                         fab_fill_ready;
  logic [63:0]                  fab_fill_data;
  logic                         fab_resp_valid;
  logic                         fab_resp_ready;
  logic [1:0]                   fab_resp_data;
  logic                         cmd_rd_clear;
  logic                         wb_rd_clear;
  logic                         fill_wr_clear;
  logic                         resp_wr_clear;
  logic                         flush_ack;
  logic                         fabric_ready;
  logic                         axi_error;

  assign scan_out = '0;

  // CLOCKS AND RESETS
  hsb_clock_switch u_clock_switch (
    .clk_hi    (clk_hi),
    .clk_lo    (clk_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .select_lo (select_lo),
    .core_clk  (core_clk),
    .lo_active (lo_active)
  );

  hsb_clock_mux u_fab_test_mux (
    .clk0    (fab_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (fab_clk_tree)
  );

  hsb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  hsb_reset_sync u_fab_reset_sync (
    .clk       (fab_clk_tree),
    .rst_in_n  (fab_rst_n),
    .rst_out_n (fab_rst_sync_n)
  );

  // RATE CHANGE
  hsb_rate_ctrl u_rate_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .rate_request   (rate_request),
    .rate_target    (rate_target),
    .core_drained   (core_drained),
    .core_init_done (core_init_done),
    .dm_rate        (dm_rate),
    .sch_rate       (sch_rate),
    .dec_rate       (dec_rate),
    .lo_active      (lo_active),
    .hold_ports     (hold_ports),
    .hold_out       (hold_out),
    .select_lo      (select_lo),
    .core_rate      (core_rate),
    .rate_ack       (rate_ack),
    .rate_busy      (rate_busy),
    .rate_current   (rate_current),
    .ports_open     (ports_open)
  );

  // AHB-LITE AND CORE REGISTERS
  hsb_ahb_slave u_ahb_slave (
    .clk           (fab_clk_tree),
    .rst_n         (fab_rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .rate_target   (rate_target),
    .rate_request  (rate_request),
    .rate_ack      (rate_ack),
    .core_running  (f_core_running),
    .fabric_ready  (fabric_ready),
    .axi_error     (axi_error),
    .f_req         (f_req),
    .f_write       (f_write),
    .f_addr        (f_addr),
    .f_wdata       (f_wdata),
    .f_idle        (f_idle),
    .f_done        (f_done),
    .f_rdata       (f_rdata),
    .f_error       (f_error),
    .f_status      (f_status),
    .f_event       (f_event)
  );

  hsb_cfg_bridge u_cfg_bridge (
    .f_clk    (fab_clk_tree),
    .f_rst_n  (fab_rst_sync_n),
    .f_req    (f_req),
    .f_write  (f_write),
    .f_addr   (f_addr),
    .f_wdata  (f_wdata),
    .f_idle   (f_idle),
    .f_core_running (f_core_running),
    .f_done   (f_done),
    .f_rdata  (f_rdata),
    .f_error  (f_error),
    .f_status (f_status),
    .f_event  (f_event),
    .c_clk    (core_clk),
    .c_rst_n  (core_rst_sync_n),
    .c_valid  (c_valid),
    .c_write  (c_write),
    .c_addr   (c_addr),
    .c_wdata  (c_wdata),
    .c_ack    (c_ack),
    .c_rdata  (c_rdata),
    .c_error  (c_error),
    .c_status (c_status),
    .c_event  (c_event)
  );

  assign c_status = {release_busy, ports_open, rate_busy, rate_current};  // ports_open is core_ready
  assign c_event = {release_done, fabric_lost, illegal_op, illegal_process};

  // The process table answers two cycles after c_valid, and hsb_regs one
  // cycle after and then holds its data, so every access is acknowledged
  // after two. An address that neither block claims gets an error.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      access_pending <= 1'b0;
      access_hit <= 2'b00;
      c_ack <= 1'b0;
      c_error <= 1'b0;
      regs_selected <= 1'b0;
    end else begin
      access_pending <= c_valid;
      access_hit <= {regs_hit, table_hit};
      c_ack <= access_pending;
      c_error <= access_pending & !(|access_hit);
      regs_selected <= access_hit[1];
    end
  end

  assign c_rdata = regs_selected ? regs_rdata : table_rdata;

  hsb_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .cfg_valid     (c_valid),
    .cfg_write     (c_write),
    .cfg_addr      (c_addr),
    .cfg_wdata     (c_wdata),
    .cfg_hit       (regs_hit),
    .cfg_rdata     (regs_rdata),
    .expand_table  (expand_table),
    .compand_table (compand_table)
  );

  hsb_process_table u_process_table (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .cfg_valid        (c_valid),
    .cfg_write        (c_write),
    .cfg_addr         (c_addr),
    .cfg_wdata        (c_wdata),
    .cfg_hit          (table_hit),
    .cfg_rdata        (table_rdata),
    .beat_process     (beat_process),
    .beat_base        (beat_base),
    .sched_process    (lookup_process),
    .sched_base       (lookup_base),
    .sched_grant      (lookup_grant),
    .owner_process    (owner_process),
    .owner_deadline   (owner_deadline),
    .owner_active     (owner_active),
    .deadline_valid   (deadline_valid),
    .deadline_process (deadline_process),
    .deadline_value   (deadline_value),
    .activate_valid   (activate_valid),
    .activate_process (activate_process),
    .release_valid    (release_valid),
    .release_process  (release_process),
    .base_changed     (base_changed)
  );

  // SCHEDULER PORT
  hsb_sched_port u_sched_port (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .sch_valid        (sch_valid),
    .sch_ready        (sch_ready),
    .sch_data         (sch_data),
    .hold_ports       (hold_ports),
    .core_init_done   (core_init_done),
    .deadline_valid   (deadline_valid),
    .deadline_process (deadline_process),
    .deadline_value   (deadline_value),
    .release_valid    (release_valid),
    .release_process  (release_process),
    .lookup_process   (lookup_process),
    .lookup_base      (lookup_base),
    .lookup_grant     (lookup_grant),
    .prefetch_valid   (prefetch_valid),
    .prefetch_line    (prefetch_line),
    .prefetch_process (prefetch_process),
    .prefetch_done    (prefetch_done),
    .release_pending  (release_pending),
    .release_taken    (release_taken),
    .front_empty      (front_empty),
    .walk_ready       (walk_ready),
    .walk_start       (walk_start),
    .walk_done        (walk_done),
    .release_busy     (release_busy),
    .release_done     (release_done),
    .beat_illegal     (beat_illegal),
    .illegal_op       (illegal_op),
    .illegal_process  (illegal_process),
    .idle             (sched_idle)
  );

  // S0 AND S1
  hsb_front u_front (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .dm_valid         (dm_valid),
    .dm_ready         (dm_ready),
    .dm_llr           (dm_llr),
    .dm_process       (dm_process),
    .dm_offset        (dm_offset),
    .dm_initial       (dm_initial),
    .dm_last          (dm_last),
    .core_init_done   (core_init_done),
    .hold_ports       (hold_ports),
    .release_pending  (release_pending),
    .release_taken    (release_taken),
    .room             (room),
    .beat_process     (beat_process),
    .beat_base        (beat_base),
    .base_changed     (base_changed),
    .activate_valid   (activate_valid),
    .activate_process (activate_process),
    .beat_illegal     (beat_illegal),
    .s1_valid         (s1_valid),
    .s1_llr           (s1_llr),
    .s1_process       (s1_process),
    .s1_offset        (s1_offset),
    .s1_initial       (s1_initial),
    .s1_last          (s1_last),
    .s1_nocache       (s1_nocache),
    .s1_line          (s1_line),
    .s1_old_base      (s1_old_base),
    .s1_ready         (s1_ready),
    .s2_valid         (s2_valid),
    .s2_held          (s2_held),
    .datapath_empty   (datapath_empty),
    .sched_idle       (sched_idle),
    .engine_quiet     (engine_quiet),
    .front_empty      (front_empty),
    .core_drained     (core_drained)
  );

  // S2
  hsb_tag_lookup u_tag_lookup (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .s1_valid         (s1_valid),
    .s1_llr           (s1_llr),
    .s1_process       (s1_process),
    .s1_offset        (s1_offset),
    .s1_initial       (s1_initial),
    .s1_last          (s1_last),
    .s1_nocache       (s1_nocache),
    .s1_line          (s1_line),
    .s1_old_base      (s1_old_base),
    .s1_ready         (s1_ready),
    .s2_valid         (s2_valid),
    .s2_held          (s2_held),
    .tag_read         (tag_read),
    .tag_write        (tag_write),
    .tag_addr         (tag_addr),
    .tag_wdata        (tag_wdata),
    .tag_rdata        (tag_rdata),
    .engine_tag_valid (engine_tag_valid),
    .engine_tag_urgent (engine_tag_urgent),
    .engine_tag_grant (engine_tag_grant),
    .engine_tag_write (engine_tag_write),
    .engine_tag_set   (engine_tag_set),
    .engine_tag_mask  (engine_tag_mask),
    .engine_tag_data  (engine_tag_data),
    .block_valid      (block_valid),
    .block_set        (block_set),
    .base_changed     (base_changed),
    .mshr_valid       (mshr_valid),
    .mshr_line        (mshr_line),
    .miss_valid       (miss_valid),
    .miss_line        (miss_line),
    .miss_process     (miss_process),
    .s2_commit        (s2_commit),
    .s2_commit_set    (s2_commit_set),
    .s2_commit_way    (s2_commit_way),
    .s3_valid         (s3_valid),
    .s3_bank          (s3_bank),
    .s3_set           (s3_set),
    .s3_way           (s3_way),
    .s3_llr           (s3_llr),
    .s3_process       (s3_process),
    .s3_offset        (s3_offset),
    .s3_last          (s3_last),
    .s3_initial       (s3_initial),
    .s3_nocache       (s3_nocache),
    .s3_hold          (s3_hold)
  );

  hsb_tag_ram u_tag_ram (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .read    (tag_read),
    .write   (tag_write),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  // MISSES AND LINE TRANSFERS
  hsb_victim_select u_victim_select (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .load           (victim_load),
    .entries        (victim_entries),
    .owner_process  (owner_process),
    .owner_deadline (owner_deadline),
    .owner_active   (owner_active),
    .eligible       (victim_eligible),
    .found          (victim_found),
    .victim         (victim_way),
    .writeback      (victim_writeback)
  );

  hsb_line_engine u_line_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .miss_valid       (miss_valid),
    .miss_line        (miss_line),
    .miss_process     (miss_process),
    .prefetch_valid   (prefetch_valid),
    .prefetch_line    (prefetch_line),
    .prefetch_process (prefetch_process),
    .prefetch_done    (prefetch_done),
    .mshr_valid       (mshr_valid),
    .mshr_line        (mshr_line),
    .engine_tag_valid (engine_tag_valid),
    .engine_tag_urgent (engine_tag_urgent),
    .engine_tag_grant (engine_tag_grant),
    .engine_tag_write (engine_tag_write),
    .engine_tag_set   (engine_tag_set),
    .engine_tag_mask  (engine_tag_mask),
    .engine_tag_data  (engine_tag_data),
    .tag_rdata        (tag_rdata),
    .block_valid      (block_valid),
    .block_set        (block_set),
    .victim_load      (victim_load),
    .victim_entries   (victim_entries),
    .victim_eligible  (victim_eligible),
    .victim_found     (victim_found),
    .victim_way       (victim_way),
    .victim_writeback (victim_writeback),
    .query_set        (query_set),
    .query_busy       (query_busy),
    .s2_commit        (s2_commit),
    .s2_commit_set    (s2_commit_set),
    .s2_commit_way    (s2_commit_way),
    .fill_valid       (fill_valid),
    .fill_bank        (fill_bank),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_ready       (fill_ready),
    .wbr_valid        (wbr_valid),
    .wbr_bank         (wbr_bank),
    .wbr_addr         (wbr_addr),
    .wbr_ready        (wbr_ready),
    .wbr_data_valid   (wbr_data_valid),
    .wbr_data         (wbr_data),
    .cmd_valid        (core_cmd_valid),
    .cmd_ready        (core_cmd_ready),
    .cmd_data         (core_cmd_data),
    .wb_valid         (core_wb_valid),
    .wb_ready         (core_wb_ready),
    .wb_data          (core_wb_data),
    .fill_fifo_valid  (core_fill_valid),
    .fill_fifo_ready  (core_fill_ready),
    .fill_fifo_data   (core_fill_data),
    .resp_valid       (core_resp_valid),
    .resp_ready       (core_resp_ready),
    .resp_data        (core_resp_data),
    .cmd_clear        (cmd_wr_clear),
    .wb_clear         (wb_wr_clear),
    .fill_clear       (fill_rd_clear),
    .resp_clear       (resp_rd_clear),
    .flush_req        (flush_req),
    .flush_ack        (flush_ack),
    .fabric_ready     (fabric_ready),
    .fab_rst_n        (fab_rst_sync_n),
    .walk_start       (walk_start),
    .walk_process     (release_process),
    .walk_ready       (walk_ready),
    .walk_done        (walk_done),
    .core_init_done   (core_init_done),
    .fabric_lost      (fabric_lost),
    .engine_quiet     (engine_quiet)
  );

  // S3 TO S7 AND THE DECODER PORT
  hsb_bank_ctrl u_bank_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .s3_valid       (s3_valid),
    .s3_bank        (s3_bank),
    .s3_set         (s3_set),
    .s3_way         (s3_way),
    .s3_llr         (s3_llr),
    .s3_process     (s3_process),
    .s3_offset      (s3_offset),
    .s3_last        (s3_last),
    .s3_initial     (s3_initial),
    .s3_nocache     (s3_nocache),
    .s3_hold        (s3_hold),
    .room           (room),
    .query_set      (query_set),
    .query_busy     (query_busy),
    .datapath_empty (datapath_empty),
    .fill_valid     (fill_valid),
    .fill_bank      (fill_bank),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .wbr_valid      (wbr_valid),
    .wbr_bank       (wbr_bank),
    .wbr_addr       (wbr_addr),
    .wbr_ready      (wbr_ready),
    .wbr_data_valid (wbr_data_valid),
    .wbr_data       (wbr_data),
    .expand_table   (expand_table),
    .compand_table  (compand_table),
    .hold_out       (hold_out),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_llr        (dec_llr),
    .dec_process    (dec_process),
    .dec_offset     (dec_offset),
    .dec_last       (dec_last)
  );

  // CLOCK CROSSING FIFOS
  hsb_cmd_fifo #(
    .WIDTH (LINE_BITS+1),
    .DEPTH (4)
  ) u_cmd_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_sync_n),
    .wr_clear (cmd_wr_clear),
    .wr_valid (core_cmd_valid),
    .wr_ready (core_cmd_ready),
    .wr_data  (core_cmd_data),
    .rd_clk   (fab_clk_tree),
    .rd_rst_n (fab_rst_sync_n),
    .rd_clear (cmd_rd_clear),
    .rd_valid (fab_cmd_valid),
    .rd_ready (fab_cmd_ready),
    .rd_data  (fab_cmd_data)
  );

  hsb_cmd_fifo #(
    .WIDTH (2),
    .DEPTH (4)
  ) u_resp_fifo (
    .wr_clk   (fab_clk_tree),
    .wr_rst_n (fab_rst_sync_n),
    .wr_clear (resp_wr_clear),
    .wr_valid (fab_resp_valid),
    .wr_ready (fab_resp_ready),
    .wr_data  (fab_resp_data),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_sync_n),
    .rd_clear (resp_rd_clear),
    .rd_valid (core_resp_valid),
    .rd_ready (core_resp_ready),
    .rd_data  (core_resp_data)
  );

  hsb_async_fifo u_wb_fifo (
    .scan_en  (scan_en),
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_sync_n),
    .wr_clear (wb_wr_clear),
    .wr_valid (core_wb_valid),
    .wr_ready (core_wb_ready),
    .wr_data  (core_wb_data),
    .rd_clk   (fab_clk_tree),
    .rd_rst_n (fab_rst_sync_n),
    .rd_clear (wb_rd_clear),
    .rd_valid (fab_wb_valid),
    .rd_ready (fab_wb_ready),
    .rd_data  (fab_wb_data)
  );

  hsb_async_fifo u_fill_fifo (
    .scan_en  (scan_en),
    .wr_clk   (fab_clk_tree),
    .wr_rst_n (fab_rst_sync_n),
    .wr_clear (fill_wr_clear),
    .wr_valid (fab_fill_valid),
    .wr_ready (fab_fill_ready),
    .wr_data  (fab_fill_data),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_sync_n),
    .rd_clear (fill_rd_clear),
    .rd_valid (core_fill_valid),
    .rd_ready (core_fill_ready),
    .rd_data  (core_fill_data)
  );

  // AXI4 MASTER
  hsb_axi_master u_axi_master (
    .clk           (fab_clk_tree),
    .rst_n         (fab_rst_sync_n),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .cmd_valid     (fab_cmd_valid),
    .cmd_ready     (fab_cmd_ready),
    .cmd_data      (fab_cmd_data),
    .wb_valid      (fab_wb_valid),
    .wb_ready      (fab_wb_ready),
    .wb_data       (fab_wb_data),
    .fill_valid    (fab_fill_valid),
    .fill_ready    (fab_fill_ready),
    .fill_data     (fab_fill_data),
    .resp_valid    (fab_resp_valid),
    .resp_ready    (fab_resp_ready),
    .resp_data     (fab_resp_data),
    .cmd_rd_clear  (cmd_rd_clear),
    .wb_rd_clear   (wb_rd_clear),
    .fill_wr_clear (fill_wr_clear),
    .resp_wr_clear (resp_wr_clear),
    .flush_req     (flush_req),
    .core_rst_n    (core_rst_sync_n),
    .flush_ack     (flush_ack),
    .fabric_ready  (fabric_ready),
    .axi_error     (axi_error)
  );

endmodule
