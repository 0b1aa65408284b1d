// Restoring divider, two quotient bits a cycle. The load cycle stores the
// denominator and its triple and decides saturation by comparing the
// numerator's upper 24 bits with the denominator; eight steps follow. A
// saturated quotient reads 0xFFFF.
module divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [39:0] numerator,
  input  logic [23:0] denominator,
  output logic [15:0] quotient
);

  logic [23:0] remainder;
  logic [23:0] divisor;
  logic [25:0] divisor_3;
  logic [15:0] bits;
  logic        saturated;
  logic [3:0]  steps;
  logic [25:0] shifted;
  logic [26:0] trial_1;
  logic [26:0] trial_2;
  logic [26:0] trial_3;

  assign shifted = {remainder, bits[15:14]};
  assign trial_1 = {1'b0, shifted} - {3'b000, divisor};
  assign trial_2 = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign trial_3 = {1'b0, shifted} - {1'b0, divisor_3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      divisor_3 <= '0;
      bits <= '0;
      saturated <= 1'b0;
      steps <= '0;
    end else if (start) begin
      remainder <= numerator[39:16];
      divisor <= denominator;
      divisor_3 <= {1'b0, denominator, 1'b0} + {2'b00, denominator};
      bits <= numerator[15:0];
      saturated <= numerator[39:16] >= denominator;
      steps <= 4'd8;
    end else if (steps != 0) begin
      steps <= steps - 4'd1;
      if (trial_3[26:24] == 3'b000) begin
        remainder <= trial_3[23:0];
        bits <= {bits[13:0], 2'd3};
      end else if (trial_2[26:24] == 3'b000) begin
        remainder <= trial_2[23:0];
        bits <= {bits[13:0], 2'd2};
      end else if (trial_1[26:24] == 3'b000) begin
        remainder <= trial_1[23:0];
        bits <= {bits[13:0], 2'd1};
      end else begin
        remainder <= shifted[23:0];
        bits <= {bits[13:0], 2'd0};
      end
    end
  end

  assign quotient = saturated ? 16'hFFFF : bits;

endmodule
