// Lane unit testbench: drives one slot a cycle and checks every sig and sse
// beat, their latencies, mark_back, busy and the datapath clock gate. The
// top-level bench cannot see the gate, since it reaches no signal inside the
// engine and the gate changes no port; this bench checks that the gated clock
// never rises while the lane is idle. The reference-model vectors
// (lane_in.hex, two back-to-back passes) are the default; +format=slots reads a
// cycle-by-cycle stream with stalls and rate writes (slots.hex).
`timescale 1ns / 1ps
module lane_tb;

  localparam int SIG_LATENCY = 11;
  localparam int SSE_LATENCY = 15;
  localparam int MARK_LATENCY = 10;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_SIG = 8192;
  localparam int MAX_SSE = 256;
  localparam int IDLE_CYCLES = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // stimulus and expected values
  logic [99:0] slots [MAX_CYCLES];
  logic [24:0] exp_sig [MAX_SIG];
  logic [34:0] exp_sse [MAX_SSE];
  logic [31:0] counts [3];
  logic [91:0] model_in [1024];
  logic [15:0] model_sig [1024];
  logic [31:0] model_sse [16];
  string case_dir;
  string format;

  logic        pass_active;
  logic        rate_we;
  logic [2:0]  rate_well;
  logic [13:0] rate_cf;
  logic [13:0] rate_ie;
  logic        slot_valid;
  logic        slot_first;
  logic        slot_last;
  logic [2:0]  slot_well;
  logic [5:0]  slot_flow;
  logic [15:0] slot_meas;
  logic [11:0] slot_sel;
  logic [23:0] slot_len;
  logic        slot_adv;
  logic        slot_mark;

  logic        sse_valid;
  logic [2:0]  sse_well;
  logic [31:0] sse;
  logic        sig_valid;
  logic [2:0]  sig_well;
  logic [5:0]  sig_flow;
  logic [15:0] sig;
  logic        busy;
  logic        mark_back;

  // bcast's delay line of the measured signal: the lane's error stage takes
  // the slot's measurement 11 cycles after the slot stood at the lane input
  localparam int ERR_MEAS_DELAY = 11;
  logic [15:0] meas_line [ERR_MEAS_DELAY];

  always_ff @(posedge clk) begin
    meas_line[0] <= slot_meas;
    for (int i = 1; i < ERR_MEAS_DELAY; i++) begin
      meas_line[i] <= meas_line[i-1];
    end
  end

  lane dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .pass_active(pass_active),
    .slot_valid(slot_valid),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_well(slot_well),
    .slot_flow(slot_flow),
    .err_meas(meas_line[ERR_MEAS_DELAY-1]),
    .slot_sel(slot_sel),
    .slot_len(slot_len),
    .slot_adv(slot_adv),
    .slot_mark(slot_mark),
    .rate_we(rate_we),
    .rate_well(rate_well),
    .rate_cf(rate_cf),
    .rate_ie(rate_ie),
    .sse_valid(sse_valid),
    .sse_well(sse_well),
    .sse(sse),
    .sig_valid(sig_valid),
    .sig_well(sig_well),
    .sig_flow(sig_flow),
    .sig(sig),
    .busy(busy),
    .mark_back(mark_back)
  );

  // cycle counter and send times
  int cycle = 0;
  int sig_sent [$];
  int sse_sent [$];
  int mark_sent [$];
  int sig_seen = 0;
  int sse_seen = 0;
  int marks_seen = 0;
  int errors = 0;
  int last_valid_cycle = 0;
  int busy_fall = -1;
  logic busy_d = 1'b0;

  // idle: out of reset, no pass, slot or rate write, and busy low. The gate
  // latches its enable while clk is low, so idle is sampled at the falling
  // edge and judged at the next rising edge of the gated clock.
  logic idle = 1'b0;
  int idle_cycles = 0;
  int idle_gated_edges = 0;

  always @(negedge clk) begin
    idle = !rst && !pass_active && !slot_valid && !rate_we && !busy;
    if (idle) idle_cycles++;
  end

  always @(posedge dut.gclk) begin
    if (idle) begin
      idle_gated_edges++;
      if (idle_gated_edges < 10) begin
        $display("FAIL gated clock rises at cycle %0d while the lane is idle", cycle);
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // output checks
  always @(posedge clk) begin
    busy_d <= busy;
    if (busy_d && !busy) begin
      busy_fall = cycle;
    end
    if (!rst) begin
      if (sig_valid) begin
        if (sig_seen >= counts[1] || {sig_well, sig_flow, sig} !== exp_sig[sig_seen]) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL sig %0d: well %0d flow %0d sig %04h, expected %07h", sig_seen, sig_well, sig_flow, sig, exp_sig[sig_seen]);
          end
        end
        if (sig_sent.size() == 0 || cycle - sig_sent[0] != SIG_LATENCY) begin
          errors++;
          $display("FAIL sig %0d latency: out at cycle %0d", sig_seen, cycle);
        end
        if (sig_sent.size() != 0) begin
          void'(sig_sent.pop_front());
        end
        sig_seen++;
      end
      if (sse_valid) begin
        if (sse_seen >= counts[2] || {sse_well, sse} !== exp_sse[sse_seen]) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL sse %0d: well %0d sse %08h, expected %09h", sse_seen, sse_well, sse, exp_sse[sse_seen]);
          end
        end
        if (sse_sent.size() == 0 || cycle - sse_sent[0] != SSE_LATENCY) begin
          errors++;
          $display("FAIL sse %0d latency: out at cycle %0d", sse_seen, cycle);
        end
        if (sse_sent.size() != 0) begin
          void'(sse_sent.pop_front());
        end
        sse_seen++;
      end
      if (mark_back) begin
        if (mark_sent.size() == 0 || cycle - mark_sent[0] != MARK_LATENCY) begin
          errors++;
          $display("FAIL mark_back at cycle %0d", cycle);
        end
        if (mark_sent.size() != 0) begin
          void'(mark_sent.pop_front());
        end
        marks_seen++;
      end
    end
  end

  function automatic logic [99:0] pack_slot(input logic pass_active_v, input logic rate_we_v,
                                            input logic [2:0] rate_well_v, input logic [91:0] in,
                                            input logic valid_v, input logic mark_v);
    return {1'b0, pass_active_v, rate_we_v, rate_well_v, in[27:14], in[13:0], valid_v, in[91], in[90],
            in[88:86], in[85:80], in[79:64], in[63:52], in[51:28], in[89], mark_v};
  endfunction

  // reference-model vectors: rate writes, then 512 slots back to back a pass
  task automatic load_model(input string dir);
    int n;
    n = 0;
    $readmemh({dir, "/lane_in.hex"}, model_in);
    $readmemh({dir, "/lane_sig.hex"}, model_sig);
    $readmemh({dir, "/lane_sse.hex"}, model_sse);
    for (int pass = 0; pass < 2; pass++) begin
      for (int w = 0; w < 8; w++) begin
        slots[n++] = pack_slot(1'b0, 1'b1, 3'(w), model_in[512*pass+w], 1'b0, 1'b0);
      end
      repeat (3) slots[n++] = '0;
      for (int t = 0; t < 512; t++) begin
        slots[n++] = pack_slot(1'b1, 1'b0, 3'd0, model_in[512*pass+t], 1'b1, t == 0);
        exp_sig[512*pass+t] = {model_in[512*pass+t][88:86], model_in[512*pass+t][85:80], model_sig[512*pass+t]};
      end
      repeat (20) slots[n++] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      exp_sse[i] = {3'(i % 8), model_sse[i]};
    end
    counts[0] = n;
    counts[1] = 1024;
    counts[2] = 16;
  endtask

  task automatic drive(input logic [99:0] v);
    {pass_active, rate_we, rate_well, rate_cf, rate_ie, slot_valid, slot_first, slot_last, slot_well,
     slot_flow, slot_meas, slot_sel, slot_len, slot_adv, slot_mark} = v[98:0];
  endtask

  initial begin
    int marks_sent;
    int busy_low_after;
    busy_low_after = -1;
    marks_sent = 0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/lane";
    end
    if (!$value$plusargs("format=%s", format)) begin
      format = "model";
    end
    if (format == "model") begin
      load_model(case_dir);
    end else begin
      $readmemh({case_dir, "/counts.hex"}, counts);
      $readmemh({case_dir, "/slots.hex"}, slots, 0, counts[0] - 1);
      $readmemh({case_dir, "/sig.hex"}, exp_sig, 0, counts[1] - 1);
      $readmemh({case_dir, "/sse.hex"}, exp_sse, 0, counts[2] - 1);
    end
    drive('0);
    repeat (4) @(posedge clk);
    #0.2 rst = 1'b0;
    for (int t = 0; t < counts[0]; t++) begin
      @(posedge clk);
      #0.2;
      drive(slots[t]);
      if (slot_valid) begin
        sig_sent.push_back(cycle);
        last_valid_cycle = cycle;
        if (slot_last) begin
          sse_sent.push_back(cycle);
        end
      end
      if (slot_mark) begin
        mark_sent.push_back(cycle);
        marks_sent++;
      end
    end
    @(posedge clk);
    #0.2;
    drive('0);
    repeat (SSE_LATENCY + 4) @(posedge clk);
    busy_low_after = busy_fall;
    if (busy || busy_low_after < 0 || busy_low_after - last_valid_cycle != SSE_LATENCY) begin
      errors++;
      $display("FAIL busy: low at cycle %0d, last valid slot at cycle %0d", busy_low_after, last_valid_cycle);
    end
    repeat (IDLE_CYCLES) @(posedge clk);
    if (idle_gated_edges != 0) begin
      errors++;
      $display("FAIL gated clock: %0d rising edges in %0d idle cycles", idle_gated_edges, idle_cycles);
    end
    if (sig_seen != counts[1] || sse_seen != counts[2] || marks_seen != marks_sent) begin
      errors++;
      $display("FAIL counts: sig %0d of %0d, sse %0d of %0d, mark_back %0d of %0d", sig_seen, counts[1], sse_seen, counts[2], marks_seen, marks_sent);
    end
    $display("lane: %0d cycles, %0d sig beats, %0d sse beats, %0d mark_back pulses checked, busy low %0d cycles after the last valid slot, gated clock %0d edges in %0d idle cycles",
             counts[0], sig_seen, sse_seen, marks_seen, busy_low_after - last_valid_cycle, idle_gated_edges, idle_cycles);
    if (errors == 0) begin
      $display("PASS lane %s", case_dir);
    end else begin
      $display("FAIL lane %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(MAX_CYCLES * 2);
    $display("FAIL lane watchdog");
    $finish;
  end

endmodule
