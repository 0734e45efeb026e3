# Mataram-D2D module partition: limits from the specification
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the partition estimate of 26,000 cells
cells = 52000

[timing]
max_slew_ns = 0.070

# core clock in functional mode: 1.0625 GHz, setup uncertainty 3%, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.02824]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
# clock nets: 40 ps maximum transition
clock_slew_ps = 40
# the 3% static IR budget is shared: 1% inside a partition, 2% at the top
ir_drop_pct = 1.0

[power.macro_mw]
fakeram7_64x256 = 3.0

# outline fixed at RTL freeze: 194.832 x 117.72 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 22936
