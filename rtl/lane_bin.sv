// One population bin of the lane loop: eight register stages from the input
// register (stage 0) around to itself. Stages 1 to 6 form q = rne(p * rate, 14)
// by radix-4 Booth accumulation, least significant digit first, into one
// 17-bit accumulator h that drops its settled low bits into a zero flag.
// Stage 7 forms q and p - q from h and the top rate bit, picks the extending
// and staying parts and shifts them by the advance, and stage 0 adds them.
// Each stage holds one carry-propagate add of 16 to 21 bits, so the eight
// stages' delays match.
module lane_bin
  import phe_pkg::*;
#(
  parameter logic [15:0] P_INIT = 16'd0
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,

  // slot, lane input, and the length of bin k+1
  input  logic        slot_valid,
  input  logic        slot_first,
  input  logic        slot_adv,
  input  logic [1:0]  slot_sel,
  input  logic [3:0]  slot_len,
  input  logic [3:0]  slot_len_above,

  // rates of the clone stage's well
  input  logic [13:0] rate_cf,
  input  logic [13:0] rate_ie,

  // neighbours in stage 7: staying part of bin k-1, extending part of bin k+1
  input  logic [15:0] stay_below,
  input  logic [15:0] ext_above,

  output logic [15:0] stay_part,
  output logic [15:0] ext_part,

  // clone-stage first flag, for the lane's sideband
  output logic        first_clone,

  // extending part after the shift times its length, for the signal sum
  output logic [19:0] prod
);

  // clone stage, one copy per bin
  logic       first_c;
  logic [1:0] sel_c;
  logic [3:0] len_c;
  logic [3:0] len_above_c;
  logic       adv_c;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      first_c <= 1'b0;
    end else begin
      first_c <= slot_first;
    end
  end

  assign first_clone = first_c;

  // a bubble enters as NONE without advance, so its state recirculates unchanged
  (* keep *)
  always_ff @(posedge gclk) begin
    sel_c <= slot_valid ? slot_sel : SEL_NONE;
    len_c <= slot_len;
    len_above_c <= slot_len_above;
    adv_c <= slot_valid & slot_adv;
  end

  // stage 0: input register
  // A NONE bin takes rate 0, so q = 0 and p - q = p, as for CF: only EXT,
  // which swaps the two parts, travels on. Stage 7 holds this bin's own
  // extending part after an advance and bin k+1's without one, and the
  // length travels with it for the signal term.
  // Digits 0 and 1 enter as decoded selects, each driving one row of stage 1
  // (17 to 21 loads); the rate bits from 3 up enter as they are.
  logic [15:0] stay_src7;
  logic [15:0] ext_src7;
  logic [15:0] p_next;
  logic [13:0] rate_c;
  logic [15:0] p0;
  logic [13:3] rate0;
  logic        one_lo0;
  logic        two_lo0;
  logic        neg_lo0;
  logic        one_hi0;
  logic        two_hi0;
  logic        neg_hi0;
  logic        ext_sel0;
  logic [3:0]  len0;
  logic        adv0;

  lane_add #(
    .WIDTH(16)
  ) u_add_flow (
    .a(stay_src7),
    .b(ext_src7),
    .cin(1'b0),
    .sum(p_next),
    .cout()
  );

  assign rate_c = ({14{sel_c == SEL_EXT}} & rate_ie) | ({14{sel_c == SEL_CF}} & rate_cf);

  always_ff @(posedge gclk) begin
    p0 <= first_c ? P_INIT : p_next;
    rate0 <= rate_c[13:3];
    one_lo0 <= rate_c[0];
    two_lo0 <= rate_c[1] & ~rate_c[0];
    neg_lo0 <= rate_c[1];
    one_hi0 <= rate_c[2] ^ rate_c[1];
    two_hi0 <= (rate_c[3] & ~rate_c[2] & ~rate_c[1]) | (~rate_c[3] & rate_c[2] & rate_c[1]);
    neg_hi0 <= booth_neg(rate_c[3:1]);
    ext_sel0 <= sel_c == SEL_EXT;
    len0 <= adv_c ? len_c : len_above_c;
    adv0 <= adv_c;
  end

  // radix-4 Booth digit of bits {b[2i+1], b[2i], b[2i-1]}: the magnitude
  // row (0, p or 2p)
  function automatic logic [16:0] booth_mag(input logic [2:0] bits, input logic [15:0] p);
    logic one;
    logic two;

    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    booth_mag = ({17{one}} & {1'b0, p}) | ({17{two}} & {p, 1'b0});
  endfunction

  // Digit -0 (bits 111) is taken as +0, so every sign that enters an add
  // as its carry in is a gate output: a register bit on a carry-in port
  // takes the port's name in the netlist.
  function automatic logic booth_neg(input logic [2:0] bits);
    booth_neg = bits[2] & ~(bits[1] & bits[0]);
  endfunction

  // stage 1: digits 0 and 1 and the rounding half 2^13 of rne at 14 bits
  // t1 = 2^13 + (d0 + 4 d1) p lies within +-2^20; its low 4 bits are settled.
  // A negative row is the inverted magnitude plus 1: digit 0's 1 rides in
  // bit 0 of the constant row, digit 1's 4 in its bit 2. Each row's sign
  // extension is its inverted sign bit and a constant (-2^17 and -2^19,
  // folded into the constant row), so each sign drives 19 loads.
  logic [16:0] mag_lo1;
  logic [16:0] mag_hi1;
  logic [20:0] row_lo1;
  logic [20:0] row_hi1;
  logic [20:0] row_half1;
  logic [20:0] sum1;
  logic [20:0] cy1;
  logic [20:0] t1;

  assign mag_lo1 = ({17{one_lo0}} & {1'b0, p0}) | ({17{two_lo0}} & {p0, 1'b0});
  assign mag_hi1 = ({17{one_hi0}} & {1'b0, p0}) | ({17{two_hi0}} & {p0, 1'b0});

  assign row_lo1 = {3'd0, ~neg_lo0, mag_lo1 ^ {17{neg_lo0}}};
  assign row_hi1 = {1'b0, ~neg_hi0, mag_hi1 ^ {17{neg_hi0}}, 2'b00};
  assign row_half1 = {1'b1, 1'b0, 2'b11, 3'd0, 1'b1, 10'd0, neg_hi0, 1'b0, neg_lo0};
  assign sum1 = row_lo1 ^ row_hi1 ^ row_half1;
  assign cy1 = ((row_lo1 & row_hi1) | (row_lo1 & row_half1) | (row_hi1 & row_half1)) << 1;

  lane_add #(
    .WIDTH(21)
  ) u_add1 (
    .a(sum1),
    .b(cy1),
    .cin(1'b0),
    .sum(t1),
    .cout()
  );

  logic [16:0] h1;
  logic        zero1;
  logic [15:0] p1;
  logic [13:3] rate1;
  logic        ext_sel1;
  logic [3:0]  len1;
  logic        adv1;

  always_ff @(posedge gclk) begin
    h1 <= t1[20:4];
    zero1 <= t1[3:0] == 4'd0;
    p1 <= p0;
    rate1 <= rate0[13:3];
    ext_sel1 <= ext_sel0;
    len1 <= len0;
    adv1 <= adv0;
  end

  // stages 2 to 6: one digit each, h in units of 2^(2k + 2) after stage k
  // h stays within -2^15 to 2^15 + 2^9 and h + d p within +-2^18.
  logic [16:0] h2;
  logic        zero2;
  logic [15:0] p2;
  logic [13:5] rate2;
  logic        ext_sel2;
  logic [3:0]  len2;
  logic        adv2;

  logic [16:0] h2_next;
  logic        zero2_next;

  logic [16:0] mag2_next;
  logic        neg2_next;
  logic [18:0] t2;

  assign mag2_next = booth_mag(rate1[5:3], p1);
  assign neg2_next = booth_neg(rate1[5:3]);

  lane_add #(
    .WIDTH(19)
  ) u_add2 (
    .a({{2{h1[16]}}, h1}),
    .b({{2{neg2_next}}, mag2_next ^ {17{neg2_next}}}),
    .cin(neg2_next),
    .sum(t2),
    .cout()
  );

  assign h2_next = t2[18:2];
  assign zero2_next = zero1 & (t2[1:0] == 2'd0);

  always_ff @(posedge gclk) begin
    h2 <= h2_next;
    zero2 <= zero2_next;
    p2 <= p1;
    rate2 <= rate1[13:5];
    ext_sel2 <= ext_sel1;
    len2 <= len1;
    adv2 <= adv1;
  end

  logic [16:0] h3;
  logic        zero3;
  logic [15:0] p3;
  logic [13:7] rate3;
  logic        ext_sel3;
  logic [3:0]  len3;
  logic        adv3;

  logic [16:0] h3_next;
  logic        zero3_next;

  logic [16:0] mag3_next;
  logic        neg3_next;
  logic [18:0] t3;

  assign mag3_next = booth_mag(rate2[7:5], p2);
  assign neg3_next = booth_neg(rate2[7:5]);

  lane_add #(
    .WIDTH(19)
  ) u_add3 (
    .a({{2{h2[16]}}, h2}),
    .b({{2{neg3_next}}, mag3_next ^ {17{neg3_next}}}),
    .cin(neg3_next),
    .sum(t3),
    .cout()
  );

  assign h3_next = t3[18:2];
  assign zero3_next = zero2 & (t3[1:0] == 2'd0);

  always_ff @(posedge gclk) begin
    h3 <= h3_next;
    zero3 <= zero3_next;
    p3 <= p2;
    rate3 <= rate2[13:7];
    ext_sel3 <= ext_sel2;
    len3 <= len2;
    adv3 <= adv2;
  end

  logic [16:0] h4;
  logic        zero4;
  logic [15:0] p4;
  logic [13:9] rate4;
  logic        ext_sel4;
  logic [3:0]  len4;
  logic        adv4;

  logic [16:0] h4_next;
  logic        zero4_next;

  logic [16:0] mag4_next;
  logic        neg4_next;
  logic [18:0] t4;

  assign mag4_next = booth_mag(rate3[9:7], p3);
  assign neg4_next = booth_neg(rate3[9:7]);

  lane_add #(
    .WIDTH(19)
  ) u_add4 (
    .a({{2{h3[16]}}, h3}),
    .b({{2{neg4_next}}, mag4_next ^ {17{neg4_next}}}),
    .cin(neg4_next),
    .sum(t4),
    .cout()
  );

  assign h4_next = t4[18:2];
  assign zero4_next = zero3 & (t4[1:0] == 2'd0);

  always_ff @(posedge gclk) begin
    h4 <= h4_next;
    zero4 <= zero4_next;
    p4 <= p3;
    rate4 <= rate3[13:9];
    ext_sel4 <= ext_sel3;
    len4 <= len3;
    adv4 <= adv3;
  end

  logic [16:0] h5;
  logic        zero5;
  logic [15:0] p5;
  logic [13:11] rate5;
  logic        ext_sel5;
  logic [3:0]  len5;
  logic        adv5;

  logic [16:0] h5_next;
  logic        zero5_next;

  logic [16:0] mag5_next;
  logic        neg5_next;
  logic [18:0] t5;

  assign mag5_next = booth_mag(rate4[11:9], p4);
  assign neg5_next = booth_neg(rate4[11:9]);

  lane_add #(
    .WIDTH(19)
  ) u_add5 (
    .a({{2{h4[16]}}, h4}),
    .b({{2{neg5_next}}, mag5_next ^ {17{neg5_next}}}),
    .cin(neg5_next),
    .sum(t5),
    .cout()
  );

  assign h5_next = t5[18:2];
  assign zero5_next = zero4 & (t5[1:0] == 2'd0);

  always_ff @(posedge gclk) begin
    h5 <= h5_next;
    zero5 <= zero5_next;
    p5 <= p4;
    rate5 <= rate4[13:11];
    ext_sel5 <= ext_sel4;
    len5 <= len4;
    adv5 <= adv4;
  end

  // After digit 6, h = floor((2^13 + p (rate - 2^14 rate[13])) / 2^14) and
  // the zero flag marks an exact tie. Stage 7 keeps h modulo 2^16, since q and p - q
  // both lie in 0 to 65535.
  logic [15:0] h6;
  logic        zero6;
  logic [15:0] p6;
  logic        top6;
  logic        top_n6;
  logic        ext_sel6;
  logic [3:0]  len6;
  logic        adv6;

  logic [16:0] h6_next;
  logic        zero6_next;

  logic [16:0] mag6_next;
  logic        neg6_next;
  logic [18:0] t6;

  assign mag6_next = booth_mag(rate5[13:11], p5);
  assign neg6_next = booth_neg(rate5[13:11]);

  lane_add #(
    .WIDTH(19)
  ) u_add6 (
    .a({{2{h5[16]}}, h5}),
    .b({{2{neg6_next}}, mag6_next ^ {17{neg6_next}}}),
    .cin(neg6_next),
    .sum(t6),
    .cout()
  );

  assign h6_next = t6[18:2];
  assign zero6_next = zero5 & (t6[1:0] == 2'd0);

  always_ff @(posedge gclk) begin
    h6 <= h6_next[15:0];
    zero6 <= zero6_next;
    p6 <= p5;
    top6 <= rate5[13];
    top_n6 <= ~rate5[13];
    ext_sel6 <= ext_sel5;
    len6 <= len5;
    adv6 <= adv5;
  end

  // stage 7: q = h + rate[13] p, bit 0 cleared on a tie (ties to even), and
  // p - q = (p or 0) - h + tie, both as one 16-bit add
  // Clearing bit 0 takes 1 from an odd q; p - q gains that 1 in bit 0 of an
  // operand that is free there: ~h when h is odd, the zero top operand else.
  // Rate bit 13 has two registers, one a side of the two adds.
  logic [15:0] q_top7;
  logic [15:0] q7;
  logic [15:0] d_a7;
  logic [15:0] d_b7;
  logic [15:0] d7;
  logic        tie_odd7;

  lane_add #(
    .WIDTH(16)
  ) u_add_q (
    .a(h6),
    .b({16{top6}} & p6),
    .cin(1'b0),
    .sum(q_top7),
    .cout()
  );

  assign q7 = {q_top7[15:1], q_top7[0] & ~zero6};
  assign tie_odd7 = zero6 & (h6[0] ^ p6[0]);
  assign d_a7 = {{15{top_n6}} & p6[15:1], top_n6 ? p6[0] : tie_odd7};
  assign d_b7 = {~h6[15:1], ~h6[0] | (zero6 & top_n6)};

  lane_add #(
    .WIDTH(16)
  ) u_sub_d (
    .a(d_a7),
    .b(d_b7),
    .cin(1'b1),
    .sum(d7),
    .cout()
  );

  // q <= p because rate < 1, so p - q needs no saturation
  assign ext_part = ext_sel6 ? d7 : q7;
  assign stay_part = ext_sel6 ? q7 : d7;

  // Each new bin takes parts of two distinct old bins and the total starts
  // at 0xFFFF, so the sum in stage 0 fits 16 bits and the saturation is
  // never reached.
  logic [3:0] len7;

  always_ff @(posedge gclk) begin
    stay_src7 <= adv6 ? stay_below : stay_part;
    ext_src7 <= adv6 ? ext_part : ext_above;
    len7 <= len6;
  end

  // signal term, outside the loop
  always_ff @(posedge gclk) begin
    prod <= 20'(ext_src7) * 20'(len7);
  end

endmodule
