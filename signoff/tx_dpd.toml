# tx_dpd sign-off configuration
include = "signoff/tx_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/tx_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tx_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/tx_dpd/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tx_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tx_dpd_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"
