###############################################################################
# Created by write_sdc
###############################################################################
current_design phe_engine
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 10000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 28.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name cfg_clk -period 10000.0000 [get_ports {cfg_clk}]
set_clock_uncertainty -setup 150.0000 cfg_clk
set_clock_uncertainty -hold 8.0000 cfg_clk
set_propagated_clock [get_clocks {cfg_clk}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[0]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[1]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[2]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[3]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[4]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[5]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[6]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[7]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_req}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_req}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[0]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[10]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[11]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[12]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[13]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[14]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[15]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[16]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[17]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[18]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[19]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[1]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[20]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[21]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[22]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[23]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[24]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[25]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[26]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[27]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[28]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[29]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[2]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[30]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[31]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[3]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[4]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[5]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[6]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[7]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[8]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[9]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_we}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_we}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[100]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[100]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[101]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[101]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[102]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[102]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[103]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[103]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[104]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[104]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[105]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[105]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[106]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[106]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[107]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[107]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[108]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[108]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[109]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[109]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[10]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[110]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[110]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[111]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[111]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[112]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[112]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[113]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[113]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[114]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[114]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[115]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[115]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[116]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[116]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[117]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[117]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[118]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[118]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[119]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[119]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[11]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[120]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[120]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[121]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[121]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[122]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[122]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[123]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[123]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[124]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[124]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[125]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[125]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[126]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[126]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[127]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[127]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[128]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[128]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[129]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[129]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[12]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[130]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[130]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[131]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[131]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[132]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[132]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[133]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[133]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[134]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[134]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[135]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[135]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[136]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[136]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[137]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[137]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[138]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[138]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[139]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[139]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[13]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[140]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[140]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[141]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[141]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[142]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[142]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[143]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[143]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[144]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[144]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[145]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[145]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[146]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[146]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[147]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[147]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[148]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[148]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[149]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[149]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[14]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[150]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[150]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[151]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[151]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[152]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[152]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[153]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[153]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[154]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[154]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[155]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[155]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[156]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[156]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[157]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[157]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[158]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[158]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[159]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[159]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[15]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[160]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[160]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[161]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[161]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[162]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[162]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[163]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[163]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[164]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[164]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[165]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[165]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[166]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[166]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[167]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[167]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[168]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[168]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[169]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[169]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[16]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[170]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[170]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[171]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[171]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[172]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[172]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[173]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[173]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[174]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[174]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[175]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[175]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[176]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[176]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[177]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[177]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[178]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[178]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[179]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[179]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[17]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[180]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[180]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[181]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[181]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[182]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[182]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[183]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[183]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[184]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[184]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[185]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[185]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[186]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[186]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[187]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[187]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[188]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[188]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[189]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[189]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[18]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[190]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[190]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[191]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[191]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[192]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[192]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[193]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[193]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[194]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[194]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[195]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[195]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[196]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[196]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[197]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[197]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[198]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[198]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[199]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[199]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[19]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[200]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[200]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[201]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[201]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[202]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[202]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[203]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[203]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[204]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[204]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[205]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[205]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[206]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[206]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[207]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[207]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[208]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[208]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[209]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[209]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[20]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[210]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[210]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[211]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[211]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[212]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[212]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[213]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[213]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[214]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[214]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[215]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[215]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[216]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[216]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[217]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[217]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[218]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[218]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[219]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[219]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[21]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[220]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[220]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[221]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[221]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[222]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[222]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[223]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[223]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[224]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[224]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[225]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[225]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[226]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[226]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[227]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[227]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[228]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[228]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[229]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[229]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[22]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[230]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[230]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[231]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[231]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[232]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[232]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[233]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[233]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[234]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[234]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[235]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[235]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[236]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[236]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[237]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[237]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[238]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[238]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[239]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[239]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[23]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[240]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[240]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[241]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[241]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[242]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[242]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[243]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[243]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[244]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[244]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[245]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[245]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[246]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[246]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[247]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[247]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[248]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[248]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[249]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[249]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[24]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[250]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[250]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[251]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[251]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[252]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[252]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[253]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[253]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[254]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[254]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[255]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[255]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[25]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[26]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[27]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[28]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[29]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[30]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[31]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[32]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[33]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[34]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[35]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[36]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[37]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[38]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[39]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[40]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[41]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[42]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[43]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[44]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[45]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[46]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[47]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[48]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[49]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[50]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[51]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[52]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[53]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[54]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[55]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[56]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[57]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[58]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[59]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[60]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[61]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[62]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[63]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[64]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[64]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[65]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[65]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[66]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[66]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[67]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[67]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[68]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[68]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[69]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[69]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[70]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[70]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[71]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[71]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[72]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[72]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[73]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[73]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[74]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[74]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[75]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[75]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[76]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[76]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[77]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[77]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[78]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[78]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[79]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[79]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[80]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[80]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[81]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[81]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[82]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[82]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[83]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[83]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[84]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[84]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[85]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[85]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[86]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[86]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[87]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[87]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[88]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[88]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[89]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[89]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[8]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[90]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[90]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[91]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[91]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[92]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[92]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[93]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[93]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[94]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[94]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[95]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[95]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[96]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[96]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[97]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[97]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[98]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[98]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[99]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[99]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[9]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_valid}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_in_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tready}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tready}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rst_n}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_en}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[0]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[10]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[11]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[12]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[13]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[14]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {scan_in[15]}]
set_input_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[1]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[2]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[3]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[4]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[5]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[6]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[7]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[8]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[9]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_mode}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_mode}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[0]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[100]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[100]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[101]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[101]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[102]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[102]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[103]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[103]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[104]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[104]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[105]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[105]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[106]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[106]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[107]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[107]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[108]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[108]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[109]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[109]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[10]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[110]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[110]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[111]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[111]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[112]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[112]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[113]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[113]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[114]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[114]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[115]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[115]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[116]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[116]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[117]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[117]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[118]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[118]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[119]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[119]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[11]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[120]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[120]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[121]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[121]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[122]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[122]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[123]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[123]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[124]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[124]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[125]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[125]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[126]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[126]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[127]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[127]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[12]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[13]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[14]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[15]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[16]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[17]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[18]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[19]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[1]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[20]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[21]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[22]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[23]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[24]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[25]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[26]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[27]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[28]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[29]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[2]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[30]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[31]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[32]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[33]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[34]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[35]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[36]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[37]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[38]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[39]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[3]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[40]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[41]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[42]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[43]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[44]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[45]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[46]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[47]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[48]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[49]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[4]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[50]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[51]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[52]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[53]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[54]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[55]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[56]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[57]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[58]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[59]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[5]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[60]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[61]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[62]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[63]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[64]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[64]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[65]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[65]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[66]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[66]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[67]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[67]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[68]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[68]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[69]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[69]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[6]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[70]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[70]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[71]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[71]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[72]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[72]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[73]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[73]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[74]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[74]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[75]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[75]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[76]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[76]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[77]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[77]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[78]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[78]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[79]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[79]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[7]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[80]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[80]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[81]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[81]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[82]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[82]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[83]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[83]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[84]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[84]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[85]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[85]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[86]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[86]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[87]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[87]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[88]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[88]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[89]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[89]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[8]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[90]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[90]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[91]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[91]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[92]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[92]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[93]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[93]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[94]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[94]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[95]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[95]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[96]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[96]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[97]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[97]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[98]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[98]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[99]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[99]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[9]}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tlast}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tlast}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tuser}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tuser}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tvalid}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_ack}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_ack}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[0]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[10]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[11]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[12]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[13]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[14]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[15]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[16]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[17]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[18]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[19]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[1]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[20]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[21]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[22]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[23]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[24]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[25]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[26]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[27]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[28]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[29]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[2]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[30]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[31]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[3]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[4]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[5]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[6]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[7]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[8]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[9]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {ctl_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[100]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[100]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[101]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[101]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[102]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[102]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[103]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[103]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[104]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[104]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[105]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[105]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[106]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[106]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[107]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[107]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[108]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[108]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[109]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[109]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[10]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[110]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[110]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[111]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[111]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[112]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[112]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[113]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[113]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[114]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[114]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[115]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[115]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[116]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[116]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[117]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[117]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[118]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[118]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[119]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[119]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[11]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[120]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[120]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[121]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[121]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[122]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[122]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[123]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[123]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[124]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[124]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[125]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[125]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[126]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[126]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[127]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[127]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[128]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[128]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[129]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[129]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[12]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[130]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[130]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[131]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[131]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[132]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[132]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[133]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[133]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[134]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[134]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[135]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[135]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[136]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[136]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[137]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[137]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[138]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[138]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[139]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[139]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[13]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[140]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[140]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[141]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[141]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[142]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[142]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[143]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[143]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[144]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[144]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[145]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[145]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[146]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[146]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[147]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[147]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[148]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[148]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[149]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[149]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[14]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[150]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[150]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[151]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[151]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[152]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[152]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[153]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[153]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[154]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[154]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[155]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[155]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[156]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[156]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[157]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[157]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[158]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[158]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[159]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[159]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[15]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[160]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[160]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[161]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[161]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[162]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[162]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[163]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[163]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[164]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[164]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[165]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[165]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[166]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[166]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[167]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[167]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[168]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[168]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[169]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[169]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[16]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[170]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[170]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[171]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[171]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[172]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[172]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[173]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[173]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[174]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[174]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[175]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[175]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[176]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[176]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[177]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[177]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[178]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[178]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[179]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[179]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[17]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[180]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[180]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[181]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[181]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[182]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[182]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[183]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[183]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[184]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[184]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[185]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[185]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[186]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[186]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[187]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[187]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[188]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[188]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[189]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[189]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[18]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[190]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[190]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[191]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[191]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[192]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[192]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[193]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[193]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[194]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[194]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[195]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[195]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[196]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[196]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[197]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[197]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[198]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[198]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[199]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[199]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[19]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[200]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[200]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[201]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[201]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[202]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[202]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[203]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[203]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[204]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[204]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[205]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[205]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[206]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[206]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[207]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[207]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[208]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[208]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[209]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[209]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[20]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[210]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[210]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[211]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[211]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[212]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[212]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[213]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[213]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[214]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[214]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[215]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[215]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[216]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[216]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[217]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[217]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[218]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[218]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[219]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[219]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[21]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[220]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[220]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[221]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[221]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[222]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[222]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[223]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[223]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[224]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[224]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[225]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[225]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[226]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[226]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[227]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[227]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[228]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[228]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[229]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[229]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[22]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[230]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[230]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[231]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[231]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[232]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[232]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[233]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[233]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[234]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[234]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[235]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[235]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[236]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[236]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[237]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[237]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[238]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[238]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[239]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[239]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[23]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[240]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[240]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[241]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[241]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[242]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[242]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[243]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[243]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[244]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[244]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[245]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[245]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[246]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[246]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[247]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[247]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[248]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[248]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[249]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[249]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[24]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[250]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[250]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[251]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[251]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[252]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[252]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[253]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[253]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[254]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[254]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[255]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[255]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[25]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[26]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[27]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[28]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[29]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[30]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[31]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[32]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[33]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[34]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[35]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[36]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[37]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[38]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[39]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[40]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[41]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[42]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[43]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[44]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[45]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[46]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[47]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[48]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[49]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[50]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[51]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[52]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[53]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[54]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[55]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[56]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[57]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[58]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[59]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[60]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[61]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[62]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[63]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[64]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[65]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[66]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[67]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[68]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[69]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[70]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[71]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[72]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[73]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[74]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[75]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[76]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[77]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[78]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[79]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[80]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[81]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[82]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[83]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[84]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[85]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[86]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[87]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[88]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[89]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[8]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[90]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[91]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[92]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[93]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[94]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[95]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[96]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[96]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[97]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[97]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[98]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[98]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[99]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[99]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[9]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_valid}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ring_out_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[0]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[10]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[11]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[12]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[13]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[14]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[15]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[16]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[17]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[18]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[19]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[1]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[20]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[21]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[22]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[23]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[24]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[25]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[26]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[27]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[28]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[29]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[2]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[30]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[31]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[32]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[33]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[34]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[35]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[36]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[37]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[38]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[39]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[3]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[40]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[41]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[42]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[43]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[44]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[45]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[46]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[47]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[48]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[49]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[4]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[50]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[51]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[52]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[53]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[54]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[55]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[56]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[57]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[58]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[59]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[5]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[60]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[61]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[62]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[63]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[6]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[7]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[8]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[9]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tlast}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tlast}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tvalid}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {rs_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[0]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[10]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[11]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[12]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[13]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[14]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {cfg_clk}] -min -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {scan_out[15]}]
set_output_delay 3000.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_ctl_regs.shadow[112]_reg/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[1]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[2]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[3]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[4]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[5]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[6]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[7]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[8]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[9]}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {scan_out[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tready}]
set_output_delay 3000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ws_if.beat_data[8]_reg/CLK}] [get_ports {ws_tready}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_cdc.commit_ack_toggle_reg}]\
           [get_cells {u_cdc.stat_hold[0]_reg}]\
           [get_cells {u_cdc.stat_hold[100]_reg}]\
           [get_cells {u_cdc.stat_hold[101]_reg}]\
           [get_cells {u_cdc.stat_hold[102]_reg}]\
           [get_cells {u_cdc.stat_hold[103]_reg}]\
           [get_cells {u_cdc.stat_hold[104]_reg}]\
           [get_cells {u_cdc.stat_hold[10]_reg}]\
           [get_cells {u_cdc.stat_hold[11]_reg}]\
           [get_cells {u_cdc.stat_hold[12]_reg}]\
           [get_cells {u_cdc.stat_hold[13]_reg}]\
           [get_cells {u_cdc.stat_hold[14]_reg}]\
           [get_cells {u_cdc.stat_hold[15]_reg}]\
           [get_cells {u_cdc.stat_hold[16]_reg}]\
           [get_cells {u_cdc.stat_hold[17]_reg}]\
           [get_cells {u_cdc.stat_hold[18]_reg}]\
           [get_cells {u_cdc.stat_hold[19]_reg}]\
           [get_cells {u_cdc.stat_hold[1]_reg}]\
           [get_cells {u_cdc.stat_hold[20]_reg}]\
           [get_cells {u_cdc.stat_hold[21]_reg}]\
           [get_cells {u_cdc.stat_hold[22]_reg}]\
           [get_cells {u_cdc.stat_hold[23]_reg}]\
           [get_cells {u_cdc.stat_hold[24]_reg}]\
           [get_cells {u_cdc.stat_hold[25]_reg}]\
           [get_cells {u_cdc.stat_hold[26]_reg}]\
           [get_cells {u_cdc.stat_hold[27]_reg}]\
           [get_cells {u_cdc.stat_hold[28]_reg}]\
           [get_cells {u_cdc.stat_hold[29]_reg}]\
           [get_cells {u_cdc.stat_hold[2]_reg}]\
           [get_cells {u_cdc.stat_hold[30]_reg}]\
           [get_cells {u_cdc.stat_hold[31]_reg}]\
           [get_cells {u_cdc.stat_hold[32]_reg}]\
           [get_cells {u_cdc.stat_hold[33]_reg}]\
           [get_cells {u_cdc.stat_hold[34]_reg}]\
           [get_cells {u_cdc.stat_hold[35]_reg}]\
           [get_cells {u_cdc.stat_hold[36]_reg}]\
           [get_cells {u_cdc.stat_hold[37]_reg}]\
           [get_cells {u_cdc.stat_hold[38]_reg}]\
           [get_cells {u_cdc.stat_hold[39]_reg}]\
           [get_cells {u_cdc.stat_hold[3]_reg}]\
           [get_cells {u_cdc.stat_hold[40]_reg}]\
           [get_cells {u_cdc.stat_hold[41]_reg}]\
           [get_cells {u_cdc.stat_hold[42]_reg}]\
           [get_cells {u_cdc.stat_hold[43]_reg}]\
           [get_cells {u_cdc.stat_hold[44]_reg}]\
           [get_cells {u_cdc.stat_hold[45]_reg}]\
           [get_cells {u_cdc.stat_hold[46]_reg}]\
           [get_cells {u_cdc.stat_hold[47]_reg}]\
           [get_cells {u_cdc.stat_hold[48]_reg}]\
           [get_cells {u_cdc.stat_hold[49]_reg}]\
           [get_cells {u_cdc.stat_hold[4]_reg}]\
           [get_cells {u_cdc.stat_hold[50]_reg}]\
           [get_cells {u_cdc.stat_hold[51]_reg}]\
           [get_cells {u_cdc.stat_hold[52]_reg}]\
           [get_cells {u_cdc.stat_hold[53]_reg}]\
           [get_cells {u_cdc.stat_hold[54]_reg}]\
           [get_cells {u_cdc.stat_hold[55]_reg}]\
           [get_cells {u_cdc.stat_hold[56]_reg}]\
           [get_cells {u_cdc.stat_hold[57]_reg}]\
           [get_cells {u_cdc.stat_hold[58]_reg}]\
           [get_cells {u_cdc.stat_hold[59]_reg}]\
           [get_cells {u_cdc.stat_hold[5]_reg}]\
           [get_cells {u_cdc.stat_hold[60]_reg}]\
           [get_cells {u_cdc.stat_hold[61]_reg}]\
           [get_cells {u_cdc.stat_hold[62]_reg}]\
           [get_cells {u_cdc.stat_hold[63]_reg}]\
           [get_cells {u_cdc.stat_hold[64]_reg}]\
           [get_cells {u_cdc.stat_hold[65]_reg}]\
           [get_cells {u_cdc.stat_hold[66]_reg}]\
           [get_cells {u_cdc.stat_hold[67]_reg}]\
           [get_cells {u_cdc.stat_hold[68]_reg}]\
           [get_cells {u_cdc.stat_hold[69]_reg}]\
           [get_cells {u_cdc.stat_hold[6]_reg}]\
           [get_cells {u_cdc.stat_hold[70]_reg}]\
           [get_cells {u_cdc.stat_hold[71]_reg}]\
           [get_cells {u_cdc.stat_hold[72]_reg}]\
           [get_cells {u_cdc.stat_hold[73]_reg}]\
           [get_cells {u_cdc.stat_hold[74]_reg}]\
           [get_cells {u_cdc.stat_hold[75]_reg}]\
           [get_cells {u_cdc.stat_hold[76]_reg}]\
           [get_cells {u_cdc.stat_hold[77]_reg}]\
           [get_cells {u_cdc.stat_hold[78]_reg}]\
           [get_cells {u_cdc.stat_hold[79]_reg}]\
           [get_cells {u_cdc.stat_hold[7]_reg}]\
           [get_cells {u_cdc.stat_hold[80]_reg}]\
           [get_cells {u_cdc.stat_hold[81]_reg}]\
           [get_cells {u_cdc.stat_hold[82]_reg}]\
           [get_cells {u_cdc.stat_hold[83]_reg}]\
           [get_cells {u_cdc.stat_hold[84]_reg}]\
           [get_cells {u_cdc.stat_hold[85]_reg}]\
           [get_cells {u_cdc.stat_hold[86]_reg}]\
           [get_cells {u_cdc.stat_hold[87]_reg}]\
           [get_cells {u_cdc.stat_hold[88]_reg}]\
           [get_cells {u_cdc.stat_hold[89]_reg}]\
           [get_cells {u_cdc.stat_hold[8]_reg}]\
           [get_cells {u_cdc.stat_hold[90]_reg}]\
           [get_cells {u_cdc.stat_hold[91]_reg}]\
           [get_cells {u_cdc.stat_hold[92]_reg}]\
           [get_cells {u_cdc.stat_hold[93]_reg}]\
           [get_cells {u_cdc.stat_hold[94]_reg}]\
           [get_cells {u_cdc.stat_hold[95]_reg}]\
           [get_cells {u_cdc.stat_hold[96]_reg}]\
           [get_cells {u_cdc.stat_hold[97]_reg}]\
           [get_cells {u_cdc.stat_hold[98]_reg}]\
           [get_cells {u_cdc.stat_hold[99]_reg}]\
           [get_cells {u_cdc.stat_hold[9]_reg}]\
           [get_cells {u_cdc.stat_toggle_reg}]]\
    -to [list [get_cells {u_cdc.commit_ack_seen_reg}]\
           [get_cells {u_cdc.commit_ack_sync_reg}]\
           [get_cells {u_cdc.commit_toggle_reg}]\
           [get_cells {u_cdc.configured_cfg_reg}]\
           [get_cells {u_cdc.stat_ack_toggle_reg}]\
           [get_cells {u_cdc.stat_toggle_sync_reg}]\
           [get_cells {u_cdc.status_out[0]_reg}]\
           [get_cells {u_cdc.status_out[100]_reg}]\
           [get_cells {u_cdc.status_out[101]_reg}]\
           [get_cells {u_cdc.status_out[102]_reg}]\
           [get_cells {u_cdc.status_out[103]_reg}]\
           [get_cells {u_cdc.status_out[104]_reg}]\
           [get_cells {u_cdc.status_out[10]_reg}]\
           [get_cells {u_cdc.status_out[11]_reg}]\
           [get_cells {u_cdc.status_out[12]_reg}]\
           [get_cells {u_cdc.status_out[13]_reg}]\
           [get_cells {u_cdc.status_out[14]_reg}]\
           [get_cells {u_cdc.status_out[15]_reg}]\
           [get_cells {u_cdc.status_out[16]_reg}]\
           [get_cells {u_cdc.status_out[17]_reg}]\
           [get_cells {u_cdc.status_out[18]_reg}]\
           [get_cells {u_cdc.status_out[19]_reg}]\
           [get_cells {u_cdc.status_out[1]_reg}]\
           [get_cells {u_cdc.status_out[20]_reg}]\
           [get_cells {u_cdc.status_out[21]_reg}]\
           [get_cells {u_cdc.status_out[22]_reg}]\
           [get_cells {u_cdc.status_out[23]_reg}]\
           [get_cells {u_cdc.status_out[24]_reg}]\
           [get_cells {u_cdc.status_out[25]_reg}]\
           [get_cells {u_cdc.status_out[26]_reg}]\
           [get_cells {u_cdc.status_out[27]_reg}]\
           [get_cells {u_cdc.status_out[28]_reg}]\
           [get_cells {u_cdc.status_out[29]_reg}]\
           [get_cells {u_cdc.status_out[2]_reg}]\
           [get_cells {u_cdc.status_out[30]_reg}]\
           [get_cells {u_cdc.status_out[31]_reg}]\
           [get_cells {u_cdc.status_out[32]_reg}]\
           [get_cells {u_cdc.status_out[33]_reg}]\
           [get_cells {u_cdc.status_out[34]_reg}]\
           [get_cells {u_cdc.status_out[35]_reg}]\
           [get_cells {u_cdc.status_out[36]_reg}]\
           [get_cells {u_cdc.status_out[37]_reg}]\
           [get_cells {u_cdc.status_out[38]_reg}]\
           [get_cells {u_cdc.status_out[39]_reg}]\
           [get_cells {u_cdc.status_out[3]_reg}]\
           [get_cells {u_cdc.status_out[40]_reg}]\
           [get_cells {u_cdc.status_out[41]_reg}]\
           [get_cells {u_cdc.status_out[42]_reg}]\
           [get_cells {u_cdc.status_out[43]_reg}]\
           [get_cells {u_cdc.status_out[44]_reg}]\
           [get_cells {u_cdc.status_out[45]_reg}]\
           [get_cells {u_cdc.status_out[46]_reg}]\
           [get_cells {u_cdc.status_out[47]_reg}]\
           [get_cells {u_cdc.status_out[48]_reg}]\
           [get_cells {u_cdc.status_out[49]_reg}]\
           [get_cells {u_cdc.status_out[4]_reg}]\
           [get_cells {u_cdc.status_out[50]_reg}]\
           [get_cells {u_cdc.status_out[51]_reg}]\
           [get_cells {u_cdc.status_out[52]_reg}]\
           [get_cells {u_cdc.status_out[53]_reg}]\
           [get_cells {u_cdc.status_out[54]_reg}]\
           [get_cells {u_cdc.status_out[55]_reg}]\
           [get_cells {u_cdc.status_out[56]_reg}]\
           [get_cells {u_cdc.status_out[57]_reg}]\
           [get_cells {u_cdc.status_out[58]_reg}]\
           [get_cells {u_cdc.status_out[59]_reg}]\
           [get_cells {u_cdc.status_out[5]_reg}]\
           [get_cells {u_cdc.status_out[60]_reg}]\
           [get_cells {u_cdc.status_out[61]_reg}]\
           [get_cells {u_cdc.status_out[62]_reg}]\
           [get_cells {u_cdc.status_out[63]_reg}]\
           [get_cells {u_cdc.status_out[64]_reg}]\
           [get_cells {u_cdc.status_out[65]_reg}]\
           [get_cells {u_cdc.status_out[66]_reg}]\
           [get_cells {u_cdc.status_out[67]_reg}]\
           [get_cells {u_cdc.status_out[68]_reg}]\
           [get_cells {u_cdc.status_out[69]_reg}]\
           [get_cells {u_cdc.status_out[6]_reg}]\
           [get_cells {u_cdc.status_out[70]_reg}]\
           [get_cells {u_cdc.status_out[71]_reg}]\
           [get_cells {u_cdc.status_out[72]_reg}]\
           [get_cells {u_cdc.status_out[73]_reg}]\
           [get_cells {u_cdc.status_out[74]_reg}]\
           [get_cells {u_cdc.status_out[75]_reg}]\
           [get_cells {u_cdc.status_out[76]_reg}]\
           [get_cells {u_cdc.status_out[77]_reg}]\
           [get_cells {u_cdc.status_out[78]_reg}]\
           [get_cells {u_cdc.status_out[79]_reg}]\
           [get_cells {u_cdc.status_out[7]_reg}]\
           [get_cells {u_cdc.status_out[80]_reg}]\
           [get_cells {u_cdc.status_out[81]_reg}]\
           [get_cells {u_cdc.status_out[82]_reg}]\
           [get_cells {u_cdc.status_out[83]_reg}]\
           [get_cells {u_cdc.status_out[84]_reg}]\
           [get_cells {u_cdc.status_out[85]_reg}]\
           [get_cells {u_cdc.status_out[86]_reg}]\
           [get_cells {u_cdc.status_out[87]_reg}]\
           [get_cells {u_cdc.status_out[88]_reg}]\
           [get_cells {u_cdc.status_out[89]_reg}]\
           [get_cells {u_cdc.status_out[8]_reg}]\
           [get_cells {u_cdc.status_out[90]_reg}]\
           [get_cells {u_cdc.status_out[91]_reg}]\
           [get_cells {u_cdc.status_out[92]_reg}]\
           [get_cells {u_cdc.status_out[93]_reg}]\
           [get_cells {u_cdc.status_out[94]_reg}]\
           [get_cells {u_cdc.status_out[95]_reg}]\
           [get_cells {u_cdc.status_out[96]_reg}]\
           [get_cells {u_cdc.status_out[97]_reg}]\
           [get_cells {u_cdc.status_out[98]_reg}]\
           [get_cells {u_cdc.status_out[99]_reg}]\
           [get_cells {u_cdc.status_out[9]_reg}]\
           [get_cells {u_cdc.u_sync_commit_ack.meta_reg}]\
           [get_cells {u_cdc.u_sync_stat.meta_reg}]\
           [get_cells {u_ctl_regs.ack_q_reg}]\
           [get_cells {u_ctl_regs.commit_wait_reg}]\
           [get_cells {u_ctl_regs.error[0]_reg}]\
           [get_cells {u_ctl_regs.error[1]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[0]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[10]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[11]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[12]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[13]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[14]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[15]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[16]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[17]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[18]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[19]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[1]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[20]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[21]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[22]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[23]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[24]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[25]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[26]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[27]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[28]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[29]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[2]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[30]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[31]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[3]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[4]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[5]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[6]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[7]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[8]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[9]_reg}]\
           [get_cells {u_ctl_regs.shadow[0]_reg}]\
           [get_cells {u_ctl_regs.shadow[100]_reg}]\
           [get_cells {u_ctl_regs.shadow[101]_reg}]\
           [get_cells {u_ctl_regs.shadow[102]_reg}]\
           [get_cells {u_ctl_regs.shadow[103]_reg}]\
           [get_cells {u_ctl_regs.shadow[104]_reg}]\
           [get_cells {u_ctl_regs.shadow[105]_reg}]\
           [get_cells {u_ctl_regs.shadow[106]_reg}]\
           [get_cells {u_ctl_regs.shadow[107]_reg}]\
           [get_cells {u_ctl_regs.shadow[108]_reg}]\
           [get_cells {u_ctl_regs.shadow[109]_reg}]\
           [get_cells {u_ctl_regs.shadow[10]_reg}]\
           [get_cells {u_ctl_regs.shadow[110]_reg}]\
           [get_cells {u_ctl_regs.shadow[111]_reg}]\
           [get_cells {u_ctl_regs.shadow[112]_reg}]\
           [get_cells {u_ctl_regs.shadow[113]_reg}]\
           [get_cells {u_ctl_regs.shadow[114]_reg}]\
           [get_cells {u_ctl_regs.shadow[115]_reg}]\
           [get_cells {u_ctl_regs.shadow[116]_reg}]\
           [get_cells {u_ctl_regs.shadow[117]_reg}]\
           [get_cells {u_ctl_regs.shadow[118]_reg}]\
           [get_cells {u_ctl_regs.shadow[119]_reg}]\
           [get_cells {u_ctl_regs.shadow[11]_reg}]\
           [get_cells {u_ctl_regs.shadow[120]_reg}]\
           [get_cells {u_ctl_regs.shadow[121]_reg}]\
           [get_cells {u_ctl_regs.shadow[122]_reg}]\
           [get_cells {u_ctl_regs.shadow[123]_reg}]\
           [get_cells {u_ctl_regs.shadow[124]_reg}]\
           [get_cells {u_ctl_regs.shadow[125]_reg}]\
           [get_cells {u_ctl_regs.shadow[126]_reg}]\
           [get_cells {u_ctl_regs.shadow[127]_reg}]\
           [get_cells {u_ctl_regs.shadow[128]_reg}]\
           [get_cells {u_ctl_regs.shadow[129]_reg}]\
           [get_cells {u_ctl_regs.shadow[12]_reg}]\
           [get_cells {u_ctl_regs.shadow[130]_reg}]\
           [get_cells {u_ctl_regs.shadow[131]_reg}]\
           [get_cells {u_ctl_regs.shadow[132]_reg}]\
           [get_cells {u_ctl_regs.shadow[133]_reg}]\
           [get_cells {u_ctl_regs.shadow[134]_reg}]\
           [get_cells {u_ctl_regs.shadow[135]_reg}]\
           [get_cells {u_ctl_regs.shadow[136]_reg}]\
           [get_cells {u_ctl_regs.shadow[137]_reg}]\
           [get_cells {u_ctl_regs.shadow[138]_reg}]\
           [get_cells {u_ctl_regs.shadow[139]_reg}]\
           [get_cells {u_ctl_regs.shadow[13]_reg}]\
           [get_cells {u_ctl_regs.shadow[140]_reg}]\
           [get_cells {u_ctl_regs.shadow[141]_reg}]\
           [get_cells {u_ctl_regs.shadow[142]_reg}]\
           [get_cells {u_ctl_regs.shadow[143]_reg}]\
           [get_cells {u_ctl_regs.shadow[144]_reg}]\
           [get_cells {u_ctl_regs.shadow[145]_reg}]\
           [get_cells {u_ctl_regs.shadow[146]_reg}]\
           [get_cells {u_ctl_regs.shadow[147]_reg}]\
           [get_cells {u_ctl_regs.shadow[148]_reg}]\
           [get_cells {u_ctl_regs.shadow[149]_reg}]\
           [get_cells {u_ctl_regs.shadow[14]_reg}]\
           [get_cells {u_ctl_regs.shadow[150]_reg}]\
           [get_cells {u_ctl_regs.shadow[151]_reg}]\
           [get_cells {u_ctl_regs.shadow[152]_reg}]\
           [get_cells {u_ctl_regs.shadow[153]_reg}]\
           [get_cells {u_ctl_regs.shadow[154]_reg}]\
           [get_cells {u_ctl_regs.shadow[155]_reg}]\
           [get_cells {u_ctl_regs.shadow[156]_reg}]\
           [get_cells {u_ctl_regs.shadow[157]_reg}]\
           [get_cells {u_ctl_regs.shadow[158]_reg}]\
           [get_cells {u_ctl_regs.shadow[159]_reg}]\
           [get_cells {u_ctl_regs.shadow[15]_reg}]\
           [get_cells {u_ctl_regs.shadow[160]_reg}]\
           [get_cells {u_ctl_regs.shadow[161]_reg}]\
           [get_cells {u_ctl_regs.shadow[162]_reg}]\
           [get_cells {u_ctl_regs.shadow[163]_reg}]\
           [get_cells {u_ctl_regs.shadow[164]_reg}]\
           [get_cells {u_ctl_regs.shadow[165]_reg}]\
           [get_cells {u_ctl_regs.shadow[166]_reg}]\
           [get_cells {u_ctl_regs.shadow[167]_reg}]\
           [get_cells {u_ctl_regs.shadow[168]_reg}]\
           [get_cells {u_ctl_regs.shadow[169]_reg}]\
           [get_cells {u_ctl_regs.shadow[16]_reg}]\
           [get_cells {u_ctl_regs.shadow[170]_reg}]\
           [get_cells {u_ctl_regs.shadow[171]_reg}]\
           [get_cells {u_ctl_regs.shadow[172]_reg}]\
           [get_cells {u_ctl_regs.shadow[173]_reg}]\
           [get_cells {u_ctl_regs.shadow[174]_reg}]\
           [get_cells {u_ctl_regs.shadow[175]_reg}]\
           [get_cells {u_ctl_regs.shadow[176]_reg}]\
           [get_cells {u_ctl_regs.shadow[177]_reg}]\
           [get_cells {u_ctl_regs.shadow[178]_reg}]\
           [get_cells {u_ctl_regs.shadow[179]_reg}]\
           [get_cells {u_ctl_regs.shadow[17]_reg}]\
           [get_cells {u_ctl_regs.shadow[180]_reg}]\
           [get_cells {u_ctl_regs.shadow[181]_reg}]\
           [get_cells {u_ctl_regs.shadow[182]_reg}]\
           [get_cells {u_ctl_regs.shadow[183]_reg}]\
           [get_cells {u_ctl_regs.shadow[184]_reg}]\
           [get_cells {u_ctl_regs.shadow[185]_reg}]\
           [get_cells {u_ctl_regs.shadow[186]_reg}]\
           [get_cells {u_ctl_regs.shadow[187]_reg}]\
           [get_cells {u_ctl_regs.shadow[188]_reg}]\
           [get_cells {u_ctl_regs.shadow[189]_reg}]\
           [get_cells {u_ctl_regs.shadow[18]_reg}]\
           [get_cells {u_ctl_regs.shadow[190]_reg}]\
           [get_cells {u_ctl_regs.shadow[191]_reg}]\
           [get_cells {u_ctl_regs.shadow[192]_reg}]\
           [get_cells {u_ctl_regs.shadow[193]_reg}]\
           [get_cells {u_ctl_regs.shadow[194]_reg}]\
           [get_cells {u_ctl_regs.shadow[195]_reg}]\
           [get_cells {u_ctl_regs.shadow[196]_reg}]\
           [get_cells {u_ctl_regs.shadow[197]_reg}]\
           [get_cells {u_ctl_regs.shadow[198]_reg}]\
           [get_cells {u_ctl_regs.shadow[199]_reg}]\
           [get_cells {u_ctl_regs.shadow[19]_reg}]\
           [get_cells {u_ctl_regs.shadow[1]_reg}]\
           [get_cells {u_ctl_regs.shadow[200]_reg}]\
           [get_cells {u_ctl_regs.shadow[201]_reg}]\
           [get_cells {u_ctl_regs.shadow[202]_reg}]\
           [get_cells {u_ctl_regs.shadow[203]_reg}]\
           [get_cells {u_ctl_regs.shadow[204]_reg}]\
           [get_cells {u_ctl_regs.shadow[205]_reg}]\
           [get_cells {u_ctl_regs.shadow[206]_reg}]\
           [get_cells {u_ctl_regs.shadow[207]_reg}]\
           [get_cells {u_ctl_regs.shadow[208]_reg}]\
           [get_cells {u_ctl_regs.shadow[209]_reg}]\
           [get_cells {u_ctl_regs.shadow[20]_reg}]\
           [get_cells {u_ctl_regs.shadow[210]_reg}]\
           [get_cells {u_ctl_regs.shadow[211]_reg}]\
           [get_cells {u_ctl_regs.shadow[212]_reg}]\
           [get_cells {u_ctl_regs.shadow[213]_reg}]\
           [get_cells {u_ctl_regs.shadow[214]_reg}]\
           [get_cells {u_ctl_regs.shadow[215]_reg}]\
           [get_cells {u_ctl_regs.shadow[216]_reg}]\
           [get_cells {u_ctl_regs.shadow[217]_reg}]\
           [get_cells {u_ctl_regs.shadow[218]_reg}]\
           [get_cells {u_ctl_regs.shadow[219]_reg}]\
           [get_cells {u_ctl_regs.shadow[21]_reg}]\
           [get_cells {u_ctl_regs.shadow[220]_reg}]\
           [get_cells {u_ctl_regs.shadow[221]_reg}]\
           [get_cells {u_ctl_regs.shadow[222]_reg}]\
           [get_cells {u_ctl_regs.shadow[223]_reg}]\
           [get_cells {u_ctl_regs.shadow[224]_reg}]\
           [get_cells {u_ctl_regs.shadow[225]_reg}]\
           [get_cells {u_ctl_regs.shadow[226]_reg}]\
           [get_cells {u_ctl_regs.shadow[227]_reg}]\
           [get_cells {u_ctl_regs.shadow[228]_reg}]\
           [get_cells {u_ctl_regs.shadow[229]_reg}]\
           [get_cells {u_ctl_regs.shadow[22]_reg}]\
           [get_cells {u_ctl_regs.shadow[230]_reg}]\
           [get_cells {u_ctl_regs.shadow[231]_reg}]\
           [get_cells {u_ctl_regs.shadow[232]_reg}]\
           [get_cells {u_ctl_regs.shadow[23]_reg}]\
           [get_cells {u_ctl_regs.shadow[24]_reg}]\
           [get_cells {u_ctl_regs.shadow[25]_reg}]\
           [get_cells {u_ctl_regs.shadow[26]_reg}]\
           [get_cells {u_ctl_regs.shadow[27]_reg}]\
           [get_cells {u_ctl_regs.shadow[28]_reg}]\
           [get_cells {u_ctl_regs.shadow[29]_reg}]\
           [get_cells {u_ctl_regs.shadow[2]_reg}]\
           [get_cells {u_ctl_regs.shadow[30]_reg}]\
           [get_cells {u_ctl_regs.shadow[31]_reg}]\
           [get_cells {u_ctl_regs.shadow[32]_reg}]\
           [get_cells {u_ctl_regs.shadow[33]_reg}]\
           [get_cells {u_ctl_regs.shadow[34]_reg}]\
           [get_cells {u_ctl_regs.shadow[35]_reg}]\
           [get_cells {u_ctl_regs.shadow[36]_reg}]\
           [get_cells {u_ctl_regs.shadow[37]_reg}]\
           [get_cells {u_ctl_regs.shadow[38]_reg}]\
           [get_cells {u_ctl_regs.shadow[39]_reg}]\
           [get_cells {u_ctl_regs.shadow[3]_reg}]\
           [get_cells {u_ctl_regs.shadow[40]_reg}]\
           [get_cells {u_ctl_regs.shadow[41]_reg}]\
           [get_cells {u_ctl_regs.shadow[42]_reg}]\
           [get_cells {u_ctl_regs.shadow[43]_reg}]\
           [get_cells {u_ctl_regs.shadow[44]_reg}]\
           [get_cells {u_ctl_regs.shadow[45]_reg}]\
           [get_cells {u_ctl_regs.shadow[46]_reg}]\
           [get_cells {u_ctl_regs.shadow[47]_reg}]\
           [get_cells {u_ctl_regs.shadow[48]_reg}]\
           [get_cells {u_ctl_regs.shadow[49]_reg}]\
           [get_cells {u_ctl_regs.shadow[4]_reg}]\
           [get_cells {u_ctl_regs.shadow[50]_reg}]\
           [get_cells {u_ctl_regs.shadow[51]_reg}]\
           [get_cells {u_ctl_regs.shadow[52]_reg}]\
           [get_cells {u_ctl_regs.shadow[53]_reg}]\
           [get_cells {u_ctl_regs.shadow[54]_reg}]\
           [get_cells {u_ctl_regs.shadow[55]_reg}]\
           [get_cells {u_ctl_regs.shadow[56]_reg}]\
           [get_cells {u_ctl_regs.shadow[57]_reg}]\
           [get_cells {u_ctl_regs.shadow[58]_reg}]\
           [get_cells {u_ctl_regs.shadow[59]_reg}]\
           [get_cells {u_ctl_regs.shadow[5]_reg}]\
           [get_cells {u_ctl_regs.shadow[60]_reg}]\
           [get_cells {u_ctl_regs.shadow[61]_reg}]\
           [get_cells {u_ctl_regs.shadow[62]_reg}]\
           [get_cells {u_ctl_regs.shadow[63]_reg}]\
           [get_cells {u_ctl_regs.shadow[64]_reg}]\
           [get_cells {u_ctl_regs.shadow[65]_reg}]\
           [get_cells {u_ctl_regs.shadow[66]_reg}]\
           [get_cells {u_ctl_regs.shadow[67]_reg}]\
           [get_cells {u_ctl_regs.shadow[68]_reg}]\
           [get_cells {u_ctl_regs.shadow[69]_reg}]\
           [get_cells {u_ctl_regs.shadow[6]_reg}]\
           [get_cells {u_ctl_regs.shadow[70]_reg}]\
           [get_cells {u_ctl_regs.shadow[71]_reg}]\
           [get_cells {u_ctl_regs.shadow[72]_reg}]\
           [get_cells {u_ctl_regs.shadow[73]_reg}]\
           [get_cells {u_ctl_regs.shadow[74]_reg}]\
           [get_cells {u_ctl_regs.shadow[75]_reg}]\
           [get_cells {u_ctl_regs.shadow[76]_reg}]\
           [get_cells {u_ctl_regs.shadow[77]_reg}]\
           [get_cells {u_ctl_regs.shadow[78]_reg}]\
           [get_cells {u_ctl_regs.shadow[79]_reg}]\
           [get_cells {u_ctl_regs.shadow[7]_reg}]\
           [get_cells {u_ctl_regs.shadow[80]_reg}]\
           [get_cells {u_ctl_regs.shadow[81]_reg}]\
           [get_cells {u_ctl_regs.shadow[82]_reg}]\
           [get_cells {u_ctl_regs.shadow[83]_reg}]\
           [get_cells {u_ctl_regs.shadow[84]_reg}]\
           [get_cells {u_ctl_regs.shadow[85]_reg}]\
           [get_cells {u_ctl_regs.shadow[86]_reg}]\
           [get_cells {u_ctl_regs.shadow[87]_reg}]\
           [get_cells {u_ctl_regs.shadow[88]_reg}]\
           [get_cells {u_ctl_regs.shadow[89]_reg}]\
           [get_cells {u_ctl_regs.shadow[8]_reg}]\
           [get_cells {u_ctl_regs.shadow[90]_reg}]\
           [get_cells {u_ctl_regs.shadow[91]_reg}]\
           [get_cells {u_ctl_regs.shadow[92]_reg}]\
           [get_cells {u_ctl_regs.shadow[93]_reg}]\
           [get_cells {u_ctl_regs.shadow[94]_reg}]\
           [get_cells {u_ctl_regs.shadow[95]_reg}]\
           [get_cells {u_ctl_regs.shadow[96]_reg}]\
           [get_cells {u_ctl_regs.shadow[97]_reg}]\
           [get_cells {u_ctl_regs.shadow[98]_reg}]\
           [get_cells {u_ctl_regs.shadow[99]_reg}]\
           [get_cells {u_ctl_regs.shadow[9]_reg}]\
           [get_cells {u_rst_sync_cfg.meta_reg}]\
           [get_cells {u_rst_sync_cfg.rst_q_reg}]] 833.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_cdc.commit_ack_seen_reg}]\
           [get_cells {u_cdc.commit_ack_sync_reg}]\
           [get_cells {u_cdc.commit_toggle_reg}]\
           [get_cells {u_cdc.configured_cfg_reg}]\
           [get_cells {u_cdc.stat_ack_toggle_reg}]\
           [get_cells {u_cdc.stat_toggle_sync_reg}]\
           [get_cells {u_cdc.status_out[0]_reg}]\
           [get_cells {u_cdc.status_out[100]_reg}]\
           [get_cells {u_cdc.status_out[101]_reg}]\
           [get_cells {u_cdc.status_out[102]_reg}]\
           [get_cells {u_cdc.status_out[103]_reg}]\
           [get_cells {u_cdc.status_out[104]_reg}]\
           [get_cells {u_cdc.status_out[10]_reg}]\
           [get_cells {u_cdc.status_out[11]_reg}]\
           [get_cells {u_cdc.status_out[12]_reg}]\
           [get_cells {u_cdc.status_out[13]_reg}]\
           [get_cells {u_cdc.status_out[14]_reg}]\
           [get_cells {u_cdc.status_out[15]_reg}]\
           [get_cells {u_cdc.status_out[16]_reg}]\
           [get_cells {u_cdc.status_out[17]_reg}]\
           [get_cells {u_cdc.status_out[18]_reg}]\
           [get_cells {u_cdc.status_out[19]_reg}]\
           [get_cells {u_cdc.status_out[1]_reg}]\
           [get_cells {u_cdc.status_out[20]_reg}]\
           [get_cells {u_cdc.status_out[21]_reg}]\
           [get_cells {u_cdc.status_out[22]_reg}]\
           [get_cells {u_cdc.status_out[23]_reg}]\
           [get_cells {u_cdc.status_out[24]_reg}]\
           [get_cells {u_cdc.status_out[25]_reg}]\
           [get_cells {u_cdc.status_out[26]_reg}]\
           [get_cells {u_cdc.status_out[27]_reg}]\
           [get_cells {u_cdc.status_out[28]_reg}]\
           [get_cells {u_cdc.status_out[29]_reg}]\
           [get_cells {u_cdc.status_out[2]_reg}]\
           [get_cells {u_cdc.status_out[30]_reg}]\
           [get_cells {u_cdc.status_out[31]_reg}]\
           [get_cells {u_cdc.status_out[32]_reg}]\
           [get_cells {u_cdc.status_out[33]_reg}]\
           [get_cells {u_cdc.status_out[34]_reg}]\
           [get_cells {u_cdc.status_out[35]_reg}]\
           [get_cells {u_cdc.status_out[36]_reg}]\
           [get_cells {u_cdc.status_out[37]_reg}]\
           [get_cells {u_cdc.status_out[38]_reg}]\
           [get_cells {u_cdc.status_out[39]_reg}]\
           [get_cells {u_cdc.status_out[3]_reg}]\
           [get_cells {u_cdc.status_out[40]_reg}]\
           [get_cells {u_cdc.status_out[41]_reg}]\
           [get_cells {u_cdc.status_out[42]_reg}]\
           [get_cells {u_cdc.status_out[43]_reg}]\
           [get_cells {u_cdc.status_out[44]_reg}]\
           [get_cells {u_cdc.status_out[45]_reg}]\
           [get_cells {u_cdc.status_out[46]_reg}]\
           [get_cells {u_cdc.status_out[47]_reg}]\
           [get_cells {u_cdc.status_out[48]_reg}]\
           [get_cells {u_cdc.status_out[49]_reg}]\
           [get_cells {u_cdc.status_out[4]_reg}]\
           [get_cells {u_cdc.status_out[50]_reg}]\
           [get_cells {u_cdc.status_out[51]_reg}]\
           [get_cells {u_cdc.status_out[52]_reg}]\
           [get_cells {u_cdc.status_out[53]_reg}]\
           [get_cells {u_cdc.status_out[54]_reg}]\
           [get_cells {u_cdc.status_out[55]_reg}]\
           [get_cells {u_cdc.status_out[56]_reg}]\
           [get_cells {u_cdc.status_out[57]_reg}]\
           [get_cells {u_cdc.status_out[58]_reg}]\
           [get_cells {u_cdc.status_out[59]_reg}]\
           [get_cells {u_cdc.status_out[5]_reg}]\
           [get_cells {u_cdc.status_out[60]_reg}]\
           [get_cells {u_cdc.status_out[61]_reg}]\
           [get_cells {u_cdc.status_out[62]_reg}]\
           [get_cells {u_cdc.status_out[63]_reg}]\
           [get_cells {u_cdc.status_out[64]_reg}]\
           [get_cells {u_cdc.status_out[65]_reg}]\
           [get_cells {u_cdc.status_out[66]_reg}]\
           [get_cells {u_cdc.status_out[67]_reg}]\
           [get_cells {u_cdc.status_out[68]_reg}]\
           [get_cells {u_cdc.status_out[69]_reg}]\
           [get_cells {u_cdc.status_out[6]_reg}]\
           [get_cells {u_cdc.status_out[70]_reg}]\
           [get_cells {u_cdc.status_out[71]_reg}]\
           [get_cells {u_cdc.status_out[72]_reg}]\
           [get_cells {u_cdc.status_out[73]_reg}]\
           [get_cells {u_cdc.status_out[74]_reg}]\
           [get_cells {u_cdc.status_out[75]_reg}]\
           [get_cells {u_cdc.status_out[76]_reg}]\
           [get_cells {u_cdc.status_out[77]_reg}]\
           [get_cells {u_cdc.status_out[78]_reg}]\
           [get_cells {u_cdc.status_out[79]_reg}]\
           [get_cells {u_cdc.status_out[7]_reg}]\
           [get_cells {u_cdc.status_out[80]_reg}]\
           [get_cells {u_cdc.status_out[81]_reg}]\
           [get_cells {u_cdc.status_out[82]_reg}]\
           [get_cells {u_cdc.status_out[83]_reg}]\
           [get_cells {u_cdc.status_out[84]_reg}]\
           [get_cells {u_cdc.status_out[85]_reg}]\
           [get_cells {u_cdc.status_out[86]_reg}]\
           [get_cells {u_cdc.status_out[87]_reg}]\
           [get_cells {u_cdc.status_out[88]_reg}]\
           [get_cells {u_cdc.status_out[89]_reg}]\
           [get_cells {u_cdc.status_out[8]_reg}]\
           [get_cells {u_cdc.status_out[90]_reg}]\
           [get_cells {u_cdc.status_out[91]_reg}]\
           [get_cells {u_cdc.status_out[92]_reg}]\
           [get_cells {u_cdc.status_out[93]_reg}]\
           [get_cells {u_cdc.status_out[94]_reg}]\
           [get_cells {u_cdc.status_out[95]_reg}]\
           [get_cells {u_cdc.status_out[96]_reg}]\
           [get_cells {u_cdc.status_out[97]_reg}]\
           [get_cells {u_cdc.status_out[98]_reg}]\
           [get_cells {u_cdc.status_out[99]_reg}]\
           [get_cells {u_cdc.status_out[9]_reg}]\
           [get_cells {u_cdc.u_sync_commit_ack.meta_reg}]\
           [get_cells {u_cdc.u_sync_stat.meta_reg}]\
           [get_cells {u_ctl_regs.ack_q_reg}]\
           [get_cells {u_ctl_regs.commit_wait_reg}]\
           [get_cells {u_ctl_regs.error[0]_reg}]\
           [get_cells {u_ctl_regs.error[1]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[0]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[10]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[11]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[12]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[13]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[14]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[15]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[16]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[17]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[18]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[19]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[1]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[20]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[21]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[22]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[23]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[24]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[25]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[26]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[27]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[28]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[29]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[2]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[30]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[31]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[3]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[4]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[5]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[6]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[7]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[8]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[9]_reg}]\
           [get_cells {u_ctl_regs.shadow[0]_reg}]\
           [get_cells {u_ctl_regs.shadow[100]_reg}]\
           [get_cells {u_ctl_regs.shadow[101]_reg}]\
           [get_cells {u_ctl_regs.shadow[102]_reg}]\
           [get_cells {u_ctl_regs.shadow[103]_reg}]\
           [get_cells {u_ctl_regs.shadow[104]_reg}]\
           [get_cells {u_ctl_regs.shadow[105]_reg}]\
           [get_cells {u_ctl_regs.shadow[106]_reg}]\
           [get_cells {u_ctl_regs.shadow[107]_reg}]\
           [get_cells {u_ctl_regs.shadow[108]_reg}]\
           [get_cells {u_ctl_regs.shadow[109]_reg}]\
           [get_cells {u_ctl_regs.shadow[10]_reg}]\
           [get_cells {u_ctl_regs.shadow[110]_reg}]\
           [get_cells {u_ctl_regs.shadow[111]_reg}]\
           [get_cells {u_ctl_regs.shadow[112]_reg}]\
           [get_cells {u_ctl_regs.shadow[113]_reg}]\
           [get_cells {u_ctl_regs.shadow[114]_reg}]\
           [get_cells {u_ctl_regs.shadow[115]_reg}]\
           [get_cells {u_ctl_regs.shadow[116]_reg}]\
           [get_cells {u_ctl_regs.shadow[117]_reg}]\
           [get_cells {u_ctl_regs.shadow[118]_reg}]\
           [get_cells {u_ctl_regs.shadow[119]_reg}]\
           [get_cells {u_ctl_regs.shadow[11]_reg}]\
           [get_cells {u_ctl_regs.shadow[120]_reg}]\
           [get_cells {u_ctl_regs.shadow[121]_reg}]\
           [get_cells {u_ctl_regs.shadow[122]_reg}]\
           [get_cells {u_ctl_regs.shadow[123]_reg}]\
           [get_cells {u_ctl_regs.shadow[124]_reg}]\
           [get_cells {u_ctl_regs.shadow[125]_reg}]\
           [get_cells {u_ctl_regs.shadow[126]_reg}]\
           [get_cells {u_ctl_regs.shadow[127]_reg}]\
           [get_cells {u_ctl_regs.shadow[128]_reg}]\
           [get_cells {u_ctl_regs.shadow[129]_reg}]\
           [get_cells {u_ctl_regs.shadow[12]_reg}]\
           [get_cells {u_ctl_regs.shadow[130]_reg}]\
           [get_cells {u_ctl_regs.shadow[131]_reg}]\
           [get_cells {u_ctl_regs.shadow[132]_reg}]\
           [get_cells {u_ctl_regs.shadow[133]_reg}]\
           [get_cells {u_ctl_regs.shadow[134]_reg}]\
           [get_cells {u_ctl_regs.shadow[135]_reg}]\
           [get_cells {u_ctl_regs.shadow[136]_reg}]\
           [get_cells {u_ctl_regs.shadow[137]_reg}]\
           [get_cells {u_ctl_regs.shadow[138]_reg}]\
           [get_cells {u_ctl_regs.shadow[139]_reg}]\
           [get_cells {u_ctl_regs.shadow[13]_reg}]\
           [get_cells {u_ctl_regs.shadow[140]_reg}]\
           [get_cells {u_ctl_regs.shadow[141]_reg}]\
           [get_cells {u_ctl_regs.shadow[142]_reg}]\
           [get_cells {u_ctl_regs.shadow[143]_reg}]\
           [get_cells {u_ctl_regs.shadow[144]_reg}]\
           [get_cells {u_ctl_regs.shadow[145]_reg}]\
           [get_cells {u_ctl_regs.shadow[146]_reg}]\
           [get_cells {u_ctl_regs.shadow[147]_reg}]\
           [get_cells {u_ctl_regs.shadow[148]_reg}]\
           [get_cells {u_ctl_regs.shadow[149]_reg}]\
           [get_cells {u_ctl_regs.shadow[14]_reg}]\
           [get_cells {u_ctl_regs.shadow[150]_reg}]\
           [get_cells {u_ctl_regs.shadow[151]_reg}]\
           [get_cells {u_ctl_regs.shadow[152]_reg}]\
           [get_cells {u_ctl_regs.shadow[153]_reg}]\
           [get_cells {u_ctl_regs.shadow[154]_reg}]\
           [get_cells {u_ctl_regs.shadow[155]_reg}]\
           [get_cells {u_ctl_regs.shadow[156]_reg}]\
           [get_cells {u_ctl_regs.shadow[157]_reg}]\
           [get_cells {u_ctl_regs.shadow[158]_reg}]\
           [get_cells {u_ctl_regs.shadow[159]_reg}]\
           [get_cells {u_ctl_regs.shadow[15]_reg}]\
           [get_cells {u_ctl_regs.shadow[160]_reg}]\
           [get_cells {u_ctl_regs.shadow[161]_reg}]\
           [get_cells {u_ctl_regs.shadow[162]_reg}]\
           [get_cells {u_ctl_regs.shadow[163]_reg}]\
           [get_cells {u_ctl_regs.shadow[164]_reg}]\
           [get_cells {u_ctl_regs.shadow[165]_reg}]\
           [get_cells {u_ctl_regs.shadow[166]_reg}]\
           [get_cells {u_ctl_regs.shadow[167]_reg}]\
           [get_cells {u_ctl_regs.shadow[168]_reg}]\
           [get_cells {u_ctl_regs.shadow[169]_reg}]\
           [get_cells {u_ctl_regs.shadow[16]_reg}]\
           [get_cells {u_ctl_regs.shadow[170]_reg}]\
           [get_cells {u_ctl_regs.shadow[171]_reg}]\
           [get_cells {u_ctl_regs.shadow[172]_reg}]\
           [get_cells {u_ctl_regs.shadow[173]_reg}]\
           [get_cells {u_ctl_regs.shadow[174]_reg}]\
           [get_cells {u_ctl_regs.shadow[175]_reg}]\
           [get_cells {u_ctl_regs.shadow[176]_reg}]\
           [get_cells {u_ctl_regs.shadow[177]_reg}]\
           [get_cells {u_ctl_regs.shadow[178]_reg}]\
           [get_cells {u_ctl_regs.shadow[179]_reg}]\
           [get_cells {u_ctl_regs.shadow[17]_reg}]\
           [get_cells {u_ctl_regs.shadow[180]_reg}]\
           [get_cells {u_ctl_regs.shadow[181]_reg}]\
           [get_cells {u_ctl_regs.shadow[182]_reg}]\
           [get_cells {u_ctl_regs.shadow[183]_reg}]\
           [get_cells {u_ctl_regs.shadow[184]_reg}]\
           [get_cells {u_ctl_regs.shadow[185]_reg}]\
           [get_cells {u_ctl_regs.shadow[186]_reg}]\
           [get_cells {u_ctl_regs.shadow[187]_reg}]\
           [get_cells {u_ctl_regs.shadow[188]_reg}]\
           [get_cells {u_ctl_regs.shadow[189]_reg}]\
           [get_cells {u_ctl_regs.shadow[18]_reg}]\
           [get_cells {u_ctl_regs.shadow[190]_reg}]\
           [get_cells {u_ctl_regs.shadow[191]_reg}]\
           [get_cells {u_ctl_regs.shadow[192]_reg}]\
           [get_cells {u_ctl_regs.shadow[193]_reg}]\
           [get_cells {u_ctl_regs.shadow[194]_reg}]\
           [get_cells {u_ctl_regs.shadow[195]_reg}]\
           [get_cells {u_ctl_regs.shadow[196]_reg}]\
           [get_cells {u_ctl_regs.shadow[197]_reg}]\
           [get_cells {u_ctl_regs.shadow[198]_reg}]\
           [get_cells {u_ctl_regs.shadow[199]_reg}]\
           [get_cells {u_ctl_regs.shadow[19]_reg}]\
           [get_cells {u_ctl_regs.shadow[1]_reg}]\
           [get_cells {u_ctl_regs.shadow[200]_reg}]\
           [get_cells {u_ctl_regs.shadow[201]_reg}]\
           [get_cells {u_ctl_regs.shadow[202]_reg}]\
           [get_cells {u_ctl_regs.shadow[203]_reg}]\
           [get_cells {u_ctl_regs.shadow[204]_reg}]\
           [get_cells {u_ctl_regs.shadow[205]_reg}]\
           [get_cells {u_ctl_regs.shadow[206]_reg}]\
           [get_cells {u_ctl_regs.shadow[207]_reg}]\
           [get_cells {u_ctl_regs.shadow[208]_reg}]\
           [get_cells {u_ctl_regs.shadow[209]_reg}]\
           [get_cells {u_ctl_regs.shadow[20]_reg}]\
           [get_cells {u_ctl_regs.shadow[210]_reg}]\
           [get_cells {u_ctl_regs.shadow[211]_reg}]\
           [get_cells {u_ctl_regs.shadow[212]_reg}]\
           [get_cells {u_ctl_regs.shadow[213]_reg}]\
           [get_cells {u_ctl_regs.shadow[214]_reg}]\
           [get_cells {u_ctl_regs.shadow[215]_reg}]\
           [get_cells {u_ctl_regs.shadow[216]_reg}]\
           [get_cells {u_ctl_regs.shadow[217]_reg}]\
           [get_cells {u_ctl_regs.shadow[218]_reg}]\
           [get_cells {u_ctl_regs.shadow[219]_reg}]\
           [get_cells {u_ctl_regs.shadow[21]_reg}]\
           [get_cells {u_ctl_regs.shadow[220]_reg}]\
           [get_cells {u_ctl_regs.shadow[221]_reg}]\
           [get_cells {u_ctl_regs.shadow[222]_reg}]\
           [get_cells {u_ctl_regs.shadow[223]_reg}]\
           [get_cells {u_ctl_regs.shadow[224]_reg}]\
           [get_cells {u_ctl_regs.shadow[225]_reg}]\
           [get_cells {u_ctl_regs.shadow[226]_reg}]\
           [get_cells {u_ctl_regs.shadow[227]_reg}]\
           [get_cells {u_ctl_regs.shadow[228]_reg}]\
           [get_cells {u_ctl_regs.shadow[229]_reg}]\
           [get_cells {u_ctl_regs.shadow[22]_reg}]\
           [get_cells {u_ctl_regs.shadow[230]_reg}]\
           [get_cells {u_ctl_regs.shadow[231]_reg}]\
           [get_cells {u_ctl_regs.shadow[232]_reg}]\
           [get_cells {u_ctl_regs.shadow[23]_reg}]\
           [get_cells {u_ctl_regs.shadow[24]_reg}]\
           [get_cells {u_ctl_regs.shadow[25]_reg}]\
           [get_cells {u_ctl_regs.shadow[26]_reg}]\
           [get_cells {u_ctl_regs.shadow[27]_reg}]\
           [get_cells {u_ctl_regs.shadow[28]_reg}]\
           [get_cells {u_ctl_regs.shadow[29]_reg}]\
           [get_cells {u_ctl_regs.shadow[2]_reg}]\
           [get_cells {u_ctl_regs.shadow[30]_reg}]\
           [get_cells {u_ctl_regs.shadow[31]_reg}]\
           [get_cells {u_ctl_regs.shadow[32]_reg}]\
           [get_cells {u_ctl_regs.shadow[33]_reg}]\
           [get_cells {u_ctl_regs.shadow[34]_reg}]\
           [get_cells {u_ctl_regs.shadow[35]_reg}]\
           [get_cells {u_ctl_regs.shadow[36]_reg}]\
           [get_cells {u_ctl_regs.shadow[37]_reg}]\
           [get_cells {u_ctl_regs.shadow[38]_reg}]\
           [get_cells {u_ctl_regs.shadow[39]_reg}]\
           [get_cells {u_ctl_regs.shadow[3]_reg}]\
           [get_cells {u_ctl_regs.shadow[40]_reg}]\
           [get_cells {u_ctl_regs.shadow[41]_reg}]\
           [get_cells {u_ctl_regs.shadow[42]_reg}]\
           [get_cells {u_ctl_regs.shadow[43]_reg}]\
           [get_cells {u_ctl_regs.shadow[44]_reg}]\
           [get_cells {u_ctl_regs.shadow[45]_reg}]\
           [get_cells {u_ctl_regs.shadow[46]_reg}]\
           [get_cells {u_ctl_regs.shadow[47]_reg}]\
           [get_cells {u_ctl_regs.shadow[48]_reg}]\
           [get_cells {u_ctl_regs.shadow[49]_reg}]\
           [get_cells {u_ctl_regs.shadow[4]_reg}]\
           [get_cells {u_ctl_regs.shadow[50]_reg}]\
           [get_cells {u_ctl_regs.shadow[51]_reg}]\
           [get_cells {u_ctl_regs.shadow[52]_reg}]\
           [get_cells {u_ctl_regs.shadow[53]_reg}]\
           [get_cells {u_ctl_regs.shadow[54]_reg}]\
           [get_cells {u_ctl_regs.shadow[55]_reg}]\
           [get_cells {u_ctl_regs.shadow[56]_reg}]\
           [get_cells {u_ctl_regs.shadow[57]_reg}]\
           [get_cells {u_ctl_regs.shadow[58]_reg}]\
           [get_cells {u_ctl_regs.shadow[59]_reg}]\
           [get_cells {u_ctl_regs.shadow[5]_reg}]\
           [get_cells {u_ctl_regs.shadow[60]_reg}]\
           [get_cells {u_ctl_regs.shadow[61]_reg}]\
           [get_cells {u_ctl_regs.shadow[62]_reg}]\
           [get_cells {u_ctl_regs.shadow[63]_reg}]\
           [get_cells {u_ctl_regs.shadow[64]_reg}]\
           [get_cells {u_ctl_regs.shadow[65]_reg}]\
           [get_cells {u_ctl_regs.shadow[66]_reg}]\
           [get_cells {u_ctl_regs.shadow[67]_reg}]\
           [get_cells {u_ctl_regs.shadow[68]_reg}]\
           [get_cells {u_ctl_regs.shadow[69]_reg}]\
           [get_cells {u_ctl_regs.shadow[6]_reg}]\
           [get_cells {u_ctl_regs.shadow[70]_reg}]\
           [get_cells {u_ctl_regs.shadow[71]_reg}]\
           [get_cells {u_ctl_regs.shadow[72]_reg}]\
           [get_cells {u_ctl_regs.shadow[73]_reg}]\
           [get_cells {u_ctl_regs.shadow[74]_reg}]\
           [get_cells {u_ctl_regs.shadow[75]_reg}]\
           [get_cells {u_ctl_regs.shadow[76]_reg}]\
           [get_cells {u_ctl_regs.shadow[77]_reg}]\
           [get_cells {u_ctl_regs.shadow[78]_reg}]\
           [get_cells {u_ctl_regs.shadow[79]_reg}]\
           [get_cells {u_ctl_regs.shadow[7]_reg}]\
           [get_cells {u_ctl_regs.shadow[80]_reg}]\
           [get_cells {u_ctl_regs.shadow[81]_reg}]\
           [get_cells {u_ctl_regs.shadow[82]_reg}]\
           [get_cells {u_ctl_regs.shadow[83]_reg}]\
           [get_cells {u_ctl_regs.shadow[84]_reg}]\
           [get_cells {u_ctl_regs.shadow[85]_reg}]\
           [get_cells {u_ctl_regs.shadow[86]_reg}]\
           [get_cells {u_ctl_regs.shadow[87]_reg}]\
           [get_cells {u_ctl_regs.shadow[88]_reg}]\
           [get_cells {u_ctl_regs.shadow[89]_reg}]\
           [get_cells {u_ctl_regs.shadow[8]_reg}]\
           [get_cells {u_ctl_regs.shadow[90]_reg}]\
           [get_cells {u_ctl_regs.shadow[91]_reg}]\
           [get_cells {u_ctl_regs.shadow[92]_reg}]\
           [get_cells {u_ctl_regs.shadow[93]_reg}]\
           [get_cells {u_ctl_regs.shadow[94]_reg}]\
           [get_cells {u_ctl_regs.shadow[95]_reg}]\
           [get_cells {u_ctl_regs.shadow[96]_reg}]\
           [get_cells {u_ctl_regs.shadow[97]_reg}]\
           [get_cells {u_ctl_regs.shadow[98]_reg}]\
           [get_cells {u_ctl_regs.shadow[99]_reg}]\
           [get_cells {u_ctl_regs.shadow[9]_reg}]\
           [get_cells {u_rst_sync_cfg.meta_reg}]\
           [get_cells {u_rst_sync_cfg.rst_q_reg}]]\
    -to [list [get_pins {u_cdc.committed[0]_reg/D}]\
           [get_pins {u_cdc.committed[100]_reg/D}]\
           [get_pins {u_cdc.committed[101]_reg/D}]\
           [get_pins {u_cdc.committed[102]_reg/D}]\
           [get_pins {u_cdc.committed[103]_reg/D}]\
           [get_pins {u_cdc.committed[104]_reg/D}]\
           [get_pins {u_cdc.committed[105]_reg/D}]\
           [get_pins {u_cdc.committed[106]_reg/D}]\
           [get_pins {u_cdc.committed[107]_reg/D}]\
           [get_pins {u_cdc.committed[108]_reg/D}]\
           [get_pins {u_cdc.committed[109]_reg/D}]\
           [get_pins {u_cdc.committed[10]_reg/D}]\
           [get_pins {u_cdc.committed[110]_reg/D}]\
           [get_pins {u_cdc.committed[111]_reg/D}]\
           [get_pins {u_cdc.committed[112]_reg/D}]\
           [get_pins {u_cdc.committed[113]_reg/D}]\
           [get_pins {u_cdc.committed[114]_reg/D}]\
           [get_pins {u_cdc.committed[115]_reg/D}]\
           [get_pins {u_cdc.committed[116]_reg/D}]\
           [get_pins {u_cdc.committed[117]_reg/D}]\
           [get_pins {u_cdc.committed[118]_reg/D}]\
           [get_pins {u_cdc.committed[119]_reg/D}]\
           [get_pins {u_cdc.committed[11]_reg/D}]\
           [get_pins {u_cdc.committed[120]_reg/D}]\
           [get_pins {u_cdc.committed[121]_reg/D}]\
           [get_pins {u_cdc.committed[122]_reg/D}]\
           [get_pins {u_cdc.committed[123]_reg/D}]\
           [get_pins {u_cdc.committed[124]_reg/D}]\
           [get_pins {u_cdc.committed[125]_reg/D}]\
           [get_pins {u_cdc.committed[126]_reg/D}]\
           [get_pins {u_cdc.committed[127]_reg/D}]\
           [get_pins {u_cdc.committed[128]_reg/D}]\
           [get_pins {u_cdc.committed[129]_reg/D}]\
           [get_pins {u_cdc.committed[12]_reg/D}]\
           [get_pins {u_cdc.committed[130]_reg/D}]\
           [get_pins {u_cdc.committed[131]_reg/D}]\
           [get_pins {u_cdc.committed[132]_reg/D}]\
           [get_pins {u_cdc.committed[133]_reg/D}]\
           [get_pins {u_cdc.committed[134]_reg/D}]\
           [get_pins {u_cdc.committed[135]_reg/D}]\
           [get_pins {u_cdc.committed[136]_reg/D}]\
           [get_pins {u_cdc.committed[137]_reg/D}]\
           [get_pins {u_cdc.committed[138]_reg/D}]\
           [get_pins {u_cdc.committed[139]_reg/D}]\
           [get_pins {u_cdc.committed[13]_reg/D}]\
           [get_pins {u_cdc.committed[140]_reg/D}]\
           [get_pins {u_cdc.committed[141]_reg/D}]\
           [get_pins {u_cdc.committed[14]_reg/D}]\
           [get_pins {u_cdc.committed[156]_reg/D}]\
           [get_pins {u_cdc.committed[157]_reg/D}]\
           [get_pins {u_cdc.committed[158]_reg/D}]\
           [get_pins {u_cdc.committed[159]_reg/D}]\
           [get_pins {u_cdc.committed[15]_reg/D}]\
           [get_pins {u_cdc.committed[160]_reg/D}]\
           [get_pins {u_cdc.committed[161]_reg/D}]\
           [get_pins {u_cdc.committed[162]_reg/D}]\
           [get_pins {u_cdc.committed[163]_reg/D}]\
           [get_pins {u_cdc.committed[164]_reg/D}]\
           [get_pins {u_cdc.committed[165]_reg/D}]\
           [get_pins {u_cdc.committed[166]_reg/D}]\
           [get_pins {u_cdc.committed[167]_reg/D}]\
           [get_pins {u_cdc.committed[168]_reg/D}]\
           [get_pins {u_cdc.committed[169]_reg/D}]\
           [get_pins {u_cdc.committed[16]_reg/D}]\
           [get_pins {u_cdc.committed[170]_reg/D}]\
           [get_pins {u_cdc.committed[171]_reg/D}]\
           [get_pins {u_cdc.committed[172]_reg/D}]\
           [get_pins {u_cdc.committed[173]_reg/D}]\
           [get_pins {u_cdc.committed[174]_reg/D}]\
           [get_pins {u_cdc.committed[175]_reg/D}]\
           [get_pins {u_cdc.committed[176]_reg/D}]\
           [get_pins {u_cdc.committed[177]_reg/D}]\
           [get_pins {u_cdc.committed[178]_reg/D}]\
           [get_pins {u_cdc.committed[179]_reg/D}]\
           [get_pins {u_cdc.committed[17]_reg/D}]\
           [get_pins {u_cdc.committed[180]_reg/D}]\
           [get_pins {u_cdc.committed[181]_reg/D}]\
           [get_pins {u_cdc.committed[182]_reg/D}]\
           [get_pins {u_cdc.committed[183]_reg/D}]\
           [get_pins {u_cdc.committed[184]_reg/D}]\
           [get_pins {u_cdc.committed[185]_reg/D}]\
           [get_pins {u_cdc.committed[186]_reg/D}]\
           [get_pins {u_cdc.committed[187]_reg/D}]\
           [get_pins {u_cdc.committed[188]_reg/D}]\
           [get_pins {u_cdc.committed[189]_reg/D}]\
           [get_pins {u_cdc.committed[18]_reg/D}]\
           [get_pins {u_cdc.committed[190]_reg/D}]\
           [get_pins {u_cdc.committed[191]_reg/D}]\
           [get_pins {u_cdc.committed[192]_reg/D}]\
           [get_pins {u_cdc.committed[193]_reg/D}]\
           [get_pins {u_cdc.committed[194]_reg/D}]\
           [get_pins {u_cdc.committed[195]_reg/D}]\
           [get_pins {u_cdc.committed[196]_reg/D}]\
           [get_pins {u_cdc.committed[197]_reg/D}]\
           [get_pins {u_cdc.committed[198]_reg/D}]\
           [get_pins {u_cdc.committed[199]_reg/D}]\
           [get_pins {u_cdc.committed[19]_reg/D}]\
           [get_pins {u_cdc.committed[1]_reg/D}]\
           [get_pins {u_cdc.committed[200]_reg/D}]\
           [get_pins {u_cdc.committed[201]_reg/D}]\
           [get_pins {u_cdc.committed[202]_reg/D}]\
           [get_pins {u_cdc.committed[203]_reg/D}]\
           [get_pins {u_cdc.committed[204]_reg/D}]\
           [get_pins {u_cdc.committed[205]_reg/D}]\
           [get_pins {u_cdc.committed[206]_reg/D}]\
           [get_pins {u_cdc.committed[207]_reg/D}]\
           [get_pins {u_cdc.committed[208]_reg/D}]\
           [get_pins {u_cdc.committed[209]_reg/D}]\
           [get_pins {u_cdc.committed[20]_reg/D}]\
           [get_pins {u_cdc.committed[210]_reg/D}]\
           [get_pins {u_cdc.committed[211]_reg/D}]\
           [get_pins {u_cdc.committed[212]_reg/D}]\
           [get_pins {u_cdc.committed[213]_reg/D}]\
           [get_pins {u_cdc.committed[214]_reg/D}]\
           [get_pins {u_cdc.committed[215]_reg/D}]\
           [get_pins {u_cdc.committed[216]_reg/D}]\
           [get_pins {u_cdc.committed[217]_reg/D}]\
           [get_pins {u_cdc.committed[218]_reg/D}]\
           [get_pins {u_cdc.committed[219]_reg/D}]\
           [get_pins {u_cdc.committed[21]_reg/D}]\
           [get_pins {u_cdc.committed[220]_reg/D}]\
           [get_pins {u_cdc.committed[221]_reg/D}]\
           [get_pins {u_cdc.committed[222]_reg/D}]\
           [get_pins {u_cdc.committed[223]_reg/D}]\
           [get_pins {u_cdc.committed[224]_reg/D}]\
           [get_pins {u_cdc.committed[225]_reg/D}]\
           [get_pins {u_cdc.committed[226]_reg/D}]\
           [get_pins {u_cdc.committed[227]_reg/D}]\
           [get_pins {u_cdc.committed[228]_reg/D}]\
           [get_pins {u_cdc.committed[229]_reg/D}]\
           [get_pins {u_cdc.committed[22]_reg/D}]\
           [get_pins {u_cdc.committed[230]_reg/D}]\
           [get_pins {u_cdc.committed[231]_reg/D}]\
           [get_pins {u_cdc.committed[232]_reg/D}]\
           [get_pins {u_cdc.committed[23]_reg/D}]\
           [get_pins {u_cdc.committed[24]_reg/D}]\
           [get_pins {u_cdc.committed[25]_reg/D}]\
           [get_pins {u_cdc.committed[26]_reg/D}]\
           [get_pins {u_cdc.committed[27]_reg/D}]\
           [get_pins {u_cdc.committed[28]_reg/D}]\
           [get_pins {u_cdc.committed[29]_reg/D}]\
           [get_pins {u_cdc.committed[2]_reg/D}]\
           [get_pins {u_cdc.committed[30]_reg/D}]\
           [get_pins {u_cdc.committed[31]_reg/D}]\
           [get_pins {u_cdc.committed[32]_reg/D}]\
           [get_pins {u_cdc.committed[33]_reg/D}]\
           [get_pins {u_cdc.committed[34]_reg/D}]\
           [get_pins {u_cdc.committed[35]_reg/D}]\
           [get_pins {u_cdc.committed[36]_reg/D}]\
           [get_pins {u_cdc.committed[37]_reg/D}]\
           [get_pins {u_cdc.committed[38]_reg/D}]\
           [get_pins {u_cdc.committed[39]_reg/D}]\
           [get_pins {u_cdc.committed[3]_reg/D}]\
           [get_pins {u_cdc.committed[40]_reg/D}]\
           [get_pins {u_cdc.committed[41]_reg/D}]\
           [get_pins {u_cdc.committed[42]_reg/D}]\
           [get_pins {u_cdc.committed[43]_reg/D}]\
           [get_pins {u_cdc.committed[44]_reg/D}]\
           [get_pins {u_cdc.committed[45]_reg/D}]\
           [get_pins {u_cdc.committed[46]_reg/D}]\
           [get_pins {u_cdc.committed[47]_reg/D}]\
           [get_pins {u_cdc.committed[48]_reg/D}]\
           [get_pins {u_cdc.committed[49]_reg/D}]\
           [get_pins {u_cdc.committed[4]_reg/D}]\
           [get_pins {u_cdc.committed[50]_reg/D}]\
           [get_pins {u_cdc.committed[51]_reg/D}]\
           [get_pins {u_cdc.committed[52]_reg/D}]\
           [get_pins {u_cdc.committed[53]_reg/D}]\
           [get_pins {u_cdc.committed[54]_reg/D}]\
           [get_pins {u_cdc.committed[55]_reg/D}]\
           [get_pins {u_cdc.committed[56]_reg/D}]\
           [get_pins {u_cdc.committed[57]_reg/D}]\
           [get_pins {u_cdc.committed[58]_reg/D}]\
           [get_pins {u_cdc.committed[59]_reg/D}]\
           [get_pins {u_cdc.committed[5]_reg/D}]\
           [get_pins {u_cdc.committed[60]_reg/D}]\
           [get_pins {u_cdc.committed[61]_reg/D}]\
           [get_pins {u_cdc.committed[62]_reg/D}]\
           [get_pins {u_cdc.committed[63]_reg/D}]\
           [get_pins {u_cdc.committed[64]_reg/D}]\
           [get_pins {u_cdc.committed[65]_reg/D}]\
           [get_pins {u_cdc.committed[66]_reg/D}]\
           [get_pins {u_cdc.committed[67]_reg/D}]\
           [get_pins {u_cdc.committed[68]_reg/D}]\
           [get_pins {u_cdc.committed[69]_reg/D}]\
           [get_pins {u_cdc.committed[6]_reg/D}]\
           [get_pins {u_cdc.committed[70]_reg/D}]\
           [get_pins {u_cdc.committed[71]_reg/D}]\
           [get_pins {u_cdc.committed[72]_reg/D}]\
           [get_pins {u_cdc.committed[73]_reg/D}]\
           [get_pins {u_cdc.committed[74]_reg/D}]\
           [get_pins {u_cdc.committed[75]_reg/D}]\
           [get_pins {u_cdc.committed[76]_reg/D}]\
           [get_pins {u_cdc.committed[77]_reg/D}]\
           [get_pins {u_cdc.committed[78]_reg/D}]\
           [get_pins {u_cdc.committed[79]_reg/D}]\
           [get_pins {u_cdc.committed[7]_reg/D}]\
           [get_pins {u_cdc.committed[80]_reg/D}]\
           [get_pins {u_cdc.committed[81]_reg/D}]\
           [get_pins {u_cdc.committed[82]_reg/D}]\
           [get_pins {u_cdc.committed[83]_reg/D}]\
           [get_pins {u_cdc.committed[84]_reg/D}]\
           [get_pins {u_cdc.committed[85]_reg/D}]\
           [get_pins {u_cdc.committed[86]_reg/D}]\
           [get_pins {u_cdc.committed[87]_reg/D}]\
           [get_pins {u_cdc.committed[88]_reg/D}]\
           [get_pins {u_cdc.committed[89]_reg/D}]\
           [get_pins {u_cdc.committed[8]_reg/D}]\
           [get_pins {u_cdc.committed[90]_reg/D}]\
           [get_pins {u_cdc.committed[91]_reg/D}]\
           [get_pins {u_cdc.committed[92]_reg/D}]\
           [get_pins {u_cdc.committed[93]_reg/D}]\
           [get_pins {u_cdc.committed[94]_reg/D}]\
           [get_pins {u_cdc.committed[95]_reg/D}]\
           [get_pins {u_cdc.committed[96]_reg/D}]\
           [get_pins {u_cdc.committed[97]_reg/D}]\
           [get_pins {u_cdc.committed[98]_reg/D}]\
           [get_pins {u_cdc.committed[99]_reg/D}]\
           [get_pins {u_cdc.committed[9]_reg/D}]\
           [get_pins {u_cdc.u_sync_commit.meta_reg/D}]\
           [get_pins {u_cdc.u_sync_stat_ack.meta_reg/D}]] 833.0000
