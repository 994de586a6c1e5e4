package phe_pkg;

  // formats
  localparam int RAW_W = 16;
  localparam int SIG_W = 16;
  localparam int POP_W = 16;
  localparam int RATE_W = 14;
  localparam int CALL_W = 4;
  localparam int SSE_W = 32;
  localparam int BINS = 6;
  localparam int WELLS = 8;
  localparam int FLOWS = 64;
  localparam int POINTS = 16;

  // bin rate select
  localparam logic [1:0] SEL_NONE = 2'd0;
  localparam logic [1:0] SEL_EXT = 2'd1;
  localparam logic [1:0] SEL_CF = 2'd2;

  // status bits of a result
  localparam int ST_GAIN_CLAMP = 0;
  localparam int ST_SSE_SAT = 1;

  // committed configuration set, one per NSM bank
  typedef struct packed {
    logic [4:0] key_len;
    logic [15:0] key_calls;
    logic [13:0] cf_lo;
    logic [13:0] cf_hi;
    logic [13:0] ie_lo;
    logic [13:0] ie_hi;
    logic [13:0] cf_est;
    logic [13:0] ie_est;
    logic [127:0] flow_order;
  } cfg_t;

  localparam int CFG_W = $bits(cfg_t);

  // status snapshot returned to the control port
  typedef struct packed {
    logic [31:0] wells_out;
    logic [31:0] groups_done;
    logic [31:0] frame_errors;
    logic [7:0] loop_latency;
    logic busy;
  } stat_t;

  localparam int STAT_W = $bits(stat_t);

  // round(65536 / n) for the key means, n = 1 to 15
  function automatic logic [16:0] key_recip(input logic [3:0] n);
    case (n)
      4'd1: key_recip = 17'd65536;
      4'd2: key_recip = 17'd32768;
      4'd3: key_recip = 17'd21845;
      4'd4: key_recip = 17'd16384;
      4'd5: key_recip = 17'd13107;
      4'd6: key_recip = 17'd10923;
      4'd7: key_recip = 17'd9362;
      4'd8: key_recip = 17'd8192;
      4'd9: key_recip = 17'd7282;
      4'd10: key_recip = 17'd6554;
      4'd11: key_recip = 17'd5958;
      4'd12: key_recip = 17'd5461;
      4'd13: key_recip = 17'd5041;
      4'd14: key_recip = 17'd4681;
      4'd15: key_recip = 17'd4369;
      default: key_recip = 17'd0;
    endcase
  endfunction

endpackage
