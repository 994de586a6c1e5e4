// One population bin of the lane loop: eight register stages from the input
// register (stage 0) around to itself. Stages 1 to 5 form q = rne(p * rate, 14)
// with radix-4 Booth partial products, a carry-save tree over two stages and a
// carry-select final add; stage 6 splits p into the extending and staying parts,
// and stage 7 adds the advance-shifted neighbours into the bin's next population.
module lane_bin
  import phe_pkg::*;
#(
  parameter logic [15:0] P_INIT = 16'd0
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,

  // slot, lane input
  input  logic        slot_valid,
  input  logic        slot_first,
  input  logic        slot_adv,
  input  logic [1:0]  slot_sel,
  input  logic [3:0]  slot_len,

  // Booth digits {neg, two, one} of the clone stage's well's rates
  input  logic [20:0] code_cf,
  input  logic [20:0] code_ie,

  // neighbours at stage 6: stay of bin k-1, ext of bin k+1
  input  logic [15:0] stay_below,
  input  logic [15:0] ext_above,

  output logic [15:0] stay6,
  output logic [15:0] ext6,
  output logic [3:0]  len6
);

  // clone stage, one copy per bin
  logic       first_c;
  logic [1:0] sel_c;
  logic [3:0] len_c;
  logic       adv_c;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      first_c <= 1'b0;
    end else begin
      first_c <= slot_first;
    end
  end

  // a bubble enters as NONE without advance, so its state recirculates unchanged
  (* keep *)
  always_ff @(posedge gclk) begin
    sel_c <= slot_valid ? slot_sel : SEL_NONE;
    len_c <= slot_len;
    adv_c <= slot_valid & slot_adv;
  end

  // stage 0: input register
  // A NONE bin multiplies by 0, so q = 0 and p - q = p: p need not travel
  // past stage 4.
  logic [15:0] p7;
  logic [15:0] p0;
  logic [1:0]  sel0;
  logic [20:0] code_c;
  logic [6:0]  one0;
  logic [6:0]  two0;
  logic [6:0]  neg0;
  logic [1:0]  top0;
  logic [3:0]  len0;
  logic        adv0;

  // EXT/CF digit select ahead of stage 0; NONE gives digit 0
  // The rate enters stage 0 as registered digit controls, so each register
  // drives one partial-product row (17 to 19 loads) rather than two.
  assign code_c = ({21{sel_c == SEL_EXT}} & code_ie) | ({21{sel_c == SEL_CF}} & code_cf);

  always_ff @(posedge gclk) begin
    p0 <= first_c ? P_INIT : p7;
    sel0 <= sel_c;
    one0 <= code_c[6:0];
    two0 <= code_c[13:7];
    neg0 <= code_c[20:14];
    len0 <= len_c;
    adv0 <= adv_c;
  end

  // kept apart: synthesis would merge the two equal copies
  (* keep *)
  always_ff @(posedge gclk) begin
    top0 <= {2{code_c[20]}};
  end

  // stage 1: radix-4 Booth partial products of p0 and the stage-0 rate digits
  // Rows 0 to 6 use the sign-extension constant; row 7 (digit 0 or +1) is
  // unsigned. Row 8 holds the negate bits, the folded sign constants
  // (2731 << 17, modulo 2^30) and the rounding half 2^13 of rne at 14 bits.
  logic [29:0] pp [9];
  logic [6:0]  neg;

  for (genvar i = 0; i < 7; i++) begin : g_booth
    logic [16:0] mag;
    logic [16:0] row;

    assign neg[i] = neg0[i];
    assign mag = ({17{one0[i]}} & {1'b0, p0}) | ({17{two0[i]}} & {p0, 1'b0});
    assign row = mag ^ {17{neg[i]}};
    assign pp[i] = 30'({~neg[i], row}) << (2 * i);
  end

  // two copies of the top digit, one a byte of row 7, each under 24 loads
  assign pp[7] = {top0[1] ? p0[15:8] : 8'd0, top0[0] ? p0[7:0] : 8'd0, 14'd0};
  assign pp[8] = {1'b0, 12'b101010101011, 3'b000, 1'b1, neg[6], 1'b0, neg[5], 1'b0, neg[4], 1'b0, neg[3], 1'b0, neg[2], 1'b0, neg[1], 1'b0, neg[0]};

  logic [29:0] row1 [9];
  logic [15:0] p1;
  logic [1:0]  sel1;
  logic [3:0]  len1;
  logic        adv1;

  always_ff @(posedge gclk) begin
    row1 <= pp;
    p1 <= p0;
    sel1 <= sel0;
    len1 <= len0;
    adv1 <= adv0;
  end

  // stage 2: carry-save 9 -> 6 -> 4
  logic [29:0] sum2a [3];
  logic [29:0] cy2a [3];
  logic [29:0] sum2b [2];
  logic [29:0] cy2b [2];

  for (genvar j = 0; j < 3; j++) begin : g_csa2a
    assign sum2a[j] = row1[3*j] ^ row1[3*j+1] ^ row1[3*j+2];
    assign cy2a[j] = ((row1[3*j] & row1[3*j+1]) | (row1[3*j] & row1[3*j+2]) | (row1[3*j+1] & row1[3*j+2])) << 1;
  end

  assign sum2b[0] = sum2a[0] ^ cy2a[0] ^ sum2a[1];
  assign cy2b[0] = ((sum2a[0] & cy2a[0]) | (sum2a[0] & sum2a[1]) | (cy2a[0] & sum2a[1])) << 1;
  assign sum2b[1] = cy2a[1] ^ sum2a[2] ^ cy2a[2];
  assign cy2b[1] = ((cy2a[1] & sum2a[2]) | (cy2a[1] & cy2a[2]) | (sum2a[2] & cy2a[2])) << 1;

  logic [29:0] row2 [4];
  logic [15:0] p2;
  logic [1:0]  sel2;
  logic [3:0]  len2;
  logic        adv2;

  always_ff @(posedge gclk) begin
    row2[0] <= sum2b[0];
    row2[1] <= cy2b[0];
    row2[2] <= sum2b[1];
    row2[3] <= cy2b[1];
    p2 <= p1;
    sel2 <= sel1;
    len2 <= len1;
    adv2 <= adv1;
  end

  // stage 3: carry-save 4 -> 3 -> 2
  logic [29:0] sum3a;
  logic [29:0] cy3a;
  logic [29:0] sum3b;
  logic [29:0] cy3b;

  assign sum3a = row2[0] ^ row2[1] ^ row2[2];
  assign cy3a = ((row2[0] & row2[1]) | (row2[0] & row2[2]) | (row2[1] & row2[2])) << 1;
  assign sum3b = sum3a ^ cy3a ^ row2[3];
  assign cy3b = ((sum3a & cy3a) | (sum3a & row2[3]) | (cy3a & row2[3])) << 1;

  logic [29:0] sum3;
  logic [29:0] cy3;
  logic [15:0] p3;
  logic [1:0]  sel3;
  logic [3:0]  len3;
  logic        adv3;

  always_ff @(posedge gclk) begin
    sum3 <= sum3b;
    cy3 <= cy3b;
    p3 <= p2;
    sel3 <= sel2;
    len3 <= len2;
    adv3 <= adv2;
  end

  // stage 4: low-half carry and zero test, both high-half sums
  logic [13:0] low4;
  logic        low4_carry;
  logic [15:0] high4_c0;
  logic [15:0] high4_c1;

  lane_add #(
    .WIDTH(14)
  ) u_add_low (
    .a(sum3[13:0]),
    .b(cy3[13:0]),
    .cin(1'b0),
    .sum(low4),
    .cout(low4_carry)
  );

  lane_add #(
    .WIDTH(16)
  ) u_add_high_c0 (
    .a(sum3[29:14]),
    .b(cy3[29:14]),
    .cin(1'b0),
    .sum(high4_c0),
    .cout()
  );

  lane_add #(
    .WIDTH(16)
  ) u_add_high_c1 (
    .a(sum3[29:14]),
    .b(cy3[29:14]),
    .cin(1'b1),
    .sum(high4_c1),
    .cout()
  );

  logic        carry4;
  logic        tie4;
  logic [15:0] hc0_4;
  logic [15:0] hc1_4;
  logic [15:0] p4;
  logic [1:0]  sel4;
  logic [3:0]  len4;
  logic        adv4;

  always_ff @(posedge gclk) begin
    carry4 <= low4_carry;
    tie4 <= (low4 == 14'd0);
    hc0_4 <= high4_c0;
    hc1_4 <= high4_c1;
    p4 <= p3;
    sel4 <= sel3;
    len4 <= len3;
    adv4 <= adv3;
  end

  // stage 5: carry select, ties to even, p - q
  // The half was added in stage 1, so a zero low half is an exact tie and
  // clearing bit 0 gives the even neighbour.
  logic [15:0] qsel5;
  logic [15:0] q5_next;
  logic [15:0] d5_next;

  assign qsel5 = carry4 ? hc1_4 : hc0_4;
  assign q5_next = {qsel5[15:1], qsel5[0] & ~tie4};

  lane_add #(
    .WIDTH(16)
  ) u_sub (
    .a(p4),
    .b(~q5_next),
    .cin(1'b1),
    .sum(d5_next),
    .cout()
  );

  logic [15:0] q5;
  logic [15:0] d5;
  logic [1:0]  sel5;
  logic [3:0]  len5;
  logic        adv5;

  // q <= p because rate < 1, so p - q needs no saturation
  always_ff @(posedge gclk) begin
    q5 <= q5_next;
    d5 <= d5_next;
    sel5 <= sel4;
    len5 <= len4;
    adv5 <= adv4;
  end

  // stage 6: extending and staying parts
  logic adv6;

  always_ff @(posedge gclk) begin
    case (sel5)
      SEL_EXT: begin
        ext6 <= d5;
        stay6 <= q5;
      end
      SEL_CF: begin
        ext6 <= q5;
        stay6 <= d5;
      end
      default: begin
        ext6 <= 16'd0;
        stay6 <= d5;
      end
    endcase
    len6 <= len5;
    adv6 <= adv5;
  end

  // stage 7: advance shift and in-flow
  // Each new bin takes parts of two distinct old bins and the total starts
  // at 0xFFFF, so the sum fits 16 bits and the saturation is never reached.
  logic [15:0] stay_src;
  logic [15:0] ext_src;
  logic [15:0] p7_next;

  assign stay_src = adv6 ? stay_below : stay6;
  assign ext_src = adv6 ? ext6 : ext_above;

  lane_add #(
    .WIDTH(16)
  ) u_add_flow (
    .a(stay_src),
    .b(ext_src),
    .cin(1'b0),
    .sum(p7_next),
    .cout()
  );

  always_ff @(posedge gclk) begin
    p7 <= p7_next;
  end

endmodule
