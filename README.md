# Arboga-IWF

Arboga-IWF is the GTP-U to VXLAN interworking slice of a mobile-edge switch.
It sits inline on a 400GbE port group, terminates GTP-U G-PDUs addressed to
its local endpoints and sends the inner IPv4 or IPv6 packet on inside
Ethernet, IPv4, UDP and VXLAN, at one 64-byte beat a cycle. Every other frame
leaves unmodified with a disposition. The block is flat, in ASAP7, at 1.2 GHz
at the SS corner, with 20 SRAM macros.

![Placement: the 20 SRAMs named, standard cells coloured by unit, pins on the west, east and south edges](doc/images/placement.png)

The picture is the placement of the routed ECO database, drawn by
`scripts/placement_image.py` (`make placement-image`). It shows what the
routed picture in the [specification](doc/plan.rst) hides: the eight FIFO
macros in the middle of the south band and where each unit's cells lie.

The figures below come from run 011, the whole `make signoff` in a clean
clone of commit d5c0c38 ([runs/011](runs/011-release-1.0.rst)).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress beats per cycle | at least 1.0 | 1.000 | bench `test=workload` |
| Egress beats per cycle | at least 1.0 | 1.000 | bench `test=workload` |
| Packets per cycle | at least 0.5 | 0.500 | bench `test=workload` |
| Start-of-packet latency | at most 16 cycles | 11 | bench `test=workload` |
| Synthesized cells | about 37,000 planned, limit 75,000 (sign-off allows 112,500) | 36,635 at a 64-byte window | sign-off `size`; window chosen in [runs/001](runs/001-trial-synthesis.rst) |
| Die area | at most 52,162 um2 | 52,162 um2 (279.18 x 186.84 um) | sign-off goal |
| Setup, every mode and corner (estimate: SRAM views are typical-only) | met | +38.1 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | met | +7.0 ps (func and shift, FF) | sign-off `slack` |
| Port registers from the mean clock arrival | 41.65 ps (sign-off), 30 ps (own report) | 17.0 ps (sign-off), 12.6 ps (own report) | sign-off `clocks`, `make clock-report` |
| SLVT share | at most 28% of cells | 6.6% | `make check-netlist` |
| Starting utilization | 48% | 48.0% | floorplan |
| Line and branch coverage | at least 90% | 100% and 100% | sign-off `coverage` |
| Mutants caught | 85% of all, 70% of control | 30 of 30, 20 of 20 | sign-off `mutants` |
| Static IR drop (estimate: SRAM power) | at most 2% per rail | 1.46% VDD, 1.35% VSS | sign-off `ir` |
| DRC | no class beyond a stock block's | pass (sampled windows) | sign-off `drc` |
| LVS, routing, equivalence, crossings, gate simulation | clean | clean | sign-off |
| Reserved M7 tracks | clear | clear | route stage and `scripts/check_floorplan.py` |
| Scan | every chain shifts | 16 of 16 chains | `make scan-shift` |

The late change, the outer DSCP from the inner packet when a profile's spare
copy flag is set, is an ECO on the frozen routed database.

| ECO target | Limit | Measured | Source |
|---|---|---|---|
| Added cell area | under 0.5% of the block | 0.176% (13.43 um2, 21 scan flops and 59 other cells) | sign-off goal |
| Outline, pins, placement of frozen cells | kept | kept (80 cells added, none moved) | sign-off `frozen` |
| Die area | at most 52,162 um2 | 52,162 um2 | sign-off goal |
| Setup and hold | met | +38.1 ps and +7.0 ps, as frozen | sign-off `slack` |
| Sign-off | SIGNOFF PASS | OPEN: equiv undecided (tool), every other check passes | run 011 |
| Reserved M7 tracks | clear | clear | `make eco-floorplan` |
| Hand-off views | complete and accepted | complete, every acceptance check passes | `make handoff` |

## Status

**Release 1.0.** The release figures come from run 011 on commit d5c0c38,
whose code and checks are those of the release. The commits after it add
only its record and these documents.

- The frozen design is **signed off**: SIGNOFF PASS (29 checks passed, 5 not
  applicable), and our own checks pass.
