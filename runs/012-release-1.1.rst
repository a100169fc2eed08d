Release 1.1: whole sign-off from a clean checkout
=================================================

``make signoff SIGNOFF_CORES=8`` ran in a fresh clone of commit fed06a6 with
an empty build folder: synthesis with the units built apart and the sweep,
layout with the spare cells, the frozen design's sign-off and our own checks,
the ECO on the new base with its checks and sign-off, and the hand-off views
from the ECO database with their acceptance checks. It took 103 minutes
with 8 router threads and exited 0.

Two runs came before it on the same machine, in one clean clone of 4515129:

- A whole ``make signoff`` of commit 4515129 (92 minutes) gave SIGNOFF PASS
  for the frozen design and SIGNOFF FAIL for the ECO on ``goals`` and
  ``record``: the added-area goal still divided by the 1.0 frozen cell area,
  7,647.4 um2, so an ECO that adds 16.0 um2 to the 7,788.1 um2 base read
  2.05%. Commit 4724abc takes the 1.1 base figure (review row N4).
- Both levels' whole sign-offs with ``--record`` on commit 4724abc, in the
  same clone's build: SIGNOFF PASS for each, ``record`` not applicable while
  recording. Commit 527b239 holds the renewed ``runs/signoff.csv``.

The frozen ``6_final.def`` and the ECO's ``7_eco.def`` came out identical,
byte for byte, in both release clones and in the working build, and the
frozen ``6_final.def`` again when the layout was rebuilt by mistake with 4
router threads in place of 8.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 (1.0, d5c0c38)
     - Run 012 (1.1, fed06a6)
   * - Frozen verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ECO verdict
     - SIGNOFF OPEN, 29 passed, equiv open (tool)
     - SIGNOFF PASS, 30 passed
   * - ECO equivalence
     - 14 registers undecided (``u_parser.parse_flow_hash[13:0]``)
     - 9,806 of 9,806 registers proved, no point undecided
   * - Logic cells at synthesis (sign-off ``size``)
     - 36,635
     - 36,823
   * - Standard-cell area, frozen
     - 7,647.4 um2
     - 7,788.1 um2 (93.3 um2 of it spare cells)
   * - Standard-cell area, ECO
     - 7,660.8 um2
     - 7,804.1 um2
   * - ECO added area
     - 0.176% (13.43 um2, 80 cells)
     - 0.206% (16.0 um2, 108 cells)
   * - Setup, func at SS, frozen and ECO
     - +38.1 and +38.1 ps
     - +41.2 and +41.2 ps
   * - Hold at FF, frozen and ECO
     - +7.0 and +7.0 ps
     - +3.2 and +4.6 ps
   * - Power (sign-off, TT), frozen and ECO
     - 162.8 and 162.8 mW
     - 163.6 and 163.6 mW
   * - Static IR drop, frozen
     - 1.46% VDD, 1.35% VSS
     - 1.45% VDD, 1.35% VSS
   * - Wire length, frozen
     - 654,483 um
     - 666,905 um
   * - ``clk`` port registers from the mean arrival (own report)
     - 12.6 ps
     - 27.1 ps of 30
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Both levels meet the die-area goal (52,162 um2 of at most 52,162) and the
size limit, and both ``record`` checks passed against the renewed
``runs/signoff.csv``. Hold lost 3.8 ps at FF: the worst hold path is now the
input ``in_data[260]`` into ``u_parser.pin_data[260]``, whose clock pin
arrives 24 ps after the port budgets' reference register, and the same late
parser registers set the port registers' 27.1 ps spread. The specification's
clock tree section gives the new tree's figures.

ECO equivalence, the third attempt
----------------------------------

Runs 008 and 010 left ``arboga_iwf_eco:equiv:registers`` open: every
synthesis of the patched RTL mapped the flow hash's XOR network unlike the
frozen netlist, and the check's fixed conflict limit left those 14 registers
undecided. Release 1.1 builds the units apart, so the patched synthesis maps
``u_parser`` exactly as the frozen one (``make eco-units``: identical, cell
for cell and net for net), and the ECO was derived again from the unit
difference.

.. list-table::
   :header-rows: 1

   * - Try
     - ECO
     - Sign-off ``equiv``
   * - 1.0, runs 008 and 010
     - hand-written on the flat 1.0 base
     - OPEN: 14 registers undecided
   * - 1.1, first copy
     - the cells that ``u_profile`` and ``u_fifo`` gain, their inputs found
       by net name
     - OPEN: 1 of 9,806 registers differed, ``u_builder.b1_spare_copy``,
       because layout had rebuilt a gate whose net name the copy followed
       (its ``points.txt`` was not kept)
   * - 1.1, the cones copied
     - the same cells with the 38 gates back to their registers, clock gates
       and SRAM outputs, found by name
     - PASS, 6 of 6 items, on the base without spares and in this run

``points.txt`` of the check: the 14 lines of runs 008 and 010 (listed in
run 010) before, and an empty file after, in this run:

.. code-block:: text

   before (run 011):
   undecided registers u_parser.parse_flow_hash[0]
   ...
   undecided registers u_parser.parse_flow_hash[9]

   after (run 012): points.txt, 0 lines
   PASS  equiv        6 of 6 items passed
           registers: 9806 of 9806 registers' next states proved equal to the synthesised netlist

The row leaves ``signoff/pending``, which is now empty.

Own checks and hand-off
-----------------------

Every own check passed on both databases, and each check's bad input failed
as it should: scan shift through all 16 chains, no functional flop outside
the chains (the 100 spare flops aside), reset from X, the netlist counts
(SLVT 10.3%), the floorplan and reserved M7 tracks, the spare clusters on
the frozen and ECO databases (50 clusters, 800 cells, the farthest logic cell
20.6 um from a cluster), the unit comparison, the register record and the
ECO's directed bench, which fails on the frozen RTL. On the hand-off views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Views complete, abstract against GDS
     - 1,166 ports, 2,280 arcs a corner, 1,661 pin shapes drawn alike
   * - Constraints against the project's
     - every port slack equal at SS, TT and FF in both modes
   * - Timing model against the block
     - worst -2.04 ps of 3.21 allowed at SS (``reg_rdata[27]`` setup), -1.83 of 2.35 at TT (``reg_rdata[25]``), -1.90 of 2.00 at FF (``reg_rdata[27]`` setup)
   * - Netlist against sign-off's
     - same ports, cells, connections and nets
   * - GDS cells
     - every netlist cell placed, every reference resolved
   * - Pin table
     - ``doc/pins.rst`` matches the routed ECO DEF

CI passed in a clean clone with an empty HOME on commit 4515129 and on
commit cab9b3f, 25 of 25 steps each. The excerpt is in
``reports/012-release-1.1.txt``.

After fed06a6 come documents (the specification's clock tree and synthesis
figures, the README) and one change of code that no build stage reads: the
spare check and the placement picture now share one neighbour vote for
unnamed logic (commit 1551ea1). Both regenerate ``doc/spares.rst`` and
``doc/images/placement.png`` byte for byte, the spare check still fails its
bad input, and CI covers that commit; this run does not.

What this run did not cover: the rule deck ran on one draw of windows, and
timing through the SRAMs rests on their typical-only views. The border-path
and clock-tree figures of the specification were read with ``make
border-paths`` and ``make clock-skew`` on the identical database with the
parasitics of the ``--record`` run.
