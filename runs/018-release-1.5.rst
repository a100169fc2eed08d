Release 1.5: the compact part signed off, six levels in one sign-off
====================================================================

Release 1.5 adds the compact part ``arboga_iwf_compact``, the 1.2 function
laid out afresh from the 1.2 netlist in a 41,727 um2 outline, on the
floorplan that run 017 chose. This record covers the part's first whole
release on the working build and run 018, the whole ``make signoff`` of
commit 8717310 in a clean clone.

Thread counts
-------------

``make signoff`` now runs the compact part beside the 1.2 chain, so the part
is pinned to 4 layout threads and 4 sign-off cores. The layouts at 4 threads
were compared with the 8-thread ones of the working build:

.. list-table::
   :header-rows: 1

   * - Database
     - 8 threads
     - 4 threads
   * - compact ``6_final.def``
     - 09d8af2a (run 017)
     - 09d8af2a
   * - compact ``5_route.def``
     - 06cd7cf3
     - 06cd7cf3
   * - grade ``6_final.def``
     - 5d50b005 (run 015)
     - 5d50b005

The frozen design's ``4_cts.def`` rebuilt with the stage scripts of release
1.5 (floorplan, place and clock-tree changes guarded by the compact part's
settings) is run 016's (1639b216).

The FIFO item of the floorplan check
------------------------------------

The plan places the FIFO block where a bump of each rail falls inside it.
The block of one row of eight is 28 um tall, so it holds the centres of a
VDD bump (100, 50) and a VSS bump (75, 25) but neither 16 um pad whole. The
check now reads a bump's position as its centre (commit fe71062). Its bad
case moves the block south by the fewest rows that leave one rail out, 6
rows (1.62 um), since the 123 um block always spans a bump column::

  FIFO block: (51.08, 21.85) to (173.96, 49.85) um, 122.88 x 28.00 um, over no VDD bump, over the VSS bump at (75, 25)
  FAIL macros: the FIFO block does not lie over a bump of each rail

The VDD bump's centre stands 1.5 um inside the block's north edge.

Own checks and hand-off on the working build
--------------------------------------------

The first ``make compact-release`` stopped at sign-off on ``record``, for
want of rows, after 28 checks passed (37 minutes at 4 cores). A ``--record``
run at 8 cores then gave SIGNOFF PASS with 28 passed, and its rows were
committed (8717310). The checks of our own ran on the same database, each
with its bad case failing as it should, and so did the views' acceptance.
The netlist check at first gave a utilization of 182.5%, because it took
the core from the rows alone and the part has no rows under its macro row;
it now takes in the macros (e6278fe) and reads 88.3% of 40,828.5 um2, with
the 1.2 part's and the grade's figures unchanged.

Map reads
---------

``make compact-map-read-compare`` reads each map macro's clock pin against
the mean late arrival at the ``clk`` registers, and the worst setup slack of
the paths that start at it, on sign-off's slow parasitics in mode func. The
1.2 part is read on the strap move's database, which keeps the 1.2 layout.

.. list-table::
   :header-rows: 1

   * - Part
     - Register mean
     - Map clocks against the mean
     - Worst map read slack
   * - 1.2 GHz part (1.4 database)
     - 269.5 ps
     - +23.8 to +43.6 ps
     - 80.2 ps (way 0 bank 1 to ``u_lookup.hit_profile[3]``)
   * - Compact part
     - 289.1 ps
     - -46.4 to -23.4 ps
     - 79.4 ps (way 0 bank 1 to ``u_lookup.hit_profile[8]``)

The buffers at the channel mouths tap the tree net nearest the mean on the
tree's own estimate, and after routing the map clocks arrive 23 to 46 ps
early rather than at the mean. The read keeps the 1.2 part's slack within
1 ps. The early clocks cost the address paths into the macros the same time;
sign-off's setup, 47.6 ps, is not on one of them.

Run 018
-------

Run 018 is ``make signoff RECORD=1 SIGNOFF_CORES=8`` in a clean clone of
8717310, from 16:40 to 19:31 UTC (171 minutes), exit 0. The 1.2 chain ran at
8 threads beside the compact part at 4; the compact part's branch ended
after 56 minutes, and the grade and the compact part's view acceptance ran
side by side once the chain had ended. A local CI run of the same commit
ran beside it for its first 33 minutes. Every level was built from
synthesis and signed off:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Database against its release
   * - ``arboga_iwf`` (1.0)
     - SIGNOFF PASS, 27 passed
     - +41.2, +3.2 ps
     - ``6_final.def`` as in runs 013 to 016 (339bcef1)
   * - ``arboga_iwf_eco`` (1.1)
     - SIGNOFF PASS, 28 passed
     - +41.2, +4.6 ps
     - matches ``eco/release-1.1.digest`` (8af8f9c6)
   * - ``arboga_iwf_metal`` (1.2)
     - SIGNOFF PASS, 28 passed
     - +40.3, +2.1 ps
     - matches ``eco/release-1.2.digest`` (4f8a402c)
   * - ``arboga_iwf_fast`` (1.3)
     - SIGNOFF PASS, 28 passed
     - +41.2, +8.1 ps
     - matches ``eco/release-1.3.digest`` with its abstract's M7 free
       (5d50b005)
   * - ``arboga_iwf_grid`` (1.4)
     - SIGNOFF PASS, 28 passed
     - +40.5, +4.2 ps
     - matches ``eco/release-1.4.digest`` with its abstract (22bae55e)
   * - ``arboga_iwf_compact`` (1.5)
     - SIGNOFF PASS, 28 passed
     - +47.6, +9.5 ps
     - ``6_final.def`` as the working build's and run 017's (09d8af2a)

