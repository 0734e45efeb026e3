# mataram_d2d functional mode

# core clock
create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_clock_uncertainty -setup 28.24 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# fabric clock
create_clock -name clk_fab -period 1250 [get_ports clk_fab]
set_clock_uncertainty -setup 37.5 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Hold scan_en low, because the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, because the test-mode bypasses are off in functional mode.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
# Every input is driven by a BUFx4 and every output sees 4 fF, which stands for the
# port buffer of the PHY, the fabric and the AHB-Lite master.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fab}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source [file join [file dirname [info script]] automotive.sdc]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge [at_mean_arrival clk_fab]

# PHY lanes and sideband
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*] phy_sb_rx_data[*] phy_sb_rx_valid phy_sb_tx_ready}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid[*] phy_sb_tx_data[*] phy_sb_tx_valid}]
set_input_delay {*}$core_edge -max 330 $phy_inputs
set_input_delay {*}$core_edge -min 0 $phy_inputs
set_output_delay {*}$core_edge -max 330 $phy_outputs
set_output_delay {*}$core_edge -min 0 $phy_outputs

# fabric flit slices
set fab_inputs [get_ports {fab_tx_data[*] fab_tx_valid[*]}]
set fab_outputs [get_ports {fab_tx_ready[*] fab_rx_data[*] fab_rx_valid[*]}]
set_input_delay {*}$core_edge -max 425 $fab_inputs
set_input_delay {*}$core_edge -min 0 $fab_inputs
set_output_delay {*}$core_edge -max 425 $fab_outputs
set_output_delay {*}$core_edge -min 0 $fab_outputs

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports {ahb_h*} -filter "direction == input"]
set ahb_outputs [get_ports {ahb_h* ahb_irq} -filter "direction == output"]
set_input_delay {*}$fab_edge -max 690 $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max 690 $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# scan ports
# Chains 0 to 34 run on clk_core, chain 35 on clk_fab.
set core_scan_in {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 330 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 330 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fab_edge -max 330 [get_ports {scan_in[35]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fab_edge -max 330 [get_ports {scan_out[35]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[35]}]

# clock domain crossings
# Every crossing goes through the bridge, whose toggles pass two-flop synchronizers
# while the data stays stable. Each path is bounded by one core period, so that the
# data has settled before the toggle is seen two destination cycles later.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Bound the fabric-to-core crossings by the same core period.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Crossings have no hold relation, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# The fabric-to-core crossings have no hold relation either.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# raw core reset
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
# rst_core_n is asserted asynchronously and goes to the reset synchronizer. One core
# period bounds it there.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_core_n]
set reset_outputs [get_ports {fab_tx_ready[*] fab_rx_valid[*] phy_tx_valid[*] phy_sb_tx_valid}]
# In each partition, and at the sideband, rst_core_n forces the handshake outputs low
# through gates. The far end samples them on its own clock, and the reset pipeline
# takes longer, so they must fall within two core cycles of the pin.
set_max_delay -ignore_clock_latency 1882 -from [get_ports rst_core_n] -to $reset_outputs
# The raw core reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]

# raw fabric reset
# rst_fab_n is the AHB-Lite HRESETn, released synchronously to clk_fab. It resets the
# registers of the AHB-Lite slave directly, so it takes the budget of the AHB-Lite
# inputs, which also covers its path to the fabric reset synchronizer.
set_input_delay {*}$fab_edge -max 690 [get_ports rst_fab_n]
set_input_delay {*}$fab_edge -min 0 [get_ports rst_fab_n]
