// Fit sequencer for one group at a time, in arrival order. Each well keeps a
// grid centre; a grid point is sat(centre + (i - 1) * step, lo, hi) on each
// axis, and level 0 uses the centre lo + step0, which gives lo + i * step0.
// Before each pass a sweep over the eight wells writes every lane's rate pair
// through a three-stage point pipeline; the same pipeline moves each centre
// to the winning point between levels. After level 2 the replay pass writes
// the lanes' signals into RSM, the trial caller recalls, level 3 runs, and the
// level-3 best of every unmasked well goes to the result formatter.
module grid_ctrl
  import phe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  cfg_t [1:0]              bank_cfg,

  // groups
  input  logic                    group_ready,
  input  logic                    group_bank,
  input  logic [7:0]              group_mask,
  output logic                    bank_release,
  output logic                    release_bank,

  // broadcast
  output logic                    pass_start,
  output logic                    pass_bank,
  input  logic                    pass_done,

  // lanes
  output logic                    pass_active,
  output logic                    rate_we,
  output logic [2:0]              rate_well,
  output logic [LANES-1:0][13:0]  rate_cf,
  output logic [LANES-1:0][13:0]  rate_ie,
  input  logic [LANES-1:0]        lane_busy,
  input  logic                    sse_valid,
  input  logic                    sig_valid,
  input  logic [LANES-1:0][15:0]  sig,
  input  logic                    slot_mark,
  input  logic                    mark_back,

  // argmin
  output logic                    level_start,
  output logic [4:0]              pass_base,
  output logic [LANES-1:0]        lane_ok,
  output logic                    record,
  input  logic [7:0][3:0]         best_k,
  input  logic [7:0][31:0]        best_sse,
  input  logic                    argmin_busy,

  // replay signals into RSM
  output logic [1:0]              rsm_we,
  output logic [7:0]              rsm_waddr,
  output logic [63:0]             rsm_wdata,

  // recall
  output logic                    recall_start,
  output logic                    recall_bank,
  output logic [7:0][2:0]         recall_lane,
  input  logic                    recall_done,

  // results
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic                    res_bank,
  output logic [2:0]              res_well,
  output logic [13:0]             res_cf,
  output logic [13:0]             res_ie,
  output logic [31:0]             res_sse,

  // status
  output logic [31:0]             groups_done,
  output logic [7:0]              loop_latency,
  output logic                    busy
);

  localparam int PASSES = (16 + LANES - 1) / LANES;
  localparam int W = (LANES <= 4) ? 16 : 64 / LANES;
  localparam int SHIFT = 16 - W;
  localparam logic [15:0] SIG_MAX = 16'((1 << (W - 1)) - 1);

  // The count is 0 in the cycle after slot_mark stood at lane 0's input. The
  // lane's clone register delays the marker's entry into loop stage 0 by one
  // cycle, and mark_back rises in the cycle it is back in stage 0, so the
  // round trip is the count less 1.
  localparam logic [7:0] MARK_ADJUST = 8'd1;

  typedef enum logic [3:0] {
    S_IDLE,
    S_DIV,
    S_RATES,
    S_PASS,
    S_DRAIN,
    S_RECALL,
    S_CENTER,
    S_RESULT,
    S_RELEASE
  } state_t;

  state_t state;

  // Arrival queue of one entry. A group starts only in a free bank, and a
  // bank is freed in the cycle before the waiting group is popped, so a third
  // group is never ready while one waits: group_ready never meets a full
  // entry that is not being popped.
  logic       q_valid;
  logic       q_bank;
  logic [7:0] q_mask;
  logic       pop;

  assign pop = (state == S_IDLE) && q_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
    end else if (group_ready) begin
      q_valid <= 1'b1;
    end else if (pop) begin
      q_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_ready) begin
      q_bank <= group_bank;
      q_mask <= group_mask;
    end
  end

  a_queue: assert property (@(posedge clk) disable iff (rst) group_ready |-> !q_valid || pop);

  // group context
  logic        bank;
  logic [7:0]  mask;
  logic [1:0]  level;
  logic [2:0]  pass_q;
  logic        replay;
  logic [13:0] cf_lo;
  logic [13:0] cf_hi;
  logic [13:0] ie_lo;
  logic [13:0] ie_hi;

  assign cf_lo = bank_cfg[bank].cf_lo;
  assign cf_hi = bank_cfg[bank].cf_hi;
  assign ie_lo = bank_cfg[bank].ie_lo;
  assign ie_hi = bank_cfg[bank].ie_hi;

  always_ff @(posedge clk) begin
    if (pop) begin
      bank <= q_bank;
      mask <= q_mask;
    end
  end

  // step0 = floor((hi - lo) / 3), one quotient bit a cycle. No sweep runs
  // from the group's pop to div_last, so the step registers hold the
  // dividend and the quotient bits meanwhile.
  logic [3:0]  div_cnt;
  logic [13:0] step_cf;
  logic [13:0] step_ie;
  logic [13:0] div_cf;
  logic [13:0] div_ie;
  logic [1:0]  rem_cf;
  logic [1:0]  rem_ie;
  logic [2:0]  part_cf;
  logic [2:0]  part_ie;
  logic [13:0] step0_cf;
  logic [13:0] step0_ie;
  logic        div_last;
  cfg_t        head_cfg;

  assign head_cfg = bank_cfg[q_bank];
  assign div_cf = step_cf;
  assign div_ie = step_ie;
  assign part_cf = {rem_cf, div_cf[13]};
  assign part_ie = {rem_ie, div_ie[13]};
  assign step0_cf = {div_cf[12:0], part_cf >= 3'd3};
  assign step0_ie = {div_ie[12:0], part_ie >= 3'd3};
  assign div_last = (state == S_DIV) && (div_cnt == 4'd13);

  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      div_cnt <= '0;
      rem_cf <= '0;
      rem_ie <= '0;
    end else if (state == S_DIV) begin
      div_cnt <= div_cnt + 4'd1;
      rem_cf <= (part_cf >= 3'd3) ? 2'(part_cf - 3'd3) : part_cf[1:0];
      rem_ie <= (part_ie >= 3'd3) ? 2'(part_ie - 3'd3) : part_ie[1:0];
    end
  end

  // point sweep over the eight wells
  logic       sw_run;
  logic       sw_center;
  logic [2:0] sw_well;
  logic       sw_start;
  logic       sw_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_run <= 1'b0;
      sw_well <= '0;
    end else if (sw_start) begin
      sw_run <= 1'b1;
      sw_well <= '0;
    end else if (sw_run) begin
      sw_well <= sw_well + 3'd1;
      if (sw_well == 3'd7) begin
        sw_run <= 1'b0;
      end
    end
  end

  // per-well centres
  logic [7:0][13:0] center_cf;
  logic [7:0][13:0] center_ie;

  // stage 0: centres and lane points of the well
  logic                   p0_valid;
  logic                   p0_center;
  logic [2:0]             p0_well;
  logic [13:0]            p0_cf;
  logic [13:0]            p0_ie;
  logic [LANES-1:0][4:0]  p0_k;
  logic [4:0]             sw_base;
  logic [3:0]             sw_best;

  assign sw_best = best_k[sw_well];
  assign sw_base = replay ? 5'(sw_best - sw_best % LANES) : pass_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= sw_run;
    end
  end

  always_ff @(posedge clk) begin
    p0_center <= sw_center;
    p0_well <= sw_well;
    p0_cf <= center_cf[sw_well];
    p0_ie <= center_ie[sw_well];
    for (int l = 0; l < LANES; l++) begin
      p0_k[l] <= sw_base + 5'(l);
    end
    if (sw_center) begin
      p0_k[0] <= {1'b0, sw_best};
    end
  end

  // stage 1: centre plus offset, (i - 1) * step for i = 0 to 3
  logic                          p1_valid;
  logic                          p1_center;
  logic [2:0]                    p1_well;
  logic [LANES-1:0]              p1_idle;
  logic [LANES-1:0][15:0]        p1_cf;
  logic [LANES-1:0][15:0]        p1_ie;

  function automatic logic [15:0] grid_sum(input logic [13:0] center, input logic [13:0] step, input logic [1:0] i);
    logic [15:0] offset;
    case (i)
      2'd0: offset = -{2'b00, step};
      2'd1: offset = 16'd0;
      2'd2: offset = {2'b00, step};
      default: offset = {1'b0, step, 1'b0};
    endcase
    grid_sum = {2'b00, center} + offset;
  endfunction

  function automatic logic [13:0] clamp(input logic [15:0] sum, input logic [13:0] lo, input logic [13:0] hi);
    if ($signed(sum) < $signed({2'b00, lo})) begin
      clamp = lo;
    end else if ($signed(sum) > $signed({2'b00, hi})) begin
      clamp = hi;
    end else begin
      clamp = sum[13:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_center <= p0_center;
    p1_well <= p0_well;
    for (int l = 0; l < LANES; l++) begin
      p1_idle[l] <= p0_k[l][4];
      p1_cf[l] <= grid_sum(p0_cf, step_cf, p0_k[l][3:2]);
      p1_ie[l] <= grid_sum(p0_ie, step_ie, p0_k[l][1:0]);
    end
  end

  // stage 2: clamp to the bounds, idle lanes get rates 0
  logic p2_valid;
  logic p2_center;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_center <= p1_center;
    rate_well <= p1_well;
    for (int l = 0; l < LANES; l++) begin
      rate_cf[l] <= p1_idle[l] ? 14'd0 : clamp(p1_cf[l], cf_lo, cf_hi);
      rate_ie[l] <= p1_idle[l] ? 14'd0 : clamp(p1_ie[l], ie_lo, ie_hi);
    end
  end

  assign rate_we = p2_valid && !p2_center;
  assign sw_done = p2_valid && (rate_well == 3'd7);

  // centre update: the level-0 centre lo + step0, later the level's winner
  always_ff @(posedge clk) begin
    if (div_last) begin
      for (int w = 0; w < 8; w++) begin
        center_cf[w] <= cf_lo + step0_cf;
        center_ie[w] <= ie_lo + step0_ie;
      end
    end else if (p2_valid && p2_center) begin
      center_cf[rate_well] <= rate_cf[0];
      center_ie[rate_well] <= rate_ie[0];
    end
  end

  // steps: the divider's dividend and quotient until div_last, then the
  // level's step
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      step_cf <= head_cfg.cf_hi - head_cfg.cf_lo;
      step_ie <= head_cfg.ie_hi - head_cfg.ie_lo;
    end else if (state == S_DIV) begin
      step_cf <= step0_cf;
      step_ie <= step0_ie;
    end else if ((state == S_CENTER) && sw_done && !level[1]) begin
      step_cf <= (step_cf[13:1] == '0) ? 14'd1 : {1'b0, step_cf[13:1]};
      step_ie <= (step_ie[13:1] == '0) ? 14'd1 : {1'b0, step_ie[13:1]};
    end
  end

  // pass end: every well's SSE counted and the lanes, argmin and RSM write idle
  logic [3:0] sse_count;
  logic       drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      sse_count <= '0;
    end else if (pass_start) begin
      sse_count <= '0;
    end else if (sse_valid) begin
      sse_count <= sse_count + 4'd1;
    end
  end

  assign drained = sse_count[3] && !argmin_busy && !(|lane_busy) && !(|rsm_we);

  // sequencer
  logic       last_pass;
  logic [3:0] res_idx;
  logic       res_done;
  logic       res_free;

  assign last_pass = pass_q == 3'(PASSES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      level <= '0;
      pass_q <= '0;
      replay <= 1'b0;
      sw_center <= 1'b0;
      pass_active <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (q_valid) begin
            state <= S_DIV;
          end
        end
        S_DIV: begin
          if (div_last) begin
            level <= 2'd0;
            pass_q <= '0;
            replay <= 1'b0;
            sw_center <= 1'b0;
            pass_active <= 1'b1;
            state <= S_RATES;
          end
        end
        S_RATES: begin
          if (sw_done) begin
            state <= S_PASS;
          end
        end
        S_PASS: begin
          if (pass_done) begin
            pass_active <= 1'b0;
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (drained) begin
            if (replay) begin
              state <= S_RECALL;
            end else if (!last_pass) begin
              pass_q <= pass_q + 3'd1;
              pass_active <= 1'b1;
              state <= S_RATES;
            end else if (level == 2'd2) begin
              replay <= 1'b1;
              pass_active <= 1'b1;
              state <= S_RATES;
            end else begin
              sw_center <= 1'b1;
              state <= S_CENTER;
            end
          end
        end
        S_RECALL: begin
          if (recall_done) begin
            replay <= 1'b0;
            sw_center <= 1'b1;
            state <= S_CENTER;
          end
        end
        S_CENTER: begin
          if (sw_done) begin
            sw_center <= 1'b0;
            if (level == 2'd3) begin
              state <= S_RESULT;
            end else begin
              level <= level + 2'd1;
              pass_q <= '0;
              pass_active <= 1'b1;
              state <= S_RATES;
            end
          end
        end
        S_RESULT: begin
          if (res_done) begin
            state <= S_RELEASE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // sweep starts: rate writes before each pass, centre moves after a level
  logic next_level;

  assign next_level = (state == S_CENTER) && sw_done && (level != 2'd3);
  assign sw_start = div_last || ((state == S_DRAIN) && drained && !replay) || ((state == S_RECALL) && recall_done) || next_level;

  assign pass_start = (state == S_RATES) && sw_done;
  assign pass_bank = bank;
  assign level_start = div_last || next_level;
  assign pass_base = 5'(pass_q * LANES);
  assign record = !replay;

  for (genvar l = 0; l < LANES; l++) begin : gen_ok
    assign lane_ok[l] = (pass_base + 5'(l)) < 5'd16;
  end

  for (genvar w = 0; w < 8; w++) begin : gen_recall_lane
    assign recall_lane[w] = 3'(best_k[w] % LANES);
  end

  assign recall_start = (state == S_DRAIN) && drained && replay;
  assign recall_bank = bank;

  // replay signals into RSM, narrowed to W bits with RNE and saturation
  logic [LANES-1:0][W-1:0] sig_narrow;

  for (genvar l = 0; l < LANES; l++) begin : gen_narrow
    if (SHIFT == 0) begin : gen_full
      assign sig_narrow[l] = (sig[l] > SIG_MAX) ? SIG_MAX : sig[l];
    end else begin : gen_round
      logic [W-1:0] quot;
      logic         up;
      logic [W:0]   rounded;

      assign quot = sig[l][15:SHIFT];
      assign up = sig[l][SHIFT-1] && ((sig[l][SHIFT-1:0] != SHIFT'(1 << (SHIFT - 1))) || quot[0]);
      assign rounded = {1'b0, quot} + (W+1)'(up);
      assign sig_narrow[l] = (rounded > (W+1)'(SIG_MAX)) ? SIG_MAX[W-1:0] : rounded[W-1:0];
    end
  end

  // A pass's 512 signals leave lane 0 in slot order, flow t >> 3 of well
  // t & 7, so their count is the slot {flow, well} and its top bit the bank.
  logic [8:0] sig_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      sig_slot <= '0;
    end else if (sig_valid) begin
      sig_slot <= sig_slot + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsm_we <= '0;
    end else begin
      rsm_we[0] <= sig_valid && replay && !sig_slot[8];
      rsm_we[1] <= sig_valid && replay && sig_slot[8];
    end
  end

  always_ff @(posedge clk) begin
    rsm_waddr <= sig_slot[7:0];
    rsm_wdata <= 64'(sig_narrow);
  end

  // result hand-off in slot order, masked slots skipped
  assign res_free = !res_valid || res_ready;
  assign res_done = (state == S_RESULT) && res_idx[3] && res_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_idx <= '0;
    end else if (state != S_RESULT) begin
      res_idx <= '0;
    end else if (res_free) begin
      res_valid <= !res_idx[3] && mask[res_idx[2:0]];
      if (!res_idx[3]) begin
        res_idx <= res_idx + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_RESULT) && res_free && !res_idx[3]) begin
      res_well <= res_idx[2:0];
      res_cf <= center_cf[res_idx[2:0]];
      res_ie <= center_ie[res_idx[2:0]];
      res_sse <= best_sse[res_idx[2:0]];
    end
  end

  assign res_bank = bank;

  // group end
  assign bank_release = state == S_RELEASE;
  assign release_bank = bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      groups_done <= '0;
    end else if (bank_release) begin
      groups_done <= groups_done + 32'd1;
    end
  end

  assign busy = (state != S_IDLE) || q_valid;

  // loop round trip of lane 0's marker, stage 0 back to stage 0
  logic       lat_run;
  logic [7:0] lat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      lat_run <= 1'b0;
      lat_count <= '0;
      loop_latency <= '0;
    end else if (slot_mark) begin
      lat_run <= 1'b1;
      lat_count <= '0;
    end else if (lat_run) begin
      lat_count <= lat_count + 8'd1;
      if (mark_back) begin
        lat_run <= 1'b0;
        loop_latency <= lat_count - MARK_ADJUST;
      end
    end
  end

endmodule
