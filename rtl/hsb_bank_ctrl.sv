// Hit pipeline from the S3 bank access to the S7 bank write.
module hsb_bank_ctrl
  import hsb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // S3 beat
  input  logic                            s3_valid,
  input  logic [2:0]                      s3_bank,
  input  logic [SET_BITS-1:0]             s3_set,
  input  logic [1:0]                      s3_way,
  input  logic [LANES*LLR_BITS-1:0]       s3_llr,
  input  logic [PROCESS_BITS-1:0]         s3_process,
  input  logic [OFFSET_BITS-1:0]          s3_offset,
  input  logic                            s3_last,
  input  logic                            s3_initial,
  input  logic                            s3_nocache,
  output logic                            s3_hold,

  // credits and way state
  output logic [3:0]                      room,
  input  logic [SET_BITS-1:0]             query_set,
  output logic [WAYS-1:0]                 query_busy,
  output logic                            datapath_empty,

  // line fills
  input  logic                            fill_valid,
  input  logic [2:0]                      fill_bank,
  input  logic [7:0]                      fill_addr,       // {set, way}
  input  logic [LANES*CODE_BITS-1:0]      fill_data,
  output logic                            fill_ready,

  // writeback reads, wbr_data_valid two cycles after the cycle of wbr_ready
  input  logic                            wbr_valid,
  input  logic [2:0]                      wbr_bank,
  input  logic [7:0]                      wbr_addr,        // {set, way}
  output logic                            wbr_ready,
  output logic                            wbr_data_valid,
  output logic [LANES*CODE_BITS-1:0]      wbr_data,

  // tables
  input  logic [16*LLR_BITS-1:0]          expand_table,
  input  logic [64*CODE_BITS-1:0]         compand_table,

  // decoder port
  input  logic                            hold_out,
  output logic                            dec_valid,
  input  logic                            dec_ready,
  output logic [LANES*LLR_BITS-1:0]       dec_llr,
  output logic [PROCESS_BITS-1:0]         dec_process,
  output logic [OFFSET_BITS-1:0]          dec_offset,
  output logic                            dec_last
);

  localparam int WORD_BITS = LANES*CODE_BITS;
  localparam int BEAT_BITS = LANES*LLR_BITS;
  localparam int ADDR_BITS = SET_BITS + 2;
  localparam int SLOTS = 2*BANKS;

  // S3 to S7 beat state
  logic [ADDR_BITS-1:0]   s3_addr;
  logic                   s3_read_wanted;
  logic [BANKS-1:0]       s3_bank_hot;
  logic                   s3_repeat;
  logic                   s3_take;

  logic                   s4_valid;
  logic                   s4_write;
  logic                   s4_read;
  logic                   s4_zero;
  logic [2:0]             s4_bank;
  logic [ADDR_BITS-1:0]   s4_addr;
  logic [BEAT_BITS-1:0]   s4_llr;
  logic [PROCESS_BITS-1:0] s4_process;
  logic [OFFSET_BITS-1:0] s4_offset;
  logic                   s4_last;

  logic                   s5_valid;
  logic                   s5_write;
  logic [2:0]             s5_bank;
  logic [ADDR_BITS-1:0]   s5_addr;
  logic [BEAT_BITS-1:0]   s5_llr;
  logic [PROCESS_BITS-1:0] s5_process;
  logic [OFFSET_BITS-1:0] s5_offset;
  logic                   s5_last;
  logic                   s5_zero;
  logic [3:0]             s5_select;       // one-hot {write, forward, south, west}
  logic [WORD_BITS-1:0]   s5_forward;

  logic                   s6_valid;
  logic                   s6_write;
  logic [2:0]             s6_bank;
  logic [ADDR_BITS-1:0]   s6_addr;

  logic                   s7_valid;
  logic                   s7_write;
  logic [2:0]             s7_bank;
  logic [ADDR_BITS-1:0]   s7_addr;
  logic [WORD_BITS-1:0]   s7_word;

  // banks
  logic [BANKS-1:0]       read_hit;
  logic [BANKS-1:0]       s7_bank_hot;
  logic [BANKS-1:0]       drain;
  logic [BANKS-1:0]       direct;
  logic [BANKS-1:0]       push;
  logic                   read_go;
  logic [BANKS-1:0]       combine_pending;
  logic [BANKS-1:0][ADDR_BITS-1:0] idle_addr;
  logic [BANKS-1:0]       wbr_bank_hot;
  logic [BANKS-1:0]       wbr_hot;
  logic [BANKS-1:0]       fill_bank_hot;
  logic [BANKS-1:0]       fill_hot;
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_request;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS*ADDR_BITS-1:0] bank_addr;
  logic [BANKS*WORD_BITS-1:0] bank_wdata;
  logic [BANKS*WORD_BITS-1:0] bank_rdata;

  // write buffers, slots 2b and 2b+1 of bank b
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0][ADDR_BITS-1:0]   slot_addr;
  logic [SLOTS-1:0][WORD_BITS-1:0]   slot_word;
  logic [BANKS-1:0]       slot_write_ptr;
  logic [BANKS-1:0]       buffer_used;
  logic [BANKS-1:0]       buffer_full;
  logic [BANKS-1:0]       slot_read_ptr;

  // leg reads and bypass
  logic [BANKS-1:0]       leg_select;
  logic [WORD_BITS-1:0]   west_mux;
  logic [WORD_BITS-1:0]   south_mux;
  logic [WORD_BITS-1:0]   west_read;
  logic [WORD_BITS-1:0]   south_read;
  logic                   match_s6;
  logic                   match_s7;
  logic [SLOTS-1:0]       slot_match;
  logic [SLOTS-1:0]       slot_pick;
  logic                   forward_hit;
  logic [WORD_BITS-1:0]   forward_word;

  // writeback read return
  logic                   wbr_issued;
  logic                   wbr_issued_leg;
  logic                   wbr_return_leg;

  // S5 results
  logic [BEAT_BITS-1:0]   s5_sum;
  logic [3:0]             queue_occupancy;
  logic                   queue_empty;
  logic [4:0]             room_wide;
  logic [4:0][WAYS-1:0]   stage_busy;      // S3 to S7
  logic [SLOTS-1:0][WAYS-1:0] slot_busy;

  // S3 ARBITRATION
  assign s3_addr = {s3_set, s3_way};
  assign s3_read_wanted = s3_valid & !s3_nocache & !s3_initial;
  assign s3_bank_hot = BANKS'(1) << s3_bank;

  // A read of the word that the S4 beat is combining would miss that beat's
  // result, which is not yet companded when the reader reaches S5. The reader
  // waits one cycle and then finds it in the S7 register.
  assign s3_repeat = s4_write && (s4_bank == s3_bank) && (s4_addr == s3_addr);

  assign s3_hold = s3_read_wanted & ((|(buffer_full & s3_bank_hot)) | s3_repeat);
  assign s3_take = s3_valid & !s3_hold;
  assign read_go = s3_read_wanted & !s3_hold;
  assign read_hit = {BANKS{read_go}} & s3_bank_hot;

  // Reads win a bank, except over a full buffer, which then holds S3. A
  // buffer that holds anything keeps the S7 write behind its own entries.
  assign s7_bank_hot = {BANKS{s7_write}} & (BANKS'(1) << s7_bank);
  assign combine_pending = buffer_used | s7_bank_hot;
  assign drain = buffer_used & ~read_hit;
  assign direct = s7_bank_hot & ~buffer_used & ~read_hit;
  assign push = s7_bank_hot & ~direct;

  // Writeback reads share the leg read register, so they take a bank only
  // in the leg that S3 leaves alone this cycle. A fill leaves a bank to a
  // waiting writeback read.
  assign wbr_bank_hot = BANKS'(1) << wbr_bank;
  assign wbr_ready = wbr_valid & !(|(combine_pending & wbr_bank_hot))
                   & !(read_go & (s3_bank[2] == wbr_bank[2]));
  assign wbr_hot = {BANKS{wbr_ready}} & wbr_bank_hot;

  assign fill_bank_hot = BANKS'(1) << fill_bank;
  assign fill_ready = fill_valid & !(|(combine_pending & fill_bank_hot))
                    & !(wbr_valid & (wbr_bank == fill_bank))
                    & !(read_go & (s3_bank == fill_bank));
  assign fill_hot = {BANKS{fill_ready}} & fill_bank_hot;

  // BANK PINS
  assign bank_enable = read_hit | combine_pending | wbr_hot | fill_hot;
  assign bank_write = (combine_pending & ~read_hit) | fill_hot;

  // Only the read select is late. Every other source of a bank's address
  // and data follows from registers and the fill and writeback requests.
  for (genvar b = 0; b < BANKS; b++) begin : g_pins
    assign idle_addr[b] =
        ({ADDR_BITS{buffer_used[b] & !slot_read_ptr[b]}} & slot_addr[2*b])
      | ({ADDR_BITS{buffer_used[b] & slot_read_ptr[b]}} & slot_addr[2*b+1])
      | ({ADDR_BITS{!buffer_used[b] & s7_bank_hot[b]}} & s7_addr)
      | ({ADDR_BITS{!combine_pending[b] & wbr_valid & wbr_bank_hot[b]}} & wbr_addr)
      | ({ADDR_BITS{!combine_pending[b] & !(wbr_valid & wbr_bank_hot[b])}} & fill_addr);

    assign bank_addr[b*ADDR_BITS +: ADDR_BITS] = read_hit[b] ? s3_addr : idle_addr[b];

    assign bank_wdata[b*WORD_BITS +: WORD_BITS] =
        ({WORD_BITS{buffer_used[b] & !slot_read_ptr[b]}} & slot_word[2*b])
      | ({WORD_BITS{buffer_used[b] & slot_read_ptr[b]}} & slot_word[2*b+1])
      | ({WORD_BITS{!buffer_used[b] & s7_bank_hot[b]}} & s7_word)
      | ({WORD_BITS{!combine_pending[b]}} & fill_data);
  end

  // BANK CLOCK ENABLES
  // The gate of a bank opens for any access that its registers can ask for
  // this cycle. The arbitration that decides bank_enable arrives too late for
  // the gate's latch, so ce_in keeps the exact enable.
  assign bank_request = ({BANKS{s3_read_wanted}} & s3_bank_hot)
                      | buffer_used
                      | s7_bank_hot
                      | ({BANKS{fill_valid}} & fill_bank_hot)
                      | ({BANKS{wbr_valid}} & wbr_bank_hot)
                      | {BANKS{!rst_n}};

  hsb_data_bank u_data_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_request),
    .enable       (bank_enable),
    .write        (bank_write),
    .addr         (bank_addr),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata)
  );

  // WRITE BUFFERS
  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    logic [1:0] valid;
    logic       write_ptr;
    logic       read_ptr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 2'b00;
        write_ptr <= 1'b0;
        read_ptr <= 1'b0;
      end else begin
        valid <= (valid & ~({1'b0, drain[b]} << read_ptr)) | ({1'b0, push[b]} << write_ptr);
        if (push[b]) begin
          write_ptr <= !write_ptr;
        end
        if (drain[b]) begin
          read_ptr <= !read_ptr;
        end
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic                 slot_clk;
      logic [ADDR_BITS-1:0] addr;
      logic [WORD_BITS-1:0] word;

      hsb_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push[b] & (write_ptr == 1'(k))) | !rst_n),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        addr <= s7_addr;
        word <= s7_word;
      end

      assign slot_addr[2*b+k] = addr;
      assign slot_word[2*b+k] = word;
    end

    assign slot_valid[2*b +: 2] = valid;
    assign slot_write_ptr[b] = write_ptr;
    assign buffer_used[b] = |valid;
    assign buffer_full[b] = &valid;
    assign slot_read_ptr[b] = read_ptr;
  end

  // S4 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
      s4_read <= 1'b0;
      leg_select <= '0;
    end else begin
      s4_valid <= s3_take;
      s4_write <= s3_take & !s3_nocache;
      s4_read <= read_go;
      leg_select <= read_hit | wbr_hot;
    end
  end

  always_ff @(posedge clk) begin
    s4_zero <= s3_initial | s3_nocache;
    s4_bank <= s3_bank;
    s4_addr <= s3_addr;
    s4_llr <= s3_llr;
    s4_process <= s3_process;
    s4_offset <= s3_offset;
    s4_last <= s3_last;
  end

  // S4 LEG READ
  always_comb begin
    west_mux = '0;
    south_mux = '0;
    for (int b = 0; b < BANKS/2; b++) begin
      west_mux = west_mux | ({WORD_BITS{leg_select[b]}} & bank_rdata[b*WORD_BITS +: WORD_BITS]);
      south_mux = south_mux
                | ({WORD_BITS{leg_select[b+BANKS/2]}} & bank_rdata[(b+BANKS/2)*WORD_BITS +: WORD_BITS]);
    end
  end

  // Loaded every cycle, so writeback data is valid only in its return cycle.
  always_ff @(posedge clk) begin
    west_read <= west_mux;
    south_read <= south_mux;
  end

  // S4 BYPASS MATCH
  // The S4 beat read its bank one cycle ago. A combine of the same word that
  // is now in S6 reaches the S7 register for the S5 select. Anything older and
  // not yet in the bank at that read is in S7 or a write buffer now, or
  // written from there this cycle, so it is captured here, newest first.
  assign match_s6 = s6_write && (s6_bank == s4_bank) && (s6_addr == s4_addr);
  assign match_s7 = s7_write && (s7_bank == s4_bank) && (s7_addr == s4_addr);

  for (genvar b = 0; b < BANKS; b++) begin : g_match
    assign slot_match[2*b] = slot_valid[2*b] && (s4_bank == 3'(b)) && (slot_addr[2*b] == s4_addr);
    assign slot_match[2*b+1] = slot_valid[2*b+1] && (s4_bank == 3'(b)) && (slot_addr[2*b+1] == s4_addr);

    // The slot written last is the newer one while it is valid.
    assign slot_pick[2*b] = !match_s7 & slot_match[2*b] & (slot_write_ptr[b] | !slot_match[2*b+1]);
    assign slot_pick[2*b+1] = !match_s7 & slot_match[2*b+1] & (!slot_write_ptr[b] | !slot_match[2*b]);
  end

  assign forward_hit = match_s7 | (|slot_match);

  always_comb begin
    forward_word = {WORD_BITS{match_s7}} & s7_word;
    for (int i = 0; i < SLOTS; i++) begin
      forward_word = forward_word | ({WORD_BITS{slot_pick[i]}} & slot_word[i]);
    end
  end

  // S5 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_write <= 1'b0;
      s5_select <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_write <= s4_write;
      s5_select[3] <= s4_read & match_s6;
      s5_select[2] <= s4_read & !match_s6 & forward_hit;
      s5_select[1] <= s4_read & !match_s6 & !forward_hit & s4_bank[2];
      s5_select[0] <= s4_read & !match_s6 & !forward_hit & !s4_bank[2];
    end
  end

  always_ff @(posedge clk) begin
    s5_zero <= s4_zero;
    s5_bank <= s4_bank;
    s5_addr <= s4_addr;
    s5_llr <= s4_llr;
    s5_process <= s4_process;
    s5_offset <= s4_offset;
    s5_last <= s4_last;
    s5_forward <= forward_word;
  end

  // S5 TO S7 LANES
  hsb_lanes u_lanes (
    .clk           (clk),
    .rst_n         (rst_n),
    .llr           (s5_llr),
    .zero          (s5_zero),
    .select        (s5_select),
    .west_word     (west_read),
    .south_word    (south_read),
    .forward_word  (s5_forward),
    .sum           (s5_sum),
    .expand_table  (expand_table),
    .compand_table (compand_table),
    .write_word    (s7_word)
  );

  // S6 AND S7 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_write <= 1'b0;
      s7_valid <= 1'b0;
      s7_write <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_write <= s5_write;
      s7_valid <= s6_valid;
      s7_write <= s6_write;
    end
  end

  always_ff @(posedge clk) begin
    s6_bank <= s5_bank;
    s6_addr <= s5_addr;
    s7_bank <= s6_bank;
    s7_addr <= s6_addr;
  end

  // OUTPUT QUEUE
  hsb_out_queue u_out_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (s5_valid),
    .in_llr      (s5_sum),
    .in_process  (s5_process),
    .in_offset   (s5_offset),
    .in_last     (s5_last),
    .hold_out    (hold_out),
    .occupancy   (queue_occupancy),
    .empty       (queue_empty),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_llr     (dec_llr),
    .dec_process (dec_process),
    .dec_offset  (dec_offset),
    .dec_last    (dec_last)
  );

  // WRITEBACK READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbr_issued <= 1'b0;
      wbr_data_valid <= 1'b0;
    end else begin
      wbr_issued <= wbr_ready;
      wbr_data_valid <= wbr_issued;
    end
  end

  always_ff @(posedge clk) begin
    wbr_issued_leg <= wbr_bank[2];
    wbr_return_leg <= wbr_issued_leg;
  end

  assign wbr_data = wbr_return_leg ? south_read : west_read;

  // CREDITS
  assign room_wide = 5'd8 - {1'b0, queue_occupancy}
                   - {4'd0, s3_valid} - {4'd0, s4_valid} - {4'd0, s5_valid};
  assign room = room_wide[4] ? 4'd0 : room_wide[3:0];

  // WAY STATE
  assign stage_busy[0] = (s3_valid && !s3_nocache && s3_set == query_set) ? 4'(1) << s3_way : 4'd0;
  assign stage_busy[1] = (s4_write && s4_addr[ADDR_BITS-1:2] == query_set) ? 4'(1) << s4_addr[1:0] : 4'd0;
  assign stage_busy[2] = (s5_write && s5_addr[ADDR_BITS-1:2] == query_set) ? 4'(1) << s5_addr[1:0] : 4'd0;
  assign stage_busy[3] = (s6_write && s6_addr[ADDR_BITS-1:2] == query_set) ? 4'(1) << s6_addr[1:0] : 4'd0;
  assign stage_busy[4] = (s7_write && s7_addr[ADDR_BITS-1:2] == query_set) ? 4'(1) << s7_addr[1:0] : 4'd0;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_busy
    assign slot_busy[i] = (slot_valid[i] && slot_addr[i][ADDR_BITS-1:2] == query_set) ? 4'(1) << slot_addr[i][1:0] : 4'd0;
  end

  always_comb begin
    query_busy = '0;
    for (int i = 0; i < 5; i++) begin
      query_busy = query_busy | stage_busy[i];
    end
    for (int i = 0; i < SLOTS; i++) begin
      query_busy = query_busy | slot_busy[i];
    end
  end

  assign datapath_empty = !s3_valid & !s4_valid & !s5_valid & !s6_valid & !s7_valid
                        & !(|buffer_used) & queue_empty;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!room_wide[4]);
      assert (!(|(push & buffer_full & ~drain)));
      assert (!(|(bank_enable & ~bank_request)));
    end
  end

endmodule
