// Dematcher port, skid buffer, admission credits and the S1 line address.
module hsb_front
  import hsb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // dematcher port
  input  logic                            dm_valid,
  output logic                            dm_ready,
  input  logic [LANES*LLR_BITS-1:0]       dm_llr,
  input  logic [PROCESS_BITS-1:0]         dm_process,
  input  logic [OFFSET_BITS-1:0]          dm_offset,
  input  logic                            dm_initial,
  input  logic                            dm_last,

  // admission
  input  logic                            core_init_done,
  input  logic                            hold_ports,
  input  logic                            release_pending,
  input  logic                            release_taken,   // a RELEASE is taken at this edge
  input  logic [3:0]                      room,

  // process table
  output logic [PROCESS_BITS-1:0]         beat_process,
  input  logic [LINE_BITS-1:0]            beat_base,
  input  logic                            base_changed,
  output logic                            activate_valid,
  output logic [PROCESS_BITS-1:0]         activate_process,
  output logic                            beat_illegal,

  // S1 beat
  output logic                            s1_valid,
  output logic [LANES*LLR_BITS-1:0]       s1_llr,
  output logic [PROCESS_BITS-1:0]         s1_process,
  output logic [OFFSET_BITS-1:0]          s1_offset,
  output logic                            s1_initial,
  output logic                            s1_last,
  output logic                            s1_nocache,
  output logic [LINE_BITS-1:0]            s1_line,
  output logic                            s1_old_base,     // line computed before the last BASE write
  input  logic                            s1_ready,
  input  logic                            s2_valid,
  input  logic                            s2_held,

  // drain state
  input  logic                            datapath_empty,
  input  logic                            sched_idle,
  input  logic                            engine_quiet,
  output logic                            front_empty,
  output logic                            core_drained
);

  localparam int LLR_WIDTH = LANES*LLR_BITS;
  localparam int BEAT_WIDTH = LLR_WIDTH + PROCESS_BITS + OFFSET_BITS + 2;

  // input register, next to the pins
  logic                     in_valid;
  logic [BEAT_WIDTH-1:0]    in_beat;
  logic [PROCESS_BITS-1:0]  in_process;
  logic [OFFSET_BITS-4:0]   in_word_line;    // offset[19:3]
  logic                     in_initial;
  logic                     in_legal;
  logic [LINE_BITS-1:0]     in_line;

  // skid buffer
  logic [1:0][BEAT_WIDTH-1:0] skid_beat;
  logic [1:0][LINE_BITS-1:0] skid_line;
  logic [1:0]               skid_legal;
  logic [1:0]               skid_old_base;
  logic [1:0]               skid_count;
  logic                     skid_head;
  logic                     skid_tail;
  logic                     skid_any;
  logic                     push;
  logic                     pop;
  logic [1:0]               skid_count_next;

  // S1 beat
  logic [BEAT_WIDTH-1:0]    beat;

  // admission
  logic                     held;
  logic [3:0]               in_flight;
  logic                     credit_ok;
  logic                     ready_next;
  logic                     ready_q;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dm_valid & dm_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (dm_ready) begin
      in_beat <= {dm_llr, dm_process, dm_offset, dm_initial, dm_last};
    end
  end

  assign in_process = in_beat[OFFSET_BITS+2 +: PROCESS_BITS];
  assign in_word_line = in_beat[5 +: OFFSET_BITS-3];
  assign in_initial = in_beat[1];
  assign in_legal = in_process < PROCESS_BITS'(NUM_PROCESSES);

  // LINE ADDRESS
  // The base lookup and the add work on the input register alone, and a beat
  // that goes to the skid buffer keeps its line, so no select sits in front
  // of the lookup on the way to the tag array address.
  assign beat_process = in_process;
  assign in_line = beat_base + LINE_BITS'(in_word_line);

  // Every accepted beat sits in the input register for exactly one cycle.
  assign activate_valid = in_valid & in_initial & in_legal;
  assign activate_process = in_process;
  assign beat_illegal = in_valid & !in_legal;

  // SKID BUFFER
  // The input register never holds a beat: one that S1 does not take goes
  // behind the older beats in the skid buffer.
  assign skid_any = skid_count != 2'd0;
  assign push = in_valid & (skid_any | !s1_ready);
  assign pop = skid_any & s1_ready;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        skid_tail <= !skid_tail;
      end
      if (pop) begin
        skid_head <= !skid_head;
      end
    end
  end

  // A free tail entry copies the input register in every cycle, so that its
  // load enable does not wait for the S2 compare. Only the pointers do.
  for (genvar k = 0; k < 2; k++) begin : g_skid
    always_ff @(posedge clk) begin
      if ((skid_count != 2'd2) && (skid_tail == 1'(k))) begin
        skid_beat[k] <= in_beat;
        skid_line[k] <= in_line;
        skid_legal[k] <= in_legal;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_old_base[k] <= 1'b0;
      end else if (push && (skid_tail == 1'(k))) begin
        skid_old_base[k] <= 1'b0;
      end else if (base_changed) begin
        skid_old_base[k] <= 1'b1;
      end
    end
  end

  // S1
  assign beat = skid_any ? skid_beat[skid_head] : in_beat;
  assign s1_valid = skid_any | in_valid;
  assign s1_llr = beat[BEAT_WIDTH-1 -: LLR_WIDTH];
  assign s1_process = beat[OFFSET_BITS+2 +: PROCESS_BITS];
  assign s1_offset = beat[2 +: OFFSET_BITS];
  assign s1_initial = beat[1];
  assign s1_last = beat[0];
  assign s1_nocache = skid_any ? !skid_legal[skid_head] : !in_legal;
  assign s1_line = skid_any ? skid_line[skid_head] : in_line;

  // A BASE write in this cycle is already seen by the input register alone.
  assign s1_old_base = skid_any & (skid_old_base[skid_head] | base_changed);

  // ADMISSION
  // A beat may arrive in every cycle in which dm_ready is high, so the
  // credits must cover the beats held here, one arriving now and one more.
  assign held = (s1_valid & !s1_ready) | s2_held;
  assign in_flight = {3'd0, in_valid} + {2'd0, skid_count} + {3'd0, s2_valid} + {3'd0, dm_ready};
  assign credit_ok = room > in_flight;
  // A beat must not be taken on the edge after a RELEASE, since the walk
  // would then run behind it.
  assign ready_next = core_init_done && !hold_ports && !release_pending && !release_taken
                    && !held && (skid_count_next == 2'd0) && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // The synchronized reset asserts at once, so the port closes when core_rst_n falls.
  assign dm_ready = ready_q & rst_n;

  // DRAIN STATE
  assign front_empty = !in_valid && !skid_any && !s2_valid && !dm_ready;
  assign core_drained = front_empty && datapath_empty && sched_idle && engine_quiet;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (skid_count == 2'd2) && !pop));
    end
  end

endmodule
