# d2d_module scan shift mode

# shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold scan_en high, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, so that the test-mode bypasses are on while shifting.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source [file join [file dirname [info script]] automotive.sdc]

# port budgets from the mean clock arrival
# The functional budgets stand in shift too, and the scan ports get a quarter of the period.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# PHY lanes
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid[*]}]
set_input_delay {*}$core_edge -max 330 $phy_inputs
set_input_delay {*}$core_edge -min 0 $phy_inputs
set_output_delay {*}$core_edge -max 330 $phy_outputs
set_output_delay {*}$core_edge -min 0 $phy_outputs

# fabric slice
set fab_inputs [get_ports {fab_tx_data[*] fab_tx_valid}]
set fab_outputs [get_ports {fab_tx_ready fab_rx_data[*] fab_rx_valid}]
set_input_delay {*}$core_edge -max 425 $fab_inputs
set_input_delay {*}$core_edge -min 0 $fab_inputs
# fab_tx_valid enables the load of every T1 register, so its setup time at the pin
# is long and the top has no room left to pad its hold. The partition therefore
# pads its short paths to 15 ps before the mean clock arrival.
set_input_delay {*}$core_edge -min -15 [get_ports fab_tx_valid]
set_output_delay {*}$core_edge -max 425 $fab_outputs
set_output_delay {*}$core_edge -min 0 $fab_outputs

# top and partition
set top_inputs [get_ports {t2m_*}]
set_input_delay {*}$core_edge -max 376 $top_inputs
set_input_delay {*}$core_edge -min 0 $top_inputs
set top_outputs [get_ports {m2t_*}]
set_output_delay {*}$core_edge -max 706 $top_outputs
set_output_delay {*}$core_edge -min 0 $top_outputs

# position strap
set_input_delay {*}$core_edge 0 [get_ports {mod_pos[*]}]
# mod_pos is tied to a constant at the top and never toggles, so the top-to-partition
# budget does not apply. One shift period bounds its paths into the CRC field select.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {mod_pos[*]}]
# The strap has no hold relation to any clock, because it never changes.
set_false_path -hold -from [get_ports {mod_pos[*]}]

# scan ports
set_input_delay {*}$core_edge -max 2500 [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$core_edge -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# raw core reset
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
# rst_core_n is asserted asynchronously, also in shift, and gates the handshake
# outputs. One shift period bounds it.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_core_n]
# The raw core reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]
