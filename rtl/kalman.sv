// Steady-state Kalman filters for the tip position, one per axis, updated one
// axis after the other. Each update predicts with the velocity, forms the
// residual and applies the position and velocity gains on the solver's
// shift-and-add multiplier. An axis without a tip is emptied, and the next
// detection restarts it at the measured position with zero velocity.
module kalman (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               contact,
  input  logic [31:0]        gain_hover,
  input  logic [31:0]        gain_contact,
  input  logic               x_found,
  input  logic               y_found,
  input  logic signed [15:0] x_measured,
  input  logic signed [15:0] y_measured,
  output logic               x_valid,
  output logic               y_valid,
  output logic signed [23:0] x_position,
  output logic signed [23:0] y_position,
  output logic signed [23:0] x_velocity,
  output logic signed [23:0] y_velocity,
  output logic               done,

  // shared multiplier
  output logic               product_start,
  output logic signed [23:0] multiplicand,
  output logic [15:0]        multiplier,
  input  logic signed [39:0] product,
  input  logic               product_done
);

  typedef enum logic [2:0] {
    IDLE,
    PREDICT,
    RESIDUAL,
    POSITION_GAIN,
    VELOCITY_GAIN
  } state_t;

  state_t             state;
  logic               axis;
  logic signed [23:0] residual;

  // Current axis
  logic               found;
  logic               valid;
  logic signed [23:0] measured;
  logic signed [23:0] position;
  logic signed [23:0] velocity;

  assign found = axis ? y_found : x_found;
  assign valid = axis ? y_valid : x_valid;
  assign measured = axis ? {y_measured, 8'd0} : {x_measured, 8'd0};
  assign position = axis ? y_position : x_position;
  assign velocity = axis ? y_velocity : x_velocity;

  // Gains
  logic [31:0] gains;
  logic [15:0] gain;

  assign gains = contact ? gain_contact : gain_hover;
  assign gain = (state == RESIDUAL) ? gains[15:0] : gains[31:16];

  // Shared adder with saturation to 24 bits
  logic signed [23:0] add_a;
  logic signed [23:0] add_b;
  logic               add_subtract;
  logic signed [24:0] add_wide;
  logic signed [23:0] add_result;

  always_comb begin
    add_subtract = 1'b0;
    case (state)
      RESIDUAL: begin
        add_a = measured;
        add_b = position;
        add_subtract = 1'b1;
      end
      POSITION_GAIN: begin
        add_a = position;
        add_b = 24'(product >>> 16);
      end
      VELOCITY_GAIN: begin
        add_a = velocity;
        add_b = 24'(product >>> 16);
      end
      default: begin
        add_a = position;
        add_b = velocity;
      end
    endcase

    add_wide = add_subtract ? 25'(add_a) - 25'(add_b) : 25'(add_a) + 25'(add_b);
    if (add_wide > 25'sd8388607) begin
      add_result = 24'sh7FFFFF;
    end else if (add_wide < -25'sd8388608) begin
      add_result = -24'sh800000;
    end else begin
      add_result = add_wide[23:0];
    end
  end

  assign product_start = state == RESIDUAL || (state == POSITION_GAIN && product_done);

  assign multiplicand = (state == RESIDUAL) ? add_result : residual;
  assign multiplier = gain;

  // Sequencer and state
  logic               write;
  logic               write_valid;
  logic signed [23:0] write_position;
  logic signed [23:0] write_velocity;
  logic               next_axis;

  always_comb begin
    write = 1'b0;
    write_valid = valid;
    write_position = position;
    write_velocity = velocity;
    next_axis = 1'b0;
    case (state)
      PREDICT: begin
        if (!found) begin
          write = 1'b1;
          write_valid = 1'b0;
          write_position = '0;
          write_velocity = '0;
          next_axis = 1'b1;
        end else if (!valid) begin
          write = 1'b1;
          write_valid = 1'b1;
          write_position = measured;
          write_velocity = '0;
          next_axis = 1'b1;
        end else begin
          // the prediction replaces the position
          write = 1'b1;
          write_position = add_result;
        end
      end
      POSITION_GAIN: begin
        write = product_done;
        write_position = add_result;
      end
      VELOCITY_GAIN: begin
        write = product_done;
        write_velocity = add_result;
        next_axis = product_done;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axis <= 1'b0;
      residual <= '0;
      done <= 1'b0;
      x_valid <= 1'b0;
      y_valid <= 1'b0;
      x_position <= '0;
      y_position <= '0;
      x_velocity <= '0;
      y_velocity <= '0;
    end else begin
      done <= 1'b0;

      if (write) begin
        if (axis) begin
          y_valid <= write_valid;
          y_position <= write_position;
          y_velocity <= write_velocity;
        end else begin
          x_valid <= write_valid;
          x_position <= write_position;
          x_velocity <= write_velocity;
        end
      end

      case (state)
        IDLE: begin
          if (start) begin
            axis <= 1'b0;
            state <= PREDICT;
          end
        end
        PREDICT: begin
          if (!next_axis) begin
            state <= RESIDUAL;
          end
        end
        RESIDUAL: begin
          residual <= add_result;
          state <= POSITION_GAIN;
        end
        POSITION_GAIN: begin
          if (product_done) begin
            state <= VELOCITY_GAIN;
          end
        end
        default: begin
        end
      endcase

      if (next_axis) begin
        if (axis) begin
          state <= IDLE;
          done <= 1'b1;
        end else begin
          axis <= 1'b1;
          state <= PREDICT;
        end
      end
    end
  end

endmodule
