// Unit test of nsm_ram, tcm_ram and rsm_ram with their macro models: random
// masked writes and reads against a reference array, read data checked two
// cycles after the address and held while no read is issued
`timescale 1ns / 1ps
module tb_mem;

  logic clk = 1'b0;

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

  // operations on the falling edge; expected read data two edges later
  initial begin
    for (int i = 0; i < 3; i++) begin
      n_chk[i] = 1'b0;
      t_chk[i] = 1'b0;
      r_chk[i] = 1'b0;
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
    end
    @(negedge clk);
    n_ren = 1'b0;
    n_wen = 1'b0;
    t_ren = 1'b0;
    t_wen = 1'b0;
    r_ce = 1'b0;
    repeat (4) @(posedge clk);
    $display("memories: %0d reads checked, %0d writes", reads, writes);
    if (errors == 0) begin
      $display("TEST PASS tb_mem");
    end else begin
      $display("TEST FAIL tb_mem: %0d errors", errors);
    end
    $finish;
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
