// AFE receiver: capture on afe_clk, the FIFO into core_clk, and the sample stream.
// The write side drops words while the FIFO is full and marks the next frame
// word it can write with resync. The read side issues one word on every other
// cycle, counts lines and sweeps, skips a whole sweep when the FIFO runs high,
// and discards words up to the next frame after any fault. Faults, run low and
// BIST abort the window that is open, from its first sample to win_done.
module afe_rx (
  input  logic        afe_clk,
  input  logic        afe_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [11:0] afe_data,
  input  logic        afe_frame,
  input  logic        run,
  input  logic        bist_active,
  output logic        smp_valid,
  output logic [11:0] smp_data,
  output logic [5:0]  smp_line,
  output logic        smp_first,
  output logic        smp_last,
  output logic        nco_skip,
  output logic        win_abort,
  output logic        win_done,
  output logic [7:0]  skip_count
);

  // The read side sees a word up to three cycles after the write side and the
  // write side sees a pop up to four cycles late, so a reader's level of 6
  // already looks full to the writer. The skip mark leaves room for both.
  localparam logic [3:0] SKIP_MARK = 4'd4;

  // A word more than GAP_LIMIT cycles after the one before it is a gap.
  localparam logic [3:0] GAP_LIMIT = 4'd8;

  typedef enum logic [1:0] {
    HUNT,
    RUN,
    SKIP
  } mode_t;

  logic [11:0] capture_data;
  logic        capture_frame;
  logic        dropping;
  logic        fifo_full;
  logic        fifo_write;

  logic        pop;
  logic [13:0] head;
  logic [3:0]  level;
  logic        arrival;
  logic        have;
  logic        head_resync;
  logic        head_frame;
  logic        crowded;
  logic        misplaced;

  mode_t       mode;
  mode_t       mode_next;
  logic        phase;
  logic        open;
  logic [5:0]  line;
  logic [7:0]  sweep;
  logic [3:0]  gap;
  logic        gap_fault;
  logic        issue;
  logic        skip;
  logic        fault;
  logic        finish;
  logic        issue_clk;

  // capture on afe_clk
  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      capture_data <= '0;
      capture_frame <= 1'b0;
    end else begin
      capture_data <= afe_data;
      capture_frame <= afe_frame;
    end
  end

  // overflow
  assign fifo_write = !fifo_full && (!dropping || capture_frame);

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      dropping <= 1'b0;
    end else if (fifo_full) begin
      dropping <= 1'b1;
    end else if (capture_frame) begin
      dropping <= 1'b0;
    end
  end

  afe_fifo u_fifo (
    .wr_clk(afe_clk),
    .wr_rst_n(afe_rst_n),
    .scan_en(scan_en),
    .wr_en(fifo_write),
    .wr_data({dropping, capture_frame, capture_data}),
    .wr_full(fifo_full),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_en(pop),
    .rd_data(head),
    .rd_level(level),
    .rd_arrival(arrival)
  );

  // head word
  assign have = level != 4'd0;
  assign head_resync = head[13];
  assign head_frame = head[12];
  assign crowded = level >= SKIP_MARK;
  assign misplaced = head_resync || (head_frame != (line == 6'd0));

  // gap check
  assign gap_fault = open && (gap == GAP_LIMIT - 4'd1) && !arrival;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gap <= '0;
    end else if (arrival) begin
      gap <= '0;
    end else if (gap != GAP_LIMIT - 4'd1) begin
      gap <= gap + 4'd1;
    end
  end

  // word decisions
  always_comb begin
    mode_next = mode;
    pop = 1'b0;
    issue = 1'b0;
    skip = 1'b0;
    fault = 1'b0;
    if (!run || bist_active) begin
      mode_next = HUNT;
      pop = have;
      fault = 1'b1;
    end else if (gap_fault) begin
      mode_next = HUNT;
      fault = 1'b1;
    end else begin
      case (mode)
        HUNT: begin
          if (have && head_frame) begin
            mode_next = RUN;
          end else begin
            pop = have;
          end
        end
        SKIP: begin
          if (have && misplaced) begin
            fault = 1'b1;
            if (!head_frame) begin
              mode_next = HUNT;
              pop = 1'b1;
            end else begin
              mode_next = RUN;
            end
          end else if (have && line == 6'd0) begin
            mode_next = RUN;
          end else begin
            pop = have;
          end
        end
        default: begin  // RUN
          if (have && phase) begin
            if (open && misplaced) begin
              fault = 1'b1;
              if (!head_frame) begin
                mode_next = HUNT;
                pop = 1'b1;
              end
            end else if (!head_frame && !open) begin
              mode_next = HUNT;
              pop = 1'b1;
            end else if (head_frame && crowded) begin
              mode_next = SKIP;
              pop = 1'b1;
              skip = 1'b1;
            end else begin
              pop = 1'b1;
              issue = 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign finish = issue && (line == 6'd63) && (sweep == 8'd255);

  // phase, mode, line and sweep
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
      mode <= HUNT;
      open <= 1'b0;
      line <= '0;
      sweep <= '0;
    end else begin
      phase <= !phase;
      mode <= mode_next;
      if (fault) begin
        open <= 1'b0;
        line <= '0;
        sweep <= '0;
      end else begin
        if (issue) begin
          open <= !finish;
        end
        if (issue || (mode == SKIP && pop) || skip) begin
          line <= line + 6'd1;
        end
        if (issue && line == 6'd63) begin
          sweep <= sweep + 8'd1;
        end
      end
    end
  end

  // skipped sweeps
  // A skip before a window's first sample counts for that window.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skip_count <= '0;
    end else if (finish || (fault && open)) begin
      skip_count <= '0;
    end else if (skip && skip_count != 8'd255) begin
      skip_count <= skip_count + 8'd1;
    end
  end

  // sample outputs
  clock_gate u_issue_gate (
    .clk(core_clk),
    .enable(issue),
    .scan_en(scan_en),
    .gclk(issue_clk)
  );

  always_ff @(posedge issue_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_data <= '0;
      smp_line <= '0;
      smp_first <= 1'b0;
      smp_last <= 1'b0;
    end else begin
      smp_data <= head[11:0];
      smp_line <= line;
      smp_first <= sweep == 8'd0;
      smp_last <= sweep == 8'd255;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid <= 1'b0;
      nco_skip <= 1'b0;
      win_abort <= 1'b0;
      win_done <= 1'b0;
    end else begin
      smp_valid <= issue;
      nco_skip <= skip;
      win_abort <= fault && open;
      win_done <= finish;
    end
  end

endmodule
