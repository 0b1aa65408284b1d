// Run tap: TAP registers, SAMPLE/PRELOAD and EXTEST against the BSDL

int input_cell [PIN_INPUTS];
int output_cell [PIN_OUTPUTS];
int control_cell [PIN_OUTPUTS];
logic [PIN_INPUTS-1:0] pins_at_capture;

// Bench order of the pins: see the forced inputs above, and for outputs
// afe_ctl_clk, afe_ctl_data, afe_ctl_strobe, spi_miso, host_irq, gpio 0 to 3
function automatic int bit_index(input string port, input string name);
  if (port.len() > name.len() + 1 && port.substr(0, name.len()) == {name, "("})
    return port.substr(name.len() + 1, port.len() - 2).atoi();
  return -1;
endfunction

function automatic int input_pin(input string port);
  if (bit_index(port, "afe_data") >= 0)
    return bit_index(port, "afe_data");
  if (bit_index(port, "gpio") >= 0)
    return 20 + bit_index(port, "gpio");
  case (port)
    "afe_frame": return 12;
    "afe_clk": return 13;
    "spi_sck": return 14;
    "spi_cs_n": return 15;
    "spi_mosi": return 16;
    "core_clk": return 17;
    "rst_n": return 18;
    "test_mode": return 19;
    default: return -1;
  endcase
endfunction

function automatic int output_pin(input string port);
  if (bit_index(port, "gpio") >= 0)
    return 5 + bit_index(port, "gpio");
  case (port)
    "afe_ctl_clk": return 0;
    "afe_ctl_data": return 1;
    "afe_ctl_strobe": return 2;
    "spi_miso": return 3;
    "host_irq": return 4;
    default: return -1;
  endcase
endfunction

function automatic logic [PIN_INPUTS-1:0] input_pins();
  return {gpio, test_mode, rst_n, core_clk, spi_mosi, spi_cs_n, spi_sck, afe_clk, afe_frame, afe_data};
endfunction

function automatic logic [PIN_OUTPUTS-1:0] output_pins();
  return {gpio, host_irq, spi_miso, afe_ctl_strobe, afe_ctl_data, afe_ctl_clk};
endfunction

function automatic bit tristate(input int pin);
  return pin == 3 || pin >= 5;
endfunction

// A gpio pin that the bench drives shows no enable of the chip's own
function automatic bit board_drives(input int pin);
  return pin >= 5 && gpio_oe[pin - 5];
endfunction

logic [PIN_OUTPUTS-1:0] outputs_at_capture;
logic [PIN_OUTPUTS-1:0] undriven_at_capture;

always @(u_tap.capture_edge) begin
  pins_at_capture = input_pins();
  outputs_at_capture = output_pins();
  undriven_at_capture = pin_undriven;
end

// Read the BSDL and place every pad of the chip in its boundary register
task automatic tap_read_bsdl();
  int pin;
  string kind;

  u_bsdl.load("bsdl/stylus.bsd");
  check(u_bsdl.errors == 0 && u_bsdl.cells > 0, $sformatf("BSDL: %0d cells read, %0d entries not understood", u_bsdl.cells, u_bsdl.errors));
  check(u_bsdl.boundary_length == u_bsdl.cells, $sformatf("BSDL: BOUNDARY_LENGTH %0d for %0d cells", u_bsdl.boundary_length, u_bsdl.cells));
  check(u_bsdl.instruction_length == 4, $sformatf("BSDL: INSTRUCTION_LENGTH %0d", u_bsdl.instruction_length));
  check(u_bsdl.opcode("EXTEST") == IR_EXTEST && u_bsdl.opcode("SAMPLE") == IR_SAMPLE && u_bsdl.opcode("IDCODE") == IR_IDCODE && u_bsdl.opcode("BYPASS") == IR_BYPASS,
        "BSDL: opcodes of EXTEST, SAMPLE, IDCODE or BYPASS differ from the specification's");
  check(u_bsdl.idcode == IDCODE, $sformatf("BSDL: IDCODE_REGISTER 0x%08h", u_bsdl.idcode));

  foreach (input_cell[p])
    input_cell[p] = -1;
  foreach (output_cell[p]) begin
    output_cell[p] = -1;
    control_cell[p] = -1;
  end
  for (int c = 0; c < u_bsdl.cells; c++) begin
    kind = u_bsdl.cell_function[c];
    if (kind == "input" || kind == "clock" || kind == "observe_only" || kind == "bidir") begin
      pin = input_pin(u_bsdl.cell_port[c]);
      check(pin >= 0 && input_cell[pin] < 0, $sformatf("BSDL: cell %0d (%s) is no input pad of its own", c, u_bsdl.cell_port[c]));
      if (pin >= 0)
        input_cell[pin] = c;
    end
    if (kind == "output2" || kind == "output3" || kind == "bidir") begin
      pin = output_pin(u_bsdl.cell_port[c]);
      check(pin >= 0 && output_cell[pin] < 0, $sformatf("BSDL: cell %0d (%s) is no output pad of its own", c, u_bsdl.cell_port[c]));
      if (pin >= 0) begin
        output_cell[pin] = c;
        control_cell[pin] = u_bsdl.cell_control[c];
      end
    end
  end
  foreach (input_cell[p])
    check(input_cell[p] >= 0, $sformatf("BSDL: input pin %0d of the bench has no cell", p));
  foreach (output_cell[p]) begin
    check(output_cell[p] >= 0, $sformatf("BSDL: output pin %0d of the bench has no cell", p));
    check(!tristate(p) || control_cell[p] >= 0 && u_bsdl.cell_function[control_cell[p]] == "control", $sformatf("BSDL: tristate output pin %0d has no control cell", p));
  end
