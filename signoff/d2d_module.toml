include = "signoff/d2d_module.limits.toml"
design = "designs/d2d_module.json"
# The timing audit of each mode at SS takes 45 to 60 minutes on one core, close to
# the one-hour time-out, and it ran out on a loaded machine.
patience = 3

[files]
synth = "build/syn/d2d_module/synth.v"
def = "build/flow/d2d_module/6_final.def"
gds = "build/flow/d2d_module/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_module.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_module.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# every port interface: a BUFx4 driver and 4 fF, as the constraints state
[[timing.port]]
name = "*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
optional = true

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# the position strap is tied to a constant at the top
[[crossing]]
scheme = "static"
from = ["mod_pos"]
reason = "position strap tied to a constant at the top, so it never changes while the clock runs"
