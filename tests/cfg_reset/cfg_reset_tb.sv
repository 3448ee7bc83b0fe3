`timescale 1ps/1fs

module cfg_reset_tb;

  // CLOCKS AND THE WRITE
  localparam real FAB_PERIOD = 1250.0;
  localparam real CORE_PERIOD = 941.177;
  localparam real PHASE_STEP = 25.0;
  localparam int PHASES = 38;                        // 38 steps of 25 ps cover a core cycle
  localparam int RESET_EDGES = 4;
  localparam logic [11:0] WRITE_ADDRESS = 12'h4BC;   // BASE[47]
  localparam logic [31:0] WRITE_DATA = 32'h01FF_FFFF;
  localparam int WORD_BITS = 45;                     // f_write, f_addr and f_wdata

  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  wire  fab_rst_sync_n;
  wire  core_rst_sync_n;

  int pattern = 17;
  int errors = 0;
  int cases = 0;
  int whole_writes = 0;
  int no_writes = 0;
  int wrong_cases = 0;
  int reads_seen = 0;
  int case_writes = 0;
  int case_errors = 0;
  int case_reset_edge = 0;
  int case_phase = 0;

  always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

  // The core clock is restarted for every case, so that its phase against fab_clk is the one swept.
  bit core_clock_on = 1'b0;

  task automatic run_core_clock(input real first_rise);
    #(first_rise - $realtime);
    while (core_clock_on) begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  endtask

  hsb_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .rst_out_n (fab_rst_sync_n)
  );

  hsb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  // AHB-LITE
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;
  wire         rate_target;
  wire         rate_request;

  // BETWEEN THE SLAVE AND THE BRIDGE
  wire         f_req;
  wire         f_write;
  wire  [11:0] f_addr;
  wire  [31:0] f_wdata;
  wire         f_idle;
  wire         f_core_running;
  wire         f_done;
  wire  [31:0] f_rdata;
  wire         f_error;
  wire  [3:0]  f_status;
  wire  [3:0]  f_event;

  wire  [WORD_BITS-1:0] word_sent;
  logic [WORD_BITS-1:0] word_seen = '0;

  // CORE SIDE
  wire         c_valid;
  wire         c_write;
  wire  [11:0] c_addr;
  wire  [31:0] c_wdata;
  logic        c_ack;
  logic        access_pending;

  hsb_ahb_slave u_ahb_slave (
    .clk           (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .rate_target   (rate_target),
    .rate_request  (rate_request),
    .rate_ack      (1'b0),
    .core_running  (f_core_running),
    .fabric_ready  (1'b1),
    .axi_error     (1'b0),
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

  // Each bit of the access words reaches the bridge after its own transport delay, from 40 to
  // 876 ps in steps of 19 ps, in the order that pattern gives. The crossing allows up to 941 ps.
  assign word_sent = {f_write, f_addr, f_wdata};

  for (genvar i = 0; i < WORD_BITS; i++) begin : g_wire
    always @(word_sent[i]) word_seen[i] <= #(40.0 + 19.0 * real'((i * pattern) % WORD_BITS)) word_sent[i];
  end

  hsb_cfg_bridge u_cfg_bridge (
    .f_clk    (fab_clk),
    .f_rst_n  (fab_rst_sync_n),
    .f_req    (f_req),
    .f_write  (word_seen[44]),
    .f_addr   (word_seen[43:32]),
    .f_wdata  (word_seen[31:0]),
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
    .c_rdata  (32'd0),
    .c_error  (1'b0),
    .c_status (4'b0100),
    .c_event  (4'd0)
  );

  // The core acknowledges two cycles after c_valid, as the block does.
  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      access_pending <= 1'b0;
      c_ack <= 1'b0;
    end else begin
      access_pending <= c_valid;
      c_ack <= access_pending;
    end
  end

  // CORE ACCESSES
  // A read that the cut words turn into changes no register, so only writes are judged.
  always @(posedge core_clk) begin
    if (core_rst_sync_n && c_valid === 1'b1) begin
      if (c_write !== 1'b1) begin
        reads_seen++;
      end else begin
        case_writes++;
        if (c_addr !== WRITE_ADDRESS || c_wdata !== WRITE_DATA) begin
          errors++;
          case_errors++;
          $display("FAIL at %0.0f ps: reset from fab_clk edge %0d after f_req rose, core phase %0.0f ps: core write of %08h to %03h, expected %08h to %03h or none",
                   $realtime, case_reset_edge + 1, PHASE_STEP * real'(case_phase), c_wdata, c_addr, WRITE_DATA, WRITE_ADDRESS);
        end else if (case_writes > 1) begin
          errors++;
          case_errors++;
          $display("FAIL at %0.0f ps: reset from fab_clk edge %0d after f_req rose, core phase %0.0f ps: the write was carried out twice",
                   $realtime, case_reset_edge + 1, PHASE_STEP * real'(case_phase));
        end
      end
    end
  end

  // ONE CASE
  // Both domains start from reset. The write's address phase is taken on one fab_clk edge, the
  // slave raises f_req on the next, and fab_rst_n falls a quarter cycle after the edge that is
  // reset_edge edges later.
  task automatic run_case(input int reset_edge, input int phase);
    real reference;
    case_reset_edge = reset_edge;
    case_phase = phase;
    case_writes = 0;
    case_errors = 0;

    // reset and restart the core clock
    fab_rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_clock_on = 1'b0;
    #(3.0 * CORE_PERIOD);
    @(posedge fab_clk);
    reference = $realtime;
    core_clock_on = 1'b1;
    fork
      run_core_clock(reference + 2.0 * FAB_PERIOD + PHASE_STEP * real'(phase));
    join_none
    repeat (2) @(posedge fab_clk);
    #(FAB_PERIOD / 4.0);
    fab_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    repeat (8) @(posedge fab_clk);

    // address phase, then data phase
    #(FAB_PERIOD / 4.0);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_haddr = WRITE_ADDRESS;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    #(FAB_PERIOD / 4.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = WRITE_DATA;
    @(posedge f_req);

    // the cut
    repeat (reset_edge) @(posedge fab_clk);
    #(FAB_PERIOD / 4.0);
    fab_rst_n = 1'b0;
    repeat (4) @(posedge fab_clk);
    #(FAB_PERIOD / 4.0);
    fab_rst_n = 1'b1;
    repeat (24) @(posedge fab_clk);

    cases++;
    if (case_errors > 0) wrong_cases++;
    else if (case_writes == 0) no_writes++;
    else whole_writes++;
  endtask

  initial begin : watchdog
    #(1.0e9);
    $display("FAIL: the sweep did not finish");
    $finish;
  end

  // SWEEP
  initial begin
    if ($value$plusargs("pattern=%d", pattern)) begin end
    for (int reset_edge = 0; reset_edge < RESET_EDGES; reset_edge++) begin
      for (int phase = 0; phase < PHASES; phase++) run_case(reset_edge, phase);
    end
    $display("pattern %0d: %0d cases, %0d with the whole write, %0d with no write, %0d with a wrong write; %0d reads made of cut words",
             pattern, cases, whole_writes, no_writes, wrong_cases, reads_seen);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
