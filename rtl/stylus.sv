// Chip top: pad ring, TAP, boundary register, scan-out muxes and the core.
// In scan mode (test_mode with the SCAN instruction held) the six scan-out pads
// carry the chain tails and afe_frame is the scan enable. The chains are
// stitched after placement, so each tail is a tie cell until then.
module stylus (
  input  wire [11:0] afe_data,
  input  wire        afe_frame,
  input  wire        afe_clk,
  output wire        afe_ctl_clk,
  output wire        afe_ctl_data,
  output wire        afe_ctl_strobe,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        host_irq,
  inout  wire [3:0]  gpio,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  input  wire        trst_n,
  output wire        tdo
);

  import stylus_pkg::*;

  // pad side
  logic [11:0] afe_data_pad;
  logic        afe_frame_pad;
  logic        afe_clk_pad;
  logic        spi_sck_pad;
  logic        spi_cs_n_pad;
  logic        spi_mosi_pad;
  logic [3:0]  gpio_in_pad;
  logic        core_clk_pad;
  logic        rst_n_pad;
  logic        test_mode_pad;
  logic        tck_pad;
  logic        tms_pad;
  logic        tdi_pad;
  logic        trst_n_pad;

  logic        afe_ctl_clk_bsr;
  logic        afe_ctl_data_bsr;
  logic        afe_ctl_strobe_bsr;
  logic        spi_miso_bsr;
  logic        spi_miso_en_bsr;
  logic        host_irq_bsr;
  logic [3:0]  gpio_out_bsr;
  logic [3:0]  gpio_oe_bsr;

  logic        afe_ctl_clk_out;
  logic        afe_ctl_data_out;
  logic        afe_ctl_strobe_out;
  logic        spi_miso_out;
  logic        spi_miso_en_out;
  logic        host_irq_out;
  logic [3:0]  gpio_out;
  logic [3:0]  gpio_oe;
  logic        tdo_bit;
  logic        tdo_en;

  // core side
  logic [11:0] afe_data_core;
  logic        afe_frame_core;
  logic        spi_sck_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        rst_n_core;
  logic [3:0]  gpio_in_core;
  logic        afe_ctl_clk_core;
  logic        afe_ctl_data_core;
  logic        afe_ctl_strobe_core;
  logic        spi_miso_core;
  logic        spi_miso_en_core;
  logic        host_irq_core;
  logic [3:0]  gpio_out_core;
  logic [3:0]  gpio_oe_core;

  // test
  logic                boundary_capture;
  logic                boundary_shift;
  logic                boundary_update;
  logic                extest;
  logic                boundary_out;
  logic                scan_ir;
  logic                scan_mode;
  logic                scan_en;
  logic [5:0]          scan_tail;
  logic                bist_req;
  logic                bist_done;
  logic [NUM_BINS+1:0] bist_pass;

  // west signal pads
  sg13g2_IOPadIn u_pad_afe_data_11 (
    .pad(afe_data[11]),
    .p2c(afe_data_pad[11])
  );

  sg13g2_IOPadIn u_pad_afe_data_10 (
    .pad(afe_data[10]),
    .p2c(afe_data_pad[10])
  );

  sg13g2_IOPadIn u_pad_afe_data_9 (
    .pad(afe_data[9]),
    .p2c(afe_data_pad[9])
  );

  sg13g2_IOPadIn u_pad_afe_data_8 (
    .pad(afe_data[8]),
    .p2c(afe_data_pad[8])
  );

  sg13g2_IOPadIn u_pad_afe_data_7 (
    .pad(afe_data[7]),
    .p2c(afe_data_pad[7])
  );

  sg13g2_IOPadIn u_pad_afe_data_6 (
    .pad(afe_data[6]),
    .p2c(afe_data_pad[6])
  );

  sg13g2_IOPadIn u_pad_afe_clk (
    .pad(afe_clk),
    .p2c(afe_clk_pad)
  );

  sg13g2_IOPadIn u_pad_afe_frame (
    .pad(afe_frame),
    .p2c(afe_frame_pad)
  );

  sg13g2_IOPadIn u_pad_afe_data_5 (
    .pad(afe_data[5]),
    .p2c(afe_data_pad[5])
  );

  sg13g2_IOPadIn u_pad_afe_data_4 (
    .pad(afe_data[4]),
    .p2c(afe_data_pad[4])
  );

  sg13g2_IOPadIn u_pad_afe_data_3 (
    .pad(afe_data[3]),
    .p2c(afe_data_pad[3])
  );

  sg13g2_IOPadIn u_pad_afe_data_2 (
    .pad(afe_data[2]),
    .p2c(afe_data_pad[2])
  );

  sg13g2_IOPadIn u_pad_afe_data_1 (
    .pad(afe_data[1]),
    .p2c(afe_data_pad[1])
  );

  sg13g2_IOPadIn u_pad_afe_data_0 (
    .pad(afe_data[0]),
    .p2c(afe_data_pad[0])
  );

  sg13g2_IOPadOut16mA u_pad_afe_ctl_clk (
    .pad(afe_ctl_clk),
    .c2p(afe_ctl_clk_out)
  );

  sg13g2_IOPadOut16mA u_pad_afe_ctl_data (
    .pad(afe_ctl_data),
    .c2p(afe_ctl_data_out)
  );

  sg13g2_IOPadOut16mA u_pad_afe_ctl_strobe (
    .pad(afe_ctl_strobe),
    .c2p(afe_ctl_strobe_out)
  );

  // north signal pads
  sg13g2_IOPadInOut16mA u_pad_gpio_3 (
    .pad(gpio[3]),
    .c2p(gpio_out[3]),
    .c2p_en(gpio_oe[3]),
    .p2c(gpio_in_pad[3])
  );

  sg13g2_IOPadInOut16mA u_pad_gpio_2 (
    .pad(gpio[2]),
    .c2p(gpio_out[2]),
    .c2p_en(gpio_oe[2]),
    .p2c(gpio_in_pad[2])
  );

  sg13g2_IOPadInOut16mA u_pad_gpio_1 (
    .pad(gpio[1]),
    .c2p(gpio_out[1]),
    .c2p_en(gpio_oe[1]),
    .p2c(gpio_in_pad[1])
  );

  sg13g2_IOPadInOut16mA u_pad_gpio_0 (
    .pad(gpio[0]),
    .c2p(gpio_out[0]),
    .c2p_en(gpio_oe[0]),
    .p2c(gpio_in_pad[0])
  );

  sg13g2_IOPadOut16mA u_pad_host_irq (
    .pad(host_irq),
    .c2p(host_irq_out)
  );

  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_out),
    .c2p_en(spi_miso_en_out)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_pad)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_pad)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(spi_sck_pad)
  );

  // east signal pads
  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_pad)
  );

  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_pad)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_pad)
  );

  sg13g2_IOPadIn u_pad_trst_n (
    .pad(trst_n),
    .p2c(trst_n_pad)
  );

  sg13g2_IOPadIn u_pad_tck (
    .pad(tck),
    .p2c(tck_pad)
  );

  sg13g2_IOPadIn u_pad_tms (
    .pad(tms),
    .p2c(tms_pad)
  );

  sg13g2_IOPadIn u_pad_tdi (
    .pad(tdi),
    .p2c(tdi_pad)
  );

  sg13g2_IOPadTriOut16mA u_pad_tdo (
    .pad(tdo),
    .c2p(tdo_bit),
    .c2p_en(tdo_en)
  );

  // supply pads
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

  // TAP and boundary register
  tap u_tap (
    .tck(tck_pad),
    .trst_n(trst_n_pad),
    .tms(tms_pad),
    .tdi(tdi_pad),
    .tdo(tdo_bit),
    .tdo_en(tdo_en),
    .boundary_capture(boundary_capture),
    .boundary_shift(boundary_shift),
    .boundary_update(boundary_update),
    .extest(extest),
    .boundary_out(boundary_out),
    .scan_ir(scan_ir),
    .bist_req(bist_req),
    .bist_done(bist_done),
    .bist_pass(bist_pass)
  );

  boundary_reg u_boundary (
    .tck(tck_pad),
    .trst_n(trst_n_pad),
    .capture(boundary_capture),
    .shift(boundary_shift),
    .update(boundary_update),
    .extest(extest),
    .serial_in(tdi_pad),
    .serial_out(boundary_out),
    .afe_data_pad(afe_data_pad),
    .afe_frame_pad(afe_frame_pad),
    .afe_clk_pad(afe_clk_pad),
    .spi_sck_pad(spi_sck_pad),
    .spi_cs_n_pad(spi_cs_n_pad),
    .spi_mosi_pad(spi_mosi_pad),
    .rst_n_pad(rst_n_pad),
    .core_clk_pad(core_clk_pad),
    .test_mode_pad(test_mode_pad),
    .gpio_in_pad(gpio_in_pad),
    .afe_data_core(afe_data_core),
    .afe_frame_core(afe_frame_core),
    .spi_sck_core(spi_sck_core),
    .spi_cs_n_core(spi_cs_n_core),
    .spi_mosi_core(spi_mosi_core),
    .rst_n_core(rst_n_core),
    .gpio_in_core(gpio_in_core),
    .afe_ctl_clk_core(afe_ctl_clk_core),
    .afe_ctl_data_core(afe_ctl_data_core),
    .afe_ctl_strobe_core(afe_ctl_strobe_core),
    .spi_miso_core(spi_miso_core),
    .spi_miso_en_core(spi_miso_en_core),
    .host_irq_core(host_irq_core),
    .gpio_out_core(gpio_out_core),
    .gpio_oe_core(gpio_oe_core),
    .afe_ctl_clk_pad(afe_ctl_clk_bsr),
    .afe_ctl_data_pad(afe_ctl_data_bsr),
    .afe_ctl_strobe_pad(afe_ctl_strobe_bsr),
    .spi_miso_pad(spi_miso_bsr),
    .spi_miso_en_pad(spi_miso_en_bsr),
    .host_irq_pad(host_irq_bsr),
    .gpio_out_pad(gpio_out_bsr),
    .gpio_oe_pad(gpio_oe_bsr)
  );

  // scan mode and enable
  assign scan_mode = test_mode_pad & scan_ir;
  assign scan_en = scan_mode & afe_frame_core;

  // chain tails
  // The stitch script drives each of these nets from the last flop of its
  // chain and removes the tie cell.
  sg13g2_tielo u_scan_tail_0 (.L_LO(scan_tail[0]));
  sg13g2_tielo u_scan_tail_1 (.L_LO(scan_tail[1]));
  sg13g2_tielo u_scan_tail_2 (.L_LO(scan_tail[2]));
  sg13g2_tielo u_scan_tail_3 (.L_LO(scan_tail[3]));
  sg13g2_tielo u_scan_tail_4 (.L_LO(scan_tail[4]));
  sg13g2_tielo u_scan_tail_5 (.L_LO(scan_tail[5]));

  // scan-out muxes
  assign afe_ctl_clk_out = scan_mode ? scan_tail[0] : afe_ctl_clk_bsr;
  assign afe_ctl_data_out = scan_mode ? scan_tail[1] : afe_ctl_data_bsr;
  assign afe_ctl_strobe_out = scan_mode ? scan_tail[2] : afe_ctl_strobe_bsr;
  assign spi_miso_out = scan_mode ? scan_tail[3] : spi_miso_bsr;
  assign spi_miso_en_out = scan_mode | spi_miso_en_bsr;
  assign host_irq_out = scan_mode ? scan_tail[4] : host_irq_bsr;
  assign gpio_out[0] = scan_mode ? scan_tail[5] : gpio_out_bsr[0];
  assign gpio_oe[0] = scan_mode | gpio_oe_bsr[0];

  // The other GPIO pads are held as inputs in scan mode, because shifting
  // would otherwise toggle their direction at random.
  assign gpio_out[3:1] = gpio_out_bsr[3:1];
  assign gpio_oe[3:1] = gpio_oe_bsr[3:1] & ~{3{scan_mode}};

  // core
  stylus_core u_core (
    .core_clk(core_clk_pad),
    .afe_clk(afe_clk_pad),
    .rst_n(rst_n_core),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .afe_data(afe_data_core),
    .afe_frame(afe_frame_core),
    .afe_ctl_clk(afe_ctl_clk_core),
    .afe_ctl_data(afe_ctl_data_core),
    .afe_ctl_strobe(afe_ctl_strobe_core),
    .spi_sck(spi_sck_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .spi_miso_en(spi_miso_en_core),
    .host_irq(host_irq_core),
    .gpio_in(gpio_in_core),
    .gpio_out(gpio_out_core),
    .gpio_oe(gpio_oe_core),
    .bist_req(bist_req),
    .bist_done(bist_done),
    .bist_pass(bist_pass)
  );

endmodule
