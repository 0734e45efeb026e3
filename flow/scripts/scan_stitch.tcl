# Scan chain stitch
# Inputs: env SCAN_CHAINS (8 in a partition, 4 at the top), SCAN_FIRST (first scan_in and scan_out bit: 0, or 32 at the top), SCAN_ASYNC_PORTS (default "rst_core_n rst_fab_n"), SCAN_CHAIN_FILE (default $RESULTS_DIR/scan_chains.txt).

set scan_block [ord::get_db_block]
set scan_chain_count $::env(SCAN_CHAINS)
set scan_first $::env(SCAN_FIRST)
set scan_async_ports [expr {[info exists ::env(SCAN_ASYNC_PORTS)] ? $::env(SCAN_ASYNC_PORTS) : "rst_core_n rst_fab_n"}]

# Follow a net back through buffers, inverters and clock gates to its driver.
# Returns an ITerm of a flop or macro, a BTerm, or NULL.
proc scan_driver {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[regexp {^(BUF|INV|HB[0-9])} $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {^ICG} $name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return $driver
    }
  }
  return NULL
}

# Follow a net forward through buffers and inverters to the flops that it loads.
proc scan_flop_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] && [llength $found] < 64} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^SDF} $name]} {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      } elseif {[regexp {^(BUF|INV|HB[0-9])} $name]} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend pending [$out getNet] } }
      }
    }
  }
  return $found
}

# group the scan flops by clock port
set scan_domains {}
set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set root [scan_driver [[$inst findITerm CLK] getNet]]
  if {$root eq "NULL" || [$root getTypeName] ne "dbBTerm"} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend scan_domains [$root getName] $inst
  dict set scan_flops $inst [$root getName]
}
if {![dict size $scan_domains]} { error "scan_stitch: no scan flops; run the scan swap first" }

# find synchronizer first stages and their second stages
# A first stage takes its data from a flop of another clock, or from a raw asynchronous
# port. The chain runs from it straight into its second stage and never ends on it, so
# that nothing but the second stage samples it.
set scan_second {}
set scan_lone_first {}
dict for {inst domain} $scan_flops {
  set source [scan_driver [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} continue
  if {[$source getTypeName] eq "dbBTerm"} {
    if {[$source getName] ni $scan_async_ports} continue
  } elseif {![dict exists $scan_flops [$source getInst]] || [dict get $scan_flops [$source getInst]] eq $domain} {
    continue
  }
  set followers {}
  foreach load [scan_flop_loads [[$inst findITerm QN] getNet]] {
    lassign $load follower pin
    if {$pin eq "D" && [dict get $scan_flops $follower] eq $domain} { lappend followers $follower }
  }
  if {[llength $followers] == 1} {
    dict set scan_second $inst [lindex $followers 0]
  } else {
    lappend scan_lone_first $inst
  }
}
set scan_seconds [dict values $scan_second]

# share the chains out between the clocks
# Every clock gets one chain, and the rest go by flop count. Clocks are taken in name
# order, so at the top clk_core gets the first chains and clk_fab the last.
set scan_names [lsort [dict keys $scan_domains]]
if {[llength $scan_names] > $scan_chain_count} { error "scan_stitch: [llength $scan_names] clocks for $scan_chain_count chains" }
set scan_total [dict size $scan_flops]
set scan_share {}
set scan_given 0
foreach name $scan_names {
  set count [expr {1 + int(double($scan_chain_count - [llength $scan_names]) * [llength [dict get $scan_domains $name]] / $scan_total)}]
  dict set scan_share $name $count
  incr scan_given $count
}
while {$scan_given < $scan_chain_count} {
  set busiest [lindex $scan_names 0]
  foreach name $scan_names {
    set load [expr {double([llength [dict get $scan_domains $name]]) / [dict get $scan_share $name]}]
    if {$load > double([llength [dict get $scan_domains $busiest]]) / [dict get $scan_share $busiest]} { set busiest $name }
  }
  dict incr scan_share $busiest
  incr scan_given
}

# order each clock's flops by place
# The flops are cut into vertical strips of equal count, one per chain, and each strip
# is walked in rows of 4 um from north to south, west to east and back.
set scan_row [expr {4 * [$scan_block getDbUnitsPerMicron]}]
set scan_chains {}
foreach name $scan_names {
  set units {}
  foreach inst [dict get $scan_domains $name] {
    if {$inst in $scan_seconds} continue
    set box [$inst getBBox]
    set unit [list $inst]
    if {[dict exists $scan_second $inst]} { lappend unit [dict get $scan_second $inst] }
    lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
  }
  set units [lsort -integer -index 0 $units]
  set strips [dict get $scan_share $name]
  set size [llength [dict get $scan_domains $name]]
  set taken 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set goal [expr {($strip + 1) * $size / $strips}]
    set members {}
    while {[llength $units] && ($taken < $goal || $strip == $strips - 1)} {
      set units [lassign $units unit]
      lappend members $unit
      incr taken [llength [lindex $unit 2]]
    }
    set rows {}
    foreach unit $members { dict lappend rows [expr {-([lindex $unit 1] / $scan_row)}] $unit }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set line [lsort -integer -index 0 [dict get $rows $row]]
      if {!$eastward} { set line [lreverse $line] }
      set eastward [expr {!$eastward}]
      foreach unit $line { lappend order {*}[lindex $unit 2] }
    }
    if {[llength $order] > 1 && [lindex $order end] in $scan_lone_first} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }
    lappend scan_chains [list $name $order]
  }
}

