`timescale 1ps/1fs

module next_access_tb;

  import hsb_pkg::*;

  // CLOCKS
  localparam real HI_PERIOD = 941.177;
  localparam real LO_PERIOD = 1356.337;
  localparam real FAB_PERIOD = 1250.0;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial forever #(HI_PERIOD / 2.0) clk_hi = ~clk_hi;

  initial begin
    #101.0;
    forever #(LO_PERIOD / 2.0) clk_lo = ~clk_lo;
  end

  // A run sets fab_stretch to lengthen one low phase of fab_clk, which places its cut write at a
  // chosen phase of the core clock.
  real fab_stretch = 0.0;

  initial begin
    #37.0;
    forever begin
      #(FAB_PERIOD / 2.0 + fab_stretch);
      fab_stretch = 0.0;
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
    end
  end

  // REGISTER MAP
  localparam logic [11:0] REG_RATE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BASE = 12'h400;

  localparam int STATUS_RATE_CURRENT = 0;
  localparam int STATUS_RATE_BUSY = 1;
  localparam int STATUS_CORE_READY = 2;
  localparam int STATUS_FABRIC_READY = 4;

  localparam int CUT_INDEX = 10;
  localparam int NEXT_INDEX = 11;
  localparam logic [11:0] CUT_ADDRESS = REG_BASE + 12'(4 * CUT_INDEX);
  localparam logic [11:0] NEXT_ADDRESS = REG_BASE + 12'(4 * NEXT_INDEX);

  // DESIGN PORTS
  logic          core_rst_n = 1'b0;
  logic          fab_rst_n = 1'b0;
  wire           core_rate;
  wire  [15:0]   scan_out;

  wire           dm_ready;
  wire           dec_valid;
  wire  [191:0]  dec_llr;
  wire  [6:0]    dec_process;
  wire  [19:0]   dec_offset;
  wire           dec_last;
  wire           sch_ready;
  logic [2:0]    neighbour_rate = 3'b000;   // dematcher, decoder, scheduler

  wire  [1:0]    axi_awid;
  wire  [31:0]   axi_awaddr;
  wire  [7:0]    axi_awlen;
  wire  [2:0]    axi_awsize;
  wire  [1:0]    axi_awburst;
  wire           axi_awvalid;
  wire  [63:0]   axi_wdata;
  wire  [7:0]    axi_wstrb;
  wire           axi_wlast;
  wire           axi_wvalid;
  wire           axi_bready;
  wire  [1:0]    axi_arid;
  wire  [31:0]   axi_araddr;
  wire  [7:0]    axi_arlen;
  wire  [2:0]    axi_arsize;
  wire  [1:0]    axi_arburst;
  wire           axi_arvalid;
  wire           axi_rready;

  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'd0;
  logic          ahb_hwrite = 1'b0;
  logic [31:0]   ahb_hwdata = '0;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;
  wire           irq;

  hsb dut (
    .dm_valid      (1'b0),
    .dm_ready      (dm_ready),
    .dm_llr        (192'd0),
    .dm_process    (7'd0),
    .dm_offset     (20'd0),
    .dm_initial    (1'b0),
    .dm_last       (1'b0),
    .dm_rate       (neighbour_rate[0]),
    .dec_valid     (dec_valid),
    .dec_ready     (1'b1),
    .dec_llr       (dec_llr),
    .dec_process   (dec_process),
    .dec_offset    (dec_offset),
    .dec_last      (dec_last),
    .dec_rate      (neighbour_rate[1]),
    .sch_valid     (1'b0),
    .sch_ready     (sch_ready),
    .sch_data      (32'd0),
    .sch_rate      (neighbour_rate[2]),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_bid       (2'd0),
    .axi_bresp     (2'd0),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_rid       (2'd0),
    .axi_rdata     (64'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .fab_clk       (fab_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .core_rate     (core_rate),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  int failures = 0;
  int trace_run = -1;
  int run_index = 0;
  bit tracing = 1'b0;
  real cut_edge_ps = 0.0;             // F0, the edge that took the cut write's address phase

  function automatic int edge_number();
    return int'($floor(($realtime - cut_edge_ps) / FAB_PERIOD + 0.001));
  endfunction

  // NEIGHBOURS
  // Each neighbour moves to the clock that core_rate names and reports it a few edges of that
  // clock later, a quarter period after the edge.
  task automatic follow_rate(input int n);
    logic target;
    forever begin
      wait ((core_rate === 1'b0 || core_rate === 1'b1) && core_rate !== neighbour_rate[n]);
      target = core_rate;
      repeat (3 + n) begin
        if (target) @(posedge clk_lo);
        else @(posedge clk_hi);
      end
      #((target ? LO_PERIOD : HI_PERIOD) / 4.0);
      neighbour_rate[n] = target;
    end
  endtask

  initial follow_rate(0);
  initial follow_rate(1);
  initial follow_rate(2);

  // NO AXI TRAFFIC
  // No beat is ever sent, so a burst can only come from a fault.
  always @(posedge fab_clk) begin
    if (fab_rst_n && (axi_arvalid === 1'b1 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1)) begin
      $display("FAIL at %0.0f ps: AXI burst started with no beat in the block", $realtime);
      failures++;
    end
  end

  // CORE WRITES
  logic [11:0] write_address [$];
  logic [31:0] write_data [$];
  real write_ps [$];
  bit logging = 1'b0;
  real core_rise_ps = 0.0;

  bit gap_seen = 1'b0;
  real gap_start_ps = 0.0;
  bit [1:0] gap_sync = 2'b00;

  // The first core_clk gap longer than one and a half clk_lo periods is the leg switch. The
  // synchronizer stages it finds are the ones held while core_clk stopped.
  always @(posedge dut.core_clk) begin
    if (logging && !gap_seen && $realtime - core_rise_ps > 1.5 * LO_PERIOD) begin
      gap_seen = 1'b1;
      gap_start_ps = core_rise_ps;
      gap_sync = {dut.u_cfg_bridge.u_sync_request.sync_q[1] === 1'b1, dut.u_cfg_bridge.u_sync_request.sync_q[0] === 1'b1};
    end
    core_rise_ps = $realtime;
    if (logging && dut.c_valid !== 1'b0 && dut.c_write !== 1'b0) begin
      write_address.push_back(dut.c_addr);
      write_data.push_back(dut.c_wdata);
      write_ps.push_back($realtime);
    end
  end

  // TRACE
  always @(fab_rst_n) if (tracing) $display("  %0.0f ps F%0d+: fab_rst_n %b", $realtime, edge_number(), fab_rst_n);
  always @(dut.f_req) if (tracing) $display("  %0.0f ps F%0d: f_req %b", $realtime, edge_number(), dut.f_req);
  always @(dut.f_addr or dut.f_wdata) if (tracing) $display("  %0.0f ps F%0d: f_addr %03h f_wdata %08h", $realtime, edge_number(), dut.f_addr, dut.f_wdata);
  always @(dut.u_cfg_bridge.request_q) if (tracing) $display("  %0.0f ps F%0d: request_q %b", $realtime, edge_number(), dut.u_cfg_bridge.request_q);
  always @(dut.u_cfg_bridge.request_on_core) if (tracing) $display("  %0.0f ps: request on core %b", $realtime, dut.u_cfg_bridge.request_on_core);
  always @(dut.u_cfg_bridge.ack_q) if (tracing) $display("  %0.0f ps: ack_q %b", $realtime, dut.u_cfg_bridge.ack_q);
  always @(dut.u_cfg_bridge.ack_on_fabric) if (tracing) $display("  %0.0f ps F%0d: ack on fabric %b", $realtime, edge_number(), dut.u_cfg_bridge.ack_on_fabric);
  always @(posedge dut.f_done) if (tracing) $display("  %0.0f ps F%0d: f_done, f_error %b", $realtime, edge_number(), dut.f_error);
  always @(dut.select_lo) if (tracing) $display("  %0.0f ps F%0d: select_lo %b", $realtime, edge_number(), dut.select_lo);
  always @(posedge dut.core_clk) if (tracing && dut.c_valid === 1'b1)
    $display("  %0.0f ps: core %s of %03h data %08h", $realtime, dut.c_write ? "write" : "read", dut.c_addr, dut.c_wdata);

  // AHB-LITE MASTER
  // drive_address is called on a fab_clk edge and returns on the next one, which takes the address.
  task automatic drive_address(input bit write, input logic [11:0] address);
    #(FAB_PERIOD / 4.0);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge fab_clk);
  endtask

  task automatic finish_data(input logic [31:0] wdata, input int max_waits, output bit answered, output bit error,
                             output logic [31:0] rdata, output int waits);
    #(FAB_PERIOD / 4.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = wdata;
    answered = 1'b0;
    error = 1'b0;
    rdata = '0;
    for (waits = 0; waits <= max_waits; waits++) begin
      @(posedge fab_clk);
      if (ahb_hreadyout === 1'b1) begin
        answered = ahb_hresp === 1'b0 || ahb_hresp === 1'b1;
        error = ahb_hresp === 1'b1;
        rdata = ahb_hrdata;
        return;
      end
    end
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output bit answered, output bit error, output logic [31:0] rdata);
    int waits;
    @(posedge fab_clk);
    drive_address(write, address);
    finish_data(wdata, 400, answered, error, rdata, waits);
  endtask

  // A register access that must be answered OKAY. Any other answer ends the run.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit answered;
    bit error;
    logic [31:0] unused;
    transfer(1'b1, address, data, answered, error, unused);
    if (!answered || error) begin
      $display("FAIL at %0.0f ps: set-up write of %08h to %03h %s", $realtime, data, address, answered ? "got ERROR" : "not answered");
      abort();
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit answered;
    bit error;
    transfer(1'b0, address, '0, answered, error, data);
    if (!answered || error) begin
      $display("FAIL at %0.0f ps: read of %03h %s", $realtime, address, answered ? "got ERROR" : "not answered");
      abort();
    end
  endtask

  task automatic wait_status(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    for (int polls = 0; polls < 500; polls++) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] === value) return;
      repeat (4) @(posedge fab_clk);
    end
    $display("FAIL at %0.0f ps: STATUS %s did not become %0d", $realtime, what, value);
    abort();
  endtask

  task automatic abort();
    failures++;
    $display("FAIL");
    $finish;
  endtask

  // BRING-UP AND RATE
  task automatic power_up();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(24.0 * HI_PERIOD);
    @(posedge fab_clk);
    #(FAB_PERIOD / 4.0);
    fab_rst_n = 1'b1;
    @(posedge clk_hi);
    #(HI_PERIOD / 4.0);
    core_rst_n = 1'b1;
    repeat (6) @(posedge fab_clk);
    wait_status(STATUS_CORE_READY, 1'b1, "core_ready");
    wait_status(STATUS_FABRIC_READY, 1'b1, "fabric_ready");
  endtask

  task automatic settle();
    wait_status(STATUS_FABRIC_READY, 1'b1, "fabric_ready");
    wait_status(STATUS_RATE_BUSY, 1'b0, "rate_busy");
    wait (neighbour_rate === {3{core_rate}});
  endtask

  task automatic set_rate(input bit rate);
    logic [31:0] status;
    settle();
    reg_read(REG_STATUS, status);
    if (status[STATUS_RATE_CURRENT] !== rate) begin
      reg_write(REG_RATE, 32'(rate));
      settle();
      wait_status(STATUS_RATE_CURRENT, rate, "rate_current");
    end
  endtask

  // Called on a fab_clk edge, returns on the next one, placed phase ps after a core_clk edge.
  task automatic align_core(input real phase, input real core_period);
    real since;
    since = $realtime + FAB_PERIOD - core_rise_ps;
    since = since - core_period * $floor(since / core_period);
    fab_stretch = phase - since;
    fab_stretch = fab_stretch - core_period * $floor(fab_stretch / core_period);
    @(posedge fab_clk);
  endtask

  function automatic logic [24:0] fresh_value(input logic [24:0] taken [$]);
    logic [24:0] value;
    bit clash;
    do begin
      value = 25'($urandom);
      clash = 1'b0;
      foreach (taken[i]) if (taken[i] == value) clash = 1'b1;
    end while (clash);
    return value;
  endfunction

  // COVERAGE OF EACH COMBINATION
  // A combination counts as exercised only by runs that cut the handshake with request_q high. In
  // powersave the core must also have carried out the cut write. In the leg switch core_clk must
  // stop after request_q rose, with the request held in the core's synchronizer.
  // Fabric resets of a quarter cycle are added to those of one and two cycles, because they end
  // an edge earlier.
  localparam int POWERSAVE = 0;
  localparam int LEG_SWITCH = 1;
  string setting_name [2] = '{"powersave", "leg switch"};

  localparam int HOLDS = 3;
  real hold_cycles [HOLDS] = '{0.25, 1.0, 2.0};

  int runs_seen [2][HOLDS][3];
  int runs_cut [2][HOLDS][3];
  int runs_failed [2][HOLDS][3];

  logic [24:0] known_value [9:12];

  task automatic write_known_values();
    logic [24:0] taken [$];
    for (int p = 9; p <= 12; p++) begin
      known_value[p] = fresh_value(taken);
      taken.push_back(known_value[p]);
      reg_write(REG_BASE + 12'(4 * p), 32'(known_value[p]));
    end
  endtask

  // ONE RUN
  // In powersave the core runs on clk_lo and the rate stays. In the leg switch a RATE write starts
  // a change to clk_lo, and the cut write's address phase is taken rate_offset edges after the edge
  // that ends it. core_phase places F0 after a core_clk edge.
  task automatic run_case(input int setting, input int hold, input int next_edge, input real fall_fraction,
                          input int rate_offset, input real core_phase);
    logic [24:0] old_value [9:12];
    logic [24:0] read_value [9:12];
    logic [24:0] taken [$];
    logic [24:0] cut_data;
    logic [24:0] next_data;
    logic [LINE_BITS-1:0] base_before [NUM_PROCESSES];
    logic [31:0] word;
    real phase_at_f0;
    real request_ps;
    real fall_ps;
    bit request_seen;
    bit cut;
    bit stopped;
    bit [1:0] sync_at_cut;
    bit answered;
    bit error;
    int waits;
    int end_edge;
    int cut_writes;
    int next_writes;
    string outcome;
    string problems;
    string change;
    string stop_state;
    string cut_state;
    string verdict;

    run_index++;
    tracing = run_index == trace_run;
    set_rate(setting == POWERSAVE);

    // known BASE values, from the last run's read-back
    for (int p = 9; p <= 12; p++) begin
      old_value[p] = known_value[p];
      taken.push_back(old_value[p]);
    end
    cut_data = fresh_value(taken);
    taken.push_back(cut_data);
    next_data = fresh_value(taken);
    for (int p = 0; p < NUM_PROCESSES; p++) base_before[p] = dut.u_process_table.base[p];
    write_address.delete();
    write_data.delete();
    write_ps.delete();
    gap_seen = 1'b0;

    // cut write
    @(posedge fab_clk);
    align_core(core_phase, setting == POWERSAVE ? LO_PERIOD : HI_PERIOD);
    logging = 1'b1;
    if (setting == LEG_SWITCH) begin
      reg_write(REG_RATE, 32'd1);
      repeat (rate_offset - 1) @(posedge fab_clk);
    end
    drive_address(1'b1, CUT_ADDRESS);
    cut_edge_ps = $realtime;
    phase_at_f0 = $realtime - core_rise_ps;
    #(FAB_PERIOD / 4.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = 32'(cut_data);
    request_seen = 1'b0;
    fork
      begin
        @(posedge dut.u_cfg_bridge.request_q);
        request_seen = 1'b1;
      end
      repeat (40) @(posedge fab_clk);
    join_any
    disable fork;
    if (!request_seen) begin
      $display("FAIL at %0.0f ps: run %0d, request_q did not rise within 40 cycles of the cut write", $realtime, run_index);
      abort();
    end
    request_ps = $realtime;

    // fabric reset
    #(fall_fraction * FAB_PERIOD);
    fab_rst_n = 1'b0;
    fall_ps = $realtime;
    cut = dut.u_cfg_bridge.request_q === 1'b1;
    sync_at_cut = {dut.u_cfg_bridge.u_sync_request.sync_q[1] === 1'b1, dut.u_cfg_bridge.u_sync_request.sync_q[0] === 1'b1};
    ahb_hwdata = $urandom;
    #(hold_cycles[hold] * FAB_PERIOD);
    fab_rst_n = 1'b1;
    repeat (3) @(posedge fab_clk);
    end_edge = edge_number();

    // next write
    repeat (next_edge - 1) @(posedge fab_clk);
    drive_address(1'b1, NEXT_ADDRESS);
    finish_data(32'(next_data), 400, answered, error, word, waits);

    // read back
    settle();
    for (int p = 9; p <= 12; p++) begin
      reg_read(REG_BASE + 12'(4 * p), word);
      read_value[p] = word[24:0];
      known_value[p] = read_value[p];
    end
    logging = 1'b0;
    stopped = gap_seen && gap_start_ps > request_ps && gap_sync != 2'b00;

    // judge
    problems = "";
    cut_writes = 0;
    next_writes = 0;
    foreach (write_address[i]) begin
      if (write_address[i] == CUT_ADDRESS && write_data[i] == 32'(cut_data)) cut_writes++;
      else if (write_address[i] == NEXT_ADDRESS && write_data[i] == 32'(next_data)) next_writes++;
      else if (write_data[i] == 32'(cut_data))
        problems = {problems, $sformatf("; core wrote the cut write's data %08h to %03h at %0.0f ps", write_data[i], write_address[i], write_ps[i])};
      else problems = {problems, $sformatf("; core wrote %08h to %03h at %0.0f ps", write_data[i], write_address[i], write_ps[i])};
    end
    if (cut_writes > 1) problems = {problems, $sformatf("; cut write carried out %0d times", cut_writes)};
    if (!answered) begin
      outcome = "no answer";
      problems = {problems, $sformatf("; next write not answered in %0d cycles", waits)};
    end else if (!error) begin
      outcome = "OKAY";
      if (next_writes != 1) problems = {problems, $sformatf("; OKAY write carried out %0d times", next_writes)};
      if (read_value[11] !== next_data) problems = {problems, $sformatf("; BASE[11] reads %07h, expected %07h", read_value[11], next_data)};
    end else begin
      outcome = "ERROR";
      if (next_writes != 0) problems = {problems, "; ERROR write carried out"};
      if (read_value[11] !== old_value[11]) problems = {problems, $sformatf("; BASE[11] reads %07h after ERROR, expected %07h", read_value[11], old_value[11])};
    end
    if (read_value[10] !== cut_data && read_value[10] !== old_value[10])
      problems = {problems, $sformatf("; BASE[10] reads %07h, expected %07h or %07h", read_value[10], cut_data, old_value[10])};
    for (int p = 9; p <= 12; p += 3)
      if (read_value[p] !== old_value[p]) problems = {problems, $sformatf("; BASE[%0d] reads %07h, expected %07h", p, read_value[p], old_value[p])};
    for (int p = 0; p < NUM_PROCESSES; p++)
      if (p != CUT_INDEX && p != NEXT_INDEX && dut.u_process_table.base[p] !== base_before[p])
        problems = {problems, $sformatf("; BASE[%0d] changed inside the block", p)};

    // count
    runs_seen[setting][hold][next_edge - 1]++;
    if (cut && (setting == POWERSAVE ? cut_writes == 1 : stopped)) runs_cut[setting][hold][next_edge - 1]++;
    if (problems != "") begin
      runs_failed[setting][hold][next_edge - 1]++;
      failures++;
    end

    // report
    change = "no change";
    if (setting == LEG_SWITCH) change = $sformatf("F0 at RATE end+%0d", rate_offset);
    stop_state = "";
    if (setting == LEG_SWITCH) begin
      if (!gap_seen) stop_state = ", no stop seen";
      else stop_state = $sformatf(", core_clk stopped %0d ps after request_q with sync %0d%0d", int'(gap_start_ps - request_ps), gap_sync[1], gap_sync[0]);
    end
    cut_state = "wrong";
    if (read_value[10] === cut_data) cut_state = "written";
    else if (read_value[10] === old_value[10]) cut_state = "kept";
    verdict = problems == "" ? "PASS" : "FAIL";
    $display("run %0d: %s, reset %0d ps, next write end+%0d (F%0d), %s, core edge %0d ps before F0 | fall %0d ps after request_q with request_q %0d sync %0d%0d%s | BASE[10] %s, next write %s after %0d waits | %s%s",
             run_index, setting_name[setting], int'(hold_cycles[hold] * FAB_PERIOD), next_edge, end_edge + next_edge, change, int'(phase_at_f0),
             int'(fall_ps - request_ps), cut, sync_at_cut[1], sync_at_cut[0], stop_state,
             cut_state, outcome, waits, verdict, problems);
    tracing = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #(1.0e9);
    $display("FAIL: watchdog at %0.0f ps", $realtime);
    failures++;
    $display("FAIL");
    $finish;
  end

  // SWEEP
  // The reset falls from just after request_q rises to late in the handshake, when the core's
  // acknowledge is on its way back. In the leg switch the cut write also moves against the stop of
  // core_clk by its offset from the RATE write.
  localparam int STEADY_PHASES = 24;
  localparam int SWITCH_PHASES = 8;
  real fractions_steady [4] = '{0.55, 1.55, 4.55, 8.55};
  real fractions_switch [3] = '{0.25, 0.75, 3.25};
  int rate_offsets [3] = '{3, 4, 5};

  initial begin
    int missing;
    string kind;
    if ($value$plusargs("trace=%d", trace_run)) begin end
    power_up();
    write_known_values();

    for (int hold = 0; hold < HOLDS; hold++)
      for (int next_edge = 1; next_edge <= 3; next_edge++)
        foreach (fractions_steady[f])
          for (int k = 0; k < STEADY_PHASES; k++)
            run_case(POWERSAVE, hold, next_edge, fractions_steady[f], 0, (real'(k) + 0.5) * LO_PERIOD / real'(STEADY_PHASES));

    for (int hold = 0; hold < HOLDS; hold++)
      for (int next_edge = 1; next_edge <= 3; next_edge++)
        foreach (rate_offsets[r])
          foreach (fractions_switch[f])
            for (int k = 0; k < SWITCH_PHASES; k++)
              run_case(LEG_SWITCH, hold, next_edge, fractions_switch[f], rate_offsets[r], (real'(k) + 0.5) * HI_PERIOD / real'(SWITCH_PHASES));

    missing = 0;
    for (int s = 0; s < 2; s++)
      for (int h = 0; h < HOLDS; h++)
        for (int e = 0; e < 3; e++) begin
          kind = s == POWERSAVE ? "with request_q high and the cut write carried out" : "with request_q high and the request held through the stop";
          $display("%s, reset %0d ps, next write end+%0d: %0d runs, %0d cut %s, %0d failed",
                   setting_name[s], int'(hold_cycles[h] * FAB_PERIOD), e + 1, runs_seen[s][h][e], runs_cut[s][h][e], kind, runs_failed[s][h][e]);
          if (runs_cut[s][h][e] == 0) missing++;
        end
    if (missing > 0) $display("FAIL: %0d combinations never cut the handshake", missing);
    if (failures == 0 && missing == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