set_false_path -hold\
    -from [list [get_cells {u_cdc.commit_ack_toggle_reg}]\
           [get_cells {u_cdc.stat_hold[0]_reg}]\
           [get_cells {u_cdc.stat_hold[100]_reg}]\
           [get_cells {u_cdc.stat_hold[101]_reg}]\
           [get_cells {u_cdc.stat_hold[102]_reg}]\
           [get_cells {u_cdc.stat_hold[103]_reg}]\
           [get_cells {u_cdc.stat_hold[104]_reg}]\
           [get_cells {u_cdc.stat_hold[10]_reg}]\
           [get_cells {u_cdc.stat_hold[11]_reg}]\
           [get_cells {u_cdc.stat_hold[12]_reg}]\
           [get_cells {u_cdc.stat_hold[13]_reg}]\
           [get_cells {u_cdc.stat_hold[14]_reg}]\
           [get_cells {u_cdc.stat_hold[15]_reg}]\
           [get_cells {u_cdc.stat_hold[16]_reg}]\
           [get_cells {u_cdc.stat_hold[17]_reg}]\
           [get_cells {u_cdc.stat_hold[18]_reg}]\
           [get_cells {u_cdc.stat_hold[19]_reg}]\
           [get_cells {u_cdc.stat_hold[1]_reg}]\
           [get_cells {u_cdc.stat_hold[20]_reg}]\
           [get_cells {u_cdc.stat_hold[21]_reg}]\
           [get_cells {u_cdc.stat_hold[22]_reg}]\
           [get_cells {u_cdc.stat_hold[23]_reg}]\
           [get_cells {u_cdc.stat_hold[24]_reg}]\
           [get_cells {u_cdc.stat_hold[25]_reg}]\
           [get_cells {u_cdc.stat_hold[26]_reg}]\
           [get_cells {u_cdc.stat_hold[27]_reg}]\
           [get_cells {u_cdc.stat_hold[28]_reg}]\
           [get_cells {u_cdc.stat_hold[29]_reg}]\
           [get_cells {u_cdc.stat_hold[2]_reg}]\
           [get_cells {u_cdc.stat_hold[30]_reg}]\
           [get_cells {u_cdc.stat_hold[31]_reg}]\
           [get_cells {u_cdc.stat_hold[32]_reg}]\
           [get_cells {u_cdc.stat_hold[33]_reg}]\
           [get_cells {u_cdc.stat_hold[34]_reg}]\
           [get_cells {u_cdc.stat_hold[35]_reg}]\
           [get_cells {u_cdc.stat_hold[36]_reg}]\
           [get_cells {u_cdc.stat_hold[37]_reg}]\
           [get_cells {u_cdc.stat_hold[38]_reg}]\
           [get_cells {u_cdc.stat_hold[39]_reg}]\
           [get_cells {u_cdc.stat_hold[3]_reg}]\
           [get_cells {u_cdc.stat_hold[40]_reg}]\
           [get_cells {u_cdc.stat_hold[41]_reg}]\
           [get_cells {u_cdc.stat_hold[42]_reg}]\
           [get_cells {u_cdc.stat_hold[43]_reg}]\
           [get_cells {u_cdc.stat_hold[44]_reg}]\
           [get_cells {u_cdc.stat_hold[45]_reg}]\
           [get_cells {u_cdc.stat_hold[46]_reg}]\
           [get_cells {u_cdc.stat_hold[47]_reg}]\
           [get_cells {u_cdc.stat_hold[48]_reg}]\
           [get_cells {u_cdc.stat_hold[49]_reg}]\
           [get_cells {u_cdc.stat_hold[4]_reg}]\
           [get_cells {u_cdc.stat_hold[50]_reg}]\
           [get_cells {u_cdc.stat_hold[51]_reg}]\
           [get_cells {u_cdc.stat_hold[52]_reg}]\
           [get_cells {u_cdc.stat_hold[53]_reg}]\
           [get_cells {u_cdc.stat_hold[54]_reg}]\
           [get_cells {u_cdc.stat_hold[55]_reg}]\
           [get_cells {u_cdc.stat_hold[56]_reg}]\
           [get_cells {u_cdc.stat_hold[57]_reg}]\
           [get_cells {u_cdc.stat_hold[58]_reg}]\
           [get_cells {u_cdc.stat_hold[59]_reg}]\
           [get_cells {u_cdc.stat_hold[5]_reg}]\
           [get_cells {u_cdc.stat_hold[60]_reg}]\
           [get_cells {u_cdc.stat_hold[61]_reg}]\
           [get_cells {u_cdc.stat_hold[62]_reg}]\
           [get_cells {u_cdc.stat_hold[63]_reg}]\
           [get_cells {u_cdc.stat_hold[64]_reg}]\
           [get_cells {u_cdc.stat_hold[65]_reg}]\
           [get_cells {u_cdc.stat_hold[66]_reg}]\
           [get_cells {u_cdc.stat_hold[67]_reg}]\
           [get_cells {u_cdc.stat_hold[68]_reg}]\
           [get_cells {u_cdc.stat_hold[69]_reg}]\
           [get_cells {u_cdc.stat_hold[6]_reg}]\
           [get_cells {u_cdc.stat_hold[70]_reg}]\
           [get_cells {u_cdc.stat_hold[71]_reg}]\
           [get_cells {u_cdc.stat_hold[72]_reg}]\
           [get_cells {u_cdc.stat_hold[73]_reg}]\
           [get_cells {u_cdc.stat_hold[74]_reg}]\
           [get_cells {u_cdc.stat_hold[75]_reg}]\
           [get_cells {u_cdc.stat_hold[76]_reg}]\
           [get_cells {u_cdc.stat_hold[77]_reg}]\
           [get_cells {u_cdc.stat_hold[78]_reg}]\
           [get_cells {u_cdc.stat_hold[79]_reg}]\
           [get_cells {u_cdc.stat_hold[7]_reg}]\
           [get_cells {u_cdc.stat_hold[80]_reg}]\
           [get_cells {u_cdc.stat_hold[81]_reg}]\
           [get_cells {u_cdc.stat_hold[82]_reg}]\
           [get_cells {u_cdc.stat_hold[83]_reg}]\
           [get_cells {u_cdc.stat_hold[84]_reg}]\
           [get_cells {u_cdc.stat_hold[85]_reg}]\
           [get_cells {u_cdc.stat_hold[86]_reg}]\
           [get_cells {u_cdc.stat_hold[87]_reg}]\
           [get_cells {u_cdc.stat_hold[88]_reg}]\
           [get_cells {u_cdc.stat_hold[89]_reg}]\
           [get_cells {u_cdc.stat_hold[8]_reg}]\
           [get_cells {u_cdc.stat_hold[90]_reg}]\
           [get_cells {u_cdc.stat_hold[91]_reg}]\
           [get_cells {u_cdc.stat_hold[92]_reg}]\
           [get_cells {u_cdc.stat_hold[93]_reg}]\
           [get_cells {u_cdc.stat_hold[94]_reg}]\
           [get_cells {u_cdc.stat_hold[95]_reg}]\
           [get_cells {u_cdc.stat_hold[96]_reg}]\
           [get_cells {u_cdc.stat_hold[97]_reg}]\
           [get_cells {u_cdc.stat_hold[98]_reg}]\
           [get_cells {u_cdc.stat_hold[99]_reg}]\
           [get_cells {u_cdc.stat_hold[9]_reg}]\
           [get_cells {u_cdc.stat_toggle_reg}]]\
    -to [list [get_cells {u_cdc.commit_ack_seen_reg}]\
           [get_cells {u_cdc.commit_ack_sync_reg}]\
           [get_cells {u_cdc.commit_toggle_reg}]\
           [get_cells {u_cdc.configured_cfg_reg}]\
           [get_cells {u_cdc.stat_ack_toggle_reg}]\
           [get_cells {u_cdc.stat_toggle_sync_reg}]\
           [get_cells {u_cdc.status_out[0]_reg}]\
           [get_cells {u_cdc.status_out[100]_reg}]\
           [get_cells {u_cdc.status_out[101]_reg}]\
           [get_cells {u_cdc.status_out[102]_reg}]\
           [get_cells {u_cdc.status_out[103]_reg}]\
           [get_cells {u_cdc.status_out[104]_reg}]\
           [get_cells {u_cdc.status_out[10]_reg}]\
           [get_cells {u_cdc.status_out[11]_reg}]\
           [get_cells {u_cdc.status_out[12]_reg}]\
           [get_cells {u_cdc.status_out[13]_reg}]\
           [get_cells {u_cdc.status_out[14]_reg}]\
           [get_cells {u_cdc.status_out[15]_reg}]\
           [get_cells {u_cdc.status_out[16]_reg}]\
           [get_cells {u_cdc.status_out[17]_reg}]\
           [get_cells {u_cdc.status_out[18]_reg}]\
           [get_cells {u_cdc.status_out[19]_reg}]\
           [get_cells {u_cdc.status_out[1]_reg}]\
           [get_cells {u_cdc.status_out[20]_reg}]\
           [get_cells {u_cdc.status_out[21]_reg}]\
           [get_cells {u_cdc.status_out[22]_reg}]\
           [get_cells {u_cdc.status_out[23]_reg}]\
           [get_cells {u_cdc.status_out[24]_reg}]\
           [get_cells {u_cdc.status_out[25]_reg}]\
           [get_cells {u_cdc.status_out[26]_reg}]\
           [get_cells {u_cdc.status_out[27]_reg}]\
           [get_cells {u_cdc.status_out[28]_reg}]\
           [get_cells {u_cdc.status_out[29]_reg}]\
           [get_cells {u_cdc.status_out[2]_reg}]\
           [get_cells {u_cdc.status_out[30]_reg}]\
           [get_cells {u_cdc.status_out[31]_reg}]\
           [get_cells {u_cdc.status_out[32]_reg}]\
           [get_cells {u_cdc.status_out[33]_reg}]\
           [get_cells {u_cdc.status_out[34]_reg}]\
           [get_cells {u_cdc.status_out[35]_reg}]\
           [get_cells {u_cdc.status_out[36]_reg}]\
           [get_cells {u_cdc.status_out[37]_reg}]\
           [get_cells {u_cdc.status_out[38]_reg}]\
           [get_cells {u_cdc.status_out[39]_reg}]\
           [get_cells {u_cdc.status_out[3]_reg}]\
           [get_cells {u_cdc.status_out[40]_reg}]\
           [get_cells {u_cdc.status_out[41]_reg}]\
           [get_cells {u_cdc.status_out[42]_reg}]\
           [get_cells {u_cdc.status_out[43]_reg}]\
           [get_cells {u_cdc.status_out[44]_reg}]\
           [get_cells {u_cdc.status_out[45]_reg}]\
           [get_cells {u_cdc.status_out[46]_reg}]\
           [get_cells {u_cdc.status_out[47]_reg}]\
           [get_cells {u_cdc.status_out[48]_reg}]\
           [get_cells {u_cdc.status_out[49]_reg}]\
           [get_cells {u_cdc.status_out[4]_reg}]\
           [get_cells {u_cdc.status_out[50]_reg}]\
           [get_cells {u_cdc.status_out[51]_reg}]\
           [get_cells {u_cdc.status_out[52]_reg}]\
           [get_cells {u_cdc.status_out[53]_reg}]\
           [get_cells {u_cdc.status_out[54]_reg}]\
           [get_cells {u_cdc.status_out[55]_reg}]\
           [get_cells {u_cdc.status_out[56]_reg}]\
           [get_cells {u_cdc.status_out[57]_reg}]\
           [get_cells {u_cdc.status_out[58]_reg}]\
           [get_cells {u_cdc.status_out[59]_reg}]\
           [get_cells {u_cdc.status_out[5]_reg}]\
           [get_cells {u_cdc.status_out[60]_reg}]\
           [get_cells {u_cdc.status_out[61]_reg}]\
           [get_cells {u_cdc.status_out[62]_reg}]\
           [get_cells {u_cdc.status_out[63]_reg}]\
           [get_cells {u_cdc.status_out[64]_reg}]\
           [get_cells {u_cdc.status_out[65]_reg}]\
           [get_cells {u_cdc.status_out[66]_reg}]\
           [get_cells {u_cdc.status_out[67]_reg}]\
           [get_cells {u_cdc.status_out[68]_reg}]\
           [get_cells {u_cdc.status_out[69]_reg}]\
           [get_cells {u_cdc.status_out[6]_reg}]\
           [get_cells {u_cdc.status_out[70]_reg}]\
           [get_cells {u_cdc.status_out[71]_reg}]\
           [get_cells {u_cdc.status_out[72]_reg}]\
           [get_cells {u_cdc.status_out[73]_reg}]\
           [get_cells {u_cdc.status_out[74]_reg}]\
           [get_cells {u_cdc.status_out[75]_reg}]\
           [get_cells {u_cdc.status_out[76]_reg}]\
           [get_cells {u_cdc.status_out[77]_reg}]\
           [get_cells {u_cdc.status_out[78]_reg}]\
           [get_cells {u_cdc.status_out[79]_reg}]\
           [get_cells {u_cdc.status_out[7]_reg}]\
           [get_cells {u_cdc.status_out[80]_reg}]\
           [get_cells {u_cdc.status_out[81]_reg}]\
           [get_cells {u_cdc.status_out[82]_reg}]\
           [get_cells {u_cdc.status_out[83]_reg}]\
           [get_cells {u_cdc.status_out[84]_reg}]\
           [get_cells {u_cdc.status_out[85]_reg}]\
           [get_cells {u_cdc.status_out[86]_reg}]\
           [get_cells {u_cdc.status_out[87]_reg}]\
           [get_cells {u_cdc.status_out[88]_reg}]\
           [get_cells {u_cdc.status_out[89]_reg}]\
           [get_cells {u_cdc.status_out[8]_reg}]\
           [get_cells {u_cdc.status_out[90]_reg}]\
           [get_cells {u_cdc.status_out[91]_reg}]\
           [get_cells {u_cdc.status_out[92]_reg}]\
           [get_cells {u_cdc.status_out[93]_reg}]\
           [get_cells {u_cdc.status_out[94]_reg}]\
           [get_cells {u_cdc.status_out[95]_reg}]\
           [get_cells {u_cdc.status_out[96]_reg}]\
           [get_cells {u_cdc.status_out[97]_reg}]\
           [get_cells {u_cdc.status_out[98]_reg}]\
           [get_cells {u_cdc.status_out[99]_reg}]\
           [get_cells {u_cdc.status_out[9]_reg}]\
           [get_cells {u_cdc.u_sync_commit_ack.meta_reg}]\
           [get_cells {u_cdc.u_sync_stat.meta_reg}]\
           [get_cells {u_ctl_regs.ack_q_reg}]\
           [get_cells {u_ctl_regs.commit_wait_reg}]\
           [get_cells {u_ctl_regs.error[0]_reg}]\
           [get_cells {u_ctl_regs.error[1]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[0]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[10]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[11]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[12]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[13]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[14]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[15]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[16]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[17]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[18]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[19]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[1]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[20]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[21]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[22]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[23]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[24]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[25]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[26]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[27]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[28]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[29]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[2]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[30]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[31]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[3]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[4]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[5]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[6]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[7]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[8]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[9]_reg}]\
           [get_cells {u_ctl_regs.shadow[0]_reg}]\
           [get_cells {u_ctl_regs.shadow[100]_reg}]\
           [get_cells {u_ctl_regs.shadow[101]_reg}]\
           [get_cells {u_ctl_regs.shadow[102]_reg}]\
           [get_cells {u_ctl_regs.shadow[103]_reg}]\
           [get_cells {u_ctl_regs.shadow[104]_reg}]\
           [get_cells {u_ctl_regs.shadow[105]_reg}]\
           [get_cells {u_ctl_regs.shadow[106]_reg}]\
           [get_cells {u_ctl_regs.shadow[107]_reg}]\
           [get_cells {u_ctl_regs.shadow[108]_reg}]\
           [get_cells {u_ctl_regs.shadow[109]_reg}]\
           [get_cells {u_ctl_regs.shadow[10]_reg}]\
           [get_cells {u_ctl_regs.shadow[110]_reg}]\
           [get_cells {u_ctl_regs.shadow[111]_reg}]\
           [get_cells {u_ctl_regs.shadow[112]_reg}]\
           [get_cells {u_ctl_regs.shadow[113]_reg}]\
           [get_cells {u_ctl_regs.shadow[114]_reg}]\
           [get_cells {u_ctl_regs.shadow[115]_reg}]\
           [get_cells {u_ctl_regs.shadow[116]_reg}]\
           [get_cells {u_ctl_regs.shadow[117]_reg}]\
           [get_cells {u_ctl_regs.shadow[118]_reg}]\
           [get_cells {u_ctl_regs.shadow[119]_reg}]\
           [get_cells {u_ctl_regs.shadow[11]_reg}]\
           [get_cells {u_ctl_regs.shadow[120]_reg}]\
           [get_cells {u_ctl_regs.shadow[121]_reg}]\
           [get_cells {u_ctl_regs.shadow[122]_reg}]\
           [get_cells {u_ctl_regs.shadow[123]_reg}]\
           [get_cells {u_ctl_regs.shadow[124]_reg}]\
           [get_cells {u_ctl_regs.shadow[125]_reg}]\
           [get_cells {u_ctl_regs.shadow[126]_reg}]\
           [get_cells {u_ctl_regs.shadow[127]_reg}]\
           [get_cells {u_ctl_regs.shadow[128]_reg}]\
           [get_cells {u_ctl_regs.shadow[129]_reg}]\
           [get_cells {u_ctl_regs.shadow[12]_reg}]\
           [get_cells {u_ctl_regs.shadow[130]_reg}]\
           [get_cells {u_ctl_regs.shadow[131]_reg}]\
           [get_cells {u_ctl_regs.shadow[132]_reg}]\
           [get_cells {u_ctl_regs.shadow[133]_reg}]\
           [get_cells {u_ctl_regs.shadow[134]_reg}]\
           [get_cells {u_ctl_regs.shadow[135]_reg}]\
           [get_cells {u_ctl_regs.shadow[136]_reg}]\
           [get_cells {u_ctl_regs.shadow[137]_reg}]\
           [get_cells {u_ctl_regs.shadow[138]_reg}]\
           [get_cells {u_ctl_regs.shadow[139]_reg}]\
           [get_cells {u_ctl_regs.shadow[13]_reg}]\
           [get_cells {u_ctl_regs.shadow[140]_reg}]\
           [get_cells {u_ctl_regs.shadow[141]_reg}]\
           [get_cells {u_ctl_regs.shadow[142]_reg}]\
           [get_cells {u_ctl_regs.shadow[143]_reg}]\
           [get_cells {u_ctl_regs.shadow[144]_reg}]\
           [get_cells {u_ctl_regs.shadow[145]_reg}]\
           [get_cells {u_ctl_regs.shadow[146]_reg}]\
           [get_cells {u_ctl_regs.shadow[147]_reg}]\
           [get_cells {u_ctl_regs.shadow[148]_reg}]\
           [get_cells {u_ctl_regs.shadow[149]_reg}]\
           [get_cells {u_ctl_regs.shadow[14]_reg}]\
           [get_cells {u_ctl_regs.shadow[150]_reg}]\
           [get_cells {u_ctl_regs.shadow[151]_reg}]\
           [get_cells {u_ctl_regs.shadow[152]_reg}]\
           [get_cells {u_ctl_regs.shadow[153]_reg}]\
           [get_cells {u_ctl_regs.shadow[154]_reg}]\
           [get_cells {u_ctl_regs.shadow[155]_reg}]\
           [get_cells {u_ctl_regs.shadow[156]_reg}]\
           [get_cells {u_ctl_regs.shadow[157]_reg}]\
           [get_cells {u_ctl_regs.shadow[158]_reg}]\
           [get_cells {u_ctl_regs.shadow[159]_reg}]\
           [get_cells {u_ctl_regs.shadow[15]_reg}]\
           [get_cells {u_ctl_regs.shadow[160]_reg}]\
           [get_cells {u_ctl_regs.shadow[161]_reg}]\
           [get_cells {u_ctl_regs.shadow[162]_reg}]\
           [get_cells {u_ctl_regs.shadow[163]_reg}]\
           [get_cells {u_ctl_regs.shadow[164]_reg}]\
           [get_cells {u_ctl_regs.shadow[165]_reg}]\
           [get_cells {u_ctl_regs.shadow[166]_reg}]\
           [get_cells {u_ctl_regs.shadow[167]_reg}]\
           [get_cells {u_ctl_regs.shadow[168]_reg}]\
           [get_cells {u_ctl_regs.shadow[169]_reg}]\
           [get_cells {u_ctl_regs.shadow[16]_reg}]\
           [get_cells {u_ctl_regs.shadow[170]_reg}]\
           [get_cells {u_ctl_regs.shadow[171]_reg}]\
           [get_cells {u_ctl_regs.shadow[172]_reg}]\
           [get_cells {u_ctl_regs.shadow[173]_reg}]\
           [get_cells {u_ctl_regs.shadow[174]_reg}]\
           [get_cells {u_ctl_regs.shadow[175]_reg}]\
           [get_cells {u_ctl_regs.shadow[176]_reg}]\
           [get_cells {u_ctl_regs.shadow[177]_reg}]\
           [get_cells {u_ctl_regs.shadow[178]_reg}]\
           [get_cells {u_ctl_regs.shadow[179]_reg}]\
           [get_cells {u_ctl_regs.shadow[17]_reg}]\
           [get_cells {u_ctl_regs.shadow[180]_reg}]\
           [get_cells {u_ctl_regs.shadow[181]_reg}]\
           [get_cells {u_ctl_regs.shadow[182]_reg}]\
           [get_cells {u_ctl_regs.shadow[183]_reg}]\
           [get_cells {u_ctl_regs.shadow[184]_reg}]\
           [get_cells {u_ctl_regs.shadow[185]_reg}]\
           [get_cells {u_ctl_regs.shadow[186]_reg}]\
           [get_cells {u_ctl_regs.shadow[187]_reg}]\
           [get_cells {u_ctl_regs.shadow[188]_reg}]\
           [get_cells {u_ctl_regs.shadow[189]_reg}]\
           [get_cells {u_ctl_regs.shadow[18]_reg}]\
           [get_cells {u_ctl_regs.shadow[190]_reg}]\
           [get_cells {u_ctl_regs.shadow[191]_reg}]\
           [get_cells {u_ctl_regs.shadow[192]_reg}]\
           [get_cells {u_ctl_regs.shadow[193]_reg}]\
           [get_cells {u_ctl_regs.shadow[194]_reg}]\
           [get_cells {u_ctl_regs.shadow[195]_reg}]\
           [get_cells {u_ctl_regs.shadow[196]_reg}]\
           [get_cells {u_ctl_regs.shadow[197]_reg}]\
           [get_cells {u_ctl_regs.shadow[198]_reg}]\
           [get_cells {u_ctl_regs.shadow[199]_reg}]\
           [get_cells {u_ctl_regs.shadow[19]_reg}]\
           [get_cells {u_ctl_regs.shadow[1]_reg}]\
           [get_cells {u_ctl_regs.shadow[200]_reg}]\
           [get_cells {u_ctl_regs.shadow[201]_reg}]\
           [get_cells {u_ctl_regs.shadow[202]_reg}]\
           [get_cells {u_ctl_regs.shadow[203]_reg}]\
           [get_cells {u_ctl_regs.shadow[204]_reg}]\
           [get_cells {u_ctl_regs.shadow[205]_reg}]\
           [get_cells {u_ctl_regs.shadow[206]_reg}]\
           [get_cells {u_ctl_regs.shadow[207]_reg}]\
           [get_cells {u_ctl_regs.shadow[208]_reg}]\
           [get_cells {u_ctl_regs.shadow[209]_reg}]\
           [get_cells {u_ctl_regs.shadow[20]_reg}]\
           [get_cells {u_ctl_regs.shadow[210]_reg}]\
           [get_cells {u_ctl_regs.shadow[211]_reg}]\
           [get_cells {u_ctl_regs.shadow[212]_reg}]\
           [get_cells {u_ctl_regs.shadow[213]_reg}]\
           [get_cells {u_ctl_regs.shadow[214]_reg}]\
           [get_cells {u_ctl_regs.shadow[215]_reg}]\
           [get_cells {u_ctl_regs.shadow[216]_reg}]\
           [get_cells {u_ctl_regs.shadow[217]_reg}]\
           [get_cells {u_ctl_regs.shadow[218]_reg}]\
           [get_cells {u_ctl_regs.shadow[219]_reg}]\
           [get_cells {u_ctl_regs.shadow[21]_reg}]\
           [get_cells {u_ctl_regs.shadow[220]_reg}]\
           [get_cells {u_ctl_regs.shadow[221]_reg}]\
           [get_cells {u_ctl_regs.shadow[222]_reg}]\
           [get_cells {u_ctl_regs.shadow[223]_reg}]\
           [get_cells {u_ctl_regs.shadow[224]_reg}]\
           [get_cells {u_ctl_regs.shadow[225]_reg}]\
           [get_cells {u_ctl_regs.shadow[226]_reg}]\
           [get_cells {u_ctl_regs.shadow[227]_reg}]\
           [get_cells {u_ctl_regs.shadow[228]_reg}]\
           [get_cells {u_ctl_regs.shadow[229]_reg}]\
           [get_cells {u_ctl_regs.shadow[22]_reg}]\
           [get_cells {u_ctl_regs.shadow[230]_reg}]\
           [get_cells {u_ctl_regs.shadow[231]_reg}]\
           [get_cells {u_ctl_regs.shadow[232]_reg}]\
           [get_cells {u_ctl_regs.shadow[23]_reg}]\
           [get_cells {u_ctl_regs.shadow[24]_reg}]\
           [get_cells {u_ctl_regs.shadow[25]_reg}]\
           [get_cells {u_ctl_regs.shadow[26]_reg}]\
           [get_cells {u_ctl_regs.shadow[27]_reg}]\
           [get_cells {u_ctl_regs.shadow[28]_reg}]\
           [get_cells {u_ctl_regs.shadow[29]_reg}]\
           [get_cells {u_ctl_regs.shadow[2]_reg}]\
           [get_cells {u_ctl_regs.shadow[30]_reg}]\
           [get_cells {u_ctl_regs.shadow[31]_reg}]\
           [get_cells {u_ctl_regs.shadow[32]_reg}]\
           [get_cells {u_ctl_regs.shadow[33]_reg}]\
           [get_cells {u_ctl_regs.shadow[34]_reg}]\
           [get_cells {u_ctl_regs.shadow[35]_reg}]\
           [get_cells {u_ctl_regs.shadow[36]_reg}]\
           [get_cells {u_ctl_regs.shadow[37]_reg}]\
           [get_cells {u_ctl_regs.shadow[38]_reg}]\
           [get_cells {u_ctl_regs.shadow[39]_reg}]\
           [get_cells {u_ctl_regs.shadow[3]_reg}]\
           [get_cells {u_ctl_regs.shadow[40]_reg}]\
           [get_cells {u_ctl_regs.shadow[41]_reg}]\
           [get_cells {u_ctl_regs.shadow[42]_reg}]\
           [get_cells {u_ctl_regs.shadow[43]_reg}]\
           [get_cells {u_ctl_regs.shadow[44]_reg}]\
           [get_cells {u_ctl_regs.shadow[45]_reg}]\
           [get_cells {u_ctl_regs.shadow[46]_reg}]\
           [get_cells {u_ctl_regs.shadow[47]_reg}]\
           [get_cells {u_ctl_regs.shadow[48]_reg}]\
           [get_cells {u_ctl_regs.shadow[49]_reg}]\
           [get_cells {u_ctl_regs.shadow[4]_reg}]\
           [get_cells {u_ctl_regs.shadow[50]_reg}]\
           [get_cells {u_ctl_regs.shadow[51]_reg}]\
           [get_cells {u_ctl_regs.shadow[52]_reg}]\
           [get_cells {u_ctl_regs.shadow[53]_reg}]\
           [get_cells {u_ctl_regs.shadow[54]_reg}]\
           [get_cells {u_ctl_regs.shadow[55]_reg}]\
           [get_cells {u_ctl_regs.shadow[56]_reg}]\
           [get_cells {u_ctl_regs.shadow[57]_reg}]\
           [get_cells {u_ctl_regs.shadow[58]_reg}]\
           [get_cells {u_ctl_regs.shadow[59]_reg}]\
           [get_cells {u_ctl_regs.shadow[5]_reg}]\
           [get_cells {u_ctl_regs.shadow[60]_reg}]\
           [get_cells {u_ctl_regs.shadow[61]_reg}]\
           [get_cells {u_ctl_regs.shadow[62]_reg}]\
           [get_cells {u_ctl_regs.shadow[63]_reg}]\
           [get_cells {u_ctl_regs.shadow[64]_reg}]\
           [get_cells {u_ctl_regs.shadow[65]_reg}]\
           [get_cells {u_ctl_regs.shadow[66]_reg}]\
           [get_cells {u_ctl_regs.shadow[67]_reg}]\
           [get_cells {u_ctl_regs.shadow[68]_reg}]\
           [get_cells {u_ctl_regs.shadow[69]_reg}]\
           [get_cells {u_ctl_regs.shadow[6]_reg}]\
           [get_cells {u_ctl_regs.shadow[70]_reg}]\
           [get_cells {u_ctl_regs.shadow[71]_reg}]\
           [get_cells {u_ctl_regs.shadow[72]_reg}]\
           [get_cells {u_ctl_regs.shadow[73]_reg}]\
           [get_cells {u_ctl_regs.shadow[74]_reg}]\
           [get_cells {u_ctl_regs.shadow[75]_reg}]\
           [get_cells {u_ctl_regs.shadow[76]_reg}]\
           [get_cells {u_ctl_regs.shadow[77]_reg}]\
           [get_cells {u_ctl_regs.shadow[78]_reg}]\
           [get_cells {u_ctl_regs.shadow[79]_reg}]\
           [get_cells {u_ctl_regs.shadow[7]_reg}]\
           [get_cells {u_ctl_regs.shadow[80]_reg}]\
           [get_cells {u_ctl_regs.shadow[81]_reg}]\
           [get_cells {u_ctl_regs.shadow[82]_reg}]\
           [get_cells {u_ctl_regs.shadow[83]_reg}]\
           [get_cells {u_ctl_regs.shadow[84]_reg}]\
           [get_cells {u_ctl_regs.shadow[85]_reg}]\
           [get_cells {u_ctl_regs.shadow[86]_reg}]\
           [get_cells {u_ctl_regs.shadow[87]_reg}]\
           [get_cells {u_ctl_regs.shadow[88]_reg}]\
           [get_cells {u_ctl_regs.shadow[89]_reg}]\
           [get_cells {u_ctl_regs.shadow[8]_reg}]\
           [get_cells {u_ctl_regs.shadow[90]_reg}]\
           [get_cells {u_ctl_regs.shadow[91]_reg}]\
           [get_cells {u_ctl_regs.shadow[92]_reg}]\
           [get_cells {u_ctl_regs.shadow[93]_reg}]\
           [get_cells {u_ctl_regs.shadow[94]_reg}]\
           [get_cells {u_ctl_regs.shadow[95]_reg}]\
           [get_cells {u_ctl_regs.shadow[96]_reg}]\
           [get_cells {u_ctl_regs.shadow[97]_reg}]\
           [get_cells {u_ctl_regs.shadow[98]_reg}]\
           [get_cells {u_ctl_regs.shadow[99]_reg}]\
           [get_cells {u_ctl_regs.shadow[9]_reg}]\
           [get_cells {u_rst_sync_cfg.meta_reg}]\
           [get_cells {u_rst_sync_cfg.rst_q_reg}]]
