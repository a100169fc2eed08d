# Arboga-IWF

Arboga-IWF is the GTP-U to VXLAN interworking slice of a mobile-edge switch.
It sits inline on a 400GbE port group, terminates GTP-U G-PDUs addressed to
its local endpoints and sends the inner IPv4 or IPv6 packet on inside
Ethernet, IPv4, UDP and VXLAN, at one 64-byte beat a cycle. Every other frame
leaves unmodified with a disposition. The block is flat, in ASAP7, at 1.2 GHz
at the SS corner, with 20 SRAM macros.

![Placed layout: twelve map and profile macros in the north row, the FIFO block in the south band, ingress pins west and egress pins east](doc/images/placed.png)

The picture is the placed design of commit 09ff56c (`make layout-image`).
The routed layout is `make routed-image`.

## Status

The RTL is frozen at commit 9916d56, with the outline it gives: core
277.02 x 184.68 um, die 279.18 x 186.84 um (52,162 um2), from 48% starting
utilization at 3:2 (derived in the [specification](doc/plan.rst), RTL
freeze). The design is routed and has been through one whole sign-off run
([runs/005](runs/005-first-full-signoff.rst)): 26 checks passed, and ir and
drc failed on the power grid of that run. The redesigned grid
([runs/006](runs/006-power-grid.rst)) passes grid, power, ir, routing and drc,
but the whole run on it, with `--record`, has not been made yet, so the design
is **not signed off**. The open items stand in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress beats per cycle | at least 1.0 | 1.000 | bench `test=workload`, run 005 |
| Egress beats per cycle | at least 1.0 | 1.000 | bench `test=workload`, run 005 |
| Packets per cycle | at least 0.5 | 0.500 | bench `test=workload`, run 005 |
| Start-of-packet latency | at most 16 cycles | 11 | bench `test=workload`, run 005 |
| Synthesized cells | about 50,000 (sign-off allows 150,000) | 36,635 at a 64-byte window | [runs/001](runs/001-trial-synthesis.rst) |
| Setup, every mode and corner (estimate: SRAM views are typical-only) | met | +46.4 ps (func, SS) | run 005 |
| Hold, every mode and corner | met | +7.0 ps (shift, FF) | run 005 |
| Port registers from the mean clock arrival | 30 ps | 14 ps | run 005 |
| SLVT share | at most 28% of cells | 7.6% | run 004, `make check-netlist` |
| Starting utilization | 48% | 48.0% | floorplan, run 005 |
| Line and branch coverage | at least 90% | 100% and 100% | run 005 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | run 005 |
| Static IR drop | at most 2% per rail | 1.46% VDD, 1.35% VSS | run 006 (`--only` grid, power, ir) |
| DRC | no class beyond a stock block's | pass | run 006 (`--only` drc, routing) |
| LVS, routing, equivalence, crossings, gate simulation | clean | clean | run 005 |
| Reserved M7 tracks | clear | clear | route stage and `scripts/check_floorplan.py`, run 004 |

Run 005 is `signoff run` on the routed database of commit 1eb771a; the other
rows of run 005 have not been repeated on the new grid. The late change (an
ECO) and the hand-off after sign-off are not done yet.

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
| `make eqcheck` | Proves the placed netlist equal to the RTL |
| `make early` | Sign-off's early checks on the placed design |
| `make signoff-ci` | Sign-off's lock, design, bench, coverage and mutant checks |
| `make signoff` | Every stage to GDS, the hand-off views, the whole sign-off and our own checks |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and constraints |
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
| `signoff/` | Sign-off configuration, the specification's limits, open items |
| `tools/` | Tool commands, synthesis script and versions |
| `runs/` | The run table and a record of each run that decided something |
