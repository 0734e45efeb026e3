# Partition abstract and timing view
set platform $::env(PLATFORM_DIR)

# read the slow corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*]]
  }
}
read_liberty [file join $platform lib NLDM fakeram7_64x256.lib]

# read the placed partition
read_db 3_place.odb
source [file join $platform setRC.tcl]

# Drop the drivers from the constraints before writing the view, because the
# timing model would otherwise count the clock port's driver into every arc.
set source [open 3_place.sdc]
set view_sdc [open abstract.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
read_sdc abstract.sdc
estimate_parasitics -placement

# write the views
write_abstract_lef -bloat_occupied_layers d2d_module.lef
write_timing_model -library_name d2d_module d2d_module.lib
puts "abstract: d2d_module.lef and d2d_module.lib from the placed partition"
