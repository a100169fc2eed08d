Sign-off on the new power grid
==============================

This is the first whole sign-off run on the grid of run 006, and the first
with a recorded set of figures. The design was rebuilt in an empty build
folder from synthesis to GDS, with 8 router threads, then the hand-off views,
``signoff run`` and our own checks (``make signoff``).

The first run, on commit 5befd9b with ``RECORD=1``, passed 28 checks and
failed only ``record``, because its pending row was still listed while
nothing failed under it. It wrote the 17 figures to ``runs/signoff.csv``. We
removed the row and committed the figures (commit 5e71bc1), and the second
run, without ``--record``, compared against them: SIGNOFF PASS, 29 checks
passed, 5 not applicable (frozen, antenna, rebuilt, levels, faults).

Our own checks stopped on the first try. The chain tracer expected each
``scan_out_gate`` to drive its port directly, but the clock-tree stage puts a
port buffer between every output port and its driver, so the tracer reported
all 16 chains as open on the final netlist. CI traces the placed netlist,
which has no port buffers yet, so it had not seen this. The tracer now
follows a row of buffers from the gate to the port, and the broken-chain
input still fails as it should. With that, every own check passed on the
final database.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 005 (old grid)
     - Run 007
   * - Verdict
     - FAIL (ir, drc, record)
     - PASS
   * - Setup, func SS
     - +46.4 ps
     - +38.1 ps
   * - Hold, func FF
     - +7.0 ps
     - +7.0 ps
   * - Drop VDD / VSS
     - 23.4% / 39.6%
     - 1.46% / 1.35%
   * - Standard-cell area
     - 7,612.9 um2
     - 7,647.4 um2
   * - Power (TT, workload)
     - 162.4 mW
     - 162.8 mW
   * - Port registers from the mean arrival (clk)
     - 14 ps
     - 12.6 ps

The excerpt is in ``reports/007-signoff.txt``. Left unchecked or estimated:
the deck ran on 107 of the 532 windows in the whole run, and two more draws
of 107 (``--only drc --seed 2`` and ``--seed 3``, on the same database) passed
too, so some windows were never checked; paths through
the SRAMs are estimates, since their views are typical-only; SRAM power is the
Liberty figure plus the specification's figure a macro, so the drop is on the
safe side; mutant 108 (a repeated map access that is not observable at the
ports) still survives.
