// Unit test of nsm_ram, tcm_ram and rsm_ram with their macro models: random
// masked writes and reads against a reference array, read data checked two
// cycles after the address and held while no read is issued, and each gated
// clock (macro ports, output register) checked to pulse exactly in the cycles
// that use it, or in every cycle while scan_en is 1
`timescale 1ns / 1ps
module tb_mem;

  logic clk = 1'b0;
  logic scan_en = 1'b0;

  always #0.469 clk = ~clk;

  // NSM
  logic n_ren = 1'b0;
  logic [6:0] n_raddr;
  logic [63:0] n_rdata;
  logic n_wen = 1'b0;
  logic [6:0] n_waddr;
  logic [63:0] n_wdata;
  logic [63:0] n_wmask;
  // TCM
  logic t_ren = 1'b0;
  logic [5:0] t_raddr;
  logic [63:0] t_rdata;
  logic t_wen = 1'b0;
  logic [5:0] t_waddr;
  logic [63:0] t_wdata;
  logic [63:0] t_wmask;
  // RSM
  logic r_ce = 1'b0;
  logic r_we = 1'b0;
  logic [7:0] r_addr;
  logic [63:0] r_wdata;
  logic [63:0] r_rdata;

  nsm_ram u_nsm (
    .clk(clk),
    .scan_en(scan_en),
    .ren(n_ren),
    .raddr(n_raddr),
    .rdata(n_rdata),
    .wen(n_wen),
    .waddr(n_waddr),
    .wdata(n_wdata),
    .wmask(n_wmask)
  );

  tcm_ram u_tcm (
    .clk(clk),
    .scan_en(scan_en),
    .ren(t_ren),
    .raddr(t_raddr),
    .rdata(t_rdata),
    .wen(t_wen),
    .waddr(t_waddr),
    .wdata(t_wdata),
    .wmask(t_wmask)
  );

  rsm_ram u_rsm (
    .clk(clk),
    .scan_en(scan_en),
    .ce(r_ce),
    .we(r_we),
    .addr(r_addr),
    .wdata(r_wdata),
    .rdata(r_rdata)
  );

  logic [63:0] n_ref [128];
  logic [63:0] t_ref [64];
  logic [63:0] r_ref [256];
  logic [63:0] n_exp [3];
  logic [63:0] t_exp [3];
  logic [63:0] r_exp [3];
  logic n_chk [3];
  logic t_chk [3];
  logic r_chk [3];
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int scan_cycles = 0;
  // gated clock pulses seen, and cycles with the port's enable and scan_en low
  int pulses [8];
  int idle [8];
  logic [7:0] expect_pulse;
  logic [7:0] seen_pulse;
  logic n_read_done = 1'b0;
  logic t_read_done = 1'b0;
  logic r_read_done = 1'b0;
  string clock_names [8] = '{"NSM rclk", "NSM wclk", "NSM rdata", "TCM rclk", "TCM wclk", "TCM rdata", "RSM clk",
                              "RSM rdata"};

  // operations on the falling edge; expected read data two edges later
  initial begin
    for (int i = 0; i < 3; i++) begin
      n_chk[i] = 1'b0;
      t_chk[i] = 1'b0;
      r_chk[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      pulses[i] = 0;
      idle[i] = 0;
    end
    // fill every word once
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      n_wen = (a < 128);
      n_waddr = 7'(a);
      n_wdata = {$urandom(), $urandom()};
      n_wmask = '1;
      t_wen = (a < 64);
      t_waddr = 6'(a);
      t_wdata = {$urandom(), $urandom()};
      t_wmask = '1;
      r_ce = 1'b1;
      r_we = 1'b1;
      r_addr = 8'(a);
      r_wdata = {$urandom(), $urandom()};
      if (a < 128) n_ref[a] = n_wdata;
      if (a < 64) t_ref[a] = t_wdata;
      r_ref[a] = r_wdata;
    end
    for (int c = 0; c < 6000; c++) begin
      @(negedge clk);
      // NSM: read and write to different words
      n_ren = $urandom_range(0, 1);
      n_raddr = 7'($urandom());
      n_wen = $urandom_range(0, 1);
      n_waddr = 7'($urandom());
      if (n_waddr == n_raddr) n_wen = 1'b0;
      n_wdata = {$urandom(), $urandom()};
      n_wmask = {$urandom(), $urandom()};
      // TCM
      t_ren = $urandom_range(0, 1);
      t_raddr = 6'($urandom());
      t_wen = $urandom_range(0, 1);
      t_waddr = 6'($urandom());
      if (t_waddr == t_raddr) t_wen = 1'b0;
      t_wdata = {$urandom(), $urandom()};
      t_wmask = {$urandom(), $urandom()};
      // RSM: idle, read or write
      r_ce = ($urandom_range(0, 2) != 0);
      r_we = $urandom_range(0, 1);
      r_addr = 8'($urandom());
      r_wdata = {$urandom(), $urandom()};
      // test enable opens every gate in about one cycle of eight
      scan_en = ($urandom_range(0, 7) == 0);
      scan_cycles += int'(scan_en);
    end
    @(negedge clk);
    scan_en = 1'b0;
    n_ren = 1'b0;
    n_wen = 1'b0;
    t_ren = 1'b0;
    t_wen = 1'b0;
    r_ce = 1'b0;
    repeat (4) @(posedge clk);
    $display("memories: %0d reads checked, %0d writes, %0d cycles with scan_en", reads, writes, scan_cycles);
    for (int i = 0; i < 8; i++) begin
      $display("gated clock %s: %0d pulses, %0d idle cycles without a pulse", clock_names[i], pulses[i], idle[i]);
      if (idle[i] == 0) begin
        $display("ERROR: gated clock %s was never idle", clock_names[i]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("TEST PASS tb_mem");
    end else begin
      $display("TEST FAIL tb_mem: %0d errors", errors);
    end
    $finish;
  end

  // Gated clocks: a pulse exactly where its enable was high at the edge (an
  // output register's enable is the read of the edge before), or scan_en
  always @(posedge clk) begin
    expect_pulse = {r_read_done, r_ce, t_read_done, t_wen, t_ren, n_read_done, n_wen, n_ren} | {8{scan_en}};
    n_read_done = n_ren;
    t_read_done = t_ren;
    r_read_done = r_ce & ~r_we;
    #0.2;
    seen_pulse = {u_rsm.rdata_clk, u_rsm.macro_clk, u_tcm.rdata_clk, u_tcm.wclk, u_tcm.rclk,
                  u_nsm.rdata_clk, u_nsm.wclk, u_nsm.rclk};
    for (int i = 0; i < 8; i++) begin
      if (seen_pulse[i] !== expect_pulse[i]) begin
        $display("ERROR: gated clock %s is %b at an edge, expected %b", clock_names[i], seen_pulse[i], expect_pulse[i]);
        errors++;
      end
      pulses[i] += int'(seen_pulse[i] === 1'b1);
      idle[i] += int'(expect_pulse[i] === 1'b0);
    end
  end

  // reference update and read data check at each rising edge
  always @(posedge clk) begin
    // check what was addressed two edges ago
    if (n_chk[1] && (n_rdata != n_exp[1])) begin
      $display("ERROR: NSM read data %016x, expected %016x", n_rdata, n_exp[1]);
      errors++;
    end
    if (t_chk[1] && (t_rdata != t_exp[1])) begin
      $display("ERROR: TCM read data %016x, expected %016x", t_rdata, t_exp[1]);
      errors++;
    end
    if (r_chk[1] && (r_rdata != r_exp[1])) begin
      $display("ERROR: RSM read data %016x, expected %016x", r_rdata, r_exp[1]);
      errors++;
    end
    reads += int'(n_chk[1]) + int'(t_chk[1]) + int'(r_chk[1]);

    // output holds between reads: expected value carries forward
    n_exp[1] = n_exp[0];
    t_exp[1] = t_exp[0];
    r_exp[1] = r_exp[0];
    n_chk[1] = n_chk[0];
    t_chk[1] = t_chk[0];
    r_chk[1] = r_chk[0];
    if (n_ren) begin
      n_exp[0] = n_ref[n_raddr];
      n_chk[0] = 1'b1;
    end
    if (t_ren) begin
      t_exp[0] = t_ref[t_raddr];
      t_chk[0] = 1'b1;
    end
    if (r_ce & ~r_we) begin
      r_exp[0] = r_ref[r_addr];
      r_chk[0] = 1'b1;
    end

    if (n_wen) begin
      n_ref[n_waddr] = (n_ref[n_waddr] & ~n_wmask) | (n_wdata & n_wmask);
      writes++;
    end
    if (t_wen) begin
      t_ref[t_waddr] = (t_ref[t_waddr] & ~t_wmask) | (t_wdata & t_wmask);
      writes++;
    end
    if (r_ce & r_we) begin
      r_ref[r_addr] = r_wdata;
      writes++;
    end
  end

endmodule
