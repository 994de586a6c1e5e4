// Four-state check after reset: from an all-X start, both clocks run at the
// block's periods, rst_n is low for the minimum reset (8 cfg_clk cycles, 40 ns),
// and the control outputs must then be 0 or 1 at every falling edge for
// +cycles=N core_clk cycles (default 256): ws_tready, rs_tvalid, rs_tlast,
// ring_out_valid and scan_out on core_clk, ctl_ack on cfg_clk.
// Inputs are 0 from the start; +rs_tready=1 holds the result sink ready.
`timescale 1ns/1ps
module xprop_tb;

  localparam real CORE_HALF_NS = 0.469;
  localparam real CFG_HALF_NS = 2.5;
  localparam real RESET_NS = 40.0;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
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

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(CFG_HALF_NS) cfg_clk = ~cfg_clk;

  // output names and their bits on core_clk: ws_tready, rs_tvalid, rs_tlast, ring_out_valid, scan_out[15:0]
  localparam int CORE_OUTS = 5;
  string       core_name [CORE_OUTS] = '{"ws_tready", "rs_tvalid", "rs_tlast", "ring_out_valid", "scan_out"};
  int          core_bad [CORE_OUTS];
  real         core_known_ns [CORE_OUTS];
  int          ack_bad;
  real         ack_known_ns;
  int          cycles = 256;
  int          cfg_cycles;
  int          ready;
  int          failed;
  real         release_ns;
  logic        done = 1'b0;

  function automatic logic unknown(input logic [15:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic string since(input real ns);
    if (ns < 0.0) begin
      return "never";
    end
    return $sformatf("%0.3f ns", ns);
  endfunction

  function automatic logic [15:0] core_out(input int k);
    case (k)
      0: return {15'd0, ws_tready};
      1: return {15'd0, rs_tvalid};
      2: return {15'd0, rs_tlast};
      3: return {15'd0, ring_out_valid};
      default: return scan_out;
    endcase
  endfunction

  // first time each output is known, from time 0
  initial begin
    for (int k = 0; k < CORE_OUTS; k++) begin
      core_bad[k] = 0;
      core_known_ns[k] = -1.0;
    end
    ack_bad = 0;
    ack_known_ns = -1.0;
    while (!done) begin
      @(negedge core_clk);
      for (int k = 0; k < CORE_OUTS; k++) begin
        if (unknown(core_out(k))) begin
          core_known_ns[k] = -1.0;
        end else if (core_known_ns[k] < 0.0) begin
          core_known_ns[k] = $realtime;
        end
      end
    end
  end

  initial begin
    while (!done) begin
      @(negedge cfg_clk);
      if (unknown({15'd0, ctl_ack})) begin
        ack_known_ns = -1.0;
      end else if (ack_known_ns < 0.0) begin
        ack_known_ns = $realtime;
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    ready = 0;
    void'($value$plusargs("rs_tready=%d", ready));
    failed = 0;
    cfg_cycles = 0;

    #(RESET_NS);
    rst_n = 1'b1;
    release_ns = $realtime;
    rs_tready = ready[0];

    // every falling edge after release
    fork
      begin
        for (int n = 0; n < cycles; n++) begin
          @(negedge core_clk);
          for (int k = 0; k < CORE_OUTS; k++) begin
            if (unknown(core_out(k))) begin
              core_bad[k]++;
            end
          end
        end
      end
      begin
        while (!done) begin
          @(negedge cfg_clk);
          cfg_cycles++;
          if (unknown({15'd0, ctl_ack})) begin
            ack_bad++;
          end
        end
      end
      begin
        repeat (cycles) @(negedge core_clk);
        done = 1'b1;
      end
    join_any
    wait (done);
    @(negedge cfg_clk);

    for (int k = 0; k < CORE_OUTS; k++) begin
      if (core_bad[k] != 0) begin
        failed++;
      end
      $display("xprop %0s: %0d core_clk cycles checked after reset, %0d with X or Z, known from %0s, %0s",
               core_name[k], cycles, core_bad[k], since(core_known_ns[k]), core_bad[k] == 0 ? "PASS" : "FAIL");
    end
    if (ack_bad != 0) begin
      failed++;
    end
    $display("xprop ctl_ack: %0d cfg_clk cycles checked after reset, %0d with X or Z, known from %0s, %0s",
             cfg_cycles, ack_bad, since(ack_known_ns), ack_bad == 0 ? "PASS" : "FAIL");
    $display("xprop: rst_n low %0.1f ns, released at %0.3f ns, rs_tready %0d, %0d of %0d outputs known",
             RESET_NS, release_ns, ready, CORE_OUTS + 1 - failed, CORE_OUTS + 1);
    if (failed != 0) begin
      $display("XPROP FAIL");
      $fatal(1, "xprop: %0d outputs unknown after reset", failed);
    end
    $display("XPROP PASS");
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("XPROP FAIL: watchdog");
    $fatal(1, "xprop: watchdog");
  end

endmodule
