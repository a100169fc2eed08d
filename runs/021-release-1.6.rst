Release 1.6: the mended back end signed off at every level
==========================================================

Run 021 is ``make signoff RECORD=1 SIGNOFF_CORES=8`` in a clean clone of
commit dfec76b, started at 08:52 UTC. Two earlier starts were stopped within
minutes, on fb6f3af and 68ccee3, when CI's floorplan steps showed that the
frozen level's and the compact part's starting utilizations had moved with
the read-ahead register (48.6% and 60.9%); those commits changed only the
checks' figures. The layouts of the frozen level, the 1.2 GHz part and the
grade are those of run 020's second trial, byte for byte, and the compact
part's has the two hold buffers of the hold stage.

The run stopped once, at 09:56, in the 1.2 GHz part's view acceptance, when
the FF timing model missed the model check (below). Everything before it had
passed, the frozen level's and the 1.2 GHz part's sign-off included. The
rest of the recipe was then run in order in the same clone: the remaining
view checks of the 1.2 GHz part one by one, the grade's branch, the compact
part's branch and its view acceptance, the grade's cover against the 1.2
GHz part's, and the reserved tracks of every level. The compact part's view
acceptance had first run beside the grade's sign-off, as the recipe of
dfec76b has it, and stopped because the compact part's sign-off netlist did
not exist yet; b7b2fe7 moves it after that sign-off.

The compact part then signed off (SIGNOFF PASS, 27 passed, setup +44.3 ps,
hold +3.2 ps), but its own clock report failed::

  clk: port register u_parser.pin_data[368]$_DFF_P_/CLK lies 40.2 ps from the mean arrival

Sign-off's own figure agreed (40.2 ps of the 41.65 ps that its port-skew
limit allows), over the 30 ps of the targets. The compact settings had no
port-register spread, so the tree stage first moved port registers beyond
15 ps to nearer leaves (7d63e77). That moved one at the tree and left
``pin_data[471]`` 40.1 ps late after routing. The compact part now runs the
tune stage on its routed database, as the other parts do, with no insertion
target and no setup swaps (f162a7f): it swapped 8 tree buffers to SLVT in
four rounds and the clock report read 16.7 ps. Both commits were pulled into
the same clone, and the compact part's branch, its view acceptance and the
reserved-track checks were run again there from its layout on. The compact
column below is from that second pass.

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
     - +42.9 ps
     - +39.0 ps
     - +31.0 ps (func, SS)
     - +46.0 ps (func, SS)
   * - Hold (FF)
     - +3.4 ps
     - +8.2 ps
     - +8.3 ps (FF)
     - +5.1 ps (FF)
   * - IR drop, VDD and VSS
     - 1.475%, 1.348%
     - 1.465%, 1.351%
     - 1.555% VDD, 1.455% VSS
     - 1.233% VDD, 1.147% VSS
   * - Power
     - 163.4 mW
     - 163.7 mW
     - 176.1 mW
     - 164.3 mW
   * - Standard-cell area (sign-off)
     - 8,193.6 um2
     - 8,167.3 um2
     - 8,350.3 um2
     - 8,463.5 um2
   * - SLVT share
     - 6.3%
     - 12.1%
     - 6 of 53,816 cells
     - 10.8% (5,980)
   * - Mean clk insertion SS, TT, FF
     - 257.5 ps at SS
     - 255.1, 184.7, 146.6 ps
     - 252.6, 188.5, 153.4 ps (the same targets)
     - 273.5, 201.7, 162.6 ps (targets 270.7, 196.3, 154.7 +/- 10)
   * - Port registers from the mean
     - 28.5 ps
     - 12.0 ps
     - 14.6 ps (sign-off 14.3 of 38.45)
     - 16.7 ps (sign-off 16.3 of 41.65)
   * - Bench (beats in, out, packets a cycle; latency)
     - 1.000, 1.000, 0.500; 11
     - 1.000, 1.000, 0.500; 11
     - 1.000, 1.000, 0.500; 11
     - 1.000, 1.000, 0.500; 11

Every part's reserved M7 tracks take a chip wire in layout and abstract, and
the frozen level crowds exactly the listed 962 straps. Every part's own
checks passed with their bad inputs failing (scan shift, reset from X,
netlist and SLVT counts, floorplan and reserved tracks, spares, clock report
and insertion), and so did the equivalence of the 1.2 GHz part's and the
compact part's hand-off netlists with the 1.2 RTL. The views of the compact
part passed every acceptance check; those of the 1.2 GHz part and the grade
passed every one but the timing-model check (below). The grade's abstract
has the same M7 cover as the 1.2 GHz part's, and the 1.2 GHz part's abstract
compares clean with the frozen level's. Short excerpts of the four sign-off
logs are in ``reports/021-signoff.txt``.

The rows of the frozen level, the 1.2 GHz part and the grade in
``runs/signoff.csv`` were written by their ``--record`` runs in the clone
and then lost, when the clone's files were reset to pull f162a7f. They are
written back from those runs' ``report.json`` with the same keys and six
significant figures, which reproduce the compact part's rows exactly.

The timing-model miss
---------------------

The 1.2 GHz part's FF model gives the register port's outputs a longer
clock-to-output delay than the block with its parasitics::

  FF model: worst disagreement -2.26 ps of 2.00 ps allowed, setup at reg_rdata[9] (mgmt_clk to mgmt_clk)
  FF model: 76 port paths of the model disagree with the block

At SS and TT the same ports read 2.08 and 2.09 ps apart, inside the
allowance of 1% of the path there. The model holds two rising arcs from
``mgmt_clk`` to each ``reg_rdata`` pin, about 6 ps apart, and the check
takes the later one. The grade's SS model misses the same way on three
inputs::

  SS model: worst disagreement -4.68 ps of 4.61 ps allowed, setup at in_sop (clk to clk)

The compact part's models agree (worst 1.87 ps of 3.49 at SS, 1.66 of 2.00 at
FF). The cause was not found. The check's bad case (the FF model against the
block at SS) did not run on the 1.2 GHz part and the grade, because it runs
only after the check passes. The miss stays open, and the README and the
integration notes list it.
