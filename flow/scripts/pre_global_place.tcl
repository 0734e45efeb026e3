# Feedthrough nets
set block [ord::get_db_block]

# Keep each lane and slice net, which joins a port straight to the partition pin
# beside it, as it is. Port buffers would otherwise sit in the corridor, far from
# pins on the south edge. Nets with other loads, such as the resets, stay free.
set feedthroughs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match phy_rx* $name] && ![string match phy_tx* $name] && ![string match fab_* $name]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq "d2d_module"} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    incr feedthroughs
  }
}
puts "feedthroughs: $feedthroughs port nets kept unbuffered"

# hold the partition links to the corridor layers
source [file join $::env(FLOW_SCRIPTS) corridor_layers.tcl]

# hold the crossing registers
source [file join $::env(FLOW_SCRIPTS) crossing_registers.tcl]
