# Partition power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Make the M6 straps the partition's supply pins, so that the top reaches them
# from its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M6}

# cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the SRAMs' M4 supply rails with M5 straps of their own and join those to the
# partition's M6 straps.
define_pdn_grid -name retry_sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -orient {R0} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid retry_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid retry_sram -layers {M4 M5}
add_pdn_connect -grid retry_sram -layers {M5 M6}
