# Clock trunk and transitions of a routed level

set level $::env(LEVEL)
set report $::env(REPORT)
set corners {SS FF}
set started [clock seconds]
set trunk_floor 95.0
set limits {data 70.0 clock 40.0}
set lines {}
file mkdir [file dirname $report]

proc progress {text} {
  puts "clock_report: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

# Print a line and keep it for the report.
proc note {text} {
  lappend ::lines $text
  puts "clock_report: $text"
  flush stdout
}

proc verdict {passed text} {
  set line "$::level: [expr {$passed ? "PASS" : "FAIL"}], $text"
  lappend ::lines $line
  set channel [open $::report w]
  puts $channel [join $::lines "\n"]
  close $channel
  puts "clock_report: $line"
  exit [expr {$passed ? 0 : 1}]
}

# check the inputs
set trunk_layers {d2d_module {M5 M6} mataram_d2d {M6 M7}}
if {![dict exists $trunk_layers $level]} { verdict 0 "no trunk layers for level $level" }
set trunk_layers [dict get $trunk_layers $level]
foreach name {ODB SPEF_SS SPEF_FF SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    verdict 0 "missing $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]"
  }
}

note "$level, trunk on [join $trunk_layers -], from $::env(ODB)"

# read the routed level
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} { verdict 0 "$::env(ODB) holds [$block getName], not $level" }
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { lappend blocks [$master getName] }
  }
}
progress "read $::env(ODB), blocks [join $blocks {, }]"

# read the cells of every Vt, the SRAMs and the partition views at both corners
# A partition's view is named d2d_module_SS.lib or d2d_module_FF.lib in VIEWS.
define_corners {*}$corners
suppress_message STA 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    dict for {family release} $releases {
      set found [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} { verdict 0 "no $family $vt $corner Liberty in $::env(LIB_DIR)" }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach name $blocks {
    set view [expr {[string match fakeram* $name] ? "$::env(LIB_DIR)/$name.lib" : "$::env(VIEWS)/${name}_$corner.lib"}]
    if {![file isfile $view]} { verdict 0 "no $corner view of $name ($view)" }
    read_liberty -corner $corner $view
  }
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
  progress "read $::env(SPEF_$corner) at $corner"
}
if {$::env(SPEF_SS) eq $::env(SPEF_FF)} {
  note "note: one SPEF ($::env(SPEF_SS)) serves SS and FF"
}

# constrain the functional mode on the routed clocks
# The role sets only the SRAM delay derate, which moves no transition, so the slow
# one serves both corners.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) slow
with_output_to_variable messages { read_sdc $::env(SDC) }
if {[regexp -line {^(Warning|Error).*} $messages problem]} { verdict 0 "constraints: $problem" }
set_propagated_clock [all_clocks]
progress "read $::env(SDC)"

# walk each clock's tree from its port
# Register, SRAM and clock-gate clock pins are leaf loads; a gate is a sink of the
# tree above it and the root of the tree below it. A net with any other load is
# trunk: a buffer, an inverter, a partition's clock pin or a gate's data input.
set trunk {}
set leaves 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { verdict 0 "no net on the port of $name" }
  set pending [list [$port getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set other 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set instance [$load getInst]
      set master [$instance getMaster]
      set pin [[$load getMTerm] getName]
      if {[regexp {^(BUF|INV|HB\d)} [$master getName]]} {
        incr other
        set output [$instance findITerm Y]
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        set output [$instance findITerm GCLK]
      } elseif {($pin eq "CLK" && [$master isSequential] && ![$master isBlock])
                || ($pin eq "clk" && [string match fakeram* [$master getName]])} {
        continue
      } else {
        incr other
        continue
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
    if {$other} {
      dict lappend trunk $name [$net getName]
    } else {
      incr leaves
    }
  }
}
if {![dict exists $trunk clk_core]} { verdict 0 "no trunk net found on clk_core" }
progress "[llength [concat {*}[dict values $trunk]]] trunk nets and $leaves leaf nets"

# measure the trunk's drawn wires by layer
set lengths_file [file rootname $report].lengths.txt
set lengths {}
set measured {}
suppress_message GRT 240
with_output_to_variable ignored \
  [list report_wire_length -net [concat {*}[dict values $trunk]] -detailed_route -verbose -file $lengths_file]
set channel [open $lengths_file]
set header {}
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "tool"} { set header $words; continue }
  if {![llength $header] || [llength $words] != [llength $header]} continue
  set net [lindex $words [lsearch $header net]]
  dict set measured $net 1
  foreach field $header value $words {
    if {[regexp {^(M\d+)_wl$} $field -> layer]} { dict set lengths $net $layer $value }
  }
}
close $channel
set unrouted [lmap net [concat {*}[dict values $trunk]] { if {[dict exists $measured $net]} continue; set net }]
if {![llength $header] || [llength $unrouted]} {
  verdict 0 "no drawn wire measured on [llength $unrouted] trunk nets, first [lrange $unrouted 0 4]"
}

