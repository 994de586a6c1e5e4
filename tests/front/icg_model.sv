// Behavioural model of the kit's latch-based clock gate, for unit tests only
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic en_latch;

  always_latch begin
    if (!CLK) begin
      en_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & en_latch;

endmodule
