// Observe-only boundary cell for the clock and mode pins
module bsr_cell_observe (
  input  logic tck,
  input  logic trst_n,
  input  logic capture,
  input  logic shift,
  input  logic serial_in,
  output logic serial_out,
  input  logic pad
);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      serial_out <= 1'b0;
    end else if (capture) begin
      serial_out <= pad;
    end else if (shift) begin
      serial_out <= serial_in;
    end
  end

endmodule
