#!/usr/bin/env tclsh
# Automotive setup over the ASAP7 kit
# Usage: tclsh scripts/automotive_setup.tcl [OUTPUT_FOLDER], default build/automotive.

set output [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "build/automotive"}]]
set kit $::env(FLOW_HOME)/platforms/asap7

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

# read the kit's RC and global route settings
set stock_rc [read_file $kit/setRC.tcl]
set stock_route [read_file $kit/fastroute.tcl]
if {![regexp -line {^set_wire_rc -clock .*$} $stock_rc clock_rc]} {
  error "automotive_setup: $kit/setRC.tcl has no set_wire_rc -clock line"
}
set clock_range {$::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)}
if {[string first $clock_range $stock_route] < 0} {
  error "automotive_setup: $kit/fastroute.tcl sets no clock layer range"
}

dict for {level layers} $clock_layers {
  lassign $layers lowest highest horizontal vertical
  set platform [file join $output $level asap7]
  puts "automotive_setup: $level, kit mirrored in $platform"
  mirror $kit $platform

  # estimate clock wires on the trunk layers
  set rc_text [string map [list $clock_rc "set_wire_rc -clock -layers {$horizontal $vertical}"] $stock_rc]
  puts "automotive_setup: clock wire estimate from $horizontal and $vertical"

  # estimate signal wires on the corridor layers
  if {[dict exists $signal_layers $level]} {
    set layers [dict get $signal_layers $level]
    set count [regsub -line {^set_wire_rc -signal .*$} $rc_text "set_wire_rc -signal -layers {$layers}" rc_text]
    if {$count != 1} { error "automotive_setup: $kit/setRC.tcl has no set_wire_rc -signal line" }
    puts "automotive_setup: signal wire estimate from [join $layers { and }]"
  }
  write_file $platform/setRC.tcl $rc_text

  # route clock nets that drive no register or macro on the trunk layers
  write_file $platform/fastroute.tcl [string map [list $clock_range $lowest-$highest] $stock_route]
  puts "automotive_setup: clock nets above the leaf drivers on $lowest-$highest"

  # mend the clock gates' falling arc
  # The kit's ICG cells give their falling arc a condition that also disables the
  # default arc, so a gate held open by scan_en passes no rising edge in OpenSTA and
  # its registers go untimed in shift. The condition is dropped from a run-time copy.
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib] {
    set text [read_file [file readlink $lib]]
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} { error "automotive_setup: no clock gate arc to mend in $lib" }
    write_file $lib $text
  }
  puts "automotive_setup: clock gate arcs mended in the SEQ libraries"

  # point the flow at the mirror
  write_file [file join $output $level automotive.mk] "export PLATFORM_DIR = $platform\n"
}
puts "automotive_setup: done"
