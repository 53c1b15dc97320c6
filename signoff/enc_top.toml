# Top-level sign-off
include = ["signoff/enc_top.limits.toml", "signoff/enc_top.bumps.toml"]
design = "designs/enc_top.json"

[files]
synth = "build/enc_top/1_synth.v"
def = "build/enc_top/final.def"
gds = "build/enc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enc_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/enc_top/bist.sdc"]

# Budgets that the specification leaves to the project. The host drives tms
# and tdi from the falling edge of tck and samples tdo on the rising edge.
# The chain ports keep 40% of the clk period in func and bist, and every
# port gives 40% of the shift period in shift. The clocks and rst_n have
# the drivers and loads of the other ports.
[[timing.port]]
name = "tms"
input_ns = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
input_ns = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.272]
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

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["status_east", "u_tap.bist_request", "u_tap.gap_stress"]
reason = "The status levels cross from clk to tck, and the BIST request and gap stress levels from tck to clk, each bit through its own two-flop synchronizer at the east edge. Each is a level that holds for many cycles of both clocks."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.clear_request", "u_frame_clear.acknowledge"]
reason = "The frame-error clear request crosses from tck to clk and its acknowledgement back, each a level of a four-phase handshake through its own two-flop synchronizer beside the BIST request's. Each level holds until the other side has seen it."

[[crossing]]
scheme = "qualified"
from = ["u_tap.clear_mask"]
gated_by = ["u_frame_clear.u_request_sync.q"]
reason = "The clear mask is held in the tck domain and loads only at an Update-DR with no clear pending, so it is stable from before the request rises until the handshake ends. The clk side takes it once, in the cycle after the synchronized request rises."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asynchronous and reaches only the reset synchronizers, which assert at once and release on the second clk edge."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP asynchronously, as IEEE 1149.1 provides, with no synchronizer. The specification has tms held at 1 while trst_n rises, so the controller stays in Test-Logic-Reset whichever tck edge comes first and no register loads on the release."

# Hardened partition
[[macro]]
name = "enc_part"
lef = "build/enc_part/enc_part.lef"
gds = "build/enc_part/final.gds"
lib = { SS = "build/enc_part/enc_part_ss.lib", TT = "build/enc_part/enc_part_tt.lib", FF = "build/enc_part/enc_part_ff.lib" }

# SRAMs inside the partition, as in the partition's configuration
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

# The bump feed points come from the top's power grid stage, which writes them
# for the layout it builds. The committed copy must equal the rebuilt one.
[[rebuilt]]
committed = "signoff/enc_top.bumps.toml"
built = "build/enc_top/bumps.toml"

# Scan inputs in the functional modes
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "bist"]
reason = "scan_in carries data only in mode shift, where it is timed against scan_clk. In func and bist scan_en is held at 0, so no flop and no partition loads from it, and its paths are false there."

# Release 1.2's targets, which the specification sets from the breakdown of
# release 1.1's virus power
[[goal]]
figure = "power_mw"
max = 564.0

[[goal]]
figure = "setup_slack_ns"
min = 0.01

[[goal]]
figure = "hold_slack_ns"
min = 0.005
