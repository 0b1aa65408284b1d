// Switching activity of the pen workload or of BIST on all macros, dumped from a netlist
`timescale 1ns / 1ps

module power_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real AFE_PERIOD = 15.0;
  localparam real TCK_PERIOD = 100.0;
  localparam int SWEEP_WORDS = 64;
  localparam int WINDOW_WORDS = 256 * SWEEP_WORDS;
  localparam int WORDS_MAX = 1 << 17;

  // Both dumps cover one complete BIST run, 3,593 core_clk cycles. The pen
  // workload is taken from its first contact window after two sweeps to
  // fill the sample path.
  localparam int DUMP_CYCLES = 3593;
  localparam int WORKLOAD_WINDOW = 2;
  localparam int LEAD_SWEEPS = 2;

  logic        core_clk = 1'b0;
  logic        afe_clk = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b1;
  logic        rst_n = 1'b1;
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

  pulldown (gpio[0]);
  pulldown (gpio[1]);
  pulldown (gpio[2]);
  pulldown (gpio[3]);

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
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(AFE_PERIOD / 2) afe_clk = ~afe_clk;
  end

  // TCK runs all the time, with TMS and TDI changed while it is low
  initial begin
    #13.3;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
  endtask

  // From Test-Logic-Reset to Run-Test/Idle with a new instruction
  task automatic load_instruction(input int length, input int code);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, code[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    @(negedge tck);
  endtask

  logic [15:0] words [0:WORDS_MAX-1];

  initial begin
    string activity;
    string dump;
    string stream;
    int ir_length;
    int code_bist;
    int first;
    real dump_start;

    if (!$value$plusargs("activity=%s", activity) || !$value$plusargs("vcd=%s", dump)
        || (activity != "bist" && activity != "workload")) begin
      $display("POWER FAIL: give +activity=bist or +activity=workload, and +vcd=FILE");
      $finish;
    end

    #5.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #200;
    trst_n = 1'b1;
    #40;
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    if (activity == "bist") begin
      if (!$value$plusargs("ir_length=%d", ir_length) || !$value$plusargs("bist=%d", code_bist)) begin
        $display("POWER FAIL: the BIST opcode is missing from the command line");
        $finish;
      end
      load_instruction(ir_length, code_bist);
      dump_start = $realtime;
      $dumpfile(dump);
      $dumpvars(1, dut);
      repeat (DUMP_CYCLES) @(posedge core_clk);
      $display("POWER bist dumped %0.1f ns", $realtime - dump_start);
      $finish;
    end

    // Pen workload: the case's words, one on each falling edge of afe_clk
    if (!$value$plusargs("stream=%s", stream)) begin
      $display("POWER FAIL: the workload needs +stream=FILE");
      $finish;
    end
    for (int i = 0; i < WORDS_MAX; i++)
      words[i] = 16'hFFFF;
    $readmemh(stream, words);
    first = WORKLOAD_WINDOW * WINDOW_WORDS;
    if (words[first] === 16'hFFFF || !words[first][12]) begin
      $display("POWER FAIL: %s has no window %0d", stream, WORKLOAD_WINDOW);
      $finish;
    end
    for (int i = first; i < first + LEAD_SWEEPS * SWEEP_WORDS + DUMP_CYCLES / 2 + 1; i++) begin
      @(negedge afe_clk);
      if (words[i] === 16'hFFFF) begin
        $display("POWER FAIL: %s ends before the dump", stream);
        $finish;
      end
      {afe_frame, afe_data} = words[i][12:0];
      if (i == first + LEAD_SWEEPS * SWEEP_WORDS) begin
        dump_start = $realtime;
        $dumpfile(dump);
        $dumpvars(1, dut);
      end
    end
    $display("POWER workload dumped %0.1f ns", $realtime - dump_start);
    $finish;
  end

endmodule
