// Self-checking top-level testbench of phe_engine. It reaches no signal
// inside the engine, as sign-off requires of a bench that also runs on flat
// netlists, so clock gates, which change no port, are checked in the unit
// tests (the lane's in tests/lane).
module phe_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // array sizes
  localparam int MAX_WS = 8192;
  localparam int MAX_CTL = 1024;
  localparam int MAX_EXP = 8192;
  localparam int MAX_RD = 256;
  localparam int MAX_GROUPS = 1024;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_KEY = 8'h08;
  localparam logic [7:0] ADDR_CF_BOUNDS = 8'h0C;
  localparam logic [7:0] ADDR_IE_BOUNDS = 8'h10;
  localparam logic [7:0] ADDR_RATE_EST = 8'h14;
  localparam logic [7:0] ADDR_FLOW_ORDER0 = 8'h18;
  localparam logic [7:0] ADDR_ERROR = 8'h28;
  localparam logic [7:0] ADDR_STATUS = 8'h30;
  localparam logic [7:0] ADDR_WELLS_OUT = 8'h34;
  localparam logic [7:0] ADDR_GROUPS_DONE = 8'h38;
  localparam logic [7:0] ADDR_LOOP_LAT = 8'h3C;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h40;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h44;
  localparam int BEATS_PER_WELL = 8;
  localparam logic [31:0] ID_VALUE = 32'h5048_4531;

  // timing
  localparam real CFG_HALF_NS = 2.5;
  localparam real CFG_START_NS = 1.234;
  localparam real RESET_MIN_NS = 40.0;
  localparam real POWER_UP_RESET_NS = 41.7;
  localparam real RESET_OFFSET_NS = 0.3;
  localparam int LOOP_LATENCY = 8;
  localparam int RING_LATENCY = 2;
  localparam int RING_DEPTH = 8;

  // edges from rst_n falling until both domains hold their reset: two
  // synchronizer flip-flops, the register that clears, one cycle of margin
  localparam int RESET_ENTRY_EDGES = 4;

  // edges after rst_n rises until the core reset has left every gate enable
  localparam int RESET_EXIT_EDGES = 6;

  // Each domain's reset passes two synchronizer flip-flops, so a domain
  // enters and leaves reset on its second edge after rst_n changes. Its
  // first cycle out of reset ends on the third edge after rst_n rises.
  localparam int RESET_SYNC_EDGES = 2;

  // Reset sweeps: rst_n falls from about this many cfg_clk cycles before a
  // request is raised, one core_clk cycle later at each step, until the reset
  // lands after the request's acknowledge.
  localparam int SWEEP_LEAD_CFG_CYCLES = 3;
  localparam int WRITE_SWEEP_STEPS = 30;
  localparam int COMMIT_SWEEP_STEPS = 42;
  localparam int SWEEP_EDGE_SPAN = 24;
  localparam logic [31:0] KEY_RESET = 32'h0002_0002;
  localparam logic [31:0] KEY_SWEEP = 32'h00A5_000B;

  // mid-traffic resets of the reset run
  localparam int RESET_MID_STREAM = 0;
  localparam int RESET_MID_FIT = 1;
  localparam int RESET_MID_RESULTS = 2;
  localparam int RESET_NONE = 3;
  localparam int RESULT_STALL_MAX_CYCLES = 200;

  localparam int CTL_TIMEOUT_CYCLES = 400;
  localparam int IDLE_LIMIT_CYCLES = 60000;
  localparam int DRAIN_CYCLES = 1000;
  localparam int STATUS_AGE_CYCLES = 40;

  // STATUS busy must read 1 from this many core cycles after the first
  // group's last beat, which covers the normalization of its last well and
  // the age of the status snapshot
  localparam int BUSY_SETTLE_CYCLES = 1000;

  // The snapshot handshake runs three cfg_clk cycles a round, and its phase
  // against core_clk repeats about every 1.8 us. The idle reads span more
  // than two of those periods, so they see snapshots from every phase.
  localparam int IDLE_STATUS_READS = 200;
  localparam int MAX_ERRORS = 20;

  // ring stimulus modes
  localparam int RING_RANDOM = 0;
  localparam int RING_SINGLE = 1;
  localparam int RING_BURST = 2;
  localparam int RING_FULL = 3;

  // ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] ws_tdata = '0;
  logic ws_tvalid = 1'b0;
  logic ws_tlast = 1'b0;
  logic ws_tuser = 1'b0;
  wire ws_tready;
  logic [255:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [63:0] rs_tdata;
  wire rs_tvalid;
  wire rs_tlast;
  logic rs_tready = 1'b0;
  wire [255:0] ring_out_data;
  wire ring_out_valid;
  logic ctl_req = 1'b0;
  logic ctl_we = 1'b0;
  logic [7:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  wire ctl_ack;
  wire [31:0] ctl_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  phe_engine dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .ws_tdata(ws_tdata),
    .ws_tvalid(ws_tvalid),
    .ws_tlast(ws_tlast),
    .ws_tuser(ws_tuser),
    .ws_tready(ws_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .rs_tdata(rs_tdata),
    .rs_tvalid(rs_tvalid),
    .rs_tlast(rs_tlast),
    .rs_tready(rs_tready),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  string case_dir = "";
  int seed = 1;
  real core_period_ns = 0.938;
  bit random_ready = 1'b0;
  bit random_gaps = 1'b0;
  bit random_tlast = 1'b0;
  bit reset_run = 1'b0;
  int rs_hold_after = -1;
  int pass_point = 0;
  int sweep_delay_edges = 0;
  int pass_beats = 0;
  int pass_mid_beats = 0;

  // case data
  logic [131:0] ws_mem [MAX_WS];
  logic [55:0] ctl_mem [MAX_CTL];
  logic [67:0] exp_mem [MAX_EXP];
  logic [39:0] rd_mem [MAX_RD];
  logic [31:0] count_mem [4];
  int n_ws = 0;
  int n_ctl = 0;
  int n_exp = 0;
  int n_rd = 0;
  int first_group_beats = 0;
  string path_list [3] = '{"ws.hex", "ctl.hex", "exp.hex"};

  // bench state
  int errors = 0;
  int resets_applied = 0;
  bit stream_on = 1'b0;
  bit offer_early = 1'b0;
  bit commit_issued = 1'b0;
  int ctl_done = 0;
  int ring_mode = RING_RANDOM;

  // core domain state
  int unsigned cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;
  int ws_next = 0;
  int ws_accepted = 0;
  int frame_expected = 0;
  int tlast_missing = 0;
  int tlast_extra = 0;
  int idle_tlast_toggles = 0;
  int rs_count = 0;
  int mismatches = 0;
  int idle_cycles = 0;
  int quiet_ready_cycles = 0;
  int quiet_valid_cycles = 0;
  int unsigned first_accept_cycle = 0;
  bit first_group_in = 1'b0;
  int unsigned first_group_cycle = 0;
  int busy_reads = 0;
  int unsigned last_result_cycle = 0;
  int groups = 0;
  int last_slot = 0;
  int unsigned group_cycle [MAX_GROUPS];
  int group_well [MAX_GROUPS];
  logic [63:0] rs_data_prev = '0;
  logic rs_last_prev = 1'b0;
  logic rs_stalled_prev = 1'b0;
  bit rs_ready_hold = 1'b0;

  // ring scoreboard
  logic ring_valid_hist [RING_DEPTH];
  logic [255:0] ring_data_hist [RING_DEPTH];
  logic [255:0] ring_out_prev = '0;
  int ring_frames = 0;
  int ring_frames_in_reset = 0;
  int ring_measured = -1;
  int ring_gap = 0;
  int ring_burst = 0;

  // cfg domain state
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit cfg_reset_seen = 1'b0;
  logic ctl_req_seen = 1'b0;
  int unsigned cfg_cycle = 0;

  // reset record: edges of each clock with rst_n low, the edge on which each
  // domain's reset took hold, and what the ports did around each release
  real reset_fall_ns = 0.0;
  int unsigned core_reset_edge = 0;
  int unsigned cfg_reset_edge = 0;
  int core_reset_edges_min = 1000000;
  int core_reset_edges_max = 0;
  int cfg_reset_edges_min = 1000000;
  int cfg_reset_edges_max = 0;
  int core_releases = 0;
  int core_first_offers = 0;
  int core_alone_windows = 0;
  int core_alone_cycles = 0;
  int core_alone_offers = 0;
  int first_cycle_requests = 0;
  int first_cycle_in_reset = 0;

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns <= 0.0) core_period_ns = 0.938;
    end
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(CFG_START_NS);
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  // reporting
  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d failed checks", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", errors);
    end
    $finish;
  endtask

  task automatic reset_pulse(input real length_ns);
    rst_n = 1'b0;
    reset_fall_ns = $realtime;
    resets_applied++;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // reset of minimum length at a phase unrelated to either clock
  task automatic apply_reset(input real length_ns);
    @(posedge core_clk);
    #(RESET_OFFSET_NS);
    $display("reset: rst_n low at %0t for %0.1f ns", $realtime, length_ns);
    reset_pulse(length_ns);
  endtask

  function automatic bit writes_done_for(input int beat);
    if (ctl_done >= n_ctl) return 1'b1;
    return int'(ctl_mem[ctl_done][55:40]) > beat;
  endfunction

  // core domain: well stream, result stream, ring, reset checks
  always @(posedge core_clk) begin : core_side
    bit progress;
    bit outputs_judged;
    bit ws_hold;
    logic [67:0] expected;
    logic [255:0] frame;
    logic ring_valid_next;
    int out_cycle;
    int slot;

    cycle++;
    progress = 1'b0;

    // reset tracking
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == RESET_SYNC_EDGES) core_reset_edge = cycle;
      if (core_low_edges >= RESET_ENTRY_EDGES) core_reset_seen = 1'b1;
    end else begin
      if (core_low_edges > 0 && resets_applied > 0) begin
        if (core_low_edges < core_reset_edges_min) core_reset_edges_min = core_low_edges;
        if (core_low_edges > core_reset_edges_max) core_reset_edges_max = core_low_edges;
      end
      core_low_edges = 0;
      core_high_edges++;
    end
    outputs_judged = core_reset_seen && (rst_n || core_low_edges >= RESET_ENTRY_EDGES);

    // The core domain's own release: it leaves reset up to two cfg_clk
    // cycles before the cfg domain, and in that time accepts no well and
    // sends no result. A beat offered in its first cycle is not taken.
    if (rst_n && core_reset_seen && core_high_edges > RESET_SYNC_EDGES) begin
      if (core_high_edges == RESET_SYNC_EDGES + 1) begin
        core_releases++;
        if (ws_tvalid) core_first_offers++;
        if (ws_tvalid && ws_tready !== 1'b0) begin
          fail($sformatf("ws_tready is %b in the core domain's first cycle out of reset (cycle %0d), before any commit",
                         ws_tready, cycle));
        end
      end
      if (cfg_high_edges <= RESET_SYNC_EDGES) begin
        if (core_high_edges == RESET_SYNC_EDGES + 1) core_alone_windows++;
        core_alone_cycles++;
        if (ws_tvalid) core_alone_offers++;
        if (ws_tready !== 1'b0 || rs_tvalid !== 1'b0) begin
          fail($sformatf("cycle %0d, core domain out of reset and cfg domain in reset: ws_tready %b, rs_tvalid %b, expected 0 and 0",
                         cycle, ws_tready, rs_tvalid));
        end
      end
    end

    // outputs held quiet in reset and before the first commit
    if (outputs_judged && (!rst_n || !commit_issued)) begin
      if (ws_tready !== 1'b0) begin
        fail($sformatf("ws_tready is %b at cycle %0d with rst_n %b and no commit since reset",
                       ws_tready, cycle, rst_n));
      end
      quiet_ready_cycles++;
    end
    if (outputs_judged && (!rst_n || ws_accepted == 0)) begin
      if (rs_tvalid !== 1'b0) begin
        fail($sformatf("rs_tvalid is %b at cycle %0d with rst_n %b and no well accepted since reset",
                       rs_tvalid, cycle, rst_n));
      end
      quiet_valid_cycles++;
    end

    // ring scoreboard: the frame seen now was driven two cycles earlier
    out_cycle = int'(cycle) - 1;
    if (out_cycle >= RING_LATENCY) begin
      int source;
      source = (out_cycle - RING_LATENCY) % RING_DEPTH;
      if (ring_out_valid !== ring_valid_hist[source]) begin
        fail($sformatf("ring_out_valid %b at cycle %0d, ring_in_valid %b two cycles earlier",
                       ring_out_valid, out_cycle, ring_valid_hist[source]));
      end else if (ring_out_valid && ring_out_data !== ring_data_hist[source]) begin
        fail($sformatf("ring_out_data at cycle %0d differs from ring_in_data two cycles earlier: got %064h expected %064h",
                       out_cycle, ring_out_data, ring_data_hist[source]));
      end else if (ring_out_valid) begin
        ring_frames++;
        if (!rst_n) ring_frames_in_reset++;
      end
      if (ring_out_valid === 1'b1 && ring_measured < 0) begin
        for (int delay = 0; delay < RING_DEPTH - 1 && delay <= out_cycle; delay++) begin
          int index;
          index = (out_cycle - delay) % RING_DEPTH;
          if (ring_measured < 0 && ring_valid_hist[index] && ring_data_hist[index] === ring_out_data) begin
            ring_measured = delay;
          end
        end
        if (ring_measured < 0) ring_measured = RING_DEPTH;
      end

      // data registers take a new frame only with a valid one, except in reset
      if (rst_n && core_reset_seen && core_high_edges > RESET_EXIT_EDGES
          && !ring_out_valid && ring_out_data !== ring_out_prev) begin
        fail($sformatf("ring_out_data changed at cycle %0d with ring_out_valid low", out_cycle));
      end
    end
    ring_out_prev = ring_out_data;

    // ring stimulus
    case (ring_mode)
      RING_SINGLE: begin
        ring_valid_next = ring_gap == 0;
        if (ring_gap == 0) ring_gap = 1 + $urandom_range(0, 2);
        else ring_gap--;
      end
      RING_BURST: begin
        if (ring_burst > 0) begin
          ring_valid_next = 1'b1;
          ring_burst--;
        end else if (ring_gap > 0) begin
          ring_valid_next = 1'b0;
          ring_gap--;
        end else begin
          ring_valid_next = 1'b1;
          ring_burst = $urandom_range(1, 22);
          ring_gap = $urandom_range(1, 4);
        end
      end
      RING_FULL: ring_valid_next = 1'b1;
      default: ring_valid_next = 1'($urandom_range(0, 1));
    endcase
    for (int word = 0; word < 8; word++) frame[32 * word +: 32] = $urandom;
    ring_in_valid <= ring_valid_next;
    ring_in_data <= frame;

    // history of what drives the cycle that starts now
    ring_valid_hist[int'(cycle) % RING_DEPTH] = ring_valid_next;
    ring_data_hist[int'(cycle) % RING_DEPTH] = frame;

    if (!rst_n) begin
      // bench stream state restarts with the design; a commit in flight is lost
      commit_issued = 1'b0;
      ws_tvalid <= 1'b0;
      ws_next = 0;
      ws_accepted = 0;
      frame_expected = 0;
      first_group_in = 1'b0;
      tlast_missing = 0;
      tlast_extra = 0;
      rs_count = 0;
      groups = 0;
      rs_stalled_prev = 1'b0;
      idle_cycles = 0;
      rs_tready <= 1'b0;
    end else begin
      // well stream handshake; ws_tlast is judged against the beat count
      if (ws_tvalid && ws_tready === 1'b1) begin
        bit last_beat;
        last_beat = ws_accepted % BEATS_PER_WELL == BEATS_PER_WELL - 1;
        if (ws_tlast !== last_beat) begin
          frame_expected++;
          if (last_beat) tlast_missing++;
          else tlast_extra++;
        end
        if (ws_accepted == 0) first_accept_cycle = cycle;
        ws_accepted++;
        if (ws_accepted == first_group_beats) begin
          first_group_in = 1'b1;
          first_group_cycle = cycle;
        end
        ws_next++;
        progress = 1'b1;
      end

      // result stream: AXI4-Stream holds a stalled beat
      if (rs_stalled_prev && core_high_edges > RESET_EXIT_EDGES) begin
        if (rs_tvalid !== 1'b1) begin
          fail($sformatf("rs_tvalid dropped at cycle %0d before beat %0d was taken", cycle, rs_count));
        end else if (rs_tdata !== rs_data_prev || rs_tlast !== rs_last_prev) begin
          fail($sformatf("rs beat %0d changed at cycle %0d while stalled", rs_count, cycle));
        end
      end
      rs_stalled_prev = (rs_tvalid === 1'b1) && !rs_tready;
      rs_data_prev = rs_tdata;
      rs_last_prev = rs_tlast;

      // result stream compare
      if (rs_tvalid === 1'b1 && rs_tready) begin
        progress = 1'b1;
        last_result_cycle = cycle;
        if (rs_count >= n_exp) begin
          fail($sformatf("rs beat %0d arrived beyond the %0d expected: got last=%b data=%016h",
                         rs_count, n_exp, rs_tlast, rs_tdata));
        end else begin
          expected = exp_mem[rs_count];
          if (rs_tdata !== expected[63:0] || rs_tlast !== expected[64]) begin
            mismatches++;
            fail($sformatf("rs beat %0d (well %0d, beat %0d): got last=%b data=%016h expected last=%b data=%016h",
                           rs_count, rs_count / 2, rs_count % 2, rs_tlast, rs_tdata, expected[64], expected[63:0]));
          end
          if (rs_count % 2 == 0) begin
            slot = int'(expected[34:32]);
            if ((rs_count == 0 || slot <= last_slot) && groups < MAX_GROUPS) begin
              group_cycle[groups] = cycle;
              group_well[groups] = rs_count / 2;
              groups++;
            end
            last_slot = slot;
          end
        end
        rs_count++;
      end

      // well stream offer; a beat once offered is held until taken
      ws_hold = ws_tvalid && ws_tready !== 1'b1;
      if (!ws_hold) begin
        if (stream_on && ws_next < n_ws
            && (offer_early || writes_done_for(ws_next))
            && !(random_gaps && $urandom_range(0, 3) == 0)) begin
          ws_tvalid <= 1'b1;
          ws_tdata <= ws_mem[ws_next][127:0];
          ws_tlast <= ws_mem[ws_next][128];
          ws_tuser <= ws_mem[ws_next][129];
          offer_early = 1'b0;
        end else begin
          ws_tvalid <= 1'b0;
          // without a transfer ws_tlast carries no meaning
          if (random_tlast) begin
            ws_tlast <= 1'($urandom_range(0, 1));
            idle_tlast_toggles++;
          end
        end
      end

      // result stream ready
      if (rs_hold_after >= 0 && rs_count >= rs_hold_after) begin
        rs_tready <= 1'b0;
      end else if (random_ready) begin
        if ($urandom_range(0, 7) == 0) rs_ready_hold = ~rs_ready_hold;
        rs_tready <= rs_ready_hold && ($urandom_range(0, 3) != 0);
      end else begin
        rs_tready <= 1'b1;
      end

      // progress watchdog
      if (stream_on && (rs_count < n_exp || ws_accepted < n_ws)) begin
        if (progress) idle_cycles = 0;
        else idle_cycles++;
        if (idle_cycles > IDLE_LIMIT_CYCLES) begin
          fail($sformatf("no progress for %0d cycles: %0d of %0d ws beats accepted, %0d of %0d rs beats, %0d of %0d ctl writes",
                         IDLE_LIMIT_CYCLES, ws_accepted, n_ws, rs_count, n_exp, ctl_done, n_ctl));
          finish_run();
        end
      end
    end
  end

  // cfg domain checks
  always @(posedge cfg_clk) begin : cfg_side
    cfg_cycle++;
    if (!rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (cfg_low_edges == RESET_SYNC_EDGES) cfg_reset_edge = cfg_cycle;
      if (cfg_low_edges >= RESET_ENTRY_EDGES) cfg_reset_seen = 1'b1;
    end else begin
      if (cfg_low_edges > 0 && resets_applied > 0) begin
        if (cfg_low_edges < cfg_reset_edges_min) cfg_reset_edges_min = cfg_low_edges;
        if (cfg_low_edges > cfg_reset_edges_max) cfg_reset_edges_max = cfg_low_edges;
      end
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
    if (cfg_reset_seen && !rst_n && cfg_low_edges >= RESET_ENTRY_EDGES && ctl_ack !== 1'b0) begin
      fail($sformatf("ctl_ack is %b in reset at %0t", ctl_ack, $realtime));
    end
    if (cfg_reset_seen && rst_n && cfg_high_edges > 1 && ctl_ack !== 1'b0 && !ctl_req_seen) begin
      fail($sformatf("ctl_ack is %b at %0t without a request in the cycle before", ctl_ack, $realtime));
    end
    ctl_req_seen = ctl_req;
  end

  // One register access; ok = 0 when a reset ends it. The host drives and
  // samples on the falling edge of cfg_clk, half a cycle from the edges that
  // the design uses, so the request is seen from the next rising edge.
  task automatic ctl_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit ok);
    int waited;
    ok = 1'b0;
    rdata = '0;
    @(negedge cfg_clk);
    if (!rst_n) return;
    ctl_req = 1'b1;
    ctl_we = write;
    ctl_addr = addr;
    ctl_wdata = data;
    if (write && addr == ADDR_CTRL && data[0]) commit_issued = 1'b1;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (!rst_n) begin
        ctl_req = 1'b0;
        return;
      end
      if (ctl_ack === 1'b1) break;
      waited++;
      if (waited > CTL_TIMEOUT_CYCLES) begin
        fail($sformatf("ctl %s of 0x%02h not acknowledged in %0d cfg_clk cycles",
                       write ? "write" : "read", addr, CTL_TIMEOUT_CYCLES));
        ctl_req = 1'b0;
        @(negedge cfg_clk);
        return;
      end
    end
    rdata = ctl_rdata;
    ctl_req = 1'b0;
    ctl_we = 1'b0;
    ok = 1'b1;
    @(negedge cfg_clk);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    ctl_access(1'b1, addr, data, unused, ok);
    if (!ok) fail($sformatf("write of 0x%08h to 0x%02h did not complete", data, addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit ok;
    ctl_access(1'b0, addr, '0, data, ok);
    if (!ok) fail($sformatf("read of 0x%02h did not complete", addr));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  function automatic string cut_text(input bit acked);
    if (acked) return "acknowledged before the reset";
    return "cut by the reset";
  endfunction

  function automatic string raise_text(input bit in_reset);
    if (in_reset) return "raised in reset";
    return "raised in that cycle";
  endfunction

  // A read timed to the cfg domain's first cycle out of reset. The request
  // is raised either while the domain is held in reset (in_reset), which the
  // port must hold off until the reset ends, or in that first cycle. Both
  // ways the third cfg_clk edge after rst_n rises takes it, and ctl_ack is 1
  // in the cycle after that edge.
  task automatic first_cycle_read(input bit in_reset, input logic [7:0] addr, input logic [31:0] expected,
                                  input string what, output int ack_edge);
    int waited;
    ack_edge = -1;
    if (in_reset) begin
      wait (rst_n === 1'b0);
      do @(negedge cfg_clk); while (!rst_n && cfg_low_edges < RESET_SYNC_EDGES);
      if (rst_n) begin
        fail($sformatf("%s: reset ended before the cfg domain was held in it", what));
        return;
      end
      first_cycle_in_reset++;
    end else begin
      wait (rst_n === 1'b1);
      do @(negedge cfg_clk); while (cfg_high_edges < RESET_SYNC_EDGES);
      if (cfg_high_edges != RESET_SYNC_EDGES) begin
        fail($sformatf("%s: request raised %0d cfg_clk edges after rst_n rose, not in the cfg domain's first cycle",
                       what, cfg_high_edges));
      end
    end
    first_cycle_requests++;
    ctl_req = 1'b1;
    ctl_we = 1'b0;
    ctl_addr = addr;
    ctl_wdata = '0;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (ctl_ack === 1'b1) break;
      waited++;
      if (waited > CTL_TIMEOUT_CYCLES) begin
        fail($sformatf("%s: read of 0x%02h not acknowledged in %0d cfg_clk cycles", what, addr, CTL_TIMEOUT_CYCLES));
        ctl_req = 1'b0;
        return;
      end
    end
    ack_edge = rst_n ? cfg_high_edges : 0;
    if (ack_edge != RESET_SYNC_EDGES + 1) begin
      fail($sformatf("%s: ctl_ack after cfg_clk edge %0d from rst_n rising, expected edge %0d (the cycle after the first edge out of reset)",
                     what, ack_edge, RESET_SYNC_EDGES + 1));
    end
    if (ctl_rdata !== expected) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h in the cfg domain's first cycle, expected 0x%08h",
                     what, addr, ctl_rdata, expected));
    end
    ctl_req = 1'b0;
    @(negedge cfg_clk);
  endtask

  // One write with rst_n falling on core_clk edge `step` - L of the request,
  // where edge 1 is the request's first core_clk edge and L is the number of
  // whole core_clk periods in SWEEP_LEAD_CFG_CYCLES. The edges are counted
  // from the clock as generated, so each step moves the reset by exactly one
  // core_clk edge at any period. The host raises the request without looking
  // at rst_n and drops it when it sees rst_n low. Returns once the reset has
  // fallen, with the first edge of each domain that ran in reset, counted
  // from the request (edge 1 is the first edge that can take it).
  task automatic swept_write(input int step, input logic [7:0] addr, input logic [31:0] data,
                             output bit acked, output real fall_ns, output int cfg_edge, output int core_edge);
    int start_resets;
    int unsigned raise_cfg;
    int unsigned raise_core;
    real raise_ns;
    int unsigned rise_cycle;
    longint rise_ps;
    longint period_ps;
    longint raise_ps;
    longint first_rise_ps;
    longint fall_edge_ps;
    real now_ns;
    start_resets = resets_applied;
    acked = 1'b0;
    // core_clk phase and period as generated
    @(posedge core_clk);
    now_ns = $realtime;  // $realtime rounds to ns inside an expression here
    rise_ps = longint'(now_ns * 1000.0);
    #(0.001);  // after core_side has counted this edge
    rise_cycle = cycle;
    @(posedge core_clk);
    now_ns = $realtime;
    period_ps = longint'(now_ns * 1000.0) - rise_ps;
    @(negedge cfg_clk);
    now_ns = $realtime;
    raise_ps = longint'(now_ns * 1000.0) + longint'(real'(SWEEP_LEAD_CFG_CYCLES) * 2000.0 * CFG_HALF_NS);
    first_rise_ps = rise_ps + period_ps * ((raise_ps - rise_ps) / period_ps + 1);
    sweep_delay_edges = step - int'((raise_ps - longint'(now_ns * 1000.0)) / period_ps);
    fall_edge_ps = first_rise_ps + period_ps * sweep_delay_edges;
    fork
      begin
        #(real'(fall_edge_ps - longint'(now_ns * 1000.0)) / 1000.0 + RESET_OFFSET_NS);
        reset_pulse(RESET_MIN_NS);
      end
    join_none
    repeat (SWEEP_LEAD_CFG_CYCLES) @(negedge cfg_clk);
    raise_ns = $realtime;
    raise_cfg = cfg_cycle;
    // core edges before the request's first one; a core edge at the raise
    // itself counts as before it, whichever process the simulator runs first
    raise_core = rise_cycle + int'((first_rise_ps - rise_ps) / period_ps) - 1;
    ctl_req = 1'b1;
    ctl_we = 1'b1;
    ctl_addr = addr;
    ctl_wdata = data;
    if (rst_n && addr == ADDR_CTRL && data[0]) commit_issued = 1'b1;
    forever begin
      @(negedge cfg_clk);
      if (ctl_ack === 1'b1) begin
        acked = 1'b1;
        break;
      end
      if (!rst_n) break;
    end
    ctl_req = 1'b0;
    ctl_we = 1'b0;
    wait (resets_applied != start_resets);
    wait (core_low_edges >= RESET_SYNC_EDGES && cfg_low_edges >= RESET_SYNC_EDGES);
    fall_ns = reset_fall_ns - raise_ns;
    cfg_edge = int'(cfg_reset_edge) + 1 - int'(raise_cfg);
    core_edge = int'(core_reset_edge) + 1 - int'(raise_core);
  endtask

  // A request that no reset meets: cfg_clk edges from raise to ctl_ack
  task automatic timed_write(input logic [7:0] addr, input logic [31:0] data, output int ack_edges);
    int unsigned raise_cfg;
    logic [31:0] unused;
    bit ok;
    @(negedge cfg_clk);
    raise_cfg = cfg_cycle;
    ctl_req = 1'b1;
    ctl_we = 1'b1;
    ctl_addr = addr;
    ctl_wdata = data;
    if (addr == ADDR_CTRL && data[0]) commit_issued = 1'b1;
    ack_edges = -1;
    for (int waited = 0; waited <= CTL_TIMEOUT_CYCLES; waited++) begin
      @(negedge cfg_clk);
      if (ctl_ack === 1'b1) begin
        ack_edges = int'(cfg_cycle - raise_cfg);
        break;
      end
    end
    ctl_req = 1'b0;
    ctl_we = 1'b0;
    if (ack_edges < 0) fail($sformatf("write of 0x%08h to 0x%02h not acknowledged in %0d cfg_clk cycles",
                                      data, addr, CTL_TIMEOUT_CYCLES));
    @(negedge cfg_clk);
  endtask

  // KEY write in the cfg domain alone (no commit, core idle), reset swept over
  // every core_clk cycle from before the request to after its acknowledge.
  // After each reset KEY and ERROR hold their reset values.
  task automatic write_sweep();
    bit acked;
    real fall_ns;
    int cfg_edge;
    int core_edge;
    int ack_edge;
    int cut = 0;
    int cfg_first = 1000;
    int cfg_last = -1000;
    for (int step = 0; step < WRITE_SWEEP_STEPS; step++) begin
      swept_write(step, ADDR_KEY, KEY_SWEEP, acked, fall_ns, cfg_edge, core_edge);
      first_cycle_read(step % 2 == 1, ADDR_KEY, KEY_RESET, $sformatf("KEY write sweep step %0d", step), ack_edge);
      reg_expect(ADDR_ERROR, 32'h0, $sformatf("ERROR after KEY write sweep step %0d", step));
      if (ws_accepted != 0) fail($sformatf("KEY write sweep step %0d: %0d beats accepted without a commit", step, ws_accepted));
      if (!acked) cut++;
      if (cfg_edge < cfg_first) cfg_first = cfg_edge;
      if (cfg_edge > cfg_last) cfg_last = cfg_edge;
      $display("reset sweep: KEY write, step %0d: rst_n fell %0.3f ns from the request; cfg logic in reset from edge %0d, core from edge %0d; write %s; KEY 0x%08h read in the first cfg_clk cycle (request %s, ctl_ack after edge %0d)",
               step, fall_ns, cfg_edge, core_edge, cut_text(acked), KEY_RESET, raise_text(step % 2 == 1), ack_edge);
    end
    if (cfg_first > 0 || cfg_last < 3) begin
      fail($sformatf("KEY write sweep reached cfg edges %0d to %0d of the request; it must reach 0 to 3", cfg_first, cfg_last));
    end
    $display("reset sweep: KEY write, %0d resets of %0.1f ns from cfg edge %0d to %0d of the request, %0d writes cut; KEY 0x%08h and ERROR 0 after every one",
             WRITE_SWEEP_STEPS, RESET_MIN_NS, cfg_first, cfg_last, cut, KEY_RESET);
  endtask

  // COMMIT with the reset swept over every core_clk cycle of the commit
  // handshake, both domains, and of the free-running status handshake.
  // Before each reset the engine is configured and counts one framing error
  // (the one beat offered carries ws_tlast on beat 0); after it, every
  // status register and the shadow set read their reset values, and no beat
  // is accepted until the next commit.
  task automatic commit_sweep();
    logic [7:0] first_addr [4] = '{ADDR_STATUS, ADDR_FRAME_ERRORS, ADDR_KEY, ADDR_WELLS_OUT};
    logic [31:0] first_value [4] = '{32'h0, 32'h0, KEY_RESET, 32'h0};
    bit acked;
    real fall_ns;
    int cfg_edge;
    int core_edge;
    int ack_edge;
    int commit_edges;
    int commit_edges_max = 0;
    int cut = 0;
    int cfg_first = 1000;
    int cfg_last = -1000;
    int core_first = 1000;
    int core_last = -1000;
    bit core_seen [SWEEP_EDGE_SPAN * 8];
    int core_gaps = 0;
    foreach (core_seen[i]) core_seen[i] = 1'b0;
    for (int step = 0; step < COMMIT_SWEEP_STEPS; step++) begin
      int which;
      which = step % 4;

      // configured, one framing error counted
      timed_write(ADDR_CTRL, 32'h1, commit_edges);
      if (commit_edges > commit_edges_max) commit_edges_max = commit_edges;
      if (ws_accepted != 1) begin
        fail($sformatf("commit sweep step %0d: %0d beats accepted when COMMIT was acknowledged; expected the one beat offered since the core domain's first cycle",
                       step, ws_accepted));
      end
      repeat (STATUS_AGE_CYCLES) @(posedge cfg_clk);
      reg_expect(ADDR_STATUS, 32'h1, $sformatf("STATUS before commit sweep step %0d", step));
      reg_expect(ADDR_FRAME_ERRORS, 32'h1, $sformatf("FRAME_ERRORS before commit sweep step %0d", step));

      // the commit that the reset meets
      swept_write(step, ADDR_CTRL, 32'h1, acked, fall_ns, cfg_edge, core_edge);
      first_cycle_read(step % 2 == 1, first_addr[which], first_value[which],
                       $sformatf("commit sweep step %0d", step), ack_edge);
      reg_expect(ADDR_STATUS, 32'h0, $sformatf("STATUS after commit sweep step %0d", step));
      reg_expect(ADDR_FRAME_ERRORS, 32'h0, $sformatf("FRAME_ERRORS after commit sweep step %0d", step));
      reg_expect(ADDR_KEY, KEY_RESET, $sformatf("KEY after commit sweep step %0d", step));
      if (ws_accepted != 0) begin
        fail($sformatf("commit sweep step %0d: %0d beats accepted after the reset without a commit", step, ws_accepted));
      end
      if (!acked) cut++;
      if (cfg_edge < cfg_first) cfg_first = cfg_edge;
      if (cfg_edge > cfg_last) cfg_last = cfg_edge;
      if (core_edge < core_first) core_first = core_edge;
      if (core_edge > core_last) core_last = core_edge;
      if (core_edge >= -SWEEP_EDGE_SPAN && core_edge < 7 * SWEEP_EDGE_SPAN) core_seen[core_edge + SWEEP_EDGE_SPAN] = 1'b1;
      $display("reset sweep: COMMIT, step %0d: rst_n fell %0.3f ns from the request; cfg logic in reset from edge %0d, core from edge %0d; commit %s; 0x%02h read 0x%08h in the first cfg_clk cycle (request %s, ctl_ack after edge %0d); STATUS 0, FRAME_ERRORS 0, KEY 0x%08h, no beat accepted",
               step, fall_ns, cfg_edge, core_edge, cut_text(acked), first_addr[which], first_value[which],
               raise_text(step % 2 == 1), ack_edge, KEY_RESET);
    end

    // the sweep must cover every cycle of the handshake, one core cycle a step
    for (int edge_index = core_first; edge_index <= core_last; edge_index++) begin
      if (edge_index >= -SWEEP_EDGE_SPAN && edge_index < 7 * SWEEP_EDGE_SPAN && !core_seen[edge_index + SWEEP_EDGE_SPAN]) core_gaps++;
    end
    if (cfg_first > 0 || cfg_last <= commit_edges_max || core_gaps != 0) begin
      fail($sformatf("commit sweep reached cfg edges %0d to %0d and core edges %0d to %0d with %0d core edges missed; it must reach cfg edges 0 to %0d, one past the acknowledge",
                     cfg_first, cfg_last, core_first, core_last, core_gaps, commit_edges_max + 1));
    end
    $display("reset sweep: COMMIT, %0d resets of %0.1f ns from cfg edge %0d to %0d and core edge %0d to %0d of the request (acknowledge on cfg edge %0d), %0d commits cut; reset values and no accepted beat after every one",
             COMMIT_SWEEP_STEPS, RESET_MIN_NS, cfg_first, cfg_last, core_first, core_last, commit_edges_max, cut);
  endtask

  // GEOMETRY gives passes per level and lane count
  task automatic read_geometry(output int passes, output int lanes);
    logic [31:0] data;
    reg_read(ADDR_GEOMETRY, data);
    passes = int'(data[7:0]);
    lanes = int'(data[15:8]);
    if (passes == 0) begin
      fail("passes_per_level unreadable: GEOMETRY reads 0");
    end else if (lanes < 3 || lanes > 6 || passes != (16 + lanes - 1) / lanes) begin
      fail($sformatf("GEOMETRY 0x%08h: %0d passes per level at %0d lanes, expected ceil(16 / LANES) with LANES 3 to 6",
                     data, passes, lanes));
    end
  endtask

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(output bit ok);
    string path;
    ok = 1'b0;
    case_dir = {case_root, "/", case_name};
    path = {case_dir, "/counts.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s is missing: %s cannot be read", case_name, path));
      return;
    end
    for (int i = 0; i < 4; i++) count_mem[i] = '0;
    $readmemh(path, count_mem);
    n_ws = int'(count_mem[0]);
    n_ctl = int'(count_mem[1]);
    n_exp = int'(count_mem[2]);
    n_rd = int'(count_mem[3]);
    if (n_ws > MAX_WS || n_ctl > MAX_CTL || n_exp > MAX_EXP || n_rd > MAX_RD) begin
      fail($sformatf("case %s exceeds the bench arrays: %0d ws beats, %0d ctl writes, %0d results, %0d reads",
                     case_name, n_ws, n_ctl, n_exp, n_rd));
      return;
    end
    if (n_ws == 0 || n_ctl == 0) begin
      fail($sformatf("case %s has %0d ws beats and %0d ctl writes; a run needs both", case_name, n_ws, n_ctl));
      return;
    end
    foreach (ws_mem[i]) ws_mem[i] = '0;
    foreach (ctl_mem[i]) ctl_mem[i] = '0;
    foreach (exp_mem[i]) exp_mem[i] = '0;
    foreach (rd_mem[i]) rd_mem[i] = '0;
    foreach (path_list[i]) begin
      path = {case_dir, "/", path_list[i]};
      if (!file_exists(path)) begin
        if (path_list[i] == "exp.hex" && n_exp == 0) continue;
        fail($sformatf("case %s is missing %s", case_name, path));
        return;
      end
    end
    $readmemh({case_dir, "/ws.hex"}, ws_mem, 0, n_ws - 1);
    $readmemh({case_dir, "/ctl.hex"}, ctl_mem, 0, n_ctl - 1);
    if (n_exp > 0) $readmemh({case_dir, "/exp.hex"}, exp_mem, 0, n_exp - 1);
    if (n_rd > 0) begin
      path = {case_dir, "/rd.hex"};
      if (!file_exists(path)) begin
        fail($sformatf("case %s lists %0d register reads but %s is missing", case_name, n_rd, path));
        return;
      end
      $readmemh(path, rd_mem, 0, n_rd - 1);
    end
    for (int i = 1; i < n_ctl; i++) begin
      if (ctl_mem[i][55:40] < ctl_mem[i - 1][55:40]) begin
        fail($sformatf("case %s: ctl write %0d has beat index %0d after %0d", case_name, i,
                       ctl_mem[i][55:40], ctl_mem[i - 1][55:40]));
        return;
      end
    end

    // the first group ends at 64 beats or with the well that carries ws_tuser
    first_group_beats = n_ws < 64 ? n_ws : 64;
    for (int i = 0; i < first_group_beats; i++) begin
      if (ws_mem[i][129]) begin
        first_group_beats = (i / BEATS_PER_WELL + 1) * BEATS_PER_WELL;
        break;
      end
    end
    $display("case %s: %0d ws beats, %0d ctl writes, %0d result beats, %0d register reads",
             case_name, n_ws, n_ctl, n_exp, n_rd);
    ok = 1'b1;
  endtask

  // STATUS back to back while the first group is fitted, from
  // BUSY_SETTLE_CYCLES after its last beat until its first result beat;
  // a read that ends after that beat is not judged
  task automatic poll_busy(input int start_resets);
    logic [31:0] data;
    bit ok;
    while (rs_count == 0 && resets_applied == start_resets) begin
      if (!first_group_in || cycle - first_group_cycle < BUSY_SETTLE_CYCLES) begin
        @(posedge cfg_clk);
      end else begin
        ctl_access(1'b0, ADDR_STATUS, '0, data, ok);
        if (!ok || resets_applied != start_resets || rs_count != 0) return;
        busy_reads++;
        if (data !== 32'h3) begin
          fail($sformatf("STATUS reads 0x%08h at cycle %0d, %0d cycles after the first group's last beat and before its first result: expected 0x00000003 (configured, busy)",
                         data, cycle, cycle - first_group_cycle));
        end
      end
    end
  endtask

  // one pass over the case: ID read in the first cfg_clk cycle, ctl writes
  // ahead of their beats, then every result; aborted = 1 when a reset ends it
  task automatic run_case(input bit request_in_reset, output bit aborted);
    int start_resets;
    int ack_edge;
    logic [31:0] data;
    bit ok;
    aborted = 1'b0;
    start_resets = resets_applied;
    ctl_done = 0;
    commit_issued = 1'b0;
    stream_on = 1'b1;

    // identity in the first cycle after reset
    first_cycle_read(request_in_reset, ADDR_ID, ID_VALUE, "ID after reset", ack_edge);
    if (resets_applied != start_resets) begin
      aborted = 1'b1;
      return;
    end

    // control writes before their beats
    for (int i = 0; i < n_ctl; i++) begin
      int beat;
      beat = int'(ctl_mem[i][55:40]);
      while (ws_accepted < beat && resets_applied == start_resets) @(posedge cfg_clk);
      if (resets_applied != start_resets) begin
        aborted = 1'b1;
        return;
      end
      ctl_access(1'b1, ctl_mem[i][39:32], ctl_mem[i][31:0], data, ok);
      if (!ok || resets_applied != start_resets) begin
        aborted = 1'b1;
        return;
      end
      ctl_done = i + 1;
    end

    poll_busy(start_resets);

    // all beats in, all results out
    while ((ws_accepted < n_ws || rs_count < n_exp) && resets_applied == start_resets) begin
      @(posedge core_clk);
    end
    if (resets_applied != start_resets) begin
      aborted = 1'b1;
      return;
    end

    // no beat beyond the last
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    if (resets_applied != start_resets) aborted = 1'b1;
  endtask

  // register reads after the stream
  task automatic check_registers_after_case();
    logic [31:0] data;
    int passes;
    int lanes;

    // status snapshot settles
    repeat (STATUS_AGE_CYCLES) @(posedge cfg_clk);

    for (int i = 0; i < n_rd; i++) begin
      reg_read(rd_mem[i][39:32], data);
      if (data !== rd_mem[i][31:0]) begin
        fail($sformatf("case read %0d: register 0x%02h reads 0x%08h, expected 0x%08h",
                       i, rd_mem[i][39:32], data, rd_mem[i][31:0]));
      end
    end
    reg_expect(ADDR_WELLS_OUT, 32'(n_exp / 2), "WELLS_OUT after the stream");
    reg_expect(ADDR_GROUPS_DONE, 32'(groups), "GROUPS_DONE after the stream");
    reg_expect(ADDR_FRAME_ERRORS, 32'(frame_expected),
               $sformatf("FRAME_ERRORS after %0d accepted beats with %0d ws_tlast missing on beat 7 and %0d extra",
                         ws_accepted, tlast_missing, tlast_extra));
    for (int i = 0; i < IDLE_STATUS_READS; i++) begin
      reg_read(ADDR_STATUS, data);
      if (data !== 32'h1) begin
        fail($sformatf("STATUS read %0d of %0d after the stream: 0x%08h, expected 0x00000001 (configured, not busy)",
                       i, IDLE_STATUS_READS, data));
        break;
      end
    end
    if (busy_reads == 0) fail("STATUS: no read fell between the first group's last beat and its first result");
    $display("status: %0d STATUS reads busy during the first group's fit, %0d idle after the stream",
             busy_reads, IDLE_STATUS_READS);
    reg_read(ADDR_LOOP_LAT, data);
    if (data[7:0] != 8'(LOOP_LATENCY)) begin
      fail($sformatf("LOOP_LAT reads %0d cycles, expected %0d", data[7:0], LOOP_LATENCY));
    end
    read_geometry(passes, lanes);
    $display("registers: %0d case reads, WELLS_OUT %0d, GROUPS_DONE %0d, FRAME_ERRORS %0d, LOOP_LAT %0d, GEOMETRY %0d passes at %0d lanes",
             n_rd, n_exp / 2, groups, frame_expected, data[7:0], passes, lanes);

    if (test_name == "workload") begin
      $display("FIGURE loop_latency_cycles %0d", data[7:0]);
      if (passes != 0) $display("FIGURE passes_per_level %0d", passes);
    end
  endtask

  // Steady-state throughput: core cycles from the first result beat of group
  // 1 to the first result beat of the last group, over the wells of the
  // groups in between. Group 0 carries the start-up latency and the last
  // group has no successor, so neither enters the figure.
  task automatic report_throughput();
    int unsigned span;
    int wells;
    int per_well;
    if (groups < 3) begin
      fail($sformatf("workload gave %0d result groups; the steady-state figure needs at least 3", groups));
      return;
    end
    span = group_cycle[groups - 1] - group_cycle[1];
    wells = group_well[groups - 1] - group_well[1];
    if (wells <= 0) begin
      fail("workload: no wells between group 1 and the last group");
      return;
    end
    per_well = int'((span + wells - 1) / wells);
    $display("workload: group 1 first result at cycle %0d, group %0d first result at cycle %0d, %0d cycles over %0d wells",
             group_cycle[1], groups - 1, group_cycle[groups - 1], span, wells);
    $display("FIGURE cycles_per_well %0d", per_well);
  endtask

  // framing run: the case must hold both kinds of error, the model must agree
  // with the bench's own count, and the results stay those of a framed stream
  task automatic report_frame();
    int model_count;
    model_count = -1;
    for (int i = 0; i < n_rd; i++) begin
      if (rd_mem[i][39:32] == ADDR_FRAME_ERRORS) model_count = int'(rd_mem[i][31:0]);
    end
    if (tlast_missing == 0 || tlast_extra == 0) begin
      fail($sformatf("frame: the stream has %0d ws_tlast missing on beat 7 and %0d extra; the run needs both",
                     tlast_missing, tlast_extra));
    end
    if (model_count != frame_expected) begin
      fail($sformatf("frame: the model expects FRAME_ERRORS %0d, the bench counted %0d framing errors",
                     model_count, frame_expected));
    end
    $display("frame: FRAME_ERRORS checked at %0d (%0d ws_tlast missing on beat 7, %0d extra on beats 0 to 6) over %0d accepted beats, model %0d; ws_tlast random in %0d idle cycles; %0d result beats with %0d mismatches",
             frame_expected, tlast_missing, tlast_extra, ws_accepted, model_count, idle_tlast_toggles,
             rs_count, mismatches);
  endtask

  task automatic report_ring();
    if (ring_measured != RING_LATENCY) begin
      fail($sformatf("ring latency measured %0d cycles from the first frame, expected %0d", ring_measured, RING_LATENCY));
    end
    if (ring_frames == 0) fail("ring: no frame forwarded");
    $display("ring: %0d frames forwarded in exactly %0d cycles, %0d of them with rst_n low",
             ring_frames, RING_LATENCY, ring_frames_in_reset);
    $display("FIGURE ring_latency_cycles %0d", ring_measured);
  endtask

  task automatic load_case_or_finish();
    bit ok;
    load_case(ok);
    if (!ok) finish_run();
  endtask

  // One pass of the case that a reset of minimum length ends at the given
  // point of its traffic. The pass must be cut; the next starts with the ID
  // read in the cfg domain's first cycle.
  task automatic reset_pass(input int point, input bit request_in_reset);
    bit aborted;
    pass_point = point;
    pass_beats = n_ws < 64 ? n_ws : 64;
    pass_mid_beats = BEATS_PER_WELL * $urandom_range(1, pass_beats / BEATS_PER_WELL - 1)
                     + $urandom_range(1, BEATS_PER_WELL - 1);
    rs_hold_after = point == RESET_MID_RESULTS ? 1 : -1;
    stream_on = 1'b0;
    offer_early = 1'b1;
    fork
      begin
        int stall;
        case (pass_point)
          RESET_MID_STREAM: begin
            wait (ws_accepted >= pass_mid_beats);
            $display("reset: mid-stream, asserted at cycle %0d with %0d ws beats accepted (beat %0d of well %0d next), ws_tvalid %b",
                     cycle, ws_accepted, ws_accepted % BEATS_PER_WELL, ws_accepted / BEATS_PER_WELL, ws_tvalid);
            apply_reset(RESET_MIN_NS);
          end
          RESET_MID_FIT: begin
            wait (ws_accepted >= pass_beats);
            repeat (1000 + $urandom_range(0, 3000)) @(posedge core_clk);
            $display("reset: mid-fit, asserted at cycle %0d, %0d ws beats accepted, %0d rs beats seen",
                     cycle, ws_accepted, rs_count);
            apply_reset(RESET_MIN_NS);
          end
          RESET_MID_RESULTS: begin
            wait (rs_count == 1 && rs_tvalid === 1'b1);
            stall = $urandom_range(1, RESULT_STALL_MAX_CYCLES);
            repeat (stall) @(posedge core_clk);
            $display("reset: mid-result, asserted at cycle %0d with result beat %0d held by rs_tready low for %0d cycles (rs_tvalid %b, well %0d beat 1)",
                     cycle, rs_count, stall, rs_tvalid, rs_count / 2);
            apply_reset(RESET_MIN_NS);
          end
          default: ;
        endcase
      end
    join_none
    run_case(request_in_reset, aborted);
    rs_hold_after = -1;
    if (point == RESET_NONE) begin
      if (aborted) fail("reset run: the last pass was cut");
      return;
    end
    if (!aborted) fail($sformatf("reset run: the pass finished before its reset (point %0d)", point));
    stream_on = 1'b0;
    ctl_done = 0;
    commit_issued = 1'b0;
  endtask

  // Reset run: the KEY write and COMMIT sweeps from the power-up state, then
  // the case cut by a reset mid-stream, mid-fit and mid-result, and the case
  // in full, compared with the model. Every reset is of minimum length.
  task automatic reset_passes();
    int ack_edge;
    int resets_before;

    // one beat with ws_tlast on beat 0: accepted only after a commit, and
    // counted as a framing error
    n_ws = 1;
    n_ctl = 0;
    n_exp = 0;
    ws_mem[0] = {4'h1, 128'h0123_4567_89AB_CDEF_0011_2233_4455_6677};
    stream_on = 1'b1;
    first_cycle_read(1'b0, ADDR_ID, ID_VALUE, "ID after power-up", ack_edge);
    write_sweep();
    commit_sweep();
    stream_on = 1'b0;

    // the case, from a reset in the middle of the sweeps' state
    load_case_or_finish();
    apply_reset(RESET_MIN_NS);
    reset_pass(RESET_MID_STREAM, 1'b0);
    reset_pass(RESET_MID_FIT, 1'b1);
    reset_pass(RESET_MID_RESULTS, 1'b0);
    reset_pass(RESET_NONE, 1'b1);
    $display("reset: %0d resets of %0.1f ns after power-up: rst_n low for %0d to %0d core_clk edges and %0d to %0d cfg_clk edges",
             resets_applied, RESET_MIN_NS, core_reset_edges_min, core_reset_edges_max, cfg_reset_edges_min, cfg_reset_edges_max);
    $display("reset: core domain out of reset ahead of the cfg domain after %0d releases, %0d cycles in all, ws_tvalid high in %0d: ws_tready 0 and rs_tvalid 0 throughout",
             core_alone_windows, core_alone_cycles, core_alone_offers);
    $display("reset: %0d core domain releases, a beat offered in the first cycle out of reset in %0d, never accepted",
             core_releases, core_first_offers);
    $display("reset: %0d control reads in the cfg domain's first cycle out of reset, %0d of them raised in reset; every one acknowledged in the cycle after edge %0d from rst_n rising",
             first_cycle_requests, first_cycle_in_reset, RESET_SYNC_EDGES + 1);
    if (core_first_offers == 0 || core_alone_offers == 0 || first_cycle_in_reset == 0) begin
      fail("reset run: a release went without its first-cycle access");
    end
  endtask

  // case-driven runs
  task automatic case_run();
    bit ok;
    bit aborted;
    real limit_ns;

    load_case(ok);
    if (!ok) finish_run();

    // global watchdog scaled by the groups in the case
    limit_ns = real'((n_ws / 64 + 4) * 30000) * core_period_ns;
    if (random_ready || random_gaps) limit_ns = limit_ns * 3.0;
    if (reset_run) limit_ns = limit_ns * 2.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run exceeded %0.0f ns with %0d of %0d ws beats and %0d of %0d rs beats",
                       limit_ns, ws_accepted, n_ws, rs_count, n_exp));
        finish_run();
      end
    join_none

    // power-up reset
    #(POWER_UP_RESET_NS);
    rst_n = 1'b1;

    if (reset_run) begin
      reset_passes();
    end else begin
      run_case(1'b0, aborted);
      if (aborted) begin
        fail("case did not complete");
        finish_run();
      end
    end

    $display("%s: %0d ws beats accepted, %0d result beats compared, %0d mismatches, %0d wells in %0d groups",
             test_name, ws_accepted, rs_count, mismatches, rs_count / 2, groups);
    if (rs_count != n_exp) fail($sformatf("%0d result beats, expected %0d", rs_count, n_exp));
    $display("%s: ws_tready low in %0d cycles of reset or before the commit, rs_tvalid low in %0d cycles of reset or before the first well",
             test_name, quiet_ready_cycles, quiet_valid_cycles);
    $display("FIGURE cycles %0d", last_result_cycle - first_accept_cycle);

    check_registers_after_case();
    if (test_name == "workload") report_throughput();
    if (test_name == "frame") report_frame();
    report_ring();
  endtask

  // register map from the specification, before any commit
  task automatic register_checks();
    logic [31:0] data;
    int passes;
    int lanes;
    reg_expect(ADDR_KEY, 32'h0002_0002, "KEY reset value");
    reg_expect(ADDR_CF_BOUNDS, 32'h0, "CF_BOUNDS reset value");
    reg_expect(ADDR_IE_BOUNDS, 32'h0, "IE_BOUNDS reset value");
    reg_expect(ADDR_RATE_EST, 32'h0, "RATE_EST reset value");
    for (int i = 0; i < 4; i++) begin
      reg_expect(ADDR_FLOW_ORDER0 + 8'(4 * i), 32'h9393_9393, "FLOW_ORDER reset value");
    end
    reg_expect(ADDR_ERROR, 32'h0, "ERROR reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS before any commit");
    reg_expect(ADDR_WELLS_OUT, 32'h0, "WELLS_OUT reset value");
    reg_expect(ADDR_GROUPS_DONE, 32'h0, "GROUPS_DONE reset value");
    reg_expect(ADDR_LOOP_LAT, 32'h0, "LOOP_LAT reset value");
    reg_expect(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS reset value");
    read_geometry(passes, lanes);

    // read and write back
    reg_write(ADDR_KEY, 32'h00A5_000B);
    reg_expect(ADDR_KEY, 32'h00A5_000B, "KEY write of 11 flows");
    reg_write(ADDR_KEY, 32'h8000_0010);
    reg_expect(ADDR_KEY, 32'h8000_0010, "KEY write of 16 flows");
    reg_write(ADDR_KEY, 32'h0001_0002);
    reg_expect(ADDR_KEY, 32'h0001_0002, "KEY write of 2 flows");
    reg_write(ADDR_CF_BOUNDS, 32'h2345_0123);
    reg_expect(ADDR_CF_BOUNDS, 32'h2345_0123, "CF_BOUNDS write");
    reg_write(ADDR_IE_BOUNDS, 32'h1111_1111);
    reg_expect(ADDR_IE_BOUNDS, 32'h1111_1111, "IE_BOUNDS write with lo = hi");
    reg_write(ADDR_RATE_EST, 32'h2AAA_1555);
    reg_expect(ADDR_RATE_EST, 32'h2AAA_1555, "RATE_EST write");
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_FLOW_ORDER0 + 8'(4 * i), 32'h1B1B_1B1B ^ 32'(i * 32'h0101_0101));
    end
    for (int i = 0; i < 4; i++) begin
      reg_expect(ADDR_FLOW_ORDER0 + 8'(4 * i), 32'h1B1B_1B1B ^ 32'(i * 32'h0101_0101), "FLOW_ORDER write");
    end
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after accepted writes");

    // refused key writes keep the register and set ERROR bit 0
    reg_write(ADDR_KEY, 32'h0001_0001);
    reg_expect(ADDR_KEY, 32'h0001_0002, "KEY after a refused 1-flow key");
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after a refused 1-flow key");
    reg_write(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after writing 0");
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after clearing bit 0");
    reg_write(ADDR_KEY, 32'h000F_0004);
    reg_expect(ADDR_KEY, 32'h0001_0002, "KEY after a refused key without a 0-mer");
    reg_write(ADDR_KEY, 32'hFFF0_0004);
    reg_expect(ADDR_KEY, 32'h0001_0002, "KEY after a refused key without a 1-mer");
    reg_write(ADDR_KEY, 32'h0001_0011);
    reg_expect(ADDR_KEY, 32'h0001_0002, "KEY after a refused 17-flow key");
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after refused keys");

    // refused bounds keep the register and set ERROR bit 1
    reg_write(ADDR_CF_BOUNDS, 32'h0100_0200);
    reg_expect(ADDR_CF_BOUNDS, 32'h2345_0123, "CF_BOUNDS after a refused write with lo > hi");
    reg_expect(ADDR_ERROR, 32'h3, "ERROR after a refused CF bounds write");
    reg_write(ADDR_ERROR, 32'h2);
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after clearing bit 1");
    reg_write(ADDR_IE_BOUNDS, 32'h0000_0001);
    reg_expect(ADDR_IE_BOUNDS, 32'h1111_1111, "IE_BOUNDS after a refused write with lo > hi");
    reg_expect(ADDR_ERROR, 32'h3, "ERROR after a refused IE bounds write");
    reg_write(ADDR_ERROR, 32'h3);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after clearing both bits");

    // read-only and unmapped addresses
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(8'h2C, 32'hFFFF_FFFF);
    reg_expect(8'h2C, 32'h0, "unmapped 0x2C");
    reg_write(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF);
    reg_expect(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a write");
    reg_write(8'h48, 32'hFFFF_FFFF);
    reg_expect(8'h48, 32'h0, "unmapped 0x48");
    reg_expect(8'hFC, 32'h0, "unmapped 0xFC");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS without a commit");
    $display("registers: reset values, write and read back, refused KEY and bounds writes, ERROR clear, read-only and unmapped addresses checked");
  endtask

  // ring run: single-cycle frames, bursts, forwarding through resets, and a
  // well beat that stays unaccepted without a commit
  task automatic ring_run();
    int ack_edge;

    fork
      begin
        #(real'(200000) * core_period_ns);
        fail("watchdog: ring run exceeded 200000 core cycles");
        finish_run();
      end
    join_none

    ring_mode = RING_SINGLE;
    n_ws = 1;
    ws_mem[0] = {4'h0, 128'h0123_4567_89AB_CDEF_0011_2233_4455_6677};
    ctl_mem[0] = '0;
    n_ctl = 0;
    offer_early = 1'b1;
    stream_on = 1'b1;

    #(POWER_UP_RESET_NS);
    rst_n = 1'b1;

    first_cycle_read(1'b0, ADDR_ID, ID_VALUE, "ID after power-up", ack_edge);
    register_checks();
    if (ws_accepted != 0) fail($sformatf("%0d ws beats accepted without a commit", ws_accepted));
    $display("ws: beat 0 offered from the first core_clk cycle, not accepted in %0d cycles without a commit", cycle);

    repeat (300) @(posedge core_clk);
    ring_mode = RING_BURST;
    repeat (600) @(posedge core_clk);

    // minimum reset in a burst, then a longer one with every cycle valid
    apply_reset(RESET_MIN_NS);
    repeat (200) @(posedge core_clk);
    ring_mode = RING_FULL;
    repeat (50) @(posedge core_clk);
    apply_reset(3.0 * RESET_MIN_NS);
    repeat (100) @(posedge core_clk);
    ring_mode = RING_SINGLE;
    repeat (100) @(posedge core_clk);
    ring_mode = RING_RANDOM;
    repeat (300) @(posedge core_clk);
    ring_mode = RING_BURST;
    repeat (300) @(posedge core_clk);

    if (ring_frames_in_reset == 0) fail("ring: no frame forwarded with rst_n low");
    if (ws_accepted != 0) fail($sformatf("%0d ws beats accepted without a commit", ws_accepted));
    report_ring();
  endtask

  // run selection
  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    random_ready = test_name == "backpressure";
    random_gaps = test_name == "frame";
    random_tlast = test_name == "frame";
    reset_run = test_name == "reset";
    foreach (ring_valid_hist[i]) ring_valid_hist[i] = 1'b0;
    foreach (ring_data_hist[i]) ring_data_hist[i] = '0;
    $display("run %s: core_clk %0.3f ns, cfg_clk %0.1f ns, seed %0d", test_name, core_period_ns, 2.0 * CFG_HALF_NS, seed);

    if (test_name == "ring") begin
      ring_run();
    end else begin
      case_run();
    end
    finish_run();
  end

endmodule
