// AHB-Lite slave with the fabric registers, and the path to the core registers through the bridge.
module hsb_ahb_slave
  import hsb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,       // bit 0 (SEQ, BUSY) makes no difference here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // Rate change
  output logic        rate_target,
  output logic        rate_request,     // held until rate_ack is seen
  input  logic        rate_ack,         // core level, synchronized here
  input  logic        core_running,     // the core's reset, synchronized to clk: high once it has ended

  // Fabric status and events
  input  logic        fabric_ready,
  input  logic        axi_error,

  // Core registers, through hsb_cfg_bridge
  output logic        f_req,
  output logic        f_write,
  output logic [11:0] f_addr,
  output logic [31:0] f_wdata,
  input  logic        f_idle,
  input  logic        f_done,
  input  logic [31:0] f_rdata,
  input  logic        f_error,
  input  logic [3:0]  f_status,         // {release_busy, core_ready, rate_busy, rate_current}
  input  logic [3:0]  f_event           // {release_done, fabric_lost, illegal_op, illegal_process}
);

  localparam logic [31:0] BLOCK_ID = 32'h4853_4201;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_RATE = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_EVENTS = 3'd3;
  localparam logic [2:0] REG_IRQ_EN = 3'd4;
  localparam logic [2:0] REG_NPROC = 3'd5;

  logic rate_q;
  logic rate_go_q;
  logic rate_busy_q;
  logic [5:0] events_q;
  logic [5:0] irq_enable_q;
  logic write_pending_q;
  logic [2:0] write_register_q;
  logic core_pending_q;
  logic access_write_q;
  logic [11:0] access_addr_q;
  logic error_second_q;
  logic rate_ack_seen;

  // RATE HANDSHAKE
  // rate_busy covers the whole four-phase handshake and a change that the core starts by itself
  // after a core reset, so a second RATE write is refused until the first has finished.
  // A fabric reset alone keeps rate_request, since the core may already have taken it and begun
  // the change. The cut change runs to its end and is answered after the reset, and RATE writes
  // get ERROR until then. Only a reset of both sides clears the request, which gives it its
  // value at power-up.
  hsb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_ack (
    .clk (clk),
    .d   (rate_ack),
    .q   (rate_ack_seen)
  );

  logic rate_write;
  logic rate_busy;
  logic rate_done;

  assign rate_write = write_pending_q & (write_register_q == REG_RATE);
  assign rate_busy = rate_request | rate_go_q | rate_ack_seen | f_status[1];
  assign rate_done = rate_busy_q & ~rate_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_q <= 1'b0;
      rate_go_q <= 1'b0;
      rate_busy_q <= 1'b0;
    end else begin
      rate_go_q <= rate_write;
      rate_busy_q <= rate_busy;
      if (rate_write) begin
        rate_q <= ahb_hwdata[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!core_running) begin
        rate_request <= 1'b0;
      end
    end else if (rate_go_q) begin
      rate_request <= 1'b1;
    end else if (rate_ack_seen) begin
      rate_request <= 1'b0;
    end
  end

  assign rate_target = rate_q;

  // REGISTER VALUES AFTER THIS EDGE
  // Reads take these, so a read right behind a write returns the written value.
  logic rate_next;
  logic [5:0] events_set;
  logic [5:0] events_next;
  logic [5:0] irq_enable_next;
  logic [4:0] status_next;

  assign rate_next = rate_write ? ahb_hwdata[0] : rate_q;
  assign events_set = {f_event[3], f_event[2], axi_error, f_event[1], f_event[0], rate_done};
  assign events_next = (events_q & ~((write_pending_q & (write_register_q == REG_EVENTS)) ? ahb_hwdata[5:0] : 6'd0)) | events_set;
  assign irq_enable_next = (write_pending_q & (write_register_q == REG_IRQ_EN)) ? ahb_hwdata[5:0] : irq_enable_q;
  assign status_next = {fabric_ready, f_status[3], f_status[2], rate_busy | rate_write, f_status[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= 6'd0;
      irq_enable_q <= 6'd0;
      irq <= 1'b0;
    end else begin
      events_q <= events_next;
      irq_enable_q <= irq_enable_next;
      irq <= |(events_next & irq_enable_next);
    end
  end

  // ADDRESS PHASE DECODE
  logic transfer;
  logic core_space;
  logic fabric_mapped;
  logic read_only;
  logic refused;
  logic [31:0] read_value;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign core_space = ahb_haddr[11:8] != 4'd0;
  assign fabric_mapped = (ahb_haddr[7:5] == 3'd0) & (ahb_haddr[4:2] <= REG_NPROC);
  assign read_only = (ahb_haddr[4:2] == REG_ID) | (ahb_haddr[4:2] == REG_STATUS) | (ahb_haddr[4:2] == REG_NPROC);

  assign refused = (ahb_hsize != 3'd2)
                 | (ahb_haddr[1:0] != 2'd0)
                 | (~core_space & ~fabric_mapped)
                 | (~core_space & ahb_hwrite & read_only)
                 | (~core_space & ahb_hwrite & (ahb_haddr[4:2] == REG_RATE) & (rate_busy | rate_write))
                 | (core_space & ~f_status[2]);

  always_comb begin
    case (ahb_haddr[4:2])
      REG_ID: read_value = BLOCK_ID;
      REG_RATE: read_value = {31'd0, rate_next};
      REG_STATUS: read_value = {27'd0, status_next};
      REG_EVENTS: read_value = {26'd0, events_next};
      REG_IRQ_EN: read_value = {26'd0, irq_enable_next};
      default: read_value = 32'(NUM_PROCESSES);
    endcase
  end

  // BUS RESPONSE
  // An ERROR takes two cycles: hreadyout low with hresp high, then both high. A core access holds
  // hreadyout low until the bridge is idle and has then answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      write_pending_q <= 1'b0;
      write_register_q <= 3'd0;
      core_pending_q <= 1'b0;
      error_second_q <= 1'b0;
      f_req <= 1'b0;
    end else begin
      write_pending_q <= 1'b0;
      error_second_q <= 1'b0;
      core_pending_q <= 1'b0;
      if (error_second_q) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else if (core_pending_q) begin
        if (f_idle) begin
          f_req <= 1'b1;
        end else begin
          core_pending_q <= 1'b1;
        end
      end else if (f_req) begin
        if (f_done) begin
          f_req <= 1'b0;
          ahb_hreadyout <= ~f_error;
          ahb_hresp <= f_error;
          error_second_q <= f_error;
          ahb_hrdata <= f_rdata;
        end
      end else if (transfer) begin
        if (refused) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
          error_second_q <= 1'b1;
        end else if (core_space) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b0;
          core_pending_q <= 1'b1;
        end else begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          write_pending_q <= ahb_hwrite;
          write_register_q <= ahb_haddr[4:2];
          ahb_hrdata <= read_value;
        end
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end
  end

  // CORE ACCESS WORDS
  // The core loads f_write, f_addr and f_wdata on its synchronized request, which a fabric reset
  // does not clear. So they keep no reset and change only while the bridge is idle, and an access
  // cut by a fabric reset reaches the core whole or not at all. The address phase waits in
  // access_write_q and access_addr_q, and the write data stays on ahb_hwdata in the wait states.
  always_ff @(posedge clk) begin
    if (rst_n && !error_second_q) begin
      if (core_pending_q) begin
        if (f_idle) begin
          f_write <= access_write_q;
          f_addr <= access_addr_q;
          f_wdata <= ahb_hwdata;
        end
      end else if (!f_req && transfer && !refused && core_space) begin
        access_write_q <= ahb_hwrite;
        access_addr_q <= ahb_haddr;
      end
    end
  end

endmodule
