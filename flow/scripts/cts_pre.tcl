# Clock tree preparation
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net before the tree is built. The tree
# builder would otherwise give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. The post-tree hook joins them to the register tree.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  # The post-tree hook hangs the pin on the free tree, which is only right for a pin
  # that the clock port drives straight.
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    error "cts_pre: [$inst getName] is not clocked straight from the clock port"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Aim the inner nets of the tree below the 40 ps clock limit as well, to leave room
# for the routed wires. The constraints are read again after the tree.
set_max_transition -clock_path 34 [all_clocks]

# Buffer the scan enable and test mode nets, and leave both ports free from here on.
# The constraints hold them constant in either mode, so the placement repair passed
# them by, and the later repairs would size their buffers down.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -verbose
detailed_placement
report_check_types -max_slew -max_capacitance -max_fanout