# sum each clock's trunk by layer
set shares {}
dict for {name nets} $trunk {
  set layers {}
  foreach net $nets {
    dict for {layer value} [dict get $lengths $net] {
      if {![dict exists $layers $layer]} { dict set layers $layer 0.0 }
      dict set layers $layer [expr {[dict get $layers $layer] + $value}]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $layers]]
  set upper [tcl::mathop::+ 0.0 {*}[lmap layer $trunk_layers { dict get $layers $layer }]]
  if {$total <= 0} { verdict 0 "trunk of $name has no length" }
  dict set shares $name [expr {100.0 * $upper / $total}]
  set by_layer [lmap {layer value} $layers { if {$value > 0} { format "%s %.1f" $layer $value } else continue }]
  note [format "trunk %s: %d nets, %.1f um, %.1f%% on %s (%s)" $name [llength $nets] $total \
    [dict get $shares $name] [join $trunk_layers -] [join $by_layer {, }]]
}

# find the worst transitions at each corner
# Every pin's limit is at most 70 ps (40 ps on clock paths), so a pin further down
# the list, sorted by slack, can only be slower by the difference in slack, and the
# list is read past the last failing pin until no later pin can be slower than the
# worst of its kind.
set worst {}
set failing {}
foreach corner $corners {
  set slews_file [file rootname $report].slews_$corner.txt
  report_check_types -max_slew -max_count 10000000 -corner $corner -digits 2 > $slews_file
  set channel [open $slews_file]
  set rows 0
  set over {data 0 clock 0}
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> name limit slew slack]} continue
    incr rows
    set object [get_pins -quiet $name]
    if {$object eq "" && [get_ports -quiet $name] ne ""} { set object [sta::get_port_pin [get_ports $name]] }
    if {$object eq ""} { verdict 0 "transition report names $name, which is no pin or port" }
    set kind [expr {[sta::is_clock $object] ? "clock" : "data"}]
    if {![dict exists $worst $corner $kind] || $slew > [lindex [dict get $worst $corner $kind] 0]} {
      dict set worst $corner $kind [list $slew $name]
    }
    if {$slew > [dict get $limits $kind]} {
      dict incr over $kind
      dict lappend failing "$corner $kind" [format "%s %.1f ps" $name $slew]
    }
    set settled [expr {$slack >= 0}]
    dict for {each limit} $limits {
      if {![dict exists $worst $corner $each] || [lindex [dict get $worst $corner $each] 0] < $limit - $slack} {
        set settled 0
      }
    }
    if {$settled} break
  }
  close $channel
  foreach kind {data clock} {
    if {![dict exists $worst $corner $kind]} { verdict 0 "no $kind transition in the $corner report ($rows rows)" }
    lassign [dict get $worst $corner $kind] slew name
    note [format "transition %s %s: worst %.1f ps at %s, limit %.0f ps, %d pins over" \
      $corner $kind $slew $name [dict get $limits $kind] [dict get $over $kind]]
    if {[dict exists $failing "$corner $kind"]} {
      foreach pin [lrange [dict get $failing "$corner $kind"] 0 19] { note "  over: $pin" }
    }
  }
  progress "read $rows rows of $slews_file"
}

# judge the level
set misses {}
dict for {name share} $shares {
  if {$share < $trunk_floor} { lappend misses "trunk of $name" }
}
foreach corner $corners {
  foreach kind {data clock} {
    if {[lindex [dict get $worst $corner $kind] 0] > [dict get $limits $kind]} { lappend misses "$kind transition at $corner" }
  }
}
verdict [expr {![llength $misses]}] [format "trunk %s on %s, transitions SS %.1f/%.1f ps and FF %.1f/%.1f ps (data/clock)%s" \
  [join [lmap {name share} $shares { format "%s %.1f%%" $name $share }] {, }] [join $trunk_layers -] \
  [lindex [dict get $worst SS data] 0] [lindex [dict get $worst SS clock] 0] \
  [lindex [dict get $worst FF data] 0] [lindex [dict get $worst FF clock] 0] \
  [expr {[llength $misses] ? "; missed: [join $misses {, }]" : ""}]]
