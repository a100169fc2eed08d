Arboga-IWF specification
========================

Arboga-IWF is one slice of the mobile-edge switch. It sits inline on a 400GbE
port group, takes GTP-U G-PDUs addressed to one of its local endpoints, strips
the outer Ethernet, IPv4, UDP and GTP-U headers, and sends the inner IPv4 or
IPv6 packet on inside Ethernet, IPv4, UDP and VXLAN with a synthesized inner
Ethernet header. Every other frame leaves unmodified, with a disposition that
says why. The block is flat, in ASAP7, and runs at 1.2 GHz (833 ps) at the SS
corner (0.63 V, 100 C). It has about 37,000 logic cells and 20 SRAM macros.

The ports, registers and table words are in :doc:`interface`. This page says
what the slice does with a frame, how the units share the work, and how the
layout is derived.

Frame processing
----------------

Byte 0 of a beat is ``data[511:504]`` and byte 63 is ``data[7:0]``. A frame
of N bytes takes ``ceil(N/64)`` beats, and its last beat carries
``empty = 64*beats - N``, the number of unused bytes at the low end. Byte
offsets below count from the first byte of the frame (destination MAC). Bytes
at or beyond the end of the frame read as zero wherever the parser looks at
them. Frames at both ports exclude the Ethernet FCS.

Recognition
~~~~~~~~~~~

The outer frame is Ethernet with EtherType 0x0800 at bytes 12-13 (no VLAN tag)
and IPv4 at byte 14. The checks run in the order of the table. The first that
applies decides the disposition, and later rows are not looked at.

.. list-table::
   :header-rows: 1
   :widths: 5 55 15

   * - Step
     - Condition
     - Disposition
   * - 1
     - EtherType is not 0x0800, or the IPv4 version (byte 14, bits 7:4) is
       not 4, or the destination address (bytes 30-33) matches no valid
       local endpoint
     - BYPASS
   * - 2
     - Protocol (byte 23) is 1 (ICMP)
     - PUNT
   * - 3
     - Protocol (byte 23) is not 17
     - BYPASS
   * - 4
     - IHL (byte 14, bits 3:0) is not 5
     - PUNT
   * - 5
     - MF (byte 20, bit 5) is set, or the fragment offset (bytes 20-21,
       bits 12:0) is not zero
     - PUNT
   * - 6
     - UDP destination port (bytes 36-37) is not 2152
     - BYPASS
   * - 7
     - GTP-U flags (byte 42): version (bits 7:5) is not 1, or PT (bit 4)
       is 0
     - PUNT
   * - 8
     - Message type (byte 43) is not 255 (G-PDU)
     - PUNT
   * - 9
     - The header chain is malformed, holds an unknown
       comprehension-required extension, or ends beyond the parse window
       (below)
     - PUNT
   * - 10
     - The inner version (first nibble of the inner packet) is neither 4
       nor 6, or the inner length L (below) is under the inner base header
       (20 bytes for IPv4, 40 for IPv6, a negative L counting as under) or
       over 65,485
     - PUNT
   * - 11
     - The frame ends before the inner base header is complete (at byte
       42 + H + 20 for IPv4, 42 + H + 40 for IPv6)
     - PUNT
   * - 12
     - The tunnel lookup misses
     - PUNT
   * - 13
     - Otherwise
     - FORWARD

The local endpoint index is the lowest ``i`` for which ``LEP_VALID[i]`` is
set and ``LEP_ADDR[i]`` equals the destination address. Fragments (step 5)
are punted because the slice can't reassemble them: the first fragment would
otherwise end short of its GTP-U length and the others carry no UDP header.
Echo, error indication and end marker messages to a local endpoint are punted
(step 8), so that they reach the control processor. ICMP to a local endpoint
is punted (step 2) for the same reason, so that pings to an endpoint address
and the messages of path MTU discovery reach it too. The step comes before
the IHL and fragment steps, so an ICMP frame with options or a fragment is
punted as well. Step 2 is the release 1.2 change, made in the metal layers
alone (see Metal-only change below); the frozen RTL and release 1.1 go from
step 1 straight to step 3. Like every byte of beat 0, byte 23 reads as zero
beyond the end of a short frame, so a 20-byte frame never counts as ICMP.

A FORWARD frame whose data ends before the inner packet does (the frame is
shorter than 42 + H + L bytes) leaves as ERROR, with the inner bytes that were
there. Bytes beyond 42 + H + L (Ethernet padding, for example) are dropped.
BYPASS and PUNT frames are never checked against any length field.

GTP-U header chain
~~~~~~~~~~~~~~~~~~

The header length H counts from byte 42 to the first byte of the inner packet,
which is at byte 42 + H. H is always a multiple of 4.

- If none of E, S and PN (byte 42, bits 2, 1, 0) is set, H = 8.
- Otherwise the 4-byte optional field follows (bytes 50-53) and H starts at
  12. The next extension header type is byte 53 when E is set, and is taken as
  0 when E is clear.
- While the next type is not 0, an extension header starts at byte 42 + H.
  Its first byte is its length in units of 4 bytes, and its last byte
  (42 + H + 4*length - 1) is the next type. H grows by 4*length.
- A length of 0 is malformed.
- A type with bit 7 set that is not in the known list is an unknown
  comprehension-required extension (TS 29.281, section 5.2.1). Known types
  are 0x40 (UDP port), 0x81 (RAN container), 0x82 (long PDCP PDU number),
  0x83 (service class indicator), 0x84 (NR RAN container), 0x85 (PDU session
  container) and 0xC0 (PDCP PDU number). Unknown types with bit 7 clear are
  skipped like known ones.
- The chain ends beyond the parse window when H would exceed
  ``PARSE_WINDOW_BYTES`` (W), or when a length byte lies at or beyond byte
  42 + W.

The window is therefore bytes 42 to 42 + W - 1, and H takes (W - 8)/4 + 1
values, 8, 12, ... W. With W = 48 the inner packet starts at byte 50 to 90.

The inner length is ``L = GTP-U length - (H - 8)``, where the GTP-U length
(bytes 44-45) counts every byte after the 8-byte mandatory header. The output
carries exactly L inner bytes (fewer only for ERROR).

Inner fields
~~~~~~~~~~~~

With the inner packet at byte ``s = 42 + H`` the parser takes these fields.
Fields that lie beyond the end of the frame read as zero, which can only
happen to the ports, since step 11 punts shorter frames.

.. list-table::
   :header-rows: 1

   * - Field
     - IPv4 (version 4)
     - IPv6 (version 6)
   * - Source address
     - bytes s+12 to s+15
     - bytes s+8 to s+23
   * - Destination address
     - bytes s+16 to s+19
     - bytes s+24 to s+39
   * - Protocol
     - byte s+9
     - next header, byte s+6
   * - Ports (source, destination)
     - bytes s+20 to s+23 when the protocol is 6 or 17 and the inner IHL is
       5, else zero
     - bytes s+40 to s+43 when the next header is 6 or 17, else zero
   * - TTL or hop limit
     - byte s+8
     - byte s+7
   * - TOS or traffic class
     - byte s+1
     - bits 3:0 of byte s, bits 7:4 of byte s+1

