// AFE word source: plays a stream of {frame, data} words on the AFE bus pins
module afe_source (
  output logic        afe_clk,
  output logic [11:0] afe_data,
  output logic        afe_frame
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS_MAX = 1 << 20;
  localparam int LEAD_IN = 4;
  localparam int LEAD_OUT = 4;

  logic [15:0] words [0:WORDS_MAX-1];

  // Playback, set by the bench. The values are given where they are
  // declared, so the process below sees them at time 0 whatever the start
  // state of the simulation.
  real period_ns = 15.0;
  real ppm = 0.0;
  bit  running = 1'b0;
  int  position = 0;
  int  stop_index = 0;

  // the stream goes on at wrap_to whenever it reaches wrap_at
  int  wrap_at = -1;
  int  wrap_to = 0;

  // one-shot faults, each armed with the index of the word it acts on
  int  jump_at = -1;
  int  jump_to = 0;
  int  unframe_at = -1;
  int  pause_at = -1;
  real pause_ns = 0.0;
  int  burst_from = -1;
  int  burst_to = -1;
  real burst_period_ns = 0.0;

  // the word on the pins at the last rising edge, -1 for an idle word
  int  presented = -1;

  real next_edge = 0.0;

  initial begin
    afe_clk = 1'b0;
    afe_data = '0;
    afe_frame = 1'b0;
  end

  // Load a case stream from word first on and give its length in words, or
  // -1 without the FFFF sentinel
  task automatic load(input string path, input int first, output int count);
    for (int i = first; i < WORDS_MAX; i++)
      words[i] = 16'h0000;
    $readmemh(path, words, first);
    count = -1;
    for (int i = first; i < WORDS_MAX && count < 0; i++)
      if (words[i] == 16'hFFFF)
        count = i - first;
  endtask

  function automatic real half_period(input int index);
    real period;
    period = period_ns * (1.0 - ppm * 1.0e-6);
    if (burst_from >= 0 && index >= burst_from && index < burst_to)
      period = burst_period_ns;
    return period / 2.0;
  endfunction

  task automatic half_wait(input real half);
    next_edge = next_edge + half;
    #(next_edge - $realtime);
  endtask

  // Play words first to last-1, then stop the clock
  task automatic play(input int first, input int last);
    position = first;
    stop_index = last;
    running = 1'b1;
  endtask

  task automatic stop();
    stop_index = position;
  endtask

  // Lead-in words carry no frame, so the receiver's reset synchronizer sees
  // afe_clk edges before the first word of the stream arrives.
  always begin
    wait (running && position < stop_index);
    next_edge = $realtime;
    for (int i = 0; i < LEAD_IN; i++) begin
      afe_data = '0;
      afe_frame = 1'b0;
      presented = -1;
      half_wait(half_period(-1));
      afe_clk = 1'b1;
      half_wait(half_period(-1));
      afe_clk = 1'b0;
    end

    while (position < stop_index) begin
      if (position == wrap_at)
        position = wrap_to;
      if (position == jump_at) begin
        jump_at = -1;
        position = jump_to;
      end
      if (position == pause_at) begin
        pause_at = -1;
        half_wait(pause_ns);
      end

      afe_data = words[position][11:0];
      afe_frame = words[position][12];
      if (position == unframe_at) begin
        unframe_at = -1;
        afe_frame = 1'b0;
      end
      presented = position;

      half_wait(half_period(position));
      afe_clk = 1'b1;
      half_wait(half_period(position));
      afe_clk = 1'b0;
      position++;
    end

    // Idle words follow the last one, as the AFE clock runs on, because the
    // receiver holds the last word in its capture register until the next
    // edge.
    for (int i = 0; i < LEAD_OUT; i++) begin
      afe_data = '0;
      afe_frame = 1'b0;
      presented = -1;
      half_wait(half_period(-1));
      afe_clk = 1'b1;
      half_wait(half_period(-1));
      afe_clk = 1'b0;
    end

    presented = -1;
    running = 1'b0;
  end

endmodule
