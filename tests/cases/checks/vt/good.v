module phe_engine (core_clk,
    scan_en,
    d,
    q);
 input core_clk;
 input scan_en;
 input [1:0] d;
 output [1:0] q;

 wire n0;
 wire n1;
 wire n2;
 wire \u_lane.h3[0] ;
 wire \u_lane.h3[1] ;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire clknet_0;
 wire [63:0] rdata;

 // LVT
 BUFx2_ASAP7_75t_L clkbuf_0 (.A(core_clk),
    .Y(clknet_0));
 INVx1_ASAP7_75t_L hold1 (.A(d[0]),
    .Y(n0));
 INVx1_ASAP7_75t_L _101_ (.A(d[1]),
    .Y(n1));
 INVx1_ASAP7_75t_L _102_ (.A(n2),
    .Y(q[0]));
 NAND2x1_ASAP7_75t_L _103_ (.A(n0),
    .B(n1),
    .Y(n2));
 NAND2x1_ASAP7_75t_L _104_ (.A(n5),
    .B(n6),
    .Y(n7));
 SDFHx1_ASAP7_75t_L \u_lane.h3[0]_reg  (.CLK(clknet_0),
    .D(n7),
    .SE(scan_en),
    .SI(n2),
    .QN(\u_lane.h3[0] ));
 SDFHx1_ASAP7_75t_L \u_lane.h3[1]_reg  (.CLK(clknet_0),
    .D(n9),
    .SE(scan_en),
    .SI(\u_lane.h3[0] ),
    .QN(\u_lane.h3[1] ));

 // SLVT
 INVx1_ASAP7_75t_SL _105_ (.A(\u_lane.h3[0] ),
    .Y(n5));
 BUFx2_ASAP7_75t_SL _106_ (.A(\u_lane.h3[1] ),
    .Y(n6));
 AO21x1_ASAP7_75t_SL _107_ (.A1(n5),
    .A2(n6),
    .B(n8),
    .Y(n9));

 // not in the shares
 fakeram_256x64 \u_rsm.u_macro  (.clk(clknet_0),
    .ce_in(n0),
    .we_in(n1),
    .addr_in({n2,
    n5,
    n6,
    n7,
    n8,
    n9,
    n0,
    n1}),
    .rd_out(rdata));
 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLERxp5_ASAP7_75t_L FILLER_0 ();
 DECAPx1_ASAP7_75t_L DECAP_0 ();
 assign q[1] = n8;
endmodule
