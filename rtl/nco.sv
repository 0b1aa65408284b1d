// Phase accumulator and oscillator of one bin slice.
// One table serves cos and sin on alternate cycles. The oscillator reads the
// phase before a sample's advance, so the advance is applied one cycle after
// the sample is accepted.
module nco (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              window_start,
  input  logic [15:0]       freq,
  input  logic              advance,
  input  logic              skip,
  input  logic              want_cos,
  output logic signed [9:0] lo
);

  logic [15:0] phase;
  logic [15:0] step;
  logic [15:0] increment;
  logic [7:0]  index;
  logic        mirror;
  logic        negative;
  logic [8:0]  size;

  // phase and step
  assign increment = skip ? {step[9:0], 6'd0} : step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      step <= '0;
    end else begin
      if (window_start) begin
        step <= freq;
      end
      if (advance || skip) begin
        phase <= phase + increment;
      end
    end
  end

  // quadrant
  // sin reads the quarter wave backwards in the second and fourth quadrant,
  // and cos, a quadrant ahead, in the first and third.
  assign index = phase[15:8];
  assign mirror = index[6] ^ want_cos;
  assign negative = want_cos ? (index[7] ^ index[6]) : index[7];

  sine_table u_table (
    .index(mirror ? ~index[5:0] : index[5:0]),
    .value(size)
  );

  assign lo = negative ? -$signed({1'b0, size}) : $signed({1'b0, size});

endmodule
