Integration notes
=================

Arboga-IWF is delivered as a hard block with one instance per port group. This
page is for the engineer who places it in the chip: what the block needs
around it, and what it leaves for the levels above. The ports and registers
are in :doc:`interface`, and the layout is derived in :doc:`plan`. Figures
come from the release run named in the README unless a row says otherwise.

Outline and pins
----------------

The die is 279.18 x 186.84 um with the core 1.08 um inside it on every side.
Ingress pins are on the west edge, egress pins on the east edge, both in the
south band, and the register port, clocks, resets and scan ports are centred
on the south edge. The north edge has no pins. :doc:`pins` gives the outline
and every bus by edge and layer, with its span along the edge. That page is
generated from the 1.2 GHz part's routed database by ``scripts/pin_table.py``
(``make pin-table``), and the part's release target fails if it is stale.

Views
-----

``make slot-release`` builds the hand-off views of the 1.2 GHz part from its
routed database into ``build/arboga_iwf_slot/views/``, and runs the
acceptance checks below on them. ``make views`` writes the same set from the
frozen level into ``build/arboga_iwf/views/``. The 1.3 GHz speed grade and
the compact part have views of their own, described under Release 1.3 and
Release 1.5.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``arboga_iwf.gds``
     - Standard cells kept as instances. The 20 SRAMs are empty cells named
       ``fakeram_256x128`` and ``fakeregfile_64x64``, which the chip's GDS
       merge fills from the kit
   * - Abstract
     - ``arboga_iwf.lef``
     - Signal pins on M4, M5 and M6, VDD and VSS on the M9 straps. M1 to M6
       and M8 are blocked over the whole outline, M7 by one 32 nm rectangle
       on each free track, so every reserved M7 track takes a chip wire, and
       M9 carries the drawn shapes
   * - Timing model
     - ``arboga_iwf_SS.lib``, ``arboga_iwf_TT.lib``, ``arboga_iwf_FF.lib``
     - Functional mode, one per corner, each written in a session of its own
   * - Netlist
     - ``arboga_iwf.v``
     - The routed netlist with scan stitched, fillers and taps included
   * - Parasitics
     - ``arboga_iwf_SS.spef``, ``arboga_iwf_TT.spef``, ``arboga_iwf_FF.spef``
     - Extracted from the routed layout
   * - Constraints
     - ``func_SS.sdc`` to ``shift_FF.sdc``
     - The block's own modes with the shared files inlined, one file for each
       mode and corner, and the port budgets as assumed here

The timing models are written from the functional constraints without the
input driving cell, because the model would otherwise add that cell's delay
to every arc. The 5% on-chip variation derates are included in the arcs.
``scan_en`` is held low in this mode, which also holds every ``scan_out`` low,
and ``reg_addr[1:0]`` are not read, so these ports have no arcs. The kit's
extraction rules hold one RC model, so the three parasitic files come from
the same wire values and the corners differ in their cells only.

The port budgets count from the clock pin of the functional register nearest
each clock's mean arrival at that corner, and that register is another one at
each corner. Spare flops are passed over, because a metal-only change may
take one. Each constraint file names the pin found at its own corner in
plain ``-reference_pin`` options, so it needs no procedure of the block's own
environment, but a timing session must read the file of the corner it
loads. On the release 1.1 ECO database the slow corner's file read at TT
moved port slacks by up to 18.5 ps (``in_ready`` setup), and the
constraints check's bad case holds each part's files to the same rule.

Acceptance checks
~~~~~~~~~~~~~~~~~

