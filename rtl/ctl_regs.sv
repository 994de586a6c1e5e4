// Control register file on cfg_clk. A request is served in the cycle after
// ctl_req is seen and acknowledged for one cycle, with read data valid in that
// cycle. A commit write hands the shadow set to the crossing and holds its
// acknowledge until the core has captured the set. The port's ctl_ack and
// ctl_rdata are their registers gated by the reset, so a request taken as the
// reset rises is neither acknowledged nor returns data.
module ctl_regs
  import phe_pkg::*;
#(
  parameter int LANES = 4
)
(
  input  logic        clk,
  input  logic        rst,

  // control port
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [7:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,

  // crossing
  output logic        commit_req,
  input  logic        commit_done,
  output cfg_t        shadow,
  input  stat_t       status,
  input  logic        configured
);

  // addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_KEY = 8'h08;
  localparam logic [7:0] ADDR_CF_BOUNDS = 8'h0C;
  localparam logic [7:0] ADDR_IE_BOUNDS = 8'h10;
  localparam logic [7:0] ADDR_RATE_EST = 8'h14;
  localparam logic [7:0] ADDR_FLOW_ORDER0 = 8'h18;
  localparam logic [7:0] ADDR_FLOW_ORDER1 = 8'h1C;
  localparam logic [7:0] ADDR_FLOW_ORDER2 = 8'h20;
  localparam logic [7:0] ADDR_FLOW_ORDER3 = 8'h24;
  localparam logic [7:0] ADDR_ERROR = 8'h28;
  localparam logic [7:0] ADDR_STATUS = 8'h30;
  localparam logic [7:0] ADDR_WELLS_OUT = 8'h34;
  localparam logic [7:0] ADDR_GROUPS_DONE = 8'h38;
  localparam logic [7:0] ADDR_LOOP_LAT = 8'h3C;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h40;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h44;

  localparam logic [31:0] ID_VALUE = 32'h5048_4531;
  localparam logic [31:0] FLOW_ORDER_RESET = 32'h9393_9393;
  localparam int PASSES = (POINTS + LANES - 1) / LANES;
  localparam logic [31:0] GEOMETRY_VALUE = {16'd0, 8'(LANES), 8'(PASSES)};

  logic        ack_q;
  logic [31:0] rdata_q;
  logic        take;
  logic        write;
  logic        commit_wait;
  logic [1:0]  error;
  logic [15:0] key_used;
  logic        key_len_ok;
  logic        key_ok;
  logic        bounds_ok;
  logic [31:0] read_value;

  // request decode
  assign take = ctl_req & ~ack_q & ~commit_wait;
  assign write = take & ctl_we;
  assign commit_req = write & (ctl_addr == ADDR_CTRL) & ctl_wdata[0];

  // key check
  assign key_len_ok = (ctl_wdata[4:0] >= 5'd2) & (ctl_wdata[4:0] <= 5'd16);
  assign key_used = ~(16'hFFFF << ctl_wdata[4:0]);
  assign key_ok = key_len_ok & |(ctl_wdata[31:16] & key_used) & |(~ctl_wdata[31:16] & key_used);

  // bounds check
  assign bounds_ok = ctl_wdata[13:0] <= ctl_wdata[29:16];

  // shadow registers
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow.key_len <= 5'd2;
      shadow.key_calls <= 16'h0002;
      shadow.cf_lo <= '0;
      shadow.cf_hi <= '0;
      shadow.ie_lo <= '0;
      shadow.ie_hi <= '0;
      shadow.cf_est <= '0;
      shadow.ie_est <= '0;
      shadow.flow_order <= {4{FLOW_ORDER_RESET}};
    end else if (write) begin
      case (ctl_addr)
        ADDR_KEY: begin
          if (key_ok) begin
            shadow.key_len <= ctl_wdata[4:0];
            shadow.key_calls <= ctl_wdata[31:16];
          end
        end
        ADDR_CF_BOUNDS: begin
          if (bounds_ok) begin
            shadow.cf_lo <= ctl_wdata[13:0];
            shadow.cf_hi <= ctl_wdata[29:16];
          end
        end
        ADDR_IE_BOUNDS: begin
          if (bounds_ok) begin
            shadow.ie_lo <= ctl_wdata[13:0];
            shadow.ie_hi <= ctl_wdata[29:16];
          end
        end
        ADDR_RATE_EST: begin
          shadow.cf_est <= ctl_wdata[13:0];
          shadow.ie_est <= ctl_wdata[29:16];
        end
        ADDR_FLOW_ORDER0: shadow.flow_order[31:0] <= ctl_wdata;
        ADDR_FLOW_ORDER1: shadow.flow_order[63:32] <= ctl_wdata;
        ADDR_FLOW_ORDER2: shadow.flow_order[95:64] <= ctl_wdata;
        ADDR_FLOW_ORDER3: shadow.flow_order[127:96] <= ctl_wdata;
        default: ;
      endcase
    end
  end

  // refused writes, write one to clear
  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
    end else if (write) begin
      case (ctl_addr)
        ADDR_KEY: begin
          if (!key_ok) begin
            error[0] <= 1'b1;
          end
        end
        ADDR_CF_BOUNDS, ADDR_IE_BOUNDS: begin
          if (!bounds_ok) begin
            error[1] <= 1'b1;
          end
        end
        ADDR_ERROR: error <= error & ~ctl_wdata[1:0];
        default: ;
      endcase
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    case (ctl_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_KEY: read_value = {shadow.key_calls, 11'd0, shadow.key_len};
      ADDR_CF_BOUNDS: read_value = {2'd0, shadow.cf_hi, 2'd0, shadow.cf_lo};
      ADDR_IE_BOUNDS: read_value = {2'd0, shadow.ie_hi, 2'd0, shadow.ie_lo};
      ADDR_RATE_EST: read_value = {2'd0, shadow.ie_est, 2'd0, shadow.cf_est};
      ADDR_FLOW_ORDER0: read_value = shadow.flow_order[31:0];
      ADDR_FLOW_ORDER1: read_value = shadow.flow_order[63:32];
      ADDR_FLOW_ORDER2: read_value = shadow.flow_order[95:64];
      ADDR_FLOW_ORDER3: read_value = shadow.flow_order[127:96];
      ADDR_ERROR: read_value = {30'd0, error};
      ADDR_STATUS: read_value = {30'd0, status.busy, configured};
      ADDR_WELLS_OUT: read_value = status.wells_out;
      ADDR_GROUPS_DONE: read_value = status.groups_done;
      ADDR_LOOP_LAT: read_value = {24'd0, status.loop_latency};
      ADDR_GEOMETRY: read_value = GEOMETRY_VALUE;
      ADDR_FRAME_ERRORS: read_value = status.frame_errors;
      default: read_value = '0;
    endcase
  end

  // acknowledge and read data
  assign ctl_ack = ack_q & ~rst;
  assign ctl_rdata = rdata_q & {32{~rst}};

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
      commit_wait <= 1'b0;
    end else begin
      ack_q <= (take & ~commit_req) | commit_done;
      rdata_q <= (take & ~ctl_we) ? read_value : '0;
      if (commit_req) begin
        commit_wait <= 1'b1;
      end else if (commit_done) begin
        commit_wait <= 1'b0;
      end
    end
  end

endmodule
