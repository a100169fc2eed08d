include = ["signoff/arboga_iwf.limits.toml", "signoff/arboga_iwf.power.toml"]
name = "arboga_iwf_grid"
design = "eco/metal_design.json"

[files]
synth = "build/arboga_iwf_metal/synth/synth.v"
def = "build/arboga_iwf_grid/layout/8_grid.def"
gds = "build/arboga_iwf_grid/layout/8_grid.gds"

# The M7 supply straps of the released 1.2 database move onto their free
# tracks with the V6 and V7 arrays on them. Cells, signal wiring and every
# other metal and via layer stay as released. A moved array's M6 and M8
# enclosures move with it inside the unchanged straps, and this check counts
# them as M6 and M8 changes, so M6 and M8 are held by the layer XOR of the
# merged masks (make grid-xor) instead.
[frozen]
start = "build/arboga_iwf_metal/layout/7_metal.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M9", "V1", "V2", "V3", "V4", "V5", "V8"]

# No cell is added, removed, moved or resized. The two rerouted nets are VDD
# and VSS, whose straps and cuts move; no signal net may be.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's fakeram model ORs its writes, so the project's corrected model stands in.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# The kit's fakeregfile model has the wrong ports, so the project's model follows the LEF's pins.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Register addresses are byte addresses of 32-bit words.
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port ignores the two byte-offset bits of reg_addr, as the interface specifies"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched after global placement, and the ECO links its own flops into them"

# Resets are asserted at any time and released through their domain's two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizer's flops are chain links and the reset is not used"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.request", "u_regs.acknowledge"]
reason = "the four-phase handshake levels, each into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.request_write", "u_mgmt.held_addr", "u_mgmt.request_wdata", "u_mgmt.g_staging[*].staged_word"]
reason = "held stable from before the request rises until the acknowledge is seen, and captured by the core under its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "held while the acknowledge is high, and loaded by the register port under its synchronized acknowledge"
