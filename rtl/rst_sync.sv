// Reset synchronizer: rst_n is sampled by two flip-flops, so both edges of
// the reset are synchronous to clk. The kit's scan flip-flops have no
// asynchronous reset. In scan_mode the pin drives the reset directly, so the
// tester controls it.
module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  // first stage is never a scan flip-flop
  logic meta;
  logic rst_q;

  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst_q <= meta;
  end

  assign rst = scan_mode ? ~rst_n : rst_q;

endmodule
