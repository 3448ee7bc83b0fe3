// Clock crossing for core register accesses, core status levels and core event pulses.
module hsb_cfg_bridge (
  // Fabric side
  input  logic        f_clk,
  input  logic        f_rst_n,
  input  logic        f_req,        // level, held with its address and data until f_done
  input  logic        f_write,
  input  logic [11:0] f_addr,
  input  logic [31:0] f_wdata,
  output logic        f_idle,       // no handshake open, so new access words may be loaded
  output logic        f_core_running, // the core's reset, synchronized to f_clk: high once it has ended
  output logic        f_done,
  output logic [31:0] f_rdata,
  output logic        f_error,
  output logic [3:0]  f_status,
  output logic [3:0]  f_event,

  // Core side
  input  logic        c_clk,
  input  logic        c_rst_n,
  output logic        c_valid,
  output logic        c_write,
  output logic [11:0] c_addr,
  output logic [31:0] c_wdata,
  input  logic        c_ack,
  input  logic [31:0] c_rdata,
  input  logic        c_error,
  input  logic [3:0]  c_status,     // {release_busy, core_ready, rate_busy, rate_current}
  input  logic [3:0]  c_event       // {release_done, fabric_lost, illegal_op, illegal_process}
);

  // ACCESS HANDSHAKE, FABRIC SIDE
  // Four-phase: request up, acknowledge up, request down, acknowledge down. A fabric reset does
  // not clear the request, since the core side may still load the access or answer it. The cut
  // access is finished with an answer that no transfer takes, and the next one waits for f_idle.
  // Only a reset of both sides clears the request, which gives it its value at power-up.
  logic request_q;
  logic ack_on_fabric;
  logic core_running;
  logic [31:0] rdata_hold_q;
  logic error_hold_q;

  assign f_idle = ~request_q & ~ack_on_fabric;
  assign f_core_running = core_running;

  always_ff @(posedge f_clk) begin
    if (!f_rst_n && !core_running) begin
      request_q <= 1'b0;
    end else if (request_q & ack_on_fabric) begin
      request_q <= 1'b0;
    end else if (f_req & ~ack_on_fabric & ~f_done) begin
      request_q <= 1'b1;
    end
  end

  always_ff @(posedge f_clk) begin
    if (!f_rst_n) begin
      f_done <= 1'b0;
      f_rdata <= 32'd0;
      f_error <= 1'b0;
    end else begin
      f_done <= request_q & ack_on_fabric;
      if (request_q & ack_on_fabric) begin
        f_rdata <= rdata_hold_q;
        f_error <= error_hold_q;
      end
    end
  end

  hsb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_core_reset (
    .clk (f_clk),
    .d   (c_rst_n),
    .q   (core_running)
  );

  // ACCESS HANDSHAKE, CORE SIDE
  // The read data and error are held through a core reset. A fabric side that has already seen
  // the acknowledge may take them while the reset is on, and they must not change under it.
  logic request_on_core;
  logic ack_q;
  logic waiting_q;
  logic core_ready;

  assign core_ready = c_status[2];

  always_ff @(posedge c_clk) begin
    if (!c_rst_n) begin
      ack_q <= 1'b0;
      waiting_q <= 1'b0;
      c_valid <= 1'b0;
      c_write <= 1'b0;
      c_addr <= 12'd0;
      c_wdata <= 32'd0;
    end else begin
      c_valid <= 1'b0;
      if (request_on_core & ~ack_q & ~waiting_q) begin
        c_write <= f_write;
        c_addr <= f_addr;
        c_wdata <= f_wdata;
        if (core_ready) begin
          c_valid <= 1'b1;
          waiting_q <= 1'b1;
        end else begin
          ack_q <= 1'b1;
          rdata_hold_q <= 32'd0;
          error_hold_q <= 1'b1;
        end
      end else if (waiting_q & c_ack) begin
        waiting_q <= 1'b0;
        ack_q <= 1'b1;
        rdata_hold_q <= c_rdata;
        error_hold_q <= c_error;
      end else if (ack_q & ~request_on_core) begin
        ack_q <= 1'b0;
      end
    end
  end

  hsb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_request (
    .clk (c_clk),
    .d   (request_q),
    .q   (request_on_core)
  );

  hsb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_ack (
    .clk (f_clk),
    .d   (ack_q),
    .q   (ack_on_fabric)
  );

  // STATUS LEVELS
  hsb_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_sync_status (
    .clk (f_clk),
    .d   (c_status),
    .q   (f_status)
  );

  // EVENTS
  // Each event bit has its own four-phase handshake. An event that arrives while the previous one
  // is still being handed over waits in event_pending_q, so none is lost after a W1C on the fabric.
  logic [3:0] event_request_q;
  logic [3:0] event_pending_q;
  logic [3:0] event_start;
  logic [3:0] event_on_fabric;
  logic [3:0] event_seen_q;
  logic [3:0] event_ack_on_core;

  assign event_start = ~event_request_q & ~event_ack_on_core & (event_pending_q | c_event);

  always_ff @(posedge c_clk) begin
    if (!c_rst_n) begin
      event_request_q <= 4'd0;
      event_pending_q <= 4'd0;
    end else begin
      event_request_q <= event_start | (event_request_q & ~event_ack_on_core);
      event_pending_q <= (event_pending_q | c_event) & ~event_start;
    end
  end

  hsb_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_sync_event (
    .clk (f_clk),
    .d   (event_request_q),
    .q   (event_on_fabric)
  );

  always_ff @(posedge f_clk) begin
    if (!f_rst_n) begin
      event_seen_q <= 4'd0;
      f_event <= 4'd0;
    end else begin
      event_seen_q <= event_on_fabric;
      f_event <= event_on_fabric & ~event_seen_q;
    end
  end

  hsb_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_sync_event_ack (
    .clk (c_clk),
    .d   (event_seen_q),
    .q   (event_ack_on_core)
  );

endmodule
