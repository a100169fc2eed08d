Arboga-IWF interface
====================

The slice has two streaming ports in the ``clk`` domain, a register port in
the ``mgmt_clk`` domain, and the scan ports. Every port has a register at the
pin, except for the two paths named under the streaming ports. Frame
processing, the header and the dispositions are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 833 ps
   * - ``rst_n``
     - in
     -
     - Core reset, active low, asynchronous at the pin
   * - ``mgmt_clk``
     - in
     -
     - Register-port clock, 4 ns, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     -
     - Register-port reset, active low, asynchronous at the pin
   * - ``in_data[511:0]``
     - in
     - ``clk``
     - Ingress beat, byte 0 in bits 511:504
   * - ``in_valid``
     - in
     - ``clk``
     - Beat offered
   * - ``in_sop``, ``in_eop``
     - in
     - ``clk``
     - First and last beat of a frame
   * - ``in_empty[5:0]``
     - in
     - ``clk``
     - Unused bytes at the low end of the last beat, read with ``in_eop``
   * - ``in_ready``
     - out
     - ``clk``
     - Beat accepted when ``in_valid`` and ``in_ready`` are both high
   * - ``out_data[511:0]``
     - out
     - ``clk``
     - Egress beat, byte 0 in bits 511:504
   * - ``out_valid``
     - out
     - ``clk``
     - Beat offered
   * - ``out_sop``, ``out_eop``
     - out
     - ``clk``
     - First and last beat of a frame
   * - ``out_empty[5:0]``
     - out
     - ``clk``
     - Unused bytes of the last beat, valid with ``out_eop``
   * - ``out_disp[1:0]``
     - out
     - ``clk``
     - Disposition, valid with ``out_eop``
   * - ``out_ready``
     - in
     - ``clk``
     - Beat taken when ``out_valid`` and ``out_ready`` are both high
   * - ``reg_req``
     - in
     - ``mgmt_clk``
     - Access requested
   * - ``reg_write``
     - in
     - ``mgmt_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - ``mgmt_clk``
     - Byte address; bits 1:0 are ignored
   * - ``reg_wdata[31:0]``
     - in
     - ``mgmt_clk``
     - Write data
   * - ``reg_ack``
     - out
     - ``mgmt_clk``
     - Access done, high for one cycle
   * - ``reg_rdata[31:0]``
     - out
     - ``mgmt_clk``
     - Read data, valid with ``reg_ack`` after a read
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - Scan chains 0 to 15; ``scan_out`` is 0 in the RTL and is connected
       by the layout's scan stitching

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, which sit
within 30 ps of it. Inputs are driven by ``BUFx4_ASAP7_75t_R``, and outputs
see 10 fF on ``out_*`` and 5 fF elsewhere.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (func)
     - Budget (shift)
   * - ``in_*`` inputs, ``in_ready``
     - 375 ps outside the slice
     - 2.0 ns
   * - ``out_*`` outputs, ``out_ready``
     - 415 ps outside the slice
     - 2.0 ns
   * - ``reg_*``
     - 2.0 ns outside the slice
     - 2.0 ns
   * - ``scan_*``
     - held (``scan_en`` = 0)
     - 2.0 ns

Two paths don't start or end at a pin register. ``out_ready`` is the egress
register's load enable (about 393 ps of the cycle is left for it inside the
slice), and ``in_ready``'s next value reads ``in_valid``, ``in_sop`` and
``in_eop`` from the pins (about 433 ps inside).

Streaming ports
---------------

A beat moves when valid and ready are both high at a rising ``clk`` edge.
``in_ready`` may fall whether or not ``in_valid`` is high. Once ``out_valid``
is high, it stays high and the beat stays unchanged until the beat is taken.
The upstream may change or withdraw a beat that has not been taken.
``out_ready`` may be held low until ``out_valid`` rises: the egress register
fills whenever it is empty.

The slice accepts a start of frame at most every second cycle: after a
one-beat frame is accepted, ``in_ready`` is low in the next cycle. The
upstream may otherwise send beats back to back. Beats outside a frame are
dropped, and a start inside an open frame ends that frame (see :doc:`plan`).

With ``out_ready`` held high and no earlier frame still waiting in the queue,
``out_sop`` is taken at the 11th rising ``clk`` edge after the edge that
accepted ``in_sop`` (at most 16 are allowed), when the frame's second and
third beats follow its first back to back. A pause before either delays the
start by the pause less one cycle, and pauses before both count together.