Each part's release target runs these on its views, and each has a bad
input that it is seen to reject.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it compares
   * - Completeness
     - ``check-views``
     - Every view is present, the Liberty arcs cover every port but the
       untimed ones, and the abstract's outline and pins equal the GDS's
   * - Constraints
     - ``check-handoff-sdc``
     - Port slacks of the routed database with SPEF under the hand-off
       constraints and under the project's, within 0.01 ps (a correct file
       agrees exactly), at every corner in both modes, and each reference
       pin on the functional register nearest the mean arrival
   * - Timing model
     - ``check-model``
     - Each port's worst setup and hold slack through the model against the
       routed netlist with SPEF, within 1% or 2 ps, at every corner
   * - Netlist
     - ``check-handoff-netlist``
     - The same cells and nets as sign-off's final netlist of the part's level
   * - GDS cells
     - ``check-gds-cells``
     - Every cell that the netlist names is placed in the GDS as often, and
       only the SRAMs are left for the chip's merge
   * - Pin table
     - ``check-pin-table``
     - :doc:`pins` against the routed DEF

The SRAM timing views of the kit are typical-only, so every timing figure that
involves them, the block's timing model included, is an estimate.

Clocks and resets
-----------------

``clk`` (833 ps) and ``mgmt_clk`` (4 ns) are independent. The block
synchronizes everything between them, and the chip must not time them
together. Both clocks enter on the south edge and each has its own tree inside
the block. The chip's clock tree must deliver each clock pin early by the
block's insertion delay, which the timing models carry. The 1.2 GHz part's
layout trims the mean ``clk`` insertion at SS to the figure below, which the
chip's tree was built for, and the sign-off checks hold the means at all
three corners within 10 ps of it. On the part's routed database of run 022,
as the mean of each register's midway arrival (the 100 spare flops are
``clk`` registers):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS, earliest to latest, mean
     - TT mean
     - FF mean
     - Target means (SS, TT, FF)
   * - ``clk``
     - 10,192
     - 218.7 to 285.6 ps, 248.7
     - 181.6 ps
     - 144.8 ps
     - 253.9, 185.2, 147.0 ps
   * - ``mgmt_clk``
     - 236
     - 134.9 to 160.8 ps, 148.0
     -
     -
     -

The SRAM clock pins of ``clk`` arrive from 40.4 ps before to 27.9 ps after
the register mean at SS, and every port register lies within 13.8 ps of it
(``make slot-clock-report``). The specification's clocking section gives
where the spread comes from.

The ``mgmt_clk`` pin drives one clock buffer beside it, so the chip's clock
driver sees the pin capacitance that the timing models give. The ``clk``
pin drives the net to its tree's root, 49 um into the 1.2 GHz part (33 um
in the grade and the compact part), whose resistance the models cannot
show: timed through a model, a ``clk`` port path reads up to 1.75 ps from
the block, inside the acceptance check's 1% of the path. Every output
port's net holds only its driver, so no inner path depends on the chip's
load on an output.

``rst_n`` and ``mgmt_rst_n`` are asynchronous at the pins and synchronized
inside. Both clocks must run while a reset is low, and each reset must stay
low for at least four cycles of its clock. After ``rst_n`` rises the map clear
takes 258 cycles, and ``in_ready`` stays low until it ends.

Port budgets and neighbours
---------------------------

The block assumes a ``BUFx4_ASAP7_75t_R`` on every input, 10 fF on the
``out_*`` pins and 5 fF on the other outputs. The functional budgets, outside
the block, are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``in_*`` inputs and ``in_ready``
     - 375 ps of the 833 ps cycle
   * - ``out_*`` outputs and ``out_ready``
     - 415 ps
   * - ``reg_*``
     - 2.0 ns of the 4 ns cycle

The neighbours must honour the streaming and register protocols of
:doc:`interface`, in particular:

- ``in_ready`` may fall whether or not ``in_valid`` is high, and is low in the
  cycle after a one-beat frame.
- ``out_ready`` may wait for ``out_valid``.
- ``reg_req`` must fall for at least one ``mgmt_clk`` cycle after each
  ``reg_ack``.
- Map and profile tables are not cleared by software: a core reset clears the
  map itself, and profiles are read only through map hits.

Power
-----

