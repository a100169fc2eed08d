Release 1.6 trials: the mended back end laid out at every level
===============================================================

The back end of every part idled between frames in three cases: an H >= 24
FORWARD frame after an unmodified frame or after an H <= 20 one (0.4 frames
a cycle), FORWARD frames of three beats back to back (0.78 beats a cycle),
and a FORWARD frame whose input ran on past its inner packet, whose header
waited for the last input beat (17 to 21 cycles from ``in_sop``). The
testbench's workload, two-beat H = 8 frames only, showed none of it. This
record covers the RTL mend, the new workload, and the trial layouts that
decided the flow for the release run (run 021).

Mend
----

The builder now sends a FORWARD frame's header in the cycle that the
frame's first inner beat loads into the realigner's empty output register,
or while that beat waits there for the frame's end beat (3b7fcbb). That
covered the skip of beat 0 (H >= 24) and the trailing beats, but not the
read port's refill after a step that takes two beats at once. With the new
workload the first mend still idled after every three-beat H <= 20 frame
followed by an H >= 24 or unmodified frame (67 of 67 such pairs in phase 4).
The realigner now reads the beat after the held one ahead into a second
register while a step waits (72ed1f7). The spare-copy DSCP of the 1.1
change reads the realigner's mux when the header goes in the load cycle
(``eco/rtl.patch``).

.. list-table::
   :header-rows: 1

   * - Workload figure (make cases, +test=workload)
     - RTL of 0f2d438
     - First mend (3b7fcbb)
     - Mended (72ed1f7)
   * - Beats a cycle in / out, phases 1 to 5
     - 0.882 / 0.877
     - 0.994 / 0.988
     - 1.000 / 1.000
   * - Frames a cycle, two-beat phases 1 to 3
     - 0.436
     - 0.500
     - 0.500
   * - Phase 4, three-beat FORWARD, beats a cycle out
     - 0.750
     - 0.938
     - 1.000
   * - Largest latency of the run (cycles)
     - 71
     - 64
     - 11
   * - Isolated frames with trailing beats (cycles)
     - 11 to 21
     - 11
     - 11

The three-patch copy gives the same figures. The read-ahead register and its
multiplexers add about 2,000 cells: the frozen level's synthesis gives
38,968 logic cells, against 36,983 in run 019.

Trial layouts
-------------

The first trial (clean clone of e1ad17b, the first mend) routed the frozen
level, the new 1.2 GHz part, the grade and the compact part with no router
violation. Its grade stopped once at the start, when two makes wrote the
patched copy's stamp at once (dbd36d0 gives each shell its own scratch
file), and its slack runs were stopped when the second mend came. A second
trial (clean clone of 6038acd, the mended RTL) at 4 threads each, with
``signoff run --only slack`` on each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (func, SS)
     - Hold
     - Insertion trim at SS
   * - Frozen level
     - +42.9 ps
     - +3.4 ps
     - none
   * - 1.2 GHz part
     - +39.0 ps
     - +8.2 ps
     - 256.1 ps (target 253.9)
   * - 1.3 GHz grade
     - +31.0 ps
     - +8.3 ps
     - 253.0 ps (target 253.9)
   * - Compact part
     - +44.3 ps
     - -2.6 ps (shift, FF)
     - none

The compact part's miss was one path, ``scan_in[1]`` to the first flop of
chain 1::

  fail hold/shift/FF: -0.002625 ns (at least 0), scan_in[1] to u_fifo.beat_flags[48][8]$_DFFE_PP_/SI

The route stage's own timing on its extracted parasitics had already read
-9.8 ps there (``routed shift_fast: ... hold WNS -9.8 ps``), after the repair
on the global routes had left the path 10 ps in hand. Extraction moves the
registers' mean arrival, from which the port budgets count, and the
capturing flop's leaf. A hold stage on the routed database now repairs
only the ends that miss, with hold buffers alone, and routes their nets
again (cd30a5d). Its first try repaired every end under the margin and
resized cells: 1,507 buffers and 392 resized cells at a 5 ps margin, 396
and 132 at 0 ps, which the stage's guard stopped. With only the missing
ends repaired it added 2 buffers and routed 4 nets again, and sign-off's
slack check read setup +44.3 ps and hold +3.2 ps. The other levels met hold
in every scene and pass through the stage unchanged.

The 1.2 GHz part's own checks then failed on the floorplan check twice. Its
netlist starts at 48.6% of the frozen rows, against the plan's 48%, so the
part takes the grade's 52% cap. And the check stopped chain 1 at a
``CKINVDCx20`` that the routing repair had put between two links, reporting
673 flops on no chain, while the scan shift simulation passed all 16 chains;
the check now follows clock inverters too (68ccee3). The part's own checks,
views, view acceptance (but for the constraints and model checks, left to
the release run), LEF compare and equivalence then passed.
