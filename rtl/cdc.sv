// Crossings between cfg_clk and core_clk. A commit flips commit_toggle; the
// core captures the shadow set into committed when the synchronized toggle
// changes, and returns the toggle as the acknowledge. ctl_regs takes no
// request from the commit until its acknowledge, so the shadow set itself is
// the held data of the crossing. Status runs the other way in a free-running
// loop: the core holds a snapshot in stat_hold and flips stat_toggle, and the
// cfg side captures it and returns the toggle, which starts the next snapshot.
module cdc
  import phe_pkg::*;
(
  // cfg_clk side
  input  logic  cfg_clk,
  input  logic  cfg_rst,
  input  logic  commit_req,
  input  cfg_t  shadow,
  output logic  commit_done,
  output stat_t status_out,
  output logic  configured_cfg,

  // core_clk side
  input  logic  core_clk,
  input  logic  core_rst,
  output cfg_t  committed,
  output logic  configured,
  input  stat_t stat_in
);

  // cfg side state
  logic  commit_toggle;
  logic  commit_ack_sync;
  logic  commit_ack_seen;
  logic  stat_toggle_sync;
  logic  stat_ack_toggle;

  // core side state
  logic  commit_toggle_sync;
  logic  commit_ack_toggle;
  stat_t stat_hold;
  logic  stat_toggle;
  logic  stat_ack_sync;

  // commit, cfg side
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      commit_toggle <= 1'b0;
      commit_ack_seen <= 1'b0;
      configured_cfg <= 1'b0;
    end else begin
      if (commit_req) begin
        commit_toggle <= ~commit_toggle;
      end
      commit_ack_seen <= commit_ack_sync;
      if (commit_done) begin
        configured_cfg <= 1'b1;
      end
    end
  end

  assign commit_done = commit_ack_sync ^ commit_ack_seen;

  sync2 u_sync_commit_ack (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .d(commit_ack_toggle),
    .q(commit_ack_sync)
  );

  // commit, core side
  sync2 u_sync_commit (
    .clk(core_clk),
    .rst(core_rst),
    .d(commit_toggle),
    .q(commit_toggle_sync)
  );

  always_ff @(posedge core_clk) begin
    if (commit_toggle_sync != commit_ack_toggle) begin
      committed <= shadow;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      commit_ack_toggle <= 1'b0;
      configured <= 1'b0;
    end else if (commit_toggle_sync != commit_ack_toggle) begin
      commit_ack_toggle <= commit_toggle_sync;
      configured <= 1'b1;
    end
  end

  // status, core side
  always_ff @(posedge core_clk) begin
    if (stat_ack_sync == stat_toggle) begin
      stat_hold <= stat_in;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stat_toggle <= 1'b0;
    end else if (stat_ack_sync == stat_toggle) begin
      stat_toggle <= ~stat_toggle;
    end
  end

  sync2 u_sync_stat_ack (
    .clk(core_clk),
    .rst(core_rst),
    .d(stat_ack_toggle),
    .q(stat_ack_sync)
  );

  // status, cfg side
  sync2 u_sync_stat (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .d(stat_toggle),
    .q(stat_toggle_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      stat_ack_toggle <= 1'b0;
      status_out <= '0;
    end else if (stat_toggle_sync != stat_ack_toggle) begin
      stat_ack_toggle <= stat_toggle_sync;
      status_out <= stat_hold;
    end
  end

endmodule
