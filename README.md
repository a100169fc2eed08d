# Arboga-IWF

Arboga-IWF is the GTP-U to VXLAN interworking slice of a mobile-edge switch.
It sits inline on a 400GbE port group, terminates GTP-U G-PDUs addressed to
its local endpoints and sends the inner IPv4 or IPv6 packet on inside
Ethernet, IPv4, UDP and VXLAN, at one 64-byte beat a cycle. Every other frame
leaves unmodified with a disposition. The block is flat, in ASAP7, with 20
SRAM macros (twelve map and profile banks, eight FIFO slices).

The same function comes as three parts: the 1.2 GHz part (833 ps core clock
at SS), the 1.3 GHz grade (769 ps) for the same slot of the chip's
floorplan, and the compact part in a 3:2 outline of 80% of that slot. Every
third M7 track over the block is reserved for the chip's own wires.

![Placement: the 20 SRAMs named, standard cells coloured by unit, pins on the west, east and south edges](doc/images/placement.png)

Placement of the 1.2 GHz part's `6_final.def` from run 022, drawn by
`scripts/placement_image.py` (`make placement-image`). The 50 spare-cell
clusters are black.

## Targets and results

The 1.2 GHz part is the level `arboga_iwf_slot`, the 1.3 GHz grade
`arboga_iwf_fast` and the compact part `arboga_iwf_compact`. Every figure
comes from run 022, one uninterrupted `make signoff` of commit 69c3f2c in a
clean clone ([runs/022](runs/022-release-1.6.rst)).

| Target | 1.2 GHz | 1.3 GHz | Compact |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 27 passed |
| Die area | 52,162 um2 (279.18 x 186.84 um), limit 52,162 | the same | 41,727 um2 (250.07 x 166.86 um), limit 41,730 |
| Starting utilization, planned 48% at RTL freeze | 48.6%, the frozen outline (cap 52%) | 48.9%, the same outline (cap 52%) | 60.9% of its own outline |
| Setup, every mode, SS and FF | +60.6 ps (func, SS) | +34.3 ps (func, SS) | +59.7 ps (func, SS) |
| Hold, every mode, SS and FF | +6.2 ps (FF) | +4.1 ps (FF) | +3.7 ps (FF) |
| Static IR drop, at most 2% per rail | 1.465% VDD, 1.351% VSS | 1.555% VDD, 1.455% VSS | 1.408% VDD, 1.146% VSS |
| SLVT share, at most 28% of cells | 17.9% (9,229) | 7 of 53,829 cells | 12.0% (6,505) |
| Port registers from the mean `clk` arrival, at most 30 ps | 13.8 ps (sign-off 13.5 of 41.65) | 15.3 ps (sign-off 14.4 of 38.45) | 18.3 ps (sign-off 18.0 of 41.65) |
| Mean `clk` insertion at SS, TT, FF | 248.7, 181.6, 144.8 ps (targets 253.9, 185.2, 147.0 +/- 10) | 251.4, 187.1, 152.0 ps (the same targets) | 271.0, 200.0, 161.1 ps (targets 270.7, 196.3, 154.7 +/- 10) |
| Reserved M7 tracks that take a 32 nm chip wire, layout and abstract | 1,454 of 1,454 in both | 1,454 of 1,454 in both | 1,303 of 1,303 in both |
| Every logic cell within 25 um of a spare cluster | met, 20.4 um at most | met, 20.4 um at most | met, 20.8 um at most |
| Bench: beats in and out, packets per cycle (1.0, 1.0, 0.5), latency at most 16 cycles, on the workload of every frame shape | 1.000, 1.000, 0.500; 11 | 1.000, 1.000, 0.500; 11 | 1.000, 1.000, 0.500; 11 |
| Hand-off views, every acceptance check; timing models against the block (1% or 2 ps) | every check passes; worst model disagreement 1.75 ps of 4.19 | every check passes; 0.92 ps of 4.14 | every check passes; 1.27 ps of 4.37 |

