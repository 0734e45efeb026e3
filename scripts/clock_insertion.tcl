# Clock insertion delay of the whole block

set corner $::env(CORNER)
set started [clock seconds]
set copies {u_mod0 u_mod1 u_mod2 u_mod3}

proc progress {text} {
  puts "clock_insertion: $::corner: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

proc fail {text} {
  puts "clock_insertion: FAIL $::corner, $text"
  exit 1
}

# check the inputs
if {$corner ni {SS FF}} { fail "corner must be SS or FF" }
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "missing $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]"
  }
}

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

# link the block flat and read the parasitics, the top's first
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design mataram_d2d]} { fail "mataram_d2d does not link" }
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  if {[llength [get_cells -quiet $copy]] != 1} { fail "no partition $copy in the linked netlist" }
  read_spef -path $copy $::env(PARTITION_SPEF)
}
progress "linked and read the parasitics"

# constrain the functional mode as sign-off does, on the routed clocks
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::clock_tree_built 1
if {[catch { with_output_to_variable messages { read_sdc $::env(SDC) } } problem]} { fail "constraints: $problem" }
if {[regexp -line {^(Warning|Error).*} $messages problem]} { fail "constraints: $problem" }
set_propagated_clock [all_clocks]
progress "read $::env(SDC)"

# measure each clock's arrival at its registers
# Times are from the clock edge at the block's pin, with the constraints' derates
# and their driver on the clock port. SRAMs and clock gates are no registers here.
set report [open $::env(REPORT) w]
foreach clock {clk_core clk_fab} {
  if {[llength [get_clocks -quiet $clock]] != 1} { fail "the constraints define no clock $clock" }
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_mod[0-3])/} $name] ? "partitions" : "top"}]
    foreach {side property} {late arrival_max_rise early arrival_min_rise} {
      set time [get_property $pin $property]
      if {![string is double -strict $time] || abs($time) > 1e6} { fail "$name has no $side $clock arrival" }
      dict lappend times $side,$level $time
      dict lappend times $side,block $time
    }
  }
  if {![dict exists $times late,block]} { fail "no register of $clock" }
  foreach side {late early} {
    foreach level {block top partitions} {
      if {![dict exists $times $side,$level]} continue
      set values [dict get $times $side,$level]
      set line [format "insertion %s %s %s %s %d %.1f %.1f %.1f" $corner $clock $side $level [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
      puts $report $line
      progress $line
    }
  }

  # the constraints' port timing reference, over the block flat
  set reference [at_mean_arrival $clock]
  set line [format "reference %s %s %.1f %s" $corner $clock [mean_clock_arrival $clock] \
    [get_full_name [lindex $reference end]]]
  puts $report $line
  progress $line
}
close $report
puts "clock_insertion: PASS $corner, figures in $::env(REPORT)"
