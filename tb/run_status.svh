// Run status: STATUS.running once the stream stops, with CONTROL.run cleared and while BIST runs

localparam logic [31:0] STATUS_MASK = 32'h0000_FF0F;

task automatic run_status();
  logic [31:0] status;
  logic [NUM_BINS+1:0] pass;
  bit taken;

  // Two windows, and the stream ends with the last word of the second
  load_case("short");
  start_case(32'h1 << IRQ_REPORT);
  stream(0, stream_words);
  for (int w = 0; w < expected_windows; w++)
    take_report($sformatf("status window %0d", w), taken);
  wait (!u_afe.running);
  cycles(64);
  reg_expect(REG_STATUS, 32'h3, STATUS_MASK, "STATUS once the stream has stopped after a window");

  // run cleared between windows
  reg_write(REG_CONTROL, 32'h0);
  reg_expect(REG_STATUS, 32'h2, STATUS_MASK, "STATUS with CONTROL.run cleared between windows");
  reg_write(REG_CONTROL, 32'h1);
  reg_expect(REG_STATUS, 32'h2, STATUS_MASK, "STATUS with CONTROL.run set again and no stream");

  // Two more windows, then BIST between windows
  stream(0, stream_words);
  for (int w = 0; w < 2; w++)
    take_report($sformatf("status window %0d after run was set again", w), taken);
  wait (!u_afe.running);
  cycles(64);
  reg_expect(REG_STATUS, 32'h3, STATUS_MASK, "STATUS once the stream has stopped again");
  u_tap.shift_ir(IR_BIST);
  reg_expect(REG_STATUS, 32'h4, STATUS_MASK, "STATUS while BIST runs between windows");
  bist_wait_done(200.0, "BIST between windows", pass);
  u_tap.shift_ir(IR_BYPASS);
  reg_expect(REG_STATUS, 32'h0, STATUS_MASK, "STATUS after BIST");
  reg_read(REG_IRQ_STATUS, status);
  check(status[IRQ_BIST], $sformatf("IRQ_STATUS 0x%02h after BIST", status));
endtask
