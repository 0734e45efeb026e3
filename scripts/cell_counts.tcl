# Placed cells of a routed level by kind

set level $::env(LEVEL)
set report $::env(REPORT)
set started [clock seconds]
file mkdir [file dirname $report]

proc progress {text} {
  puts "cell_counts: $::level: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}
proc fail {text} {
  puts "cell_counts: $::level: FAIL, $text"
  exit 1
}

# check the inputs
if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
  fail "missing database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB not set)}}]"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { fail "$::env(ODB) holds no block $level" }
progress "read $::env(ODB)"

# Name the kind of every instance. Physical-only cells are the taps, the fill and
# the decaps, which carry no signal. Ties drive logic and count as logic.
set repair_names {
  setup {rebuffer split clone}
  hold {hold}
  electrical {load_slew max_length max_cap fanout wire}
  port {input output}
}
set kinds {logic tie flip_flop clock_gate clock_tree setup hold electrical port tap decap fill}
foreach kind $kinds { set count($kind) 0 }
set partition_copies 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set type [$master getType]
  if {![$inst isPlaced]} { fail "$name ($cell) is not placed" }
  if {[$master isBlock]} {
    if {$cell eq "d2d_module"} { incr partition_copies } else { incr macros }
    continue
  }
  switch -glob -- $type {
    CORE_WELLTAP - ENDCAP* { incr count(tap); continue }
    CORE_SPACER {
      if {[string match DECAP* $cell]} { incr count(decap) } else { incr count(fill) }
      continue
    }
    CORE_TIEHIGH - CORE_TIELOW { incr count(logic); incr count(tie); continue }
    CORE {}
    default { fail "$name has a master $cell of type $type" }
  }
  if {[regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} $cell]} { incr count(flip_flop); continue }
  if {[string match ICG* $cell]} { incr count(clock_gate); continue }
  if {[regexp {^(clkbuf_|clkload|sram_clock_buffer_|partition_clock_buffer_)} $name]} { incr count(clock_tree); continue }
  set matched 0
  if {[regexp {^([a-z_]+?)[0-9]+$} $name -> stem]} {
    dict for {kind stems} $repair_names {
      if {$stem in $stems} { incr count($kind); set matched 1; break }
    }
  }
  if {$matched} continue
  if {[regexp {^TIE(HI|LO)} $cell]} { incr count(logic); incr count(tie); continue }
  # Synthesis names its cells _N_, or after a register or module path.
  if {[regexp {^_[0-9]+_$} $name] || [regexp {[.$\\/]} $name] || [regexp {^tie_block_[0-9]+$} $name]} {
    incr count(logic)
    continue
  }
  lappend unknown "$name ($cell)"
}
if {[llength $unknown]} { fail "[llength $unknown] cells of no known kind, first [lrange $unknown 0 4]" }

# write the counts
set logic_total [expr {$count(logic) + $count(flip_flop) + $count(clock_gate) + $count(clock_tree) \
  + $count(setup) + $count(hold) + $count(electrical) + $count(port)}]
set physical [expr {$count(tap) + $count(decap) + $count(fill)}]
set lines [list "level $level" "database $::env(ODB)"]
foreach kind $kinds { lappend lines "$kind $count($kind)" }
lappend lines "without_physical $logic_total" "physical $physical" "with_physical [expr {$logic_total + $physical}]" \
  "partition_copies $partition_copies" "macros $macros"
progress "$logic_total placed cells without physical-only ones, [expr {$logic_total + $physical}] with them"

# trace each hold buffer of the top to the signal that it delays
# A chain of repair and port buffers is followed back to its driver and forward to
# its loads, so that each hold buffer is named by a source and its sinks.
if {[info exists ::env(TRACE_HOLD)] && $::env(TRACE_HOLD)} {
  set through_stems [concat {*}[dict values $repair_names]]
  proc passes {inst} {
    if {[regexp {^([a-z_]+?)[0-9]+$} [$inst getName] -> stem]} { return [expr {$stem in $::through_stems}] }
    return 0
  }
  proc signal_terms {inst direction} {
    set found {}
    foreach term [$inst getITerms] {
      if {[$term getSigType] ne "SIGNAL"} continue
      if {$direction eq "input" && [$term isInputSignal]} { lappend found $term }
      if {$direction eq "output" && [$term isOutputSignal]} { lappend found $term }
    }
    return $found
  }
  proc bus {name} { regsub {\[[0-9]+\]$} $name {} name; return $name }
  proc endpoint {term} {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind [expr {[$master getName] eq "d2d_module" ? "partition" : "SRAM"}]
      return "$kind:[bus [[$term getMTerm] getName]]"
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} { return "top register" }
    return "top logic"
  }
  proc source {net} {
    if {[info exists ::source_of($net)]} { return $::source_of($net) }
    set found "undriven"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set found "port:[bus [$bterm getName]]" }
    }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[passes $inst]} {
        set input [lindex [signal_terms $inst input] 0]
        set found [source [$input getNet]]
      } else {
        set found [endpoint $term]
      }
    }
    set ::source_of($net) $found
    return $found
  }
  proc sinks {net} {
    if {[info exists ::sinks_of($net)]} { return $::sinks_of($net) }
    set found {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found "port:[bus [$bterm getName]]" }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[passes $inst]} {
        foreach output [signal_terms $inst output] { lappend found {*}[sinks [$output getNet]] }
      } else {
        lappend found [endpoint $term]
      }
    }
    set found [lsort -unique $found]
    set ::sinks_of($net) $found
    return $found
  }
  set routes {}
  set hold_total 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr hold_total
    set input [lindex [signal_terms $inst input] 0]
    set output [lindex [signal_terms $inst output] 0]
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      fail "hold buffer [$inst getName] is not connected"
    }
    set from [source [$input getNet]]
    set to [sinks [$output getNet]]
    if {[llength $to] > 3} { set to [concat [lrange $to 0 2] "and [expr {[llength $to] - 3}] more"] }
    dict incr routes "$from -> [join $to {, }]"
  }
  lappend lines "hold_traced $hold_total"
  foreach route [lsort [dict keys $routes]] { lappend lines "hold_route [dict get $routes $route] $route" }
  progress "$hold_total hold buffers traced over [dict size $routes] routes"
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts "cell_counts: $level: done, counts in $report"
