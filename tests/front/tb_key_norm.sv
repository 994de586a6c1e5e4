// Unit test of ws_if and key_norm: wells with random stream gaps and bank
// release delays, every NSM write, normalized sample, well info and group
// hand-off checked against the expected values of gen_key_norm.py, and
// FRAME_ERRORS' counter against random ws_tlast faults
`timescale 1ns / 1ps
module tb_key_norm;
  import phe_pkg::*;

  localparam int MAX_BEATS = 1024;
  localparam int MAX_WELLS = 128;
  localparam int MAX_GROUPS = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic configured = 1'b0;
  logic scan_en = 1'b0;

  always #0.469 clk = ~clk;

  // stream
  logic [127:0] ws_tdata;
  logic ws_tvalid = 1'b0;
  logic ws_tlast;
  logic ws_tuser;
  logic ws_tready;
  logic beat_valid;
  logic beat_ready;
  logic [127:0] beat_data;
  logic beat_user;
  logic [31:0] frame_errors;

  // key_norm
  cfg_t committed;
  cfg_t [1:0] bank_cfg;
  logic bank_release = 1'b0;
  logic release_bank = 1'b0;
  logic group_ready;
  logic group_bank;
  logic [7:0] group_mask;
  logic nsm_we;
  logic nsm_bank;
  logic [6:0] nsm_addr;
  logic [63:0] nsm_wdata;
  logic [63:0] nsm_wmask;
  logic norm_valid;
  logic norm_bank;
  logic [2:0] norm_well;
  logic [5:0] norm_flow;
  logic [15:0] norm_m;
  logic info_valid;
  logic info_bank;
  logic [2:0] info_well;
  logic [15:0] info_offset;
  logic [15:0] info_gain;
  logic [3:0] info_status;

  ws_if u_ws (
    .clk(clk),
    .rst(rst),
    .configured(configured),
    .ws_tdata(ws_tdata),
    .ws_tvalid(ws_tvalid),
    .ws_tlast(ws_tlast),
    .ws_tuser(ws_tuser),
    .ws_tready(ws_tready),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_user(beat_user),
    .frame_errors(frame_errors)
  );

  key_norm u_kn (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_user(beat_user),
    .committed(committed),
    .bank_cfg(bank_cfg),
    .bank_release(bank_release),
    .release_bank(release_bank),
    .group_ready(group_ready),
    .group_bank(group_bank),
    .group_mask(group_mask),
    .nsm_we(nsm_we),
    .nsm_bank(nsm_bank),
    .nsm_addr(nsm_addr),
    .nsm_wdata(nsm_wdata),
    .nsm_wmask(nsm_wmask),
    .norm_valid(norm_valid),
    .norm_bank(norm_bank),
    .norm_well(norm_well),
    .norm_flow(norm_flow),
    .norm_m(norm_m),
    .info_valid(info_valid),
    .info_bank(info_bank),
    .info_well(info_well),
    .info_offset(info_offset),
    .info_gain(info_gain),
    .info_status(info_status)
  );

  // vectors
  logic [131:0] beats [MAX_BEATS];
  logic [31:0] groups [MAX_GROUPS];
  logic [15:0] m_exp [MAX_WELLS * 64];
  logic [35:0] info_exp [MAX_WELLS];
  logic [31:0] counts [3];
  int n_groups;
  int n_wells;
  int n_beats;
  int group_of_well [MAX_WELLS];
  int slot_of_well [MAX_WELLS];
  int first_beat [MAX_GROUPS];
  cfg_t cfg_snap [MAX_GROUPS];

  int errors = 0;
  int valid_pct = 70;
  int release_max = 400;

  initial begin
    $readmemh("kn_beats.hex", beats);
    $readmemh("kn_groups.hex", groups);
    $readmemh("kn_m.hex", m_exp);
    $readmemh("kn_info.hex", info_exp);
    $readmemh("kn_counts.hex", counts);
    n_groups = int'(counts[0]);
    n_wells = int'(counts[1]);
    n_beats = int'(counts[2]);
    begin
      int w = 0;
      for (int g = 0; g < n_groups; g++) begin
        first_beat[g] = w * 8;
        for (int s = 0; s < int'(groups[g][31:28]); s++) begin
          group_of_well[w] = g;
          slot_of_well[w] = s;
          w++;
        end
      end
    end
    void'($value$plusargs("valid_pct=%d", valid_pct));
    void'($value$plusargs("release_max=%d", release_max));
  end

  function automatic cfg_t make_cfg(int g);
    cfg_t c;
    c = cfg_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    c.key_len = groups[g][20:16];
    c.key_calls = groups[g][15:0];
    return c;
  endfunction

  // reset, then configuration after a delay; optionally a second reset in
  // mid-traffic, after which the stream starts again from its first beat and
  // the configuration is back in the first cycle after the reset
  int reset_at = 0;
  int resets = 0;

  initial begin
    void'($value$plusargs("reset_at=%d", reset_at));
    committed = make_cfg(0);
    repeat (10) @(posedge clk);
    #0.2 rst = 1'b0;
    repeat (30) @(posedge clk);
    #0.2 configured = 1'b1;
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      #0.2 rst = 1'b1;
      configured = 1'b0;
      resets++;
      repeat (8) @(posedge clk);
      #0.2 rst = 1'b0;
      committed = make_cfg(0);
      configured = 1'b1;
    end
  end

  // stream driver: beats on the falling edge, random gaps
  int bi = 0;
  logic ws_hs = 1'b0;
  logic rst_d = 1'b1;

  always @(posedge clk) begin
    ws_hs <= ws_tvalid & ws_tready;
    if (ws_tready & (~configured | rst)) begin
      $display("ERROR: ws_tready high in reset or before the configuration arrived");
      errors++;
    end
    rst_d <= rst;
    // the reset is synchronous: outputs are quiet from its second cycle on
    if (rst & rst_d & (nsm_we | norm_valid | info_valid | group_ready)) begin
      $display("ERROR: key_norm output active in reset");
      errors++;
    end
  end

  always @(negedge clk) begin
    if (rst) begin
      ws_tvalid = 1'b0;
      bi = 0;
    end
    if (ws_tvalid & ws_hs) begin
      ws_tvalid = 1'b0;
      bi++;
    end
    if (~ws_tvalid & ~rst & (bi < n_beats) & ($urandom_range(0, 99) < valid_pct)) begin
      ws_tvalid = 1'b1;
      ws_tdata = beats[bi][127:0];
      ws_tuser = beats[bi][128];
      // one beat in four carries a wrong ws_tlast
      ws_tlast = (bi % 8 == 7) ^ ($urandom_range(0, 3) == 0);
    end
  end

  // framing errors as ws_if must count them
  int frame_expected = 0;

  always @(posedge clk) begin
    if (rst) begin
      frame_expected <= 0;
    end else if (ws_tvalid & ws_tready & (ws_tlast != (bi % 8 == 7))) begin
      frame_expected <= frame_expected + 1;
    end
  end

  // committed set: the next group's set once key_norm takes a group's first beat
  int kn_beats_taken = 0;
  int cfg_group = 0;

  always @(posedge clk) begin
    if (rst) begin
      kn_beats_taken <= 0;
      cfg_group <= 0;
    end else if (beat_valid & beat_ready) begin
      if ((cfg_group < n_groups) && (kn_beats_taken == first_beat[cfg_group])) begin
        cfg_snap[cfg_group] <= committed;
        cfg_group <= cfg_group + 1;
        if (cfg_group + 1 < n_groups) begin
          committed <= make_cfg(cfg_group + 1);
        end
      end
      kn_beats_taken <= kn_beats_taken + 1;
    end
  end

  // bank release after a random fit time
  int release_at [2] = '{-1, -1};
  logic fitting [2] = '{1'b0, 1'b0};
  int cycle = 0;
  int groups_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      groups_seen <= 0;
      fitting[0] <= 1'b0;
      fitting[1] <= 1'b0;
    end else if (group_ready) begin
      int g;
      int nw;
      g = groups_seen;
      nw = int'(groups[g][31:28]);
      if (group_bank != g[0]) begin
        $display("ERROR: group %0d ready in bank %0d, expected %0d", g, group_bank, g[0]);
        errors++;
      end
      if (group_mask != 8'((1 << nw) - 1)) begin
        $display("ERROR: group %0d mask %02x, expected %02x", g, group_mask, 8'((1 << nw) - 1));
        errors++;
      end
      if (bank_cfg[group_bank] != cfg_snap[g]) begin
        $display("ERROR: group %0d bank set differs from the set committed at its first beat", g);
        errors++;
      end
      fitting[group_bank] <= 1'b1;
      release_at[group_bank] <= cycle + $urandom_range(1, release_max);
      groups_seen <= groups_seen + 1;
    end
  end

  always @(negedge clk) begin
    bank_release = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (fitting[b] && (release_at[b] == cycle)) begin
        bank_release = 1'b1;
        release_bank = b[0];
        fitting[b] = 1'b0;
      end
    end
  end

  // NSM writes, stream and info
  int wi = 0;
  int fi = 0;
  int ii = 0;
  int clamp_seen = 0;
  int sat_seen = 0;
  int first_write_cycle = 0;
  int last_write_cycle = 0;

  always @(posedge clk) begin
    if (rst) begin
      wi = 0;
      fi = 0;
      ii = 0;
      clamp_seen = 0;
      sat_seen = 0;
    end
    if (nsm_we & ~rst) begin
      int g;
      int s;
      logic [15:0] exp_m;
      logic [15:0] lane;
      logic [63:0] exp_mask;
      g = group_of_well[wi];
      s = slot_of_well[wi];
      exp_m = m_exp[wi * 64 + fi];
      exp_mask = 64'hFFFF << (16 * (s % 4));
      lane = nsm_wdata[16 * (s % 4) +: 16];
      if (wi == 0 && fi == 0) begin
        first_write_cycle = cycle;
      end
      if (fitting[nsm_bank]) begin
        $display("ERROR: NSM write to bank %0d while its group is being fitted", nsm_bank);
        errors++;
      end
      if ((nsm_bank != g[0]) || (nsm_addr != {6'(fi), 1'(s / 4)}) || (nsm_wmask != exp_mask)
          || (lane != exp_m)) begin
        $display("ERROR: well %0d flow %0d: NSM bank %0d addr %02x mask %016x m %04x, expected bank %0d addr %02x mask %016x m %04x",
                 wi, fi, nsm_bank, nsm_addr, nsm_wmask, lane, g[0], {6'(fi), 1'(s / 4)}, exp_mask, exp_m);
        errors++;
      end
      if (!norm_valid || (norm_bank != nsm_bank) || (norm_well != 3'(s)) || (norm_flow != 6'(fi))
          || (norm_m != exp_m)) begin
        $display("ERROR: well %0d flow %0d: stream well %0d flow %0d m %04x", wi, fi, norm_well, norm_flow, norm_m);
        errors++;
      end
      if (exp_m == 16'h7FFF || exp_m == 16'h8000) begin
        sat_seen++;
      end
      fi++;
      if (fi == 64) begin
        fi = 0;
        wi++;
        last_write_cycle = cycle;
      end
    end else if (norm_valid & ~rst) begin
      $display("ERROR: norm_valid without an NSM write");
      errors++;
    end
    if (info_valid & ~rst) begin
      logic [35:0] e;
      e = info_exp[ii];
      if ((info_offset != e[15:0]) || (info_gain != e[31:16]) || (info_status != e[35:32])
          || (info_well != 3'(slot_of_well[ii])) || (info_bank != group_of_well[ii][0])) begin
        $display("ERROR: well %0d info offset %04x gain %04x status %0d slot %0d bank %0d, expected %04x %04x %0d %0d %0d",
                 ii, info_offset, info_gain, info_status, info_well, info_bank, e[15:0], e[31:16], e[35:32],
                 slot_of_well[ii], group_of_well[ii][0]);
        errors++;
      end
      if (info_status[0]) begin
        clamp_seen++;
      end
      ii++;
    end
  end

  // end of test
  initial begin
    int limit;
    limit = 400000;
    wait (resets == int'(reset_at > 0));
    while (((wi < n_wells) || (groups_seen < n_groups)) && (limit > 0)) begin
      @(posedge clk);
      limit--;
    end
    repeat (20) @(posedge clk);
    if (frame_errors != 32'(frame_expected)) begin
      $display("ERROR: frame_errors %0d, expected %0d", frame_errors, frame_expected);
      errors++;
    end
    if (limit == 0) begin
      $display("ERROR: watchdog: %0d of %0d wells and %0d of %0d groups seen", wi, n_wells, groups_seen, n_groups);
      errors++;
    end
    $display("key_norm: %0d wells in %0d groups, %0d samples checked, %0d info checked, %0d gain clamps, %0d saturated samples, %0d cycles from first to last write, %0d mid-traffic resets",
             wi, groups_seen, wi * 64 + fi, ii, clamp_seen, sat_seen, last_write_cycle - first_write_cycle, resets);
    $display("ws_if: frame_errors %0d, expected %0d from the beats accepted since the last reset", frame_errors, frame_expected);
    if (errors == 0) begin
      $display("TEST PASS tb_key_norm");
    end else begin
      $display("TEST FAIL tb_key_norm: %0d errors", errors);
    end
    $finish;
  end

endmodule
