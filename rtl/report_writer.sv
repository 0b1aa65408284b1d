// Sends the eight report words, or only rep_done when the FIFO has no room
module report_writer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               rep_space,
  input  logic [7:0]         window_count,
  input  logic [7:0]         flags,
  input  logic [7:0]         skip_count,
  input  logic [15:0]        tip_x,
  input  logic [15:0]        tip_y,
  input  logic [15:0]        ring_x,
  input  logic [15:0]        ring_y,
  input  logic               x_valid,
  input  logic               y_valid,
  input  logic signed [23:0] x_position,
  input  logic signed [23:0] y_position,
  input  logic signed [23:0] x_velocity,
  input  logic signed [23:0] y_velocity,
  input  logic [20:0]        tip_amplitude,
  input  logic [20:0]        ring_amplitude,
  input  logic [15:0]        tilt,
  input  logic [15:0]        azimuth,
  output logic               rep_valid,
  output logic [31:0]        rep_data,
  output logic               rep_done
);

  localparam logic [7:0] SYNC = 8'hA5;

  logic       sending;
  logic [2:0] word;

  // Filter outputs rounded to 8.8
  function automatic logic [15:0] round88(input logic signed [23:0] value);
    logic signed [24:0] rounded;

    rounded = (25'(value) + 25'sd128) >>> 8;
    if (rounded > 25'sd32767) begin
      return 16'h7FFF;
    end else begin
      return rounded[15:0];
    end
  endfunction

  logic signed [23:0] x_filter;
  logic signed [23:0] y_filter;
  logic [15:0]        x_rounded;
  logic [15:0]        y_rounded;

  assign x_filter = (word == 3'd3) ? x_position : x_velocity;
  assign y_filter = (word == 3'd3) ? y_position : y_velocity;
  assign x_rounded = x_valid ? round88(x_filter) : 16'd0;
  assign y_rounded = y_valid ? round88(y_filter) : 16'd0;

  logic [31:0] word_data;

  always_comb begin
    case (word)
      3'd0:    word_data = {SYNC, window_count, flags, skip_count};
      3'd1:    word_data = {tip_x, tip_y};
      3'd2:    word_data = {ring_x, ring_y};
      3'd5:    word_data = {11'd0, tip_amplitude};
      3'd6:    word_data = {11'd0, ring_amplitude};
      3'd7:    word_data = {tilt, azimuth};
      default: word_data = {x_rounded, y_rounded};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      word <= '0;
      rep_valid <= 1'b0;
      rep_data <= '0;
      rep_done <= 1'b0;
    end else begin
      rep_done <= 1'b0;
      rep_valid <= 1'b0;
      if (start && !sending) begin
        if (rep_space) begin
          sending <= 1'b1;
          word <= '0;
        end else begin
          rep_done <= 1'b1;
        end
      end else if (sending) begin
        rep_valid <= 1'b1;
        rep_data <= word_data;
        word <= word + 3'd1;
        if (word == 3'd7) begin
          sending <= 1'b0;
        end
      end
      if (rep_valid && !sending) begin
        rep_done <= 1'b1;
      end
    end
  end

endmodule
