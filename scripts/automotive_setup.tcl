#!/usr/bin/env tclsh
# Automotive setup over the ASAP7 kit
# Usage: tclsh scripts/automotive_setup.tcl [OUTPUT_FOLDER], default build/automotive.
# AUTOMOTIVE_KIT names another copy of the kit, FLOW_HOME's by default.

set output [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "build/automotive"}]]
set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(AUTOMOTIVE_KIT)]} {
  set kit [file normalize $::env(AUTOMOTIVE_KIT)]
} else {
  set kit $::env(FLOW_HOME)/platforms/asap7
}

# clock layers above the leaf drivers, lowest and highest, then the horizontal and vertical layer of the estimate
set clock_layers {
  d2d_module  {M5 M6 M6 M5}
  mataram_d2d {M6 M7 M6 M7}
}

# Signal wires at the top are mostly the corridor's long runs, which the placement
# script holds to M4 to M7, so they are estimated with M4 and M5, the slower pair.
# The partition keeps the kit's correlated value.
set signal_layers {
  mataram_d2d {M4 M5}
}

# margins of the automotive grade over the 5% OCV, and the transition limits in ps
set aging_setup 0.04
set aging_hold 0.03
set data_transition 70
set clock_transition 40

# clock gate of the RTL's wrapper, which must be mended in every Vt
set clock_gate ICGx1_ASAP7_75t

set items 0
proc item {text} {
  incr ::items
  puts "automotive_setup: $text"
  flush stdout
}

proc fail {text} {
  puts stderr "automotive_setup: FAIL, $text"
  exit 1
}

# Mirror a folder of the kit by links, so that only the files written later differ.
proc mirror {source target} {
  file mkdir $target
  foreach path [glob -nocomplain -directory $source *] {
    set copy [file join $target [file tail $path]]
    if {[file isdirectory $path]} {
      mirror $path $copy
    } else {
      file delete $copy
      file link -symbolic $copy $path
    }
  }
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  file delete $path
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc wire_rc {line} {
  regsub {^set_wire_rc -(clock|signal) } $line {} line
  return $line
}

# read the kit's RC and global route settings
puts "automotive_setup: kit $kit"
foreach name {setRC.tcl fastroute.tcl} {
  if {![file isfile $kit/$name]} { fail "$kit has no $name" }
}
set stock_rc [read_file $kit/setRC.tcl]
set stock_route [read_file $kit/fastroute.tcl]
if {![regexp -line {^set_wire_rc -clock .*$} $stock_rc clock_rc]} {
  fail "$kit/setRC.tcl has no set_wire_rc -clock line"
}
if {![regexp -line {^set_wire_rc -signal .*$} $stock_rc signal_rc]} {
  fail "$kit/setRC.tcl has no set_wire_rc -signal line"
}
set clock_range {$::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)}
if {[string first $clock_range $stock_route] < 0} {
  fail "$kit/fastroute.tcl sets no clock layer range"
}

# find the clock gate arcs to mend
# The kit's ICG cells give their falling arc a condition that also disables the
# default arc, so a gate held open by scan_en passes no rising edge in OpenSTA and
# its registers go untimed in shift. The condition is dropped from a run-time copy.
set arc_condition {when : "(ENA) + (!ENA * SE)";}
set arc_pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
set seq_libs [lsort [glob -nocomplain -directory $kit/lib/NLDM asap7sc7p5t_SEQ_*VT_*_nldm_*.lib]]
if {[llength $seq_libs] == 0} { fail "$kit/lib/NLDM has no SEQ library" }
set mended {}
set arc_count 0
foreach lib $seq_libs {
  set text [read_file $lib]
  if {![regexp {_SEQ_(S?L|R)VT_} [file tail $lib] -> vt]} { fail "no Vt in the name of $lib" }
  set gate ${clock_gate}_$vt
  set start [string first "cell ($gate)" $text]
  if {$start < 0} { fail "$gate, the clock gate of the RTL, is missing from [file tail $lib]" }
  set end [string first "cell (" $text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $text] }
  set gate_arcs [regsub -all $arc_pattern [string range $text $start $end] {\1} unused]
  if {$gate_arcs == 0} { fail "$gate has no falling arc under the condition $arc_condition in [file tail $lib]" }
  set count [regsub -all $arc_pattern $text {\1} text]
  incr arc_count $count
  dict set mended [file tail $lib] $text
}

# check the derates and transition limits of the constraints
# The file is read with its timing commands recorded rather than applied.
set sdc $root/constraints/automotive.sdc
if {![file isfile $sdc]} { fail "no $sdc" }
set derates {}
set transitions {}
proc record_derate {args} {
  if {[string is double -strict [lindex $args end]]} {
    dict set ::derates [lrange $args 0 end-1] [lindex $args end]
  }
}
proc record_transition {args} { dict set ::transitions [lrange $args 0 end-2] [lindex $args end-1] }
set reader [interp create]
$reader alias set_timing_derate record_derate
$reader alias set_max_transition record_transition
foreach command {get_lib_cells current_design all_clocks} {
  $reader alias $command list $command
}
if {[catch {$reader eval [list source $sdc]} problem]} { fail "$sdc: $problem" }
interp delete $reader

