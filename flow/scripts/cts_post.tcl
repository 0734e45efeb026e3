# Clock tree completion and timing repair
set block [ord::get_db_block]

# Follow a clock net back through buffers and inverters to the clock port. Returns the
# port's net and the count of inverters passed, or an empty list where a clock gate or
# any other cell comes first.
proc clock_root {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$net getName] $inversions] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# collect the leaf buffers of the free trees
# A leaf buffer drives register clock pins, reaches a clock port through buffers and
# an even count of inverters, and passes no clock gate.
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} continue
  set root [clock_root [[$inst findITerm A] getNet]]
  if {![llength $root] || [lindex $root 1] % 2 != 0} continue
  dict lappend leaves [lindex $root 0] $inst
}
if {![llength $leaves]} { error "cts_post: no free leaf buffer found on the clock tree" }

# Drive each SRAM clock pin from a buffer of its own beside the pin, fed by the net
# that feeds the nearest free leaf buffer of the same clock. The SRAM clock then
# arrives with the registers around it, and its 25 fF stay off the leaf nets.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name port_net
  if {![dict exists $leaves $port_net]} { error "cts_post: no free leaf buffer of $port_net for $name" }
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest NULL
  set best 0
  foreach leaf [dict get $leaves $port_net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 4.0]}] [expr {$pin_y - [ord::microns_to_dbu 0.5]}]
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s clock from %s, fed like leaf %s at %.1f um" $name [$buffer getName] \
    [$nearest getName] [ord::dbu_to_microns $best]]
  incr index
}
global_connect
detailed_placement

# Source the constraints again now that the tree stands, so that the port delays
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]

# Keep the test ports free, so that the repairs time the scan enable and test mode
# trees and keep them within the slew limit. The later stages read the constraints
# as written here.
unset_case_analysis [get_ports {scan_en scan_mode}]
# Where the test ports cross the whole level (the top), their paths into the scan
# flops' enables and the test-mode bypasses would lead the setup repair, which goes by
# the worst end, away from the functional paths. Both modes hold these ports
# constant, so sign-off never times them as data; only their trees' slew matters,
# which the design repair keeps.
if {[info exists ::env(STATIC_TEST_PORTS)] && $::env(STATIC_TEST_PORTS)} {
  set_false_path -from [get_ports {scan_en scan_mode}]
}
estimate_parasitics -placement

# Move a partition's clock pin later where the tree left it early. The tree meets
# each pin on the partition's own insertion delay, within its skew target, while the
# port budgets count from the mean arrival at the top's registers, and the partition's
# fab_tx_valid input leaves a window of a few ps between its setup at SS and its hold
# at FF. From one layout to the next the pins came out up to 15 ps early together,
# which that window cannot take. A buffer between the pin and its leaf net adds about
# 15 ps at SS, and the repair below pads the partition inputs' hold on the new clock.
set partition_setup_target 10.0
set partition_buffers_max 2
set delay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
proc partition_input_slack {name} {
  set paths [find_timing_paths -from [all_inputs -no_clocks] -to [get_pins $name/*] -path_delay max \
    -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "d2d_module"} continue
  set name [$inst getName]
  set pin [$inst findITerm clk_core]
  for {set count 0} {$count < $partition_buffers_max} {incr count} {
    set slack [partition_input_slack $name]
    if {$slack >= $partition_setup_target} break
    set pin_box [$pin getBBox]
    set buffer [odb::dbInst_create $block $delay_master partition_clock_buffer_$index]
    set net [odb::dbNet_create $block partition_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [ord::microns_to_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    puts [format "cts_post: %s clock delayed by %s, input setup at SS %.1f -> %.1f ps" $name [$buffer getName] \
      $slack [partition_input_slack $name]]
    incr index
  }
}
if {$index > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# report the tree
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_check_types -max_delay -min_delay -corner slow
report_check_types -min_delay -corner fast
report_tns

# repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report the repaired tree
puts "cts_post: after repair"
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_check_types -max_delay -min_delay -corner slow
report_check_types -min_delay -corner fast
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -corner slow
