Tomato-SRA interface
====================

Tomato-SRA is the QUIC stream reassembly block of one 200 Gb/s transport pipe.
This document specifies everything that can be observed at its ports: the
signals, the bit layout of every record, the processing rules for frames and
host returns, the register ring and its registers, the behaviour at reset, and
the outcome wherever two requests meet on one context, connection, table word
or output. Field names in ``monospace`` are used unchanged in the RTL and in
the testbench.

Ports
-----

Every interface except the ring is valid/ready on ``clk``. A transfer takes
place on a rising edge of ``clk`` when valid and ready are both high. A source
must hold valid and its data until the transfer, and ready may rise and fall
freely. All outputs are driven from registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock in the functional mode: 850 MHz, or 1 GHz in the 1 GHz
       grade
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous, active low
   * - ``frm_valid``, ``frm_ready``
     - in, out
     - 1, 1
     - frame descriptor handshake
   * - ``frm_desc``
     - in
     - 128
     - frame descriptor
   * - ``hret_valid``, ``hret_ready``
     - in, out
     - 1, 1
     - host return handshake
   * - ``hret_data``
     - in
     - 64
     - host consumption return
   * - ``rel_valid``, ``rel_ready``
     - out, in
     - 1, 1
     - release handshake
   * - ``rel_desc``
     - out
     - 128
     - release descriptor to host DMA placement
   * - ``wup_valid``, ``wup_ready``
     - out, in
     - 1, 1
     - window update handshake
   * - ``wup_data``
     - out
     - 64
     - window update to the transmit side
   * - ``slow_valid``, ``slow_ready``
     - out, in
     - 1, 1
     - slow path handshake
   * - ``slow_desc``
     - out
     - 128
     - frame descriptor with its reason code
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1, 1
     - event handshake
   * - ``evt_data``
     - out
     - 32
     - protocol error and host return events
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - register ring input, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - register ring output, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in the functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - scan chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``

``scan_out`` is driven low by the RTL. The chains are stitched in the layout.

Speed grades and port budgets
-----------------------------

The block is delivered in two speed grades with the same ports and
behaviour: the 850 MHz grade (``clk`` at 1.176 ns in the functional mode) and
the 1 GHz grade (1.000 ns). In both, ``clk`` runs at 100 MHz in the shift
mode and ``ring_clk`` at 100 MHz. A budget is the time that the top may use
outside the block, counted from the mean clock arrival at the block's
registers, and applies to both directions of its interface, the ready signal
included. The 1 GHz grade keeps each interface's share of the period, except
that the release budget is the frame budget plus 110 ps of spine, which does
not scale with the clock.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - 850 MHz grade
     - 1 GHz grade
     - Output load (fF)
   * - ``frm_``
     - 530 ps
     - 451 ps
     - 5
   * - ``hret_``
     - 590 ps
     - 502 ps
     - 5
   * - ``rel_``
     - 640 ps
     - 561 ps
     - 10
   * - ``wup_``
     - 590 ps
     - 502 ps
     - 5
   * - ``slow_``, ``evt_``
     - 470 ps
     - 400 ps
     - 5
   * - ``ring_in_``, ``ring_out_``
     - 4 ns of ``ring_clk``
     - 4 ns of ``ring_clk``
     - 5
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 4 ns of ``clk``
     - 4 ns of ``clk``
     - 5

Inputs are driven by a cell no weaker than ``BUFx2_ASAP7_75t_R``, and the
clocks by ``BUFx4_ASAP7_75t_R``. The throughput and latency that Tomato-SRA
design gives for the 850 MHz grade hold in cycles in both grades and every
stepping: one frame or host return every two cycles, 425 M/s at 850 MHz and
500 M/s at 1 GHz, and at most 12 cycles from acceptance to release.

Frame descriptor
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``slot``
     - 8:0
     - connection slot
   * - ``stream_id``
     - 38:9
     - QUIC stream ID, saturated at 2^30 - 1 by the decryption pipe
   * - ``offset``
     - 86:39
     - offset of the first byte in the stream
   * - ``length``
     - 102:87
     - number of bytes, 0 allowed
   * - ``fin``
     - 103
     - FIN bit of the STREAM frame
   * - ``handle``
     - 124:104
     - payload handle, returned on the release or slow path
   * - ``reserved``
     - 127:125
     - ignored on input

