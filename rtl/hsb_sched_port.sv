// Scheduler messages: deadlines, prefetch hints and process release.
module hsb_sched_port
  import hsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // scheduler port
  input  logic                        sch_valid,
  output logic                        sch_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 sch_data,        // [22:17] are unused
  /* verilator lint_on UNUSEDSIGNAL */

  // admission
  input  logic                        hold_ports,
  input  logic                        core_init_done,

  // process table
  output logic                        deadline_valid,
  output logic [PROCESS_BITS-1:0]     deadline_process,
  output logic [DEADLINE_BITS-1:0]    deadline_value,
  output logic                        release_valid,
  output logic [PROCESS_BITS-1:0]     release_process,
  output logic [PROCESS_BITS-1:0]     lookup_process,
  input  logic [LINE_BITS-1:0]        lookup_base,
  input  logic                        lookup_grant,

  // prefetch to the line engine
  output logic                        prefetch_valid,
  output logic [LINE_BITS-1:0]        prefetch_line,
  output logic [PROCESS_BITS-1:0]     prefetch_process,
  input  logic                        prefetch_done,

  // release walk
  output logic                        release_pending, // holds dm_ready low
  output logic                        release_taken,   // a RELEASE at this edge
  input  logic                        front_empty,
  input  logic                        walk_ready,
  output logic                        walk_start,
  input  logic                        walk_done,
  output logic                        release_busy,
  output logic                        release_done,

  // events
  input  logic                        beat_illegal,
  output logic                        illegal_op,
  output logic                        illegal_process,
  output logic                        idle
);

  localparam logic [1:0] OP_DEADLINE = 2'd0;
  localparam logic [1:0] OP_PREFETCH = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;

  logic                       message_valid;
  logic                       message_new;     // taken at the last edge
  logic [1:0]                 op;
  logic [PROCESS_BITS-1:0]    message_process;
  logic [16:0]                payload;
  logic                       legal;
  logic                       is_deadline;
  logic                       is_prefetch;
  logic                       is_release;
  logic                       is_dropped;
  logic                       prefetch_load;
  logic [LINE_BITS-1:0]       prefetch_base;
  logic [16:0]                prefetch_index;
  logic                       walking;
  logic                       walk_end;
  logic                       message_done;
  logic                       ready_next;
  logic                       ready_q;

  // MESSAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      message_new <= 1'b0;
    end else begin
      message_valid <= (message_valid & !message_done) | (sch_valid & sch_ready);
      message_new <= sch_valid & sch_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (sch_ready) begin
      op <= sch_data[31:30];
      message_process <= sch_data[29:23];
      payload <= sch_data[16:0];
    end
  end

  // DECODE
  assign legal = message_process < PROCESS_BITS'(NUM_PROCESSES);
  assign is_deadline = message_valid && legal && (op == OP_DEADLINE);
  assign is_prefetch = message_valid && legal && (op == OP_PREFETCH);
  assign is_release = message_valid && legal && (op == OP_RELEASE);
  assign is_dropped = message_valid && (!legal || (op == 2'd3));

  assign deadline_valid = is_deadline;
  assign deadline_process = message_process;
  assign deadline_value = payload[DEADLINE_BITS-1:0];

  // PREFETCH
  // The table answers for the process of the last cycle, so a new message
  // waits one cycle for its base.
  assign lookup_process = message_process;
  assign prefetch_load = is_prefetch && !message_new && lookup_grant && (!prefetch_valid || prefetch_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
    end else begin
      prefetch_valid <= (prefetch_valid & !prefetch_done) | prefetch_load;
    end
  end

  // The base is registered before the add, which would not fit behind the
  // shared read port in one cycle.
  always_ff @(posedge clk) begin
    if (prefetch_load) begin
      prefetch_base <= lookup_base;
      prefetch_index <= payload;
      prefetch_process <= message_process;
    end
  end

  assign prefetch_line = prefetch_base + LINE_BITS'(prefetch_index);

  // RELEASE
  // The walk starts once the front end has drained and every prefetch sent
  // before the release has reached the line engine, so that an MSHR of the
  // process is already there to be marked.
  assign release_pending = is_release;
  assign release_taken = sch_valid && sch_ready && (sch_data[31:30] == OP_RELEASE);
  assign walk_start = is_release && !walking && front_empty && walk_ready && !prefetch_valid;
  assign walk_end = walking && walk_done;
  assign release_valid = walk_start;
  assign release_process = message_process;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      release_busy <= 1'b0;
      release_done <= 1'b0;
    end else begin
      walking <= (walking & !walk_done) | walk_start;
      release_busy <= is_release & !walk_end;
      release_done <= walk_end;
    end
  end

  // COMPLETION
  assign message_done = is_deadline | prefetch_load | walk_end | is_dropped;

  // A message taken in this cycle fills the register, so the port offers
  // at most every other cycle.
  assign ready_next = core_init_done && !hold_ports && !sch_ready
                    && (!message_valid || message_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // The synchronized reset asserts at once, so the port closes when core_rst_n falls.
  assign sch_ready = ready_q & rst_n;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      illegal_op <= 1'b0;
      illegal_process <= 1'b0;
    end else begin
      illegal_op <= message_valid && (op == 2'd3);
      illegal_process <= (message_valid && !legal) || beat_illegal;
    end
  end

  assign idle = !message_valid && !prefetch_valid;

endmodule
