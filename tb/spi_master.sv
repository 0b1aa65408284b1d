// SPI host in mode 0 at 8 MHz
module spi_master (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso,
  input  wire  miso_undriven
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_NS = 62.5;

  // We sample MISO 30 ns after the falling edge instead of 40 ns, because RTL
  // leaves out the 10 ns clock-to-output that the pad takes from that budget.
  localparam real MISO_SAMPLE_NS = 30.0;

  localparam int BURST_MAX = 64;

  logic [31:0] burst [0:BURST_MAX-1];
  int undriven_bits;
  bit busy;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    undriven_bits = 0;
    busy = 1'b0;
  end

  // One frame of a command byte and up to BURST_MAX data words. A frame cut
  // short ends after the given number of SCK cycles.
  task automatic transfer(input logic [7:0] command, input logic [31:0] wdata, input int words, input int cut_after);
    logic [31:0] shift_in;
    int total;

    // Several bench processes share the port. Each takes it in turn; one
    // that wakes to find it taken again waits for the next release.
    while (busy)
      wait (!busy);
    busy = 1'b1;
    total = 8 + 32 * words;
    if (cut_after > 0 && cut_after < total)
      total = cut_after;
    shift_in = '0;

    cs_n = 1'b0;
    for (int b = 0; b < total; b++) begin
      if (b < 8)
        mosi = command[7 - b];
      else
        mosi = wdata[31 - (b - 8) % 32];

      if (b >= 8) begin
        #(MISO_SAMPLE_NS);
        if (!command[7] && miso_undriven)
          undriven_bits++;
        shift_in = {shift_in[30:0], miso === 1'b1};
        #(HALF_NS - MISO_SAMPLE_NS);
      end else begin
        #(HALF_NS);
      end

      sck = 1'b1;
      #(HALF_NS);
      sck = 1'b0;

      if (b >= 8 && (b - 8) % 32 == 31)
        burst[(b - 8) / 32] = shift_in;
    end

    #(HALF_NS);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2.0 * HALF_NS);
    busy = 1'b0;
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    transfer({1'b1, address}, data, 1, 0);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    transfer({1'b0, address}, 32'h0, 1, 0);
    data = burst[0];
  endtask

  task automatic burst_read(input logic [6:0] address, input int words);
    transfer({1'b0, address}, 32'h0, words, 0);
  endtask

  // Time from the falling edge of cs_n to rising SCK edge number n of the
  // frame. Edge 40 samples the last data bit of a one-word frame.
  function automatic real edge_offset_ns(input int n);
    return HALF_NS + real'(n - 1) * 2.0 * HALF_NS;
  endfunction

  function automatic real commit_offset_ns();
    return edge_offset_ns(40);
  endfunction

endmodule
