// S2: tag compare, way select and MSHR match, and the port of the tag arrays.
module hsb_tag_lookup
  import hsb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // S1 beat
  input  logic                                    s1_valid,
  input  logic [LANES*LLR_BITS-1:0]               s1_llr,
  input  logic [PROCESS_BITS-1:0]                 s1_process,
  input  logic [OFFSET_BITS-1:0]                  s1_offset,
  input  logic                                    s1_initial,
  input  logic                                    s1_last,
  input  logic                                    s1_nocache,
  input  logic [LINE_BITS-1:0]                    s1_line,
  input  logic                                    s1_old_base,
  output logic                                    s1_ready,
  output logic                                    s2_valid,
  output logic                                    s2_held,

  // tag arrays
  output logic                                    tag_read,
  output logic [WAYS-1:0]                         tag_write,
  output logic [SET_BITS-1:0]                     tag_addr,
  output logic [TAG_BITS+PROCESS_BITS+1:0]        tag_wdata,
  input  logic [WAYS*(TAG_BITS+PROCESS_BITS+2)-1:0] tag_rdata,

  // line engine
  input  logic                                    engine_tag_valid,
  input  logic                                    engine_tag_urgent,  // initialisation or release walk
  output logic                                    engine_tag_grant,
  input  logic                                    engine_tag_write,
  input  logic [SET_BITS-1:0]                     engine_tag_set,
  input  logic [WAYS-1:0]                         engine_tag_mask,
  input  logic [TAG_BITS+PROCESS_BITS+1:0]        engine_tag_data,
  input  logic                                    block_valid,
  input  logic [SET_BITS-1:0]                     block_set,
  input  logic                                    base_changed,
  input  logic [3:0]                              mshr_valid,
  input  logic [4*LINE_BITS-1:0]                  mshr_line,
  output logic                                    miss_valid,
  output logic [LINE_BITS-1:0]                    miss_line,
  output logic [PROCESS_BITS-1:0]                 miss_process,
  output logic                                    s2_commit,
  output logic [SET_BITS-1:0]                     s2_commit_set,
  output logic [1:0]                              s2_commit_way,

  // S3 beat
  output logic                                    s3_valid,
  output logic [2:0]                              s3_bank,
  output logic [SET_BITS-1:0]                     s3_set,
  output logic [1:0]                              s3_way,
  output logic [LANES*LLR_BITS-1:0]               s3_llr,
  output logic [PROCESS_BITS-1:0]                 s3_process,
  output logic [OFFSET_BITS-1:0]                  s3_offset,
  output logic                                    s3_last,
  output logic                                    s3_initial,
  output logic                                    s3_nocache,
  input  logic                                    s3_hold
);

  localparam int ENTRY_BITS = TAG_BITS + PROCESS_BITS + 2;
  localparam int KEY_BITS = PROCESS_BITS + OFFSET_BITS - 3;

  // S2 register
  logic [LANES*LLR_BITS-1:0]        s2_llr;
  logic [PROCESS_BITS-1:0]          s2_process;
  logic [OFFSET_BITS-1:0]           s2_offset;
  logic                             s2_initial;
  logic                             s2_last;
  logic                             s2_nocache;
  logic [LINE_BITS-1:0]             s2_line;
  logic                             s2_fresh;        // the tag array outputs hold this beat's set
  logic                             s2_saved;        // the saved lookup is this beat's line
  logic                             s2_waiting;      // missed in the last cycle
  logic                             s2_old_base;     // line computed before a BASE write
  logic [SET_BITS-1:0]              s2_set;
  logic [TAG_BITS-1:0]              s2_tag;
  logic [KEY_BITS-1:0]              s2_key;

  // saved lookup
  logic                             saved_valid;
  logic [KEY_BITS-1:0]              saved_key;
  logic [SET_BITS-1:0]              saved_set;
  logic                             saved_hit;
  logic [1:0]                       saved_way;
  logic                             saved_update;
  logic                             saved_discard;

  // compare
  logic [WAYS-1:0]                  way_match;
  logic                             fresh_hit;
  logic [1:0]                       fresh_way;
  logic                             engine_writes;
  logic                             s2_blocked;
  logic                             s2_lookup_ok;
  logic                             s2_hit;
  logic [1:0]                       s2_way;
  logic                             s2_advance;
  logic                             s2_open;
  logic                             s3_free;
  logic [3:0]                       mshr_match;
  logic                             miss_now;

  // S1 side
  logic [KEY_BITS-1:0]              s1_key;
  logic                             reuse_s2;
  logic                             reuse_saved;
  logic                             s1_reuse;
  logic                             replay_read;
  logic                             s1_read;
  logic                             s1_want;
  logic                             replay_want;
  logic                             engine_waited;   // refused in the last cycle
  logic                             engine_first;
  logic                             saved_threat;

  assign s2_set = s2_line[SET_BITS-1:0];
  assign s2_tag = s2_line[LINE_BITS-1:SET_BITS];
  assign s2_key = {s2_process, s2_offset[OFFSET_BITS-1:3]};
  assign s1_key = {s1_process, s1_offset[OFFSET_BITS-1:3]};

  // WAY COMPARE
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign way_match[w] = tag_rdata[w*ENTRY_BITS + ENTRY_BITS - 1]
                        && (tag_rdata[w*ENTRY_BITS +: TAG_BITS] == s2_tag);
  end

  // A line sits in at most one way, so the encoder ORs.
  assign fresh_hit = |way_match;
  assign fresh_way = {way_match[3] | way_match[2], way_match[3] | way_match[1]};

  // A tag write or a victim choice in the beat's set makes its tag data
  // stale, so the beat reads the set again.
  assign engine_writes = engine_tag_grant & engine_tag_write;
  assign s2_blocked = (engine_writes && (engine_tag_set == s2_set))
                    || (block_valid && (block_set == s2_set));
  assign s2_lookup_ok = !s2_blocked && (s2_fresh || (s2_saved && saved_valid));
  assign s2_hit = s2_fresh ? fresh_hit : saved_hit;
  assign s2_way = s2_fresh ? fresh_way : saved_way;

  // ADVANCE
  assign s3_free = !s3_valid || !s3_hold;
  assign s2_advance = s2_valid && (s2_nocache || (s2_lookup_ok && s2_hit)) && s3_free;
  assign s2_open = !s2_valid || s2_advance;
  assign s2_held = s2_valid && !s2_advance;

  assign s2_commit = s2_advance && !s2_nocache;
  assign s2_commit_set = s2_set;
  assign s2_commit_way = s2_way;

  // MISS
  for (genvar m = 0; m < 4; m++) begin : g_mshr
    assign mshr_match[m] = mshr_valid[m] && (mshr_line[m*LINE_BITS +: LINE_BITS] == s2_line);
  end

  assign miss_now = s2_valid && !s2_nocache && s2_lookup_ok && !s2_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= miss_now && !(|mshr_match);
    end
  end

  always_ff @(posedge clk) begin
    miss_line <= s2_line;
    miss_process <= s2_process;
  end

  // SAVED LOOKUP
  // The result of the last compare stands for the next beats of the same
  // line until its set is written or chosen for a victim, or BASE changes.
  assign saved_update = s2_valid && !s2_nocache && s2_fresh && !s2_blocked
                      && !s2_old_base && !base_changed;
  assign saved_discard = base_changed
                       || (engine_writes && (engine_tag_set == saved_set))
                       || (block_valid && (block_set == saved_set));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saved_valid <= 1'b0;
    end else if (saved_update) begin
      saved_valid <= 1'b1;
    end else if (saved_discard) begin
      saved_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (saved_update) begin
      saved_key <= s2_key;
      saved_set <= s2_set;
      saved_hit <= fresh_hit;
      saved_way <= fresh_way;
    end
  end

  // TAG PORT
  // A beat at S2 without tag data reads its set again, and S1 reads only for
  // a new line. Both go ahead of the line engine, so that hits keep one beat
  // per cycle while fills run. The engine goes first in the cycle after it
  // was refused, and always during the initialisation and the release walk.
  assign reuse_s2 = s2_valid && !s2_nocache && !s2_old_base && (s2_key == s1_key);

  // An engine write that may be granted in this cycle ends the saved lookup.
  assign saved_threat = base_changed
                      || (engine_tag_valid && engine_tag_write && (engine_tag_set == saved_set))
                      || (block_valid && (block_set == saved_set));
  assign reuse_saved = saved_valid && !saved_threat && (saved_key == s1_key)
                     && (!s2_valid || s2_nocache);
  assign s1_reuse = !s1_nocache && !s1_old_base && !base_changed && (reuse_s2 || reuse_saved);

  assign engine_first = engine_tag_valid && (engine_tag_urgent || engine_waited);

  assign replay_want = s2_valid && !s2_nocache && !s2_fresh && !(s2_saved && saved_valid)
                     && !(block_valid && (block_set == s2_set));
  assign replay_read = replay_want && !engine_first;

  // S1 reads while the S2 beat is expected to leave. A wasted read costs
  // nothing, because a stalled beat with a valid compare keeps its result
  // in the saved lookup.
  assign s1_want = s1_valid && !s1_nocache && !s1_reuse && !(s2_valid && s2_waiting);
  assign s1_read = s1_want && !engine_first && !replay_want;

  assign engine_tag_grant = engine_tag_valid && (engine_first || (!replay_want && !s1_want));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_waited <= 1'b0;
    end else begin
      engine_waited <= engine_tag_valid && !engine_tag_grant;
    end
  end

  assign s1_ready = s1_valid && s2_open && (s1_nocache || s1_reuse || s1_read);

  assign tag_read = (engine_tag_grant && !engine_tag_write) || replay_read || s1_read;
  assign tag_write = engine_writes ? engine_tag_mask : '0;
  // The S1 set arrives last, so it takes the final select.
  assign tag_addr = (engine_tag_grant || replay_read) ? (engine_tag_grant ? engine_tag_set : s2_set)
                  : s1_line[SET_BITS-1:0];
  assign tag_wdata = engine_tag_data;

  // S2 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
      s2_saved <= 1'b0;
      s2_waiting <= 1'b0;
      s2_old_base <= 1'b0;
    end else if (s2_open) begin
      s2_valid <= s1_ready;
      s2_fresh <= s1_read;
      s2_saved <= s1_reuse;
      s2_waiting <= 1'b0;
      s2_old_base <= s1_old_base;
    end else begin
      s2_fresh <= replay_read;
      s2_saved <= !replay_read && !s2_blocked && (s2_saved || saved_update);
      s2_waiting <= miss_now;
      s2_old_base <= s2_old_base || base_changed;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_open) begin
      s2_llr <= s1_llr;
      s2_process <= s1_process;
      s2_offset <= s1_offset;
      s2_initial <= s1_initial;
      s2_last <= s1_last;
      s2_nocache <= s1_nocache;
      s2_line <= s1_line;
    end
  end

  // S3 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_advance || (s3_valid && s3_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (s3_free) begin
      s3_bank <= s2_offset[2:0];
      s3_set <= s2_set;
      s3_way <= s2_way;
      s3_llr <= s2_llr;
      s3_process <= s2_process;
      s3_offset <= s2_offset;
      s3_last <= s2_last;
      s3_initial <= s2_initial;
      s3_nocache <= s2_nocache;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && s2_valid && s2_fresh && !s2_nocache) begin
      assert ((way_match & (way_match - 4'd1)) == 4'd0);
    end
  end

endmodule
