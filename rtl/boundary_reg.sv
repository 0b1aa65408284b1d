// Boundary register, cell 37 next to TDI and cell 0 next to the TAP
module boundary_reg (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        capture,
  input  logic        shift,
  input  logic        update,
  input  logic        extest,
  input  logic        serial_in,
  output logic        serial_out,

  input  logic [11:0] afe_data_pad,
  input  logic        afe_frame_pad,
  input  logic        afe_clk_pad,
  input  logic        spi_sck_pad,
  input  logic        spi_cs_n_pad,
  input  logic        spi_mosi_pad,
  input  logic        rst_n_pad,
  input  logic        core_clk_pad,
  input  logic        test_mode_pad,
  input  logic [3:0]  gpio_in_pad,
  output logic [11:0] afe_data_core,
  output logic        afe_frame_core,
  output logic        spi_sck_core,
  output logic        spi_cs_n_core,
  output logic        spi_mosi_core,
  output logic        rst_n_core,
  output logic [3:0]  gpio_in_core,

  input  logic        afe_ctl_clk_core,
  input  logic        afe_ctl_data_core,
  input  logic        afe_ctl_strobe_core,
  input  logic        spi_miso_core,
  input  logic        spi_miso_en_core,
  input  logic        host_irq_core,
  input  logic [3:0]  gpio_out_core,
  input  logic [3:0]  gpio_oe_core,
  output logic        afe_ctl_clk_pad,
  output logic        afe_ctl_data_pad,
  output logic        afe_ctl_strobe_pad,
  output logic        spi_miso_pad,
  output logic        spi_miso_en_pad,
  output logic        host_irq_pad,
  output logic [3:0]  gpio_out_pad,
  output logic [3:0]  gpio_oe_pad
);

  localparam int LENGTH = 38;

  logic [LENGTH:0] chain;

  assign chain[LENGTH] = serial_in;
  assign serial_out = chain[0];

  // east pads
  bsr_cell_observe u_cell_test_mode (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .serial_in(chain[1]),
    .serial_out(chain[0]),
    .pad(test_mode_pad)
  );

  bsr_cell_observe u_cell_core_clk (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .serial_in(chain[2]),
    .serial_out(chain[1]),
    .pad(core_clk_pad)
  );

  bsr_cell_in u_cell_rst_n (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .extest(extest),
    .serial_in(chain[3]),
    .serial_out(chain[2]),
    .pad(rst_n_pad),
    .core(rst_n_core)
  );

  // west pads, AFE control
  bsr_cell_out u_cell_afe_ctl_strobe (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .extest(extest),
    .serial_in(chain[4]),
    .serial_out(chain[3]),
    .core(afe_ctl_strobe_core),
    .pad(afe_ctl_strobe_pad)
  );

  bsr_cell_out u_cell_afe_ctl_data (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .extest(extest),
    .serial_in(chain[5]),
    .serial_out(chain[4]),
    .core(afe_ctl_data_core),
    .pad(afe_ctl_data_pad)
  );

  bsr_cell_out u_cell_afe_ctl_clk (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .extest(extest),
    .serial_in(chain[6]),
    .serial_out(chain[5]),
    .core(afe_ctl_clk_core),
    .pad(afe_ctl_clk_pad)
  );

  // west pads, AFE bus
  for (genvar i = 0; i < 6; i++) begin : g_afe_data_low
    bsr_cell_in u_cell_afe_data (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .update(update),
      .extest(extest),
      .serial_in(chain[7 + i]),
      .serial_out(chain[6 + i]),
      .pad(afe_data_pad[i]),
      .core(afe_data_core[i])
    );
  end

  bsr_cell_in u_cell_afe_frame (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .extest(extest),
    .serial_in(chain[13]),
    .serial_out(chain[12]),
    .pad(afe_frame_pad),
    .core(afe_frame_core)
  );

  bsr_cell_observe u_cell_afe_clk (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .serial_in(chain[14]),
    .serial_out(chain[13]),
    .pad(afe_clk_pad)
  );

  for (genvar i = 6; i < 12; i++) begin : g_afe_data_high
    bsr_cell_in u_cell_afe_data (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .update(update),
      .extest(extest),
      .serial_in(chain[9 + i]),
      .serial_out(chain[8 + i]),
      .pad(afe_data_pad[i]),
      .core(afe_data_core[i])
    );
  end

  // north pads, SPI and interrupt
  bsr_cell_in u_cell_spi_sck (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .extest(extest),
    .serial_in(chain[21]),
    .serial_out(chain[20]),
    .pad(spi_sck_pad),
    .core(spi_sck_core)
  );

  bsr_cell_in u_cell_spi_cs_n (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .extest(extest),
    .serial_in(chain[22]),
    .serial_out(chain[21]),
    .pad(spi_cs_n_pad),
    .core(spi_cs_n_core)
  );

  bsr_cell_in u_cell_spi_mosi (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .extest(extest),
    .serial_in(chain[23]),
    .serial_out(chain[22]),
    .pad(spi_mosi_pad),
    .core(spi_mosi_core)
  );

  bsr_cell_out u_cell_spi_miso (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .extest(extest),
    .serial_in(chain[24]),
    .serial_out(chain[23]),
    .core(spi_miso_core),
    .pad(spi_miso_pad)
  );

  bsr_cell_out u_cell_spi_miso_en (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .extest(extest),
    .serial_in(chain[25]),
    .serial_out(chain[24]),
    .core(spi_miso_en_core),
    .pad(spi_miso_en_pad)
  );

  bsr_cell_out u_cell_host_irq (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .extest(extest),
    .serial_in(chain[26]),
    .serial_out(chain[25]),
    .core(host_irq_core),
    .pad(host_irq_pad)
  );

  // north pads, GPIO
  for (genvar i = 0; i < 4; i++) begin : g_gpio
    bsr_cell_in u_cell_gpio_in (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .update(update),
      .extest(extest),
      .serial_in(chain[27 + 3 * i]),
      .serial_out(chain[26 + 3 * i]),
      .pad(gpio_in_pad[i]),
      .core(gpio_in_core[i])
    );

    bsr_cell_out u_cell_gpio_out (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .update(update),
      .extest(extest),
      .serial_in(chain[28 + 3 * i]),
      .serial_out(chain[27 + 3 * i]),
      .core(gpio_out_core[i]),
      .pad(gpio_out_pad[i])
    );

    bsr_cell_out u_cell_gpio_oe (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .update(update),
      .extest(extest),
      .serial_in(chain[29 + 3 * i]),
      .serial_out(chain[28 + 3 * i]),
      .core(gpio_oe_core[i]),
      .pad(gpio_oe_pad[i])
    );
  end

endmodule