The block has one supply pair, VDD and VSS, on M8 and M9 straps. The M9
straps run vertically, 0.48 um wide and alternating VDD and VSS at a 1.12 um
pitch, and are where the chip connects. The static IR drop inside the block
is held to 2% per rail with the chip's bump pattern assumed (a bump per rail
every 50 um in x and y, VSS offset by 25 um, 16 um pads), and sign-off
measured 1.47% on VDD and 1.35% on VSS at 163.7 mW on the 1.2 GHz part of
run 022. The drop inside the block and the drop
above it add, so the chip must budget its own share against the
rest of the supply tolerance. SRAM power is the Liberty figure plus the
specification's 3 mW a ``fakeram_256x128`` and 1.5 mW a ``fakeregfile_64x64``,
so the drop is an estimate on the high side.

Routing above and across the block
----------------------------------

Signals use M1 to M7 inside the block. Every third M7 track, counted from the
first M7 track at the block's west edge (x = 0.016 + 0.192 k um), is left free
for the traffic manager's buses crossing the slice. From release 1.4 every
M7 shape of the block, supply straps included, stands at least 32 nm from a
32 nm wire on any of those tracks, which is the kit's spacing, and the
abstract says the same: its M7 cover is one 32 nm rectangle centred on each
of the other tracks, over the whole outline. The views stage fails if a
drawn M7 shape lies outside the cover, and both the views check and the LEF
compare place a test wire on every reserved track and measure it against
the kit's spacing table. A chip router may therefore use every reserved
track over the block, and no other M7 track. M8 and M9 carry only power.

Scan
----

The block has 16 scan chains: chains 0 to 14 on ``clk`` and chain 15 on
``mgmt_clk``. ``scan_out`` is held at 0 while ``scan_en`` is low. Shift runs
at 10 ns on both clocks, with 2.0 ns budgets on every port. The scan flops
have only an inverted output, so a chain with an odd number of flops returns
its pattern complemented. The 100 spare flops are on no chain. In the 1.2
GHz part:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops
     - Output
   * - 0, 5, 10
     - ``clk``
     - 672
     - as shifted in
   * - 1 to 4, 6 to 9, 11 to 14
     - ``clk``
     - 673
     - complemented
   * - 15
     - ``mgmt_clk``
     - 236
     - as shifted in

The stitch stage writes the chains, with their first and last flops, to
``scan_chains.rpt`` beside the database.

Spare cells
-----------

From release 1.1 on, the block carries spare-cell clusters for logic fixes
that change only the metal layers; the views of release 1.0 have none. The
release 1.1 views hold 50 clusters, 800 cells and 93.3 um2. A cluster holds
RVT inverters, buffers, NAND2, NOR2, AND2, OR2, XOR2, AOI22, OAI22 and
``DFFHQNx1`` flops, with one ``TIELOx1`` that drives every spare input, and
every logic cell has a cluster within 25 um. The
specification's floorplan section says why. Cells are named
``spare_c<N>_<kind>_<i>`` (``spare_c12_nand2_0``, ``spare_c12_dff_1``,
``spare_c12_tie_0``) and each cluster's tie net is ``spare_c<N>_tie``, so a
script finds them by name. :doc:`spares` lists every cluster with its centre
and region. That page is generated from the 1.2 GHz part's routed database
by ``scripts/check_spares.py`` (``make spare-table``), and ``make
check-spares`` checks the clusters of a placed or routed database. The part
of release 1.6 uses no spare.

A metal-only change goes as follows. Release 1.2 was made this way
(``eco/metal.tcl``, ``make metal`` at commit 0976db3), and the procedure
below is the one that its checks showed to hold:

1. Make the change in the RTL, synthesize it with the units built apart, and
   find in the released netlist the nets that the new gates read. Pick, for
   each gate, the free spare of that kind nearest to the logic it joins. A
   spare that is the last of its kind in its cluster is passed over where
   some logic cell would then have no spare of that kind within 25 um.
2. Take the spare's inputs off the cluster's tie net and connect them to the
   nets of the fix, and connect its output to the loads. A spare flop keeps
   its clock pin on the ``clk`` tree, and only its D and QN are wired.
   AOI22 and OAI22 serve as two-input gates with their spare inputs paired
   or left on the tie, so no inverter is spent on a constant 1.
