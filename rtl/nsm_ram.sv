// NSM bank wrapper: 128x64 register file with registered read data, read latency 2
module nsm_ram (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .rdata_out(macro_rdata),
    .wdata_in(wdata),
    .wmask_in(wmask),
    .raddr_in(raddr),
    .waddr_in(waddr),
    .wen_in(wen),
    .ren_in(ren),
    .wclk(clk),
    .rclk(clk)
  );

  // macro output register
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
