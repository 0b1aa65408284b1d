// Noise floor of every bin over the last sweep, and the smallest of bins 2 and up.
// The floors are loaded when a pass completes, and the smallest one is then
// found by a scan over the noise bins, one bin a cycle.
module noise_floor
  import stylus_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      accumulate,
  input  logic                      line_zero,
  input  logic [NUM_BINS*MAG_W-1:0] mag_bus,
  input  logic                      finish,
  output logic [NUM_BINS*MAG_W-1:0] floors,
  output logic [MAG_W-1:0]          floor_min
);

  localparam int TOTAL_W = MAG_W + 6;

  logic             sum_clk;
  logic             floor_clk;
  logic             min_clk;
  logic [TOTAL_W-1:0] sum [NUM_BINS];
  logic             scanning;
  logic [3:0]       scan_bin;
  logic [MAG_W-1:0] candidate;

  // line sums
  clock_gate u_sum_gate (
    .clk(clk),
    .enable(accumulate),
    .scan_en(scan_en),
    .gclk(sum_clk)
  );

  clock_gate u_floor_gate (
    .clk(clk),
    .enable(finish),
    .scan_en(scan_en),
    .gclk(floor_clk)
  );

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_bin
    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum[b] <= '0;
      end else begin
        sum[b] <= (line_zero ? '0 : sum[b]) + TOTAL_W'(mag_bus[b*MAG_W +: MAG_W]);
      end
    end

    always_ff @(posedge floor_clk or negedge rst_n) begin
      if (!rst_n) begin
        floors[b*MAG_W +: MAG_W] <= '0;
      end else begin
        floors[b*MAG_W +: MAG_W] <= sum[b][TOTAL_W-1:6];
      end
    end
  end

  // smallest noise floor
  assign candidate = floors[scan_bin*MAG_W +: MAG_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_bin <= 4'd2;
    end else if (finish) begin
      scanning <= 1'b1;
      scan_bin <= 4'd2;
    end else if (scanning) begin
      if (scan_bin == 4'(NUM_BINS - 1)) begin
        scanning <= 1'b0;
      end else begin
        scan_bin <= scan_bin + 4'd1;
      end
    end
  end

  clock_gate u_min_gate (
    .clk(clk),
    .enable(scanning && (scan_bin == 4'd2 || candidate < floor_min)),
    .scan_en(scan_en),
    .gclk(min_clk)
  );

  always_ff @(posedge min_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_min <= '0;
    end else begin
      floor_min <= candidate;
    end
  end

endmodule