3. Keep every instance name. Sign-off compares cells by name, so a renamed
   spare would read as one cell removed and one added. The spare check
   counts a spare as used when an input leaves its tie net or its output
   gains a load, and compares the used spares with a committed list
   (``eco/metal_spares.txt`` for release 1.2). It reports each cluster that
   gave up its last cell of a kind.
4. Route only the new connections, on M2 to M4 with M1 for pin access, in a
   session in which every other net is held as a fixed special net. A net
   that already exists keeps its released wiring and gains a branch from its
   pin nearest to the new loads, and nets that lose a pin and lie on M1 to M4
   alone are routed again whole. The new wires are then spliced into the database, and the
   wiring compare stops the stage if any held-layer shape of any net
   changes, or if a net outside the change changes at all.
5. Prove the changed netlist equal to the changed RTL, and run the whole
   sign-off and our own checks on the changed database again, with
   ``base_layers`` kept and the layers above the change held.

Release 1.2
-----------

Release 1.2 punts ICMP to a local endpoint (step 2 of the recognition table
in the specification). It is a metal-only change on the release 1.1 database,
and its views replace 1.1's. The chip owner receives:

- Six changed masks: M2, M3 and M4, and the vias V1, V2 and V3. M1, V0 and
  every mask from V4 up are those of release 1.1, which the layer comparison
  ``arboga_iwf_layers_against_1.1.txt`` beside the views shows layer by
  layer. Placement, fill and taps are unchanged.
- Eleven spare cells used: ``spare_c11_inv_0``, ``spare_c11_nand2_0``,
  ``spare_c11_nor2_0``, ``spare_c13_and2_0``, ``spare_c13_inv_0``,
  ``spare_c13_nand2_0``, ``spare_c13_nand2_1``, ``spare_c21_nand2_1``,
  ``spare_c23_inv_1``, ``spare_c23_nand2_1`` and ``spare_c23_nor2_1``.
  Cluster c13 gave up its only AND2 and both its NAND2, which other clusters
  cover. :doc:`spares` lists what each cluster has left.
- Twenty-four nets with new wiring: the eleven new nets; the tie nets of the
  four clusters used, routed again whole on M2 to M4; the two old
  disposition nets, whose wires on M1 to M4 are removed and whose drivers
  are left without a load; and seven existing nets with a new branch and
  their released wiring kept (the byte-23 register outputs of bits 4 and 7,
  the byte-23 partial compare, the byte-23 end-of-frame mask, step 1's
  result and the two terms of the later steps).
- No change to ports, pins, the outline, the timing model's arcs or the
  scan chains.

Release 1.3
-----------

Release 1.3 adds a second speed grade of the 1.2 function, timed for a
769 ps core clock (1.3 GHz at SS), for a chip whose switching core runs at
that rate. It takes the 1.2 part's slot in the floorplan. ``make
fast-release``, the last step of ``make signoff``, builds it into
``build/arboga_iwf_fast/`` and writes its views into
``build/arboga_iwf_fast/views/``. The 1.2 part, its ECO and its metal-only
change stay released as they are.

What stays as in the 1.2 part:

- Outline, pins, pin shapes, pin order and the abstract's layers, which
  sign-off's ``frozen`` check holds to the 1.2 metal-only database and
  ``make fast-compare-lef`` to the 1.2 abstract.
- Ports, registers, function, latency in cycles and the port budgets in
  time (375 ps in, 415 ps out, 2.0 ns on the register port).
- The supply bumps and their feed points, and the reserved M7 tracks.
- The mean ``clk`` insertion at the registers, so that the chip keeps its
  tree and its neighbours' budgets:

.. list-table::
   :header-rows: 1

   * - Corner
     - 1.2 part (mean)
     - 1.3 GHz grade (mean)
   * - SS
     - 253.9 ps
     - 252.8 ps
   * - TT
     - 185.2 ps
     - 188.8 ps
   * - FF
     - 147.0 ps
     - 154.3 ps