set_false_path -hold\
    -from [list [get_cells {u_cdc.commit_ack_seen_reg}]\
           [get_cells {u_cdc.commit_ack_sync_reg}]\
           [get_cells {u_cdc.commit_toggle_reg}]\
           [get_cells {u_cdc.configured_cfg_reg}]\
           [get_cells {u_cdc.stat_ack_toggle_reg}]\
           [get_cells {u_cdc.stat_toggle_sync_reg}]\
           [get_cells {u_cdc.status_out[0]_reg}]\
           [get_cells {u_cdc.status_out[100]_reg}]\
           [get_cells {u_cdc.status_out[101]_reg}]\
           [get_cells {u_cdc.status_out[102]_reg}]\
           [get_cells {u_cdc.status_out[103]_reg}]\
           [get_cells {u_cdc.status_out[104]_reg}]\
           [get_cells {u_cdc.status_out[10]_reg}]\
           [get_cells {u_cdc.status_out[11]_reg}]\
           [get_cells {u_cdc.status_out[12]_reg}]\
           [get_cells {u_cdc.status_out[13]_reg}]\
           [get_cells {u_cdc.status_out[14]_reg}]\
           [get_cells {u_cdc.status_out[15]_reg}]\
           [get_cells {u_cdc.status_out[16]_reg}]\
           [get_cells {u_cdc.status_out[17]_reg}]\
           [get_cells {u_cdc.status_out[18]_reg}]\
           [get_cells {u_cdc.status_out[19]_reg}]\
           [get_cells {u_cdc.status_out[1]_reg}]\
           [get_cells {u_cdc.status_out[20]_reg}]\
           [get_cells {u_cdc.status_out[21]_reg}]\
           [get_cells {u_cdc.status_out[22]_reg}]\
           [get_cells {u_cdc.status_out[23]_reg}]\
           [get_cells {u_cdc.status_out[24]_reg}]\
           [get_cells {u_cdc.status_out[25]_reg}]\
           [get_cells {u_cdc.status_out[26]_reg}]\
           [get_cells {u_cdc.status_out[27]_reg}]\
           [get_cells {u_cdc.status_out[28]_reg}]\
           [get_cells {u_cdc.status_out[29]_reg}]\
           [get_cells {u_cdc.status_out[2]_reg}]\
           [get_cells {u_cdc.status_out[30]_reg}]\
           [get_cells {u_cdc.status_out[31]_reg}]\
           [get_cells {u_cdc.status_out[32]_reg}]\
           [get_cells {u_cdc.status_out[33]_reg}]\
           [get_cells {u_cdc.status_out[34]_reg}]\
           [get_cells {u_cdc.status_out[35]_reg}]\
           [get_cells {u_cdc.status_out[36]_reg}]\
           [get_cells {u_cdc.status_out[37]_reg}]\
           [get_cells {u_cdc.status_out[38]_reg}]\
           [get_cells {u_cdc.status_out[39]_reg}]\
           [get_cells {u_cdc.status_out[3]_reg}]\
           [get_cells {u_cdc.status_out[40]_reg}]\
           [get_cells {u_cdc.status_out[41]_reg}]\
           [get_cells {u_cdc.status_out[42]_reg}]\
           [get_cells {u_cdc.status_out[43]_reg}]\
           [get_cells {u_cdc.status_out[44]_reg}]\
           [get_cells {u_cdc.status_out[45]_reg}]\
           [get_cells {u_cdc.status_out[46]_reg}]\
           [get_cells {u_cdc.status_out[47]_reg}]\
           [get_cells {u_cdc.status_out[48]_reg}]\
           [get_cells {u_cdc.status_out[49]_reg}]\
           [get_cells {u_cdc.status_out[4]_reg}]\
           [get_cells {u_cdc.status_out[50]_reg}]\
           [get_cells {u_cdc.status_out[51]_reg}]\
           [get_cells {u_cdc.status_out[52]_reg}]\
           [get_cells {u_cdc.status_out[53]_reg}]\
           [get_cells {u_cdc.status_out[54]_reg}]\
           [get_cells {u_cdc.status_out[55]_reg}]\
           [get_cells {u_cdc.status_out[56]_reg}]\
           [get_cells {u_cdc.status_out[57]_reg}]\
           [get_cells {u_cdc.status_out[58]_reg}]\
           [get_cells {u_cdc.status_out[59]_reg}]\
           [get_cells {u_cdc.status_out[5]_reg}]\
           [get_cells {u_cdc.status_out[60]_reg}]\
           [get_cells {u_cdc.status_out[61]_reg}]\
           [get_cells {u_cdc.status_out[62]_reg}]\
           [get_cells {u_cdc.status_out[63]_reg}]\
           [get_cells {u_cdc.status_out[64]_reg}]\
           [get_cells {u_cdc.status_out[65]_reg}]\
           [get_cells {u_cdc.status_out[66]_reg}]\
           [get_cells {u_cdc.status_out[67]_reg}]\
           [get_cells {u_cdc.status_out[68]_reg}]\
           [get_cells {u_cdc.status_out[69]_reg}]\
           [get_cells {u_cdc.status_out[6]_reg}]\
           [get_cells {u_cdc.status_out[70]_reg}]\
           [get_cells {u_cdc.status_out[71]_reg}]\
           [get_cells {u_cdc.status_out[72]_reg}]\
           [get_cells {u_cdc.status_out[73]_reg}]\
           [get_cells {u_cdc.status_out[74]_reg}]\
           [get_cells {u_cdc.status_out[75]_reg}]\
           [get_cells {u_cdc.status_out[76]_reg}]\
           [get_cells {u_cdc.status_out[77]_reg}]\
           [get_cells {u_cdc.status_out[78]_reg}]\
           [get_cells {u_cdc.status_out[79]_reg}]\
           [get_cells {u_cdc.status_out[7]_reg}]\
           [get_cells {u_cdc.status_out[80]_reg}]\
           [get_cells {u_cdc.status_out[81]_reg}]\
           [get_cells {u_cdc.status_out[82]_reg}]\
           [get_cells {u_cdc.status_out[83]_reg}]\
           [get_cells {u_cdc.status_out[84]_reg}]\
           [get_cells {u_cdc.status_out[85]_reg}]\
           [get_cells {u_cdc.status_out[86]_reg}]\
           [get_cells {u_cdc.status_out[87]_reg}]\
           [get_cells {u_cdc.status_out[88]_reg}]\
           [get_cells {u_cdc.status_out[89]_reg}]\
           [get_cells {u_cdc.status_out[8]_reg}]\
           [get_cells {u_cdc.status_out[90]_reg}]\
           [get_cells {u_cdc.status_out[91]_reg}]\
           [get_cells {u_cdc.status_out[92]_reg}]\
           [get_cells {u_cdc.status_out[93]_reg}]\
           [get_cells {u_cdc.status_out[94]_reg}]\
           [get_cells {u_cdc.status_out[95]_reg}]\
           [get_cells {u_cdc.status_out[96]_reg}]\
           [get_cells {u_cdc.status_out[97]_reg}]\
           [get_cells {u_cdc.status_out[98]_reg}]\
           [get_cells {u_cdc.status_out[99]_reg}]\
           [get_cells {u_cdc.status_out[9]_reg}]\
           [get_cells {u_cdc.u_sync_commit_ack.meta_reg}]\
           [get_cells {u_cdc.u_sync_stat.meta_reg}]\
           [get_cells {u_ctl_regs.ack_q_reg}]\
           [get_cells {u_ctl_regs.commit_wait_reg}]\
           [get_cells {u_ctl_regs.error[0]_reg}]\
           [get_cells {u_ctl_regs.error[1]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[0]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[10]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[11]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[12]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[13]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[14]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[15]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[16]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[17]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[18]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[19]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[1]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[20]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[21]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[22]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[23]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[24]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[25]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[26]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[27]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[28]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[29]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[2]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[30]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[31]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[3]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[4]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[5]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[6]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[7]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[8]_reg}]\
           [get_cells {u_ctl_regs.rdata_q[9]_reg}]\
           [get_cells {u_ctl_regs.shadow[0]_reg}]\
           [get_cells {u_ctl_regs.shadow[100]_reg}]\
           [get_cells {u_ctl_regs.shadow[101]_reg}]\
           [get_cells {u_ctl_regs.shadow[102]_reg}]\
           [get_cells {u_ctl_regs.shadow[103]_reg}]\
           [get_cells {u_ctl_regs.shadow[104]_reg}]\
           [get_cells {u_ctl_regs.shadow[105]_reg}]\
           [get_cells {u_ctl_regs.shadow[106]_reg}]\
           [get_cells {u_ctl_regs.shadow[107]_reg}]\
           [get_cells {u_ctl_regs.shadow[108]_reg}]\
           [get_cells {u_ctl_regs.shadow[109]_reg}]\
           [get_cells {u_ctl_regs.shadow[10]_reg}]\
           [get_cells {u_ctl_regs.shadow[110]_reg}]\
           [get_cells {u_ctl_regs.shadow[111]_reg}]\
           [get_cells {u_ctl_regs.shadow[112]_reg}]\
           [get_cells {u_ctl_regs.shadow[113]_reg}]\
           [get_cells {u_ctl_regs.shadow[114]_reg}]\
           [get_cells {u_ctl_regs.shadow[115]_reg}]\
           [get_cells {u_ctl_regs.shadow[116]_reg}]\
           [get_cells {u_ctl_regs.shadow[117]_reg}]\
           [get_cells {u_ctl_regs.shadow[118]_reg}]\
           [get_cells {u_ctl_regs.shadow[119]_reg}]\
           [get_cells {u_ctl_regs.shadow[11]_reg}]\
           [get_cells {u_ctl_regs.shadow[120]_reg}]\
           [get_cells {u_ctl_regs.shadow[121]_reg}]\
           [get_cells {u_ctl_regs.shadow[122]_reg}]\
           [get_cells {u_ctl_regs.shadow[123]_reg}]\
           [get_cells {u_ctl_regs.shadow[124]_reg}]\
           [get_cells {u_ctl_regs.shadow[125]_reg}]\
           [get_cells {u_ctl_regs.shadow[126]_reg}]\
           [get_cells {u_ctl_regs.shadow[127]_reg}]\
           [get_cells {u_ctl_regs.shadow[128]_reg}]\
           [get_cells {u_ctl_regs.shadow[129]_reg}]\
           [get_cells {u_ctl_regs.shadow[12]_reg}]\
           [get_cells {u_ctl_regs.shadow[130]_reg}]\
           [get_cells {u_ctl_regs.shadow[131]_reg}]\
           [get_cells {u_ctl_regs.shadow[132]_reg}]\
           [get_cells {u_ctl_regs.shadow[133]_reg}]\
           [get_cells {u_ctl_regs.shadow[134]_reg}]\
           [get_cells {u_ctl_regs.shadow[135]_reg}]\
           [get_cells {u_ctl_regs.shadow[136]_reg}]\
           [get_cells {u_ctl_regs.shadow[137]_reg}]\
           [get_cells {u_ctl_regs.shadow[138]_reg}]\
           [get_cells {u_ctl_regs.shadow[139]_reg}]\
           [get_cells {u_ctl_regs.shadow[13]_reg}]\
           [get_cells {u_ctl_regs.shadow[140]_reg}]\
           [get_cells {u_ctl_regs.shadow[141]_reg}]\
           [get_cells {u_ctl_regs.shadow[142]_reg}]\
           [get_cells {u_ctl_regs.shadow[143]_reg}]\
           [get_cells {u_ctl_regs.shadow[144]_reg}]\
           [get_cells {u_ctl_regs.shadow[145]_reg}]\
           [get_cells {u_ctl_regs.shadow[146]_reg}]\
           [get_cells {u_ctl_regs.shadow[147]_reg}]\
           [get_cells {u_ctl_regs.shadow[148]_reg}]\
           [get_cells {u_ctl_regs.shadow[149]_reg}]\
           [get_cells {u_ctl_regs.shadow[14]_reg}]\
           [get_cells {u_ctl_regs.shadow[150]_reg}]\
           [get_cells {u_ctl_regs.shadow[151]_reg}]\
           [get_cells {u_ctl_regs.shadow[152]_reg}]\
           [get_cells {u_ctl_regs.shadow[153]_reg}]\
           [get_cells {u_ctl_regs.shadow[154]_reg}]\
           [get_cells {u_ctl_regs.shadow[155]_reg}]\
           [get_cells {u_ctl_regs.shadow[156]_reg}]\
           [get_cells {u_ctl_regs.shadow[157]_reg}]\
           [get_cells {u_ctl_regs.shadow[158]_reg}]\
           [get_cells {u_ctl_regs.shadow[159]_reg}]\
           [get_cells {u_ctl_regs.shadow[15]_reg}]\
           [get_cells {u_ctl_regs.shadow[160]_reg}]\
           [get_cells {u_ctl_regs.shadow[161]_reg}]\
           [get_cells {u_ctl_regs.shadow[162]_reg}]\
           [get_cells {u_ctl_regs.shadow[163]_reg}]\
           [get_cells {u_ctl_regs.shadow[164]_reg}]\
           [get_cells {u_ctl_regs.shadow[165]_reg}]\
           [get_cells {u_ctl_regs.shadow[166]_reg}]\
           [get_cells {u_ctl_regs.shadow[167]_reg}]\
           [get_cells {u_ctl_regs.shadow[168]_reg}]\
           [get_cells {u_ctl_regs.shadow[169]_reg}]\
           [get_cells {u_ctl_regs.shadow[16]_reg}]\
           [get_cells {u_ctl_regs.shadow[170]_reg}]\
           [get_cells {u_ctl_regs.shadow[171]_reg}]\
           [get_cells {u_ctl_regs.shadow[172]_reg}]\
           [get_cells {u_ctl_regs.shadow[173]_reg}]\
           [get_cells {u_ctl_regs.shadow[174]_reg}]\
           [get_cells {u_ctl_regs.shadow[175]_reg}]\
           [get_cells {u_ctl_regs.shadow[176]_reg}]\
           [get_cells {u_ctl_regs.shadow[177]_reg}]\
           [get_cells {u_ctl_regs.shadow[178]_reg}]\
           [get_cells {u_ctl_regs.shadow[179]_reg}]\
           [get_cells {u_ctl_regs.shadow[17]_reg}]\
           [get_cells {u_ctl_regs.shadow[180]_reg}]\
           [get_cells {u_ctl_regs.shadow[181]_reg}]\
           [get_cells {u_ctl_regs.shadow[182]_reg}]\
           [get_cells {u_ctl_regs.shadow[183]_reg}]\
           [get_cells {u_ctl_regs.shadow[184]_reg}]\
           [get_cells {u_ctl_regs.shadow[185]_reg}]\
           [get_cells {u_ctl_regs.shadow[186]_reg}]\
           [get_cells {u_ctl_regs.shadow[187]_reg}]\
           [get_cells {u_ctl_regs.shadow[188]_reg}]\
           [get_cells {u_ctl_regs.shadow[189]_reg}]\
           [get_cells {u_ctl_regs.shadow[18]_reg}]\
           [get_cells {u_ctl_regs.shadow[190]_reg}]\
           [get_cells {u_ctl_regs.shadow[191]_reg}]\
           [get_cells {u_ctl_regs.shadow[192]_reg}]\
           [get_cells {u_ctl_regs.shadow[193]_reg}]\
           [get_cells {u_ctl_regs.shadow[194]_reg}]\
           [get_cells {u_ctl_regs.shadow[195]_reg}]\
           [get_cells {u_ctl_regs.shadow[196]_reg}]\
           [get_cells {u_ctl_regs.shadow[197]_reg}]\
           [get_cells {u_ctl_regs.shadow[198]_reg}]\
           [get_cells {u_ctl_regs.shadow[199]_reg}]\
           [get_cells {u_ctl_regs.shadow[19]_reg}]\
           [get_cells {u_ctl_regs.shadow[1]_reg}]\
           [get_cells {u_ctl_regs.shadow[200]_reg}]\
           [get_cells {u_ctl_regs.shadow[201]_reg}]\
           [get_cells {u_ctl_regs.shadow[202]_reg}]\
           [get_cells {u_ctl_regs.shadow[203]_reg}]\
           [get_cells {u_ctl_regs.shadow[204]_reg}]\
           [get_cells {u_ctl_regs.shadow[205]_reg}]\
           [get_cells {u_ctl_regs.shadow[206]_reg}]\
           [get_cells {u_ctl_regs.shadow[207]_reg}]\
           [get_cells {u_ctl_regs.shadow[208]_reg}]\
           [get_cells {u_ctl_regs.shadow[209]_reg}]\
           [get_cells {u_ctl_regs.shadow[20]_reg}]\
           [get_cells {u_ctl_regs.shadow[210]_reg}]\
           [get_cells {u_ctl_regs.shadow[211]_reg}]\
           [get_cells {u_ctl_regs.shadow[212]_reg}]\
           [get_cells {u_ctl_regs.shadow[213]_reg}]\
           [get_cells {u_ctl_regs.shadow[214]_reg}]\
           [get_cells {u_ctl_regs.shadow[215]_reg}]\
           [get_cells {u_ctl_regs.shadow[216]_reg}]\
           [get_cells {u_ctl_regs.shadow[217]_reg}]\
           [get_cells {u_ctl_regs.shadow[218]_reg}]\
           [get_cells {u_ctl_regs.shadow[219]_reg}]\
           [get_cells {u_ctl_regs.shadow[21]_reg}]\
           [get_cells {u_ctl_regs.shadow[220]_reg}]\
           [get_cells {u_ctl_regs.shadow[221]_reg}]\
           [get_cells {u_ctl_regs.shadow[222]_reg}]\
           [get_cells {u_ctl_regs.shadow[223]_reg}]\
           [get_cells {u_ctl_regs.shadow[224]_reg}]\
           [get_cells {u_ctl_regs.shadow[225]_reg}]\
           [get_cells {u_ctl_regs.shadow[226]_reg}]\
           [get_cells {u_ctl_regs.shadow[227]_reg}]\
           [get_cells {u_ctl_regs.shadow[228]_reg}]\
           [get_cells {u_ctl_regs.shadow[229]_reg}]\
           [get_cells {u_ctl_regs.shadow[22]_reg}]\
           [get_cells {u_ctl_regs.shadow[230]_reg}]\
           [get_cells {u_ctl_regs.shadow[231]_reg}]\
           [get_cells {u_ctl_regs.shadow[232]_reg}]\
           [get_cells {u_ctl_regs.shadow[23]_reg}]\
           [get_cells {u_ctl_regs.shadow[24]_reg}]\
           [get_cells {u_ctl_regs.shadow[25]_reg}]\
           [get_cells {u_ctl_regs.shadow[26]_reg}]\
           [get_cells {u_ctl_regs.shadow[27]_reg}]\
           [get_cells {u_ctl_regs.shadow[28]_reg}]\
           [get_cells {u_ctl_regs.shadow[29]_reg}]\
           [get_cells {u_ctl_regs.shadow[2]_reg}]\
           [get_cells {u_ctl_regs.shadow[30]_reg}]\
           [get_cells {u_ctl_regs.shadow[31]_reg}]\
           [get_cells {u_ctl_regs.shadow[32]_reg}]\
           [get_cells {u_ctl_regs.shadow[33]_reg}]\
           [get_cells {u_ctl_regs.shadow[34]_reg}]\
           [get_cells {u_ctl_regs.shadow[35]_reg}]\
           [get_cells {u_ctl_regs.shadow[36]_reg}]\
           [get_cells {u_ctl_regs.shadow[37]_reg}]\
           [get_cells {u_ctl_regs.shadow[38]_reg}]\
           [get_cells {u_ctl_regs.shadow[39]_reg}]\
           [get_cells {u_ctl_regs.shadow[3]_reg}]\
           [get_cells {u_ctl_regs.shadow[40]_reg}]\
           [get_cells {u_ctl_regs.shadow[41]_reg}]\
           [get_cells {u_ctl_regs.shadow[42]_reg}]\
           [get_cells {u_ctl_regs.shadow[43]_reg}]\
           [get_cells {u_ctl_regs.shadow[44]_reg}]\
           [get_cells {u_ctl_regs.shadow[45]_reg}]\
           [get_cells {u_ctl_regs.shadow[46]_reg}]\
           [get_cells {u_ctl_regs.shadow[47]_reg}]\
           [get_cells {u_ctl_regs.shadow[48]_reg}]\
           [get_cells {u_ctl_regs.shadow[49]_reg}]\
           [get_cells {u_ctl_regs.shadow[4]_reg}]\
           [get_cells {u_ctl_regs.shadow[50]_reg}]\
           [get_cells {u_ctl_regs.shadow[51]_reg}]\
           [get_cells {u_ctl_regs.shadow[52]_reg}]\
           [get_cells {u_ctl_regs.shadow[53]_reg}]\
           [get_cells {u_ctl_regs.shadow[54]_reg}]\
           [get_cells {u_ctl_regs.shadow[55]_reg}]\
           [get_cells {u_ctl_regs.shadow[56]_reg}]\
           [get_cells {u_ctl_regs.shadow[57]_reg}]\
           [get_cells {u_ctl_regs.shadow[58]_reg}]\
           [get_cells {u_ctl_regs.shadow[59]_reg}]\
           [get_cells {u_ctl_regs.shadow[5]_reg}]\
           [get_cells {u_ctl_regs.shadow[60]_reg}]\
           [get_cells {u_ctl_regs.shadow[61]_reg}]\
           [get_cells {u_ctl_regs.shadow[62]_reg}]\
           [get_cells {u_ctl_regs.shadow[63]_reg}]\
           [get_cells {u_ctl_regs.shadow[64]_reg}]\
           [get_cells {u_ctl_regs.shadow[65]_reg}]\
           [get_cells {u_ctl_regs.shadow[66]_reg}]\
           [get_cells {u_ctl_regs.shadow[67]_reg}]\
           [get_cells {u_ctl_regs.shadow[68]_reg}]\
           [get_cells {u_ctl_regs.shadow[69]_reg}]\
           [get_cells {u_ctl_regs.shadow[6]_reg}]\
           [get_cells {u_ctl_regs.shadow[70]_reg}]\
           [get_cells {u_ctl_regs.shadow[71]_reg}]\
           [get_cells {u_ctl_regs.shadow[72]_reg}]\
           [get_cells {u_ctl_regs.shadow[73]_reg}]\
           [get_cells {u_ctl_regs.shadow[74]_reg}]\
           [get_cells {u_ctl_regs.shadow[75]_reg}]\
           [get_cells {u_ctl_regs.shadow[76]_reg}]\
           [get_cells {u_ctl_regs.shadow[77]_reg}]\
           [get_cells {u_ctl_regs.shadow[78]_reg}]\
           [get_cells {u_ctl_regs.shadow[79]_reg}]\
           [get_cells {u_ctl_regs.shadow[7]_reg}]\
           [get_cells {u_ctl_regs.shadow[80]_reg}]\
           [get_cells {u_ctl_regs.shadow[81]_reg}]\
           [get_cells {u_ctl_regs.shadow[82]_reg}]\
           [get_cells {u_ctl_regs.shadow[83]_reg}]\
           [get_cells {u_ctl_regs.shadow[84]_reg}]\
           [get_cells {u_ctl_regs.shadow[85]_reg}]\
           [get_cells {u_ctl_regs.shadow[86]_reg}]\
           [get_cells {u_ctl_regs.shadow[87]_reg}]\
           [get_cells {u_ctl_regs.shadow[88]_reg}]\
           [get_cells {u_ctl_regs.shadow[89]_reg}]\
           [get_cells {u_ctl_regs.shadow[8]_reg}]\
           [get_cells {u_ctl_regs.shadow[90]_reg}]\
           [get_cells {u_ctl_regs.shadow[91]_reg}]\
           [get_cells {u_ctl_regs.shadow[92]_reg}]\
           [get_cells {u_ctl_regs.shadow[93]_reg}]\
           [get_cells {u_ctl_regs.shadow[94]_reg}]\
           [get_cells {u_ctl_regs.shadow[95]_reg}]\
           [get_cells {u_ctl_regs.shadow[96]_reg}]\
           [get_cells {u_ctl_regs.shadow[97]_reg}]\
           [get_cells {u_ctl_regs.shadow[98]_reg}]\
           [get_cells {u_ctl_regs.shadow[99]_reg}]\
           [get_cells {u_ctl_regs.shadow[9]_reg}]\
           [get_cells {u_rst_sync_cfg.meta_reg}]\
           [get_cells {u_rst_sync_cfg.rst_q_reg}]]\
    -to [list [get_pins {u_cdc.committed[0]_reg/D}]\
           [get_pins {u_cdc.committed[100]_reg/D}]\
           [get_pins {u_cdc.committed[101]_reg/D}]\
           [get_pins {u_cdc.committed[102]_reg/D}]\
           [get_pins {u_cdc.committed[103]_reg/D}]\
           [get_pins {u_cdc.committed[104]_reg/D}]\
           [get_pins {u_cdc.committed[105]_reg/D}]\
           [get_pins {u_cdc.committed[106]_reg/D}]\
           [get_pins {u_cdc.committed[107]_reg/D}]\
           [get_pins {u_cdc.committed[108]_reg/D}]\
           [get_pins {u_cdc.committed[109]_reg/D}]\
           [get_pins {u_cdc.committed[10]_reg/D}]\
           [get_pins {u_cdc.committed[110]_reg/D}]\
           [get_pins {u_cdc.committed[111]_reg/D}]\
           [get_pins {u_cdc.committed[112]_reg/D}]\
           [get_pins {u_cdc.committed[113]_reg/D}]\
           [get_pins {u_cdc.committed[114]_reg/D}]\
           [get_pins {u_cdc.committed[115]_reg/D}]\
           [get_pins {u_cdc.committed[116]_reg/D}]\
           [get_pins {u_cdc.committed[117]_reg/D}]\
           [get_pins {u_cdc.committed[118]_reg/D}]\
           [get_pins {u_cdc.committed[119]_reg/D}]\
           [get_pins {u_cdc.committed[11]_reg/D}]\
           [get_pins {u_cdc.committed[120]_reg/D}]\
           [get_pins {u_cdc.committed[121]_reg/D}]\
           [get_pins {u_cdc.committed[122]_reg/D}]\
           [get_pins {u_cdc.committed[123]_reg/D}]\
           [get_pins {u_cdc.committed[124]_reg/D}]\
           [get_pins {u_cdc.committed[125]_reg/D}]\
           [get_pins {u_cdc.committed[126]_reg/D}]\
           [get_pins {u_cdc.committed[127]_reg/D}]\
           [get_pins {u_cdc.committed[128]_reg/D}]\
           [get_pins {u_cdc.committed[129]_reg/D}]\
           [get_pins {u_cdc.committed[12]_reg/D}]\
           [get_pins {u_cdc.committed[130]_reg/D}]\
           [get_pins {u_cdc.committed[131]_reg/D}]\
           [get_pins {u_cdc.committed[132]_reg/D}]\
           [get_pins {u_cdc.committed[133]_reg/D}]\
           [get_pins {u_cdc.committed[134]_reg/D}]\
           [get_pins {u_cdc.committed[135]_reg/D}]\
           [get_pins {u_cdc.committed[136]_reg/D}]\
           [get_pins {u_cdc.committed[137]_reg/D}]\
           [get_pins {u_cdc.committed[138]_reg/D}]\
           [get_pins {u_cdc.committed[139]_reg/D}]\
           [get_pins {u_cdc.committed[13]_reg/D}]\
           [get_pins {u_cdc.committed[140]_reg/D}]\
           [get_pins {u_cdc.committed[141]_reg/D}]\
           [get_pins {u_cdc.committed[14]_reg/D}]\
           [get_pins {u_cdc.committed[156]_reg/D}]\
           [get_pins {u_cdc.committed[157]_reg/D}]\
           [get_pins {u_cdc.committed[158]_reg/D}]\
           [get_pins {u_cdc.committed[159]_reg/D}]\
           [get_pins {u_cdc.committed[15]_reg/D}]\
           [get_pins {u_cdc.committed[160]_reg/D}]\
           [get_pins {u_cdc.committed[161]_reg/D}]\
           [get_pins {u_cdc.committed[162]_reg/D}]\
           [get_pins {u_cdc.committed[163]_reg/D}]\
           [get_pins {u_cdc.committed[164]_reg/D}]\
           [get_pins {u_cdc.committed[165]_reg/D}]\
           [get_pins {u_cdc.committed[166]_reg/D}]\
           [get_pins {u_cdc.committed[167]_reg/D}]\
           [get_pins {u_cdc.committed[168]_reg/D}]\
           [get_pins {u_cdc.committed[169]_reg/D}]\
           [get_pins {u_cdc.committed[16]_reg/D}]\
           [get_pins {u_cdc.committed[170]_reg/D}]\
           [get_pins {u_cdc.committed[171]_reg/D}]\
           [get_pins {u_cdc.committed[172]_reg/D}]\
           [get_pins {u_cdc.committed[173]_reg/D}]\
           [get_pins {u_cdc.committed[174]_reg/D}]\
           [get_pins {u_cdc.committed[175]_reg/D}]\
           [get_pins {u_cdc.committed[176]_reg/D}]\
           [get_pins {u_cdc.committed[177]_reg/D}]\
           [get_pins {u_cdc.committed[178]_reg/D}]\
           [get_pins {u_cdc.committed[179]_reg/D}]\
           [get_pins {u_cdc.committed[17]_reg/D}]\
           [get_pins {u_cdc.committed[180]_reg/D}]\
           [get_pins {u_cdc.committed[181]_reg/D}]\
           [get_pins {u_cdc.committed[182]_reg/D}]\
           [get_pins {u_cdc.committed[183]_reg/D}]\
           [get_pins {u_cdc.committed[184]_reg/D}]\
           [get_pins {u_cdc.committed[185]_reg/D}]\
           [get_pins {u_cdc.committed[186]_reg/D}]\
           [get_pins {u_cdc.committed[187]_reg/D}]\
           [get_pins {u_cdc.committed[188]_reg/D}]\
           [get_pins {u_cdc.committed[189]_reg/D}]\
           [get_pins {u_cdc.committed[18]_reg/D}]\
           [get_pins {u_cdc.committed[190]_reg/D}]\
           [get_pins {u_cdc.committed[191]_reg/D}]\
           [get_pins {u_cdc.committed[192]_reg/D}]\
           [get_pins {u_cdc.committed[193]_reg/D}]\
           [get_pins {u_cdc.committed[194]_reg/D}]\
           [get_pins {u_cdc.committed[195]_reg/D}]\
           [get_pins {u_cdc.committed[196]_reg/D}]\
           [get_pins {u_cdc.committed[197]_reg/D}]\
           [get_pins {u_cdc.committed[198]_reg/D}]\
           [get_pins {u_cdc.committed[199]_reg/D}]\
           [get_pins {u_cdc.committed[19]_reg/D}]\
           [get_pins {u_cdc.committed[1]_reg/D}]\
           [get_pins {u_cdc.committed[200]_reg/D}]\
           [get_pins {u_cdc.committed[201]_reg/D}]\
           [get_pins {u_cdc.committed[202]_reg/D}]\
           [get_pins {u_cdc.committed[203]_reg/D}]\
           [get_pins {u_cdc.committed[204]_reg/D}]\
           [get_pins {u_cdc.committed[205]_reg/D}]\
           [get_pins {u_cdc.committed[206]_reg/D}]\
           [get_pins {u_cdc.committed[207]_reg/D}]\
           [get_pins {u_cdc.committed[208]_reg/D}]\
           [get_pins {u_cdc.committed[209]_reg/D}]\
           [get_pins {u_cdc.committed[20]_reg/D}]\
           [get_pins {u_cdc.committed[210]_reg/D}]\
           [get_pins {u_cdc.committed[211]_reg/D}]\
           [get_pins {u_cdc.committed[212]_reg/D}]\
           [get_pins {u_cdc.committed[213]_reg/D}]\
           [get_pins {u_cdc.committed[214]_reg/D}]\
           [get_pins {u_cdc.committed[215]_reg/D}]\
           [get_pins {u_cdc.committed[216]_reg/D}]\
           [get_pins {u_cdc.committed[217]_reg/D}]\
           [get_pins {u_cdc.committed[218]_reg/D}]\
           [get_pins {u_cdc.committed[219]_reg/D}]\
           [get_pins {u_cdc.committed[21]_reg/D}]\
           [get_pins {u_cdc.committed[220]_reg/D}]\
           [get_pins {u_cdc.committed[221]_reg/D}]\
           [get_pins {u_cdc.committed[222]_reg/D}]\
           [get_pins {u_cdc.committed[223]_reg/D}]\
           [get_pins {u_cdc.committed[224]_reg/D}]\
           [get_pins {u_cdc.committed[225]_reg/D}]\
           [get_pins {u_cdc.committed[226]_reg/D}]\
           [get_pins {u_cdc.committed[227]_reg/D}]\
           [get_pins {u_cdc.committed[228]_reg/D}]\
           [get_pins {u_cdc.committed[229]_reg/D}]\
           [get_pins {u_cdc.committed[22]_reg/D}]\
           [get_pins {u_cdc.committed[230]_reg/D}]\
           [get_pins {u_cdc.committed[231]_reg/D}]\
           [get_pins {u_cdc.committed[232]_reg/D}]\
           [get_pins {u_cdc.committed[23]_reg/D}]\
           [get_pins {u_cdc.committed[24]_reg/D}]\
           [get_pins {u_cdc.committed[25]_reg/D}]\
           [get_pins {u_cdc.committed[26]_reg/D}]\
           [get_pins {u_cdc.committed[27]_reg/D}]\
           [get_pins {u_cdc.committed[28]_reg/D}]\
           [get_pins {u_cdc.committed[29]_reg/D}]\
           [get_pins {u_cdc.committed[2]_reg/D}]\
           [get_pins {u_cdc.committed[30]_reg/D}]\
           [get_pins {u_cdc.committed[31]_reg/D}]\
           [get_pins {u_cdc.committed[32]_reg/D}]\
           [get_pins {u_cdc.committed[33]_reg/D}]\
           [get_pins {u_cdc.committed[34]_reg/D}]\
           [get_pins {u_cdc.committed[35]_reg/D}]\
           [get_pins {u_cdc.committed[36]_reg/D}]\
           [get_pins {u_cdc.committed[37]_reg/D}]\
           [get_pins {u_cdc.committed[38]_reg/D}]\
           [get_pins {u_cdc.committed[39]_reg/D}]\
           [get_pins {u_cdc.committed[3]_reg/D}]\
           [get_pins {u_cdc.committed[40]_reg/D}]\
           [get_pins {u_cdc.committed[41]_reg/D}]\
           [get_pins {u_cdc.committed[42]_reg/D}]\
           [get_pins {u_cdc.committed[43]_reg/D}]\
           [get_pins {u_cdc.committed[44]_reg/D}]\
           [get_pins {u_cdc.committed[45]_reg/D}]\
           [get_pins {u_cdc.committed[46]_reg/D}]\
           [get_pins {u_cdc.committed[47]_reg/D}]\
           [get_pins {u_cdc.committed[48]_reg/D}]\
           [get_pins {u_cdc.committed[49]_reg/D}]\
           [get_pins {u_cdc.committed[4]_reg/D}]\
           [get_pins {u_cdc.committed[50]_reg/D}]\
           [get_pins {u_cdc.committed[51]_reg/D}]\
           [get_pins {u_cdc.committed[52]_reg/D}]\
           [get_pins {u_cdc.committed[53]_reg/D}]\
           [get_pins {u_cdc.committed[54]_reg/D}]\
           [get_pins {u_cdc.committed[55]_reg/D}]\
           [get_pins {u_cdc.committed[56]_reg/D}]\
           [get_pins {u_cdc.committed[57]_reg/D}]\
           [get_pins {u_cdc.committed[58]_reg/D}]\
           [get_pins {u_cdc.committed[59]_reg/D}]\
           [get_pins {u_cdc.committed[5]_reg/D}]\
           [get_pins {u_cdc.committed[60]_reg/D}]\
           [get_pins {u_cdc.committed[61]_reg/D}]\
           [get_pins {u_cdc.committed[62]_reg/D}]\
           [get_pins {u_cdc.committed[63]_reg/D}]\
           [get_pins {u_cdc.committed[64]_reg/D}]\
           [get_pins {u_cdc.committed[65]_reg/D}]\
           [get_pins {u_cdc.committed[66]_reg/D}]\
           [get_pins {u_cdc.committed[67]_reg/D}]\
           [get_pins {u_cdc.committed[68]_reg/D}]\
           [get_pins {u_cdc.committed[69]_reg/D}]\
           [get_pins {u_cdc.committed[6]_reg/D}]\
           [get_pins {u_cdc.committed[70]_reg/D}]\
           [get_pins {u_cdc.committed[71]_reg/D}]\
           [get_pins {u_cdc.committed[72]_reg/D}]\
           [get_pins {u_cdc.committed[73]_reg/D}]\
           [get_pins {u_cdc.committed[74]_reg/D}]\
           [get_pins {u_cdc.committed[75]_reg/D}]\
           [get_pins {u_cdc.committed[76]_reg/D}]\
           [get_pins {u_cdc.committed[77]_reg/D}]\
           [get_pins {u_cdc.committed[78]_reg/D}]\
           [get_pins {u_cdc.committed[79]_reg/D}]\
           [get_pins {u_cdc.committed[7]_reg/D}]\
           [get_pins {u_cdc.committed[80]_reg/D}]\
           [get_pins {u_cdc.committed[81]_reg/D}]\
           [get_pins {u_cdc.committed[82]_reg/D}]\
           [get_pins {u_cdc.committed[83]_reg/D}]\
           [get_pins {u_cdc.committed[84]_reg/D}]\
           [get_pins {u_cdc.committed[85]_reg/D}]\
           [get_pins {u_cdc.committed[86]_reg/D}]\
           [get_pins {u_cdc.committed[87]_reg/D}]\
           [get_pins {u_cdc.committed[88]_reg/D}]\
           [get_pins {u_cdc.committed[89]_reg/D}]\
           [get_pins {u_cdc.committed[8]_reg/D}]\
           [get_pins {u_cdc.committed[90]_reg/D}]\
           [get_pins {u_cdc.committed[91]_reg/D}]\
           [get_pins {u_cdc.committed[92]_reg/D}]\
           [get_pins {u_cdc.committed[93]_reg/D}]\
           [get_pins {u_cdc.committed[94]_reg/D}]\
           [get_pins {u_cdc.committed[95]_reg/D}]\
           [get_pins {u_cdc.committed[96]_reg/D}]\
           [get_pins {u_cdc.committed[97]_reg/D}]\
           [get_pins {u_cdc.committed[98]_reg/D}]\
           [get_pins {u_cdc.committed[99]_reg/D}]\
           [get_pins {u_cdc.committed[9]_reg/D}]\
           [get_pins {u_cdc.u_sync_commit.meta_reg/D}]\
           [get_pins {u_cdc.u_sync_stat_ack.meta_reg/D}]]
