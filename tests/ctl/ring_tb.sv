// Unit test of ring and clk_gate: two-cycle latency, gated data, no reset
`timescale 1ps/1ps
module ring_tb;

  localparam int HALF_PS = 469;
  localparam int CYCLES = 1200;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic [255:0] ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [255:0] ring_out_data;
  logic         ring_out_valid;

  logic [255:0] sent_data [CYCLES];
  logic         sent_valid [CYCLES];
  logic         sent_scan [CYCLES];
  logic [255:0] last_frame;
  int           errors = 0;
  int           frames_in = 0;
  int           frames_out = 0;
  int           held_checks = 0;
  int           longest_burst = 0;
  int           burst = 0;
  int           seed = 1;

  ring dut (
    .clk(clk),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(0, 2 * HALF_PS));
    forever #(HALF_PS) clk = ~clk;
  end

  initial begin
    #5_000_000;
    $display("BENCH FAIL watchdog at %0t ps", $time);
    $finish;
  end

  function automatic logic [255:0] random_frame();
    logic [255:0] frame;
    for (int w = 0; w < 8; w++) begin
      frame[32 * w +: 32] = $urandom();
    end
    return frame;
  endfunction

  // traffic: single frames, bursts, random load, then scan_en with no valid
  function automatic logic pick_valid(input int j);
    if (j < 300) return (j % 7) == 3;
    if (j < 700) return ((j / 23) % 2) == 0 && (j % 23) < ((j / 46) % 20 + 1);
    if (j < 1100) return $urandom_range(0, 1) == 1;
    return 1'b0;
  endfunction

  initial begin
    for (int j = 0; j < CYCLES; j++) begin
      @(negedge clk);

      // check what left two cycles after it was sampled
      if (j >= 2) begin
        if (ring_out_valid !== sent_valid[j - 2]) begin
          $display("BENCH FAIL cycle %0d: ring_out_valid %b, expected %b", j, ring_out_valid, sent_valid[j - 2]);
          errors++;
        end
        // stage 2 loads on stage 1's valid or scan_en; it holds stage 1's copy of j - 2 when
        // stage 1 loaded then too
        if (sent_valid[j - 2] || (sent_scan[j - 2] && sent_scan[j - 1])) begin
          if (ring_out_data !== sent_data[j - 2]) begin
            $display("BENCH FAIL cycle %0d: ring_out_data differs from the frame sent 2 cycles before", j);
            errors++;
          end
          frames_out += sent_valid[j - 2];
        end else if (!sent_scan[j - 1] && j >= 3) begin
          if (ring_out_data !== last_frame) begin
            $display("BENCH FAIL cycle %0d: ring_out_data changed with its clock gate closed", j);
            errors++;
          end
          held_checks++;
        end
        last_frame = ring_out_data;
      end

      // next input
      ring_in_valid = pick_valid(j);
      scan_en = j >= 1150 && j < 1170;
      ring_in_data = random_frame();
      sent_valid[j] = ring_in_valid;
      sent_scan[j] = scan_en;
      sent_data[j] = ring_in_data;
      frames_in += ring_in_valid;
      burst = ring_in_valid ? burst + 1 : 0;
      if (burst > longest_burst) longest_burst = burst;
    end

    $display("ring: %0d frames in, %0d out after exactly 2 cycles, longest burst %0d, %0d gated-hold checks",
             frames_in, frames_out, longest_burst, held_checks);
    if (frames_in != frames_out) begin
      $display("BENCH FAIL %0d frames in, %0d out", frames_in, frames_out);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