endtask

// Boundary register contents that drive outputs and enables. Every input
// cell holds 0, so under EXTEST the core sees rst_n low.
function automatic logic [255:0] boundary_vector(input logic [PIN_OUTPUTS-1:0] values, input logic [PIN_OUTPUTS-1:0] enables);
  logic [255:0] vector;
  vector = '0;
  for (int p = 0; p < PIN_OUTPUTS; p++) begin
    if (output_cell[p] >= 0)
      vector[output_cell[p]] = values[p];
    if (tristate(p) && control_cell[p] >= 0)
      vector[control_cell[p]] = enables[p] ? !u_bsdl.cell_disable[output_cell[p]] : u_bsdl.cell_disable[output_cell[p]];
  end
  return vector;
endfunction

task automatic check_outputs(input logic [PIN_OUTPUTS-1:0] values, input logic [PIN_OUTPUTS-1:0] enables, input string what);
  logic [PIN_OUTPUTS-1:0] seen;
  seen = output_pins();
  for (int p = 0; p < PIN_OUTPUTS; p++) begin
    if (tristate(p) && !enables[p])
      check(board_drives(p) || pin_undriven[p], $sformatf("%s: output pin %0d is driven, expected undriven", what, p));
    else
      check(!pin_undriven[p] && seen[p] === values[p], $sformatf("%s: output pin %0d is %b, expected %b", what, p, seen[p], values[p]));
  end
endtask

task automatic check_inputs(input logic [PIN_INPUTS-1:0] values, input logic [PIN_INPUTS-1:0] care, input string what);
  for (int p = 0; p < PIN_INPUTS; p++)
    if (care[p] && input_cell[p] >= 0)
      check(u_tap.captured[input_cell[p]] === values[p], $sformatf("%s: input pin %0d captured %b, expected %b", what, p, u_tap.captured[input_cell[p]], values[p]));
endtask

// One EXTEST scan: inputs driven, captured, then the outputs updated
task automatic extest_scan(input logic [PIN_INPUTS-1:0] inputs, input logic [PIN_INPUTS-1:0] care, input logic [PIN_OUTPUTS-1:0] values, input logic [PIN_OUTPUTS-1:0] enables, input string what);
  forced = inputs[19:0];
  gpio_value = inputs[23:20];
  #(20.0);
  u_tap.shift_dr(u_bsdl.cells, boundary_vector(values, enables));
  check_inputs(inputs, care, what);
  check_outputs(values, enables, what);
endtask

