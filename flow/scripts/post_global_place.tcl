# Crossing register release and scan chain stitch

# free the crossing registers for legalization
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "crossing_registers: $released registers freed"

# Stitch the scan chains by location, which needs the first global placement.
set scan_stitch [file join $::env(FLOW_SCRIPTS) scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  puts "Scan: stitching chains with $scan_stitch"
  source $scan_stitch
  estimate_parasitics -placement
} else {
  puts "ERROR: $scan_stitch is missing, so the scan chains are not stitched"
}
