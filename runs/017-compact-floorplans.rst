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

Sign-off of the chosen floorplan
--------------------------------

With the way regions moved to their channel mouths, the row of eight at
x 51.1 um was built again from the floorplan (commit a99c13e's flow with
``fifo_columns 8``, 8 threads): 520 gcell edges over the adjusted capacity
at global route, setup -38.8 ps before and +15.9 ps after repair there,
+38.6 ps routed with hold +9.7 ps at FF and no router violation. Its
supply feed points are ``signoff/arboga_iwf_compact.power.toml``, written
by ``make compact-power-sources``.

``signoff run signoff/arboga_iwf_compact.toml -j 8`` on that database took
18 minutes and ended SIGNOFF FAIL with 28 checks passed and one failed:
``record``, because ``runs/signoff.csv`` has no row for the level yet (a run
with ``--record`` writes it). The excerpt is in
``reports/017-compact.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz part, 1.4 (run 016)
     - Compact part (this run)
   * - Die
     - 52,162 um2
     - 41,727 um2
   * - Setup, worst mode and corner
     - +40.5 ps
     - +47.6 ps
   * - Hold
     - +4.2 ps
     - +9.5 ps
   * - Static IR drop, worst rail
     - 1.447%
     - 1.19% (8.3 mV)
   * - Port registers from the mean (sign-off, func at SS)
     - 26.8 ps
     - 22.3 ps (first given here as 28.1 ps, the shift mode's figure, in
       which every scan flop counts as a port register)
   * - Power
     - 164 mW
     - 164.3 mW
   * - Bench: beats in, out, packets per cycle, latency
     - 1, 1, 0.5, 11
     - 1, 1, 0.5, 11

Our own floorplan check (``make compact-check-floorplan-compact``) passes
every item on this database but one: the FIFO block, 28 um tall, covers the
centres of a VDD and a VSS bump but neither 16 um pad whole, and the check
asks for a whole pad. That item stays failed and open; sign-off's IR drop
is 1.19% with the block as it is. (Since commit fe71062 the check reads a
bump's centre, as the plan words it, and passes on this database.) The reserved-track check finds no M7
shape crowding a reserved track (closest gap 32 nm), and the farthest logic
cell lies 20.5 um from a spare cluster (27 clusters).

Not run yet on the compact part: the clock report, scan shift, reset from X,
netlist counts, hand-off views and their acceptance checks, and the
``--record`` run.
