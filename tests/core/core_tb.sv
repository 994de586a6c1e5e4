// Core smoke test: commits the case's configuration, sends its wells and
// compares every result beat, every RSM write, the calls after each recall
// and the pass count with the reference model's
module core_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WS = 4096;
  localparam int MAX_CTL = 256;
  localparam int MAX_EXP = 4096;
  localparam int TIMEOUT_CYCLES = 400000;
  localparam int MAX_GROUPS = 8;
  localparam int SLOTS = 512;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] ws_tdata = '0;
  logic ws_tvalid = 1'b0;
  logic ws_tlast = 1'b0;
  logic ws_tuser = 1'b0;
  logic ws_tready;
  logic [255:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [255:0] ring_out_data;
  logic ring_out_valid;
  logic [63:0] rs_tdata;
  logic rs_tvalid;
  logic rs_tlast;
  logic rs_tready = 1'b1;
  logic ctl_req = 1'b0;
  logic ctl_we = 1'b0;
  logic [7:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic ctl_ack;
  logic [31:0] ctl_rdata;
  logic [15:0] scan_out;

  always #0.469 core_clk = ~core_clk;
  always #2.5 cfg_clk = ~cfg_clk;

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
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .rs_tdata(rs_tdata),
    .rs_tvalid(rs_tvalid),
    .rs_tlast(rs_tlast),
    .rs_tready(rs_tready),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  logic [131:0] ws_mem [MAX_WS];
  logic [55:0]  ctl_mem [MAX_CTL];
  logic [67:0]  exp_mem [MAX_EXP];
  logic [31:0]  counts [4];
  logic [68:0]  replay_mem [1 + MAX_GROUPS * SLOTS];
  bit           rsm_seen [MAX_GROUPS * SLOTS];
  logic [63:0]  tcm_image [64];
  string        case_dir;
  string        replay_file;
  int           lanes = 3;
  int           passes;
  int           width;
  int           n_groups;
  int           rsm_writes = 0;
  int           recalls = 0;
  bit           recall_ended = 1'b0;
  int           pass_starts = 0;
  int           n_ws;
  int           n_ctl;
  int           n_exp;
  int           n_seen = 0;
  int           errors = 0;
  longint       cycle = 0;
  longint       first_beat_cycle = -1;
  longint       last_result_cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // RSM writes: bank flow[5], address {flow[4:0], well}, lane l in bits W l +: W
  task automatic rsm_check(input int bank, input logic [7:0] addr, input logic [63:0] data);
    automatic int slot = {bank[0], addr};
    automatic int group = rsm_writes / SLOTS;
    automatic int index = group * SLOTS + slot;
    automatic logic [68:0] expected;
    automatic logic [63:0] mask = (64'd1 << width) - 1;
    rsm_writes++;
    if (group >= n_groups) begin
      $display("BENCH FAIL RSM write %0d beyond the %0d groups' replays", rsm_writes, n_groups);
      errors++;
      return;
    end
    if (rsm_seen[index]) begin
      $display("BENCH FAIL RSM bank %0d address 0x%02h written twice in group %0d", bank, addr, group);
      errors++;
    end
    rsm_seen[index] = 1'b1;
    expected = replay_mem[1 + index];

    // masked wells are not fitted
    if (!expected[68]) return;
    for (int l = 0; l < lanes; l++) begin
      if (((data >> (width * l)) & mask) != ((expected[63:0] >> (width * l)) & mask)) begin
        $display("BENCH FAIL RSM group %0d flow %0d well %0d lane %0d: %h, expected %h", group, slot >> 3, slot & 7, l,
                 (data >> (width * l)) & mask, (expected[63:0] >> (width * l)) & mask);
        errors++;
      end
    end
  endtask

  // calls in TCM when level 3 starts: addr {bank, flow[5:1]}, bits 32 flow[0] + 4 well +: 4
  task automatic recall_check(input int bank);
    automatic int group = recalls;
    recalls++;
    if (group >= n_groups) begin
      $display("BENCH FAIL recall %0d beyond the %0d groups", recalls, n_groups);
      errors++;
      return;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      automatic int flow = slot >> 3;
      automatic int well = slot & 7;
      automatic logic [68:0] expected = replay_mem[1 + group * SLOTS + slot];
      automatic logic [3:0] call = tcm_image[{bank[0], 5'(flow >> 1)}][32 * (flow & 1) + 4 * well +: 4];
      if (expected[68] && call !== expected[67:64]) begin
        $display("BENCH FAIL recall group %0d flow %0d well %0d: call %0d, expected %0d", group, flow, well, call, expected[67:64]);
        errors++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (replay_file != "") begin
      if (dut.u_rsm0.we) rsm_check(0, dut.u_rsm0.addr, dut.u_rsm0.wdata);
      if (dut.u_rsm1.we) rsm_check(1, dut.u_rsm1.addr, dut.u_rsm1.wdata);
      if (dut.u_tcm.wen) begin
        tcm_image[dut.u_tcm.waddr] = (tcm_image[dut.u_tcm.waddr] & ~dut.u_tcm.wmask) | (dut.u_tcm.wdata & dut.u_tcm.wmask);
      end
      if (dut.recall_done) recall_ended = 1'b1;
      if (dut.u_grid_ctrl.pass_start && recall_ended) begin
        recall_ended = 1'b0;
        recall_check(int'(dut.recall_bank));
      end
    end
    if (dut.u_grid_ctrl.pass_start) pass_starts++;
  end

  // register access on cfg_clk
  task automatic ctl_access(input logic we, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    @(posedge cfg_clk);
    ctl_req <= 1'b1;
    ctl_we <= we;
    ctl_addr <= addr;
    ctl_wdata <= data;
    do begin
      @(posedge cfg_clk);
    end while (!ctl_ack);
    rdata = ctl_rdata;
    ctl_req <= 1'b0;
    @(posedge cfg_clk);
  endtask

  // result checker
  always @(posedge core_clk) begin
    if (rs_tvalid && rs_tready) begin
      if (n_seen >= n_exp) begin
        $display("BENCH FAIL result beat %0d beyond the %0d expected: %h", n_seen, n_exp, rs_tdata);
        errors++;
      end else if ({rs_tlast, rs_tdata} !== exp_mem[n_seen][64:0]) begin
        $display("BENCH FAIL result beat %0d: seen %0b_%h, expected %0b_%h", n_seen, rs_tlast, rs_tdata, exp_mem[n_seen][64], exp_mem[n_seen][63:0]);
        errors++;
      end
      n_seen++;
      last_result_cycle = cycle;
    end
  end

  initial begin
    automatic int ctl_next = 0;
    automatic logic [31:0] rd;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/key2";
    end
    void'($value$plusargs("lanes=%d", lanes));
    passes = (16 + lanes - 1) / lanes;
    width = (lanes <= 4) ? 16 : 64 / lanes;
    if (!$value$plusargs("replay=%s", replay_file)) begin
      replay_file = "";
    end
    if (replay_file != "") begin
      $readmemh(replay_file, replay_mem);
      n_groups = int'(replay_mem[0]);
      if (n_groups < 1 || n_groups > MAX_GROUPS) begin
        $display("BENCH FAIL %s holds %0d groups", replay_file, n_groups);
        $finish;
      end
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    n_ws = counts[0];
    n_ctl = counts[1];
    n_exp = counts[2];
    $readmemh({case_dir, "/ws.hex"}, ws_mem, 0, n_ws - 1);
    $readmemh({case_dir, "/ctl.hex"}, ctl_mem, 0, n_ctl - 1);
    $readmemh({case_dir, "/exp.hex"}, exp_mem, 0, n_exp - 1);
    $display("case %s: %0d beats, %0d writes, %0d result beats", case_dir, n_ws, n_ctl, n_exp);

    #50;
    rst_n = 1'b1;
    #50;

    for (int b = 0; b < n_ws; b++) begin
      while ((ctl_next < n_ctl) && (ctl_mem[ctl_next][55:40] <= 16'(b))) begin
        ctl_access(1'b1, ctl_mem[ctl_next][39:32], ctl_mem[ctl_next][31:0], rd);
        ctl_next++;
      end
      @(posedge core_clk);
      ws_tvalid <= 1'b1;
      ws_tdata <= ws_mem[b][127:0];
      ws_tlast <= ws_mem[b][128];
      ws_tuser <= ws_mem[b][129];
      do begin
        @(posedge core_clk);
      end while (!ws_tready);
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      ws_tvalid <= 1'b0;
    end
    while (ctl_next < n_ctl) begin
      ctl_access(1'b1, ctl_mem[ctl_next][39:32], ctl_mem[ctl_next][31:0], rd);
      ctl_next++;
    end

    wait (n_seen >= n_exp);
    repeat (200) @(posedge core_clk);
    ctl_access(1'b0, 8'h3C, 32'd0, rd);
    $display("LOOP_LAT read %0d", rd);
    if (rd != 32'd8) begin
      $display("BENCH FAIL LOOP_LAT %0d, expected 8", rd);
      errors++;
    end
    ctl_access(1'b0, 8'h38, 32'd0, rd);
    $display("GROUPS_DONE read %0d", rd);

    // four levels of P passes and the replay
    $display("passes: %0d at %0d lanes, GROUPS_DONE %0d", pass_starts, lanes, rd);
    if (pass_starts != int'(rd) * (4 * passes + 1)) begin
      $display("BENCH FAIL %0d passes, expected %0d a group", pass_starts, 4 * passes + 1);
      errors++;
    end
    if (replay_file != "") begin
      $display("replay: %0d RSM words written and %0d recalls checked, for %0d groups", rsm_writes, recalls, n_groups);
      if (rsm_writes != n_groups * SLOTS || recalls != n_groups || int'(rd) != n_groups) begin
        $display("BENCH FAIL %0d RSM writes and %0d recalls for %0d groups, expected 512 and one for each of %0d",
                 rsm_writes, recalls, rd, n_groups);
        errors++;
      end
    end
    ctl_access(1'b0, 8'h40, 32'd0, rd);
    $display("GEOMETRY read %08h", rd);
    if (rd != {16'd0, 8'(lanes), 8'(passes)}) begin
      $display("BENCH FAIL GEOMETRY %08h, expected %0d lanes and %0d passes", rd, lanes, passes);
      errors++;
    end
    $display("results: %0d beats seen, %0d expected, %0d mismatches, last at cycle %0d (first beat at %0d)", n_seen, n_exp, errors, last_result_cycle, first_beat_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge core_clk);
    $display("BENCH FAIL watchdog after %0d cycles: %0d of %0d result beats", TIMEOUT_CYCLES, n_seen, n_exp);
    $finish;
  end

endmodule
