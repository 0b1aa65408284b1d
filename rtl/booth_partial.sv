// First stage of a pipelined signed multiplier: a x b in carry-save form.
// b is taken in five radix-4 Booth padded, so five partial products and one
// constant row go through a 3:2 compressor tree, and the caller registers the
// two rows and adds them in the next cycle. Their sum modulo 2^(WIDTH+10) is
// the product.
module booth_partial #(
  parameter int WIDTH = 12
) (
  input  logic signed [WIDTH-1:0]  a,
  input  logic signed [9:0]        b,
  output logic [WIDTH+9:0]         sum,
  output logic [WIDTH+9:0]         carry
);

  localparam int PRODUCT_W = WIDTH + 10;
  localparam int PART_W = WIDTH + 2;

  logic [10:0]           padded;
  logic [PRODUCT_W-1:0]  row [6];
  logic [PRODUCT_W-1:0]  sum_a;
  logic [PRODUCT_W-1:0]  carry_a;
  logic [PRODUCT_W-1:0]  sum_b;
  logic [PRODUCT_W-1:0]  carry_b;
  logic [PRODUCT_W-1:0]  sum_c;
  logic [PRODUCT_W-1:0]  carry_c;
  logic [4:0]            negative;

  function automatic logic [PRODUCT_W-1:0] offset_row();
    logic [PRODUCT_W-1:0] total;
    total = '0;
    for (int j = 0; j < 5; j++) begin
      total = total - (PRODUCT_W'(1) << (PART_W - 1 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_W-1:0] OFFSET = offset_row();

  assign padded = {b, 1'b0};

  // partial products
  // Each row keeps PART_W bits with its sign bit inverted, which stands for
  // its sign extension less 2^(PART_W-1), and the offset row puts those
  // constants back. A negated row needs +1, which rides in the free low bits
  // of the next row, or in the offset row for the last one.
  for (genvar j = 0; j < 5; j++) begin : g_part
    logic              one;
    logic              two;
    logic [PART_W-1:0] size;
    logic [PART_W-1:0] part;

    assign one = padded[2*j+1] ^ padded[2*j];
    assign two = (padded[2*j+2] & ~padded[2*j+1] & ~padded[2*j]) | (~padded[2*j+2] & padded[2*j+1] & padded[2*j]);
    assign negative[j] = padded[2*j+2];
    assign size = one ? PART_W'(a) : (two ? PART_W'(a) << 1 : '0);
    assign part = negative[j] ? ~size : size;

    if (j == 0) begin : g_first
      assign row[j] = PRODUCT_W'({~part[PART_W-1], part[PART_W-2:0]});
    end else begin : g_next
      assign row[j] = (PRODUCT_W'({~part[PART_W-1], part[PART_W-2:0]}) << (2 * j)) | (PRODUCT_W'(negative[j-1]) << (2 * j - 2));
    end
  end

  assign row[5] = OFFSET | (PRODUCT_W'(negative[4]) << 8);

  // compressor tree
  assign sum_a = row[0] ^ row[1] ^ row[2];
  assign carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum_b = row[3] ^ row[4] ^ row[5];
  assign carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
  assign sum = sum_c ^ carry_c ^ carry_b;
  assign carry = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

endmodule
