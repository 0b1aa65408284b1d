// Run afe: the session case bit for bit, then faults on the AFE bus, and a full report FIFO

// How a held report is checked once the FIFO is read
localparam int KIND_HEADER = 0;
localparam int KIND_FAST = 1;
localparam int KIND_NEAR = 2;
localparam int KIND_SESSION = 3;

int plan_window [0:63];
int plan_kind [0:63];
int reports_seen;

// The workload stream sits at word 0 and loops for the faults. The session
// follows it in the AFE source, and its reports after the workload's.
int loop_windows;
int loop_words;
int session_first_sweep;
int session_aborts;
int events_done;

// The model's window that a chip window plays while the stream loops back to
// window 1 at its end
function automatic int looped_window(input int window);
  return window < loop_windows ? window : 1 + (window - 1) % (loop_windows - 1);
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
// The FIFO can still be crowded from the fast afe_clk, so a skip may come
// on the way and is left out of the checks.
task automatic afe_fault(input int restart, input string what);
  logic [31:0] seen;
  logic [31:0] status;
  wait_irq(2 * WINDOW_CYCLES, {what, ", abort"}, status);
  status[IRQ_SKIP] = 1'b0;
  check(status == 32'h1 << IRQ_ABORT, $sformatf("%s: IRQ_STATUS 0x%02h, expected window abort alone", what, status));
  afe_next_report({what, ", recovery"}, seen);
  seen[IRQ_SKIP] = 1'b0;
  check(seen == 32'h1 << IRQ_REPORT, $sformatf("%s: IRQ_STATUS 0x%02h on the way to the recovery report", what, seen));
  plan_window[reports_seen - 1] = restart;
  plan_kind[reports_seen - 1] = KIND_NEAR;
  note($sformatf("%s: held report %0d restarted at the model's window %0d", what, reports_seen - 1, restart));
endtask

// session

// Held settings changed during the last sweep or the solve of a session
// window, at an offset from the first sample of its sweep 255, and put back
// after its report. Every report must stay the model's. Negative offsets
// count back from the report interrupt, with the latency measured in the
// window before.
localparam int HELD_WRITES = 10;

int          held_window [HELD_WRITES];
int          held_offset [HELD_WRITES];
logic [6:0]  held_address [HELD_WRITES];
logic [31:0] held_value [HELD_WRITES];
string       held_name [HELD_WRITES];

initial begin
  held_window = '{2, 2, 3, 3, 4, 4, 5, 5, 6, 6};
  held_offset = '{4, 900, 64, 1200, 130, -120, 250, -12, 500, -2};
  held_address = '{REG_THRESH_MIN, REG_LSF_SCALE, REG_CONTACT_LEVEL, REG_RING_DIST, REG_GAIN_HOVER, REG_THRESH_MUL, REG_CONTACT_LEVEL, REG_GAIN_CONTACT, REG_BASE_RATE, REG_THRESH_MIN};
  held_value = '{32'h000F_FFFF, 32'h0055_0055, 32'h0000_0000, 32'h0000_0080, 32'hFFFF_FFFF, 32'h0000_00FF, 32'h0000_0000, 32'h0001_0001, 32'h0000_FFFF, 32'h000F_FFFF};
  held_name = '{"THRESH_MIN", "LSF_SCALE", "CONTACT_LEVEL", "RING_DIST", "GAIN_HOVER", "THRESH_MUL", "CONTACT_LEVEL", "GAIN_CONTACT", "BASE_RATE", "THRESH_MIN"};
end

// Stream sweep of sweep s of a session window, after the skips before it
function automatic int session_sweep(input int window, input int s);
  int sweep;
  sweep = session_first_sweep + SWEEPS_PER_WINDOW * window + s;
  for (int i = 0; i < event_count; i++)
    if (event_list[i][63:60] == EVENT_SKIP && int'(event_list[i][59:44]) <= sweep)
      sweep++;
  return sweep;
endfunction

function automatic int event_sweep(input int i);
  return int'(event_list[i][59:44]);
endfunction

// A skip is provoked by the six words before the frame of the sweep, played
// at twice the word rate. The FIFO then holds 4 words or more when that frame
// reaches its head. In our runs five to eight such words gave the skip, four
// gave none and nine made the FIFO overflow, so we take six.
task automatic provoke_skip(input int sweep);
  u_afe.burst_period_ns = period_ns;
  u_afe.burst_from = sweep * SWEEP_WORDS - 6;
  u_afe.burst_to = sweep * SWEEP_WORDS;
  wait (u_afe.presented >= sweep * SWEEP_WORDS);
  u_afe.burst_from = -1;
endtask

// The events of one session window, in stream order
task automatic session_events(input int window);
  longint start;
  real commit_ns;
  int sweep;
  for (int i = 0; i < event_count; i++) begin
    sweep = event_sweep(i);
    if (sweep < session_sweep(window, 0) || sweep >= session_sweep(window + 1, 0))
      continue;
    events_done++;
    case (int'(event_list[i][63:60]))
      EVENT_WRITE: begin
        sweep_start_cycle(sweep, start);
        commit_ns = cycle_time(start + 100) + period_ns / 4.0;
        if (commit_ns - u_spi.commit_offset_ns() > $realtime)
          write_at(commit_ns, event_list[i][38:32], event_list[i][31:0]);
        else
          reg_write(event_list[i][38:32], event_list[i][31:0]);
        note($sformatf("register 0x%02h written with 0x%08h from stream sweep %0d on", event_list[i][38:32], event_list[i][31:0], sweep));
      end
      EVENT_SKIP:
        provoke_skip(sweep);
      EVENT_SPAN:
        extest_span(sweep, int'(event_list[i][39:32]), int'(event_list[i][31:24]), event_list[i][11:0]);
      EVENT_CUT: begin
        u_afe.jump_at = sweep * SWEEP_WORDS + int'(event_list[i][5:0]);
        u_afe.jump_to = (sweep + 1) * SWEEP_WORDS;
      end
      default:
        check(1'b0, $sformatf("events.hex: entry %0d has an unknown kind", i));
    endcase
  end
endtask

// Wait for the report of a session window and check the interrupts on the
// way and the noise floors. The report stays in the FIFO.
task automatic session_report(input int window, input bit skipped, output longint irq_cycle);
  logic [31:0] seen;
  string what;
  what = $sformatf("session window %0d", window);
  afe_next_report(what, seen);
  irq_cycle = irq_rise_cycle[(irq_rises - 1) % IRQ_MAX];
  check(seen == (32'h1 << IRQ_REPORT | 32'(skipped) << IRQ_SKIP), $sformatf("%s: IRQ_STATUS 0x%02h on the way to its report", what, seen));
  plan_window[reports_seen - 1] = loop_windows + window;
  plan_kind[reports_seen - 1] = KIND_SESSION;
  check_noise(loop_windows + window, what);
endtask

function automatic bit session_cut(input int window);
  for (int i = 0; i < event_count; i++)
    if (event_list[i][63:60] == EVENT_CUT && event_sweep(i) >= session_sweep(window, 0) && event_sweep(i) < session_sweep(window + 1, 0))
      return 1'b1;
  return 1'b0;
endfunction

// A cut window must abort with no report. Its interrupt is timed from the
// first sample of its sweep 255.
task automatic session_abort(input int window, input bit skipped, input longint start);
  logic [31:0] seen;
  logic [31:0] status;
  string what;
  what = $sformatf("session, cut window before report %0d", window);
  seen = '0;
  status = '0;
  while (!status[IRQ_ABORT] && errors == 0) begin
    wait_irq(2 * WINDOW_CYCLES, what, status);
    seen |= status;
  end
  check(seen == (32'h1 << IRQ_ABORT | 32'(skipped) << IRQ_SKIP), $sformatf("%s: IRQ_STATUS 0x%02h, expected window abort alone", what, seen));
  note($sformatf("%s: abort interrupt %0d cycles after the first sample of sweep 255", what, irq_rise_cycle[(irq_rises - 1) % IRQ_MAX] - start));
endtask

task automatic afe_session();
  logic [39:0] held_trim;
  logic [31:0] restore [HELD_WRITES];
  int trim_line;
  int peak;
  int offset;
  int skips;
  int window;
  bit skipped;
  longint start;
  longint irq_cycle;
  longint report_offset;

  load_case("session", loop_words, loop_windows);
  session_first_sweep = loop_words / SWEEP_WORDS;
  tap_read_bsdl();

  // The trim of the line under the tip in the first window that finds it is
  // written wrong first, then right while the learning window's last sweep
  // uses the baseline SRAM. A lost or misplaced write changes the reports.
  peak = -1;
  for (int w = expected_windows - 1; w > 0; w--)
    if (expected[REPORT_WORDS * (loop_windows + w)][FLAG_TIP_X])
      peak = (int'(expected[REPORT_WORDS * (loop_windows + w) + 1][31:16]) + 128) >> 8;
  trim_line = -1;
  for (int i = 0; i < regs_count; i++)
    if (regs_list[i][39:32] == {1'b1, REG_TRIM} && int'(regs_list[i][13:8]) == peak)
      trim_line = i;
  check(trim_line >= 0, $sformatf("session: regs.hex writes no gain trim for line %0d, so trim writes during the last sweep go untested", peak));
  if (trim_line >= 0) begin
    held_trim = regs_list[trim_line];
    regs_list[trim_line] = {held_trim[39:8], held_trim[7:0] ^ 8'h60};
  end
  start_case(32'h1 << IRQ_REPORT | 32'h1 << IRQ_ABORT | 32'h1 << IRQ_DROPPED | 32'h1 << IRQ_SKIP, 1'b1);
  if (trim_line >= 0)
    regs_list[trim_line] = held_trim;
  for (int i = 0; i < HELD_WRITES; i++)
    reg_read(held_address[i], restore[i]);
  stream(loop_words, loop_words + stream_words);

  if (trim_line >= 0) begin
    sweep_start_cycle(session_sweep(0, SWEEPS_PER_WINDOW - 1), start);
    write_at(cycle_time(start + 60) + period_ns / 4.0, REG_TRIM, held_trim[31:0]);
  end

  report_offset = 0;
  skips = 0;
  events_done = 0;
  session_aborts = cut_count;
  window = 0;
  for (int w = 0; w < expected_windows + cut_count; w++) begin
    session_events(w);
    skipped = session_sweep(w + 1, 0) - session_sweep(w, 0) > SWEEPS_PER_WINDOW;
    skips += int'(skipped);

    sweep_start_cycle(session_sweep(w, SWEEPS_PER_WINDOW - 1), start);
    if (session_cut(w)) begin
      session_abort(window, skipped, start);
      continue;
    end
    for (int i = 0; i < HELD_WRITES; i++) begin
      if (held_window[i] != window)
        continue;
      offset = held_offset[i] < 0 ? int'(report_offset) + held_offset[i] : held_offset[i];
      write_at(cycle_time(start + offset) + period_ns / 4.0, held_address[i], held_value[i]);
      note($sformatf("%s changed %0d cycles after the first sample of sweep 255 of session window %0d", held_name[i], offset, window));
    end

    session_report(window, skipped, irq_cycle);
    report_offset = irq_cycle - start;
    note($sformatf("session window %0d: report interrupt %0d cycles after the first sample of sweep 255", window, report_offset));
    for (int i = 0; i < HELD_WRITES; i++)
      if (held_window[i] == window)
        reg_write(held_address[i], restore[i]);
    window++;
  end
  wait (!u_afe.running);
  cycles(64);
  check(events_done == event_count, $sformatf("session: %0d of the %0d events in events.hex fall in its windows", events_done, event_count));
  counters_expect(expected_windows, session_aborts, skips, 0, "session");
endtask

// The stream is not read until the report FIFO is full, so its 32 reports
// collect the session and the windows of every part below, and the 33rd is
// dropped. The session's reports must be the model's bit for bit, the others
// near the model's window of the same sweeps.
task automatic run_afe();
  logic [31:0] seen;
  logic [31:0] status;
  logic [31:0] skip_total;
  logic [31:0] skip_session;
  logic [31:0] got;
  int skips_before;
  int fault;
  int last_checked;
  int fast_first;

  load_case("workload");
  check(expected_windows == 6, "afe: the workload case must hold six windows");
  loop_windows = expected_windows;
  loop_words = stream_words;
  foreach (plan_kind[r])
    plan_kind[r] = KIND_HEADER;
  reports_seen = 0;
  afe_session();

  // Back to the reset settings and carriers of the workload case
  foreach (register_address[i])
    if (register_address[i] >= REG_THRESH_MIN && register_address[i] <= REG_GAIN_CONTACT || register_address[i] == REG_FREQ_BASE || register_address[i] == REG_FREQ_BASE + 7'd1)
      reg_write(register_address[i], register_reset[i]);
  reg_read(REG_SKIP_COUNT, skip_session);

  // afe_clk 200 ppm fast for six windows: sweeps are skipped, and no window
  // is lost
  fast_first = reports_seen;
  u_afe.ppm = 200.0;
  u_afe.wrap_at = loop_words;
  u_afe.wrap_to = WINDOW_WORDS;
  stream(0, 64 * WINDOW_WORDS);
  for (int r = 0; r < 6; r++) begin
    afe_next_report($sformatf("fast afe_clk, window %0d", r), seen);
    check(!seen[IRQ_ABORT] && !seen[IRQ_DROPPED], $sformatf("fast afe_clk, window %0d: IRQ_STATUS 0x%02h", r, seen));
    plan_window[fast_first + r] = looped_window(r);
    plan_kind[fast_first + r] = KIND_FAST;
  end
  reg_read(REG_SKIP_COUNT, skip_total);
  check(skip_total > skip_session, "fast afe_clk: no sweep was skipped in six windows");
  reg_expect(REG_WINDOW_COUNT, fast_first + 6, 32'hFFFF_FFFF, "fast afe_clk: WINDOW_COUNT after six more reports");
  note($sformatf("fast afe_clk: %0d sweeps skipped in six windows", skip_total - skip_session));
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
  wait_irq(2 * WINDOW_CYCLES, "wrong frame in the last sweep, abort", status);
  status[IRQ_SKIP] = 1'b0;
  check(status == 32'h1 << IRQ_ABORT, $sformatf("wrong frame in the last sweep: IRQ_STATUS 0x%02h, expected window abort alone", status));

  // Overflow: 40 words at twice the word rate in sweep 3 of window 4, about
  // 430 cycles after the last sample of window 3, which restarted at the
  // wrong frame. The solver is still fitting window 3 when window 4 aborts,
  // and must finish its report. The FIFO fills and words are dropped up to
  // the next frame.
  fault = 4 * SWEEPS_PER_WINDOW + 3;
  u_afe.burst_period_ns = period_ns;
  u_afe.burst_from = fault * SWEEP_WORDS + 20;
  u_afe.burst_to = fault * SWEEP_WORDS + 60;
  u_afe.jump_at = (fault + 1) * SWEEP_WORDS;
  u_afe.jump_to = 2 * WINDOW_WORDS;
  afe_next_report("wrong frame in the last sweep, recovery", seen);
  seen[IRQ_SKIP] = 1'b0;
  check(seen == (32'h1 << IRQ_REPORT | 32'h1 << IRQ_ABORT), $sformatf("FIFO overflow during the solve of window 3: IRQ_STATUS 0x%02h on the way to its report", seen));
  plan_window[reports_seen - 1] = 3;
  plan_kind[reports_seen - 1] = KIND_NEAR;
  note($sformatf("wrong frame in the last sweep: held report %0d restarted at the model's window 3", reports_seen - 1));
  afe_next_report("FIFO overflow, recovery", seen);
  seen[IRQ_SKIP] = 1'b0;
  check(seen == 32'h1 << IRQ_REPORT, $sformatf("FIFO overflow: IRQ_STATUS 0x%02h on the way to the recovery report", seen));
  plan_window[reports_seen - 1] = 2;
  plan_kind[reports_seen - 1] = KIND_NEAR;
  note($sformatf("FIFO overflow: held report %0d restarted at the model's window 2", reports_seen - 1));
  u_afe.burst_from = -1;

  // Missing frame on line 0 of a sweep of window 3. The recovery window is
  // the stream's last, and the stream then loops back to window 1.
  fault = 3 * SWEEPS_PER_WINDOW + 48;
  u_afe.unframe_at = fault * SWEEP_WORDS;
  u_afe.jump_at = (fault + 1) * SWEEP_WORDS;
  u_afe.jump_to = 5 * WINDOW_WORDS;
  u_afe.wrap_at = loop_words;
  u_afe.wrap_to = WINDOW_WORDS;
  afe_fault(5, "missing frame");
  last_checked = reports_seen;

  // Windows then follow the model's again until a report finds the FIFO full
  for (int r = reports_seen; r < 64; r++) begin
    plan_window[r] = 1 + (r - reports_seen) % (loop_windows - 1);
    plan_kind[r] = KIND_NEAR;
  end
  seen = '0;
  while (!seen[IRQ_DROPPED] && errors == 0)
    afe_next_report("filling the report FIFO", seen);
  check(reports_seen == FIFO_REPORTS && seen == 32'h1 << IRQ_DROPPED, $sformatf("full FIFO: report dropped after %0d reports, IRQ_STATUS 0x%02h", reports_seen, seen));
  reg_expect(REG_WINDOW_COUNT, FIFO_REPORTS + 1, 32'hFFFF_FFFF, "full FIFO: WINDOW_COUNT");
  reg_expect(REG_ABORT_COUNT, session_aborts + 4, 32'hFFFF_FFFF, "full FIFO: ABORT_COUNT after the session and the four faults");
  reg_expect(REG_DROP_COUNT, 1, 32'hFFFF_FFFF, "full FIFO: DROP_COUNT");
  reg_expect(REG_REPORT_LEVEL, FIFO_REPORTS * REPORT_WORDS, 32'h1FF, "full FIFO: REPORT_LEVEL");
  reg_expect(REG_STATUS, FIFO_REPORTS << 8, 32'hFF00, "full FIFO: STATUS reports held");

  // The held reports up to the last recovery, in bursts of two. A fast
  // window is compared while the stream has skipped 16 sweeps or fewer, since
  // every skip moves the chip's windows a sweep against the model's.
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
      if (plan_kind[r + k] == KIND_SESSION)
        compare_exact(plan_window[r + k], 8'h00, {what, ", session"});
      else if (plan_kind[r + k] == KIND_FAST && skips_before + report[0][7:0] <= 16)
        compare_near(plan_window[r + k], $sformatf("%s, %0d sweeps skipped before it", what, skips_before));
      else if (plan_kind[r + k] == KIND_NEAR)
        compare_near(plan_window[r + k], what);
      if (plan_kind[r + k] != KIND_SESSION)
        skips_before += report[0][7:0];
    end
  end
  reg_read(REG_SKIP_COUNT, skip_total);
  check(skips_before <= skip_total - skip_session, $sformatf("held reports count %0d skips after the session, SKIP_COUNT %0d", skips_before, skip_total));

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
