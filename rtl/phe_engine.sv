// Signal-normalization and phasing-estimator engine

// Lane count of the product; the four-lane derivative's design file sets it
`ifndef PHE_LANES
`define PHE_LANES 3
`endif

module phe_engine
  import phe_pkg::*;
#(
  parameter int LANES = `PHE_LANES
) (
  // clocks and reset
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         rst_n,

  // well stream
  input  logic [127:0] ws_tdata,
  input  logic         ws_tvalid,
  input  logic         ws_tlast,
  input  logic         ws_tuser,
  output logic         ws_tready,

  // raw-frame ring
  input  logic [255:0] ring_in_data,
  input  logic         ring_in_valid,
  output logic [255:0] ring_out_data,
  output logic         ring_out_valid,

  // result stream
  output logic [63:0]  rs_tdata,
  output logic         rs_tvalid,
  output logic         rs_tlast,
  input  logic         rs_tready,

  // control port
  input  logic         ctl_req,
  input  logic         ctl_we,
  input  logic [7:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst;
  logic cfg_rst;

  rst_sync u_rst_sync_core (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst)
  );

  rst_sync u_rst_sync_cfg (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(cfg_rst)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

  // raw-frame ring
  ring u_ring (
    .clk(core_clk),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // configuration and status
  logic  commit_req;
  logic  commit_done;
  cfg_t  shadow;
  stat_t status_cfg;
  logic  configured_cfg;
  cfg_t  committed;
  logic  configured;
  stat_t status_core;

  ctl_regs #(
    .LANES(LANES)
  ) u_ctl_regs (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .commit_req(commit_req),
    .commit_done(commit_done),
    .shadow(shadow),
    .status(status_cfg),
    .configured(configured_cfg)
  );

  cdc u_cdc (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .commit_req(commit_req),
    .shadow(shadow),
    .commit_done(commit_done),
    .status_out(status_cfg),
    .configured_cfg(configured_cfg),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .committed(committed),
    .configured(configured),
    .stat_in(status_core)
  );

  // well stream
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_user;
  logic [31:0]  frame_errors;

  ws_if u_ws_if (
    .clk(core_clk),
    .rst(core_rst),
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

  // key normalization
  cfg_t [1:0]  bank_cfg;
  logic        bank_release;
  logic        release_bank;
  logic        group_ready;
  logic        group_bank;
  logic [7:0]  group_mask;
  logic        nsm_we;
  logic        nsm_wbank;
  logic [6:0]  nsm_waddr;
  logic [63:0] nsm_wdata;
  logic [63:0] nsm_wmask;
  logic        norm_valid;
  logic        norm_bank;
  logic [2:0]  norm_well;
  logic [5:0]  norm_flow;
  logic [15:0] norm_m;
  logic        info_valid;
  logic        info_bank;
  logic [2:0]  info_well;
  logic [15:0] info_offset;
  logic [15:0] info_gain;
  logic [3:0]  info_status;

  key_norm u_key_norm (
    .clk(core_clk),
    .rst(core_rst),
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
    .nsm_bank(nsm_wbank),
    .nsm_addr(nsm_waddr),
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

  // memories: bcast reads NSM and TCM except during the recall
  logic            recall_busy;
  logic [1:0]      bc_nsm_re;
  logic [6:0]      bc_nsm_raddr;
  logic            bc_tcm_re;
  logic [5:0]      bc_tcm_raddr;
  logic [1:0]      tc_nsm_re;
  logic [6:0]      tc_nsm_raddr;
  logic            tc_tcm_re;
  logic [5:0]      tc_tcm_raddr;
  logic [1:0]      tc_rsm_re;
  logic [7:0]      tc_rsm_addr;
  logic            tcm_we;
  logic [5:0]      tcm_waddr;
  logic [63:0]     tcm_wdata;
  logic [63:0]     tcm_wmask;
  logic [1:0]      rsm_we;
  logic [7:0]      rsm_waddr;
  logic [63:0]     rsm_wdata;
  logic [1:0][63:0] nsm_rdata;
  logic [63:0]     tcm_rdata;
  logic [1:0][63:0] rsm_rdata;
  logic [6:0]      nsm_raddr;
  logic [5:0]      tcm_raddr;
  logic [7:0]      rsm_addr;

  assign nsm_raddr = recall_busy ? tc_nsm_raddr : bc_nsm_raddr;
  assign tcm_raddr = recall_busy ? tc_tcm_raddr : bc_tcm_raddr;
  assign rsm_addr = recall_busy ? tc_rsm_addr : rsm_waddr;

  nsm_ram u_nsm0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .ren(bc_nsm_re[0] | tc_nsm_re[0]),
    .raddr(nsm_raddr),
    .rdata(nsm_rdata[0]),
    .wen(nsm_we & ~nsm_wbank),
    .waddr(nsm_waddr),
    .wdata(nsm_wdata),
    .wmask(nsm_wmask)
  );

  nsm_ram u_nsm1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .ren(bc_nsm_re[1] | tc_nsm_re[1]),
    .raddr(nsm_raddr),
    .rdata(nsm_rdata[1]),
    .wen(nsm_we & nsm_wbank),
    .waddr(nsm_waddr),
    .wdata(nsm_wdata),
    .wmask(nsm_wmask)
  );

  tcm_ram u_tcm (
    .clk(core_clk),
    .scan_en(scan_en),
    .ren(bc_tcm_re | tc_tcm_re),
    .raddr(tcm_raddr),
    .rdata(tcm_rdata),
    .wen(tcm_we),
    .waddr(tcm_waddr),
    .wdata(tcm_wdata),
    .wmask(tcm_wmask)
  );

  rsm_ram u_rsm0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(rsm_we[0] | tc_rsm_re[0]),
    .we(rsm_we[0]),
    .addr(rsm_addr),
    .wdata(rsm_wdata),
    .rdata(rsm_rdata[0])
  );

  rsm_ram u_rsm1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(rsm_we[1] | tc_rsm_re[1]),
    .we(rsm_we[1]),
    .addr(rsm_addr),
    .wdata(rsm_wdata),
    .rdata(rsm_rdata[1])
  );

  // trial calls
  logic           recall_start;
  logic           recall_bank;
  logic [7:0][2:0] recall_lane;
  logic           recall_done;

  trial_caller #(
    .LANES(LANES)
  ) u_trial_caller (
    .clk(core_clk),
    .rst(core_rst),
    .bank_cfg(bank_cfg),
    .norm_valid(norm_valid),
    .norm_bank(norm_bank),
    .norm_well(norm_well),
    .norm_flow(norm_flow),
    .norm_m(norm_m),
    .tcm_we(tcm_we),
    .tcm_waddr(tcm_waddr),
    .tcm_wdata(tcm_wdata),
    .tcm_wmask(tcm_wmask),
    .recall_start(recall_start),
    .recall_bank(recall_bank),
    .recall_lane(recall_lane),
    .recall_busy(recall_busy),
    .recall_done(recall_done),
    .nsm_re(tc_nsm_re),
    .nsm_raddr(tc_nsm_raddr),
    .nsm_rdata(nsm_rdata),
    .tcm_re(tc_tcm_re),
    .tcm_raddr(tc_tcm_raddr),
    .tcm_rdata(tcm_rdata),
    .rsm_re(tc_rsm_re),
    .rsm_addr(tc_rsm_addr),
    .rsm_rdata(rsm_rdata)
  );

  // broadcast
  logic                   pass_start;
  logic                   pass_bank;
  logic                   pass_done;
  logic [LANES-1:0]       slot_valid;
  logic [LANES-1:0]       slot_first;
  logic [LANES-1:0]       slot_last;
  logic [LANES-1:0][2:0]  slot_well;
  logic [15:0]            err_meas;
  logic [LANES-1:0][11:0] slot_sel;
  logic [LANES-1:0][23:0] slot_len;
  logic [LANES-1:0]       slot_adv;
  logic                   slot_mark;

  bcast #(
    .LANES(LANES)
  ) u_bcast (
    .clk(core_clk),
    .rst(core_rst),
    .pass_start(pass_start),
    .pass_bank(pass_bank),
    .pass_done(pass_done),
    .bank_cfg(bank_cfg),
    .nsm_re(bc_nsm_re),
    .nsm_raddr(bc_nsm_raddr),
    .nsm_rdata(nsm_rdata),
    .tcm_re(bc_tcm_re),
    .tcm_raddr(bc_tcm_raddr),
    .tcm_rdata(tcm_rdata),
    .slot_valid(slot_valid),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_well(slot_well),
    .err_meas(err_meas),
    .slot_sel(slot_sel),
    .slot_len(slot_len),
    .slot_adv(slot_adv),
    .slot_mark(slot_mark)
  );

  // lanes
  logic                   pass_active;
  logic                   rate_we;
  logic [2:0]             rate_well;
  logic [LANES-1:0][13:0] rate_cf;
  logic [LANES-1:0][13:0] rate_ie;
  logic [LANES-1:0]       sse_valid;
  logic [LANES-1:0][31:0] sse;
  logic [LANES-1:0]       sig_valid;
  logic [LANES-1:0][15:0] sig;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       mark_back;

  // Slots run in a fixed order, so argmin and grid_ctrl count the wells and
  // flows of the lanes' results; the lanes' flow and well sideband is unused.
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    lane u_lane (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .pass_active(pass_active),
      .slot_valid(slot_valid[l]),
      .slot_first(slot_first[l]),
      .slot_last(slot_last[l]),
      .slot_well(slot_well[l]),
      .slot_flow(6'd0),
      .err_meas(err_meas),
      .slot_sel(slot_sel[l]),
      .slot_len(slot_len[l]),
      .slot_adv(slot_adv[l]),
      .slot_mark((l == 0) ? slot_mark : 1'b0),
      .rate_we(rate_we),
      .rate_well(rate_well),
      .rate_cf(rate_cf[l]),
      .rate_ie(rate_ie[l]),
      .sse_valid(sse_valid[l]),
      .sse_well(),
      .sse(sse[l]),
      .sig_valid(sig_valid[l]),
      .sig_well(),
      .sig_flow(),
      .sig(sig[l]),
      .busy(lane_busy[l]),
      .mark_back(mark_back[l])
    );
  end

  // best point per well
  logic             level_start;
  logic [4:0]       pass_base;
  logic [LANES-1:0] lane_ok;
  logic             record;
  logic [7:0][3:0]  best_k;
  logic [7:0][31:0] best_sse;
  logic             argmin_busy;

  argmin #(
    .LANES(LANES)
  ) u_argmin (
    .clk(core_clk),
    .rst(core_rst),
    .sse_valid(sse_valid[0]),
    .sse(sse),
    .level_start(level_start),
    .pass_base(pass_base),
    .lane_ok(lane_ok),
    .record(record),
    .best_k(best_k),
    .best_sse(best_sse),
    .busy(argmin_busy)
  );

  // fit sequencing
  logic        res_valid;
  logic        res_ready;
  logic        res_bank;
  logic [2:0]  res_well;
  logic [13:0] res_cf;
  logic [13:0] res_ie;
  logic [31:0] res_sse;
  logic [31:0] groups_done;
  logic [7:0]  loop_latency;
  logic        fit_busy;

  grid_ctrl #(
    .LANES(LANES)
  ) u_grid_ctrl (
    .clk(core_clk),
    .rst(core_rst),
    .bank_cfg(bank_cfg),
    .group_ready(group_ready),
    .group_bank(group_bank),
    .group_mask(group_mask),
    .bank_release(bank_release),
    .release_bank(release_bank),
    .pass_start(pass_start),
    .pass_bank(pass_bank),
    .pass_done(pass_done),
    .pass_active(pass_active),
    .rate_we(rate_we),
    .rate_well(rate_well),
    .rate_cf(rate_cf),
    .rate_ie(rate_ie),
    .lane_busy(lane_busy),
    .sse_valid(sse_valid[0]),
    .sig_valid(sig_valid[0]),
    .sig(sig),
    .slot_mark(slot_mark),
    .mark_back(mark_back[0]),
    .level_start(level_start),
    .pass_base(pass_base),
    .lane_ok(lane_ok),
    .record(record),
    .best_k(best_k),
    .best_sse(best_sse),
    .argmin_busy(argmin_busy),
    .rsm_we(rsm_we),
    .rsm_waddr(rsm_waddr),
    .rsm_wdata(rsm_wdata),
    .recall_start(recall_start),
    .recall_bank(recall_bank),
    .recall_lane(recall_lane),
    .recall_done(recall_done),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_bank(res_bank),
    .res_well(res_well),
    .res_cf(res_cf),
    .res_ie(res_ie),
    .res_sse(res_sse),
    .groups_done(groups_done),
    .loop_latency(loop_latency),
    .busy(fit_busy)
  );

  // results
  logic [31:0] wells_out;

  res_fmt u_res_fmt (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .info_valid(info_valid),
    .info_bank(info_bank),
    .info_well(info_well),
    .info_offset(info_offset),
    .info_gain(info_gain),
    .info_status(info_status),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_bank(res_bank),
    .res_well(res_well),
    .res_cf(res_cf),
    .res_ie(res_ie),
    .res_sse(res_sse),
    .rs_tdata(rs_tdata),
    .rs_tvalid(rs_tvalid),
    .rs_tlast(rs_tlast),
    .rs_tready(rs_tready),
    .wells_out(wells_out)
  );

  // status snapshot
  assign status_core.wells_out = wells_out;
  assign status_core.groups_done = groups_done;
  assign status_core.frame_errors = frame_errors;
  assign status_core.loop_latency = loop_latency;
  assign status_core.busy = fit_busy | rs_tvalid;

endmodule
