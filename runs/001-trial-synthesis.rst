Trial synthesis and the parse window
====================================

Run on commit b34a821 (the first complete RTL), synthesis at the slow corner
with LVT, RVT and SLVT cells, kept registers and medium effort. The counts
are logic cells as sign-off's size check counts them, buffers and ties
aside. Slack is the synthesis tool's own estimate with ideal clocks.

.. list-table::
   :header-rows: 1

   * - ``PARSE_WINDOW_BYTES``
     - Logic cells
     - Registers
     - Cell area (um2)
     - Area with macros (um2)
     - SLVT
     - Estimated slack (ps)
   * - 24
     - 27,853
     - 9,253
     - 4,670
     - 23,016
     - 2.1%
     - -5
   * - 40
     - 30,790
     - 9,467
     - 5,073
     - 23,419
     - 2.0%
     - -7
   * - 48
     - 32,613
     - 9,573
     - 5,291
     - 23,637
     - 1.9%
     - -4
   * - 56
     - 34,688
     - 9,679
     - 5,563
     - 23,909
     - 1.7%
     - -8
   * - 64
     - 36,635
     - 9,785
     - 5,829
     - 24,175
     - 1.8%
     - -6

No window reaches the planned 50,000 cells. The window sets the parser, the
flow-hash field extraction and the realigner together, which is why each step
of 4 bytes adds about 500 cells, but the registers (9,300 to 9,800, a third of
the cells) dominate and don't grow with it. We set the window to 64, the
value nearest 50,000, in commit 09ff56c. Logic was not added to reach the
planned size.

The small negative slacks are on register-to-output paths, where the estimate
charges the clock tree to the port budget; the port budgets count from the
mean clock arrival in layout. The worst register-to-register path was
-0.6 ps, in a 32-bit counter of ``u_regs``. High effort at 48 gave 32,009
cells and the same slack, so medium effort stays.

The two port paths without a pin register are timed in synthesis:
``in_ready`` from ``in_valid``, ``in_sop`` and ``in_eop`` with 320 ps of
slack, and ``out_ready`` to the egress clock gate with 277 ps.
