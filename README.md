# Arboga-IWF

Arboga-IWF is the GTP-U to VXLAN interworking slice of a mobile-edge switch.
It sits inline on a 400GbE port group, terminates GTP-U G-PDUs addressed to
its local endpoints and sends the inner IPv4 or IPv6 packet on inside
Ethernet, IPv4, UDP and VXLAN, at one 64-byte beat a cycle. Every other frame
leaves unmodified with a disposition. The block is flat, in ASAP7, with 20
SRAM macros (twelve map and profile banks, eight FIFO slices).

The same function comes as three parts: the 1.2 GHz part (833 ps core clock
at SS), the 1.3 GHz grade (769 ps) for the same slot of the chip's
floorplan, and the compact part of release 1.5 in a 3:2 outline. Every third
M7 track over the block is reserved for the chip's own wires.

![Placement: the 20 SRAMs named, standard cells coloured by unit, pins on the west, east and south edges](doc/images/placement.png)

Placement of `7_metal.def`, the routed metal-only database of run 013, which
the strap move of release 1.4 leaves as it is, drawn by
`scripts/placement_image.py` (`make placement-image`).
The 50 spare-cell clusters are black and the eleven spares that release 1.2
uses are red.

## Targets and results

The 1.2 GHz part is the strap move level `arboga_iwf_grid` and the 1.3 GHz
grade is `arboga_iwf_fast`. Both columns come from run 016, the whole `make
signoff` of commit 1f539ba in a clean clone
([runs/016](runs/016-release-1.4.rst)). A figure marked (015), (014) or (012)
is read from that run's record of the database it stands for: the grade's
layout in run 016 is byte for byte run 015's, the 1.4 netlist is 1.2's, and
1.2 rewired spares of the 1.1 placement ([runs/014](runs/014-release-1.3.rst),
[runs/012](runs/012-release-1.1.rst)). No run record gives the 1.2 GHz
part's starting utilization, so that cell is the floorplan's figure. The
compact part's column comes from run 019, the whole `make signoff` of
commit 0976db3 in a clean clone ([runs/019](runs/019-release-1.5.rst)).

| Target | 1.2 GHz (run 016) | 1.3 GHz (run 016) | Compact (run 019) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed |
| Die area | 52,162 um2 (279.18 x 186.84 um), limit 52,162 | the same | 41,727 um2 (250.07 x 166.86 um), limit 41,730 |
| Starting utilization | 48.0%, 48.2% with spares (floorplan), planned 48% | 48.2% (015), at most 52% | 60.2% (floorplan) |
| Setup, every mode, SS and FF | +40.5 ps (func, SS) | +41.2 ps (func, SS) | +38.4 ps (func, SS) |
| Hold, every mode, SS and FF | +4.2 ps (FF) | +8.1 ps (FF) | +8.7 ps (FF) |
| Static IR drop, at most 2% per rail | 1.447% VDD, 1.356% VSS | 1.58% VDD (015) | 1.19% VDD, 1.15% VSS |
| SLVT share, at most 28% of cells | 10.3% (014) | 15 of 50,704 cells | 5.4% (2,777 of 51,269) |
| Port registers from the mean `clk` arrival, at most 30 ps | 27.0 ps (sign-off 26.4 of 41.65) | 14.2 ps (sign-off 13.7 of 38.45) (015) | 22.4 ps (sign-off 22.1 of 41.65) |
| Reserved M7 tracks that take a 32 nm chip wire, layout and abstract | 1,454 of 1,454 in both | 1,454 of 1,454 in both | 1,303 of 1,303 in both |
| Every logic cell within 25 um of a spare cluster | met; 20.6 um at most before 1.2 used 11 spares (012) | met (015) | met; 20.5 um at most, 27 clusters |
| Bench: beats in and out, packets per cycle (1.0, 1.0, 0.5), latency at most 16 cycles | 1.000, 1.000, 0.500; 11 | the same (015) | 1, 1, 0.5; 11 |

