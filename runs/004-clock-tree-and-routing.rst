Clock trees and routing
=======================

The first run of the clock-tree, route and finish stages, on the layout
scripts of commit 1eb771a and the RTL of 73dbd97, 8 threads. Times: tree
50 s, route 55 s (detailed route 6.5 s), finish 2 s, GDS 70 s.

Setup WNS and hold WNS in ps at each step, as the flow's own timer read
them (func and shift constraints at SS and FF):

.. list-table::
   :header-rows: 1

   * - Step
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - placed, ideal clocks
     - +123.6 / -0.9
     - +285.5 / -8.9
     - +648.8 / -7.1
     - +731.0 / -9.8
   * - tree, before repair
     - +43.8 / -19.9
     - +197.6 / -43.8
     - +648.4 / -57.7
     - +733.2 / -43.8
   * - tree, repaired
     - +13.1 / +24.8
     - +197.6 / +10.0
     - +648.6 / +24.8
     - +733.4 / +10.0
   * - global route
     - -8.0 / +15.0
     - +216.2 / -5.0
     - +652.8 / +15.0
     - +737.2 / -5.0
   * - global route, repaired
     - +22.6 / +25.9
     - +211.9 / +10.0
     - +652.7 / +25.9
     - +737.2 / +10.0
   * - routed, extracted
     - +33.5 / +24.6
     - +224.1 / +7.6
     - +654.4 / +24.6
     - +737.3 / +7.4

Two earlier attempts failed sign-off's timing groups. In the first, 23
ports reached logic with no buffer (``in_valid``, ``in_sop``, ``in_eop``,
``out_ready``, ``reg_req``, both resets and the 16 ``scan_out``), which
``electrical`` rejects; the tree stage now puts a ``BUFx4`` at each such port
before repair. In the second, ``in_data`` hold missed by 18 to 22 ps because
the port budgets had been read before any wire was estimated, so the
at-mean-arrival reference was wrong; the constraints are now read again after
every parasitics update.

The flow's placement constraints (``flow.sdc``) leave ``scan_en`` free with
multicycles that stop making sense once clocks are propagated (``scan_en`` into
the ``mgmt_clk`` flops read -2.4 ns), so from the tree on the stages repair
against the two sign-off modes at both corners and use ``flow.sdc`` only for
the ``check_setup`` before the tree.

The tree uses ``BUFx12`` with clock wire RC on M5 and a skew bound of 25 ps:
``clk`` insertion 249 to 271 ps, ``mgmt_clk`` 118 to 121 ps. The SRAM clock
pins, hung on the register tree afterwards, arrive 13 to 38 ps after the
register mean. Global routing had no overflow, and the route stage found no
shape on a reserved M7 track. About 5,800 hold buffers and 585 port buffers
were added, for 49,051 cells in all.
