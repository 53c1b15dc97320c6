# Frame-error clear ECO of the top, release 1.1
# The top's locked limits and bumps hold unchanged. The design reads the
# patched RTL and testbench that make writes under build/eco/frame_clear.
include = ["signoff/enc_top.limits.toml", "signoff/enc_top.bumps.toml"]
design = "eco/frame_clear/enc_top.json"

[files]
synth = "build/eco/frame_clear/synth/1_synth.v"
def = "build/eco/frame_clear/layout/final.def"
gds = "build/eco/frame_clear/layout/final.gds"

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

# Release 1.0's routed top is the start. The ECO adds cells in free sites
# and routes their nets. It moves no release cell, and it removes only the
# gates of the old cones of the rejoined pins, which the netlist stage
# lists (removed_cells.txt). The new flops join the clock tree's leaves.
[frozen]
start = "build/enc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_clear*", "u_frame_clear.*", "u_clear_acknowledge_sync.*",
  "u_tap.clear_*", "_33900_", "_33928_", "_34126_", "_36931_", "_36943_",
  "_36954_", "_36955_", "_37776_", "_50758_", "_50759_", "_50760_",
  "_50761_", "_50762_", "_50763_", "_50764_", "_50765_", "_50766_",
  "_50767_", "_50768_", "_50769_", "_50770_", "_51144_", "_51145_",
  "_51146_", "_51147_", "_51149_", "_51151_", "_51152_", "_51153_",
  "_51154_", "_51155_", "_51156_", "_51157_", "_51158_", "_51159_",
  "_51160_", "_51161_", "_51162_", "_51163_", "_51164_", "_51165_",
  "_51166_", "_51167_", "_51177_", "_51178_", "_51179_", "_51180_",
  "_51181_", "_51183_", "_51184_", "_51185_"]
reason = "A functional ECO on the released top: new cells in free sites, the old cones of the rejoined pins removed, the new flops hung on existing clock leaves"

# The ECO's own targets, which the specification derives
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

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
