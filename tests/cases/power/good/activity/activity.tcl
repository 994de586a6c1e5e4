set "::so::activity(cfg_clk)" {4e+08 0.5}
set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(r0_reg.CLK)" {2e+09 0.5}
set "::so::activity(u_lane.r1\[0\]_reg.CLK)" {1e+09 0.25}
set "::so::activity(u_lane.r2_reg.CLK)" {1e+09 0.25}
set "::so::activity(u_ctl.r3_reg.CLK)" {4e+08 0.5}
set "::so::activity(u_tcm.u_macro.rclk)" {5e+08 0.125}
set "::so::activity(u_tcm.u_macro.ren_in)" {1e+08 0.25}
set "::so::activity(u_tcm.u_macro.wclk)" {2e+08 0.05}
set "::so::activity(u_tcm.u_macro.wen_in)" {5e+07 0.1}
set "::so::activity(u_rsm0.u_macro.clk)" {1e+08 0.025}
set "::so::activity(u_rsm0.u_macro.ce_in)" {2e+07 0.05}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
