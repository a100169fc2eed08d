Release 1.6: timing models that agree with the block, signed off
=================================================================

Run 022 is ``make signoff RECORD=1 SIGNOFF_CORES=8`` in a clean clone of
commit 69c3f2c, started at 13:43 UTC. It ran through without a stop and
ended at 15:49 (125 minutes): synthesis of the 1.2 function, the four layouts from synthesis, the four ``--record``
sign-offs, every level's own checks with their bad inputs, the equivalence
of the 1.2 GHz part's and the compact part's hand-off netlists with the 1.2
RTL, the three parts' views with every acceptance check and its bad case,
the grade's cover against the 1.2 GHz part's, and the reserved tracks of
every level. Commit 69c3f2c holds the layout changes of 0113dad, which this
record explains, and a row of the tools' table.

The causes of the timing-model misses
-------------------------------------

Run 021 left two views' timing-model checks missed: the 1.2 GHz part's FF
model read the ``reg_rdata`` outputs up to 2.26 ps late (2 ps allowed), and
the grade's SS model read the setup of ``in_sop``, ``in_eop`` and
``in_valid`` 4.68 ps pessimistic (4.61 ps allowed). Both were traced on run
021's databases, views and check files, with the same constraints.

``reg_rdata`` at FF. The path report through the model and through the
block split the disagreement into its parts::

  block:  mgmt_clk (in) 8.425 ps, slew 26.5 ps; wire to clkbuf_0_mgmt_clk 6.394 ps; ... reg_rdata[9] 191.131 ps
  model:  mgmt_clk (in) 10.899 ps, slew 24.0 ps; arc to reg_rdata[9] 182.489 ps -> 193.388 ps

The model's arc from ``mgmt_clk`` equals the block's path from the pin
within 0.2 ps. The difference is the constraints' driving cell on the clock
pin: in the block it drives the 72 um net from the pin to the tree's root,
whose resistance shields part of its 12.5 fF, and in the model it drives the
same capacitance lumped at the pin. Every ``mgmt_clk`` port path carries the
same 2 to 2.5 ps: ``reg_rdata`` late for setup and early for hold,
``reg_wdata`` the other way round. ``clk``'s pin drove 33 to 49 um to its
root and its port paths read up to 2.0 ps apart, within the check's 1%.

``in_sop``, ``in_eop`` and ``in_valid`` at SS. Written without derates and
compared at zero slews, every input arc of the grade's SS model equals the
block's within 0.01 ps except the setup arcs of these three ports, which
all end at ``in_ready``'s register, 4.3 ps (rising) and 4.8 ps (falling)
pessimistic. The parser's AND4 that these ports feed also reads ``in_ready``
itself, on the output port's own net, so the inner path's delay depends on
the chip's load on ``in_ready``::

  load on in_ready                    5      10      20      40      92.16 fF
  in_sop fall to D, without derates  172.52  172.85  173.50  174.72  177.72 ps

