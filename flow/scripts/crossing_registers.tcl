# Crossing registers
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_uy [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Follow a net back through buffers and inverters to a register that drives it.
proc crossing_driver {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} { return $inst }
    if {![regexp {^(BUF|INV)} $master]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Follow a net forward through buffers and inverters to the registers whose D it reaches.
proc crossing_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] && [llength $found] <= 4} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![regexp {^(DFF|SDF)} $master]} {
        return {}
      }
    }
  }
  return [expr {[llength $found] <= 4 ? $found : {}}]
}

# collect each register's targets, pin by pin
set targets {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "d2d_module"} { lappend partitions $inst }
}

if {[llength $partitions] == 0} {

  # In the partition, each m2t_ output register and t2m_ input register sits below its
  # pin, so that the whole hop to the top is the top's.
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$bterm getBPins]] == 0} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[string match m2t_* $name]} {
      set registers [crossing_driver $net]
    } elseif {[string match t2m_* $name]} {
      set registers [crossing_loads $net]
    } else {
      continue
    }
    foreach inst $registers {
      if {$inst ne "NULL"} { dict lappend targets $inst $x }
    }
  }

} else {

  # At the top, each register that captures an m2t_ pin or launches a t2m_ pin sits
  # where the corridor enters the center column on that partition's side.
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set column_lx [ord::dbu_to_microns [[[lindex $partitions 1] getBBox] xMax]]
  set column_ux [ord::dbu_to_microns [[[lindex $partitions 2] getBBox] xMin]]
  foreach partition $partitions {
    set west [expr {[ord::dbu_to_microns [[$partition getBBox] xMax]] <= $column_lx}]
    set x [expr {$west ? $column_lx : $column_ux}]
    foreach iterm [$partition getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[string match m2t_* $name]} {
        set registers [crossing_loads $net]
      } elseif {[string match t2m_* $name]} {
        set registers [crossing_driver $net]
      } else {
        continue
      }
      foreach inst $registers {
        if {$inst ne "NULL"} { dict lappend targets $inst $x }
      }
    }
  }
}

# Place each register at the mean of its targets, in rows below the north core edge,
# and hold it there through global placement. At the top the registers of one side
# share a point, so they are spread over columns 1.6 um apart around it.
set rows [expr {[llength $partitions] ? 40 : 12}]
set counts {}
dict for {inst xs} $targets {
  dict incr counts [expr {round(10 * ([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
}
set taken {}
set placed 0
dict for {inst xs} $targets {
  set key [expr {round(10 * ([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
  dict incr taken $key
  set index [dict get $taken $key]
  set x [expr {$key / 10.0}]
  if {[llength $partitions]} {
    set columns [expr {ceil([dict get $counts $key] / double($rows))}]
    set x [expr {$x + (($index - 1) / $rows - ($columns - 1) / 2.0) * 1.6}]
  }
  set y [expr {$core_uy - $row_height * (1 + ($index - 1) % $rows)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr placed
}
puts "crossing_registers: $placed registers held at [dict size $counts] crossing points"
