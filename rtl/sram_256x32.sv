// 256x32 single-port SRAM with its read register, BIST collar and port test mux.
// The functional port reaches the macro through a mux that hands the pins to
// the BIST controller while bist_fport is set. The collar builds the data
// background from bist_data_sel and the address, compares returning read data
// and keeps a sticky fail flag that is cleared when bist_en rises.
module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] dout,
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

  logic [31:0] address_pattern;
  logic [31:0] bist_data;
  logic [31:0] bist_mask;

  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [7:0]  macro_addr;
  logic [31:0] macro_din;
  logic [31:0] macro_bm;
  logic        macro_bist_men;
  logic        pin_men;
  logic        pin_bist_men;
  logic [31:0] macro_dout;
  logic [31:0] read_next;

  logic        check_stage1;
  logic [1:0]  sel_stage1;
  logic [7:0]  addr_stage1;
  logic        check_stage2;
  logic [1:0]  sel_stage2;
  logic [7:0]  addr_stage2;
  logic [31:0] expected_pattern;
  logic [31:0] expected;
  logic        mismatch;
  logic        bist_en_prev;

  // data background
  // The pattern repeats the address so that every data bit takes both values
  // over the 256 words and no two words hold the same data.
  assign address_pattern = {4{bist_addr}};

  always_comb begin
    case (bist_data_sel)
      2'd0:    bist_data = '0;
      2'd1:    bist_data = '1;
      2'd2:    bist_data = address_pattern;
      default: bist_data = ~address_pattern;
    endcase
  end

  // Code 3 writes the complement under its own mask, which leaves every bit
  // at 1 and catches a mask pin stuck at either value.
  assign bist_mask = (bist_data_sel == 2'd3) ? ~address_pattern : '1;

  // functional port mux
  assign macro_men = bist_fport ? (bist_men & ~bist_en) : men;
  assign macro_wen = bist_fport ? bist_wen : wen;
  assign macro_ren = bist_fport ? bist_ren : ren;
  assign macro_addr = bist_fport ? bist_addr : addr;
  assign macro_din = bist_fport ? bist_data : din;
  assign macro_bm = bist_fport ? bist_mask : bm;
  assign macro_bist_men = bist_men & bist_en;

  // Both enables are held low in scan mode because shifting would otherwise
  // make random accesses, also around changes of A_BIST_EN.
  assign pin_men = macro_men & ~scan_mode;
  assign pin_bist_men = macro_bist_men & ~scan_mode;

  // macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(pin_men),
    .A_WEN(macro_wen),
    .A_REN(macro_ren),
    .A_ADDR(macro_addr),
    .A_DIN(macro_din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(macro_bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(pin_bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  // read register
  assign read_next = scan_mode ? din : macro_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= read_next;
    end
  end

  // compare pipeline
  // A read sent with bist_check returns in dout two edges later, so its
  // address and background travel along in two register stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage1 <= 1'b0;
      sel_stage1 <= 2'd0;
      addr_stage1 <= 8'd0;
      check_stage2 <= 1'b0;
      sel_stage2 <= 2'd0;
      addr_stage2 <= 8'd0;
    end else begin
      check_stage1 <= bist_check;
      sel_stage1 <= bist_data_sel;
      addr_stage1 <= bist_addr;
      check_stage2 <= check_stage1;
      sel_stage2 <= sel_stage1;
      addr_stage2 <= addr_stage1;
    end
  end

  assign expected_pattern = {4{addr_stage2}};

  always_comb begin
    case (sel_stage2)
      2'd0:    expected = '0;
      2'd1:    expected = '1;
      2'd2:    expected = expected_pattern;
      default: expected = ~expected_pattern;
    endcase
  end

  assign mismatch = |(dout ^ expected);

  // sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_prev <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_en_prev <= bist_en;
      if (bist_en && !bist_en_prev) begin
        bist_fail <= 1'b0;
      end else if (check_stage2 && mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // access guard around A_BIST_EN
  // The datasheet forbids any access in the cycle before and after a change
  // of A_BIST_EN, and we keep the cycle of the change quiet as well.
  logic pin_access;
  logic access_prev;
  logic change_prev;

  assign pin_access = pin_men | pin_bist_men;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_prev <= 1'b0;
      change_prev <= 1'b0;
    end else begin
      assert (scan_mode || bist_en == bist_en_prev || !(pin_access || access_prev));
      assert (scan_mode || !change_prev || !pin_access);
      access_prev <= pin_access;
      change_prev <= bist_en != bist_en_prev;
    end
  end
`endif

endmodule
