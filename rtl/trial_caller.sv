// Trial calls into TCM: initial calls from the normalized stream, and the
// recall sweep after the replay pass. The initial call scales each sample by
// the IE estimate in a four-stage pipeline (the 16x21 product is cut into
// three 16x7 partial products) and writes one 4-bit field with a mask; key
// flows take their known calls. The recall walks the bank's 32 TCM words,
// re-calls the word's 16 (flow, well) fields from RSM, NSM and TCM one a
// cycle (key flows keep their calls), and writes the whole word once. Initial-call writes own the TCM
// write port; a finished recall word waits in a pending register for a free
// cycle, and the recall does not issue a word's last field while the
// previous word still waits.
module trial_caller
  import phe_pkg::*;
#(
  parameter int LANES = 4,
  parameter int RD_LAT = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  cfg_t [1:0]              bank_cfg,

  // normalized stream
  input  logic                    norm_valid,
  input  logic                    norm_bank,
  input  logic [2:0]              norm_well,
  input  logic [5:0]              norm_flow,
  input  logic [15:0]             norm_m,

  // TCM write
  output logic                    tcm_we,
  output logic [5:0]              tcm_waddr,
  output logic [63:0]             tcm_wdata,
  output logic [63:0]             tcm_wmask,

  // recall
  input  logic                    recall_start,
  input  logic                    recall_bank,
  input  logic [7:0][2:0]         recall_lane,
  output logic                    recall_busy,
  output logic                    recall_done,

  // reads during the recall
  output logic [1:0]              nsm_re,
  output logic [6:0]              nsm_raddr,
  input  logic [1:0][63:0]        nsm_rdata,
  output logic                    tcm_re,
  output logic [5:0]              tcm_raddr,
  input  logic [63:0]             tcm_rdata,
  output logic [1:0]              rsm_re,
  output logic [7:0]              rsm_addr,
  input  logic [1:0][63:0]        rsm_rdata
);

  localparam int W = (LANES <= 4) ? 16 : 64 / LANES;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  // initial call, stage 1: flow factor 2^15 + (f + 2) * ie_est, that is 1 + (f / 2 + 1) * IE
  logic        s1_valid;
  logic        s1_bank;
  logic [2:0]  s1_well;
  logic [15:0] s1_m;
  logic [20:0] s1_factor;
  logic        s1_key;
  logic        s1_key_call;
  cfg_t        norm_cfg;

  assign norm_cfg = bank_cfg[norm_bank];

  // The selected bank's IE estimate, registered one cycle ahead on the free clock. key_norm writes a
  // bank's set only at its group's start, at least 20 cycles before the group's first normalized sample,
  // and changes norm_bank only with its pipeline empty, so with norm_valid high ie_sel equals
  // bank_cfg[norm_bank].ie_est (assertion below). Run 7's routed layout missed setup at SS by 12.7 ps on
  // bank_cfg -> s1_factor, with the select, the product and the add in one cycle after a gated launch.
  logic [13:0] ie_sel;

  always_ff @(posedge clk) begin
    ie_sel <= norm_cfg.ie_est;
  end

  a_ie_sel: assert property (@(posedge clk) disable iff (rst) norm_valid |-> ie_sel == norm_cfg.ie_est);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= norm_valid;
    end
  end

  // A well's 64 samples share bank and slot, and the next well's first sample
  // follows more than 80 cycles after the last (key sums, means, divide), so
  // the sample's bank and slot held from its norm_valid serve all four stages.
  always_ff @(posedge clk) begin
    if (norm_valid) begin
      s1_bank <= norm_bank;
      s1_well <= norm_well;
    end
  end

  always_ff @(posedge clk) begin
    s1_m <= norm_m;
    s1_key <= {1'b0, norm_flow} < {2'b00, norm_cfg.key_len};
    s1_key_call <= norm_cfg.key_calls[norm_flow[3:0]];
    s1_factor <= 21'd32768 + ({1'b0, norm_flow} + 7'd2) * ie_sel;
  end

  // stage 2: three partial products
  logic              s2_valid;
  logic              s2_key;
  logic              s2_key_call;
  logic signed [23:0] s2_pp0;
  logic signed [23:0] s2_pp1;
  logic signed [23:0] s2_pp2;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_key <= s1_key;
    s2_key_call <= s1_key_call;
    s2_pp0 <= $signed(s1_m) * $signed({1'b0, s1_factor[6:0]});
    s2_pp1 <= $signed(s1_m) * $signed({1'b0, s1_factor[13:7]});
    s2_pp2 <= $signed(s1_m) * $signed({1'b0, s1_factor[20:14]});
  end

  // stage 3: product sum
  logic              s3_valid;
  logic              s3_key;
  logic              s3_key_call;
  logic signed [36:0] s3_prod;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_key <= s2_key;
    s3_key_call <= s2_key_call;
    s3_prod <= 37'(s2_pp0) + (37'(s2_pp1) <<< 7) + (37'(s2_pp2) <<< 14);
  end

  // a sample in flight keeps its well's bank and slot
  a_held: assert property (@(posedge clk) disable iff (rst)
    norm_valid && (s1_valid || s2_valid || s3_valid) |-> (norm_bank == s1_bank) && (norm_well == s1_well));

  // stage 4: round at 27 bits, saturate to a call; key flows take the known call
  logic signed [9:0]  s3_quot;
  logic               s3_up;
  logic signed [11:0] s3_round;
  logic [3:0]         s3_call;
  logic               init_we;
  logic [5:0]         init_addr;
  logic [3:0]         init_field;
  logic [3:0]         init_call;

  assign s3_quot = s3_prod[36:27];
  assign s3_up = s3_prod[26] && ((s3_prod[25:0] != '0) || s3_prod[27]);
  assign s3_round = 12'(s3_quot) + 12'(s3_up);

  always_comb begin
    if (s3_key) begin
      s3_call = {3'b000, s3_key_call};
    end else if (s3_round < 0) begin
      s3_call = 4'd0;
    end else if (s3_round > 12'sd15) begin
      s3_call = 4'd15;
    end else begin
      s3_call = s3_round[3:0];
    end
  end

  // key_norm numbers its samples' flows by their count since reset, modulo
  // 64; the same count of stage 3's samples is the flow of the write
  logic [5:0] s3_flow;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_we <= 1'b0;
      s3_flow <= '0;
    end else begin
      init_we <= s3_valid;
      if (s3_valid) begin
        s3_flow <= s3_flow + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    init_addr <= {s1_bank, s3_flow[5:1]};
    init_field <= {s3_flow[0], s1_well};
    init_call <= s3_call;
  end

  // recall sweep: item index {word, flow[0], well}
  logic        rc_active;
  logic        rc_issuing;
  logic        rc_bank;
  logic [7:0][LANE_W-1:0] rc_lane;
  logic [8:0]  rc_idx;
  logic [5:0]  rc_flow;
  logic [2:0]  rc_well;
  logic        rc_issue;
  logic        pend_valid;
  logic [4:0]  pend_word;
  logic [63:0] pend_data;

  assign rc_flow = {rc_idx[8:4], rc_idx[3]};
  assign rc_well = rc_idx[2:0];
  assign rc_issue = rc_issuing && !((rc_idx[3:0] == 4'hF) && pend_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_active <= 1'b0;
      rc_issuing <= 1'b0;
      rc_idx <= '0;
    end else if (recall_start) begin
      rc_active <= 1'b1;
      rc_issuing <= 1'b1;
      rc_idx <= '0;
    end else begin
      if (rc_issue) begin
        rc_idx <= rc_idx + 9'd1;
        if (rc_idx == 9'd511) begin
          rc_issuing <= 1'b0;
        end
      end
      if (recall_done) begin
        rc_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (recall_start) begin
      rc_bank <= recall_bank;
      for (int w = 0; w < 8; w++) begin
        rc_lane[w] <= recall_lane[w][LANE_W-1:0];
      end
    end
  end

  // read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      nsm_re <= '0;
      tcm_re <= 1'b0;
      rsm_re <= '0;
    end else begin
      nsm_re[0] <= rc_issue && !rc_bank;
      nsm_re[1] <= rc_issue && rc_bank;
      tcm_re <= rc_issue;
      rsm_re[0] <= rc_issue && !rc_flow[5];
      rsm_re[1] <= rc_issue && rc_flow[5];
    end
  end

  // The TCM and RSM addresses share nsm_raddr's bits (rc_flow and rc_well[2]):
  // one register each bit. Equal registers are merged by synthesis and left
  // the RTL with free copies (sign-off rtl, run 6).
  logic       tcm_bank;
  logic [1:0] rsm_well_lo;

  always_ff @(posedge clk) begin
    nsm_raddr <= {rc_flow, rc_well[2]};
    tcm_bank <= rc_bank;
    rsm_well_lo <= rc_well[1:0];
  end

  assign tcm_raddr = {tcm_bank, nsm_raddr[6:2]};
  assign rsm_addr = {nsm_raddr[5:0], rsm_well_lo};

  // Request tags until the read data returns. Items are issued in index
  // order from 0 and every request returns, so the item of a return is the
  // count of returns since recall_start.
  logic [RD_LAT-1:0]       tag_valid;
  logic [8:0]              rd_idx;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= RD_LAT'({tag_valid, tcm_re});
    end
  end

  always_ff @(posedge clk) begin
    if (rst || recall_start) begin
      rd_idx <= '0;
    end else if (tag_valid[RD_LAT-1]) begin
      rd_idx <= rd_idx + 9'd1;
    end
  end

  // select the winner's signal, the measurement and the old call
  logic        x_valid;
  logic [8:0]  x_idx;
  logic [W-1:0] x_sig;
  logic [15:0] x_meas;
  logic [3:0]  x_call;
  logic [63:0] rd_rsm;

  assign rd_rsm = rsm_rdata[rd_idx[8]];

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= tag_valid[RD_LAT-1];
    end
  end

  always_ff @(posedge clk) begin
    x_idx <= rd_idx;
    x_sig <= rd_rsm[W * rc_lane[rd_idx[2:0]] +: W];
    x_meas <= nsm_rdata[rc_bank][{rd_idx[1:0], 4'b0000} +: 16];
    x_call <= tcm_rdata[{rd_idx[3:0], 2'b00} +: 4];
  end

  // new call c1 = sat(c0 + rne(m - s, 12), 0, 15); key flows keep their call
  logic [15:0]        x_sig_wide;
  logic signed [16:0] x_diff;
  logic signed [4:0]  x_quot;
  logic               x_up;
  logic signed [6:0]  x_sum;
  logic [3:0]         x_new;
  logic               x_key;

  assign x_key = {x_idx[8:4], x_idx[3]} < {1'b0, bank_cfg[rc_bank].key_len};

  assign x_sig_wide = 16'(x_sig) << (16 - W);
  assign x_diff = $signed({x_meas[15], x_meas}) - $signed({1'b0, x_sig_wide});
  assign x_quot = x_diff[16:12];
  assign x_up = x_diff[11] && ((x_diff[10:0] != '0) || x_diff[12]);
  assign x_sum = $signed({3'b000, x_call}) + 7'(x_quot) + 7'(x_up);

  always_comb begin
    if (x_key) begin
      x_new = x_call;
    end else if (x_sum < 0) begin
      x_new = 4'd0;
    end else if (x_sum > 7'sd15) begin
      x_new = 4'd15;
    end else begin
      x_new = x_sum[3:0];
    end
  end

  // word assembly and pending write
  logic [59:0] asm_data;

  always_ff @(posedge clk) begin
    // one constant field a branch: synthesis mapped the variable-offset
    // write of this register wrongly (the word lost its fields)
    for (int field = 0; field < 15; field++) begin
      if (x_valid && (x_idx[3:0] == 4'(field))) begin
        asm_data[4*field +: 4] <= x_new;
      end
    end
    if (x_valid && (x_idx[3:0] == 4'hF)) begin
      pend_data <= {x_new, asm_data};
      pend_word <= x_idx[8:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else if (x_valid && (x_idx[3:0] == 4'hF)) begin
      pend_valid <= 1'b1;
    end else if (!init_we) begin
      pend_valid <= 1'b0;
    end
  end

  // TCM write port: initial calls first
  assign tcm_we = init_we || pend_valid;
  assign tcm_waddr = init_we ? init_addr : {rc_bank, pend_word};
  assign tcm_wdata = init_we ? (64'(init_call) << {init_field, 2'b00}) : pend_data;
  assign tcm_wmask = init_we ? (64'hF << {init_field, 2'b00}) : '1;

  // recall end: all words issued, read and written
  assign recall_busy = rc_active;
  assign recall_done = rc_active && !rc_issuing && !(|nsm_re) && !(|tag_valid) && !x_valid && !pend_valid;

endmodule