The end of a frame is ``offset + length``, computed 49 bits wide.

Host return
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``context``
     - 8:0
     - stream context index
   * - ``slot``
     - 17:9
     - connection slot of that context
   * - ``consumed``
     - 38:18
     - bytes that the host has consumed from the stream
   * - ``reserved``
     - 63:39
     - ignored

Release descriptor
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``handle``
     - 20:0
     - payload handle of the frame
   * - ``slot``
     - 29:21
     - connection slot
   * - ``context``
     - 38:30
     - stream context index
   * - ``position``
     - 60:39
     - frame offset minus the delivered point before the frame, two's
       complement, saturated to -2^21 and 2^21 - 1
   * - ``length``
     - 76:61
     - frame length
   * - ``delivered``
     - 124:77
     - delivered point after the frame
   * - ``fin_reached``
     - 125
     - the final size is known and equals the delivered point after the frame
   * - ``duplicate``
     - 126
     - the frame has no byte at or past the delivered point before it
       (length 0, or end at or below that point)
   * - ``reserved``
     - 127
     - 0

Window update
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 0
     - 0 for a stream (MAX_STREAM_DATA), 1 for a connection (MAX_DATA)
   * - ``index``
     - 9:1
     - context index for a stream, connection slot for a connection
   * - ``limit``
     - 57:10
     - new limit, an absolute byte offset; a limit is sent as its low 48
       bits, which the transmit side extends from the limit that it sent
       before (RFC 9000, section 4.1)
   * - ``reserved``
     - 63:58
     - 0

Window updates come from host returns and from ``CONNECTION_ADD`` alone, and
leave in the order in which their operations took slots. A connection add
sends one connection record. A valid host return sends its stream's record
and then its connection's, next to each other on the port, except from
stepping C on, on a context whose final size is known, where it sends the
connection's record alone. A stale return sends none (section "Host return
processing").

Event
-----

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``code``
     - 3:0
     - event code, below
   * - ``slot``
     - 12:4
     - connection slot
   * - ``context``
     - 21:13
     - stream context index
   * - ``detail``
     - 31:22
     - bits 9:0 of the frame's payload handle; 0 for other events

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Code
     - Name
     - Cause
   * - 1
     - ``FINAL_SIZE_ERROR``
     - a frame breaks a final-size rule (RFC 9000, section 4.5)
   * - 2
     - ``STREAM_FLOW_CONTROL_ERROR``
     - a frame ends past the stream limit (RFC 9000, section 4.1)
   * - 3
     - ``CONNECTION_FLOW_CONTROL_ERROR``
     - a frame or an added amount takes the connection total past its
       data limit
   * - 4
     - ``STALE_RETURN``
     - a host return names an invalid context, a context of another slot,
       or an invalid connection; it has no other effect
   * - 5
     - ``RETURN_CLAMPED``
     - a host return would raise a stream limit past 2^20 bytes beyond
       the delivered point; the limit is clamped there

The slot and context fields of an event are those of the frame or return
that caused it. ``CONNECTION_FLOW_CONTROL_ERROR`` from a connection add
carries context 0.

Slow path descriptor
--------------------

The slow path carries the frame descriptor unchanged in bits 124:0, with the
reason code in bits 127:125.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Name
     - Cause
   * - 1
     - ``NO_CONTEXT``
     - no tag way matches, or the matching context or its connection is not
       valid, or the context belongs to another slot
   * - 2
     - ``STREAM_ID_WIDE``
     - the stream ID is 2^22 or more
   * - 3
     - ``OFFSET_WIDE``
     - the frame ends past 2^48 - 1
   * - 4
     - ``RANGE_OVERFLOW``
     - the frame would need one range more than ``RANGES``
   * - 5
     - ``PROTOCOL_ERROR``
     - the frame breaks a final-size or flow-control rule; an event is also
       sent

The checks are made in the order ``STREAM_ID_WIDE``, ``OFFSET_WIDE``,
``NO_CONTEXT``, ``PROTOCOL_ERROR``, ``RANGE_OVERFLOW``, and the first one that
fails gives the reason.

Tables
------

Software installs and removes contexts by writing the tables over the ring.
After a core reset the init sweep clears the valid bit of every tag way,
connection word and context state word, and leaves their other fields as they
were.

Tag way, 32 bits. Each of the 128 sets holds four ways. The context index of a
way is ``{set, way}``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 0
     - the way holds a stream
   * - ``stream_id``
     - 22:1
     - stream ID
   * - ``slot``
     - 31:23
     - connection slot