task automatic tap_registers();
  int length;
  logic [3:0] unused [8];

  // After trst_n: TDO undriven, IDCODE selected, IR captures 01
  core_run = 1'b0;
  trst_hold = 1'b1;
  #(TRST_MIN_NS);
  trst_hold = 1'b0;
  u_tap.tdo_enabled_idle = 0;
  u_tap.steps(1'b0, 4);
  u_tap.shift_dr(32, '0);
  check(u_tap.captured[31:0] == IDCODE, $sformatf("IDCODE after trst_n: 0x%08h", u_tap.captured[31:0]));
  u_tap.shift_ir(IR_IDCODE);
  check(u_tap.captured[1:0] == 2'b01, $sformatf("IR capture 0x%h, bits 1:0 must be 01", u_tap.captured[3:0]));
  u_tap.measure_dr(length);
  check(length == 32, $sformatf("IDCODE register is %0d bits", length));

  u_tap.shift_ir(IR_BYPASS);
  u_tap.measure_dr(length);
  check(length == 1, $sformatf("BYPASS register is %0d bits", length));
  u_tap.shift_dr(9, 9'h0A5);
  check(u_tap.captured[8:0] == {8'hA5, 1'b0}, $sformatf("BYPASS gives 0x%03h for 0x0A5", u_tap.captured[8:0]));

  unused = '{4'b0011, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1100, 4'b1110};
  foreach (unused[i]) begin
    u_tap.shift_ir(unused[i]);
    u_tap.measure_dr(length);
    check(length == 1, $sformatf("unused instruction %b selects %0d bits, not the bypass register", unused[i], length));
  end

  u_tap.shift_ir(IR_SAMPLE);
  u_tap.measure_dr(length);
  check(length == u_bsdl.cells, $sformatf("boundary register is %0d bits, the BSDL gives %0d", length, u_bsdl.cells));

  u_tap.reset_by_tms();
  u_tap.shift_dr(32, '0);
  check(u_tap.captured[31:0] == IDCODE, $sformatf("IDCODE after Test-Logic-Reset by TMS: 0x%08h", u_tap.captured[31:0]));
  check(u_tap.tdo_enabled_idle == 0, $sformatf("tdo was driven in %0d TCK cycles outside Shift-IR and Shift-DR", u_tap.tdo_enabled_idle));
  core_run = 1'b1;
endtask

// SAMPLE while the chip works: input cells take the pins, output cells what
// the core drives, which the pads show wherever they are enabled
task automatic tap_sample();
  logic [31:0] got;
  bit enabled;

  load_case("short");
  stream(0, 3 * SWEEP_WORDS + 17);
  wait (!u_afe.running);
  reg_write(REG_GPIO, 32'h36);
  reg_write(REG_AFE_CTL, 32'h1234);

  u_tap.shift_ir(IR_SAMPLE);
  for (int i = 0; i < 6; i++) begin
    gpio_value = 4'($urandom);
    gpio_oe = 4'b1100;
    #(100.0 * i + 30.0);
    u_tap.shift_dr(u_bsdl.cells, '0);
    check_inputs(pins_at_capture, '1, $sformatf("SAMPLE %0d", i));
    for (int p = 0; p < PIN_OUTPUTS; p++) begin
      enabled = !tristate(p) || u_tap.captured[control_cell[p]] != u_bsdl.cell_disable[output_cell[p]];
      if (enabled)
        check(!undriven_at_capture[p] && u_tap.captured[output_cell[p]] == outputs_at_capture[p], $sformatf("SAMPLE %0d: output pin %0d captured %b, the pad shows %b", i, p, u_tap.captured[output_cell[p]], outputs_at_capture[p]));
      else
        check(board_drives(p) || undriven_at_capture[p], $sformatf("SAMPLE %0d: output pin %0d captured as disabled but driven", i, p));
    end
  end
  reg_read(REG_CHIP_ID, got);
  check(got == CHIP_ID, "SPI read while SAMPLE is held");
  gpio_oe = 4'b0000;
  reg_write(REG_GPIO, 32'h0);
endtask

task automatic tap_extest();
  logic [PIN_INPUTS-1:0] inputs;
  logic [PIN_INPUTS-1:0] care;
  logic [PIN_OUTPUTS-1:0] values;
  logic [PIN_OUTPUTS-1:0] enables;
  logic [31:0] got;

  // PRELOAD the safe state, then EXTEST drives it at once
  force_inputs = 1'b1;
  forced = 20'h0_8000;
  u_tap.shift_ir(IR_SAMPLE);
  values = 9'b0_0000_0101;
  u_tap.shift_dr(u_bsdl.cells, boundary_vector(values, '0));
  u_tap.shift_ir(IR_EXTEST);
  check_outputs(values, '0, "EXTEST after PRELOAD");

  // Outputs off: every input, gpio included, walks a one and a zero
  gpio_oe = 4'b1111;
  care = '1;
  for (int j = 0; j < 2 * PIN_INPUTS + 2; j++) begin
    if (j == 0)
      inputs = '0;
    else if (j == 1)
      inputs = '1;
    else if (j < PIN_INPUTS + 2)
      inputs = PIN_INPUTS'(1) << (j - 2);
    else
      inputs = ~(PIN_INPUTS'(1) << (j - PIN_INPUTS - 2));
    values = PIN_OUTPUTS'(j);
    extest_scan(inputs, care, values, '0, $sformatf("EXTEST inputs %0d", j));
  end

  // Outputs on: every output walks a one and a zero, and each gpio input
  // cell sees its own pad
  gpio_oe = 4'b0000;
  inputs = '0;
  for (int j = 0; j < 2 * PIN_OUTPUTS + 2; j++) begin
    logic [PIN_OUTPUTS-1:0] previous;
    previous = values;
    if (j == 0)
      values = '0;
    else if (j == 1)
      values = '1;
    else if (j < PIN_OUTPUTS + 2)
      values = PIN_OUTPUTS'(1) << (j - 2);
    else
      values = ~(PIN_OUTPUTS'(1) << (j - PIN_OUTPUTS - 2));
    care = j == 0 ? PIN_INPUTS'(20'hF_FFFF) : '1;
    inputs[23:20] = previous[8:5];
    extest_scan(inputs, care, values, '1, $sformatf("EXTEST outputs %0d", j));
  end

  // Each tristate output enabled alone
  for (int p = 0; p < PIN_OUTPUTS; p++) begin
    if (!tristate(p))
      continue;
    enables = PIN_OUTPUTS'(1) << p;
    values = '1;
    care = 20'hF_FFFF;
    extest_scan(inputs, care, values, enables, $sformatf("EXTEST enable of output pin %0d alone", p));
  end

  // Back to the function through Test-Logic-Reset
  enables = '0;
  extest_scan(inputs, 20'hF_FFFF, '0, '0, "EXTEST outputs off");
  forced = 20'h4_8000;
  u_tap.reset_by_tms();
  force_inputs = 1'b0;
  cycles(20);
  reg_read(REG_CHIP_ID, got);
  check(got == CHIP_ID, $sformatf("CHIP_ID 0x%08h after EXTEST", got));
  u_ctl.clear();
  reg_write(REG_AFE_CTL, 32'hC3A5);
  cycles(400);
  check(u_ctl.count == 1 && u_ctl.received[0] == 16'hC3A5, "AFE control word after EXTEST");
endtask

// EXTEST while the chip works. For about ten TCK cycles inside lines first
// to last of a stream sweep, the boundary register holds the core side of the
// AFE data pins at word, which the stream itself carries on those lines, so
// the reports stay the model's. The AFE plays that sweep at a third of its
// rate to make room for the span. The other input cells hold their pins' idle
// levels with rst_n high, and the outputs are held low and disabled.
task automatic extest_span(input int sweep, input int first, input int last, input logic [11:0] word);
  logic [PIN_INPUTS-1:0] inputs;
  logic [255:0] vector;
  int began;
  int ended;

  inputs = '0;
  inputs[11:0] = word;
  inputs[15] = 1'b1;
  inputs[18] = 1'b1;
  vector = boundary_vector('0, '0);
  for (int p = 0; p < PIN_INPUTS; p++)
    if (input_cell[p] >= 0)
      vector[input_cell[p]] = inputs[p];
  u_tap.shift_ir(IR_SAMPLE);
  u_tap.shift_dr(u_bsdl.cells, vector);

  u_afe.burst_period_ns = 3.0 * u_afe.period_ns;
  u_afe.burst_from = sweep * SWEEP_WORDS;
  u_afe.burst_to = (sweep + 1) * SWEEP_WORDS;
  wait (u_afe.presented >= sweep * SWEEP_WORDS + first);
  u_tap.shift_ir(IR_EXTEST);
  began = u_afe.presented - sweep * SWEEP_WORDS;
  u_tap.shift_ir(IR_BYPASS);
  ended = u_afe.presented - sweep * SWEEP_WORDS;
  check(began > first && ended < last, $sformatf("EXTEST over stream sweep %0d: held from line %0d to %0d, outside lines %0d to %0d", sweep, began, ended, first, last));
  note($sformatf("EXTEST over stream sweep %0d: afe_data held at 0x%03h from line %0d to %0d", sweep, word, began, ended));
  wait (u_afe.presented >= (sweep + 1) * SWEEP_WORDS);
  u_afe.burst_from = -1;
endtask

task automatic run_tap();
  tap_read_bsdl();
  tap_registers();
  tap_sample();
  tap_extest();
endtask
