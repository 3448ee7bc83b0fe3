module walk_owner_miter
  import hsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // SCHEDULER PORT INPUTS
  input  logic                    sch_valid,
  input  logic [31:0]             sch_data,
  input  logic                    hold_ports,
  input  logic [LINE_BITS-1:0]    lookup_base,
  input  logic                    lookup_grant,
  input  logic                    front_empty,
  input  logic                    beat_illegal,

  // LINE ENGINE INPUTS
  input  logic                                          miss_valid,
  input  logic [LINE_BITS-1:0]                          miss_line,
  input  logic [PROCESS_BITS-1:0]                       miss_process,
  input  logic [WAYS*(TAG_BITS+PROCESS_BITS+2)-1:0]     tag_rdata,
  input  logic                                          victim_found,
  input  logic [WAYS-1:0]                               victim_way,
  input  logic                                          victim_writeback,
  input  logic [WAYS-1:0]                               query_busy,
  input  logic                                          s2_commit,
  input  logic [SET_BITS-1:0]                           s2_commit_set,
  input  logic [1:0]                                    s2_commit_way,
  input  logic                                          fill_ready,
  input  logic                                          wbr_ready,
  input  logic                                          wbr_data_valid,
  input  logic [LANES*CODE_BITS-1:0]                    wbr_data,
  input  logic                                          cmd_ready,
  input  logic                                          wb_ready,
  input  logic                                          fill_fifo_valid,
  input  logic [63:0]                                   fill_fifo_data,
  input  logic                                          resp_valid,
  input  logic [1:0]                                    resp_data,
  input  logic                                          flush_ack,
  input  logic                                          fabric_ready,
  input  logic                                          fab_rst_n
);

  // SCHEDULER PORT
  // Its walk handshake and prefetch answer come from the unchanged engine. Every other input of
  // either module is left free, which only widens what the proof covers.
  logic                    sch_ready;
  logic                    deadline_valid;
  logic [PROCESS_BITS-1:0] deadline_process;
  logic [DEADLINE_BITS-1:0] deadline_value;
  logic                    release_valid;
  logic [PROCESS_BITS-1:0] release_process;
  logic [PROCESS_BITS-1:0] lookup_process;
  logic                    prefetch_valid;
  logic [LINE_BITS-1:0]    prefetch_line;
  logic [PROCESS_BITS-1:0] prefetch_process;
  logic                    release_pending;
  logic                    walk_start;
  logic                    release_busy;
  logic                    release_done;
  logic                    illegal_op;
  logic                    illegal_process;
  logic                    idle;

  logic                                          original_prefetch_done;
  logic                                          mutant_prefetch_done;
  logic [3:0]                                    original_mshr_valid;
  logic [3:0]                                    mutant_mshr_valid;
  logic [4*LINE_BITS-1:0]                        original_mshr_line;
  logic [4*LINE_BITS-1:0]                        mutant_mshr_line;
  logic                                          original_engine_tag_valid;
  logic                                          mutant_engine_tag_valid;
  logic                                          original_engine_tag_write;
  logic                                          mutant_engine_tag_write;
  logic [SET_BITS-1:0]                           original_engine_tag_set;
  logic [SET_BITS-1:0]                           mutant_engine_tag_set;
  logic [WAYS-1:0]                               original_engine_tag_mask;
  logic [WAYS-1:0]                               mutant_engine_tag_mask;
  logic [TAG_BITS+PROCESS_BITS+1:0]              original_engine_tag_data;
  logic [TAG_BITS+PROCESS_BITS+1:0]              mutant_engine_tag_data;
  logic                                          original_block_valid;
  logic                                          mutant_block_valid;
  logic [SET_BITS-1:0]                           original_block_set;
  logic [SET_BITS-1:0]                           mutant_block_set;
  logic                                          original_victim_load;
  logic                                          mutant_victim_load;
  logic [WAYS*(TAG_BITS+PROCESS_BITS+2)-1:0]     original_victim_entries;
  logic [WAYS*(TAG_BITS+PROCESS_BITS+2)-1:0]     mutant_victim_entries;
  logic [WAYS-1:0]                               original_victim_eligible;
  logic [WAYS-1:0]                               mutant_victim_eligible;
  logic [SET_BITS-1:0]                           original_query_set;
  logic [SET_BITS-1:0]                           mutant_query_set;
  logic                                          original_fill_valid;
  logic                                          mutant_fill_valid;
  logic [2:0]                                    original_fill_bank;
  logic [2:0]                                    mutant_fill_bank;
  logic [7:0]                                    original_fill_addr;
  logic [7:0]                                    mutant_fill_addr;
  logic [LANES*CODE_BITS-1:0]                    original_fill_data;
  logic [LANES*CODE_BITS-1:0]                    mutant_fill_data;
  logic                                          original_wbr_valid;
  logic                                          mutant_wbr_valid;
  logic [2:0]                                    original_wbr_bank;
  logic [2:0]                                    mutant_wbr_bank;
  logic [7:0]                                    original_wbr_addr;
  logic [7:0]                                    mutant_wbr_addr;
  logic                                          original_cmd_valid;
  logic                                          mutant_cmd_valid;
  logic [LINE_BITS:0]                            original_cmd_data;
  logic [LINE_BITS:0]                            mutant_cmd_data;
  logic                                          original_wb_valid;
  logic                                          mutant_wb_valid;
  logic [63:0]                                   original_wb_data;
  logic [63:0]                                   mutant_wb_data;
  logic                                          original_fill_fifo_ready;
  logic                                          mutant_fill_fifo_ready;
  logic                                          original_resp_ready;
  logic                                          mutant_resp_ready;
  logic                                          original_cmd_clear;
  logic                                          mutant_cmd_clear;
  logic                                          original_wb_clear;
  logic                                          mutant_wb_clear;
  logic                                          original_fill_clear;
  logic                                          mutant_fill_clear;
  logic                                          original_resp_clear;
  logic                                          mutant_resp_clear;
  logic                                          original_flush_req;
  logic                                          mutant_flush_req;
  logic                                          original_walk_ready;
  logic                                          mutant_walk_ready;
  logic                                          original_walk_done;
  logic                                          mutant_walk_done;
  logic                                          original_core_init_done;
  logic                                          mutant_core_init_done;
  logic                                          original_fabric_lost;
  logic                                          mutant_fabric_lost;
  logic                                          original_engine_quiet;
  logic                                          mutant_engine_quiet;

  hsb_sched_port u_sched_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .sch_valid        (sch_valid),
    .sch_ready        (sch_ready),
    .sch_data         (sch_data),
    .hold_ports       (hold_ports),
    .core_init_done   (original_core_init_done),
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
    .prefetch_done    (original_prefetch_done),
    .release_pending  (release_pending),
    .front_empty      (front_empty),
    .walk_ready       (original_walk_ready),
    .walk_start       (walk_start),
    .walk_done        (original_walk_done),
    .release_busy     (release_busy),
    .release_done     (release_done),
    .beat_illegal     (beat_illegal),
    .illegal_op       (illegal_op),
    .illegal_process  (illegal_process),
    .idle             (idle)
  );

  hsb_line_engine u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .miss_valid       (miss_valid),
    .miss_line        (miss_line),
    .miss_process     (miss_process),
    .tag_rdata        (tag_rdata),
    .victim_found     (victim_found),
    .victim_way       (victim_way),
    .victim_writeback (victim_writeback),
    .query_busy       (query_busy),
    .s2_commit        (s2_commit),
    .s2_commit_set    (s2_commit_set),
    .s2_commit_way    (s2_commit_way),
    .fill_ready       (fill_ready),
    .wbr_ready        (wbr_ready),
    .wbr_data_valid   (wbr_data_valid),
    .wbr_data         (wbr_data),
    .cmd_ready        (cmd_ready),
    .wb_ready         (wb_ready),
    .fill_fifo_valid  (fill_fifo_valid),
    .fill_fifo_data   (fill_fifo_data),
    .resp_valid       (resp_valid),
    .resp_data        (resp_data),
    .flush_ack        (flush_ack),
    .fabric_ready     (fabric_ready),
    .fab_rst_n        (fab_rst_n),
    .prefetch_valid   (prefetch_valid),
    .prefetch_line    (prefetch_line),
    .prefetch_process (prefetch_process),
    .walk_start       (walk_start),
    .walk_process     (release_process),
    .prefetch_done    (original_prefetch_done),
    .mshr_valid       (original_mshr_valid),
    .mshr_line        (original_mshr_line),
    .engine_tag_valid (original_engine_tag_valid),
    .engine_tag_write (original_engine_tag_write),
    .engine_tag_set   (original_engine_tag_set),
    .engine_tag_mask  (original_engine_tag_mask),
    .engine_tag_data  (original_engine_tag_data),
    .block_valid      (original_block_valid),
    .block_set        (original_block_set),
    .victim_load      (original_victim_load),
    .victim_entries   (original_victim_entries),
    .victim_eligible  (original_victim_eligible),
    .query_set        (original_query_set),
    .fill_valid       (original_fill_valid),
    .fill_bank        (original_fill_bank),
    .fill_addr        (original_fill_addr),
    .fill_data        (original_fill_data),
    .wbr_valid        (original_wbr_valid),
    .wbr_bank         (original_wbr_bank),
    .wbr_addr         (original_wbr_addr),
    .cmd_valid        (original_cmd_valid),
    .cmd_data         (original_cmd_data),
    .wb_valid         (original_wb_valid),
    .wb_data          (original_wb_data),
    .fill_fifo_ready  (original_fill_fifo_ready),
    .resp_ready       (original_resp_ready),
    .cmd_clear        (original_cmd_clear),
    .wb_clear         (original_wb_clear),
    .fill_clear       (original_fill_clear),
    .resp_clear       (original_resp_clear),
    .flush_req        (original_flush_req),
    .walk_ready       (original_walk_ready),
    .walk_done        (original_walk_done),
    .core_init_done   (original_core_init_done),
    .fabric_lost      (original_fabric_lost),
    .engine_quiet     (original_engine_quiet)
  );

  hsb_line_engine_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .miss_valid       (miss_valid),
    .miss_line        (miss_line),
    .miss_process     (miss_process),
    .tag_rdata        (tag_rdata),
    .victim_found     (victim_found),
    .victim_way       (victim_way),
    .victim_writeback (victim_writeback),
    .query_busy       (query_busy),
    .s2_commit        (s2_commit),
    .s2_commit_set    (s2_commit_set),
    .s2_commit_way    (s2_commit_way),
    .fill_ready       (fill_ready),
    .wbr_ready        (wbr_ready),
    .wbr_data_valid   (wbr_data_valid),
    .wbr_data         (wbr_data),
    .cmd_ready        (cmd_ready),
    .wb_ready         (wb_ready),
    .fill_fifo_valid  (fill_fifo_valid),
    .fill_fifo_data   (fill_fifo_data),
    .resp_valid       (resp_valid),
    .resp_data        (resp_data),
    .flush_ack        (flush_ack),
    .fabric_ready     (fabric_ready),
    .fab_rst_n        (fab_rst_n),
    .prefetch_valid   (prefetch_valid),
    .prefetch_line    (prefetch_line),
    .prefetch_process (prefetch_process),
    .walk_start       (walk_start),
    .walk_process     (release_process),
    .prefetch_done    (mutant_prefetch_done),
    .mshr_valid       (mutant_mshr_valid),
    .mshr_line        (mutant_mshr_line),
    .engine_tag_valid (mutant_engine_tag_valid),
    .engine_tag_write (mutant_engine_tag_write),
    .engine_tag_set   (mutant_engine_tag_set),
    .engine_tag_mask  (mutant_engine_tag_mask),
    .engine_tag_data  (mutant_engine_tag_data),
    .block_valid      (mutant_block_valid),
    .block_set        (mutant_block_set),
    .victim_load      (mutant_victim_load),
    .victim_entries   (mutant_victim_entries),
    .victim_eligible  (mutant_victim_eligible),
    .query_set        (mutant_query_set),
    .fill_valid       (mutant_fill_valid),
    .fill_bank        (mutant_fill_bank),
    .fill_addr        (mutant_fill_addr),
    .fill_data        (mutant_fill_data),
    .wbr_valid        (mutant_wbr_valid),
    .wbr_bank         (mutant_wbr_bank),
    .wbr_addr         (mutant_wbr_addr),
    .cmd_valid        (mutant_cmd_valid),
    .cmd_data         (mutant_cmd_data),
    .wb_valid         (mutant_wb_valid),
    .wb_data          (mutant_wb_data),
    .fill_fifo_ready  (mutant_fill_fifo_ready),
    .resp_ready       (mutant_resp_ready),
    .cmd_clear        (mutant_cmd_clear),
    .wb_clear         (mutant_wb_clear),
    .fill_clear       (mutant_fill_clear),
    .resp_clear       (mutant_resp_clear),
    .flush_req        (mutant_flush_req),
    .walk_ready       (mutant_walk_ready),
    .walk_done        (mutant_walk_done),
    .core_init_done   (mutant_core_init_done),
    .fabric_lost      (mutant_fabric_lost),
    .engine_quiet     (mutant_engine_quiet)
  );

  // OUTPUTS AGREE IN EVERY CYCLE
  logic same;

  assign same = {original_prefetch_done,
                   original_mshr_valid,
                   original_mshr_line,
                   original_engine_tag_valid,
                   original_engine_tag_write,
                   original_engine_tag_set,
                   original_engine_tag_mask,
                   original_engine_tag_data,
                   original_block_valid,
                   original_block_set,
                   original_victim_load,
                   original_victim_entries,
                   original_victim_eligible,
                   original_query_set,
                   original_fill_valid,
                   original_fill_bank,
                   original_fill_addr,
                   original_fill_data,
                   original_wbr_valid,
                   original_wbr_bank,
                   original_wbr_addr,
                   original_cmd_valid,
                   original_cmd_data,
                   original_wb_valid,
                   original_wb_data,
                   original_fill_fifo_ready,
                   original_resp_ready,
                   original_cmd_clear,
                   original_wb_clear,
                   original_fill_clear,
                   original_resp_clear,
                   original_flush_req,
                   original_walk_ready,
                   original_walk_done,
                   original_core_init_done,
                   original_fabric_lost,
                   original_engine_quiet}
              == {mutant_prefetch_done,
                   mutant_mshr_valid,
                   mutant_mshr_line,
                   mutant_engine_tag_valid,
                   mutant_engine_tag_write,
                   mutant_engine_tag_set,
                   mutant_engine_tag_mask,
                   mutant_engine_tag_data,
                   mutant_block_valid,
                   mutant_block_set,
                   mutant_victim_load,
                   mutant_victim_entries,
                   mutant_victim_eligible,
                   mutant_query_set,
                   mutant_fill_valid,
                   mutant_fill_bank,
                   mutant_fill_addr,
                   mutant_fill_data,
                   mutant_wbr_valid,
                   mutant_wbr_bank,
                   mutant_wbr_addr,
                   mutant_cmd_valid,
                   mutant_cmd_data,
                   mutant_wb_valid,
                   mutant_wb_data,
                   mutant_fill_fifo_ready,
                   mutant_resp_ready,
                   mutant_cmd_clear,
                   mutant_wb_clear,
                   mutant_fill_clear,
                   mutant_resp_clear,
                   mutant_flush_req,
                   mutant_walk_ready,
                   mutant_walk_done,
                   mutant_core_init_done,
                   mutant_fabric_lost,
                   mutant_engine_quiet};

  always_comb begin
    assert (same);
  end

endmodule