The model cannot make an input's arc depend on an output's load; its arcs
match the block with about 84 fF there, near the port's largest allowed load
(92.16 fF, less the pin's own 8.3 fF). The layout's port-buffer step had moved
only an output port's non-buffer drivers behind the buffer, so readers of
the port's net stayed on it; ``in_ready`` was the only such port at every
level but the compact one. ``check-port-nets`` fails on the final databases
of run 021 at all four levels: ``in_ready`` read on its own net at three,
and ``mgmt_clk``'s root 54 to 74 um from its pin at all four.

Trials
------

The trials ran in a clone of 743e3bb with the changes applied, with run
021's synthesis and placement stages copied in, so that the three parts
were laid out again from the tree stage.

.. list-table::
   :header-rows: 1

   * - Change at the tree stage
     - Mean clk insertion SS, TT, FF
     - Timing models
   * - Outputs' readers behind their buffers; each clock's root moved to its
       pin
     - 1.2 GHz 255.3, 191.6, 156.7 ps; the grade 158.5 ps at FF, missed
     - agree on the 1.2 GHz and compact parts (worst -0.90 and -0.62 ps)
   * - The same, and the insertion trim stops at the level nearest its target
     - 1.2 GHz 247.1, 186.7, 153.6 ps
     - agree (worst -0.91 ps)
   * - A clock buffer beside each clock pin, roots in place
     - 1.2 GHz 252.6, 188.3, 152.3; grade 255.0, 193.5, 159.6 (missed);
       compact 277.0, 206.7 at TT (missed)
     - agree on the 1.2 GHz part (worst -0.97 ps)
   * - A clock buffer beside the ``mgmt_clk`` pin only (kept)
     - 1.2 GHz 248.7, 181.6, 144.8; grade 251.4, 187.1, 152.0; compact
       271.0, 200.0, 161.1 ps
     - agree on all three (worst -1.75, -0.92 and -1.27 ps at SS); each bad
       case fails

Moving a root to its pin lengthened the wire from the root to the first
branches by the distance to the pin: the grade's first tree level took 13.4
ps more at SS and 12.0 ps more at FF. A buffer at the pin costs one stage,
about 10 ps at every corner; the trim takes it back at SS by SLVT swaps, which
gain less at FF. So ``clk`` keeps its net, and the two rules are in the
layout: an output port's readers move behind its buffer with its driver,
and ``mgmt_clk``'s pin drives a tree buffer beside it. Sign-off's slack and
electrical checks on the kept trial passed on the grade (setup +34.3 ps, hold
+4.1 ps) and on the compact part (+59.7 ps, +3.7 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen level
     - 1.2 GHz part
     - 1.3 GHz grade
     - Compact part
   * - Sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 27 passed
   * - Setup (func, SS)
     - +42.1 ps
     - +60.6 ps
     - +34.3 ps
     - +59.7 ps
   * - Hold (FF)
     - +6.3 ps
     - +6.2 ps
     - +4.1 ps
     - +3.7 ps
   * - IR drop, VDD and VSS
     - 1.476%, 1.348%
     - 1.465%, 1.351%
     - 1.555%, 1.455%
     - 1.408%, 1.146%
   * - Power
     - 163.4 mW
     - 163.7 mW
     - 176.1 mW
     - 164.2 mW
   * - Standard-cell area (sign-off)
     - 8,178.7 um2
     - 8,155.3 um2
     - 8,353.9 um2
     - 8,395.6 um2
   * - SLVT share
     - 7.4%
     - 17.9%
     - 7 cells
     - 12.0% (6,505)
   * - Mean clk insertion SS, TT, FF
     - 254.7 ps at SS
     - 248.7, 181.6, 144.8 ps
     - 251.4, 187.1, 152.0 ps (the same targets)
     - 271.0, 200.0, 161.1 ps (targets 270.7, 196.3, 154.7 +/- 10)
   * - Port registers from the mean
     - 26.3 ps (sign-off 20.7 of 41.65)
     - 13.8 ps (sign-off 13.5 of 41.65)
     - 15.3 ps (sign-off 14.4 of 38.45)
     - 18.3 ps (sign-off 18.0 of 41.65)
   * - Timing models, worst disagreement (SS, TT, FF)
     - no views accepted
     - 1.75, 1.46, 1.38 ps
     - 0.92, 0.82, 0.70 ps
     - 1.27, 1.11, 0.88 ps
   * - Bench (beats in, out, packets a cycle; latency)
     - 1.000, 1.000, 0.500; 11
     - 1.000, 1.000, 0.500; 11
     - 1.000, 1.000, 0.500; 11
     - 1.000, 1.000, 0.500; 11

Every part's reserved M7 tracks take a chip wire in layout and abstract, and
the frozen level crowds exactly the listed 962 straps. Every level's own
checks passed with their bad inputs failing (scan shift, reset from X,
netlist and SLVT counts, floorplan and reserved tracks, spares, clock report
and insertion, port nets), and the hand-off netlists of the 1.2 GHz part and
the compact part are equivalent to the 1.2 RTL. The three parts' views passed
every acceptance check, and each timing model's bad case (the FF model at
SS) disagreed on 2,064, 2,174 and 2,186 port paths. Short excerpts of the
sign-off logs and of the model checks are in ``reports/022-signoff.txt``,
and ``runs/signoff.csv`` holds the four levels' rows that the run wrote.

Against run 021, the layouts differ from the tree stage on. The 1.2 GHz
part's tree-stage setup repair kept 7,534 flavour swaps that run 021's had
taken back (its log: "taken back ... it ended worse than it began"), so its
SLVT share rose from 12.1% to 17.9% and its setup from +39.0 to +60.6 ps.
The grade's and the compact part's FF hold fell from +8.3 and +5.1 ps to
+4.1 and +3.7 ps. The 1.2 GHz part's insertion trim ended at its first
state (-4.2 ps on the flow's timer), since moving the root to RVT overshot
to +10.6 ps and went back.

