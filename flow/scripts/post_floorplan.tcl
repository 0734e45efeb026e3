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
