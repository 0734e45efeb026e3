# Partition pin and transition ECO
# An input whose port buffer feeds a partition pin with a narrow window can miss
# hold at FF after routing, while the top's hold repair took its buffer back to
# keep 10 ps of setup. It can also miss setup at SS, when the partition's clock pin
# comes out of the tree a few ps early against the mean arrival that the port
# budget starts from. Both are mended by swapping cells to another Vt of the same
# footprint, so the routing stays as it is.
#
# The slew pass runs on the detailed route before the fill: it sizes up the driver of
# each net whose routed wire takes a pin over the 70 ps data transition limit at SS,
# legalizes and routes the touched nets again. The detailed router detours short nets
# in the north corridor beside the center column, which the repairs on the global
# route did not see.
#
# Each pass reads one corner, because with both loaded the partition views' hold
# at FF read up to 2 ps away from a session of FF alone, as sign-off times it. The
# clock pass delays the clock of a partition whose input misses setup at SS by
# stepping the buffers of its own clock branch to slower Vts, the hold pass steps
# the failing port buffers to slower Vts and lists the swaps, the setup pass steps
# back any port buffer swap that leaves the slow corner under the margin, and the
# check pass reports what still misses hold.
set platform $::env(PLATFORM_DIR)
set pass $::env(ECO_PASS)
set corner [dict get {slew SS clock SS hold FF setup SS check FF} $pass]
set hold_target 2.0
set setup_margin 10.0
set clock_setup_target 6.0
set clock_swaps_max 4
set vts {SL L R}

# read the corner's cells, the SRAM and the partition view
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]]
  }
}
read_liberty [file join $platform lib NLDM fakeram7_256x32.lib]
read_liberty [file join $::env(PARTITION_DIR) d2d_module_$corner.lib]
read_db $::env(ECO_ODB)

# extract the routed wires as the final stage does
set tech [ord::get_db_tech]
set rc [open [file join $platform setRC.tcl]]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef top_route_eco.spef
read_spef top_route_eco.spef

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc port_slack {port delay} {
  set paths [find_timing_paths -from $port -path_delay $delay]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc port_buffer {port} {
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] != 1} {
    return ""
  }
  set buffer [get_cells -of_objects $loads]
  if {![regexp {^BUF\S+_ASAP7_75t_(SL|L|R)$} [get_property $buffer ref_name]]} {
    return ""
  }
  return $buffer
}

proc set_vt {buffer vt} {
  regsub {_(SL|L|R)$} [get_property $buffer ref_name] "_$vt" master
  replace_cell $buffer $master
}

# the partition that a port's buffer feeds, or an empty string
proc port_partition {port} {
  set buffer [port_buffer $port]
  if {$buffer eq ""} {
    return ""
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] \
    -filter "direction == input"]
  if {[llength $loads] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $loads]
  if {[get_property $cell ref_name] ne "d2d_module"} {
    return ""
  }
  return $cell
}

# The buffers that clock only this partition pin, from the pin up: each drives a
# net with one load, the pin or the buffer below it.
proc clock_branch {pin} {
  set branch {}
  set net [get_nets -of_objects $pin]
  while {[llength $branch] < $::clock_swaps_max} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $loads] != 1 || [llength $drivers] != 1} {
      break
    }
    set driver [get_cells -of_objects $drivers]
    if {![regexp {^BUF\S+_ASAP7_75t_(SL|L)$} [get_property $driver ref_name]]} {
      break
    }
    lappend branch $driver
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  }
  return $branch
}

