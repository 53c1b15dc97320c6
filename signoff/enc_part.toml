# Partition sign-off
include = ["signoff/enc_part.limits.toml", "signoff/enc_part.feeds.toml"]
design = "designs/enc_part.json"

[files]
synth = "build/enc_part/1_synth.v"
def = "build/enc_part/final.def"
gds = "build/enc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enc_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enc_part/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/enc_part/bist.sdc"]

# Boundary budgets of the partition, as its SDC derives them: inputs come
# from top registers beside the pins, outputs feed top logic before a register.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.136]
output_ns = [0.0, 0.272]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps the flops for scan flops and stitches the chains, so the scan ports are joined after synthesis."

[power]
workload = "test=virus_workload"
# Take the activity of the steady state alone, from the third codeword's
# start to the last one's, which the workload prints. The whole run holds
# configuration and reset, which would dilute the virus load.
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# The feed points are where the top's M7 straps land on the partition's M6
# pins, at the strap pitch of the two grids, not the whole pins.
