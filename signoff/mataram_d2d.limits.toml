# Mataram-D2D top level: limits from the specification
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the top's own estimate of 16,000 cells
cells = 32000

[timing]
max_slew_ns = 0.070

# core clock in functional mode: 1.0625 GHz, setup uncertainty 3%, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.02824]

# fabric clock in functional mode: 800 MHz, asynchronous to the core clock
[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PHY lanes and sideband
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# fabric flit slices
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# AHB-Lite slave and its interrupt, on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
# clock nets: 40 ps maximum transition
clock_slew_ps = 40
# the 3% static IR budget is shared: 2% at the top, 1% inside a partition
ir_drop_pct = 2.0

# the retry SRAMs (3 mW each) are counted in each partition's own run
[power.macro_mw]
fakeram7_256x32 = 1.5

# sustained throughput: 16 flits in every 17 core cycles in each direction,
# printed by the testbench's workload run over a window of 1,700 cycles
[[goal]]
figure = "bench_tx_flits_per_1700"
min = 1600

[[goal]]
figure = "bench_rx_flits_per_1700"
min = 1600

# latency without contention, in core cycles, measured by the testbench
[[goal]]
figure = "bench_rx_latency_cycles"
max = 6

[[goal]]
figure = "bench_tx_latency_cycles"
max = 6

[[goal]]
figure = "bench_replay_latency_cycles"
max = 4

# outline fixed at RTL freeze: 855.36 x 150.66 um, about 5.7:1
[[goal]]
figure = "die_area_um2"
max = 128869
