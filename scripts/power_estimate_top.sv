// The workload testbench with an activity dump of its dut inside a time window.
module power_estimate_top;

  hsb_tb bench ();

  // WINDOW
  // A negative end means the end of the run. The dump goes on after the
  // window, because Verilator ignores $dumpoff, and is cut there afterwards.
  real from_ns = 0.0;
  real to_ns = -1.0;
  string dump_file = "activity.vcd";
  bit dumping = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("from_ns=%f", value)) from_ns = value;
    if ($value$plusargs("to_ns=%f", value)) to_ns = value;
    if ($value$plusargs("dump_file=%s", dump_file)) begin end
    if (from_ns > 0.0) #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    dumping = 1'b1;
    $display("POWER WINDOW START %0.3f ns", $realtime);
    if (to_ns >= 0.0) begin
      #(to_ns - from_ns);
      dumping = 1'b0;
      $display("POWER WINDOW END %0.3f ns", $realtime);
    end
  end

  final begin
    if (dumping) $display("POWER WINDOW END %0.3f ns", $realtime);
    $display("POWER RUN END %0.3f ns", $realtime);
  end

endmodule
