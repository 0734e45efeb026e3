# Final figures per corner
set block [ord::get_db_block]

# Read the extracted parasitics into each corner by name, so that hold at FF is
# timed on them just as setup and hold at SS are.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# report timing, skew and limits
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner slow
report_clock_skew -hold -corner fast
report_check_types -max_delay -corner slow
report_check_types -min_delay -corner slow
report_check_types -min_delay -corner fast
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -corner slow
report_check_types -max_slew -violators -corner slow
report_design_area

# count cells by threshold voltage
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "final_post: %d logic cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

# collect the clock trunk
# The trunk is every clock net above the leaf drivers: nets whose loads are all
# buffers or inverters of the tree, from the clock port down. A clock gate is a
# sink of the tree above it and the root of a tree below it.
set trunk {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set outputs {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
      }
    }
    if {![regexp {^(BUF|INV)} $master]} { incr sinks }
  }
  if {$sinks == 0} { lappend trunk [$net getName] }
  lappend pending {*}$outputs
}

# measure the trunk's routed length by layer
set lengths_file $::env(REPORTS_DIR)/6_clock_trunk.txt
report_wire_length -net $trunk -detailed_route -verbose -file $lengths_file
set channel [open $lengths_file]
set header {}
set totals {}
foreach line [split [read $channel] "\n"] {
  if {[string match tool* $line]} { set header $line; continue }
  if {$line eq ""} continue
  foreach name $header value $line {
    if {![string match M*_wl $name]} continue
    if {![dict exists $totals $name]} { dict set totals $name 0.0 }
    dict set totals $name [expr {[dict get $totals $name] + $value}]
  }
}
close $channel
set all [tcl::mathop::+ {*}[dict values $totals]]
set upper [expr {[dict get $totals M5_wl] + [dict get $totals M6_wl]}]
puts [format "final_post: clock trunk %d nets, %.1f um, %.1f%% on M5 and M6 (%s)" [llength $trunk] $all \
  [expr {100.0 * $upper / $all}] [join [lmap {name value} $totals { format "%s %.1f" [string range $name 0 1] $value }] ", "]]
