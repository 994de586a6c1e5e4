// Slot broadcast to the lanes: one (flow, well) slot a cycle, 512 a pass.
// While round r issues, the NSM and TCM words of round r + 1 are fetched into
// the same buffers, each half landing in the cycle that its last slot of round
// r leaves, so a pass runs back to back after one fetch round. Each well's
// last five incorporated homopolymers rotate through an eight-entry history,
// from which the bin selects and lengths of the slot are decoded. The slot
// leaves from one source register per signal and then one registered copy:
// per lane for the valid and the well, shared by the lanes for the rest.
module bcast
  import phe_pkg::*;
#(
  parameter int LANES = 4,
  parameter int RD_LAT = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  // pass control
  input  logic                    pass_start,
  input  logic                    pass_bank,
  output logic                    pass_done,
  input  cfg_t [1:0]              bank_cfg,

  // NSM read, one macro per bank
  output logic [1:0]              nsm_re,
  output logic [6:0]              nsm_raddr,
  input  logic [1:0][63:0]        nsm_rdata,

  // TCM read
  output logic                    tcm_re,
  output logic [5:0]              tcm_raddr,
  input  logic [63:0]             tcm_rdata,

  // slot bundle, one copy per lane
  output logic [LANES-1:0]        slot_valid,
  output logic [LANES-1:0]        slot_first,
  output logic [LANES-1:0]        slot_last,
  output logic [LANES-1:0][2:0]   slot_well,
  // measured signal of the slot 11 cycles after it stood at the lanes'
  // input, for their error stage
  output logic [15:0]             err_meas,
  output logic [LANES-1:0][11:0]  slot_sel,
  output logic [LANES-1:0][23:0]  slot_len,
  output logic [LANES-1:0]        slot_adv,
  output logic                    slot_mark
);

  // history entry: valid, nucleotide, length
  typedef struct packed {
    logic       valid;
    logic [1:0] nuc;
    logic [3:0] len;
  } hist_t;

  // pass sequencing
  logic       run;
  logic       bank;
  logic [2:0] phase;
  logic [6:0] round;
  logic       issuing;
  logic [5:0] issue_flow;
  logic       fetching;

  assign fetching = run && !round[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      bank <= 1'b0;
      phase <= '0;
      round <= '0;
      issuing <= 1'b0;
      issue_flow <= '0;
    end else if (pass_start) begin
      run <= 1'b1;
      bank <= pass_bank;
      phase <= '0;
      round <= '0;
      issuing <= 1'b0;
    end else if (run) begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        round <= round + 7'd1;
        issue_flow <= round[5:0];
        issuing <= !round[6];
        run <= !round[6];
      end
    end
  end

  // Fetch requests for the next round. A request at phase p lands at the end
  // of phase p + 3 (RD_LAT = 2): NSM wells 0 to 3 at phase 0, wells 4 to 7 at
  // phase 4, and the TCM word of two flows at phase 4 of an even round, so
  // each half is overwritten in the cycle that reads its last well.
  logic       nsm_req;
  logic       tcm_req;
  logic [RD_LAT-1:0] nsm_tag;
  logic              tcm_bank;
  logic [RD_LAT-1:0] tcm_tag;

  assign nsm_req = fetching && (phase[1:0] == 2'd0);
  assign tcm_req = fetching && (phase == 3'd4) && !round[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      nsm_re <= '0;
      tcm_re <= 1'b0;
    end else begin
      nsm_re[0] <= nsm_req && !bank;
      nsm_re[1] <= nsm_req && bank;
      tcm_re <= tcm_req;
    end
  end

  // The TCM word address round[5:1] is nsm_raddr[6:2]: one register each bit.
  // Equal registers are merged by synthesis and left the RTL with free copies
  // (sign-off rtl, run 6), so none is written twice here.
  always_ff @(posedge clk) begin
    nsm_raddr <= {round[5:0], phase[2]};
    tcm_bank <= bank;
  end

  assign tcm_raddr = {tcm_bank, nsm_raddr[6:2]};

  // read data return
  always_ff @(posedge clk) begin
    if (rst) begin
      nsm_tag <= '0;
      tcm_tag <= '0;
    end else begin
      nsm_tag <= RD_LAT'({nsm_tag, |nsm_re});
      tcm_tag <= RD_LAT'({tcm_tag, tcm_re});
    end
  end

  // A word lands at phase 3 (wells 0 to 3) or phase 7 (wells 4 to 7)
  logic [7:0][15:0] meas;
  logic [63:0]      calls;
  logic [1:0]       nuc_cur;
  logic [1:0]       nuc_prev;
  logic [127:0]     flow_order;
  logic             land_high;

  assign flow_order = bank_cfg[bank].flow_order;
  assign land_high = phase[2];

  always_ff @(posedge clk) begin
    if (nsm_tag[RD_LAT-1]) begin
      if (land_high) begin
        meas[7:4] <= nsm_rdata[bank];
      end else begin
        meas[3:0] <= nsm_rdata[bank];
      end
    end
    if (tcm_tag[RD_LAT-1]) begin
      calls <= tcm_rdata;
    end
    if (run && (phase == 3'd7)) begin
      nuc_cur <= flow_order[2*round[5:0] +: 2];
      nuc_prev <= nuc_cur;
    end
  end

  // slot decode
  hist_t [7:0][4:0] hist;
  hist_t [4:0]      hist_now;
  hist_t [4:0]      hist_new;
  logic [3:0]       call;
  logic             adv;
  logic [11:0]      sel;
  logic [23:0]      len;

  assign call = calls[{issue_flow[0], phase, 2'b00} +: 4];
  assign adv = call != 4'd0;

  // flow 0 starts from an empty history
  assign hist_now = (issue_flow == 6'd0) ? '0 : hist[0];

  always_comb begin
    sel[1:0] = adv ? SEL_EXT : SEL_NONE;
    len[3:0] = call;
    for (int k = 1; k < 6; k++) begin
      if (hist_now[k-1].valid && (hist_now[k-1].nuc == nuc_cur)) begin
        sel[2*k +: 2] = SEL_EXT;
      end else if (hist_now[k-1].valid && (hist_now[k-1].nuc == nuc_prev)) begin
        sel[2*k +: 2] = SEL_CF;
      end else begin
        sel[2*k +: 2] = SEL_NONE;
      end
      len[4*k +: 4] = hist_now[k-1].len;
    end
  end

  assign hist_new = adv ? {hist_now[3:0], {1'b1, nuc_cur, call}} : hist_now;

  // the slot order is fixed, so the current well's history sits in entry 0
  always_ff @(posedge clk) begin
    if (issuing) begin
      hist <= {hist_new, hist[7:1]};
    end
  end

  // source registers
  logic        src_valid;
  logic        src_first;
  logic        src_last;
  logic        src_mark;
  logic        src_end;
  logic [2:0]  src_well;
  logic [15:0] src_meas;
  logic [11:0] src_sel;
  logic [11:2] src_sel_hi;
  logic [23:0] src_len;
  logic        src_adv;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_valid <= 1'b0;
      src_first <= 1'b0;
      src_last <= 1'b0;
      src_mark <= 1'b0;
      src_end <= 1'b0;
    end else begin
      src_valid <= issuing;
      src_first <= issuing && (issue_flow == 6'd0);
      src_last <= issuing && (issue_flow == 6'd63);
      src_mark <= issuing && (issue_flow == 6'd0) && (phase == 3'd0);
      src_end <= issuing && (issue_flow == 6'd63) && (phase == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    src_well <= phase;
    src_meas <= meas[phase];
    src_sel_hi <= sel[11:2];
    src_len <= len;
    src_adv <= adv;
  end

  // bin 0's select follows adv alone: it takes the register that holds adv
  assign src_sel = {src_sel_hi, src_adv ? SEL_EXT : SEL_NONE};

  // The valid and the well drive 16 and 11 loads in each lane (the bins,
  // the lane's gate and sideband, the rate table's well selects), so each
  // lane gets its own copy. Every other field drives one load a lane, and
  // one copy serves all lanes within the 24-load limit.
  for (genvar l = 0; l < LANES; l++) begin : gen_clone
    (* keep *) logic        cl_valid;
    (* keep *) logic [2:0]  cl_well;

    always_ff @(posedge clk) begin
      if (rst) begin
        cl_valid <= 1'b0;
      end else begin
        cl_valid <= src_valid;
      end
    end

    always_ff @(posedge clk) begin
      cl_well <= src_well;
    end

    assign slot_valid[l] = cl_valid;
    assign slot_well[l] = cl_well;
  end

  (* keep *) logic        slot_first_q;
  (* keep *) logic        slot_last_q;
  (* keep *) logic [15:0] slot_meas_q;
  (* keep *) logic [11:0] slot_sel_q;
  (* keep *) logic [23:0] slot_len_q;
  (* keep *) logic        slot_adv_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_first_q <= 1'b0;
      slot_last_q <= 1'b0;
    end else begin
      slot_first_q <= src_first;
      slot_last_q <= src_last;
    end
  end

  always_ff @(posedge clk) begin
    slot_meas_q <= src_meas;
    slot_sel_q <= src_sel;
    slot_len_q <= src_len;
    slot_adv_q <= src_adv;
  end

  assign slot_first = {LANES{slot_first_q}};
  assign slot_last = {LANES{slot_last_q}};
  assign slot_sel = {LANES{slot_sel_q}};
  assign slot_len = {LANES{slot_len_q}};
  assign slot_adv = {LANES{slot_adv_q}};

  // Measured signal for the lanes' error stage, which takes it 11 cycles after
  // the slot stands at the lane input. One delay line serves every lane, so
  // the lanes carry no copy of it (three 176-bit lines in release 1.0). A lane
  // uses the value only under a valid slot, and its datapath clock runs on
  // every cycle of a valid slot's travel, so a free-running line gives the
  // same value as a line in the lane. Its last stage drives three lanes.
  localparam int ERR_MEAS_DELAY = 11;

  logic [15:0] err_meas_q [ERR_MEAS_DELAY];

  always_ff @(posedge clk) begin
    err_meas_q[0] <= slot_meas_q;
    for (int i = 1; i < ERR_MEAS_DELAY; i++) begin
      err_meas_q[i] <= err_meas_q[i-1];
    end
  end

  assign err_meas = err_meas_q[ERR_MEAS_DELAY-1];

  // marker on lane 0, pass end one cycle after the last slot
  logic cl_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_mark <= 1'b0;
      cl_end <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      slot_mark <= src_mark;
      cl_end <= src_end;
      pass_done <= cl_end;
    end
  end

endmodule
