# Top abstract
read_db 6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Make the M8 straps supply pins beside the M9 ones, so that the chip can join the
# grid on either layer. The change stays in this session and is never saved.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [lindex [$net getBTerms] 0]
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8" || [$wire getWireShapeType] ne "STRIPE"} continue
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} { error "top_views_abstract: $name has no M8 strap" }
  puts "top_views_abstract: $name gets $straps M8 pins"
}

# Block every layer in use over the whole top, then keep the blockages of M1 to M7
# alone. M8 and M9 carry only the supply mesh, which the abstract gives as pins,
# so the chip may route over the top there.
set full [file join $::env(TOP_VIEWS) mataram_d2d.full.lef]
write_abstract_lef -bloat_occupied_layers $full
set blocked {M1 M2 M3 M4 M5 M6 M7}
set source [open $full]
set lines [split [read $source] "\n"]
close $source
set kept {}
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^  OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^  END\s*$} $line]} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$layer in $blocked} { lappend kept $line }
    continue
  } elseif {$section eq "obs"} {
    if {$layer in $blocked} { lappend kept $line }
    continue
  }
  lappend kept $line
}
set lef [file join $::env(TOP_VIEWS) mataram_d2d.lef]
set target [open $lef w]
puts -nonewline $target [join $kept "\n"]
close $target
file delete $full

# check the abstract
set pins {}
set obstructed {}
set pin ""
foreach line $kept {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin {}
  } elseif {[regexp {^  END (\S+)$} $line]} {
    set pin ""
  } elseif {[regexp {^  OBS} $line]} {
    set pin OBS
  } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$pin eq "OBS"} { lappend obstructed $layer } else { dict lappend pins $pin $layer }
  }
}
set signals 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![dict exists $pins $name] || ![llength [dict get $pins $name]]} { error "top_views_abstract: pin $name without a shape" }
  if {[$term getSigType] ni {POWER GROUND}} { incr signals }
}
if {[dict size $pins] != [llength [$block getBTerms]]} {
  error "top_views_abstract: [dict size $pins] pins written for [llength [$block getBTerms]] ports"
}
foreach name {VDD VSS} {
  set layers [lsort -unique [dict get $pins $name]]
  if {$layers ne {M8 M9}} { error "top_views_abstract: $name pins on $layers" }
}
if {$obstructed ne $blocked} { error "top_views_abstract: obstructions on $obstructed" }
puts "top_views_abstract: $lef, $signals signal pins, supply on M8 and M9, obstructions on [join $blocked {, }]"
