# Scan flop swap
set scan_swap [file join $::env(FLOW_SCRIPTS) scan_swap.tcl]

# The floorplan goes on without scan so that the outline can be judged, but the
# floorplan check then fails on the chain count.
if {[file exists $scan_swap]} {
  puts "Scan: swapping flops with $scan_swap"
  source $scan_swap
} else {
  puts "ERROR: $scan_swap is missing, so the design has no scan flops"
}

# One tie cell for each constant input of a hardened partition
# The tie fan-out repair leaves ties whose loads are a block's pins, so at the top one
# tie drove the constant inputs of three partitions, about 150 pins across the die,
# through a chain of slew buffers. Each such pin gets its own tie cell, placed at the
# pin, and the old tie keeps its other loads.
if {[info exists ::env(SPLIT_BLOCK_TIES)] && $::env(SPLIT_BLOCK_TIES)} {
  set tie_block [ord::get_db_block]
  set tie_count 0
  foreach tie_inst [$tie_block getInsts] {
    set tie_master [$tie_inst getMaster]
    if {![regexp {^TIE(LO|HI)} [$tie_master getName]]} continue
    foreach tie_output [$tie_inst getITerms] {
      if {![$tie_output isOutputSignal] || [$tie_output getNet] eq "NULL"} continue
      foreach tie_load [[$tie_output getNet] getITerms] {
        if {![$tie_load isInputSignal] || ![[[$tie_load getInst] getMaster] isBlock]} continue
        set new_tie [odb::dbInst_create $tie_block $tie_master "tie_block_$tie_count"]
        set new_net [odb::dbNet_create $tie_block "tie_block_net_$tie_count"]
        $tie_load disconnect
        $tie_load connect $new_net
        [$new_tie findITerm [[$tie_output getMTerm] getName]] connect $new_net
        set pin_box [$tie_load getBBox]
        $new_tie setLocation [$pin_box xMin] [$pin_box yMin]
        $new_tie setPlacementStatus PLACED
        incr tie_count
      }
    }
  }
  puts "post_floorplan: $tie_count partition inputs given a tie cell of their own"
}
