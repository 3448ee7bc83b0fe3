module hsb_hit_window;

  hsb_tb hsb_tb ();

  real margin_cycles = 20.0;

  // HIT BEATS OF THE BENCH'S WINDOW
  bit     window_seen = 1'b0;
  longint first_seq = 0;
  longint last_seq = -1;

  initial begin
    real value;
    if ($value$plusargs("margin_cycles=%f", value)) margin_cycles = value;
    wait (hsb_tb.measure_on);
    first_seq = hsb_tb.measure_first_seq;
    last_seq = hsb_tb.measure_last_seq;
    window_seen = 1'b1;
  end

  // DEMATCHER PORT
  // The bench counts a beat in the time step of the edge that takes it.
  real    dm_first_ns = -1.0;
  real    dm_last_ns = -1.0;
  longint dm_hits = 0;

  always @(hsb_tb.dm_accepted) begin
    longint seq;
    seq = hsb_ref_model::model.accepted_count - 1;
    if (window_seen && seq >= first_seq && seq <= last_seq) begin
      if (seq == first_seq) dm_first_ns = $realtime;
      if (seq == last_seq) dm_last_ns = $realtime;
      dm_hits++;
    end
  end

  // DECODER PORT
  real    dec_first_ns = -1.0;
  real    dec_last_ns = -1.0;
  longint dec_hits = 0;

  initial begin
    wait (hsb_tb.measure_on);
    @(negedge hsb_tb.measure_on);
    dec_first_ns = hsb_tb.measure_first_time;
    dec_last_ns = hsb_tb.measure_last_time;
    dec_hits = hsb_tb.measure_count;
  end

  // AXI TRAFFIC
  // The memory model counts inside a task, where Verilator raises no event on
  // the counters, so they are read at each falling edge and dated to the
  // rising edge before it.
  real fab_edge_ns = 0.0;
  int  ar_seen = 0;
  int  r_seen = 0;
  int  aw_seen = 0;
  real ar_last_ns = -1.0;
  real r_last_ns = -1.0;
  real aw_last_ns = -1.0;

  always @(posedge hsb_tb.fab_clk) fab_edge_ns = $realtime;

  always @(negedge hsb_tb.fab_clk) begin
    if (hsb_tb.memory.ar_count != ar_seen) ar_last_ns = fab_edge_ns;
    if (hsb_tb.memory.r_beats != r_seen) r_last_ns = fab_edge_ns;
    if (hsb_tb.memory.aw_count != aw_seen) aw_last_ns = fab_edge_ns;
    ar_seen = hsb_tb.memory.ar_count;
    r_seen = hsb_tb.memory.r_beats;
    aw_seen = hsb_tb.memory.aw_count;
  end

  // RESULT
  function automatic int cycles_between(real from_ns, real to_ns);
    return int'(longint'((to_ns - from_ns) * 1000.0) / longint'(hsb_tb.hi_edge_period * 1000.0)) + 1;
  endfunction

  final begin
    real steady_from;
    real steady_to;
    real window_from;
    real window_to;
    int  dm_cycles;
    int  dec_cycles;
    bit  found;

    $display("HIT run_end_ns %.3f", $realtime);
    $display("HIT core_period_ns %.6f", hsb_tb.hi_edge_period);
    $display("HIT beats %0d seq %0d to %0d", last_seq - first_seq + 1, first_seq, last_seq);
    $display("HIT dm_first_ns %.3f", dm_first_ns);
    $display("HIT dm_last_ns %.3f", dm_last_ns);
    $display("HIT dec_first_ns %.3f", dec_first_ns);
    $display("HIT dec_last_ns %.3f", dec_last_ns);
    $display("HIT axi_last_ar_ns %.3f", ar_last_ns);
    $display("HIT axi_last_r_ns %.3f", r_last_ns);
    $display("HIT axi_last_aw_ns %.3f", aw_last_ns);
    $display("HIT axi_reads %0d r_beats %0d writes %0d", ar_seen, r_seen, aw_seen);

    found = window_seen && dm_first_ns >= 0.0 && dm_last_ns >= 0.0 && dec_first_ns >= 0.0 && dec_last_ns >= 0.0;
    if (!found) begin
      $display("FAIL hit_window: the run left the hit beats unseen at one of the ports");
    end else begin
      dm_cycles = cycles_between(dm_first_ns, dm_last_ns);
      dec_cycles = cycles_between(dec_first_ns, dec_last_ns);
      $display("HIT dm_beats %0d in %0d core cycles", dm_hits, dm_cycles);
      $display("HIT dec_beats %0d in %0d core cycles", dec_hits, dec_cycles);

      // Both ports carry a hit beat in every cycle from the first departure to the last acceptance.
      steady_from = dec_first_ns;
      steady_to = dm_last_ns;
      window_from = $ceil(steady_from + margin_cycles * hsb_tb.hi_edge_period);
      window_to = $floor(steady_to - margin_cycles * hsb_tb.hi_edge_period);
      $display("HIT phase_ns %.3f %.3f", dm_first_ns, dec_last_ns);
      $display("HIT steady_ns %.3f %.3f", steady_from, steady_to);
      $display("HIT window_ns %0.0f %0.0f", window_from, window_to);

      if (dm_hits != last_seq - first_seq + 1 || dm_cycles != dm_hits)
        $display("FAIL hit_window: %0d hit beats at dm_ in %0d cycles", dm_hits, dm_cycles);
      else if (dec_hits != last_seq - first_seq + 1 || dec_cycles != dec_hits)
        $display("FAIL hit_window: %0d hit beats at dec_ in %0d cycles", dec_hits, dec_cycles);
      else if (r_last_ns >= window_from || ar_last_ns >= window_from || aw_last_ns >= window_from)
        $display("FAIL hit_window: AXI traffic at or after %0.0f ns", window_from);
      else if (window_to <= window_from)
        $display("FAIL hit_window: no window is left inside the margins");
      else
        $display("PASS hit_window");
    end
  end

endmodule