``lock`` is not applicable in a clone outside the working tree. ``record``
is not applicable while the chain and the grade write their rows, and the
file came out unchanged; the compact part's sign-off ran without
``--record`` and passed ``record`` against the rows of 8717310. Every
digest's bad cases failed as they should. The reserved-track check found the
962 listed straps on 1.0, 1.1 and 1.2 and nothing else, and no crowded shape
on the grade (1,454 tracks), the strap move (1,454) or the compact part
(1,303). The hand-off views of all three parts passed every acceptance
check.

The compact part's own checks on its final database, each with its bad case
failing as it should::

  scan shift: 16 chains passed, 0 failed
  reset from X: 3474 samples, 0 of 8 control outputs unknown
  SLVT cells  3556 (6.9%, limit 28%); core area 40828.5 um2, utilization 88.3%
  FIFO block: (51.08, 23.47) to (173.96, 51.47) um, 122.88 x 28.00 um, over the VDD bump at (100, 50), over the VSS bump at (75, 25)
  every M7 shape clears the reserved tracks' wires
  coverage: the farthest logic cell is 20.5 um from a cluster centre (limit 25.0 um)
  clk  9624 registers, mean 270.7 ps, skew 87.3 ps, 1062 port registers within 22.3 ps (limit 30.0)
  clk insertion at SS 270.7 ps, TT 196.3 ps, FF 154.7 ps
  equivalence, rtl and layout steps: EQUIVALENT (exit 0)
  hand-off netlist: same ports, cells, connections and nets as sign-off's
  arboga_iwf.lef: test wires on 1303 reserved M7 tracks against 2605 shapes, 0 too close

More lines are in ``reports/018-compact.txt``.

The compact part against the 1.2 GHz part
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (run 018)
     - 1.2 GHz part, 1.4 strap move
     - Compact part
   * - Die
     - 279.18 x 186.84 um, 52,162 um2
     - 250.07 x 166.86 um, 41,727 um2 (80.0%)
   * - Starting utilization
     - 48.0%
     - 60.2%
   * - Setup, hold
     - +40.5, +4.2 ps
     - +47.6, +9.5 ps
   * - Static IR drop, VDD and VSS
     - 1.447%, 1.356%
     - 1.192%, 1.151%
   * - Power
     - 163.6 mW
     - 164.3 mW
   * - Cell area, wire length
     - 7,804.1 um2, 669,063 um
     - 7,941.7 um2, 706,737 um
   * - Port registers from the mean (func, SS)
     - 26.4 ps
     - 22.3 ps
   * - Mean ``clk`` insertion, SS, TT, FF (our report)
     - 253.5, 184.9, 146.8 ps
     - 270.7, 196.3, 154.7 ps
   * - Map read slack, map clocks against the mean
     - 80.2 ps, +23.8 to +43.6 ps
     - 79.4 ps, -46.4 to -23.4 ps
   * - Reserved M7 tracks clear, layout and abstract
     - 1,454 of 1,454
     - 1,303 of 1,303
   * - Spare clusters, farthest logic cell
     - 50, 20.6 um (before 1.2 used 11 spares)
     - 27, 20.5 um
   * - Bench
     - 1, 1, 0.5, latency 11
     - 1, 1, 0.5, latency 11

CI
--

``.ci/run`` on 8717310 in a clean clone with an empty HOME passed 33 of 33
steps in 22 min 36 s, beside run 018's first half (load about 16 on 15
cores). The compact part's lane (early sign-off on its placed design in
335 s, floorplan check and its nine bad cases in 151 s) ended before the
main steps did.

Not done or not checked
-----------------------

- The band keeps the 1.2 part's grid; the plan's denser band grid was not
  built, since sign-off reads 1.19% without it.
- The map macros' clocks arrive early rather than at the mean (above).
- The compact part's clock insertion targets are its own figures, so that
  check holds it against drift only.
- Sign-off's ``core_area_um2`` for the compact part is 19,746 um2, the rows
  alone.
- The hand-off constraints' reference register wraps sign-off's SDC helper
  ``at_mean_arrival`` in the views' sessions, to pass over spare flops.
