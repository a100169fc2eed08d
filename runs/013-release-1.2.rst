Release 1.2: ICMP punt as a metal-only change
=============================================

Release 1.2 rewires spare cells on the release 1.1 database so that ICMP to
a local endpoint is punted. This record covers the runs that decided the
wiring, the sign-off of the new level, and the whole ``make signoff`` of the
release commit.

Start
-----

The 1.1 ECO database was rebuilt from an empty build folder in a clean clone
of fed06a6 (``make eco``). Its ``7_eco.def`` has the same md5 as the earlier
build of the same inputs on this machine (8af8f9c6...), and its GDS differs
only in the file header's time. ``eco/release-1.1.digest`` was written from
that clean rebuild and holds the same content, line for line, as a digest of
the earlier build. Run 012's own database was not kept, so it agrees with run
012 by the figures that run 012 recorded: the rebuilt ECO level's sign-off in
run 013 gives the same cell count, cell area, setup and hold (table below).
The metal stage checked the rebuilt start against the digest before every run
here, and the digest checks fail on a filler moved one site and on an M5
shape moved.

First wiring
------------

The first wiring put the decision after the two old disposition drivers:
``first_disp[0]`` = AND2(old, NAND2(step 1, ICMP)), ``first_disp[1]`` = NAND2
(INV(old), the same NAND2), with the byte-23 compare in front, seven gates in
all. Its level's sign-off (commit a4e706c, working build) passed 28 checks,
equivalence, ``frozen`` with the held layers, LVS, DRC and routing among them,
and failed two:

::

    FAIL  slack   fail setup/func/SS: -0.048657 ns (at least 0), u_parser.frame_open$_SDFF_PP0_/QN
                  to u_parser.first_disp[0]$_DFF_P_/D; 2 of 21952 endpoints miss, by 0.08007 ns in all
    ERROR record  runs/signoff.csv has no row for arboga_iwf_metal: run once with --record, and commit it

The paths showed the cause. Each spare is an x1 gate, and the spare check's
cover rule sent the gates to four clusters 20 to 60 um apart. The compare's
NOR2 drove 15.8 fF across the parser (150 ps), the NAND2 after it took 146 ps
from that slew, and ``first_disp[1]`` had two gates behind step 1's result in
two clusters (55 and 80 ps). The estimate before routing (30 to 45 ps for the
gates) had left out the wire that x1 gates drive between clusters.

Rewiring
--------

The next wirings were judged with the flow's own timer on extracted wires
(the SS corner, ``func``), each in about four minutes, before any sign-off:

.. list-table::
   :header-rows: 1

   * - Wiring
     - ``first_disp[0]``
     - ``first_disp[1]``
   * - ``first_disp[0]`` = NAND2(step 1, later | ICMP), the later-step terms branched from their drivers
     - (not timed; the OR2 and AOI22 went 55 um away under the cover rule)
     -
   * - the same in NAND2, NOR2 and inverters
     - -23 ps
     - -95 ps
   * - branches from each net's nearest pin, compare in one cluster crossing from an inverter
     - -49 ps
     - -24 ps
   * - both later-step readers in one cluster
     - +13.5 ps
     - -97 ps
   * - the PUNT term as one AND2 from a cluster that others cover (commit 6d6e161)
     - +12.8 ps
     - +21.2 ps

The last is the release wiring: eleven gates, step 1's result one gate from
``first_disp[0]`` and two from ``first_disp[1]``.

Sign-off of the level
---------------------

The release wiring's level was signed off whole with ``--record`` on commit
6d6e161 in the working build, whose 1.1 ECO database matched the digest:

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       15 of 15 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS arboga_iwf_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable while recording; commit ad837c9 holds the new
rows of ``runs/signoff.csv``. Setup at ``first_disp[0]`` is +40.3 ps and at
``first_disp[1]`` +48.1 ps (func, SS), against +12.8 and +21.2 ps from the
flow's timer, whose extraction and derates are the flow's own. Our own checks
of the level (``make metal``) passed, each bad case failing: digest before and
after, layer XOR (M2, V1, V2, M3, V3 and M4 differ, every other layer the
same), spares with the used list, units, wiring compare, floorplan, the
directed bench (which fails on the 1.1 ECO RTL with "not PUNT"), scan shift
through 16 chains and reset from X.

Whole sign-off
--------------

``make signoff SIGNOFF_CORES=8`` ran in a fresh clone of commit 6d6e161 with
an empty build folder and exited 0 after 154 minutes. Before the run reached
the metal-only level, the clone was moved forward to ad837c9, whose only
changes since 6d6e161 are documents and the level's new rows of
``runs/signoff.csv``, so that its ``record`` check had them.

::

    SIGNOFF PASS arboga_iwf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arboga_iwf_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS arboga_iwf_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the working tree. The frozen
design's and the ECO's figures equal run 012's (setup +41.2 ps, hold +3.2
and +4.6 ps, 7,788.1 and 7,804.1 um2, 163.6 mW, IR 1.45%), and the rebuilt
ECO database matched the digest. The metal level's figures equal those of
the ``--record`` run, and its ``record`` check passed on them. Our own checks
of all three levels passed, each bad case failing as it should, and the
hand-off views from the metal-only database passed every acceptance check,
the netlist and GDS checks with their bad cases among them. ``6_final.def``,
``7_eco.def`` and ``7_metal.def`` are byte for byte those of the working
build. CI passed 25 of 25 steps in a clean clone of ad837c9 with an empty
HOME.

Before and after
----------------

Run 012 is the 1.1 ECO level in the whole sign-off of fed06a6; the metal-only
level is from run 013, whose figures equal the ``--record`` sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012, ECO level (1.1)
     - Metal-only level (1.2)
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed
   * - Setup, func at SS
     - +41.2 ps (border path)
     - +40.3 ps (``first_disp[0]``)
   * - Setup at ``first_disp[0]``, ``first_disp[1]``
     - +105.0, +86.5 ps (flow's timer)
     - +40.3, +48.1 ps
   * - Hold at FF
     - +4.6 ps
     - +2.1 ps (``in_data[260]``)
   * - Cells added, removed, resized, moved
     - 108 added
     - none
   * - Spare cells used
     - none
     - 11: 5 NAND2, 2 NOR2, 3 INV, 1 AND2
   * - Clusters that gave up their last cell of a kind
     - none
     - c13 (AND2)
   * - Nets with new wiring
     - 
     - 24 (11 new, 7 grown, 2 emptied, 4 ties)
   * - Masks changed
     - 
     - 6 (M2, M3, M4, V1, V2, V3)
   * - Wire length, vias
     - 668,737 um
     - 669,063 um, 613,217 vias
   * - Synthesized cells (``files.synth``)
     - 37,025
     - 37,068 (only ``u_parser`` differs)
   * - Power
     - 163.64 mW
     - 163.65 mW
   * - Static IR drop
     - 1.45%
     - 1.45%

Not checked or open
-------------------

- ``signoff/pending`` is empty; nothing is waived.
- The first wiring's estimate before routing left out the wire between
  clusters; the release wiring was judged on the flow's timer before
  sign-off, not estimated.
- Hold at FF fell from +4.6 to +2.1 ps on the port path ``in_data[260]``,
  which the change does not touch; the new wires pass through the parser's
  input register area. It was read from the report, not traced further.
- The digest and the XOR rest on KLayout 0.30.12's printing of shapes.
- The router's reports between a grown net's held wires and its branch (14)
  are counted apart in the routing session; the router's check of the
  spliced database, LVS and DRC see the nets whole.
