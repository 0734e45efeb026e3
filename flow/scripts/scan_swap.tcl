# Scan flop swap
# Inputs: env SCAN_ENABLE_PORT (default scan_en).

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set scan_enable_net [[$scan_block findBTerm $scan_enable_port] getNet]

# find each plain flop's scan twin
# DFFHQN maps to SDFH and DFFLQN to SDFL, drive and Vt kept. Both twins have QN only,
# as the plain flops do, so the stored value and its polarity do not change.
set scan_swaps {}
set scan_orphans {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    if {[regexp {^DFF} $master_name]} { lappend scan_orphans "[$inst getName] ($master_name)" }
    continue
  }
  set twin [$scan_db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend scan_orphans "[$inst getName] ($master_name)"
    continue
  }
  lappend scan_swaps $inst $twin
}
if {[llength $scan_orphans]} {
  error "scan_swap: [llength $scan_orphans] flops have no scan twin: [lrange $scan_orphans 0 9]"
}

# replace each flop by its twin under the same name
# The masters differ in pins, so the instance is made anew with the same name, place and nets.
foreach {inst twin} $scan_swaps {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $scan_block $twin $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable_net
}
puts "scan_swap: [expr {[llength $scan_swaps] / 2}] flops swapped for scan flops, scan enable on $scan_enable_port"
