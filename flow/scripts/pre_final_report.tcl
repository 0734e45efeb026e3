# Resistance of the power-only layers

# The platform gives M8 and M9 no resistance, which stops the supply analysis of the
# final report. The values are those of the kit's extraction rules. No signal runs on
# these layers, so the capacitance is M7's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
