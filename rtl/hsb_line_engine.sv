// Misses, prefetches, fills, writebacks, the release walk and the flush handshake.
module hsb_line_engine
  import hsb_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // requests
  input  logic                                      miss_valid,
  input  logic [LINE_BITS-1:0]                      miss_line,
  input  logic [PROCESS_BITS-1:0]                   miss_process,
  input  logic                                      prefetch_valid,
  input  logic [LINE_BITS-1:0]                      prefetch_line,
  input  logic [PROCESS_BITS-1:0]                   prefetch_process,
  output logic                                      prefetch_done,
  output logic [3:0]                                mshr_valid,
  output logic [4*LINE_BITS-1:0]                    mshr_line,

  // tag port
  output logic                                      engine_tag_valid,
  output logic                                      engine_tag_urgent,
  input  logic                                      engine_tag_grant,
  output logic                                      engine_tag_write,
  output logic [SET_BITS-1:0]                       engine_tag_set,
  output logic [WAYS-1:0]                           engine_tag_mask,
  output logic [TAG_BITS+PROCESS_BITS+1:0]          engine_tag_data,
  input  logic [WAYS*(TAG_BITS+PROCESS_BITS+2)-1:0] tag_rdata,
  output logic                                      block_valid,
  output logic [SET_BITS-1:0]                       block_set,

  // victim selector
  output logic                                      victim_load,
  output logic [WAYS*(TAG_BITS+PROCESS_BITS+2)-1:0] victim_entries,
  output logic [WAYS-1:0]                           victim_eligible,
  input  logic                                      victim_found,
  input  logic [WAYS-1:0]                           victim_way,
  input  logic                                      victim_writeback,

  // way state
  output logic [SET_BITS-1:0]                       query_set,
  input  logic [WAYS-1:0]                           query_busy,
  input  logic                                      s2_commit,
  input  logic [SET_BITS-1:0]                       s2_commit_set,
  input  logic [1:0]                                s2_commit_way,

  // bank control
  output logic                                      fill_valid,
  output logic [2:0]                                fill_bank,
  output logic [7:0]                                fill_addr,
  output logic [LANES*CODE_BITS-1:0]                fill_data,
  input  logic                                      fill_ready,
  output logic                                      wbr_valid,
  output logic [2:0]                                wbr_bank,
  output logic [7:0]                                wbr_addr,
  input  logic                                      wbr_ready,
  input  logic                                      wbr_data_valid,
  input  logic [LANES*CODE_BITS-1:0]                wbr_data,

  // FIFOs, core sides
  output logic                                      cmd_valid,
  input  logic                                      cmd_ready,
  output logic [LINE_BITS:0]                        cmd_data,        // {is_write, line}
  output logic                                      wb_valid,
  input  logic                                      wb_ready,
  output logic [63:0]                               wb_data,
  input  logic                                      fill_fifo_valid,
  output logic                                      fill_fifo_ready,
  input  logic [63:0]                               fill_fifo_data,
  input  logic                                      resp_valid,
  output logic                                      resp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                                resp_data,       // {is_write, error}; the fabric side reports errors
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                      cmd_clear,
  output logic                                      wb_clear,
  output logic                                      fill_clear,
  output logic                                      resp_clear,

  // flush handshake, fabric levels
  output logic                                      flush_req,
  input  logic                                      flush_ack,
  input  logic                                      fabric_ready,
  input  logic                                      fab_rst_n,       // fabric domain reset, synchronized here

  // release walk
  input  logic                                      walk_start,
  input  logic [PROCESS_BITS-1:0]                   walk_process,
  output logic                                      walk_ready,
  output logic                                      walk_done,

  // status
  output logic                                      core_init_done,
  output logic                                      fabric_lost,
  output logic                                      engine_quiet
);

  localparam int ENTRY_BITS = TAG_BITS + PROCESS_BITS + 2;
  localparam int WORD_BITS = LANES*CODE_BITS;

  localparam logic [3:0] STEP_INIT = 4'd0;
  localparam logic [3:0] STEP_IDLE = 4'd1;
  localparam logic [3:0] STEP_READ = 4'd2;
  localparam logic [3:0] STEP_CAPTURE = 4'd3;
  localparam logic [3:0] STEP_CHECK = 4'd4;
  localparam logic [3:0] STEP_ORDER = 4'd5;
  localparam logic [3:0] STEP_DECIDE = 4'd6;
  localparam logic [3:0] STEP_INVALIDATE = 4'd7;
  localparam logic [3:0] STEP_WRITEBACK = 4'd8;
  localparam logic [3:0] STEP_WRITE_CMD = 4'd9;
  localparam logic [3:0] STEP_FILL_CMD = 4'd10;
  localparam logic [3:0] STEP_WALK_READ = 4'd11;
  localparam logic [3:0] STEP_WALK_WRITE = 4'd12;

  localparam logic [1:0] RECEIVE_IDLE = 2'd0;
  localparam logic [1:0] RECEIVE_DATA = 2'd1;
  localparam logic [1:0] RECEIVE_INSTALL = 2'd2;

  localparam logic [2:0] FLUSH_REQUEST = 3'd0;
  localparam logic [2:0] FLUSH_CLEAR = 3'd1;
  localparam logic [2:0] FLUSH_RELEASE = 3'd2;
  localparam logic [2:0] FLUSH_SETTLE = 3'd3;
  localparam logic [2:0] FLUSH_RUN = 3'd4;

  // MSHRs
  logic [3:0][LINE_BITS-1:0]          mshr_lines;
  logic [3:0][1:0]                    mshr_way;
  logic [3:0][PROCESS_BITS-1:0]       mshr_process;
  logic [3:0]                         mshr_released;
  logic [3:0]                         mshr_filling;       // fill command sent, line not yet installed
  logic [3:0]                         mshr_need_fill;     // fill command lost with the fabric side
  logic [3:0]                         mshr_free;
  logic [3:0]                         mshr_allocate;      // one-hot
  logic [3:0]                         mshr_set_match;
  logic [WAYS-1:0]                    mshr_set_ways;
  logic [3:0]                         mshr_line_match;
  logic [3:0]                         mshr_reissue;       // one-hot

  // sequencer
  logic [3:0]                         step;
  logic [SET_BITS-1:0]                set_count;
  logic [LINE_BITS-1:0]               request_line;
  logic [PROCESS_BITS-1:0]            request_process;
  logic                               request_prefetch;
  logic [SET_BITS-1:0]                request_set;
  logic [TAG_BITS-1:0]                request_tag;
  logic [WAYS*ENTRY_BITS-1:0]         copy;
  logic                               copy_stale;
  logic [WAYS-1:0]                    copy_match;
  logic [1:0]                         current;
  logic [1:0]                         victim_index;
  logic [WAYS-1:0]                    victim_mask;
  logic [LINE_BITS-1:0]               victim_line;
  logic                               victim_entry_valid;     // chosen way holds a line
  logic                               writeback_needed;
  logic                               allocate;
  logic                               give_up;
  logic [PROCESS_BITS-1:0]            walk_owner;
  logic [WAYS-1:0]                    walk_mask;
  logic                               walk_last;
  logic                               init_walked;
  logic                               step_grant;

  // writeback data
  logic [3:0]                         wb_issued;
  logic [3:0]                         wb_pushed;
  logic [1:0]                         wb_outstanding;
  logic [1:0][WORD_BITS-1:0]          wb_buffer;
  logic [1:0]                         wb_buffer_count;
  logic                               wb_buffer_head;
  logic                               wb_buffer_tail;
  logic                               wb_half;
  logic [WORD_BITS-1:0]               wb_head_word;
  logic                               wb_lost;
  logic                               wb_push;
  logic                               wb_word_done;
  logic                               wb_abort_done;

  // writeback table, oldest first, in the order of the write responses
  logic [3:0]                         wb_open_valid;
  logic [3:0][LINE_BITS-1:0]          wb_open_line;
  logic [1:0]                         wb_open_head;
  logic [1:0]                         wb_open_tail;
  logic                               wb_open_push;
  logic                               wb_open_pop;
  logic                               wb_open_space;
  logic                               wb_open_match;

  // fill order and receiver
  logic [3:0][1:0]                    order;
  logic [2:0]                         order_count;
  logic [1:0]                         order_head;
  logic [1:0]                         order_tail;
  logic                               order_push;
  logic                               order_pop;
  logic [1:0]                         receive_state;
  logic [1:0]                         receiving;
  logic [LINE_BITS-1:0]               receive_line;
  logic [4:0]                         beat_count;
  logic [63:0]                        low_half;
  logic                               word_pending;
  logic [2:0]                         word_bank;
  logic [WORD_BITS-1:0]               word_data;
  logic                               fill_take;
  logic                               install_request;
  logic                               install_grant;
  logic [SET_BITS-1:0]                install_set;
  logic                               install_hits_request;

  // flush
  logic [2:0]                         flush_state;
  logic [3:0]                         settle_count;
  logic                               ack_sync;
  logic                               ready_sync;
  logic                               link_up;
  logic                               lose;
  logic                               flushed_once;
  logic                               flush_pending;      // flush asked by a core reset
  logic                               fabric_reset_seen_n;
  logic [9:0]                         overlap_q;          // both domains in reset, one bit per cycle
  logic                               power_up;

  // FABRIC LEVELS
  hsb_sync #(.WIDTH(1), .STAGES(2)) u_flush_ack_sync (
    .clk (clk),
    .d   (flush_ack),
    .q   (ack_sync)
  );

  hsb_sync #(.WIDTH(1), .STAGES(2)) u_fabric_ready_sync (
    .clk (clk),
    .d   (fabric_ready),
    .q   (ready_sync)
  );

  hsb_sync #(.WIDTH(1), .STAGES(2)) u_fabric_reset_sync (
    .clk (clk),
    .d   (fab_rst_n),
    .q   (fabric_reset_seen_n)
  );

  // FLUSH HANDSHAKE
  // The fabric side raises fabric_ready as it drops flush_ack. A level still
  // low 16 cycles after that means the fabric side was reset again and waits
  // for another flush.
  assign link_up = (flush_state == FLUSH_RUN) && ready_sync && !flush_pending;
  assign lose = ((flush_state == FLUSH_RUN) && !ready_sync)
             || ((flush_state == FLUSH_SETTLE) && !ready_sync && (settle_count == 4'd15));

  // A core reset alone leaves the handshake where it is and only asks for a
  // flush once the one in progress has ended. Resetting it would cut a
  // handshake short while the fabric side still answers the old one.
  // The handshake starts afresh only when both domains are in reset. The
  // fabric side restarts on any overlap it sees, and this side waits for ten
  // cycles of overlap, so that it never restarts alone.
  always_ff @(posedge clk) begin
    overlap_q <= {overlap_q[8:0], !rst_n && !fabric_reset_seen_n};
  end

  assign power_up = !rst_n && (&overlap_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b1;
      flushed_once <= 1'b0;
    end else if (flush_pending && ((flush_state == FLUSH_RUN) || (flush_state == FLUSH_SETTLE))) begin
      flush_pending <= 1'b0;
    end else if ((flush_state == FLUSH_SETTLE) && ready_sync) begin
      flushed_once <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (power_up) begin
        flush_state <= FLUSH_RUN;
        flush_req <= 1'b0;
        settle_count <= 4'd0;
      end
    end else begin
      case (flush_state)
        FLUSH_REQUEST: begin
          if (ack_sync) begin
            flush_state <= FLUSH_CLEAR;
          end
        end
        FLUSH_CLEAR: begin
          flush_state <= FLUSH_RELEASE;
          flush_req <= 1'b0;
        end
        FLUSH_RELEASE: begin
          settle_count <= 4'd0;
          if (!ack_sync) begin
            flush_state <= FLUSH_SETTLE;
          end
        end
        FLUSH_SETTLE: begin
          settle_count <= settle_count + 4'd1;
          if (flush_pending || lose) begin
            flush_state <= FLUSH_REQUEST;
            flush_req <= 1'b1;
          end else if (ready_sync) begin
            flush_state <= FLUSH_RUN;
          end
        end
        default: begin
          if (flush_pending || lose) begin
            flush_state <= FLUSH_REQUEST;
            flush_req <= 1'b1;
          end
        end
      endcase
    end
  end

  assign cmd_clear = flush_state == FLUSH_CLEAR;
  assign wb_clear = flush_state == FLUSH_CLEAR;
  assign fill_clear = flush_state == FLUSH_CLEAR;
  assign resp_clear = flush_state == FLUSH_CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_init_done <= 1'b0;
      fabric_lost <= 1'b0;
    end else begin
      core_init_done <= core_init_done | (init_walked & flushed_once);
      fabric_lost <= lose & core_init_done;
    end
  end

  // MSHR STATE
  for (genvar m = 0; m < 4; m++) begin : g_mshr
    assign mshr_set_match[m] = mshr_valid[m] && (mshr_lines[m][SET_BITS-1:0] == request_set);
    assign mshr_line_match[m] = mshr_valid[m] && (mshr_lines[m] == request_line);
    assign mshr_line[m*LINE_BITS +: LINE_BITS] = mshr_lines[m];
  end

  assign mshr_free = ~mshr_valid;
  assign mshr_allocate = mshr_free & ~(mshr_free - 4'd1);
  assign mshr_reissue = mshr_need_fill & ~(mshr_need_fill - 4'd1);

  always_comb begin
    mshr_set_ways = '0;
    for (int m = 0; m < 4; m++) begin
      mshr_set_ways = mshr_set_ways | ({WAYS{mshr_set_match[m]}} & (4'd1 << mshr_way[m]));
    end
  end

  // SEQUENCER
  assign request_set = request_line[SET_BITS-1:0];
  assign request_tag = request_line[LINE_BITS-1:SET_BITS];

  for (genvar w = 0; w < WAYS; w++) begin : g_copy
    assign copy_match[w] = copy[w*ENTRY_BITS + ENTRY_BITS - 1]
                         && (copy[w*ENTRY_BITS +: TAG_BITS] == request_tag);
    assign walk_mask[w] = tag_rdata[w*ENTRY_BITS + ENTRY_BITS - 1]
                        && (tag_rdata[w*ENTRY_BITS + TAG_BITS +: PROCESS_BITS] == walk_owner);
  end

  // An install into the set being looked up leaves the copy stale.
  assign receive_line = mshr_lines[receiving];
  assign install_set = receive_line[SET_BITS-1:0];
  assign install_hits_request = install_grant && (install_set == request_set);

  assign victim_index = {victim_way[3] | victim_way[2], victim_way[3] | victim_way[1]};
  assign victim_entry_valid = copy[victim_index*ENTRY_BITS + ENTRY_BITS - 1];
  assign victim_entries = copy;
  assign victim_eligible = ~query_busy & ~mshr_set_ways;
  assign victim_load = (step == STEP_CHECK) || (step == STEP_ORDER) || (step == STEP_DECIDE);
  assign query_set = request_set;

  assign wb_open_space = !wb_open_valid[wb_open_tail];
  assign allocate = (step == STEP_DECIDE) && !install_hits_request && victim_found
                 && (|mshr_free) && (!victim_writeback || wb_open_space);

  // Ways that only MSHRs hold stay busy for a whole fill, so the request
  // goes back and is tried again rather than holding the set blocked.
  assign give_up = (step == STEP_DECIDE) && !victim_found && (mshr_set_ways == 4'hF);

  assign walk_last = set_count == 6'd63;
  assign walk_ready = step == STEP_IDLE;
  assign walk_done = (step == STEP_WALK_WRITE) && walk_last;

  assign block_valid = (step == STEP_DECIDE) || (step == STEP_INVALIDATE);
  assign block_set = request_set;

  assign step_grant = !install_request && engine_tag_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_INIT;
      set_count <= 6'd0;
      init_walked <= 1'b0;
      copy_stale <= 1'b0;
    end else begin
      case (step)
        STEP_INIT: begin
          set_count <= set_count + 6'd1;
          if (walk_last) begin
            step <= STEP_IDLE;
            init_walked <= 1'b1;
          end
        end
        STEP_IDLE: begin
          set_count <= 6'd0;
          if (walk_start) begin
            step <= STEP_WALK_READ;
          end else if (|mshr_need_fill) begin
            step <= STEP_FILL_CMD;
          end else if (link_up && (miss_valid || prefetch_valid)) begin
            step <= STEP_READ;
          end
        end
        STEP_READ: begin
          if (step_grant) begin
            step <= STEP_CAPTURE;
          end
        end
        STEP_CAPTURE: begin
          copy_stale <= install_hits_request;
          step <= STEP_CHECK;
        end
        STEP_CHECK: begin
          if (copy_stale || install_hits_request) begin
            step <= STEP_READ;
          end else if ((|copy_match) || (|mshr_line_match) || !(|mshr_free)) begin
            step <= STEP_IDLE;
          end else begin
            step <= STEP_ORDER;
          end
        end
        STEP_ORDER: begin
          step <= install_hits_request ? STEP_READ : STEP_DECIDE;
        end
        STEP_DECIDE: begin
          if (install_hits_request) begin
            step <= STEP_READ;
          end else if (give_up) begin
            step <= STEP_IDLE;
          end else if (allocate) begin
            step <= victim_entry_valid ? STEP_INVALIDATE : STEP_FILL_CMD;
          end
        end
        STEP_INVALIDATE: begin
          if (step_grant) begin
            step <= writeback_needed ? STEP_WRITEBACK : STEP_FILL_CMD;
          end
        end
        STEP_WRITEBACK: begin
          if (wb_abort_done) begin
            step <= STEP_IDLE;
          end else if (wb_word_done && (wb_pushed == 4'd7)) begin
            step <= STEP_WRITE_CMD;
          end
        end
        STEP_WRITE_CMD: begin
          if (wb_lost) begin
            step <= STEP_IDLE;
          end else if (cmd_valid && cmd_ready) begin
            step <= STEP_FILL_CMD;
          end
        end
        STEP_FILL_CMD: begin
          if (cmd_valid && cmd_ready) begin
            step <= STEP_IDLE;
          end
        end
        STEP_WALK_READ: begin
          step <= STEP_WALK_WRITE;
        end
        STEP_WALK_WRITE: begin
          set_count <= set_count + 6'd1;
          step <= walk_last ? STEP_IDLE : STEP_WALK_READ;
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // Demand misses come first, and a prefetch is answered once it is placed
  // or found unnecessary.
  always_ff @(posedge clk) begin
    if ((step == STEP_IDLE) && !walk_start && !(|mshr_need_fill)) begin
      if (miss_valid) begin
        request_line <= miss_line;
        request_process <= miss_process;
        request_prefetch <= 1'b0;
      end else begin
        request_line <= prefetch_line;
        request_process <= prefetch_process;
        request_prefetch <= 1'b1;
      end
    end
  end

  assign prefetch_done = request_prefetch
                      && (((step == STEP_CHECK) && !copy_stale && !install_hits_request
                           && ((|copy_match) || (|mshr_line_match)))
                          || allocate);

  always_ff @(posedge clk) begin
    if (step == STEP_CAPTURE) begin
      copy <= tag_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((step == STEP_IDLE) && walk_start) begin
      walk_owner <= walk_process;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      victim_mask <= victim_way;
      writeback_needed <= victim_writeback;
      victim_line <= {copy[victim_index*ENTRY_BITS +: TAG_BITS], request_set};
    end
  end

  always_ff @(posedge clk) begin
    if ((step == STEP_IDLE) && !walk_start && (|mshr_need_fill)) begin
      current <= {mshr_reissue[3] | mshr_reissue[2], mshr_reissue[3] | mshr_reissue[1]};
    end else if (allocate) begin
      current <= {mshr_allocate[3] | mshr_allocate[2], mshr_allocate[3] | mshr_allocate[1]};
    end
  end

  // TAG PORT
  // The release walk owns the port. Otherwise an install goes ahead of the
  // sequencer, and both wait while the hit pipeline holds the port.
  assign install_grant = install_request && (step != STEP_WALK_READ) && (step != STEP_WALK_WRITE)
                       && (step != STEP_INIT) && engine_tag_grant;

  assign engine_tag_urgent = (step == STEP_INIT) || (step == STEP_WALK_READ) || (step == STEP_WALK_WRITE);

  always_comb begin
    engine_tag_valid = 1'b0;
    engine_tag_write = 1'b0;
    engine_tag_set = request_set;
    engine_tag_mask = '0;
    engine_tag_data = '0;
    if (step == STEP_INIT) begin
      engine_tag_valid = 1'b1;
      engine_tag_write = 1'b1;
      engine_tag_set = set_count;
      engine_tag_mask = 4'hF;
    end else if (step == STEP_WALK_READ) begin
      engine_tag_valid = 1'b1;
      engine_tag_set = set_count;
    end else if (step == STEP_WALK_WRITE) begin
      engine_tag_valid = 1'b1;
      engine_tag_write = 1'b1;
      engine_tag_set = set_count;
      engine_tag_mask = walk_mask;
    end else if (install_request) begin
      engine_tag_valid = 1'b1;
      engine_tag_write = 1'b1;
      engine_tag_set = install_set;
      engine_tag_mask = 4'd1 << mshr_way[receiving];
      engine_tag_data = {!mshr_released[receiving], 1'b1, mshr_process[receiving],
                         receive_line[LINE_BITS-1:SET_BITS]};
    end else if (step == STEP_READ) begin
      engine_tag_valid = 1'b1;
    end else if (step == STEP_INVALIDATE) begin
      engine_tag_valid = 1'b1;
      engine_tag_write = 1'b1;
      engine_tag_mask = victim_mask;
    end
  end

  // MSHR REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mshr_valid <= '0;
      mshr_filling <= '0;
      mshr_need_fill <= '0;
      mshr_released <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (allocate && mshr_allocate[m]) begin
          mshr_valid[m] <= 1'b1;
          mshr_filling[m] <= 1'b0;
          mshr_need_fill[m] <= 1'b0;
          mshr_released[m] <= 1'b0;
        end

        if ((step == STEP_IDLE) && walk_start && mshr_valid[m] && (mshr_process[m] == walk_process)) begin
          mshr_released[m] <= 1'b1;
        end

        if ((step == STEP_IDLE) && !walk_start && mshr_reissue[m]) begin
          mshr_need_fill[m] <= 1'b0;
        end

        if ((step == STEP_FILL_CMD) && cmd_valid && cmd_ready && (current == 2'(m))) begin
          mshr_filling[m] <= 1'b1;
        end

        // A writeback that the fabric side lost leaves the fill unsent.
        if ((step == STEP_WRITEBACK) && wb_abort_done && (current == 2'(m))) begin
          mshr_need_fill[m] <= 1'b1;
        end
        if ((step == STEP_WRITE_CMD) && wb_lost && (current == 2'(m))) begin
          mshr_need_fill[m] <= 1'b1;
        end

        if (lose && mshr_filling[m] && !((receive_state == RECEIVE_INSTALL) && (receiving == 2'(m)))) begin
          mshr_filling[m] <= 1'b0;
          mshr_need_fill[m] <= 1'b1;
        end

        if (install_grant && (receiving == 2'(m))) begin
          mshr_valid[m] <= 1'b0;
          mshr_filling[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (allocate && mshr_allocate[m]) begin
        mshr_lines[m] <= request_line;
        mshr_way[m] <= victim_index;
        mshr_process[m] <= request_process;
      end
    end
  end

  // WRITEBACK DATA
  // Two word slots: a bank read is issued only for a free slot, and each
  // word leaves as two FIFO beats, low half first.
  assign wbr_valid = (step == STEP_WRITEBACK) && link_up && !wb_lost && (wb_issued != 4'd8)
                   && ({1'b0, wb_outstanding} + {1'b0, wb_buffer_count} < 3'd2);
  assign wbr_bank = wb_issued[2:0];
  assign wbr_addr = {request_set, mshr_way[current]};

  assign wb_valid = (step == STEP_WRITEBACK) && link_up && !wb_lost && (wb_buffer_count != 2'd0);
  assign wb_head_word = wb_buffer[wb_buffer_head];
  assign wb_data = wb_half ? wb_head_word[127:64] : wb_head_word[63:0];
  assign wb_push = wb_valid && wb_ready;
  assign wb_word_done = wb_push && wb_half;
  assign wb_abort_done = wb_lost && (wb_outstanding == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_issued <= 4'd0;
      wb_pushed <= 4'd0;
      wb_outstanding <= 2'd0;
      wb_buffer_count <= 2'd0;
      wb_buffer_head <= 1'b0;
      wb_buffer_tail <= 1'b0;
      wb_half <= 1'b0;
      wb_lost <= 1'b0;
    end else begin
      if (step != STEP_WRITEBACK) begin
        wb_issued <= 4'd0;
        wb_pushed <= 4'd0;
        wb_buffer_count <= 2'd0;
        wb_buffer_head <= 1'b0;
        wb_buffer_tail <= 1'b0;
        wb_half <= 1'b0;
      end else begin
        if (wbr_valid && wbr_ready) begin
          wb_issued <= wb_issued + 4'd1;
        end
        if (wbr_data_valid) begin
          wb_buffer_tail <= !wb_buffer_tail;
        end
        if (wb_push) begin
          wb_half <= !wb_half;
        end
        if (wb_word_done) begin
          wb_buffer_head <= !wb_buffer_head;
          wb_pushed <= wb_pushed + 4'd1;
        end
        wb_buffer_count <= wb_buffer_count + {1'b0, wbr_data_valid} - {1'b0, wb_word_done};
      end
      wb_outstanding <= wb_outstanding + {1'b0, wbr_valid && wbr_ready} - {1'b0, wbr_data_valid};
      if (allocate) begin
        wb_lost <= lose;
      end else if (lose) begin
        wb_lost <= 1'b1;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_wb_slot
    always_ff @(posedge clk) begin
      if (wbr_data_valid && (wb_buffer_tail == 1'(k))) begin
        wb_buffer[k] <= wbr_data;
      end
    end
  end

  // WRITEBACK TABLE
  assign wb_open_push = allocate && victim_writeback;
  assign wb_open_pop = resp_valid && resp_ready && resp_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_open_valid <= '0;
      wb_open_head <= 2'd0;
      wb_open_tail <= 2'd0;
    end else if (lose) begin
      wb_open_valid <= '0;
      wb_open_head <= 2'd0;
      wb_open_tail <= 2'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (wb_open_pop && (wb_open_head == 2'(k))) begin
          wb_open_valid[k] <= 1'b0;
        end
        if (wb_open_push && (wb_open_tail == 2'(k))) begin
          wb_open_valid[k] <= 1'b1;
        end
      end
      if (wb_open_pop) begin
        wb_open_head <= wb_open_head + 2'd1;
      end
      if (wb_open_push) begin
        wb_open_tail <= wb_open_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (wb_open_push && (wb_open_tail == 2'(k))) begin
        wb_open_line[k] <= {copy[victim_index*ENTRY_BITS +: TAG_BITS], request_set};
      end
    end
  end

  always_comb begin
    wb_open_match = 1'b0;
    for (int k = 0; k < 4; k++) begin
      wb_open_match = wb_open_match | (wb_open_valid[k] && (wb_open_line[k] == mshr_lines[current]));
    end
  end

  assign resp_ready = link_up;

  // COMMANDS
  assign cmd_valid = link_up && (((step == STEP_WRITE_CMD) && !wb_lost)
                              || ((step == STEP_FILL_CMD) && !wb_open_match));
  assign cmd_data = (step == STEP_WRITE_CMD) ? {1'b1, victim_line} : {1'b0, mshr_lines[current]};

  // FILL ORDER
  // Fills share one AXI ID, so their data returns in the order sent.
  assign order_push = (step == STEP_FILL_CMD) && cmd_valid && cmd_ready;
  assign order_pop = (receive_state == RECEIVE_IDLE) && link_up && (order_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= 3'd0;
      order_head <= 2'd0;
      order_tail <= 2'd0;
    end else if (lose) begin
      order_count <= 3'd0;
      order_head <= 2'd0;
      order_tail <= 2'd0;
    end else begin
      order_count <= order_count + {2'd0, order_push} - {2'd0, order_pop};
      if (order_push) begin
        order_tail <= order_tail + 2'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (order_push && (order_tail == 2'(k))) begin
        order[k] <= current;
      end
    end
  end

  // FILL RECEIVER
  // Beat 2w is the low half of word w, and words arrive in bank order.
  assign fill_take = fill_fifo_valid && fill_fifo_ready;
  assign fill_fifo_ready = (receive_state == RECEIVE_DATA) && link_up && !beat_count[4]
                         && (!beat_count[0] || !word_pending);
  assign fill_valid = word_pending;
  assign fill_bank = word_bank;
  assign fill_addr = {receive_line[SET_BITS-1:0], mshr_way[receiving]};
  assign fill_data = word_data;
  assign install_request = receive_state == RECEIVE_INSTALL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_state <= RECEIVE_IDLE;
      beat_count <= 5'd0;
      word_pending <= 1'b0;
    end else begin
      case (receive_state)
        RECEIVE_IDLE: begin
          beat_count <= 5'd0;
          word_pending <= 1'b0;
          if (order_pop) begin
            receive_state <= RECEIVE_DATA;
          end
        end
        RECEIVE_DATA: begin
          if (lose) begin
            receive_state <= RECEIVE_IDLE;
            word_pending <= 1'b0;
          end else begin
            if (fill_take) begin
              beat_count <= beat_count + 5'd1;
            end
            if (fill_take && beat_count[0]) begin
              word_pending <= 1'b1;
            end else if (fill_ready) begin
              word_pending <= 1'b0;
            end
            if (fill_ready && (word_bank == 3'd7)) begin
              receive_state <= RECEIVE_INSTALL;
            end
          end
        end
        default: begin
          if (install_grant) begin
            receive_state <= RECEIVE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      receiving <= order[order_head];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take && !beat_count[0]) begin
      low_half <= fill_fifo_data;
    end
    if (fill_take && beat_count[0]) begin
      word_data <= {fill_fifo_data, low_half};
      word_bank <= beat_count[3:1];
    end
  end

  assign engine_quiet = !word_pending && (step != STEP_WRITEBACK);

  // CHECKS
  // Every victim is free of beats from S2 to the write buffers and of line
  // transfers when it is chosen.
  always_ff @(posedge clk) begin
    if (rst_n && allocate) begin
      assert (!(|(victim_way & query_busy)) && !(|(victim_way & mshr_set_ways))
              && !(s2_commit && (s2_commit_set == request_set) && victim_way[s2_commit_way]));
    end
  end

endmodule