With ``out_ready`` held high, the slice takes one beat a cycle and sends one
beat a cycle while the frames have as many output beats as input beats,
whatever their dispositions and header lengths. Two-beat frames then pass at
one frame every two cycles. A frame with fewer output beats than input beats
leaves one idle egress cycle for each beat it loses. Frames that grow on the
output, sent back to back, arrive faster than the egress can send them and
wait in the queue.

Register port
-------------

Protocol
~~~~~~~~

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and holds all four until it samples ``reg_ack`` high.
``reg_ack`` is high for exactly one ``mgmt_clk`` cycle. After a read,
``reg_rdata`` holds the data in that cycle and keeps it until the next read's
acknowledge. After a management reset it is 0. The host must drop ``reg_req``
for at least one cycle after each acknowledge, since a new access starts only
once ``reg_req`` has been seen low.

An access to a register or a table crosses into the core and is acknowledged
a few ``mgmt_clk`` cycles later, after up to two core cycles of waiting for a
free table cycle. Writes to words 0 to 2 of a table row stay in the register
port and are acknowledged without crossing. The turnaround after an
acknowledge is the same for every access that crosses, whether it reached a
register or a table and whether it read or wrote. Once ``reg_req`` falls, the
port is ready for the next access after a fixed number of ``clk`` and
``mgmt_clk`` cycles, at any ratio of the two clocks. During a core reset and
the map clear that follows it, accesses that cross wait, for about 60
``mgmt_clk`` cycles at most.

Address map
~~~~~~~~~~~

Reads of an address that is not listed return 0, and writes to it are
ignored, as are writes to read-only registers. Bits not listed in a register
read 0.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x49570001
     - Block identifier
   * - 0x0004
     - ``WINDOW``
     - RO
     - W
     - [7:0] ``PARSE_WINDOW_BYTES``
   * - 0x0008
     - ``OUTER_SMAC_HI``
     - RW
     - 0
     - [15:0] outer source MAC bits 47:32
   * - 0x000C
     - ``OUTER_SMAC_LO``
     - RW
     - 0
     - [31:0] outer source MAC bits 31:0
   * - 0x0010
     - ``INNER_SMAC_HI``
     - RW
     - 0
     - [15:0] inner source MAC bits 47:32
   * - 0x0014
     - ``INNER_SMAC_LO``
     - RW
     - 0
     - [31:0] inner source MAC bits 31:0
   * - 0x0018
     - ``ENCAP``
     - RW
     - 0x12B50040
     - [7:0] outer TTL (64), [31:16] VXLAN UDP port (4789)
   * - 0x0020
     - ``COUNT_FORWARD``
     - RO
     - 0
     - Frames that left as FORWARD
   * - 0x0024
     - ``COUNT_BYPASS``
     - RO
     - 0
     - Frames that left as BYPASS
   * - 0x0028
     - ``COUNT_PUNT``
     - RO
     - 0
     - Frames that left as PUNT
   * - 0x002C
     - ``COUNT_ERROR``
     - RO
     - 0
     - Frames that left as ERROR
   * - 0x0100 + 4i
     - ``LEP_ADDR[i]``
     - RW
     - 0
     - Local endpoint i (0 to 7), IPv4 address
   * - 0x0120
     - ``LEP_VALID``
     - RW
     - 0
     - [7:0] one bit for each local endpoint
   * - 0x0140 + 8i
     - ``INNER_DMAC_HI[i]``
     - RW
     - 0
     - [15:0] inner destination MAC i (0 to 7), bits 47:32
   * - 0x0144 + 8i
     - ``INNER_DMAC_LO[i]``
     - RW
     - 0
     - [31:0] inner destination MAC i, bits 31:0
   * - 0x4000 to 0x7FFF
     - profile rows
     - RW
     - not cleared
     - Row P (0 to 1,023) at 0x4000 + 16P
   * - 0x8000 to 0xFFFF
     - map rows
     - RW
     - 0 after the clear
     - Way w (0 to 3), bucket b (0 to 511) at 0x8000 + 16(512w + b)

A counter counts a frame when its last beat is taken at the egress port. It
wraps at 2^32 and clears on a core reset. With ``LEP_VALID`` at its reset
value every frame leaves as BYPASS.

Table rows
~~~~~~~~~~

