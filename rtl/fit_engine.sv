// Fits the line-spread model to the four windows of a window, in the order
// tip X, ring X, tip Y, ring Y. A fit normalizes the window, takes a parabolic
// start and runs two Gauss-Newton iterations. In an iteration the divider forms
// 1 / (1 + u^2) for one sample while the multiplier does the products of the
// sample before, so a sample takes nine cycles on a fixed schedule. Samples
// whose lines lie off the axis keep their slot but add nothing to the sums.
module fit_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         capture,
  input  logic         capture_y,
  input  logic         tip_found,
  input  logic         ring_found,
  input  logic [4:0]   tip_peak,
  input  logic [4:0]   ring_peak,
  input  logic [139:0] tip_win,
  input  logic [139:0] ring_win,
  input  logic         cancel,
  input  logic [15:0]  tip_scale,
  input  logic [15:0]  ring_scale,

  output logic [3:0]   found,
  output logic [15:0]  position [4],
  output logic [20:0]  tip_amplitude,
  output logic [20:0]  ring_amplitude,
  output logic         done
);

  localparam int ITERATIONS = 2;

  typedef enum logic [2:0] {
    IDLE,
    START,
    LEAD,
    SAMPLE,
    CRAMER,
    FINAL
  } phase_t;

  // ALU operand choices
  typedef enum logic [1:0] {
    BASE_ZERO,
    BASE_ACC,
    BASE_CENTRE
  } base_t;

  typedef enum logic [3:0] {
    X_PRODUCT_8,
    X_PRODUCT_6,
    X_PRODUCT_5,
    X_SAMPLE,
    X_SAMPLE_2,
    X_SAMPLE_4,
    X_ACC,
    X_CENTRE,
    X_START,
    X_STEP
  } operand_t;

  typedef enum logic [2:0] {
    DIVIDE_RECIPROCAL,
    DIVIDE_START,
    DIVIDE_STEP,
    DIVIDE_POSITION,
    DIVIDE_AMPLITUDE
  } division_t;

  typedef enum logic [3:0] {
    MUL_NONE,
    MUL_SCALE_24,
    MUL_START,
    MUL_SQUARE,
    MUL_UG,
    MUL_GG,
    MUL_GV,
    MUL_HG,
    MUL_GB,
    MUL_BB,
    MUL_BV,
    MUL_CRAMER
  } mul_t;

  // Window registers in fit order, one clock gate per axis
  logic        gclk_x;
  logic        gclk_y;
  logic [19:0] bank_x [2][7];
  logic [19:0] bank_y [2][7];
  logic [4:0]  peak_x [2];
  logic [4:0]  peak_y [2];
  logic [1:0]  found_x;
  logic [1:0]  found_y;

  assign found = {found_y, found_x};

  clock_gate u_gate_x (
    .clk(clk),
    .enable(capture && !capture_y),
    .scan_en(scan_en),
    .gclk(gclk_x)
  );

  clock_gate u_gate_y (
    .clk(clk),
    .enable(capture && capture_y),
    .scan_en(scan_en),
    .gclk(gclk_y)
  );

  always_ff @(posedge gclk_x or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 7; j++) begin
        bank_x[0][j] <= '0;
        bank_x[1][j] <= '0;
      end
      found_x <= '0;
      peak_x[0] <= '0;
      peak_x[1] <= '0;
    end else begin
      for (int j = 0; j < 7; j++) begin
        bank_x[0][j] <= tip_win[20*j +: 20];
        bank_x[1][j] <= ring_win[20*j +: 20];
      end
      found_x <= {ring_found, tip_found};
      peak_x[0] <= tip_peak;
      peak_x[1] <= ring_peak;
    end
  end

  always_ff @(posedge gclk_y or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 7; j++) begin
        bank_y[0][j] <= '0;
        bank_y[1][j] <= '0;
      end
      found_y <= '0;
      peak_y[0] <= '0;
      peak_y[1] <= '0;
    end else begin
      for (int j = 0; j < 7; j++) begin
        bank_y[0][j] <= tip_win[20*j +: 20];
        bank_y[1][j] <= ring_win[20*j +: 20];
      end
      found_y <= {ring_found, tip_found};
      peak_y[0] <= tip_peak;
      peak_y[1] <= ring_peak;
    end
  end

  // Sequencer
  phase_t     phase;
  logic [4:0] count;
  logic [2:0] sample;
  logic [0:0] iteration;
  logic [1:0] fit;
  logic [1:0] next_fit;
  logic [3:0] pending;
  logic       begin_fit;
  logic       last_count;
  logic       finish;
  logic       x_fit;

  assign x_fit = !fit[1];
  assign begin_fit = phase == IDLE && pending != 0 && !capture && !cancel;

  always_comb begin
    if (pending[0]) begin
      next_fit = 2'd0;
    end else if (pending[1]) begin
      next_fit = 2'd1;
    end else if (pending[2]) begin
      next_fit = 2'd2;
    end else begin
      next_fit = 2'd3;
    end
  end

  always_comb begin
    case (phase)
      START:   last_count = count == 5'd21;
      LEAD:    last_count = count == 5'd13;
      SAMPLE:  last_count = count == 5'd8;
      CRAMER:  last_count = count == 5'd24;
      FINAL:   last_count = count == (x_fit ? 5'd19 : 5'd10);
      default: last_count = 1'b0;
    endcase
  end

  assign finish = (phase == FINAL && last_count) || (phase == START && !found[fit]);

  // The control decode below works on the next state and is registered, so
  // the wide datapath enables start from flops.
  phase_t     phase_next;
  logic [4:0] count_next;
  logic [2:0] sample_next;
  logic [0:0] iteration_next;
  logic [1:0] fit_next;
  logic [3:0] pending_next;
  logic       done_next;

  always_comb begin
    phase_next = phase;
    count_next = count;
    sample_next = sample;
    iteration_next = iteration;
    fit_next = fit;
    pending_next = pending;
    done_next = done;

    if (cancel) begin
      phase_next = IDLE;
      pending_next = '0;
      done_next = 1'b0;
    end else if (capture && !capture_y) begin
      // a new window's X windows cancel whatever is still running
      phase_next = IDLE;
      pending_next = 4'b0011;
      done_next = 1'b0;
    end else begin
      if (capture) begin
        pending_next[3:2] = 2'b11;
      end

      if (begin_fit) begin
        phase_next = START;
        count_next = '0;
        iteration_next = '0;
        fit_next = next_fit;
        pending_next[next_fit] = 1'b0;
      end else if (finish) begin
        phase_next = IDLE;
        done_next = fit == 2'd3;
      end else if (phase != IDLE) begin
        count_next = count + 5'd1;
        if (last_count) begin
          count_next = '0;
          case (phase)
            START: begin
              phase_next = LEAD;
            end
            LEAD: begin
              phase_next = SAMPLE;
              sample_next = '0;
            end
            SAMPLE: begin
              if (sample == 3'd6) begin
                phase_next = CRAMER;
              end else begin
                sample_next = sample + 3'd1;
              end
            end
            CRAMER: begin
              if (iteration == 1'(ITERATIONS - 1)) begin
                phase_next = FINAL;
              end else begin
                phase_next = LEAD;
                iteration_next = iteration + 1'd1;
              end
            end
            default: begin
              phase_next = IDLE;
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      sample <= '0;
      iteration <= '0;
      fit <= '0;
      pending <= '0;
      done <= 1'b0;
    end else begin
      phase <= phase_next;
      count <= count_next;
      sample <= sample_next;
      iteration <= iteration_next;
      fit <= fit_next;
      pending <= pending_next;
      done <= done_next;
    end
  end

  // Datapath clock runs only while a fit is in progress
  logic gclk;

  clock_gate u_gate_datapath (
    .clk(clk),
    .enable(phase != IDLE),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Control decode
  mul_t       mul_op;
  logic       alu_enable;
  base_t      alu_base;
  operand_t   alu_operand;
  logic       alu_negate;
  logic       alu_absolute;
  logic [2:0] alu_dest;
  logic       divide_start;
  division_t  divide_kind;
  logic [2:0] read_index;
  logic       load_setup;
  logic       load_scale_24;
  logic       load_centre;
  logic       load_lead;
  logic       load_square;
  logic       load_denominator;
  logic       load_g;
  logic       load_b;
  logic       load_clamp;
  logic       load_position;
  logic       load_amplitude;
  mul_t       mul_op_decoded;
  logic       alu_enable_decoded;
  base_t      alu_base_decoded;
  operand_t   alu_operand_decoded;
  logic       alu_negate_decoded;
  logic       alu_absolute_decoded;
  logic [2:0] alu_dest_decoded;
  logic       divide_start_decoded;
  division_t  divide_kind_decoded;
  logic [2:0] read_index_decoded;
  logic       load_setup_decoded;
  logic       load_scale_24_decoded;
  logic       load_centre_decoded;
  logic       load_lead_decoded;
  logic       load_square_decoded;
  logic       load_denominator_decoded;
  logic       load_g_decoded;
  logic       load_b_decoded;
  logic       load_clamp_decoded;
  logic       load_position_decoded;
  logic       load_amplitude_decoded;
  logic       x_fit_next;

  assign x_fit_next = !fit_next[1];

  always_comb begin
    mul_op_decoded = MUL_NONE;
    alu_enable_decoded = 1'b0;
    alu_base_decoded = BASE_ACC;
    alu_operand_decoded = X_PRODUCT_8;
    alu_negate_decoded = 1'b0;
    alu_absolute_decoded = 1'b0;
    alu_dest_decoded = 3'd0;
    divide_start_decoded = 1'b0;
    divide_kind_decoded = DIVIDE_RECIPROCAL;
    read_index_decoded = 3'd0;
    load_setup_decoded = 1'b0;
    load_scale_24_decoded = 1'b0;
    load_centre_decoded = 1'b0;
    load_lead_decoded = 1'b0;
    load_square_decoded = 1'b0;
    load_denominator_decoded = 1'b0;
    load_g_decoded = 1'b0;
    load_b_decoded = 1'b0;
    load_clamp_decoded = 1'b0;
    load_position_decoded = 1'b0;
    load_amplitude_decoded = 1'b0;

    case (phase_next)
      // num = v4 - v2 in acc 0, den = 4 v3 - 2 v2 - 2 v4 in acc 1. A window
      // sample reaches the ALU two cycles after its read.
      START: begin
        case (count_next)
          5'd0: begin
            load_setup_decoded = 1'b1;
            read_index_decoded = 3'd4;
          end
          5'd1: begin
            mul_op_decoded = MUL_SCALE_24;
            read_index_decoded = 3'd2;
          end
          5'd2: begin
            alu_enable_decoded = 1'b1;
            alu_base_decoded = BASE_ZERO;
            alu_operand_decoded = X_SAMPLE;
            read_index_decoded = 3'd3;
          end
          5'd3: begin
            alu_enable_decoded = 1'b1;
            alu_operand_decoded = X_SAMPLE;
            alu_negate_decoded = 1'b1;
            read_index_decoded = 3'd2;
          end
          5'd4: begin
            load_scale_24_decoded = 1'b1;
            alu_enable_decoded = 1'b1;
            alu_base_decoded = BASE_ZERO;
            alu_operand_decoded = X_SAMPLE_4;
            alu_dest_decoded = 3'd1;
            read_index_decoded = 3'd4;
          end
          5'd5: begin
            alu_enable_decoded = 1'b1;
            alu_operand_decoded = X_SAMPLE_2;
            alu_negate_decoded = 1'b1;
            alu_dest_decoded = 3'd1;
          end
          5'd6: begin
            alu_enable_decoded = 1'b1;
            alu_operand_decoded = X_SAMPLE_2;
            alu_negate_decoded = 1'b1;
            alu_dest_decoded = 3'd1;
          end
          5'd7: begin
            alu_enable_decoded = 1'b1;
            alu_base_decoded = BASE_ZERO;
            alu_operand_decoded = X_ACC;
            alu_absolute_decoded = 1'b1;
          end
          5'd8: begin
            divide_start_decoded = 1'b1;
            divide_kind_decoded = DIVIDE_START;
          end
          5'd17: begin
            alu_enable_decoded = 1'b1;
            alu_base_decoded = BASE_ZERO;
            alu_operand_decoded = X_START;
          end
          5'd18: begin
            mul_op_decoded = MUL_START;
          end
          5'd21: begin
            load_centre_decoded = 1'b1;
          end
          default: begin
          end
        endcase
      end

      LEAD: begin
        case (count_next)
          5'd0: begin
            load_lead_decoded = 1'b1;
          end
          5'd1, 5'd10: begin
            mul_op_decoded = MUL_SQUARE;
            load_square_decoded = 1'b1;
          end
          5'd4, 5'd13: begin
            load_denominator_decoded = 1'b1;
          end
          5'd5: begin
            divide_start_decoded = 1'b1;
          end
          default: begin
          end
        endcase
      end

      // S2, S3 and T2 of a sample are added in the first cycles of the next
      SAMPLE: begin
        read_index_decoded = sample_next;
        case (count_next)
          5'd0: begin
            mul_op_decoded = MUL_UG;
            load_g_decoded = 1'b1;
            divide_start_decoded = sample_next != 3'd6;
            alu_enable_decoded = sample_next != 3'd0;
            if (sample_next == 3'd1) begin
              alu_base_decoded = BASE_ZERO;
            end else begin
              alu_base_decoded = BASE_ACC;
            end
            alu_dest_decoded = 3'd2;
          end
          5'd1: begin
            mul_op_decoded = MUL_GG;
            alu_enable_decoded = sample_next != 3'd0;
            if (sample_next == 3'd1) begin
              alu_base_decoded = BASE_ZERO;
            end else begin
              alu_base_decoded = BASE_ACC;
            end
            alu_dest_decoded = 3'd3;
          end
          5'd2: begin
            mul_op_decoded = MUL_GV;
            alu_enable_decoded = sample_next != 3'd0;
            if (sample_next == 3'd1) begin
              alu_base_decoded = BASE_ZERO;
            end else begin
              alu_base_decoded = BASE_ACC;
            end
            alu_dest_decoded = 3'd4;
          end
          5'd3: begin
            mul_op_decoded = MUL_HG;
          end
          5'd4: begin
            alu_enable_decoded = 1'b1;
            if (sample_next == 3'd0) begin
              alu_base_decoded = BASE_ZERO;
            end else begin
              alu_base_decoded = BASE_ACC;
            end
            alu_dest_decoded = 3'd0;
          end
          5'd5: begin
            mul_op_decoded = MUL_SQUARE;
            load_square_decoded = 1'b1;
            alu_enable_decoded = 1'b1;
            if (sample_next == 3'd0) begin
              alu_base_decoded = BASE_ZERO;
            end else begin
              alu_base_decoded = BASE_ACC;
            end
            alu_dest_decoded = 3'd1;
          end
          5'd6: begin
            mul_op_decoded = MUL_GB;
            load_b_decoded = 1'b1;
          end
          5'd7: begin
            mul_op_decoded = MUL_BB;
          end
          5'd8: begin
            mul_op_decoded = MUL_BV;
            load_denominator_decoded = 1'b1;
          end
          default: begin
          end
        endcase
      end

      // Products in an order that frees each sum before its register is
      // reused: NC goes to acc 0, DET to acc 4 and NA to acc 3.
      CRAMER: begin
        case (count_next)
          5'd0, 5'd1, 5'd2: begin
            alu_enable_decoded = 1'b1;
            alu_dest_decoded = 3'(count_next) + 3'd2;
          end
          5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8: begin
            mul_op_decoded = MUL_CRAMER;
          end
          default: begin
          end
        endcase
        case (count_next)
          5'd6: begin
            alu_enable_decoded = 1'b1;
            alu_base_decoded = BASE_ZERO;
            alu_operand_decoded = X_PRODUCT_6;
            alu_dest_decoded = 3'd0;
          end
          5'd7: begin
            alu_enable_decoded = 1'b1;
            alu_base_decoded = BASE_ZERO;
            alu_operand_decoded = X_PRODUCT_6;
            alu_dest_decoded = 3'd4;
          end
          5'd8: begin
            alu_enable_decoded = 1'b1;
            alu_base_decoded = BASE_ZERO;
            alu_operand_decoded = X_PRODUCT_5;
            alu_negate_decoded = 1'b1;
            alu_dest_decoded = 3'd3;
          end
          5'd9: begin
            alu_enable_decoded = 1'b1;
            alu_operand_decoded = X_PRODUCT_6;
            alu_dest_decoded = 3'd3;
          end
          5'd10: begin
            alu_enable_decoded = 1'b1;
            alu_operand_decoded = X_PRODUCT_6;
            alu_negate_decoded = 1'b1;
            alu_dest_decoded = 3'd0;
          end
          5'd11: begin
            alu_enable_decoded = 1'b1;
            alu_operand_decoded = X_PRODUCT_5;
            alu_negate_decoded = 1'b1;
            alu_dest_decoded = 3'd4;
          end
          5'd12: begin
            alu_enable_decoded = 1'b1;
            alu_base_decoded = BASE_ZERO;
            alu_operand_decoded = X_ACC;
            alu_absolute_decoded = 1'b1;
          end
          5'd13: begin
            divide_start_decoded = 1'b1;
            divide_kind_decoded = DIVIDE_STEP;
          end
          5'd22: begin
            alu_enable_decoded = 1'b1;
            alu_base_decoded = BASE_ZERO;
            alu_operand_decoded = X_STEP;
            alu_dest_decoded = 3'd1;
          end
          5'd23: begin
            alu_enable_decoded = 1'b1;
            alu_base_decoded = BASE_CENTRE;
            alu_operand_decoded = X_ACC;
            alu_dest_decoded = 3'd1;
          end
          5'd24: begin
            load_clamp_decoded = 1'b1;
          end
          default: begin
          end
        endcase
      end

      FINAL: begin
        case (count_next)
          5'd0: begin
            alu_enable_decoded = 1'b1;
            alu_base_decoded = BASE_ZERO;
            alu_operand_decoded = X_CENTRE;
            alu_absolute_decoded = 1'b1;
          end
          5'd1: begin
            divide_start_decoded = 1'b1;
            divide_kind_decoded = DIVIDE_POSITION;
          end
          5'd10: begin
            load_position_decoded = 1'b1;
            divide_start_decoded = x_fit_next;
            divide_kind_decoded = DIVIDE_AMPLITUDE;
          end
          5'd19: begin
            load_amplitude_decoded = 1'b1;
          end
          default: begin
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_op <= MUL_NONE;
      alu_enable <= '0;
      alu_base <= BASE_ZERO;
      alu_operand <= X_PRODUCT_8;
      alu_negate <= '0;
      alu_absolute <= '0;
      alu_dest <= '0;
      divide_start <= '0;
      divide_kind <= DIVIDE_RECIPROCAL;
      read_index <= '0;
      load_setup <= '0;
      load_scale_24 <= '0;
      load_centre <= '0;
      load_lead <= '0;
      load_square <= '0;
      load_denominator <= '0;
      load_g <= '0;
      load_b <= '0;
      load_clamp <= '0;
      load_position <= '0;
      load_amplitude <= '0;
    end else begin
      mul_op <= mul_op_decoded;
      alu_enable <= alu_enable_decoded;
      alu_base <= alu_base_decoded;
      alu_operand <= alu_operand_decoded;
      alu_negate <= alu_negate_decoded;
      alu_absolute <= alu_absolute_decoded;
      alu_dest <= alu_dest_decoded;
      divide_start <= divide_start_decoded;
      divide_kind <= divide_kind_decoded;
      read_index <= read_index_decoded;
      load_setup <= load_setup_decoded;
      load_scale_24 <= load_scale_24_decoded;
      load_centre <= load_centre_decoded;
      load_lead <= load_lead_decoded;
      load_square <= load_square_decoded;
      load_denominator <= load_denominator_decoded;
      load_g <= load_g_decoded;
      load_b <= load_b_decoded;
      load_clamp <= load_clamp_decoded;
      load_position <= load_position_decoded;
      load_amplitude <= load_amplitude_decoded;
    end
  end

  // Fit registers
  logic signed [15:0] op_a;
  logic signed [15:0] op_b;
  logic signed [31:0] product;
  logic [11:0]        scale;
  logic [16:0]        scale_24;
  logic signed [4:0]  exponent;
  logic signed [17:0] centre;
  logic signed [19:0] u_run;
  logic signed [15:0] u_next;
  logic signed [15:0] u_current;
  logic [14:0]        g;
  logic signed [15:0] b;
  logic [23:0]        reciprocal_denominator;
  logic signed [26:0] acc [5];
  logic               sign;

  // Window read and normalization, one register stage each
  logic signed [19:0] raw_sample;
  logic signed [33:0] shifted_sample;
  logic signed [15:0] sample_value;
  logic [4:0]         shift_right;

  assign shift_right = 5'(exponent + 5'sd13);
  assign shifted_sample = (34'(raw_sample) <<< 13) >>> shift_right;

  function automatic logic signed [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -34'sd32768) begin
      return -16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction


  // Exponent of the window's centre sample
  logic [19:0] centre_raw;
  logic [4:0]  centre_length;

  assign centre_raw = fit[1] ? bank_y[fit[0]][3] : bank_x[fit[0]][3];

  always_comb begin
    centre_length = 5'd1;
    if (!centre_raw[19]) begin
      for (int i = 0; i < 19; i++) begin
        if (centre_raw[i]) begin
          centre_length = 5'(i + 1);
        end
      end
    end
  end

  // Clamped scale
  logic [11:0] scale_clamped;

  logic [15:0] scale_setting;

  assign scale_setting = fit[0] ? ring_scale : tip_scale;

  always_comb begin
    if (scale_setting == 16'd0) begin
      scale_clamped = 12'd1;
    end else if (scale_setting > 16'd4095) begin
      scale_clamped = 12'd4095;
    end else begin
      scale_clamped = scale_setting[11:0];
    end
  end

  // Cramer operands
  logic signed [15:0] sum_s1;
  logic signed [15:0] sum_s2;
  logic signed [15:0] sum_s3;
  logic signed [15:0] sum_t1;
  logic signed [15:0] sum_t2;

  assign sum_s1 = saturate16(34'(acc[0] >>> 10));
  assign sum_t1 = saturate16(34'(acc[1] >>> 10));
  assign sum_s2 = saturate16(34'(acc[2] >>> 10));
  assign sum_s3 = saturate16(34'(acc[3] >>> 9));
  assign sum_t2 = saturate16(34'(acc[4] >>> 10));

  // Samples on the axis
  logic [4:0] peak_current;
  logic [5:0] sample_line;
  logic       sample_on_axis;

  assign peak_current = fit[1] ? peak_y[fit[0]] : peak_x[fit[0]];
  assign sample_line = 6'(peak_current) + 6'(sample);
  assign sample_on_axis = sample_line >= 6'd3 && sample_line <= 6'd34;

  // Multiplier operands
  logic signed [15:0] u_clamped;
  logic [14:0]        g_clamped;
  logic signed [15:0] h;
  logic signed [15:0] b_product;
  logic [15:0]        quotient;

  always_comb begin
    if (u_run > 20'sd32767) begin
      u_clamped = 16'sh7FFF;
    end else if (u_run < -20'sd32767) begin
      u_clamped = -16'sh7FFF;
    end else begin
      u_clamped = u_run[15:0];
    end
  end

  assign g_clamped = quotient[15] ? 15'h7FFF : quotient[14:0];
  assign h = product[26:11];
  assign b_product = product[29:14];

  logic signed [15:0] next_a;
  logic signed [15:0] next_b;

  always_comb begin
    next_a = op_a;
    next_b = op_b;
    case (mul_op)
      MUL_SCALE_24: begin
        next_a = {4'd0, scale};
        next_b = 16'sd24;
      end
      MUL_START: begin
        next_a = acc[0][15:0];
        next_b = {4'd0, scale};
      end
      MUL_SQUARE: begin
        next_a = u_clamped;
        next_b = u_clamped;
      end
      MUL_UG: begin
        next_a = u_current;
        next_b = {1'b0, g_clamped};
      end
      MUL_GG: begin
        next_a = {1'b0, g};
        next_b = {1'b0, g};
      end
      MUL_GV: begin
        next_a = {1'b0, g};
        next_b = sample_value;
      end
      MUL_HG: begin
        next_a = h;
        next_b = {1'b0, g};
      end
      MUL_GB: begin
        next_a = {1'b0, g};
        next_b = b_product;
      end
      MUL_BB: begin
        next_a = b;
        next_b = b;
      end
      MUL_BV: begin
        next_a = b;
        next_b = sample_value;
      end
      MUL_CRAMER: begin
        case (count[2:0])
          3'd3: begin
            next_a = sum_s1;
            next_b = sum_t2;
          end
          3'd4: begin
            next_a = sum_s1;
            next_b = sum_s3;
          end
          3'd5: begin
            next_a = sum_s2;
            next_b = sum_t2;
          end
          3'd6: begin
            next_a = sum_t1;
            next_b = sum_s3;
          end
          3'd7: begin
            next_a = sum_s2;
            next_b = sum_t1;
          end
          default: begin
            next_a = sum_s2;
            next_b = sum_s2;
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  multiplier u_multiplier (
    .clk(gclk),
    .rst_n(rst_n),
    .a(op_a),
    .b(op_b),
    .product(product)
  );

  // Divider operands
  logic [39:0] divide_numerator;
  logic [23:0] divide_denominator;

  function automatic logic [23:0] limit24(input logic signed [26:0] value);
    if (value[26]) begin
      return '0;
    end else if (value[25:24] != 2'b00) begin
      return 24'hFFFFFF;
    end else begin
      return value[23:0];
    end
  endfunction

  always_comb begin
    case (divide_kind)
      DIVIDE_START: begin
        divide_numerator = 40'(acc[0][16:0]) << 12;
        divide_denominator = acc[1][23:0];
      end
      DIVIDE_STEP: begin
        divide_numerator = 40'(acc[0][25:0]) << 12;
        divide_denominator = limit24(acc[3]);
      end
      DIVIDE_POSITION: begin
        divide_numerator = 40'(acc[0][16:0]) << 9;
        divide_denominator = {12'd0, scale};
      end
      DIVIDE_AMPLITUDE: begin
        divide_numerator = 40'(limit24(acc[3])) << 15;
        divide_denominator = limit24(acc[4]);
      end
      default: begin
        divide_numerator = 40'd1 << 29;
        divide_denominator = reciprocal_denominator;
      end
    endcase
  end

  divider u_divider (
    .clk(gclk),
    .rst_n(rst_n),
    .start(divide_start),
    .numerator(divide_numerator),
    .denominator(divide_denominator),
    .quotient(quotient)
  );

  // ALU: base plus or minus operand
  logic signed [26:0] alu_a;
  logic signed [26:0] alu_x;
  logic signed [26:0] alu_result;
  logic signed [26:0] acc_source;
  logic               subtract;
  logic [15:0]        start_limited;
  logic [15:0]        step_limited;
  logic [13:0]        step_limit;

  assign acc_source = acc[alu_dest];
  assign step_limit = {scale, 2'b00};
  assign start_limited = (quotient > 16'd2048) ? 16'd2048 : quotient;
  assign step_limited = (quotient > 16'(step_limit)) ? 16'(step_limit) : quotient;

  always_comb begin
    case (alu_base)
      BASE_ACC:    alu_a = acc_source;
      BASE_CENTRE: alu_a = 27'(centre);
      default:     alu_a = '0;
    endcase

    case (alu_operand)
      X_PRODUCT_6: alu_x = 27'(product >>> 6);
      X_PRODUCT_5: alu_x = 27'(product >>> 5);
      X_SAMPLE:    alu_x = 27'(sample_value);
      X_SAMPLE_2:  alu_x = 27'(sample_value) <<< 1;
      X_SAMPLE_4:  alu_x = 27'(sample_value) <<< 2;
      X_ACC:       alu_x = acc_source;
      X_CENTRE:    alu_x = 27'(centre);
      X_START:     alu_x = (acc[1] > 0) ? 27'(start_limited) : '0;
      X_STEP:      alu_x = (acc[3] > 0) ? 27'(step_limited) : '0;
      default:     alu_x = 27'(product >>> 8);
    endcase

    if (alu_absolute) begin
      subtract = alu_x[26];
    end else if (alu_operand == X_START || alu_operand == X_STEP) begin
      subtract = sign;
    end else begin
      subtract = alu_negate;
    end

    alu_result = subtract ? alu_a - alu_x : alu_a + alu_x;
  end

  // Results from the final quotients
  logic signed [19:0] position_base;
  logic signed [19:0] position_sum;
  logic [15:0]        position_value;
  logic [20:0]        amplitude_scaled;
  logic [20:0]        amplitude;

  assign position_base = 20'({peak_current, 12'd8});
  assign position_sum = sign ? position_base - 20'(quotient) : position_base + 20'(quotient);
  assign position_value = 16'(position_sum >>> 4);
  assign amplitude_scaled = {quotient, 5'd0} >> (5'd5 - 5'(exponent));
  assign amplitude = (acc[3] > 0 && acc[4] > 0) ? amplitude_scaled : '0;

  // Centre clamp to three line pitches
  logic signed [17:0] centre_clamped;
  logic signed [26:0] centre_limit;

  assign centre_limit = 27'(scale_24);

  always_comb begin
    if (acc[1] > centre_limit) begin
      centre_clamped = 18'(centre_limit);
    end else if (acc[1] < -centre_limit) begin
      centre_clamped = -18'(centre_limit);
    end else begin
      centre_clamped = acc[1][17:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_a <= '0;
      op_b <= '0;
      raw_sample <= '0;
      sample_value <= '0;
      scale <= '0;
      scale_24 <= '0;
      exponent <= '0;
      centre <= '0;
      u_run <= '0;
      u_next <= '0;
      u_current <= '0;
      g <= '0;
      b <= '0;
      reciprocal_denominator <= '0;
      for (int i = 0; i < 5; i++) begin
        acc[i] <= '0;
      end
      sign <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        position[i] <= '0;
      end
      tip_amplitude <= '0;
      ring_amplitude <= '0;
    end else begin
      op_a <= next_a;
      op_b <= next_b;
      raw_sample <= fit[1] ? bank_y[fit[0]][read_index] : bank_x[fit[0]][read_index];
      sample_value <= saturate16(shifted_sample);

      if (load_setup) begin
        scale <= scale_clamped;
        exponent <= 5'(centre_length) - 5'sd14;
      end

      if (load_scale_24) begin
        scale_24 <= product[16:0];
      end

      if (load_centre) begin
        centre <= 18'(product >>> 9);
      end

      if (load_clamp) begin
        centre <= centre_clamped;
      end

      if (load_lead) begin
        u_run <= -20'(scale_24) - 20'(centre);
      end

      if (load_square) begin
        u_run <= u_run + 20'({scale, 3'b000});
        u_next <= u_clamped;
        u_current <= u_next;
      end

      if (load_denominator) begin
        reciprocal_denominator <= 24'(product[29:8]) + 24'h004000;
      end

      // We leave a sample off the axis out of the sums by clearing its g
      // rather than skipping its slot. Every product of that sample is then 0
      // and the schedule keeps its length.
      if (load_g) begin
        if (sample_on_axis) begin
          g <= g_clamped;
        end else begin
          g <= '0;
        end
      end

      if (load_b) begin
        b <= b_product;
      end

      if (alu_enable) begin
        acc[alu_dest] <= alu_result;
        if (alu_absolute) begin
          sign <= alu_x[26];
        end
      end

      if (load_position) begin
        position[fit] <= position_value;
      end

      if (load_amplitude) begin
        if (fit[0]) begin
          ring_amplitude <= amplitude;
        end else begin
          tip_amplitude <= amplitude;
        end
      end

      // a window that was not found reads 0
      if (phase == START && !found[fit]) begin
        position[fit] <= '0;
        if (fit == 2'd0) begin
          tip_amplitude <= '0;
        end
        if (fit == 2'd1) begin
          ring_amplitude <= '0;
        end
      end
    end
  end

endmodule
