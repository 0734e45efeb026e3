# Top global route settings
set block [ord::get_db_block]

# collect the trunks
# A trunk is every net of a clock whose loads are all tree buffers and inverters,
# and every net that reaches a partition's clock pin. The fabric clock's trunk is
# short, so the few microns that it would route below M6 cost it the 95% share.
set trunk {}
set pending [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_fab] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set outputs {}
  set sinks 0
  set partitions 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend outputs [[$inst findITerm Y] getNet]
    } elseif {$master eq "d2d_module"} {
      incr partitions
    } else {
      incr sinks
    }
  }
  if {$sinks == 0 || $partitions > 0} { lappend trunk [$net getName] }
  foreach output $outputs {
    if {$output ne "NULL"} { lappend pending $output }
  }
}

# Hold the trunks to M6 and M7, where the corridor's east-west and the drops' north-south
# tracks are. The last hop into a partition pin on M5 leaves the range.
source [file join $::env(FLOW_ROOT) tools hooks net_layers.tcl]
hold_net_layers $trunk M6 M7
puts "top_route_pre_global: [llength $trunk] clock trunk nets held to M6-M7"

# Leave the signal layers underated. The top uses about a tenth of its tracks, and
# every derate tried left single gcell edges a track over where the center column's
# logic and hold buffers are densest: a quarter on M6 above the partitions' north
# edges, 5% on M3 beside a supply via stack (4 tracks, one rounded away) and on M2,
# M4 and M6 around (460, 135) um, where every such edge still had free tracks.
set_global_routing_layer_adjustment M2-M7 0.0

# Aim the repairs after global route 20% under the 70 ps data transition limit. The
# detailed router detours short nets in the north corridor beside the center column,
# where its logic is densest, and there nets of the trainer routed at three to six
# times their placed length and reached 86 ps at SS where the global route's wires
# had read under 70. The route ECO mends those that still go over.
set_max_transition 56 [current_design]
