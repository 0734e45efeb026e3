# Scan chain stitch
set scan_stitch [file join $::env(FLOW_SCRIPTS) scan_stitch.tcl]

# Chains are stitched by location, so this runs after the first global placement.
if {[file exists $scan_stitch]} {
  puts "Scan: stitching chains with $scan_stitch"
  source $scan_stitch
  estimate_parasitics -placement
} else {
  puts "ERROR: $scan_stitch is missing, so the scan chains are not stitched"
}
