// One demodulation bin: NCO, I/Q mixer and the per-line sums in its own SRAM.
// A sample is accepted two cycles before its read slot, so both mixer products
// wait in registers when the old sums come back from the read register. The
// new sums are written three edges after the read, and in sweep 255 they also
// go to the magnitude stage. Samples come an even number of cycles apart, which
// keeps reads and writes on alternate cycles.
module bin_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] freq,
  input  logic        smp_valid,
  input  logic [11:0] smp_data,
  input  logic [5:0]  smp_line,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic        nco_skip,
  input  logic        win_abort,
  output logic        mag_valid,
  output logic [5:0]  mag_line,
  output logic [17:0] mag,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_data_sel,
  input  logic        bist_fport,
  input  logic        bist_check,
  output logic        bist_fail
);

  logic [4:0]         stage;
  logic               sample_clk;
  logic               add_clk;
  logic               sum_clk;
  logic signed [11:0] sample;
  logic [5:0]         line_accept;
  logic               first_accept;
  logic [5:0]         line_add;
  logic               first_add;
  logic [5:0]         line_write;
  logic               last_accept;
  logic               last_add;
  logic               last_write;
  logic               squash;

  logic signed [9:0]  lo;
  logic signed [9:0]  operand;
  logic [21:0]        mixer_sum;
  logic [21:0]        mixer_carry;
  logic [21:0]        partial_sum;
  logic [21:0]        partial_carry;
  logic signed [21:0] product;
  logic signed [21:0] product_i;

  logic               sram_men;
  logic [5:0]         sram_addr;
  logic [63:0]        sram_dout;
  logic [31:0]        old_i;
  logic [31:0]        old_q;
  logic [31:0]        sum_i;
  logic [31:0]        sum_q;

  // pipeline stages
  // stage[1] presents the read, stage[3] adds and stage[4] presents the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], smp_valid};
    end
  end

  // accepted sample
  clock_gate u_sample_gate (
    .clk(clk),
    .enable(smp_valid),
    .scan_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      line_accept <= '0;
      first_accept <= 1'b0;
    end else begin
      sample <= smp_data;
      line_accept <= smp_line;
      first_accept <= smp_first;
    end
  end

  clock_gate u_add_gate (
    .clk(clk),
    .enable(stage[1]),
    .scan_en(scan_en),
    .gclk(add_clk)
  );

  always_ff @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_add <= '0;
      first_add <= 1'b0;
    end else begin
      line_add <= line_accept;
      first_add <= first_accept;
    end
  end

  // sweep 255 flags
  // An abort clears the samples of the open window on their way to the
  // magnitude stage. It leaves them alone once line 63 of sweep 255 has been
  // accepted, because those belong to a window that has already completed.
  assign squash = win_abort & last_accept & (line_accept != 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_accept <= 1'b0;
      last_add <= 1'b0;
      last_write <= 1'b0;
    end else if (squash) begin
      last_accept <= 1'b0;
      last_add <= 1'b0;
      last_write <= 1'b0;
    end else begin
      if (smp_valid) begin
        last_accept <= smp_last;
      end
      if (stage[1]) begin
        last_add <= last_accept;
      end
      if (stage[3]) begin
        last_write <= last_add;
      end
    end
  end

  // oscillator
  nco u_nco (
    .clk(clk),
    .rst_n(rst_n),
    .window_start(smp_valid & smp_first & (smp_line == 6'd0)),
    .freq(freq),
    .advance(stage[0]),
    .skip(nco_skip),
    .want_cos(smp_valid),
    .lo(lo)
  );

  // mixer
  // One multiplier serves both products: cos in the cycle after the sample
  // is accepted and sin in the next, each over two register stages.
  booth_partial #(.WIDTH(12)) u_mixer (
    .a(sample),
    .b(operand),
    .sum(mixer_sum),
    .carry(mixer_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      partial_sum <= '0;
      partial_carry <= '0;
      product <= '0;
      product_i <= '0;
    end else begin
      operand <= lo;
      partial_sum <= mixer_sum;
      partial_carry <= mixer_carry;
      product <= partial_sum + partial_carry;
      product_i <= product;
    end
  end

  // accumulator SRAM
  assign sram_men = stage[1] | stage[4];
  assign sram_addr = stage[4] ? line_write : line_accept;

  sram_64x64 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .men(sram_men),
    .wen(stage[4]),
    .ren(stage[1]),
    .addr(sram_addr),
    .din({sum_q, sum_i}),
    .bm('1),
    .dout(sram_dout),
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

  // add
  // Sweep 0 reads zero in place of the old sums, so no clearing pass is needed.
  // In this cycle product holds the Q product and product_i the I product.
  assign old_i = first_add ? '0 : sram_dout[31:0];
  assign old_q = first_add ? '0 : sram_dout[63:32];

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(stage[3]),
    .scan_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      line_write <= '0;
    end else begin
      sum_i <= old_i + 32'(product_i);
      sum_q <= old_q + 32'(product);
      line_write <= line_add;
    end
  end

  // magnitude in sweep 255
  magnitude u_magnitude (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(stage[4] & last_write),
    .flush(squash),
    .in_line(line_write),
    .sum_i(sum_i[28:0]),
    .sum_q(sum_q[28:0]),
    .mag_valid(mag_valid),
    .mag_line(mag_line),
    .mag(mag)
  );

endmodule
