module hsb_tb;

  // CLOCKS
  real hi_period = 0.941177;
  real lo_period = 1.356337;
  real fab_period = 1.25;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;

  // Start offsets keep the rising edges of the three sources from ever meeting in one time step.
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) hi_period = value;
    forever #(hi_period / 2.0) clk_hi = ~clk_hi;
  end

  // the simulator rounds each half period to its precision, so cycles are counted with the measured period
  real hi_edge_period = 0.941177;

  initial begin
    real first;
    @(posedge clk_hi);
    first = $realtime;
    @(posedge clk_hi);
    hi_edge_period = $realtime - first;
  end

  initial begin
    #0.101;
    forever #(lo_period / 2.0) clk_lo = ~clk_lo;
  end

  real lo_edge_period = 1.356337;

  initial begin
    real first;
    @(posedge clk_lo);
    first = $realtime;
    @(posedge clk_lo);
    lo_edge_period = $realtime - first;
  end

  initial begin
    #0.037;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // DESIGN PORTS
  logic          core_rst_n = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire           core_rate;

  logic          dm_valid = 1'b0;
  wire           dm_ready;
  logic [191:0]  dm_llr = '0;
  logic [6:0]    dm_process = '0;
  logic [19:0]   dm_offset = '0;
  logic          dm_initial = 1'b0;
  logic          dm_last = 1'b0;
  logic          dm_rate;

  wire           dec_valid;
  logic          dec_ready = 1'b0;
  wire  [191:0]  dec_llr;
  wire  [6:0]    dec_process;
  wire  [19:0]   dec_offset;
  wire           dec_last;
  logic          dec_rate;

  logic          sch_valid = 1'b0;
  wire           sch_ready;
  logic [31:0]   sch_data = '0;
  logic          sch_rate;

  wire  [1:0]    axi_awid;
  wire  [31:0]   axi_awaddr;
  wire  [7:0]    axi_awlen;
  wire  [2:0]    axi_awsize;
  wire  [1:0]    axi_awburst;
  wire           axi_awvalid;
  wire           axi_awready;
  wire  [63:0]   axi_wdata;
  wire  [7:0]    axi_wstrb;
  wire           axi_wlast;
  wire           axi_wvalid;
  wire           axi_wready;
  wire  [1:0]    axi_bid;
  wire  [1:0]    axi_bresp;
  wire           axi_bvalid;
  wire           axi_bready;
  wire  [1:0]    axi_arid;
  wire  [31:0]   axi_araddr;
  wire  [7:0]    axi_arlen;
  wire  [2:0]    axi_arsize;
  wire  [1:0]    axi_arburst;
  wire           axi_arvalid;
  wire           axi_arready;
  wire  [1:0]    axi_rid;
  wire  [63:0]   axi_rdata;
  wire  [1:0]    axi_rresp;
  wire           axi_rlast;
  wire           axi_rvalid;
  wire           axi_rready;

  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;
  wire           irq;

  hsb dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .fab_clk       (fab_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .core_rate     (core_rate),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .dm_llr        (dm_llr),
    .dm_process    (dm_process),
    .dm_offset     (dm_offset),
    .dm_initial    (dm_initial),
    .dm_last       (dm_last),
    .dm_rate       (dm_rate),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_llr       (dec_llr),
    .dec_process   (dec_process),
    .dec_offset    (dec_offset),
    .dec_last      (dec_last),
    .dec_rate      (dec_rate),
    .sch_valid     (sch_valid),
    .sch_ready     (sch_ready),
    .sch_data      (sch_data),
    .sch_rate      (sch_rate),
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
    .irq           (irq)
  );

  hsb_axi_memory memory (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RATE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EVENTS = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_NPROC = 12'h014;
  localparam logic [11:0] REG_EXPAND = 12'h100;
  localparam logic [11:0] REG_COMPAND = 12'h200;
  localparam logic [11:0] REG_BASE = 12'h400;
  localparam logic [11:0] REG_PROC = 12'h800;

  localparam int STATUS_RATE_CURRENT = 0;
  localparam int STATUS_RATE_BUSY = 1;
  localparam int STATUS_CORE_READY = 2;
  localparam int STATUS_RELEASE_BUSY = 3;
  localparam int STATUS_FABRIC_READY = 4;

  localparam int EVENT_RATE_DONE = 0;
  localparam int EVENT_ILLEGAL_PROCESS = 1;
  localparam int EVENT_ILLEGAL_OP = 2;
  localparam int EVENT_AXI_ERROR = 3;
  localparam int EVENT_FABRIC_LOST = 4;
  localparam int EVENT_RELEASE_DONE = 5;

  // RUN STATE
  string test_name = "workload";
  bit trace = 1'b0;
  bit checks_on = 1'b0;          // outputs are judged only after the first reset has acted
  bit core_resetting = 1'b0;
  bit finished = 1'b0;
  int nproc = 64;
  longint departures = 0;

  function automatic void fail(string message);
    hsb_ref_model::model.error(message);
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic logic [191:0] random_llr();
    logic [191:0] value;
    for (int k = 0; k < 6; k++) value[32*k +: 32] = $urandom;
    return value;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic hi_cycles(int count);
    repeat (count) @(posedge clk_hi);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  // NEIGHBOUR CLOCKS
  // Index 0 dematcher, 1 decoder, 2 scheduler. Each runs on clk_hi or clk_lo, follows core_rate
  // after its own delay and reports its clock a few edges later.
  bit nb_clock [3] = '{1'b0, 1'b0, 1'b0};
  bit nb_rate [3] = '{1'b0, 1'b0, 1'b0};
  int nb_mismatch [3] = '{0, 0, 0};
  int nb_delay [3] = '{3, 4, 5};
  int nb_report_wait [3] = '{0, 0, 0};
  bit nb_follow = 1'b0;
  bit nb_report_due [3] = '{1'b0, 1'b0, 1'b0};
  real neighbour_ns [3] = '{-1.0, -1.0, -1.0};   // last report of each

  assign dm_rate = nb_rate[0];
  assign dec_rate = nb_rate[1];
  assign sch_rate = nb_rate[2];

  task automatic neighbour_edge(int n);
    if (nb_clock[n]) @(posedge clk_lo);
    else @(posedge clk_hi);
  endtask

  function automatic real neighbour_quarter(int n);
    return nb_clock[n] ? lo_period / 4.0 : hi_period / 4.0;
  endfunction

  function automatic bit neighbours_match();
    return core_rate === nb_rate[0] && core_rate === nb_rate[1] && core_rate === nb_rate[2];
  endfunction

  // returns the clock the neighbour takes from its next edge on
  function automatic void follow_rate(int n);
    if (!nb_follow) return;
    if (nb_report_wait[n] > 0) begin
      nb_report_wait[n]--;
      if (nb_report_wait[n] == 0) nb_report_due[n] = 1'b1;
    end else if ((core_rate === 1'b0 || core_rate === 1'b1) && core_rate !== nb_clock[n]) begin
      nb_mismatch[n]++;
      if (nb_mismatch[n] >= nb_delay[n]) begin
        nb_mismatch[n] = 0;
        nb_report_wait[n] = 2;
      end
    end else begin
      nb_mismatch[n] = 0;
    end
  endfunction

  // The report is driven a quarter period after the edge, as every other neighbour output.
  function automatic void report_rate(int n);
    if (!nb_report_due[n]) return;
    nb_report_due[n] = 1'b0;
    nb_rate[n] = nb_clock[n];
    neighbour_ns[n] = $realtime;
  endfunction

  function automatic bit switch_due(int n);
    return nb_report_wait[n] == 2 && nb_clock[n] !== core_rate;
  endfunction

  // DEMATCHER
  typedef struct {
    int process;
    int offset;
    logic [191:0] llr;
    bit initial_tx;
    bit last;
  } dm_item_t;

  // Beat lists live in a class so that the many call sites share one copy of the code.
  class beat_source;
    dm_item_t items [$];

    function void send_beat(int process, int offset, bit initial_tx, bit last);
      dm_item_t item;
      item.process = process;
      item.offset = offset;
      for (int k = 0; k < 6; k++) item.llr[32*k +: 32] = $urandom;
      item.initial_tx = initial_tx;
      item.last = last;
      items.push_back(item);
    endfunction

    function void send_range(int process, int first, int count, bit initial_tx);
      for (int k = 0; k < count; k++) send_beat(process, first + k, initial_tx, k == count - 1 || ((first + k) % 64) == 63);
    endfunction
  endclass

  beat_source source = new();
  int dm_gap_percent = 0;
  longint dm_accepted = 0;

  initial begin : dematcher
    forever begin
      bit taken;
      bit switch_now;
      neighbour_edge(0);
      taken = 1'b0;
      if (checks_on) begin
        if (!neighbours_match() && dm_ready !== 1'b0)
          fail($sformatf("dm_ready %b while the neighbours report %0d%0d%0d and core_rate is %b", dm_ready,
                         nb_rate[0], nb_rate[1], nb_rate[2], core_rate));
        if (dm_ready === 1'b1 && core_rst_n && hsb_ref_model::model.flushing) core_flush(1'b0);
      end
      if (dm_valid && dm_ready === 1'b1 && checks_on) begin
        hsb_ref_model::model.accept_beat(source.items[0].process, source.items[0].offset, source.items[0].llr, source.items[0].initial_tx,
                                   source.items[0].last, now_ps());
        if (trace) $display("[%0t] accept process %0d offset %0d", $realtime, source.items[0].process, source.items[0].offset);
        void'(source.items.pop_front());
        if (hsb_ref_model::model.in_flight_count() > 8)
          fail($sformatf("%0d beats held for the decoder", hsb_ref_model::model.in_flight_count()));
        dm_accepted++;
        taken = 1'b1;
      end
      follow_rate(0);
      switch_now = switch_due(0);
      #(neighbour_quarter(0));
      if (taken || !dm_valid) begin
        if (source.items.size() > 0 && !chance(dm_gap_percent)) begin
          dm_valid = 1'b1;
          dm_process = 7'(source.items[0].process);
          dm_offset = 20'(source.items[0].offset);
          dm_llr = source.items[0].llr;
          dm_initial = source.items[0].initial_tx;
          dm_last = source.items[0].last;
        end else begin
          dm_valid = 1'b0;
          dm_llr = random_llr();
          dm_process = 7'($urandom);
          dm_offset = 20'($urandom);
        end
      end
      if (switch_now) nb_clock[0] = ~nb_clock[0];
      report_rate(0);
    end
  end

  // DECODER
  int dec_ready_percent = 100;
  bit measure_on = 1'b0;
  longint measure_first_seq = 0;
  longint measure_last_seq = -1;
  real measure_first_time = 0.0;
  real measure_last_time = 0.0;
  longint measure_count = 0;
  int worst_latency = 0;

  real last_beat_ns = -1.0;        // last decoder transfer
  bit dec_held = 1'b0;
  logic [191:0] dec_held_llr;
  logic [26:0] dec_held_tag;

  initial begin : decoder
    forever begin
      bit switch_now;
      neighbour_edge(1);
      if (checks_on && !core_resetting) begin
        if (!neighbours_match() && dec_valid !== 1'b0)
          fail($sformatf("dec_valid %b while the neighbours report %0d%0d%0d and core_rate is %b", dec_valid,
                         nb_rate[0], nb_rate[1], nb_rate[2], core_rate));
        if (dec_held && (dec_valid !== 1'b1 || dec_llr !== dec_held_llr || {dec_process, dec_offset} !== dec_held_tag))
          fail("dec_valid dropped or the decoder beat changed before the decoder took it");
      end
      if (checks_on && dec_valid === 1'b1 && dec_ready) begin
        hsb_ref_model::beat_t expected;
        last_beat_ns = $realtime;
        if (hsb_ref_model::model.depart_beat(int'(dec_process), int'(dec_offset), dec_llr, dec_last, expected)) begin
          departures++;
          if (trace) $display("[%0t] depart beat %0d process %0d offset %0d", $realtime, expected.seq, dec_process, dec_offset);
          if (measure_on && expected.seq >= measure_first_seq && expected.seq <= measure_last_seq) begin
            int latency;
            if (measure_count == 0) measure_first_time = $realtime;
            measure_last_time = $realtime;
            measure_count++;
            latency = int'(longint'(now_ps() - expected.accept_time_ps) / longint'(hi_edge_period * 1000.0));
            if (latency > worst_latency) worst_latency = latency;
          end
        end
      end
      dec_held = checks_on && !core_resetting && dec_valid === 1'b1 && !dec_ready;
      dec_held_llr = dec_llr;
      dec_held_tag = {dec_process, dec_offset};
      follow_rate(1);
      switch_now = switch_due(1);
      #(neighbour_quarter(1));
      dec_ready = chance(dec_ready_percent);
      if (switch_now) nb_clock[1] = ~nb_clock[1];
      report_rate(1);
    end
  end

  // SCHEDULER
  logic [31:0] sch_queue [$];
  longint sch_accepted = 0;

  initial begin : scheduler
    forever begin
      bit taken;
      bit switch_now;
      neighbour_edge(2);
      taken = 1'b0;
      if (checks_on && !neighbours_match() && sch_ready !== 1'b0)
        fail($sformatf("sch_ready %b while the neighbours report %0d%0d%0d and core_rate is %b", sch_ready,
                       nb_rate[0], nb_rate[1], nb_rate[2], core_rate));
      if (sch_valid && sch_ready === 1'b1 && checks_on) begin
        hsb_ref_model::model.accept_message(sch_queue[0]);
        void'(sch_queue.pop_front());
        sch_accepted++;
        taken = 1'b1;
      end
      follow_rate(2);
      switch_now = switch_due(2);
      #(neighbour_quarter(2));
      if (taken || !sch_valid) begin
        if (sch_queue.size() > 0) begin
          sch_valid = 1'b1;
          sch_data = sch_queue[0];
        end else begin
          sch_valid = 1'b0;
          sch_data = $urandom;
        end
      end
      if (switch_now) nb_clock[2] = ~nb_clock[2];
      report_rate(2);
    end
  end

  function automatic logic [31:0] message_deadline(int process, int value);
    return {2'd0, 7'(process), 7'd0, 16'(value)};
  endfunction

  function automatic logic [31:0] message_prefetch(int process, int line_index);
    return {2'd1, 7'(process), 6'd0, 17'(line_index)};
  endfunction

  function automatic logic [31:0] message_release(int process);
    return {2'd2, 7'(process), 23'd0};
  endfunction

  // RATE CHANGE EVENTS AT THE PORTS
  // Each output of the core domain must move on a rising edge of the source that core_rate names,
  // and core_rate itself on the source it leaves. Times of the last events of a change are kept.
  bit rate_watch = 1'b0;
  real rate_write_ns = -1.0;       // end of the data phase of the last OKAY write to RATE
  int rate_write_cycles = 0;
  real hi_rise_ns = -1.0;
  real lo_rise_ns = -1.0;
  real core_rate_ns = -1.0;
  real dm_fall_ns = -1.0;
  real sch_fall_ns = -1.0;
  real resume_ns = -1.0;           // first rise of dm_ready after core_rate moved
  real beat_before_switch_ns = -1.0;
  real irq_rise_ns = -1.0;
  int reads_open_at_switch = 0;
  int r_beats_at_switch = 0;
  int r_beats_at_resume = 0;

  always @(posedge clk_hi) hi_rise_ns = $realtime;
  always @(posedge clk_lo) lo_rise_ns = $realtime;

  function automatic void check_source(string name, logic rate);
    if (!rate_watch) return;
    if (rate === 1'b1 && $realtime != lo_rise_ns)
      fail($sformatf("%s moved at %0.3f ns, not on a clk_lo edge, with the core on clk_lo", name, $realtime));
    if (rate === 1'b0 && $realtime != hi_rise_ns)
      fail($sformatf("%s moved at %0.3f ns, not on a clk_hi edge, with the core on clk_hi", name, $realtime));
  endfunction

  always @(dm_ready) begin
    check_source("dm_ready", core_rate);
    if (dm_ready === 1'b0 && core_rate_ns < rate_write_ns) dm_fall_ns = $realtime;
    if (dm_ready === 1'b1 && resume_ns < core_rate_ns) begin
      resume_ns = $realtime;
      r_beats_at_resume = memory.r_beats;
    end
  end

  always @(sch_ready) begin
    check_source("sch_ready", core_rate);
    if (sch_ready === 1'b0 && core_rate_ns < rate_write_ns) sch_fall_ns = $realtime;
  end

  always @(dec_valid) check_source("dec_valid", core_rate);

  bit core_rate_on_lo = 1'b0;      // the last move of core_rate fell on a clk_lo edge
  real core_rate_lo_ns = -1.0;     // the last clk_lo edge up to that move

  always @(core_rate) begin
    check_source("core_rate", !core_rate);
    core_rate_on_lo = $realtime == lo_rise_ns;
    core_rate_lo_ns = lo_rise_ns;
    core_rate_ns = $realtime;
    beat_before_switch_ns = last_beat_ns;
    reads_open_at_switch = memory.reads.size();
    r_beats_at_switch = memory.r_beats;
  end

  always @(posedge irq) irq_rise_ns = $realtime;

  // AHB-LITE MASTER
  // Transfers to another slave (ahb_hsel low) with random wait states are mixed in when
  // ahb_other_percent is set, so ahb_hready drops while this slave sees address phases.
  typedef struct {
    int id;
    bit other;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int ahb_issued = 0;
  int ahb_completed = 0;
  logic [31:0] ahb_result_data [int];
  bit ahb_result_error [int];
  int ahb_result_waits [int];
  int ahb_other_percent = 0;
  int ahb_other_ready_percent = 50;
  int ahb_idle_percent = 0;

  initial begin : ahb_master
    bit address_phase;
    bit data_phase;
    bit error_first;
    int data_waits;
    ahb_request_t address_request;
    ahb_request_t data_request;
    int edges_since_reset;
    edges_since_reset = 0;
    address_phase = 1'b0;
    data_phase = 1'b0;
    error_first = 1'b0;
    data_waits = 0;
    forever begin
      @(posedge fab_clk);
      // The block's fabric reset ends on the third edge after fab_rst_n rises, so the first
      // address phase is driven after that edge and sampled on the next.
      if (!fab_rst_n || edges_since_reset < 2) begin
        if (!fab_rst_n) edges_since_reset = 0;
        else edges_since_reset++;
        address_phase = 1'b0;
        data_phase = 1'b0;
        #(fab_period / 4.0);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'd0;
        ahb_hready = 1'b1;
        continue;
      end
      if (data_phase) begin
        if (data_request.other) begin
          if (ahb_hready) data_phase = 1'b0;
        end else if (ahb_hready) begin
          if (ahb_hresp === 1'b1 && !error_first)
            fail($sformatf("AHB ERROR response to %03h without its first cycle", data_request.address));
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail("ahb_hresp unknown at the end of a transfer");
          ahb_result_data[data_request.id] = ahb_hrdata;
          ahb_result_error[data_request.id] = ahb_hresp === 1'b1;
          ahb_result_waits[data_request.id] = data_waits;
          if (data_request.write && data_request.address == REG_RATE && ahb_hresp === 1'b0) begin
            rate_write_ns = $realtime;
            rate_write_cycles = 2 + data_waits;
          end
          ahb_completed++;
          data_phase = 1'b0;
        end else begin
          data_waits++;
          if (ahb_hresp === 1'b1) error_first = 1'b1;
          if (data_waits > 4000) begin
            fail($sformatf("AHB transfer to %03h never completed", data_request.address));
            data_waits = 0;
          end
        end
      end
      if (address_phase && ahb_hready) begin
        data_phase = 1'b1;
        data_request = address_request;
        address_phase = 1'b0;
        data_waits = 0;
        error_first = 1'b0;
      end
      #(fab_period / 4.0);
      if (!address_phase && !chance(ahb_idle_percent)) begin
        if (chance(ahb_other_percent)) begin
          address_request.other = 1'b1;
          address_request.id = -1;
          address_request.write = $urandom_range(1);
          address_request.address = 12'($urandom);
          address_request.wdata = $urandom;
          address_request.size = 3'd2;
          address_phase = 1'b1;
        end else if (ahb_requests.size() > 0) begin
          address_request = ahb_requests.pop_front();
          address_phase = 1'b1;
        end
      end
      if (address_phase) begin
        ahb_htrans = 2'd2;
        ahb_hsel = !address_request.other;
        ahb_haddr = address_request.address;
        ahb_hwrite = address_request.write;
        ahb_hsize = address_request.size;
      end else begin
        ahb_htrans = 2'd0;
        ahb_hsel = chance(20);
        ahb_haddr = 12'($urandom);
        ahb_hwrite = $urandom_range(1);
        ahb_hsize = 3'd2;
      end
      ahb_hwdata = data_phase && data_request.write ? data_request.wdata : $urandom;
      if (!data_phase) ahb_hready = 1'b1;
      else if (data_request.other) ahb_hready = chance(ahb_other_ready_percent);
      else ahb_hready = ahb_hreadyout;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error, output int waits);
    ahb_request_t request;
    int id;
    id = ahb_issued;
    ahb_issued++;
    request.id = id;
    request.other = 1'b0;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    ahb_requests.push_back(request);
    while (ahb_completed <= id) @(posedge fab_clk);
    rdata = ahb_result_data[id];
    error = ahb_result_error[id];
    waits = ahb_result_waits[id];
    ahb_result_data.delete(id);
    ahb_result_error.delete(id);
    ahb_result_waits.delete(id);
  endtask

  function automatic bit fabric_register(logic [11:0] address);
    return address < 12'h100;
  endfunction

  // keeps the model's copy of the tables and BASE in step with OKAY writes
  function automatic void model_register_write(logic [11:0] address, logic [31:0] data);
    if (address >= REG_EXPAND && address < REG_EXPAND + 12'h40)
      hsb_ref_model::model.write_expand(int'((address - REG_EXPAND) >> 2), data[5:0]);
    else if (address >= REG_COMPAND && address < REG_COMPAND + 12'h100)
      hsb_ref_model::model.write_compand(int'((address - REG_COMPAND) >> 2), data[3:0]);
    else if (address >= REG_BASE && address < REG_BASE + 12'h200)
      hsb_ref_model::model.write_base(int'((address - REG_BASE) >> 2), data[24:0]);
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_transfer(1'b0, address, '0, 3'd2, data, error, waits);
    if (error) fail($sformatf("AHB read of %03h got ERROR", address));
    if (fabric_register(address) && waits != 0)
      fail($sformatf("AHB read of fabric register %03h took %0d wait states", address, waits));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    int waits;
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error, waits);
    if (error) fail($sformatf("AHB write of %08h to %03h got ERROR", data, address));
    else model_register_write(address, data);
    if (fabric_register(address) && waits != 0)
      fail($sformatf("AHB write of fabric register %03h took %0d wait states", address, waits));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input logic [2:0] size);
    bit error;
    int waits;
    logic [31:0] unused;
    ahb_transfer(write, address, wdata, size, unused, error, waits);
    if (!error) fail($sformatf("AHB %s of %03h size %0d got OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  // Start of the span in which STATUS has shown core_ready and fabric_ready, -1 after a reset.
  // With the times of the last resets it gives the count of fabric_lost events a fabric reset raises.
  longint running_since_ps = -1;
  longint fabric_fall_ps = 0;
  longint fabric_rise_ps = 0;
  longint core_rise_ps = 0;
  longint fabric_running_ps = 0;

  task automatic read_status(output logic [31:0] status);
    longint sampled;
    sampled = now_ps();
    reg_read(REG_STATUS, status);
    if (status[STATUS_CORE_READY] && status[STATUS_FABRIC_READY] && running_since_ps < 0 &&
        core_rst_n && fab_rst_n && sampled > fabric_rise_ps && sampled > core_rise_ps)
      running_since_ps = now_ps();
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int max_polls, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if (status[bit_index] === value) break;
      polls++;
      if (polls >= max_polls) begin
        fail($sformatf("STATUS bit %0d (%s) did not become %0d", bit_index, what, value));
        break;
      end
      fab_cycles(8);
    end
  endtask

  task automatic wait_event(input int bit_index, input int max_polls, input string what);
    logic [31:0] events;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_EVENTS, events);
      if (events[bit_index]) break;
      polls++;
      if (polls >= max_polls) begin
        fail($sformatf("EVENTS bit %0d (%s) was not set", bit_index, what));
        break;
      end
      fab_cycles(8);
    end
  endtask

  task automatic expect_event(input int bit_index, input string what);
    wait_event(bit_index, 40, what);
    reg_write(REG_EVENTS, 32'(1) << bit_index);
    reg_expect(REG_EVENTS, 32'h0, 32'(1) << bit_index);
  endtask

  // WAITS
  task automatic wait_idle(input int max_cycles, input string what);
    int cycles;
    cycles = 0;
    while (source.items.size() > 0 || dm_valid || sch_queue.size() > 0 || sch_valid ||
           hsb_ref_model::model.in_flight_count() > 0) begin
      @(posedge clk_hi);
      cycles++;
      if (cycles >= max_cycles) begin
        fail($sformatf("%s: %0d beats and %0d messages still outstanding after %0d cycles", what,
                       hsb_ref_model::model.in_flight_count() + source.items.size(), sch_queue.size(), cycles));
        hsb_ref_model::model.error_count += 1000;
        finish_run();
      end
    end
    hi_cycles(4);
  endtask

  task automatic wait_axi_idle(input int max_cycles);
    int cycles;
    cycles = 0;
    while (memory.reads.size() > 0 || memory.writes.size() > 0 || memory.responses.size() > 0 ||
           axi_arvalid === 1'b1 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles >= max_cycles) begin
        fail("AXI traffic did not settle");
        break;
      end
    end
  endtask

  task automatic wait_messages();
    int cycles;
    cycles = 0;
    while (sch_queue.size() > 0 || sch_valid) begin
      @(posedge clk_hi);
      cycles++;
      if (cycles > 4000) begin
        fail("scheduler messages not taken");
        break;
      end
    end
    hi_cycles(8);
  endtask

  // RESETS
  // From a core reset until the ports open, bursts already started are finished by the flush,
  // with WSTRB 0 allowed and R beats discarded.
  function automatic void core_flush(bit on);
    memory.strobe_zero_allowed = on;
    hsb_ref_model::model.flushing = on;
  endfunction

  // A domain's ports must stay closed from the second edge of its reset to its release.
  bit core_reset_watch = 1'b0;
  bit fab_reset_watch = 1'b0;

  initial begin : reset_watch
    forever begin
      @(posedge clk_hi);
      if (core_reset_watch && (dm_ready !== 1'b0 || sch_ready !== 1'b0 || dec_valid !== 1'b0))
        fail($sformatf("core port open in core reset: dm_ready %b sch_ready %b dec_valid %b", dm_ready, sch_ready, dec_valid));
    end
  end

  initial begin : fabric_reset_watch
    forever begin
      @(posedge fab_clk);
      if (fab_reset_watch && (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 ||
                              axi_rready !== 1'b0 || axi_bready !== 1'b0))
        fail($sformatf("AXI valid or ready high in fabric reset: ar %b aw %b w %b r %b b %b", axi_arvalid,
                       axi_awvalid, axi_wvalid, axi_rready, axi_bready));
    end
  end

  // From the fall of core_rst_n to its rise no core_clk edge may find dm_ready or sch_ready high.
  // Only the case that resets the core under traffic sets this watch.
  bit reset_entry_watch = 1'b0;

  initial begin : reset_entry
    forever begin
      real fall_ns;
      @(negedge core_rst_n);
      fall_ns = $realtime;
      if (reset_entry_watch) begin
        #0.001;
        if (dm_ready !== 1'b0 || sch_ready !== 1'b0)
          fail($sformatf("dm_ready %b sch_ready %b just after core_rst_n fell at %0.3f ns", dm_ready, sch_ready, fall_ns));
        while (core_rst_n === 1'b0) begin
          @(posedge clk_hi or posedge core_rst_n);
          if (core_rst_n === 1'b0 && (dm_ready !== 1'b0 || sch_ready !== 1'b0)) begin
            fail($sformatf("dm_ready %b sch_ready %b on the clk_hi edge %0.3f ns after core_rst_n fell, so the port took a transfer in reset",
                           dm_ready, sch_ready, $realtime - fall_ns));
            break;
          end
        end
      end
    end
  end

  // The reset falls at a random point of a clk_hi cycle, or phase_ns after a clk_hi edge.
  task automatic assert_core_reset(input int hold_cycles, input real phase_ns = -1.0);
    if (phase_ns < 0.0) #(real'($urandom_range(900)) / 1000.0);
    else begin
      @(posedge clk_hi);
      #(phase_ns);
    end
    core_rst_n = 1'b0;
    running_since_ps = -1;
    if (trace) $display("[%0t] core reset", $realtime);
    core_resetting = 1'b1;
    core_flush(1'b1);
    hi_cycles(2);
    #(hi_period / 8.0);
    core_reset_watch = 1'b1;
    hi_cycles(hold_cycles);
    hsb_ref_model::model.core_reset();
    @(posedge clk_hi);
    #(hi_period / 4.0);
    core_reset_watch = 1'b0;
    core_rst_n = 1'b1;
    core_rise_ps = now_ps();
    core_resetting = 1'b0;
  endtask

  // The first core_ready after a core reset: ports must have stayed shut for the 64-cycle tag clear.
  task automatic check_ports_shut_after_release();
    int cycles;
    cycles = 0;
    while (dm_ready !== 1'b1) begin
      @(posedge clk_hi);
      cycles++;
      if (cycles > 20000) begin
        fail("dm_ready never rose after the core reset");
        break;
      end
    end
    if (cycles < 64) fail($sformatf("dm_ready rose %0d cycles after the core reset release, before the 64-cycle tag clear", cycles));
  endtask

  task automatic pulse_fabric_reset(input int hold_cycles, input real phase_ns = -1.0);
    if (phase_ns < 0.0) #(real'($urandom_range(1200)) / 1000.0);
    else begin
      @(posedge fab_clk);
      #(phase_ns);
    end
    fabric_reset_now(hold_cycles);
  endtask

  task automatic fabric_reset_now(input int hold_cycles);
    fab_rst_n = 1'b0;
    fabric_fall_ps = now_ps();
    fabric_running_ps = running_since_ps < 0 ? 0 : fabric_fall_ps - running_since_ps;
    running_since_ps = -1;
    if (trace) $display("[%0t] fabric reset", $realtime);
    fab_cycles(2);
    #(fab_period / 8.0);
    fab_reset_watch = 1'b1;
    fab_cycles(hold_cycles);
    @(posedge fab_clk);
    #(fab_period / 4.0);
    fab_reset_watch = 1'b0;
    fab_rst_n = 1'b1;
    fabric_rise_ps = now_ps();
  endtask

  function automatic longint fab_ps();
    return longint'(fab_period * 1000.0);
  endfunction

  // A reset from a running block raises fabric_lost twice: once in the reset, set in EVENTS as the
  // reset ends, and once when the first flush after it ends, before fabric_ready rises. Each is
  // cleared as it is seen. Where the count is not fixed, one is waited for.
  task automatic expect_fabric_lost_events(input string what);
    logic [31:0] events;
    int count;
    count = hsb_ref_model::model.fabric_lost_events(fabric_rise_ps - fabric_fall_ps, fabric_running_ps, fab_ps());
    while (now_ps() < fabric_rise_ps + 5 * fab_ps()) @(posedge fab_clk);
    if (count == 0) begin
      wait_status(STATUS_FABRIC_READY, 1'b1, 200, {"fabric_ready, ", what});
      expect_event(EVENT_FABRIC_LOST, {"fabric_lost, ", what});
      return;
    end
    reg_read(REG_EVENTS, events);
    if (!events[EVENT_FABRIC_LOST]) fail({"first fabric_lost not set as the fabric reset ended, ", what});
    reg_write(REG_EVENTS, 32'(1) << EVENT_FABRIC_LOST);
    wait_status(STATUS_FABRIC_READY, 1'b1, 200, {"fabric_ready, ", what});
    reg_read(REG_EVENTS, events);
    if (!events[EVENT_FABRIC_LOST]) fail({"second fabric_lost not set when fabric_ready rose, ", what});
    reg_write(REG_EVENTS, 32'(1) << EVENT_FABRIC_LOST);
    fab_cycles(40);
    reg_read(REG_EVENTS, events);
    if (events[EVENT_FABRIC_LOST]) fail({"third fabric_lost after one fabric reset, ", what});
  endtask

  // the AHB master places it in the first cycle after the block's fabric reset ends
  task automatic first_access_after_fabric_reset();
    reg_expect(REG_ID, 32'h48534201, 32'hFFFF_FFFF);
  endtask

  task automatic wait_core_ready(input int max_polls);
    wait_status(STATUS_CORE_READY, 1'b1, max_polls, "core_ready");
  endtask

  // BRING-UP
  task automatic bring_up();
    logic [31:0] value;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    hi_cycles(24);
    @(posedge fab_clk);
    #(fab_period / 4.0);
    fab_rst_n = 1'b1;
    @(posedge clk_hi);
    #(hi_period / 4.0);
    core_rst_n = 1'b1;
    fab_cycles(6);
    memory.protocol_check = 1'b1;
    memory.ready_check = 1'b1;
    nb_follow = 1'b1;
    reg_expect(REG_ID, 32'h48534201, 32'hFFFF_FFFF);
    reg_expect(REG_RATE, 32'h0, 32'h1);
    reg_expect(REG_EVENTS, 32'h0, 32'h3F);
    reg_expect(REG_IRQ_EN, 32'h0, 32'h3F);
    if (irq !== 1'b0) fail($sformatf("irq %b after reset", irq));
    reg_read(REG_NPROC, value);
    nproc = int'(value);
    if (nproc < 48 || nproc > 96) fail($sformatf("NPROC reads %0d, outside 48 to 96", nproc));
    hsb_ref_model::model.nproc = nproc;
    wait_core_ready(400);
    wait_status(STATUS_FABRIC_READY, 1'b1, 100, "fabric_ready");
    if (core_rate !== 1'b0) fail($sformatf("core_rate %b after reset, expected 0", core_rate));
    @(posedge clk_hi);
    checks_on = 1'b1;
    hsb_ref_model::clock.judging = 1'b1;
  endtask

  task automatic setup_process(input int process, input int base, input int deadline);
    reg_write(REG_BASE + 12'(4 * process), 32'(base));
    sch_queue.push_back(message_deadline(process, deadline));
  endtask

  // prefetch every line of a buffer, then send its initial transmission
  task automatic prefill(input int process, input int words);
    for (int k = 0; k < words / 8; k++) sch_queue.push_back(message_prefetch(process, k));
    source.send_range(process, 0, words, 1'b1);
  endtask

  // END OF RUN
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    hsb_ref_model::model.finish_checks();
    if (hsb_ref_model::model.in_flight_count() > 0)
      fail($sformatf("%0d accepted beats never reached the decoder", hsb_ref_model::model.in_flight_count()));
    $display("run %s: %0d beats accepted, %0d sent to the decoder, %0d writebacks and %0d fills checked, %0d fills dropped after RELEASE, %0d AXI reads, %0d AXI writes",
             test_name, hsb_ref_model::model.beats_accepted, hsb_ref_model::model.beats_departed, hsb_ref_model::model.writes_checked,
             hsb_ref_model::model.reads_checked, hsb_ref_model::model.fills_dropped, memory.ar_count, memory.aw_count);
    if (hsb_ref_model::model.error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", hsb_ref_model::model.error_count);
    $finish;
  endtask

  // WATCHDOG
  real watchdog_us = 200.0;

  initial begin : watchdog
    real limit;
    if ($value$plusargs("watchdog_us=%f", limit)) watchdog_us = limit;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  initial begin : stop_on_errors
    forever begin
      @(posedge fab_clk);
      if (hsb_ref_model::model.error_count > 60 && !finished) begin
        $display("too many errors, stopping");
        finish_run();
      end
    end
  end

  // BACKGROUND TRAFFIC
  bit traffic_on = 1'b0;
  int traffic_hit_processes [$];
  int traffic_hit_words = 256;
  int traffic_chunk = 16;
  int traffic_miss_processes [$];
  int traffic_miss_words = 64;
  int traffic_miss_percent = 0;

  initial begin : traffic
    forever begin
      @(posedge clk_hi);
      if (traffic_on && source.items.size() < 24) begin
        int process;
        if (traffic_miss_processes.size() > 0 && chance(traffic_miss_percent)) begin
          process = traffic_miss_processes[$urandom_range(traffic_miss_processes.size() - 1)];
          source.send_range(process, 8 * int'($urandom_range(traffic_miss_words / 8 - 1)), 8, 1'b0);
        end else if (traffic_hit_processes.size() > 0) begin
          process = traffic_hit_processes[$urandom_range(traffic_hit_processes.size() - 1)];
          source.send_range(process, traffic_chunk * int'($urandom_range(traffic_hit_words / traffic_chunk - 1)),
                     traffic_chunk, 1'b0);
        end
      end
    end
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
    traffic_hit_processes.delete();
    traffic_miss_processes.delete();
  endtask

  // keeps only the beat on the port, which must stay offered until it is taken
  function automatic void trim_dematcher();
    while (source.items.size() > (dm_valid ? 1 : 0)) void'(source.items.pop_back());
  endfunction

  function automatic int count_lines(int lines [$], int line);
    int count;
    count = 0;
    foreach (lines[k]) begin
      if (lines[k] == line) count++;
    end
    return count;
  endfunction

  // A slice lines[first:$] is not used here, because Verilator gives the last entry when first is the size.
  function automatic int count_lines_from(int lines [$], int first, int line);
    int count;
    count = 0;
    for (int k = first; k < lines.size(); k++) begin
      if (lines[k] == line) count++;
    end
    return count;
  endfunction

  function automatic real window_cycles();
    return real'(longint'((measure_last_time - measure_first_time) * 1000.0) /
                 longint'(hi_edge_period * 1000.0)) + 1.0;
  endfunction

  function automatic void report_window(string name);
    real cycles;
    cycles = window_cycles();
    if (measure_count == 0) begin
      fail($sformatf("no beat measured for %s", name));
      return;
    end
    $display("FIGURE %s %0.2f", name, 32.0 * real'(measure_count) / cycles);
    $display("window %s: %0d beats in %0.0f core cycles", name, measure_count, cycles);
  endfunction

  function automatic void start_window(int beats);
    measure_first_seq = hsb_ref_model::model.accepted_count + source.items.size();
    measure_last_seq = measure_first_seq + beats - 1;
    measure_count = 0;
    worst_latency = 0;
    measure_on = 1'b1;
  endfunction

  // SUSTAINED HITS
  task automatic test_workload();
    int words;
    words = 256;
    setup_process(0, 32'h10000, 100);
    setup_process(1, 32'h20020, 200);
    wait_messages();
    prefill(0, words);
    prefill(1, words);
    wait_idle(30000, "prefill");
    start_window(8 * words);
    for (int pass = 0; pass < 4; pass++) begin
      source.send_range(0, 0, words, 1'b0);
      source.send_range(1, 0, words, 1'b0);
    end
    wait_idle(30000, "hit window");
    measure_on = 1'b0;
    if (measure_count != 8 * words) fail($sformatf("%0d of %0d hit beats measured", measure_count, 8 * words));
    report_window("hit_llrs_per_cycle");
    $display("FIGURE hit_latency_cycles %0d", worst_latency);
  endtask

  // MISSES AND EVICTIONS
  task automatic test_misses();
    memory.read_latency_min = 4;
    memory.read_latency_max = 30;
    memory.write_latency_min = 2;
    memory.write_latency_max = 20;
    memory.ar_ready_percent = 70;
    memory.aw_ready_percent = 60;
    memory.w_ready_percent = 75;
    memory.r_valid_percent = 80;
    memory.b_valid_percent = 70;
    dec_ready_percent = 85;
    for (int p = 1; p <= 6; p++) setup_process(p, 32'h40000 + 64 * p, int'($urandom_range(16'hFFFF)));
    wait_messages();
    for (int p = 1; p <= 6; p++) source.send_range(p, 0, 64, 1'b1);
    for (int round = 0; round < 40; round++) begin
      int p;
      p = 1 + int'($urandom_range(5));
      if (chance(20)) sch_queue.push_back(message_deadline(p, int'($urandom_range(16'hFFFF))));
      if (chance(20)) source.send_beat(p, int'($urandom_range(63)), 1'b0, 1'b0);
      else source.send_range(p, 8 * int'($urandom_range(7)), 8 * (1 + int'($urandom_range(2))), 1'b0);
      if (round % 8 == 7) wait_idle(40000, "miss rounds");
    end
    for (int p = 1; p <= 6; p++) source.send_range(p, 0, 64, 1'b0);
    wait_idle(60000, "miss final pass");
    if (memory.aw_count == 0) fail("no writeback happened in the miss run");
    clustered_write_responses(2);

    // back-to-back responses
    // RELEASE of processes 7 to 11 empties sets 8 to 47, so the second pass starts from the same
    // cache state as the first.
    for (int p = 7; p <= 11; p++) release_process(p);
    clustered_write_responses(0);

    // write responses among streaming fills
    for (int p = 7; p <= 11; p++) release_process(p);
    clustered_write_responses(0, 1'b1);
  endtask

  task automatic release_process(input int process);
    sch_queue.push_back(message_release(process));
    wait_messages();
    wait_event(EVENT_RELEASE_DONE, 200, "release_done");
    hsb_ref_model::model.release_done();
    reg_write(REG_EVENTS, 32'h20);
  endtask

  // The memory holds back the responses of four writebacks and then sends them with gap idle cycles
  // between them. A clean fill ahead of each round moves the response count by one, so over eight
  // rounds the four responses meet every place of the response queue pointers. Processes 7 to 10 own
  // line j of set j, and process 11 evicts them with prefetches.
  // With among_fills set, the fills are held as well and the clean fill goes last. The four fills
  // then stream back to back, and each write response is let out two R beats ahead of a fill's last
  // beat, so a write response and a read response meet the response queue two cycles apart while
  // R beats keep coming.
  task automatic clustered_write_responses(input int gap, input bit among_fills = 1'b0);
    int count;
    int beats_seen;
    memory_defaults();
    memory.b_gap = gap;
    dec_ready_percent = 100;
    for (int k = 0; k < 4; k++) setup_process(7 + k, 32'h500000 + 32'h1000 * k, 16'h3000 + 16'h100 * k);
    setup_process(11, 32'h580000, 16'h0100);
    wait_messages();
    for (int round = 0; round < 8; round++) begin
      for (int j = 8 + 4 * round; j < 12 + 4 * round; j++) begin
        for (int k = 0; k < 4; k++) source.send_range(7 + k, 8 * j, 8, 1'b1);
      end
      wait_idle(20000, "sets before clustered responses");
      wait_axi_idle(2000);
      memory.b_valid_percent = 0;
      if (among_fills) begin
        memory.r_valid_percent = 0;
        for (int j = 8 + 4 * round; j < 12 + 4 * round; j++) sch_queue.push_back(message_prefetch(11, j));
        sch_queue.push_back(message_prefetch(11, 40 + round));
        count = 0;
        while ((memory.responses.size() < 4 || memory.reads.size() < 4) && count < 4000) begin
          @(posedge fab_clk);
          count++;
        end
        if (count >= 4000)
          fail($sformatf("round %0d: %0d of 4 writebacks and %0d of 4 fills issued", round,
                         memory.responses.size(), memory.reads.size()));
        fab_cycles(20);

        // B let out on the 13th R beat of each burst
        memory.r_valid_percent = 100;
        beats_seen = memory.r_beats;
        count = 0;
        while (memory.responses.size() > 0 && count < 4000) begin
          @(posedge fab_clk);
          #(fab_period / 10.0);
          memory.b_valid_percent = (memory.r_beats != beats_seen && memory.read_beat == 13) ? 100 : 0;
          beats_seen = memory.r_beats;
          count++;
        end
        if (count >= 4000) fail($sformatf("round %0d: %0d write responses not taken among fills", round, memory.responses.size()));
      end else begin
        sch_queue.push_back(message_prefetch(11, 40 + round));
        for (int j = 8 + 4 * round; j < 12 + 4 * round; j++) sch_queue.push_back(message_prefetch(11, j));
        count = 0;
        while ((memory.responses.size() < 4 || memory.reads.size() > 0) && count < 4000) begin
          @(posedge fab_clk);
          count++;
        end
        if (count >= 4000) fail($sformatf("round %0d: %0d of 4 writebacks complete", round, memory.responses.size()));
        fab_cycles(20);
      end
      memory.b_valid_percent = 100;
      wait_messages();
      wait_axi_idle(4000);
    end
    for (int j = 8; j < 40; j++) begin
      for (int k = 0; k < 5; k++) source.send_range(7 + k, 8 * j, 8, 1'b0);
    end
    source.send_range(11, 320, 64, 1'b0);
    wait_idle(40000, "lines after clustered responses");
    memory.b_gap = 0;
  endtask

  // RATE SWITCHES UNDER LOAD
  // Eight changes while the dematcher offers a beat at every edge, the decoder takes nine beats in
  // ten, misses hold the pipeline and PREFETCH fills are open on AXI. Each step of a change is
  // timed at the ports, and at the switch output where a probe is bound to core_clk.
  typedef struct {
    int target;
    int write_cycles;
    real write_ns;
    real hold_ns;
    real last_beat_ns;
    real rate_ns;
    real off_ns;
    real on_ns;
    real neighbours_ns;
    real resume_ns;
    real done_ns;
    bit fill_open;
    bit fill_beats;
  } rate_step_t;

  rate_step_t rate_steps [$];

  function automatic void record_rate_step(int target);
    rate_step_t step;
    step.target = target;
    step.write_ns = rate_write_ns;
    step.write_cycles = rate_write_cycles;
    step.hold_ns = rate_write_ns;
    if (dm_fall_ns > step.hold_ns) step.hold_ns = dm_fall_ns;
    if (sch_fall_ns > step.hold_ns) step.hold_ns = sch_fall_ns;
    step.last_beat_ns = beat_before_switch_ns;
    step.rate_ns = core_rate_ns;
    step.neighbours_ns = neighbour_ns[0];
    for (int n = 1; n < 3; n++) begin
      if (neighbour_ns[n] > step.neighbours_ns) step.neighbours_ns = neighbour_ns[n];
    end
    step.resume_ns = resume_ns;
    step.done_ns = irq_rise_ns;
    step.fill_open = reads_open_at_switch > 0;
    step.fill_beats = r_beats_at_resume > r_beats_at_switch;
    step.off_ns = -1.0;
    step.on_ns = -1.0;
    foreach (hsb_ref_model::clock.gap_fall_ns[k]) begin
      if (step.off_ns < 0.0 && hsb_ref_model::clock.gap_fall_ns[k] >= core_rate_ns) begin
        step.off_ns = hsb_ref_model::clock.gap_fall_ns[k];
        step.on_ns = hsb_ref_model::clock.gap_rise_ns[k];
      end
    end
    if (!(step.write_ns < step.rate_ns && step.hold_ns <= step.rate_ns && step.rate_ns < step.neighbours_ns &&
          step.neighbours_ns < step.resume_ns && step.resume_ns < step.done_ns))
      fail($sformatf("rate change to %0d: events out of order (write %0.3f, hold %0.3f, core_rate %0.3f, neighbours %0.3f, resume %0.3f, irq %0.3f ns)",
                     target, step.write_ns, step.hold_ns, step.rate_ns, step.neighbours_ns, step.resume_ns, step.done_ns));
    if (hsb_ref_model::clock.probed && !(step.rate_ns < step.off_ns && step.on_ns < step.resume_ns))
      fail($sformatf("rate change to %0d: no leg change seen at core_clk between core_rate and the resume", target));
    rate_steps.push_back(step);
  endfunction

  function automatic string right(string text, int width);
    while (text.len() < width) text = {" ", text};
    return text;
  endfunction

  // a span in cycles of the given period, or - where an end was not seen
  function automatic string span_text(real first_ns, real last_ns, real period_ns, int width);
    if (first_ns < 0.0 || last_ns < 0.0) return right("-", width);
    return right($sformatf("%0.1f", (last_ns - first_ns) / period_ns), width);
  endfunction

  // Spans are in cycles of the clock named in the second header line: fab_clk, the core clock
  // before the change (old) or after it (new). The hold off is not visible where both ports were
  // already closed by a miss or a message at the write.
  task automatic report_rate_steps();
    int fills_open;
    int fills_moving;
    real shortest [9];
    real longest [9];
    $display("rate change  write  hold drain last_beat leg_off leg_on neighbours resume rate_done  total");
    $display("               fab   old   old       old     old    new         ns    new       fab     ns");
    foreach (shortest[c]) begin
      shortest[c] = 1.0e9;
      longest[c] = -1.0e9;
    end
    fills_open = 0;
    fills_moving = 0;
    foreach (rate_steps[k]) begin
      rate_step_t step;
      real old_period;
      real new_period;
      real later_ns;
      real span [9];
      string row;
      step = rate_steps[k];
      old_period = step.target == 1 ? hi_edge_period : lo_edge_period;
      new_period = step.target == 1 ? lo_edge_period : hi_edge_period;
      later_ns = step.on_ns > step.neighbours_ns ? step.on_ns : step.neighbours_ns;
      span[0] = real'(step.write_cycles);
      span[1] = step.hold_ns > step.write_ns ? (step.hold_ns - step.write_ns) / old_period : -1.0;
      span[2] = (step.rate_ns - step.hold_ns) / old_period;
      span[3] = step.last_beat_ns < 0.0 ? -1.0 : (step.rate_ns - step.last_beat_ns) / old_period;
      span[4] = step.off_ns < 0.0 ? -1.0 : (step.off_ns - step.rate_ns) / old_period;
      span[5] = step.on_ns < 0.0 ? -1.0 : (step.on_ns - step.off_ns) / new_period;
      span[6] = step.neighbours_ns - step.rate_ns;
      span[7] = (step.resume_ns - later_ns) / new_period;
      span[8] = (step.done_ns - step.resume_ns) / fab_period;
      row = $sformatf("%0d to %s", k, step.target == 1 ? "clk_lo" : "clk_hi");
      row = {right(row, 11), right($sformatf("%0d", step.write_cycles), 7)};
      row = {row, span_text(step.hold_ns > step.write_ns ? step.write_ns : -1.0, step.hold_ns, old_period, 6)};
      row = {row, span_text(step.hold_ns, step.rate_ns, old_period, 6)};
      row = {row, span_text(step.last_beat_ns, step.rate_ns, old_period, 10)};
      row = {row, span_text(step.rate_ns, step.off_ns, old_period, 8)};
      row = {row, span_text(step.off_ns, step.on_ns, new_period, 7)};
      row = {row, span_text(step.rate_ns, step.neighbours_ns, 1.0, 11)};
      row = {row, span_text(later_ns, step.resume_ns, new_period, 7)};
      row = {row, span_text(step.resume_ns, step.done_ns, fab_period, 10)};
      row = {row, span_text(step.write_ns, step.done_ns, 1.0, 7)};
      if (step.fill_open) row = {row, step.fill_beats ? "  fill open, R beats during the change" : "  fill open"};
      $display("%s", row);
      foreach (span[c]) begin
        if (span[c] >= 0.0 && span[c] < shortest[c]) shortest[c] = span[c];
        if (span[c] > longest[c]) longest[c] = span[c];
      end
      if (step.fill_open) fills_open++;
      if (step.fill_beats) fills_moving++;
    end
    $display("rate change steps over %0d changes: write %0.0f fab cycles, hold off %0.1f to %0.1f and drain %0.1f to %0.1f old core cycles, neighbours %0.1f to %0.1f ns after core_rate, resume %0.1f to %0.1f new core cycles after the later of leg on (where seen) and neighbours, rate_done on irq %0.1f to %0.1f fab cycles after the resume",
             rate_steps.size(), longest[0], shortest[1], longest[1], shortest[2], longest[2], shortest[6], longest[6],
             shortest[7], longest[7], shortest[8], longest[8]);
    if (hsb_ref_model::clock.probed)
      $display("rate change legs: old leg off %0.1f to %0.1f old core cycles after core_rate, new leg on %0.1f to %0.1f new core cycles after that",
               shortest[4], longest[4], shortest[5], longest[5]);
    else
      $display("rate change legs: not visible at the ports, since no probe is bound to core_clk in this build");
    $display("%0d of %0d changes had a fill open on AXI at core_rate, %0d took R beats during the change", fills_open,
             rate_steps.size(), fills_moving);
    if (rate_steps.size() != 8) fail($sformatf("%0d rate changes recorded, expected 8", rate_steps.size()));
    if (fills_open == 0) fail("no rate change had a fill open on AXI");
  endtask

  task automatic report_core_clock();
    if (!hsb_ref_model::clock.probed) begin
      $display("note: core_clk is inside the block and no probe is bound to it in this build, so its pulse widths are not measured here; the port edges were checked against the source that core_rate names");
      return;
    end
    if (hsb_ref_model::clock.pulses == 0) fail("the probe on core_clk saw no pulse");
    $display("core_clk: %0d pulses, shortest high %0.1f ps, shortest low %0.1f ps, %0d shorter than %0.1f ps",
             hsb_ref_model::clock.pulses, 1000.0 * hsb_ref_model::clock.min_high_ns, 1000.0 * hsb_ref_model::clock.min_low_ns,
             hsb_ref_model::clock.short_pulses, 1000.0 * hsb_ref_model::clock.limit_ns);
  endtask

  task automatic test_rate();
    logic [31:0] status;
    int target;
    setup_process(0, 32'h30000, 50);
    setup_process(1, 32'h50020, 60);
    for (int p = 2; p <= 6; p++) setup_process(p, 32'h60030 + 64 * p, 100 + p);
    setup_process(7, 32'h90000, 40);
    wait_messages();
    prefill(0, 256);
    prefill(1, 128);
    for (int p = 2; p <= 6; p++) source.send_range(p, 0, 64, 1'b1);
    wait_idle(30000, "rate prefill");
    reg_write(REG_IRQ_EN, 32'h1);
    memory.read_latency_min = 20;
    memory.read_latency_max = 60;
    dec_ready_percent = 90;
    traffic_hit_processes = '{0, 1};
    traffic_hit_words = 128;
    traffic_miss_processes = '{2, 3, 4, 5, 6};
    traffic_miss_words = 64;
    traffic_miss_percent = 20;
    traffic_on = 1'b1;
    rate_watch = 1'b1;
    target = 0;
    for (int i = 0; i < 8; i++) begin
      // The neighbours follow core_rate ahead of the switch in the first two changes, behind it later.
      for (int n = 0; n < 3; n++) nb_delay[n] = i < 2 ? 1 : 2 + int'($urandom_range(12));
      hi_cycles(120 + int'($urandom_range(150)));
      for (int k = 0; k < 3; k++) sch_queue.push_back(message_prefetch(7, 3 * i + k));
      hi_cycles(20 + int'($urandom_range(60)));
      target = 1 - target;
      reg_write(REG_RATE, 32'(target));
      if (i == 3) begin
        read_status(status);
        if (status[STATUS_RATE_BUSY]) reg_expect_error(1'b1, REG_RATE, 32'(target), 3'd2);
        else $display("note: rate change %0d finished before STATUS could show rate_busy", i);
      end
      reg_expect(REG_EXPAND + 12'd12, 32'd12, 32'h3F);
      wait_event(EVENT_RATE_DONE, 400, "rate_done");
      fab_cycles(4);
      if (irq !== 1'b1) fail($sformatf("irq %b with rate_done set and enabled", irq));
      if (core_rate !== 1'(target)) fail($sformatf("core_rate %b after a change to %0d", core_rate, target));
      reg_expect(REG_STATUS, 32'(target) << STATUS_RATE_CURRENT, (32'(1) << STATUS_RATE_CURRENT) | (32'(1) << STATUS_RATE_BUSY));
      record_rate_step(target);
      reg_write(REG_EVENTS, 32'h1);
      fab_cycles(4);
      if (irq !== 1'b0) fail($sformatf("irq %b after rate_done was cleared", irq));
    end
    hi_cycles(100);
    reg_write(REG_RATE, 32'(target));
    wait_event(EVENT_RATE_DONE, 400, "rate_done for an unchanged rate");
    if (core_rate !== 1'(target)) fail("core_rate moved on a write of the same rate");
    reg_write(REG_EVENTS, 32'h1);
    stop_traffic();
    wait_idle(30000, "rate end");
    if (target != 0) begin
      reg_write(REG_RATE, 32'h0);
      wait_event(EVENT_RATE_DONE, 400, "rate_done");
    end
    rate_watch = 1'b0;
    memory_defaults();
    report_rate_steps();
    core_reset_after_core_rate();
    core_reset_with_neighbours_on_lo();
    report_core_clock();
  endtask

  // END OF A RATE CHANGE
  // A change ends only after core_clk runs on the target source. STATUS is read back to back until
  // it shows the end (rate_busy clear, core_ready set), and that read must already give the target
  // in rate_current, as must a read started as soon as irq shows rate_done. IRQ_EN must hold only
  // rate_done.
  task automatic expect_rate_end(input bit target, input string what);
    logic [31:0] status;
    logic [31:0] events;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status[STATUS_RATE_BUSY] !== 1'b0 || status[STATUS_CORE_READY] !== 1'b1) && polls < 4000);
    if (status[STATUS_RATE_BUSY] !== 1'b0 || status[STATUS_CORE_READY] !== 1'b1) begin
      fail({"STATUS never showed the end of the rate change, ", what});
      return;
    end
    if (status[STATUS_RATE_CURRENT] !== target)
      fail($sformatf("STATUS %02h at the end of a rate change, with rate_current other than the target %0d, %s",
                     status[4:0], target, what));

    polls = 0;
    while (irq !== 1'b1 && polls < 400) begin
      @(posedge fab_clk);
      #(fab_period / 4.0);
      polls++;
    end
    if (irq !== 1'b1) begin
      fail({"irq did not show rate_done, ", what});
      return;
    end
    read_status(status);
    if (status[STATUS_RATE_CURRENT] !== target || status[STATUS_RATE_BUSY] !== 1'b0 || status[STATUS_CORE_READY] !== 1'b1)
      fail($sformatf("STATUS %02h read as rate_done rose, expected rate_current %0d, rate_busy 0 and core_ready 1, %s",
                     status[4:0], target, what));
    reg_read(REG_EVENTS, events);
    if (!events[EVENT_RATE_DONE]) fail({"irq high without rate_done, ", what});
    reg_write(REG_EVENTS, 32'(1) << EVENT_RATE_DONE);
  endtask

  // CORE RESET ON CLK_LO WITH SLOW NEIGHBOURS
  // The neighbours follow core_rate only after 2000 of their own edges, longer than the reset, the
  // return to clk_hi and the initialisation together. They still report clk_lo when the block,
  // with RATE at 1, starts its own change back to clk_lo, so that change can end as soon as the
  // switch has moved.
  task automatic core_reset_with_neighbours_on_lo();
    rate_watch = 1'b1;
    reg_write(REG_EVENTS, 32'h3F);
    reg_write(REG_RATE, 32'h1);
    expect_rate_end(1'b1, "change to clk_lo");
    if (!neighbours_match() || core_rate !== 1'b1) fail("neighbours or core_rate not on clk_lo after the change");

    nb_delay = '{2000, 2000, 2000};
    rate_watch = 1'b0;             // the ports fall with core_rst_n, off any clock edge
    assert_core_reset(16);
    rate_watch = 1'b1;
    expect_rate_end(1'b1, "own change to clk_lo after a core reset, with the neighbours still on clk_lo");
    if (nb_rate[0] !== 1'b1 || nb_rate[1] !== 1'b1 || nb_rate[2] !== 1'b1)
      fail("a neighbour left clk_lo during the core reset, so the case did not run as planned");
    nb_delay = '{3, 4, 5};
    source.send_range(1, 0, 16, 1'b1);
    wait_idle(10000, "beats on clk_lo after a core reset with the neighbours on clk_lo");

    reg_write(REG_RATE, 32'h0);
    expect_rate_end(1'b0, "change back to clk_hi");
    if (core_rate !== 1'b0) fail("core_rate not 0 after the change back to clk_hi");
    rate_watch = 1'b0;
  endtask

  // CORE RESET RIGHT AFTER CORE_RATE ROSE
  // The neighbours move to clk_lo on their first edge after core_rate rises, and core_rst_n falls
  // 0.1 to 4.5 ns after that edge, while the switch is still on clk_hi or moving, for 3 to 10 ns.
  // core_rate must leave 1 on a clk_lo edge as in a change back to clk_hi. RATE still holds 1, so
  // the block then comes up on clk_lo, and a write of 0 brings it back to clk_hi.
  task automatic core_reset_after_core_rate();
    real fall_ns [8] = '{0.1, 0.5, 0.9, 1.3, 1.7, 2.4, 3.3, 4.5};
    real hold_ns [8] = '{3.0, 10.0, 6.5, 4.2, 8.7, 5.1, 9.4, 3.6};
    nb_delay = '{1, 1, 1};
    rate_watch = 1'b1;
    foreach (fall_ns[k]) begin
      real rise_ns;
      int waited;
      reg_write(REG_EVENTS, 32'h3F);
      hi_cycles(40);
      reg_write(REG_RATE, 32'h1);
      waited = 0;
      while (core_rate !== 1'b1 && waited < 4000) begin
        @(posedge clk_hi);
        #0.001;
        waited++;
      end
      if (core_rate !== 1'b1) begin
        fail("core_rate did not rise after a write of 1 to RATE");
        break;
      end
      rise_ns = core_rate_ns;
      #(rise_ns + fall_ns[k] - $realtime);
      core_rst_n = 1'b0;
      running_since_ps = -1;
      core_resetting = 1'b1;
      core_flush(1'b1);
      #(hold_ns[k]);
      hsb_ref_model::model.core_reset();
      core_rst_n = 1'b1;
      core_rise_ps = now_ps();
      core_resetting = 1'b0;

      waited = 0;
      while (core_rate !== 1'b0 && waited < 4000) begin
        @(posedge clk_lo);
        waited++;
      end
      if (core_rate !== 1'b0)
        fail($sformatf("core_rate stayed 1 after a core reset %0.1f ns after it rose", fall_ns[k]));
      else if (!core_rate_on_lo)
        fail($sformatf("core_rate fell at %0.3f ns, not on a clk_lo edge (last at %0.3f ns), after a core reset %0.1f ns after it rose, held %0.1f ns",
                       core_rate_ns, core_rate_lo_ns, fall_ns[k], hold_ns[k]));

      // up again on clk_lo, then back to clk_hi
      wait_core_ready(400);
      waited = 0;
      while (dm_ready !== 1'b1 && waited < 20000) begin
        @(posedge clk_hi);
        waited++;
      end
      if (core_rate !== 1'b1 || !neighbours_match() || dm_ready !== 1'b1)
        fail($sformatf("after a core reset in a change to clk_lo: dm_ready %b, core_rate %b, neighbours %0d%0d%0d, RATE 1",
                       dm_ready, core_rate, nb_rate[0], nb_rate[1], nb_rate[2]));
      source.send_range(1, 0, 16, 1'b1);
      wait_idle(10000, "beats on clk_lo after a core reset in a rate change");
      wait_status(STATUS_RATE_BUSY, 1'b0, 100, "rate_busy after a core reset in a rate change");
      fab_cycles(20);
      reg_write(REG_EVENTS, 32'h3F);
      reg_write(REG_RATE, 32'h0);
      wait_event(EVENT_RATE_DONE, 400, "rate_done back to clk_hi after a core reset in a rate change");
      if (core_rate !== 1'b0) fail("core_rate not 0 after the change back to clk_hi");
      source.send_range(1, 0, 16, 1'b0);
      wait_idle(10000, "beats on clk_hi after a core reset in a rate change");
    end
    rate_watch = 1'b0;
    nb_delay = '{3, 4, 5};
    reg_write(REG_EVENTS, 32'h3F);
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    int waits;
    bit ready_seen;
    int errors_after_ready;
    setup_process(1, 32'h70000, 10);
    for (int p = 3; p <= 7; p++) setup_process(p, 32'h80000 + 64 * p, 20 + p);
    wait_messages();
    memory.read_latency_max = 20;
    memory.ar_ready_percent = 70;
    memory.w_ready_percent = 60;
    prefill(1, 128);
    for (int p = 3; p <= 7; p++) source.send_range(p, 0, 64, 1'b1);
    traffic_hit_processes = '{1};
    traffic_hit_words = 128;
    traffic_miss_processes = '{3, 4, 5, 6, 7};
    traffic_miss_words = 64;
    traffic_miss_percent = 30;
    traffic_on = 1'b1;
    hi_cycles(900 + int'($urandom_range(300)));
    stop_traffic();
    trim_dematcher();
    assert_core_reset(16);
    // first cycle after release: a beat, a core register access, a fabric register access
    source.send_beat(2, 5, 1'b1, 1'b1);
    fork
      check_ports_shut_after_release();
    join_none
    reg_expect_error(1'b0, REG_COMPAND + 12'd20, 32'h0, 3'd2);
    reg_expect(REG_ID, 32'h48534201, 32'hFFFF_FFFF);
    reg_expect_error(1'b1, REG_BASE + 12'd12, 32'h777, 3'd2);
    ready_seen = 1'b0;
    errors_after_ready = 0;
    for (int poll = 0; poll < 400; poll++) begin
      logic [31:0] status;
      ahb_transfer(1'b0, REG_COMPAND + 12'd20, '0, 3'd2, data, error, waits);
      if (error && ready_seen) errors_after_ready++;
      if (!error && data[3:0] !== 4'd1) fail($sformatf("COMPAND[5] reads %0d after core reset", data[3:0]));
      read_status(status);
      if (!error && !status[STATUS_CORE_READY]) fail("core register answered OKAY while STATUS shows core_ready low");
      if (status[STATUS_CORE_READY]) begin
        if (ready_seen) break;
        ready_seen = 1'b1;
      end
      fab_cycles(4);
    end
    if (!ready_seen) fail("core_ready never rose after the core reset");
    if (errors_after_ready > 0) fail("core register access got ERROR after core_ready");
    wait_idle(20000, "beat after core reset");
    for (int j = 0; j < 16; j++) reg_expect(REG_EXPAND + 12'(4 * j), 32'(4 * j), 32'h3F);
    for (int i = 0; i < 64; i += 7) reg_expect(REG_COMPAND + 12'(4 * i), 32'(i >> 2), 32'hF);
    // initial beats taken since the reset have set their process active
    for (int p = 0; p <= 7; p++) begin
      reg_expect(REG_BASE + 12'(4 * p), 32'h0, 32'h1FF_FFFF);
      reg_expect(REG_PROC + 12'(4 * p), {15'h0, hsb_ref_model::model.active[p], 16'h0}, 32'h1_FFFF);
    end
    setup_process(1, 32'h70000, 10);
    for (int p = 3; p <= 7; p++) setup_process(p, 32'h80000 + 64 * p, 20 + p);
    wait_messages();
    source.send_range(1, 0, 128, 1'b0);
    for (int p = 3; p <= 7; p++) source.send_range(p, 0, 64, 1'b0);
    wait_idle(40000, "traffic after core reset");
    resets_in_access();
    resets_under_traffic();
  endtask

  // CORE RESETS WITH BOTH INPUT PORTS BUSY
  // The dematcher offers a hit and the scheduler a DEADLINE at every edge at which their ports are
  // open. Each reset falls at one of eight phases of the cycle after an edge that found both ports
  // open, where sch_ready, high at most every other edge, is high again on the next edge.
  task automatic resets_under_traffic();
    for (int k = 0; k < 8; k++) begin
      int waited;
      setup_process(1, 32'h70000, 10);
      wait_messages();
      source.send_range(1, 0, 64, 1'b1);
      wait_idle(10000, "lines for traffic into a core reset");
      traffic_hit_processes = '{1};
      traffic_hit_words = 64;
      traffic_on = 1'b1;
      for (int m = 0; m < 400; m++) sch_queue.push_back(message_deadline(1, 10));
      hi_cycles(20 + k);
      waited = 0;
      do begin
        @(posedge clk_hi);
        waited++;
      end while (!(dm_ready === 1'b1 && sch_ready === 1'b1 && dm_valid && sch_valid) && waited < 2000);
      if (waited >= 2000) fail("dm_ready and sch_ready were never high together under traffic");
      reset_entry_watch = 1'b1;
      assert_core_reset(4, hi_period * (real'(k) + 0.5) / 8.0);
      reset_entry_watch = 1'b0;
      stop_traffic();
      trim_dematcher();
      while (sch_queue.size() > (sch_valid ? 1 : 0)) void'(sch_queue.pop_back());
      wait_core_ready(400);
      wait_idle(10000, "traffic after a core reset under traffic");
    end
  endtask

  // CORE RESETS AT EVERY POINT OF A CORE REGISTER ACCESS
  task automatic resets_in_access();
    int errors;
    errors = 0;
    for (int step = 0; step < 48; step++) core_reset_in_access(step, step[2], errors);
    $display("%0d of 48 core register accesses overtaken by a core reset got ERROR", errors);
    if (errors == 0) fail("no core register access was overtaken by a core reset");
  endtask

  // An access that a core reset overtakes ends with ERROR, or with OKAY and the value from before
  // the reset. A write never outlives the reset. The reset falls step / 4 fab_clk cycles after the
  // address phase and then step % 4 quarters of a clk_hi cycle after a clk_hi edge.
  task automatic core_reset_in_access(input int step, input bit write, inout int errors);
    ahb_request_t request;
    int id;
    id = ahb_issued;
    ahb_issued++;
    request.id = id;
    request.other = 1'b0;
    request.write = write;
    request.address = REG_COMPAND + 12'd20;
    request.wdata = 32'h9;
    request.size = 3'd2;
    ahb_requests.push_back(request);
    while (ahb_requests.size() > 0) @(posedge fab_clk);
    fab_cycles(step / 4);
    assert_core_reset(4, hi_period * real'(step % 4) / 4.0);
    while (ahb_completed <= id) @(posedge fab_clk);
    if (ahb_result_error[id]) errors++;
    else if (!write && ahb_result_data[id][3:0] !== 4'd1)
      fail($sformatf("COMPAND[5] read with a core reset at step %0d after its address phase returned OKAY and %0d",
                     step, ahb_result_data[id][3:0]));
    ahb_result_data.delete(id);
    ahb_result_error.delete(id);
    ahb_result_waits.delete(id);
    wait_core_ready(400);
    reg_expect(REG_COMPAND + 12'd20, 32'd1, 32'hF);
  endtask

  // FABRIC RESET ALONE
  task automatic test_fabric_reset();
    longint departed_before;
    int line;
    dec_ready_percent = 100;
    setup_process(0, 32'h90000, 10);
    for (int p = 2; p <= 5; p++) setup_process(p, 32'hA0020 + 64 * p, 40 + p);
    setup_process(6, 32'hB0020, 5);
    setup_process(7, 32'hC0010, 5);
    wait_messages();
    prefill(0, 256);
    for (int p = 2; p <= 5; p++) source.send_range(p, 0, 64, 1'b1);
    wait_idle(30000, "fabric reset prefill");
    memory.read_latency_min = 20;
    memory.read_latency_max = 40;
    memory.w_ready_percent = 25;
    memory.write_latency_min = 10;
    memory.write_latency_max = 30;
    // hits go on while prefetches evict dirty lines and their writebacks are open
    for (int pass = 0; pass < 4; pass++) source.send_range(0, 0, 256, 1'b0);
    hi_cycles(40);
    for (int k = 0; k < 8; k++) sch_queue.push_back(message_prefetch(6, k));
    for (int c = 0; c < 3000 && memory.writes.size() == 0; c++) @(posedge fab_clk);
    if (memory.writes.size() == 0) fail("no writeback open before the fabric reset");
    departed_before = departures;
    pulse_fabric_reset(8);
    if (departures == departed_before) fail("no decoder beat while the fabric domain was in reset");
    first_access_after_fabric_reset();
    expect_fabric_lost_events("reset with writebacks open");
    reg_expect(REG_RATE, 32'h0, 32'h1);
    reg_expect(REG_IRQ_EN, 32'h0, 32'h3F);
    wait_idle(30000, "hits across the fabric reset");

    // fills open at several phases of their bursts when the fabric resets
    memory.read_latency_min = 20;
    memory.read_latency_max = 30;
    memory.r_valid_percent = 60;
    // sets 42 to 63 are empty, so these fills have no writeback that could restart them
    setup_process(8, 32'hD002A, 5);
    wait_messages();
    for (int k = 0; k < 6; k++) begin
      line = hsb_ref_model::model.line_of(8, 8 * k);
      sch_queue.push_back(message_prefetch(8, 8 + 2 * k));
      sch_queue.push_back(message_prefetch(8, 9 + 2 * k));
      source.send_range(8, 8 * k, 4, 1'b0);
      for (int c = 0; c < 3000 && count_lines(memory.ar_lines, line) == 0; c++) @(posedge fab_clk);
      fab_cycles(9 * k);
      pulse_fabric_reset(6);
      if (k == 0) first_access_after_fabric_reset();
      else fab_cycles(6);
      expect_fabric_lost_events($sformatf("reset %0d with fills open", k));
      wait_idle(30000, "miss across the fabric reset");
      if (count_lines(memory.ar_lines, line) < 2 && k < 3)
        fail($sformatf("fill of line %07h was not reissued after the fabric reset", line));
    end
    memory.read_latency_min = 2;
    memory.read_latency_max = 12;
    memory.r_valid_percent = 100;
    memory.w_ready_percent = 100;

    // lost lines read what memory held
    source.send_range(0, 0, 256, 1'b0);
    for (int p = 2; p <= 7; p++) source.send_range(p, 0, 64, 1'b0);
    source.send_range(8, 0, 160, 1'b0);
    wait_idle(40000, "traffic after the fabric reset");
    fabric_reset_at_write_command();
    release_in_fabric_reset();
    release_before_fabric_reset();
    fabric_reset_in_core_write();
    $display("fabric reset run: %0d refills replaced a lost line, %0d of them with an older value",
             hsb_ref_model::model.refills_adopted, hsb_ref_model::model.lines_lost_older);
  endtask

  // The walk of this RELEASE starts and ends while the fabric domain is in reset. Its release_done
  // is raised after the reset began, so it must reach EVENTS once the fabric side runs again.
  task automatic release_in_fabric_reset();
    longint taken;
    setup_process(5, 32'h310000, 16'h0200);
    wait_messages();
    source.send_range(5, 0, 64, 1'b1);
    wait_idle(10000, "lines of the process to release");
    reg_write(REG_EVENTS, 32'h3F);
    taken = sch_accepted;
    sch_queue.push_back(message_release(5));
    while (sch_accepted == taken) @(posedge clk_hi);
    pulse_fabric_reset(240);
    wait_status(STATUS_FABRIC_READY, 1'b1, 200, "fabric_ready after a reset around a release walk");
    wait_event(EVENT_RELEASE_DONE, 40, "release_done of a walk inside a fabric reset");
    hsb_ref_model::model.release_done();
    reg_write(REG_EVENTS, 32'h3F);
    source.send_range(5, 0, 64, 1'b1);
    wait_idle(10000, "initial transmission after the release");
  endtask

  // Each RELEASE walk ends a set time before a fabric reset begins, taken from the rise of sch_ready
  // in the cycle that raises release_done. Up to two fab_clk cycles before, the event is still
  // crossing and must reach EVENTS after the reset. From seven cycles before, irq shows it before
  // the reset, which clears it for good.
  task automatic release_before_fabric_reset();
    real lead_ns [6] = '{0.1, 0.7, 1.3, 1.9, 2.4, 9.5};
    setup_process(9, 32'h320000, 16'h0300);
    wait_messages();
    foreach (lead_ns[k]) begin
      longint taken;
      longint raised;
      int place;
      logic [31:0] events;
      wait_status(STATUS_FABRIC_READY, 1'b1, 200, "fabric_ready before a release");
      reg_write(REG_EVENTS, 32'h3F);
      reg_write(REG_IRQ_EN, 32'h20);
      taken = sch_accepted;
      sch_queue.push_back(message_release(9));
      while (sch_accepted == taken) @(posedge clk_hi);
      @(posedge sch_ready);
      raised = now_ps();
      #(lead_ns[k]);
      place = hsb_ref_model::model.core_event_at_fabric_reset(raised, now_ps(), fab_ps());
      if (place == hsb_ref_model::EVENT_AFTER_RESET && irq !== 1'b0)
        fail($sformatf("release_done shown %0.1f ns after the walk ended, before it can have crossed", lead_ns[k]));
      if (place == hsb_ref_model::EVENT_BEFORE_RESET && irq !== 1'b1)
        fail($sformatf("release_done not shown %0.1f ns after the walk ended", lead_ns[k]));
      fabric_reset_now(6);
      hsb_ref_model::model.release_done();
      first_access_after_fabric_reset();
      reg_read(REG_EVENTS, events);
      if (place == hsb_ref_model::EVENT_AFTER_RESET && !events[EVENT_RELEASE_DONE])
        fail($sformatf("release_done of a walk that ended %0.1f ns before a fabric reset was lost", lead_ns[k]));
      if (place == hsb_ref_model::EVENT_BEFORE_RESET && events[EVENT_RELEASE_DONE])
        fail($sformatf("release_done shown again after a fabric reset %0.1f ns after the walk", lead_ns[k]));
      reg_write(REG_EVENTS, 32'h20);
      expect_fabric_lost_events($sformatf("reset %0.1f ns after a release walk", lead_ns[k]));
      reg_expect(REG_EVENTS, 32'h0, 32'h20);
    end
  endtask

  // FABRIC RESET DURING A CORE REGISTER WRITE
  // A write of 0x01FFFFFF to BASE[47] is cut by a fabric reset that falls from its address phase to
  // past the core edge that loads it, in thirds of a fab_clk cycle. The transfer is lost with the
  // fabric side, and BASE[40] to BASE[47] must each hold the value from before, or BASE[47] the
  // whole written one.
  task automatic fabric_reset_in_core_write();
    logic [24:0] old_base [40:47];
    logic [31:0] value;
    int written;
    written = 0;
    for (int step = 0; step < 18; step++) begin
      ahb_request_t request;
      int id;
      for (int p = 40; p <= 47; p++) begin
        old_base[p] = 25'h0A5_0000 + 25'(step * 16'h0101 + p);
        reg_write(REG_BASE + 12'(4 * p), 32'(old_base[p]));
      end
      id = ahb_issued;
      ahb_issued++;
      request.id = id;
      request.other = 1'b0;
      request.write = 1'b1;
      request.address = REG_BASE + 12'(4 * 47);
      request.wdata = 32'h01FF_FFFF;
      request.size = 3'd2;
      ahb_requests.push_back(request);
      while (ahb_requests.size() > 0) @(posedge fab_clk);
      fab_cycles(step / 3);
      #(fab_period * (real'(step % 3) + 0.5) / 3.0);
      fabric_reset_now(4);
      if (ahb_completed <= id) begin
        ahb_completed = id + 1;
      end else begin
        if (!ahb_result_error[id]) model_register_write(request.address, request.wdata);
        ahb_result_data.delete(id);
        ahb_result_error.delete(id);
        ahb_result_waits.delete(id);
      end
      expect_fabric_lost_events($sformatf("fabric reset %0d thirds of a cycle into a core register write", step));
      for (int p = 40; p <= 47; p++) begin
        reg_read(REG_BASE + 12'(4 * p), value);
        if (p == 47 && value == 32'h01FF_FFFF) begin
          written++;
          hsb_ref_model::model.write_base(p, value[24:0]);
        end else if (value !== 32'(old_base[p])) begin
          fail($sformatf("BASE[%0d] reads %08h after a fabric reset %0d thirds of a fab_clk cycle into a write of 01ffffff to BASE[47], expected %08h%s",
                         p, value, step, old_base[p], p == 47 ? " or 01ffffff" : ""));
        end
      end
    end
    $display("%0d of 18 core register writes cut by a fabric reset were carried out", written);
  endtask

  // AW is held off, so the command queue fills behind the second writeback. The clean fill between
  // the second and the third eviction leaves the fourth eviction waiting with its write command,
  // not its fill, when the fabric resets. Processes 0 to 3 own line j of set j, process 4 intrudes.
  task automatic fabric_reset_at_write_command();
    int aw_before;
    power_up_reset();
    for (int k = 0; k < 4; k++) setup_process(k, 32'h200000 + 32'h1000 * k, 16'h1000 + 16'h100 * k);
    setup_process(4, 32'h300000, 16'h0100);
    wait_messages();
    for (int j = 1; j <= 5; j++) begin
      for (int k = 0; k < (j == 3 ? 3 : 4); k++) source.send_range(k, 8 * j, 8, 1'b1);
    end
    wait_idle(10000, "sets before the write command stall");
    wait_axi_idle(2000);
    aw_before = memory.aw_starts;
    memory.aw_ready_percent = 0;
    for (int j = 1; j <= 5; j++) sch_queue.push_back(message_prefetch(4, j));
    wait_messages();
    hi_cycles(200);
    if (memory.aw_starts != aw_before + 1)
      fail($sformatf("%0d write bursts started with AW held off, expected 1", memory.aw_starts - aw_before));
    pulse_fabric_reset(3);
    memory_defaults();
    expect_fabric_lost_events("reset with a write command waiting");
    for (int j = 1; j <= 5; j++) begin
      for (int k = 0; k <= 4; k++) source.send_range(k, 8 * j, 8, 1'b0);
    end
    wait_idle(20000, "lines after a reset with a write command waiting");
  endtask

  // SCHEDULER OPERATIONS, ERRORS, TABLES, IRQ
  task automatic test_scheduler();
    int line;
    int reads;
    dec_ready_percent = 100;
    for (int p = 0; p < nproc; p++) reg_expect(REG_PROC + 12'(4 * p), 32'h0, 32'h1_FFFF);
    setup_process(0, 32'hB0000, 16'h1234);
    setup_process(1, 32'hC0010, 300);
    setup_process(2, 32'hD0020, 400);
    wait_messages();
    reg_expect(REG_PROC, 32'h1_1234, 32'h1_FFFF);
    reg_expect(REG_PROC + 12'd4, 32'h1_012C, 32'h1_FFFF);

    // prefetch fills a line once, and a cached line is not fetched again
    line = hsb_ref_model::model.line_of(0, 24);
    sch_queue.push_back(message_prefetch(0, 3));
    for (int c = 0; c < 3000 && count_lines(memory.ar_lines, line) == 0; c++) @(posedge fab_clk);
    if (count_lines(memory.ar_lines, line) != 1) fail("PREFETCH did not fill its line");
    wait_axi_idle(2000);
    source.send_range(0, 24, 8, 1'b1);
    wait_idle(5000, "beats to a prefetched line");
    sch_queue.push_back(message_prefetch(0, 3));
    wait_messages();
    hi_cycles(200);
    if (count_lines(memory.ar_lines, line) != 1) fail("a cached or prefetched line was read again");
    source.send_range(0, 0, 128, 1'b1);
    source.send_range(1, 0, 64, 1'b1);
    source.send_range(2, 0, 64, 1'b1);
    wait_idle(20000, "scheduler traffic");

    // illegal op and illegal process ids
    sch_queue.push_back(32'hC000_0000 | 32'($urandom_range(32'h3FFF_FFFF)));
    wait_messages();
    expect_event(EVENT_ILLEGAL_OP, "illegal_op");
    sch_queue.push_back(message_deadline(nproc + 3, 16'h0777));
    wait_messages();
    expect_event(EVENT_ILLEGAL_PROCESS, "illegal_process from the scheduler");
    for (int k = 0; k < 6; k++) begin
      source.send_range(0, 8 * k, 4, 1'b0);
      source.send_beat(nproc + int'($urandom_range(127 - nproc)), int'($urandom_range(20'hFFFFF)), k[0], 1'b0);
      source.send_beat(127, k, 1'b0, 1'b1);
    end
    reads = memory.ar_count;
    wait_idle(5000, "illegal process beats");
    if (memory.ar_count != reads) fail("beats with an illegal process id caused AXI reads");
    expect_event(EVENT_ILLEGAL_PROCESS, "illegal_process from the dematcher");

    // AXI error responses: data of an errored fill is used
    for (int p = 3; p <= 7; p++) setup_process(p, 32'hE0028 + 64 * p, 500 + p);
    wait_messages();
    memory.read_errors = 1;
    source.send_range(3, 0, 16, 1'b0);
    wait_idle(10000, "fill with an error response");
    expect_event(EVENT_AXI_ERROR, "axi_error on a read");
    source.send_range(3, 0, 16, 1'b0);
    for (int p = 4; p <= 6; p++) source.send_range(p, 0, 16, 1'b1);
    wait_idle(10000, "set filled");
    memory.write_errors = 1;
    source.send_range(7, 0, 16, 1'b1);
    wait_idle(10000, "eviction");
    wait_axi_idle(4000);
    if (memory.write_errors_sent == 0) fail("no writeback received the injected error response");
    else expect_event(EVENT_AXI_ERROR, "axi_error on a write");

    // non-default tables
    for (int j = 0; j < 16; j++) reg_write(REG_EXPAND + 12'(4 * j), 32'((j * 37 + 5) & 63));
    for (int i = 0; i < 64; i++) reg_write(REG_COMPAND + 12'(4 * i), 32'((i * 7 + 3) & 15));
    for (int j = 0; j < 16; j++) reg_expect(REG_EXPAND + 12'(4 * j), 32'((j * 37 + 5) & 63), 32'h3F);
    for (int i = 0; i < 64; i++) reg_expect(REG_COMPAND + 12'(4 * i), 32'((i * 7 + 3) & 15), 32'hF);
    hi_cycles(20);
    source.send_range(0, 0, 128, 1'b0);
    source.send_range(0, 0, 128, 1'b0);
    for (int p = 3; p <= 7; p++) source.send_range(p, 0, 16, 1'b0);
    wait_idle(20000, "traffic with programmed tables");

    // irq follows EVENTS and IRQ_EN
    sch_queue.push_back(32'hC000_0001);
    wait_messages();
    wait_event(EVENT_ILLEGAL_OP, 40, "illegal_op");
    fab_cycles(4);
    if (irq !== 1'b0) fail("irq high with IRQ_EN clear");
    reg_write(REG_IRQ_EN, 32'h4);
    fab_cycles(4);
    if (irq !== 1'b1) fail("irq low with illegal_op set and enabled");
    reg_write(REG_EVENTS, 32'h4);
    fab_cycles(4);
    if (irq !== 1'b0) fail("irq high after illegal_op was cleared");
    reg_write(REG_IRQ_EN, 32'h3F);

    // release: ports held while the sets are walked, then release_done
    sch_queue.push_back(message_release(2));
    source.send_beat(1, 3, 1'b0, 1'b0);
    while (sch_queue.size() > 0) @(posedge clk_hi);
    for (int c = 0; c < 40; c++) begin
      @(posedge clk_hi);
      if (c >= 8 && (dm_ready === 1'b1 || sch_ready === 1'b1))
        fail($sformatf("dm_ready %b sch_ready %b %0d cycles after RELEASE", dm_ready, sch_ready, c));
    end
    wait_event(EVENT_RELEASE_DONE, 200, "release_done");
    hsb_ref_model::model.release_done();
    fab_cycles(4);
    if (irq !== 1'b1) fail("irq low with release_done set and enabled");
    reg_write(REG_EVENTS, 32'h3F);
    reg_expect(REG_PROC + 12'd8, 32'h0, 32'h1_0000);
    reg_expect(REG_STATUS, 32'h0, 32'(1) << STATUS_RELEASE_BUSY);
    wait_idle(5000, "after release");
    // the walk dropped the released process's lines only
    source.send_range(0, 0, 128, 1'b0);
    source.send_range(1, 0, 64, 1'b0);
    for (int p = 3; p <= 7; p++) source.send_range(p, 0, 16, 1'b0);
    wait_idle(20000, "other processes after release");

    // AHB errors change nothing
    reg_expect_error(1'b0, REG_ID, '0, 3'd0);
    reg_expect_error(1'b0, REG_STATUS, '0, 3'd1);
    reg_expect_error(1'b1, REG_RATE, 32'h1, 3'd0);
    reg_expect_error(1'b0, 12'h018, '0, 3'd2);
    reg_expect_error(1'b0, 12'h0FC, '0, 3'd2);
    reg_expect_error(1'b0, 12'h140, '0, 3'd2);
    reg_expect_error(1'b0, 12'h300, '0, 3'd2);
    reg_expect_error(1'b1, REG_ID, 32'h0, 3'd2);
    reg_expect_error(1'b1, REG_STATUS, 32'h0, 3'd2);
    reg_expect_error(1'b1, REG_NPROC, 32'h0, 3'd2);
    reg_expect_error(1'b1, REG_PROC, 32'h0, 3'd2);
    reg_expect(REG_RATE, 32'h0, 32'h1);
    reg_expect(REG_PROC, 32'h1_1234, 32'h1_FFFF);
    reg_expect(REG_EVENTS, 32'h0, 32'h3F);

    fill_hit_window();
  endtask

  // SEQUENTIAL HITS WHILE PREFETCH FILLS RUN
  // Process 0 has its 32 lines (sets 0 to 31) cached and streams 1,500 hits at sequential offsets.
  // Process 2 owns sets 32 to 63, which are empty, so its 32 PREFETCHes fill without an eviction.
  // They go out 5 ns after the first hit is taken, and every fill must run inside the window.
  task automatic fill_hit_window();
    int beats;
    int waited;
    int reads_first;
    int fills;
    int writes_before;
    longint taken;
    beats = 1500;
    power_up_reset();
    dec_ready_percent = 100;
    setup_process(0, 32'h1000, 16'h0100);
    setup_process(2, 32'h80020, 16'h0200);
    wait_messages();
    prefill(0, 256);
    wait_idle(30000, "lines of the hit stream");
    wait_axi_idle(2000);
    memory.read_latency_min = 0;
    memory.read_latency_max = 4;
    writes_before = memory.aw_count;

    start_window(beats);
    taken = dm_accepted;
    for (int pass = 0; pass < beats / 256; pass++) source.send_range(0, 0, 256, 1'b0);
    source.send_range(0, 0, beats % 256, 1'b0);
    while (dm_accepted == taken) @(posedge clk_hi);
    #5.0;
    for (int k = 0; k < 32; k++) sch_queue.push_back(message_prefetch(2, k));
    reads_first = -1;
    waited = 0;
    while (measure_count < beats && waited < 20000) begin
      @(posedge clk_hi);
      if (reads_first < 0 && measure_count > 0) reads_first = memory.ar_count;
      waited++;
    end
    fills = memory.ar_count - reads_first;
    wait_idle(20000, "hits while fills run");
    measure_on = 1'b0;
    report_window("fill_hit_llrs_per_cycle");
    if (measure_count != beats) fail($sformatf("%0d of %0d hit beats measured while fills ran", measure_count, beats));
    else if (window_cycles() > real'(beats))
      fail($sformatf("%0d sequential hits took %0.0f core cycles while %0d PREFETCH fills ran, more than one cycle a beat",
                     beats, window_cycles(), fills));
    if (fills < 32) fail($sformatf("%0d of the 32 PREFETCH fills ran inside the hit window", fills));
    if (memory.aw_count != writes_before) fail("a line was written back while the hits and fills ran, so the window is not the one stated");
    memory_defaults();
  endtask

  // READY INPUTS AT RANDOM, THEN HELD HIGH
  bit register_traffic_on = 1'b0;

  task automatic register_traffic();
    while (register_traffic_on) begin
      logic [31:0] value;
      value = $urandom;
      reg_write(REG_IRQ_EN, value & 32'h3F);
      reg_expect(REG_IRQ_EN, value, 32'h3F);
      reg_expect(REG_EXPAND + 12'd28, 32'd28, 32'h3F);
      reg_expect(REG_ID, 32'h48534201, 32'hFFFF_FFFF);
      reg_expect(REG_BASE + 12'd4, 32'hF0010, 32'h1FF_FFFF);
      fab_cycles(int'($urandom_range(6)));
    end
    reg_write(REG_IRQ_EN, 32'h0);
  endtask

  longint accepted_at_stall = 0;

  task automatic test_ready();
    dec_ready_percent = 50;
    dm_gap_percent = 20;
    memory.ar_ready_percent = 40;
    memory.aw_ready_percent = 50;
    memory.w_ready_percent = 60;
    memory.r_valid_percent = 60;
    memory.b_valid_percent = 50;
    memory.read_latency_max = 20;
    ahb_other_percent = 30;
    ahb_other_ready_percent = 40;
    ahb_idle_percent = 20;
    setup_process(1, 32'hF0010, 5);
    for (int p = 2; p <= 6; p++) setup_process(p, 32'h100000 + 64 * p, 10 * p);
    wait_messages();
    register_traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
    source.send_range(1, 0, 128, 1'b1);
    for (int p = 2; p <= 6; p++) source.send_range(p, 0, 64, 1'b1);
    for (int round = 0; round < 24; round++) begin
      int p;
      p = 1 + int'($urandom_range(5));
      source.send_range(p, 8 * int'($urandom_range(7)), 8 + 8 * int'($urandom_range(2)), 1'b0);
    end
    wait_idle(60000, "random ready part");

    // the decoder stops: at most 8 beats are held, then dm_ready falls
    dec_ready_percent = 0;
    source.send_range(1, 0, 64, 1'b0);
    hi_cycles(40);
    accepted_at_stall = dm_accepted;
    hi_cycles(40);
    if (dm_accepted != accepted_at_stall || hsb_ref_model::model.in_flight_count() == 0)
      fail($sformatf("dm_ready did not fall while the decoder was stopped (%0d beats held)",
                     hsb_ref_model::model.in_flight_count()));
    dec_ready_percent = 50;
    wait_idle(20000, "decoder restart");
    register_traffic_on = 1'b0;
    fab_cycles(100);

    dec_ready_percent = 100;
    dm_gap_percent = 0;
    memory.ar_ready_percent = 100;
    memory.aw_ready_percent = 100;
    memory.w_ready_percent = 100;
    memory.r_valid_percent = 100;
    memory.b_valid_percent = 100;
    memory.read_latency_min = 1;
    memory.read_latency_max = 1;
    memory.write_latency_min = 1;
    memory.write_latency_max = 1;
    ahb_other_percent = 0;
    ahb_idle_percent = 0;
    source.send_range(1, 0, 128, 1'b0);
    for (int p = 2; p <= 6; p++) source.send_range(p, 0, 64, 1'b0);
    wait_idle(40000, "ready held high part");
  endtask

  // ONE WORD AT DISTANCES 1 TO 6, AND OFFSETS CROWDED INTO ONE BANK
  logic [31:0] case_vectors [0:1023];

  task automatic send_case_file(input string path, input int repeats);
    int count;
    for (int k = 0; k < 1024; k++) case_vectors[k] = 32'hFFFF_FFFF;
    $readmemh(path, case_vectors);
    count = 0;
    while (count < 1024 && case_vectors[count] != 32'hFFFF_FFFF) count++;
    if (count == 0) begin
      fail($sformatf("no vectors read from %s", path));
      return;
    end
    for (int r = 0; r < repeats; r++) begin
      for (int k = 0; k < count; k++) begin
        source.send_beat(int'(case_vectors[k][26:20]), int'(case_vectors[k][19:0]), case_vectors[k][31], case_vectors[k][30]);
      end
    end
  endtask

  function automatic int case_count(string path);
    int count;
    for (int k = 0; k < 1024; k++) case_vectors[k] = 32'hFFFF_FFFF;
    $readmemh(path, case_vectors);
    count = 0;
    while (count < 1024 && case_vectors[count] != 32'hFFFF_FFFF) count++;
    return count;
  endfunction

  task automatic test_same_word();
    int crowded;
    setup_process(0, 32'h110000, 10);
    wait_messages();
    prefill(0, 128);
    wait_idle(20000, "bypass prefill");
    send_case_file("tests/cases/repeat_distance.hex", 2);
    wait_idle(10000, "repeat distances");
    dec_ready_percent = 60;
    send_case_file("tests/cases/repeat_distance.hex", 2);
    wait_idle(10000, "repeat distances with decoder stalls");
    dec_ready_percent = 100;
    crowded = case_count("tests/cases/crowded_bank.hex");
    start_window(4 * crowded);
    send_case_file("tests/cases/crowded_bank.hex", 4);
    wait_idle(20000, "crowded bank");
    measure_on = 1'b0;
    report_window("crowded_llrs_per_cycle");
    dec_ready_percent = 70;
    send_case_file("tests/cases/crowded_bank.hex", 1);
    send_case_file("tests/cases/repeat_distance.hex", 1);
    wait_idle(20000, "crowded bank with decoder stalls");
  endtask

  // DM_VALID HELD THROUGH MISSES, AND SET CONFLICTS AROUND A WAITING BEAT
  // Processes first..first+3 own one line in each set from set onwards (line j in set + j), the
  // first with the latest deadline. Processes first+4..first+6 are the intruders.
  task automatic setup_set_processes(input int first, input int set);
    for (int k = 0; k < 4; k++) setup_process(first + k, 32'h200000 + 32'h1000 * k + set, k == 0 ? 16'h7000 : 16'h1000 + k);
    for (int e = 0; e < 3; e++) setup_process(first + 4 + e, 32'h300000 + 32'h1000 * e + set, 16'h2000);
    wait_messages();
  endtask

  task automatic fill_set(input int first, input int j);
    for (int k = 0; k < 4; k++) source.send_range(first + k, 8 * j, 8, 1'b1);
    wait_idle(10000, "set fill");
  endtask

  task automatic test_miss_hold();
    // dm_valid high through repeated misses
    dec_ready_percent = 70;
    memory.read_latency_max = 16;
    for (int p = 1; p <= 6; p++) setup_process(p, 32'h120000 + 64 * p, int'($urandom_range(16'hFFFF)));
    wait_messages();
    for (int k = 0; k < 80; k++) begin
      int p;
      p = 1 + int'($urandom_range(5));
      source.send_range(p, 8 * int'($urandom_range(7)) + int'($urandom_range(4)), 4, k < 12);
    end
    wait_idle(60000, "dm_valid held through misses");
    dec_ready_percent = 100;

    // a miss, then at once hits to the preferred victim's way in the same set
    setup_set_processes(10, 16);
    for (int j = 0; j < 4; j++) begin
      fill_set(10, j);
      for (int e = 0; e < 3; e++) begin
        source.send_beat(14 + e, 8 * j + int'($urandom_range(7)), 1'b1, 1'b0);
        for (int g = 0; g < j; g++) source.send_beat(12, 8 * j + g, 1'b0, 1'b0);
        source.send_range(10, 8 * j, 8, 1'b0);
        wait_idle(10000, "miss then hit in one set");
      end
    end

    // a prefetch into the set while beats to the preferred victim wait
    for (int j = 8; j < 12; j++) begin
      fill_set(10, j);
      for (int e = 0; e < 3; e++) begin
        for (int r = 0; r < 6; r++) source.send_range(10, 8 * j, 8, 1'b0);
        hi_cycles(2 + 3 * (j - 8) + e);
        sch_queue.push_back(message_prefetch(14 + e, j));
        wait_idle(10000, "prefetch against waiting beats");
      end
      for (int k = 10; k <= 16; k++) source.send_range(k, 8 * j, 8, 1'b0);
      wait_idle(10000, "set readback");
    end
  endtask

  // HAZARD CASES
  task automatic test_hazards();
    int a_line;
    int e_line;
    int reads;
    int ar_before;
    int aw_before;

    // a pause, a prefetch evicts the previous beat's line, then a beat to that line again
    setup_set_processes(30, 40);
    fill_set(30, 0);
    a_line = hsb_ref_model::model.line_of(30, 0);
    source.send_beat(30, 0, 1'b0, 1'b0);
    wait_idle(5000, "first beat");
    hi_cycles(20);
    e_line = hsb_ref_model::model.line_of(34, 0);
    reads = count_lines(memory.ar_lines, a_line);
    sch_queue.push_back(message_prefetch(34, 0));
    for (int c = 0; c < 3000 && count_lines(memory.ar_lines, e_line) == 0; c++) @(posedge fab_clk);
    wait_axi_idle(4000);
    if (count_lines(memory.aw_lines, a_line) == 0) fail("the prefetch did not evict the line with the latest deadline");
    source.send_beat(30, 1, 1'b0, 1'b0);
    wait_idle(5000, "second beat");
    if (count_lines(memory.ar_lines, a_line) == reads) fail("the beat after the eviction did not refill its line");

    // release, BASE of another process on the released buffer, initial then retransmission
    setup_process(20, 32'h400000, 300);
    wait_messages();
    source.send_range(20, 0, 64, 1'b1);
    source.send_range(20, 0, 64, 1'b0);
    wait_idle(10000, "first process");
    sch_queue.push_back(message_release(20));
    wait_messages();
    wait_event(EVENT_RELEASE_DONE, 200, "release_done");
    hsb_ref_model::model.release_done();
    reg_write(REG_EVENTS, 32'h20);
    setup_process(21, 32'h400000, 310);
    wait_messages();
    source.send_range(21, 0, 64, 1'b1);
    source.send_range(21, 0, 64, 1'b0);
    source.send_range(21, 0, 64, 1'b0);
    wait_idle(10000, "second process");

    // initial transmission before its DEADLINE, then misses in the same sets
    reg_write(REG_BASE + 12'(4 * 22), 32'h500030);
    source.send_range(22, 0, 32, 1'b1);
    for (int k = 0; k < 4; k++) setup_process(23 + k, 32'h510030 + 32'h1000 * k, 16'hFF00);
    wait_messages();
    for (int k = 0; k < 2; k++) source.send_range(23 + k, 0, 32, 1'b1);
    sch_queue.push_back(message_deadline(22, 16'h0010));
    for (int k = 2; k < 4; k++) source.send_range(23 + k, 0, 32, 1'b1);
    wait_idle(20000, "misses");
    source.send_range(22, 0, 32, 1'b0);
    wait_idle(10000, "readback");

    // rate change with slow neighbours, then a core reset in power-save
    setup_process(27, 32'h520000, 20);
    wait_messages();
    prefill(27, 128);
    wait_idle(10000, "prefill");
    traffic_hit_processes = '{27};
    traffic_hit_words = 128;
    traffic_on = 1'b1;
    nb_delay = '{30, 3, 50};
    hi_cycles(50);
    reg_write(REG_RATE, 32'h1);
    wait_event(EVENT_RATE_DONE, 600, "rate_done with slow neighbours");
    reg_write(REG_EVENTS, 32'h1);
    if (core_rate !== 1'b1) fail("core_rate not 1 after the change");
    hi_cycles(100);
    stop_traffic();
    trim_dematcher();
    nb_delay = '{4, 7, 5};
    assert_core_reset(12);
    check_ports_shut_after_release();
    if (core_rate !== 1'b1 || !neighbours_match())
      fail($sformatf("ports opened with core_rate %b and neighbours %0d%0d%0d after a core reset in power-save",
                     core_rate, nb_rate[0], nb_rate[1], nb_rate[2]));
    wait_core_ready(400);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    wait_idle(10000, "after reset");
    setup_process(27, 32'h520000, 20);
    wait_messages();
    source.send_range(27, 0, 128, 1'b0);
    wait_idle(10000, "traffic in power-save");
    reg_write(REG_RATE, 32'h0);
    wait_event(EVENT_RATE_DONE, 600, "rate_done back to fast");
    reg_write(REG_EVENTS, 32'h3F);

    // core reset with the command and writeback FIFOs idle at non-zero pointers
    for (int p = 1; p <= 5; p++) setup_process(p, 32'h600000 + 64 * p, 10 * p);
    wait_messages();
    for (int p = 1; p <= 5; p++) source.send_range(p, 0, 24, 1'b1);
    wait_idle(20000, "traffic");
    wait_axi_idle(4000);
    fab_cycles(20);
    ar_before = memory.ar_starts;
    aw_before = memory.aw_starts;
    assert_core_reset(10);
    wait_core_ready(400);
    hi_cycles(300);
    if (memory.ar_starts != ar_before || memory.aw_starts != aw_before)
      fail($sformatf("%0d reads and %0d writes started after a core reset with idle FIFOs",
                     memory.ar_starts - ar_before, memory.aw_starts - aw_before));

    // two fills outstanding, returned in order
    memory.read_latency_min = 60;
    memory.read_latency_max = 80;
    memory.max_reads_outstanding = 0;
    setup_process(28, 32'h700000, 30);
    setup_process(29, 32'h710020, 40);
    wait_messages();
    sch_queue.push_back(message_prefetch(28, 0));
    sch_queue.push_back(message_prefetch(29, 0));
    source.send_range(28, 0, 8, 1'b0);
    source.send_range(29, 0, 8, 1'b0);
    wait_idle(10000, "two fills");
    $display("%0d fills outstanding at most", memory.max_reads_outstanding);
    if (memory.max_reads_outstanding < 2) $display("note: no two fills were outstanding at once");
    memory.read_latency_min = 2;
    memory.read_latency_max = 12;

    release_then_initial();
  endtask

  // RELEASE RIGHT AHEAD OF THE NEXT INITIAL TRANSMISSION
  // BASE[p] = 0x100000 * (p + 1), so line 12 of processes 0 to 5 falls in set 12. The first beat of
  // process 0's next initial transmission is offered on the edge after the one that takes RELEASE,
  // while the registered dm_ready may still be high, and must wait until the walk has ended.
  task automatic release_then_initial();
    longint taken;
    int edges;
    int line;
    power_up_reset();
    for (int p = 0; p <= 5; p++) reg_write(REG_BASE + 12'(4 * p), 32'h100000 * (p + 1));
    sch_queue.push_back(message_deadline(0, 16'h1000));
    for (int p = 1; p <= 5; p++) sch_queue.push_back(message_deadline(p, 16'h2000 + p));
    wait_messages();
    line = hsb_ref_model::model.line_of(0, 12'h60);
    source.send_beat(0, 12'h60, 1'b1, 1'b1);
    wait_idle(5000, "initial beat ahead of RELEASE");
    wait_axi_idle(2000);

    // edge N takes RELEASE
    taken = sch_accepted;
    sch_queue.push_back(message_release(0));
    edges = 0;
    while (sch_accepted == taken && edges < 400) begin
      @(posedge clk_hi);
      #(hi_period / 8.0);
      edges++;
    end
    if (sch_accepted == taken) fail("RELEASE of process 0 was not taken");
    source.send_beat(0, 12'h67, 1'b1, 1'b0);

    // edges N+1 on, until sch_ready shows the end of the walk
    edges = 0;
    forever begin
      @(posedge clk_hi);
      edges++;
      if (sch_ready === 1'b1) break;
      if (dm_ready !== 1'b0) begin
        fail($sformatf("dm_ready %b on edge N+%0d after the edge N that took RELEASE, before the walk ended, so the next initial beat was taken ahead of the walk",
                       dm_ready, edges));
        break;
      end
      if (edges >= 2000) begin
        fail("sch_ready did not rise after RELEASE");
        break;
      end
    end
    wait_event(EVENT_RELEASE_DONE, 200, "release_done ahead of the next initial transmission");
    hsb_ref_model::model.release_done();
    reg_write(REG_EVENTS, 32'h3F);
    wait_idle(5000, "initial beat behind RELEASE");

    // set 12 filled by processes 1 to 5, then a retransmission of process 0
    for (int p = 1; p <= 5; p++) source.send_beat(p, 12'h60, 1'b1, p == 5);
    wait_idle(10000, "set 12 after RELEASE");
    reg_expect(REG_PROC, {15'h0, hsb_ref_model::model.active[0], hsb_ref_model::model.deadline[0]}, 32'h1_FFFF);
    sch_queue.push_back(message_deadline(0, 16'h1000));
    wait_messages();
    source.send_beat(0, 12'h63, 1'b0, 1'b0);
    source.send_beat(0, 12'h67, 1'b0, 1'b1);
    wait_idle(5000, "retransmission after RELEASE");
    wait_axi_idle(2000);
    $display("release ahead of an initial transmission: line %07h read %0d times and written back %0d times",
             line, count_lines(memory.ar_lines, line), count_lines(memory.aw_lines, line));
  endtask


  // VICTIM ORDER, REFILL BEHIND AN OPEN WRITEBACK, BEATS AROUND A FILL
  // Processes 36 to 39 own line r in set r, and process 40 is the intruder with the earliest
  // deadline. A miss of the intruder must write back the way whose process has the latest
  // deadline. Round r makes way latest and way runner differ by 2^bit, the others earlier.
  task automatic victim_round(input int r, input int latest, input int runner, input int bit_index,
                              input bit refill_at_once);
    int basis;
    int deadline [4];
    int writes_before;
    basis = int'($urandom_range(16'hFFFF));
    for (int k = 0; k < 4; k++) deadline[k] = basis + int'($urandom_range(16'h1FFF));
    deadline[runner] = basis + 16'h3000;
    deadline[latest] = basis + 16'h3000 + (1 << bit_index);
    for (int k = 0; k < 4; k++) sch_queue.push_back(message_deadline(36 + k, deadline[k] & 16'hFFFF));
    sch_queue.push_back(message_deadline(40, basis));
    wait_messages();
    for (int k = 0; k < 4; k++) source.send_range(36 + k, 8 * r, 8, 1'b1);
    wait_idle(10000, "victim set fill");
    wait_axi_idle(4000);
    writes_before = memory.aw_lines.size();
    source.send_range(40, 8 * r, 8, 1'b1);
    if (refill_at_once) source.send_range(36 + latest, 8 * r, 8, 1'b0);
    wait_idle(20000, "victim miss");
    wait_axi_idle(4000);
    if (memory.aw_lines.size() == writes_before)
      fail($sformatf("set %0d: the miss wrote nothing back", r));
    else if (memory.aw_lines[writes_before] != hsb_ref_model::model.line_of(36 + latest, 8 * r))
      fail($sformatf("set %0d: wrote back line %07h, expected line %07h of process %0d with the latest deadline",
                     r, memory.aw_lines[writes_before], hsb_ref_model::model.line_of(36 + latest, 8 * r), 36 + latest));
  endtask

  task automatic test_victim();
    int pair;
    int latest;
    int runner;
    dec_ready_percent = 100;
    for (int k = 0; k < 4; k++) reg_write(REG_BASE + 12'(4 * (36 + k)), 32'h800000 + 32'h1000 * k);
    reg_write(REG_BASE + 12'(4 * 40), 32'h880000);

    // every ordered pair of first-filled lines, with differences of every power of two
    for (int r = 0; r < 36; r++) begin
      pair = r % 12;
      latest = pair / 3;
      runner = pair % 3;
      if (runner >= latest) runner++;
      victim_round(r, latest, runner, r % 15, 1'b0);
    end

    // the evicted line comes back at once while its writeback waits for its response
    // Rounds with one writeback shift the next ones by one place among the open writebacks.
    memory.write_latency_min = 250;
    memory.write_latency_max = 300;
    for (int r = 36; r < 44; r++) victim_round(r, r % 4, (r + 1) % 4, 14, (r % 3) != 2);
    memory.write_latency_min = 1;
    memory.write_latency_max = 8;

    // a prefetch into a full set lands at every offset within a stream of beats to the way
    // with the latest deadline
    for (int k = 0; k < 4; k++) setup_process(41 + k, 32'hA00000 + 32'h1000 * k, k == 0 ? 16'h7000 : 16'h1000 + k);
    setup_process(45, 32'hA80000, 16'h2000);
    wait_messages();
    for (int r = 44; r < 64; r++) begin
      for (int k = 0; k < 4; k++) source.send_range(41 + k, 8 * r, 8, 1'b1);
      wait_idle(10000, "sweep set fill");
      for (int pass = 0; pass < 3; pass++) source.send_range(41, 8 * r, 8, 1'b0);
      hi_cycles(r - 44);
      sch_queue.push_back(message_prefetch(45, r));
      wait_idle(10000, "prefetch within a stream");
      for (int k = 0; k < 4; k++) source.send_range(41 + k, 8 * r, 8, 1'b0);
      source.send_range(45, 8 * r, 8, 1'b0);
      wait_idle(10000, "sweep set readback");
    end

    // beats to a prefetched line at every distance from its fill
    memory.read_latency_min = 8;
    memory.read_latency_max = 8;
    setup_process(46, 32'h900014, 16'h0100);
    wait_messages();
    for (int d = 0; d < 48; d++) begin
      sch_queue.push_back(message_prefetch(46, d));
      hi_cycles(d);
      source.send_range(46, 8 * d, 2, 1'b0);
      wait_idle(5000, "beat around a fill");
      source.send_beat(46, 8 * d, 1'b0, 1'b0);
      source.send_beat(46, 8 * d + 1, 1'b0, 1'b0);
      wait_idle(5000, "second beat to a prefetched line");
    end
    memory.read_latency_min = 2;
    memory.read_latency_max = 12;
  endtask

  // CASES FROM THE PROTOCOL MODELS
  // Each case starts from a reset of both domains, as the models do.
  task automatic memory_defaults();
    memory.aw_ready_percent = 100;
    memory.w_ready_percent = 100;
    memory.ar_ready_percent = 100;
    memory.r_valid_percent = 100;
    memory.b_valid_percent = 100;
    memory.read_latency_min = 2;
    memory.read_latency_max = 12;
    memory.write_latency_min = 1;
    memory.write_latency_max = 8;
    memory.read_errors = 0;
    memory.write_errors = 0;
  endtask

  task automatic power_up_reset();
    trim_dematcher();
    memory_defaults();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    running_since_ps = -1;
    core_resetting = 1'b1;
    core_flush(1'b1);
    hi_cycles(3);
    #(hi_period / 8.0);
    core_reset_watch = 1'b1;
    fab_reset_watch = 1'b1;
    hi_cycles(21);
    hsb_ref_model::model.core_reset();
    @(posedge fab_clk);
    #(fab_period / 4.0);
    fab_reset_watch = 1'b0;
    fab_rst_n = 1'b1;
    fabric_rise_ps = now_ps();
    @(posedge clk_hi);
    #(hi_period / 4.0);
    core_reset_watch = 1'b0;
    core_rst_n = 1'b1;
    core_rise_ps = now_ps();
    core_resetting = 1'b0;
    fab_cycles(6);
    wait_core_ready(400);
    wait_status(STATUS_FABRIC_READY, 1'b1, 100, "fabric_ready");
    reg_write(REG_EVENTS, 32'h3F);
  endtask

  // BASE[p] = 64 * p, so line 0 of processes 0 to 4 falls in set 0, which holds processes 0 to 3
  task automatic set_zero_full(input int d0, input int d1, input int d2, input int d3);
    for (int p = 0; p <= 4; p++) reg_write(REG_BASE + 12'(4 * p), 32'(64 * p));
    sch_queue.push_back(message_deadline(0, d0));
    sch_queue.push_back(message_deadline(1, d1));
    sch_queue.push_back(message_deadline(2, d2));
    sch_queue.push_back(message_deadline(3, d3));
    wait_messages();
    for (int p = 0; p <= 3; p++) source.send_beat(p, 0, 1'b1, 1'b0);
    wait_idle(5000, "set 0 fill");
    wait_axi_idle(2000);
  endtask

  task automatic wait_read_of(input int line, input int from, input string what);
    int c;
    c = 0;
    while (count_lines_from(memory.ar_lines, from, line) == 0 && c < 4000) begin
      @(posedge fab_clk);
      c++;
    end
    if (c >= 4000) fail($sformatf("%s: no read of line %07h", what, line));
  endtask

  // After a core reset only lines that the core had asked for before it may still be issued.
  task automatic expect_only_lines(input int reads_from, input int writes_from, input int allowed [$],
                                   input string what);
    for (int k = reads_from; k < memory.ar_lines.size(); k++) begin
      if (count_lines(allowed, memory.ar_lines[k]) == 0)
        fail($sformatf("%s: read of line %07h that the core did not ask for", what, memory.ar_lines[k]));
    end
    for (int k = writes_from; k < memory.aw_lines.size(); k++) begin
      if (count_lines(allowed, memory.aw_lines[k]) == 0)
        fail($sformatf("%s: write of line %07h that the core did not ask for", what, memory.aw_lines[k]));
    end
  endtask

  // every read of the line from index from_read on comes after the response of its writeback
  task automatic expect_fill_after_response(input int line, input int from_read, input int from_write, input string what);
    int write_event;
    int response_event;
    write_event = -1;
    response_event = -1;
    for (int k = from_write; k < memory.aw_lines.size(); k++) begin
      if (write_event < 0 && memory.aw_lines[k] == line) write_event = memory.aw_events[k];
    end
    if (write_event < 0) begin
      fail($sformatf("%s: line %07h was never written back", what, line));
      return;
    end
    foreach (memory.b_lines[k]) begin
      if (response_event < 0 && memory.b_lines[k] == line && memory.b_events[k] > write_event) response_event = memory.b_events[k];
    end
    for (int k = from_read; k < memory.ar_lines.size(); k++) begin
      if (memory.ar_lines[k] == line && (response_event < 0 || memory.ar_events[k] < response_event))
        fail($sformatf("%s: line %07h read before the response of its writeback", what, line));
    end
  endtask

  task automatic case_vector_file(input string path, input int pause_after);
    int count;
    power_up_reset();
    sch_queue.push_back(message_deadline(0, 16'h0100));
    wait_messages();
    count = case_count(path);
    for (int k = 0; k < count; k++) begin
      if (k == pause_after) begin
        while (source.items.size() > 0 || dm_valid) @(posedge clk_hi);
        hi_cycles(8);
      end
      source.send_beat(int'(case_vectors[k][26:20]), int'(case_vectors[k][19:0]), case_vectors[k][31], case_vectors[k][30]);
    end
    wait_idle(5000, path);
  endtask

  task automatic test_model_cases();
    int reissue;
    int ar_before;
    int aw_before;
    int reads_from;
    int writes_from;
    longint taken;
    dec_ready_percent = 100;

    // back-to-back beats after a fill, dm_valid held through a miss, a full write buffer
    case_vector_file("tests/cases/model_bypass_late_write.hex", -1);
    case_vector_file("tests/cases/model_skid_miss_hold.hex", -1);
    case_vector_file("tests/cases/model_write_buffer_full.hex", 3);

    // core reset N cycles after a fabric reset that caught two fills
    for (int n = 0; n <= 60; n++) begin
      power_up_reset();
      memory.read_latency_min = 50;
      memory.read_latency_max = 50;
      reads_from = memory.ar_lines.size();
      source.send_beat(0, 0, 1'b1, 1'b0);
      source.send_beat(0, 12'h400, 1'b1, 1'b1);
      wait_read_of(0, reads_from, "core reset after flush");
      fab_cycles(10);
      pulse_fabric_reset(3, fab_period * real'(n % 5) / 5.0);
      hi_cycles(n);
      reads_from = memory.ar_lines.size();
      writes_from = memory.aw_lines.size();
      assert_core_reset(2, hi_period * real'(n % 7) / 7.0);
      wait_core_ready(400);
      memory.read_latency_min = 2;
      memory.read_latency_max = 12;
      expect_only_lines(reads_from, writes_from, '{0, 25'h80}, $sformatf("core reset %0d cycles after a fabric reset", n));
      reads_from = memory.ar_lines.size();
      source.send_beat(0, 0, 1'b1, 1'b1);
      wait_idle(5000, "beat after the core reset");
      if (memory.ar_lines.size() != reads_from + 1 || memory.ar_lines[reads_from] != 0)
        fail($sformatf("core reset %0d cycles after a fabric reset: %0d reads for one miss", n, memory.ar_lines.size() - reads_from));
    end

    // The same, with the core reset at every phase around the end of the flush that follows the
    // fabric reset, which the ports show as the start of the reissued fill.
    power_up_reset();
    memory.read_latency_min = 50;
    memory.read_latency_max = 50;
    reads_from = memory.ar_lines.size();
    source.send_beat(0, 0, 1'b1, 1'b1);
    wait_read_of(0, reads_from, "reissue time");
    fab_cycles(10);
    pulse_fabric_reset(3, 0.0);
    ar_before = memory.ar_starts;
    reissue = 0;
    while (memory.ar_starts == ar_before && reissue < 400) begin
      @(posedge clk_hi);
      reissue++;
    end
    wait_idle(5000, "reissued fill");
    reg_write(REG_EVENTS, 32'h3F);
    for (int iteration = 0; iteration < 15 * 7; iteration++) begin
      int n;
      int phase;
      n = reissue - 12 + iteration / 7;
      phase = iteration % 7;
      power_up_reset();
      memory.read_latency_min = 50;
      memory.read_latency_max = 50;
      reads_from = memory.ar_lines.size();
      source.send_beat(0, 0, 1'b1, 1'b0);
      source.send_beat(0, 12'h400, 1'b1, 1'b1);
      wait_read_of(0, reads_from, "core reset at the end of a fabric flush");
      fab_cycles(10);
      pulse_fabric_reset(3, 0.0);
      hi_cycles(n);
      reads_from = memory.ar_lines.size();
      writes_from = memory.aw_lines.size();
      assert_core_reset(2, hi_period * real'(phase) / 7.0);
      wait_core_ready(400);
      memory_defaults();
      expect_only_lines(reads_from, writes_from, '{0, 25'h80},
                        $sformatf("core reset %0d cycles (phase %0d/7) after a fabric reset", n, phase));
      reads_from = memory.ar_lines.size();
      source.send_beat(0, 0, 1'b1, 1'b1);
      wait_idle(5000, "beat after the core reset");
    end

    // core reset after the k-th R beat of a fill
    for (int k = 1; k <= 15; k++) begin
      int r_before;
      power_up_reset();
      r_before = memory.r_beats;
      source.send_beat(0, 0, 1'b1, 1'b1);
      while (memory.r_beats < r_before + k) @(posedge fab_clk);
      reads_from = memory.ar_lines.size();
      writes_from = memory.aw_lines.size();
      assert_core_reset(2);
      wait_core_ready(400);
      expect_only_lines(reads_from, writes_from, '{0}, $sformatf("core reset after R beat %0d of a fill", k));
      reads_from = memory.ar_lines.size();
      source.send_beat(0, 0, 1'b1, 1'b1);
      wait_idle(5000, "beat after a core reset in a fill");
      if (memory.ar_lines.size() != reads_from + 1)
        fail($sformatf("core reset after R beat %0d: %0d reads for one miss", k, memory.ar_lines.size() - reads_from));
    end

    // fabric reset after the first of two fills into one set ends
    begin
      int r_before;
      power_up_reset();
      sch_queue.push_back(message_deadline(0, 16'h0100));
      wait_messages();
      memory.r_valid_percent = 40;
      reads_from = memory.ar_lines.size();
      r_before = memory.r_beats;
      sch_queue.push_back(message_prefetch(0, 0));
      sch_queue.push_back(message_prefetch(0, 64));
      source.send_beat(0, 0, 1'b1, 1'b0);
      source.send_beat(0, 12'h200, 1'b1, 1'b1);
      while (memory.r_beats < r_before + 16) @(posedge fab_clk);
      pulse_fabric_reset(3);
      memory_defaults();
      wait_status(STATUS_FABRIC_READY, 1'b1, 100, "fabric_ready");
      expect_event(EVENT_FABRIC_LOST, "fabric_lost");
      source.send_beat(0, 0, 1'b0, 1'b0);
      source.send_beat(0, 12'h200, 1'b0, 1'b1);
      wait_idle(5000, "beats after a fabric reset in a fill");
      if (count_lines_from(memory.ar_lines, reads_from, 0) > 2 || count_lines_from(memory.ar_lines, reads_from, 64) > 2)
        fail("fabric reset in a fill: a line was filled more than twice");
    end

    // fabric reset with no traffic
    power_up_reset();
    ar_before = memory.ar_starts;
    aw_before = memory.aw_starts;
    pulse_fabric_reset(3);
    wait_status(STATUS_FABRIC_READY, 1'b1, 100, "fabric_ready after an idle fabric reset");
    if (memory.ar_starts != ar_before || memory.aw_starts != aw_before) fail("a burst started after an idle fabric reset");
    reg_write(REG_EVENTS, 32'h3F);
    source.send_beat(0, 0, 1'b1, 1'b1);
    wait_idle(5000, "beat after an idle fabric reset");

    // two fabric resets N cycles apart while two fills wait
    for (int n = 0; n <= 60; n++) begin
      power_up_reset();
      memory.read_latency_min = 50;
      memory.read_latency_max = 50;
      reads_from = memory.ar_lines.size();
      writes_from = memory.aw_lines.size();
      source.send_beat(0, 0, 1'b1, 1'b0);
      source.send_beat(0, 12'h400, 1'b1, 1'b1);
      wait_read_of(0, reads_from, "two fabric resets");
      pulse_fabric_reset(3, fab_period * real'(n % 5) / 5.0);
      fab_cycles(n);
      pulse_fabric_reset(3, fab_period * real'(n % 3) / 3.0);
      memory_defaults();
      wait_status(STATUS_FABRIC_READY, 1'b1, 100, "fabric_ready after two fabric resets");
      expect_event(EVENT_FABRIC_LOST, $sformatf("fabric_lost after two fabric resets %0d cycles apart", n));
      source.send_beat(0, 12'h800, 1'b1, 1'b0);
      source.send_beat(0, 0, 1'b0, 1'b1);
      wait_idle(10000, "beats after two fabric resets");
      wait_axi_idle(2000);
      for (int k = reads_from; k < memory.ar_lines.size(); k++) begin
        if (memory.ar_lines[k] != 0 && memory.ar_lines[k] != 25'h80 && memory.ar_lines[k] != 25'h100)
          fail($sformatf("two fabric resets %0d cycles apart: read of line %07h", n, memory.ar_lines[k]));
      end
      for (int k = writes_from; k < memory.aw_lines.size(); k++) begin
        if (memory.aw_lines[k] != 0 && memory.aw_lines[k] != 25'h80 && memory.aw_lines[k] != 25'h100)
          fail($sformatf("two fabric resets %0d cycles apart: write of line %07h", n, memory.aw_lines[k]));
      end
    end

    // the fill of a chosen victim's line waits for the writeback counted from the choice
    power_up_reset();
    set_zero_full(16'h0010, 16'h0040, 16'h0020, 16'h0030);
    reads_from = memory.ar_lines.size();
    writes_from = memory.aw_lines.size();
    memory.aw_ready_percent = 0;
    memory.w_ready_percent = 0;
    source.send_beat(0, 8, 1'b0, 1'b0);
    source.send_beat(2, 8, 1'b0, 1'b1);
    sch_queue.push_back(message_prefetch(4, 0));
    sch_queue.push_back(message_prefetch(1, 0));
    wait_messages();
    hi_cycles(200);
    memory.aw_ready_percent = 100;
    memory.w_ready_percent = 100;
    wait_idle(5000, "fill after a victim choice");
    wait_axi_idle(2000);
    wait_read_of(25'h40, reads_from, "fill after a victim choice");
    expect_fill_after_response(25'h40, reads_from, writes_from, "fill after a victim choice");
    source.send_beat(1, 0, 1'b0, 1'b1);
    wait_idle(5000, "beat to the refilled line");

    // a beat to the victim's line one cycle after its writeback's AW
    power_up_reset();
    set_zero_full(16'h0010, 16'h0040, 16'h0020, 16'h0030);
    reads_from = memory.ar_lines.size();
    writes_from = memory.aw_lines.size();
    memory.write_latency_min = 200;
    memory.write_latency_max = 200;
    sch_queue.push_back(message_prefetch(4, 0));
    while (count_lines_from(memory.aw_lines, writes_from, 25'h40) == 0) @(posedge clk_hi);
    hi_cycles(1);
    source.send_beat(1, 0, 1'b0, 1'b1);
    wait_idle(5000, "beat behind an open writeback");
    wait_axi_idle(2000);
    expect_fill_after_response(25'h40, reads_from, writes_from, "beat behind an open writeback");

    // RELEASE right behind a miss of the same process
    power_up_reset();
    memory.read_latency_min = 100;
    memory.read_latency_max = 100;
    taken = dm_accepted;
    source.send_beat(0, 0, 1'b1, 1'b1);
    while (dm_accepted == taken) @(posedge clk_hi);
    sch_queue.push_back(message_release(0));
    wait_event(EVENT_RELEASE_DONE, 400, "release_done behind a miss");
    if (hsb_ref_model::model.in_flight_count() != 0) fail("release_done before the beat accepted ahead of RELEASE was sent");
    hsb_ref_model::model.release_done();
    reg_write(REG_EVENTS, 32'h3F);
    memory_defaults();
    reads_from = memory.ar_lines.size();
    sch_queue.push_back(message_prefetch(0, 0));
    wait_messages();
    wait_read_of(0, reads_from, "prefetch after RELEASE");

    // RELEASE while a prefetch of the process is being filled: the line is dropped when it lands
    power_up_reset();
    sch_queue.push_back(message_deadline(0, 16'h0100));
    wait_messages();
    memory.read_latency_min = 150;
    memory.read_latency_max = 150;
    reads_from = memory.ar_lines.size();
    sch_queue.push_back(message_prefetch(0, 0));
    wait_read_of(0, reads_from, "prefetch before RELEASE");
    sch_queue.push_back(message_release(0));
    wait_event(EVENT_RELEASE_DONE, 400, "release_done with a fill open");
    hsb_ref_model::model.release_done();
    reg_write(REG_EVENTS, 32'h3F);
    wait_axi_idle(2000);
    memory_defaults();
    source.send_beat(0, 0, 1'b1, 1'b1);
    wait_idle(5000, "initial beat after a release with a fill open");
    if (count_lines_from(memory.ar_lines, reads_from, 0) != 2)
      fail($sformatf("%0d reads of a line released while its prefetch was filled, expected 2",
                     count_lines_from(memory.ar_lines, reads_from, 0)));

    // RELEASE accepted before the PREFETCH's read. AR is held until the walk has started (0), is
    // halfway (1) or has ended (2), or until the next initial beats wait on the line (3). The fill
    // still lands invalid, so the line is read once more.
    for (int order = 0; order < 4; order++) begin
      power_up_reset();
      sch_queue.push_back(message_deadline(0, 16'h0100));
      wait_messages();
      memory.ar_ready_percent = 0;
      reads_from = memory.ar_lines.size();
      taken = sch_accepted;
      sch_queue.push_back(message_prefetch(0, 0));
      sch_queue.push_back(message_release(0));
      while (sch_accepted < taken + 2) @(posedge clk_hi);
      if (count_lines_from(memory.ar_lines, reads_from, 0) != 0) fail("the prefetch was read with AR held off");
      if (order == 1) hi_cycles(64);
      if (order >= 2) begin
        wait_event(EVENT_RELEASE_DONE, 400, "release_done with the prefetch's read held");
        hsb_ref_model::model.release_done();
        reg_write(REG_EVENTS, 32'h3F);
      end
      if (order == 3) begin
        source.send_beat(0, 0, 1'b1, 1'b0);
        source.send_beat(0, 1, 1'b1, 1'b1);
        hi_cycles(40);
      end
      memory.ar_ready_percent = 100;
      wait_read_of(0, reads_from, $sformatf("prefetch read after RELEASE (%0d)", order));
      if (order < 2) begin
        wait_event(EVENT_RELEASE_DONE, 400, "release_done with the prefetch's read after RELEASE");
        hsb_ref_model::model.release_done();
        reg_write(REG_EVENTS, 32'h3F);
      end
      wait_axi_idle(2000);
      if (order < 3) begin
        source.send_beat(0, 0, 1'b1, 1'b0);
        source.send_beat(0, 1, 1'b1, 1'b1);
      end
      wait_idle(5000, "initial beats after a prefetch read after RELEASE");
      wait_axi_idle(2000);
      if (count_lines_from(memory.ar_lines, reads_from, 0) != 2)
        fail($sformatf("%0d reads of a line whose prefetch was read after RELEASE (%0d), expected 2",
                       count_lines_from(memory.ar_lines, reads_from, 0), order));
      source.send_beat(0, 0, 1'b0, 1'b0);
      source.send_beat(0, 1, 1'b0, 1'b1);
      wait_idle(5000, "retransmission after a prefetch read after RELEASE");
      if (count_lines_from(memory.ar_lines, reads_from, 0) != 2)
        fail($sformatf("%0d reads of the line after the retransmission that follows a prefetch read after RELEASE (%0d), expected 2",
                       count_lines_from(memory.ar_lines, reads_from, 0), order));
    end

    // RELEASE of a victim whose writeback is stuck, then a fabric reset
    power_up_reset();
    set_zero_full(16'h0010, 16'h0040, 16'h0020, 16'h0030);
    memory.aw_ready_percent = 0;
    memory.w_ready_percent = 0;
    sch_queue.push_back(message_prefetch(4, 0));
    wait_messages();
    hi_cycles(50);
    writes_from = memory.aw_lines.size();
    sch_queue.push_back(message_release(1));
    wait_event(EVENT_RELEASE_DONE, 400, "release_done with a stuck writeback");
    hsb_ref_model::model.release_done();
    pulse_fabric_reset(3);
    memory_defaults();
    wait_status(STATUS_FABRIC_READY, 1'b1, 100, "fabric_ready");
    reg_write(REG_EVENTS, 32'h3F);
    reads_from = memory.ar_lines.size();
    sch_queue.push_back(message_prefetch(1, 0));
    wait_messages();
    wait_read_of(25'h40, reads_from, "prefetch of a released victim");
    wait_axi_idle(2000);
    if (count_lines_from(memory.aw_lines, writes_from, 25'h40) != 0) fail("a released line was written back");

    // a prefetch evicts the line whose beats reuse one tag lookup
    for (int n = 0; n <= 8; n++) begin
      power_up_reset();
      set_zero_full(16'h0040, 16'h0010, 16'h0020, 16'h0030);
      taken = dm_accepted;
      for (int k = 0; k < 8; k++) source.send_beat(0, 0, 1'b0, k == 7);
      while (dm_accepted == taken) @(posedge clk_hi);
      hi_cycles(n);
      reads_from = memory.ar_lines.size();
      sch_queue.push_back(message_prefetch(4, 0));
      wait_idle(5000, "saved lookup and a prefetch");
      wait_messages();
      wait_read_of(25'h100, reads_from, $sformatf("PREFETCH %0d cycles into a saved lookup", n));
    end

    // beats to a line N cycles after its PREFETCH
    for (int n = 0; n <= 20; n++) begin
      power_up_reset();
      reads_from = memory.ar_lines.size();
      taken = sch_accepted;
      sch_queue.push_back(message_prefetch(0, 0));
      while (sch_accepted == taken) @(posedge clk_hi);
      hi_cycles(n);
      source.send_beat(0, 0, 1'b1, 1'b0);
      source.send_beat(0, 0, 1'b0, 1'b0);
      source.send_beat(0, 1, 1'b1, 1'b1);
      wait_idle(5000, "beats after a prefetch");
      if (count_lines_from(memory.ar_lines, reads_from, 0) != 1)
        fail($sformatf("beats %0d cycles after a prefetch: %0d reads of the line", n, count_lines_from(memory.ar_lines, reads_from, 0)));
    end

    // a second prefetch into a set while the fill of the first one is installed
    power_up_reset();
    reg_write(REG_BASE + 12'd4, 32'h40);
    sch_queue.push_back(message_deadline(0, 16'h0100));
    sch_queue.push_back(message_deadline(1, 16'h0200));
    wait_messages();
    memory.read_latency_min = 4;
    memory.read_latency_max = 4;
    for (int n = 0; n < 48; n++) begin
      reads_from = memory.ar_lines.size();
      sch_queue.push_back(message_prefetch(0, n));
      wait_read_of(n, reads_from, "first prefetch into a set");
      hi_cycles(14 + n % 24);
      sch_queue.push_back(message_prefetch(1, n));
      wait_read_of(64 + n, reads_from, "second prefetch into a set");
      wait_axi_idle(2000);
      if (count_lines_from(memory.ar_lines, reads_from, n) != 1 || count_lines_from(memory.ar_lines, reads_from, 64 + n) != 1)
        fail($sformatf("two prefetches into set %0d: %0d and %0d reads of their lines", n,
                       count_lines_from(memory.ar_lines, reads_from, n), count_lines_from(memory.ar_lines, reads_from, 64 + n)));
    end
    memory_defaults();

    // a beat to the chosen victim N cycles after the PREFETCH that chose it, which must still fill
    for (int n = 0; n <= 11; n++) begin
      power_up_reset();
      set_zero_full(16'h0040, 16'h0010, 16'h0020, 16'h0030);
      reads_from = memory.ar_lines.size();
      taken = sch_accepted;
      sch_queue.push_back(message_prefetch(4, 0));
      while (sch_accepted == taken) @(posedge clk_hi);
      hi_cycles(n);
      source.send_beat(0, 0, 1'b0, 1'b1);
      wait_idle(5000, "beat to a chosen victim");
      wait_read_of(25'h100, reads_from, $sformatf("PREFETCH %0d cycles ahead of a beat to its victim", n));
      wait_axi_idle(2000);
    end
  endtask

  // MAIN
  initial begin : main
    int seed;
    hsb_ref_model::model.reset_all();
    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($test$plusargs("trace")) begin
      trace = 1'b1;
      memory.trace = 1'b1;
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    bring_up();
    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "rate": test_rate();
      "reset_core": test_core_reset();
      "reset_fab": test_fabric_reset();
      "sched": test_scheduler();
      "ready_toggle": test_ready();
      "same_word": test_same_word();
      "miss_hold": test_miss_hold();
      "review2": test_hazards();
      "victim": test_victim();
      "model_cases": test_model_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
