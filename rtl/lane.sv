// Candidate lane: simulates one rate pair's signal for eight interleaved wells
// and accumulates each well's squared error. The six bins' populations circulate
// in an eight-stage loop (one well per stage), fed by a per-bin clone of the slot
// and the slot well's rate pair from an eight-entry table. The signal sum, error,
// square and SSE run forward from loop stage 7; the SSE sits in its own
// eight-deep ring. Latency from a slot at the lane input: sig 11, sse 15,
// mark_back 10 cycles.
module lane
  import phe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                pass_active,

  // slot bundle
  input  logic                slot_valid,
  input  logic                slot_first,
  input  logic                slot_last,
  input  logic [2:0]          slot_well,
  input  logic [5:0]          slot_flow,
  // measured signal of the slot at the error stage, 11 cycles after the slot
  // stood at the lane input, from bcast's delay line that serves every lane
  input  logic [SIG_W-1:0]    err_meas,
  input  logic [2*BINS-1:0]   slot_sel,
  input  logic [4*BINS-1:0]   slot_len,
  input  logic                slot_adv,
  input  logic                slot_mark,

  // rate table write
  input  logic                rate_we,
  input  logic [2:0]          rate_well,
  input  logic [RATE_W-1:0]   rate_cf,
  input  logic [RATE_W-1:0]   rate_ie,

  output logic                sse_valid,
  output logic [2:0]          sse_well,
  output logic [SSE_W-1:0]    sse,
  output logic                sig_valid,
  output logic [2:0]          sig_well,
  output logic [5:0]          sig_flow,
  output logic [SIG_W-1:0]    sig,
  output logic                busy,
  output logic                mark_back
);

  localparam int SIG_LATENCY = 11;
  localparam int SSE_LATENCY = 15;

  // Stage index i of the sideband and slot fields holds a slot i + 1 cycles
  // after it stood at the lane input: 0 clone, 1 to 8 loop stages 0 to 7,
  // 9 signal terms, 10 signal sum, 11 error, 12 and 13 square, SSE ring
  // register after 13.
  localparam int SQ_IDX = 13;

  // datapath clock gate
  logic gclk;
  logic gate_en;

  assign gate_en = rst | pass_active | slot_valid | rate_we | busy;

  clk_gate u_gate (
    .clk(clk),
    .en(gate_en),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // control sideband
  logic [SQ_IDX:0] valid_q;
  // Stage 0 of the first flag is bin 0's clone register: a lane register of
  // the same bit is merged into a bin's by synthesis (sign-off rtl, run 6).
  logic [SQ_IDX:1] first_q;
  logic [BINS-1:0] bin_first;
  logic [SQ_IDX:0] last_q;
  logic [8:0]      mark_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
      mark_q <= '0;
      mark_back <= 1'b0;
      sse_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[SQ_IDX-1:0], slot_valid};
      first_q <= {first_q[SQ_IDX-1:1], bin_first[0]};
      last_q <= {last_q[SQ_IDX-1:0], slot_last};
      mark_q <= {mark_q[7:0], slot_mark};
      mark_back <= mark_q[8];
      sse_valid <= valid_q[SQ_IDX] & last_q[SQ_IDX];
    end
  end

  assign busy = |valid_q;
  assign sig_valid = valid_q[10];

  // slot fields travelling with the data
  logic [2:0]       well_q [SQ_IDX+1];
  logic [5:0]       flow_q [11];

  always_ff @(posedge gclk) begin
    well_q[0] <= slot_well;
    flow_q[0] <= slot_flow;
    for (int i = 1; i <= SQ_IDX; i++) begin
      well_q[i] <= well_q[i-1];
    end
    for (int i = 1; i < 11; i++) begin
      flow_q[i] <= flow_q[i-1];
    end
  end

  assign sig_well = well_q[10];
  assign sig_flow = flow_q[10];

  // rate table, written between passes; the read selects by one-hot
  // copies of the clone stage's well
  logic [RATE_W-1:0] cf_table [WELLS];
  logic [RATE_W-1:0] ie_table [WELLS];
  logic [RATE_W-1:0] rd_cf;
  logic [RATE_W-1:0] rd_ie;

  always_ff @(posedge gclk) begin
    if (rate_we) begin
      cf_table[rate_well] <= rate_cf;
      ie_table[rate_well] <= rate_ie;
    end
  end

  // one copy of the well per table and 7-bit field, kept apart so each
  // drives 7 loads
  for (genvar f = 0; f < 2; f++) begin : g_read
    logic [WELLS-1:0] cf_well_hot;
    logic [WELLS-1:0] ie_well_hot;
    logic [6:0]       cf_field;
    logic [6:0]       ie_field;

    (* keep *)
    always_ff @(posedge gclk) begin
      cf_well_hot <= WELLS'(1) << slot_well;
      ie_well_hot <= WELLS'(1) << slot_well;
    end

    always_comb begin
      cf_field = '0;
      ie_field = '0;
      for (int w = 0; w < WELLS; w++) begin
        cf_field = cf_field | ({7{cf_well_hot[w]}} & cf_table[w][7*f +: 7]);
        ie_field = ie_field | ({7{ie_well_hot[w]}} & ie_table[w][7*f +: 7]);
      end
    end

    assign rd_cf[7*f +: 7] = cf_field;
    assign rd_ie[7*f +: 7] = ie_field;
  end

  // population bins
  // Bin k's signal term is its stage-7 extending part, which is its own after
  // an advance and bin k+1's without one. Without an advance bin 0 is NONE
  // (bcast), so its extending part is 0 and no term is lost; bin 5 then holds
  // 0, and its own length stands in for the missing bin 6.
  logic [15:0] stay_part [BINS];
  logic [15:0] ext_part [BINS];
  logic [19:0] prod [BINS];

  for (genvar k = 0; k < BINS; k++) begin : g_bin
    logic [15:0] stay_below;
    logic [15:0] ext_above;
    logic [3:0]  len_above;

    if (k == 0) begin : g_low
      assign stay_below = 16'd0;
    end else begin : g_mid_low
      assign stay_below = stay_part[k-1];
    end

    if (k == BINS - 1) begin : g_high
      assign ext_above = 16'd0;
      assign len_above = slot_len[4*k +: 4];
    end else begin : g_mid_high
      assign ext_above = ext_part[k+1];
      assign len_above = slot_len[4*(k+1) +: 4];
    end

    lane_bin #(
      .P_INIT(k == 0 ? 16'hFFFF : 16'h0000)
    ) u_bin (
      .clk(clk),
      .gclk(gclk),
      .rst(rst),
      .slot_valid(slot_valid),
      .slot_first(slot_first),
      .slot_adv(slot_adv),
      .slot_sel(slot_sel[2*k +: 2]),
      .slot_len(slot_len[4*k +: 4]),
      .slot_len_above(len_above),
      .rate_cf(rd_cf),
      .rate_ie(rd_ie),
      .stay_below(stay_below),
      .ext_above(ext_above),
      .stay_part(stay_part[k]),
      .ext_part(ext_part[k]),
      .first_clone(bin_first[k]),
      .prod(prod[k])
    );
  end

  // signal: the six terms and the rounding half 2^3
  // Each stage holds one 16x4 product or the six-term sum, not both: a
  // pair of products and their add missed setup by 136 ps after placement.
  // six terms and the half to two by carry-save, then one prefix add
  logic [22:0] csa_in [BINS + 1];
  logic [22:0] lvl1_s [2];
  logic [22:0] lvl1_c [2];
  logic [22:0] lvl2_s;
  logic [22:0] lvl2_c;
  logic [22:0] lvl3_s;
  logic [22:0] lvl3_c;
  logic [22:0] total_next;
  logic [22:0] total;

  always_comb begin
    for (int k = 0; k < BINS; k++) begin
      csa_in[k] = 23'(prod[k]);
    end
    csa_in[BINS] = 23'd8;
    for (int g = 0; g < 2; g++) begin
      lvl1_s[g] = csa_in[3*g] ^ csa_in[3*g+1] ^ csa_in[3*g+2];
      lvl1_c[g] = ((csa_in[3*g] & csa_in[3*g+1]) | (csa_in[3*g] & csa_in[3*g+2]) | (csa_in[3*g+1] & csa_in[3*g+2])) << 1;
    end
    lvl2_s = lvl1_s[0] ^ lvl1_c[0] ^ lvl1_s[1];
    lvl2_c = ((lvl1_s[0] & lvl1_c[0]) | (lvl1_s[0] & lvl1_s[1]) | (lvl1_c[0] & lvl1_s[1])) << 1;
    lvl3_s = lvl2_s ^ lvl2_c ^ lvl1_c[1];
    lvl3_c = ((lvl2_s & lvl2_c) | (lvl2_s & lvl1_c[1]) | (lvl2_c & lvl1_c[1])) << 1;
  end

  // the half rides in csa_in[6]; fold it in with a fourth level
  logic [22:0] lvl4_s;
  logic [22:0] lvl4_c;

  assign lvl4_s = lvl3_s ^ lvl3_c ^ csa_in[BINS];
  assign lvl4_c = ((lvl3_s & lvl3_c) | (lvl3_s & csa_in[BINS]) | (lvl3_c & csa_in[BINS])) << 1;

  lane_add #(
    .WIDTH(23)
  ) u_total_add (
    .a(lvl4_s),
    .b(lvl4_c),
    .cin(1'b0),
    .sum(total_next),
    .cout()
  );

  always_ff @(posedge gclk) begin
    total <= total_next;
  end

  // s = sat(rne(total, 4)), error magnitude |m - s|
  // The signal leaves unregistered from the sum register, so it keeps its
  // latency of 11 while the error takes the next stage.
  logic [18:0] rounded;
  logic [14:0] sig_next;
  logic [16:0] err_pos;
  logic [15:0] err_neg;
  logic [15:0] err_mag;

  assign rounded = {total[22:5], total[4] & (total[3:0] != 4'd0)};
  assign sig_next = (rounded[18:15] != 4'd0) ? 15'h7FFF : rounded[14:0];
  assign err_pos = {err_meas[15], err_meas} - {2'b00, sig_next};
  assign err_neg = {1'b0, sig_next} - err_meas;
  assign sig = {1'b0, sig_next};

  always_ff @(posedge gclk) begin
    err_mag <= err_pos[16] ? err_neg : err_pos[15:0];
  end

  // square
  logic [23:0] sq;

  lane_square u_square (
    .gclk(gclk),
    .a(err_mag),
    .sq(sq)
  );

  // SSE ring, one entry per well
  // 64 flows of at most rne(65535^2, 8) stay below 2^30, so the 32-bit
  // saturation is never reached and the ring holds 30 bits. The ring's
  // input register is the SSE output: it holds the new sum in the cycle
  // that sse_valid marks.
  logic [WELLS-1:0][29:0] sse_ring;
  logic [29:0] sse_sum;
  logic [29:0] acc;

  lane_add #(
    .WIDTH(30)
  ) u_add_sse (
    .a(sse_ring[WELLS-1]),
    .b(30'(sq)),
    .cin(1'b0),
    .sum(sse_sum),
    .cout()
  );

  assign acc = first_q[SQ_IDX] ? 30'(sq) : sse_sum;

  always_ff @(posedge gclk) begin
    sse_ring[0] <= valid_q[SQ_IDX] ? acc : sse_ring[WELLS-1];
    for (int i = 1; i < WELLS; i++) begin
      sse_ring[i] <= sse_ring[i-1];
    end
    sse_well <= well_q[SQ_IDX];
  end

  assign sse = {2'b00, sse_ring[0]};

endmodule