# wire each chain from scan_in through SI and QN to scan_out
# The SDFH flops have QN only, so the shifted data inverts at every flop: a chain of
# odd length delivers the complement of what entered it.
set scan_report {}
set chain_index $scan_first
foreach chain $scan_chains {
  lassign $chain domain order
  set port_in [$scan_block findBTerm "scan_in\[$chain_index\]"]
  set port [$scan_block findBTerm "scan_out\[$chain_index\]"]
  if {$port_in eq "NULL" || $port eq "NULL"} { error "scan_stitch: no port scan_in or scan_out bit $chain_index" }
  set link [$port_in getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $link
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $scan_block "scan_link_[$inst getId]"]
    }
    set link [$output getNet]
  }

  # move scan_out off its tie cell onto the last flop
  set old [$port getNet]
  $port disconnect
  $port connect $link
  if {$old ne "NULL" && $old ne $link && [llength [$old getBTerms]] == 0} {
    set loaded 0
    foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { set loaded 1 } }
    if {!$loaded} {
      foreach iterm [$old getITerms] {
        if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
      }
      odb::dbNet_destroy $old
    } elseif {[$scan_block findBTerm [string map {\\ {}} [$old getName]]] ne "NULL"} {
      # The tie still drives other constant loads. Its net must not keep a port's
      # name (the RTL may have tied several scan outputs to one net, named after the
      # first), or the netlist shows a second driver on that port.
      set tie_name "scan_tie_$chain_index"
      if {[$scan_block findNet $tie_name] ne "NULL"} { error "scan_stitch: net $tie_name exists" }
      $old rename $tie_name
    }
  }

  # trace the chain back from scan_out
  set steps 0
  set net [$port getNet]
  while {$steps <= [llength $order]} {
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} break
    set net [[[$driver getInst] findITerm SI] getNet]
    incr steps
  }
  if {$steps != [llength $order] || $port_in ni [$net getBTerms]} {
    error "scan_stitch: chain $chain_index traced $steps of [llength $order] flops back from scan_out"
  }
  puts "scan_stitch: chain $chain_index on $domain, [llength $order] flops"
  lappend scan_report "chain $chain_index $domain [llength $order] [lmap inst $order { $inst getName }]"
  incr chain_index
}
dict for {first second} $scan_second { lappend scan_report "synchronizer [$first getName] [$second getName]" }
puts "scan_stitch: [dict size $scan_second] synchronizer pairs kept adjacent, [llength $scan_lone_first] first stages without a single second stage"

# write the chain order for the shift simulation
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set scan_file $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set scan_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set scan_file ""
}
if {$scan_file ne ""} {
  set channel [open $scan_file w]
  puts $channel [join $scan_report "\n"]
  close $channel
  puts "scan_stitch: chain order in $scan_file"
}