# the next stronger inverter or buffer of the fast Vt, or the fast Vt of the same cell
set drive_steps {
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f
}
proc stronger {master} {
  if {![regexp {^(\S+)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  set at [lsearch $::drive_steps $base]
  if {$at >= 0 && $at + 2 < [llength $::drive_steps]
      && [string index $base 0] eq [string index [lindex $::drive_steps [expr {$at + 2}]] 0]} {
    return "[lindex $::drive_steps [expr {$at + 2}]]_ASAP7_75t_SL"
  }
  if {$vt ne "SL"} {
    return "${base}_ASAP7_75t_SL"
  }
  return ""
}

# the pins over the data transition limit
proc slew_violators {} {
  set pins {}
  with_output_to_variable report { report_check_types -max_slew -violators }
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

if {$pass eq "slew"} {
  # Size up the driver of each net whose routed wire takes a pin over the limit,
  # then legalize and route the touched nets again, before the fill.
  set drivers {}
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "top_route_eco: slew at $pin, no single driver"
      continue
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {[regexp {clock|clkbuf} $cell]} {
      puts "top_route_eco: slew at $pin on a clock net, left to the tree"
      continue
    }
    lappend drivers $cell
    puts "top_route_eco: slew at SS over the limit at $pin, driven by [get_full_name $driver]"
  }
  set drivers [lsort -unique $drivers]
  if {[llength $drivers]} {
    global_route -start_incremental
    foreach name $drivers {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set new [stronger $master]
      if {$new eq ""} {
        puts "top_route_eco: $name $master has no stronger cell here"
        continue
      }
      replace_cell $cell $new
      puts "top_route_eco: $name $master -> $new"
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7
  }
  puts "top_route_eco: [llength $drivers] drivers sized up for transition at SS"
} elseif {$pass eq "clock"} {
  # delay the clock of each partition whose input misses setup, one buffer at a time
  set delayed {}
  foreach port [get_ports -filter "direction == input"] {
    set setup [port_slack $port max]
    if {$setup >= $clock_setup_target} {
      continue
    }
    set partition [port_partition $port]
    if {$partition eq "" || [lsearch $delayed [get_full_name $partition]] >= 0} {
      continue
    }
    lappend delayed [get_full_name $partition]
    set pin [get_pins [get_full_name $partition]/clk_core]
    foreach buffer [clock_branch $pin] {
      regexp {_(SL|L)$} [get_property $buffer ref_name] -> vt
      set_vt $buffer R
      set new_setup [port_slack $port max]
      puts "top_route_eco: clock of [get_full_name $partition], [get_full_name $buffer] $vt -> R,\
        [get_full_name $port] setup at SS [format %.1f $setup] -> [format %.1f $new_setup] ps"
      set setup $new_setup
      if {$setup >= $clock_setup_target} {
        break
      }
    }
    if {$setup < $clock_setup_target} {
      puts "top_route_eco: [get_full_name $port] still misses the clock pass target at SS, [format %.1f $setup] ps"
    }
  }
  puts "top_route_eco: [llength $delayed] partition clocks delayed, worst setup at SS\
    [format %.1f [sta::worst_slack -max]] ps"
} elseif {$pass eq "hold"} {
  # step each failing port buffer to a slower Vt
  set swaps {}
  foreach port [get_ports -filter "direction == input"] {
    set hold [port_slack $port min]
    set buffer [port_buffer $port]
    if {$hold >= $hold_target || $buffer eq ""} {
      continue
    }
    regexp {_(SL|L|R)$} [get_property $buffer ref_name] -> first
    set vt $first
    foreach slower [lrange $vts [expr {[lsearch $vts $vt] + 1}] end] {
      set_vt $buffer $slower
      set new_hold [port_slack $port min]
      puts "top_route_eco: [get_full_name $port] [get_full_name $buffer] $vt -> $slower, hold at FF [format %.1f $hold] -> [format %.1f $new_hold] ps"
      set vt $slower
      set hold $new_hold
      if {$hold >= $hold_target} {
        break
      }
    }
    if {$vt ne $first} {
      lappend swaps [list [get_full_name $port] $first]
    }
  }
  set list [open $::env(ECO_LIST) w]
  puts $list [join $swaps "\n"]
  close $list
  puts "top_route_eco: [llength $swaps] port buffers swapped"
} elseif {$pass eq "setup"} {
  # step back the swaps that leave too little setup
  set list [open $::env(ECO_LIST)]
  foreach line [split [string trim [read $list]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name first
    set port [get_ports $name]
    set buffer [port_buffer $port]
    regexp {_(SL|L|R)$} [get_property $buffer ref_name] -> vt
    set setup [port_slack $port max]
    while {$setup < $setup_margin && $vt ne $first} {
      set vt [lindex $vts [expr {[lsearch $vts $vt] - 1}]]
      set_vt $buffer $vt
      set setup [port_slack $port max]
      puts "top_route_eco: $name stepped back to $vt, setup at SS [format %.1f $setup] ps"
    }
    puts "top_route_eco: $name [get_full_name $buffer] at $vt, setup at SS [format %.1f $setup] ps"
  }
  close $list
} else {
  # report the inputs that still miss hold
  set misses 0
  foreach port [get_ports -filter "direction == input"] {
    set hold [port_slack $port min]
    if {$hold < 0} {
      puts "top_route_eco: [get_full_name $port] still misses hold at FF by [format %.1f [expr {-$hold}]] ps"
      incr misses
    }
  }
  puts "top_route_eco: $misses inputs miss hold at FF, worst hold at FF [format %.1f [sta::worst_slack -min]] ps"
}

if {$pass ne "check"} {
  write_db $::env(ECO_ODB)
}