A table row is 128 bits, read and written as four 32-bit words: word k
(address bits 3:2) holds row bits 32k + 31 to 32k. Writes to words 0 to 2 of
any row go to a single 96-bit staging register in the register port. A write
to word 3 commits the row ``{word 3, staged words 2 to 0}`` to its own
address in one table write. The staged words stay as they are after a
commit, and they belong to whichever row's word 3 comes next. A read of any
word reads the whole row from its table and returns that word; it leaves the
staging register alone. Every stored bit reads back as written, reserved bits
too.

A map row is one bucket. Entry 0 sits in bits 45:0 and entry 1 in bits
109:64; the other bits are reserved.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 45
     - Valid
   * - 44:13
     - TEID
   * - 12:10
     - Local endpoint index
   * - 9:0
     - Profile index

A profile row is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Row bits
     - Field
   * - 31:0
     - VTEP IPv4 address (outer destination)
   * - 79:32
     - VTEP MAC (outer destination), MAC bit 47 in row bit 79
   * - 103:80
     - VNI
   * - 109:104
     - DSCP
   * - 112:110
     - Source select: the local endpoint whose address is the outer source
   * - 115:113
     - Inner MAC select: the ``INNER_DMAC`` entry used as inner destination
   * - 116
     - TTL select: 0 takes ``ENCAP`` TTL, 1 copies the inner TTL or hop limit
   * - 117
     - Spare copy: when set, the outer DSCP is the inner packet's DSCP
       (the late change; the frozen RTL stores the bit and does not act on it)
   * - 127:118
     - Reserved

For example, to add tunnel TEID 0x00001234 at endpoint 2 with profile 37,
software computes the four way hashes of ``{0x00001234, 3'd2}``, picks a way
whose bucket has a free entry, writes words 0 to 2 of that bucket with the
entry in place, and writes word 3 last.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A map row write and a lookup of the same bucket
     - A frame whose start was accepted before ``reg_req`` rose sees the old
       row, and one whose start is accepted after ``reg_ack`` sees the new
       row. In between the order is free, but a lookup never sees part of
       each, because a row is written in one macro write.
   * - A profile row write and a frame that uses the row
     - The same rule as for the map. A frame that has passed its lookup
       keeps the profile fields it read, however long it waits in the queue.
   * - A register write (endpoint, MAC, ``ENCAP``) and frames in flight
     - Endpoint matching uses the value when the frame's first beat is
       parsed. ``ENCAP``'s TTL and the source endpoint address are read when
       the builder takes the frame's descriptor, and the other registers when
       its header beat is sent. For frames in flight during the access the
       order is free for each of these reads.
   * - A counter read and a frame ending
     - The read returns the count at the cycle in which the core takes the
       access. The order against a frame ending in the same few cycles is
       free.
   * - A register access and a core reset
     - The access waits and is carried out once the map clear is done.
       Table writes and register writes are repeated harmlessly, and a read
       returns the value after the reset. An access that the core had
       already carried out when the reset took effect is not repeated: its
       ``reg_ack`` can still come within three ``mgmt_clk`` cycles, the reset
       undoes its write, and a read returns the value from before the reset.
   * - A register access and a management reset
     - The access is dropped without ``reg_ack``. The core cancels it if it
       was still waiting, and finishes it if it had started. The next access
       can start eight ``mgmt_clk`` cycles after the port's synchronized
       reset ends, at the eleventh ``mgmt_clk`` edge after ``mgmt_rst_n``
       rises at the earliest. A
       host that still holds ``reg_req`` when the reset ends has its access
       carried out then, as a new one.
   * - ``out_ready`` falling while a beat is in flight to the egress
       register
     - The skid entry takes that beat. No beat is lost or sent twice.
   * - ``in_sop`` inside an open frame
     - The beat closes the open frame as its last beat, and the frame leaves
       as ERROR.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - During ``rst_n`` low (from the third ``clk`` edge)
     - During ``mgmt_rst_n`` low (from the third ``mgmt_clk`` edge)
   * - ``in_ready``
     - 0, and stays 0 until the map clear ends
     - unaffected
   * - ``out_valid``
     - 0
     - unaffected
   * - ``reg_ack``
     - 0 until the waiting access is done (except such an acknowledge)
     - 0
   * - ``reg_rdata``
     - unaffected
     - 0

After ``rst_n`` rises, the map clear takes 256 cycles plus the synchronizer's
two. ``in_ready`` rises at the 259th rising ``clk`` edge after ``rst_n``
rises, so a beat is first taken at the 260th. An upstream may offer a beat in the
first cycle after a reset ends; it is taken once ``in_ready`` rises.
