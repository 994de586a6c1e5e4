// Squared error, two register stages: sq = rne(a * a, 8) for a 16-bit
// magnitude. The first stage reduces the square's folded rows and the
// rounding half 2^7 to two rows; the second adds the two rows' upper 24 bits.
module lane_square (
  input  logic        gclk,
  input  logic [15:0] a,
  output logic [23:0] sq
);

  // a * a = sum of a[i] 2^(2i) + sum over i < j of a[i] a[j] 2^(i + j + 1):
  // row i is a[i] times 2^(2i) and the bits of a above i from 2^(2i + 2) up
  logic [31:0] row [17];

  for (genvar i = 0; i < 16; i++) begin : g_row
    assign row[i] = a[i] ? ((32'(a >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i))) : 32'd0;
  end

  assign row[16] = 32'd128;

  // 17 -> 12 -> 8 -> 6 -> 4 -> 3 -> 2
  logic [31:0] l1 [12];
  logic [31:0] l2 [8];
  logic [31:0] l3 [6];
  logic [31:0] l4 [4];
  logic [31:0] l5 [3];
  logic [31:0] l6 [2];

  for (genvar j = 0; j < 5; j++) begin : g_l1
    assign l1[2*j] = row[3*j] ^ row[3*j+1] ^ row[3*j+2];
    assign l1[2*j+1] = ((row[3*j] & row[3*j+1]) | (row[3*j] & row[3*j+2]) | (row[3*j+1] & row[3*j+2])) << 1;
  end

  assign l1[10] = row[15];
  assign l1[11] = row[16];

  for (genvar j = 0; j < 4; j++) begin : g_l2
    assign l2[2*j] = l1[3*j] ^ l1[3*j+1] ^ l1[3*j+2];
    assign l2[2*j+1] = ((l1[3*j] & l1[3*j+1]) | (l1[3*j] & l1[3*j+2]) | (l1[3*j+1] & l1[3*j+2])) << 1;
  end

  for (genvar j = 0; j < 2; j++) begin : g_l3
    assign l3[2*j] = l2[3*j] ^ l2[3*j+1] ^ l2[3*j+2];
    assign l3[2*j+1] = ((l2[3*j] & l2[3*j+1]) | (l2[3*j] & l2[3*j+2]) | (l2[3*j+1] & l2[3*j+2])) << 1;
  end

  assign l3[4] = l2[6];
  assign l3[5] = l2[7];

  for (genvar j = 0; j < 2; j++) begin : g_l4
    assign l4[2*j] = l3[3*j] ^ l3[3*j+1] ^ l3[3*j+2];
    assign l4[2*j+1] = ((l3[3*j] & l3[3*j+1]) | (l3[3*j] & l3[3*j+2]) | (l3[3*j+1] & l3[3*j+2])) << 1;
  end

  assign l5[0] = l4[0] ^ l4[1] ^ l4[2];
  assign l5[1] = ((l4[0] & l4[1]) | (l4[0] & l4[2]) | (l4[1] & l4[2])) << 1;
  assign l5[2] = l4[3];

  assign l6[0] = l5[0] ^ l5[1] ^ l5[2];
  assign l6[1] = ((l5[0] & l5[1]) | (l5[0] & l5[2]) | (l5[1] & l5[2])) << 1;

  // The two rows' low 8 bits, which the rounding drops, never carry into
  // bit 8 (every 16-bit a was tried against this tree), so they are not
  // registered: synthesis removes a register that holds a constant.
  logic [31:8] rows_sum;
  logic [31:8] rows_carry;

  always_ff @(posedge gclk) begin
    rows_sum <= l6[0][31:8];
    rows_carry <= l6[1][31:8];
  end

  // a * a + 128 < 2^32 for every 16-bit a
  // A square is never 128 modulo 256, so the rounding has no tie to resolve.
  logic [23:0] high;

  lane_add #(
    .WIDTH(24)
  ) u_add (
    .a(rows_sum),
    .b(rows_carry),
    .cin(1'b0),
    .sum(high),
    .cout()
  );

  always_ff @(posedge gclk) begin
    sq <= high;
  end

endmodule
