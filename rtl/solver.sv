// Solver: fits the tip and the ring on both axes, then computes tilt and
// azimuth, updates the Kalman filters and writes the window's report. The fit
// engine starts on the X windows and goes on to the Y windows. An abort
// cancels the solve only while the window is still being received, up to its
// win_done. A later abort belongs to the next window and leaves this one alone.
module solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from baseline
  input  logic         axis_done,
  input  logic         axis_y,
  input  logic         tip_found,
  input  logic         ring_found,
  input  logic [4:0]   tip_peak,
  input  logic [4:0]   ring_peak,
  input  logic [139:0] tip_win,
  input  logic [139:0] ring_win,
  input  logic         learned,

  // window status
  input  logic [7:0]   window_count,
  input  logic         bist_flag,
  input  logic [7:0]   skip_count,
  input  logic         win_abort,
  input  logic         win_done,

  // held settings
  input  logic [23:0]  contact_level,
  input  logic [15:0]  lsf_scale_tip,
  input  logic [15:0]  lsf_scale_ring,
  input  logic [15:0]  ring_dist,
  input  logic [31:0]  gain_hover,
  input  logic [31:0]  gain_contact,

  // report port
  input  logic         rep_space,
  output logic         rep_valid,
  output logic [31:0]  rep_data,
  output logic         rep_done,

  output logic         pen_prev
);

  typedef enum logic [1:0] {
    IDLE,
    FITTING,
    FINISHING,
    WRITING
  } state_t;

  state_t state;
  logic   cancel;
  logic   new_window;
  logic   window_complete;

  // An abort in the cycle of the X windows belongs to the window they start,
  // so it cancels them too.
  assign new_window = axis_done && !axis_y;
  assign cancel = win_abort && (new_window || (state == FITTING && !window_complete));

  // Window received
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_complete <= 1'b0;
    end else if (new_window) begin
      window_complete <= 1'b0;
    end else if (win_done) begin
      window_complete <= 1'b1;
    end
  end

  // Fit engine
  logic [3:0]  found;
  logic [15:0] position [4];
  logic [20:0] tip_amplitude;
  logic [20:0] ring_amplitude;
  logic        fits_done;
  logic        tip_x_found;
  logic        ring_x_found;
  logic        tip_y_found;
  logic        ring_y_found;

  fit_engine u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(axis_done),
    .capture_y(axis_y),
    .tip_found(tip_found),
    .ring_found(ring_found),
    .tip_peak(tip_peak),
    .ring_peak(ring_peak),
    .tip_win(tip_win),
    .ring_win(ring_win),
    .cancel(cancel),
    .tip_scale(lsf_scale_tip),
    .ring_scale(lsf_scale_ring),
    .found(found),
    .position(position),
    .tip_amplitude(tip_amplitude),
    .ring_amplitude(ring_amplitude),
    .done(fits_done)
  );

  assign {ring_y_found, tip_y_found, ring_x_found, tip_x_found} = found;

  // Window header
  logic [7:0] window_skips;
  logic       window_learned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_skips <= '0;
      window_learned <= 1'b0;
    end else if (new_window) begin
      window_skips <= skip_count;
      window_learned <= learned;
    end
  end

  // Angles and filters
  logic        finish_start;
  logic        contact;
  logic        angles_valid;
  logic        angles_done;
  logic        filters_done;
  logic        angles_pending;
  logic        filters_pending;
  logic [15:0] tilt;
  logic [15:0] azimuth;

  assign finish_start = state == FITTING && fits_done && !cancel && !new_window;
  assign angles_valid = tip_x_found && tip_y_found && ring_x_found && ring_y_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contact <= 1'b0;
    end else if (finish_start) begin
      contact <= tip_x_found && {3'd0, tip_amplitude} >= contact_level;
    end
  end

  logic               x_valid;
  logic               y_valid;
  logic signed [23:0] x_position;
  logic signed [23:0] y_position;
  logic signed [23:0] x_velocity;
  logic signed [23:0] y_velocity;
  logic               filter_start;
  logic               angles_start;

  // one cycle after finish_start, so that the contact register is settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_start <= 1'b0;
    end else begin
      filter_start <= finish_start;
    end
  end

  // The filters and then the angles share one shift-and-add multiplier
  logic               filter_product_start;
  logic signed [23:0] filter_multiplicand;
  logic [15:0]        filter_multiplier;
  logic               angle_product_start;
  logic signed [23:0] angle_multiplicand;
  logic [15:0]        angle_multiplier;
  logic               angles_busy;
  logic signed [39:0] product;
  logic               product_done;

  serial_multiplier #(
    .WIDTH(24)
  ) u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .start(filter_product_start || angle_product_start),
    .multiplicand(angles_busy ? angle_multiplicand : filter_multiplicand),
    .multiplier(angles_busy ? angle_multiplier : filter_multiplier),
    .product(product),
    .done(product_done)
  );

  kalman u_kalman (
    .clk(clk),
    .rst_n(rst_n),
    .start(filter_start),
    .contact(contact),
    .gain_hover(gain_hover),
    .gain_contact(gain_contact),
    .x_found(tip_x_found),
    .y_found(tip_y_found),
    .x_measured(position[0]),
    .y_measured(position[2]),
    .x_valid(x_valid),
    .y_valid(y_valid),
    .x_position(x_position),
    .y_position(y_position),
    .x_velocity(x_velocity),
    .y_velocity(y_velocity),
    .done(filters_done),
    .product_start(filter_product_start),
    .multiplicand(filter_multiplicand),
    .multiplier(filter_multiplier),
    .product(product),
    .product_done(product_done && !angles_busy)
  );

  assign angles_start = filters_done && angles_valid;

  cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(angles_start),
    .tip_x(position[0]),
    .tip_y(position[2]),
    .ring_x(position[1]),
    .ring_y(position[3]),
    .ring_dist(ring_dist),
    .tilt(tilt),
    .azimuth(azimuth),
    .done(angles_done),
    .busy(angles_busy),
    .product_start(angle_product_start),
    .multiplicand(angle_multiplicand),
    .multiplier(angle_multiplier),
    .product(product[31:0]),
    .product_done(product_done)
  );

  // Sequencer
  logic write_start;

  assign write_start = state == FINISHING && !angles_pending && !filters_pending && !filter_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      angles_pending <= 1'b0;
      filters_pending <= 1'b0;
      pen_prev <= 1'b0;
    end else begin
      case (state)
        FITTING: begin
          if (cancel) begin
            state <= IDLE;
          end else if (finish_start) begin
            state <= FINISHING;
            angles_pending <= angles_valid;
            filters_pending <= 1'b1;
          end
        end
        FINISHING: begin
          if (angles_done) begin
            angles_pending <= 1'b0;
          end
          if (filters_done) begin
            filters_pending <= 1'b0;
          end
          if (write_start) begin
            state <= WRITING;
          end
        end
        WRITING: begin
          if (rep_done) begin
            state <= IDLE;
            pen_prev <= tip_x_found && tip_y_found;
          end
        end
        default: begin
        end
      endcase

      if (new_window && !win_abort) begin
        state <= FITTING;
      end
    end
  end

  // Report
  logic [7:0] flags;

  assign flags = {bist_flag, window_learned, angles_valid, contact, ring_y_found, ring_x_found, tip_y_found, tip_x_found};

  report_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .start(write_start),
    .rep_space(rep_space),
    .window_count(window_count),
    .flags(flags),
    .skip_count(window_skips),
    .tip_x(position[0]),
    .tip_y(position[2]),
    .ring_x(position[1]),
    .ring_y(position[3]),
    .x_valid(x_valid),
    .y_valid(y_valid),
    .x_position(x_position),
    .y_position(y_position),
    .x_velocity(x_velocity),
    .y_velocity(y_velocity),
    .tip_amplitude(tip_amplitude),
    .ring_amplitude(ring_amplitude),
    .tilt(angles_valid ? tilt : 16'd0),
    .azimuth(angles_valid ? azimuth : 16'd0),
    .rep_valid(rep_valid),
    .rep_data(rep_data),
    .rep_done(rep_done)
  );

endmodule
