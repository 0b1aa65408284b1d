// IDCODE, BYPASS, BIST, SAMPLE/PRELOAD and EXTEST through the TAP pins of a netlist
`timescale 1ns / 1ps

module gate_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real AFE_PERIOD = 15.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real SCK_HALF = 62.5;
  localparam int PORTS = 29;
  localparam int IDCODE_LENGTH = 32;
  localparam int VERSION_LSB = 28;
  localparam int CELLS_MAX = 64;
  localparam int REPORTED_MAX = 20;
  localparam int RANDOM_PATTERNS = 8;
  localparam logic [6:0] REG_GPIO = 7'h0E;
  localparam logic [7:0] MARKER = 8'hA5;

  // Cell kinds and port numbers as bsdl_table.py writes them
  localparam int INPUT = 0;
  localparam int OBSERVE = 1;
  localparam int OUTPUT2 = 2;
  localparam int OUTPUT3 = 3;
  localparam int CONTROL = 4;
  localparam int CORE_CLK = 1;
  localparam int RST_N = 2;
  localparam int AFE_CLK = 19;
  localparam int GPIO = 25;

  // Pins
  logic [PORTS-1:0] level = '0;
  logic [3:0]       gpio_drive = '0;
  bit               clocks_on = 1'b0;
  bit               spi_on = 1'b0;
  logic             core_clk_run = 1'b0;
  logic             afe_clk_run = 1'b0;
  logic             sck = 1'b0;
  logic             cs_n = 1'b1;
  logic             mosi = 1'b0;
  logic             tck = 1'b0;
  logic             tms = 1'b1;
  logic             tdi = 1'b0;
  logic             trst_n = 1'b1;

  wire        core_clk = clocks_on ? core_clk_run : level[CORE_CLK];
  wire        afe_clk = clocks_on ? afe_clk_run : level[AFE_CLK];
  wire        spi_sck = spi_on ? sck : level[20];
  wire        spi_cs_n = spi_on ? cs_n : level[21];
  wire        spi_mosi = spi_on ? mosi : level[22];
  wire        test_mode = level[0];
  wire        rst_n = level[RST_N];
  wire [11:0] afe_data = level[17:6];
  wire        afe_frame = level[18];
  wire        afe_ctl_clk;
  wire        afe_ctl_data;
  wire        afe_ctl_strobe;
  wire        spi_miso;
  wire        host_irq;
  wire        tdo;
  wire [3:0]  gpio;

  for (genvar g = 0; g < 4; g++) begin : g_gpio
    assign gpio[g] = gpio_drive[g] ? level[GPIO + g] : 1'bz;
  end

  wire [PORTS-1:0] pin = {
    gpio, host_irq, spi_miso, spi_mosi, spi_cs_n, spi_sck, afe_clk, afe_frame,
    afe_data, afe_ctl_clk, afe_ctl_data, afe_ctl_strobe, rst_n, core_clk, test_mode
  };

  stylus dut (
    .afe_data(afe_data),
    .afe_frame(afe_frame),
    .afe_clk(afe_clk),
    .afe_ctl_clk(afe_ctl_clk),
    .afe_ctl_data(afe_ctl_data),
    .afe_ctl_strobe(afe_ctl_strobe),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .host_irq(host_irq),
    .gpio(gpio),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo)
  );

  initial begin
    #1.0;
    forever #(CORE_PERIOD / 2) core_clk_run = ~core_clk_run;
  end

  initial begin
    #3.1;
    forever #(AFE_PERIOD / 2) afe_clk_run = ~afe_clk_run;
  end

  function automatic string port_name(input int port);
    case (port)
      0: return "test_mode";
      1: return "core_clk";
      2: return "rst_n";
      3: return "afe_ctl_strobe";
      4: return "afe_ctl_data";
      5: return "afe_ctl_clk";
      18: return "afe_frame";
      19: return "afe_clk";
      20: return "spi_sck";
      21: return "spi_cs_n";
      22: return "spi_mosi";
      23: return "spi_miso";
      24: return "host_irq";
    endcase
    if (port >= GPIO)
      return $sformatf("gpio[%0d]", port - GPIO);
    return $sformatf("afe_data[%0d]", port - 6);
  endfunction

  // Boundary register and TAP from the BSDL
  logic [31:0] table_word [0:CELLS_MAX-1];
  int ir_length;
  int ir_capture;
  int code_extest;
  int code_sample;
  int code_idcode;
  int bypass_mask;
  int code_bist;
  logic [31:0] idcode_register;
  logic [31:0] idcode_expected;
  int version_flips;
  int bist_length;
  int cells;
  int bist_idle;
  logic [PORTS-1:0] held_mask;
  logic [PORTS-1:0] held_value;

  function automatic int kind_of(input int index);
    return table_word[index][31:24];
  endfunction

  function automatic int port_of(input int index);
    return table_word[index][23:16];
  endfunction

  function automatic int control_of(input int index);
    return table_word[index][15:8];
  endfunction

  function automatic logic disable_of(input int index);
    return table_word[index][0];
  endfunction

  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= REPORTED_MAX)
      $display("GATE ERROR %s", text);
  endtask

  // TAP: TMS and TDI change while TCK is low, TDO is read just before the rise
  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through one scan and back. Bit 0 goes first, and the
  // update stage or the instruction loads on the falling edge in Update.
  // TDI outside Shift is tdi_idle, which the BYPASS run sets to 1.
  logic tdi_idle = 1'b0;

  task automatic tap_scan(input bit instruction, input int length, input logic [CELLS_MAX-1:0] data_in,
                          output logic [CELLS_MAX-1:0] data_out);
    logic bit_out;

    tap_cycle(1'b1, tdi_idle, bit_out);
    if (instruction)
      tap_cycle(1'b1, tdi_idle, bit_out);
    tap_cycle(1'b0, tdi_idle, bit_out);
    tap_cycle(1'b0, tdi_idle, bit_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_cycle(1'b1, tdi_idle, bit_out);
    tap_cycle(1'b0, tdi_idle, bit_out);
  endtask

  task automatic load_instruction(input int code);
    logic [CELLS_MAX-1:0] captured;

    tap_scan(1'b1, ir_length, CELLS_MAX'(code), captured);
    if (captured[CELLS_MAX-1:0] !== CELLS_MAX'(ir_capture))
      error($sformatf("Capture-IR gave %b, the BSDL says %b", captured[7:0], ir_capture[7:0]));
  endtask

  task automatic check_idcode(input string when, input logic [CELLS_MAX-1:0] read);
    if (read[IDCODE_LENGTH-1:0] !== idcode_expected)
      error($sformatf("IDCODE %s reads %h, expected %h, difference %h", when, read[IDCODE_LENGTH-1:0],
                      idcode_expected, read[IDCODE_LENGTH-1:0] ^ idcode_expected));
    if (read[IDCODE_LENGTH +: 8] !== MARKER)
      error($sformatf("the IDCODE register is not %0d bits long %s", IDCODE_LENGTH, when));
  endtask

  // IDCODE from Test-Logic-Reset, where trst_n has left the TAP, and again
  // with the instruction loaded. The version bits are captured from the
  // metal revision ties in Capture-DR.
  task automatic run_idcode();
    logic [CELLS_MAX-1:0] after_reset;
    logic [CELLS_MAX-1:0] loaded;

    tap_idle(1);
    tap_scan(1'b0, IDCODE_LENGTH + 8, CELLS_MAX'(MARKER), after_reset);
    load_instruction(code_idcode);
    tap_scan(1'b0, IDCODE_LENGTH + 8, CELLS_MAX'(MARKER), loaded);

    if (version_flips == 0)
      $display("GATE IDCODE %h after trst_n, %h with the IDCODE instruction, BSDL %h",
               after_reset[IDCODE_LENGTH-1:0], loaded[IDCODE_LENGTH-1:0], idcode_register);
    else
      $display("GATE IDCODE %h after trst_n, %h with the IDCODE instruction, expected %h (BSDL %h, version bits %b moved)",
               after_reset[IDCODE_LENGTH-1:0], loaded[IDCODE_LENGTH-1:0], idcode_expected, idcode_register,
               version_flips[3:0]);
    check_idcode("after trst_n", after_reset);
    check_idcode("with the IDCODE instruction", loaded);
    tap_reset();
  endtask

  // BYPASS under every code that the BSDL lists for it: a one-bit register
  // that captures 0 in Capture-DR, so that the first bit out is 0, and then
  // gives each TDI bit back one TCK later. Each scan ends on a 1, and TDI is
  // 1 in Capture-DR too, so a register that missed its capture, or took TDI
  // there, would hand out a 1 first.
  localparam int BYPASS_SCAN = 24;

  task automatic run_bypass();
    logic [CELLS_MAX-1:0] data_in;
    logic [CELLS_MAX-1:0] data_out;
    logic [CELLS_MAX-1:0] expected;
    int codes = 0;

    for (int code = 0; code < (1 << ir_length); code++) begin
      if (!bypass_mask[code])
        continue;
      load_instruction(code);
      tdi_idle = 1'b1;
      for (int scan = 0; scan < 2; scan++) begin
        data_in = CELLS_MAX'({$urandom, $urandom});
        data_in[BYPASS_SCAN-1] = 1'b1;
        tap_scan(1'b0, BYPASS_SCAN, data_in, data_out);
        expected = {data_in[CELLS_MAX-2:0], 1'b0};
        if (data_out[BYPASS_SCAN-1:0] !== expected[BYPASS_SCAN-1:0])
          error($sformatf("BYPASS under code %b gave %h for %h, expected %h", code[3:0],
                          data_out[BYPASS_SCAN-1:0], data_in[BYPASS_SCAN-1:0], expected[BYPASS_SCAN-1:0]));
      end
      tdi_idle = 1'b0;
      codes++;
    end
    if (codes == 0)
      error("the BSDL lists no code for BYPASS");
    $display("GATE BYPASS %0d codes, %0d bits through each twice", codes, BYPASS_SCAN);
    tap_reset();
  endtask

  // SPI host, mode 0 at 8 MHz
  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] frame;

    frame = {1'b1, address, data};
    spi_on = 1'b1;
    cs_n = 1'b1;
    sck = 1'b0;
    #(SCK_HALF * 2);
    cs_n = 1'b0;
    for (int i = 39; i >= 0; i--) begin
      mosi = frame[i];
      #(SCK_HALF);
      sck = 1'b1;
      #(SCK_HALF);
      sck = 1'b0;
    end
    #(SCK_HALF);
    cs_n = 1'b1;
    #(SCK_HALF * 2);
  endtask

  // BIST on every macro: load the instruction, wait in Run-Test/Idle, read
  // the status. Done and every pass bit must be 1.
  task automatic run_bist();
    logic [CELLS_MAX-1:0] status;
    logic [CELLS_MAX-1:0] ones;

    load_instruction(code_bist);
    tap_idle(bist_idle);

    // A marker shifted in behind the status shows the register's length
    tap_scan(1'b0, bist_length + 8, CELLS_MAX'(MARKER), status);
    ones = (CELLS_MAX'(1) << bist_length) - 1;
    $display("GATE BIST status %h after %0d TCK cycles, %0d bits", status & ones, bist_idle, bist_length);
    if ((status & ones) !== ones)
      error($sformatf("BIST status reads %h, expected %h", status & ones, ones));
    if (status[bist_length +: 8] !== MARKER)
      error($sformatf("the BIST status register is not %0d bits long", bist_length));
    tap_reset();
  endtask

  function automatic bit bench_drives(input int port);
    return port >= GPIO && gpio_drive[port - GPIO];
  endfunction

  // SAMPLE with the core driving some GPIO and, if asked, spi_miso. The
  // clocks stop before the capture, so every pin holds still.
  task automatic run_sample(input logic [3:0] gpio_value, input logic [3:0] gpio_enable, input bit miso_on);
    logic [CELLS_MAX-1:0] captured;
    logic expected;
    int port;
    int checked;

    clocks_on = 1'b1;
    level = PORTS'($urandom);
    level[RST_N] = 1'b1;
    level = (level & ~held_mask) | (held_value & held_mask);
    gpio_drive = ~gpio_enable;
    spi_write(REG_GPIO, {24'b0, gpio_enable, gpio_value});
    if (miso_on)
      cs_n = 1'b0;
    repeat (8) @(posedge core_clk_run);
    clocks_on = 1'b0;
    spi_on = 1'b0;
    #(TCK_PERIOD);

    load_instruction(code_sample);
    tap_scan(1'b0, cells, '0, captured);

    checked = 0;
    for (int index = 0; index < cells; index++) begin
      port = port_of(index);
      case (kind_of(index))
        INPUT, OBSERVE, OUTPUT2: expected = pin[port];
        OUTPUT3: expected = (bench_drives(port) || pin[port] === 1'bz) ? 1'bx : pin[port];
        default: expected = (!bench_drives(port) && pin[port] !== 1'bz) ? !disable_of(index) : disable_of(index);
      endcase
      if (kind_of(index) != OUTPUT3 && $isunknown(expected))
        error($sformatf("SAMPLE: pin %s reads %b", port_name(port), expected));
      else if (!$isunknown(expected)) begin
        checked++;
        if (captured[index] !== expected)
          error($sformatf("SAMPLE: cell %0d (%s) captured %b, pin %b", index, port_name(port), captured[index], expected));
      end
    end
    $display("GATE SAMPLE checked %0d of %0d cells, GPIO %b enabled %b, spi_miso enabled %b",
             checked, cells, gpio_value, gpio_enable, spi_miso !== 1'bz);
  endtask

  function automatic bit enabled(input int index, input logic [CELLS_MAX-1:0] pattern);
    return kind_of(index) == OUTPUT2 || pattern[control_of(index)] != disable_of(index);
  endfunction

  // Pins that the boundary register drives under EXTEST, and the pins that
  // the bench then drives for the next capture
  task automatic check_outputs(input int number, input logic [CELLS_MAX-1:0] pattern);
    logic expected;

    for (int index = 0; index < cells; index++) begin
      if (kind_of(index) == OUTPUT2 || kind_of(index) == OUTPUT3) begin
        expected = enabled(index, pattern) ? pattern[index] : 1'bz;
        if (pin[port_of(index)] !== expected)
          error($sformatf("EXTEST pattern %0d: pin %s is %b, cell %0d gives %b",
                          number, port_name(port_of(index)), pin[port_of(index)], index, expected));
      end
    end
  endtask

  task automatic drive_inputs(input logic [CELLS_MAX-1:0] pattern);
    level = '0;
    gpio_drive = 4'b1111;
    for (int index = 0; index < cells; index++) begin
      if (kind_of(index) == INPUT || kind_of(index) == OBSERVE)
        level[port_of(index)] = pattern[index];
      else if (kind_of(index) == OUTPUT3 && port_of(index) >= GPIO && enabled(index, pattern))
        gpio_drive[port_of(index) - GPIO] = 1'b0;
    end
    level = (level & ~held_mask) | (held_value & held_mask);
  endtask

  // PRELOAD, then EXTEST with a walking one, a walking zero and random
  // patterns over the whole register. Each scan captures the pins driven
  // for the pattern before it and loads the next one.
  task automatic run_extest();
    logic [CELLS_MAX-1:0] pattern [0:2*CELLS_MAX+RANDOM_PATTERNS+1];
    logic [CELLS_MAX-1:0] ones;
    logic [CELLS_MAX-1:0] captured;
    logic [PORTS-1:0] driven;
    int last;

    ones = (CELLS_MAX'(1) << cells) - 1;
    last = 2 * cells + RANDOM_PATTERNS + 1;
    pattern[0] = '0;
    for (int index = 0; index < cells; index++) begin
      pattern[1 + index] = CELLS_MAX'(1) << index;
      pattern[1 + cells + index] = ones & ~(CELLS_MAX'(1) << index);
    end
    for (int number = 2 * cells + 1; number < last; number++)
      pattern[number] = ones & {$urandom, $urandom};
    pattern[last] = '0;

    clocks_on = 1'b0;
    spi_on = 1'b0;
    load_instruction(code_sample);
    tap_scan(1'b0, cells, pattern[0], captured);
    load_instruction(code_extest);

    for (int number = 0; number < last; number++) begin
      gpio_drive = '0;
      #(TCK_PERIOD / 2);
      check_outputs(number, pattern[number]);
      drive_inputs(pattern[number]);
      #(TCK_PERIOD / 2);
      driven = pin;
      tap_scan(1'b0, cells, pattern[number + 1], captured);
      for (int index = 0; index < cells; index++) begin
        if ((kind_of(index) == INPUT || kind_of(index) == OBSERVE) && captured[index] !== driven[port_of(index)])
          error($sformatf("EXTEST pattern %0d: cell %0d (%s) captured %b, pin %b",
                          number, index, port_name(port_of(index)), captured[index], driven[port_of(index)]));
      end
    end
    $display("GATE EXTEST %0d patterns over %0d cells", last, cells);
  endtask

  initial begin
    string table_file;
    int seed;
    bit idcode_only;

    if (!$value$plusargs("table=%s", table_file) || !$value$plusargs("ir_length=%d", ir_length)
        || !$value$plusargs("ir_capture=%d", ir_capture) || !$value$plusargs("extest=%d", code_extest)
        || !$value$plusargs("sample=%d", code_sample) || !$value$plusargs("bist=%d", code_bist)
        || !$value$plusargs("idcode=%d", code_idcode) || !$value$plusargs("idcode_register=%h", idcode_register)
        || !$value$plusargs("bist_length=%d", bist_length) || !$value$plusargs("boundary_length=%d", cells)
        || !$value$plusargs("held_mask=%d", held_mask) || !$value$plusargs("held_value=%d", held_value)
        || !$value$plusargs("bypass_mask=%d", bypass_mask)) begin
      $display("GATE FAIL: the BSDL's figures are missing from the command line");
      $finish;
    end
    if (!$value$plusargs("bist_idle=%d", bist_idle))
      bist_idle = 400;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    idcode_only = $test$plusargs("idcode_only");

    // A netlist with revision bits moved to their other tie cells must read
    // exactly those version bits inverted (bit k of version_flips for
    // version bit k)
    version_flips = 0;
    if ($value$plusargs("version_flips=%d", version_flips)
        && (version_flips < 0 || version_flips >= (1 << (IDCODE_LENGTH - VERSION_LSB)))) begin
      $display("GATE FAIL: version bits %0d do not fit the field", version_flips);
      $finish;
    end
    idcode_expected = idcode_register ^ (32'(version_flips) << VERSION_LSB);
    void'($urandom(seed));
    if (cells < 1 || cells > CELLS_MAX) begin
      $display("GATE FAIL: a boundary register of %0d cells", cells);
      $finish;
    end
    for (int index = 0; index < CELLS_MAX; index++)
      table_word[index] = 'x;
    $readmemh(table_file, table_word, 0, cells - 1);
    for (int index = 0; index < cells; index++) begin
      if ($isunknown(table_word[index]) || port_of(index) >= PORTS) begin
        $display("GATE FAIL: cell %0d of %s cannot be read", index, table_file);
        $finish;
      end
    end

    // Both resets, then the chip runs with the AFE bus idle
    level[RST_N] = 1'b1;
    level = (level & ~held_mask) | (held_value & held_mask);
    clocks_on = 1'b1;
    #20.2;
    level[RST_N] = 1'b0;
    trst_n = 1'b0;
    #200;
    trst_n = 1'b1;
    #40;
    level[RST_N] = 1'b1;
    #200;
    run_idcode();
    if (idcode_only) begin
      if (errors == 0)
        $display("GATE PASS: IDCODE");
      else
        $display("GATE FAIL: %0d errors", errors);
      $finish;
    end

    run_bypass();
    run_bist();
    repeat (100) @(posedge core_clk_run);
    run_sample(4'b0101, 4'b0011, 1'b1);
    run_sample(4'b1010, 4'b1100, 1'b0);
    run_extest();

    if (errors == 0)
      $display("GATE PASS: IDCODE, BYPASS, BIST, SAMPLE and EXTEST");
    else
      $display("GATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
