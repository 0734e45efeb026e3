# Port slacks of a routed level or of its timing view

set side $::env(SIDE)
set level $::env(LEVEL)
set corner $::env(CORNER)
set label "$level $corner $side"
set copies {u_mod0 u_mod1 u_mod2 u_mod3}
set started [clock seconds]

proc progress {text} {
  puts "model_accuracy: $::label: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

proc fail {text} {
  puts "model_accuracy: FAIL $::label, $text"
  exit 1
}

# check the inputs
if {$side ni {database model} || $level ni {d2d_module mataram_d2d} || $corner ni {SS FF}} {
  fail "SIDE, LEVEL or CORNER not understood"
}
set needed [dict get {database {NETLIST SPEF LIB_DIR AUTOMOTIVE_SDC} model {NETLIST MODEL_LIB LIB_DIR AUTOMOTIVE_SDC}} $side]
if {$side eq "database" && $level eq "mataram_d2d"} { lappend needed PARTITION_NETLIST PARTITION_SPEF }
foreach name $needed {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "missing $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]"
  }
}

if {$side eq "database"} {
  # read the corner's cells of every Vt and both SRAMs
  suppress_msg 1212
  set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {RVT LVT SLVT} {
    dict for {family release} $releases {
      set found [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} { fail "no $family $vt $corner Liberty in $::env(LIB_DIR)" }
      read_liberty [lindex $found 0]
    }
  }
  foreach sram {fakeram7_64x256 fakeram7_256x32} {
    if {![file isfile $::env(LIB_DIR)/$sram.lib]} { fail "no $sram Liberty in $::env(LIB_DIR)" }
    read_liberty $::env(LIB_DIR)/$sram.lib
  }

  # link the routed level, the top with its partitions
  if {$level eq "mataram_d2d"} { read_verilog $::env(PARTITION_NETLIST) }
  read_verilog $::env(NETLIST)
  if {![link_design $level]} { fail "$level does not link" }

  # read the parasitics, the top's first and then each partition copy's
  read_spef $::env(SPEF)
  if {$level eq "mataram_d2d"} {
    foreach copy $copies { read_spef -path $copy $::env(PARTITION_SPEF) }
  }
  progress "linked $::env(NETLIST) and read its parasitics"

} else {
  # Wrap the view in a netlist with the level's own ports, taken from its netlist.
  set source [open $::env(NETLIST)]
  set declarations {}
  set inside 0
  while {[gets $source line] >= 0} {
    if {[regexp "^module $level\\M" $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s} $line]} { lappend declarations [string trim $line] }
    if {[regexp {^\s*endmodule} $line]} break
  }
  close $source
  set ports {}
  foreach declaration $declarations {
    regexp {(\S+)\s*;$} $declaration -> name
    lappend ports $name
  }
  if {![llength $ports]} { fail "no ports of $level in $::env(NETLIST)" }
  set wrapper [file rootname $::env(REPORT)].wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${level}_view ([join $ports {, }]);"
  foreach declaration $declarations { puts $channel "  $declaration" }
  puts $channel "  $level u_view ([join [lmap name $ports { format ".%s(%s)" $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel

  # the port drivers' cells, and the view
  suppress_msg 1212
  set found [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib*]
  if {[llength $found] != 1} { fail "no INVBUF RVT $corner Liberty in $::env(LIB_DIR)" }
  read_liberty [lindex $found 0]
  read_liberty $::env(MODEL_LIB)
  read_verilog $wrapper
  if {![link_design ${level}_view]} { fail "the view of $level does not link" }
  progress "wrapped $::env(MODEL_LIB) in [llength $ports] ports"
}

# constrain both sides alike
# Ports are timed against the clock edge at the clock port, with no input or output
# delay and no uncertainty, so that a port's slack is the arc itself. The ports have
# the drivers and loads of the constraints, so that the view is read off its table
# points as it is in use. Both sides take the functional mode, in which the views
# were written.
set periods [dict create clk_core 941.176]
if {$level eq "mataram_d2d"} { dict set periods clk_fab 1250 }
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

# Both sides take the corner's derates as sign-off does, because the chip reads
# the view under the same derates.
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
with_output_to_variable messages { source $::env(AUTOMOTIVE_SDC) }
if {[regexp -line {^(Warning|Error).*} $messages problem]} { fail "derates: $problem" }
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set fabric_ports {}
if {$level eq "mataram_d2d"} {
  set fabric_ports [get_ports {ahb_h* ahb_irq rst_fab_n scan_in[35] scan_out[35]}]
}
set core_inputs {}
set core_outputs {}
foreach port [all_inputs -no_clocks] { if {$port ni $fabric_ports} { lappend core_inputs $port } }
foreach port [all_outputs] { if {$port ni $fabric_ports} { lappend core_outputs $port } }
set_input_delay 0 -clock clk_core $core_inputs
set_output_delay 0 -clock clk_core $core_outputs
if {[llength $fabric_ports]} {
  set_input_delay 0 -clock clk_fab [get_ports $fabric_ports -filter "direction == input"]
  set_output_delay 0 -clock clk_fab [get_ports $fabric_ports -filter "direction == output"]
}

# write each port's late and early slack
report_checks -path_delay max -digits 2 > [file rootname $::env(REPORT)].setup.rpt
report_checks -path_delay min -digits 2 > [file rootname $::env(REPORT)].hold.rpt
set channel [open $::env(REPORT) w]
puts $channel "port\tdirection\tmax\tmin"
set constrained 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set figures {}
  foreach kind {max min} {
    set slack [get_property $port slack_$kind]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend figures [format %.3f $slack]
      incr constrained
    } else {
      lappend figures unconstrained
    }
  }
  puts $channel [join [list [get_full_name $port] [get_property $port direction] {*}$figures] "\t"]
}
close $channel
if {$constrained == 0} { fail "no port slack found" }
progress "wrote $::env(REPORT), $constrained port slacks"
puts "model_accuracy: DONE $label"
