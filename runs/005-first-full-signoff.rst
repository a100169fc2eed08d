First full sign-off
===================

``signoff run signoff/arboga_iwf.toml -j 6`` on the routed database of
:doc:`004-clock-tree-and-routing`, with the bump feed points of
``signoff/arboga_iwf.power.toml``. It took 27 minutes. Verdict: SIGNOFF FAIL,
26 checks passed, 3 failed (ir, drc, record). The excerpt is in
``runs/reports/005-signoff.txt``.

Every check of function, logic and timing passed: the bench, gate simulation
from random starts, equivalence with the synthesized netlist and with the RTL
(28 of 32,732 compare points, all SRAM address pins of map way 3, rest on
20,000 random cycles), crossings, structure, coverage (100% of lines and
branches) and mutants (30 of 30, 19 of 20). Setup slack is +46.4 ps (func,
SS) and hold +7.0 ps (shift, FF); clock slew 28 ps, port registers within
14 ps of the mean arrival. LVS and sign-off's routing check passed.

.. code-block:: text

   FAIL  ir     drop/VDD: 23.444 % (at most 2), 164 mV at u_profile.u_bank3.u_macro
                drop/VSS: 39.608 % (at most 2), 277 mV at u_fifo.u_slice1.u_macro
   FAIL  drc    rule/M6.AUX.3: 1410 of 'M6 may not bend'
                rule/M8.L.1: 3538, rule/M8.W.1: 3543, rule/M8.S.4: 283, rule/M8.S.5: 225
                rule/V8.S.1-2: 8, rule/V8.W.1: 6
   ERROR record runs/signoff.csv has no row for arboga_iwf

Both failures come from the power grid of the floorplan stage. The standard
cells see a median drop of about 0.7%; the drop piles up at the SRAMs, whose
M4 power pins are reached only by single-column stacks from M9. The M8 straps
are 0.4 um wide at a 2.7 um pitch and were built as a grid of their own, and
their short pieces and the stacks' landings break the M8 and V8 rules; the M6
markers sit on the stacks' M6 landings. The power counted is 162 mW, 142 mW of
it in the macros: sign-off adds the limits' 3.0 and 1.5 mW to each macro's
Liberty power (3.2 mW for a ``fakeram_256x128``, 6.5 mW for a
``fakeregfile_64x64``), so the FIFO block draws about 65 mW rather than the
12 mW that the requirements give.

The next step is a grid redesign: macro grids over the SRAMs' M4 pins,
wider M8 straps in the same grid as the rails, and via arrays with the cut
pitches that the deck wants. ``record`` needs one run with ``--record``.