The set of a frame is

``set = sid[6:0] ^ sid[13:7] ^ sid[20:14] ^ {sid[21], slot[8:3]} ^ {slot[2:0], 4'b0000}``

where ``sid`` is the low 22 bits of the stream ID. A way matches when it is
valid and its stream ID and slot equal the frame's. If several ways match, the
lowest way is used.

Connection word, 128 bits, one for each of the 512 slots.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 0
     - the slot holds a connection
   * - ``limit``
     - 48:1
     - connection data limit (MAX_DATA sent to the peer), bits 47:0
   * - ``total``
     - 96:49
     - sum over the connection's streams of the highest received offset,
       bits 47:0
   * - ``limit_high``
     - 110:97
     - limit, bits 61:48 (stepping E)
   * - ``total_high``
     - 124:111
     - total, bits 61:48 (stepping E)
   * - ``reserved``
     - 127:125
     - written as 0

In stepping E the limit and the total are 62 bits, the range of MAX_DATA
(RFC 9000, section 4.1), and every check compares their whole values. A sum
past 2^62 - 1 wraps. In steppings A to D bits 127:97 are reserved, written as
0 and kept as written, and the limit and the total are held in their low 48
bits. A limit raised past 2^48 - 1 there wraps, and every later frame of the
connection, and a connection add, then reports
``CONNECTION_FLOW_CONTROL_ERROR`` although the connection is within its
limit.

Context state word, 128 bits, one for each of the 512 contexts. Offsets past
the delivered point are 21 bits wide, since a stream window is at most 2^20
bytes.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``delivered``
     - 47:0
     - delivered point: every byte below it has been released in order
   * - ``final_size``
     - 68:48
     - final size past the delivered point, not specified while
       ``final_known`` is 0
   * - ``final_known``
     - 69
     - a FIN has been accepted
   * - ``limit``
     - 90:70
     - stream limit (MAX_STREAM_DATA) past the delivered point, at most 2^20
   * - ``highest``
     - 111:91
     - highest received end past the delivered point
   * - ``slot``
     - 120:112
     - connection slot of the stream
   * - ``valid``
     - 121
     - the context is installed
   * - ``reserved``
     - 127:122
     - written as 0

Range word, 256 bits, one for each context. Range ``i`` (0 to ``RANGES`` - 1)
holds the bytes ``first`` to ``last``, both inclusive and both past the
delivered point. Ranges are disjoint and not adjacent, none starts at 0, and
their order in the word is not specified.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Meaning
   * - ``first``
     - 40i+19 : 40i
     - first byte of range i
   * - ``last``
     - 40i+39 : 40i+20
     - last byte of range i
   * - ``range_valid``
     - 240+i
     - range i is in use

Bits 40 x ``RANGES`` to 239, and from 240 + ``RANGES`` up, are written as 0
and read back as written.
``RANGES`` is 6 in this design.

To install a stream, software writes its connection word if the slot is new,
then the range word (all ranges invalid), then the context state word, and
the tag way last. To remove it, software clears the tag way first and then the
context state word, and only after every host return for the stream has been
processed: a return that arrives later is a ``STALE_RETURN``, and its credit is
not added to the connection.

Frame processing
----------------

Each frame is handled in one operation, and every accepted frame leaves
exactly once, either on the release port or on the slow path. Let ``D`` be the
context's delivered point, ``start`` the frame's offset and ``end`` its offset
plus its length. The differences ``start - D`` and ``end - D`` are formed 49
bits wide with sign, so a frame far below or far past the window is classified
correctly, and are narrowed to 21 bits only inside the window.

1. The stream ID, end offset and tag checks give ``STREAM_ID_WIDE``,
   ``OFFSET_WIDE`` and ``NO_CONTEXT`` as listed above.
2. Final size. If the final size ``F`` is known, a frame with ``end > F``, or
   with FIN and ``end != F``, is a final-size error. If it is not known, a
   frame with FIN and ``end`` below the highest received end is a final-size
   error.
3. Stream flow control. A frame with ``end`` past ``D + limit`` is a stream
   flow-control error.
4. Connection flow control. The frame raises the connection total by
   ``max(0, end - (D + highest))``. If the new total exceeds the connection
   limit, the frame is a connection flow-control error. This includes a frame
   that adds nothing to a total that already exceeds the limit.
5. A frame that fails 2, 3 or 4 leaves on the slow path with
   ``PROTOCOL_ERROR`` and gives one event with the code of the first failing
   check. It changes no state.
6. Otherwise the highest received end, the connection total and, with FIN,
   the final size are updated.
7. A frame of length 0, or one with ``end <= D``, is released with
   ``duplicate`` set and does not change the ranges or ``D``.
8. Otherwise the bytes from ``max(start, D)`` to ``end - 1`` are merged into
   the range list, joining every range that they overlap or touch. If the
   range that results starts at ``D``, the delivered point moves to its end,
   the range is removed, and every other range and the stored final size,
   limit and highest received end are moved down by the same amount.
9. A frame whose merge would need ``RANGES`` + 1 ranges leaves on the slow
   path with ``RANGE_OVERFLOW``. A frame that starts at or below ``D`` never
   does, because its range is released at once and not held. Step 6 still applies to it, but the ranges
   and ``D`` stay unchanged. Software returns such a frame later with the
   inject operation.

A frame of length 0 with FIN therefore sets the final size, and its release
has ``fin_reached`` set if the delivered point already equals it. Frames of a
stream are processed strictly in the order in which they were accepted.

Host return processing
----------------------

A host return raises the stream limit of ``context`` by ``consumed`` and the
data limit of ``slot`` by the same amount, and sends window updates with the
new absolute limits. The stream limit is clamped to 2^20 bytes past the
delivered point, with a ``RETURN_CLAMPED`` event, and the connection limit is
still raised by the whole amount. A return whose context is not valid, whose
context belongs to another slot, or whose connection is not valid has no
effect on any table and gives only a ``STALE_RETURN`` event.

The updates of a valid return depend on the stepping and on the context
state word's ``final_known`` bit as the return finds it. RFC 9000, section
13.3, asks an endpoint to stop sending MAX_STREAM_DATA once the receiving
part of a stream is in the "Size Known" state.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``final_known``
     - Steppings A and B
     - Steppings C to E
   * - 0
     - stream update, then connection update
     - stream update, then connection update
   * - 1
     - stream update, then connection update
     - connection update only

From stepping C on, a return on a context whose final size is known still raises
and clamps the stream limit in the context state word, and still gives its
``RETURN_CLAMPED`` event, although no stream update shows the new limit.
The return sees the final size of every frame that took a slot before it,
including a FIN frame of its stream in the slot just before it and a FIN
frame that left with ``RANGE_OVERFLOW``. In every stepping a host return
claims a slot only when the window update queue has room for two records,
and ``UPDATES`` counts the records sent.

Operation order
---------------

The core accepts one operation every two cycles: a frame, a host return, a
ring table operation or one step of the init sweep. A waiting frame always
takes the next slot. A host return takes a slot that no frame claims, and a
frame and a host return accepted at the same edge take slots in either order.
A ring table operation takes a slot that neither claims, and after it has lost
8 such slots to host returns it takes the next slot that no frame claims.

Each output has a queue. An operation claims a slot only when every queue
that it may write has a free entry, which it reserves, so the pipeline never
stalls after issue and a blocked output holds up only the operations that may
write it: frames and injects (release, slow path, event), host returns
(window update, event) and connection adds (window update, event).

Operations take effect in the order in which they take slots, and each one
sees every table change of the operations before it. This settles every case
where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - two frames of one context
     - processed in acceptance order; the second sees the first's ranges,
       delivered point and totals, even in the next slot
   * - frames of different streams of one connection
     - processed in acceptance order against one connection total
   * - a frame and a host return on one context or connection
     - in slot order; a frame that takes its slot first is checked against
       the old limit
   * - a frame and a ring write of its tag, context or connection
     - in slot order; frames in flight when an install takes its slot miss
       the tag and leave with ``NO_CONTEXT``
   * - a ring write and a ring read of one word
     - software issues them one at a time, so the order is software's
   * - a frame and an inject of another frame of its stream
     - in slot order
   * - two results for one output
     - each output keeps slot order; the relative order of different outputs
       is free
   * - the release and slow path outputs of one stream
     - free; DMA placement and software must not assume an order between the
       two ports

Release latency is counted in cycles of ``clk``. Cycle 0 is the cycle that
follows the edge at which a frame is transferred on ``frm_``, and the latency
is the number of the cycle in which ``rel_valid`` first shows its release
descriptor. It is at most 12 when every output is ready and frames arrive at
most one every two cycles. Through the intake FIFO it is 10. A frame that
finds the FIFO empty bypasses it and is released in cycle 9, or in cycle 10
when it waits for the slot boundary.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk`` with one master at its ends.
Bytes move with ``ring_in_valid`` and ``ring_out_valid``. A packet is eight
bytes in consecutive cycles, most significant byte of each field first.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Byte
     - Field
     - Meaning
   * - 0
     - ``hops``
     - number of nodes to pass before the addressed one
   * - 1
     - ``command``
     - bit 0 write, bits 6:5 status in a response, bit 7 response
   * - 2, 3
     - ``address``
     - register address, bits 11:0; bits 15:12 are 0
   * - 4 to 7
     - ``data``
     - write data in a request, read data in a response

A node forwards a response unchanged, and a request with ``hops`` not 0 with
``hops`` less one, two cycles later. It takes a request with ``hops`` equal to
0, performs the access, and sends a response with ``hops`` 0, bit 7 of
``command`` set, bit 0 as in the request, bits 4:1 at 0, the status in bits
6:5, the same address, and the read data (the write data for a write; 0 for a
read answered ``BUSY`` or ``ERROR``). An address with any of bits 15:12 set is
answered ``ERROR``. The master keeps at most one request on the ring and waits
for its response. A request for this node is ignored if its ``command`` byte
arrives before the node has sent the last byte of its previous response.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Status
     - Name
     - Meaning
   * - 0
     - ``OK``
     - the access was made
   * - 1
     - ``BUSY``
     - the core is in reset or its init sweep, or the access writes
       ``COMMAND`` or ``DATA0`` to ``DATA7`` while a table operation runs.
       The access was not made.
   * - 2
     - ``ERROR``
     - the address holds no register, or the register does not take the
       access. The access was not made.

A node takes no request from a packet with a gap in ``ring_in_valid``. The
bytes on either side of the gap may still be forwarded as shorter packets,
which later nodes and the master discard.

Registers
---------

Registers are 32 bits wide and lie in the ``clk`` domain. Writes to read-only
registers are answered ``ERROR``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ASCII "SRA" and the version: 0x53524101 (version 1) in stepping A,
       0x53524102 (version 2) in stepping B, 0x53524103 (version 3) in
       stepping C, 0x53524104 (version 4) in stepping D and 0x53524105
       (version 5) in stepping E, in every speed grade
   * - 0x001
     - ``STATUS``
     - RO
     - bit 0 table operation running, bits 2:1 status of the last table
       operation (0 ``OK``, 2 ``ERROR``), bits 15:8 number of table
       operations started, modulo 256. Bits 7:3 and 31:16 read 0.
   * - 0x002
     - ``COMMAND``
     - RW
     - writing starts a table operation: bits 3:0 operation, bits 7:4 table,
       bits 16:8 index. A read returns these fields of the last operation
       started in bits 16:0 and 0 in the other bits. A write answered
       ``BUSY`` or ``ERROR`` leaves it unchanged.
   * - 0x003
     - ``EVENT_MASK``
     - RW
     - bit n (15 to 0) set suppresses events of code n on ``evt_data``,
       which are still counted. The mask applies when an event is raised,
       so events already queued still leave. Bits 31:16 read 0.
   * - 0x010 to 0x017
     - ``DATA0`` to ``DATA7``
     - RW
     - 256-bit staging word, ``DATA0`` holding bits 31:0
   * - 0x020
     - ``FRAMES``
     - RO
     - frames accepted on ``frm_``
   * - 0x021
     - ``RELEASES``
     - RO
     - release descriptors sent
   * - 0x022
     - ``DUPLICATES``
     - RO
     - release descriptors sent with ``duplicate`` set
   * - 0x023
     - ``SLOW``
     - RO
     - slow path descriptors sent
   * - 0x024
     - ``EVENTS``
     - RO
     - events raised, masked ones included
   * - 0x025
     - ``RETURNS``
     - RO
     - host returns accepted
   * - 0x026
     - ``UPDATES``
     - RO
     - window updates sent

``RELEASES``, ``DUPLICATES``, ``SLOW`` and ``UPDATES`` count a record when it
is transferred on its port. Counters wrap at 2^32 and are cleared by a core
reset. ``COMMAND``, ``EVENT_MASK`` and the staging word are also cleared by a
core reset.

Table operations
~~~~~~~~~~~~~~~~

A write to ``COMMAND`` while no operation runs starts one; it runs in a free
slot of the pipeline, and ``STATUS`` bit 0 stays set until it has finished.
While an operation runs, every write to ``COMMAND`` or ``DATA0`` to ``DATA7``
is answered ``BUSY`` whatever its value and leaves ``STATUS`` unchanged. Other
accesses are made, and a read of ``DATA0`` to ``DATA7`` returns the staging
word as it stands.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Operation
     - Name
     - Effect
   * - 0
     - ``READ``
     - reads the table word at the index into the staging word
   * - 1
     - ``WRITE``
     - writes the staging word to the table word at the index
   * - 2
     - ``INJECT``
     - issues staging bits 127:0 as a frame descriptor; it is processed as an
       accepted frame and leaves on the release port or the slow path
   * - 3
     - ``CONNECTION_ADD``
     - adds ``DATA0`` to the connection total and ``DATA1`` to the data
       limit of the slot at the index, in one slot, whether or not the
       connection is valid; sends a connection window update with the new
       limit, and a ``CONNECTION_FLOW_CONTROL_ERROR`` event if the new total
       exceeds the new limit (whole values, section "Tables")

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Table
     - Name
     - Word at the index
   * - 0
     - ``TAG``
     - tag way of context ``index``, in staging bits 31:0
   * - 1
     - ``CONNECTION``
     - connection word of slot ``index``, staging bits 127:0
   * - 2
     - ``CONTEXT``
     - context state word of context ``index``, staging bits 127:0
   * - 3
     - ``RANGES``
     - range word of context ``index``, staging bits 255:0

A ``COMMAND`` write with an unknown operation or table is answered
``ERROR`` on the ring, starts nothing and sets ``STATUS`` bits 2:1 to
``ERROR``. Every other operation finishes with ``OK``. A read leaves staging bits above
the word's width at 0.

Connection add exists for streams that have no context. Their data takes the
slow path and is delivered by software, which then credits the connection
here, so that the connection total and limit stay exact without a
read-modify-write over the ring.

Resets
------

Each clock domain has its own reset, asynchronous and active low at the pin,
synchronized by two flip-flops and used synchronously. Both clocks must run
for at least four of their cycles while their reset is asserted. At power-up
both resets must be asserted together, since the ring crossing starts from an
unknown state until both of its sides have been reset once.

A core reset (``rst_n`` low) stops all frame, host return and table traffic
and empties the intake FIFO and every output queue. While it is asserted and
until the init sweep has cleared the valid bits of the tag, connection and
context state tables, ``frm_ready`` and ``hret_ready`` are low and every output
valid is low. The reset is synchronized by two flip-flops, so these outputs
fall at the third rising edge of ``clk`` after ``rst_n`` falls, and
``frm_ready`` and ``hret_ready`` rise at the 519th rising edge of ``clk``
after ``rst_n`` rises. Frames and returns held inside the block are lost.
Ring accesses are answered ``BUSY`` from the moment the reset reaches the ring
node until the sweep has finished. Range words are not cleared: software
rewrites them when it reinstalls each stream after a core reset.

An access that the ring node has passed to the core and whose answer has not
yet reached the ring node when the reset does is answered ``BUSY``. A write
that the core made in that time is undone by the reset, since the registers
that it can reach are cleared, and a table operation that it started is
stopped before it takes effect. A ``COMMAND`` write answered ``OK`` shortly
before a core reset may still be lost with the reset, like the frames held
inside the block, so software repeats after the sweep every table operation
whose effect it has not seen.

A ring reset (``ring_rst_n`` low) clears the ring node. The core keeps
running. A register access already taken by the core is finished from the
core's own copy of the request, and its response is discarded. Software
repeats a read that had no response. Before it repeats a ``COMMAND`` write, it
reads ``STATUS`` and repeats the write only if the count of operations started
has not moved, since ``INJECT`` and ``CONNECTION_ADD`` must not run twice.
Bytes on the ring during the reset, and in the first two cycles of
``ring_clk`` after ``ring_rst_n`` rises, are lost, and so is any packet that
they belong to. A packet whose first byte comes later is taken.

Both handshakes of the ring crossing return to idle after a reset of either
side without a spurious request.
