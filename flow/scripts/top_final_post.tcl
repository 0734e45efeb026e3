# Top final figures
set block [ord::get_db_block]

# read the extracted parasitics into each corner
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Report skew with the partitions' inner tree delay from their timing views, so that
# it spans every core clock register of both levels.
report_clock_skew -setup -corner slow -include_internal_latency
report_clock_skew -hold -corner slow -include_internal_latency
report_clock_skew -hold -corner fast -include_internal_latency
report_clock_latency -corner slow -include_internal_latency
report_clock_latency -corner fast -include_internal_latency

# report timing and limits
report_check_types -max_delay -corner slow
report_check_types -min_delay -corner slow
report_check_types -min_delay -corner fast
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -corner slow
report_check_types -max_slew -violators -corner slow
report_design_area

# collect the core clock trunk
set trunk {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set outputs {}
  set sinks 0
  set partitions 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend outputs [[$inst findITerm Y] getNet]
    } elseif {$master eq "d2d_module"} {
      incr partitions
    } else {
      incr sinks
    }
  }
  if {$sinks == 0 || $partitions > 0} { lappend trunk [$net getName] }
  foreach output $outputs {
    if {$output ne "NULL"} { lappend pending $output }
  }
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
set upper [expr {[dict get $totals M6_wl] + [dict get $totals M7_wl]}]
puts [format "top_final_post: clock trunk %d nets, %.1f um, %.1f%% on M6 and M7 (%s)" [llength $trunk] $all \
  [expr {100.0 * $upper / $all}] [join [lmap {name value} $totals { format "%s %.1f" [string range $name 0 1] $value }] ", "]]
