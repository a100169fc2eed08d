Design review
=============

The plan was reviewed before design work, against the requirements and the
plan alone. The review worked concrete cases through it and kept only faults
that a failing case shows. A second reading of the plan added five cases (R1
to R5). Each row gives the failing case, its
severity, what changed, and the bench run or sign-off check that covers it.
Bench runs are named by their plusargs (``test=interrupt``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - ``out_ready`` low for one cycle while a beat is on the pins: with a
       registered ``out_ready`` the next beat was chosen without knowing it,
       so a beat is lost or shown twice.
     - serious
     - ``out_ready`` drives the egress register's load enable directly; a
       skid entry takes the beat already launched; the back end stalls on
       the registered copy.
     - ``test=random`` (both seeds), ``test=stall``; timing of the
       ``out_ready`` path in sign-off's ``slack``
   * - O2
     - Starts at cycles 0, 2 and 4 put three frames between the lookup and
       the merge, but the back end held only one beside the current one.
     - moderate
     - B1, B2 and M each hold their own frame's fields and stall together.
     - ``test=workload`` (one frame every two cycles)
   * - O3
     - A one-beat frame in cycle 20 is seen only in cycle 21, so a second
       start is accepted in cycle 21.
     - moderate
     - ``in_ready``'s next value reads ``in_valid``, ``in_sop`` and
       ``in_eop`` from the pins.
     - ``test=interrupt`` (one-beat frames back to back)
   * - O4
     - A one-cycle ``out_ready`` drop moves back-end profile reads onto the
       cycles that register writes use.
     - moderate
     - The profile read moved to the front end, right after the map hit.
     - ``test=regs`` (writes during traffic)
   * - O5
     - An Echo Request to a local endpoint left as BYPASS and never reached
       the control processor.
     - moderate
     - Every GTP-U message other than G-PDU to a local endpoint is PUNT.
     - ``test=directed``
   * - O6
     - W = 48 gives 11 shift amounts, and a BYPASS frame between forwarded
       ones needs shift 0.
     - moderate
     - (W - 8)/4 + 2 inputs for each output byte, one unshifted.
     - ``test=random`` (mixed dispositions)
   * - L1
     - A core reset at beat 4 of an 8-beat frame: beats 4 to 7 arrive after
       the clear without a start, enter the FIFO with no descriptor, and
       every later frame leaves under its predecessor's descriptor.
     - serious
     - Beats outside an open frame are dropped ahead of the FIFO and the
       parser; a start inside an open frame closes it with ERROR.
     - ``test=core_reset``, ``test=interrupt``
   * - L2
     - The egress register held by a closed clock gate keeps ``out_valid``
       high through a core reset.
     - serious
     - A clock gate's enable is its bank's enable or the synchronized reset.
     - ``test=core_reset`` (``out_valid`` low during reset with
       ``out_ready`` low before it)
   * - L3
     - A profile rewritten while queued frames still use it: the frames
       leave with the new tenant's VNI.
     - serious
     - Both table reads happen before the queue, and each descriptor
       carries its own profile fields.
     - ``test=regs`` (profile rewrite under backpressure)
   * - L4
     - Same case as O1, from the limits side.
     - serious
     - As O1.
     - As O1
   * - L5
     - A one-cycle ``mgmt_rst_n`` pulse just after a read's acknowledge: the
       next access sees the stale acknowledge and returns old data.
     - moderate
     - Held fields and the core's read data have no reset; after the reset
       ``u_mgmt`` waits for its synchronized acknowledge to read 0 for two
       cycles.
     - ``test=mgmt_reset``
   * - B1
     - Profile macros' clock pins at the far end of routing-only channels:
       about 110 ps of clock slew against a limit of 60 ps.
     - serious
     - Profile pairs flipped (west R180, east MX) so their clock and address
       pins face the band below.
     - Floorplan check in CI; sign-off's ``clocks`` and ``electrical``
   * - B2
     - The FIFO block draws 12 mW in 61 x 58 um, and with one source point a
       bump the worst rail reads about 2.6%.
     - moderate
     - Each bump is modelled as sources on every M9 strap under a 16 um pad,
       and the FIFO block is placed with a bump of each rail inside it.
     - Sign-off's ``ir``
   * - B3
     - ``scan_en`` held constant in every mode leaves the gated registers
       untimed in shift, and sign-off rejects such an enable.
     - moderate
     - ``scan_en`` is free in ``shift`` and in the flow's constraints, and
       timed against the 2.0 ns shift budget.
     - Sign-off's ``sdc`` and ``slack`` in mode ``shift``
   * - B4
     - Sizing by synthesized count leaves the routed netlist well over
       50,000 cells once hold buffers are in.
     - moderate
     - None: the requirements count cells at synthesis, as sign-off's size
       check does. The routed count is reported beside it.
     - Sign-off's ``size``
   * - R1
     - The crossbar holds ``out_ready`` low until it sees ``out_valid``;
       with the egress register loaded only on ``out_ready`` the slice
       never sends and hangs.
     - serious
     - The egress register also loads when it is empty; the back end stalls
       on ``out_valid & !out_ready``.
     - ``test=egress_wait``
   * - R2
     - The first fragment of a 1,536-byte GTP-U packet is forwarded and
       ends as ERROR, and the later fragments leave as BYPASS.
     - moderate
     - Recognition step 4: MF set or a nonzero fragment offset at a local
       endpoint gives PUNT, ahead of the port check.
     - ``test=directed``
   * - R3
     - "Ends inside the parse span" read as the window punts a valid
       79-byte G-PDU, and ties the result to the window size.
     - moderate
     - Step 10 punts only frames that end before the inner base header is
       complete; absent port bytes hash as zero.
     - ``test=window``, ``test=directed``
   * - R4
     - A start inside an open frame leaves no beat to carry ERROR, and two
       starts can come in consecutive cycles.
     - moderate
     - The start beat becomes the open frame's last beat, with ERROR; it
       starts no lookup, and its frame's later beats are dropped.
     - ``test=interrupt``
   * - R5
     - A management reset while a write waits for the map clear: the core
       later samples held fields that a new access is loading, and its
       acknowledge completes the new access.
     - moderate
     - The core cancels a waiting access when its synchronized request
       falls, and after a reset ``u_mgmt`` keeps the request low and the
       held fields unchanged for eight cycles.
     - ``test=mgmt_reset``

The review also checked, and found sound, the byte offsets and the key in
beat 0, the 64-byte header, the length arithmetic, the 11-cycle latency, the
table sizes and address map, the outline and macro row, pin counts per edge,
the map read-plus-compare cycle, the port budgets, the crossing bounds and the
size of the late change.

Findings on the landed design
-----------------------------

A reading of the signed-off design and its hand-off, and the one surviving
mutant, gave these rows. Each is fixed or answered with a reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - The interface constraints said that the last flop of each chain drives
       ``scan_out`` in every mode, and gave it 2.0 ns against the 833 ps
       clock in the functional mode. The stitch stage drives ``scan_out``
       through an AND with ``scan_en``, so there it is constant and the
       constraint described no path.
     - minor
     - The ``scan_out`` budgets moved to the layout constraints, where
       ``scan_en`` is free, and the functional mode gives none. The
       functional constraints' synthesis is unchanged, byte for byte.
     - Sign-off's ``sdc``, ``constrained`` and ``exceptions`` on both levels
   * - H2
     - The hand-off constraints and the timing models depended on the
       sign-off environment's mean-arrival procedure, which chip assembly
       does not have.
     - moderate
     - The view stage resolves the reference pins on the routed database, one
       constraint file for each mode and corner, with plain
       ``-reference_pin`` options.
     - ``check-handoff-sdc`` (port slacks within 0.01 ps of the project's
       constraints) and its bad case, in ``make handoff``
   * - H3
     - ``eco/design.json`` and the ECO's sign-off configuration were kept by
       hand as copies of the frozen design's files, and nothing held them in
       step.
     - minor
     - ``eco/check_copies.py`` allows only the ECO's paths, name,
       ``[frozen]``, goals and scan-insertion reason to differ.
     - ``make eco-copies`` and ``eco-copies-bad`` in CI
   * - H4
     - The README's routed picture hides the eight FIFO macros and the units'
       regions, so the floorplan can't be judged from it.
     - minor
     - A placement picture with the 20 macros named, the cells coloured by
       unit and the pin edges marked leads the README, and the routed one
       moved to the specification's floorplan section.
     - ``make placement-image``
   * - H5
     - The core clock has 67 ps of skew at 833 ps.
     - none
     - No change. About half of it is the gap between early and late arrival
       under the 5% derates, and the tree's own imbalance costs the worst
       setup path 7.5 ps. The specification's clock tree section gives the
       early and late sinks.
     - ``make clock-skew`` on the run 007 database
   * - H6
     - Mutant 108 survived: the map request held until the register port's
       request falls repeats the map access, which changes no data at the
       ports.
     - minor
     - The repeated access delays the acknowledge's fall by a core cycle,
       which can cross a ``mgmt_clk`` edge only when the ``clk`` period is
       over a quarter of the ``mgmt_clk`` period. The bench's ``turnaround`` run uses a fixed
       3:1 clock ratio and requires the same turnaround after every access
       that crosses, as the interface now states. The RTL is unchanged.
     - ``test=turnaround``, ``make turnaround-bad``; sign-off's ``mutants``

Release 1.1
-----------

Building the units apart and adding spare cells for release 1.1 raised four
cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Units kept with the ports of their text keep logic that only an unread
       port needs: ``u_profile.result_profile[117]``, the 16 queue-entry
       flops of bit 117 and their select, 29 registers and 134 cells in all.
       The ECO would then meet flops that already exist in the base, and the
       base would hold logic without a function.
     - serious
     - The flat netlist is swept of every cell that nothing reads, after
       synthesis and before layout. The frozen netlist has the 9,785
       registers of release 1.0.
     - The synthesis counts (``unread_registers 29``), the register record,
       and ``make eco-units``, in which ``u_profile`` and ``u_fifo`` only gain
       cells
   * - N2
     - The ECO written for the flat 1.0 netlist does not fit the new base,
       and a copy of the patched synthesis' cells that finds their inputs by
       net name reads the wrong signal wherever layout has rebuilt a gate:
       sign-off's equivalence showed ``u_builder.b1_spare_copy`` differing.
     - serious
     - The ECO is derived again from the unit-by-unit difference. It copies
       the cells that ``u_profile`` and ``u_fifo`` gain together with the
       gates back to the registers and SRAM outputs that drive them, and
       finds only those by name.
     - ``make eco-units`` and ``eco-units-bad``; sign-off's ``equiv`` on the
       ECO database
   * - N3
     - A spare flop taken as the nearest chain neighbour would put an unused
       flop into a scan chain, and a metal-only change would then break the
       chain.
     - moderate
     - Spare flops are created after stitching, and the ECO's neighbour
       search stops if it meets one in a chain. The scan check counts every
       flop outside the chains, spares aside, and fails if there is one.
     - ``make scan-chains-bad`` (one functional flop cut out);
       ``eco-scan-shift`` through every chain after the ECO
   * - N4
     - The ECO's added-area goal divided by the 1.0 frozen cell area,
       7,647.4 um2, so the 1.1 ECO, which adds 16.0 um2 to a base that has
       grown by the spare cells, read 2.05% and failed its goal.
     - minor
     - The goal counts from the 1.1 frozen cell area, 7,788.1 um2 with the
       spares.
     - Sign-off's ``goals`` and ``record`` on the ECO database in run 012

Release 1.2
-----------

The plan for the metal-only ICMP punt was read for faults at limits, mode
changes and budgets of a spare-cell change with no cell added.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - M1
     - Nothing tied the rebuilt start to the released masks. A rebuild with
       another tool version that places one hold buffer a site away would
       pass ``base_layers`` against itself, and the new wiring would be
       drawn for a placement that is not the released one.
     - serious
     - A digest of the 1.1 ECO database (every instance with master, place
       and orientation, fill and taps, a hash of each GDS layer), written
       from a clean rebuild of fed06a6, is committed. The metal stage starts
       only once the rebuilt start matches it, and the new database is held
       to it with M1 to M4 free. A layer XOR against the 1.1 GDS goes with
       the views.
     - ``make metal-digest``, ``metal-digest-bad`` (a filler moved one site,
       an M5 shape moved), ``metal-digest-after``, ``metal-xor`` and
       ``metal-xor-bad``
   * - M2
     - Renaming used spares fails ``base_layers``, since the check matches
       cells by name, and an ``except`` on the names would stop it holding
       exactly the cells that changed.
     - moderate
     - Instance names are kept. The spare check counts a spare as used by its
       connections and compares the used spares with a committed list.
     - ``make metal-spares`` and ``metal-spares-bad``; sign-off's ``frozen``
       on the metal database
   * - M3
     - Steps 1 and 2 both give BYPASS, so synthesis could have merged them
       and left no net equal to step 1's result, which a ping to an address
       that is no endpoint needs to stay BYPASS.
     - moderate
     - The fan-in of ``first_disp`` is traced by simulation of the released
       netlist against the RTL's step 1. Exactly one net equals it, so no
       rebuild from the endpoint hits is needed.
     - ``scripts/trace_disposition.py`` in the metal stage, which stops unless
       exactly one net matches; sign-off's ``equiv``
   * - M4
     - Routing an existing net again on M1 to M4 would remove its shapes on
       the held layers; the byte-23 register outputs also run east.
     - moderate
     - New wires are routed with every other net held fixed. Existing nets
       keep their wiring and gain a branch from their pin nearest to the new
       loads, and only nets that lie on M1 to M4 alone are routed again
       whole. The stage
       stops if any held-layer shape of any net changes.
     - ``scripts/compare_wiring.py`` in the metal stage; sign-off's
       ``frozen`` with ``layers`` M5 to M9 and V4 to V8
   * - M5
     - Byte 23 read before the end-of-frame mask would punt a 20-byte frame
       whose stale byte 23 is 1 when endpoint 0 is valid at 0.0.0.0.
     - minor
     - The compare takes the masked byte: the mask net is one of its terms,
       found by the trace.
     - Directed frames of 20, 23 and 24 bytes with protocol 1 on the bus
       after an endpoint at 0.0.0.0; sign-off's ``equiv``
   * - M6
     - Tie-high inverters for AOI22 or OAI22 used as two-input gates would
       take both inverters of the busiest parser cluster.
     - minor
     - No constant 1 is used. The change takes NAND2, NOR2, one AND2 and
       three inverters, each of which serves as logic.
     - ``make metal-spares`` (the used list)

Release 1.3
-----------

The plan for the 1.3 GHz speed grade, the 1.2 function laid out afresh for a
769 ps core clock in the 1.2 part's slot, was read for faults against its
budgets, at its limits and at the swap of one part for the other in a chip.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - Swapping the views is not a drop-in. The 1.2 abstract's M7 is the
       block's own drawn shapes, so a chip wire on a free non-reserved M7
       track over the slot would short to the grade's new wiring. A tree
       built for about 180 ps would clock the slice about 74 ps before 1.2's
       253.9 ps mean, and the neighbours' ingress setup and egress hold would
       lose as much. Netlist, SPEF and chain lengths change too.
     - serious
     - The grade's abstract blocks every non-reserved M7 track over the
       outline and keeps the reserved ones clear. The mean ``clk`` insertion
       is held to 1.2's at each corner: the tune stage trims the SS mean by
       the flavour of the tree's top levels, after run 014 found the routed
       tree 20 ps late. The integration notes list every
       view that changes, with the grade's chain table. The grade's M7
       straps also sit on their tracks, 32 nm from the reserved tracks'
       wires, where 1.2's stand 16 nm from them.
     - ``make fast-compare-lef`` and ``fast-compare-lef-bad`` (moved and
       missing pin, uncovered free track, blocked reserved track, wider
       outline, missing layer); ``make fast-clock-insertion`` and its bad
       case; sign-off's ``frozen`` (ports, pins, pin order, outline of the
       1.2 metal-only database); the grade's floorplan check with its strap
       spacing bad case
   * - G2
     - The 769 ps budgets left out the derated clock cost. The map read
       keeps about 430 ps after the SRAM access and the clock, not 480, and
       the 1.0 logic takes 420 to 443 ps.
     - serious
     - The map read was timed with the clock cost in. Fed from one level
       above their leaf, as in 1.2, the map macros' clock pins arrived 60 to
       76 ps after the registers' mean, and the reads missed by up to 34 ps
       after the tree (the flow's estimate). Each SRAM clock buffer now hangs where it arrives
       nearest the registers' mean, and the paths into the macros were timed
       again.
     - Sign-off's ``slack`` on the grade; ``make fast-clock-report`` (SRAM
       clock pins against the mean)
   * - G3
     - Spare clusters as kept can't carry a metal-only change at 769 ps:
       1.2's change would leave -23.7 ps at ``first_disp[0]``, and one x1
       RVT hop costs 50 to 150 ps at SS.
     - minor
     - The grade's clusters hold the same kinds, counts and reach in LVT
       and at x2 drive where the kit has one (AOI22 and OAI22 stop at x1).
       The specification says that a metal-only change on the grade is
       timed before it is wired and needs about 60 ps at its endpoint.
     - ``make fast-check-spares`` and ``fast-check-spares-grade-bad`` (an
       RVT x1 cell in a grade cluster)
   * - G4
     - Nothing confined SLVT to the failing cones: placement repair once
       took it from 1.8% to 16.1% with every endpoint passing.
     - minor
     - Synthesis and every repair of the grade use LVT and RVT only. One
       stage on the routed database swaps SLVT into the cells of paths under
       the target, into the tree buffers of late branches and into the
       tree's top levels for the insertion trim. The netlist
       check fails above 25% after every stage.
     - ``make fast-slvt-stages`` and ``fast-slvt-stages-bad``,
       ``fast-check-netlist-grade-bad``
   * - G5
     - The shared floorplan check held utilization to 48 +/- 0.5% in a
       fixed outline, which leaves a 769 ps synthesis 4.4% of cell growth.
     - minor
     - The grade's check holds die and core to 1.2's exactly and caps the
       starting utilization at 52%.
     - ``make fast-check-floorplan-grade`` and
       ``fast-check-floorplan-grade-bad`` (die 1 um wider, three more
       macros)

