Spare-copy DSCP as an ECO
=========================

When a profile's spare copy flag (bit 117 of the profile row) is set, the
outer DSCP now comes from the inner header, and the outer checksum follows:
inner byte 1 bits 7:2 for IPv4 (``inner_data[503:498]``), the top six bits of
the traffic class for IPv6 (``inner_data[507:502]``). ECN is not copied. The
change was made as an ECO on the frozen routed database ``6_final.odb``, with
the RTL and test changes kept as patches in ``eco/`` that ``make eco``
applies to a copy.

RTL change
----------

The frozen netlist does not carry bit 117 past the profile read, because
synthesis removed it as unused. The patch uses ``b1_spare_copy``, so
synthesis now keeps the bit in the profile result register, in the 16
descriptor-queue entries and in B1. A first try selected the DSCP in stage M
straight from ``b2_spare_copy`` and ``b2_inner_v6``. Its decode put three
gates ahead of the checksum adder, and the header path missed setup by
75 ps at SS:

.. code-block:: text

   u_builder.b2_inner_v6$_DFF_P_/QN   386.5
   eco_inner_v6_inv/Y                 477.7
   eco_take_v4_nor/Y                  520.3
   eco_dscp_0/Y                       571.9
   ...
   u_builder.merge_data[317]$_DFF_P_/D  1101.3   slack -75.0

B2 now registers the select already decoded and one-hot (``b2_take_v6``,
``b2_take_v4``, ``b2_take_profile``), and stage M forms the DSCP as an
AND-OR of the three sources. That gives 21 new registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Count
     - Clock gate
   * - ``u_profile.result_profile[117]``
     - 1
     - ``u_profile.u_result_gate``
   * - ``u_fifo.gen_entry[*].result_word[117]``
     - 16
     - each entry's ``u_result_gate``
   * - ``u_builder.b1_spare_copy``
     - 1
     - ``u_b1_gate``
   * - ``u_builder.b2_take_v6``, ``b2_take_v4``, ``b2_take_profile``
     - 3
     - ``u_b2_gate``

The test patch adds an IPv4 frame (TOS 0xB9) and an IPv6 frame (traffic class
0x6E) on the spare-copy profile 37 to the directed case, both with ECN bits
set, and makes the model copy the inner DSCP. Profile 37 serves the case's
first frame too, so the frozen RTL fails the patched directed case from its
first beat (``egress beat 0 (frame 0): byte 15 of the beat is e8, expected
7c``).

Layout
------

``eco/eco.tcl`` reads the frozen database, removes the fill, and adds 80
cells: the 21 ``SDFH`` scan flops on their siblings' gated clock and scan
enable nets, the bank select and read of bit 117 from the four profile
macros, the header-port select of the 16 entries, the B1 to B2 decode, one
``OA222`` a DSCP bit in place of ``b2_dscp`` at its 11 functional loads, ten
tap buffers at the ``inner_data`` registers and one buffer a scan link. Only
the new cells are legalized, with every other cell locked. Each new flop
joins the chain of the nearest ``clk`` flop, right after it (chains 5, 6, 10
and 11; chain 5 grows from 636 to 649). The 160 touched nets are rerouted
with incremental global routing and detailed routing. The router left no
violation. The pin-access failure that an incremental detailed route can
meet on untouched nets did not occur, so no further wires had to be removed.

The added standard-cell area is 13.43 um2, 0.176% of the frozen
7,647.4 um2 (the limit is 0.5%). Sign-off's own figure is
``added_cell_area_pct=0.17578``.

Timing
------

Worst slack in ps on extracted parasitics, from the route stage of the
frozen design and the ECO stage:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, frozen
     - Setup, ECO
     - Hold, frozen
     - Hold, ECO
   * - func SS
     - +28.2
     - +28.2
     - +24.0
     - +24.0
   * - func FF
     - +206.9
     - +206.8
     - +7.6
     - +7.6
   * - shift SS
     - +624.5
     - +624.5
     - +24.0
     - +24.0
   * - shift FF
     - +723.7
     - +723.7
     - +5.2
     - +5.1

The worst path through the DSCP select has +45.9 ps of setup at func SS
(``merge_data[317]``) and +38.4 ps of hold at FF. Sign-off's own timing, with
its extraction and 5% OCV, moved as little:

