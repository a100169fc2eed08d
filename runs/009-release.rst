Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_CORES=8`` ran in a fresh clone of commit f8e27b0,
with an empty build folder: synthesis to GDS, the frozen design's sign-off
and our own checks, then the ECO from the frozen database and its patches,
its checks and its sign-off, and the hand-off views from the ECO database.
It took 56 minutes with 8 router threads and exited 0.

The frozen design rebuilt to the same figures as run 007, and the ECO to
the same figures as run 008, so both ``record`` checks passed against
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (func, SS)
     - Hold (FF)
     - Cell area
   * - Frozen design
     - SIGNOFF PASS, 29 passed
     - +38.1 ps
     - +7.0 ps
     - 7,647.4 um2
   * - ECO
     - SIGNOFF OPEN, 29 passed, equiv open (tool)
     - +38.1 ps
     - +7.0 ps
     - 7,660.8 um2

Every own check passed on both databases, and each of the ECO's checks
failed on its bad input as it should. The hand-off views from the ECO
database are complete (1,166 ports, 2,280 arcs and 48,385 nets with
parasitics in each corner). The excerpt is in ``reports/009-release.txt``.

The commits after f8e27b0 rename the equivalence targets and aim the ECO's
broken-chain test at a new flop. They change no stage's inputs, and CI
passed on them in a clean clone (17 of 17 steps, commit 885f8e0), but this
whole run was not repeated on them.
