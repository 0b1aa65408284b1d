// Run afe: faults on the AFE bus, and a full report FIFO

// How a held report is checked once the FIFO is read
localparam int KIND_HEADER = 0;
localparam int KIND_FAST = 1;
localparam int KIND_NEAR = 2;

int plan_window [0:63];
int plan_kind [0:63];
int reports_seen;

// The model's window that a chip window plays while the stream loops back to
// window 1 at its end
function automatic int looped_window(input int window);
  return window < expected_windows ? window : 1 + (window - 1) % (expected_windows - 1);
endfunction

// Wait for interrupts up to the next report, which stays in the FIFO.
// Returns what else was seen on the way.
task automatic afe_next_report(input string what, output logic [31:0] seen);
  logic [31:0] status;
  seen = '0;
  status = '0;
  while (!status[IRQ_REPORT] && !status[IRQ_DROPPED] && errors == 0) begin
    wait_irq(2 * WINDOW_CYCLES, what, status);
    seen |= status;
  end
  if (status[IRQ_REPORT])
    reports_seen++;
endtask

// The fault has been armed. The window it falls in must abort, and the next
// report must come from the window that restarts at the model's window
// restart, with no report in between. Each fault lies 48 sweeps or more into
// the window after the last recovery, which leaves time to read IRQ_STATUS.
task automatic afe_fault(input int restart, input string what);
  logic [31:0] seen;
  logic [31:0] status;
  wait_irq(2 * WINDOW_CYCLES, {what, ", abort"}, status);
  check(status == 32'h1 << IRQ_ABORT, $sformatf("%s: IRQ_STATUS 0x%02h, expected window abort alone", what, status));
  afe_next_report({what, ", recovery"}, seen);
  check(seen == 32'h1 << IRQ_REPORT, $sformatf("%s: IRQ_STATUS 0x%02h on the way to the recovery report", what, seen));
  plan_window[reports_seen - 1] = restart;
  plan_kind[reports_seen - 1] = KIND_NEAR;
  note($sformatf("%s: held report %0d restarted at the model's window %0d", what, reports_seen - 1, restart));
endtask

// The stream is not read until the report FIFO is full, so its 32 reports
// collect the windows of every part below, and the 33rd is dropped. Held
// reports with no skip before their end must be the model's bit for bit,
// others near the model's window of the same sweeps.
task automatic run_afe();
  logic [31:0] seen;
  logic [31:0] skip_total;
  logic [31:0] got;
  int skips_before;
  int fault;
  int last_checked;

  load_case("workload");
  check(expected_windows == 6, "afe: the workload case must hold six windows");
  start_case(32'h1 << IRQ_REPORT | 32'h1 << IRQ_ABORT | 32'h1 << IRQ_DROPPED | 32'h1 << IRQ_SKIP);
  foreach (plan_kind[r])
    plan_kind[r] = KIND_HEADER;
  reports_seen = 0;

  // afe_clk 200 ppm fast for eight windows: sweeps are skipped, and no window
  // is lost
  u_afe.ppm = 200.0;
  u_afe.wrap_at = stream_words;
  u_afe.wrap_to = WINDOW_WORDS;
  stream(0, 64 * WINDOW_WORDS);
  for (int r = 0; r < 8; r++) begin
    afe_next_report($sformatf("fast afe_clk, window %0d", r), seen);
    check(!seen[IRQ_ABORT] && !seen[IRQ_DROPPED], $sformatf("fast afe_clk, window %0d: IRQ_STATUS 0x%02h", r, seen));
    plan_window[r] = looped_window(r);
    plan_kind[r] = KIND_FAST;
  end
  reg_read(REG_SKIP_COUNT, skip_total);
  check(skip_total >= 1, "fast afe_clk: no sweep was skipped in eight windows");
  reg_expect(REG_WINDOW_COUNT, 8, 32'hFFFF_FFFF, "fast afe_clk: WINDOW_COUNT after eight reports");
  note($sformatf("fast afe_clk: %0d sweeps skipped in eight windows", skip_total));
  u_afe.ppm = 0.0;
  reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_REPORT | 32'h1 << IRQ_ABORT | 32'h1 << IRQ_DROPPED);

  // afe_clk stops for 1 us two sweeps on, in the window that has just
  // started. The stream goes on at window 1, which realigns it with the
  // model's windows.
  fault = u_afe.position / SWEEP_WORDS + 2;
  u_afe.wrap_at = -1;
  u_afe.pause_at = fault * SWEEP_WORDS + 30;
  u_afe.pause_ns = 1000.0;
  u_afe.jump_at = (fault + 1) * SWEEP_WORDS;
  u_afe.jump_to = WINDOW_WORDS;
  afe_fault(1, "afe_clk stopped");

  // Wrong frame in the last sweep of window 2: the AFE restarts a sweep at
  // line 20, and that frame starts a new window.
  fault = 3 * SWEEPS_PER_WINDOW - 1;
  u_afe.jump_at = fault * SWEEP_WORDS + 20;
  u_afe.jump_to = 3 * WINDOW_WORDS;
  afe_fault(3, "wrong frame in the last sweep");

  // Overflow: 40 words at twice the word rate in the middle of a sweep of
  // window 4. The FIFO fills and words are dropped up to the next frame.
  fault = 4 * SWEEPS_PER_WINDOW + 48;
  u_afe.burst_period_ns = period_ns;
  u_afe.burst_from = fault * SWEEP_WORDS + 20;
  u_afe.burst_to = fault * SWEEP_WORDS + 60;
  u_afe.jump_at = (fault + 1) * SWEEP_WORDS;
  u_afe.jump_to = 2 * WINDOW_WORDS;
  afe_fault(2, "FIFO overflow");
  u_afe.burst_from = -1;

  // Missing frame on line 0 of a sweep of window 3. The recovery window is
  // the stream's last, and the stream then loops back to window 1.
  fault = 3 * SWEEPS_PER_WINDOW + 48;
  u_afe.unframe_at = fault * SWEEP_WORDS;
  u_afe.jump_at = (fault + 1) * SWEEP_WORDS;
  u_afe.jump_to = 5 * WINDOW_WORDS;
  u_afe.wrap_at = stream_words;
  u_afe.wrap_to = WINDOW_WORDS;
  afe_fault(5, "missing frame");
  last_checked = reports_seen;

  // Windows then follow the model's again until a report finds the FIFO full
  for (int r = reports_seen; r < 64; r++) begin
    plan_window[r] = 1 + (r - reports_seen) % (expected_windows - 1);
    plan_kind[r] = KIND_NEAR;
  end
  seen = '0;
  while (!seen[IRQ_DROPPED] && errors == 0)
    afe_next_report("filling the report FIFO", seen);
  check(reports_seen == FIFO_REPORTS && seen == 32'h1 << IRQ_DROPPED, $sformatf("full FIFO: report dropped after %0d reports, IRQ_STATUS 0x%02h", reports_seen, seen));
  reg_expect(REG_WINDOW_COUNT, FIFO_REPORTS + 1, 32'hFFFF_FFFF, "full FIFO: WINDOW_COUNT");
  reg_expect(REG_ABORT_COUNT, 4, 32'hFFFF_FFFF, "full FIFO: ABORT_COUNT after the four faults");
  reg_expect(REG_DROP_COUNT, 1, 32'hFFFF_FFFF, "full FIFO: DROP_COUNT");
  reg_expect(REG_REPORT_LEVEL, FIFO_REPORTS * REPORT_WORDS, 32'h1FF, "full FIFO: REPORT_LEVEL");
  reg_expect(REG_STATUS, FIFO_REPORTS << 8, 32'hFF00, "full FIFO: STATUS reports held");

  // The held reports up to the last recovery, in bursts of two
  skips_before = 0;
  for (int r = 0; r < last_checked; r += 2) begin
    u_spi.burst_read(REG_REPORT_DATA, 2 * REPORT_WORDS);
    for (int k = 0; k < 2; k++) begin
      string what;
      what = $sformatf("held report %0d", r + k);
      for (int i = 0; i < REPORT_WORDS; i++)
        report[i] = u_spi.burst[REPORT_WORDS * k + i];
      check(report[0][31:16] == {8'hA5, 8'(r + k + 1)}, $sformatf("%s: word 0 is 0x%08h", what, report[0]));
      check(report[0][FLAG_LEARNED] == (r + k > 0) && !report[0][FLAG_BIST], $sformatf("%s: flags 0x%02h", what, report[0][15:8]));
      if (plan_kind[r + k] == KIND_FAST && r + k < expected_windows && skips_before == 0 && report[0][7:0] == 0)
        compare_exact(r + k, 8'h00, what);
      else if (plan_kind[r + k] == KIND_FAST && skips_before + report[0][7:0] <= 16)
        compare_near(plan_window[r + k], $sformatf("%s, %0d sweeps skipped before it", what, skips_before));
      else if (plan_kind[r + k] == KIND_NEAR)
        compare_near(plan_window[r + k], what);
      skips_before += report[0][7:0];
    end
  end
  reg_read(REG_SKIP_COUNT, skip_total);
  check(skips_before <= skip_total, $sformatf("held reports count %0d skips, SKIP_COUNT %0d", skips_before, skip_total));

  // Reports due while we read were taken again. CONTROL bit 2 empties the
  // FIFO, and an empty FIFO reads 0 and pops nothing.
  reg_read(REG_REPORT_LEVEL, got);
  check(got[8:0] > (FIFO_REPORTS - last_checked - last_checked % 2) * REPORT_WORDS, $sformatf("REPORT_LEVEL %0d: no report was taken after the drop", got[8:0]));
  reg_write(REG_CONTROL, 32'h5);
  reg_expect(REG_REPORT_LEVEL, 0, 32'h1FF, "REPORT_LEVEL after CONTROL.empty");
  reg_expect(REG_CONTROL, 32'h1, 32'h7, "CONTROL after CONTROL.empty");
  u_spi.burst_read(REG_REPORT_DATA, 2);
  check(u_spi.burst[0] == 0 && u_spi.burst[1] == 0, "REPORT_DATA from an empty FIFO is not 0");
  reg_expect(REG_REPORT_LEVEL, 0, 32'h1FF, "REPORT_LEVEL after reading an empty FIFO");
  reg_expect(REG_DROP_COUNT, 1, 32'hFFFF_FFFF, "DROP_COUNT after the FIFO drained");
  u_afe.stop();
  wait (!u_afe.running);
  u_afe.wrap_at = -1;
endtask