- The ECO database, which the hand-off views come from, is **not signed
  off**: SIGNOFF OPEN with one row in [signoff/pending](signoff/pending).
  `arboga_iwf_eco:equiv:registers` is open as a fault of the sign-off
  command. It leaves the next state of the 14 `u_parser.parse_flow_hash`
  registers undecided at its fixed conflict limit, because every synthesis of
  the patched RTL maps the flow hash's XOR network unlike the frozen netlist.
  A patience of 16 and a synthesis guided by the frozen run's choices did not
  change that ([runs/010](runs/010-eco-equivalence.rst)). Our own proof
  (`make eco-equivalence`) stands in: the ECO netlist equals the patched
  synthesis register by register, and the patched synthesis equals the
  patched RTL in a weaker mode that does not pair registers. Sign-off's rtl
  check of the ECO netlist against the patched RTL passes, with 32 of 32,732
  compare points (SRAM address pins) resting on random cycles.
- The hand-off views are complete, and every acceptance check of
  [integration notes](doc/integration.rst) passes on them.

These figures are estimates: timing through the SRAMs and the timing models
(the kit's SRAM views are typical-only, derated 10%), SRAM power and so the IR
drop (Liberty figure plus the specification's figure a macro), and DRC
(sign-off runs the deck on sampled windows; three draws of 107 of 532 windows
passed on the frozen design).

Known weaknesses:

- The turnaround test that catches mutant 108 learns its cycle counts from
  its own run, since the specification gives none, so a change that moved
  every turnaround alike would pass it. The bench now has 12 runs, sign-off's
  maximum.
- Chain 5 holds 649 flops after the ECO, against 636 to 640 in the other
  core chains, so a full shift takes 9 cycles more.
- The layout stages time the slow and fast corners in one session. The
  layout tool's timer was seen to give other clock arrivals at a corner when
  several corners are loaded than when it is loaded alone, so the flow's own
  hold repair may work from skewed figures. Sign-off times each corner
  alone.
- The port budgets' reference register is the one nearest the mean arrival
  at each corner, and at TT it lies in another branch of the clock tree. The
  output slacks of `clk` then carry a different common-path credit, up to
  6.9 ps, than at SS and FF.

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
| `make place` | Floorplan, scan swap, global placement, chain stitching, spare cells, placement repair |
| `make gds` | Clock trees, routing, fill and the GDS |
| `make equivalence` | Proves the placed netlist equal to the RTL |
| `make early` | Sign-off's early checks on the placed design |
| `make signoff-ci` | Sign-off's lock, design, bench, coverage and mutant checks |
| `make signoff` | Every stage to GDS, the whole sign-off and our own checks, then the same for the ECO, and the hand-off |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and constraints, from the frozen design |
| `make eco` | The late change: patched copy, its synthesis, the ECO stage on the routed database, GDS and our checks |
| `make eco-signoff` | The ECO's whole sign-off, `signoff/arboga_iwf_eco.toml` |
| `make handoff` | The hand-off views from the ECO database, with the integrator's acceptance checks |
| `make placement-image`, `make pin-table` | The README's placement picture and the integration notes' pin table, from the routed ECO database |
| `make turnaround` | The bench's register-port turnaround run, alone |
| `make cases` | Regenerates `tests/cases/` from the reference model |

Stages rerun when the content of their inputs changes, and each saves its
database under `build/arboga_iwf/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | [Specification](doc/plan.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst) with the [outline and pins](doc/pins.rst) and the [spare cells](doc/spares.rst), [design review](doc/design_review.rst) |
| `rtl/` | SystemVerilog, one module per file, and models of the two SRAM macros |
| `tb/` | The self-checking top-level testbench |
| `model/` | The Python reference model and the case generator |
| `tests/` | Generated cases, the scan and reset testbenches, deliberately bad inputs |
| `constraints/` | Timing constraints by mode |
| `flow/` | Layout stages, hand-off views and their acceptance checks |
| `scripts/` | Floorplan, netlist, view and picture scripts |
| `eco/` | The late change: RTL and test patches, the script on the routed database, make targets |
| `signoff/` | Sign-off configurations of the frozen design and the ECO, the specification's limits, power feed points, open items |
| `tools/` | Tool commands, synthesis script and versions |
| `runs/` | The run table and a record of each run that decided something |

What each release contains is in [CHANGES.rst](CHANGES.rst).
