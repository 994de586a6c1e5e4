// Unit test of ctl_regs, cdc, sync2 and rst_sync on asynchronous clocks
`timescale 1ps/1ps
module ctl_tb
  import phe_pkg::*;
#(
  parameter int LANES = 3
);

  localparam int CORE_HALF_PS = 469;
  localparam int CFG_HALF_PS = 2500;
  localparam logic [31:0] GEOMETRY = {16'd0, 8'(LANES), 8'((16 + LANES - 1) / LANES)};

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst;
  logic cfg_rst;

  logic        ctl_req = 1'b0;
  logic        ctl_we = 1'b0;
  logic [7:0]  ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;

  logic  commit_req;
  logic  commit_done;
  cfg_t  shadow;
  stat_t status_out;
  logic  configured_cfg;
  cfg_t  committed;
  logic  configured;
  stat_t stat_in;

  int    errors = 0;
  int    seed = 1;
  int    core_phase;
  int    cfg_phase;
  logic [15:0] stat_count = '0;
  logic  stat_run = 1'b0;

  // clocks, random phase
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_phase = $urandom_range(0, 2 * CORE_HALF_PS);
    cfg_phase = $urandom_range(0, 2 * CFG_HALF_PS);
    $display("clocks: core_clk 938 ps from %0d ps, cfg_clk 5000 ps from %0d ps", core_phase, cfg_phase);
    fork
      begin
        #(core_phase);
        forever #(CORE_HALF_PS) core_clk = ~core_clk;
      end
      begin
        #(cfg_phase);
        forever #(CFG_HALF_PS) cfg_clk = ~cfg_clk;
      end
    join
  end

  // watchdog
  initial begin
    #20_000_000;
    $display("BENCH FAIL watchdog at %0t ps", $time);
    $finish;
  end

  rst_sync u_rst_core (.clk(core_clk), .rst_n(rst_n), .scan_mode(scan_mode), .rst(core_rst));
  rst_sync u_rst_cfg (.clk(cfg_clk), .rst_n(rst_n), .scan_mode(scan_mode), .rst(cfg_rst));

  ctl_regs #(
    .LANES(LANES)
  ) u_ctl (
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
    .status(status_out),
    .configured(configured_cfg)
  );

  cdc u_cdc (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .commit_req(commit_req),
    .shadow(shadow),
    .commit_done(commit_done),
    .status_out(status_out),
    .configured_cfg(configured_cfg),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .committed(committed),
    .configured(configured),
    .stat_in(stat_in)
  );

  // core side status source: both halves of wells_out and of frame_errors
  // come from one counter
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stat_count <= '0;
    end else if (stat_run) begin
      stat_count <= stat_count + 16'd1;
    end
  end

  assign stat_in.wells_out = {stat_count, ~stat_count};
  assign stat_in.groups_done = {16'd0, stat_count};
  assign stat_in.frame_errors = {~stat_count, stat_count};
  assign stat_in.loop_latency = stat_count[7:0];
  assign stat_in.busy = stat_count[0];

  // ack is one cycle wide, from the first reset on (power-up state is random)
  logic ack_last;
  bit   cfg_reset_seen = 1'b0;
  always @(posedge cfg_clk) begin
    ack_last <= ctl_ack;
    if (cfg_rst === 1'b1) begin
      cfg_reset_seen = 1'b1;
    end
    if (cfg_reset_seen && !cfg_rst && ctl_ack && ack_last) begin
      $display("BENCH FAIL ctl_ack high two cycles at %0t ps", $time);
      errors++;
    end
  end

  // reset synchronizers: rst follows rst_n after exactly two edges of its clock
  task automatic reset_latency(ref logic clk, ref logic rst, input string name);
    forever begin
      int edges;
      @(rst_n);
      // a change on the clock's own edge may take one edge or two
      if (!scan_mode && !(clk === 1'b1 && last_edge[name] == $realtime)) begin
        edges = 0;
        while (rst !== !rst_n) begin
          @(posedge clk);
          #1;
          edges++;
        end
        if (edges != 2) begin
          $display("BENCH FAIL %s followed rst_n after %0d edges, expected 2", name, edges);
          errors++;
        end
        reset_edges[name] = edges;
      end
    end
  endtask

  int reset_edges [string];
  realtime last_edge [string];
  bit powered = 1'b0;

  always @(posedge core_clk) last_edge["core_rst"] = $realtime;
  always @(posedge cfg_clk) last_edge["cfg_rst"] = $realtime;

  initial reset_latency(core_clk, core_rst, "core_rst");
  initial reset_latency(cfg_clk, cfg_rst, "cfg_rst");

  // held data is stable from the toggle to its capture on the other side
  realtime commit_hold_change = 0;
  realtime stat_hold_change = 0;
  realtime shortest_commit_hold = 1e9;
  realtime shortest_stat_hold = 1e9;

  cfg_t  commit_hold_last;
  stat_t stat_hold_last;

  // a held register changes only on a rising edge of its own clock; the commit's
  // held data is the shadow set
  always @(negedge cfg_clk) begin
    if (shadow !== commit_hold_last) commit_hold_change = $realtime - CFG_HALF_PS;
    commit_hold_last = shadow;
  end

  always @(negedge core_clk) begin
    if (u_cdc.stat_hold !== stat_hold_last) stat_hold_change = $realtime - CORE_HALF_PS;
    stat_hold_last = u_cdc.stat_hold;
  end

  always @(posedge core_clk) begin
    if (powered && !core_rst && u_cdc.commit_toggle_sync != u_cdc.commit_ack_toggle) begin
      if ($realtime - commit_hold_change < shortest_commit_hold) shortest_commit_hold = $realtime - commit_hold_change;
      if ($realtime - commit_hold_change < 2 * 2 * CORE_HALF_PS) begin
        $display("BENCH FAIL shadow set changed %0t ps before its capture", $realtime - commit_hold_change);
        errors++;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (powered && !cfg_rst && u_cdc.stat_toggle_sync != u_cdc.stat_ack_toggle) begin
      if ($realtime - stat_hold_change < shortest_stat_hold) shortest_stat_hold = $realtime - stat_hold_change;
      if ($realtime - stat_hold_change < 2 * CFG_HALF_PS) begin
        $display("BENCH FAIL stat_hold changed %0t ps before its capture", $realtime - stat_hold_change);
        errors++;
      end
    end
  end

  // no acknowledge while cfg_clk's domain is in reset
  always @(negedge cfg_clk) begin
    if (cfg_rst === 1'b1 && ctl_ack !== 1'b0) begin
      $display("BENCH FAIL ctl_ack %b in reset at %0t ps", ctl_ack, $time);
      errors++;
    end
  end

  // read data 0 without an acknowledge
  always @(negedge cfg_clk) begin
    if (powered && ctl_ack === 1'b0 && ctl_rdata !== '0) begin
      $display("BENCH FAIL ctl_rdata %h with ctl_ack 0 at %0t ps", ctl_rdata, $time);
      errors++;
    end
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("BENCH FAIL %s at %0t ps", what, $time);
      errors++;
    end
  endtask

  // one register access; returns read data and cfg_clk cycles from driving ctl_req to seeing ctl_ack
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int cycles);
    @(posedge cfg_clk);
    ctl_req <= 1'b1;
    ctl_we <= we;
    ctl_addr <= addr;
    ctl_wdata <= wdata;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (ctl_ack !== 1'b1);
    rdata = ctl_rdata;
    ctl_req <= 1'b0;
    ctl_we <= 1'b0;
    ctl_addr <= $urandom();
    ctl_wdata <= $urandom();
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    int cycles;
    access(1'b1, addr, wdata, unused, cycles);
    check(cycles == 2, $sformatf("write 0x%02h acknowledged %0d cycles after the request, expected 2", addr, cycles));
  endtask

  task automatic read_check(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    int cycles;
    access(1'b0, addr, '0, rdata, cycles);
    check(cycles == 2, $sformatf("read 0x%02h acknowledged %0d cycles after the request, expected 2", addr, cycles));
    check(rdata === expected, $sformatf("read 0x%02h = 0x%08h, expected 0x%08h", addr, rdata, expected));
  endtask

  task automatic apply_reset();
    rst_n <= 1'b0;
    repeat (8) @(posedge cfg_clk);
    #($urandom_range(1, 2 * CFG_HALF_PS - 1));
    rst_n <= 1'b1;
    wait (cfg_rst === 1'b0);
  endtask

  // reset values of every address
  task automatic check_reset_values();
    read_check(8'h00, 32'h5048_4531);
    read_check(8'h04, 32'h0);
    read_check(8'h08, 32'h0002_0002);
    read_check(8'h0C, 32'h0);
    read_check(8'h10, 32'h0);
    read_check(8'h14, 32'h0);
    read_check(8'h18, 32'h9393_9393);
    read_check(8'h1C, 32'h9393_9393);
    read_check(8'h20, 32'h9393_9393);
    read_check(8'h24, 32'h9393_9393);
    read_check(8'h28, 32'h0);
    read_check(8'h2C, 32'h0);
    read_check(8'h30, 32'h0);
    read_check(8'h40, GEOMETRY);
    read_check(8'h48, 32'h0);
    read_check(8'h09, 32'h0);
    check(configured === 1'b0 && configured_cfg === 1'b0, "configured set after reset");
  endtask

  // commit: ack only after the core holds the set
  task automatic commit_check(output int cycles);
    logic [31:0] rdata;
    access(1'b1, 8'h04, 32'h1, rdata, cycles);
    check(configured === 1'b1, "configured low at commit acknowledge");
    check(committed === shadow, "committed differs from shadow at commit acknowledge");
  endtask

  logic [31:0] rdata;
  int          cycles;
  int          max_commit;
  int          max_status;
  cfg_t        expected;

  initial begin
    // reset from the random power-up state, first access right after it
    repeat (3) @(posedge cfg_clk);
    powered = 1'b1;
    #($urandom_range(1, 2 * CFG_HALF_PS - 1));
    rst_n <= 1'b1;
    wait (cfg_rst === 1'b0);
    read_check(8'h00, 32'h5048_4531);
    check_reset_values();
    $display("reset values: 16 addresses read as specified");

    // read and write every read-write register
    write_reg(8'h08, 32'hA5C3_000C);
    read_check(8'h08, 32'hA5C3_000C);
    write_reg(8'h08, 32'h0001_0002);
    read_check(8'h08, 32'h0001_0002);
    write_reg(8'h08, 32'h7FFF_0010);
    read_check(8'h08, 32'h7FFF_0010);
    write_reg(8'h0C, 32'hC123_0122);
    read_check(8'h0C, 32'h0123_0122);
    write_reg(8'h10, 32'h3FFF_0000);
    read_check(8'h10, 32'h3FFF_0000);
    write_reg(8'h14, 32'hFFFF_FFFF);
    read_check(8'h14, 32'h3FFF_3FFF);
    write_reg(8'h18, 32'h1B1B_E4E4);
    write_reg(8'h1C, 32'h0123_4567);
    write_reg(8'h20, 32'h89AB_CDEF);
    write_reg(8'h24, 32'hFEDC_BA98);
    read_check(8'h18, 32'h1B1B_E4E4);
    read_check(8'h1C, 32'h0123_4567);
    read_check(8'h20, 32'h89AB_CDEF);
    read_check(8'h24, 32'hFEDC_BA98);
    write_reg(8'h00, 32'h0);
    write_reg(8'h30, 32'hFFFF_FFFF);
    write_reg(8'h44, 32'hFFFF_FFFF);
    write_reg(8'h2C, 32'hFFFF_FFFF);
    read_check(8'h00, 32'h5048_4531);
    read_check(8'h2C, 32'h0);
    read_check(8'h28, 32'h0);
    $display("read-write: 9 registers written and read back, read-only writes ignored");

    // refused key writes keep the value and set ERROR bit 0
    write_reg(8'h08, 32'h0001_0001);
    write_reg(8'h08, 32'h0001_0011);
    write_reg(8'h08, 32'h0001_0000);
    write_reg(8'h08, 32'hFFFF_0010);
    write_reg(8'h08, 32'h0000_0010);
    write_reg(8'h08, 32'hFFF8_0003);
    write_reg(8'h08, 32'h0007_0003);
    write_reg(8'h08, 32'h0001_001F);
    read_check(8'h08, 32'h7FFF_0010);
    read_check(8'h28, 32'h1);

    // refused bounds writes keep the value and set ERROR bit 1
    write_reg(8'h0C, 32'h0005_0006);
    read_check(8'h0C, 32'h0123_0122);
    read_check(8'h28, 32'h3);
    write_reg(8'h28, 32'h1);
    read_check(8'h28, 32'h2);
    write_reg(8'h10, 32'h0000_3FFF);
    read_check(8'h10, 32'h3FFF_0000);
    write_reg(8'h10, 32'h0040_0040);
    read_check(8'h10, 32'h0040_0040);
    write_reg(8'h28, 32'h0);
    read_check(8'h28, 32'h2);
    write_reg(8'h28, 32'h2);
    read_check(8'h28, 32'h0);
    write_reg(8'h0C, 32'h0000_0001);
    read_check(8'h0C, 32'h0123_0122);
    read_check(8'h28, 32'h2);
    write_reg(8'h28, 32'hFFFF_FFFF);
    read_check(8'h28, 32'h0);
    $display("refused writes: 8 key and 3 bounds writes refused, ERROR bits set and cleared by W1C");

    // commit write with bit 0 low is an ordinary write
    write_reg(8'h04, 32'hFFFF_FFFE);
    check(configured === 1'b0, "CTRL write with COMMIT low started a commit");

    // commit handshakes
    max_commit = 0;
    for (int i = 0; i < 6; i++) begin
      write_reg(8'h14, $urandom());
      write_reg(8'h18 + 8'(4 * (i % 4)), $urandom());
      expected = shadow;
      check(committed !== expected, "new set equals the committed set before the commit");
      commit_check(cycles);
      check(committed === expected, "committed set differs from the written set");
      if (cycles > max_commit) max_commit = cycles;
      read_check(8'h30, {30'd0, status_out.busy, 1'b1});
    end
    $display("commit: 6 commits captured by the core before acknowledge, longest %0d cfg_clk cycles", max_commit);

    // status snapshot arrives and is never torn
    stat_run <= 1'b1;
    max_status = 0;
    for (int i = 0; i < 12; i++) begin
      access(1'b0, 8'h34, '0, rdata, cycles);
      check(rdata[31:16] === ~rdata[15:0], $sformatf("WELLS_OUT torn: 0x%08h", rdata));
      access(1'b0, 8'h44, '0, rdata, cycles);
      check(rdata[31:16] === ~rdata[15:0], $sformatf("FRAME_ERRORS torn: 0x%08h", rdata));
    end
    stat_run <= 1'b0;
    repeat (2) @(posedge core_clk);
    begin
      logic [15:0] final_count;
      int          waited;
      final_count = stat_count;
      waited = 0;
      do begin
        access(1'b0, 8'h34, '0, rdata, cycles);
        waited += cycles + 1;
      end while (rdata[31:16] !== final_count && waited < 100);
      check(rdata === {final_count, ~final_count},
            $sformatf("WELLS_OUT 0x%08h, expected 0x%04h%04h", rdata, final_count, ~final_count));
      read_check(8'h38, {16'd0, final_count});
      read_check(8'h44, {~final_count, final_count});
      read_check(8'h3C, {24'd0, final_count[7:0]});
      read_check(8'h30, {30'd0, final_count[0], 1'b1});
      check(waited <= 20, $sformatf("status took %0d cfg_clk cycles to arrive, limit 20", waited));
      $display("status: snapshot 0x%04h arrived within %0d cfg_clk cycles, 12 reads each of WELLS_OUT and FRAME_ERRORS untorn", final_count, waited);
    end

    // reset in each phase of a commit, then a commit right after
    // a commit handshake spans about 27 core_clk cycles
    for (int i = 0; i < 32; i++) begin
      fork
        begin
          access(1'b1, 8'h04, 32'h1, rdata, cycles);
        end
        begin
          repeat (1 + i) @(posedge core_clk);
          #($urandom_range(1, 2 * CORE_HALF_PS - 1));
          rst_n <= 1'b0;
        end
      join_any
      if (rst_n) wait (!rst_n);
      disable fork;
      ctl_req <= 1'b0;
      apply_reset();
      check(ctl_ack === 1'b0, "ctl_ack high after reset");
      check_reset_values();
      commit_check(cycles);
    end
    $display("reset: 32 resets, one per core_clk cycle of a commit, reset values and a fresh commit after each");

    // a request taken at the edge at which the reset rises is not acknowledged
    @(posedge cfg_clk);
    #10;
    rst_n <= 1'b0;
    @(posedge cfg_clk);
    ctl_req <= 1'b1;
    ctl_we <= 1'b0;
    ctl_addr <= 8'h00;
    @(posedge cfg_clk);
    #1;
    check(cfg_rst === 1'b1, "cfg_rst not asserted on the second edge");
    check(ctl_ack === 1'b0, "ctl_ack high in the cycle the reset rises");
    check(ctl_rdata === '0, "ctl_rdata not 0 in the cycle the reset rises");
    ctl_req <= 1'b0;
    repeat (4) @(posedge cfg_clk);
    rst_n <= 1'b1;
    wait (cfg_rst === 1'b0);
    check_reset_values();
    $display("reset edge: a read taken as the reset rises is not acknowledged and returns no data");

    // scan_mode drives the reset from the pin
    scan_mode <= 1'b1;
    rst_n <= 1'b0;
    #1;
    check(core_rst === 1'b1 && cfg_rst === 1'b1, "scan_mode reset not asserted from the pin");
    rst_n <= 1'b1;
    #1;
    check(core_rst === 1'b0 && cfg_rst === 1'b0, "scan_mode reset not released from the pin");
    scan_mode <= 1'b0;
    $display("scan_mode: both resets follow rst_n directly");

    $display("crossings: last change of held data at least %0t ps (commit) and %0t ps (status) before a capture",
             shortest_commit_hold, shortest_stat_hold);
    $display("reset synchronizers: %0d core_clk and %0d cfg_clk edges from rst_n", reset_edges["core_rst"], reset_edges["cfg_rst"]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
