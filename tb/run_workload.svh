// Run workload: the sustained pen workload, throughput and report latency

task automatic run_workload();
  int first_rise;
  longint interval;
  longint latency;
  real mean_interval;
  longint worst_latency;

  load_case("workload");
  start_case(32'h1 << IRQ_REPORT | 32'h1 << IRQ_ABORT);
  first_rise = irq_rises;
  stream(0, stream_words);

  for (int w = 0; w < expected_windows; w++)
    take_window(w, "workload");
  wait (!u_afe.running);
  cycles(64);
  counters_expect(expected_windows, 0, 0, 0, "workload");

  // The interrupt is raised once the report's last word is in the FIFO, so
  // its rising edge is the end of the report write. The latency changes as
  // the pen lands, so the throughput is taken as the mean interval from
  // window 2 on, where the pen is at contact.
  worst_latency = 0;
  for (int w = 0; w < expected_windows; w++) begin
    latency = irq_rise_cycle[(first_rise + w) % IRQ_MAX] - window_end_cycle[w];
    if (latency > worst_latency)
      worst_latency = latency;
    interval = w > 0 ? irq_rise_cycle[(first_rise + w) % IRQ_MAX] - irq_rise_cycle[(first_rise + w - 1) % IRQ_MAX] : 0;
    note($sformatf("workload window %0d: report latency %0d cycles, %0d cycles after the report before", w, latency, interval));
  end
  mean_interval = real'(irq_rise_cycle[(first_rise + expected_windows - 1) % IRQ_MAX] - irq_rise_cycle[(first_rise + 2) % IRQ_MAX]) / real'(expected_windows - 3);
  check(irq_rises - first_rise == expected_windows, $sformatf("workload: %0d interrupts for %0d windows", irq_rises - first_rise, expected_windows));
  check(mean_interval > 0.0 && mean_interval <= real'(WINDOW_CYCLES), $sformatf("workload: %0.1f cycles between reports, limit %0d", mean_interval, WINDOW_CYCLES));
  check(worst_latency > 0 && worst_latency <= 2048, $sformatf("workload: report latency %0d cycles, limit 2048", worst_latency));
  $display("FIGURE cycles_per_solution %0.1f", mean_interval);
  $display("FIGURE report_latency_cycles %0d", worst_latency);
endtask
