# Pin placement
set block [ord::get_db_block]
set die [$block getDieArea]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set pin_layer $::env(PIN_LAYER)
set track_step [ord::dbu_to_microns [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridPatternX 0] 2]]

# Spread pins evenly over a span of an edge. place_pin snaps each to its nearest
# track, so a pitch of two tracks or more keeps a free track between neighbours.
proc spread_pins {pins layer y x_min x_max track_step} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set pitch [expr {($x_max - $x_min) / $count}]
  if {$pitch < 2 * $track_step} {
    error [format "pins: %d pins need %.2f um, the span %.2f to %.2f is too short" \
      $count [expr {2 * $track_step * $count}] $x_min $x_max]
  }
  set index 0
  foreach pin $pins {
    set x [expr {$x_min + ($index + 0.5) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "pins: %4d on %s at y %.3f from x %.3f to %.3f, pitch %.3f um" \
    $count $layer $y $x_min $x_max $pitch]
}

# Split a span among groups in proportion to their pin counts, with a gap between groups.
proc split_span {groups x_min x_max gap} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set usable [expr {$x_max - $x_min - $gap * ([llength $groups] - 1)}]
  set spans {}
  set x $x_min
  foreach group $groups {
    set width [expr {$usable * [llength $group] / double($total)}]
    lappend spans [list $x [expr {$x + $width}]]
    set x [expr {$x + $width + $gap}]
  }
  return $spans
}

# sort bus bits by index
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# find macros
set partitions {}
set macro_lx $die_ux
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[[$inst getMaster] getName] eq "d2d_module"} {
    lappend partitions $inst
  }
  set macro_lx [expr {min($macro_lx, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
}
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

if {[llength $partitions] == 0} {

  # collect partition lanes in PHY lane order
  set lanes [llength [get_ports phy_rx_valid*]]
  set bits [expr {[llength [get_ports phy_rx_data*]] / $lanes}]
  set rx_lanes {}
  set tx_lanes {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend rx_lanes "phy_rx_data\[[expr {$lane * $bits + $bit}]\]"
      lappend tx_lanes "phy_tx_data\[[expr {$lane * $bits + $bit}]\]"
    }
    lappend rx_lanes "phy_rx_valid\[$lane\]"
    lappend tx_lanes "phy_tx_valid\[$lane\]"
  }

  # collect fabric slices and top links
  set fab_rx [concat [port_bits fab_rx_data*] [port_bits fab_rx_valid]]
  set fab_tx [concat [port_bits fab_tx_data*] [port_bits fab_tx_valid] [port_bits fab_tx_ready]]
  set middle [concat [port_bits t2m_*] [port_bits clk_core] [port_bits rst_core_n] \
    [port_bits scan_en] [port_bits scan_mode] [port_bits scan_in*] [port_bits scan_out*] \
    [port_bits mod_pos*] [port_bits m2t_*]]

  # check that every port has a place
  set placed [concat $rx_lanes $tx_lanes $fab_rx $fab_tx $middle]
  foreach port [get_ports *] {
    if {[lsearch -exact $placed [get_full_name $port]] < 0} {
      error "pins: port [get_full_name $port] has no place in the pin plan"
    }
  }

  # Keep every pin west of the SRAM column and its halo.
  set span_lx [expr {$core_lx + 1.0}]
  set span_ux [expr {$macro_lx - $halo - 1.0}]

  # place PHY lanes on the south edge
  lassign [split_span [list $rx_lanes $tx_lanes] $span_lx $span_ux 2.0] rx_span tx_span
  spread_pins $rx_lanes $pin_layer $die_ly {*}$rx_span $track_step
  spread_pins $tx_lanes $pin_layer $die_ly {*}$tx_span $track_step

  # place fabric slices and top links on the north edge
  lassign [split_span [list $fab_rx $middle $fab_tx] $span_lx $span_ux 2.0] fab_rx_span middle_span fab_tx_span
  spread_pins $fab_rx $pin_layer $die_uy {*}$fab_rx_span $track_step
  spread_pins $middle $pin_layer $die_uy {*}$middle_span $track_step
  spread_pins $fab_tx $pin_layer $die_uy {*}$fab_tx_span $track_step

} else {

  # find the center column between the second and third partitions
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set column_lx [ord::dbu_to_microns [[[lindex $partitions 1] getBBox] xMax]]
  set column_ux [ord::dbu_to_microns [[[lindex $partitions 2] getBBox] xMin]]
  set mailbox_lx $column_ux
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      set mailbox_lx [expr {min($mailbox_lx, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
    }
  }

  # Put each lane and slice pin straight below or above its partition pin, and so each
  # scan input and output of a partition chain (chains 0 to 31), so that the chains'
  # nets cross the corridor instead of running along it to the center.
  set aligned 0
  set aligned_scan {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set scan_chain [expr {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> _ chain] && $chain < 32}]
    if {![string match phy_rx* $name] && ![string match phy_tx* $name] && ![string match fab_* $name] && !$scan_chain} {
      continue
    }
    if {$scan_chain} { lappend aligned_scan $name }
    set partition_pin {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "d2d_module"} {
        set partition_pin $iterm
      }
    }
    if {$partition_pin eq {}} {
      error "pins: $name reaches no partition pin"
    }
    set box [$partition_pin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set partition_box [[$partition_pin getInst] getBBox]
    if {[$box yMin] - [$partition_box yMin] < [$partition_box yMax] - [$box yMax]} {
      set y $die_ly
    } else {
      set y $die_uy
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    incr aligned
  }
  puts "pins: $aligned lane and slice pins aligned with their partition pins"

  # place the sideband in the center column, west of the mailboxes
  set sideband [port_bits phy_sb_*]
  spread_pins $sideband $pin_layer $die_ly [expr {$column_lx + 1.0}] [expr {$mailbox_lx - $halo - 1.0}] $track_step

  # place AHB-Lite, clocks, resets and the top's own scan chains at the north center
  set center [concat [port_bits ahb_*] [port_bits clk_fab] [port_bits rst_fab_n] [port_bits clk_core] \
    [port_bits rst_core_n] [port_bits scan_en] [port_bits scan_mode]]
  foreach name [concat [port_bits scan_in*] [port_bits scan_out*]] {
    if {[lsearch -exact $aligned_scan $name] < 0} { lappend center $name }
  }
  spread_pins $center $pin_layer $die_uy [expr {$column_lx + 1.0}] [expr {$column_ux - 1.0}] $track_step

  # check that every port is placed
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "pins: port [$bterm getName] has no place in the pin plan"
    }
  }
}
