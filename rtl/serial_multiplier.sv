// Shift-and-add multiplier: signed multiplicand times a 16-bit unsigned
// multiplier, one multiplier bit a cycle
module serial_multiplier #(
  parameter int WIDTH = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic signed [WIDTH-1:0]  multiplicand,
  input  logic [15:0]              multiplier,
  output logic signed [WIDTH+15:0] product,
  output logic                     done
);

  logic signed [WIDTH-1:0] operand;
  logic signed [WIDTH:0]   upper;
  logic [15:0]             lower;
  logic [4:0]              steps;
  logic signed [WIDTH:0]   sum;

  assign sum = lower[0] ? upper + operand : upper;
  assign product = {upper[WIDTH-1:0], lower};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      upper <= '0;
      lower <= '0;
      steps <= '0;
      done <= 1'b0;
    end else begin
      done <= steps == 5'd1;
      if (start) begin
        operand <= multiplicand;
        upper <= '0;
        lower <= multiplier;
        steps <= 5'd16;
      end else if (steps != 0) begin
        steps <= steps - 5'd1;
        upper <= sum >>> 1;
        lower <= {sum[0], lower[15:1]};
      end
    end
  end

endmodule
