# Corridor layers
set block [ord::get_db_block]

# Hold every net on a partition's t2m_ or m2t_ pin to M4 to M7, where the corridor's
# east-west tracks are, so that the router keeps to the layers of the wire estimate.
# Buffers added later on these nets take the same range.
set corridor_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "d2d_module"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {([string match t2m_* $pin] || [string match m2t_* $pin]) && [$iterm getNet] ne "NULL"} {
      lappend corridor_nets [[$iterm getNet] getName]
    }
  }
}

# Hold the nets through the router's own hook, which tools/ provides for the
# router in use.
set corridor_nets [lsort -unique $corridor_nets]
source [file join $::env(FLOW_ROOT) tools hooks net_layers.tcl]
hold_net_layers $corridor_nets M4 M7
puts "corridor_layers: [llength $corridor_nets] nets held to M4-M7"
