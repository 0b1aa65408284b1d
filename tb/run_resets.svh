// Run resets: rst_n and trst_n alone and together, at their minimum length

logic [6:0] reset_checked [8];

initial
  reset_checked = '{REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_CONTROL, REG_THRESH_MIN, REG_LSF_SCALE, REG_GPIO, REG_FREQ_BASE, REG_REPORT_LEVEL};

function automatic int register_index(input logic [6:0] address);
  foreach (register_address[i])
    if (register_address[i] == address)
      return i;
  return 0;
endfunction

task automatic expect_reset_values(input string what);
  int i;
  foreach (reset_checked[k]) begin
    i = register_index(reset_checked[k]);
    reg_expect(register_address[i], register_reset[i], register_mask[i], {what, ": ", register_name[i]});
  end
  check(host_irq === 1'b0, {what, ": host_irq high after reset"});
  check(gpio_undriven(), $sformatf("%s: gpio pins %b after reset", what, gpio));
endtask

// Writes of random values to random RW registers, and TAP scans of IDCODE
// and BYPASS, for about the given number of cycles
task automatic random_traffic(input int length);
  longint stop_cycle;
  int pick;
  stop_cycle = cycle + length;
  fork
    while (cycle < stop_cycle) begin
      pick = $urandom_range(register_address.size() - 1);
      if (register_access[pick] == ACCESS_RW && register_address[pick] != REG_GPIO)
        reg_write(register_address[pick], $urandom);
    end
    while (cycle < stop_cycle) begin
      u_tap.shift_ir($urandom_range(1) ? IR_IDCODE : IR_BYPASS);
      u_tap.shift_dr($urandom_range(40, 1), {$urandom, $urandom});
    end
  join
endtask

// A frame whose spi_cs_n falls soon after rst_n rises is taken or ignored as
// a whole, and one that starts 40 ns or more after it is taken.
task automatic reset_then_access(input string what);
  logic [31:0] got;
  bit taken;
  bit taken_before;
  int first_taken;

  taken_before = 1'b0;
  first_taken = -1;
  for (int k = 0; k <= 6; k++) begin
    chip_reset(RESET_MIN_NS);
    #(k * period_ns + period_ns / 2.0);
    reg_write(REG_THRESH_MUL, 32'h33);
    reg_read(REG_THRESH_MUL, got);
    taken = got[7:0] == 8'h33;
    check(taken || got[7:0] == 8'h40, $sformatf("%s: a write %0d cycles after rst_n leaves THRESH_MUL at 0x%02h", what, k, got[7:0]));
    check(taken || !taken_before, $sformatf("%s: a write %0d cycles after rst_n is ignored, one after fewer cycles was taken", what, k));
    check(taken || k * period_ns + period_ns / 2.0 < 40.0, $sformatf("%s: a write %0d cycles after rst_n is ignored", what, k));
    if (taken && first_taken < 0)
      first_taken = k;
    taken_before = taken;

    chip_reset(RESET_MIN_NS);
    #(k * period_ns + period_ns / 2.0);
    reg_read(REG_CHIP_ID, got);
    check(got == (taken ? CHIP_ID : 32'h0), $sformatf("%s: CHIP_ID read %0d cycles after rst_n gives 0x%08h, the write at that delay was %s", what, k, got, taken ? "taken" : "ignored"));
  end
  note($sformatf("%s: frames from %0d cycles after the rising edge of rst_n are taken", what, first_taken));

  // An ignored read may leave spi_miso undriven
  u_spi.undriven_bits = 0;
endtask

// IDCODE out of Test-Logic-Reset, starting in the first TCK cycle after trst_n
task automatic tap_expect_idcode(input string what);
  u_tap.steps(1'b0, 1);
  u_tap.shift_dr(32, '0);
  check(u_tap.captured[31:0] == IDCODE, $sformatf("%s: IDCODE 0x%08h after trst_n", what, u_tap.captured[31:0]));
endtask

task automatic run_resets();
  load_case("short");

  // rst_n alone, in the middle of a stream, an SPI frame and a TAP scan
  stream(0, stream_words);
  random_traffic(3000);
  fork
    reg_write(REG_THRESH_MIN, 32'h0004_4444);
    begin
      #(u_spi.commit_offset_ns() / 2.0);
      chip_reset(RESET_MIN_NS);
    end
  join
  cycles(200);
  reg_expect(REG_THRESH_MIN, 32'h200, 32'hFFFF_FFFF, "rst_n in the middle of a write frame");
  expect_reset_values("rst_n in mid-traffic");
  u_afe.stop();
  wait (!u_afe.running);
  reset_then_access("rst_n alone");

  // Nothing is accepted while rst_n is low
  rst_n_drive = 1'b0;
  fork
    reg_write(REG_THRESH_MIN, 32'h0000_0777);
    begin
      stream(0, 3 * SWEEP_WORDS);
      wait (!u_afe.running);
    end
  join
  cycles(20);
  rst_n_drive = 1'b1;
  cycles(40);
  reg_expect(REG_THRESH_MIN, 32'h200, 32'hFFFF_FFFF, "write frame during rst_n");
  reg_expect(REG_ABORT_COUNT, 0, 32'hFFFF_FFFF, "AFE words during rst_n: ABORT_COUNT");
  reg_expect(REG_WINDOW_COUNT, 0, 32'hFFFF_FFFF, "AFE words during rst_n: WINDOW_COUNT");

  // rst_n leaves the TAP's instruction alone
  u_tap.shift_ir(IR_BYPASS);
  chip_reset(RESET_MIN_NS);
  u_tap.shift_dr(9, 9'h0A5);
  check(u_tap.captured[8:0] == {8'hA5, 1'b0}, $sformatf("BYPASS gives 0x%03h after rst_n, the instruction was lost", u_tap.captured[8:0]));

  // Nothing is accepted while trst_n is low, and the TAP then holds IDCODE
  trst_hold = 1'b1;
  u_tap.shift_ir(IR_BYPASS);
  trst_hold = 1'b0;
  tap_expect_idcode("TAP scan during trst_n");

  // rst_n in each half cycle of a word's way through the AFE FIFO: the
  // afe_clk write, the pointer synchronizer and the read. The stream goes on,
  // a window starts at the next frame and the end of the stream aborts it.
  // FIFO pointers left out of step would show as more aborts.
  for (int k = 0; k < 10; k++) begin
    stream(0, stream_words);
    wait (u_afe.presented == 40 + k);
    @(posedge afe_clk);
    #(k * period_ns / 2.0 + 0.4);
    chip_reset(RESET_MIN_NS);
    wait (u_afe.presented >= 4 * SWEEP_WORDS);
    u_afe.stop();
    wait (!u_afe.running);
    cycles(40);
    reg_expect(REG_ABORT_COUNT, 1, 32'hFFFF_FFFF, $sformatf("rst_n %0d half cycles after an afe_clk edge: ABORT_COUNT", k));
    reg_expect(REG_WINDOW_COUNT, 0, 32'hFFFF_FFFF, $sformatf("rst_n %0d half cycles after an afe_clk edge: WINDOW_COUNT", k));
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_ABORT, 32'h1F, $sformatf("rst_n %0d half cycles after an afe_clk edge: IRQ_STATUS", k));
  end

  // rst_n in each half cycle of an SCK edge's way through the SPI
  // synchronizers, around the edge that commits a write
  for (int k = 0; k < 10; k++) begin
    fork
      reg_write(REG_THRESH_MIN, 32'h0003_3333);
      begin
        #(u_spi.commit_offset_ns() - 2.0 * period_ns + k * period_ns / 2.0 + 0.4);
        chip_reset(RESET_MIN_NS);
      end
    join
    cycles(8);
    reg_expect(REG_THRESH_MIN, 32'h200, 32'hFFFF_FFFF, $sformatf("rst_n %0d half cycles around the committing SCK edge", k));
    reg_write(REG_THRESH_MUL, 32'h5A);
    reg_expect(REG_THRESH_MUL, 32'h5A, 32'hFF, $sformatf("SPI after rst_n %0d half cycles around the committing SCK edge", k));
  end

  // Both resets together from random traffic
  stream(0, stream_words);
  random_traffic(2000);
  fork
    chip_reset(RESET_MIN_NS);
    begin
      trst_hold = 1'b1;
      #(TRST_MIN_NS);
      trst_hold = 1'b0;
    end
  join
  u_afe.stop();
  wait (!u_afe.running);
  tap_expect_idcode("rst_n and trst_n together");
  expect_reset_values("rst_n and trst_n together");

  // trst_n alone while the core works: the reports stay the model's, which
  // also shows that processing recovered from both resets
  start_case(32'h1 << IRQ_REPORT, 1'b0, 1'b0);
  stream(0, stream_words);
  fork
    for (int i = 0; i < 4; i++) begin
      u_tap.shift_ir(IR_IDCODE);
      fork
        u_tap.shift_dr(32, '0);
        begin
          #(1000.0 + 300.0 * i);
          trst_hold = 1'b1;
          #(TRST_MIN_NS);
          trst_hold = 1'b0;
        end
      join_any
      wait (!u_tap.busy);
      u_tap.reset_by_tms();
      u_tap.shift_dr(32, '0);
      check(u_tap.captured[31:0] == IDCODE, $sformatf("IDCODE 0x%08h after trst_n in mid-scan", u_tap.captured[31:0]));
    end
    for (int w = 0; w < expected_windows; w++)
      take_window(w, "trst_n during processing");
  join
  wait (!u_afe.running);

endtask