set_false_path -hold\
    -from [get_ports {rst_n}]\
    -to [list [get_cells {u_rst_sync_cfg.meta_reg}]\
           [get_cells {u_rst_sync_core.meta_reg}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {ctl_ack}]
set_load -pin_load 5.0000 [get_ports {ring_out_valid}]
set_load -pin_load 10.0000 [get_ports {rs_tlast}]
set_load -pin_load 10.0000 [get_ports {rs_tvalid}]
set_load -pin_load 5.0000 [get_ports {ws_tready}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[31]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[30]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[29]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[28]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[27]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[26]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[25]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[24]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[23]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[22]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[21]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[20]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[19]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[18]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[17]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[16]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[15]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[14]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[13]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[12]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[11]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[10]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[9]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[8]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[7]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[6]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[5]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[4]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[3]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[2]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[1]}]
set_load -pin_load 5.0000 [get_ports {ctl_rdata[0]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[255]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[254]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[253]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[252]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[251]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[250]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[249]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[248]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[247]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[246]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[245]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[244]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[243]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[242]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[241]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[240]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[239]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[238]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[237]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[236]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[235]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[234]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[233]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[232]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[231]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[230]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[229]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[228]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[227]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[226]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[225]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[224]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[223]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[222]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[221]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[220]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[219]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[218]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[217]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[216]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[215]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[214]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[213]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[212]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[211]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[210]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[209]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[208]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[207]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[206]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[205]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[204]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[203]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[202]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[201]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[200]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[199]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[198]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[197]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[196]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[195]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[194]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[193]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[192]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[191]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[190]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[189]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[188]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[187]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[186]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[185]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[184]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[183]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[182]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[181]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[180]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[179]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[178]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[177]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[176]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[175]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[174]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[173]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[172]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[171]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[170]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[169]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[168]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[167]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[166]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[165]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[164]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[163]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[162]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[161]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[160]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[159]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[158]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[157]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[156]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[155]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[154]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[153]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[152]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[151]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[150]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[149]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[148]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[147]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[146]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[145]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[144]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[143]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[142]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[141]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[140]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[139]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[138]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[137]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[136]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[135]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[134]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[133]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[132]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[131]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[130]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[129]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[128]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[127]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[126]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[125]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[124]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[123]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[122]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[121]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[120]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[119]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[118]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[117]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[116]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[115]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[114]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[113]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[112]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[111]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[110]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[109]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[108]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[107]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[106]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[105]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[104]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[103]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[102]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[101]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[100]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[99]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[98]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[97]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[96]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[95]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[94]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[93]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[92]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[91]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[90]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[89]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[88]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[87]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[86]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[85]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[84]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[83]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[82]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[81]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[80]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[79]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[78]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[77]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[76]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[75]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[74]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[73]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[72]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[71]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[70]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[69]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[68]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[67]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[66]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[65]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[64]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[63]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[62]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[61]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[60]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[59]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[58]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[57]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[56]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[55]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[54]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[53]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[52]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[51]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[50]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[49]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[48]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[47]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[46]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[45]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[44]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[43]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[42]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[41]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[40]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[39]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[38]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[37]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[36]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[35]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[34]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[33]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[32]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[31]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[30]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[29]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[28]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[27]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[26]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[25]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[24]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[23]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[22]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[21]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[20]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[19]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[18]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[17]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[16]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[15]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[14]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[13]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[12]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[11]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[10]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[9]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[8]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[7]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[6]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[5]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[4]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[3]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[2]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[1]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[0]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[63]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[62]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[61]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[60]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[59]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[58]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[57]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[56]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[55]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[54]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[53]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[52]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[51]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[50]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[49]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[48]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[47]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[46]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[45]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[44]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[43]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[42]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[41]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[40]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[39]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[38]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[37]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[36]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[35]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[34]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[33]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[32]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[31]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[30]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[29]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[28]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[27]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[26]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[25]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[24]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[23]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[22]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[21]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[20]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[19]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[18]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[17]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[16]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[15]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[14]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[13]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[12]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[11]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[10]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[9]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[8]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[7]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[6]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[5]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[4]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[3]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[2]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[1]}]
set_load -pin_load 10.0000 [get_ports {rs_tdata[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[15]}]
set_load -pin_load 5.0000 [get_ports {scan_out[14]}]
set_load -pin_load 5.0000 [get_ports {scan_out[13]}]
set_load -pin_load 5.0000 [get_ports {scan_out[12]}]
set_load -pin_load 5.0000 [get_ports {scan_out[11]}]
set_load -pin_load 5.0000 [get_ports {scan_out[10]}]
set_load -pin_load 5.0000 [get_ports {scan_out[9]}]
set_load -pin_load 5.0000 [get_ports {scan_out[8]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_req}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_we}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rs_tready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tuser}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_addr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_addr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_addr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_addr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_addr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_addr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_addr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_addr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ctl_wdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[255]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[254]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[253]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[252]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[251]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[250]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[249]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[248]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[247]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[246]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[245]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[244]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[243]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[242]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[241]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[240]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[239]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[238]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[237]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[236]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[235]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[234]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[233]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[232]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[231]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[230]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[229]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[228]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[227]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[226]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[225]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[224]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[223]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[222]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[221]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[220]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[219]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[218]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[217]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[216]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[215]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[214]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[213]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[212]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[211]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[210]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[209]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[208]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[207]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[206]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[205]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[204]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[203]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[202]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[201]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[200]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[199]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[198]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[197]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[196]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[195]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[194]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[193]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[192]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[191]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[190]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[189]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[188]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[187]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[186]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[185]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[184]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[183]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[182]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[181]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[180]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[179]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[178]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[177]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[176]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[175]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[174]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[173]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[172]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[171]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[170]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[169]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[168]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[167]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[166]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[165]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[164]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[163]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[162]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[161]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[160]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[159]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[158]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[157]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[156]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[155]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[154]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[153]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[152]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[151]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[150]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[149]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[148]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[147]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[146]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[145]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[144]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[143]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[142]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[141]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[140]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[139]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[138]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[137]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[136]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[135]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[134]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[133]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[132]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[131]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[130]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[129]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[128]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[127]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[126]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[125]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[124]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[123]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[122]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[121]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[120]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[119]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[118]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[117]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[116]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[115]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[114]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[113]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[112]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[111]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[110]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[109]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[108]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[107]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[106]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[105]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[104]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[103]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[102]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[101]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[100]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[99]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[98]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[97]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[96]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[95]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[94]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[93]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[92]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[91]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[90]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[89]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[88]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[87]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[86]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[85]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[84]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[83]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[82]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[81]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[80]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[127]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[126]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[125]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[124]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[123]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[122]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[121]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[120]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[119]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[118]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[117]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[116]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[115]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[114]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[113]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[112]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[111]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[110]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[109]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[108]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[107]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[106]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[105]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[104]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[103]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[102]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[101]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[100]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[99]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[98]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[97]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[96]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[95]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[94]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[93]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[92]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[91]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[90]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[89]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[88]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[87]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[86]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[85]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[84]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[83]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[82]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[81]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[80]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ws_tdata[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
###############################################################################
# Design Rules
###############################################################################
