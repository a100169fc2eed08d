# Arboga-IWF

Arboga-IWF is the GTP-U to VXLAN interworking slice of a mobile-edge switch.
It sits inline on a 400GbE port group, terminates GTP-U G-PDUs addressed to
its local endpoints and sends the inner IPv4 or IPv6 packet on inside
Ethernet, IPv4, UDP and VXLAN, at one 64-byte beat a cycle. Every other frame
leaves unmodified with a disposition. The block is flat, in ASAP7, at 1.2 GHz
at the SS corner, with 20 SRAM macros.

![Placed layout: twelve map and profile macros in the north row, the FIFO block in the south band, ingress pins west and egress pins east](doc/images/placed.png)

The picture is the placed design of commit 09ff56c (`make layout-image`).

## Status

The RTL, the testbench and the flow through placement are done. Clock
trees, routing, the GDS and a whole sign-off run are not, so nothing is
signed off yet. RTL is not frozen.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress beats per cycle | at least 1.0 | 1.000 | bench `test=workload`, commit 09ff56c |
| Egress beats per cycle | at least 1.0 | 1.000 | bench `test=workload`, commit 09ff56c |
| Packets per cycle | at least 0.5 | 0.500 | bench `test=workload`, commit 09ff56c |
| Start-of-packet latency | at most 16 cycles | 11 | bench `test=workload`, commit 09ff56c |
| Synthesized cells | about 50,000 (sign-off allows 150,000) | 36,635 at a 64-byte window | [runs/001](runs/001-trial-synthesis.rst) |
| Setup at placement, SS, ideal clocks | WNS no worse than -42 ps | func +123.6 ps, shift +648.8 ps | [runs/003](runs/003-placement-window-64.rst) |
| SLVT share | at most 28% of cells | 16.1% after placement repair | `make check-netlist`, commit 09ff56c |
| Starting utilization | 48% | 48.0% (core 277.02 x 184.68 um) | floorplan log, commit 09ff56c |
| Line and branch coverage | at least 90% | 100% and 100% | sign-off `coverage`, commit 09ff56c |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off `mutants`, commit 09ff56c |
| Setup and hold after routing, both corners | met | not run yet | |
| Static IR drop | at most 2% per rail | not run yet | |
| DRC and LVS | clean | not run yet | |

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
| `make eqcheck` | Proves the placed netlist equal to the RTL |
| `make early` | Sign-off's early checks on the placed design |
| `make signoff-ci` | Sign-off's lock, design, bench, coverage and mutant checks |
| `make cases` | Regenerates `tests/cases/` from the reference model |

Stages rerun when the content of their inputs changes, and each saves its
database under `build/arboga_iwf/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | [Specification](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst) |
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
