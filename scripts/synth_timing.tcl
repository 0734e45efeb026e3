# Timing of a synthesized netlist
# Environment: LEVEL, NETLIST, SDC, CORNER (SS or FF), REPORTS, LIB_DIR (the automotive setup's), and BLOCK_NETLISTS for a top.
set level $::env(LEVEL)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports
set lib_dir $::env(LIB_DIR)

# read the corner's cells, every Vt, then macros
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2?????.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# link the level flat with its partitions, and constrain it
if {[info exists ::env(BLOCK_NETLISTS)]} {
  foreach netlist $::env(BLOCK_NETLISTS) { read_verilog $netlist }
}
read_verilog $::env(NETLIST)
link_design $level
set ::env(SIGNOFF_ROLE) [expr {$corner eq "FF" ? "fast" : "slow"}]
puts "synth_timing: $level at $corner with $::env(SDC)"
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
puts -nonewline $sdc_messages

# check the constraints
# A name that matches nothing only warns while the SDC is read, so any warning fails here.
check_setup -verbose > $reports/check_setup.rpt
set channel [open $reports/check_setup.rpt]
set problems [string trim [read $channel]]
close $channel
if {[regexp -line {^(Warning|Error).*} $sdc_messages]} {
  append problems "\n" [string trim $sdc_messages]
}
if {$problems ne ""} {
  puts "synth_timing: check_setup FAILED\n$problems"
} else {
  puts "synth_timing: check_setup clean"
}

# report the worst paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# count the level's own cells by Vt
set total 0
set registers 0
array set flavor {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} continue
  incr total
  incr flavor($vt)
  if {[regexp {^(DFF|SDF)} $master]} { incr registers }
}
set macros [llength [get_cells * -filter "ref_name =~ fakeram7_*"]]
if {$total == 0} {
  puts "synth_timing: no standard cells found"
  exit 1
}
puts [format "synth_timing: %d cells, %d flip-flops, %d SRAMs, RVT %d, LVT %d, SLVT %d (%.1f%%)" \
  $total $registers $macros $flavor(R) $flavor(L) $flavor(SL) [expr {100.0 * $flavor(SL) / $total}]]
if {100.0 * $flavor(SL) / $total >= 35.0} {
  puts "synth_timing: SLVT share FAILED, 35% at most"
  set problems "SLVT share"
}

if {$problems ne ""} { exit 1 }
