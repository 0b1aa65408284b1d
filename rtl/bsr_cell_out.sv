// Boundary cell of an output or an output enable
module bsr_cell_out (
  input  logic tck,
  input  logic trst_n,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic extest,
  input  logic serial_in,
  output logic serial_out,
  input  logic core,
  output logic pad
);

  logic hold;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      serial_out <= 1'b0;
    end else if (capture) begin
      serial_out <= core;
    end else if (shift) begin
      serial_out <= serial_in;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      hold <= 1'b0;
    end else if (update) begin
      hold <= serial_out;
    end
  end

  assign pad = extest ? hold : core;

endmodule
