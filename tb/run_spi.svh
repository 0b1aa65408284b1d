// Run spi: registers, interrupts, GPIO and AFE control

longint irq_fall_cycle = 0;

always @(negedge host_irq) begin
  @(negedge core_clk_gen);
  irq_fall_cycle = cycle;
end

// Start a one-word write so that its 32nd data bit is sampled by the SCK
// edge at the given time
task automatic write_at(input real commit_ns, input logic [6:0] address, input logic [31:0] data);
  real start_ns;
  start_ns = commit_ns - u_spi.commit_offset_ns();
  check(start_ns >= $realtime, $sformatf("write to 0x%02h scheduled %0.1f ns in the past", address, $realtime - start_ns));
  if (start_ns > $realtime)
    #(start_ns - $realtime);
  reg_write(address, data);
endtask

// One write started in the background, placed as write_at places it
real scheduled_ns = -1.0;

always begin
  wait (scheduled_ns >= 0.0);
  write_at(scheduled_ns, REG_IRQ_STATUS, 32'h1 << IRQ_ABORT);
  scheduled_ns = -1.0;
end

// Time of the rising clock edge that brings the cycle count to target
function automatic real cycle_time(input longint target);
  return last_edge_ns + real'(target - cycle) * period_ns;
endfunction

task automatic wait_cycle(input longint target);
  while (cycle < target)
    @(negedge core_clk_gen);
endtask

task automatic spi_registers();
  logic [31:0] pattern [2];

  pattern = '{32'hA5A5_A5A5, 32'h5A5A_5A5A};

  foreach (register_address[i])
    reg_expect(register_address[i], register_reset[i], 32'hFFFF_FFFF, {register_name[i], " after reset"});

  // Undriven GPIO pins read as 0 in bits 11:8
  u_ctl.clear();
  foreach (register_address[i]) begin
    if (register_access[i] == ACCESS_RW) begin
      foreach (pattern[p]) begin
        reg_write(register_address[i], pattern[p]);
        reg_expect(register_address[i], pattern[p] & register_mask[i], 32'hFFFF_FFFF, {register_name[i], " read back"});
      end
      reg_write(register_address[i], register_reset[i]);
    end else if (register_access[i] == ACCESS_RO) begin
      reg_write(register_address[i], ~register_reset[i]);
      reg_expect(register_address[i], register_reset[i], 32'hFFFF_FFFF, {register_name[i], " after a write to a read-only register"});
    end
  end

  // A write to AFE_CTL sends its 16 bits to the AFE
  cycles(400);
  check(u_ctl.count == 3, $sformatf("AFE_CTL: %0d words on afe_ctl_data for 3 writes", u_ctl.count));
  if (u_ctl.count == 3) begin
    check(u_ctl.received[0] == 16'hA5A5, $sformatf("AFE_CTL: first word 0x%04h, expected 0xA5A5", u_ctl.received[0]));
    check(u_ctl.received[1] == 16'h5A5A, $sformatf("AFE_CTL: second word 0x%04h, expected 0x5A5A", u_ctl.received[1]));
    check(u_ctl.received[2] == 16'h0000, $sformatf("AFE_CTL: third word 0x%04h, expected 0x0000", u_ctl.received[2]));
  end
  check(u_ctl.period > 8.0 * period_ns - 0.01 && u_ctl.period < 8.0 * period_ns + 0.01, $sformatf("afe_ctl_clk period %0.3f ns, expected 8 core_clk periods", u_ctl.period));

  // Frames cut short write nothing
  u_spi.transfer({1'b1, REG_THRESH_MIN}, 32'h0001_2345, 1, 39);
  u_spi.transfer({1'b1, REG_THRESH_MIN}, 32'h0001_2345, 1, 20);
  reg_expect(REG_THRESH_MIN, 32'h200, 32'hFFFF_FFFF, "THRESH_MIN after frames cut short");

  // GPIO outputs, enables and pin levels
  reg_write(REG_GPIO, 32'hF5);
  cycles(4);
  check(gpio === 4'b0101, $sformatf("GPIO 0xF5: pins are %b, expected 0101", gpio));
  reg_expect(REG_GPIO, 32'h5F5, 32'hFFF, "GPIO pin levels while driven");
  reg_write(REG_GPIO, 32'h0A);
  cycles(4);
  check(gpio_undriven(), $sformatf("GPIO 0x0A: pins are %b, expected undriven", gpio));
  gpio_value = 4'b1001;
  gpio_oe = 4'b1111;
  reg_expect(REG_GPIO, 32'h90A, 32'hFFF, "GPIO pin levels driven by the board");
  gpio_oe = 4'b0000;
  reg_write(REG_GPIO, 32'h0);
endtask

// One aborted window: two sweeps of the loaded stream, then idle words where
// line 0 is due, and afe_clk stops
task automatic gap_abort();
  stream(0, 2 * SWEEP_WORDS);
  wait (!u_afe.running);
  cycles(40);
endtask

task automatic spi_clear_on_write();
  longint start_cycle;
  longint event_delay;
  longint clear_delay;
  longint commit_cycle;
  longint event_cycle;
  longint calibration_cycle;
  int rises;

  load_case("short");
  chip_reset(RESET_MIN_NS);
  cycles(4);

  // RW1C without the interrupt enabled, then with it
  gap_abort();
  check(host_irq === 1'b0, "window abort: host_irq high with no interrupt enabled");
  reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_ABORT, 32'h1F, "IRQ_STATUS after a gap");
  reg_expect(REG_ABORT_COUNT, 1, 32'hFFFF_FFFF, "ABORT_COUNT after a gap");
  reg_write(REG_IRQ_STATUS, 32'h0);
  reg_write(REG_IRQ_STATUS, ~(32'h1 << IRQ_ABORT));
  reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_ABORT, 32'h1F, "IRQ_STATUS after writes of 0 to its set bit");
  reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_ABORT);
  cycles(4);
  check(host_irq === 1'b1, "window abort: host_irq low with the interrupt enabled");
  reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_ABORT);
  cycles(4);
  check(host_irq === 1'b0, "window abort: host_irq still high after the clear");
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS after the clear");

  // Calibration: delay from the stream start to the interrupt, and from the
  // SCK edge of a clear to the fall of host_irq
  @(negedge core_clk_gen);
  start_cycle = cycle;
  calibration_cycle = cycle;
  rises = irq_rises;
  gap_abort();
  check(irq_rises == rises + 1, "window abort: no interrupt");
  event_delay = irq_rise_cycle[(irq_rises - 1) % IRQ_MAX] - start_cycle;
  @(negedge core_clk_gen);
  commit_cycle = cycle + 800;
  write_at(cycle_time(commit_cycle) + period_ns / 4.0, REG_IRQ_STATUS, 32'h1 << IRQ_ABORT);
  cycles(20);
  clear_delay = irq_fall_cycle - commit_cycle;
  check(host_irq === 1'b0 && clear_delay > 0 && clear_delay < 10, $sformatf("IRQ_STATUS clear: host_irq fell %0d cycles after the SCK edge", clear_delay));

  // A clear that takes effect in the cycle of a new event, or before it,
  // leaves the bit set; one that comes later clears it.
  for (int k = -3; k <= 3; k++) begin
    @(negedge core_clk_gen);
    start_cycle = cycle + 900;
    start_cycle += (start_cycle - calibration_cycle) & 1;
    event_cycle = start_cycle + event_delay;
    commit_cycle = event_cycle + k - clear_delay;
    scheduled_ns = cycle_time(commit_cycle) + period_ns / 4.0;
    wait_cycle(start_cycle);
    rises = irq_rises;
    gap_abort();
    wait (!u_spi.busy);
    cycles(10);
    check(irq_rises == rises + 1 && irq_rise_cycle[(irq_rises - 1) % IRQ_MAX] == event_cycle, $sformatf("clear at %0d cycles from the event: the abort interrupt did not rise at the calibrated cycle", k));
    if (k <= 0) begin
      check(host_irq === 1'b1, $sformatf("clear at %0d cycles from the event: IRQ_STATUS.window_abort was lost", k));
    end else begin
      check(host_irq === 1'b0 && irq_fall_cycle == event_cycle + k, $sformatf("clear at %0d cycles from the event: host_irq %b, fell at %0d, expected %0d", k, host_irq, irq_fall_cycle - event_cycle, k));
    end
    reg_write(REG_IRQ_STATUS, 32'h1F);
  end
  reg_expect(REG_ABORT_COUNT, 9, 32'hFFFF_FFFF, "ABORT_COUNT after the clear timing trials");
  reg_write(REG_IRQ_ENABLE, 32'h0);
endtask

// Core cycle at which the first sample of a sweep reaches the pins
task automatic sweep_start_cycle(input int sweep, output longint at);
  int target;
  target = sweep * SWEEP_WORDS;
  wait (u_afe.presented >= target - 600);
  @(posedge afe_clk);
  at = cycle + longint'((target - u_afe.presented) * 2);
endtask

task automatic run_spi();
  spi_registers();
  spi_clear_on_write();
endtask
