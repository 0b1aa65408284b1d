// Top-level testbench of the stylus position processor, one run per +test=NAME

// Case folder of the chip under test, set by its design file
`ifndef STYLUS_CASES
`define STYLUS_CASES "tests/cases"
`endif

module stylus_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import stylus_pkg::*;

  localparam int SWEEP_WORDS = 64;
  localparam int WINDOW_WORDS = SWEEPS_PER_WINDOW * SWEEP_WORDS;
  localparam int WINDOW_CYCLES = 2 * WINDOW_WORDS;
  localparam int REPORT_WORDS = 8;
  localparam int FIFO_REPORTS = 32;
  localparam int EXPECT_MAX = 8 * 512;
  localparam int NOISE_MAX = NUM_BINS * 512;
  localparam int EVENTS_MAX = 64;
  localparam int REGS_MAX = 1024;
  localparam int IRQ_MAX = 4096;
  localparam int ERRORS_MAX = 30;
  localparam string CASE_FOLDER = `STYLUS_CASES;

  localparam int IRQ_REPORT = 0;
  localparam int IRQ_ABORT = 1;
  localparam int IRQ_DROPPED = 2;
  localparam int IRQ_BIST = 3;
  localparam int IRQ_SKIP = 4;

  // kinds of events.hex entries
  localparam int EVENT_WRITE = 1;
  localparam int EVENT_SKIP = 2;
  localparam int EVENT_SPAN = 3;
  localparam int EVENT_CUT = 4;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_BIST = 2;
  localparam int STATUS_TRIM = 3;

  localparam int FLAG_TIP_X = 8;
  localparam int FLAG_RING_Y = 11;
  localparam int FLAG_LEARNED = 14;
  localparam int FLAG_BIST = 15;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_SAMPLE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1535_4001;
  localparam int BIST_STATUS_BITS = NUM_BINS + 3;

  // minimum low times of the resets
  localparam real RESET_MIN_NS = 15.0;
  localparam real TRST_MIN_NS = 100.0;

  // Largest difference of a fitted position from the model's, in 1/256 line
  // pitch, where the window's sweeps or NCO phases differ from the model's
  localparam int TIP_TOLERANCE = 32;
  localparam int RING_TOLERANCE = 128;

  // pins

  logic        core_clk_gen;
  logic        rst_n_drive;
  logic        test_mode_drive;
  logic        trst_hold;
  logic [3:0]  gpio_oe;
  logic [3:0]  gpio_value;

  wire  [11:0] source_data;
  wire         source_frame;
  wire         source_clk;
  wire         master_sck;
  wire         master_cs_n;
  wire         master_mosi;
  wire         tap_trst_n;

  wire  [11:0] afe_data;
  wire         afe_frame;
  wire         afe_clk;
  wire         afe_ctl_clk;
  wire         afe_ctl_data;
  wire         afe_ctl_strobe;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         host_irq;
  wire  [3:0]  gpio;
  wire         core_clk;
  wire         rst_n;
  wire         test_mode;
  wire         tck;
  wire         tms;
  wire         tdi;
  wire         trst_n;
  wire         tdo;

  // Inputs held by the boundary-scan run, in the bench's own pin order:
  // afe_data 0 to 11, afe_frame, afe_clk, spi_sck, spi_cs_n, spi_mosi,
  // core_clk, rst_n, test_mode. The gpio pins follow as 20 to 23.
  localparam int PIN_INPUTS = 24;
  localparam int PIN_OUTPUTS = 9;

  bit          force_inputs;
  logic [19:0] forced;

  assign afe_data = force_inputs ? forced[11:0] : source_data;
  assign afe_frame = force_inputs ? forced[12] : source_frame;
  assign afe_clk = force_inputs ? forced[13] : source_clk;
  assign spi_sck = force_inputs ? forced[14] : master_sck;
  assign spi_cs_n = force_inputs ? forced[15] : master_cs_n;
  assign spi_mosi = force_inputs ? forced[16] : master_mosi;
  assign core_clk = force_inputs ? forced[17] : core_clk_gen;
  assign rst_n = force_inputs ? forced[18] : rst_n_drive;
  assign test_mode = force_inputs ? forced[19] : test_mode_drive;
  assign trst_n = tap_trst_n & ~trst_hold;

  for (genvar k = 0; k < 4; k++) begin : g_gpio
    assign gpio[k] = gpio_oe[k] ? gpio_value[k] : 1'bz;
  end

  // Undriven pins, in the bench's output order. Verilator sees a z only in
  // a continuous assignment or a process, never inside a function.
  wire [PIN_OUTPUTS-1:0] pin_undriven;
  wire tdo_undriven;

  assign pin_undriven = {gpio[3] === 1'bz, gpio[2] === 1'bz, gpio[1] === 1'bz, gpio[0] === 1'bz, 1'b0, spi_miso === 1'bz, 3'b000};
  assign tdo_undriven = tdo === 1'bz;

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

  afe_source u_afe (
    .afe_clk(source_clk),
    .afe_data(source_data),
    .afe_frame(source_frame)
  );

  spi_master u_spi (
    .sck(master_sck),
    .cs_n(master_cs_n),
    .mosi(master_mosi),
    .miso(spi_miso),
    .miso_undriven(pin_undriven[3])
  );

  tap_driver u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(tap_trst_n),
    .tdo(tdo),
    .tdo_undriven(tdo_undriven)
  );

  afe_ctl_monitor u_ctl (
    .afe_ctl_clk(afe_ctl_clk),
    .afe_ctl_data(afe_ctl_data),
    .afe_ctl_strobe(afe_ctl_strobe),
    .rst_n(rst_n)
  );

  bsdl_reader u_bsdl ();

  // clock, cycle count and pin monitors

  // Values that processes read from time 0 are given where they are
  // declared, so they hold whatever the start state of the simulation.
  real    period_ns = 0.0;
  string  test_name;
  int     errors = 0;
  longint cycle = 0;

  initial
    core_clk_gen = 1'b0;

  // The TAP run stops the clock while it tests the TAP alone
  bit core_run = 1'b1;

  // The cycle count moves with the rising edge, and the bench reads it only
  // away from rising edges.
  real last_edge_ns = 0.0;

  always begin
    if (period_ns > 0.0) begin
      #(period_ns / 2.0);
      core_clk_gen = core_run && !core_clk_gen;
      if (core_clk_gen) begin
        cycle = cycle + 1;
        last_edge_ns = $realtime;
      end
    end else begin
      #1;
    end
  end

  // Rising edges of host_irq, seen at the falling clock edge so that the
  // cycle number does not race the register that drives the pin
  int     irq_rises = 0;
  longint irq_rise_cycle [0:IRQ_MAX-1];

  always @(posedge host_irq) begin
    @(negedge core_clk_gen);
    irq_rise_cycle[irq_rises % IRQ_MAX] = cycle;
    irq_rises++;
  end

  // Core cycle of the rising afe_clk edge that took the last word of each
  // window of the stream
  longint window_end_cycle [0:511];

  always @(posedge afe_clk) begin
    if (!force_inputs && u_afe.presented >= 0 && (u_afe.presented + 1) % WINDOW_WORDS == 0)
      window_end_cycle[((u_afe.presented + 1) / WINDOW_WORDS - 1) % 512] = cycle;
  end

  // No port may drive while its logic is in reset
  int miso_in_reset = 0;
  int irq_in_reset = 0;

  always begin
    wait (rst_n_drive === 1'b0);
    @(negedge core_clk_gen);
    if (!force_inputs && rst_n_drive === 1'b0 && cycle > 4) begin
      if (!pin_undriven[3])
        miso_in_reset++;
      if (host_irq === 1'b1)
        irq_in_reset++;
    end
  end

  // checks

  task automatic finish_run();
    check(u_ctl.reset_seen, "rst_n never fell, so the AFE control pins were not checked");
    check(u_ctl.launch_errors == 0, $sformatf("afe_ctl_data or afe_ctl_strobe changed away from the falling edge of afe_ctl_clk %0d times", u_ctl.launch_errors));
    check(miso_in_reset == 0, $sformatf("spi_miso was driven in %0d cycles of reset", miso_in_reset));
    check(irq_in_reset == 0, $sformatf("host_irq was high in %0d cycles of reset", irq_in_reset));
    check(u_spi.undriven_bits == 0, $sformatf("spi_miso was undriven in %0d bits of read frames", u_spi.undriven_bits));
    if (errors == 0) begin
      $display("run %s: all checks passed at %0.1f us", test_name, $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: run %s, %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic check(input bit ok, input string message);
    if (!ok) begin
      errors++;
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
      if (errors >= ERRORS_MAX) begin
        $display("BENCH FAIL: run %s stopped after %0d errors", test_name, errors);
        $finish;
      end
    end
  endtask

  task automatic note(input string message);
    $display("[%0.1f us] %s", $realtime / 1000.0, message);
  endtask

  function automatic bit gpio_undriven();
    return &pin_undriven[8:5];
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk_gen);
  endtask

  // registers

  localparam int ACCESS_RO = 0;
  localparam int ACCESS_RW = 1;
  localparam int ACCESS_RW1C = 2;

  logic [6:0]  register_address [$];
  string       register_name [$];
  int          register_access [$];
  logic [31:0] register_reset [$];
  logic [31:0] register_mask [$];

  // Every readable register with its reset value and the bits that hold a
  // value; the others read 0
  task automatic add_register(input logic [6:0] address, input string name, input int access, input logic [31:0] reset, input logic [31:0] mask);
    register_address.push_back(address);
    register_name.push_back(name);
    register_access.push_back(access);
    register_reset.push_back(reset);
    register_mask.push_back(mask);
  endtask

  initial begin
    add_register(REG_CHIP_ID, "CHIP_ID", ACCESS_RO, CHIP_ID, 32'hFFFF_FFFF);
    add_register(REG_STATUS, "STATUS", ACCESS_RO, 32'h0, 32'h0000_FF0F);
    add_register(REG_IRQ_STATUS, "IRQ_STATUS", ACCESS_RW1C, 32'h0, 32'h0000_001F);
    add_register(REG_IRQ_ENABLE, "IRQ_ENABLE", ACCESS_RW, 32'h0, 32'h0000_001F);
    add_register(REG_CONTROL, "CONTROL", ACCESS_RW, 32'h1, 32'h0000_0001);
    add_register(REG_THRESH_MIN, "THRESH_MIN", ACCESS_RW, 32'h200, 32'h000F_FFFF);
    add_register(REG_THRESH_MUL, "THRESH_MUL", ACCESS_RW, 32'h40, 32'h0000_00FF);
    add_register(REG_CONTACT_LEVEL, "CONTACT_LEVEL", ACCESS_RW, 32'h8000, 32'h00FF_FFFF);
    add_register(REG_LSF_SCALE, "LSF_SCALE", ACCESS_RW, 32'h00AB_00AB, 32'hFFFF_FFFF);
    add_register(REG_RING_DIST, "RING_DIST", ACCESS_RW, 32'h0200, 32'h0000_FFFF);
    add_register(REG_BASE_RATE, "BASE_RATE", ACCESS_RW, 32'h1, 32'h0000_FFFF);
    add_register(REG_GAIN_HOVER, "GAIN_HOVER", ACCESS_RW, 32'h0800_4000, 32'hFFFF_FFFF);
    add_register(REG_GAIN_CONTACT, "GAIN_CONTACT", ACCESS_RW, 32'h4000_C000, 32'hFFFF_FFFF);
    add_register(REG_AFE_CTL, "AFE_CTL", ACCESS_RW, 32'h0, 32'h0000_FFFF);
    add_register(REG_GPIO, "GPIO", ACCESS_RW, 32'h0, 32'h0000_00FF);
    for (int b = 0; b < NUM_BINS; b++)
      add_register(REG_FREQ_BASE + 7'(b), $sformatf("FREQ[%0d]", b), ACCESS_RW, 32'h0A40 + 32'h60 * b, 32'h0000_FFFF);
    for (int b = 0; b < NUM_BINS; b++)
      add_register(REG_NOISE_BASE + 7'(b), $sformatf("NOISE_FLOOR[%0d]", b), ACCESS_RO, 32'h0, 32'h0003_FFFF);
    add_register(REG_WINDOW_COUNT, "WINDOW_COUNT", ACCESS_RO, 32'h0, 32'hFFFF_FFFF);
    add_register(REG_ABORT_COUNT, "ABORT_COUNT", ACCESS_RO, 32'h0, 32'hFFFF_FFFF);
    add_register(REG_SKIP_COUNT, "SKIP_COUNT", ACCESS_RO, 32'h0, 32'hFFFF_FFFF);
    add_register(REG_DROP_COUNT, "DROP_COUNT", ACCESS_RO, 32'h0, 32'hFFFF_FFFF);
    add_register(REG_REPORT_LEVEL, "REPORT_LEVEL", ACCESS_RO, 32'h0, 32'h0000_01FF);
    add_register(REG_REPORT_DATA, "REPORT_DATA", ACCESS_RO, 32'h0, 32'hFFFF_FFFF);
  end

  task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
    u_spi.write(address, data);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
    u_spi.read(address, data);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] got;
    reg_read(address, got);
    check((got & mask) === (want & mask), $sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, got, want, mask));
  endtask

  // cases

  int          stream_words;
  int          expected_windows;
  int          regs_count;
  int          event_count;
  int          cut_count;
  logic [31:0] expected [0:EXPECT_MAX-1];
  logic [31:0] noise_expected [0:NOISE_MAX-1];
  logic [39:0] regs_list [0:REGS_MAX-1];
  logic [63:0] event_list [0:EVENTS_MAX-1];
  logic [31:0] report [0:REPORT_WORDS-1];

  // A case's stream is placed in the AFE source from word first_word, and its
  // reports and noise floors in the expected lists from window first_window,
  // so one run can hold two cases. Its event sweeps then count from the start
  // of the whole stream.
  task automatic load_case(input string name, input int first_word = 0, input int first_window = 0);
    int count;
    int floors;
    logic [31:0] reports_read [0:EXPECT_MAX-1];
    logic [31:0] noise_read [0:NOISE_MAX-1];

    u_afe.load({CASE_FOLDER, "/", name, "/afe.hex"}, first_word, stream_words);
    check(stream_words > 0 && stream_words % SWEEP_WORDS == 0, $sformatf("case %s: afe.hex holds %0d words before its sentinel", name, stream_words));

    for (int i = 0; i < REGS_MAX; i++)
      regs_list[i] = '0;
    $readmemh({CASE_FOLDER, "/", name, "/regs.hex"}, regs_list);
    regs_count = -1;
    for (int i = 0; i < REGS_MAX && regs_count < 0; i++)
      if (regs_list[i] == 40'hFF_FFFF_FFFF)
        regs_count = i;
    check(regs_count >= 0, $sformatf("case %s: regs.hex has no sentinel", name));

    for (int i = 0; i < EVENTS_MAX; i++)
      event_list[i] = '0;
    $readmemh({CASE_FOLDER, "/", name, "/events.hex"}, event_list);
    event_count = -1;
    for (int i = 0; i < EVENTS_MAX && event_count < 0; i++)
      if (event_list[i] == '1)
        event_count = i;
    check(event_count >= 0, $sformatf("case %s: events.hex has no sentinel", name));
    cut_count = 0;
    for (int i = 0; i < event_count; i++) begin
      event_list[i][59:44] += 16'(first_word / SWEEP_WORDS);
      cut_count += int'(event_list[i][63:60] == EVENT_CUT);
    end

    for (int i = 0; i < EXPECT_MAX; i++)
      reports_read[i] = '0;
    $readmemh({CASE_FOLDER, "/", name, "/reports.hex"}, reports_read);
    count = -1;
    for (int i = 0; i < EXPECT_MAX && count < 0; i++)
      if (reports_read[i] == 32'hFFFF_FFFF)
        count = i;
    expected_windows = count / REPORT_WORDS;
    check(count > 0 && count % REPORT_WORDS == 0, $sformatf("case %s: reports.hex holds %0d words before its sentinel", name, count));
    check(expected_windows + cut_count == stream_words / WINDOW_WORDS, $sformatf("case %s: %0d reports and %0d aborted windows for %0d whole windows", name, expected_windows, cut_count, stream_words / WINDOW_WORDS));

    for (int i = 0; i < NOISE_MAX; i++)
      noise_read[i] = '0;
    $readmemh({CASE_FOLDER, "/", name, "/noise.hex"}, noise_read);
    floors = -1;
    for (int i = 0; i < NOISE_MAX && floors < 0; i++)
      if (noise_read[i] == 32'hFFFF_FFFF)
        floors = i;
    check(floors == NUM_BINS * expected_windows, $sformatf("case %s: noise.hex holds %0d floors for %0d windows of %0d bins", name, floors, expected_windows, NUM_BINS));

    for (int i = 0; i < count && REPORT_WORDS * first_window + i < EXPECT_MAX; i++)
      expected[REPORT_WORDS * first_window + i] = reports_read[i];
    for (int i = 0; i < floors && NUM_BINS * first_window + i < NOISE_MAX; i++)
      noise_expected[NUM_BINS * first_window + i] = noise_read[i];
    note($sformatf("case %s: %0d words, %0d windows, %0d register writes, %0d events", name, stream_words, expected_windows, regs_count, event_count));
    if (stream_words <= 0 || regs_count < 0 || count <= 0 || floors != NUM_BINS * expected_windows || event_count < 0)
      finish_run();
  endtask

  // Reset at the minimum length with afe_clk stopped, then the case's writes.
  // Gain trims enter only the correction, which the learning window does not
  // use, so unless asked to write them first we write them while the learning
  // window streams, and save 42,000 cycles per case.
  bit trims_later = 1'b0;

  task automatic start_case(input logic [31:0] irq_enable, input bit trims_first = 1'b0, input bit reset = 1'b1);
    u_afe.stop();
    wait (!u_afe.running);
    if (reset)
      chip_reset(RESET_MIN_NS);
    cycles(4);
    for (int i = 0; i < regs_count; i++)
      if (trims_first || regs_list[i][39:32] != {1'b1, REG_TRIM})
        u_spi.transfer(regs_list[i][39:32], regs_list[i][31:0], 1, 0);
    reg_write(REG_IRQ_ENABLE, irq_enable);
    trims_later = !trims_first;
  endtask

  // Start the stream; the trims follow from a process of their own
  task automatic stream(input int first, input int last);
    @(posedge core_clk_gen);
    #(0.3 * period_ns);
    u_afe.play(first, last);
    trims_writing = trims_later;
    trims_later = 1'b0;
  endtask

  bit trims_writing = 1'b0;

  always begin
    wait (trims_writing);
    for (int i = 0; i < regs_count; i++)
      if (regs_list[i][39:32] == {1'b1, REG_TRIM})
        u_spi.transfer(regs_list[i][39:32], regs_list[i][31:0], 1, 0);
    trims_writing = 1'b0;
  end

  task automatic chip_reset(input real length_ns);
    rst_n_drive = 1'b0;
    #(length_ns);
    rst_n_drive = 1'b1;
  endtask

  task automatic read_report();
    u_spi.burst_read(REG_REPORT_DATA, REPORT_WORDS);
    for (int i = 0; i < REPORT_WORDS; i++)
      report[i] = u_spi.burst[i];
  endtask

  function automatic string report_text(input int window);
    string text;
    text = "";
    for (int i = 0; i < REPORT_WORDS; i++)
      text = {text, $sformatf(" %08h/%08h", report[i], expected[REPORT_WORDS * window + i])};
    return text;
  endfunction

  // Every word of the report against the model's window
  task automatic compare_exact(input int window, input logic [7:0] ignore_words, input string what);
    bit same;
    same = 1'b1;
    for (int i = 0; i < REPORT_WORDS; i++)
      if (!ignore_words[i] && report[i] !== expected[REPORT_WORDS * window + i])
        same = 1'b0;
    check(same, $sformatf("%s: report of window %0d differs from the model (got/expected):%s", what, window, report_text(window)));
  endtask

  // Every bin's noise floor against the model's window. The floors change
  // only when the next window's last sweep has been corrected, so any time up
  // to then will do.
  task automatic check_noise(input int window, input string what);
    logic [31:0] floor;
    for (int b = 0; b < NUM_BINS; b++) begin
      reg_read(REG_NOISE_BASE + 7'(b), floor);
      check(floor === noise_expected[NUM_BINS * window + b], $sformatf("%s: NOISE_FLOOR[%0d] after window %0d is %0d, the model has %0d", what, b, window, floor, noise_expected[NUM_BINS * window + b]));
    end
  endtask

  function automatic int half_word(input logic [31:0] word, input bit high);
    logic signed [15:0] part;
    part = high ? word[31:16] : word[15:0];
    return int'(part);
  endfunction

  // A window made of other sweeps than the model's window, or with other NCO
  // phases, gives other magnitudes, since the magnitude is an approximation
  // that depends on the phase. Its found flags must be the model's, and its
  // fitted positions near the model's.
  task automatic compare_near(input int window, input string what);
    logic [31:0] want;
    int tolerance;
    int got_position;
    int want_position;

    want = expected[REPORT_WORDS * window];
    check(report[0][31:24] == 8'hA5, $sformatf("%s: report word 0 is 0x%08h, no sync byte", what, report[0]));
    check(report[0][FLAG_RING_Y:FLAG_TIP_X] == want[FLAG_RING_Y:FLAG_TIP_X], $sformatf("%s: found flags %b, the model's window %0d has %b", what, report[0][FLAG_RING_Y:FLAG_TIP_X], window, want[FLAG_RING_Y:FLAG_TIP_X]));

    // fields in flag order: tip X, tip Y, ring X, ring Y
    for (int field = 0; field < 4; field++) begin
      int word;
      bit high;
      word = 1 + field / 2;
      high = field % 2 == 0;
      tolerance = field < 2 ? TIP_TOLERANCE : RING_TOLERANCE;
      if (want[FLAG_TIP_X + field] && report[0][FLAG_TIP_X + field]) begin
        got_position = half_word(report[word], high);
        want_position = half_word(expected[REPORT_WORDS * window + word], high);
        check(got_position - want_position <= tolerance && want_position - got_position <= tolerance, $sformatf("%s: fitted position %0d (word %0d) is %0d, the model's window %0d has %0d, tolerance %0d", what, field, word, got_position, window, want_position, tolerance));
      end
    end
  endtask

  // Wait for host_irq, then read and clear IRQ_STATUS
  task automatic wait_irq(input longint timeout_cycles, input string what, output logic [31:0] status);
    fork
      begin
        fork
          wait (host_irq === 1'b1);
          #(real'(timeout_cycles) * period_ns);
        join_any
        disable fork;
      end
    join
    status = '0;
    check(host_irq === 1'b1, $sformatf("%s: no interrupt within %0d cycles", what, timeout_cycles));
    if (host_irq === 1'b1) begin
      reg_read(REG_IRQ_STATUS, status);
      reg_write(REG_IRQ_STATUS, status);
    end
  endtask

  // Wait for the report-ready interrupt and read the report
  task automatic take_report(input string what, output bit taken);
    logic [31:0] status;
    wait_irq(3 * WINDOW_CYCLES, what, status);
    taken = status[IRQ_REPORT];
    check(status[IRQ_REPORT], $sformatf("%s: interrupt without a report (IRQ_STATUS 0x%02h, stream at word %0d)", what, status, u_afe.presented));
    check(!status[IRQ_ABORT], $sformatf("%s: window aborted (IRQ_STATUS 0x%02h, stream at word %0d)", what, status, u_afe.presented));
    if (taken)
      read_report();
  endtask

  task automatic counters_expect(input int windows, input int aborts, input int skips, input int drops, input string what);
    reg_expect(REG_WINDOW_COUNT, windows, 32'hFFFF_FFFF, {what, ": WINDOW_COUNT"});
    reg_expect(REG_ABORT_COUNT, aborts, 32'hFFFF_FFFF, {what, ": ABORT_COUNT"});
    if (skips >= 0)
      reg_expect(REG_SKIP_COUNT, skips, 32'hFFFF_FFFF, {what, ": SKIP_COUNT"});
    reg_expect(REG_DROP_COUNT, drops, 32'hFFFF_FFFF, {what, ": DROP_COUNT"});
  endtask

  // One window of a case from its report interrupt: the report and the
  // noise floors, bit for bit
  task automatic take_window(input int window, input string what);
    bit taken;
    take_report($sformatf("%s window %0d", what, window), taken);
    if (taken)
      compare_exact(window, 8'h00, what);
    check_noise(window, what);
  endtask

  // runs

  `include "tb/run_workload.svh"
  `include "tb/run_cases.svh"
  `include "tb/run_spi.svh"
  `include "tb/run_afe.svh"
  `include "tb/run_resets.svh"
  `include "tb/run_tap.svh"
  `include "tb/run_bist.svh"
  `include "tb/run_background.svh"
  `include "tb/run_status.svh"

  // main

  real watchdog_us = 0.0;

  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog, run %s still going after %0.0f us", test_name, watchdog_us);
    $finish;
  end

  initial begin
    rst_n_drive = 1'b1;
    test_mode_drive = 1'b0;
    trst_hold = 1'b0;
    gpio_oe = '0;
    gpio_value = '0;
    force_inputs = 1'b0;
    forced = '0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    u_afe.period_ns = 2.0 * period_ns;

    case (test_name)
      "workload": watchdog_us = 2500.0;
      "cases": watchdog_us = 2500.0;
      "spi": watchdog_us = 1500.0;
      "afe": watchdog_us = 14000.0;
      "resets": watchdog_us = 4000.0;
      "tap": watchdog_us = 2000.0;
      "bist": watchdog_us = 6000.0;
      "background": watchdog_us = 6000.0;
      "status": watchdog_us = 2000.0;
      default: watchdog_us = 1.0;
    endcase

    // Registers on gated clocks see no clock edge in reset, so they are reset
    // only by a falling edge of the synchronized reset. A start state may hold
    // that output low already, so rst_n is pulsed twice.
    #1;
    rst_n_drive = 1'b0;
    trst_hold = 1'b1;
    #(TRST_MIN_NS);
    rst_n_drive = 1'b1;
    trst_hold = 1'b0;
    cycles(6);
    chip_reset(RESET_MIN_NS);
    cycles(8);
    u_tap.idle(1);

    case (test_name)
      "workload": run_workload();
      "cases": run_cases();
      "spi": run_spi();
      "afe": run_afe();
      "resets": run_resets();
      "tap": run_tap();
      "bist": run_bist();
      "background": run_background();
      "status": run_status();
      default: check(1'b0, $sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
