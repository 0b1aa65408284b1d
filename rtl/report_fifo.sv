// Report FIFO on the single-port 256x32 SRAM.
// The solver writes a report as eight words, and the words become visible to
// the host only when rep_done closes a complete report. The read side keeps the
// head word in a register, fetched whenever the SRAM port is free, so a read of
// REPORT_DATA never waits for the SRAM. The writer always has the port.
module report_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // writer
  input  logic        rep_valid,
  input  logic [31:0] rep_data,
  input  logic        rep_done,
  output logic        rep_space,
  output logic        report_ready,
  output logic        report_dropped,

  // reader
  input  logic        pop,
  input  logic        clear,
  input  logic        bist_active,
  output logic        head_valid,
  output logic [31:0] head,
  output logic [8:0]  level,

  // BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_data_sel,
  input  logic        bist_fport,
  input  logic        bist_check,
  output logic        bist_fail
);

  localparam logic [3:0] REPORT_WORDS = 4'd8;
  localparam logic [8:0] SPACE_LIMIT = 9'd248;

  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic [8:0]  commit_pointer;
  logic [8:0]  read_pointer;
  logic [3:0]  word_count;
  logic [3:0]  word_count_next;
  logic [8:0]  used;
  logic        flush;
  logic        fetch;
  logic        fetch_issued;
  logic        fetch_returned;
  logic        sram_men;
  logic [7:0]  sram_addr;
  logic [31:0] sram_dout;
  logic        head_clk;

  // write side
  assign write_pointer_next = write_pointer + {8'd0, rep_valid};
  assign word_count_next = word_count + {3'd0, rep_valid};
  assign report_ready = rep_done & (word_count_next == REPORT_WORDS);
  assign report_dropped = rep_done & ~report_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      word_count <= '0;
    end else if (report_ready) begin
      write_pointer <= write_pointer_next;
      commit_pointer <= write_pointer_next;
      word_count <= '0;
    end else if (report_dropped) begin
      write_pointer <= commit_pointer;
      word_count <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      word_count <= word_count_next;
    end
  end

  // space for one more report
  assign used = write_pointer - read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_space <= 1'b0;
    end else begin
      rep_space <= ~bist_active & (used <= SPACE_LIMIT);
    end
  end

  // read side
  // The FIFO is held empty while BIST runs because the SRAM then holds March
  // data, and that also covers the emptying at the end of the run.
  assign flush = clear | bist_active;
  assign fetch = ~head_valid & ~fetch_issued & ~fetch_returned & ~flush & ~rep_valid & (read_pointer != commit_pointer);
  assign level = commit_pointer - read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      fetch_issued <= 1'b0;
      fetch_returned <= 1'b0;
      head_valid <= 1'b0;
    end else if (flush) begin
      read_pointer <= commit_pointer;
      fetch_issued <= 1'b0;
      fetch_returned <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      fetch_issued <= fetch;
      fetch_returned <= fetch_issued;

      if (pop) begin
        read_pointer <= read_pointer + 9'd1;
        head_valid <= 1'b0;
      end else if (fetch_returned) begin
        head_valid <= 1'b1;
      end
    end
  end

  // head word
  clock_gate u_head_gate (
    .clk(clk),
    .enable(fetch_returned),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= sram_dout;
    end
  end

  // SRAM port
  assign sram_men = rep_valid | fetch;
  assign sram_addr = rep_valid ? write_pointer[7:0] : read_pointer[7:0];

  sram_256x32 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .men(sram_men),
    .wen(rep_valid),
    .ren(fetch),
    .addr(sram_addr),
    .din(rep_data),
    .bm({32{1'b1}}),
    .dout(sram_dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_fport(bist_fport),
    .bist_check(bist_check),
    .bist_fail(bist_fail)
  );

endmodule
