include = "signoff/mataram_d2d.limits.toml"
design = "designs/mataram_d2d.json"
# The timing audit of each mode at SS takes 45 to 60 minutes on one core, close to
# the one-hour time-out, and it ran out on a loaded machine.
patience = 3

[files]
synth = "build/syn/mataram_d2d/synth.v"
def = "build/flow/mataram_d2d/6_final.def"
gds = "build/flow/mataram_d2d/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mataram_d2d.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mataram_d2d.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "d2d_module"
lef = "build/flow/d2d_module/d2d_module.lef"
gds = "build/flow/d2d_module/6_final.gds"
lib = { slow = "build/flow/d2d_module/d2d_module_SS.lib", typical = "build/flow/d2d_module/d2d_module_TT.lib", fast = "build/flow/d2d_module/d2d_module_FF.lib" }
# The partition's whole run gives each copy its power in the top's IR-drop analysis,
# so the top's grid carries the partitions' current as well as its own.
report = "build/signoff/d2d_module/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# drivers and loads of every port interface, as the constraints state
[[timing.port]]
name = "*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clock-domain crossings of the register bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.ack_toggle", "u_cdc_bridge.core_half_rst", "u_cdc_bridge.fab_half_rst", "u_cdc_bridge.req_toggle", "u_csr.irq"]
reason = "request and acknowledge toggles, the halves' resets and the interrupt, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_link_ctrl.u_rst_sync.meta"]
reason = "raw core reset into its synchronizer at the top"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_cdc_bridge.u_fab_rst_sync.meta"]
reason = "raw fabric reset into its synchronizer in the bridge"

[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
to = ["u_ahb_slave.state", "u_ahb_slave.ahb_hreadyout", "u_ahb_slave.ahb_hresp", "u_ahb_slave.ahb_hrdata"]
reason = "the fabric reset is the AHB-Lite HRESETn, released synchronously to clk_fab, and resets the slave directly so that the slave leaves reset with its master. An assertion abandons the transfer in flight, because the master is reset with the slave"

[[crossing]]
scheme = "reset"
from = ["u_cdc_bridge.u_fab_rst_sync.q"]
reason = "synchronized fabric reset, which puts the bridge's core half in reset through a synchronizer of the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.write_hold", "u_cdc_bridge.wdata_hold", "u_cdc_bridge.addr_hold"]
reason = "request held stable from before its toggle until the acknowledge, and taken by the core half only on the synchronized request toggle. The core half leaves a reset only after the registers end any access begun before it, so a stale acknowledge never starts an access from fields that the fabric half is loading"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.rdata_hold"]
reason = "read data held stable from before the acknowledge toggle, and taken by the fabric half only on the synchronized acknowledge toggle"

# an input that the RTL leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS bit 0 tells SEQ from NONSEQ, which a slave without burst state treats alike, so only bit 1 is read"
