// Magnitude of one line's I/Q sums, three register stages.
// A sum stays below 2^28 in size (256 products of at most 2048 x 511), so the
// sums arrive as 29-bit values and their absolute values take 28 bits.
module magnitude (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               flush,
  input  logic [5:0]         in_line,
  input  logic signed [28:0] sum_i,
  input  logic signed [28:0] sum_q,
  output logic               mag_valid,
  output logic [5:0]         mag_line,
  output logic [17:0]        mag
);

  logic        abs_clk;
  logic        order_clk;
  logic        mag_clk;
  logic        abs_valid;
  logic        order_valid;
  logic [5:0]  abs_line;
  logic [5:0]  order_line;
  logic [27:0] abs_i;
  logic [27:0] abs_q;
  logic [27:0] larger;
  logic [27:0] smaller;
  logic [28:0] reduced;
  logic        grows;
  logic [18:0] scaled;

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      order_valid <= 1'b0;
      mag_valid <= 1'b0;
    end else begin
      abs_valid <= in_valid & ~flush;
      order_valid <= abs_valid & ~flush;
      mag_valid <= order_valid & ~flush;
    end
  end

  // stage clocks
  clock_gate u_abs_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gclk(abs_clk)
  );

  clock_gate u_order_gate (
    .clk(clk),
    .enable(abs_valid),
    .scan_en(scan_en),
    .gclk(order_clk)
  );

  clock_gate u_mag_gate (
    .clk(clk),
    .enable(order_valid),
    .scan_en(scan_en),
    .gclk(mag_clk)
  );

  // absolute values
  always_ff @(posedge abs_clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_i <= '0;
      abs_q <= '0;
      abs_line <= '0;
    end else begin
      abs_i <= 28'(sum_i[28] ? -sum_i : sum_i);
      abs_q <= 28'(sum_q[28] ? -sum_q : sum_q);
      abs_line <= in_line;
    end
  end

  // larger and smaller
  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      larger <= '0;
      smaller <= '0;
      order_line <= '0;
    end else begin
      larger <= (abs_i >= abs_q) ? abs_i : abs_q;
      smaller <= (abs_i >= abs_q) ? abs_q : abs_i;
      order_line <= abs_line;
    end
  end

  // estimate and saturation
  assign reduced = 29'(larger) - 29'(larger >> 3) + 29'(smaller >> 1);
  assign grows = (smaller >> 1) >= (larger >> 3);
  assign scaled = 19'((grows ? reduced : 29'(larger)) >> 10);

  always_ff @(posedge mag_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag <= '0;
      mag_line <= '0;
    end else begin
      mag <= scaled[18] ? '1 : scaled[17:0];
      mag_line <= order_line;
    end
  end

endmodule
