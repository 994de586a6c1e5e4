// Unit test of res_fmt: per-bank well info, results with random gaps, random
// rs_tready back-pressure; every result beat, the AXI4-Stream hold rule and
// wells_out checked
`timescale 1ns / 1ps
module tb_res_fmt;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.469 clk = ~clk;

  logic info_valid = 1'b0;
  logic info_bank;
  logic [2:0] info_well;
  logic [15:0] info_offset;
  logic [15:0] info_gain;
  logic [3:0] info_status;
  logic res_valid = 1'b0;
  logic res_ready;
  logic res_bank;
  logic [2:0] res_well;
  logic [13:0] res_cf;
  logic [13:0] res_ie;
  logic [31:0] res_sse;
  logic [63:0] rs_tdata;
  logic rs_tvalid;
  logic rs_tlast;
  logic rs_tready = 1'b0;
  logic [31:0] wells_out;

  res_fmt dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .info_valid(info_valid),
    .info_bank(info_bank),
    .info_well(info_well),
    .info_offset(info_offset),
    .info_gain(info_gain),
    .info_status(info_status),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_bank(res_bank),
    .res_well(res_well),
    .res_cf(res_cf),
    .res_ie(res_ie),
    .res_sse(res_sse),
    .rs_tdata(rs_tdata),
    .rs_tvalid(rs_tvalid),
    .rs_tlast(rs_tlast),
    .rs_tready(rs_tready),
    .wells_out(wells_out)
  );

  int errors = 0;
  int ready_pct = 60;
  logic [15:0] off_ref [2][8];
  logic [15:0] gain_ref [2][8];
  logic [3:0] st_ref [2][8];
  logic [64:0] expq [$];
  int wells = 0;
  int beats_seen = 0;
  int stalls = 0;
  int sse_sat = 0;
  int clamps = 0;

  // one info write on the falling edge
  task automatic put_info(input logic bank, input logic [2:0] well);
    info_valid = 1'b1;
    info_bank = bank;
    info_well = well;
    info_offset = 16'($urandom());
    info_gain = 16'($urandom());
    info_status = {3'd0, 1'($urandom_range(0, 3) == 0)};
    off_ref[bank][well] = info_offset;
    gain_ref[bank][well] = info_gain;
    st_ref[bank][well] = info_status;
    @(negedge clk);
    info_valid = 1'b0;
  endtask

  // one result, held until taken
  task automatic put_result(input logic bank, input logic [2:0] well);
    logic [3:0] st;
    while ($urandom_range(0, 2) == 0) begin
      @(negedge clk);
    end
    res_valid = 1'b1;
    res_bank = bank;
    res_well = well;
    res_cf = 14'($urandom());
    res_ie = 14'($urandom());
    res_sse = ($urandom_range(0, 4) == 0) ? 32'hFFFF_FFFF : $urandom();
    st = st_ref[bank][well] | {2'd0, &res_sse, 1'b0};
    expq.push_back({1'b0, 16'(wells), 8'd0, st, 1'b0, well, 2'd0, res_ie, 2'd0, res_cf});
    expq.push_back({1'b1, gain_ref[bank][well], off_ref[bank][well], res_sse});
    sse_sat += int'(&res_sse);
    clamps += int'(st[0]);
    wells++;
    do begin
      @(posedge clk);
    end while (!res_ready);
    @(negedge clk);
    res_valid = 1'b0;
  endtask

  // sink with random ready and the hold rule
  logic [64:0] held;
  logic was_stalled = 1'b0;

  always @(negedge clk) begin
    rs_tready = ($urandom_range(0, 99) < ready_pct);
  end

  always @(posedge clk) begin
    if (rst) begin
      was_stalled <= 1'b0;
      if (rs_tvalid & rs_tready) begin
        $display("ERROR: result beat transfers in reset");
        errors++;
      end
    end else begin
      if (was_stalled && (!rs_tvalid || ({rs_tlast, rs_tdata} != held))) begin
        $display("ERROR: result beat changed or dropped while stalled");
        errors++;
      end
      was_stalled <= rs_tvalid & ~rs_tready;
      held <= {rs_tlast, rs_tdata};
      stalls += int'(rs_tvalid & ~rs_tready);
      if (rs_tvalid & rs_tready) begin
        if (expq.size() == 0) begin
          $display("ERROR: unexpected result beat %016x", rs_tdata);
          errors++;
        end else begin
          logic [64:0] e;
          e = expq.pop_front();
          if ({rs_tlast, rs_tdata} != e) begin
            $display("ERROR: beat %0d: last %0d data %016x, expected last %0d data %016x",
                     beats_seen, rs_tlast, rs_tdata, e[64], e[63:0]);
            errors++;
          end
        end
        beats_seen++;
      end
    end
  end

  initial begin
    void'($value$plusargs("ready_pct=%d", ready_pct));
    repeat (5) @(negedge clk);
    if (rs_tvalid !== 1'b0 && rs_tvalid !== 1'b1) begin
      $display("ERROR: rs_tvalid unknown in reset");
      errors++;
    end
    rst = 1'b0;
    if (rs_tvalid !== 1'b0) begin
      $display("ERROR: rs_tvalid not 0 after reset");
      errors++;
    end
    for (int w = 0; w < 8; w++) begin
      put_info(1'b0, 3'(w));
    end
    for (int g = 0; g < 12; g++) begin
      logic bank;
      logic [7:0] mask;
      bank = g[0];
      mask = (g % 3 == 2) ? 8'($urandom()) : 8'hFF;
      // the other bank's info arrives while this bank's results leave
      fork
        for (int w = 0; w < 8; w++) begin
          if (mask[w]) begin
            put_result(bank, 3'(w));
          end
        end
        for (int w = 0; w < 8; w++) begin
          repeat ($urandom_range(1, 6)) @(negedge clk);
          put_info(~bank, 3'(w));
        end
      join
    end
    begin
      int limit;
      limit = 10000;
      while ((expq.size() != 0) && (limit > 0)) begin
        @(posedge clk);
        limit--;
      end
    end
    repeat (4) @(posedge clk);
    if (expq.size() != 0) begin
      $display("ERROR: watchdog: %0d beats not delivered", expq.size());
      errors++;
    end
    if (wells_out != 32'(wells)) begin
      $display("ERROR: wells_out %0d, expected %0d", wells_out, wells);
      errors++;
    end
    $display("res_fmt: %0d wells, %0d beats checked, %0d stall cycles, %0d SSE_SAT, %0d GAIN_CLAMP, wells_out %0d",
             wells, beats_seen, stalls, sse_sat, clamps, wells_out);
    // reset with a beat held: rs_tvalid falls in the cycle the reset rises,
    // which rises just after a clock edge as the core reset register does
    ready_pct = 0;
    @(negedge clk);
    put_info(1'b1, 3'd5);
    put_result(1'b1, 3'd5);
    wait (rs_tvalid === 1'b1);
    @(posedge clk);
    #0.05;
    rst = 1'b1;
    ready_pct = 100;
    #0.15;
    if (rs_tvalid !== 1'b0) begin
      $display("ERROR: rs_tvalid %b in the cycle the reset rises", rs_tvalid);
      errors++;
    end
    repeat (3) @(posedge clk);
    if (rs_tvalid !== 1'b0) begin
      $display("ERROR: rs_tvalid %b in reset", rs_tvalid);
      errors++;
    end
    expq.delete();
    if (errors == 0) begin
      $display("TEST PASS tb_res_fmt");
    end else begin
      $display("TEST FAIL tb_res_fmt: %0d errors", errors);
    end
    $finish;
  end

endmodule
