// Tilt and azimuth from the tip-to-ring offset. The unit squares the offset
// and the ring distance on the solver's shift-and-add multiplier, takes the
// square roots of the offset and of the pen's height, and then finds the angles
// of (height, offset) and (dx, dy) by CORDIC vectoring, one step a cycle.
module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] tip_x,
  input  logic signed [15:0] tip_y,
  input  logic signed [15:0] ring_x,
  input  logic signed [15:0] ring_y,
  input  logic [15:0]        ring_dist,
  output logic [15:0]        tilt,
  output logic [15:0]        azimuth,
  output logic               done,
  output logic               busy,

  // shared multiplier
  output logic               product_start,
  output logic signed [23:0] multiplicand,
  output logic [15:0]        multiplier,
  input  logic [31:0]        product,
  input  logic               product_done
);

  localparam int STEPS = 15;

  typedef enum logic [3:0] {
    IDLE,
    SQUARE_X,
    SQUARE_Y,
    SQUARE_DIST,
    ROOT_OFFSET,
    ROOT_HEIGHT,
    ANGLE_TILT,
    ANGLE_AZIMUTH
  } state_t;

  state_t             state;
  logic               kick;
  logic signed [16:0] dx;
  logic signed [16:0] dy;
  logic [15:0]        dx_magnitude;
  logic [15:0]        dy_magnitude;
  logic [31:0]        offset_square;
  logic [15:0]        offset;

  // Squares
  logic               square_start;
  logic [15:0]        square_input;
  logic [31:0]        square;
  logic               square_done;

  assign product_start = square_start;
  assign multiplicand = {8'd0, square_input};
  assign multiplier = square_input;
  assign square = product;
  assign square_done = product_done && state != IDLE;
  assign busy = state != IDLE;

  assign dx_magnitude = dx[16] ? 16'(-dx) : dx[15:0];
  assign dy_magnitude = dy[16] ? 16'(-dy) : dy[15:0];

  // the operand of the square that starts in this cycle
  always_comb begin
    if (state == SQUARE_Y) begin
      square_input = ring_dist;
    end else if (state == SQUARE_X && !kick) begin
      square_input = dy_magnitude;
    end else begin
      square_input = dx_magnitude;
    end
  end

  // Square roots
  logic        root_start;
  logic [31:0] radicand;
  logic [15:0] root;
  logic        root_done;
  logic [32:0] height_square;

  assign height_square = {1'b0, square} - {1'b0, offset_square};

  isqrt u_root (
    .clk(clk),
    .rst_n(rst_n),
    .start(root_start),
    .radicand(radicand),
    .root(root),
    .done(root_done)
  );

  // Vectoring
  logic signed [19:0] vector_x;
  logic signed [19:0] vector_y;
  logic [15:0]        angle;
  logic [3:0]         step;
  logic [4:0]         doublings;
  logic               vector_load;
  logic signed [16:0] load_x;
  logic signed [16:0] load_y;
  logic               normalized;
  logic [15:0]        step_angle;
  logic signed [19:0] shifted_x;
  logic signed [19:0] shifted_y;

  assign normalized = doublings == 5'd16 || vector_x >= 20'sd65536 || vector_y >= 20'sd65536 || vector_y < -20'sd65536;
  assign shifted_x = vector_x >>> step;
  assign shifted_y = vector_y >>> step;

  // round(atan(2^-i) * 65536 / (2 pi))
  always_comb begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  always_comb begin
    if (state == ROOT_HEIGHT) begin
      load_x = {1'b0, root};
      load_y = {1'b0, offset};
    end else begin
      load_x = dx;
      load_y = dy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_x <= '0;
      vector_y <= '0;
      angle <= '0;
      step <= '0;
      doublings <= '0;
    end else if (vector_load) begin
      vector_x <= load_x[16] ? -20'(load_x) : 20'(load_x);
      vector_y <= load_x[16] ? -20'(load_y) : 20'(load_y);
      angle <= load_x[16] ? 16'h8000 : 16'h0000;
      step <= '0;
      doublings <= '0;
    end else if (!normalized) begin
      vector_x <= vector_x <<< 1;
      vector_y <= vector_y <<< 1;
      doublings <= doublings + 5'd1;
    end else if (step != 4'(STEPS)) begin
      step <= step + 4'd1;
      if (!vector_y[19]) begin
        vector_x <= vector_x + shifted_y;
        vector_y <= vector_y - shifted_x;
        angle <= angle + step_angle;
      end else begin
        vector_x <= vector_x - shifted_y;
        vector_y <= vector_y + shifted_x;
        angle <= angle - step_angle;
      end
    end
  end

  logic vector_done;

  assign vector_done = normalized && step == 4'(STEPS);

  // Sequencer
  always_comb begin
    square_start = 1'b0;
    root_start = 1'b0;
    radicand = offset_square;
    vector_load = 1'b0;
    case (state)
      SQUARE_X: begin
        square_start = kick || square_done;
      end
      SQUARE_Y: begin
        square_start = square_done;
      end
      SQUARE_DIST: begin
        root_start = square_done;
      end
      ROOT_OFFSET: begin
        root_start = root_done;
        radicand = height_square[32] ? 32'd0 : height_square[31:0];
      end
      ROOT_HEIGHT: begin
        vector_load = root_done;
      end
      ANGLE_TILT: begin
        vector_load = vector_done;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      dx <= '0;
      dy <= '0;
      offset_square <= '0;
      offset <= '0;
      kick <= 1'b0;
      tilt <= '0;
      azimuth <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      kick <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            kick <= 1'b1;
            dx <= 17'(ring_x) - 17'(tip_x);
            dy <= 17'(ring_y) - 17'(tip_y);
            state <= SQUARE_X;
          end
        end
        SQUARE_X: begin
          if (square_done) begin
            offset_square <= square;
            state <= SQUARE_Y;
          end
        end
        SQUARE_Y: begin
          if (square_done) begin
            offset_square <= offset_square + square;
            state <= SQUARE_DIST;
          end
        end
        SQUARE_DIST: begin
          if (square_done) begin
            state <= ROOT_OFFSET;
          end
        end
        ROOT_OFFSET: begin
          if (root_done) begin
            offset <= root;
            state <= ROOT_HEIGHT;
          end
        end
        ROOT_HEIGHT: begin
          if (root_done) begin
            state <= ANGLE_TILT;
          end
        end
        ANGLE_TILT: begin
          if (vector_done) begin
            if (angle[15]) begin
              tilt <= '0;
            end else if (angle > 16'd16384) begin
              tilt <= 16'd16384;
            end else begin
              tilt <= angle;
            end
            state <= ANGLE_AZIMUTH;
          end
        end
        ANGLE_AZIMUTH: begin
          if (vector_done) begin
            azimuth <= (dx == 0 && dy == 0) ? 16'd0 : angle;
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