The flow hash is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR, over 37 bytes in this order: source address (16
bytes), destination address (16), protocol (1), source port (2), destination
port (2). An IPv4 address is written as 12 zero bytes followed by its 4 bytes.
For example, an inner IPv4 UDP packet from 10.0.0.1 port 1234 to 10.0.0.2
port 80 hashes the bytes ``00 x12, 0a 00 00 01, 00 x12, 0a 00 00 02, 11, 04
d2, 00 50`` to 0x0ED8, and the UDP source port is then 0xCED8.

Tunnel lookup
~~~~~~~~~~~~~

The key is the 35-bit value ``{TEID, endpoint}``: the TEID from bytes 46-49
and the 3-bit local endpoint index. Each of the four ways hashes the key to a
9-bit bucket index with a CRC-9: starting from zero, the key is shifted in
from bit 34 (TEID bit 31) down to bit 0 (endpoint bit 0); for each bit, the
feedback is the register's bit 8 XOR the key bit, the register shifts left by
one within 9 bits, and when the feedback is 1 the low 9 bits of the way's
polynomial are XORed in.

.. list-table::
   :header-rows: 1

   * - Way
     - Polynomial
   * - 0
     - 0x211 (x^9 + x^4 + 1)
   * - 1
     - 0x259 (x^9 + x^6 + x^4 + x^3 + 1)
   * - 2
     - 0x2D1 (x^9 + x^7 + x^6 + x^4 + 1)
   * - 3
     - 0x36D (x^9 + x^8 + x^6 + x^5 + x^3 + x^2 + 1)

Bit 8 of the bucket index selects the bank and bits 7:0 the row. A bucket
holds two entries. Entry e of a way hits when its valid bit is set and its
TEID and endpoint equal the key. The lowest way with a hit wins, and within a
bucket entry 0 wins over entry 1. Software must not place one key twice, and
the order only makes the result defined when it does. The hit entry's 10-bit
profile index selects the profile row.

Header built for FORWARD
~~~~~~~~~~~~~~~~~~~~~~~~

