// Result formatter. Each well's offset, gain and status from key_norm are held
// per bank and slot until grid_ctrl hands over the well's fit; the well then
// leaves as two beats through a two-entry output skid buffer whose outputs are
// registers. A result is taken from grid_ctrl when its second beat enters the
// buffer, so res_ready never depends on rs_tready within a cycle. The port's
// rs_tvalid is the valid register gated by the reset, so that it falls in the
// cycle the reset rises; the handshake and the clock gate use the register.
module res_fmt (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // well info from key_norm
  input  logic        info_valid,
  input  logic        info_bank,
  input  logic [2:0]  info_well,
  input  logic [15:0] info_offset,
  input  logic [15:0] info_gain,
  input  logic [3:0]  info_status,
  // fit results from grid_ctrl
  input  logic        res_valid,
  output logic        res_ready,
  input  logic        res_bank,
  input  logic [2:0]  res_well,
  input  logic [13:0] res_cf,
  input  logic [13:0] res_ie,
  input  logic [31:0] res_sse,
  // result stream
  output logic [63:0] rs_tdata,
  output logic        rs_tvalid,
  output logic        rs_tlast,
  input  logic        rs_tready,
  // status
  output logic [31:0] wells_out
);

  // per bank and slot well info
  logic [15:0] offset_mem [2][8];
  logic [15:0] gain_mem [2][8];
  logic [3:0]  status_mem [2][8];

  // control state
  logic        tvalid_q;
  logic        beat_sel;
  logic        skid_valid;
  logic        skid_last;
  logic [15:0] well_number;
  logic        sent;

  // datapath state
  logic [63:0] skid_data;

  // combinational
  logic        push;
  logic        out_load;
  logic        gate_en;
  logic        gclk;
  logic [3:0]  status;
  logic [63:0] beat;

  assign push = res_valid & ~skid_valid;
  assign res_ready = push & beat_sel;
  assign out_load = ~tvalid_q | rs_tready;
  assign rs_tvalid = tvalid_q & ~rst;

  // beat fields
  assign status = status_mem[res_bank][res_well] | {2'd0, &res_sse, 1'b0};

  always_comb begin
    if (beat_sel) begin
      beat = {gain_mem[res_bank][res_well], offset_mem[res_bank][res_well], res_sse};
    end else begin
      beat = {well_number, 8'd0, status, 1'b0, res_well, 2'd0, res_ie, 2'd0, res_cf};
    end
  end

  // handshake state and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_sel <= 1'b0;
      skid_valid <= 1'b0;
      tvalid_q <= 1'b0;
      rs_tlast <= 1'b0;
      skid_last <= 1'b0;
      well_number <= 16'd0;
      sent <= 1'b0;
      wells_out <= 32'd0;
    end else begin
      if (push) begin
        beat_sel <= ~beat_sel;
      end
      if (~skid_valid) begin
        skid_last <= beat_sel;
      end
      if (res_ready) begin
        well_number <= well_number + 16'd1;
      end
      // count one cycle after the handshake, off the late rs_tready input
      sent <= tvalid_q & rs_tready & rs_tlast;
      if (sent) begin
        wells_out <= wells_out + 32'd1;
      end
      if (out_load) begin
        tvalid_q <= skid_valid | push;
        rs_tlast <= skid_valid ? skid_last : beat_sel;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // datapath clock gate
  assign gate_en = rst | res_valid | tvalid_q | skid_valid;

  clk_gate u_gate (
    .clk(clk),
    .en(gate_en),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // well info store, one clock gate an entry in place of load muxes
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < 8; w++) begin : g_well
      logic entry_en;
      logic entry_gclk;

      assign entry_en = rst | (info_valid & (info_bank == b) & (info_well == w));

      clk_gate u_entry_gate (
        .clk(clk),
        .en(entry_en),
        .scan_en(scan_en),
        .gclk(entry_gclk)
      );

      logic [15:0] offset_q;
      logic [15:0] gain_q;
      logic        clamp_q;

      // a well's status from key_norm is GAIN_CLAMP in bit 0 alone
      always_ff @(posedge entry_gclk) begin
        offset_q <= info_offset;
        gain_q <= info_gain;
        clamp_q <= info_status[0];
      end

      assign offset_mem[b][w] = offset_q;
      assign gain_mem[b][w] = gain_q;
      assign status_mem[b][w] = {3'd0, clamp_q};
    end
  end

  // skid data, loaded while the skid is empty
  always_ff @(posedge gclk) begin
    if (~skid_valid) begin
      skid_data <= beat;
    end
  end

  // output registers
  always_ff @(posedge gclk) begin
    if (out_load) begin
      if (skid_valid) begin
        rs_tdata <= skid_data;
      end else begin
        rs_tdata <= beat;
      end
    end
  end

endmodule
