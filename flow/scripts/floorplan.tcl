# Floorplan
set block [ord::get_db_block]

# report the outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

# place macros and pins
source [file join $::env(FLOW_SCRIPTS) macros.tcl]
source [file join $::env(FLOW_SCRIPTS) pins.tcl]
