// AFE control receiver: takes words off afe_ctl_data and checks the launch edge
module afe_ctl_monitor (
  input wire afe_ctl_clk,
  input wire afe_ctl_data,
  input wire afe_ctl_strobe,
  input wire rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS_MAX = 16;

  // Values that processes read from time 0 are given where they are
  // declared, so they hold whatever the start state of the simulation.
  logic [15:0] received [0:WORDS_MAX-1];
  int  count = 0;
  int  bits = 0;
  logic [15:0] shift = '0;
  int  launch_errors = 0;
  int  strobe_errors = 0;
  realtime last_fall = -1.0;
  realtime last_rise = -1.0;
  realtime period = 0.0;
  logic strobe_before = 1'b0;

  // Until rst_n has been low once, the pins show the start state of the
  // netlist, which settles at time 0 and is no launch. The first fall of
  // rst_n after time 0 arms the checks.
  bit reset_seen = 1'b0;

  always @(negedge rst_n)
    if ($realtime > 0.0)
      reset_seen = 1'b1;

  always @(negedge afe_ctl_clk)
    last_fall = $realtime;

  // The AFE samples on the rising edge. The strobe is high for the one
  // period after the last of the sixteen bits.
  always @(posedge afe_ctl_clk) begin
    if (last_rise >= 0.0)
      period = $realtime - last_rise;
    last_rise = $realtime;
    if (reset_seen && rst_n === 1'b1) begin
      if (afe_ctl_strobe === 1'b1 && strobe_before !== 1'b1) begin
        if (bits < 16)
          strobe_errors++;
        if (count < WORDS_MAX)
          received[count] = shift;
        count++;
        bits = 0;
      end else if (afe_ctl_strobe !== 1'b1) begin
        shift = {shift[14:0], afe_ctl_data === 1'b1};
        bits++;
      end
    end
    strobe_before = afe_ctl_strobe;
  end

  // Data and strobe may change only in the time step where afe_ctl_clk
  // falls, which the constraints rely on for their multicycle path. The
  // check waits 1 ps, so the falling edge of that step has been seen first.
  always @(afe_ctl_data or afe_ctl_strobe) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (reset_seen && rst_n === 1'b1 && changed != last_fall)
      launch_errors++;
  end

  task automatic clear();
    count = 0;
    bits = 0;
  endtask

endmodule
