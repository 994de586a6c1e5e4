// Key normalizer. Each well's beats 0 and 1 are held in a key buffer while the
// key sums, the two means (sequential multiply by R[n]), the gain and its
// reciprocal (sequential restoring divide) are formed; the stream is held
// meanwhile. All 64 flows are then scaled one sample a cycle through a
// eight-stage pipeline into NSM and the trial caller. Groups of up to eight
// wells alternate between the two NSM banks; a group enters a bank only when
// the bank is free, and the bank then takes the committed configuration.
module key_norm
  import phe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // beats from ws_if
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_user,
  // configuration
  input  cfg_t         committed,
  output cfg_t [1:0]   bank_cfg,
  // bank hand-off
  input  logic         bank_release,
  input  logic         release_bank,
  output logic         group_ready,
  output logic         group_bank,
  output logic [7:0]   group_mask,
  // NSM write
  output logic         nsm_we,
  output logic         nsm_bank,
  output logic [6:0]   nsm_addr,
  output logic [63:0]  nsm_wdata,
  output logic [63:0]  nsm_wmask,
  // normalized stream
  output logic         norm_valid,
  output logic         norm_bank,
  output logic [2:0]   norm_well,
  output logic [5:0]   norm_flow,
  output logic [15:0]  norm_m,
  // well info
  output logic         info_valid,
  output logic         info_bank,
  output logic [2:0]   info_well,
  output logic [15:0]  info_offset,
  output logic [15:0]  info_gain,
  output logic [3:0]   info_status
);

  typedef enum logic [3:0] {
    S_BEAT0,
    S_BEAT1,
    S_SUM,
    S_MUL,
    S_GAIN,
    S_EXP,
    S_DIV,
    S_SCALE,
    S_DRAIN
  } state_t;

  // control state
  state_t     state;
  logic [5:0] cnt;
  logic       mul_sel;
  logic [2:0] slot;
  logic       bank;
  logic [1:0] bank_busy;
  logic       run_end;
  logic [5:0] out_flow;
  logic [7:0] pipe_v;

  // datapath state
  logic [15:0][15:0] key_buf;
  logic [19:0]       sum0;
  logic [19:0]       sum1;
  logic [3:0]        n1;
  logic [38:0]       prod;
  logic [15:0]       mean0;
  logic [15:0]       mean1;
  logic [15:0]       gain;
  logic              clamp;
  logic [3:0]        lsh;
  logic [15:0]       rem;
  logic [15:0]       recip;
  logic [15:0]       x1;
  logic              key0_1;
  logic              key1_1;
  logic [15:0]       d2;
  logic [15:0]       d3;
  logic [16:1]       t3;
  logic [17:0]       d3_x;
  logic [17:0]       t3_x;
  logic [3:0][19:0]  pp4;
  logic [23:0]       pp_lo5;
  logic [23:0]       pp_hi5;
  logic [31:0]       p6;
  logic [27:0]       q7;
  logic              ru7;
  logic [15:0]       m8;

  // combinational
  logic [4:0]  key_len;
  logic [15:0] key_calls;
  logic        take;
  logic        group_start;
  logic        avail;
  logic        issue;
  logic        pipe_busy;
  logic        group_end;
  logic        drain_done;
  logic        gate_en;
  logic        gclk;
  logic [1:0]  key_en;
  logic [1:0]  key_gclk;
  logic [1:0]  cfg_en;
  logic [1:0]  cfg_gclk;
  logic        norm_en;
  logic        norm_gclk;
  logic [15:0] sample;
  logic        in_key;
  logic        call;
  logic [19:0] x1_ext;
  logic [3:0]  n0;
  logic [19:0] mcand;
  logic [21:0] acc_hi;
  logic [22:0] round_hi;
  logic [15:0] mean_new;
  logic [16:0] gain_raw;
  logic [16:0] div_trial;
  logic [16:0] div_diff;
  logic [16:0] diff;
  logic [46:0] scaled;
  logic [27:0] m_round;
  logic [7:0][17:0] rows;

  assign key_len = bank_cfg[bank].key_len;
  assign key_calls = bank_cfg[bank].key_calls;
  assign avail = (cnt[5:4] == 2'd0) | beat_valid;
  assign issue = (state == S_SCALE) & avail;
  assign pipe_busy = |pipe_v;
  assign group_end = run_end | (slot == 3'd7);
  assign drain_done = (state == S_DRAIN) & ~pipe_busy;

  // stream handshake
  always_comb begin
    case (state)
      S_BEAT0: beat_ready = (slot != 3'd0) | ~bank_busy[bank];
      S_BEAT1: beat_ready = 1'b1;
      S_SCALE: beat_ready = beat_valid & (cnt[5:4] != 2'd0) & (cnt[2:0] == 3'd7);
      default: beat_ready = 1'b0;
    endcase
  end

  assign take = beat_valid & beat_ready;
  assign group_start = (state == S_BEAT0) & take & (slot == 3'd0);

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_BEAT0;
      cnt <= 6'd0;
      mul_sel <= 1'b0;
      slot <= 3'd0;
      bank <= 1'b0;
      bank_busy <= 2'b00;
      run_end <= 1'b0;
      out_flow <= 6'd0;
      pipe_v <= 8'd0;
    end else begin
      pipe_v <= {pipe_v[6:0], issue};
      if (pipe_v[7]) begin
        out_flow <= out_flow + 6'd1;
      end
      if (take & beat_user) begin
        run_end <= 1'b1;
      end

      // bank ownership
      for (int b = 0; b < 2; b++) begin
        if (group_start & (bank == b[0])) begin
          bank_busy[b] <= 1'b1;
        end else if (bank_release & (release_bank == b[0])) begin
          bank_busy[b] <= 1'b0;
        end
      end

      case (state)
        S_BEAT0: begin
          if (take) begin
            state <= S_BEAT1;
          end
        end
        S_BEAT1: begin
          if (take) begin
            state <= S_SUM;
            cnt <= 6'd0;
          end
        end
        S_SUM: begin
          cnt <= cnt + 6'd1;
          if (cnt == 6'd16) begin
            state <= S_MUL;
            cnt <= 6'd0;
            mul_sel <= 1'b0;
          end
        end
        S_MUL: begin
          cnt <= cnt + 6'd1;
          if (cnt == 6'd19) begin
            cnt <= 6'd0;
            mul_sel <= 1'b1;
            if (mul_sel) begin
              state <= S_GAIN;
            end
          end
        end
        S_GAIN: begin
          state <= S_EXP;
        end
        S_EXP: begin
          state <= S_DIV;
          cnt <= 6'd0;
        end
        S_DIV: begin
          cnt <= cnt + 6'd1;
          if (cnt == 6'd16) begin
            state <= S_SCALE;
            cnt <= 6'd0;
          end
        end
        S_SCALE: begin
          if (issue) begin
            cnt <= cnt + 6'd1;
            if (cnt == 6'd63) begin
              state <= S_DRAIN;
            end
          end
        end
        S_DRAIN: begin
          if (~pipe_busy) begin
            state <= S_BEAT0;
            run_end <= 1'b0;
            if (group_end) begin
              slot <= 3'd0;
              bank <= ~bank;
            end else begin
              slot <= slot + 3'd1;
            end
          end
        end
        default: begin
          state <= S_BEAT0;
        end
      endcase
    end
  end

  // datapath clock gates: arithmetic, each key beat, each bank set, the
  // normalizing group's set
  assign gate_en = rst | ((state != S_BEAT0) & (state != S_BEAT1));
  assign key_en[0] = rst | ((state == S_BEAT0) & take);
  assign key_en[1] = rst | ((state == S_BEAT1) & take);
  assign cfg_en[0] = rst | (group_start & ~bank);
  assign cfg_en[1] = rst | (group_start & bank);
  assign norm_en = rst | group_start;

  clk_gate u_gate (
    .clk(clk),
    .en(gate_en),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  clk_gate u_norm_gate (
    .clk(clk),
    .en(norm_en),
    .scan_en(scan_en),
    .gclk(norm_gclk)
  );

  // The key calls and the IE estimate are read only for the bank that is
  // being normalized (here and in the trial caller's initial calls), and one
  // group is normalized at a time, so one copy serves both banks. The bank
  // sets hold what the fit reads: key length, bounds and flow order.
  logic [15:0] norm_key_calls;
  logic [13:0] norm_ie_est;

  always_ff @(posedge norm_gclk) begin
    norm_key_calls <= committed.key_calls;
    norm_ie_est <= committed.ie_est;
  end

  for (genvar i = 0; i < 2; i++) begin : g_gate
    clk_gate u_key_gate (
      .clk(clk),
      .en(key_en[i]),
      .scan_en(scan_en),
      .gclk(key_gclk[i])
    );

    clk_gate u_cfg_gate (
      .clk(clk),
      .en(cfg_en[i]),
      .scan_en(scan_en),
      .gclk(cfg_gclk[i])
    );

    logic [127:0] beat_q;
    cfg_t         cfg_q;

    always_ff @(posedge key_gclk[i]) begin
      beat_q <= beat_data;
    end

    always_ff @(posedge cfg_gclk[i]) begin
      cfg_q.key_len <= committed.key_len;
      cfg_q.cf_lo <= committed.cf_lo;
      cfg_q.cf_hi <= committed.cf_hi;
      cfg_q.ie_lo <= committed.ie_lo;
      cfg_q.ie_hi <= committed.ie_hi;
      cfg_q.cf_est <= committed.cf_est;
      cfg_q.flow_order <= committed.flow_order;
    end

    assign cfg_q.key_calls = norm_key_calls;
    assign cfg_q.ie_est = norm_ie_est;
    assign key_buf[8 * i +: 8] = beat_q;
    assign bank_cfg[i] = cfg_q;
  end

  // sample select: key buffer for flows 0 to 15, else the held beat
  always_comb begin
    if (cnt[5:4] == 2'd0) begin
      sample = key_buf[cnt[3:0]];
    end else begin
      sample = beat_data[16 * cnt[2:0] +: 16];
    end
  end

  // sample register; the key sums run one cycle behind the sample select
  assign in_key = {1'b0, cnt[4:0]} < {1'b0, key_len};
  assign call = key_calls[cnt[3:0]];
  assign x1_ext = {{4{x1[15]}}, x1};

  always_ff @(posedge gclk) begin
    x1 <= sample;
    key0_1 <= in_key & ~call;
    key1_1 <= in_key & call;
  end

  // key sums
  always_ff @(posedge gclk) begin
    if (state == S_SUM) begin
      if (cnt == 6'd1) begin
        sum0 <= key0_1 ? x1_ext : 20'd0;
        sum1 <= key1_1 ? x1_ext : 20'd0;
        n1 <= {3'd0, key1_1};
      end else if (cnt != 6'd0) begin
        if (key0_1) begin
          sum0 <= sum0 + x1_ext;
        end
        if (key1_1) begin
          sum1 <= sum1 + x1_ext;
          n1 <= n1 + 4'd1;
        end
      end
    end
  end

  // means: sum * R[n] by shift and add in 17 steps, rne at 16 bits in the
  // product's upper part, then saturation
  assign n0 = 4'(key_len - {1'b0, n1});
  assign mcand = mul_sel ? sum1 : sum0;
  assign acc_hi = prod[38:17] + (prod[0] ? {{2{mcand[19]}}, mcand} : 22'd0);
  assign round_hi = prod[38:16] + {22'd0, prod[15] & ((|prod[14:0]) | prod[16])};
  assign mean_new = sat16_23(prod[38:16]);

  always_ff @(posedge gclk) begin
    if (state == S_MUL) begin
      if (cnt == 6'd0) begin
        prod <= {22'd0, key_recip(mul_sel ? n1 : n0)};
      end else if (cnt < 6'd18) begin
        prod <= {acc_hi[21], acc_hi, prod[16:1]};
      end else if (cnt == 6'd18) begin
        prod[38:16] <= round_hi;
      end else if (mul_sel) begin
        mean1 <= mean_new;
      end else begin
        mean0 <= mean_new;
      end
    end
  end

  // gain with its floor of 1, then its leading zeros
  assign gain_raw = {mean1[15], mean1} - {mean0[15], mean0};

  always_ff @(posedge gclk) begin
    if (state == S_GAIN) begin
      clamp <= gain_raw[16] | (gain_raw == 17'd0);
      if (gain_raw[16] | (gain_raw == 17'd0)) begin
        gain <= 16'd1;
      end else begin
        gain <= gain_raw[15:0];
      end
    end
    if (state == S_EXP) begin
      lsh <= lead_zeros(gain);
    end
  end

  // recip = floor((2^(15+e) - 1) / gain), restoring, 16 steps
  assign div_trial = {rem, 1'b1};
  assign div_diff = div_trial - {1'b0, gain};

  always_ff @(posedge gclk) begin
    if (state == S_DIV) begin
      if (cnt == 6'd0) begin
        rem <= 16'h7FFF >> lsh;
      end else if (div_diff[16]) begin
        rem <= div_trial[15:0];
        recip <= {recip[14:0], 1'b0};
      end else begin
        rem <= div_diff[15:0];
        recip <= {recip[14:0], 1'b1};
      end
    end
  end

  // scale pipeline: sample, offset, triple, four partial products from
  // radix-4 rows, two sums, shift, round
  assign diff = {x1[15], x1} - {mean0[15], mean0};
  assign scaled = {{15{p6[31]}}, p6} << lsh;
  assign m_round = q7 + {27'd0, ru7};

  always_ff @(posedge gclk) begin
    d2 <= sat16_17(diff);
  end

  // The triple 3 * d2 needs 18 bits. Its bit 0 is d2[0] and its bit 17 is
  // the sign of d2, so only bits 16 to 1 are registered; the sign extension
  // and those two bits come from d3. Registers of the same bits are merged by
  // synthesis and left the RTL with free copies (sign-off rtl, run 6).
  logic [17:0] t3_sum;

  assign t3_sum = {{2{d2[15]}}, d2} + {d2[15], d2, 1'b0};

  always_ff @(posedge gclk) begin
    d3 <= d2;
    t3 <= t3_sum[16:1];
  end

  assign d3_x = {{2{d3[15]}}, d3};
  assign t3_x = {d3[15], t3, d3[0]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rows[j] = row_mult(recip[2 * j +: 2], d3_x, t3_x);
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      pp4[k] <= {{2{rows[2 * k][17]}}, rows[2 * k]} + {rows[2 * k + 1], 2'd0};
    end
  end

  always_ff @(posedge gclk) begin
    pp_lo5 <= {{4{pp4[0][19]}}, pp4[0]} + {pp4[1], 4'd0};
    pp_hi5 <= {{4{pp4[2][19]}}, pp4[2]} + {pp4[3], 4'd0};
  end

  always_ff @(posedge gclk) begin
    p6 <= {{8{pp_lo5[23]}}, pp_lo5} + {pp_hi5, 8'd0};
  end

  always_ff @(posedge gclk) begin
    q7 <= scaled[46:19];
    ru7 <= scaled[18] & ((|scaled[17:0]) | scaled[19]);
  end

  always_ff @(posedge gclk) begin
    m8 <= sat16_28(m_round);
  end

  // outputs
  assign nsm_we = pipe_v[7];
  assign nsm_bank = bank;
  assign nsm_addr = {out_flow, slot[2]};
  assign nsm_wdata = {4{m8}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      nsm_wmask[16 * i +: 16] = {16{slot[1:0] == i[1:0]}};
    end
  end

  assign norm_valid = pipe_v[7];
  assign norm_bank = bank;
  assign norm_well = slot;
  assign norm_flow = out_flow;
  assign norm_m = m8;

  assign info_valid = (state == S_EXP);
  assign info_bank = bank;
  assign info_well = slot;
  assign info_offset = mean0;
  assign info_gain = gain;
  assign info_status = {3'd0, clamp};

  assign group_ready = drain_done & group_end;
  assign group_bank = bank;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      group_mask[i] = (i[2:0] <= slot);
    end
  end

  // d3 times a 2-bit digit of recip, 18 bits signed
  function automatic logic [17:0] row_mult(input logic [1:0] digit, input logic [17:0] single,
                                           input logic [17:0] triple);
    case (digit)
      2'd0: row_mult = 18'd0;
      2'd1: row_mult = single;
      2'd2: row_mult = {single[16:0], 1'b0};
      default: row_mult = triple;
    endcase
  endfunction

  function automatic logic [15:0] sat16_23(input logic [22:0] x);
    if (x[22] & ~(&x[21:15])) begin
      sat16_23 = 16'h8000;
    end else if (~x[22] & (|x[21:15])) begin
      sat16_23 = 16'h7FFF;
    end else begin
      sat16_23 = x[15:0];
    end
  endfunction

  function automatic logic [15:0] sat16_17(input logic [16:0] x);
    if (x[16] != x[15]) begin
      sat16_17 = x[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      sat16_17 = x[15:0];
    end
  endfunction

  function automatic logic [15:0] sat16_28(input logic [27:0] x);
    if (x[27] & ~(&x[26:15])) begin
      sat16_28 = 16'h8000;
    end else if (~x[27] & (|x[26:15])) begin
      sat16_28 = 16'h7FFF;
    end else begin
      sat16_28 = x[15:0];
    end
  endfunction

  // 16 minus the bit length of a nonzero value
  function automatic logic [3:0] lead_zeros(input logic [15:0] x);
    lead_zeros = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (x[i]) begin
        lead_zeros = 4'(15 - i);
      end
    end
  endfunction

endmodule
