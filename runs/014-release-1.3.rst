Release 1.3: the 1.3 GHz speed grade
====================================

Release 1.3 lays the 1.2 function out afresh for a 769 ps core clock in the
1.2 part's slot. This record covers the runs on the working build that
closed the grade, run 014 (the whole ``make signoff`` of commit 766023f in a
clean clone, which signed off all four levels and then failed our own
insertion check on the grade), and run 015 (the grade's release step again
on the fix, commit 994ea06, in the same clone).

Closing 769 ps
--------------

Each idea was judged after the tree, on the slow corner's paths of the flow's
own timer, and routed only once the placed timing was within a few ps. Each
layout from synthesis to GDS took 3 to 6 minutes at eight threads.

.. list-table::
   :header-rows: 1

   * - Build
     - After the tree (SS setup)
     - Routed
     - Worst paths and what was read in them
   * - 1.2 flow at 769 ps, LVT and RVT only
     - -39.5
     - not routed
     - ``out_ready`` into the egress gate's enable (-39.5: an
       ``ICGx6p67DC`` with 87.7 ps of enable setup, clocked 137 ps before the
       reference register); map reads into ``hit_profile`` (-34.4: the map
       macros' clocks 60 to 76 ps after the registers' mean); parser hash
       and chain (-9 to -14); ``ce_in`` of way 2 bank 1 (-8.9, through three
       hold buffers of 117 ps)
   * - SRAM clocks hung at the registers' mean
     - -50.7
     - not routed
     - map reads +1 to +9; the egress gate -50.7 and the parser hash -29,
       both logic and neither touched by the clock change; hold buffers
       after the tree 4,136 to 3,878
   * - no DC clock gates; repair at high effort, trading area for speed and
       closing every reachable end
     - +12.6
     - +22.5 (flow), +29.3 (sign-off)
     - sign-off passed every check but ``record``, hold +3.4 ps at FF; the
       ``clk`` port registers lay 38.5 ps from the mean (own report), the
       parser's input registers on one late branch
   * - port registers moved to nearer leaves after the tree (4 moved), and
       the tune stage's SLVT tree buffers on late branches
     - +12.5
     - +28.1, +14.8 after the swaps (flow)
     - port registers 36.8 ps from the mean before the swaps, 14.5 ps after;
       the swaps cost 13 ps on paths into the branch
   * - M7 straps on their tracks (766023f, run 014)
     - +2.0
     - +36.6, +30.9 after the swaps (flow); +38.1 (sign-off)
     - SIGNOFF PASS, hold +8.2 ps at FF; no port register moved after the
       tree, three SLVT tree buffers, no path under the 10 ps target; mean
       insertion 273.6 ps at SS, 20 ps late
   * - insertion trim in the tune stage (994ea06, run 015)
     - +2.0
     - +36.6, +34.1 after the swaps (flow); +41.2 (sign-off)
     - SIGNOFF PASS, hold +8.1 ps at FF; mean insertion 252.8 ps at SS,
       port registers within 13.7 ps, 15 SLVT tree buffers

The first row is the plan's setting as it stood. Its misses had three
causes, read from the paths. The map reads lost what the late SRAM clocks
cost them, and the address paths carried the hold buffers that the same
lateness needed. The egress gate, fed from ``out_ready`` and clocked at the
root of its branch, had only about 104 ps for the port buffer and its logic
after the DC gate's enable setup. The parser paths were plain logic at a
64 ps shorter period. Each of the next builds took one cause away.

Moving the port registers to nearer leaves after the tree works on the
tree's own estimate. It moved 4 registers in the build that tried it and none
in the release build, and the routed trees put one branch over the parser's
input registers 25 to 39 ps late. The tune stage swaps tree buffers of such a
branch to SLVT until the port registers lie within 15 ps. Putting the M7
straps on their tracks changed the routing resources over the whole block;
that build read 10 ps less after the tree and 8 ps more after routing.

The plan's budget, against what the runs found:

.. list-table::
   :header-rows: 1

   * - Plan
     - Found
   * - Synthesis for 769 ps, units apart
     - 37,644 cells and 5,923.9 um2 (+1.4% on 833 ps), estimate -42 ps
   * - About 10 ps on every long path from a longer common trunk, mean
       insertion unchanged
     - Not built. The stock tree came out 20 ps late once routed, and the
       trim of its top levels brought it back; the worst setup paths get
       5.9 to 22.5 ps of common-path credit
   * - SRAM clocks at the register mean, paths into the macros timed again
     - Done: map reads +59.5 ps, addresses into the macros +62.9 ps
   * - Port registers near the mean arrival
     - 13.7 ps (sign-off), after the tune stage's tree buffers
   * - SLVT in the failing cones for about 13 ps
     - Not needed: no path under 10 ps at the flow's extraction. The 15
       SLVT cells are tree buffers (13 for the trim, 2 for a late branch)
   * - Map read about 430 ps after the clock cost
     - Met with 59.5 ps to spare, the compare logic placed where the placer
       put it
   * - Power about 177 mW at TT, IR about 1.6%
     - 176.6 mW, 1.58% VDD

