# Flat timing across both levels

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set label "$mode $corner"
set skew_limit 100.0
set copies {u_mod0 u_mod1 u_mod2 u_mod3}
set started [clock seconds]
file mkdir $reports

proc progress {text} {
  puts "flat_timing: $::label: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

proc verdict {passed text} {
  puts "flat_timing: [expr {$passed ? "PASS" : "FAIL"}] $::label, $text"
  exit [expr {$passed ? 0 : 1}]
}

# check the inputs
if {$corner ni {SS FF}} { verdict 0 "corner must be SS or FF" }
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    verdict 0 "missing $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]"
  }
}
if {$::env(TOP_SPEF) eq $::env(PARTITION_SPEF)} { verdict 0 "the top and the partition are given one SPEF" }

# read the corner's cells of every Vt and both SRAMs
suppress_msg 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {family release} $releases {
    set found [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} { verdict 0 "no $family $vt $corner Liberty in $::env(LIB_DIR)" }
    read_liberty [lindex $found 0]
  }
}
foreach sram {fakeram7_64x256 fakeram7_256x32} {
  if {![file isfile $::env(LIB_DIR)/$sram.lib]} { verdict 0 "no $sram Liberty in $::env(LIB_DIR)" }
  read_liberty $::env(LIB_DIR)/$sram.lib
}
progress "read the $corner Liberty of $::env(LIB_DIR)"

# link the block flat
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design mataram_d2d]} { verdict 0 "mataram_d2d does not link" }
foreach copy $copies {
  set instance [get_cells -quiet $copy]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "d2d_module"} {
    verdict 0 "$copy is not a d2d_module in the linked netlist"
  }
}
progress "linked $::env(TOP_NETLIST) with $::env(PARTITION_NETLIST)"

# read the parasitics, the partition's once per copy
# The top's file must come first. A partition's file read after it joins the two
# halves of each net that crosses the partition's edge, while read before it, the
# nets driven from inside a partition are left without any parasitics.
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PARTITION_SPEF)
}
progress "read $::env(TOP_SPEF), and $::env(PARTITION_SPEF) on [join $copies {, }]"

# count loaded nets without parasitics
# Unloaded outputs, such as an adder's spare CON, have no wire and are no miss. A
# net that reaches a hierarchical pin or an output port counts as loaded, and an
# input port that drives nothing (an unread input) is no miss.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  verdict 0 "parasitic annotation report not understood"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input || is_hierarchical == 1"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend missing $name
  }
}
progress "$unannotated drivers without parasitics, [llength $missing] of them loaded; $partial partial"
if {[llength $missing] || $partial} {
  verdict 0 "[llength $missing] loaded nets without parasitics and $partial partial, first [lrange $missing 0 4]"
}

# constrain the mode as sign-off does, on the routed clocks
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(SDC) }
puts -nonewline $messages
if {[regexp -line {^(Warning|Error).*} $messages problem]} { verdict 0 "constraints: $problem" }
set_propagated_clock [all_clocks]
progress "read $::env(SDC) as the $::env(SIGNOFF_ROLE) corner"

# report setup and hold
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $reports/hold_ends.rpt
set figures {}
foreach {check side} {setup max hold min} {
  with_output_to_variable slack_text [list report_worst_slack -$side -digits 2]
  with_output_to_variable text [list report_tns -$side -digits 2]
  if {![regexp "worst slack $side (\\S+)" $slack_text -> slack] || ![string is double -strict $slack]
      || ![regexp "tns $side (\\S+)" $text -> tns] || ![string is double -strict $tns]} {
    verdict 0 "$check slack not reported ([string trim $slack_text] [string trim $text])"
  }
  dict set figures $check [list $slack $tns]
  progress [format "%s worst slack %+.2f ps, TNS %.2f ps" $check $slack $tns]
}

# measure core-clock arrival at every register clock pin
# Arrivals are those of the rising edge, late and early, with the derates of the
# constraints. SRAMs and clock gates are no registers here.
set arrivals {late {} early {}}
set unclocked {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master] || [string match ICG* $master]} continue
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_mod[0-3])/} $name -> copy] ? $copy : "top"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend unclocked $name
    continue
  }
  dict lappend arrivals late [list $late $name $level]
  dict lappend arrivals early [list $early $name $level]
}
if {[llength $unclocked]} {
  verdict 0 "[llength $unclocked] registers without a core-clock arrival, first [lrange $unclocked 0 4]"
}

# spread of the arrivals over the block, and each level's range
set channel [open $reports/skew.rpt w]
dict for {kind entries} $arrivals {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  dict set figures skew_$kind [expr {$last - $first}]
  set line [format "%s arrival: skew %.1f ps over %d registers, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $kind [expr {$last - $first}] [llength $sorted] $first $first_pin $last $last_pin]
  puts $channel $line
  progress $line
  foreach level [concat top $copies] {
    set times [lmap entry $sorted { if {[lindex $entry 2] ne $level} continue; lindex $entry 0 }]
    if {![llength $times]} { verdict 0 "no core-clock register found in $level" }
    set line [format "%s %s: %d registers, %.1f to %.1f ps" $kind $level [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $channel $line
    progress $line
  }
}
close $channel

# judge the session
lassign [dict get $figures setup] setup_slack setup_tns
lassign [dict get $figures hold] hold_slack hold_tns
set misses {}
if {$setup_slack < 0} { lappend misses setup }
if {$hold_slack < 0} { lappend misses hold }
if {max([dict get $figures skew_late], [dict get $figures skew_early]) > $skew_limit} { lappend misses skew }
verdict [expr {[llength $misses] == 0}] [format \
  "setup %+.1f ps (TNS %.1f), hold %+.1f ps (TNS %.1f), skew %.1f ps late and %.1f early, at most %.0f%s" \
  $setup_slack $setup_tns $hold_slack $hold_tns [dict get $figures skew_late] [dict get $figures skew_early] $skew_limit \
  [expr {[llength $misses] ? "; missed: [join $misses {, }]" : ""}]]
