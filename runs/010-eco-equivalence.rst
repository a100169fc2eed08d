ECO equivalence: two more attempts at the undecided flow hash
=============================================================

Sign-off's equivalence check of the ECO level compares the ECO netlist with a
synthesis of the patched RTL. In run 008 it left the next state of the 14
``u_parser.parse_flow_hash`` registers undecided, and it is still open under a
``tool:`` row in ``signoff/pending``. The patch touches only the builder, so
the parser's logic differs between the two netlists only in how synthesis
mapped it. The fan-in cone of ``parse_flow_hash[0]`` reaches 687 registers and
ports through 1,173 cells in the frozen synthesis, from which the ECO netlist was laid out,
and through 1,140 differently mapped cells in the patched synthesis. The
frozen level's own check, which compares the routed netlist with the same
frozen synthesis, proves these registers.

Both attempts were run on the ECO database of run 008 (commit a70ad8e), with
``signoff run ... --only equiv -j 4`` and a scratch copy of
``signoff/arboga_iwf_eco.toml`` in the build folder.

Attempt 1: larger patience
--------------------------

``patience = 16`` (run 008 had tried 4). The check ended in 125 s with the
same verdict. Its solver script shows why: the conflict limit of the SAT
calls does not scale with patience, which multiplies only the time-outs.

.. code-block:: text

   yosys-abc ... '&r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000; ...'
   OPEN  equiv        5 of 6 items passed, 125 s
           error registers: 14 of 9806 registers' next states are undecided:
           u_parser.parse_flow_hash[0], u_parser.parse_flow_hash[10], ...

Attempt 2: patched synthesis guided by the frozen one
-----------------------------------------------------

Synthesis can build a later run's operators as an earlier run did, from that
run's record of choices, for exactly this case (a small change whose netlist
must be proved against the old one). The frozen synthesis was run again with
the record written (its netlist came out identical, byte for byte), and the
patched RTL was synthesized with the same script and settings, guided by that
record. 163 of 165 operators were built as recorded, and the netlist had
36,621 cells against 36,538 unguided. The flow hash is not among the operators
that the record holds: it is a plain XOR network, which the bit-level mapping
builds anew, and its cone again came out as 1,140 cells. Sign-off with this
netlist as the reference ended in 116 s with the same 14 registers open.

``points.txt`` of the equivalence check, the same 14 lines in run 008 and
after both attempts:

.. code-block:: text

   undecided registers u_parser.parse_flow_hash[0]
   undecided registers u_parser.parse_flow_hash[10]
   ...
   undecided registers u_parser.parse_flow_hash[9]

.. list-table::
   :header-rows: 1

   * - Run
     - Reference
     - Patience
     - Undecided registers
     - Time
   * - 008
     - patched synthesis
     - 4
     - 14 (``parse_flow_hash[13:0]``)
     - not kept
   * - 010, attempt 1
     - patched synthesis
     - 16
     - 14, the same
     - 125 s
   * - 010, attempt 2
     - patched synthesis guided by the frozen one
     - 1
     - 14, the same
     - 116 s

Outcome
-------

Neither attempt changes the verdict, and the guided synthesis was not kept in
the flow, since it gained nothing and would have changed the ECO's cones. The
row in ``signoff/pending`` stays, now naming both attempts. The project's own
proof (``make eco-equivalence``) still stands in: the ECO netlist against the
patched synthesis register by register, and the patched synthesis against the
patched RTL. Registers were not moved under a retiming entry and no compare
point was dropped.
