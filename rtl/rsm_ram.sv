// RSM bank wrapper: 256x64 single-port RAM with registered read data, read latency 2.
// The macro clock runs only in a cycle with the chip enable, and the output register loads only on the edge
// after a read, because the macro's output changes only at a read and holds otherwise.
module rsm_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        macro_clk;
  logic        read_done;
  logic        rdata_clk;

  // macro clock
  clk_gate u_clk_gate (
    .clk(clk),
    .en(ce),
    .scan_en(scan_en),
    .gclk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out(macro_rdata),
    .wd_in(wdata),
    .addr_in(addr),
    .we_in(we),
    .ce_in(ce),
    .clk(macro_clk)
  );

  // read at the last edge
  always_ff @(posedge clk) begin
    read_done <= ce & ~we;
  end

  // macro output register
  clk_gate u_rdata_gate (
    .clk(clk),
    .en(read_done),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