These are mid-way arrivals with our own extraction of the routed database
(``make fast-clock-insertion``, which fails beyond 10 ps). The grade's
layout trims its SS mean to 1.2's by the flavour of the tree's top levels,
so TT and FF follow within 10 ps but not exactly. The ``mgmt_clk``
tree is the grade's own, with a mean of 125.3 ps at SS against 144.3 ps.

What the chip owner receives as changed:

- Netlist, SPEF, Liberty at each corner and GDS, since the grade is
  synthesized and laid out afresh.
- Constraints at 769 ps. Each file sets ``CORE_PERIOD`` to 769 near its
  top, which the shared period file reads.
- The abstract's M7 obstruction, which covers every non-reserved M7 track
  over the outline. As released in 1.3 it was one 96 nm strip over the two
  free tracks of each gap, which a chip router must keep 72 nm from a wire,
  so it left no reserved track usable (erratum under Release 1.4). Release
  1.4 reissues the grade's abstract with one 32 nm rectangle on each free
  track, the same cover as the 1.2 GHz part's from 1.4 on.
- The M7 supply straps, which lie on free tracks 32 nm from the wires of
  the reserved tracks.
- Spare cells in LVT at x2 drive where the kit has one (AOI22 and OAI22 at
  x1), in the same 50 clusters with the same kinds and reach. A metal-only
  change on the grade is timed before it is wired and needs about 60 ps of
  setup slack at its endpoint.
- Scan chains of the grade's own stitching:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops
     - Output
   * - 0 to 14
     - ``clk``
     - 638
     - as shifted in
   * - 15
     - ``mgmt_clk``
     - 236
     - as shifted in

The grade's constraints are reissued in 1.5 with the ``clk`` reference a
functional register, and its layout is unchanged. As released, the SS files
of both modes counted the ``clk`` budgets from the spare flop
``spare_c28_dff_0``. The reissued ones count them from
``u_fifo.gen_entry[4].result_word[104]``, which lies within 0.001 ps of the
same mean. The TT and FF files and the other views are as in 1.4. The new
register's early arrival is 1.6 ps earlier and its late arrival 1.6 ps later
than the spare flop's, and it shares another part of the tree with the port
registers, so 2,104 of the 2,284 port path checks at SS lose 1.6 to 5.5 ps
of slack. The worst port setup slack at SS goes from 48.5 to 46.9 ps, and the
worst hold slack stays at 28.0 ps.

Release 1.4
-----------

Release 1.4 revises the 1.2 GHz part so that a chip wire fits on every
reserved M7 track over it. The M7 supply straps move onto their free tracks
on the released 1.2 database, a change of M7, V6 and V7 alone, and the
abstracts of both speed grades get a cover that a chip router can work to.
``make handoff`` writes the 1.4 views into ``build/arboga_iwf_grid/views/``,
and they replace 1.2's for the 1.2 GHz slot. The 1.3 GHz grade keeps its
layout, and only its abstract is reissued.

Errata of releases 1.0, 1.1 and 1.2. The M7 straps of these releases stand
16 nm off their tracks, so a 32 nm chip wire on the reserved track next to a
strap would stand 16 nm from it, where the kit asks for 32 nm. The reserved
tracks are numbered from the die's west edge, track k at x = 0.016 +
0.192 k um.

.. list-table::
   :header-rows: 1

   * - Reserved tracks
     - Crowded by
     - Gap to a 32 nm wire on the track
   * - k = 6, 9, 12 and so on to 1446
     - the VSS strap east of the track, centred 0.048 um from it
     - 16 nm
   * - k = 7, 10, 13 and so on to 1447
     - the VDD strap west of the track, centred 0.048 um from it
     - 16 nm
   * - k = 8, 11, 14 and so on, and 0 to 5 and 1448 to 1453
     - nothing
     - 32 nm or more

That is 962 of the 1,454 reserved tracks. No signal wire, via landing or
patch crowds any of them. The full list is ``eco/crowded_straps.txt``.

