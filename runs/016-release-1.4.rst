Release 1.4: the 1.2 GHz part's M7 straps on their tracks
=========================================================

Release 1.4 moves the M7 supply straps of the released 1.2 database onto
their free tracks and gives both speed grades an abstract that leaves every
reserved M7 track usable. This record covers the clean rebuild that wrote the
1.3 digest, the measurement of the four released levels, the first runs of
the move on the working build, a trial of the tune stage's SLVT swap, and
run 016, the whole ``make signoff`` of commit 1f539ba in a clean clone.

The 1.3 digest
--------------

Before any script that the grade reads was changed, a clean clone of
994ea06 ran ``make fast-gds fast-views`` (6 minutes at eight threads). Its
``6_final.def`` equals run 015's and the working build's (md5 5d50b005), and
its abstract equals the released one (68b53fe6). ``eco/release-1.3.digest``
was written from it, with the abstract hashed (header, pins and each
obstruction layer), in commit 3a66989, ahead of the first 1.4 script.

What the released levels crowd
------------------------------

``scripts/check_reserved_tracks.py`` measures every M7 shape of a DEF against
a 32 nm wire on each reserved track, with the kit's spacing table (32 nm up
to a 32 nm shape, 72 nm from 33 nm up).

.. list-table::
   :header-rows: 1

   * - Level
     - Straps crowded
     - Signal shapes crowded
     - Closest gap
   * - 1.0, frozen ``6_final.def``
     - 962 in 481 pairs
     - 0 of 22,061
     - 16 nm (straps), 32 nm (signals)
   * - 1.1, ECO ``7_eco.def``
     - 962 in 481 pairs
     - 0 of 22,131
     - 16 nm, 32 nm
   * - 1.2, metal-only ``7_metal.def``
     - 962 in 481 pairs
     - 0 of 22,131
     - 16 nm, 32 nm
   * - 1.3 grade ``6_final.def``
     - 0
     - 0 of 23,254
     - 32 nm, 32 nm

The three 1.2 GHz releases crowd the same straps, so one list,
``eco/crowded_straps.txt``, serves all three. No signal wire, via landing or
patch crowds a reserved track, so no net had to be rerouted. The 238,576
supply via landings on M7 of each level lie inside their straps.

The plan gave the move as VDD 16 nm east and VSS 16 nm west. The database
has it the other way round: in each strap gap VSS stands 16 nm west of the
west free track and VDD 16 nm east of the east one. The stage's first run,
written to the plan, stopped on its own direction check::

  FATAL: VDD strap at x 277.792 um lies -16 dbu from its track, not 16

The stage now moves each strap onto its nearest free track and checks the
offset per net (VDD -16 dbu, VSS +16 dbu).

The ends of the M6 and M8 straps
--------------------------------

With every array moved, the router's check of the whole database found one
fault::

  violation type: Metal Spacing
        srcs: net:VDD net:in_data[70]
        bbox = (1.2350, 17.8600) - (1.2690, 17.9200) on Layer M6

The grid generator ends each M6 and M8 strap at the far edge of its last cut
array (the VDD M6 strap at y 17.57 to 17.86 um starts at x 1.285 um, the
left edge of the array on the VDD strap at x 1.312 um). Moved 16 nm west,
that array's M6 enclosure reaches past the strap's end, toward the M6 wire of
``in_data[70]``'s pin 48 nm above. A query of every array against the M6 and
M8 straps of its net found 331 such end arrays: the 83 V6 and 165 V7 arrays
of the first VDD strap (the west ends of every VDD M6 and M8 strap) and the
83 V6 arrays of the last VSS strap (the east ends of the VSS M6 straps). The
review of the plan had taken the merged M6 and M8 shapes to stay the same
everywhere (row S6).

