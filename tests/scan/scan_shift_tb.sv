// Scan shift through the six chains of the final netlist, held against the chain table
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 6;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_ROWS = 16384;
  localparam int ORDER_SNAPSHOTS = 32;
  localparam int CLOCK_ROUNDS = 24;
  localparam int REPORTED_MAX = 20;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real TCK_PERIOD = 100.0;

  // Row clocks as chain_probes.py writes them
  localparam int AFE = 0;
  localparam int CORE = 1;
  localparam int LOCKUP = 2;

  logic        afe_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        afe_frame = 1'b0;
  logic [11:0] afe_data = '0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         afe_ctl_clk;
  wire         afe_ctl_data;
  wire         afe_ctl_strobe;
  wire         spi_miso;
  wire         host_irq;
  wire         tdo;
  wire  [3:0]  gpio;

  stylus dut (
    .afe_clk(afe_clk),
    .afe_ctl_clk(afe_ctl_clk),
    .afe_ctl_data(afe_ctl_data),
    .afe_ctl_strobe(afe_ctl_strobe),
    .afe_frame(afe_frame),
    .core_clk(core_clk),
    .host_irq(host_irq),
    .rst_n(rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_miso(spi_miso),
    .spi_mosi(spi_mosi),
    .spi_sck(spi_sck),
    .tck(tck),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .tms(tms),
    .trst_n(trst_n),
    .afe_data(afe_data),
    .gpio(gpio)
  );

  // Q of every scan flop and lockup latch of the netlist, written by chain_probes.py
  `include "chain_probes.svh"

  // Scan-out pads in the order of chain_probes.py
  wire [CHAINS-1:0] scan_out = {gpio[0], host_irq, spi_miso, afe_ctl_strobe, afe_ctl_data, afe_ctl_clk};

  logic [CHAINS-1:0] applied [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  logic [39:0]       row_word [MAX_ROWS];
  bit                misplaced [MAX_ROWS];
  bit                clock_failed [MAX_ROWS];
  bit                decided [MAX_ROWS];
  int cycles;
  int rows;
  int scan_in_bit [CHAINS];
  int scan_out_pad [CHAINS];

  function automatic int probe_of(input int row);
    return int'(row_word[row][39:24]);
  endfunction

  function automatic int chain_of(input int row);
    return int'(row_word[row][23:20]);
  endfunction

  function automatic int clock_of(input int row);
    return int'(row_word[row][19:16]);
  endfunction

  // the flop's position, or for a lockup latch that of the flop before it
  function automatic int position_of(input int row);
    return int'(row_word[row][15:0]);
  endfunction

  task automatic tap_step(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2) tck = 1'b1;
    #(TCK_PERIOD / 2) tck = 1'b0;
  endtask

  // SCAN is 0100, shifted in from bit 0 and taken at Update-IR
  task automatic load_scan_instruction();
    logic [3:0] code = 4'b0100;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0);
    end
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // The pads and every probe are sampled just before the edge. The tester
  // pulses both scan clocks together; the clock check pulses one alone.
  task automatic shift_cycle(input logic [CHAINS-1:0] scan_in, input bit afe_on, input bit core_on,
                             output logic [CHAINS-1:0] scan_value, output logic [PROBES-1:0] state);
    afe_data[CHAINS-1:0] = scan_in;
    #(SHIFT_PERIOD / 2 - 1.0);
    scan_value = scan_out;
    state = probe;
    #1.0;
    core_clk = core_on;
    afe_clk = afe_on;
    #(SHIFT_PERIOD / 2);
    core_clk = 1'b0;
    afe_clk = 1'b0;
  endtask

  // Before edge t, the flop at position p holds the bit applied p cycles
  // earlier, and a lockup latch, open while its clock is low, that of the
  // flop before it
  task automatic check_order(input int t, input logic [PROBES-1:0] state);
    int delay;
    for (int row = 0; row < rows; row++) begin
      delay = t - position_of(row);
      if (delay < 0 || state[probe_of(row)] !== applied[delay][scan_in_bit[chain_of(row)]]) begin
        misplaced[row] = 1'b1;
      end
    end
  endtask

  // After one edge of one clock, the flops of that clock hold what their
  // predecessor held and the others keep their bit. A row is decided once
  // the two differed.
  task automatic check_clock(input logic [PROBES-1:0] start, input logic [PROBES-1:0] finish,
                             input logic [CHAINS-1:0] scan_in, input int pulsed);
    logic shifted;
    logic held;
    for (int row = 0; row < rows; row++) begin
      if (clock_of(row) == LOCKUP) begin
        continue;
      end
      if (row == 0 || chain_of(row - 1) != chain_of(row)) begin
        shifted = scan_in[scan_in_bit[chain_of(row)]];
      end else begin
        shifted = start[probe_of(row - 1)];
      end
      held = start[probe_of(row)];
      if (finish[probe_of(row)] !== (clock_of(row) == pulsed ? shifted : held)) begin
        clock_failed[row] = 1'b1;
      end
      if (shifted !== held) begin
        decided[row] = 1'b1;
      end
    end
  endtask

  initial begin
    int length [CHAINS];
    int carried;
    int step;
    int reported;
    string rows_file;
    logic [CHAINS-1:0] value;
    logic [CHAINS-1:0] single_pattern;
    int entries;
    int in_place;
    int flops;
    int on_clock;
    int undecided;
    logic [PROBES-1:0] state;
    logic [PROBES-1:0] pulse_start;
    logic [PROBES-1:0] pulse_end;

    if (!$value$plusargs("cycles=%d", cycles) || cycles < 16 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: +cycles=N (16 to %0d) is needed", MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("rows=%d", rows) || rows < 1 || rows > MAX_ROWS
        || !$value$plusargs("rows_file=%s", rows_file)) begin
      $display("SCAN FAIL: +rows=N (1 to %0d) and +rows_file=FILE are needed", MAX_ROWS);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("in%0d=%%d", k), scan_in_bit[k])
          || !$value$plusargs($sformatf("out%0d=%%d", k), scan_out_pad[k])
          || scan_in_bit[k] >= CHAINS || scan_out_pad[k] >= CHAINS) begin
        $display("SCAN FAIL: no scan pads for chain %0d", k);
        $finish;
      end
    end
    for (int row = 0; row < MAX_ROWS; row++) begin
      row_word[row] = 'x;
    end
    $readmemh(rows_file, row_word, 0, rows - 1);
    for (int row = 0; row < rows; row++) begin
      if ($isunknown(row_word[row]) || probe_of(row) >= PROBES || chain_of(row) >= CHAINS) begin
        $display("SCAN FAIL: row %0d of %s cannot be read", row, rows_file);
        $finish;
      end
    end

    // TAP reset, SCAN instruction, then scan mode with the chip reset off
    #(TCK_PERIOD);
    trst_n = 1'b1;
    load_scan_instruction();
    test_mode = 1'b1;
    #(SHIFT_PERIOD);
    rst_n = 1'b1;
    #(SHIFT_PERIOD);
    afe_frame = 1'b1;

    // Random pattern on every chain, with the probes compared in the second half
    step = cycles / 2 / ORDER_SNAPSHOTS;
    for (int t = 0; t < cycles; t++) begin
      applied[t] = CHAINS'($urandom);
      shift_cycle(applied[t], 1'b1, 1'b1, value, state);
      observed[t] = value;
      if (t >= cycles / 2 && step > 0 && (t - cycles / 2) % step == 0) begin
        check_order(t, state);
      end
    end

    // A sample is taken just before a clock edge, so chain k of length L
    // shows the bit applied L cycles earlier. Only the second half of the run
    // is compared, so the flops' start state plays no part.
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      for (int delay = 1; delay < cycles / 2 && length[k] == 0; delay++) begin
        carried = 1;
        for (int t = cycles / 2; t < cycles && carried == 1; t++) begin
          if (observed[t][scan_out_pad[k]] !== applied[t - delay][scan_in_bit[k]]) begin
            carried = 0;
          end
        end
        if (carried == 1) begin
          length[k] = delay;
        end
      end
      if (length[k] == 0) begin
        $display("SCAN chain %0d broken: no delay below %0d cycles carries the pattern", k, cycles / 2);
      end else begin
        $display("SCAN chain %0d length %0d", k, length[k]);
      end
    end

    // Clock of every flop: one edge of afe_clk or core_clk alone. A core_clk
    // edge alone copies the last afe_clk bit into the first core_clk flop, and
    // that pair of equal bits then walks down the chain, so a random number of
    // shifts lies between the checks to keep it from meeting the same flop
    // every time.
    for (int round = 0; round < CLOCK_ROUNDS; round++) begin
      for (int pulsed = AFE; pulsed <= CORE; pulsed++) begin
        repeat (2 + $urandom % 8) begin
          shift_cycle(CHAINS'($urandom), 1'b1, 1'b1, value, state);
        end
        single_pattern = CHAINS'($urandom);
        shift_cycle(single_pattern, pulsed == AFE, pulsed == CORE, value, pulse_start);
        shift_cycle(CHAINS'($urandom), 1'b1, 1'b1, value, pulse_end);
        check_clock(pulse_start, pulse_end, single_pattern, pulsed);
      end
    end

    // Rows are numbered as chain_probes.py lists them
    reported = 0;
    for (int k = 0; k < CHAINS; k++) begin
      entries = 0;
      in_place = 0;
      flops = 0;
      on_clock = 0;
      undecided = 0;
      for (int row = 0; row < rows; row++) begin
        if (chain_of(row) != k) begin
          continue;
        end
        entries++;
        in_place += misplaced[row] ? 0 : 1;
        if (clock_of(row) != LOCKUP) begin
          flops++;
          on_clock += clock_failed[row] ? 0 : 1;
          undecided += decided[row] ? 0 : 1;
        end
        if (reported < REPORTED_MAX && misplaced[row]) begin
          $display("SCAN row %0d misplaced", row);
          reported++;
        end
        if (reported < REPORTED_MAX && clock_failed[row]) begin
          $display("SCAN row %0d fails the clock check", row);
          reported++;
        end
        if (reported < REPORTED_MAX && clock_of(row) != LOCKUP && !decided[row]) begin
          $display("SCAN row %0d undecided", row);
          reported++;
        end
      end
      $display("SCAN chain %0d order %0d of %0d in place", k, in_place, entries);
      $display("SCAN chain %0d clocks %0d of %0d flops pass, %0d undecided", k, on_clock, flops, undecided);
    end
    $finish;
  end

endmodule
