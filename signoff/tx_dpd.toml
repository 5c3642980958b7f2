# tx_dpd sign-off configuration
include = "signoff/tx_dpd.limits.toml"
design = "design.json"

# The flow variant and the database to judge, for a check on an earlier stage (-D stage=4_cts)
[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/tx_dpd/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/tx_dpd/$variant/$stage.odb"
gds = "build/flow/results/asap7/tx_dpd/$variant/6_final.gds"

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by dpd_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_channel.request", "u_host_channel.acknowledge", "u_core_reset_sync.rst"]
reason = "the four-phase request and acknowledge, and the core reset seen by the fabric side, each through dpd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_host_channel.request_addr", "u_host_channel.request_write", "u_host_channel.request_strb",
        "u_host_channel.request_wdata", "u_host_channel.host_rdata", "u_host_channel.response_err"]
reason = "request fields are held while the request is high and response fields while the acknowledge is high"

# Inputs the host interface does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every beat is decoded on its own address, so the burst type and SEQ against NONSEQ change nothing, and the block has no protected registers"