Moving them would have changed M6 and M8 and needed a reroute of
``in_data[70]``. The stage leaves them out instead, and takes out the VDD
strap at x 1.312 um, which then joins nothing. The router's check then
found no fault, and the layer XOR against the 1.2 GDS showed M7, V6 and V7
alone (M6 and M8 with a zero XOR area, their shape counts changed by the
moved and dropped enclosures)::

  GRID VDD: 480 M7 straps moved -16 dbu with 39840 V6 and 79200 V7 arrays; 83 V6 and 165 V7 end arrays dropped, 1 straps removed
  GRID VSS: 481 M7 straps moved 16 dbu with 39840 V6 and 79365 V7 arrays; 83 V6 and 0 V7 end arrays dropped, 0 straps removed
  GRID route check: 0 violations

Sign-off of the working build
-----------------------------

The first sign-off of the move on the working build passed every check but
three. ``record`` had no rows yet. ``frozen`` failed on M6 and M8::

  fail layer/M6: 2 changes: VDD (via6_7_32_288_4_1_78_78 new at 1.872 2.036), VSS (via6_7_32_288_4_1_78_78 new at 1.232 1.476)
  fail layer/M8: 2 changes: VDD (via7_8_32_480_6_1_78_78 new at 1.872 1.94), VSS (via7_8_32_480_6_1_78_78 new at 1.232 1.38)

The check counts a via's enclosures as shapes of both its metals, so every
moved array changes M6 or M8 for it, although the merged masks are the same.
The level now holds M1 to M5, M9, V1 to V5 and V8 in ``frozen``, and
``make grid-xor`` holds M6 and M8 as merged masks. ``goals`` failed on
``nets_rerouted: 2 (at most 0)``, the two supply nets; the goal is now two.
A run of ``frozen`` alone with the new configuration passed 17 of 17.

The tune stage's SLVT swap
--------------------------

The swap of failing paths in the grade's tune stage had never acted, since
no path of the release database was under its 10 ps target. A trial on a
copy of the working build's ``5_route.odb``, with the grade's settings and a
60 ps target, stopped after 104 swaps on ten paths::

  [ERROR ODB-0368] Attempt to change master of dont_touch instance port_buffer_520

The tree stage marks its port buffers dont_touch, and the swap took every
cell of a path with an SLVT twin. It now leaves dont_touch cells out. With
that change the trial ran to the end, and at the grade's own 10 ps target
the stage writes the released ``5_tune.def`` byte for byte (md5 ab74e122).

.. list-table::
   :header-rows: 1

   * - Flow's timer, func
     - 10 ps target (release)
     - 60 ps target (trial)
   * - Setup at SS, before and after
     - 34.1, 34.1 ps
     - 34.1, 60.2 ps
   * - Hold at FF after
     - 8.5 ps
     - 3.1 ps (floor 3.0)
   * - Paths tuned, cells swapped on them
     - 0, 0
     - 44, 267
   * - Swaps undone for hold
     - 0
     - 0
   * - SLVT cells
     - 15 of 50,704
     - 282 of 50,704
   * - Mean clk insertion at SS
     - 252.8 ps
     - 252.5 ps

The trial database was not signed off, routed again or kept. Among the
swapped cells are the egress clock gate, whose enable was an endpoint, and
launch and capture registers.

Run 016
-------

Run 016 is ``make signoff RECORD=1 SIGNOFF_CORES=8`` in a clean clone of
1f539ba, from 03:38 to 06:46 UTC (187 minutes), exit 0. It built all five
levels from synthesis, signed each off and ran our own checks on it:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Database against its release
   * - ``arboga_iwf`` (1.0)
     - SIGNOFF PASS, 27 passed
     - ``6_final.def`` as in runs 013 and 014 (md5 339bcef1)
   * - ``arboga_iwf_eco`` (1.1)
     - SIGNOFF PASS, 28 passed
     - matches ``eco/release-1.1.digest`` (8af8f9c6)
   * - ``arboga_iwf_metal`` (1.2)
     - SIGNOFF PASS, 28 passed
     - matches ``eco/release-1.2.digest`` (4f8a402c); abstract as released
       (dbea0cd5)
   * - ``arboga_iwf_grid`` (1.4)
     - SIGNOFF PASS, 28 passed
     - matches ``eco/release-1.4.digest`` with its abstract; DEF as the
       working build's and the first clean rebuild's (22bae55e)
   * - ``arboga_iwf_fast`` (1.3)
     - SIGNOFF PASS, 28 passed
     - matches ``eco/release-1.3.digest``, its abstract's M7 obstructions
       freed (1,454 strips released, 2,908 rectangles reissued); DEF
       5d50b005 as in run 015

