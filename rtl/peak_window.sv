// Running peak and its 7-line window over one axis, for one electrode.
// A new largest value takes the three values before it from a short history
// and clears the three after it, which then fill in as the next lines arrive.
// Lines outside the axis so read as zero.
module peak_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               update,
  input  logic [4:0]         position,
  input  logic signed [19:0] corr,
  input  logic [19:0]        threshold,
  output logic               found,
  output logic [4:0]         peak,
  output logic [139:0]       window
);

  logic               axis_start;
  logic               new_peak;
  logic [1:0]         pending;
  logic signed [19:0] recent [3];
  logic signed [19:0] prior [3];
  logic signed [19:0] largest;
  logic signed [19:0] later [3];
  logic               recent_clk;
  logic               head_clk;
  logic [6:4]         tail_clk;

  assign axis_start = position == 5'd0;
  assign new_peak = axis_start || (corr > largest);

  // history of the last three lines
  clock_gate u_recent_gate (
    .clk(clk),
    .enable(update),
    .scan_en(scan_en),
    .gclk(recent_clk)
  );

  always_ff @(posedge recent_clk or negedge rst_n) begin
    if (!rst_n) begin
      recent[0] <= '0;
      recent[1] <= '0;
      recent[2] <= '0;
      pending <= '0;
    end else begin
      recent[0] <= corr;
      recent[1] <= axis_start ? '0 : recent[0];
      recent[2] <= axis_start ? '0 : recent[1];
      if (new_peak) begin
        pending <= 2'd3;
      end else if (pending != 2'd0) begin
        pending <= pending - 2'd1;
      end
    end
  end

  // peak and the lines before it
  clock_gate u_head_gate (
    .clk(clk),
    .enable(update & new_peak),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      prior[0] <= '0;
      prior[1] <= '0;
      prior[2] <= '0;
      largest <= '0;
      peak <= '0;
      found <= 1'b0;
    end else begin
      prior[0] <= axis_start ? '0 : recent[2];
      prior[1] <= axis_start ? '0 : recent[1];
      prior[2] <= axis_start ? '0 : recent[0];
      largest <= corr;
      peak <= position;
      found <= !corr[19] && ({1'b0, corr[18:0]} > threshold);
    end
  end

  // lines after the peak
  for (genvar j = 4; j < 7; j++) begin : g_tail
    clock_gate u_gate (
      .clk(clk),
      .enable(update & (new_peak | (pending == 2'(7 - j)))),
      .scan_en(scan_en),
      .gclk(tail_clk[j])
    );

    logic signed [19:0] word;

    always_ff @(posedge tail_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= new_peak ? '0 : corr;
      end
    end

    assign later[j - 4] = word;
  end

  assign window = {later[2], later[1], later[0], largest, prior[2], prior[1], prior[0]};

endmodule
