// Integer square root, rounded down, two radicand bits a cycle
module isqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] radicand,
  output logic [15:0] root,
  output logic        done
);

  logic [31:0] pending;
  logic [17:0] remainder;
  logic [4:0]  steps;
  logic [19:0] shifted;
  logic [17:0] trial;
  logic        fits;

  assign shifted = {remainder, pending[31:30]};
  assign trial = {root, 2'b01};
  assign fits = shifted >= {2'b00, trial};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      remainder <= '0;
      root <= '0;
      steps <= '0;
      done <= 1'b0;
    end else begin
      done <= steps == 5'd1;
      if (start) begin
        pending <= radicand;
        remainder <= '0;
        root <= '0;
        steps <= 5'd16;
      end else if (steps != 0) begin
        steps <= steps - 5'd1;
        pending <= {pending[29:0], 2'b00};
        if (fits) begin
          remainder <= shifted[17:0] - trial;
          root <= {root[14:0], 1'b1};
        end else begin
          remainder <= shifted[17:0];
          root <= {root[14:0], 1'b0};
        end
      end
    end
  end

endmodule