``lock`` is not applicable in a clone outside the working tree, and
``record`` is not applicable while it writes the rows (``RECORD=1``); the
grid level's rows in ``runs/signoff.csv`` come from this run. Each digest's
bad cases failed as they should (a filler moved, an M3 or M5 shape moved, a
pin moved in the grade's abstract, one cover rectangle gone from the 1.4
abstract).

The strap move gave the same counts as on the working build, the router's
check found no fault, and the layer XOR against the 1.2 GDS passed with V6,
M7 and V7 differing and M6 and M8 at zero XOR area. The 1.4 netlist equals
1.2's. The reserved-track check found the listed 962 straps on 1.0, 1.1 and
1.2 and nothing on the grid and the grade, and its three bad cases failed.
The hand-off views of the 1.2 GHz slot came from the grid database and
passed every acceptance check; the LEF compare reports that the cover
withdraws all 2,908 free tracks against the 1.2 abstract (388 open over their
whole length there, 58.4% of the free tracks' length), and holds the 1.4 and
1.3 abstracts to the same cover. The grade's reissued abstract passed the
test wire on all 1,454 reserved tracks, and its joined copy (the released
form) failed on all of them.

Before and after, from sign-off's figures of this run (the 1.2 database is
run 013's, byte for byte) and from ``make grid-clock``; the 1.2 insertion
figures are those of the integration notes, measured the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.4
   * - Setup, func, SS / FF
     - +40.3 / +223.6 ps
     - +40.5 / +225.9 ps
   * - Hold, func, SS / FF
     - +19.8 / +2.1 ps
     - +19.4 / +4.2 ps
   * - Setup, shift, SS / FF
     - +595.8 / +709.2 ps
     - +595.9 / +709.2 ps
   * - Hold, shift, SS / FF
     - +19.8 / +2.1 ps
     - +19.4 / +4.2 ps
   * - Mean ``clk`` insertion, SS, TT, FF
     - 253.9, 185.2, 147.0 ps
     - 253.5, 184.9, 146.8 ps
   * - Port registers from the mean (sign-off, own report)
     - 26.8, 27.1 ps
     - 26.8, 27.0 ps (sign-off's 26.8 ps is the shift mode's figure; in
       func at SS it reads 26.4 ps, run 018)
   * - IR drop, VDD / VSS
     - 1.446% / 1.354%
     - 1.447% / 1.356%
   * - Power at TT
     - 163.65 mW
     - 163.64 mW
   * - Signal wire, vias
     - 669,063 um, 613,217
     - the same
   * - Nets rerouted against the start
     - 24 (against 1.1)
     - 2, VDD and VSS (against 1.2)

Hold at FF moved by 2.1 ps on the same path, ``in_data[260]`` into
``u_parser.pin_data[260]``. The input budget counts from the register
nearest the mean arrival, and the small change in extraction made that
another register: ``u_regs.inner_smac_hi[0]`` (133.8 ps) in 1.2,
``u_fifo.gen_entry[2].parse_word[25]`` (135.5 ps) in 1.4. The capture clock
moved by 0.4 ps. The hand-off constraints of 1.4 likewise name other
reference registers at each corner, with the same budgets.

What was not run or not checked
-------------------------------

- Sign-off's DRC reads 107 of 532 windows; the move was checked in full by
  the router's check, the layer XOR and the reserved-track check, but
  end-of-line and corner rules of M7 against a chip wire are not measured by
  our checks.
- No fix followed run 016, so no second whole run was needed. CI passed 31
  of 31 on ee550c7, which holds the release commit and adds only the
  picture target, and before that on 970bbba.
- The SLVT swap trial's database was not signed off.
