# Aardwolf-ADVB sign-off configuration: the implementation's part.
include = "signoff/aardwolf_advb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/aardwolf_advb.synth.v"
def = "build/flow/final/aardwolf_advb.def"
gds = "build/flow/final/aardwolf_advb.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/aardwolf_advb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aardwolf_advb.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aardwolf_advb.bist.sdc"]

[power]
mode = "func"
workload = "test=sustained"
# the window in which the link carries lines back to back, as the sustained run prints it
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# scan is stitched after global placement; the chains' ports are in the RTL, tied low there
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out to 0"
