// Well stream input: two-entry skid buffer with a registered ws_tready.
// ws_tready rises only once the core holds a committed configuration and is
// forced low by the reset, so no beat is taken while the core is in reset.
// Beats leave from the output register to key_norm, which frames wells by
// beat count. ws_tlast is only checked: an accepted beat whose ws_tlast
// differs from (beat index == 7) counts one framing error in frame_errors.
module ws_if (
  input  logic         clk,
  input  logic         rst,
  input  logic         configured,
  input  logic [127:0] ws_tdata,
  input  logic         ws_tvalid,
  input  logic         ws_tlast,
  input  logic         ws_tuser,
  output logic         ws_tready,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_user,
  output logic [31:0]  frame_errors
);

  logic         ready_q;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_user;
  logic         take;
  logic         out_load;
  logic         skid_next;
  logic [2:0]   beat_index;
  logic         frame_error;

  assign ws_tready = ready_q & ~rst;
  assign take = ws_tvalid & ws_tready;
  assign out_load = ~beat_valid | beat_ready;

  // skid fills when a beat arrives while the output is held
  always_comb begin
    skid_next = skid_valid;
    if (out_load) begin
      skid_next = 1'b0;
    end else if (take) begin
      skid_next = 1'b1;
    end
  end

  // handshake state
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready_q <= configured & ~skid_next;
      skid_valid <= skid_next;
      if (out_load) begin
        beat_valid <= skid_valid | take;
      end
    end
  end

  // framing check; the error is registered first so that the ws_tlast input
  // path ends on one flip-flop, not on the counter's increment
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 3'd0;
      frame_error <= 1'b0;
      frame_errors <= 32'd0;
    end else begin
      frame_error <= take & (ws_tlast != (beat_index == 3'd7));
      if (take) begin
        beat_index <= beat_index + 3'd1;
      end
      if (frame_error & ~&frame_errors) begin
        frame_errors <= frame_errors + 32'd1;
      end
    end
  end

  // skid data, loaded while the skid is empty
  always_ff @(posedge clk) begin
    if (~skid_valid & ws_tvalid) begin
      skid_data <= ws_tdata;
      skid_user <= ws_tuser;
    end
  end

  // output data
  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_user <= skid_user;
      end else begin
        beat_data <= ws_tdata;
        beat_user <= ws_tuser;
      end
    end
  end

endmodule
