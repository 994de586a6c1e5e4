// Raw-frame ring: two register stages, exactly two cycles from ring_in to
// ring_out. The ring has no reset, so it forwards frames while the engine is
// in reset. Each stage's data bits sit behind their own clock gate, opened by
// the valid that enters the stage; the valid flip-flops run on the ungated
// clock.
module ring (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] ring_in_data,
  input  logic         ring_in_valid,
  output logic [255:0] ring_out_data,
  output logic         ring_out_valid
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage1_gclk;
  logic         stage2_gclk;

  // valids
  always_ff @(posedge clk) begin
    stage1_valid <= ring_in_valid;
    ring_out_valid <= stage1_valid;
  end

  // stage 1 data
  clk_gate u_gate_stage1 (
    .clk(clk),
    .en(ring_in_valid),
    .scan_en(scan_en),
    .gclk(stage1_gclk)
  );

  always_ff @(posedge stage1_gclk) begin
    stage1_data <= ring_in_data;
  end

  // stage 2 data
  clk_gate u_gate_stage2 (
    .clk(clk),
    .en(stage1_valid),
    .scan_en(scan_en),
    .gclk(stage2_gclk)
  );

  always_ff @(posedge stage2_gclk) begin
    ring_out_data <= stage1_data;
  end

endmodule