Erratum of the release 1.3 abstract. Its M7 cover is one 96 nm strip over
the two free tracks of each gap. The kit's technology sets ``USEMINSPACING
OBS OFF``, so a chip router spaces a wire from an obstruction by the
obstruction's drawn width, and a 96 nm shape needs 72 nm where the strip
leaves 32 nm. Read from that abstract, no reserved track is usable, although
the grade's layout keeps 32 nm everywhere. The reissued abstract fixes this
and holds the grade's layout as released (its database matches the 1.3
digest).

What 1.4 changes:

- The GDS, on M7, V6 and V7 only. ``arboga_iwf_layers_against_1.2.txt``
  beside the views gives the layer XOR against the 1.2 GDS.
- The M7 straps: each of VSS moves 16 nm east and each of VDD 16 nm west,
  onto its free track, with the V6 and V7 arrays on it. The cut arrays at
  the ends of the M6 and M8 straps (the VDD straps' west end and the VSS M6
  straps' east end) are left out rather than lengthen M6 and M8, and the VDD
  strap at x 1.312 um, which they alone joined, is taken out.
- The abstract's M7 cover: one 32 nm rectangle centred on every free track
  over the outline, the same in both grades (``make grid-compare-cover``
  holds the two abstracts to the same outline, pins, layers and cover). A
  chip that routes over the slot on the reserved tracks alone fits both
  grades.
- DEF and SPEF.
- The constraints, in their ``clk`` reference register alone. Each file
  names the register nearest the mean ``clk`` arrival at its corner, and on
  the 1.4 extraction that is another register at every corner (for example
  ``u_fifo.gen_entry[2].parse_word[38]`` at FF in place of
  ``u_regs.g_entry[5].dmac_low_word[6]``). The budgets in time are the same.
  The timing models follow, within the extraction's noise.

The cover withdraws free tracks. The 1.2 abstract drew only the block's own
M7 shapes, so a chip router could use a free track wherever the block had no
wire on it. The 1.4 abstract closes all 2,908 free tracks over the outline:
388 of them were open over their whole length in the 1.2 abstract, and
58.4% of the free tracks' length was open. The requirements reserve only
every third track for the chip, so a chip that routed on other M7 tracks over
the 1.2 slot must move those wires.

What stays as in 1.2: the netlist (identical, line for line), pins, outline,
cells and their places, the signal and clock wiring, the scan chain table,
the supply bumps and feed points, and the spare cells.

Release 1.5
-----------

Release 1.5 adds a compact part, ``arboga_iwf_compact``, for a chip that
carries ten slices where the present one carries eight, in 80% of the 1.2
part's slot. It is the 1.2 function at 1.2 GHz laid out afresh from the 1.2
synthesized netlist, so it is a part for a new slot and not a drop-in for the
1.2 GHz part. ``make compact-release`` builds it into
``build/arboga_iwf_compact/``, signs it off and writes its views into
``build/arboga_iwf_compact/views/``. ``make compact-compact-handoff`` runs
the acceptance checks of the 1.2 part's views on them, except the pin table
and the LEF compare, which belong to the 1.2 slot. The 1.2 GHz part and the
1.3 GHz grade stay as released. Figures in this section are from run 019
unless marked otherwise.

.. list-table::
   :header-rows: 1

   * - Slot
     - 1.2 GHz part
     - Compact part
   * - Die
     - 279.18 x 186.84 um, 52,162 um2
     - 250.07 x 166.86 um, 41,727 um2 (width over height 1.499)
   * - Core
     - 1.08 um inside the die on every side
     - 4,591 sites x 610 rows (247.91 x 164.70 um), 1.08 um inside the die
   * - Starting utilization
     - 48%
     - 60.2%

.. figure:: images/placement_compact.png

   Placement of the compact part's ``6_final.def`` (run 022), drawn by
   ``make compact-compact-image``: the macro row under the north edge, the
   FIFO block in the band, spare clusters in black.

What stays as in the 1.2 part:

- Function, registers, latency in cycles and the bench's figures. The
  hand-off netlist is proved equal to the 1.2 RTL.
- Ports, their protocols (:doc:`interface`) and their sides: ingress on the
  west edge, egress on the east, the register port, clocks, resets and scan
  ports on the south edge, none on the north.
- Clocks and the constraints' budgets: ``clk`` at 833 ps, ``mgmt_clk`` at
  4 ns, 375 ps in, 415 ps out and 2.0 ns each way on the register port, with
  the same input driving cell and output loads.
- 16 scan chains, chains 0 to 14 on ``clk`` with 638 flops each and chain 15
  on ``mgmt_clk`` with 236, as in the grade's table under Release 1.3. Every
  chain returns its pattern as shifted in.
- The reserved M7 tracks. Every third M7 track from the die's west edge
  (x = 0.016 + 0.192 k um, 1,303 tracks over this outline) takes a 32 nm chip
  wire. The M7 straps stand on their free tracks, and the abstract's M7
  cover is one 32 nm rectangle on each of the 2,605 free tracks. M8 and M9
  carry only power.
- The supply and the bump model: VDD and VSS on the M8 and M9 grid of the
  1.2 part, a bump per rail every 50 um, VSS offset by 25 um, 16 um pads.
  The feed points for this outline are
  ``signoff/arboga_iwf_compact.power.toml``.
- The spare cells' kinds, flavour and counts per cluster, with every logic
  cell within 25 um of a cluster.

What differs:

- Outline, as in the table above.
- Pin positions and layers. The west and east pins stand in the south band,
  in byte groups alternating M4 and M6, each layer at a pitch of its own on
  its tracks. :doc:`pins` gives the 1.2 part's pins, not these:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and pitch
     - Span
   * - West
     - 522
     - 266 on M4 at 0.288 um, 256 on M6 at 0.256 um
     - y 4.24 to 80.56 um (M4), 15.31 to 80.59 um (M6)
   * - East
     - 524
     - 268 on M4 at 0.288 um, 256 on M6 at 0.256 um
     - y 3.66 to 80.56 um (M4), 15.31 to 80.59 um (M6)
   * - South
     - 120
     - M5 at 0.48 um
     - x 96.25 to 153.37 um

- The macro row. All twelve ``fakeram_256x128`` stand in one row flush with
  the north core edge, from the west four map pairs (MY, R0) and two profile
  pairs (R180, MX), each pair around a channel of 145 sites (7.83 um). The
  south band under the row is 298 rows (80.46 um) tall. The eight
  ``fakeregfile_64x64`` form one row, 122.88 x 28.00 um from (51.08, 23.47)
  to (173.96, 51.47) um, over the VDD bump at (100, 50) um and the VSS bump
  at (75, 25) um.
- Clock insertion. The ``clk`` tree is the part's own, and its mean
  insertion at the registers is later than the 1.2 part's at every corner
  (18.4 ps at SS), which the chip's tree must allow for in this slot. These
  are mid-way arrivals with our own extraction of the routed database
  (``make compact-clock-insertion``, which holds each corner within 10 ps of
  run 018's 270.7, 196.3 and 154.7 ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - 1.2 part (mean)
     - Compact part (mean)
   * - SS
     - 253.9 ps
     - 272.3 ps
   * - TT
     - 185.2 ps
     - 197.4 ps
   * - FF
     - 147.0 ps
     - 155.5 ps

At SS the ``clk`` registers' clock pins see arrivals from 235.7 to
319.2 ps, and the 1,062 port registers lie within 22.4 ps of the mean (at
most 30 ps). The ``mgmt_clk`` mean
is 150.0 ps against 144.3 ps. The 20 SRAM clock pins arrive from 87.3 ps
before to 17.1 ps after the register mean, against 35.4 ps before to 41.4 ps
after on the 1.2 part's frozen database (``make compact-clock-report``).
The earliest are the FIFO register files'; the eight map macros' clocks,
trimmed on the global routes, lie within 15 ps of the mean on sign-off's
parasitics.

- The port budgets' reference registers. Each constraint file counts the
  budgets from the functional register nearest the mean arrival at its
  corner, as for the 1.2 part, and these registers are the part's own:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference
     - ``mgmt_clk`` reference
   * - SS
     - ``u_parser.near_held[48][5]``
     - ``u_mgmt.g_staging[2].staged_word[24]``
   * - TT
     - ``u_fifo.gen_entry[6].parse_word[6]``
     - ``u_mgmt.g_staging[2].staged_word[20]``
   * - FF
     - ``u_regs.g_count[1].frames[5]``
     - ``u_mgmt.port_addr[6]``

- IR drop. Sign-off measured 1.19% on VDD (8.3 mV) and 1.15% on VSS at
  164.2 mW, against 1.45% and 1.36% for the 1.2 part in release 1.4. The
  band's grid is the 1.2 part's: the drop stays under 2% with it, and a
  denser one cost timing for 0.02 points of drop (run 019).
- Spare cells: 27 clusters, 432 cells and 50.4 um2, against 50 clusters and
  800 cells, with the farthest logic cell 20.5 um from a cluster.
- Every view, since the part is laid out afresh: ``arboga_iwf.gds``,
  ``arboga_iwf.lef``, ``arboga_iwf_SS.lib`` to ``arboga_iwf_FF.lib``,
  ``arboga_iwf.v``, ``arboga_iwf_SS.spef`` to ``arboga_iwf_FF.spef`` and
  ``func_SS.sdc`` to ``shift_FF.sdc``, the same set under the same names
  as the 1.2 part's views.

Release 1.6
-----------

Release 1.6 mends the back end of every part. With ``out_ready`` high the
slice now takes and sends one beat a cycle for frames of every shape with as
many output beats as input beats, and a frame's start leaves 11 cycles after
it was accepted even when its input runs on past the inner packet (see
:doc:`interface`). The frame contents, the dispositions, the registers and
the ports are as before. All three parts are laid out again, and their views
replace those of releases 1.4 and 1.5. Figures in this section are from run
022.

The 1.2 GHz part is now laid out afresh from the 1.2 function
(``arboga_iwf_slot``, ``make slot-release``, views in
``build/arboga_iwf_slot/views/``) instead of by changes on the 1.0 database,
so its netlist, GDS, timing models, parasitics and constraints are all new.
What the chip sees of the slot stays as in 1.4:

- The outline, the pins with their layers and order (:doc:`pins` is
  unchanged but for its source line), the supply straps and feed points,
  and the abstract's M7 cover of one 32 nm rectangle on each free track.
  The abstract is compared with the frozen level's and passes.
- The mean ``clk`` insertion, trimmed towards 253.9 ps at SS and within
  5.2 ps of the targets under Clocks and resets at every corner (248.7,
  181.6 and 144.8 ps), so the chip keeps its tree. Every port register lies
  within 13.8 ps of the mean.
- 16 scan chains and 50 spare clusters, as listed above. The chains are
  restitched: 672 or 673 flops on each ``clk`` chain in place of 636 to 656.
  No spare is used, so the 11 spares that release 1.2 wired are free again.

The 1.3 GHz grade and the compact part are laid out again from the mended
function with their own settings, and keep their outlines, pins and
abstract covers. The grade's mean ``clk`` insertion is trimmed to 253.9 ps at
SS as before (251.4, 187.1 and 152.0 ps at SS, TT and FF). The compact part
now runs the tune stage too, which moves its late port registers' tree
buffers to SLVT, and its mean insertion stays within 10 ps of the figures
under Release 1.5.

In every part the ``mgmt_clk`` pin drives a clock buffer beside it, and
``in_ready``, which the parser also reads, leaves through a port buffer of
its own (see Clocks and resets). The timing models of all three parts agree
with the block at every corner: the worst disagreement is 1.75 ps of the
4.19 ps allowed (the 1.2 GHz part at SS, on an ``out_data`` output).

Estimates
---------

These figures rest on models or samples rather than on full analysis:

- Timing through the SRAMs, in sign-off and in the timing models, because
  the kit's SRAM views are characterized at the typical corner only. The
  constraints derate them by 10% in place of 5%.
- SRAM power and so the IR drop, as described under Power.
- DRC, which sign-off runs on a sample of the layout's windows (three draws
  of 107 of 532 windows passed on the frozen design).
