# Top timing view of one corner
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set copies {u_mod0 u_mod1 u_mod2 u_mod3}
set started [clock seconds]

proc progress {text} {
  puts "top_views_timing: $::corner: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF TOP_SDC TOP_VIEWS} {
  if {![info exists ::env($name)] || ($name ne "TOP_VIEWS" && ![file isfile $::env($name)])} {
    error "top_views_timing: missing $name"
  }
}

# read the corner's cells of every Vt and both SRAMs
suppress_msg 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]]
  }
}
read_liberty [file join $platform lib NLDM fakeram7_64x256.lib]
read_liberty [file join $platform lib NLDM fakeram7_256x32.lib]

# Link the routed partitions into the top, so that paths across the partition
# edge are timed on the partitions' own routed cells, wires and clock tree rather
# than through their timing views.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mataram_d2d
foreach copy $copies {
  if {[get_property [get_cells $copy] ref_name] ne "d2d_module"} { error "top_views_timing: $copy is no d2d_module" }
}
progress "linked $::env(TOP_NETLIST) with $::env(PARTITION_NETLIST)"

# Read the top's parasitics first, so that the partitions' files join each net
# that crosses a partition edge.
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PARTITION_SPEF)
}
progress "read $::env(TOP_SPEF), and $::env(PARTITION_SPEF) on [join $copies {, }]"

# Read the constraints without the port drivers, because the timing model would
# otherwise count the clock port's driver into every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(TOP_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# The chip adds the source latency itself, so the model carries none.
set_clock_latency -source 0 [all_clocks]
progress "read $::env(TOP_SDC) as the $::env(SIGNOFF_ROLE) corner"

# write the model
set lib [file join $::env(TOP_VIEWS) mataram_d2d_$corner.lib]
write_timing_model -library_name mataram_d2d_$corner -cell_name mataram_d2d $lib
progress "wrote $lib"
