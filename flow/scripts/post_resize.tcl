# Setup repair at placement

# Repair setup before legalization, because up to here the long hops are buffered
# for slew alone and the crossings' budgets are missed by the buffer chains.
estimate_parasitics -placement
repair_timing -setup -verbose
