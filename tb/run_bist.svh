// Run bist: memory BIST through the TAP pins, with samples flowing, reset and aborted

localparam logic [NUM_BINS+1:0] ALL_PASS = '1;

// Status scan under the held BIST instruction, {pass bits, done}
task automatic bist_status(output logic done, output logic [NUM_BINS+1:0] pass);
  u_tap.shift_dr(BIST_STATUS_BITS, '0);
  done = u_tap.captured[0];
  pass = u_tap.captured[BIST_STATUS_BITS-1:1];
endtask

task automatic bist_wait_done(input real timeout_us, input string what, output logic [NUM_BINS+1:0] pass);
  logic done;
  real limit;
  limit = $realtime + timeout_us * 1000.0;
  done = 1'b0;
  pass = '0;
  while (!done && $realtime < limit) begin
    u_tap.idle(10);
    bist_status(done, pass);
  end
  check(done, $sformatf("%s: BIST not done after %0.0f us", what, timeout_us));
  check(pass == ALL_PASS, $sformatf("%s: pass bits %b, every macro must pass", what, pass));
endtask

task automatic reload_trims();
  for (int i = 0; i < regs_count; i++)
    if (regs_list[i][39:32] == {1'b1, REG_TRIM})
      u_spi.transfer(regs_list[i][39:32], regs_list[i][31:0], 1, 0);
endtask

// A BIST instruction while rst_n is low waits, then runs once the core is out
// of reset. A reset just before the status is captured never reads as a pass.
task automatic bist_during_reset();
  logic done;
  logic [NUM_BINS+1:0] pass;
  logic [31:0] status;

  rst_n_drive = 1'b0;
  u_tap.shift_ir(IR_BIST);
  u_tap.idle(400);
  bist_status(done, pass);
  check(!done && pass == 0, $sformatf("BIST during rst_n: status done %b pass %b before the core left reset", done, pass));
  rst_n_drive = 1'b1;
  bist_wait_done(200.0, "BIST requested during rst_n", pass);
  reg_read(REG_IRQ_STATUS, status);
  check(status[IRQ_BIST], $sformatf("BIST requested during rst_n: IRQ_STATUS 0x%02h without memories overwritten", status));
  reg_expect(REG_STATUS, 32'h0, 32'h0000_FF0E, "STATUS after BIST");

  // The capture edge is the third rising TCK edge of the scan, 250 ns after
  // the falling edge where it starts.
  for (int k = 1; k <= 12; k += 1 + k / 3) begin
    fork
      bist_status(done, pass);
      begin
        @(negedge tck);
        #(250.0 - k * period_ns - period_ns / 4.0 - RESET_MIN_NS);
        chip_reset(RESET_MIN_NS);
      end
    join
    check(!(done && pass == ALL_PASS), $sformatf("rst_n released %0d cycles before the status capture: status reads as a pass", k));
  end
  bist_wait_done(200.0, "BIST after the resets", pass);
  u_tap.shift_ir(IR_BYPASS);
  reg_write(REG_IRQ_STATUS, 32'h1F);
endtask

// trst_n in each cycle of the start sequence, and in each cycle around the
// fall of A_BIST_EN after the March elements and around the end of a run,
// with samples flowing
task automatic trst_after_update(input real delay_ns);
  fork
    u_tap.shift_ir(IR_BIST);
    begin
      @(u_tap.update_edge);
      #(delay_ns);
      trst_hold = 1'b1;
      #(TRST_MIN_NS);
      trst_hold = 1'b0;
    end
  join
endtask

task automatic bist_aborts(output longint run_cycles);
  logic [NUM_BINS+1:0] pass;
  logic [31:0] status;
  logic [31:0] aborts;
  logic [31:0] aborts_before;
  longint started;
  longint abort_cycle;
  bit started_before;
  int first_started;
  int rises;

  load_case("workload");
  start_case(32'h1 << IRQ_BIST);
  u_afe.wrap_at = stream_words;
  u_afe.wrap_to = 0;
  stream(0, 64 * WINDOW_WORDS);
  cycles(400);

  // One complete run gives the length from Update-IR to the interrupt
  rises = irq_rises;
  fork
    u_tap.shift_ir(IR_BIST);
    begin
      @(u_tap.update_edge);
      started = cycle;
    end
  join
  bist_wait_done(200.0, "BIST with samples flowing", pass);
  check(irq_rises == rises + 1, "BIST end: no memories-overwritten interrupt");
  run_cycles = irq_rise_cycle[(irq_rises - 1) % IRQ_MAX] - started;
  note($sformatf("BIST run: %0d core_clk cycles from Update-IR to the memories-overwritten interrupt", run_cycles));
  u_tap.shift_ir(IR_BYPASS);
  reg_write(REG_IRQ_STATUS, 32'h1F);
  cycles(300);

  first_started = -1;
  started_before = 1'b0;
  for (int k = 0; k < 7; k++) begin
    reg_read(REG_ABORT_COUNT, aborts_before);
    trst_after_update(k * period_ns + period_ns / 4.0);
    cycles(200);
    reg_read(REG_IRQ_STATUS, status);
    reg_write(REG_IRQ_STATUS, status);
    reg_read(REG_ABORT_COUNT, aborts);
    if (status[IRQ_BIST]) begin
      check(status[IRQ_ABORT] && aborts == aborts_before + 1, $sformatf("trst_n %0d cycles after Update-IR: BIST ran without aborting one window (IRQ_STATUS 0x%02h, %0d aborts)", k, status, aborts - aborts_before));
      if (first_started < 0)
        first_started = k;
    end else begin
      check(aborts == aborts_before && !status[IRQ_ABORT], $sformatf("trst_n %0d cycles after Update-IR: window aborted without a BIST run", k));
      check(!started_before, $sformatf("trst_n %0d cycles after Update-IR: no run, although an earlier abort started one", k));
    end
    started_before = status[IRQ_BIST];
    reg_expect(REG_STATUS, 32'h0, 32'h4, $sformatf("trst_n %0d cycles after Update-IR: STATUS", k));
    tap_expect_idcode($sformatf("trst_n %0d cycles after Update-IR", k));
    cycles(300);
  end
  check(started_before, "trst_n 6 cycles after Update-IR still stops BIST from starting");
  note($sformatf("BIST start: a run starts when trst_n comes %0d or more cycles after Update-IR", first_started));

  // A complete run is 3,593 cycles, and A_BIST_EN falls 2,563 cycles after
  // its start. Both points are counted back from the measured end, which adds
  // the request's synchronizer and the interrupt.
  for (int k = 0; k < 12; k++) begin
    abort_cycle = k < 5 ? run_cycles - 1030 - 2 + k : run_cycles - 7 + (k - 5);
    trst_after_update(real'(abort_cycle) * period_ns + period_ns / 4.0);
    cycles(100);
    reg_read(REG_IRQ_STATUS, status);
    reg_write(REG_IRQ_STATUS, status);
    check(status[IRQ_BIST] && status[IRQ_ABORT], $sformatf("trst_n %0d cycles after Update-IR: IRQ_STATUS 0x%02h", abort_cycle, status));
    reg_expect(REG_STATUS, 32'h0, 32'hFF06, $sformatf("trst_n %0d cycles after Update-IR: STATUS", abort_cycle));
    tap_expect_idcode($sformatf("trst_n %0d cycles after Update-IR", abort_cycle));
    cycles(300);
  end
endtask

// A full run with samples flowing and a report held in the FIFO, then
// processing recovers
task automatic bist_with_samples();
  logic [NUM_BINS+1:0] pass;
  logic [31:0] status;
  logic [31:0] aborts;
  bit taken;

  reg_write(REG_IRQ_STATUS, 32'h1F);
  reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_REPORT);
  wait_irq(2 * WINDOW_CYCLES, "before BIST", status);
  reg_expect(REG_REPORT_LEVEL, REPORT_WORDS, 32'h1FF, "report held before BIST");
  reg_read(REG_ABORT_COUNT, aborts);
  wait (u_afe.presented % WINDOW_WORDS == 100 * SWEEP_WORDS);
  u_tap.shift_ir(IR_BIST);

  // While it runs: BIST active, the window aborted, the FIFO held empty,
  // and a trim write waits
  reg_read(REG_STATUS, status);
  check(status[STATUS_BIST] && !status[STATUS_RUNNING], $sformatf("STATUS 0x%04h while BIST runs", status));
  reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_ABORT, 32'h1F, "IRQ_STATUS while BIST runs");
  reg_expect(REG_ABORT_COUNT, aborts + 1, 32'hFFFF_FFFF, "ABORT_COUNT while BIST runs");
  reg_expect(REG_REPORT_LEVEL, 0, 32'h1FF, "REPORT_LEVEL while BIST runs");
  reg_write(REG_TRIM, {18'h0, 6'd9, 8'h00});
  reg_expect(REG_STATUS, 32'h1 << STATUS_TRIM | 32'h1 << STATUS_BIST, 32'h0000_000C, "STATUS with a trim write waiting during BIST");

  bist_wait_done(200.0, "BIST with a report held", pass);
  u_tap.shift_ir(IR_BYPASS);
  reg_read(REG_IRQ_STATUS, status);
  reg_write(REG_IRQ_STATUS, status);
  check(status[IRQ_BIST], $sformatf("IRQ_STATUS 0x%02h after BIST", status));
  reg_expect(REG_STATUS, 32'h0, 32'h0000_FF0E, "STATUS after BIST: learned, trim queue and reports held");
  reg_expect(REG_REPORT_LEVEL, 0, 32'h1FF, "REPORT_LEVEL after BIST");

  // A window has started at the first sweep after the run, so stopping the
  // stream aborts it.
  u_afe.stop();
  wait (!u_afe.running);
  u_afe.wrap_at = -1;
  cycles(40);
  reg_expect(REG_ABORT_COUNT, aborts + 2, 32'hFFFF_FFFF, "ABORT_COUNT after the stream stops behind BIST");

  // The stream starts again at its beginning, so the chip learns on the
  // model's learning window and its first pen window has the model's sweeps.
  reg_write(REG_IRQ_STATUS, 32'h1F);
  stream(0, 2 * WINDOW_WORDS);
  reload_trims();
  take_report("first window after BIST", taken);
  check(report[0][FLAG_BIST] && !report[0][FLAG_LEARNED] && report[0][FLAG_TIP_X +: 4] == 0, $sformatf("first report after BIST: flags 0x%02h, expected memories overwritten, not learned, nothing found", report[0][15:8]));
  take_report("second window after BIST", taken);
  check(!report[0][FLAG_BIST] && report[0][FLAG_LEARNED], $sformatf("second report after BIST: flags 0x%02h", report[0][15:8]));
  compare_near(1, "second window after BIST");
  wait (!u_afe.running);
endtask

task automatic run_bist();
  longint run_cycles;
  bist_during_reset();
  bist_aborts(run_cycles);
  bist_with_samples();
endtask
