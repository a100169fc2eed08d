Compact part: floorplans judged at global route
===============================================

The compact part (release 1.5, level ``arboga_iwf_compact``) lays the 1.2
netlist out afresh in a core of 4,591 sites by 610 rows (die 250.07 x
166.86 um, 41,727 um2, starting utilization 60.2% by the floorplan stage's
count: 5,840.3 um2 of cells and 18,726.4 um2 of macros). The twelve large
macros stand in one row under the north edge as the plan gives them, with
145-site channels. We built each floorplan below to the clock tree with
``make GRADE=compact`` (4 or 8 threads, each in its own layout folder) and
global-routed it with ``scripts/judge_route.tcl`` (``make judge-route``),
before any repair on the global routes. The figures are the flow's own
timer at the slow corner in mode func, from the worktree of the compact
branch on 2026-12-24; none of them is a sign-off figure.

Only the FIFO block changed between trials. It must hold a VDD and a VSS
bump, which pins its centre to y = 37.5 um in the 80.5 um band, and the
register files block M1 to M4, so at any x that the block covers the
512-bit datapath crossing west to east keeps only the band's rows outside
the block and M6 over it.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - FIFO block
     - Gcell edges over the adjusted capacity (excess tracks)
     - Setup WNS / TNS at global route (ps)
     - After repair on the global routes
     - Routed
   * - plan: two rows of four, x 81.8 um
     - 61.4 x 58.0 um
     - 5,135 (5,557)
     - -114.7 / -8,704
     - -47.4 (u_regs.read_data[15] from a profile bank); stopped before detailed route
     - not routed
   * - two rows of four, west, x 31.8 um
     - 61.4 x 58.0 um
     - 3,739 (3,995)
     - -137.1 / -6,758
     - not run
     - not routed
   * - two rows of four, x 131.8 um
     - 61.4 x 58.0 um
     - global route failed (GRT-0116): 2,041 nets cross x = 139 um over 1,761 tracks
     - n/a
     - n/a
     - not routed
   * - two rows of four, east, x 181.8 um
     - 61.4 x 58.0 um
     - global route failed (GRT-0116): 2,176 nets cross x = 182 um over 1,730 tracks
     - n/a
     - n/a
     - not routed
   * - one row of eight, x 51.1 um
     - 122.9 x 28.0 um
     - 718 (757)
     - -78.9 / -1,292
     - +0.8
     - +38.6 setup, hold +9.3 at FF, 0 router violations
   * - one row of eight, x 76.1 um
     - 122.9 x 28.0 um
     - 919 (982)
     - -64.5 / -1,347
     - +1.6
     - +24.1 setup, hold +8.9 at FF, 0 router violations

In the plan's floorplan the excess lay over the block's x range at every
height of the band, most of it in the 8.4 um strip under the block. With
the block in one row of four facing pairs the band keeps 52 um of its rows
across it, and the excess fell sevenfold. The release settings
(``flow/grade_compact.tcl``) take the row of eight at x 51.1 um.

Pictures of the floorplans (macros, channels and pins; cells are not drawn
at this size): ``images/017-plan.png``, ``images/017-west.png``,
``images/017-mid.png`` (x 131.8), ``images/017-east.png``,
``images/017-row40.png`` and ``images/017-row55.png``.

What went wrong and what is open
--------------------------------

- In every trial above the way regions that hold each map way's bank
  select and compare stood under the FIFO block instead of at the channel
  mouths, because the placement stage took the lowest macro edge (the
  FIFO's) for the macro row's. The stage now takes each way's own banks;
  the trials were not run again with the fix.
- The static IR estimate of the placed floorplans and the band's denser
  grid were not judged in these trials; the grid is the 1.2 part's with
  the M7 straps on their free tracks.
- No trial was signed off.
