module phe_engine (core_clk);
 input core_clk;

 wire [63:0] rdata;

 fakeram_256x64 \u_rsm.u_macro  (.clk(core_clk),
    .rd_out(rdata));
 TAPCELL_ASAP7_75t_L TAP_0 ();
 TAPCELL_ASAP7_75t_L TAP_1 ();
endmodule
