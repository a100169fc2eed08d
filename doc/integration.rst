Integration notes
=================

Arboga-IWF is delivered as a hard block with one instance per port group. This
page is for the engineer who places it in the chip: what the block needs
around it, and what it leaves for the levels above. The ports and registers
are in :doc:`interface`, and the layout is derived in :doc:`plan`.

Views
-----

``make handoff`` builds the hand-off views from the ECO's routed database,
the one that carries the late change, into ``build/arboga_iwf_eco/views/``.
``make views`` writes the same set from the frozen design into
``build/arboga_iwf/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``arboga_iwf.gds``
     - Cells kept as instances, the SRAMs as the kit's abstract cells
   * - Abstract
     - ``arboga_iwf.lef``
     - Signal pins on M4, M5 and M6, VDD and VSS on the M9 straps. M1 to M6
       and M8 are blocked over the whole outline, and M7 and M9 carry the
       drawn shapes, so the reserved M7 tracks stay open
   * - Timing model
     - ``arboga_iwf_SS.lib``, ``arboga_iwf_TT.lib``, ``arboga_iwf_FF.lib``
     - Functional mode, one per corner, each written in a session of its own
   * - Netlist
     - ``arboga_iwf.v``
     - The routed netlist with scan stitched
   * - Parasitics
     - ``arboga_iwf_SS.spef``, ``arboga_iwf_TT.spef``, ``arboga_iwf_FF.spef``
     - Extracted from the routed layout
   * - Constraints
     - ``func_SS.sdc``, ``func_TT.sdc``, ``func_FF.sdc``, ``shift_SS.sdc``,
       ``shift_TT.sdc``, ``shift_FF.sdc``
     - The block's own modes with the shared files inlined, and the port
       budgets as assumed here, one file for each mode and corner

Both targets check that every view is complete against the netlist.

The timing models are written from the functional constraints without the
input driving cell, because the model would otherwise add that cell's delay
to every arc. The 5% on-chip variation derates are included in the arcs.
``scan_en`` is held low in this mode, which also holds every ``scan_out`` low,
and ``reg_addr[1:0]`` are not read, so these ports have no arcs. The kit's
extraction rules hold one RC model, so the three parasitic files come from
the same wire values and the corners differ in their cells only.

The port budgets count from the clock pin of the register nearest each
clock's mean arrival, and that register is another one at each corner. Each
constraint file names the pin found at its own corner, so a timing session
must read the file of the corner it loads. On the ECO database (commit
7c42041), the slow corner's file read at TT moves the setup slack of the
``clk`` outputs by up to 6.9 ps, and read at FF it moves the ``clk`` port
slacks by 1.6 ps.

The SRAM timing views of the kit are typical-only, so every timing figure that
involves them, the block's timing model included, is an estimate.

Clocks and resets
-----------------

``clk`` (833 ps) and ``mgmt_clk`` (4 ns) are independent; the block
synchronizes everything between them, and the chip must not time them
together. Both clocks enter on the south edge and each has its own tree inside
the block, balanced so that the port registers stay within 30 ps of the mean
arrival. Port budgets count from that mean arrival, so the chip's clock tree
must deliver the block's clock pin early by the block's insertion delay,
which the timing model carries.

``rst_n`` and ``mgmt_rst_n`` are asynchronous at the pins and synchronized
inside. Both clocks must run while a reset is low, and each reset must stay
low for at least four cycles of its clock.

Power
-----

The block has one supply pair, VDD and VSS, on M8 and M9 straps. The M9
straps run vertically, 0.48 um wide and alternating VDD and VSS at a 1.12 um
pitch, and are where the chip connects. The static IR
drop inside the block is held to 2% per rail with the chip's bump pattern
assumed (a bump per rail every 50 um in x and y, VSS offset by 25 um, 16 um
pads). The drop inside the block and the drop above it add, so the chip must
budget its own share against the rest of the supply tolerance.

Routing above and across the block
----------------------------------

Signals use M1 to M7 inside the block. Every third M7 track, counted from the
first M7 track at the block's west edge, is left free for the traffic
manager's buses crossing the slice. M8 and M9 carry only power.

Scan
----

The block has 16 scan chains: chains 0 to 14 on ``clk`` and chain 15 on
``mgmt_clk``. ``scan_out`` is held at 0 while ``scan_en`` is low. Shift runs
at 10 ns on both clocks, with 2.0 ns budgets on every port. The chains invert
(the scan flops have only an inverted output), so a pattern comes out
complemented wherever a chain has an odd number of inversions; the chain
lengths and polarities are written by the stitch stage to
``scan_chains.rpt``.

Interfaces that the chip must honour
------------------------------------

- ``in_ready`` may fall whether or not ``in_valid`` is high, and is low in the
  cycle after a one-beat frame.
- ``out_ready`` may wait for ``out_valid``.
- ``reg_req`` must fall for at least one ``mgmt_clk`` cycle after each
  ``reg_ack``.
- Map and profile tables are not cleared by software: a core reset clears the
  map itself, and profiles are read only through map hits.
