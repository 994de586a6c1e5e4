// RSM bank wrapper: 256x64 single-port RAM with registered read data, read latency 2
module rsm_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .rd_out(macro_rdata),
    .wd_in(wdata),
    .addr_in(addr),
    .we_in(we),
    .ce_in(ce),
    .clk(clk)
  );

  // macro output register
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
