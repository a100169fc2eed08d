# Arboga-IWF

Arboga-IWF is the GTP-U to VXLAN interworking slice of a mobile-edge switch.
It sits inline on a 400GbE port group, terminates GTP-U G-PDUs addressed to
its local endpoints and sends the inner IPv4 or IPv6 packet on inside
Ethernet, IPv4, UDP and VXLAN, at one 64-byte beat a cycle. Every other frame
leaves unmodified with a disposition. The block is flat, in ASAP7, with 20
SRAM macros, and comes in two speed grades for the same slot of the chip's
floorplan: 1.2 GHz and, from release 1.3, 1.3 GHz at the SS corner. Release
1.4 moves the 1.2 GHz part's M7 supply straps onto their tracks, so that
every reserved M7 track over either grade takes a chip wire.

![Placement: the 20 SRAMs named, standard cells coloured by unit, pins on the west, east and south edges](doc/images/placement.png)

The picture is the placement of the routed metal-only database of run 013,
which the strap move of release 1.4 leaves as it is, drawn by `scripts/placement_image.py` (`make placement-image`), with the 50
spare-cell clusters in black and the eleven spare cells that release 1.2
uses in red. It shows what the routed picture in the
[specification](doc/plan.rst) hides: the eight FIFO macros in the middle of
the south band and where each unit's cells lie.

The strap move's figures come from run 016, the whole `make signoff` of
commit 1f539ba in a clean clone, which also rebuilt and signed off the 1.2
metal-only database as run 013 had made it
([runs/016](runs/016-release-1.4.rst)).

| 1.4 strap move target | Limit | 1.2 (run 016) | 1.4 (run 016) | Source |
|---|---|---|---|---|
| Reserved M7 tracks that take a 32 nm chip wire | all 1,454 | 492 (962 straps 16 nm from a wire) | 1,454 (no M7 shape closer than 32 nm) | `make reserved-tracks-released` |
| The same, read from the abstract | all 1,454 | 1.3 abstract: none | 1,454 in both grades | `make grid-compare-lef`, `fast-compare-lef` |
| Masks changed against 1.2 | M7, V6, V7 | | M7, V6, V7 (merged M6 and M8 unchanged) | `make grid-xor` |
| Cells added, removed, moved or resized | none | | none; nets rerouted: VDD and VSS | sign-off `frozen`, `goals` |
| Netlist | 1.2's | | identical, line for line | `make grid-netlist` |
| Start is the released 1.2 database | digest matches | | matches | `make grid-digest` |
| Cut arrays and straps | moved with their straps | 238,576 arrays, 962 straps | 238,245 arrays and 961 straps moved; 166 V6 and 165 V7 end arrays and one strap left out | `eco/grid.tcl` |
| Setup, every mode and corner (estimate: SRAM views) | met | +40.3 ps | +40.5 ps (func, SS, `first_disp[0]`) | sign-off `slack` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (28 passed) | run 016 |
| Hold, every mode and corner | met | +2.1 ps | +4.2 ps (FF, `in_data[260]`; another reference register) | sign-off `slack` |
| Mean `clk` insertion at SS, TT, FF, mid-way | as 1.2's | 253.9, 185.2, 147.0 ps | 253.5, 184.9, 146.8 ps | `make grid-clock` |
| Port registers from the mean arrival | 41.65 ps (sign-off), 30 ps (own) | 26.8 ps, 27.1 ps | 26.8 ps, 27.0 ps | sign-off `clocks`, `make grid-clock` |
| Static IR drop (estimate: SRAM power) | at most 2% per rail | 1.45% VDD, 1.35% VSS | 1.45% VDD, 1.36% VSS | sign-off `ir` |
| DRC, LVS, routing, equivalence, crossings, gate simulation | clean | clean | clean | sign-off |

