include = ["signoff/arboga_iwf.limits.toml", "signoff/arboga_iwf.power.toml"]
name = "arboga_iwf_slot"
design = "eco/metal_design.json"

# The 1.2 GHz part: the 1.2 function and netlist laid out afresh for the 1.2
# slot (make slot-gds, GRADE=slot in slot/grade.mk).
[files]
synth = "build/arboga_iwf_metal/synth/synth.v"
def = "build/arboga_iwf_slot/layout/6_final.def"
gds = "build/arboga_iwf_slot/layout/6_final.gds"

# A drop-in for the slot: the same outline, ports, pins and pin order as the
# frozen level's database. Everything inside is new.
[frozen]
start = "build/arboga_iwf/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
reason = "scan flops are swapped in after the floorplan, the chains are stitched after global placement"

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
