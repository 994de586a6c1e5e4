// Scan shift test of the phe_engine netlist: with scan_mode and scan_en high,
// both clocks run at 10 ns and every scan_in port takes its own pseudo-random
// stream. Each scan_out must repeat its stream after the chain's length in
// cycles, inverted when the chain has an odd number of inversions.
// Lengths and inversions come as plusargs: +len<i>=N +inv<i>=0|1, +margin=cycles.
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [127:0] ws_tdata = '0;
  logic         ws_tvalid = 1'b0;
  logic         ws_tlast = 1'b0;
  logic         ws_tuser = 1'b0;
  logic         ws_tready;
  logic [255:0] ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [255:0] ring_out_data;
  logic         ring_out_valid;
  logic [63:0]  rs_tdata;
  logic         rs_tvalid;
  logic         rs_tlast;
  logic         rs_tready = 1'b0;
  logic         ctl_req = 1'b0;
  logic         ctl_we = 1'b0;
  logic [7:0]   ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks 10 ns, in phase
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  int          len [CHAINS];
  int          inv [CHAINS];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          first_bad [CHAINS];
  logic [15:0] history [MAX_CYCLES];
  logic [31:0] prbs = 32'h1F2E_3D4C;
  int          margin = 256;
  int          cycles;
  int          max_len;
  int          failed;
  int          value;
  logic        expected;

  function automatic string yes_no(int flag);
    if (flag == 1) begin
      return "yes";
    end
    if (flag == 0) begin
      return "no";
    end
    return "unknown";
  endfunction

  initial begin
    failed = 0;
    max_len = 0;
    for (int i = 0; i < CHAINS; i++) begin
      value = 0;
      void'($value$plusargs($sformatf("len%0d=%%d", i), value));
      len[i] = value;
      value = -1;
      void'($value$plusargs($sformatf("inv%0d=%%d", i), value));
      inv[i] = value;
      checked[i] = 0;
      errors[i] = 0;
      first_bad[i] = -1;
      if (len[i] > max_len) begin
        max_len = len[i];
      end
    end
    void'($value$plusargs("margin=%d", margin));
    cycles = max_len + margin;
    if (cycles > MAX_CYCLES) begin
      $display("scan: %0d cycles exceed the history of %0d", cycles, MAX_CYCLES);
      cycles = MAX_CYCLES;
    end

    // sample the state after each rising edge, then drive the next bits
    for (int n = 0; n < cycles; n++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (len[i] > 0 && n >= len[i]) begin
          expected = history[n - len[i]][i] ^ inv[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            errors[i]++;
            if (first_bad[i] < 0) begin
              first_bad[i] = n;
            end
          end
        end
      end
      prbs = prbs ^ (prbs << 13);
      prbs = prbs ^ (prbs >> 17);
      prbs = prbs ^ (prbs << 5);
      scan_in = prbs[15:0] ^ prbs[31:16];
      history[n] = scan_in;
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (len[i] <= 0 || inv[i] < 0 || checked[i] == 0 || errors[i] != 0) begin
        failed++;
        $display("scan chain %0d: %0d flops, %0d bits checked, inverted %s, FAIL (%0d mismatches, first at cycle %0d)",
                 i, len[i], checked[i], yes_no(inv[i]), errors[i], first_bad[i]);
      end else begin
        $display("scan chain %0d: %0d flops, %0d bits checked, inverted %s, PASS",
                 i, len[i], checked[i], yes_no(inv[i]));
      end
    end
    $display("scan: %0d cycles shifted at 10 ns, %0d of %0d chains pass", cycles, CHAINS - failed, CHAINS);
    if (failed != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "scan: %0d chains fail", failed);
    end
    $display("SCAN PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(10 * (MAX_CYCLES + 100));
    $display("SCAN FAIL: watchdog");
    $fatal(1, "scan: watchdog");
  end

endmodule
