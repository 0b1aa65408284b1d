// Host unit: SPI slave, registers, report FIFO and AFE control
module host
  import stylus_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,
  input  logic                       scan_en,

  // pins
  input  logic                       spi_sck,
  input  logic                       spi_cs_n,
  input  logic                       spi_mosi,
  output logic                       spi_miso,
  output logic                       spi_miso_en,
  output logic                       host_irq,
  input  logic [3:0]                 gpio_in,
  output logic [3:0]                 gpio_out,
  output logic [3:0]                 gpio_oe,
  output logic                       afe_ctl_clk,
  output logic                       afe_ctl_data,
  output logic                       afe_ctl_strobe,

  // window events from afe_rx
  input  logic                       smp_valid,
  input  logic [5:0]                 smp_line,
  input  logic                       smp_first,
  input  logic                       smp_last,
  input  logic                       nco_skip,
  input  logic                       win_abort,
  input  logic                       win_done,

  // baseline unit
  input  logic                       learned,
  input  logic [NUM_BINS*MAG_W-1:0]  noise_floor,
  output logic                       relearn,
  output logic                       trim_valid,
  output logic [5:0]                 trim_line,
  output logic [TRIM_W-1:0]          trim_value,
  input  logic                       trim_ready,

  // solver
  input  logic                       rep_valid,
  input  logic [31:0]                rep_data,
  input  logic                       rep_done,
  output logic                       rep_space,
  output logic [7:0]                 window_count,
  output logic                       bist_flag,

  // settings
  output logic                       run,
  output logic [NUM_BINS*FREQ_W-1:0] freq,
  output logic [CORR_W-1:0]          thresh_min,
  output logic [7:0]                 thresh_mul,
  output logic [23:0]                contact_level,
  output logic [31:0]                lsf_scale,
  output logic [15:0]                ring_dist,
  output logic [15:0]                base_rate,
  output logic [31:0]                gain_hover,
  output logic [31:0]                gain_contact,

  // BIST
  input  logic                       bist_active,
  input  logic                       bist_end,
  input  logic                       bist_en,
  input  logic                       bist_men,
  input  logic                       bist_wen,
  input  logic                       bist_ren,
  input  logic [7:0]                 bist_addr,
  input  logic [1:0]                 bist_data_sel,
  input  logic                       bist_fport,
  input  logic                       bist_check,
  output logic                       bist_fail
);

  logic        reg_read;
  logic        reg_read_taken;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        fifo_head_valid;
  logic [31:0] fifo_head;
  logic [8:0]  fifo_level;
  logic        fifo_pop;
  logic        fifo_clear;
  logic        report_ready;
  logic        report_dropped;
  logic [15:0] afe_ctl_word;
  logic        afe_ctl_send;

  spi_slave u_spi (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_miso_en(spi_miso_en),
    .reg_read(reg_read),
    .reg_read_taken(reg_read_taken),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  host_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reg_read(reg_read),
    .reg_read_taken(reg_read_taken),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .smp_valid(smp_valid),
    .smp_line(smp_line),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .nco_skip(nco_skip),
    .win_abort(win_abort),
    .win_done(win_done),
    .learned(learned),
    .noise_floor(noise_floor),
    .relearn(relearn),
    .trim_valid(trim_valid),
    .trim_line(trim_line),
    .trim_value(trim_value),
    .trim_ready(trim_ready),
    .rep_done(rep_done),
    .window_count(window_count),
    .bist_flag(bist_flag),
    .fifo_head_valid(fifo_head_valid),
    .fifo_head(fifo_head),
    .fifo_level(fifo_level),
    .report_ready(report_ready),
    .report_dropped(report_dropped),
    .fifo_pop(fifo_pop),
    .fifo_clear(fifo_clear),
    .bist_active(bist_active),
    .bist_end(bist_end),
    .afe_ctl_word(afe_ctl_word),
    .afe_ctl_send(afe_ctl_send),
    .gpio_in(gpio_in),
    .gpio_out(gpio_out),
    .gpio_oe(gpio_oe),
    .host_irq(host_irq),
    .run(run),
    .freq(freq),
    .thresh_min(thresh_min),
    .thresh_mul(thresh_mul),
    .contact_level(contact_level),
    .lsf_scale(lsf_scale),
    .ring_dist(ring_dist),
    .base_rate(base_rate),
    .gain_hover(gain_hover),
    .gain_contact(gain_contact)
  );

  report_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .rep_valid(rep_valid),
    .rep_data(rep_data),
    .rep_done(rep_done),
    .rep_space(rep_space),
    .report_ready(report_ready),
    .report_dropped(report_dropped),
    .pop(fifo_pop),
    .clear(fifo_clear),
    .bist_active(bist_active),
    .head_valid(fifo_head_valid),
    .head(fifo_head),
    .level(fifo_level),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_fport(bist_fport),
    .bist_check(bist_check),
    .bist_fail(bist_fail)
  );

  afe_ctl u_afe_ctl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word(afe_ctl_word),
    .send(afe_ctl_send),
    .afe_ctl_clk(afe_ctl_clk),
    .afe_ctl_data(afe_ctl_data),
    .afe_ctl_strobe(afe_ctl_strobe)
  );

endmodule
