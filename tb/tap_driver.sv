// IEEE 1149.1 test access port driver at 10 MHz
module tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  wire  tdo,
  input  wire  tdo_undriven
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_NS = 50.0;
  localparam int SHIFT_MAX = 256;

  logic [SHIFT_MAX-1:0] captured;
  int tdo_enabled_idle;
  bit tck_run;
  bit busy;
  event capture_edge;
  event update_edge;
  bit shift_exit;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    captured = '0;
    tdo_enabled_idle = 0;
    tck_run = 1'b1;
    busy = 1'b0;
    shift_exit = 1'b0;
  end

  // TCK runs freely from 13.3 ns, a phase that never meets a core_clk edge
  // at the nominal period, so boundary snapshots do not race the core.
  initial begin
    #13.3;
    forever begin
      tck = tck_run ? ~tck : 1'b0;
      #(HALF_NS);
    end
  end

  // TMS and TDI change at the falling edge, TDO is read at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic steps(input logic tms_value, input int count);
    logic unused;
    for (int i = 0; i < count; i++) begin
      step(tms_value, 1'b0, unused);
      if (!tdo_undriven && !shift_exit)
        tdo_enabled_idle++;
      shift_exit = 1'b0;
    end
  endtask

  // Test-Logic-Reset through TMS, then Run-Test/Idle
  task automatic reset_by_tms();
    steps(1'b1, 5);
    steps(1'b0, 1);
  endtask

  task automatic idle(input int count);
    steps(1'b0, count);
  endtask

  // From Run-Test/Idle through Shift, back to Run-Test/Idle. The first bit
  // out is the register's bit 0.
  task automatic scan(input bit instruction, input int length, input logic [SHIFT_MAX-1:0] data_in);
    logic bit_out;

    while (busy)
      wait (!busy);
    busy = 1'b1;
    steps(1'b1, 1);
    if (instruction)
      steps(1'b1, 1);
    steps(1'b0, 1);
    steps(1'b0, 1);
    -> capture_edge;
    captured = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      captured[i] = bit_out;
    end
    steps(1'b1, 1);

    // The instruction or the update stage loads on this falling edge
    @(negedge tck);
    -> update_edge;
    tms = 1'b0;
    @(posedge tck);
    busy = 1'b0;
  endtask

  task automatic shift_ir(input logic [3:0] code);
    scan(1'b1, 4, SHIFT_MAX'(code));
  endtask

  task automatic shift_dr(input int length, input logic [SHIFT_MAX-1:0] data_in);
    scan(1'b0, length, data_in);
  endtask

  // Length of the selected data register, found by pushing a single one
  // through a register first filled with zeros
  task automatic measure_dr(output int length);
    logic bit_out;

    steps(1'b1, 1);
    steps(1'b0, 2);
    for (int i = 0; i < SHIFT_MAX; i++)
      step(1'b0, 1'b0, bit_out);
    length = -1;
    step(1'b0, 1'b1, bit_out);
    for (int i = 0; i < SHIFT_MAX && length < 0; i++) begin
      step(1'b0, 1'b0, bit_out);
      if (bit_out === 1'b1)
        length = i + 1;
    end
    shift_exit = 1'b1;
    steps(1'b1, 2);
    steps(1'b0, 1);
  endtask

endmodule
