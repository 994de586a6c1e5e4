// Per-pass lane compare and per-well best point of the current grid level.
// The lanes' final SSEs of one well arrive together, in well order, eight a
// pass; a registered pairwise tree picks the lowest among the lanes that hold
// a grid point (ties to the lower lane), and the last stage replaces the
// well's best only on a strictly lower SSE, so across passes a tie stays with
// the earlier point. The tree starts from the lanes' own SSE registers.
module argmin
  import phe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  // lane results
  input  logic                    sse_valid,
  input  logic [LANES-1:0][31:0]  sse,

  // pass context
  input  logic                    level_start,
  input  logic [4:0]              pass_base,
  input  logic [LANES-1:0]        lane_ok,
  input  logic                    record,

  // per-well best
  output logic [7:0][3:0]         best_k,
  output logic [7:0][31:0]        best_sse,
  output logic                    busy
);

  localparam int LEVELS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int LEAVES = 1 << LEVELS;
  localparam int IDX_W = LEVELS;

  // 64 flows of at most rne(65535^2, 8) stay below 2^30 (the lanes' SSE ring
  // is 30 bits), so bits 31 and 30 of every SSE are 0 and are not stored
  localparam int SSE_HELD = 30;

  // tree nodes; level 0 is the lanes' SSE outputs, levels 1 to LEVELS are
  // registers
  logic [LEVELS:0][LEAVES-1:0]               node_ok;
  logic [LEVELS:0][LEAVES-1:0][SSE_HELD-1:0] node_sse;
  logic [LEVELS:0][LEAVES-1:0][IDX_W-1:0]    node_lane;

  // One valid a cycle after the SSEs, then one a tree level: the tree's last
  // level is valid in stage LEVELS - 1 and the busy flag keeps its LEVELS + 1
  // cycles.
  logic [LEVELS:0] stage_valid;
  logic [7:0]      best_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LEVELS-1:0], sse_valid && record};
    end
  end

  for (genvar l = 0; l < LEAVES; l++) begin : gen_leaf
    if (l < LANES) begin : gen_used
      assign node_ok[0][l] = lane_ok[l];
      assign node_sse[0][l] = sse[l][SSE_HELD-1:0];
      assign node_lane[0][l] = IDX_W'(l);
    end else begin : gen_pad
      assign node_ok[0][l] = 1'b0;
      assign node_sse[0][l] = '1;
      assign node_lane[0][l] = IDX_W'(l);
    end
  end

  // compare tree, one register level per tree level
  for (genvar v = 0; v < LEVELS; v++) begin : gen_level
    localparam int NODES = LEAVES >> (v + 1);

    for (genvar n = 0; n < NODES; n++) begin : gen_node
      logic take_upper;

      assign take_upper = node_ok[v][2*n+1] && (!node_ok[v][2*n] || (node_sse[v][2*n+1] < node_sse[v][2*n]));

      always_ff @(posedge clk) begin
        node_ok[v + 1][n] <= node_ok[v][2*n] || node_ok[v][2*n+1];
        node_sse[v + 1][n] <= take_upper ? node_sse[v][2*n+1] : node_sse[v][2*n];
        node_lane[v + 1][n] <= take_upper ? node_lane[v][2*n+1] : node_lane[v][2*n];
      end
    end

    for (genvar n = NODES; n < LEAVES; n++) begin : gen_unused
      assign node_ok[v + 1][n] = 1'b0;
      assign node_sse[v + 1][n] = '1;
      assign node_lane[v + 1][n] = '0;
    end
  end

  // The wells come in order 0 to 7, eight a pass, so the well at the last
  // level is a count of the valids there; a replay pass is not recorded and
  // counts none.
  logic [2:0] win_well;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_well <= '0;
    end else if (stage_valid[LEVELS-1]) begin
      win_well <= win_well + 3'd1;
    end
  end

  // per-well best
  logic [SSE_HELD-1:0]       win_sse;
  logic [3:0]                win_k;
  logic                      win_ok;
  logic                      replace;
  logic [7:0][SSE_HELD-1:0]  best_held;

  assign win_sse = node_sse[LEVELS][0];
  assign win_ok = node_ok[LEVELS][0];
  assign win_k = 4'(pass_base + 5'(node_lane[LEVELS][0]));
  assign replace = stage_valid[LEVELS-1] && win_ok && (!best_set[win_well] || (win_sse < best_held[win_well]));

  always_ff @(posedge clk) begin
    if (rst) begin
      best_set <= '0;
    end else if (level_start) begin
      best_set <= '0;
    end else if (replace) begin
      best_set[win_well] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (replace) begin
      best_k[win_well] <= win_k;
      best_held[win_well] <= win_sse;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : gen_best
    assign best_sse[w] = 32'(best_held[w]);
  end

  assign busy = |stage_valid;

endmodule