Release 1.4
-----------

The plan for the strap move, with the released grid, abstract and
reserved-track scripts, the integration notes and runs 013 and 014, was read
for faults against the kit's M6 to M8 rules, at limits and across releases.
Its statement of the move's direction was wrong: in each strap gap VSS
stands 16 nm west of the west free track and VDD 16 nm east of the east one,
so VSS moves east and VDD west. The reading also took the merged M6 and M8
shapes to stay the same everywhere, which fails at the straps' ends (S6,
found in the first run of the move).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - S1
     - The abstract's M7 cover leaves no reserved track usable. The kit sets
       ``USEMINSPACING OBS OFF``, so a 96 nm strip over a gap's two free
       tracks needs 72 nm to a chip wire and gets 32 nm. The released 1.3
       abstract has this cover.
     - serious
     - The cover of both grades is one 32 nm rectangle on each free track,
       and the views stage fails on a drawn M7 shape outside it. The 1.3
       abstract is reissued with its layout unchanged.
     - ``check-views-cover-bad`` and ``compare-lef-bad`` (the cover joined
       into strips fails on all 1,454 reserved tracks); the same checks on
       the released 1.3 abstract; ``later-digests`` (the grade's database
       matches the 1.3 digest, its abstract differs on M7 alone)
   * - S2
     - A 32 nm check on every level would stop ``make signoff`` and CI on
       the 962 crowded straps of the released grid, and run as an expected
       failure it would hide other floorplan misses.
     - serious
     - The spacing measure is a check of its own,
       ``scripts/check_reserved_tracks.py``. Releases 1.0 to 1.2 pass only
       when what it finds equals ``eco/crowded_straps.txt``. The floorplan
       check keeps its other items.
     - ``reserved-tracks-released`` on all five levels,
       ``check-reserved-tracks-bad`` (a list one entry short, a listed strap
       moved, the 1.2 database without the list), ``reserved-tracks-placed``
       in CI
   * - S3
     - No 1.3 digest existed, and no digest covered an abstract.
     - moderate
     - ``eco/release-1.3.digest`` from a clean rebuild of 994ea06, written
       before any script of 1.4 changed, with its abstract. The layout digest
       hashes a LEF's header, pins and each obstruction layer.
       ``eco/release-1.4.digest`` covers the strap move with its abstract.
     - ``later-digests`` and ``later-digests-bad`` (a filler moved, a pin
       moved in the abstract, one cover rectangle gone)
   * - S4
     - The new cover takes free tracks from a chip that routed to the 1.2
       abstract, which drew only the block's own M7 shapes.
     - moderate
     - The integration notes say that the cover withdraws the free tracks
       (the requirements reserve only every third for the chip). The LEF
       compare reports how many.
     - ``grid-compare-lef``: 2,908 free tracks withdrawn, 388 of them open
       over their whole length in 1.2, 58.4% of the free tracks' length
   * - S5
     - The M7 straps carry current: half the M8 straps reach M6 through up
       to 1.12 um of M7.
     - minor
     - Statement corrected in the floorplan script and the specification. No
       cut is left out without a new drop analysis.
     - Sign-off's ``ir`` on the grid level, before and after table in the
       run record
   * - S6
     - The grid generator ends each M6 and M8 strap at the edge of its last
       cut array, so the end arrays, moved outward, lengthen M6 and M8 by
       16 nm. One of them then broke M6 spacing to the pin wire of
       ``in_data[70]`` (router check).
     - moderate
     - Arrays whose moved enclosure would leave their M6 or M8 strap are left
       out (166 V6 and 165 V7 of about 239,000), and the VDD strap at
       x 1.312 um, left with none, is taken out. M6 and M8 stay as released.
     - ``grid-xor`` (M6 and M8 merged shapes unchanged), the router's check
       in the grid stage, sign-off's ``ir`` and ``drc``

