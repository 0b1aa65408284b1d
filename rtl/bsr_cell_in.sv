// Boundary cell of an input pad
module bsr_cell_in (
  input  logic tck,
  input  logic trst_n,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic extest,
  input  logic serial_in,
  output logic serial_out,
  input  logic pad,
  output logic core
);

  logic hold;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      serial_out <= 1'b0;
    end else if (capture) begin
      serial_out <= pad;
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

  assign core = extest ? hold : pad;

endmodule