proc derate {key} {
  if {![dict exists $::derates $key]} { fail "$::sdc sets no set_timing_derate $key" }
  return [dict get $::derates $key]
}
proc transition {key} {
  if {![dict exists $::transitions $key]} { fail "$::sdc sets no set_max_transition $key" }
  return [dict get $::transitions $key]
}
set ocv [expr {1.0 - [derate -early]}]
set late_cell [derate {-late -cell_delay}]
set late_clock_net [derate {-late -net_delay -clock}]
set kit_transition "none"
if {[regexp {default_max_transition\s*:\s*([\d.]+)} [read_file [lindex $seq_libs 0]] -> value]} {
  set kit_transition "$value ps"
}

# report the constraints' items
item [format "late cell derate, setup: %.2f (%.0f%% OCV) -> %.2f in automotive.sdc" \
  [expr {1 + $ocv}] [expr {100 * $ocv}] $late_cell]
if {abs($late_cell - (1 + $ocv + $aging_setup)) > 1e-6} {
  fail [format "the late cell derate is %.2f, not %.2f" $late_cell [expr {1 + $ocv + $aging_setup}]]
}
item [format "late clock net derate, hold capture: %.2f -> %.2f, with clock cells at %.2f" \
  [expr {1 + $ocv}] $late_clock_net $late_cell]
if {abs($late_clock_net - (1 + $ocv + $aging_hold)) > 1e-6 || $late_cell < 1 + $ocv + $aging_hold - 1e-6} {
  fail [format "the late clock derates are %.2f (nets) and %.2f (cells), not at least %.2f" \
    $late_clock_net $late_cell [expr {1 + $ocv + $aging_hold}]]
}
set data_limit [transition {}]
item "data transition limit: $kit_transition (kit Liberty) -> $data_limit ps in automotive.sdc"
if {$data_limit != $data_transition} { fail "the data transition limit is $data_limit, not $data_transition" }
set clock_limit [transition -clock_path]
item "clock transition limit: $kit_transition (kit Liberty) -> $clock_limit ps in automotive.sdc"
if {$clock_limit != $clock_transition} { fail "the clock transition limit is $clock_limit, not $clock_transition" }

dict for {level layers} $clock_layers {
  lassign $layers lowest highest horizontal vertical
  set platform [file join $output $level asap7]
  puts "automotive_setup: $level, kit mirrored in $platform"
  mirror $kit $platform

  # estimate clock wires on the trunk layers
  set clock_estimate "set_wire_rc -clock -layers {$horizontal $vertical}"
  set rc_text [string map [list $clock_rc $clock_estimate] $stock_rc]
  item "$level clock wire estimate: [wire_rc $clock_rc] -> [wire_rc $clock_estimate]"

  # estimate signal wires on the corridor layers
  if {[dict exists $signal_layers $level]} {
    set signal_estimate "set_wire_rc -signal -layers {[dict get $signal_layers $level]}"
    set count [regsub -line {^set_wire_rc -signal .*$} $rc_text $signal_estimate rc_text]
    if {$count != 1} { fail "$kit/setRC.tcl has no set_wire_rc -signal line" }
    item "$level signal wire estimate: [wire_rc $signal_rc] -> [wire_rc $signal_estimate]"
  } else {
    item "$level signal wire estimate: [wire_rc $signal_rc], unchanged"
  }
  write_file $platform/setRC.tcl $rc_text

  # route clock nets that drive no register or macro on the trunk layers
  set config [read_file $root/flow/$level/config.mk]
  if {![regexp -line {^export MIN_CLK_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> stock_lowest]
      || ![regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> stock_highest]} {
    fail "flow/$level/config.mk gives no MIN_CLK_ROUTING_LAYER or MAX_ROUTING_LAYER"
  }
  write_file $platform/fastroute.tcl [string map [list $clock_range $lowest-$highest] $stock_route]
  item "$level clock nets above the leaf drivers: $stock_lowest-$stock_highest -> $lowest-$highest"

  # mend the clock gates' falling arc
  dict for {name text} $mended {
    write_file $platform/lib/NLDM/$name $text
  }
  item "$level clock gate falling arc: $arc_condition -> no condition, $arc_count arcs in [dict size $mended] SEQ libraries"

  # point the flow at the mirror
  write_file [file join $output $level automotive.mk] "export PLATFORM_DIR = $platform\n"
}
puts "automotive_setup: done, $items items"