Timing through the SRAMs and the IR drop are estimates (the kit's SRAM views
are typical-only, derated 10%, and SRAM power is the Liberty figure plus the
specification's figure a macro), and sign-off runs the DRC deck on sampled
windows.

## Status

Release 1.6 is commit 69c3f2c, signed off by run 022: one uninterrupted
`make signoff` of that commit in a clean clone, 125 minutes. The commits
after it change documents, run records and the pictures' labels only.

Closed: the back end passes one beat a cycle in and out for frames of every
shape with as many output beats as input beats, and every frame leaves 11
cycles after its start, on the testbench's workload of seven phases, which
fails on the RTL of release 1.5. Run 022 laid out the frozen level and the
three parts from synthesis and signed each off: SIGNOFF PASS at all four
levels (frozen level 27 passed, setup +42.1 ps, hold +6.3 ps), with every
own check and its bad case, the equivalence of the hand-off netlists, and
every acceptance check of the three parts' views, the timing models' bad
case included. The reserved tracks of the three parts are clear in layout
and abstract. CI (`.ci/run`, empty HOME) passed 27 of 27 steps on 704ef83
in 15.6 minutes.

Open:

- `clk`'s pin drives a net of 33 to 49 um to its tree's root, which a timing model gives as one lumped capacitance, so the models read `clk` port paths up to 1.75 ps apart from the block (within the check's 1% of the path). A buffer at the pin would take that away, but in a trial it added about 10 ps of insertion at every corner and left the grade's FF mean 12.6 ps from its target, where 10 ps are allowed; `mgmt_clk`'s pin has such a buffer.
- The frozen level and the 1.2 GHz part start at 48.6% of the outline that RTL freeze fixed from 48%; the floorplan check caps them at 52%, as it does the grade.
- The 1.2 GHz part's SLVT share is 17.9% (limit 28%), because the tree stage's setup repair swaps the flavour of 7,534 cells there.
- Hold is met by 4.1 ps on the grade and 3.7 ps on the compact part at FF, less than in release 1.5; the hold stage's 3 ps margin rests on one case.
- `signoff/pending` holds one row, for CI's early sign-off of the 1.2 GHz part's synthesized netlist, whose scan exceptions match no path before the scan swap.
- The abstracts' M7 cover withdraws every free track over the outline.

The weaknesses of each release are in [CHANGES.rst](CHANGES.rst).

## Building

The flow needs the sign-off command `signoff`, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD and KLayout for pictures, Python 3.11,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). Only a SIGNOFF PASS from
`signoff` counts as signed off. `build/` holds every product and can be a
link to a larger disk. Stages rerun when the content of their inputs
changes, and each saves its database under `build/arboga_iwf*/layout/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs on every landing |
| `make synth` | Synthesis of the frozen RTL to `build/arboga_iwf/synth/synth.v` |
| `make place` | Floorplan, scan swap, placement, chain stitching, spare cells, repair |
| `make gds` | Clock trees, routing, the hold stage, fill and the GDS |
| `make equivalence` | Proves the placed netlist equal to the RTL |
| `make early` | Sign-off's early checks on the placed design |
| `make signoff-ci` | Sign-off's lock, design, bench, coverage and mutant checks |
| `make signoff` | All four levels to GDS with the whole sign-off and our own checks, the hand-off views and their acceptance, and the reserved-track checks, in branches side by side |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and constraints, from the frozen level |
| `make metal-synth` | The 1.2 function (the frozen RTL with `eco/rtl.patch`, `eco/tests.patch` and `eco/icmp.patch`) and its synthesis, which the three parts build from |
| `make slot-gds`, `make slot-STAGE` | The 1.2 GHz part's stages from the 1.2 netlist (any target with `GRADE=slot`), into `build/arboga_iwf_slot/` |
| `make slot-release` | The 1.2 GHz part's sign-off, own checks, equivalence, views and their acceptance, pin table and LEF compare |
| `make fast-gds`, `make fast-release` | The 1.3 GHz grade's stages (`GRADE=fast`), and its sign-off, own checks, views and their acceptance |
| `make compact-gds`, `make compact-release`, `make compact-compact-handoff` | The compact part's stages (`GRADE=compact`), its sign-off, own checks and equivalence, and its views' acceptance with the map reads against the 1.2 GHz part's |
| `make reserved-tracks-released` | Every M7 shape of the four levels against a chip wire on each reserved track, the frozen level held to `eco/crowded_straps.txt` |
| `make placement-image`, `make pin-table`, `make spare-table` | The picture above and the integration notes' tables, from the 1.2 GHz part's database |
| `make turnaround` | The bench's register-port turnaround run, alone |
| `make cases` | Regenerates `tests/cases/` from the reference model |

The ECO of release 1.1, the metal-only change of 1.2 and the strap move of
1.4 were changes on the frozen database. Their scripts, patches, digests and
make targets (`make eco`, `make metal`, `make grid`, `make handoff`, `make
release-digests`, `make later-digests`) stay in `eco/` and run at commit
0976db3, which builds and signs off those releases. `make signoff` and CI no
longer run them, since the mended RTL gives other databases.

CI runs the model's self-test (`python3 -m model.iwf_model`), the generated
cases, sign-off's CI checks, the flow through placement with equivalence, the
early sign-off of all four levels (the frozen level, the grade and the
compact part placed, the 1.2 GHz part on its synthesized netlist), the
compact part's floorplan check (in a lane of its own), and our own checks
with their bad cases. Its 27 steps took 15.6 minutes with an empty HOME on
704ef83.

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
| `eco/` | The patches that make the 1.2 function from the frozen RTL and its make targets; the scripts, targets and digests of releases 1.1, 1.2 and 1.4 (run at 0976db3); the frozen grid's crowded straps |
| `slot/` | The 1.2 GHz part: its make include and own checks |
| `fast/` | The 1.3 GHz grade: its make include, design file and own checks |
| `compact/` | The compact part: its make include and own checks |
| `signoff/` | Sign-off configurations of the levels, the specification's limits for each part, power feed points, open items |
| `tools/` | Tool commands, synthesis script and versions |
| `runs/` | The run table and a record of each run that decided something |
