// Eight-word FIFO from afe_clk to core_clk with Gray-coded pointers.
// Each entry has its own clock gate, so a word is written without a mux in
// front of every bit. The read side sees the head word and its own view of
// the fill level, and a pulse whenever a new word has become visible.
module afe_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [13:0] wr_data,
  output logic        wr_full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic [13:0] rd_data,
  output logic [3:0]  rd_level,
  output logic        rd_arrival
);

  logic [13:0] entry [8];
  logic [7:0]  entry_clk;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_gray_seen;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_bin_next;
  logic [3:0]  wr_gray_seen;
  logic [3:0]  wr_gray_before;
  logic [3:0]  wr_bin_seen;

  // write side
  assign wr_full = wr_gray == {~rd_gray_seen[3:2], rd_gray_seen[1:0]};
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_entry
    clock_gate u_gate (
      .clk(wr_clk),
      .enable(wr_en && wr_bin[2:0] == 3'(k)),
      .scan_en(scan_en),
      .gclk(entry_clk[k])
    );

    logic [13:0] word;

    always_ff @(posedge entry_clk[k] or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        word <= '0;
      end else begin
        word <= wr_data;
      end
    end

    assign entry[k] = word;
  end

  sync_2ff #(.WIDTH(4)) u_rd_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_seen)
  );

  // read side
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(4)) u_wr_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_seen)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_before <= '0;
    end else begin
      wr_gray_before <= wr_gray_seen;
    end
  end

  // Gray to binary
  assign wr_bin_seen[3] = wr_gray_seen[3];
  assign wr_bin_seen[2] = wr_bin_seen[3] ^ wr_gray_seen[2];
  assign wr_bin_seen[1] = wr_bin_seen[2] ^ wr_gray_seen[1];
  assign wr_bin_seen[0] = wr_bin_seen[1] ^ wr_gray_seen[0];

  assign rd_level = wr_bin_seen - rd_bin;
  assign rd_arrival = wr_gray_seen != wr_gray_before;
  assign rd_data = entry[rd_bin[2:0]];

endmodule
