module phe_engine (cfg_clk,
    core_clk,
    scan_en,
    d);
 input cfg_clk;
 input core_clk;
 input scan_en;
 input [3:0] d;

 wire clknet_0;
 wire \u_lane.gclk ;
 wire gclk_alias;
 wire \u_tcm.rclk ;
 wire \u_tcm.wclk ;
 wire clkmacro_0_net;
 wire \u_rsm0.macro_clk ;
 wire q0;
 wire q1;
 wire q2;
 wire q3;

 BUFx12_ASAP7_75t_L clkbuf_0 (.A(core_clk),
    .Y(clknet_0));
 ICGx1_ASAP7_75t_L \u_lane.u_gate.u_icg  (.CLK(clknet_0),
    .ENA(d[0]),
    .SE(scan_en),
    .GCLK(\u_lane.gclk ));
 DFFHQNx1_ASAP7_75t_L \r0_reg  (.CLK(clknet_0),
    .D(d[1]),
    .QN(q0));
 SDFHx1_ASAP7_75t_L \u_lane.r1[0]_reg  (.CLK(\u_lane.gclk ),
    .D(d[2]),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 SDFHx1_ASAP7_75t_L \u_lane.r2_reg  (.CLK(gclk_alias),
    .D(d[3]),
    .SE(scan_en),
    .SI(q1),
    .QN(q2));
 DFFHQNx1_ASAP7_75t_L \u_ctl.r3_reg  (.CLK(cfg_clk),
    .D(q2),
    .QN(q3));
 ICGx1_ASAP7_75t_L \u_tcm.u_rclk_gate.u_icg  (.CLK(clknet_0),
    .ENA(q0),
    .SE(scan_en),
    .GCLK(\u_tcm.rclk ));
 ICGx1_ASAP7_75t_L \u_tcm.u_wclk_gate.u_icg  (.CLK(clknet_0),
    .ENA(q1),
    .SE(scan_en),
    .GCLK(\u_tcm.wclk ));
 BUFx12_ASAP7_75t_L clkmacro_0 (.A(\u_tcm.rclk ),
    .Y(clkmacro_0_net));
 fakeregfile_64x64 \u_tcm.u_macro  (.rclk(clkmacro_0_net),
    .wclk(\u_tcm.wclk ),
    .ren_in(q0),
    .wen_in(q1),
    .rdata_out());
 ICGx1_ASAP7_75t_L \u_rsm0.u_clk_gate.u_icg  (.CLK(clknet_0),
    .ENA(q2),
    .SE(scan_en),
    .GCLK(\u_rsm0.macro_clk ));
 fakeram_256x64 \u_rsm0.u_macro  (.clk(\u_rsm0.macro_clk ),
    .ce_in(q2),
    .we_in(q3),
    .rd_out());
 assign gclk_alias = \u_lane.gclk ;
endmodule
