// Run background: a tip-carrier background step without a pen is learned again

task automatic run_background();
  int found_windows;

  load_case("background");
  start_case(32'h1 << IRQ_REPORT | 32'h1 << IRQ_ABORT);
  stream(0, stream_words);

  found_windows = 0;
  for (int w = 0; w < expected_windows; w++) begin
    take_window(w, "background");
    found_windows += int'(report[0][FLAG_TIP_X]);
  end

  // The step is found as a tip on X alone, which must not hold the counts
  // at 0, so the lines are learned again after 15 windows.
  check(found_windows > 0 && found_windows <= 15, $sformatf("background: the tip was found in %0d windows, expected 1 to 15", found_windows));
  check(!report[0][FLAG_TIP_X], $sformatf("background: the last report still finds the tip (word 0 0x%08h)", report[0]));
  wait (!u_afe.running);
  cycles(64);
  counters_expect(expected_windows, 0, 0, 0, "background");
endtask