.. list-table::
   :header-rows: 1

   * - Sign-off figure (ps)
     - Frozen
     - ECO
   * - Setup, func SS
     - +38.1
     - +38.1
   * - Setup, func FF
     - +208.1
     - +208.2
   * - Setup, shift SS
     - +629.9
     - +629.9
   * - Hold, func and shift SS
     - +22.9
     - +22.9
   * - Hold, func and shift FF
     - +7.0
     - +7.0
   * - Static drop, VDD and VSS
     - 1.46%, 1.35%
     - 1.46%, 1.35%
   * - Power
     - 162.8 mW
     - 162.8 mW

Sign-off
--------

``make eco-signoff`` runs ``signoff run signoff/arboga_iwf_eco.toml -j 4``
after the ECO's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Registers of the patched synthesis against the frozen one and the ECO
     - 9,785 kept, 21 new, exactly the ECO's
   * - Equivalence proof, patched RTL to patched synthesis to ECO netlist
     - EQUIVALENT in both steps
   * - Directed bench on the patched RTL
     - pass (the frozen RTL fails)
   * - Scan shift through all 16 chains of the ECO netlist
     - pass
   * - Reset from X
     - 0 of 8 control outputs unknown
   * - Floorplan, pins and reserved M7 tracks against the frozen floorplan
     - pass

Each of these own checks was seen to fail on its bad input in the same run:
the frozen register record against the ECO's list, the frozen netlist in the
second step of the equivalence proof (no answer, since registers are
unmatched), the frozen RTL under the
patched bench, chain 5 with one flop bypassed, and the netlist with its reset
synchronizer cut.

A clean clone of the branch rebuilt with ``make eco`` alone, from synthesis
through the frozen stages to the ECO and its checks, in 6.5 minutes. Its
``6_final.def`` and ``7_eco.def`` are byte for byte those of the runs above.

The whole sign-off ran twice on the same database, first with ``--record``,
which wrote the ECO's 18 figures to ``runs/signoff.csv`` and compared none,
then with the command of ``make eco-signoff``, in 34 minutes each. Verdict of the
second run: SIGNOFF OPEN, 29 checks passed, equiv open, and antenna, rebuilt,
levels and faults not applicable. The excerpt is in ``reports/008-eco.txt``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed    (ports, pins, pin_order, outline, placement: 0 changes)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  equiv        5 of 6 items passed
           error registers: 14 of 9806 registers' next states are undecided: u_parser.parse_flow_hash[0], ...
   PASS  goals        5 of 5 items passed    (added_cell_area_pct=0.17578, at most 0.5)
   PASS  record       20 of 20 items passed
   SIGNOFF OPEN arboga_iwf_eco (not signed off): 29 passed; open: equiv

The frozen check counts 80 cells added, none moved, removed or resized, and
180 nets rerouted, 20 more than the ECO touched, since the router also moved
some neighbours' wires.

Open and unchecked
------------------

- equiv is open as a fault of the tool, in ``signoff/pending``. The
  resynthesis of the patched RTL maps the parser's flow-hash XOR trees
  differently from the frozen netlist, and ABC leaves the 14
  ``parse_flow_hash`` registers undecided at its conflict limit. A patience of
  4 changed nothing. The project's own proof of the same two netlists ends
  EQUIVALENT register by register (``make eco-equivalence``, layout step). Its
  other step, the patched RTL against the patched synthesis, ends EQUIVALENT
  in a weaker mode, with registers not paired one to one and the reference
  side free to start in any state, which is less than a register-by-register
  proof. Sign-off's rtl check, which compares
  the ECO netlist with the patched RTL directly, passes (30 of 32,795 compare
  points, all SRAM address pins of map way 3, rest on random cycles, as in
  the frozen run).
- Chain 5 now holds 649 flops against 636 or 637 in the others, so a full
  shift takes 12 cycles longer.
- ``eco/design.json`` is a copy of ``design.json`` with the patched copy's
  paths, and no check holds the two in step.

After this run the broken-chain input was aimed at one of the new flops
(``u_fifo.gen_entry[6].result_word[117]`` in chain 5, where it had bypassed
a frozen flop), and the scan shift fails on it as it should.
