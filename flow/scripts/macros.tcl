# Macro placement
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set site [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]

# Start every macro on a multiple of 2.16 um, the common multiple of the row height
# (0.27 um) and the M4 pitch (0.048 um), so that SRAM pins sit on M4 tracks.
set macro_grid 2.16

# find macros by master, in name order
set retry_srams {}
set partitions {}
set mailboxes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend retry_srams [$inst getName] }
    d2d_module { lappend partitions [$inst getName] }
    fakeram7_256x32 { lappend mailboxes [$inst getName] }
  }
}

# stack the retry SRAMs at the east core edge, centered, pins facing west
set stack 0.0
foreach name $retry_srams {
  set height [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]
  set stack [expr {ceil(($stack + $height) / $macro_grid) * $macro_grid}]
}
set y [expr {ceil((($core_ly + $core_uy - $stack) / 2) / $macro_grid) * $macro_grid}]
foreach name [lsort -dictionary $retry_srams] {
  set master [[$block findInst $name] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$core_lx + floor(($core_ux - $width - $core_lx) / $site) * $site}]
  if {$y + $height > $core_uy} {
    error "macros: $name does not fit in the core height"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  puts [format "macros: %s at (%.3f, %.3f) R0" $name $x $y]
  set y [expr {ceil(($y + $height) / $macro_grid) * $macro_grid}]
}

# Line the partitions along the south edge, above the port strip, u_mod0 and u_mod1
# west of the center column and u_mod2 and u_mod3 east of it. Channel and column
# widths are multiples of 0.432 um, so every copy keeps its pins on the top's M5
# tracks and its rows on sites. The strip is a multiple of 2.16 um for the same
# reason in y.
set x $die_lx
set index 0
foreach name [lsort -dictionary $partitions] {
  set partition_y [expr {$die_ly + $::env(PORT_STRIP)}]
  set inst [$block findInst $name]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $partition_y]
  puts [format "macros: %s at (%.3f, %.3f) R0" $name $x $partition_y]
  set x [expr {$x + $width + $::env(PARTITION_CHANNEL)}]
  incr index
  if {$index == 2} {
    set column_lx $x
    set x [expr {$x + $::env(CENTER_COLUMN) + $::env(PARTITION_CHANNEL)}]
  }
}

# stack the mailboxes at the east side of the center column, pins facing west
if {[llength $mailboxes] > 0} {
  set column_ux [expr {$column_lx + $::env(CENTER_COLUMN)}]
  set y [expr {ceil($core_ly / $macro_grid + 1) * $macro_grid}]
  foreach name [lsort -dictionary $mailboxes] {
    set master [[$block findInst $name] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set x [expr {$core_lx + floor(($column_ux - $width - $core_lx) / $site) * $site}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    puts [format "macros: %s at (%.3f, %.3f) R0" $name $x $y]
    set y [expr {ceil(($y + $height) / $macro_grid) * $macro_grid}]
  }
}

# fix macros so that the macro placer leaves them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}