The 1.3 GHz grade's figures come from run 015, its release step (`make
fast-release`) on commit 994ea06 in the clone of run 014, the whole `make
signoff` of commit 766023f, which had built and signed off the other three
levels ([runs/014](runs/014-release-1.3.rst)).

| 1.3 GHz target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 769 ps at SS 0.63 V 100 C | 769 ps | sign-off `sdc` |
| Setup, every mode and corner (estimate: SRAM views are typical-only) | met | +41.2 ps (func, SS, `u_parser.pin_data[336]` to `u_chain.early_held[5]`) | sign-off `slack` |
| Hold, every mode and corner | met, aim +5 ps | +8.1 ps (FF, `u_builder.out_data[428]` to a scan input in `u_fifo`) | sign-off `slack` |
| Mean `clk` insertion, mid-way | 1.2's (253.9, 185.2, 147.0 ps) within about 10 ps | 252.8 ps SS, 188.8 TT, 154.3 FF (sign-off's parasitics: 250.8, 187.7, 153.5 against 1.2's 251.6, 183.9, 146.3) | `make fast-clock-insertion` |
| Port registers from the mean clock arrival | 38.45 ps (sign-off), 30 ps (own report) | 13.7 ps (sign-off), 14.2 ps (own report) | sign-off `clocks`, `make fast-clock-report` |
| Outline, pins, pin order | as 1.2's | as 1.2's | sign-off `frozen`, `make fast-compare-lef` |
| Die area | 52,162 um2 | 52,162 um2 (279.18 x 186.84 um) | sign-off goal |
| Starting utilization | at most 52% | 48.2% | `make fast-check-floorplan-grade` |
| SLVT share | at most 28% (25% planned) | 15 of 50,704 cells, all tree buffers | `make fast-slvt-stages` |
| Cells | limit 75,000 (sign-off allows 112,500) | 37,644 synthesized, 7,926.9 um2 after layout | sign-off `size`, `placement` |
| Static IR drop (estimate: SRAM power) | at most 2% per rail | 1.58% VDD, 1.46% VSS | sign-off `ir` |
| Power at TT (estimate) | | 176.6 mW | sign-off `power` |
| Reserved M7 tracks | every third clear, abstract blocks the rest | clear; straps 32 nm from their wires | `make fast-check-floorplan-grade`, `make fast-compare-lef` |
| Bench | 1.0, 1.0 and 0.5 per cycle, latency at most 16 | 1.000, 1.000, 0.500; 11 cycles | bench `test=workload` |
| Line and branch coverage, mutants | 90%; 85% and 70% | 100%, 100%; 30 of 30, 20 of 20 | sign-off `coverage`, `mutants` |
| DRC, LVS, routing, equivalence, crossings, gate simulation | clean | clean | sign-off |
| Scan | every chain shifts | 16 of 16 chains, 15 of 638 flops and one of 236 | `make fast-grade-own-checks` |

The 1.2 GHz part's figures below come from run 013, the whole `make signoff`
in a clean clone of commit 6d6e161 ([runs/013](runs/013-release-1.2.rst)),
which run 014 rebuilt to the same databases.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress beats per cycle | at least 1.0 | 1.000 | bench `test=workload` |
| Egress beats per cycle | at least 1.0 | 1.000 | bench `test=workload` |
| Packets per cycle | at least 0.5 | 0.500 | bench `test=workload` |
| Start-of-packet latency | at most 16 cycles | 11 | bench `test=workload` |
| Synthesized cells | about 37,000 planned, limit 75,000 (sign-off allows 112,500) | 36,823 at a 64-byte window, units built apart | sign-off `size`; window chosen in [runs/001](runs/001-trial-synthesis.rst) |
| Die area | at most 52,162 um2 | 52,162 um2 (279.18 x 186.84 um) | sign-off goal |
| Setup, every mode and corner (estimate: SRAM views are typical-only) | met | +41.2 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | met | +3.2 ps (func and shift, FF) | sign-off `slack` |
| Port registers from the mean clock arrival | 41.65 ps (sign-off), 30 ps (own report) | 26.9 ps (sign-off), 27.1 ps (own report) | sign-off `clocks`, `make clock-report` |
| SLVT share | at most 28% of cells | 10.3% | `make check-netlist` |
| Starting utilization | 48% | 48.0%, 48.2% with the spare cells | floorplan |
| Spare cells | every logic cell within 25 um of a cluster | 50 clusters, 800 cells, 93.3 um2 (1.21%); farthest logic cell 20.6 um | `make check-spares` |
| Line and branch coverage | at least 90% | 100% and 100% | sign-off `coverage` |
| Mutants caught | 85% of all, 70% of control | 30 of 30, 20 of 20 | sign-off `mutants` |
| Static IR drop (estimate: SRAM power) | at most 2% per rail | 1.45% VDD, 1.35% VSS | sign-off `ir` |
| DRC | no class beyond a stock block's | pass (sampled windows) | sign-off `drc` |
| LVS, routing, equivalence, crossings, gate simulation | clean | clean | sign-off |
| Reserved M7 tracks | clear | clear | route stage and `scripts/check_floorplan.py` |
| Scan | every chain shifts, every functional flop on a chain | 16 of 16 chains, no flop off the chains but the 100 spares | `make scan-shift`, `tests/scan/chains.py` |

The late change, the outer DSCP from the inner packet when a profile's spare
copy flag is set, is an ECO on the frozen routed database. It uses no spare
cell. Its figures come from run 012.

| ECO target | Limit | Measured | Source |
|---|---|---|---|
| Added cell area | under 0.5% of the block | 0.206% (16.0 um2: 21 scan flops and 87 other cells) | sign-off goal |
| Outline, pins, placement of frozen cells | kept | kept (108 cells added, none moved, spares untouched) | sign-off `frozen`, `make eco-spares` |
| Units outside the change | synthesized as frozen | identical, cell for cell and net for net | `make eco-units` |
| Die area | at most 52,162 um2 | 52,162 um2 | sign-off goal |
| Setup and hold | met | +41.2 ps and +4.6 ps | sign-off `slack` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed) | run 012 |
| Reserved M7 tracks | clear | clear | `make eco-floorplan` |
| Hand-off views (release 1.1) | complete and accepted | complete, every acceptance check passed in run 012 | `make handoff` of 1.1 |

The metal-only change of release 1.2, ICMP to a local endpoint punted, is
made on the released 1.1 database by rewiring spare cells alone.

| Metal-only target | Limit | Measured | Source |
|---|---|---|---|
| Cells added, removed, moved or resized | none | none (base layers, fill and taps as released) | sign-off `frozen` and `goals` |
| Start is the released database | digest of 1.1 matches | matches (789,330 instances, 46 GDS layers) | `make metal-digest` |
| Masks changed | as few as the fix allows | 6: M2, M3, M4, V1, V2, V3 (M1, V0 and V4 up unchanged) | `make metal-xor`, sign-off `frozen` with M5 to M9 and V4 to V8 held |
| Spare cells used | from the nearest clusters, what is left still covers every logic cell | 11 of 800: 5 NAND2, 2 NOR2, 3 inverters, 1 AND2 (c13 gave up its only AND2) | `make metal-spares` |
| Nets with new wiring | only the change's | 24: 11 new, 7 grown by a branch, 2 emptied, 4 ties | `scripts/compare_wiring.py` |
| Units outside `u_parser` | synthesized as in 1.1 | identical, cell for cell and net for net | `make metal-units` |
| Setup at `first_disp` | met | +40.3 ps and +48.1 ps (func, SS) | sign-off `slack` |
| Setup and hold, every mode and corner | met | +40.3 ps (func, SS) and +2.1 ps (FF) | sign-off `slack` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, `record` among them) | run 013 |
| Hand-off views | complete and accepted | complete, every acceptance check passes, layer XOR beside them | `make handoff`, run 013 |

## Status

**Release 1.4.** Release 1.4 moves the 1.2 GHz part's M7 supply straps onto
their free tracks, as a change of M7, V6 and V7 on the released 1.2
database (level `arboga_iwf_grid`), and gives both speed grades an abstract
whose M7 cover leaves every reserved track usable. Its views replace 1.2's
for the 1.2 GHz slot; the 1.3 grade keeps its layout and gets the reissued
abstract. Run 016, the whole `make signoff` in a clean clone of commit
1f539ba (187 minutes, exit 0), built all five levels from synthesis and
signed each off. Later commits are records, documents and a picture
target. CI passed 31 of 31 on 970bbba and ee550c7 (20 minutes, beside the
release run) and on c9fa591 (18 minutes), each with an empty HOME.

- The strap move `arboga_iwf_grid` is **signed off**: SIGNOFF PASS (28
  checks passed, `record` writing its rows), with `frozen` holding ports,
  pins, pin order, outline, base layers and every layer but M6, M7, M8, V6
  and V7 to the 1.2 database, and no cell added, removed, moved or resized.
  Our own checks pass on it (digest of the start, layer XOR with only M7, V6
  and V7 differing, netlist identical to 1.2's, spares, floorplan,
  reserved-track check with nothing crowded, clock insertion and spread),
  each failing on its bad input. The hand-off views of the 1.2 GHz slot come
  from it and pass every acceptance check.
- The frozen design, the 1.1 ECO database, the 1.2 metal-only database and
  the 1.3 grade are rebuilt and **signed off** again (SIGNOFF PASS: 27, 28,
  28 and 28 checks passed). The rebuilt databases match the digests of
  releases 1.1, 1.2 and 1.3 (the last with its abstract's M7 obstructions
  free, the one deliberate change), and the strap move matches the 1.4
  digest with its abstract.
- Every reserved M7 track over both grades takes a 32 nm chip wire, in the
  layout (no M7 shape closer than 32 nm, against 962 straps at 16 nm in
  releases 1.0 to 1.2, which match their list exactly) and in both
  abstracts (test wire on all 1,454 reserved tracks).
- `signoff/pending` holds three rows, all for the early sign-off of the
  ECO, metal-only and strap move netlists in CI: before layout swaps in the
  scan flops, the `scan_in` bound and its hold false path match no path.

Closed in 1.4 from the weaknesses of release 1.3: the 1.2 part's straps
next to the reserved tracks, the grade's slow-at-TT bad case (it now fails on
its slacks, which the check compares to 0.01 ps), and the tune stage's SLVT
path swap, which a trial at a 60 ps target on the working build showed to
stop on the tree stage's dont_touch port buffers; it now leaves them out
and swapped 267 cells on 44 paths in that trial (setup 34.1 to 60.2 ps on
the flow's timer, hold at FF 3.1 ps, run record 016).

Known weaknesses of release 1.4:

- The plan moved VDD east and VSS west. The database has them the other way
  round (VSS 16 nm west of the west free track, VDD 16 nm east of the east
  one), and the stage moves each strap onto its own track, checking the
  direction per net.
- 166 V6 and 165 V7 arrays at the ends of the M6 and M8 straps are left out
  and one VDD strap (x 1.312 um) is taken out, rather than lengthen M6 and
  M8, which the plan had not foreseen. Sign-off's drop analysis passes
  (1.45% and 1.36%), but the grid is not the one the plan described.
- Sign-off's `frozen` check does not hold M6 and M8 on this level: it counts
  the moved arrays' enclosures as changes of those layers although the
  merged masks are the same. Our layer XOR holds them; the layout digest,
  which hashes shapes, frees them too.
- The hand-off constraints of 1.4 name the register nearest the mean
  arrival, which the new extraction makes another one at every corner; the
  budgets in time are the same. Hold at FF
  reads +4.2 ps against 1.2's +2.1 ps for that reason alone (same path,
  another reference register).
- The reserved-track check measures the spacing table only; end-of-line,
  corner and keep-out rules of M7 are left to sign-off's sampled DRC. The
  test wire of the views check and the LEF compare does the same.
- The cover withdraws every free M7 track that the 1.2 abstract left open
  (2,908 tracks, 58.4% of their length); a chip routed to the 1.2 abstract
  on free tracks must move those wires.
- The 1.1 and 1.2 digests hold no abstract, since they were written before
  digests hashed one; the 1.2 abstract is checked only by the LEF compare.
- The grade's `clk` budgets at SS count from a spare flop
  (`spare_c28_dff_0`), the register nearest the mean arrival there.
- The GDS merge rule is written three times (frozen, metal-only and grid
  levels) in the make files, and `scripts/clock_report.tcl` finds the port
  registers in its own way, apart from the tree and tune stages' shared
  procedure.
- The reserved-track check reads the DEF's wiring, vias and pins; it reads
  no fill or blockage, and no cell LEF of this kit has M7.

**Release 1.3.** Release 1.3 adds the 1.3 GHz speed grade `arboga_iwf_fast`:
the function of release 1.2, synthesized and laid out afresh for a 769 ps
core clock in the 1.2 part's outline, pins and mean clock insertion. Run 014,
the whole `make signoff` in a clean clone of commit 766023f (117 minutes),
signed off all four levels, but our own insertion check then failed on the
grade: its mean `clk` insertion was 273.6 ps at SS against 253.9 ps. Commit
994ea06 trims the insertion in the grade's tune stage, and run 015 ran the
grade's release step again in the same clone, moved forward to that commit
(33 minutes, exit 0). Later commits are records and documents. CI passed 28
of 28 on 766023f and on dc6fa22 (14 minutes, empty HOME).

- The 1.3 GHz grade is **signed off**: SIGNOFF PASS (28 checks passed,
  `record` writing the grade's rows), with `frozen` holding ports, pins, pin
  order and outline to the 1.2 metal-only database. Our own checks pass on
  it (scan shift, reset from X, netlist counts and SLVT after every stage,
  floorplan, spares, feed points, mean insertion at three corners, clock
  report, LEF compare, hand-off acceptance), each failing on its bad input.
- The 1.2 part's three levels are rebuilt by run 014 and **signed off**
  again (SIGNOFF PASS: 28, 29 and 29 checks passed), their DEFs identical
  to run 013's, and the rebuilt 1.1 ECO and 1.2 metal-only databases match
  the committed digests `eco/release-1.1.digest` and
  `eco/release-1.2.digest`. The trim touches no script of theirs.
- `signoff/pending` holds two rows, both for the early sign-off of the ECO
  and metal-only netlists in CI: before layout swaps in the scan flops, the
  `scan_in` bound and its hold false path match no path.

Known weaknesses of release 1.3:

- The longer common clock trunk that the plan counted on was not built. The
  grade's tree is the stock one, and its worst setup path gets 6.8 ps of
  common-path credit. The margin came instead from the SRAM clocks at the
  registers' mean, plain clock gates in place of DC ones, and repair that
  trades area for speed (specification, Speed grade).
- The insertion trim holds SS alone. TT and FF follow within 10 ps (188.8
  and 154.3 ps against 185.2 and 147.0), FF with 2.7 ps to spare.
- The grade's release step was run again on the fix commit in the clone of
  run 014, not as a second whole `make signoff`.
- The port-register move after the tree works on the tree's estimate and
  moved no register in the release build; the late branch that routing
  leaves over the parser's input registers is mended only by the tune
  stage's SLVT tree buffers.
- The lookup compare logic is not held between the map macros by a region;
  the map reads pass with 59 ps at SS as placed.
- The grade's `mgmt_clk` tree has a mean of 125.3 ps at SS against 144.3 ps
  in the 1.2 part. The plan held only `clk`; the register port's 2.0 ns
  budgets leave room for it.
- The insertion targets of `make fast-clock-insertion` are the 1.2 part's
  figures from the integration notes, not measured again in the same run.
- The layout stages' stamps still count the thread count, although the
  grade's database came out the same at four and eight threads.

**Release 1.2.** The release figures come from run 013, the whole `make
signoff` in a clean clone of commit 6d6e161 ([runs/013](runs/013-release-1.2.rst)),
154 minutes, exit 0. Before the run reached the metal-only level, the clone
was moved forward to ad837c9, whose changes are documents and the level's
rows of `runs/signoff.csv`. The first two tables above are those of run 012,
which run 013 repeats figure for figure. CI passed 25 of 25 on ad837c9.

Release 1.2 punts ICMP to a local endpoint (recognition step 2) as a
metal-only change on the release 1.1 database. The RTL, model, bench and
cases change by `eco/icmp.patch`, applied after the two patches of the late
change, and `make metal` rewires eleven spare gates on the rebuilt 1.1
database once it matches the committed digest. 1.2's views replace 1.1's in
chip assembly.

- The frozen design is **signed off**: SIGNOFF PASS (28 checks passed;
  `lock` is not applicable in a clone outside the working tree).
- The 1.1 ECO database, the start of the change, is **signed off** again
  (SIGNOFF PASS, 29 passed) and matches the committed digest of release 1.1.
- The metal-only level `arboga_iwf_metal` is **signed off**: SIGNOFF PASS
  (29 checks passed, `record` among them), with `base_layers` kept and M5
  to M9 and V4 to V8 held, and our own checks pass (digest, layer XOR,
  spares, units, wiring compare, floorplan, bench, scan shift, reset from
  X, each failing on its bad input). `signoff/pending` is empty.
- The hand-off views come from the metal-only database, and every
  acceptance check of the [integration notes](doc/integration.rst) passes
  on them. `arboga_iwf_layers_against_1.1.txt` goes beside them.
- The frozen, ECO and metal-only DEFs of run 013 are identical, byte for
  byte, to those of the working build.

These figures are estimates: timing through the SRAMs and the timing models
(the kit's SRAM views are typical-only, derated 10%), SRAM power and so the IR
drop (Liberty figure plus the specification's figure a macro), and DRC
(sign-off runs the deck on sampled windows).

Known weaknesses:

- The metal-only change leaves 40.3 ps of setup at `first_disp[0]` and
  48.1 ps at `first_disp[1]` (func, SS), now the block's worst setup path by
  0.9 ps. The first wiring, seven gates behind the old drivers, missed by
  48.7 ps, because x1 spares in clusters 20 to 60 um apart cost 50 to 150 ps
  a hop at SS; the pre-routing estimate had left that wire out
  ([runs/013](runs/013-release-1.2.rst)).
- Hold at FF on the metal-only database is +2.1 ps (+4.6 ps on the 1.1 ECO
  database), on the same `in_data[260]` path as below; the new wires run
  through the parser's input registers. It passes with less room.
- The old disposition drivers (a NAND2 and an AND3) stay in place without a
  load, as a metal-only change must leave them.
- The spare check's cover rule keeps single-kind spares (AND2, OR2, XOR2,
  AOI22, OAI22) in 40 of the 50 clusters, since those clusters are the only
  cover of some logic cells, so a later metal-only change has mostly NAND2,
  NOR2, inverters and buffers to work with.
- The routing session sees each grown net's held wires and its new branch as
  two nets and reports 14 shorts and minimum areas between them at their
  shared pin; the stage counts those apart, and the router's check of the
  spliced database and sign-off's DRC and LVS see the nets whole and pass.
- The digest's GDS layer hashes and the layer XOR depend on how KLayout
  prints shapes, so another KLayout version may need the digest written
  again from a rebuild of release 1.1.
- Eleven spare gates mean eleven instances whose names say `spare` but carry
  function; the used list `eco/metal_spares.txt` names them.
- Hold at FF is +3.2 ps on the frozen design (+7.0 ps in 1.0), and the `clk`
  port registers lie 27.1 ps from the mean arrival against our own report's
  30 ps (12.6 ps in 1.0). Both pass with less room, and they are one effect:
  the worst hold path runs from `in_data[260]` into
  `u_parser.pin_data[260]`, whose clock pin arrives 24 ps after the port
  budgets' reference register at FF. The rebuilt tree clocks some of the
  parser's input registers late (up to 27.1 ps after the mean at SS,
  `pin_data[258]`); that was read from the paths, not repaired.
- The spare flops are clocked from the tree, so they cost clock power while
  unused, in return for needing no clock wiring in a metal-only change.
- The spare check fails a cluster that has given up its last cell of a kind,
  so a metal-only change that uses one must name it in its record.
- The layout stages' records count the thread counts, so a run with other
  thread counts than the defaults rebuilds every stage.
- The timing models agree with the block within the acceptance bar, at FF
  with the least room: -1.90 ps of 2.00 ps allowed (`reg_rdata[27]` setup).
- The turnaround test that catches mutant 108 learns its cycle counts from
  its own run, since the specification gives none, so a change that moved
  every turnaround alike would pass it. The bench has 12 runs, sign-off's
  maximum.
- Chain 10 holds 656 flops after the ECO, against 636 to 638 in the other
  core chains, so a full shift takes 18 cycles more.
- The layout stages time the slow and fast corners in one session. The
  layout tool's timer was seen to give other clock arrivals at a corner when
  several corners are loaded than when it is loaded alone, so the flow's own
  hold repair may work from skewed figures. Sign-off times each corner
  alone.
- The port budgets' reference register is the one nearest the mean arrival
  at each corner, and at TT it lies in another branch of the clock tree, so
  the output slacks of `clk` carry another common-path credit than at SS and
  FF.
- The GDS cell check counts placed cells by master only, and the placement
  picture and the clock-skew report have no pass/fail check.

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
| `make signoff` | Every stage to GDS, the whole sign-off and our own checks, then the same for the ECO, the metal-only change and the strap move, the hand-off, the 1.3 GHz grade, the four release digests and the reserved-track check of every level |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and constraints, from the frozen design |
| `make eco` | The late change: patched copy, its synthesis, the ECO stage on the routed database, GDS and our checks |
| `make metal` | The metal-only ICMP punt: three-patch copy, its synthesis, digest check of the rebuilt 1.1 database, the spare wiring, routing and splice, GDS, layer XOR and our checks |
| `make metal-signoff` | Sign-off of the level `arboga_iwf_metal` |
| `make eco-signoff` | The ECO's whole sign-off, `signoff/arboga_iwf_eco.toml` |
| `make grid` | The strap move: digest check of the rebuilt 1.2 database, the move, GDS, layer XOR, netlist, spare, floorplan and reserved-track checks |
| `make grid-signoff` | Sign-off of the level `arboga_iwf_grid` |
| `make handoff` | The hand-off views of the 1.2 GHz slot from the strap move's database, with the integrator's acceptance checks and the layer XOR against 1.2 |
| `make reserved-tracks-released` | Every M7 shape of the five levels against a chip wire on each reserved track; 1.0 to 1.2 held to `eco/crowded_straps.txt` |
| `make placement-image`, `make pin-table`, `make spare-table` | The README's placement picture and the integration notes' pin and spare-cluster tables, from the routed ECO database |
| `make fast-gds`, `make fast-STAGE` | The 1.3 GHz grade's stages (any target with `GRADE=fast`), into `build/arboga_iwf_fast/` |
| `make fast-release` | The grade's layout, sign-off, own checks, views and their acceptance, LEF compare; the last step of `make signoff` |
| `make release-digests`, `make later-digests` | The rebuilt 1.1 ECO and 1.2 metal-only databases, and the 1.3 grade and 1.4 strap move with their abstracts, against their committed digests |
| `make turnaround` | The bench's register-port turnaround run, alone |
| `make cases` | Regenerates `tests/cases/` from the reference model |

Stages rerun when the content of their inputs changes, and each saves its
database under `build/arboga_iwf/`.

CI (`.ci/run`) runs the model's self-test, the generated cases, sign-off's
lock, design, bench, coverage and mutant checks, the flow through placement
with its guards, equivalence of the placed netlist, the early sign-off of
all five levels (the frozen design and the 1.3 GHz grade on their placed
databases, the ECO, metal-only and strap move levels on their synthesized
netlists), the floorplan, reserved-track, spare, netlist, scan and reset
checks with their bad cases, and the turnaround test's bad case: 31 steps,
18 to 20 minutes with an empty HOME (970bbba, ee550c7, c9fa591).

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
| `signoff/` | Sign-off configurations of the five levels, the specification's limits for each grade, power feed points, open items |
| `tools/` | Tool commands, synthesis script and versions |
| `runs/` | The run table and a record of each run that decided something |

What each release contains is in [CHANGES.rst](CHANGES.rst).
