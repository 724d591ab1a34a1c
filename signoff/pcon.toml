# Kidwelly-PCON sign-off configuration
include = "signoff/pcon.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pcon/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pcon/base/6_final.odb"
gds = "build/flow/results/asap7/pcon/base/6_final.gds"

# functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/pcon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcon_shift.sdc"]

# rate buffer, sample store and infoframe store
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# scan is stitched in the layout; functional mode holds it off
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in_core", "scan_out_core", "scan_in_link", "scan_out_link"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# power workload: the full-load run, over its steady window
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