The output frame is one header beat of exactly 64 bytes followed by the L
inner bytes, the first of them at output byte 64. The profile row is the one
read for this frame at its lookup. ``ENCAP``'s TTL and the source endpoint
address are read when the builder takes the frame's descriptor, and the other
registers when its header beat is sent.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bytes
     - Field
     - Value
   * - 0-5
     - Outer destination MAC
     - profile VTEP MAC
   * - 6-11
     - Outer source MAC
     - ``OUTER_SMAC``
   * - 12-13
     - EtherType
     - 0x0800
   * - 14
     - Version, IHL
     - 0x45
   * - 15
     - TOS
     - ``{profile DSCP, 2'b00}``, or with the profile's spare copy flag set
       (after the late change), ``{inner DSCP, 2'b00}``
   * - 16-17
     - Total length
     - 50 + L
   * - 18-19
     - Identification
     - 0
   * - 20-21
     - Flags, fragment offset
     - 0x4000 (DF)
   * - 22
     - TTL
     - ``ENCAP.TTL``, or the inner TTL or hop limit when the profile's TTL
       select is set
   * - 23
     - Protocol
     - 17
   * - 24-25
     - Header checksum
     - the standard IPv4 checksum: the complement of the one's-complement
       sum of the ten header words, taken with this field zero
   * - 26-29
     - Source address
     - ``LEP_ADDR[profile source select]``
   * - 30-33
     - Destination address
     - profile VTEP address
   * - 34-35
     - UDP source port
     - ``0xC000 | flow hash[13:0]``
   * - 36-37
     - UDP destination port
     - ``ENCAP.PORT``
   * - 38-39
     - UDP length
     - 30 + L
   * - 40-41
     - UDP checksum
     - 0
   * - 42-49
     - VXLAN
     - 0x08, three zero bytes, the profile VNI (3 bytes), a zero byte
   * - 50-55
     - Inner destination MAC
     - ``INNER_DMAC[profile inner MAC select]``
   * - 56-61
     - Inner source MAC
     - ``INNER_SMAC``
   * - 62-63
     - EtherType
     - 0x0800 for inner IPv4, 0x86DD for inner IPv6

The last output beat carries ``out_empty = (64 - L mod 64) mod 64`` (for
ERROR, with the inner bytes actually sent in place of L). Its bytes after the
last inner byte are zero, so that padding and bytes of a closing beat never
leave the slice.

The inner DSCP is the top six bits of the inner TOS or traffic class, so
bits 7:2 of byte s+1 for IPv4, and bits 3:0 of byte s with bits 7:6 of byte
s+1 for IPv6. ECN is never copied. The frozen RTL stores the profile's spare
copy flag and reads it back but does not act on it. The late change below
makes the flag select the inner DSCP, and the outer checksum covers the TOS
byte that goes out.

Unmodified frames
~~~~~~~~~~~~~~~~~

BYPASS and PUNT frames leave exactly as they came: the same bytes, the same
number of beats and the same empty count. The unused bytes of the last beat
are passed on as they came.

Ingress frame tracking
~~~~~~~~~~~~~~~~~~~~~~

A frame is open from its start beat to its end beat. A beat that arrives while
no frame is open and has ``in_sop`` low is dropped before the FIFO and the
parser. A start beat that arrives while a frame is open closes that frame: it
is taken as the open frame's last beat, with end set and an empty count of 0,
and the open frame leaves as ERROR. That beat starts no lookup and no new
frame, and the beats that follow it are dropped until the next start. The
parser and the realigner see the closing beat as an ordinary last beat, so an
open FORWARD frame is still re-encapsulated and a BYPASS or PUNT frame still
leaves unmodified. Only its disposition changes.

A start is accepted at most every second cycle, because ``in_ready`` drops in
the cycle after a one-beat frame is accepted. This keeps every other cycle
free for table access and bounds the descriptor rate.

Dispositions
~~~~~~~~~~~~

``out_disp`` is valid with ``out_eop``, because an ERROR is found only at the
end of a frame.

.. list-table::
   :header-rows: 1

   * - ``out_disp``
     - Name
     - Frame
   * - 0
     - FORWARD
     - Re-encapsulated in VXLAN
   * - 1
     - BYPASS
     - Unmodified, not for this slice
   * - 2
     - PUNT
     - Unmodified, GTP-U for this slice that can't be terminated
   * - 3
     - ERROR
     - Length disagreement or a frame closed by a new start; to be discarded

Frames leave in the order they arrived.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Instance
     - Contents
   * - Ingress parser
     - ``u_parser``
     - Frame tracking, outer checks, local-endpoint match, chain walk through
       the parse window, inner offset and length, inner fields and flow hash
   * - Tunnel lookup
     - ``u_lookup``
     - Four way hashes, 8 map macros, bank select, bucket compare, hit select
   * - Profile table
     - ``u_profile``
     - 4 profile macros, bank select, profile register
   * - Delay FIFO
     - ``u_fifo``
     - 8 FIFO macros (64 beats of 512 bits), per-beat start, end and empty,
       descriptor queue of 16 entries
   * - Byte realigner
     - ``u_realign``
     - Shifts the inner packet to start at output byte 64
   * - Header builder
     - ``u_builder``
     - Header fields, IPv4 length and checksum, UDP length and source port,
       merge, egress register and skid entry
   * - Register port
     - ``u_mgmt``, ``u_regs``
     - ``u_mgmt`` in the ``mgmt_clk`` domain (port, row staging,
       handshake), ``u_regs`` in the ``clk`` domain (registers, counters,
       table access, map clear)

Everything ahead of the FIFO and the descriptor queue runs at a fixed rate and
never stalls. Both table reads happen there, so each frame carries the profile
fields of its own lookup in its descriptor. The back end pops a descriptor,
builds the header beat and merges it ahead of the realigned inner packet. Its
stages stall together on a registered copy of ``out_valid & !out_ready``.

The realigner takes at most one beat a cycle from the FIFO's read port into
two registers: the held beat, and the beat after it, which is read ahead
while a step waits (in a header beat's cycle, for example). A step takes the
held beat, or at a frame's end the held beat and the later one together, so
the held register is full again for the next frame. A FORWARD frame whose
inner packet starts at byte 64 or later spends a cycle dropping beat 0. The
builder covers that cycle with the header beat, which it sends in the cycle
that the frame's first inner beat loads into the realigner's empty output
register. The header also goes while that beat waits in the register for the
frame's end beat, so trailing beats past the inner packet never hold up the
start of a frame. The egress therefore idles between frames only for a frame
with fewer output beats than input beats, one cycle for each beat it loses,
or when ``out_ready`` holds it back.

The nominal latency from ``in_sop`` accepted to ``out_sop`` is 11 cycles with
``out_ready`` high. The requirement is at most 16, and the 5 cycles between
are kept for stages that timing closure may add.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Stage
     - Work
   * - 0
     - in
     - Port registers
   * - 1
     - P1
     - Beat 0: outer checks, endpoint match, key
   * - 2
     - L1
     - Four way hashes, map address at the macro pins
   * - 3
     - L2
     - Map read (218 ps), bank select, two-entry compare in each way, hit
       select, profile index register
   * - 4
     - R1
     - Profile address at the macro pins
   * - 5
     - R2
     - Profile read, bank select, profile register
   * - 2-5
     - P2-P3
     - Chain walk over beats 0-1 (and beat 2 for inner fields past byte 127,
       such as the IPv6 ports when H is 44 or more), inner offset and
       length, flow hash
   * - 6
     - D
     - Descriptor written
   * - 7
     - B1
     - Header fields, checksum partial sums
   * - 8
     - B2
     - Checksum fold, UDP source port
   * - 9
     - M
     - Header beat merged ahead of the realigned first inner beat
   * - 10
     - out
     - Egress register

The map read and its compare share one cycle. Each way compares its own bucket
next to its two macros and sends only a hit and a 10-bit profile index to the
central hit select, so the long wire from the farthest way carries 11 bits,
not 256. The outer checksum adds the word holding version, IHL and TOS last,
in stage M.

Egress handshake
~~~~~~~~~~~~~~~~

``out_ready`` drives the egress register's load enable directly, and the
register also loads whenever it is empty. A skid entry takes the beat that the
stage behind had already launched when ``out_ready`` fell. The rest of the
back end stalls on the registered copy of ``out_valid & !out_ready``. An empty
egress register therefore fills whatever ``out_ready`` does, and a crossbar
that waits for ``out_valid`` before it raises ``out_ready`` can't deadlock the
slice.

Ingress handshake
~~~~~~~~~~~~~~~~~

``in_ready`` is a register. Its next value reads ``in_valid``, ``in_sop`` and
``in_eop`` straight from the pins, so that it can drop in the cycle after a
one-beat frame. It also drops when the FIFO or the descriptor queue could
overflow with the beats already in flight, during reset and during the map
clear.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Organisation
     - Instances
   * - Tunnel map
     - ``fakeram_256x128``
     - 8
     - 4 ways of 2 banks, 512 two-entry buckets a way
     - ``u_lookup.u_way*_bank*``
   * - Profile
     - ``fakeram_256x128``
     - 4
     - 1,024 rows of 128 bits, bank = index[9:8]
     - ``u_profile.u_bank*``
   * - Delay FIFO
     - ``fakeregfile_64x64``
     - 8
     - 64 entries of 512 bits, one 64-bit slice a macro
     - ``u_fifo.u_slice*``

Each macro sits behind a wrapper (``map_ram``, ``profile_ram``,
``fifo_ram``). The kit's ``fakeregfile_64x64`` model has the wrong ports, so
the project has its own 1R1W model with the LEF's pins, and its own
``fakeram_256x128`` model, because the kit's ORs each write into the old row.
Both macro views are typical-only, so every timing figure that involves them
is an estimate.

Map and profile reads each come at most once every two cycles, so every other
cycle of each table is free for a register-port access. An access waits for
the next free cycle of its own table.

A core reset clears the map's valid bits by writing zero into every map row,
256 cycles with all 8 macros together. ``in_ready`` stays low and register
requests wait until the clear is done. Profiles are not cleared, since no
valid map entry points at them after the clear.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Use
   * - ``clk``
     - 833 ps
     - 10 ns
     - Everything but the register port's own side
   * - ``mgmt_clk``
     - 4 ns
     - 10 ns
     - ``u_mgmt``, asynchronous to ``clk``

Each domain has its own active-low reset (``rst_n``, ``mgmt_rst_n``),
synchronized in its domain by a two-flop synchronizer and used as a
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
Both clocks must run during reset, and a reset must be held low for at least
four cycles of its clock. A clock gate's enable is its bank's enable or the
domain's synchronized reset, so every gated register with a reset value sees
the reset.

Core reset alone
~~~~~~~~~~~~~~~~

From the third ``clk`` edge after ``rst_n`` falls the core is in reset: ``in_ready``
and ``out_valid`` are low, frames in flight are lost (a frame on the egress
port may stop without ``out_eop``), the counters and registers return to their
reset values, and the map clear runs once ``rst_n`` rises. A register request
that is in flight waits, and is carried out once the clear is done. Every core
operation is idempotent, so doing it again is harmless. An access that the
core had already carried out when the reset took effect is not repeated: its
``reg_ack`` can still come within three ``mgmt_clk`` cycles, the reset undoes
its write, and a read returns the value from before the reset. The management
side keeps its state.

Management reset alone
~~~~~~~~~~~~~~~~~~~~~~

``reg_ack`` stays low while ``u_mgmt`` is in reset, and the request to the core
drops. The core cancels an access that is still waiting for its table or for
the clear when it sees the request fall. An access that has already started
finishes, and its acknowledge returns to idle. The held address, data and
staged row, and the core's read-data register, have no reset. After the reset
``u_mgmt`` keeps the request low and the held fields unchanged for eight
``mgmt_clk`` cycles and until its synchronized acknowledge has read 0 for two
cycles, so neither a stale acknowledge nor an access already issued can meet
the first access after the reset. Traffic is not affected.

Crossings
~~~~~~~~~

The request and acknowledge cross through two-flop synchronizers. The held
address, write data and staged row, and the read data, are stable while the
synchronized level that qualifies them is high. Crossings are bounded by a
maximum delay of one core period with clock latency ignored, and their hold
checks are removed. No clock groups are used.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``func`` ``scan_en`` is held at 0 by
case analysis. In ``shift`` it is left free and timed as a port, because with
the clock gates' test enable held at 1 the timer would pass no edge through
them and leave the gated registers untimed.

Clock tree
~~~~~~~~~~

Each clock has one tree of ``BUFx12`` from its pin on the south edge, built
with a 25 ps skew bound. The ``mgmt_clk`` pin drives one more ``BUFx12``
beside it, which drives the net to the tree's root, so that the chip's
clock driver sees no long net that a timing model, with its one pin
capacitance, would misstate. ``clk`` keeps the net from its pin to its
root (33 to 49 um), since that buffer would add about 10 ps of insertion at
every corner. A clock gate takes the place of a buffer in the tree
and drives a subtree of its own. The SRAM clock pins are hung on the ``clk``
tree after it is built, each on a buffer of its own at the foot of its macro,
fed from a tree net one level above the leaves, because the tree builder
would otherwise give the macros a tree of their own well ahead of the
registers.

The 67 ps of ``clk`` skew that the clock report gives (222 to 289 ps, 221 to
287 ps with sign-off's parasitics) is the earliest early arrival at a register
against the latest late one, at SS. About half of it is the gap between a
register's own early and late arrival, 36.5 ps on average or 12 to 15% of its
insertion. Without the 5% on-chip-variation derates the gap is 11.5 ps, which
comes from the faster slews that the timer takes on the early side. On one side of
the derate the registers spread over 31 ps. The table gives the late
arrivals from sign-off's parasitics of the run 007 database (``make
clock-skew``).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Late arrival, SS (ps)
     - Where and why
   * - ``u_builder``, ``u_realign``
     - 3,294
     - 257 to 273, mean 266
     - East of the south band, the earliest branches
   * - ``u_fifo``
     - 3,277
     - 260 to 282, mean 270
     - Middle of the south band
   * - ``u_profile``
     - 126
     - 262 to 283, mean 270
     - East, under the profile macros
   * - ``u_regs``
     - 1,077
     - 257 to 287, mean 270
     - Its entry address words, behind a gate and one more buffer, are the
       latest registers
   * - ``u_parser``, ``u_lookup``
     - 1,773
     - 261 to 286, mean 275
     - West and under the map row; their gated registers average 278 and 283 ps
   * - FIFO macros
     - 8
     - 282 to 298
     - Own buffer and wire add 61 to 69 ps to a feed net at 221 to 229 ps
   * - Profile macros
     - 4
     - 291 to 296
     - Own buffer and a short wire, the pins facing south, add 54 to 55 ps
   * - Map macros
     - 8
     - 292 to 307
     - 200 to 310 um from the clock pin, own buffer and the wire up the macro add 73 to 78 ps

Gating alone does not make a register late: the 7,608 gated registers
average 269.2 ps and the 1,941 ungated ones 269.9 ps. The SRAM clock pins
arrive 13 to 38 ps after the register mean (269.4 ps).

.. list-table::
   :header-rows: 1

   * - Worst path (func)
     - Slack
     - Launch
     - Capture
     - Skew
     - Tree
   * - Setup at SS, ``u_parser.held_select_v6[2]`` to ``parse_flow_hash[13]``
     - +38.2
     - 285.1
     - 243.1
     - -42.0
     - -7.5
   * - Setup at SS, map read of way 1 bank 1 to ``u_lookup.hit_profile[8]``
     - +71.9
     - 307.2
     - 231.4
     - -75.9
     - -39.8
   * - Hold at FF, ``u_builder.out_data[444]`` to a scan input in ``u_fifo``
     - +7.0
     - 133.9
     - 157.5
     - -23.5
     - -2.0
   * - Hold at FF, ``u_regs.access_staged[86]`` to ``wd_in[86]`` of profile bank 0
     - +9.5
     - 140.2
     - 170.2
     - -30.0
     - -8.4

Times are in ps. Skew is the capture latency minus the launch latency for
setup and the reverse for hold, so a negative figure works against the path.
Tree is the same with both latencies taken on one side of the derate. CRPR
then gives part of the skew back, 7.2 ps on the worst setup path. Skew works
against each of the 98 worst setup endpoints between clock pins, by 33 ps on
average, but its tree part averages +1.7 ps. What the worst setup path loses
is mostly the early and late gap on the 220 ps of clock path below
``clkbuf_0_clk``, which its launch and capture do not share, and a perfectly
balanced tree would give it only 7.5 ps. Hold is alike: the worst hold paths
are scan links into ``SI`` pins, where skew costs 21 to 26 ps and the tree's
part of it is at most 6 ps. The late SRAM clocks cost the map reads 40 ps,
which their 72 ps of slack covers, and work against hold into the macros,
which the hold buffers cover.

The release 1.1 base has a tree of its own. With sign-off's parasitics of its
routed frozen database (``make clock-skew``), the ``clk`` registers' late
arrivals at SS run from 254.5 to 298.5 ps, mean 270.2, and their early and
late gap is 37.4 ps with the derates and 12.2 ps without, as in 1.0. The 100
spare flops are ungated sinks with the other ungated registers, late
arrivals 255.0 to 291.0 ps. One SRAM is far ahead of the rest: the feed net of
``u_fifo.u_slice6``'s clock buffer is at 175.4 ps, against 223.5 to 248.0 ps
for the other 19, so its clock pin arrives at 229.8 ps late, 35 ps before the
register mean. The worst setup path (+41.2 ps, inside ``u_builder``) has
43.3 ps of skew against it, 6.2 ps of that from the tree. The worst hold path
at FF (+3.2 ps) is an input, ``in_data[260]`` into ``u_parser.pin_data[260]``,
whose clock pin arrives 24 ps after the port budgets' reference register.
The parser's 521 input registers average 4.3 ps after the mean arrival at
SS, but some of them lie late in this tree, up to 27.1 ps after it
(``pin_data[258]``), and they set the ``clk`` port registers' spread,
against 12.6 ps in 1.0.

Synthesis
---------

From release 1.1 the eight units (``u_parser``, ``u_lookup``, ``u_profile``,
``u_fifo``, ``u_realign``, ``u_builder``, ``u_mgmt`` and ``u_regs``) are
built apart. Each is kept as a module with the ports of its text and mapped
once, on its own, and the netlist is then written flat with the same names as
before. A change inside one unit therefore leaves the cells and nets of the
others as they were, provided the later build keeps the border times of the
first, which the synthesis of the patched RTL reads from the frozen build.
The layout, the constraints and every script see a flat netlist.

Ports kept as written also keep logic that only an unread port needs. The
frozen RTL carries profile bit 117 through ``u_profile`` and the queue to a
builder that never reads it, ``u_profile`` puts out bits 118 to 127 that
``u_fifo`` does not take, and the parser puts out flow-hash bits 14 and 15
that the builder drops. After synthesis the flat netlist is swept of every
cell that nothing reads, until none is left. For the frozen RTL that removes
134 cells, among them 29 registers (``u_profile.result_profile[117:127]``,
the 16 ``u_fifo.gen_entry[*].result_word[117]`` flops and
``u_parser.parse_flow_hash[15:14]``), 23.0 um2 in all, and the frozen
netlist has the 9,785 registers of release 1.0.

Building apart costs little. Against the flat synthesis of release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, flat
     - 1.1, units apart
   * - Logic cells at synthesis
     - 36,635
     - 36,823
   * - Standard-cell area at synthesis
     - 5,828.9 um2
     - 5,830.3 um2
   * - Synthesis estimate of the clock
     - missed by 6 ps
     - missed by 27 ps
   * - Standard-cell area after routing (sign-off)
     - 7,647.4 um2
     - 7,788.1 um2, of which 93.3 um2 spare cells
   * - Setup, func at SS (sign-off)
     - +38.1 ps
     - +41.2 ps
   * - Hold, FF (sign-off)
     - +7.0 ps
     - +3.2 ps
   * - Worst path across a unit border, func at SS
     - +55.6 ps (``u_fifo`` to ``u_realign``)
     - +74.2 ps (``u_profile`` to ``u_regs``)
   * - Worst path within a unit, func at SS
     - +38.2 ps
     - +41.2 ps (``u_builder``)

The layout figures come from the release runs, 011 for 1.0 and 012 for 1.1,
and the border paths from ``make border-paths`` on each routed frozen
database with sign-off's SS parasitics.

Each unit is built for the least time that any of its border paths leaves it,
so the estimate is pessimistic, and the border paths come out with room after
layout (``make border-paths`` lists the worst path between each pair of
units). Synthesis runs at high effort, because at medium effort the estimate
missed by 39 ps.

Test
----

Every functional flop becomes an ``SDFH`` scan flop after the floorplan, and the chains
are stitched by location after global placement: chains 0 to 14 in the
``clk`` domain and chain 15 in the ``mgmt_clk`` domain. The spare flops
(see Spare cells below) are placed after the stitch and stay off the chains. No chain crosses a
domain or ends on a synchronizer's first stage. Clock gates are ``ICGx*``
cells behind the ``clock_gate`` wrapper, with ``scan_en`` as test enable.
Every register bank of 32 bits or more with a hold condition is gated.

The layout is flat, so no flat timing across levels is needed. Spare flops
(see the floorplan section) are plain ``DFFHQN`` flops and stay out of the
chains.

Floorplan
---------

The outline is a rectangle of 3:2, sized for a starting utilization of 48%
(standard cells and macros over the core). With the synthesized 5,828.9 um2
of cells and 18,726.4 um2 of macros (12 x 1,404.5 and 8 x 234.1) the core
must hold 51,157 um2, so it is 277.02 x 184.68 um (684 rows of 0.27 um), and
the die adds a 1.08 um margin on each side: 279.18 x 186.84 um. These figures
come from the frozen netlist (see RTL freeze below). Release 1.1 keeps the
outline. Its units-apart synthesis gives 5,830.3 um2 of cells, a starting
utilization of 48.0% (24,556.7 of 51,160.1 um2); with the 93.3 um2 of spare
cells it is 48.2% (24,650.0 um2).

The north band holds the 12 ``fakeram_256x128`` macros (16.72 x 84 um) in
one row flush with the north core edge, in facing pairs whose pins share a
channel. The map ways take the west and middle: each way's bank 0 (MY) and
bank 1 (R0) stand around a 14 um channel that holds the way's address
drivers, bank select and compare, so the map read and its compare stay
short. The two profile pairs take the east end over 6 um routing-only
channels, flipped (west R180, east MX) so that their clock and address pins
face the band below, where buffers can reach them. The row is 12 x 16.72 +
4 x 14 + 2 x 6 = 268.64 um, and the 8.4 um left over at a 277 um core is a
routing-only gap between the last map way and the profile pairs.

The south band, about 100 um tall, carries the 512-bit datapath from west
to east: ingress registers and parser, the FIFO block, the descriptor queue
and header builder, then the realigner, merge and egress registers against
the east edge. The FIFO block is two rows of two facing
``fakeregfile_64x64`` pairs, about 61 x 58 um, placed so that a VDD bump and
a VSS bump both fall inside it (the block draws 12 mW). The register port and
its synchronizers sit at the middle of the south edge, beside their pins.

The placement picture shows the result in the routed ECO database of run
012. Registers and the other named cells take the colour of the unit in
their instance name, and logic that carries no unit in its name takes that of
the unit most of its neighbours on the netlist belong to. The 50 spare-cell
clusters are drawn in black. The picture is generated by
``scripts/placement_image.py`` (``make placement-image``). The routed
picture, from ``make routed-image`` on the routed frozen database of run 012
before the fillers, shows the signal routing, which covers the FIFO block.

.. figure:: images/placement.png
   :width: 100%

   Placement in the routed ECO database of run 012: the 20 SRAMs, the
   standard cells by unit, the spare cells in black, and the pins on the
   west, east and south edges

.. figure:: images/routed.png
   :width: 100%

   Routed frozen layout of run 012, before the fillers

Pins
~~~~

Ingress pins are on the west edge and egress pins on the east edge, in the
south band, in byte order from the north, on M4 and M6 alternately by byte.
The register port, clocks, resets and scan ports are on the south edge on M5,
centred.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. Every third M7 track, counted from the first M7
track at the die's west edge, is reserved for the traffic manager's buses
across the slice, so M7 tracks are defined only on the other two, and no wire,
via landing or power shape may use a reserved one. Power uses M1 and M2
followpin rails, M5 straps that tap the rails every 2.7 um, M6 straps
(0.288 um) under every second M8 strap of their own net, M8 horizontal and M9
vertical straps (0.48 um wide, 0.08 um apart, alternating VDD and VSS at a
1.12 um pitch), and one-track M7 straps on the free tracks between reserved
ones, which join M6 to M8 by stacked cuts. Only every second M8 strap has an
M6 strap under it, so the other M8 straps reach M6 through up to 1.12 um of
M7 strap (about 14 ohm), and the M7 straps carry current there. Narrow straps are used on M8 and M9
because straps under 0.5 um need only 0.04 um of spacing, so they cover more
of the layer. Over each SRAM a macro grid of M5 straps (0.12 um at 1.2 um)
crosses every M4 power pin and meets the core grid's M6 straps. The cut arrays
from M6 up are spaced as the rule deck wants (0.078 um for V6 and V7,
0.114 um for V8).

The chip feeds the grid from bumps: one per rail every 50 um in x and y, the
VSS array offset by 25 um, each bump a 16 um pad. Sign-off models each bump as
source points on every M9 strap under its pad, because one point a bump would
overstate the drop at the FIFO block. IR analysis counts 3 mW per
``fakeram_256x128`` and 1.5 mW per ``fakeregfile_64x64``.

Spare cells
~~~~~~~~~~~

Spare-cell clusters let us fix logic late by changing only the metal layers.
They are placed after the scan stitch and before placement repair. Each
cluster holds two each of ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1`` and
``DFFHQNx1``, and one each of ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``AOI22x1``
and ``OAI22x1``. That covers what most fixes need: an inversion, a buffer, a
gating term, a parity bit, a two-way select from ``AOI22`` or ``OAI22``, and
a register stage. The cells are RVT because a spare spends its life idle, and
RVT leaks least of the three flavours we use. One ``TIELOx1`` holds every
spare input of the cluster low, so no input floats, and the outputs are left
open. The cells sit in two abutting rows about 3.5 um long and are fixed, so
that repair and legalization leave the cluster where it was planned. Every
spare but the flops is dont_touch, so repair neither removes nor resizes it.

Every placed logic cell has a cluster within 25 um, measured from the cell's
centre to the centre of the cluster's bounding box. The stage plans for 22 um
over the rows that lie within 25 um of logic and at the signal pins, because
repair, the clock tree and hold repair add buffers after it, and the clusters
start from a triangular lattice that is moved to free spots and completed
where it left gaps.

The spare flops are clocked from ``clk`` at its port net, ahead of every clock
gate. The tree builder then balances them with the other registers, and a fix
that needs a register needs no clock wiring. They are not dont_touch, because
the tree builder skips a dont_touch sink.

In release 1.1 the stage places 50 clusters of 16 cells, 800 cells and
93.3 um2, which is 1.21% of the 7,694.8 um2 of logic cells of the routed
frozen database (1.21% of 7,710.8 um2 after the ECO). The nearest cluster is
at most 20.6 um from any logic cell, in the routed frozen and ECO databases
alike. The integration notes list the clusters and the procedure for a
metal-only change.

Size
----

``PARSE_WINDOW_BYTES`` (W) sets the parser, the flow-hash field extraction and
the realigner together. The realigner needs (W - 8)/4 + 1 shift amounts plus
the unshifted path for unmodified frames, so (W - 8)/4 + 2 inputs for each
output byte. W is planned at 48 and accepted from 24 to 64 in steps of 4, and
is set to the value whose synthesized cell count comes nearest the planned
size. The plan first named about 50,000 cells. Trial synthesis gave 27,853
logic cells at 24 and 36,635 at 64 (buffers and ties aside, as sign-off's size
check counts them), so W is 64, and the planned size became about 37,000
cells. The limit on the planned size is twice that, 75,000 cells, and a
synthesized netlist may hold 1.5 times the limit, 112,500.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 9916d56. From then on an RTL change needs a
reason from a report, a review or a failing test, given in its commit. The
frozen netlist fixes the outline:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Standard cells at synthesis
     - 5,828.9 um2
     - 36,635 logic cells at W = 64
   * - Macros
     - 18,726.4 um2
     - 12 x 1,404.48 + 8 x 234.08
   * - Core area
     - 51,160 um2
     - (5,828.9 + 18,726.4) / 0.48 = 51,157, rounded up to whole rows and sites
   * - Core
     - 277.02 x 184.68 um
     - width = 1.5 x height; 684 rows of 0.27 um, width on the 0.054 um site
   * - Die
     - 279.18 x 186.84 um, 52,162 um2
     - core plus a 1.08 um margin on each side

From RTL freeze on, the die area is a sign-off goal of at most 52,162 um2.
The ECO keeps the outline, so both levels are held to it.

Late change
~~~~~~~~~~~

Releases 1.1, 1.2 and 1.4 were built as changes on the frozen database, as
this section, Metal-only change and Strap move describe. Commit 0976db3
builds and signs them off.
Since release 1.6 the 1.2 GHz part is laid out afresh instead (see The 1.2
GHz part below), and ``make signoff`` no longer runs these steps.

After sign-off, a profile's spare copy flag was given its function: with it
set, the outer DSCP comes from the inner packet and the outer checksum
follows. The change is an ECO on the signed-off routed database, so the
frozen RTL and flow stay as they are and ``make`` still rebuilds the frozen
database. ``eco/rtl.patch`` and ``eco/tests.patch`` are applied to a copy of
the sources, and ``eco/eco.tcl`` edits the routed database. The outline and
pins are kept, and the added cell area must stay under 0.5% of the frozen
standard-cell area.

Release 1.1 is a new freeze of the base. The RTL is still the one frozen at
9916d56, but synthesis now builds the units apart and sweeps unread logic,
and layout adds spare cells, so the frozen database is a new one. The late
change is applied again as an ECO on that base, and 1.1's views replace
1.0's in chip assembly.

The ECO follows the difference between the frozen and the patched synthesis,
which ``eco/compare_units.py`` takes unit by unit (``make eco-units``). Every
unit outside ``u_profile``, ``u_fifo`` and ``u_builder`` comes out identical,
cell for cell and net for net, and the check fails where one does not:

.. list-table::
   :header-rows: 1

   * - Unit
     - Frozen cells
     - Patched cells
     - Difference
   * - ``u_profile``
     - 544
     - 546
     - gains ``result_profile[117]`` and an inverter
   * - ``u_fifo``
     - 6,783
     - 6,807
     - gains the 16 entry flops of bit 117 and 8 gates of the header select
   * - ``u_builder``
     - 5,795
     - 5,811
     - mapped anew: 4 registers and 204 cells added, 188 removed
   * - the other five and the top
     - 23,881
     - 23,881
     - none

``u_profile`` and ``u_fifo`` only gain cells, so the ECO copies those 26
cells as they are, with their names and nets. Layout rebuilds and renames
gates, so a net name of the synthesis can carry another function in the
routed database. The ECO therefore also copies the 38 gates between the
copied cells and the registers, clock gates and SRAM outputs that drive
them, and finds only those by name. ``u_builder`` is mapped anew by any change
to it, so its part stays an edit by hand: B1 gains the spare flag, and B2
registers the DSCP source already decoded and one-hot (inner IPv6, inner IPv4,
profile), because a decode in stage M put three gates ahead of the checksum
adder and missed setup by 75 ps. Stage M then forms each DSCP bit with one
AND-OR gate, which takes the place of the profile DSCP register at its
functional loads, so the checksum sees the same byte as the header. The 21
new registers are scan flops linked into the nearest ``clk`` chains, and the
ECO neither uses nor moves a spare cell.

Metal-only change
~~~~~~~~~~~~~~~~~

Release 1.2 punts ICMP to a local endpoint (step 2 of the recognition
table). Release 1.1's routed ECO database is taken as made, so the change
rewires spare cells alone: no cell is added, removed, moved or resized, and
fill and taps stay as they were. ``eco/icmp.patch`` is applied to the copy
after the two patches of the late change, and ``make metal`` builds the
level ``arboga_iwf_metal`` from that copy and the rebuilt 1.1 database.

The rebuilt start must be the released database, because the routed
databases are rebuilt and never kept. ``eco/release-1.1.digest`` records every
instance of the 1.1 ECO database with its master, place and orientation, fill
and taps included, and a hash of each GDS layer. It was written from a clean
rebuild of commit fed06a6 and holds the same content as a digest of this
machine's earlier build of the same inputs. The metal stage starts only once
the rebuilt start matches it.

In the released netlist, ``first_disp[0]`` (BYPASS) is driven by a NAND2 of
step 1's result and a term that holds steps 3 to 8 of the new table, and
``first_disp[1]`` (PUNT) by an AND3 of the same two and a PUNT term of its
own. ``scripts/trace_disposition.py`` simulates the fan-in of ``first_disp``
against the RTL and finds exactly one net equal to step 1's result, the
output of the last gate before both drivers, so the endpoint compare need
not be rebuilt. It also finds a net that holds six of byte 23's eight bits
(the bits that 1 and 17 share) and the net of byte 23's end-of-frame mask.
The new flop inputs are

- ``first_disp[0]`` = NAND2(step 1, later steps | ICMP), and
- ``first_disp[1]`` = NOR2(~step 1, ~(later steps & PUNT term) & ~ICMP),

and the old drivers are left without a load. Step 1's result arrives last
(86.5 ps of setup slack at SS in the released database), so it stays one
gate from ``first_disp[0]`` and two from ``first_disp[1]``, and those gates
take the spares nearest to it. The change is eleven gates:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_c21_nand2_1``
     - bits 4 and 7 of byte 23 are zero, inverted
   * - ``spare_c11_nand2_0``
     - the six shared bits and the end-of-frame mask, inverted
   * - ``spare_c11_nor2_0``
     - protocol is 1 after the mask
   * - ``spare_c11_inv_0``
     - its complement, which crosses to the disposition flops
   * - ``spare_c13_inv_0``
     - later steps, inverted
   * - ``spare_c13_nand2_1``
     - later steps or ICMP
   * - ``spare_c13_nand2_0``
     - later steps and the PUNT term, inverted
   * - ``spare_c13_and2_0``
     - neither the PUNT terms nor ICMP
   * - ``spare_c23_nand2_1``
     - ``first_disp[0]``
   * - ``spare_c23_inv_1``
     - step 1 failed
   * - ``spare_c23_nor2_1``
     - ``first_disp[1]``

Each gate takes the free spare nearest to the pins that it joins. Every
cluster holds a single AND2, OR2, XOR2, AOI22 and OAI22, and 40 of the 50
clusters are the only cover within 25 um for some logic cells, so a spare
that is the last of its kind in its cluster is passed over where a logic
cell would then have no spare of that kind within reach. The change
therefore uses NAND2, NOR2 and inverters, and one AND2 from cluster c13,
whose cells other clusters cover. No constant 1 is needed.

The first wiring put the ICMP decision after the old drivers
(``first_disp[0]`` = AND2(old, ~(step 1 & ICMP)) and the like for
``first_disp[1]``). It placed the compare's gates in two clusters 31 um
apart and two gates behind step 1's result, and sign-off's timing read
-48.7 ps at ``first_disp[0]`` and -31.4 ps at ``first_disp[1]``. The gates of
that wiring are x1 cells, and each hop between clusters costs 50 to 150 ps
at SS. The wiring above keeps the compare in one cluster, crosses to the
flops from an inverter, and takes the later-step terms where the old
drivers' inputs already lie, which the flow's timer on extracted wires read
as +12.8 and +21.2 ps before sign-off.

The new wires are routed on M2 to M4 in a session in which every other net
is a fixed special net with its released wiring, and then spliced into the
database (``scripts/metal_route_def.py``). The seven existing nets that gain
a load keep every released shape and gain a branch from their pin nearest
to the new loads. The two old disposition nets and the tie nets of the four
clusters used lose pins and lie on M1 to M4 alone, so their wires are
removed and the ties are routed again whole. ``scripts/compare_wiring.py``
stops the stage if any shape above M4 changes or a net outside the change
changes at all. The masks that change are M2, M3, M4, V1, V2 and V3, six in
all, which the layer XOR against the 1.1 GDS confirms.

The 1.2 GHz part
~~~~~~~~~~~~~~~~

Release 1.6 mends the back end in the frozen RTL and in the late change's
builder (eco/rtl.patch), so that the egress no longer idles between frames.
The 1.1 ECO script and the metal-only change were written for the databases
of the old RTL and don't fit the new ones, so the 1.2 GHz part is laid out
afresh from the 1.2 function: the frozen RTL with the three patches, as the
grade and the compact part build it. ``make slot-STAGE`` (``GRADE=slot``,
``slot/grade.mk``) places and routes the 1.2 synthesized netlist (``make
metal-synth``) into ``build/arboga_iwf_slot/``, at four threads, and
the part signs off as the level ``arboga_iwf_slot``. Its layout settings
(``flow/grade_slot.tcl``) keep the frozen level's floorplan, grid and spare
clusters, and add three things from the later releases. The M7 straps stand
on their free tracks, as in release 1.4. The SRAMs are clocked at the
registers' mean arrival, with port registers hung within 15 ps of it, as on
the grade. The tune stage trims the mean ``clk`` insertion to 253.9 ps at
SS, the figure that the integration notes give for the slot, so that the
chip keeps its tree.

Sign-off's ``[frozen]`` table holds the part's ports, pins, pin order and
outline to the frozen level's database, and the checks of our own hold the
die and rows to it and every M7 shape clear of the reserved tracks' wires.
The frozen level is still built and signed off, and its abstract is the
reference that the part's is compared with. The grade's ``[frozen]`` start,
its LEF compare and the compact part's bad cases now read the 1.2 GHz part's
database.

Speed grade
~~~~~~~~~~~

Release 1.3 adds a second speed grade: the function of release 1.2, laid out
afresh for a 769 ps core clock at SS 0.63 V 100 C, in the 1.2 part's outline
and pins, with the same mean ``clk`` insertion. It builds with ``make
fast-STAGE`` (``GRADE=fast``, ``fast/grade.mk``) into
``build/arboga_iwf_fast/`` from the three-patch copy, and signs off as the
level ``arboga_iwf_fast``. No RTL changes. The constraints take the core
period from ``constraints/period.sdc`` (833 ps, or ``CORE_PERIOD``), so both
grades read the same files. The grade's layout settings are in
``flow/grade_fast.tcl``, read after ``flow/settings.tcl``.

Synthesis maps to LVT and RVT only, and every repair of the grade leaves
SLVT out. At 769 ps it gives 37,644 cells and 5,923.9 um2, 1.4% more than at
833 ps, for a starting utilization of 48.2%; the grade's floorplan check caps
it at 52% and holds die and core to 1.2's exactly. Placement, the tree and
routing repair then trade area for speed (the layout tool's settings in
``tools/grade_fast.mk``), which ends at 7,926.9 um2 of cells, 52.5% with the
macros.

Four changes to the 1.2 flow closed the clock and held the slot's insertion,
each found in the slow corner's paths or the clock reports:

- The SRAM clock pins, fed one level above their nearest leaf as in 1.2,
  arrived 60 to 76 ps after the registers' mean at the map macros, and the
  map reads missed by up to 34 ps. Each SRAM clock buffer is now hung where
  its pins arrive nearest the registers' mean (``sram_clock_feed``).
- The egress gate, whose enable comes from ``out_ready``, sits near the root
  of its branch, about 137 ps ahead of the port budgets' reference register,
  and the DC clock gates need 74 to 88 ps of enable setup at SS against 44
  to 50 ps for the plain ones. The grade uses no DC gate.
- Routing left the ``clk`` branch over the parser's input registers up to
  38.5 ps after the mean, beyond our own 30 ps bar. A stage on the routed
  database (``flow/tune.tcl``) swaps the tree buffers of a branch whose
  registers are all late to SLVT until every port register lies within
  15 ps, and would swap SLVT into the cells of any path under 10 ps of
  setup slack at the flow's extraction.
- The routed tree lands some 20 ps either side of where the tree builder
  aimed: the release build read 273.6 ps of mean insertion at SS against the
  1.2 part's 253.9 ps. The same stage first trims the mean to 253.9 ps
  within 3 ps, timed on one corner as sign-off times it, by swapping whole
  levels of the tree from the root, which every register passes once, to
  SLVT (or to RVT if early). A level whose swap leaves the mean further
  from the target goes back, and the trim ends there. The release build took its top three levels,
  13 buffers, to 253.8 ps.

On the release database the stage swapped 15 tree buffers and no path
needed its path swap, so 15 of about 50,700 cells are SLVT. A trial at a
60 ps target later showed the path swap stopping on the tree stage's
dont_touch port buffers; since release 1.4 it leaves them out (run record
016).

The M7 supply straps lie on free tracks, 32 nm from the wires of the
reserved tracks. The grid places a stripe's centre at its offset, so the
1.2 part's straps, placed by their edge, stand 16 nm off their tracks until
release 1.4 moves them (Strap move below).

Spare clusters keep the reach and kinds, in LVT and at x2 drive where the
kit has one (AOI22 and OAI22 stay x1). A metal-only change on this grade is
timed before it is wired and needs about 60 ps of setup slack at its
endpoint, or else it is a base-layer change.

The grade's ``clk`` tree, from sign-off's parasitics of the release
database (``make fast-clock-skew``, run 015): register late arrivals at SS
run from 256.5 to 292.5 ps, mean 268.7, and the early and late gap is
35.7 ps with the derates and 10.7 ps without. The mid-way mean is 252.8 ps
at SS, 188.8 at TT and 154.3 at FF (our own extraction), against the 1.2
part's 253.9, 185.2 and 147.0. The tree is the stock one from the south pin,
6.5 buffers and gates deep on average, with its top three levels in SLVT
from the trim; the longer common trunk that the plan counted on was not
built. The common-path credit on the worst setup paths ranges from 5.9 to
22.5 ps. The ``clk`` port registers lie within 13.7 ps of the mean
(sign-off). The SRAM clock pins arrive from 38 ps before (map way 0, fed
from high in the tree 300 um away) to 22 ps after the register mean at SS.

.. list-table::
   :header-rows: 1

   * - Worst path of the grade (func)
     - Slack
     - Launch
     - Capture
     - Skew
     - Tree
   * - Setup at SS, ``u_parser.pin_data[336]`` to ``u_chain.early_held[5]``
     - +41.1
     - 278.0
     - 242.9
     - -35.1
     - +1.2
   * - Setup at SS, map read of way 2 bank 0 to ``u_lookup.hit_profile[1]``
     - +59.5
     - 265.5
     - 224.4
     - -41.1
     - -4.5
   * - Setup at SS, ``u_parser.key_teid[8]`` to ``addr_in[3]`` of way 3 bank 0
     - +62.9
     - 257.3
     - 231.7
     - -25.6
     - +6.3
   * - Hold at FF, ``u_builder.out_data[428]`` to a scan input in ``u_fifo``
     - +8.1
     - 142.3
     - 163.7
     - -21.4
     - -0.1

.. figure:: images/routed_fast.png
   :width: 100%

   Routed layout of the 1.3 GHz grade, before the fillers, from the
   working build of commit 994ea06, whose routed database run 015 rebuilt
   (the same DEF)

Strap move
~~~~~~~~~~

Releases 1.0 to 1.2 set every M7 supply strap 16 nm off its free track. In
every third gap between reserved tracks the VSS strap takes the west free
track and the VDD strap the east one, and the grid generator put VSS 16 nm
west and VDD 16 nm east of their tracks, each toward the nearest reserved
track. A 32 nm chip wire on that reserved track then stands 16 nm from the
strap, where the kit asks for 32 nm, so two of every three reserved tracks
over the slot can't take a chip wire: 962 straps in 481 gaps. The third
reserved track of each period (x = 0.016 + 0.192 k um with k = 3 j + 2) and
the six at each edge of the die stay clear. Release 1.4 moves the straps
onto their tracks on the released 1.2 database, as a change of M7, V6 and
V7, and its abstract leaves every reserved track usable.

.. figure:: images/straps.png
   :width: 100%

   One strap gap at y 93 um before and after the move, drawn by
   ``scripts/strap_image.py`` (``make strap-image``) from the working
   build's 1.2 and 1.4 databases, whose DEFs run 016 rebuilt byte for byte.
   The gaps to the chip wires are measured from the shapes.

``make grid`` rebuilds the 1.2 metal-only database, checks it against
``eco/release-1.2.digest``, and runs ``eco/grid.tcl`` on it. The script finds
the VDD and VSS special wires on M7 and the V6 and V7 arrays that stand on
them, moves each strap 16 nm onto its track (VSS east, VDD west) with its
arrays, and runs the router's check on the whole database. Cells, signal
wiring and the other layers are left as they are, and the netlist written
afterwards equals 1.2's line for line. Each moved array keeps its cuts, and
its M6 and M8 enclosures stay inside the M6 and M8 straps, whose merged
shapes do not change.

The grid generator ends each M6 and M8 strap at the far edge of its last cut
array. At the west end of the VDD straps that array stands on the VDD M7
strap at x 1.312 um, and at the east end of the VSS M6 straps on the VSS M7
strap at x 277.696 um. Moved outward with their straps, these arrays would
lengthen M6 and M8 by 16 nm, and one of them then stood too close to the M6
wire of ``in_data[70]``'s pin (the router's check reported a spacing fault).
The script leaves such arrays out instead: the 83 V6 and 165 V7 arrays of
the VDD strap at 1.312 um, which then joins nothing and is taken out, and the
83 V6 arrays of the VSS strap at 277.696 um, which still meets M8. That is
166 V6 and 165 V7 arrays of about 239,000, and one strap of 962. Sign-off's
drop analysis judges the grid without them.

The level ``arboga_iwf_grid`` (``signoff/arboga_iwf_grid.toml``) starts from
the 1.2 metal-only DEF and keeps ports, pins, pin order, outline and base
layers. It holds M1 to M5, M9, V1 to V5 and V8. M6 and M8 are not held
there, because sign-off counts a moved array's enclosures as changes of
those layers although the merged masks stay the same; ``make grid-xor``
holds them instead, as a layer XOR of the merged shapes against the 1.2 GDS,
and fails on any layer but M7, V6 and V7. Sign-off counts two rerouted nets,
VDD and VSS.

The abstract of both grades draws the M7 cover as one 32 nm rectangle on each
free track over the whole outline. The kit's technology sets
``USEMINSPACING OBS OFF``, so a chip router spaces to an obstruction by its
drawn width, and the 96 nm strip of release 1.3 needed 72 nm to a chip wire
where it left 32 nm. A 32 nm rectangle needs 32 nm, which the reserved tracks
have. The views stage fails if a drawn M7 shape of the block lies outside
the cover. The cover also closes the free tracks that the 1.2 abstract left
open where the block has no M7 wire; the requirements reserve only every
third track for the chip, and the integration notes say so.

``scripts/check_reserved_tracks.py`` measures every M7 shape of a DEF
(straps, signal wires, via landings, patches) against a 32 nm wire on each
reserved track with the kit's M7 spacing table. Releases 1.0 to 1.2 and the
frozen level, which keeps their grid, crowd the same 962 straps and nothing
else, and pass only when what it finds equals ``eco/crowded_straps.txt``.
The 1.2 GHz part, the grade and the compact part pass with no list.

Status
------

This is release 1.6, which mends the back end of every part and lays out
afresh the 1.2 GHz part (level ``arboga_iwf_slot``, whose views replace
1.4's), the 1.3 GHz grade and the compact part from the mended 1.2 function.
The frozen level is built from the mended frozen RTL and signed off as well.
The sign-off results of all four levels and the run that made them (022)
are given in the README and in run record 022. Releases 1.1 to 1.5 are
built and signed off by commit 0976db3. Timing through the SRAMs, SRAM power
and the rule deck's sampled windows are estimates. The review rows of
:doc:`design_review` cover what readings of the landed design and the runs
found up to release 1.5.
