Placement at a window of 64
===========================

Run on commit 09ff56c, in a clean clone with the CI command, then
``make placed-timing`` and ``make check-netlist``. Slow corner, ideal clocks,
5% derates and 25 ps of setup uncertainty from the constraints, scan flops and
clock gates in.

The outline grew with the window: 5,828.9 um2 of cells and 18,726.4 um2 of
macros at 48% give a core of 277.02 x 184.68 um in 684 rows, and a die of
279.18 x 186.84 um.

.. code-block:: text

   mode func: setup WNS 123.6 ps, TNS 0.0 ps
   mode shift: setup WNS 648.8 ps, TNS 0.0 ps
   synthesized logic cells (buffers and ties aside)  36635
   standard cells                                    41326
   SLVT cells                                        6633 (16.1%, limit 28%)
   utilization (cells and macros over the core)      50.5%

Placement repair resized 38,210 instances, 32,133 of them by Vt, and added
423 buffers. The SLVT share rose from 1.8% at synthesis to 16.1% here; that
is where the share must be watched as timing tightens after the tree. The
chains hold 636 or 637 flops each in the core domain and 236 in the register
port's. The early sign-off passed lock, placement, exceptions, constrained and
sdc.

Nothing here is routed, and the SRAM views are typical-only, so these slacks
are estimates. Hold was not judged.
