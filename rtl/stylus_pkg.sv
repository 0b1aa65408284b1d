// Each chip sets its number of demodulation bins with this define: stylus
// takes the default of 6, and the eight-bin derivative stylus_b8 gives 8.
`ifndef STYLUS_NUM_BINS
`define STYLUS_NUM_BINS 6
`endif

package stylus_pkg;

  // demodulation bins, one accumulator macro each
  localparam int NUM_BINS = `STYLUS_NUM_BINS;

  // panel
  localparam int LINES = 64;
  localparam int AXIS_LINES = 32;
  localparam int SWEEPS_PER_WINDOW = 256;

  // widths
  localparam int SAMPLE_W = 12;
  localparam int LO_W = 10;
  localparam int SUM_W = 32;
  localparam int MAG_W = 18;
  localparam int CORR_W = 20;
  localparam int FREQ_W = 16;
  localparam int TRIM_W = 8;
  localparam int POS_W = 16;

  // register addresses (7 bits)
  localparam logic [6:0] REG_CHIP_ID       = 7'h00;
  localparam logic [6:0] REG_STATUS        = 7'h01;
  localparam logic [6:0] REG_IRQ_STATUS    = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE    = 7'h03;
  localparam logic [6:0] REG_CONTROL       = 7'h04;
  localparam logic [6:0] REG_THRESH_MIN    = 7'h05;
  localparam logic [6:0] REG_THRESH_MUL    = 7'h06;
  localparam logic [6:0] REG_CONTACT_LEVEL = 7'h07;
  localparam logic [6:0] REG_LSF_SCALE     = 7'h08;
  localparam logic [6:0] REG_RING_DIST     = 7'h09;
  localparam logic [6:0] REG_BASE_RATE     = 7'h0A;
  localparam logic [6:0] REG_GAIN_HOVER    = 7'h0B;
  localparam logic [6:0] REG_GAIN_CONTACT  = 7'h0C;
  localparam logic [6:0] REG_AFE_CTL       = 7'h0D;
  localparam logic [6:0] REG_GPIO          = 7'h0E;
  localparam logic [6:0] REG_FREQ_BASE     = 7'h10;
  localparam logic [6:0] REG_NOISE_BASE    = 7'h20;
  localparam logic [6:0] REG_TRIM          = 7'h30;
  localparam logic [6:0] REG_WINDOW_COUNT  = 7'h31;
  localparam logic [6:0] REG_ABORT_COUNT   = 7'h32;
  localparam logic [6:0] REG_SKIP_COUNT    = 7'h33;
  localparam logic [6:0] REG_DROP_COUNT    = 7'h34;
  localparam logic [6:0] REG_REPORT_LEVEL  = 7'h3E;
  localparam logic [6:0] REG_REPORT_DATA   = 7'h3F;

  // Part number in CHIP_ID[31:16]: "ST" for the six-bin chip, and "S" and
  // the bin count in ASCII for a derivative ("S8" at eight bins)
  localparam logic [15:0] CHIP_PART = NUM_BINS == 6 ? 16'h5354 : 16'h5330 + 16'(NUM_BINS);
  localparam logic [31:0] CHIP_ID = {CHIP_PART, 16'h0001};

endpackage
