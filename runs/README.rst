Runs
====

One row a run that decided something. Slacks are setup WNS and TNS at the
slow corner in ps, hold WNS at the fast corner; area is the standard-cell
area in um2. The record of each run gives its cause and what followed.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`001-trial-synthesis`
     - b34a821
     - synthesis, windows 24 to 64
     - -4 (48), estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,291 (48), 5,829 (64)
   * - :doc:`002-first-placement`
     - b34a821
     - placement repair, window 48
     - -1,368 (func, scan_in), +123.5 functional
     - -19,340
     - not judged
     - 0.091 (global placement)
     - n/a
     - 5,294.5 at synthesis
   * - :doc:`003-placement-window-64`
     - 09ff56c
     - placement repair, window 64
     - +123.6 (func), +648.8 (shift)
     - 0
     - not judged
     - not recorded
     - n/a
     - 6,940.9 movable after repair
   * - :doc:`004-clock-tree-and-routing`
     - 1eb771a
     - routed, filled, GDS
     - +33.5 (func SS, extracted)
     - 0
     - +7.4 (shift FF)
     - 0
     - not run
     - 7,612.9 (sign-off)
   * - :doc:`005-first-full-signoff`
     - 1eb771a
     - full sign-off: FAIL (ir, drc, record)
     - +46.4
     - 0
     - +7.0
     - 0
     - 9,013 (grid)
     - 7,612.9
   * - :doc:`006-power-grid`
     - 97a5f0f
     - sign-off grid, power, ir, routing, drc: PASS
     - met at route
     - 0
     - +7.6 (route stage)
     - 0
     - pass
     - not recorded
   * - :doc:`007-signoff`
     - 5e71bc1
     - full sign-off: PASS
     - +38.1
     - 0
     - +7.0
     - 0
     - pass
     - 7,647.4
   * - :doc:`008-eco`
     - 82fbd62 (ECO files)
     - ECO sign-off: OPEN (equiv, tool)
     - +38.1
     - 0
     - +7.0
     - 0
     - pass
     - 7,660.8 (+13.43)
   * - :doc:`009-release`
     - f8e27b0
     - make signoff, clean checkout: PASS (frozen), OPEN (ECO)
     - +38.1
     - 0
     - +7.0
     - 0
     - pass
     - 7,647.4 and 7,660.8
   * - :doc:`010-eco-equivalence`
     - a70ad8e
     - ECO equivalence only: OPEN (same 14 registers)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`011-release-1.0`
     - d5c0c38
     - make signoff, clean checkout: PASS (frozen), OPEN (ECO, tool), views accepted
     - +38.1
     - 0
     - +7.0
     - 0
     - pass
     - 7,647.4 and 7,660.8
   * - :doc:`012-release-1.1`
     - fed06a6
     - make signoff, clean checkout: PASS (frozen), PASS (ECO), views accepted
     - +41.2
     - 0
     - +3.2
     - 0
     - pass
     - 7,788.1 and 7,804.1
   * - :doc:`013-release-1.2`
     - 6d6e161
     - metal-only ICMP punt: first wiring FAIL (slack -48.7); make signoff, clean checkout: PASS at all three levels, views accepted
     - +40.3
     - 0
     - +2.1
     - 0
     - pass
     - 7,804.1 (no cell added)
   * - :doc:`014-release-1.3`
     - 766023f
     - make signoff, clean checkout: PASS at all four levels, 1.2 digests match; the grade's own insertion check FAIL (273.6 ps at SS against 253.9)
     - +38.1 (grade)
     - 0
     - +8.2 (grade)
     - 0
     - pass
     - 7,926.9 (grade)
   * - :doc:`014-release-1.3` (run 015)
     - 994ea06
     - the grade's release step in the same clone: PASS, every own check and the hand-off accepted, insertion 252.8 ps
     - +41.2
     - 0
     - +8.1
     - 0
     - pass
     - 7,926.9
   * - :doc:`016-release-1.4`
     - 1f539ba
     - make signoff, clean checkout: PASS at all five levels, the four release digests match, reserved-track check on every level, views accepted; strap move M7, V6 and V7 only
     - +40.5 (1.4), +41.2 (grade)
     - 0
     - +4.2 (1.4), +8.1 (grade)
     - 0
     - pass
     - 7,804.1 (1.4, no cell added)
   * - :doc:`017-compact-floorplans`
     - cc5f4f9
     - compact part: six floorplans at global route, the FIFO block in one row of eight chosen and signed off without ``--record`` (28 passed, ``record`` open)
     - -137.1 to -38.8 at global route; +47.6 signed off
     - 0 (signed off)
     - +9.5
     - 5,135 to 520 gcell edges over capacity at global route
     - pass
     - 7,941.7
   * - :doc:`018-release-1.5`
     - 8717310
     - make signoff, clean checkout, branches side by side (171 min): PASS at all six levels, the four release digests match, reserved-track check on every level, views of all three parts accepted
     - +40.5 (1.4), +41.2 (grade), +47.6 (compact)
     - 0
     - +4.2 (1.4), +8.1 (grade), +9.5 (compact)
     - 0
     - pass
     - 7,941.7 (compact)
   * - :doc:`019-release-1.5`
     - 0976db3
     - compact part's map clocks trimmed on the global routes and a denser band grid tried (not kept); make signoff, clean checkout (stopped once on a full disk, finished in the same clone, 189 min): PASS at all six levels, the four release digests match, reserved-track check on every level, views of all three parts accepted
     - +40.5 (1.4), +41.2 (grade), +38.4 (compact)
     - 0
     - +4.2 (1.4), +8.1 (grade), +8.7 (compact)
     - 0
     - pass
     - 7,949.7 (compact)
   * - :doc:`020-backend-trials`
     - 6038acd
     - the mended back end at every level, trial layouts to GDS in a clean clone and sign-off's slack check on each; the compact part missed hold by 2.6 ps at one scan input, which a hold stage on the routed database then mended (cd30a5d)
     - +42.9 (frozen), +39.0 (1.2 GHz), +31.0 (grade), +44.3 (compact)
     - 0
     - +3.4 (frozen), +8.2 (1.2 GHz), +8.3 (grade), -2.6 then +3.2 (compact)
     - 0
     - n/a
     - n/a
   * - :doc:`021-release-1.6`
     - dfec76b
     - the mended back end at every level; make signoff, clean checkout (stopped once at the 1.2 GHz part's timing-model check, finished in the same clone; the compact part's branch run again at f162a7f after its port-register fix): PASS at all four levels, reserved tracks clear, views accepted but for the timing-model check of two parts
     - +42.9 (frozen), +39.0 (1.2 GHz), +31.0 (grade), +46.0 (compact)
     - 0
     - +3.4 (frozen), +8.2 (1.2 GHz), +8.3 (grade), +5.1 (compact)
     - 0
     - pass
     - 8,167.3 (1.2 GHz), 8,350.3 (grade), 8,463.5 (compact)
   * - :doc:`022-release-1.6`
     - 69c3f2c
     - port nets that a timing model can stand for (output nets without readers, a clock buffer at the mgmt_clk pin), trials of three clock-pin layouts in a clone; make signoff, clean checkout, uninterrupted (125 min): PASS at all four levels, every own check and every acceptance check of the three parts' views, the timing models' bad cases included
     - +42.1 (frozen), +60.6 (1.2 GHz), +34.3 (grade), +59.7 (compact)
     - 0
     - +6.3 (frozen), +6.2 (1.2 GHz), +4.1 (grade), +3.7 (compact)
     - 0
     - pass
     - 8,155.3 (1.2 GHz), 8,353.9 (grade), 8,395.6 (compact)
