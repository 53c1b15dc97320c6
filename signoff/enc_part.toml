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

# SRAMs: timing from the kit's views, power from the limits alone
# The limits' macro_mw is added to each SRAM's own Liberty power, which
# would count every SRAM twice against the requirements' 3 and 5 mW.
# scripts/sram_power_views.py writes copies of the kit's views with their
# power groups removed, the timing tables unchanged.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { SS = "build/sram_views/fakeram_256x64.lib", TT = "build/sram_views/fakeram_256x64.lib", FF = "build/sram_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
lib = { SS = "build/sram_views/fakeram7_64x256.lib", TT = "build/sram_views/fakeram7_64x256.lib", FF = "build/sram_views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib = { SS = "build/sram_views/fakeram7_128x64.lib", TT = "build/sram_views/fakeram7_128x64.lib", FF = "build/sram_views/fakeram7_128x64.lib" }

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

# The feed points come from the partition's flow, which writes them where
# the top's M7 straps land on its M6 pins. The committed copy must equal the
# rebuilt one.
[[rebuilt]]
committed = "signoff/enc_part.feeds.toml"
built = "build/enc_part/enc_part.feeds.toml"

# Release 1.2's targets, which the specification sets from the breakdown of
# release 1.1's virus power
[[goal]]
figure = "power_mw"
max = 57.5

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005
