// Run cases: the model's other cases, each from reset, bit for bit

// The hop case names the sweep at which the host changes the tip and ring
// frequencies, in the last line of its case.txt
task automatic read_hop(output int sweep, output logic [31:0] freq_tip, output logic [31:0] freq_ring);
  int file;
  int status;
  string line;
  int found;

  sweep = -1;
  freq_tip = '0;
  freq_ring = '0;
  file = $fopen({"tests/cases/", case_name, "/case.txt"}, "r");
  check(file != 0, $sformatf("case %s: no case.txt", case_name));
  if (file == 0)
    return;
  while (!$feof(file)) begin
    line = "";
    status = $fgets(line, file);
    if (status == 0)
      break;
    found = $sscanf(line, "hop_at_sweep=%d freq0=0x%h freq1=0x%h", sweep, freq_tip, freq_ring);
    if (found == 3)
      break;
    sweep = -1;
  end
  $fclose(file);
  check(sweep > 0, $sformatf("case %s: case.txt has no hop_at_sweep line", case_name));
endtask

// Reports from window 1 on are read late, while the next report is written.
// The SCK edge that pops the fifth word of the burst is placed a few cycles
// before that report's interrupt, so the fetch of the next head word meets
// the report writer.
task automatic run_case_with_collisions(input string what);
  logic [31:0] status;
  longint due;
  longint pop_at;
  real start_ns;
  bit taken;
  int offsets [4];

  offsets = '{-16, -13, -10, -7};
  start_case(32'h1 << IRQ_REPORT);
  stream(0, stream_words);

  take_report($sformatf("%s window 0", what), taken);
  if (taken)
    compare_exact(0, 8'h00, what);

  wait_irq(3 * WINDOW_CYCLES, $sformatf("%s window 1", what), status);
  for (int w = 1; w < expected_windows; w++) begin
    if (w + 1 < expected_windows) begin
      due = irq_rise_cycle[(irq_rises - 1) % IRQ_MAX] + WINDOW_CYCLES;
      pop_at = due + offsets[(w - 1) % 4];
      start_ns = cycle_time(pop_at) + period_ns / 4.0 - u_spi.edge_offset_ns(9 + 32 * 4);
      #(start_ns - $realtime);
      read_report();
      compare_exact(w, 8'h00, $sformatf("%s, read across the next report write (pop at %0d cycles)", what, offsets[(w - 1) % 4]));
      wait_irq(3 * WINDOW_CYCLES, $sformatf("%s window %0d", what, w + 1), status);
      check(status[IRQ_REPORT], $sformatf("%s: interrupt without a report", what));
    end else begin
      read_report();
      compare_exact(w, 8'h00, what);
    end
  end
  wait (!u_afe.running);
  cycles(64);
  counters_expect(expected_windows, 0, 0, 0, what);
endtask

// hop writes
int hop_sweep = -1;
logic [31:0] hop_tip;
logic [31:0] hop_ring;

always begin
  wait (hop_sweep >= 0 && u_afe.presented >= hop_sweep * SWEEP_WORDS);
  reg_write(REG_FREQ_BASE, hop_tip);
  reg_write(REG_FREQ_BASE + 7'd1, hop_ring);
  note($sformatf("hop: FREQ[0] 0x%04h and FREQ[1] 0x%04h written from sweep %0d", hop_tip, hop_ring, hop_sweep));
  hop_sweep = -1;
end

task automatic run_hop_case();
  int sweep;
  logic [31:0] freq_tip;
  logic [31:0] freq_ring;
  bit taken;

  read_hop(sweep, freq_tip, freq_ring);
  start_case(32'h1 << IRQ_REPORT);
  stream(0, stream_words);
  hop_tip = freq_tip;
  hop_ring = freq_ring;
  hop_sweep = sweep;
  for (int w = 0; w < expected_windows; w++) begin
    take_report($sformatf("hop window %0d", w), taken);
    if (taken)
      compare_exact(w, 8'h00, "hop");
  end
  wait (!u_afe.running);
  cycles(64);
  counters_expect(expected_windows, 0, 0, 0, "hop");
endtask

task automatic run_cases();
  string names [4];
  names = '{"no_pen", "edge", "landing", "approach"};

  foreach (names[i]) begin
    load_case(names[i]);
    if (names[i] == "approach")
      run_case_with_collisions(names[i]);
    else
      play_case(names[i]);
  end

  load_case("hop");
  run_hop_case();
endtask
