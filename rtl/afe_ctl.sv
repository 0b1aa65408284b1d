// AFE control serializer and its forwarded clock, core_clk divided by 8.
// A write of AFE_CTL is sent most significant bit first, one bit per
// afe_ctl_clk period, and afe_ctl_strobe is then high for one period. Data and
// strobe change only on the core_clk edge where afe_ctl_clk falls, so the AFE
// samples them on its rising edge half a period later.
module afe_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] word,
  input  logic        send,
  output logic        afe_ctl_clk,
  output logic        afe_ctl_data,
  output logic        afe_ctl_strobe
);

  localparam logic [4:0] LAST_BIT = 5'd16;
  localparam logic [4:0] STROBE = 5'd17;

  logic [1:0]  phase;
  logic        falling;
  logic        pending;
  logic        start;
  logic [4:0]  step;
  logic [14:0] shift;
  logic        serial_clk;

  // clock divider
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      afe_ctl_clk <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        afe_ctl_clk <= ~afe_ctl_clk;
      end
    end
  end

  assign falling = (phase == 2'd3) & afe_ctl_clk;
  assign start = falling & pending & (step == '0);

  // word waiting for the next falling edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= send | (pending & ~start);
    end
  end

  // serializer, clocked only where afe_ctl_clk falls
  clock_gate u_serial_gate (
    .clk(clk),
    .enable(falling),
    .scan_en(scan_en),
    .gclk(serial_clk)
  );

  always_ff @(posedge serial_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      shift <= '0;
      afe_ctl_data <= 1'b0;
      afe_ctl_strobe <= 1'b0;
    end else if (start) begin
      afe_ctl_data <= word[15];
      shift <= word[14:0];
      step <= 5'd1;
    end else if (step == STROBE) begin
      afe_ctl_strobe <= 1'b0;
      step <= '0;
    end else if (step != '0) begin
      afe_ctl_data <= shift[14];
      shift <= {shift[13:0], 1'b0};
      afe_ctl_strobe <= (step == LAST_BIT);
      step <= step + 5'd1;
    end
  end

  // launch edge check
  // The output constraints time data and strobe from the falling edge of
  // afe_ctl_clk, so a change on any other edge would reach the pins untimed.
`ifndef SYNTHESIS
  logic data_before;
  logic strobe_before;
  logic clock_before;
  logic reset_seen = 1'b0;

  // checked only after a reset, because a random start state is no launch
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_before <= 1'b0;
      strobe_before <= 1'b0;
      clock_before <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      assert (!reset_seen || (afe_ctl_data == data_before && afe_ctl_strobe == strobe_before) || (clock_before && !afe_ctl_clk));
      data_before <= afe_ctl_data;
      strobe_before <= afe_ctl_strobe;
      clock_before <= afe_ctl_clk;
    end
  end
`endif

endmodule
