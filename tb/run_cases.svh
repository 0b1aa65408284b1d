// Run cases: the approach case from reset, with reports read across the next report write

// Reports from window 1 on are read late, while the next report is written.
// The SCK edge that pops the fifth word of the burst is placed a few cycles
// before that report's interrupt, so the fetch of the next head word meets
// the report writer. The noise floors of a window are read at its interrupt,
// before the late read of the report before it.
task automatic run_case_with_collisions(input string what);
  logic [31:0] status;
  longint due;
  longint pop_at;
  real start_ns;
  int offsets [4];

  offsets = '{-16, -13, -10, -7};
  start_case(32'h1 << IRQ_REPORT);
  stream(0, stream_words);

  take_window(0, what);
  wait_irq(3 * WINDOW_CYCLES, $sformatf("%s window 1", what), status);
  check_noise(1, what);
  for (int w = 1; w < expected_windows; w++) begin
    if (w + 1 < expected_windows) begin
      due = irq_rise_cycle[(irq_rises - 1) % IRQ_MAX] + WINDOW_CYCLES;
      pop_at = due + offsets[(w - 1) % 4];
      start_ns = cycle_time(pop_at) + period_ns / 4.0 - u_spi.edge_offset_ns(9 + 32 * 4);
      #(start_ns - $realtime);
      read_report();
      compare_exact(w, 8'h00, $sformatf("%s, read across the next report write (pop at %0d cycles)", what, offsets[(w - 1) % 4]));
      wait_irq(3 * WINDOW_CYCLES, $sformatf("%s window %0d", what, w + 1), status);
      check(status[IRQ_REPORT], $sformatf("%s: interrupt without a report", what));
      check_noise(w + 1, what);
    end else begin
      read_report();
      compare_exact(w, 8'h00, what);
    end
  end
  wait (!u_afe.running);
  cycles(64);
  counters_expect(expected_windows, 0, 0, 0, what);
endtask

task automatic run_cases();
  load_case("approach");
  run_case_with_collisions("approach");
endtask
