// Host register file.
// Register accesses come from the SPI slave as one-cycle read and write
// pulses, and read data is registered one cycle after the read. The settings
// that the baseline unit and the solver use are held from the first sample of
// sweep 255 until the window's report is written, or until the window is
// aborted before its last sample.
module host_regs
  import stylus_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // access from the SPI slave
  input  logic                       reg_read,
  input  logic                       reg_read_taken,
  input  logic                       reg_write,
  input  logic [6:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic [31:0]                reg_rdata,

  // window events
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
  input  logic                       rep_done,
  output logic [7:0]                 window_count,
  output logic                       bist_flag,

  // report FIFO
  input  logic                       fifo_head_valid,
  input  logic [31:0]                fifo_head,
  input  logic [8:0]                 fifo_level,
  input  logic                       report_ready,
  input  logic                       report_dropped,
  output logic                       fifo_pop,
  output logic                       fifo_clear,

  // BIST
  input  logic                       bist_active,
  input  logic                       bist_end,

  // AFE control
  output logic [15:0]                afe_ctl_word,
  output logic                       afe_ctl_send,

  // pins
  input  logic [3:0]                 gpio_in,
  output logic [3:0]                 gpio_out,
  output logic [3:0]                 gpio_oe,
  output logic                       host_irq,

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
  output logic [31:0]                gain_contact
);

  localparam logic [CORR_W-1:0] THRESH_MIN_RESET = 20'h00200;
  localparam logic [7:0] THRESH_MUL_RESET = 8'h40;
  localparam logic [23:0] CONTACT_LEVEL_RESET = 24'h008000;
  localparam logic [31:0] LSF_SCALE_RESET = 32'h00AB_00AB;
  localparam logic [15:0] RING_DIST_RESET = 16'h0200;
  localparam logic [15:0] BASE_RATE_RESET = 16'h0001;
  localparam logic [31:0] GAIN_HOVER_RESET = 32'h0800_4000;
  localparam logic [31:0] GAIN_CONTACT_RESET = 32'h4000_C000;
  localparam logic [FREQ_W-1:0] FREQ_RESET = 16'h0A40;
  localparam logic [FREQ_W-1:0] FREQ_RESET_STEP = 16'h0060;
  localparam int IRQ_BITS = 5;

  logic [IRQ_BITS-1:0]  irq_status;
  logic [IRQ_BITS-1:0]  irq_enable;
  logic [IRQ_BITS-1:0]  irq_events;
  logic [IRQ_BITS-1:0]  irq_clear;
  logic [CORR_W-1:0]    thresh_min_live;
  logic [7:0]           thresh_mul_live;
  logic [23:0]          contact_level_live;
  logic [31:0]          lsf_scale_live;
  logic [15:0]          ring_dist_live;
  logic [15:0]          base_rate_live;
  logic [31:0]          gain_hover_live;
  logic [31:0]          gain_contact_live;
  logic [3:0]           gpio_level;
  logic [3:0]           counted_events;
  logic [31:0]          window_total;
  logic [31:0]          abort_total;
  logic [31:0]          skip_total;
  logic [31:0]          drop_total;
  logic                 hold_start;
  logic                 hold_abort;
  logic                 holding;
  logic                 held_window_done;
  logic                 trim_push;
  logic                 trim_pop;
  logic [1:0]           trim_count;
  logic [13:0]          trim_head;
  logic [13:0]          trim_next;
  logic [31:0]          read_value;
  logic                 report_copied;
  logic                 windows_running;
  logic                 settings_written;
  logic                 settings_changed;
  logic                 copy_settings;
  logic                 thresh_min_clk;
  logic                 thresh_mul_clk;
  logic                 contact_level_clk;
  logic                 lsf_scale_clk;
  logic                 ring_dist_clk;
  logic                 base_rate_clk;
  logic                 gain_hover_clk;
  logic                 gain_contact_clk;
  logic                 held_clk;
  logic                 afe_word_clk;
  logic                 gpio_clk;
  logic [3:0]           counter_clk;
  logic                 read_clk;

  function automatic logic written(input logic [6:0] address);
    return reg_write && (reg_addr == address);
  endfunction

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b1;
      relearn <= 1'b0;
      fifo_clear <= 1'b0;
      afe_ctl_send <= 1'b0;
    end else begin
      relearn <= written(REG_CONTROL) & reg_wdata[1];
      fifo_clear <= written(REG_CONTROL) & reg_wdata[2];
      afe_ctl_send <= written(REG_AFE_CTL);

      if (written(REG_CONTROL)) begin
        run <= reg_wdata[0];
      end
    end
  end

  // AFE word and GPIO outputs
  clock_gate u_afe_word_gate (
    .clk(clk),
    .enable(written(REG_AFE_CTL)),
    .scan_en(scan_en),
    .gclk(afe_word_clk)
  );

  always_ff @(posedge afe_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_ctl_word <= '0;
    end else begin
      afe_ctl_word <= reg_wdata[15:0];
    end
  end

  clock_gate u_gpio_gate (
    .clk(clk),
    .enable(written(REG_GPIO)),
    .scan_en(scan_en),
    .gclk(gpio_clk)
  );

  always_ff @(posedge gpio_clk or negedge rst_n) begin
    if (!rst_n) begin
      gpio_out <= '0;
      gpio_oe <= '0;
    end else begin
      gpio_out <= reg_wdata[3:0];
      gpio_oe <= reg_wdata[7:4];
    end
  end

  // live settings
  clock_gate u_thresh_min_gate (
    .clk(clk),
    .enable(written(REG_THRESH_MIN)),
    .scan_en(scan_en),
    .gclk(thresh_min_clk)
  );

  always_ff @(posedge thresh_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_min_live <= THRESH_MIN_RESET;
    end else begin
      thresh_min_live <= reg_wdata[CORR_W-1:0];
    end
  end

  clock_gate u_thresh_mul_gate (
    .clk(clk),
    .enable(written(REG_THRESH_MUL)),
    .scan_en(scan_en),
    .gclk(thresh_mul_clk)
  );

  always_ff @(posedge thresh_mul_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_mul_live <= THRESH_MUL_RESET;
    end else begin
      thresh_mul_live <= reg_wdata[7:0];
    end
  end

  clock_gate u_contact_level_gate (
    .clk(clk),
    .enable(written(REG_CONTACT_LEVEL)),
    .scan_en(scan_en),
    .gclk(contact_level_clk)
  );

  always_ff @(posedge contact_level_clk or negedge rst_n) begin
    if (!rst_n) begin
      contact_level_live <= CONTACT_LEVEL_RESET;
    end else begin
      contact_level_live <= reg_wdata[23:0];
    end
  end

  clock_gate u_lsf_scale_gate (
    .clk(clk),
    .enable(written(REG_LSF_SCALE)),
    .scan_en(scan_en),
    .gclk(lsf_scale_clk)
  );

  always_ff @(posedge lsf_scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      lsf_scale_live <= LSF_SCALE_RESET;
    end else begin
      lsf_scale_live <= reg_wdata;
    end
  end

  clock_gate u_ring_dist_gate (
    .clk(clk),
    .enable(written(REG_RING_DIST)),
    .scan_en(scan_en),
    .gclk(ring_dist_clk)
  );

  always_ff @(posedge ring_dist_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_dist_live <= RING_DIST_RESET;
    end else begin
      ring_dist_live <= reg_wdata[15:0];
    end
  end

  clock_gate u_base_rate_gate (
    .clk(clk),
    .enable(written(REG_BASE_RATE)),
    .scan_en(scan_en),
    .gclk(base_rate_clk)
  );

  always_ff @(posedge base_rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_rate_live <= BASE_RATE_RESET;
    end else begin
      base_rate_live <= reg_wdata[15:0];
    end
  end

  clock_gate u_gain_hover_gate (
    .clk(clk),
    .enable(written(REG_GAIN_HOVER)),
    .scan_en(scan_en),
    .gclk(gain_hover_clk)
  );

  always_ff @(posedge gain_hover_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_hover_live <= GAIN_HOVER_RESET;
    end else begin
      gain_hover_live <= reg_wdata;
    end
  end

  clock_gate u_gain_contact_gate (
    .clk(clk),
    .enable(written(REG_GAIN_CONTACT)),
    .scan_en(scan_en),
    .gclk(gain_contact_clk)
  );

  always_ff @(posedge gain_contact_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_contact_live <= GAIN_CONTACT_RESET;
    end else begin
      gain_contact_live <= reg_wdata;
    end
  end

  // NCO steps, taken by the slices at their own window start
  for (genvar b = 0; b < NUM_BINS; b++) begin : g_freq
    logic              freq_clk;
    logic [FREQ_W-1:0] step;

    clock_gate u_gate (
      .clk(clk),
      .enable(written(REG_FREQ_BASE + 7'(b))),
      .scan_en(scan_en),
      .gclk(freq_clk)
    );

    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        step <= FREQ_RESET + FREQ_RESET_STEP * FREQ_W'(b);
      end else begin
        step <= reg_wdata[FREQ_W-1:0];
      end
    end

    assign freq[b*FREQ_W +: FREQ_W] = step;
  end

  // settings hold
  // Once win_done has come, an abort belongs to the next window and the held
  // window still writes its report, so only an earlier abort ends the hold. An
  // abort that meets the first sample of sweep 255 also ends it, because that
  // window will not write a report.
  assign hold_start = smp_valid & smp_last & (smp_line == 6'd0);
  assign hold_abort = win_abort & (hold_start | ~held_window_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (hold_abort) begin
      holding <= 1'b0;
    end else if (hold_start) begin
      holding <= 1'b1;
    end else if (rep_done) begin
      holding <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_window_done <= 1'b0;
    end else if (hold_start) begin
      held_window_done <= 1'b0;
    end else if (win_done) begin
      held_window_done <= 1'b1;
    end
  end

  // The held copy loads one cycle after a settings write while no hold runs,
  // and once more when a hold ends, to take the writes made during the hold.
  // A write that lands on the edge where a hold starts therefore waits for
  // the hold to end. A hold can still run when the next one starts if a BIST
  // run stopped the baseline pass after win_done, so no report came to end
  // it. The copy then loads as the new hold starts.
  assign settings_written = reg_write && (reg_addr == REG_THRESH_MIN || reg_addr == REG_THRESH_MUL
                            || reg_addr == REG_CONTACT_LEVEL || reg_addr == REG_LSF_SCALE
                            || reg_addr == REG_RING_DIST || reg_addr == REG_BASE_RATE
                            || reg_addr == REG_GAIN_HOVER || reg_addr == REG_GAIN_CONTACT);
  assign copy_settings = holding ? (rep_done || hold_abort || hold_start) : settings_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_changed <= 1'b0;
    end else begin
      settings_changed <= settings_written;
    end
  end

  clock_gate u_held_gate (
    .clk(clk),
    .enable(copy_settings),
    .scan_en(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_min <= THRESH_MIN_RESET;
      thresh_mul <= THRESH_MUL_RESET;
      contact_level <= CONTACT_LEVEL_RESET;
      lsf_scale <= LSF_SCALE_RESET;
      ring_dist <= RING_DIST_RESET;
      base_rate <= BASE_RATE_RESET;
      gain_hover <= GAIN_HOVER_RESET;
      gain_contact <= GAIN_CONTACT_RESET;
    end else begin
      thresh_min <= thresh_min_live;
      thresh_mul <= thresh_mul_live;
      contact_level <= contact_level_live;
      lsf_scale <= lsf_scale_live;
      ring_dist <= ring_dist_live;
      base_rate <= base_rate_live;
      gain_hover <= gain_hover_live;
      gain_contact <= gain_contact_live;
    end
  end

  // interrupts
  assign irq_events = {nco_skip, bist_end, report_dropped, win_abort, report_ready};
  assign irq_clear = written(REG_IRQ_STATUS) ? reg_wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      host_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      host_irq <= |(irq_status & irq_enable);
      if (written(REG_IRQ_ENABLE)) begin
        irq_enable <= reg_wdata[IRQ_BITS-1:0];
      end
    end
  end

  // windows in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_running <= 1'b0;
    end else if (win_abort || !run || bist_active) begin
      windows_running <= 1'b0;
    end else if (smp_valid && smp_first) begin
      windows_running <= 1'b1;
    end
  end

  // BIST since the last report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_flag <= 1'b0;
    end else if (bist_end) begin
      bist_flag <= 1'b1;
    end else if (rep_done) begin
      bist_flag <= 1'b0;
    end
  end

  // event counters
  // The events are registered first so that the 32-bit increments start at a
  // local flop. They arrive from the far side of the die, and a count that is
  // one cycle late cannot be seen over SPI.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_events <= '0;
    end else begin
      counted_events <= {report_dropped, nco_skip, win_abort, win_done};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_counter_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(counted_events[k]),
      .scan_en(scan_en),
      .gclk(counter_clk[k])
    );
  end

  always_ff @(posedge counter_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      window_total <= '0;
    end else begin
      window_total <= window_total + 32'd1;
    end
  end

  always_ff @(posedge counter_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      abort_total <= '0;
    end else begin
      abort_total <= abort_total + 32'd1;
    end
  end

  always_ff @(posedge counter_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      skip_total <= '0;
    end else begin
      skip_total <= skip_total + 32'd1;
    end
  end

  always_ff @(posedge counter_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      drop_total <= '0;
    end else begin
      drop_total <= drop_total + 32'd1;
    end
  end

  assign window_count = window_total[7:0];

  // trim write queue, two entries
  // A third write while two wait is dropped. Only BIST keeps the baseline
  // SRAM busy long enough for that, and BIST overwrites the trims anyway.
  assign trim_push = written(REG_TRIM) && (trim_count != 2'd2 || trim_pop);
  assign trim_pop = trim_valid & trim_ready;
  assign trim_valid = (trim_count != 2'd0);
  assign trim_line = trim_head[13:8];
  assign trim_value = trim_head[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_count <= '0;
      trim_head <= '0;
      trim_next <= '0;
    end else begin
      trim_count <= trim_count + {1'b0, trim_push} - {1'b0, trim_pop};

      if (trim_pop) begin
        trim_head <= trim_next;
      end

      if (trim_push && (trim_count == 2'd0 || (trim_count == 2'd1 && trim_pop))) begin
        trim_head <= reg_wdata[13:0];
      end else if (trim_push) begin
        trim_next <= reg_wdata[13:0];
      end
    end
  end

  // GPIO pin levels
  sync_2ff #(
    .WIDTH(4)
  ) u_sync_gpio (
    .clk(clk),
    .rst_n(rst_n),
    .d(gpio_in),
    .q(gpio_level)
  );

  // read
  always_comb begin
    read_value = '0;
    case (reg_addr)
      REG_CHIP_ID: read_value = CHIP_ID;
      REG_STATUS: read_value = {16'd0, 2'd0, fifo_level[8:3], 4'd0, trim_valid, bist_active, learned, windows_running};
      REG_IRQ_STATUS: read_value = 32'(irq_status);
      REG_IRQ_ENABLE: read_value = 32'(irq_enable);
      REG_CONTROL: read_value = {31'd0, run};
      REG_THRESH_MIN: read_value = 32'(thresh_min_live);
      REG_THRESH_MUL: read_value = 32'(thresh_mul_live);
      REG_CONTACT_LEVEL: read_value = 32'(contact_level_live);
      REG_LSF_SCALE: read_value = lsf_scale_live;
      REG_RING_DIST: read_value = 32'(ring_dist_live);
      REG_BASE_RATE: read_value = 32'(base_rate_live);
      REG_GAIN_HOVER: read_value = gain_hover_live;
      REG_GAIN_CONTACT: read_value = gain_contact_live;
      REG_AFE_CTL: read_value = 32'(afe_ctl_word);
      REG_GPIO: read_value = {20'd0, gpio_level, gpio_oe, gpio_out};
      REG_WINDOW_COUNT: read_value = window_total;
      REG_ABORT_COUNT: read_value = abort_total;
      REG_SKIP_COUNT: read_value = skip_total;
      REG_DROP_COUNT: read_value = drop_total;
      REG_REPORT_LEVEL: read_value = 32'(fifo_level);
      REG_REPORT_DATA: read_value = fifo_head_valid ? fifo_head : '0;
      default: read_value = '0;
    endcase

    for (int b = 0; b < NUM_BINS; b++) begin
      if (reg_addr == REG_FREQ_BASE + 7'(b)) begin
        read_value = 32'(freq[b*FREQ_W +: FREQ_W]);
      end
      if (reg_addr == REG_NOISE_BASE + 7'(b)) begin
        read_value = 32'(noise_floor[b*MAG_W +: MAG_W]);
      end
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(reg_read),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

  // report pop
  // A REPORT_DATA word is popped only when the host clocks in its first bit,
  // because a burst copies the next word before the host decides whether to
  // go on. A frame that ends on a word boundary so loses nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_copied <= 1'b0;
    end else if (reg_read) begin
      report_copied <= (reg_addr == REG_REPORT_DATA) & fifo_head_valid;
    end else if (reg_read_taken) begin
      report_copied <= 1'b0;
    end
  end

  assign fifo_pop = reg_read_taken & report_copied & fifo_head_valid;

endmodule
