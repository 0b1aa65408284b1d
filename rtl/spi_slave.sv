// SPI slave in mode 0, sampled by core_clk.
// The pins pass through 2-flop synchronizers, and the edges of the synchronized
// clock step a frame of an 8-bit command and 32 data bits. A read copies the
// register after the command and again after every 32 data bits while the chip
// stays selected, and reg_read_taken follows once the host has clocked in the
// first bit of that word. A write is issued after its 32nd data bit.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        reg_read,
  output logic        reg_read_taken,
  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [5:0] LAST_COMMAND_BIT = 6'd7;
  localparam logic [5:0] LAST_DATA_BIT = 6'd39;
  localparam logic [5:0] WRITE_DONE = 6'd40;

  logic        sck_sync;
  logic        cs_n_sync;
  logic        mosi_sync;
  logic        sck_prev;
  logic        armed;
  logic        selected;
  logic        sck_rise;
  logic        sck_fall;
  logic [5:0]  bit_count;
  logic [7:0]  command;
  logic [31:0] rx_shift;
  logic [31:0] tx_shift;
  logic        read_load;
  logic        frame_start;
  logic        command_load;
  logic        rx_clk;
  logic        command_clk;
  logic        tx_load;
  logic        tx_clk;

  // pin synchronizers
  sync_2ff u_sync_sck (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_sck),
    .q(sck_sync)
  );

  // cs_n leaves reset at the selected level, so a frame that was already
  // running when reset ended is ignored until cs_n has been seen high
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_sync_cs_n (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_cs_n),
    .q(cs_n_sync)
  );

  sync_2ff u_sync_mosi (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_mosi),
    .q(mosi_sync)
  );

  // edge detect
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_prev <= 1'b0;
      armed <= 1'b0;
    end else begin
      sck_prev <= sck_sync;
      if (cs_n_sync) begin
        armed <= 1'b1;
      end
    end
  end

  assign selected = armed & ~cs_n_sync;
  assign sck_rise = selected & sck_sync & ~sck_prev;
  assign sck_fall = selected & ~sck_sync & sck_prev;

  // receive
  assign command_load = sck_rise & (bit_count == LAST_COMMAND_BIT);

  clock_gate u_rx_gate (
    .clk(clk),
    .enable(sck_rise),
    .scan_en(scan_en),
    .gclk(rx_clk)
  );

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_shift <= '0;
    end else begin
      rx_shift <= {rx_shift[30:0], mosi_sync};
    end
  end

  clock_gate u_command_gate (
    .clk(clk),
    .enable(command_load),
    .scan_en(scan_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= {rx_shift[6:0], mosi_sync};
    end
  end

  // decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      reg_read <= 1'b0;
      reg_read_taken <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      reg_read <= 1'b0;
      reg_read_taken <= 1'b0;
      reg_write <= 1'b0;

      if (!selected) begin
        bit_count <= '0;
      end else if (sck_rise) begin
        if (bit_count == LAST_COMMAND_BIT) begin
          reg_read <= ~rx_shift[6];
        end

        // the host has sampled the first bit of the word that was read
        if (bit_count == LAST_COMMAND_BIT + 6'd1) begin
          reg_read_taken <= ~command[7];
        end

        // a read goes on with the same address, a write ignores later bits
        if (bit_count == LAST_DATA_BIT) begin
          reg_read <= ~command[7];
          reg_write <= command[7];
          bit_count <= command[7] ? WRITE_DONE : LAST_COMMAND_BIT + 6'd1;
        end else if (bit_count != WRITE_DONE) begin
          bit_count <= bit_count + 6'd1;
        end
      end
    end
  end

  assign reg_addr = command[6:0];
  assign reg_wdata = rx_shift;

  // transmit
  // spi_miso_en is selected one cycle late, so their difference marks the
  // first cycle of a frame, where the transmit register is cleared.
  assign frame_start = selected & ~spi_miso_en;
  assign tx_load = frame_start | read_load | sck_fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_load <= 1'b0;
      spi_miso <= 1'b0;
      spi_miso_en <= 1'b0;
    end else begin
      read_load <= reg_read;
      spi_miso_en <= selected;

      if (!selected) begin
        spi_miso <= 1'b0;
      end else if (sck_fall && !read_load) begin
        spi_miso <= tx_shift[31];
      end
    end
  end

  clock_gate u_tx_gate (
    .clk(clk),
    .enable(tx_load),
    .scan_en(scan_en),
    .gclk(tx_clk)
  );

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_shift <= '0;
    end else if (frame_start) begin
      tx_shift <= '0;
    end else if (read_load) begin
      tx_shift <= reg_rdata;
    end else begin
      tx_shift <= {tx_shift[30:0], 1'b0};
    end
  end

endmodule
