Release 1.5 again: map clocks at the register mean, a denser band grid tried
============================================================================

Run 018 left two items of the compact part's plan open: its map macros were
clocked 23 to 46 ps before the register mean, where the plan has them at
the mean, and its band kept the 1.2 part's grid, where the plan makes it
denser. This record covers a trial build of each, what was kept, and
run 019, the whole ``make signoff`` of the release commit in a clean clone.

Each trial build was a clean clone with the release run's synthesized
netlists copied in, built by ``make signoff-compact`` (the compact part's
branch of ``make signoff``: layout at 4 threads, sign-off at 4 cores, own
checks, equivalence) from the floorplan on. Both started at 20:44 UTC and ran
side by side.

Map clocks trimmed on the global routes
---------------------------------------

The tree stage taps each map macro's buffer at its channel mouth on the
placement estimate. That estimate put the register mean about 20 ps below
the routed one (269.8 against 289.1 ps at SS) and the map clock pins,
behind 84 um of M7, 16 to 31 ps above their routed arrival (266.3 to
281.5 ps, against 242.7 to 265.7 ps), so the routed
clocks came early. The route stage now measures them on the global routes
and puts BUFx2 cells ahead of each map buffer while each brings the pins
nearer the register mean (``flow/sram_clocks.tcl``, set by
``sram_clock_trim`` in the compact part's settings only). The tree stage
shares its mean and pin-arrival code, and its database is unchanged: the
compact part's ``2_floorplan.def``, ``3_repair.def`` and ``4_cts.def`` equal
run 018's byte for byte.

On the global routes (the route stage's log, func at SS), with the register
mean at 312.3 ps there::

  SRAM clock trim: sram_clkbuf_9 (u_lookup.u_way0_bank0.u_macro) 291.7 ps, -20.5 from the mean, 1 delay cells, now 321.3 ps, +9.0
  SRAM clock trim: sram_clkbuf_10 (u_lookup.u_way0_bank1.u_macro) 283.7 ps, -28.5 from the mean, 1 delay cells, now 313.2 ps, +0.9
  SRAM clock trim: sram_clkbuf_11 (u_lookup.u_way1_bank0.u_macro) 278.1 ps, -34.2 from the mean, 1 delay cells, now 306.8 ps, -5.5
  SRAM clock trim: sram_clkbuf_12 (u_lookup.u_way1_bank1.u_macro) 280.5 ps, -31.7 from the mean, 1 delay cells, now 309.1 ps, -3.2
  SRAM clock trim: sram_clkbuf_13 (u_lookup.u_way2_bank0.u_macro) 267.0 ps, -45.3 from the mean, 2 delay cells, now 320.3 ps, +8.0
  SRAM clock trim: sram_clkbuf_14 (u_lookup.u_way2_bank1.u_macro) 258.4 ps, -53.9 from the mean, 2 delay cells, now 311.7 ps, -0.6
  SRAM clock trim: sram_clkbuf_15 (u_lookup.u_way3_bank0.u_macro) 258.4 ps, -53.8 from the mean, 2 delay cells, now 311.5 ps, -0.8
  SRAM clock trim: sram_clkbuf_16 (u_lookup.u_way3_bank1.u_macro) 268.3 ps, -44.0 from the mean, 2 delay cells, now 322.5 ps, +10.3

On sign-off's slow parasitics (``make compact-map-read``, mode func at SS),
the map clocks now lie -8.8 to +14.7 ps from the register mean of 290.5 ps,
against -46.4 to -23.4 ps in run 018, and the worst map read keeps 74.6 ps
(way 0 bank 1 to ``u_lookup.hit_profile[7]``), against 79.4 ps. The
compact part's sign-off on the trial build passed with 28 checks: setup
+38.4 ps (func, SS; run 018 +47.6), hold +8.7 ps (FF; +9.5), IR drop
1.192% (unchanged), 164.2 mW. The flow's own timer read +33.3 ps setup
after routing, against +38.6 ps in run 018. Kept.

A denser band grid
------------------

The plan makes the band's grid denser for the band's current, for example
with more via stacks onto the followpins. The 1.2 grid's M8 and M9 straps
already stand at 0.56 um, edge to edge 0.08 um, so M8 at half the pitch does
not exist, and the M7 straps already stand on their free tracks. The one
step that the kit leaves is the rail taps on M5, whose pitch sets the via
stacks onto the followpins: over the band, where the core grid's M5 stands
(the SRAM grid's takes its place over the macros), the trial halved it
from 2.7 to 1.35 um, on top of the map clock trim above. Against that trim
alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 at 2.7 um (1.2 grid)
     - M5 at 1.35 um
   * - Global route, func SS setup before repair (flow's timer)
     - -38.8 ps, TNS -532.9 ps
     - -62.4 ps, TNS -1,437.7 ps
   * - Global route, FF hold before repair
     - -10.9 ps
     - -20.8 ps
   * - Overflow left after the repair's incremental route
     - 4,124
     - 5,843
   * - After routing, setup and FF hold (flow's timer)
     - +33.3, +8.8 ps
     - +11.4, -0.3 ps
   * - Sign-off setup and hold
     - +38.4, +8.7 ps
     - +22.1, +1.4 ps
   * - Sign-off IR drop, worst rail
     - 1.192% (8.34 mV)
     - 1.173% (8.21 mV)
   * - Worst drop at a standard cell, VDD and VSS
     - 6.68, 6.32 mV
     - 5.81, 5.53 mV
   * - Worst drop at a macro pin, VDD and VSS
     - 8.34, 8.05 mV (FIFO register files)
     - 8.21, 7.92 mV

The denser taps lower the standard cells' drop by 13%, but the worst drop
of the part sits at the FIFO register files' pins, which the SRAM grid
feeds, and falls by 0.13 mV. The taps take M5 tracks from the band's
vertical wiring, and the part lost 16 ps of setup and 7 ps of hold for it.
The trial's sign-off failed on ``record`` alone (setup 22.1 ps against the
recorded 47.6 ps, outside the 16.7 ps allowed). Not kept: the band keeps the
1.2 grid, with 0.81% of margin to the 2% limit on the worst rail.

The hand-off constraints' reference register
--------------------------------------------

The hand-off constraints count each clock's port budgets from a functional
register, never a spare flop. Up to run 018 the views' sessions chose it by
putting a procedure of the project's in place of sign-off's SDC helper
``at_mean_arrival`` while the constraints were read. That helper is
sign-off's, so the project no longer replaces it: the views and the hand-off
SDC check read the project's constraints as they are, and then write the
chosen register into a flattened copy (``fixed_reference_constraints`` in
``flow/reference_registers.tcl``): sign-off's pick where it is a functional
register, else the functional register nearest the helper's mean. From the
databases of run 018, every view of the grid level, the grade and the
compact part (six constraint files, three model constraint files, three
Liberty files, three SPEF, LEF, GDS and netlist each) came out byte-identical
to run 018's, the grade's SS files still count ``clk`` from
``u_fifo.gen_entry[4].result_word[104]`` in place of ``spare_c28_dff_0``,
and ``make check-views check-handoff-sdc check-handoff-sdc-bad`` passed on
all three, each bad case failing as it should.

Both changes went into commit 0976db3. The compact part's rows of
``runs/signoff.csv`` were renewed afterwards by a ``--record`` sign-off of
the trial build's database, which run 019 rebuilt byte for byte (898e1fa).

Run 019
-------

Run 019 is ``make signoff RECORD=1 SIGNOFF_CORES=8`` in a clean clone of
0976db3, started at 21:36:49 UTC. The 1.2 chain ran at 8 threads beside the
compact part's branch at 4. The frozen design (27 passed), the ECO level and
the metal-only level (28 passed each) gave SIGNOFF PASS, the rebuilt 1.1 and
1.2 databases matched their digests, and the compact part's branch ended
with SIGNOFF PASS (28 passed) and every own check passing, at 22:44.

At 23:35 the machine's disk filled: the trial builds, the first CI run, the
``--record`` sign-off and a build folder of the reference-register change
stood beside the release clone. The strap move level's sign-off stopped with
``No space left on device`` in its DRC, bench and gate-simulation steps, and
``make signoff`` ended there. Those folders were removed, and the rest of
``make signoff``'s recipe was run in order in the same clone from 23:40
(the chain's last step, ``metal-abstract grid-signoff grid-clock handoff
grid-compare-lef``, then the grade's branch beside the compact part's
hand-off acceptance, then the 1.3 and 1.4 digests and the reserved-track
checks), with the same ``RECORD=1 SIGNOFF_CORES=8``. The stages built before
the stop were kept, since their stamps matched; the strap move's sign-off
output folder is emptied by each run. Run 019 is therefore one ``make
signoff`` recipe from a clean clone, in two sittings, not one uninterrupted
command.

The second sitting ended at 00:51:38 with exit 0: 118 minutes before the
stop and 71 after it. Every level was built from synthesis and signed off:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Database against its release
   * - ``arboga_iwf`` (1.0)
     - SIGNOFF PASS, 27 passed
     - +41.2, +3.2 ps
     - ``6_final.def`` as in runs 013 to 018 (339bcef1)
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
     - +38.4, +8.7 ps
     - ``6_final.def`` as the trial build's (2cf43845); run 018's was
       09d8af2a

``lock`` is not applicable in a clone outside the working tree, and
``record`` is not applicable while the chain and the grade write their rows;
``runs/signoff.csv`` came out unchanged. The compact part's sign-off ran
without ``--record`` and passed ``record`` against the rows of 0976db3
(run 018's figures, within the 2% allowed). Every digest's bad cases failed
as they should. The reserved-track check found the 962 listed straps on
1.0, 1.1 and 1.2 and nothing else, and no crowded shape on the grade (1,454
tracks), the strap move (1,454) or the compact part (1,303). The hand-off
views of all three parts passed every acceptance check; the grade's and the
strap move's abstracts still match their digests.

The compact part's figures against run 018's
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018 (8717310)
     - Run 019 (0976db3)
   * - Setup, hold (sign-off)
     - +47.6, +9.5 ps
     - +38.4, +8.7 ps
   * - Map clocks against the register mean, worst map read
     - -46.4 to -23.4 ps, 79.4 ps
     - -8.8 to +14.7 ps, 74.6 ps
   * - Mean ``clk`` insertion, SS, TT, FF (our report)
     - 270.7, 196.3, 154.7 ps
     - 272.3, 197.4, 155.5 ps
   * - SRAM clock pins against the mean (all 20)
     - -85.4 to +14.8 ps
     - -87.3 to +17.1 ps
   * - Port registers from the mean (func, SS)
     - 22.3 ps (ours), 22.3 ps (sign-off)
     - 22.4 ps (ours), 22.1 ps (sign-off)
   * - Static IR drop, VDD and VSS
     - 1.192%, 1.151%
     - 1.192%, 1.150%
   * - Power
     - 164.3 mW
     - 164.2 mW
   * - Cell area, wire length
     - 7,941.7 um2, 706,737 um
     - 7,949.7 um2, 709,355 um
   * - SLVT cells (our netlist check)
     - 3,556 (6.9%)
     - 2,777 (5.4%)
   * - Reserved M7 tracks clear, layout and abstract
     - 1,303 of 1,303
     - 1,303 of 1,303
   * - Spare clusters, farthest logic cell
     - 27, 20.5 um
     - 27, 20.5 um
   * - Bench
     - 1, 1, 0.5, latency 11
     - 1, 1, 0.5, latency 11

The 1.2 GHz part's figures are run 018's (``make compact-map-read-compare``
read 80.2 ps and +23.8 to +43.6 ps on it again). The ``clk`` reference
registers of the compact part's hand-off constraints changed with the
layout: ``u_parser.near_held[48][5]`` at SS,
``u_fifo.gen_entry[6].parse_word[6]`` at TT and
``u_regs.g_count[1].frames[5]`` at FF. More lines are in
``reports/019-compact.txt``.

CI
--

``.ci/run`` on 0976db3 in a clean clone with an empty HOME passed 33 of 33
steps twice: in 27 min 19 s beside the release run's first sitting and the
two trial builds (load about 20 on 15 cores), and in 19 min 25 s beside the
second sitting.

Not done or not checked
-----------------------

- Run 019 was not one uninterrupted command: it stopped on a full disk and
  its recipe was finished in the same clone (above).
- The band keeps the 1.2 part's grid; the denser grid tried here was not
  kept.
- The map clock trim is judged on the global routes, where the register
  mean reads 22 ps later than on sign-off's parasitics; after routing the
  map clocks lie -8.8 to +14.7 ps from the mean, not at it. The FIFO
  register files' clocks are not trimmed (up to 87 ps early).
- The compact part's clock insertion targets stay run 018's figures; run
  019's lie within 1.6 ps of them.
- The trim's delay cells are RVT BUFx2 and are counted by no check of their
  own; the route stage's log gives them.
