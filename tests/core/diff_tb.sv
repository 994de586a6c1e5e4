// Port-by-port comparison of phe_engine against a reference release's RTL (ref_phe_engine,
// made by tests/core/diff.sh). Both take the same stimulus: a case's wells and control writes,
// random stream gaps and framing errors, random result backpressure, random register
// reads and writes, random ring frames and an optional reset in mid-traffic. Every
// output is compared in every cycle of its clock once the first reset has been applied,
// a datapath output only while its valid is high. With +every_cycle a datapath output is
// compared in every cycle from its first valid on; only a zero power-up state allows it,
// since idle data can hold power-up values.
module diff_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WS = 4096;
  localparam int MAX_CTL = 256;
  localparam int MAX_REPORTS = 10;
  localparam longint TIMEOUT_CYCLES = 600000;
  localparam int TAIL_CYCLES = 3000;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] ws_tdata = '0;
  logic ws_tvalid = 1'b0;
  logic ws_tlast = 1'b0;
  logic ws_tuser = 1'b0;
  logic [255:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic rs_tready = 1'b1;
  logic ctl_req = 1'b0;
  logic ctl_we = 1'b0;
  logic [7:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;

  // outputs of the design under test and of the reference
  logic ws_tready [2];
  logic [255:0] ring_out_data [2];
  logic ring_out_valid [2];
  logic [63:0] rs_tdata [2];
  logic rs_tvalid [2];
  logic rs_tlast [2];
  logic ctl_ack [2];
  logic [31:0] ctl_rdata [2];
  logic [15:0] scan_out [2];

  always #0.469 core_clk = ~core_clk;
  always #2.5 cfg_clk = ~cfg_clk;

  phe_engine dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .rst_n(rst_n),
    .ws_tdata(ws_tdata), .ws_tvalid(ws_tvalid), .ws_tlast(ws_tlast), .ws_tuser(ws_tuser),
    .ws_tready(ws_tready[0]),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data[0]), .ring_out_valid(ring_out_valid[0]),
    .rs_tdata(rs_tdata[0]), .rs_tvalid(rs_tvalid[0]), .rs_tlast(rs_tlast[0]), .rs_tready(rs_tready),
    .ctl_req(ctl_req), .ctl_we(ctl_we), .ctl_addr(ctl_addr), .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack[0]), .ctl_rdata(ctl_rdata[0]),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out[0])
  );

  ref_phe_engine ref_dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .rst_n(rst_n),
    .ws_tdata(ws_tdata), .ws_tvalid(ws_tvalid), .ws_tlast(ws_tlast), .ws_tuser(ws_tuser),
    .ws_tready(ws_tready[1]),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data[1]), .ring_out_valid(ring_out_valid[1]),
    .rs_tdata(rs_tdata[1]), .rs_tvalid(rs_tvalid[1]), .rs_tlast(rs_tlast[1]), .rs_tready(rs_tready),
    .ctl_req(ctl_req), .ctl_we(ctl_we), .ctl_addr(ctl_addr), .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack[1]), .ctl_rdata(ctl_rdata[1]),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out[1])
  );

  // case files
  logic [131:0] ws_mem [MAX_WS];
  logic [55:0]  ctl_mem [MAX_CTL];
  logic [31:0]  counts [4];
  string        case_dir;
  int           n_ws;
  int           n_ctl;
  int           n_exp;

  // stimulus settings
  int valid_pct = 100;
  int ready_pct = 100;
  int read_pct = 0;
  int write_pct = 0;
  int commit_pct = 0;
  int tlast_flip_pct = 0;
  int ring_pct = 50;
  longint reset_at = -1;
  int seed = 1;

  // progress
  longint cycle = 0;
  int     next_beat = 0;
  int     ctl_next = 0;
  int     beats_out = 0;
  int     reads_done = 0;
  int     writes_done = 0;
  bit     armed = 1'b0;
  bit     restart = 1'b0;
  longint compared = 0;
  int     mismatches = 0;

  function automatic bit chance(input int pct);
    return ($urandom_range(99) < pct);
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // well stream: beat next_beat once the control writes due before it are done
  bit ws_due;

  assign ws_due = (next_beat < n_ws) && ((ctl_next >= n_ctl) || (int'(ctl_mem[ctl_next][55:40]) > next_beat));

  always @(posedge core_clk) begin
    if (restart) begin
      ws_tvalid <= 1'b0;
      next_beat <= 0;
    end else begin
      automatic bit free = !ws_tvalid || ws_tready[0];
      automatic int beat = next_beat;
      if (ws_tvalid && ws_tready[0]) begin
        beat = next_beat + 1;
        next_beat <= beat;
      end
      if (free) begin
        if ((beat < n_ws) && ((ctl_next >= n_ctl) || (int'(ctl_mem[ctl_next][55:40]) > beat)) && chance(valid_pct)) begin
          ws_tvalid <= 1'b1;
          ws_tdata <= ws_mem[beat][127:0];
          ws_tlast <= ws_mem[beat][128] ^ chance(tlast_flip_pct);
          ws_tuser <= ws_mem[beat][129];
        end else begin
          ws_tvalid <= 1'b0;
          ws_tdata <= {4{$urandom()}};
          ws_tlast <= chance(50);
          ws_tuser <= chance(50);
        end
      end
    end
  end

  // result backpressure and ring frames
  always @(posedge core_clk) begin
    rs_tready <= chance(ready_pct);
    ring_in_valid <= chance(ring_pct);
    ring_in_data <= {8{$urandom()}};
    if (rs_tvalid[0] && rs_tready && rs_tlast[0]) begin
      beats_out <= beats_out + 1;
    end
  end

  // control port: the case's writes when due, else random reads, writes and commits
  logic [7:0] addr_pick;
  bit         case_write;
  bit         gap;

  always @(posedge cfg_clk) begin
    if (restart) begin
      ctl_req <= 1'b0;
      ctl_next <= 0;
      gap <= 1'b1;
    end else if (ctl_req) begin
      if (ctl_ack[0]) begin
        ctl_req <= 1'b0;
        gap <= 1'b1;
        if (case_write) begin
          ctl_next <= ctl_next + 1;
        end
        if (ctl_we) begin
          writes_done <= writes_done + 1;
        end else begin
          reads_done <= reads_done + 1;
        end
      end
    end else if (gap) begin
      gap <= 1'b0;
    end else if ((ctl_next < n_ctl) && (int'(ctl_mem[ctl_next][55:40]) <= next_beat)) begin
      ctl_req <= 1'b1;
      ctl_we <= 1'b1;
      ctl_addr <= ctl_mem[ctl_next][39:32];
      ctl_wdata <= ctl_mem[ctl_next][31:0];
      case_write <= 1'b1;
    end else if (chance(read_pct)) begin
      ctl_req <= 1'b1;
      ctl_we <= 1'b0;
      ctl_addr <= 8'($urandom_range(18)) << 2;
      ctl_wdata <= $urandom();
      case_write <= 1'b0;
    end else if (chance(write_pct)) begin
      // a configuration register other than CTRL, with data that is sometimes refused
      addr_pick = 8'($urandom_range(2, 10)) << 2;
      ctl_req <= 1'b1;
      ctl_we <= 1'b1;
      ctl_addr <= addr_pick;
      ctl_wdata <= (addr_pick == 8'h08) ? {$urandom_range(65535), 11'd0, 5'($urandom_range(18))} :
                   ((addr_pick == 8'h0C) || (addr_pick == 8'h10)) ? {2'd0, 14'($urandom_range(700)), 2'd0, 14'($urandom_range(700))} :
                   $urandom();
      case_write <= 1'b0;
    end else if (chance(commit_pct)) begin
      ctl_req <= 1'b1;
      ctl_we <= 1'b1;
      ctl_addr <= 8'h04;
      ctl_wdata <= 32'd1;
      case_write <= 1'b0;
    end
  end

  // comparison
  bit every_cycle = 1'b0;
  bit rs_seen = 1'b0;
  bit ring_seen = 1'b0;

  task automatic report(input string what, input logic [255:0] seen, input logic [255:0] expected);
    mismatches++;
    if (mismatches <= MAX_REPORTS) begin
      $display("DIFF FAIL cycle %0d: %s is %h, the reference gives %h", cycle, what, seen, expected);
    end
  endtask

  always @(negedge core_clk) begin
    if (armed) begin
      compared++;
      if (ws_tready[0] !== ws_tready[1]) report("ws_tready", 256'(ws_tready[0]), 256'(ws_tready[1]));
      if (rs_tvalid[0] !== rs_tvalid[1]) report("rs_tvalid", 256'(rs_tvalid[0]), 256'(rs_tvalid[1]));
      if (rs_tvalid[1]) rs_seen = every_cycle;
      if (ring_out_valid[1]) ring_seen = every_cycle;
      if ((rs_seen || rs_tvalid[1]) && (rs_tlast[0] !== rs_tlast[1])) report("rs_tlast", 256'(rs_tlast[0]), 256'(rs_tlast[1]));
      if ((rs_seen || rs_tvalid[1]) && (rs_tdata[0] !== rs_tdata[1])) report("rs_tdata", 256'(rs_tdata[0]), 256'(rs_tdata[1]));
      if (ring_out_valid[0] !== ring_out_valid[1]) report("ring_out_valid", 256'(ring_out_valid[0]), 256'(ring_out_valid[1]));
      if ((ring_seen || ring_out_valid[1]) && (ring_out_data[0] !== ring_out_data[1])) report("ring_out_data", ring_out_data[0], ring_out_data[1]);
      if (scan_out[0] !== scan_out[1]) report("scan_out", 256'(scan_out[0]), 256'(scan_out[1]));
    end
  end

  always @(negedge cfg_clk) begin
    if (armed) begin
      if (ctl_ack[0] !== ctl_ack[1]) report("ctl_ack", 256'(ctl_ack[0]), 256'(ctl_ack[1]));
      if (ctl_rdata[0] !== ctl_rdata[1]) report("ctl_rdata", 256'(ctl_rdata[0]), 256'(ctl_rdata[1]));
    end
  end

  // reset at the start and, when asked, once in mid-traffic
  initial begin
    longint tail_start;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/key2";
    end
    void'($value$plusargs("valid_pct=%d", valid_pct));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("read_pct=%d", read_pct));
    void'($value$plusargs("write_pct=%d", write_pct));
    void'($value$plusargs("commit_pct=%d", commit_pct));
    void'($value$plusargs("tlast_flip_pct=%d", tlast_flip_pct));
    void'($value$plusargs("ring_pct=%d", ring_pct));
    void'($value$plusargs("reset_at=%d", reset_at));
    every_cycle = $test$plusargs("every_cycle");
    $readmemh({case_dir, "/counts.hex"}, counts);
    n_ws = counts[0];
    n_ctl = counts[1];
    n_exp = counts[2];
    $readmemh({case_dir, "/ws.hex"}, ws_mem, 0, n_ws - 1);
    $readmemh({case_dir, "/ctl.hex"}, ctl_mem, 0, n_ctl - 1);
    $display("case %s seed %0d: %0d beats, %0d writes, %0d result beats expected", case_dir, seed, n_ws, n_ctl, n_exp);

    restart = 1'b1;
    #50;
    rst_n = 1'b1;
    armed = 1'b1;
    restart = 1'b0;

    if (reset_at >= 0) begin
      wait (cycle >= reset_at);
      @(posedge cfg_clk);
      #($urandom_range(4900) * 0.001);
      rst_n = 1'b0;
      restart = 1'b1;
      #(40.0 + $urandom_range(30000) * 0.001);
      rst_n = 1'b1;
      @(posedge cfg_clk);
      restart = 1'b0;
      beats_out = 0;
      $display("reset from cycle %0d to %0d", reset_at, cycle);
    end

    // every beat sent, every due write made, results drained
    wait ((next_beat >= n_ws) && (ctl_next >= n_ctl) && (beats_out * 2 >= n_exp));
    tail_start = cycle;
    wait (cycle >= tail_start + TAIL_CYCLES);
    $display("compared %0d core_clk cycles: %0d wells out, %0d register reads, %0d register writes, %0d mismatches",
             compared, beats_out, reads_done, writes_done, mismatches);
    if (mismatches == 0) begin
      $display("DIFF PASS");
    end else begin
      $display("DIFF FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (cycle >= TIMEOUT_CYCLES);
    $display("DIFF FAIL watchdog after %0d cycles: %0d beats sent of %0d, %0d wells out, %0d mismatches",
             TIMEOUT_CYCLES, next_beat, n_ws, beats_out, mismatches);
    $finish;
  end

endmodule
