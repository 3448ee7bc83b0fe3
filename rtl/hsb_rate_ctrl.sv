// Core side of a rate change: drain, move the clock switch, wait for the neighbours, reopen the ports.
module hsb_rate_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic rate_request,    // fabric level, held until rate_ack
  input  logic rate_target,     // fabric RATE register
  input  logic core_drained,
  input  logic core_init_done,
  input  logic dm_rate,
  input  logic sch_rate,
  input  logic dec_rate,
  input  logic lo_active,
  output logic hold_ports,
  output logic hold_out,
  output logic select_lo,
  output logic core_rate,
  output logic rate_ack,
  output logic rate_busy,
  output logic rate_current,
  output logic ports_open
);

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    DRAIN,
    SWITCH,
    NEIGHBOURS
  } state_t;

  state_t state_q;
  logic [1:0] drain_wait_q;
  logic requested_q;
  logic request_seen;
  logic target_seen;
  logic dm_rate_seen;
  logic sch_rate_seen;
  logic dec_rate_seen;
  logic switch_settled;
  logic neighbours_match;
  logic new_request;
  logic returning;

  // INPUT SYNCHRONIZERS
  hsb_sync #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   ({rate_request, rate_target, dm_rate, sch_rate, dec_rate}),
    .q   ({request_seen, target_seen, dm_rate_seen, sch_rate_seen, dec_rate_seen})
  );

  assign switch_settled = lo_active == select_lo;
  assign neighbours_match = (dm_rate_seen == core_rate) & (sch_rate_seen == core_rate) & (dec_rate_seen == core_rate);
  assign new_request = request_seen & ~rate_ack;

  // RATE AND SWITCH REQUEST
  // A reset returns core_rate to 0 as a change back to clk_hi does, on an edge of clk_lo. If
  // core_rate has risen and the switch has not yet reached clk_lo, the move to clk_lo is finished
  // first, also past the end of a short reset.
  assign returning = !rst_n || (state_q == INIT);

  always_ff @(posedge clk) begin
    if (returning) begin
      if (core_rate && !lo_active) begin
        select_lo <= 1'b1;
      end else begin
        core_rate <= 1'b0;
        select_lo <= 1'b0;
      end
    end else if ((state_q == DRAIN) && (drain_wait_q == 2'd3) && core_drained) begin
      core_rate <= target_seen;
      select_lo <= target_seen;
    end
  end

  // SEQUENCE
  // After a reset the switch first returns to clk_hi. A RATE of 1 then starts a change of its own,
  // with no acknowledge, unless a fabric request is already waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= INIT;
      drain_wait_q <= 2'd0;
      requested_q <= 1'b0;
      hold_ports <= 1'b1;
      hold_out <= 1'b1;
      rate_ack <= 1'b0;
      rate_busy <= 1'b0;
      ports_open <= 1'b0;
    end else begin
      case (state_q)
        INIT: begin
          if (core_init_done & switch_settled & ~core_rate) begin
            if (new_request | target_seen) begin
              state_q <= DRAIN;
              drain_wait_q <= 2'd0;
              requested_q <= new_request;
              rate_busy <= 1'b1;
            end else begin
              state_q <= NEIGHBOURS;
            end
          end
        end

        IDLE: begin
          if (new_request) begin
            state_q <= DRAIN;
            drain_wait_q <= 2'd0;
            requested_q <= 1'b1;
            hold_ports <= 1'b1;
            rate_busy <= 1'b1;
          end else if (rate_ack & ~request_seen) begin
            rate_ack <= 1'b0;
          end
        end

        // The front end registers dm_ready, so a beat can still be taken in the cycle after
        // hold_ports rises. core_drained is trusted only from the third cycle on.
        DRAIN: begin
          if (drain_wait_q != 2'd3) begin
            drain_wait_q <= drain_wait_q + 2'd1;
          end else if (core_drained) begin
            state_q <= SWITCH;
            hold_out <= 1'b1;
          end
        end

        SWITCH: begin
          if (switch_settled) begin
            state_q <= NEIGHBOURS;
          end
        end

        // NEIGHBOURS
        default: begin
          if (neighbours_match) begin
            state_q <= IDLE;
            hold_ports <= 1'b0;
            hold_out <= 1'b0;
            ports_open <= 1'b1;
            rate_busy <= 1'b0;
            rate_ack <= requested_q;
            requested_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign rate_current = lo_active;

endmodule
