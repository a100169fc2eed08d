First placement
===============

Run on the first complete netlist at a window of 48 (32,586 cells before
layout), through floorplan, scan swap, global placement, chain stitching and
placement repair, slow corner, ideal clocks.

The outline came from (5,294.5 um2 of cells + 18,726.4 um2 of macros) / 0.48
= 50,044 um2 at 3:2, a core of 274.00 x 182.79 um. The macro row of
268.64 um fits, with 5.36 um left as a routing-only gap between the last map
way and the profile pairs.

.. code-block:: text

   mode func:  WNS -1368.3 ps  TNS -19340 ps   15 endpoints, all scan_in[i] -> first SI
   mode func, functional paths only:  WNS +123.5 ps  (u_parser.parse_flow_hash[7]/D)
   mode shift: WNS +685.4 ps
   flow constraints: WNS -2207 ps  scan_en (clk) -> SE of mgmt_clk flops

Both misses came from the constraints, not from the logic. ``func.sdc`` gave
``scan_in`` a 2 ns input delay against the 833 ps clock, and the flow copy
let ``scan_en``'s clk-referenced delay reach the ``mgmt_clk`` flops' scan
enables with no exception. Repair chased the unreachable flow path with 20,659
Vt swaps and about 3,500 buffers.

The fix bounded ``scan_in`` in func like the asynchronous inputs (a maximum
delay of one period, hold removed), and gave the flow copy the ``scan_en``
crossing and the multicycles that shift timing allows. The flow's slack then
read +26 ps. Global placement overflow was 0.091 and the routability forecast
peaked at 115% by the FIFO block's west edge, with 1% of the die over 100%.

The placement at the final window, with these constraints, is in
:doc:`003-placement-window-64`: func +123.6 ps and shift +648.8 ps.
