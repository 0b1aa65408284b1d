// Baseline unit: correction, baseline tracking, noise floors and peak windows.
// It works on the magnitudes of sweep 255 in line order. Each line's SRAM word
// is read as its magnitudes arrive, the tip and ring corrections share one
// two-stage multiplier on alternate cycles, and the updated word is written
// back seven edges after the read, so reads and writes alternate like in the
// slices. Outside that pass the SRAM takes the host's gain-trim writes.
module baseline
  import stylus_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic                      mag_valid,
  input  logic [5:0]                mag_line,
  input  logic [NUM_BINS*MAG_W-1:0] mag_bus,
  input  logic                      win_abort,
  input  logic                      win_done,
  input  logic                      bist_active,
  input  logic                      pen_prev,
  input  logic                      relearn,
  input  logic [CORR_W-1:0]         thresh_min,
  input  logic [7:0]                thresh_mul,
  input  logic [15:0]               base_rate,
  input  logic                      trim_valid,
  input  logic [5:0]                trim_line,
  input  logic [TRIM_W-1:0]         trim_value,
  output logic                      trim_ready,
  output logic [NUM_BINS*MAG_W-1:0] noise_floor,
  output logic                      axis_done,
  output logic                      axis_y,
  output logic                      tip_found,
  output logic                      ring_found,
  output logic [4:0]                tip_peak,
  output logic [4:0]                ring_peak,
  output logic [7*CORR_W-1:0]       tip_win,
  output logic [7*CORR_W-1:0]       ring_win,
  output logic                      learned,
  input  logic                      bist_en,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [7:0]                bist_addr,
  input  logic [1:0]                bist_data_sel,
  input  logic                      bist_fport,
  input  logic                      bist_check,
  output logic                      bist_fail
);

  localparam logic [3:0] COUNT_RELEARN = 4'd15;

  // pass control
  logic               pass_busy;
  logic               done_seen;
  logic               cancel;
  logic               tail_abort;
  logic [1:0]         quiet_after;
  logic               quiet;
  logic               start;
  logic               accept;
  logic               read_valid;
  logic               dout_valid;
  logic               tip_first;
  logic               tip_second;
  logic               ring_second;
  logic               decide;
  logic               write_valid;
  logic               write;
  logic               complete;
  logic               threshold_first;
  logic               threshold_second;
  logic               threshold_load;

  // learning
  logic               learned_state;
  logic               relearn_request;
  logic               pass_learn;
  logic               window_learned;

  // accepted line
  logic               accept_clk;
  logic [MAG_W-1:0]   mag_tip;
  logic [MAG_W-1:0]   mag_ring;
  logic [5:0]         line_accept;

  // read word and differences
  logic [63:0]        sram_dout;
  logic [25:0]        base_tip;
  logic [25:0]        base_ring;
  logic signed [7:0]  trim;
  logic signed [27:0] diff_tip_next;
  logic signed [27:0] diff_ring_next;
  logic               operand_clk;
  logic signed [27:0] diff_tip;
  logic signed [27:0] diff_ring;
  logic [8:0]         gain;
  logic [MAG_W-1:0]   mag_tip_operand;
  logic [MAG_W-1:0]   mag_ring_operand;
  logic [3:0]         count_operand;
  logic [5:0]         line_operand;
  logic [MAG_W-1:0]   floor_min;

  // correction
  logic signed [27:0] multiplicand;
  logic               partial_clk;
  logic [37:0]        correction_sum;
  logic [37:0]        correction_carry;
  logic [37:0]        partial_sum;
  logic [37:0]        partial_carry;
  logic [31:0]        product;
  logic               corr_clk;
  logic signed [19:0] corr;
  logic               threshold_clk;
  logic [CORR_W-1:0]  threshold;

  // tracking
  logic               clamp_clk;
  logic signed [23:0] tip_fraction;
  logic signed [23:0] ring_fraction;
  logic signed [23:0] rate;
  logic signed [16:0] tip_step;
  logic signed [16:0] ring_step;
  logic               track_clk;
  logic [25:0]        tracked_tip;
  logic [25:0]        tracked_ring;
  logic [MAG_W-1:0]   mag_tip_track;
  logic [MAG_W-1:0]   mag_ring_track;
  logic [3:0]         count_track;
  logic [5:0]         line_track;
  logic signed [20:0] corr_wide;
  logic               inside_threshold;
  logic               tip_quiet;
  logic               ring_quiet;

  // write-back
  logic               relearn_line;
  logic               count_only;
  logic               write_clk;
  logic [55:0]        write_word;
  logic               write_count_only;
  logic [5:0]         line_write;
  logic               tip_found_any;
  logic               ring_found_any;
  logic [3:0]         count_new;
  logic [25:0]        base_tip_new;
  logic [25:0]        base_ring_new;

  // SRAM port
  logic               trim_write;
  logic               sram_men;
  logic               sram_wen;
  logic [5:0]         sram_addr;
  logic [63:0]        sram_din;
  logic [63:0]        sram_bm;

  // pass control
  // An abort after win_done belongs to the next window and leaves the pass
  // alone. Any other abort makes us ignore magnitudes in its cycle and the two
  // after it, since one already on its way from a slice could start a pass.
  assign tail_abort = pass_busy && done_seen;
  assign cancel = pass_busy && ((win_abort && !done_seen) || bist_active);
  assign quiet = (win_abort && !tail_abort) || (quiet_after != 2'd0);
  assign start = mag_valid && !pass_busy && (mag_line == 6'd0) && !quiet && !bist_active;
  assign accept = start || (mag_valid && pass_busy && !cancel);
  assign write = write_valid && !cancel;
  assign complete = write && (line_write == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      done_seen <= 1'b0;
      quiet_after <= '0;
      read_valid <= 1'b0;
      dout_valid <= 1'b0;
      tip_first <= 1'b0;
      tip_second <= 1'b0;
      ring_second <= 1'b0;
      decide <= 1'b0;
      write_valid <= 1'b0;
      threshold_first <= 1'b0;
      threshold_second <= 1'b0;
      threshold_load <= 1'b0;
    end else begin
      if (start) begin
        pass_busy <= 1'b1;
      end else if (cancel || complete) begin
        pass_busy <= 1'b0;
      end
      if (start) begin
        done_seen <= 1'b0;
      end else if (win_done && pass_busy) begin
        done_seen <= 1'b1;
      end
      quiet_after <= {quiet_after[0], win_abort && !tail_abort};
      read_valid <= accept;
      dout_valid <= read_valid && !cancel;
      tip_first <= dout_valid && !cancel;
      tip_second <= tip_first && !cancel;
      ring_second <= tip_second && !cancel;
      decide <= ring_second && !cancel;
      write_valid <= decide && !cancel;
      threshold_first <= start;
      threshold_second <= threshold_first;
      threshold_load <= threshold_second;
    end
  end

  // learning
  // A relearn request waits for the next pass, so one arriving during the last
  // sweep takes effect in the next window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learned_state <= 1'b0;
      relearn_request <= 1'b0;
      pass_learn <= 1'b0;
      window_learned <= 1'b0;
    end else begin
      if (bist_active || (start && relearn_request)) begin
        learned_state <= 1'b0;
      end else if (complete && pass_learn) begin
        learned_state <= 1'b1;
      end
      if (relearn) begin
        relearn_request <= 1'b1;
      end else if (start) begin
        relearn_request <= 1'b0;
      end
      if (start) begin
        pass_learn <= !learned_state || relearn_request;
        window_learned <= learned_state && !relearn_request;
      end
    end
  end

  assign learned = window_learned && learned_state;

  // accepted line
  clock_gate u_accept_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(accept_clk)
  );

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_tip <= '0;
      mag_ring <= '0;
      line_accept <= '0;
    end else begin
      mag_tip <= mag_bus[0 +: MAG_W];
      mag_ring <= mag_bus[MAG_W +: MAG_W];
      line_accept <= mag_line;
    end
  end

  noise_floor u_noise_floor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accumulate(accept),
    .line_zero(start),
    .mag_bus(mag_bus),
    .finish(complete),
    .floors(noise_floor),
    .floor_min(floor_min)
  );

  // differences and gain
  // At the start of a pass the operand registers take the smallest noise
  // floor and THRESH_MUL instead, so the multiplier also makes the threshold.
  assign base_tip = sram_dout[25:0];
  assign base_ring = sram_dout[51:26];
  assign trim = sram_dout[63:56];
  assign diff_tip_next = $signed({2'b0, mag_tip, 8'd0}) - $signed({2'b0, base_tip});
  assign diff_ring_next = $signed({2'b0, mag_ring, 8'd0}) - $signed({2'b0, base_ring});

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(start | dout_valid),
    .scan_en(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_tip <= '0;
      diff_ring <= '0;
      gain <= '0;
      mag_tip_operand <= '0;
      mag_ring_operand <= '0;
      count_operand <= '0;
      line_operand <= '0;
    end else if (start) begin
      diff_tip <= 28'(floor_min);
      gain <= {1'b0, thresh_mul};
    end else begin
      diff_tip <= diff_tip_next;
      diff_ring <= diff_ring_next;
      gain <= 9'd256 + 9'(trim);
      mag_tip_operand <= mag_tip;
      mag_ring_operand <= mag_ring;
      count_operand <= sram_dout[55:52];
      line_operand <= line_accept;
    end
  end

  // correction
  // The tip goes through the first multiplier stage in the cycle after the
  // operands are loaded and the ring in the next. The full product stays below
  // 2^35 in size, so its bits 35:16 are corr without saturation. The threshold
  // product stays below 2^26.
  assign multiplicand = tip_second ? diff_ring : diff_tip;

  clock_gate u_partial_gate (
    .clk(clk),
    .enable(threshold_first | tip_first | tip_second),
    .scan_en(scan_en),
    .gclk(partial_clk)
  );

  booth_partial #(.WIDTH(28)) u_correction (
    .a(multiplicand),
    .b({1'b0, gain}),
    .sum(correction_sum),
    .carry(correction_carry)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum <= correction_sum;
      partial_carry <= correction_carry;
    end
  end

  assign product = 32'((partial_sum + partial_carry) >> 4);

  clock_gate u_corr_gate (
    .clk(clk),
    .enable(threshold_second | tip_second | ring_second),
    .scan_en(scan_en),
    .gclk(corr_clk)
  );

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr <= '0;
    end else if (threshold_second) begin
      corr <= (product[21:20] != 2'd0) ? '1 : product[19:0];
    end else begin
      corr <= product[31:12];
    end
  end

  // threshold
  clock_gate u_threshold_gate (
    .clk(clk),
    .enable(threshold_load),
    .scan_en(scan_en),
    .gclk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= ($unsigned(corr) > thresh_min) ? $unsigned(corr) : thresh_min;
    end
  end

  // quiet lines
  assign corr_wide = 21'(corr);
  assign inside_threshold = (corr_wide < $signed({1'b0, threshold})) && (-corr_wide < $signed({1'b0, threshold}));

  // tracking step
  // The step never takes a baseline past mag << 8, so the 26-bit sum needs
  // no saturation.
  assign tip_fraction = 24'(diff_tip >>> 4);
  assign ring_fraction = 24'(diff_ring >>> 4);
  assign rate = 24'($signed({1'b0, base_rate}));

  clock_gate u_clamp_gate (
    .clk(clk),
    .enable(tip_first),
    .scan_en(scan_en),
    .gclk(clamp_clk)
  );

  always_ff @(posedge clamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      tip_step <= '0;
      ring_step <= '0;
    end else begin
      tip_step <= 17'((tip_fraction > rate) ? rate : ((tip_fraction < -rate) ? -rate : tip_fraction));
      ring_step <= 17'((ring_fraction > rate) ? rate : ((ring_fraction < -rate) ? -rate : ring_fraction));
    end
  end

  clock_gate u_track_gate (
    .clk(clk),
    .enable(tip_second),
    .scan_en(scan_en),
    .gclk(track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_tip <= '0;
      tracked_ring <= '0;
      mag_tip_track <= '0;
      mag_ring_track <= '0;
      count_track <= '0;
      line_track <= '0;
    end else begin
      tracked_tip <= 26'($signed({2'b0, mag_tip_operand, 8'd0}) - diff_tip + 28'(tip_step));
      tracked_ring <= 26'($signed({2'b0, mag_ring_operand, 8'd0}) - diff_ring + 28'(ring_step));
      mag_tip_track <= mag_tip_operand;
      mag_ring_track <= mag_ring_operand;
      count_track <= count_operand;
      line_track <= line_operand;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tip_quiet <= 1'b0;
    end else if (ring_second) begin
      tip_quiet <= inside_threshold;
    end
  end

  // write-back
  assign ring_quiet = inside_threshold;
  assign relearn_line = pass_learn || (!pen_prev && !(tip_quiet && ring_quiet) && (count_track == COUNT_RELEARN - 4'd1));
  assign count_only = !pass_learn && (pen_prev || !(tip_quiet && ring_quiet)) && !relearn_line;
  assign count_new = (count_only && !pen_prev) ? count_track + 4'd1 : 4'd0;
  assign base_tip_new = relearn_line ? {mag_tip_track, 8'd0} : tracked_tip;
  assign base_ring_new = relearn_line ? {mag_ring_track, 8'd0} : tracked_ring;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(decide),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_count_only <= 1'b0;
      line_write <= '0;
    end else begin
      write_word <= {count_new, base_ring_new, base_tip_new};
      write_count_only <= count_only;
      line_write <= line_track;
    end
  end

  // peak windows
  peak_window u_tip_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .update(ring_second && !cancel),
    .position(line_track[4:0]),
    .corr(corr),
    .threshold(threshold),
    .found(tip_found_any),
    .peak(tip_peak),
    .window(tip_win)
  );

  peak_window u_ring_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .update(decide && !cancel),
    .position(line_track[4:0]),
    .corr(corr),
    .threshold(threshold),
    .found(ring_found_any),
    .peak(ring_peak),
    .window(ring_win)
  );

  assign tip_found = tip_found_any && window_learned;
  assign ring_found = ring_found_any && window_learned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_done <= 1'b0;
      axis_y <= 1'b0;
    end else begin
      axis_done <= decide && !cancel && (line_track[4:0] == 5'd31);
      axis_y <= line_track[5];
    end
  end

  // SRAM port
  // Gain-trim writes take the SRAM only between passes and outside BIST.
  assign trim_ready = !pass_busy && !mag_valid && !bist_active;
  assign trim_write = trim_valid && trim_ready;
  assign sram_men = accept || write || trim_write;
  assign sram_wen = write || trim_write;
  assign sram_addr = accept ? mag_line : (write ? line_write : trim_line);
  assign sram_din = write ? {8'd0, write_word} : {trim_value, 56'd0};
  assign sram_bm = write ? {8'd0, 4'hF, {52{!write_count_only}}} : {8'hFF, 56'd0};

  sram_64x64 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .men(sram_men),
    .wen(sram_wen),
    .ren(accept),
    .addr(sram_addr),
    .din(sram_din),
    .bm(sram_bm),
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

endmodule
