// Scan shift through the six chains of the final netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 6;
  localparam int MAX_CYCLES = 16384;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real TCK_PERIOD = 100.0;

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

  // Scan-out pads in chain order
  wire [CHAINS-1:0] scan_out = {gpio[0], host_irq, spi_miso, afe_ctl_strobe, afe_ctl_data, afe_ctl_clk};

  logic [CHAINS-1:0] applied [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int cycles;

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

  // Both scan clocks pulse together, as on the tester
  task automatic shift_cycle(input logic [CHAINS-1:0] scan_in, output logic [CHAINS-1:0] scan_value);
    afe_data[CHAINS-1:0] = scan_in;
    #(SHIFT_PERIOD / 2 - 1.0);
    scan_value = scan_out;
    #1.0;
    core_clk = 1'b1;
    afe_clk = 1'b1;
    #(SHIFT_PERIOD / 2);
    core_clk = 1'b0;
    afe_clk = 1'b0;
  endtask

  initial begin
    int length [CHAINS];
    int carried;
    logic [CHAINS-1:0] value;

    if (!$value$plusargs("cycles=%d", cycles) || cycles < 16 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: +cycles=N (16 to %0d) is needed", MAX_CYCLES);
      $finish;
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

    // Random pattern on every chain
    for (int t = 0; t < cycles; t++) begin
      applied[t] = CHAINS'($urandom);
      shift_cycle(applied[t], value);
      observed[t] = value;
    end

    // A sample is taken just before a clock edge, so chain k of length L
    // shows the bit applied L cycles earlier. Only the second half of the run
    // is compared, so the flops' start state plays no part.
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      for (int delay = 1; delay < cycles / 2 && length[k] == 0; delay++) begin
        carried = 1;
        for (int t = cycles / 2; t < cycles && carried == 1; t++) begin
          if (observed[t][k] !== applied[t - delay][k]) begin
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
    $finish;
  end

endmodule