Timing through the SRAMs and the IR drop are estimates (the kit's SRAM views
are typical-only, derated 10%, and SRAM power is the Liberty figure plus the
specification's figure a macro), and sign-off runs the DRC deck on sampled
windows.

## Status

Release 1.5 signed off at commit 0976db3 (run 019, which stopped once on a
full disk and was finished in the same clone).

Closed: run 019 built all six levels from synthesis (frozen 1.0, ECO 1.1,
metal-only 1.2, the 1.3 grade, the 1.4 strap move and the compact part) and
each gave SIGNOFF PASS. The rebuilt databases match the release digests of
1.1 to 1.4, no M7 shape of 1.3, 1.4 or the compact part crowds a reserved
track, and the hand-off views of all three parts pass every acceptance
check. CI passed 33 of 33 on 0976db3 with an empty HOME.

Open:

- The compact part's band keeps the 1.2 grid (drop 1.19%; a denser one cost 16 ps of setup, run 019), and its FIFO block is one row of eight (run 017).
- The compact part's map clocks lie -8.8 to +14.7 ps from the register mean (reads +74.6 ps; 1.2: +80.2 ps).
- `signoff/pending` holds three rows for CI's early sign-off of the ECO, metal-only and grid netlists.
- The strap move leaves out 331 end cut arrays and one VDD strap, unlike the plan's grid.
- The abstracts' M7 cover withdraws every free track over the outline.
- The 1.2 GHz part's hold at FF is +4.2 ps, and its port registers lie 27.0 of 30 ps from the mean.
- The grade's insertion trim holds SS alone (TT and FF follow within 10 ps).

The other weaknesses of each release are in [CHANGES.rst](CHANGES.rst).

## Building

The flow needs the sign-off command `signoff`, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD and KLayout for pictures, Python 3.11,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). Only a SIGNOFF PASS from
`signoff` counts as signed off. `build/` holds every product and can be a
link to a larger disk. Stages rerun when the content of their inputs
changes, and each saves its database under `build/arboga_iwf/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs on every landing |
| `make synth` | Synthesis to `build/arboga_iwf/synth/synth.v` |
| `make place` | Floorplan, scan swap, placement, chain stitching, spare cells, repair |
| `make gds` | Clock trees, routing, fill and the GDS |
| `make equivalence` | Proves the placed netlist equal to the RTL |
| `make early` | Sign-off's early checks on the placed design |
| `make signoff-ci` | Sign-off's lock, design, bench, coverage and mutant checks |
| `make signoff` | All six levels to GDS with the whole sign-off and our own checks, the hand-offs, the release digests and the reserved-track checks, in branches side by side |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and constraints, from the frozen design |
| `make eco`, `make eco-signoff` | The late change (patched copy, its synthesis, the ECO stage on the routed database, GDS, our checks), and its sign-off |
| `make metal`, `make metal-signoff` | The metal-only ICMP punt (three-patch copy, synthesis, digest check of the rebuilt 1.1 database, spare wiring, routing and splice, GDS, layer XOR, our checks), and its sign-off |
| `make grid`, `make grid-signoff` | The strap move (digest check of the rebuilt 1.2 database, the move, GDS, layer XOR, netlist, spare, floorplan and reserved-track checks), and its sign-off |
| `make handoff` | The 1.2 GHz slot's views from the strap move, with the acceptance checks and the layer XOR against 1.2 |
| `make reserved-tracks-released` | Every M7 shape of the six levels against a chip wire on each reserved track, 1.0 to 1.2 held to `eco/crowded_straps.txt` |
| `make placement-image`, `make pin-table`, `make spare-table` | The picture above and the integration notes' tables, from the database of run 013 |
| `make fast-gds`, `make fast-STAGE` | The 1.3 GHz grade's stages (any target with `GRADE=fast`), into `build/arboga_iwf_fast/` |
| `make fast-release` | The grade's layout, sign-off, own checks, views and their acceptance, LEF compare, the last step of `make signoff` |
| `make compact-gds`, `make compact-STAGE` | The compact part's stages from the 1.2 netlist (any target with `GRADE=compact`), into `build/arboga_iwf_compact/` |
| `make compact-release`, `make compact-compact-handoff` | The compact part's layout, sign-off, own checks and equivalence; its views' acceptance and the map reads against the 1.2 part's |
| `make release-digests`, `make later-digests` | Rebuilt 1.1, 1.2, 1.3 and 1.4 databases against their digests |
| `make turnaround` | The bench's register-port turnaround run, alone |
| `make cases` | Regenerates `tests/cases/` from the reference model |

CI runs the model's self-test (`python3 -m model.iwf_model`), the generated
cases, sign-off's CI checks, the flow through placement with equivalence, the
early sign-off of all six levels (the frozen design, the grade and the
compact part placed, the other three on their synthesized netlists), the
compact part's floorplan check (in a lane of its own), and our own checks
with their bad cases. Its 33 steps took 19.4 minutes with an empty HOME on
0976db3, beside the last part of the release run.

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
| `eco/` | The late change, the metal-only change and the strap move: RTL and test patches, the scripts on the routed databases, make targets, release digests, the released grid's crowded straps |
| `fast/` | The 1.3 GHz grade: its make include, design file and own checks |
| `compact/` | The compact part: its make include and own checks |
| `signoff/` | Sign-off configurations of the six levels, the specification's limits for each part, power feed points, open items |
| `tools/` | Tool commands, synthesis script and versions |
| `runs/` | The run table and a record of each run that decided something |
