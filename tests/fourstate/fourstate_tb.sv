// Four-state check of the control outputs after reset
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real AFE_PERIOD = 15.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int OUTPUTS = 10;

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

  // The board pulls the GPIO lines low while no side drives them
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

  // Clocks at their functional periods, none aligned with another. They
  // start after the resets have fallen, so that no assertion in the RTL
  // judges the unknown start state.
  initial begin
    #10.0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #12.1;
    forever #(AFE_PERIOD / 2) afe_clk = ~afe_clk;
  end

  initial begin
    #23.3;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // Each output with the enable of its pad, taken at the pad cell's pins
  // because a pin that reads Z cannot tell a disabled pad from an undriven net.
  wire [OUTPUTS-1:0] value = {
    tdo, gpio[3], gpio[2], gpio[1], gpio[0], host_irq, spi_miso,
    afe_ctl_strobe, afe_ctl_data, afe_ctl_clk
  };

  wire [OUTPUTS-1:0] core_value = {
    dut.u_pad_tdo.c2p, dut.u_pad_gpio_3.c2p, dut.u_pad_gpio_2.c2p,
    dut.u_pad_gpio_1.c2p, dut.u_pad_gpio_0.c2p, host_irq, dut.u_pad_spi_miso.c2p,
    afe_ctl_strobe, afe_ctl_data, afe_ctl_clk
  };

  wire [OUTPUTS-1:0] enable = {
    dut.u_pad_tdo.c2p_en, dut.u_pad_gpio_3.c2p_en, dut.u_pad_gpio_2.c2p_en,
    dut.u_pad_gpio_1.c2p_en, dut.u_pad_gpio_0.c2p_en, 1'b1, dut.u_pad_spi_miso.c2p_en,
    3'b111
  };

  function automatic string output_name(input int index);
    case (index)
      0: return "afe_ctl_clk";
      1: return "afe_ctl_data";
      2: return "afe_ctl_strobe";
      3: return "spi_miso";
      4: return "host_irq";
      5: return "gpio[0]";
      6: return "gpio[1]";
      7: return "gpio[2]";
      8: return "gpio[3]";
      default: return "tdo";
    endcase
  endfunction

  bit checking = 1'b0;
  int samples = 0;
  int failures = 0;
  bit [OUTPUTS-1:0] reported = '0;

  task automatic judge(input int index);
    string problem;

    problem = "";
    if ($isunknown(enable[index]))
      problem = $sformatf("enable is %b", enable[index]);
    else if (enable[index] && $isunknown(core_value[index]))
      problem = $sformatf("enabled, driven with %b", core_value[index]);
    else if (enable[index] && $isunknown(value[index]))
      problem = $sformatf("enabled, pin reads %b", value[index]);
    if (problem != "") begin
      failures++;
      if (!reported[index])
        $display("FOURSTATE %s %s at %0.1f ns", output_name(index), problem, $realtime);
      reported[index] = 1'b1;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++)
        judge(i);
    end
  end

  // Both resets fall with an edge, so that a register whose start value is
  // unknown still sees its reset arrive, and rise apart from any clock edge.
  initial begin
    int cycles;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    #2.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(CORE_PERIOD * 2);
    checking = 1'b1;
    #(RESET_LENGTH);
    trst_n = 1'b1;
    #(CORE_PERIOD * 3);
    rst_n = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    if (failures == 0)
      $display("FOURSTATE PASS: %0d control outputs known in %0d samples, %0d cycles after reset",
               OUTPUTS, samples, cycles);
    else
      $display("FOURSTATE FAIL: %0d unknown samples on %0d outputs", failures, $countones(reported));
    $finish;
  end

endmodule
