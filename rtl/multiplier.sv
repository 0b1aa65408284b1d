// Signed 16 x 16 multiplier over two register stages. Stage one forms eight
// radix-4 Booth rows, reduces them with carry-save adders and adds the low 12
// bits. Stage two adds the upper 20 bits, so a product is ready two edges after
// its operands.
module multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  // Booth rows
  logic [16:0] booth_row [8];
  logic [7:0]  negate;
  logic [31:0] rows [9];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic low;
      logic one;
      logic two;

      low = (i == 0) ? 1'b0 : b[2*i-1];
      one = b[2*i] ^ low;
      two = (b[2*i+1] & ~b[2*i] & ~low) | (~b[2*i+1] & b[2*i] & low);
      negate[i] = b[2*i+1];

      if (one) begin
        booth_row[i] = {a[15], a};
      end else if (two) begin
        booth_row[i] = {a, 1'b0};
      end else begin
        booth_row[i] = '0;
      end
      booth_row[i] = booth_row[i] ^ {17{negate[i]}};
    end
  end

  // Each row's sign bit is inverted and the constant 0xAAAB0000 takes back the
  // 2^16 that this adds per row, which avoids sign extension. The constant row
  // also carries the +1 of every negated row.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = 32'({~booth_row[i][16], booth_row[i][15:0]}) << (2 * i);
    end
    rows[8] = 32'hAAAB_0000;
    for (int i = 0; i < 8; i++) begin
      rows[8][2*i] = negate[i];
    end
  end

  // Carry-save tree, nine rows to two
  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;

    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [63:0] level1 [3];
  logic [63:0] level2 [2];
  logic [63:0] level3;
  logic [63:0] level4;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[i] = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level2[0] = compress(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
    level2[1] = compress(level1[1][63:32], level1[2][31:0], level1[2][63:32]);
    level3 = compress(level2[0][31:0], level2[0][63:32], level2[1][31:0]);
    level4 = compress(level3[31:0], level3[63:32], level2[1][63:32]);
  end

  // Stage one: low half of the final add
  logic [12:0] low_sum;
  logic [11:0] product_low;
  logic        low_carry;
  logic [19:0] sum_high;
  logic [19:0] carry_high;

  assign low_sum = {1'b0, level4[11:0]} + {1'b0, level4[43:32]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      low_carry <= 1'b0;
      sum_high <= '0;
      carry_high <= '0;
    end else begin
      product_low <= low_sum[11:0];
      low_carry <= low_sum[12];
      sum_high <= level4[31:12];
      carry_high <= level4[63:44];
    end
  end

  // Stage two: high half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {sum_high + carry_high + 20'(low_carry), product_low};
    end
  end

endmodule
