# Hold buffers, supply pins and track grids of the routed top

set started [clock seconds]

proc progress {text} {
  puts "top_database: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

proc fail {text} {
  puts "top_database: FAIL, $text"
  exit 1
}

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
  fail "missing ODB [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne "mataram_d2d"} { fail "$::env(ODB) holds [$block getName], not mataram_d2d" }
set report [open $::env(REPORT) w]
progress "read $::env(ODB)"

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc port_group {bterm} {
  regsub {\[\d+\]$} [$bterm getName] {} name
  return $name
}

# Walk back through buffers to the input port that feeds a net, if any.
proc source_port {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [port_group $bterm] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver]} { return "" }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# Walk forward through single buffers to the output port that a net feeds, if any.
proc sink_port {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [port_group $bterm] }
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} { return "" }
    set next ""
    foreach iterm [[lindex $loads 0] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# count the hold buffers by the port net that each is on
# The router's hold repair names its buffers hold<N>.
set groups {}
set masters {}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  incr total
  dict incr masters [[$inst getMaster] getName]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$input eq "" || $output eq ""} { fail "hold buffer [$inst getName] is not connected" }
  set port [source_port $input]
  if {$port eq ""} { set port [sink_port $output] }
  dict incr groups [expr {$port eq "" ? "-" : $port}]
}
if {$total == 0} { fail "no hold buffer (hold<N>) in $::env(ODB)" }
puts $report "hold_total $total"
dict for {master count} $masters { puts $report "hold_master $master $count" }
foreach group [lsort [dict keys $groups]] { puts $report "hold_port $group [dict get $groups $group]" }
progress "$total hold buffers, [expr {$total - ([dict exists $groups -] ? [dict get $groups -] : 0)}] on port nets"

# list the supply pins by layer
set supplies 0
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  incr supplies
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict incr layers [[$box getTechLayer] getName] }
  }
  dict for {layer count} $layers { puts $report "supply [$bterm getName] $type $layer $count" }
}
if {$supplies == 0} { fail "no supply pin in $::env(ODB)" }

# count the signal pins by layer and edge
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [expr {[$box yMin] <= [[$block getDieArea] yMin] ? "south" : [$box yMax] >= [[$block getDieArea] yMax] ? "north" : "inside"}]
      dict incr signals "[[$box getTechLayer] getName] $edge"
    }
  }
}
dict for {key count} $signals { puts $report "signal_pins $key $count" }

# check each track grid against a mirrored copy of itself
# A mirror about the vertical axis maps x to W - x, so the vertical tracks of a
# mirrored block stay on the grid only where the grid is symmetric about the middle.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
puts $report [format "die %.3f %.3f" [expr {double($width) / $units}] [expr {double($height) / $units}]]
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  foreach {axis extent coordinates} [list x $width [$grid getGridX] y $height [$grid getGridY]] {
    if {![llength $coordinates]} continue
    set present {}
    foreach value $coordinates { dict set present $value 1 }
    set symmetric 1
    foreach value $coordinates {
      if {![dict exists $present [expr {$extent - $value}]]} { set symmetric 0; break }
    }
    set pitch [expr {[llength $coordinates] > 1 ? [lindex $coordinates 1] - [lindex $coordinates 0] : 0}]
    set shift [expr {$symmetric || !$pitch ? 0 : ($extent - 2 * [lindex $coordinates 0]) % $pitch}]
    puts $report [format "tracks %s %s %s %d %.3f %s %.3f" $layer [[$grid getTechLayer] getDirection] $axis [llength $coordinates] \
      [expr {double($pitch) / $units}] [expr {$symmetric ? "symmetric" : "offset"}] [expr {double($shift) / $units}]]
  }
}
close $report
puts "top_database: PASS, figures in $::env(REPORT)"
