# Arboga-IWF

Arboga-IWF is the GTP-U to VXLAN interworking slice of a mobile-edge switch.
It sits inline on a 400GbE port group, terminates GTP-U G-PDUs addressed to
its local endpoints and sends the inner IPv4 or IPv6 packet on inside
Ethernet, IPv4, UDP and VXLAN, at one 64-byte beat a cycle. Every other frame
leaves unmodified with a disposition. The block is flat, in ASAP7, at 1.2 GHz
at the SS corner, with 20 SRAM macros.

![Routed layout: twelve map and profile macros in the north row, ingress pins west and egress pins east; the eight FIFO macros in the south band lie under the signal routing](doc/images/routed.png)

The picture is the routed design of commit 5e71bc1 (`make routed-image`,
before the fillers).

## Status

The RTL is frozen at commit 9916d56, with the outline it gives: core
277.02 x 184.68 um, die 279.18 x 186.84 um (52,162 um2), from 48% starting
utilization at 3:2 (derived in the [specification](doc/plan.rst), RTL
freeze).

The frozen design is **signed off**: `make signoff` on commit 5e71bc1,
rebuilt from synthesis in an empty build folder, gave SIGNOFF PASS (29
checks passed, 5 not applicable) and our own checks passed
([runs/007](runs/007-signoff.rst)). None of its checks is pending. The whole
`make signoff`, ECO and hand-off included, then ran in a clean clone of
commit f8e27b0 and rebuilt both databases to the same figures
([runs/009](runs/009-release.rst)). The figures below come from run 007
unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress beats per cycle | at least 1.0 | 1.000 | bench `test=workload`, run 007 |
| Egress beats per cycle | at least 1.0 | 1.000 | bench `test=workload`, run 007 |
| Packets per cycle | at least 0.5 | 0.500 | bench `test=workload`, run 007 |
| Start-of-packet latency | at most 16 cycles | 11 | bench `test=workload`, run 007 |
| Synthesized cells | about 37,000 planned, limit 75,000 (sign-off allows 112,500) | 36,635 at a 64-byte window | run 007; window chosen in [runs/001](runs/001-trial-synthesis.rst) |
| Die area | at most 52,162 um2 | 52,162 um2 (279.18 x 186.84 um) | run 007 |
| Setup, every mode and corner (estimate: SRAM views are typical-only) | met | +38.1 ps (func, SS) | run 007 |
| Hold, every mode and corner | met | +7.0 ps (func and shift, FF) | run 007 |
| Port registers from the mean clock arrival | 41.65 ps (sign-off), 30 ps (own report) | 12.8 ps | run 007 |
| SLVT share | at most 28% of cells | 6.6% | run 007, `make check-netlist` |
| Starting utilization | 48% | 48.0% | floorplan, run 007 |
| Line and branch coverage | at least 90% | 100% and 100% | run 007 |
| Mutants caught | 85% of all, 70% of control | 30 of 30, 19 of 20 | run 007 |
| Static IR drop | at most 2% per rail | 1.46% VDD, 1.35% VSS | run 007 |
| DRC | no class beyond a stock block's | pass (three draws of 107 of 532 windows) | run 007 |
| LVS, routing, equivalence, crossings, gate simulation | clean | clean | run 007 |
| Reserved M7 tracks | clear | clear | route stage and `scripts/check_floorplan.py`, run 007 |
| Scan | every chain shifts | 16 of 16 chains | `make scan-shift`, run 007 |

What these figures leave out: timing through the SRAMs rests on their
typical-only views, SRAM power on their Liberty figure plus the
specification's figure a macro, the rule deck runs on the windows that
sign-off samples, and mutant 108 survives (a repeated map access that the
ports cannot see).

The late change, the outer DSCP from the inner packet when a profile's spare
copy flag is set, is an ECO on that signed-off database
([runs/008](runs/008-eco.rst)). It adds 21 scan flops and 59 other cells,
13.43 um2 or 0.176% of the frozen standard-cell area (the limit is 0.5%),
keeps the outline, pins and every other cell's placement, and leaves the
timing where it was (setup +38.1 ps, hold +7.0 ps). Its sign-off run gave
**SIGNOFF OPEN**, so the ECO database is **not signed off**: 29 checks pass,
and equiv is open with a `tool:` row in [signoff/pending](signoff/pending).
The sign-off command cannot decide the next state of 14 flow-hash registers,
because the patched RTL's synthesis builds their XOR trees differently from
the frozen netlist. In its place our own equivalence proof (`make
eco-equivalence`) proves the ECO netlist equal to the patched synthesis
register by register, and the patched synthesis equal to the patched RTL
in a weaker mode that does not pair registers one to one. Sign-off's rtl
check, which compares the ECO netlist with the patched RTL, passes. The
hand-off views (`make handoff`) are written from the ECO database.

| ECO target | Limit | Measured | Source |
|---|---|---|---|
| Added cell area | under 0.5% of the block | 0.176% (13.43 um2) | run 008, sign-off goal |
| Outline, pins, placement of frozen cells | kept | kept (80 cells added, none moved) | run 008, sign-off frozen check |
| Sign-off at both corners | SIGNOFF PASS | OPEN: equiv undecided, every other check passes | run 008 |
| Reserved M7 tracks | clear | clear | run 008, `make eco-floorplan` |

## Building

The flow needs the sign-off command `signoff`, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD and KLayout for pictures, Python 3.11,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). `build/` holds every
product and can be a link to a larger disk.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: what CI runs on every landing |
| `make synth` | Synthesis to `build/arboga_iwf/synth/synth.v` |
| `make place` | Floorplan, scan swap, global placement, chain stitching, placement repair |
| `make gds` | Clock trees, routing, fill and the GDS |
| `make equivalence` | Proves the placed netlist equal to the RTL |
| `make early` | Sign-off's early checks on the placed design |
| `make signoff-ci` | Sign-off's lock, design, bench, coverage and mutant checks |
| `make signoff` | Every stage to GDS, the whole sign-off and our own checks, then the same for the ECO, and the hand-off |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and constraints, from the frozen design |
| `make eco` | The late change: patched copy, its synthesis, the ECO stage on the routed database, GDS and our checks |
| `make eco-signoff` | The ECO's whole sign-off, `signoff/arboga_iwf_eco.toml` |
| `make handoff` | The hand-off views from the ECO database, checked |
| `make cases` | Regenerates `tests/cases/` from the reference model |

Stages rerun when the content of their inputs changes, and each saves its
database under `build/arboga_iwf/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | [Specification](doc/plan.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst) |
| `rtl/` | SystemVerilog, one module per file, and models of the two SRAM macros |
| `tb/` | The self-checking top-level testbench |
| `model/` | The Python reference model and the case generator |
| `tests/` | Generated cases, the scan and reset testbenches, deliberately bad inputs |
| `constraints/` | Timing constraints by mode |
| `flow/` | Floorplan, placement and scan stitching scripts |
| `scripts/` | Floorplan, netlist and picture scripts |
| `eco/` | The late change: RTL and test patches, the script on the routed database, make targets |
| `signoff/` | Sign-off configurations of the frozen design and the ECO, the specification's limits, power feed points, open items |
| `tools/` | Tool commands, synthesis script and versions |
| `runs/` | The run table and a record of each run that decided something |
