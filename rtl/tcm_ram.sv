// TCM wrapper: 64x64 register file with registered read data, read latency 2.
// Each macro clock pin runs only in a cycle that uses its port, and the output register loads only on the edge
// after a read, because the macro's output changes only at a read and holds between reads.
module tcm_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic [63:0] macro_rdata;
  logic        rclk;
  logic        wclk;
  logic        read_done;
  logic        rdata_clk;

  // macro clocks
  clk_gate u_rclk_gate (
    .clk(clk),
    .en(ren),
    .scan_en(scan_en),
    .gclk(rclk)
  );

  clk_gate u_wclk_gate (
    .clk(clk),
    .en(wen),
    .scan_en(scan_en),
    .gclk(wclk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out(macro_rdata),
    .wdata_in(wdata),
    .wmask_in(wmask),
    .raddr_in(raddr),
    .waddr_in(waddr),
    .wen_in(wen),
    .ren_in(ren),
    .wclk(wclk),
    .rclk(rclk)
  );

  // read at the last edge
  always_ff @(posedge clk) begin
    read_done <= ren;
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
