`timescale 1ps/1fs

module next_rate_tb;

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

  localparam int STATUS_RATE_CURRENT = 0;
  localparam int STATUS_RATE_BUSY = 1;
  localparam int STATUS_CORE_READY = 2;
  localparam int STATUS_FABRIC_READY = 4;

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
  real f0_ps = 0.0;                   // F0, the edge that ends the cut write's data phase

  function automatic int edge_number();
    return int'($floor(($realtime - f0_ps) / FAB_PERIOD + 0.001));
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
  always @(posedge fab_clk) begin
    if (fab_rst_n && (axi_arvalid === 1'b1 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1)) begin
      $display("FAIL at %0.0f ps: AXI burst started with no beat in the block", $realtime);
      failures++;
    end
  end

  // CORE CLOCK EDGES
  real core_rise_ps = 0.0;

  always @(posedge dut.core_clk) core_rise_ps = $realtime;

  // RATE WRITES TAKEN
  // Counts the edges at which the slave loads RATE from a write, so a refused write can be seen to
  // change nothing.
  bit counting = 1'b0;
  int rate_loads = 0;

  always @(posedge fab_clk) if (counting && dut.u_ahb_slave.rate_write === 1'b1) rate_loads++;

  // TRACE
  always @(fab_rst_n) if (tracing) $display("  %0.0f ps F%0d+: fab_rst_n %b", $realtime, edge_number(), fab_rst_n);
  always @(dut.fab_rst_sync_n) if (tracing) $display("  %0.0f ps F%0d: fabric reset %s", $realtime, edge_number(), dut.fab_rst_sync_n ? "ends" : "on");
  always @(dut.u_ahb_slave.rate_q) if (tracing) $display("  %0.0f ps F%0d: RATE %b", $realtime, edge_number(), dut.u_ahb_slave.rate_q);
  always @(dut.u_ahb_slave.rate_request) if (tracing) $display("  %0.0f ps F%0d: rate_request %b", $realtime, edge_number(), dut.u_ahb_slave.rate_request);
  always @(dut.u_ahb_slave.rate_ack_seen) if (tracing) $display("  %0.0f ps F%0d: rate_ack on fabric %b", $realtime, edge_number(), dut.u_ahb_slave.rate_ack_seen);
  always @(dut.f_status[1]) if (tracing) $display("  %0.0f ps F%0d: rate_busy on fabric %b", $realtime, edge_number(), dut.f_status[1]);
  always @(dut.u_rate_ctrl.request_seen) if (tracing) $display("  %0.0f ps: request on core %b", $realtime, dut.u_rate_ctrl.request_seen);
  always @(dut.u_rate_ctrl.target_seen) if (tracing) $display("  %0.0f ps: target on core %b", $realtime, dut.u_rate_ctrl.target_seen);
  always @(dut.u_rate_ctrl.state_q) if (tracing) $display("  %0.0f ps: core state %0d", $realtime, dut.u_rate_ctrl.state_q);
  always @(dut.u_rate_ctrl.rate_ack) if (tracing) $display("  %0.0f ps: rate_ack %b", $realtime, dut.u_rate_ctrl.rate_ack);
  always @(core_rate) if (tracing) $display("  %0.0f ps F%0d: core_rate %b", $realtime, edge_number(), core_rate);
  always @(dut.lo_active) if (tracing) $display("  %0.0f ps F%0d: lo_active %b", $realtime, edge_number(), dut.lo_active);
  always @(posedge fab_clk) if (tracing && fab_rst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_htrans[1] === 1'b1))
    $display("  %0.0f ps F%0d: hreadyout %b hresp %b htrans %0d haddr %03h", $realtime, edge_number(), ahb_hreadyout, ahb_hresp, ahb_htrans, ahb_haddr);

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

  // COMBINATIONS
  // Each starting rate is cut by a write of the other rate. Resets are either shorter than one
  // fab_clk cycle or between one and two, and the next write asks for either rate.
  localparam int FAST = 0;
  localparam int POWERSAVE = 1;
  string start_name [2] = '{"fast", "powersave"};

  real hold_min_ps [2] = '{140.0, 1260.0};
  real hold_max_ps [2] = '{1200.0, 2400.0};

  int runs_seen [2][2][2][3];
  int runs_cut [2][2][2][3];
  int runs_refused [2][2][2][3];
  int runs_failed [2][2][2][3];
  int longest_wait [2][2][2][3];

  // ONE RUN
  // The cut write's data phase ends on F0 and the reset falls fall_cycles after it. The next
  // write's first address phase is next_edge edges after the edge that ends the block's fabric
  // reset, and it is written again after every ERROR until it is answered OKAY.
  task automatic run_case(input int start, input bit next_value, input int reset_kind, input real hold_ps,
                          input real fall_cycles, input int next_edge, input real core_phase);
    bit cut_value;
    bit answered;
    bit error;
    bit okay;
    bit retry;
    bit request_up;
    bit taken;
    bit busy_at_address;
    bit busy_at_end;
    logic current_at_end;
    logic core_rate_at_end;
    bit rate_before;
    logic [31:0] word;
    logic [31:0] status;
    real phase_at_f0;
    real request_ps;
    real fall_ps;
    int end_edge;
    int first_edge;
    int okay_edge;
    int errors;
    int cycles;
    int polls;
    string problems;
    string outcome;
    string verdict;

    run_index++;
    tracing = run_index == trace_run;
    cut_value = start == FAST;
    set_rate(start == POWERSAVE);
    counting = 1'b0;
    rate_loads = 0;
    problems = "";

    // cut write
    @(posedge fab_clk);
    align_core(core_phase, start == POWERSAVE ? LO_PERIOD : HI_PERIOD);
    drive_address(1'b1, REG_RATE);
    finish_data(32'(cut_value), 0, answered, error, word, cycles);
    if (!answered || error) begin
      $display("FAIL at %0.0f ps: run %0d, cut write %s", $realtime, run_index, answered ? "got ERROR" : "not answered");
      abort();
    end
    f0_ps = $realtime;
    phase_at_f0 = $realtime - core_rise_ps;
    request_ps = f0_ps + FAB_PERIOD;

    // fabric reset
    // A slave whose reset clears rate_request does so on the first fab_clk edge in reset. The core
    // has taken the request when its first synchronizer stage holds it at that edge.
    #(fall_cycles * FAB_PERIOD);
    fab_rst_n = 1'b0;
    fall_ps = $realtime;
    request_up = dut.u_ahb_slave.rate_request === 1'b1;
    fork
      begin
        @(posedge fab_clk);
        taken = dut.u_rate_ctrl.u_sync.sync_q[0][4] === 1'b1 || dut.u_rate_ctrl.u_sync.sync_q[1][4] === 1'b1
             || dut.u_rate_ctrl.rate_busy === 1'b1;
      end
    join_none
    ahb_hwdata = $urandom;
    #(hold_ps);
    fab_rst_n = 1'b1;
    repeat (3) @(posedge fab_clk);
    end_edge = edge_number();
    wait fork;
    counting = 1'b1;

    // next write
    repeat (next_edge - 1) @(posedge fab_clk);
    drive_address(1'b1, REG_RATE);
    first_edge = edge_number();
    rate_before = dut.u_ahb_slave.rate_q;
    busy_at_address = dut.u_rate_ctrl.rate_busy === 1'b1;
    errors = 0;
    okay = 1'b0;
    answered = 1'b0;
    retry = 1'b0;
    okay_edge = -1;
    for (cycles = 0; cycles < 1000 && !answered; cycles++) begin
      #(FAB_PERIOD / 4.0);
      ahb_hwdata = 32'(next_value);
      ahb_hsel = retry;
      ahb_htrans = retry ? 2'd2 : 2'd0;
      ahb_hwrite = 1'b1;
      ahb_haddr = REG_RATE;
      @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b1) begin
        // first cycle of an ERROR, so the write is presented again for the edge that ends it
        if (ahb_hresp === 1'b1) retry = 1'b1;
        continue;
      end
      if (ahb_hresp === 1'b1) begin
        errors++;
        if (dut.u_ahb_slave.rate_q !== rate_before || rate_loads != 0)
          problems = {problems, $sformatf("; ERROR at F%0d changed RATE", edge_number())};
        if (!retry) begin
          problems = {problems, $sformatf("; ERROR at F%0d without its first cycle", edge_number())};
          answered = 1'b1;
        end
        retry = 1'b0;
        rate_before = dut.u_ahb_slave.rate_q;
        busy_at_address = dut.u_rate_ctrl.rate_busy === 1'b1;
      end else if (ahb_hresp === 1'b0) begin
        answered = 1'b1;
        okay = 1'b1;
        okay_edge = edge_number();
      end else begin
        problems = {problems, $sformatf("; hresp %b at F%0d", ahb_hresp, edge_number())};
        answered = 1'b1;
      end
    end
    #(FAB_PERIOD / 4.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;

    // STATUS until rate_busy clears
    busy_at_end = 1'b1;
    if (okay) begin
      for (polls = 0; polls < 400 && busy_at_end; polls++) begin
        reg_read(REG_STATUS, status);
        busy_at_end = status[STATUS_RATE_BUSY] !== 1'b0;
        current_at_end = status[STATUS_RATE_CURRENT];
        core_rate_at_end = core_rate;
      end
      reg_read(REG_RATE, word);
    end
    counting = 1'b0;

    // judge
    if (!answered) problems = {problems, $sformatf("; next write not answered in %0d cycles", cycles)};
    else if (!okay && problems == "") problems = {problems, "; next write never answered OKAY"};
    if (okay) begin
      if (busy_at_address) problems = {problems, "; OKAY while the core's change was under way"};
      if (rate_loads != 1) problems = {problems, $sformatf("; RATE loaded %0d times", rate_loads)};
      if (busy_at_end) problems = {problems, "; rate_busy did not clear"};
      else begin
        if (current_at_end !== next_value) problems = {problems, $sformatf("; STATUS rate_current %b", current_at_end)};
        if (core_rate_at_end !== next_value) problems = {problems, $sformatf("; core_rate %b", core_rate_at_end)};
      end
      if (word[0] !== next_value) problems = {problems, $sformatf("; RATE reads %b", word[0])};
    end

    // count
    runs_seen[start][next_value][reset_kind][next_edge - 1]++;
    if (request_up && taken) runs_cut[start][next_value][reset_kind][next_edge - 1]++;
    if (errors > 0) runs_refused[start][next_value][reset_kind][next_edge - 1]++;
    if (okay && okay_edge - first_edge > longest_wait[start][next_value][reset_kind][next_edge - 1])
      longest_wait[start][next_value][reset_kind][next_edge - 1] = okay_edge - first_edge;
    if (problems != "") begin
      runs_failed[start][next_value][reset_kind][next_edge - 1]++;
      failures++;
    end

    // report
    outcome = "no OKAY";
    if (okay) outcome = $sformatf("OKAY at F%0d after %0d ERROR", okay_edge, errors);
    verdict = problems == "" ? "PASS" : "FAIL";
    $display("run %0d: %s, cut write %0d, next write %0d, reset %0d ps, fall F0+%0.2f cycles (%0d ps after rate_request), next write end+%0d (F%0d), core edge %0d ps before F0 | rate_request %0d taken %0d | %s, STATUS rate_current %b rate_busy %b, core_rate %b | %s%s",
             run_index, start_name[start], cut_value, next_value, int'(hold_ps), fall_cycles, int'(fall_ps - request_ps),
             next_edge, end_edge + next_edge, int'(phase_at_f0), request_up, taken,
             outcome, current_at_end, busy_at_end, core_rate_at_end, verdict, problems);
    tracing = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #(2.0e9);
    $display("FAIL: watchdog at %0.0f ps", $realtime);
    failures++;
    $display("FAIL");
    $finish;
  end

  // SWEEP
  // Per combination the fall moves in even steps from F0 to F4, missing every edge, and the
  // reset length and the core phase at F0 follow their own low-discrepancy sequences, so each
  // run puts the reset at a different place against both clocks.
  localparam int STEPS = 96;

  initial begin
    int missing;
    int combination;
    real fall_cycles;
    real hold_ps;
    real core_phase;
    real core_period;
    if ($value$plusargs("trace=%d", trace_run)) begin end
    power_up();

    combination = 0;
    for (int reset_kind = 0; reset_kind < 2; reset_kind++)
      for (int next_edge = 1; next_edge <= 3; next_edge++)
        for (int next_value = 1; next_value >= 0; next_value--)
          for (int start = 0; start < 2; start++) begin
            combination++;
            core_period = start == POWERSAVE ? LO_PERIOD : HI_PERIOD;
            for (int step = 0; step < STEPS; step++) begin
              fall_cycles = 4.0 * (real'(step) + 0.5) / real'(STEPS);
              hold_ps = hold_min_ps[reset_kind] + (hold_max_ps[reset_kind] - hold_min_ps[reset_kind])
                        * ((real'(step) * 0.7548777 + real'(combination) * 0.291) - $floor(real'(step) * 0.7548777 + real'(combination) * 0.291));
              core_phase = core_period * ((real'(step) * 0.6180340 + real'(combination) * 0.137) - $floor(real'(step) * 0.6180340 + real'(combination) * 0.137));
              run_case(start, next_value[0], reset_kind, hold_ps, fall_cycles, next_edge, core_phase);
            end
          end

    missing = 0;
    for (int s = 0; s < 2; s++)
      for (int v = 1; v >= 0; v--)
        for (int r = 0; r < 2; r++)
          for (int e = 0; e < 3; e++) begin
            $display("%s, cut write %0d, next write %0d, reset %0d to %0d ps, next write end+%0d: %0d runs, %0d cut with rate_request high and taken by the core, %0d refused at first, at most %0d edges to OKAY, %0d failed",
                     start_name[s], s == FAST, v, int'(hold_min_ps[r]), int'(hold_max_ps[r]), e + 1, runs_seen[s][v][r][e],
                     runs_cut[s][v][r][e], runs_refused[s][v][r][e], longest_wait[s][v][r][e], runs_failed[s][v][r][e]);
            if (runs_cut[s][v][r][e] == 0) missing++;
          end
    $display("%0d runs in %0.1f us", run_index, $realtime / 1.0e6);
    if (missing > 0) $display("FAIL: %0d combinations never cut the handshake", missing);
    if (failures == 0 && missing == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
