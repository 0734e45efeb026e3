# Workload power of one routed level

set level $::env(LEVEL)
set corner $::env(CORNER)
set label "$level $corner"
set started [clock seconds]

proc progress {text} {
  puts "workload_power: $::label: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

proc verdict {passed text} {
  puts "workload_power: [expr {$passed ? "PASS" : "FAIL"}] $::label, $text"
  exit [expr {$passed ? 0 : 1}]
}

# check the inputs
if {$corner ni {SS TT}} { verdict 0 "corner must be SS or TT" }
foreach name {ODB SPEF ACTIVITY SDC LIB_DIR VIEWS REPORT} {
  if {![info exists ::env($name)]} { verdict 0 "$name is not set" }
}
foreach name {ODB SPEF ACTIVITY SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} { verdict 0 "missing $name $::env($name)" }
}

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

# read the corner's cells of every Vt and note their supply
suppress_message STA 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set voltages {}
foreach vt {RVT LVT SLVT} {
  dict for {family release} $releases {
    set found [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} { verdict 0 "no $family $vt $corner Liberty in $::env(LIB_DIR)" }
    set path [lindex $found 0]
    set stream [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $stream }
    set header [read $stream 20000]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]} { verdict 0 "no nom_voltage in $path" }
    dict set voltages $voltage 1
    read_liberty $path
  }
}
if {[dict size $voltages] != 1} { verdict 0 "the $corner cells disagree on the supply: [dict keys $voltages]" }
set voltage [lindex [dict keys $voltages] 0]

# read the SRAMs and the partition view
# The SRAMs have a typical Liberty only, which is read at every corner, so their power
# at SS is the typical figure.
foreach name $blocks {
  set view [expr {[string match fakeram* $name] ? "$::env(LIB_DIR)/$name.lib" : "$::env(VIEWS)/${name}_$corner.lib"}]
  if {![file isfile $view]} { verdict 0 "no $corner view of $name ($view)" }
  read_liberty $view
}
progress "read the $corner Liberty of $::env(LIB_DIR), supply $voltage V"

read_spef $::env(SPEF)
read_sdc $::env(SDC)
progress "read $::env(SPEF) and $::env(SDC)"

# read the workload's activity records
# Each record gives a pin or port with its transitions per second and its share of
# time at one. The lines after the last record apply them and are not read.
set records [dict create]
set stream [open $::env(ACTIVITY)]
set number 0
set trailer 0
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    if {$trailer} { verdict 0 "record at line $number of $::env(ACTIVITY) after its trailer" }
    if {![string is double -strict $density] || ![string is double -strict $duty] || $duty < 0 || $duty > 1} {
      verdict 0 "line $number of $::env(ACTIVITY) not understood"
    }
    dict set records [string map {\\ {}} $name] [list $density $duty]
  } elseif {$number == 1} {
    verdict 0 "line 1 of $::env(ACTIVITY) is no activity record"
  } else {
    incr trailer
  }
}
close $stream
if {$trailer > 12} { verdict 0 "$trailer lines of $::env(ACTIVITY) not understood" }
progress "read [dict size $records] activity records of $::env(ACTIVITY)"

# set the activity on every input port and cell pin
# The records count transitions per second, and the command takes them per
# library time unit (ps).
set scale 1e-12
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "input"} continue
  set name [string map {\\ {}} [get_full_name $port]]
  if {![dict exists $records $name]} continue
  lassign [dict get $records $name] density duty
  set_power_activity -input_ports $port -density [expr {$density * $scale}] -duty $duty
}
set pins 0
set annotated 0
set partitions {}
set srams [dict create]
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  if {$cell in $blocks} {
    if {[string match fakeram* $cell]} { dict incr srams $cell } else { lappend partitions $instance }
  }
  set prefix [string map {\\ {} / .} [get_full_name $instance]]
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    set port [get_property $pin lib_pin_name]
    incr pins
    if {![dict exists $records $prefix.$port]} continue
    lassign [dict get $records $prefix.$port] density duty
    set_power_activity -pins $pin -density [expr {$density * $scale}] -duty $duty
    incr annotated
  }
}
if {$pins == 0} { verdict 0 "no connected cell pins" }
set share [expr {100.0 * $annotated / $pins}]
progress [format "set the activity of %d of %d connected pins (%.2f%%)" $annotated $pins $share]
if {$share < 99.0} { verdict 0 [format "only %.2f%% of the pins have a recorded activity (at least 99%%)" $share] }

# check the units on the clock pin
set clock_port [get_ports -quiet clk_core]
if {$clock_port eq "" || ![dict exists $records clk_core]} { verdict 0 "no activity record of clk_core" }
set recorded [lindex [dict get $records clk_core] 0]
set frequency [expr {1e12 / [get_property [get_clocks clk_core] period]}]
if {abs($recorded / (2.0 * $frequency) - 1.0) > 0.02} {
  verdict 0 [format "clk_core toggles %.4g times a second, not twice its %.4g Hz" $recorded $frequency]
}

# report the power
# A partition's view has no power tables, so its rows hold only the switching of the
# top's wires that its outputs drive. These are counted with the top, because the
# partition's own figure loads each output with the constraints' 4 fF only.
with_output_to_variable total_text { report_power -digits 6 }
set groups [dict create]
foreach line [split $total_text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
         internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Macro Total} {
  if {![dict exists $groups $group]} { verdict 0 "no $group row in the power report" }
}
set partition_watts 0.0
if {$partitions ne ""} {
  with_output_to_variable instance_text { report_power -instances $partitions -digits 6 }
  set rows 0
  foreach line [split $instance_text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(u_mod\S+)\s*$} $line -> internal switching leakage total name]} {
      set partition_watts [expr {$partition_watts + $total}]
      incr rows
    }
  }
  if {$rows != [llength $partitions]} { verdict 0 "the power report lists $rows of [llength $partitions] partitions" }
}

# write the figures in mW
lassign [dict get $groups Total] internal switching leakage total
set stream [open $::env(REPORT) w]
puts $stream "level $level"
puts $stream "corner $corner"
puts $stream "voltage $voltage"
puts $stream "annotated $annotated $pins"
foreach {name watts} [list internal_mw $internal switching_mw $switching leakage_mw $leakage \
                           sram_liberty_mw [expr {[lindex [dict get $groups Macro] 3] - $partition_watts}] \
                           partition_outputs_mw $partition_watts total_mw $total] {
  puts $stream [format "%s %.4f" $name [expr {1e3 * $watts}]]
}
dict for {cell count} $srams { puts $stream "sram_count $cell $count" }
close $stream
verdict 1 [format "%.3f mW, leakage %.3f mW, at %s V, before the SRAM estimates" \
  [expr {1e3 * $total}] [expr {1e3 * $leakage}] $voltage]
