# Partition timing view of one corner
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]

# read the corner's cells of every Vt and the SRAM
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]]
  }
}
read_liberty [file join $platform lib NLDM fakeram7_64x256.lib]

# read the routed partition and its parasitics
read_db 6_final.odb
read_spef 6_final.spef

# Read the constraints without the port drivers, because the timing model would
# otherwise count the clock port's driver into every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# The top adds the source latency itself, so the model carries none.
set_clock_latency -source 0 [all_clocks]

# write the model
set lib [file join $::env(BACKEND_VIEWS) d2d_module_$corner.lib]
write_timing_model -library_name d2d_module_$corner -cell_name d2d_module $lib
puts "views_timing: $lib at $corner ($::env(SIGNOFF_ROLE) corner)"