Release 1.5
-----------

The plan for the compact part, the 1.2 function laid out afresh in 80% of
the 1.2 slot, was read with the kit's technology and macro views for faults
in ordinary operation, at limits and against the budgets. The fixes below are
what the layout does as built, which in two places differs from the plan's
fix: the band keeps the 1.2 part's grid, since a denser one cost timing for
little drop (run 019), and the FIFO block is one row of eight register
files.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The macros draw about 48 of the 164 mW, so the cells' current flows in
       the band, whose area outside the FIFO block falls from 24,352 to
       16,410 um2. Scaled by that density (1.48 times), the 1.2 part's drop
       of 1.45% would reach about 2.15%.
     - serious
     - The grid is the 1.2 part's, with the M7 straps on their free tracks,
       and the drop stays under 2%: the placed estimate read 1.0 to 1.2% on
       the trial floorplans, and sign-off reads 1.19% (8.3 mV) on the worst
       rail. The worst drop lies at the FIFO register files' pins, which the
       SRAM grid feeds, not in the band's cells (6.7 mV). The M8 and M9
       straps already stand 0.08 um apart, so the one denser step left is
       the band's rail taps on M5: a trial at half their pitch (run 019)
       lowered the cells' drop by 13% and the worst by 0.02 points, and cost
       16 ps of setup and 7 ps of hold, so it was not kept. The FIFO block
       lies over the VDD bump at (100, 50) um and the VSS bump at
       (75, 25) um. At 28 um tall it holds no whole 16 um pad, so the
       floorplan check counts a bump as held when its centre lies inside the
       block.
     - Sign-off's ``ir`` (VDD 1.19% and VSS 1.15% in runs 018 and 019; the
       trial grid in run 019); ``make compact-ir-estimate`` and
       ``compact-ir-estimate-bad``; the FIFO item of ``make
       compact-check-floorplan-compact`` and its ``fifo`` bad case (the block
       moved 6 rows south)
   * - C2
     - The plan called every limit but the outline 1.2's, while (5,845 +
       18,726) / 40,831 um2 gives a starting utilization of 60.2%. The 1.2
       part's 48% would need a die of about 52,200 um2, 125% of the slot.
     - serious as worded
     - The part is an area recovery, so its starting utilization follows from
       its slot and is stated as its own, beside the 48% that stands for the
       1.2 part and the grade. The locked limits are 1.2's with a
       ``die_area_um2`` goal of at most 41,730 um2. Utilization is no
       sign-off limit, so it has no pending row.
     - ``make compact-check-floorplan-compact`` (die against the settings and
       the goal, 41,727 um2, utilization reported as 60.2% in run 018) and
       its ``wide`` bad case (die 1 um wider); sign-off's ``goals``
   * - C3
     - A compare in the middle of the band would send each way's 92-bit
       bucket up to 62 um on the one-cycle map path. The map macros'
       ``addr_in``, ``we_in``, ``ce_in`` and ``clk`` pins sit at their north
       ends, 84 um from the band, and that much clock wire adds 33 to 52 ps.
     - serious
     - Each way's bank select and compare are placed in a region 12 um deep
       at its channel's mouth (``way_mouth_depth``) and send only the hit
       and the 10-bit index to the central hit select. Each map macro's
       clock comes from its own buffer at the channel mouth
       (``sram_buffer_at_mouth`` in ``flow/cts.tcl``), fed from the tree net
       that arrives nearest the registers' mean on the placement estimate.
       That estimate left the routed map clocks 23 to 46 ps early (run 018),
       so the route stage measures them on the global routes and puts one or
       two delay cells ahead of each buffer (``sram_clock_trim``,
       ``flow/sram_clocks.tcl``, run 019). The address wire is timed with the
       other paths into the macros. The map reads against the 1.2 part's are
       in the table below.
     - ``make compact-map-read-compare``; ``make compact-clock-report``;
       sign-off's ``slack``
   * - C4
     - Six 7.9 um channels and 200.64 um of macros need 248.04 um in a
       248.02 um core, and 4,593 x 609 is not the core nearest 3:2.
     - minor
     - Core 4,591 sites x 610 rows (247.91 x 164.70 um), die 250.07 x
       166.86 um (41,727 um2, width over height 1.499), channels of 145 sites
       (7.83 um), which leave 0.29 um between the map and profile pairs, and
       a band of 298 rows (80.46 um). The FIFO block is one row of eight
       register files, 122.9 x 28.0 um, in place of the plan's two rows of
       four (61 x 58 um), which overflowed global routing or failed it at
       every x tried (run 017).
     - ``make compact-check-floorplan-compact`` and its ``wide``,
       ``channel`` (a map channel of 144 sites), ``south`` (a profile bank
       one row south) and ``mirror`` bad cases; run 017
   * - C5
     - The west edge has 522 pins and the east 524, not 530. A pitch of
       0.30 um lies on no track, and 261 M6 pins at 0.32 um need 83.5 um of
       an 80.46 um band.
     - minor
     - West and east pins stand in the band in byte groups alternating M4
       and M6, on their layer's tracks at 0.288 um on M4 and 0.256 um on M6
       (``stream_pin_pitch``). The west edge has 266 M4 and 256 M6 pins, the
       east edge 268 and 256, from y 3.66 to 80.59 um (run 018).
     - ``make compact-check-floorplan-compact`` and its ``side`` (an east pin
       on the west edge) and ``pitch`` (an M6 pin one track off) bad cases

The map reads were measured on sign-off's slow-corner parasitics in mode
``func`` (``make compact-map-read-compare``, runs 018 and 019). Lateness is the late
arrival at the eight map macros' clock pins against the mean late arrival
at the ``clk`` registers, and the slack is the worst setup slack of the
paths that start at a map macro, all of which end at ``u_lookup.hit_profile``
in the compact part. The 1.2 part is read on the strap move's database,
which keeps the 1.2 layout of the macros and their clocks.

.. list-table::
   :header-rows: 1

   * - Part
     - Register mean
     - Map clock lateness
     - Worst map read slack
   * - 1.2 GHz part (release 1.4)
     - 269.5 ps
     - +23.8 to +43.6 ps
     - 80.2 ps
   * - Compact part, run 018 (tapped on the placement estimate)
     - 289.1 ps
     - -46.4 to -23.4 ps
     - 79.4 ps
   * - Compact part, run 019 (trimmed on the global routes)
     - 290.5 ps
     - -8.8 to +14.7 ps
     - 74.6 ps

Trimmed, the map clocks lie within 15 ps of the register mean, and the read
keeps 74.6 ps, 5.6 ps less than the 1.2 part's.
