Release 1.0: whole sign-off from a clean checkout
=================================================

``make signoff SIGNOFF_CORES=8`` ran in a fresh clone of commit d5c0c38 with
an empty build folder: synthesis to GDS, the frozen design's sign-off and our
own checks, the ECO from the frozen database and its patches, its checks and
its sign-off, and the hand-off views from the ECO database with their
acceptance checks. It took 49 minutes with 8 router threads and exited 0.

Since run 009 the limits carry the planned size of 37,000 cells and the
die-area goal, the functional constraints no longer budget ``scan_out``, the
bench has the ``turnaround`` run, and the hand-off writes a constraint file
for each mode and corner and checks the views as an integrator would. A
clone of commit e65cef9, which already held the changed constraints, rebuilt
a frozen ``6_final.def`` identical to run 007's, and this run gave the same
figures again.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (func, SS)
     - Hold (FF)
     - Cell area
     - Mutants
   * - Frozen design
     - SIGNOFF PASS, 29 passed, 5 not applicable
     - +38.1 ps
     - +7.0 ps
     - 7,647.4 um2
     - 30 of 30, 20 of 20
   * - ECO
     - SIGNOFF OPEN, 29 passed, equiv open (tool)
     - +38.1 ps
     - +7.0 ps
     - 7,660.8 um2 (+0.176%)
     - 30 of 30, 20 of 20

Both levels meet the die-area goal (52,162 um2 of at most 52,162) and the
size limit (36,635 and 36,520 logic cells of 75,000 planned), and both
``record`` checks passed against ``runs/signoff.csv``. Mutant 108 is now
caught by ``test=turnaround`` at both levels. The ECO's equivalence stays open
on the same 14 ``u_parser.parse_flow_hash`` registers as in runs 008 and 010,
under its ``tool:`` row.

Every own check passed on both databases, and each check's bad input failed
as it should. On the hand-off views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Views complete, abstract against GDS
     - 1,166 ports, 2,280 arcs a corner, 1,661 pin shapes drawn alike
   * - Constraints against the project's
     - every port slack equal at SS, TT and FF in both modes (2,284 func and
       22,156 shift paths)
   * - Timing model against the block
     - worst -2.42 ps of 4.38 allowed at SS (``in_sop`` setup), -1.43 of
       3.09 at TT (``out_data[21]``), -1.33 of 2.00 at FF (``reg_rdata[25]``
       setup)
   * - Netlist against sign-off's
     - same 1,166 ports, 48,321 cells with signal pins and 51,203 nets
   * - GDS cells
     - all 250 masters placed as often as the netlist names them, only the
       two SRAM cells left for the chip's merge
   * - Pin table
     - ``doc/pins.rst`` matches the routed DEF

CI passed in a clean clone of the same commit with an empty HOME (20 of 20
steps). The excerpt is in ``reports/011-release-1.0.txt``.

What this run did not cover: the rule deck ran on one draw of 107 of 532
windows, and timing through the SRAMs rests on their typical-only views. The
commits after d5c0c38 hold this record and the documents only.
