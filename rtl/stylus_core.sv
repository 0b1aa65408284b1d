// Core of the stylus position processor, between the pad ring and the TAP.
// rst_n is released through one synchronizer per clock domain, and the afe_clk
// synchronizer takes the core reset as its input, so the AFE side is in reset
// whenever the core side is. The sample stream reaches the slices through one
// broadcast register stage, and the magnitudes pass one register stage on their
// way to the baseline unit.
module stylus_core
  import stylus_pkg::*;
(
  input  logic                core_clk,
  input  logic                afe_clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [11:0]         afe_data,
  input  logic                afe_frame,
  output logic                afe_ctl_clk,
  output logic                afe_ctl_data,
  output logic                afe_ctl_strobe,
  input  logic                spi_sck,
  input  logic                spi_cs_n,
  input  logic                spi_mosi,
  output logic                spi_miso,
  output logic                spi_miso_en,
  output logic                host_irq,
  input  logic [3:0]          gpio_in,
  output logic [3:0]          gpio_out,
  output logic [3:0]          gpio_oe,
  input  logic                bist_req,
  output logic                bist_done,
  output logic [NUM_BINS+1:0] bist_pass
);

  logic                      core_rst_n;
  logic                      afe_rst_n;

  // sample stream from afe_rx
  logic                      smp_valid;
  logic [SAMPLE_W-1:0]       smp_data;
  logic [5:0]                smp_line;
  logic                      smp_first;
  logic                      smp_last;
  logic                      nco_skip;
  logic                      win_abort;
  logic                      win_done;
  logic [7:0]                skip_count;

  // broadcast stage to the slices
  logic                      broadcast_clk;
  logic                      broadcast_valid;
  logic [SAMPLE_W-1:0]       broadcast_data;
  logic [5:0]                broadcast_line;
  logic                      broadcast_first;
  logic                      broadcast_last;
  logic                      broadcast_skip;
  logic                      broadcast_abort;

  // magnitudes
  logic [NUM_BINS-1:0]       slice_mag_valid;
  logic [NUM_BINS*6-1:0]     slice_mag_line;
  logic [NUM_BINS*MAG_W-1:0] slice_mag;
  logic                      magnitude_clk;
  logic                      mag_valid;
  logic [5:0]                mag_line;
  logic [NUM_BINS*MAG_W-1:0] mag_bus;

  // baseline to solver
  logic                      axis_done;
  logic                      axis_y;
  logic                      tip_found;
  logic                      ring_found;
  logic [4:0]                tip_peak;
  logic [4:0]                ring_peak;
  logic [7*CORR_W-1:0]       tip_win;
  logic [7*CORR_W-1:0]       ring_win;
  logic                      learned;
  logic [NUM_BINS*MAG_W-1:0] noise_floor;
  logic                      pen_prev;

  // host to the units
  logic                      run;
  logic                      relearn;
  logic [NUM_BINS*FREQ_W-1:0] freq;
  logic [CORR_W-1:0]         thresh_min;
  logic [7:0]                thresh_mul;
  logic [23:0]               contact_level;
  logic [31:0]               lsf_scale;
  logic [15:0]               ring_dist;
  logic [15:0]               base_rate;
  logic [31:0]               gain_hover;
  logic [31:0]               gain_contact;
  logic                      trim_valid;
  logic [5:0]                trim_line;
  logic [TRIM_W-1:0]         trim_value;
  logic                      trim_ready;
  logic [7:0]                window_count;
  logic                      bist_flag;

  // reports
  logic                      rep_valid;
  logic [31:0]               rep_data;
  logic                      rep_done;
  logic                      rep_space;

  // BIST bus
  logic                      bist_active;
  logic                      bist_end;
  logic                      bist_en;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [7:0]                bist_addr;
  logic [1:0]                bist_data_sel;
  logic                      bist_fport;
  logic                      bist_check;
  logic [NUM_BINS-1:0]       slice_fail;
  logic                      baseline_fail;
  logic                      fifo_fail;

  // resets
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_afe_reset (
    .clk(afe_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(afe_rst_n)
  );

  // AFE receiver
  afe_rx u_afe_rx (
    .afe_clk(afe_clk),
    .afe_rst_n(afe_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .afe_data(afe_data),
    .afe_frame(afe_frame),
    .run(run),
    .bist_active(bist_active),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_line(smp_line),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .nco_skip(nco_skip),
    .win_abort(win_abort),
    .win_done(win_done),
    .skip_count(skip_count)
  );

  // broadcast stage
  clock_gate u_broadcast_gate (
    .clk(core_clk),
    .enable(smp_valid),
    .scan_en(scan_en),
    .gclk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      broadcast_data <= '0;
      broadcast_line <= '0;
      broadcast_first <= 1'b0;
      broadcast_last <= 1'b0;
    end else begin
      broadcast_data <= smp_data;
      broadcast_line <= smp_line;
      broadcast_first <= smp_first;
      broadcast_last <= smp_last;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_skip <= 1'b0;
      broadcast_abort <= 1'b0;
    end else begin
      broadcast_valid <= smp_valid;
      broadcast_skip <= nco_skip;
      broadcast_abort <= win_abort;
    end
  end

  // demodulation bins
  // The floorplan finds the slices by their instance names u_bin[0] to
  // u_bin[NUM_BINS-1], so they are an instance array rather than a generate
  // loop, whose names would carry the block name in front.
  bin_slice u_bin [NUM_BINS-1:0] (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .freq(freq),
    .smp_valid(broadcast_valid),
    .smp_data(broadcast_data),
    .smp_line(broadcast_line),
    .smp_first(broadcast_first),
    .smp_last(broadcast_last),
    .nco_skip(broadcast_skip),
    .win_abort(broadcast_abort),
    .mag_valid(slice_mag_valid),
    .mag_line(slice_mag_line),
    .mag(slice_mag),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_fport(bist_fport),
    .bist_check(bist_check),
    .bist_fail(slice_fail)
  );

  // magnitude stage
  // Every slice sees the same samples with the same latency, so slice 0's
  // valid and line stand for all of them.
  clock_gate u_magnitude_gate (
    .clk(core_clk),
    .enable(slice_mag_valid[0]),
    .scan_en(scan_en),
    .gclk(magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mag_line <= '0;
      mag_bus <= '0;
    end else begin
      mag_line <= slice_mag_line[5:0];
      mag_bus <= slice_mag;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= slice_mag_valid[0];
    end
  end

`ifndef SYNTHESIS
  // slices in step, once a reset has been seen
  logic reset_seen = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && !scan_mode) begin
      assert (slice_mag_valid == '0 || slice_mag_valid == '1);
      assert (slice_mag_valid == '0 || slice_mag_line == {NUM_BINS{slice_mag_line[5:0]}});
    end
  end
`endif

  // baseline unit
  baseline u_baseline (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .mag_valid(mag_valid),
    .mag_line(mag_line),
    .mag_bus(mag_bus),
    .win_abort(win_abort),
    .win_done(win_done),
    .bist_active(bist_active),
    .pen_prev(pen_prev),
    .relearn(relearn),
    .thresh_min(thresh_min),
    .thresh_mul(thresh_mul),
    .base_rate(base_rate),
    .trim_valid(trim_valid),
    .trim_line(trim_line),
    .trim_value(trim_value),
    .trim_ready(trim_ready),
    .noise_floor(noise_floor),
    .axis_done(axis_done),
    .axis_y(axis_y),
    .tip_found(tip_found),
    .ring_found(ring_found),
    .tip_peak(tip_peak),
    .ring_peak(ring_peak),
    .tip_win(tip_win),
    .ring_win(ring_win),
    .learned(learned),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_fport(bist_fport),
    .bist_check(bist_check),
    .bist_fail(baseline_fail)
  );

  // solver
  solver u_solver (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .axis_done(axis_done),
    .axis_y(axis_y),
    .tip_found(tip_found),
    .ring_found(ring_found),
    .tip_peak(tip_peak),
    .ring_peak(ring_peak),
    .tip_win(tip_win),
    .ring_win(ring_win),
    .learned(learned),
    .skip_count(skip_count),
    .window_count(window_count),
    .bist_flag(bist_flag),
    .win_abort(win_abort),
    .win_done(win_done),
    .contact_level(contact_level),
    .lsf_scale_tip(lsf_scale[15:0]),
    .lsf_scale_ring(lsf_scale[31:16]),
    .ring_dist(ring_dist),
    .gain_hover(gain_hover),
    .gain_contact(gain_contact),
    .pen_prev(pen_prev),
    .rep_valid(rep_valid),
    .rep_data(rep_data),
    .rep_done(rep_done),
    .rep_space(rep_space)
  );

  // host
  host u_host (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_miso_en(spi_miso_en),
    .host_irq(host_irq),
    .gpio_in(gpio_in),
    .gpio_out(gpio_out),
    .gpio_oe(gpio_oe),
    .afe_ctl_clk(afe_ctl_clk),
    .afe_ctl_data(afe_ctl_data),
    .afe_ctl_strobe(afe_ctl_strobe),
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
    .rep_valid(rep_valid),
    .rep_data(rep_data),
    .rep_done(rep_done),
    .rep_space(rep_space),
    .window_count(window_count),
    .bist_flag(bist_flag),
    .run(run),
    .freq(freq),
    .thresh_min(thresh_min),
    .thresh_mul(thresh_mul),
    .contact_level(contact_level),
    .lsf_scale(lsf_scale),
    .ring_dist(ring_dist),
    .base_rate(base_rate),
    .gain_hover(gain_hover),
    .gain_contact(gain_contact),
    .bist_active(bist_active),
    .bist_end(bist_end),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_fport(bist_fport),
    .bist_check(bist_check),
    .bist_fail(fifo_fail)
  );

  // BIST controller and pass/fail order: slices, baseline SRAM, report FIFO
  bist_ctrl u_bist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_req(bist_req),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_fport(bist_fport),
    .bist_check(bist_check),
    .bist_fail({fifo_fail, baseline_fail, slice_fail}),
    .bist_active(bist_active),
    .bist_end(bist_end),
    .bist_done(bist_done),
    .bist_pass(bist_pass)
  );

endmodule
