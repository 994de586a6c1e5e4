// Two-flop synchronizer
module sync2 (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  // first stage is never a scan flip-flop
  logic meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