Run 014: whole sign-off of 766023f
----------------------------------

``make signoff SIGNOFF_CORES=8`` in a clean clone of 766023f ran from 23:08
to 01:05 (117 minutes) and ended with exit 2. Every sign-off passed:

::

    SIGNOFF PASS arboga_iwf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arboga_iwf_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS arboga_iwf_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS arboga_iwf_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The frozen, ECO and metal-only DEFs have the md5s of run 013 (339bcef1,
8af8f9c6, 4f8a402c), and the digests of releases 1.1 and 1.2 matched, with
their bad cases (a moved filler, a moved M3 shape) failing. The 1.2 hand-off
views were accepted. The grade's own checks then ran, and the insertion
check stopped the run:

::

    clk insertion at SS: mean 273.6 ps over 9670 registers, target 253.9 +/- 10.0 ps
    FATAL: clk insertion at SS is 273.6 ps, more than 10.0 ps from 253.9 ps

The mean had been read as 253.0 ps on the build before the M7 straps moved
onto their tracks, and not again on the release build. That change moved
the routing resources over the whole block, and the tree that the builder
made on the new placement came out 20 ps later once routed (sign-off's own
mean arrival 271.4 ps against 251.6 ps on the 1.2 part). The tree builder
has no insertion target, so the fix trims after routing: the tune stage
times the mid-way mean at SS on one corner, as sign-off does, and swaps
whole levels of the tree from the root to SLVT while it is late (to RVT
while early). Each level is shared by every register, so the skew stays.
It took levels 0 to 2, 13 buffers, from 274.0 to 253.8 ps.

Run 015: the grade's release step on 994ea06
--------------------------------------------

The clone of run 014 was moved forward to 994ea06, which changes only the
grade's tune stage and its settings, files that no stage of the other three
levels reads. ``make fast-release RECORD=1 SIGNOFF_CORES=8`` then rebuilt
the grade from the floorplan and ran its sign-off, own checks and hand-off
in 33 minutes, exit 0, with ``record`` writing the grade's rows. The grade's
``6_final.def`` (md5 5d50b005) is the working build's.

::

    SIGNOFF PASS arboga_iwf_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    clk insertion at SS: mean 252.8 ps over 9670 registers, target 253.9 +/- 10.0 ps
    clk insertion at TT: mean 188.8 ps over 9670 registers, target 185.2 +/- 10.0 ps
    clk insertion at FF: mean 154.3 ps over 9670 registers, target 147.0 +/- 10.0 ps

The 1.2 GHz part against the grade
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz part (metal-only level, run 014, as run 013)
     - 1.3 GHz grade (run 015)
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed, ``record`` writing
   * - Setup, worst (func, SS)
     - +40.3 ps, ``u_parser.frame_open`` to ``first_disp[0]``
     - +41.2 ps, ``u_parser.pin_data[336]`` to ``u_chain.early_held[5]``
   * - Hold, worst (FF)
     - +2.1 ps, ``in_data[260]`` to ``u_parser.pin_data[260]``
     - +8.1 ps, ``u_builder.out_data[428]`` to a scan input in ``u_fifo``
   * - Mean ``clk`` arrival, sign-off, SS / TT / FF
     - 251.6 / 183.9 / 146.3 ps
     - 250.8 / 187.7 / 153.5 ps
   * - Early and late gap of the registers, with derates
     - 37.4 ps (release 1.1 tree)
     - 35.7 ps
   * - Port registers from the mean (sign-off, SS)
     - 26.4 ps
     - 13.7 ps
   * - SLVT share
     - 10.3%
     - 15 cells (0.03%)
   * - Synthesized cells, cell area after layout
     - 37,068, 7,804.1 um2
     - 37,644, 7,926.9 um2
   * - Utilization with the macros
     - 52.2%
     - 52.5%
   * - Power at TT, IR drop VDD
     - 163.7 mW, 1.45%
     - 176.6 mW, 1.58%
   * - Wire length
     - 669,063 um
     - 671,133 um
   * - CI
     - 25 steps, 17.3 minutes (ad837c9)
     - 28 steps, 17 minutes (766023f)

Weaknesses
----------

- The tune stage's path swap has not acted on a failing path on any
  database here.
- The flow's own timer and sign-off differ on the grade: +34.1 and +41.2 ps
  of setup, +8.5 and +8.1 ps of hold at FF.
- The insertion trim holds SS alone; TT and FF follow within 10 ps, FF with
  2.7 ps to spare.
- Run 015 is the grade's release step in the clone of run 014, not a second
  whole ``make signoff`` of the fix commit.
- The routed picture in the specification comes from the working build,
  whose routed DEF is run 015's.
- ``make fast-clock-insertion`` compares with the 1.2 part's figures as the
  integration notes give them.
