# Setup repair at placement

# Repair setup before legalization, because up to here the long hops are buffered
# for slew alone and the crossings' budgets are missed by the buffer chains.
estimate_parasitics -placement
# Swap pins and resize, but rebuild no cone of logic. Rebuilt CRC trees left the
# sign-off's comparison of the layout with the synthesized netlist undecided on 64
# registers.
repair_timing -setup -skip_pin_swap -verbose
