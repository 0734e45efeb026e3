# d2d_module functional mode

# core clock
create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_clock_uncertainty -setup 28.24 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold scan_en low, because the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, because the test-mode bypasses are off in functional mode.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
# Every input is driven by a BUFx4 and every output sees 4 fF, which stands for the
# port buffer at the other end, whether the top or the PHY and fabric macros.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source [file join [file dirname [info script]] automotive.sdc]

# port budgets from the mean clock arrival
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

# top to partition
# Each crossing is one register-to-register cycle, timed at each level apart. A t2m_
# path gets 376 ps (40%) at the top for clock-to-output and the hop, and 565 ps here.
# The synchronous reset t2m_rst_n takes the same budget.
set top_inputs [get_ports {t2m_*}]
set_input_delay {*}$core_edge -max 376 $top_inputs
set_input_delay {*}$core_edge -min 0 $top_inputs

# position strap
set_input_delay {*}$core_edge 0 [get_ports {mod_pos[*]}]
# mod_pos is tied to a constant at the top and never toggles, so the top-to-partition
# budget does not apply. One core period bounds its paths into the CRC field select.
set_max_delay -ignore_clock_latency 941 -from [get_ports {mod_pos[*]}]
# The strap has no hold relation to any clock, because it never changes.
set_false_path -hold -from [get_ports {mod_pos[*]}]

# partition to top
# An m2t_ path gets 235 ps (25%) here from the register to the pin, and 706 ps at the
# top for the hop and the CRC combine of the R4 to R5 and T3 to T4 stages.
set top_outputs [get_ports {m2t_*}]
set_output_delay {*}$core_edge -max 706 $top_outputs
set_output_delay {*}$core_edge -min 0 $top_outputs

# scan ports
set_input_delay {*}$core_edge -max 330 [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$core_edge -max 330 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# raw core reset
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set reset_outputs [get_ports {fab_tx_ready fab_rx_valid phy_tx_valid[*]}]
# rst_core_n is asserted asynchronously and forces the handshake outputs low through
# gates. The far end samples them on its own clock, and the reset pipeline takes
# longer, so at the top they must fall within two core cycles (1,882 ps) of the pin.
# Of that, the output delay takes 330 ps and the partition 800 ps from its pin to its
# outputs, which leaves 752 ps for the top's own buffers to the farthest partition.
set_max_delay -ignore_clock_latency 1130 -from [get_ports rst_core_n] -to $reset_outputs
# rst_core_n also reaches the TX sequence count through the gated ready. One core
# period bounds those paths.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_core_n]
# The raw core reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]
