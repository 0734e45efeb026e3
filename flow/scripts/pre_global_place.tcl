# Placement holds

# hold the partition links to the corridor layers
source [file join $::env(FLOW_SCRIPTS) corridor_layers.tcl]

# hold the crossing registers
source [file join $::env(FLOW_SCRIPTS) crossing_registers.tcl]
