Tomato-SRA design
=================

Tomato-SRA reassembles QUIC STREAM frames for one 200 Gb/s transport pipe of
the DPU. Frame descriptors from the decryption pipe enter an intake FIFO and
are matched to a stream context by a hashed four-way tag lookup. The byte
range of each frame is checked against the final-size and flow-control rules
of RFC 9000 and merged into the context's list of received ranges, and a
release descriptor with the frame's payload handle goes to host DMA
placement. Host consumption returns raise the stream and connection limits,
which leave as window updates to the transmit side. Frames that the block
cannot handle leave on the slow path, and protocol errors leave as events.
Software reaches the tables and counters over an 8-bit register ring on its
own clock.

The ports, records, processing rules, registers and reset behaviour seen from
outside are specified in Tomato-SRA interface and are not repeated here. This
document specifies the implementation behind them.

The block is implemented flat as ``tomato_sra`` in ASAP7, with about 25,000
standard cells and ten SRAM macros. It is signed off in two outlines, the base
outline and the narrowed revision, from one frozen netlist, and in two speed
grades, 850 MHz and 1 GHz, whose layouts of one outline are interchangeable
(section "Speed grade at 1 GHz"). Figures of this document that name no
grade are the 850 MHz grade's.

Data flow
---------

Data flows from west to east. Frames and host returns enter on the west edge,
the lookup and state memories form a row along the south edge, and release
descriptors and window updates leave on the east edge. Slow path descriptors
and events leave on the north edge, and the ring and clocks enter on the
south edge.

Every operation passes through one pipeline. An operation is a frame, a host
return, a ring table operation or one step of the init sweep, and the core
issues one every two cycles. Each operation reads the context and connection
records it needs, computes the new records and its results, writes the
records back and puts its results into the output queues. Register accesses
from the ring that are not table operations are served by the register block
and take no pipeline slot.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Function
   * - ``sra_intake``
     - ``clk``
     - ``frm_`` and ``hret_`` port registers, intake FIFO control and
       bypass, ``frm_ready`` and ``hret_ready``
   * - ``sra_issue``
     - ``clk``
     - slot counter, arbitration, output queue reservations, init sweep
   * - ``sra_parse``
     - ``clk``
     - field extraction, stream ID and end-offset checks, tag set hash
   * - ``sra_lookup``
     - ``clk``
     - tag memories, four-way compare, context index, tag writes
   * - ``sra_state``
     - ``clk``
     - connection, context state and range memories, forward from W9
   * - ``sra_merge``
     - ``clk``
     - offset differences, final-size and flow-control checks, range merge,
       delivered point advance, connection total and credit, result records
   * - ``sra_release``
     - ``clk``
     - output queues and port registers of ``rel_``, ``wup_``, ``slow_`` and
       ``evt_``
   * - ``sra_ring``
     - ``ring_clk``
     - ring node, packet forwarding and responses
   * - ``sra_ring_cdc``
     - both
     - four-phase request and acknowledge, command copy in ``clk``
   * - ``sra_csr``
     - ``clk``
     - registers, counters, event mask, staging word, table operation
       requests

Each macro stands behind a wrapper (``sram_2p_128x64``, ``sram_1rw_128x64``,
``sram_1rw_256x128``, ``sram_1rw_256x256``), and so do the clock gates and the
synchronizers.

The sizing parameter is ``RANGES``, the number of ranges held for each
context. It is 6, as in Tomato-SRA interface, section "Tables". Synthesis
gave 24,032, 24,863 and 25,002 cells for 4, 5 and 6 (run record "Synthesis of
the first complete RTL"). The planned size is about 25,000 cells, as measured
at 6, and the cell limit of 50,000 is twice that, since synthesis settings
alone can move the count by half. ``RANGES`` stays at 6. The range
word is 256 bits wide at every value, so the parameter moves only the merge
logic, by about 1,000 cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 20 25

   * - Clock
     - Port
     - func
     - shift
     - Relation
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns (100 MHz)
     -
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - asynchronous to ``clk``

The functional mode has ``scan_en`` at 0 and the shift mode has it at 1.
Setup uncertainty is 35 ps and hold uncertainty 8 ps for both clocks in both
modes. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V,
0 C), with 5% OCV on cells and nets. The SRAM macros have typical views only
and carry a 10% derate, so every figure that rests on them is an estimate.
Hold inside the block must keep at least 10 ps at FF in both modes, because a
top that times the block flat reads hold in it a few ps worse than the block
alone. The flow repairs hold at global route with 19 ps in hand, and sees
every input 13 ps earlier than the constraints give, which is the largest
difference read between the flow's launch of a port budget and the sign-off
command's (run record "Hold margin at the fast corner"). The routed outlines
have a setup slack of +55.8 ps (base) and +59.2 ps (revision) at SS and a
hold slack of +14.0 and +13.2 ps at FF (run record "Clean-checkout sign-off
of both outlines").

The ring crosses into ``clk`` by a four-phase request and acknowledge, each
through a two-flop synchronizer. The command travels with the request and the
result with the acknowledge, and each is held stable while its signal is
high. The receiving side samples them at least two of its own cycles after
the signal changes, so paths of the command and result buses are bounded by a
maximum delay of one ``clk`` period (1.176 ns) and have no hold check.

Pipeline
--------

Slots are two cycles long. The state memories capture read addresses at the
end of one cycle of every slot and write data at the end of the other, so
each single-port macro sees at most one read and one write in every slot and
never both at one edge.

A waiting frame always takes the next slot. A host return takes a slot that
no frame claims, and a ring table operation or sweep step a slot that neither
claims. A table operation that has lost 8 slots to host returns takes the
next slot that no frame claims. Before an operation is issued, every output
queue that it may write reserves an entry for it, so the pipeline never
stalls after issue. The operations that a blocked output holds up are listed
in Tomato-SRA interface, section "Operation order".

Cycles are counted from the frame's acceptance as in Tomato-SRA interface,
section "Operation order".

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - frame in the ``frm_`` input register
   * - 1
     - F1
     - FIFO write
   * - 2
     - F2
     - FIFO read, arbitration, queue reservations, issue
   * - 3
     - P3
     - field extraction, stream ID and end-offset checks, tag set hash
   * - 4
     - T4
     - set address to both tag macros
   * - 5
     - T5
     - tag data, four-way compare, context index, slow path decision
   * - 6
     - R6
     - addresses to the connection, context state and range banks
   * - 7
     - M7
     - read data or forwarded records, 49-bit offset differences, range
       compares, final-size and flow-control checks
   * - 8
     - M8
     - merge, delivered point advance and re-basing, connection total,
       error decision
   * - 9
     - W9
     - write back, output queue write
   * - 10
     - out
     - output registers, ``rel_valid``

A frame that finds the FIFO empty skips F1 and F2. It is issued from the
input register in cycle 1 and enters P3 in cycle 2, or in cycle 3 when cycle 1
is not the start of a slot. Host returns, table operations and sweep steps
are issued in the F2 position and follow the same stages. An entry written
into an empty output queue loads the output register at the same edge.

Read-modify-write hazard
~~~~~~~~~~~~~~~~~~~~~~~~

Operation N captures its read addresses at the end of cycle 6 and writes its
records at the end of cycle 9. Operation N+1 captures its addresses at the end
of cycle 8, before that write, and would read stale data. The W9 register
therefore holds the whole context record (the 128-bit state word and the
256-bit range word, 384 bits) and the 128-bit connection record with their
indices. In M7 of operation N+1, which is cycle 9 of operation N, each record
is taken from W9 instead of the macro when its context index or connection
slot matches. Operation N+2 captures its addresses at the end of cycle 10,
after the write, so a forward of depth one is enough.

The context and connection forwards are independent, because frames of
different streams of one connection share only the connection record. The
loop from W9 through M7 and M8 back to W9 has two register stages for two
cycles, and no path in it is multicycle.

The tag macros are not written in W9. A table operation or sweep step that
changes a tag way reads the set in T4 and writes the changed set at the end
of T5, because the macros have no write mask and one set holds two ways.
The next operation reads the tags two cycles later and sees the change.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 14 36

   * - Function
     - Master
     - Count
     - Words x bits
     - Organisation
   * - Intake FIFO
     - ``fakeregfile_128x64``
     - 2
     - 128 x 64
     - descriptor bits 63:0 and 127:64, one write and one read port
   * - Stream tags
     - ``fakeram7_128x64``
     - 2
     - 128 x 64
     - set from the hash, ways 0 and 1 in the first, ways 2 and 3 in the
       second
   * - Connection table
     - ``fakeram_256x128``
     - 2
     - 256 x 128
     - bank by slot bit 0
   * - Context state
     - ``fakeram_256x128``
     - 2
     - 256 x 128
     - bank by context bit 0
   * - Ranges
     - ``fakeram7_256x256``
     - 2
     - 256 x 256
     - bank by context bit 0

An operation enables only the bank that holds its word. The project writes
its own simulation models for ``fakeram7_128x64`` and ``fakeregfile_128x64``.

Word budgets
~~~~~~~~~~~~

The field layouts are given in Tomato-SRA interface, section "Tables". A
stream window is at most 2^20 bytes and no accepted byte lies past the stream
limit, so every offset past the delivered point fits in 21 bits, and a range
byte, which lies below 2^20 past it, fits in 20 bits.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Word
     - Fields
     - Bits used
     - Width
   * - Tag way
     - valid 1, stream ID 22, slot 9
     - 32
     - 32
   * - Connection
     - valid 1, limit 48, total 48
     - 97
     - 128
   * - Context state
     - delivered 48, final size 21, known 1, limit 21, highest 21, slot 9,
       valid 1
     - 122
     - 128
   * - Ranges, ``RANGES`` = 4
     - 4 x (first 20, last 20), valid 4
     - 164
     - 256
   * - Ranges, ``RANGES`` = 5
     - 5 x (first 20, last 20), valid 5
     - 205
     - 256
   * - Ranges, ``RANGES`` = 6
     - 6 x (first 20, last 20), valid 6
     - 246
     - 256

Each range takes 40 bits below bit 240 and its valid bit lies at 240 + i, so
the word holds at most six ranges.

Offsets are handled at two widths. The differences ``start - D`` and
``end - D`` between a frame and the delivered point are formed 49 bits wide
with sign in M7 and narrowed to 21 bits only when the frame lies inside the
window. Stored offsets and range bytes keep the widths above.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

One operation every two cycles of 1.176 ns gives 1 / 2.352 ns = 425.2 M
operations a second. At 200 Gb/s, frames of 64 bytes (512 bits) arrive at
200 x 10^9 / 512 = 390.6 M a second. The difference of 34.5 M slots a second
(8.1% of the slots) is left at line rate for host returns and table
operations.

The throughput goal of at least 425 frames and host returns a
microsecond leaves 0.04% of the slots, so a sustained workload run may lose at
most one slot in 2,500. Once a table operation has lost 8 slots it takes
one from the host returns, so that run uses register reads, which take no
slot, and few table operations.

Release latency
~~~~~~~~~~~~~~~

The bound follows from the pipeline table. A frame that passes through the
FIFO is issued in cycle 2 and shows its release descriptor in cycle 10. A
frame that bypasses the FIFO shows it in cycle 9, or in cycle 10 when it waits
one cycle for the slot boundary. Because a waiting frame always takes the
next slot, at most one other operation, issued just before the frame arrived,
stands ahead of it, and that operation costs one slot of two cycles. The
latency is therefore at most 12 cycles with every output ready and frames
arriving at most one every two cycles. Frames that arrive faster queue in the
FIFO and add two cycles for each frame ahead.

Intake FIFO
~~~~~~~~~~~

The FIFO has 128 entries, the depth of its macros. ``frm_ready`` is
registered, so the value that governs a transfer is computed two edges
earlier, before it is known whether a frame transfers at the edge in between.
It is therefore set only while at least two entries are free, counting the
frame in the input register as stored. All 128 entries are usable, and a
transferred frame always has an entry. A burst at
one frame a cycle fills the FIFO by one entry every two cycles, so about 256
back-to-back frames are taken before ``frm_ready`` falls. With the release
and slow path outputs held, the intake holds 145 frames before ``frm_ready``
stays low when frames for the release port and the slow path alternate
(testbench run ``+test=overflow``), and 137 when every frame is for the
release port.

Host returns have no FIFO. Because ``hret_ready`` is registered in the same
way, the host return input holds two entries, the input register and one
more.

Output queues
~~~~~~~~~~~~~

The release, slow path and event queues have 8 entries and the
window-update queue 16, each behind its output register. An operation
reserves its entries at issue, and an entry is freed when it loads the output
register, at the end of cycle 9 at the earliest. The freed count is seen at
issue one cycle later. A host return writes two entries to the window-update
queue (the stream's update and then the connection's) in one cycle. These two
stay reserved for about ten cycles, so host returns at the full rate need more
than 8 entries in that queue. With these depths a queue whose output is ready
never delays issue.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Operation
     - ``rel_``
     - ``wup_``
     - ``slow_``
     - ``evt_``
   * - frame or inject
     - 1
     - 0
     - 1
     - 1
   * - host return
     - 0
     - 2
     - 0
     - 1
   * - connection add
     - 0
     - 1
     - 0
     - 1
   * - other table operation, sweep step
     - 0
     - 0
     - 0
     - 0

The table gives the entries reserved. Entries that the result does not use
are released in W9.

Macro area and outline
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 20

   * - Master
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 2
     - 561.8
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 2
     - 722.3
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 4
     - 5,617.9
   * - ``fakeram7_256x256``
     - 33.25 x 84.00
     - 2
     - 5,586.0
   * - Total
     -
     - 10
     - 12,488.0

The outline was first sized for 7,000 um2 of standard cells. Synthesis gave
about 3,900 um2 (run record "Synthesis of the first complete RTL"), and the
outline allows for about 5,100 um2 after scan, repair, the clock tree and hold
cells. With the 12,488 um2 of macros at 50% utilization this needs about
35,200 um2 of core. The core is 546 rows high, and the die is 1.6 times as
wide as it is high. Core and die are 2.16 um apart on every side, a multiple
of both the row height and the M4 track step, so that macros flush with the
south core edge have their pins on track.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Outline
     - Die (um)
     - Core (um)
     - Utilization
   * - Base
     - 242.78 x 151.74
     - 238.46 x 147.42
     - 50.22%
   * - Revision
     - 230.63 x 151.74
     - 226.31 x 147.42
     - 52.89%

The base die covers 36,840 um2, inside the limit of 37,000 um2 on the base
outline's die area. Its routed cells take 5,007 um2, and cells, taps and
macros use 50.22% of the core (run record "Clean-checkout sign-off of both
outlines").

A tag macro stacked on a connection macro, 2.4 um above it, reaches 108 um
and leaves 39.4 um of the core height above it. The other macros leave
63.4 um.

Port budgets
~~~~~~~~~~~~

Each budget is counted from the mean clock arrival at the block's registers
and applies to both directions of its interface, the ready signal included.
The time left inside the block is the period less the budget and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Interface
     - Budget (ps)
     - Inside (ps)
     - Output load (fF)
   * - ``frm_``
     - 530
     - 611
     - 5
   * - ``hret_``
     - 590
     - 551
     - 5
   * - ``rel_``
     - 640
     - 501
     - 10
   * - ``wup_``
     - 590
     - 551
     - 5
   * - ``slow_``
     - 470
     - 671
     - 5
   * - ``evt_``
     - 470
     - 671
     - 5
   * - ``ring_in_``, ``ring_out_``
     - 4,000 of 10,000
     - 5,965
     - 5
   * - ``scan_in``, ``scan_out`` (shift)
     - 4,000 of 10,000
     - 5,965
     - 5

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and the clocks by
``BUFx4_ASAP7_75t_R``. The ready input of each output interface drives the
load enable of its output register and the pop of its queue directly, so that
a transfer is seen in the cycle in which it happens. The tightest path is
``rel_ready``, with 501 ps for about 130 loads, and the ``rel_`` port
registers are placed at the east edge next to their pins.

SRAM clock lead
~~~~~~~~~~~~~~~

The macros have a 50 ps hold time. The SRAM clock pins are taken from the tree
ahead of the flip-flops' mean arrival, so that data launched by a nearby
flip-flop reaches the macro late enough. The lead is made of buffer delay,
which at FF is about 0.54 of its SS value, so it is sized at FF. A lead of
about 50 ps at FF covers the hold time and the 8 ps hold uncertainty with few
delay cells. At SS the same lead is about 93 ps. It gives the read paths into
M7 and T5 that much more time and takes about 90 ps of setup from the write
paths, which are short. Rows beside the macro pins keep room for the hold
cells that remain. As routed, the lead at FF is 33 to 49 ps in the base
outline and 41 to 55 ps in the revision (Tomato-SRA integration notes,
section "Clocks"), and hold repair makes up the rest with delay cells.

Scan
~~~~

The core domain has 16 chains of at most 500 flip-flops, which allows up to
8,000 flip-flops on ``clk``. At 100 MHz a chain of 500 loads in 5 us. The
``ring_clk`` domain has its own chain, chain 16, so that no chain mixes
clocks. As built, the core chains hold 415 or 416 flip-flops each and the
``ring_clk`` chain 88.

IR drop
~~~~~~~

Static drop is allowed 2% of the supply on each rail, 14 mV at the nominal
0.7 V, from the M9 supply pins to every cell and macro. It is taken at the
sustained workload's power, with each macro counted at its planning value.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Master
     - Count
     - Power each (mW)
     - Power (mW)
     - Current at 0.7 V (mA)
   * - ``fakeram7_256x256``
     - 2
     - 3
     - 6
     - 8.6
   * - ``fakeram_256x128``
     - 4
     - 2
     - 8
     - 11.4
   * - ``fakeram7_128x64``
     - 2
     - 1
     - 2
     - 2.9
   * - ``fakeregfile_128x64``
     - 2
     - 1
     - 2
     - 2.9
   * - Total
     - 10
     -
     - 18
     - 25.7

The grid is fed at the top grid's bump sites, assumed on a 50 um pitch for
each rail, which gives about 15 sites a rail over the base core and about
1.7 mA of macro current for each site. The cells' share comes from the
workload's activity and is measured. The heaviest single load is a 256x256
macro at 4.3 mA, fed through its own M5 straps. The drop is planned as about a
third in the M8 and M9 straps and their vias down to M7, a third in the M5 to
M7 straps, and a third in the M2 rails and the macros' M4 stripes.

Floorplan
---------

The base core is 238.46 x 147.42 um, as derived above.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West strip
     - ``frm_`` and ``hret_`` port registers, the two FIFO register files
       (MY) with their pins facing east, intake and issue logic
   * - South row, west to east
     - connection A (MY) and B (R0) with the two tag macros stacked on them
       in the same orientations, then ranges A (MY) and context A (R0), then
       context B (MY) and ranges B (R0)
   * - North band
     - parse, lookup control, M7 and M8 logic over the channels of their
       macros, slow path and event queues under their pins
   * - East strip
     - release and window-update queues and port registers
   * - South-west corner
     - ring node, its synchronizers and the ring chain, next to the ring pins

All macro pins are on one edge, on M4. Macros are placed in R0 or MY so that
their pins face their channel, flush with the south core edge. The pairs
turn their backs to each other at the two seams between channels, so the row
has three channels of 16.2 um, one for each pair of facing macros. The
channels carry the macro pin connections, the stage registers next to them
and the clock trunk, and signals cross over the macros on M5 to M7.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Side
     - Ports
     - Pins
   * - West
     - ``frm_``, ``hret_``
     - 196
   * - East
     - ``rel_``, ``wup_``
     - 196
   * - North
     - ``slow_``, ``evt_``
     - 164
   * - South
     - clocks, resets, ring, ``scan_en``, ``scan_in``, ``scan_out``
     - 57

No north or south pin lies in the east tenth of the width. The revision keeps
the north and south pin coordinates, and its east tenth starts at
0.9 x 230.63 = 207.57 um, about 85.5% of the base width. North and south
pins therefore lie within the west 207.57 um in both outlines. South pins lie
only in the west strip and at the channel mouths, because the macros sit on
the rest of the south edge. The ``clk`` pin lies at the mouth of the central
channel.

Revision
~~~~~~~~

The revision moves the east edge in by 5% of the width, 12.15 um on the
placement site grid, to a die of 230.63 x 151.74 um. The cut is the rule,
and the utilization follows from it. The same cells and macros in a core
226.31 um wide use 50% x 238.46 / 226.31 = 52.7% of it, which is the "about
55%" that the requirement names. The floorplan check holds the routed
revision within a point of 52.7%, and the base within a point of 50%.

The RTL and the netlist logic stay frozen. Sizing, buffering and
threshold-voltage swaps are allowed, and placement, clock tree, routing and
macro positions are redone. The scan chains keep the base outline's order,
so that the revision's netlist logic, chains included, equals the base's.
West, north and south pins keep their coordinates, and east pins keep their
order and spacing on the moved edge. Every target holds in both outlines.

Clock tree
----------

The ``clk`` tree is built from its south pin with a trunk up the central
channel and branches along the north band. Insertion delay is planned at
about 250 ps and must not exceed 350 ps, and skew over the flip-flops must
not exceed 80 ps. The top balances the block's insertion delay against the
decryption pipe and DMA placement, so little skew can be borrowed. Port
registers are kept within 30 ps of the mean arrival, because the port budgets
count from it. The SRAM clock pins are taken ahead of the mean by the lead
given above. The ``ring_clk`` tree is local to the south-west corner.

In the routed base outline the mean ``clk`` arrival at the flip-flops is
253 ps at SS (190 ps at TT, 155 ps at FF) and the skew 24 ps (run record
"Clean-checkout sign-off of both outlines").

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - standard cell rails
   * - M4
     - macro supply stripes, inside the macros
   * - M5, M6
     - straps over the core, and each macro's own M5 straps over its M4
       stripes
   * - M7
     - straps joining M5 and M6 to the top grid
   * - M8, M9
     - top grid straps, supply pins on M9

Signals stay on M1 to M7. M8 and M9 over the block carry only the top grid.

Test and clock gating
---------------------

Every functional flip-flop is a scan flip-flop, and the chains are stitched
in placement order. No ASAP7 scan flip-flop has an asynchronous reset, so resets are used
synchronously and the reset synchronizers are scan flip-flops too. Clock gates
are ``ICGx1_ASAP7_75t_R`` behind a wrapper, with ``scan_en`` as the test
enable, and gate wide register groups that load only in some cycles (stage
records, queue entries, the staging word). SLVT cells are used only on paths
that need them, and at most 35% of the cells are SLVT.

Spare cells
-----------

Both outlines carry spare cells from stepping A on, so that a change of
function can be made in metal alone once the base layers are made. The
spares are 50 groups of 14 cells, 700 cells in all, which is 2.1% of the
placed standard cells (fill, taps and decaps not counted). A group occupies
6.26 um of one row (1.69 um2), and all of them 85 um2.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - Count
     - Serves
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - a polarity change, a constant 1 from the tie net, a delay
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - any function, with ``NOR2x1`` and the inverters; a gated term
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - any function; a term forced low
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - an AND-OR or OR-AND term in one stage, such as a bit forced under a
       decoded select
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - a 2:1 multiplexer with an inverter
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - a compare, a parity bit, an inversion under control
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - a repeater on a rerouted net, or a hold delay
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - a register bit on ``clk``, or a retiming stage
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - the group's tie net, and a constant 0 for a change

The groups are placed after the first global placement. Their sites are row
points outside the placement blockages, taken at 2 um steps: the first is
the lowest point, each next one the point farthest from the sites so far,
and eight rounds then move each site to the centre of the points nearest to
it. The cells of a group are lined up at their site and legalized with the
rest of the design. No group stands in a channel between facing macros,
because the channels carry the 128-bit buses and take only repair and hold
cells. Every other row point has a group within 25 um: the largest
distance is 16.9 um in the base outline and 16.1 um in the revision (run
record "Release 1.1 sign-off"). A change inside a channel is served from the
groups at its north end, up to 94 um away at the channel's south mouth.

Every gate input and flip-flop data pin of a group is on the group's tie
net, driven by its ``TIELOx1``, and every output is open. The gates and the
tie nets are ``dont_touch``, so that repair neither sizes, buffers nor
removes them. The flip-flops are left free, because a ``dont_touch``
flip-flop stops the tree builder, and repair has nothing to do on them. Each
spare flip-flop's clock pin is on ``clk`` before the tree is built, so that
it has a leaf of the tree and a flip-flop that a change uses is clocked
without a new cell. There are no spare flip-flops on ``ring_clk``. The spare
flip-flops are not scan flip-flops and stay off the chains, so a register
built from one is not reached by scan. Fill is inserted after the spares and
is never changed by a metal-only change.

``make check-spares`` checks each layout for the count and mix of every
group, the ties and clock pins, the largest distance from a row point
outside the macros and channels to the nearest group, and that no spare
stands in a channel.

Steppings and metal-only changes
--------------------------------

Stepping A is the first tapeout, with the logic of release 1.0 and the
spare cells. Stepping B differs from it only in the ``ID`` register, which
reads 0x53524102 (version 2) in place of 0x53524101. The identity is the one
constant that the steppings do not share: it comes from the package
``sra_stepping_pkg``, which ``rtl/stepping/`` holds once for each stepping.
``design.json`` builds stepping A and ``design_b.json`` stepping B, whose
testbench runs carry ``+stepping=B`` so that the testbench expects the
stepping's own identity. ``make synth STEPPING=B`` writes stepping B's netlist
to ``build/synth-b``.

Stepping B is made in metal alone from stepping A's final layout of each
outline (``make stepping-b`` at commit fdcec89, tag ``v1.5``; this checkout
no longer builds the metal-only changes). The stage works in these steps:

1. The registers whose next state differs between stepping A's final
   netlist and stepping B's netlist are found by random simulation, with
   the register outputs, macro outputs and inputs shared by name. Stepping
   B's netlist is synthesized anew and shares no gate names with stepping A.
2. Each changed register gets a small function of its old data net and of
   nets in that net's own fan-in cone that stepping A already has. A
   candidate is proven equal to stepping B's next state by BDD before it is
   used, and the smallest proven one is kept. It is then expressed in the
   spare kinds.
3. The gates are mapped onto the free spares of the group nearest to the
   register, their inputs are moved off the tie net, and the register's
   data pin is moved to the patch.
4. Only the nets whose pins changed are routed. Every other net, the clock
   nets included, is held as special wiring, so that the router cannot move
   it. The route is tried with each top layer from M3 to M7, and the
   cleanest try that changes the fewest layers is kept.
5. The routed nets are spliced into stepping A's DEF, whose other lines stay
   identical, and the GDS is merged. Its masks are compared with stepping
   A's GDS, and both steppings are timed at SS and FF with extracted wires.

No cell moves and none is added or removed, fill included. The old data
gates of the changed registers stay in place with their outputs open.

The sign-off configurations of stepping B compare its final DEF with
stepping A's under ``[frozen]``. They keep the base layers, ports, pins and
outline, and hold every layer above the change. ``files.synth`` is stepping
B's netlist, so that the equivalence check judges the patch.

The next metal-only change is made the same way. Its RTL change goes into
its own stepping package and design file, its netlist is synthesized, and
the stage runs with ``ECO_NEW_NETLIST`` naming that netlist and
``ECO_BASE`` naming the final layout of the stepping that it changes, whose
used spares are no longer free. The stage stops when a gate kind has no
free spare or a route leaves violations. In that case the change needs new
base layers. A change that needs a register on ``ring_clk``, or a gated
clock, cannot use the spare flip-flops, which are clocked by ``clk`` alone.

Speed grade at 1 GHz
--------------------

The 1 GHz grade closes the block a second time, at a ``clk`` period of
1.000 ns, for parts whose transport pipes run their core clock at 1 GHz. It
is a new mask set and is built from the newest RTL, stepping B's, without
change, so its ``ID`` register reads 0x53524102. It is synthesized anew at
1.000 ns (``make synth GRADE=1g`` into ``build/synth-1g``) and laid out in
both outlines (``make grade-1g`` into ``build/flow-1g`` and
``build/flow-narrow-1g``). The revision is laid out from the grade's base
netlist with the grade's base chains, as the 850 MHz revision is from its
base. The 850 MHz grade stays as released, and the same checkout builds and
signs off both.

Each layout of the grade is a drop-in replacement for the 850 MHz layout of
the same outline: the die, the rows of the core and every pin (layer, shape
and place) are the same, and the mean clock arrival at the registers at SS
and at FF stays within 10 ps of that layout's, so that the top's floorplan,
clock balancing and routing do not change.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 850 MHz grade
     - 1 GHz grade
   * - ``clk``, functional mode
     - 1.176 ns
     - 1.000 ns
   * - ``clk``, shift mode; ``ring_clk``
     - 10 ns
     - 10 ns
   * - Uncertainty, setup and hold
     - 35 ps, 8 ps
     - 35 ps, 8 ps
   * - Ring crossing and reset pins, maximum delay
     - 1.176 ns
     - 1.000 ns

Jitter and margin do not shrink with the period, so the uncertainty stays.
The ring crossing and the reset pins are bounded by one functional period,
and the constraints write that bound from the period.

The neighbours run on the same clock and are closed at the same speed, so
each port budget keeps its share of the period: it is scaled by
1000 / 1176. The release budget is the exception. Its 640 ps at 850 MHz are
the abutting budget of 530 ps plus 110 ps for the spine to DMA placement,
whose wires and repeaters do not become faster with the clock, so only the
530 ps part is scaled. The time left inside the block is the period less the
budget and the 35 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - Budget, 850 MHz (ps)
     - Inside, 850 MHz (ps)
     - Budget, 1 GHz (ps)
     - Inside, 1 GHz (ps)
   * - ``frm_``
     - 530
     - 611
     - 451
     - 514
   * - ``hret_``
     - 590
     - 551
     - 502
     - 463
   * - ``rel_``
     - 640
     - 501
     - 561 (451 + 110)
     - 404
   * - ``wup_``
     - 590
     - 551
     - 502
     - 463
   * - ``slow_``, ``evt_``
     - 470
     - 671
     - 400
     - 565
   * - ``ring_in_``, ``ring_out_``
     - 4,000 of 10,000
     - 5,965
     - 4,000 of 10,000
     - 5,965
   * - ``scan_in``, ``scan_out`` (shift)
     - 4,000 of 10,000
     - 5,965
     - 4,000 of 10,000
     - 5,965

The constraints of the grade are ``constraints/func_1g.sdc`` and
``constraints/shift_1g.sdc``. They differ from the 850 MHz grade's only in
the file ``constraints/grade_1g.sdc``, which gives the functional period and
the port budgets. The release interface is the tightest: ``rel_ready``
drives about 130 loads, the output register's clock-gate enable among them,
in 404 ps, where the revision's worst path used about 453 ps at 850 MHz.

The throughput and latency hold in cycles: one operation every two cycles of
1.000 ns gives 500 M operations a second, so the goal of at least 500 frames
and host returns a microsecond allows no lost slot in the measured window,
and the latency stays at most 12 cycles. The grade's design file,
``design_1g.json``, runs the locked testbench with ``+period_ns=1.0`` for
every run but the ring, crossing and reset runs (``ring``, ``core_reset``,
``ring_reset``, ``ring_core_reset``), which use 0.997 ns. At exactly 1 ns a
core cycle divides the testbench's 10 ns ring clock, and every ring edge
would meet the core clock at one phase; at 0.997 ns the phase sweeps through
a whole core cycle every 33 ring cycles.

Static drop
~~~~~~~~~~~

The macros' power is dynamic, so their planning values scale with the clock
by 1000 / 850. The grid, its straps and the bump sites are those of the
850 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Master
     - Count
     - Power each (mW)
     - Power (mW)
     - Current at 0.7 V (mA)
   * - ``fakeram7_256x256``
     - 2
     - 3.53
     - 7.06
     - 10.1
   * - ``fakeram_256x128``
     - 4
     - 2.36
     - 9.44
     - 13.5
   * - ``fakeram7_128x64``
     - 2
     - 1.18
     - 2.36
     - 3.4
   * - ``fakeregfile_128x64``
     - 2
     - 1.18
     - 2.36
     - 3.4
   * - Total
     - 10
     -
     - 21.22
     - 30.3

The macro current rises from 25.7 to 30.3 mA, about 2 mA for each of the 15
sites of a rail, and the cells' share rises with the clock and with the
faster cells' leakage. At 850 MHz the worse rail dropped 1.62%, so about
1.9% is expected, with little left below 2%. The grid is strengthened only
if the measured drop comes near the limit; the measured figures are in the
run record "Closure of the 1 GHz grade".

Closure
~~~~~~~

The grade uses the flow of the 850 MHz grade with three differences, each
taken from the paths and arrivals of the first layout at 1.000 ns (run record
"Closure of the 1 GHz grade"):

- Synthesis takes the 1.000 ns constraints, and picks LVT and SLVT cells
  where its estimate of a path needs them.
- Repairs after placement, after the tree and at global route may take SLVT
  cells. At 850 MHz they keep to RVT and LVT. The worst paths of the first
  layout ran through full-adder chains and compare logic that were already
  LVT, with no faster cell left to the repair. SLVT stays within its share
  of 35% of the cells.
- The tree is aimed at the mean arrival of the 850 MHz layout of the same
  outline. After the tree is built, the root buffer of ``clk`` takes the
  size and threshold, and the first buffers of the ``ring_clk`` tree the
  threshold, that bring each clock's mean arrival at SS and FF nearest to
  the 850 MHz layout's at the same stage. On the routed layout the ECO stage
  does the same with threshold swaps alone, which keep every footprint and
  wire, against the 850 MHz layout's final arrivals.

The macro read (218 ps in the typical view, about 240 ps at SS with the
derate) and its 50 ps setup, the SRAM clock lead and the hold plan (+10 ps at
FF in both modes) are those of the 850 MHz grade. The outline is fixed, so
the utilization targets of the 850 MHz grade hold: threshold swaps cost no
area, and sizing and buffering had about 310 um2 of cell area before the
base passes 51%.

Spare cells are placed as in stepping A: 50 groups of 14 cells, with a group
within 25 um of every row point outside the channels. They are 2.07% of the
placed cells in the base outline and 2.06% in the revision, with the
farthest row point 17.2 and 16.6 um from a group (run record "Closure of the
1 GHz grade").

The grade's configurations are ``signoff/tomato_sra_1g.toml`` and
``signoff/tomato_sra_narrow_1g.toml``. Both include the specification's
limits of the grade. The base's ``[frozen]`` table starts from the 850 MHz
base layout and keeps ports, pins, pin order and outline, so sign-off judges
the drop-in rule. The revision's starts from the grade's base layout and
keeps ports, logic, pins and pin order but for the east pins, as the
850 MHz revision's does. The own floorplan check holds each layout of the
grade to the 850 MHz layout of its outline (die, rows and every pin), and
the own clock-tree check holds its mean arrival of each clock at SS, TT and
FF within 10 ps of that layout's, measured the same way.

Stepping C: a change of function in metal
-----------------------------------------

Stepping C is the first change of function after tapeout. It is made in
metal alone on the four layouts that ship: stepping B's final layout of each
outline at 850 MHz and the 1 GHz grade's final layout of each outline. The
identity reads 0x53524103 in both grades.

The change answers a finding against the specification. RFC 9000, section
13.3, says that an endpoint should stop sending MAX_STREAM_DATA once the
receiving part of a stream is in the "Size Known" state, and steppings A and
B send a stream window update for every host return that updates its
context. In stepping C a host return on a valid context whose final size is
known sends only the connection's update (Tomato-SRA interface, section
"Host return processing").

Source. The released ``rtl/``, ``tb/`` and ``model/`` stay as they are, so
that make rebuilds steppings A and B and the 1 GHz grade byte-identical.
Stepping C's changes are the patches in ``eco/stepping_c/``, which
``make stepping-c-source`` applies to a copy in ``build/stepping-c``.
``design_c.json`` and ``design_1g_c.json`` judge that copy at 1.176 ns and
1.000 ns, and ``make synth STEPPING=C`` (with ``GRADE=1g`` for the faster
grade) writes ``build/synth-c`` and ``build/synth-1g-c``.

RTL. The change is written where a metal fix is smallest, at the release
unit's push from the last merge stage. A size-known return joins the
connection add, which already pushes the connection's record alone, in the
push count and in the choice of the first record. The return still reserves
two update entries at issue, because the final size is read in the last
stage, and gives one back there. The update queue's credit counter has a
give-back term of 0 or 2 only, so a give-back of one is written as two given
back and one reserved in the same cycle. This holds only because
reservations fall in issue cycles and the last merge stage writes in the
cycles between, and an assertion in the patched top level fails any
simulation in which a reservation meets a write of the last stage.

Testbench and model. The patched model predicts the connection's update
alone for a size-known return, in slot order. The patched testbench runs
stepping C's directed cases after the released cases of the ``fin``,
``overflow``, ``collide`` and ``core_reset`` runs, so that stepping A and B's
cases still run unchanged. Because a size-known return no longer shows the
delivered point, the scoreboard keeps a checkpoint wherever two slot orders
explain the outputs, and replays from it when a later output rules its
choice out.

Patch method. The change reaches the update queue's entries, pointers,
clock-gate enables and credits in the same cycle, from the outputs of
``w9_add``, ``w9_return_update`` and ``w9_state[69]``. In the released
layouts the first two drive sized trees of buffers and inverters, so the
metal-only stage (``flow/eco_root_patch.py``) forms the new function above
the trees and lets them carry it:

1. The registers are found by name in the layout, and their trees are
   followed to the cells that read them.
2. Every load is sorted by the compare points that it reaches, which random
   simulation of both netlists marks as changed or not. A load that reaches
   only changed points takes the new function and one that reaches none
   keeps the old one. Scan-in pins and the loads that reach only the update
   credit counter keep the old function.
3. The select ``w9_add OR (w9_return_update AND w9_state[69])`` is formed
   in the spare group nearest the three registers, and spare inverters put
   it, in the QN polarity of ``w9_add``, at the inputs of the tree's root
   buffers, two root loads each. ``w9_return_update``'s tree takes
   ``w9_return_update AND NOT w9_state[69]`` the same way.
4. Loads that keep the old function move off the tree onto the register's
   output through a spare buffer (QN polarity) or inverter (true polarity),
   a whole subtree at its buffer's input where all its loads keep it.
5. A gate of the tree that feeds both functions, such as the nine AND2
   gates that form the inverse of ``w9_add`` with a bit of ``m8_context``
   for the event records and for the update queue's first record, keeps the
   old function. A spare NOR2 copies it from the strongest near net of the
   tree that carries the select, and its update-queue loads move to the
   copy.
6. The counter's give-back of the last merge stage and bit 0 of the issue
   stage's reservation are each joined by the size-known return. The
   give-back net is found by its function of the registers, the reservation
   net by proof in the cone of counter bit 0.
7. Identity bit 0 is set at the read data register's input: the old input
   OR an AND of up to four nets of the layout that fits the samples, each
   candidate proven before it is taken. At 1 GHz this is the request,
   qualified as bit 1's read data is.
8. The patch is proven by BDD at every changed point, and simulated and
   proven where the node limit allows at the others, before it is written
   with a readable table of its gates and moved pins. The stage proves it
   again before use, and the equivalence check proves the patched layout's
   netlist equal to stepping C's netlist as a step of its own.

A patch that needs a register needs new base layers, because the spare
flip-flops are not on the scan chains. The configurations
``tomato_sra_c``, ``tomato_sra_narrow_c``, ``tomato_sra_1g_c`` and
``tomato_sra_narrow_1g_c`` hold ports, pins, outline and base layers to the
layout that each changes, with the layers above the change unchanged, and
judge the patch against stepping C's netlist of the grade.

Status. The patch above the trees takes 23 spare gates on each 850 MHz
layout and 26 and 25 on the 1 GHz layouts, and each patched layout is
proven equal to stepping C's netlist of its grade (run record "Stepping C
closure"). Both 850 MHz layouts close: setup at SS is +50.6 ps on the base
outline and +15.7 ps on the revision in the stage's own timing, +55.4 and
+22.8 ps in sign-off, and release 1.4 signs them off (run record "Release
1.4 sign-off"). The 1 GHz
layouts miss by 154.6 and 120.8 ps in sign-off (188.5 and 148.8 ps in the
stage's own timing), after three structures (leaf by leaf
in release 1.3, above the tree, and the select one cycle earlier at the
registers' inputs). The size-known return is the AND of two scan
flip-flops of drive 1, and two spare gates of drive 1 stand between it and
the tree. Meeting 1 GHz needs new base layers: the select registered one
cycle earlier in the RTL of a new base, with a register of its own for the
old ``w9_add``, or a cluster of stronger spare cells beside the last merge
stage.

Stepping D: new base layers at 1 GHz
------------------------------------

Stepping D (identity 0x53524104) is the 1 GHz grade's next base-layer
tapeout, in both outlines, with stepping C's function. Its ports behave as
stepping C's do. Each layout is a drop-in for the released 850 MHz layout
of stepping A of the same outline, as the grade's first layouts are, and
its clock tree is aimed at that layout while it is built.

RTL. The update queue's push is decided in ``sra_merge`` from the record
that M7 chose, forwarded records included, into three registers of the last
merge stage: ``w9_connection_only`` (a connection add or a size-known
return: push count 1, connection record first), ``w9_stream_update`` (any
other return that updates its context: push count 2) and ``w9_give_back``
(the size-known return). ``w9_add`` keeps the event queue's loads. The
update credit counter keeps stepping C's joined give-back, two given back
and one reserved again, with ``w9_give_back`` in place of the AND of two
registers, and the testbench keeps the assertion that no reservation falls
in a write cycle of the last merge stage. A direct give-back of one entry
puts the counter's adder behind ``wup_ready`` and cost about 30 ps there
(run record "Stepping D closure").

Source. Stepping D's RTL, testbench and model changes are the patches in
``eco/stepping_d/``, applied after stepping C's to a copy in
``build/stepping-d``, so that every earlier netlist and layout rebuilds
byte for byte. The testbench and model choose the size-known rule by the
stepping's identity, so every case of stepping C runs on stepping D.

Spares and scan. Stepping D's spare plan (``flow/spares_d.tcl``) keeps the
grid of 50 groups with a scan spare flip-flop in each, and adds two groups
of stronger cells (BUFx4, INVx2, INVx4, NAND2x2, NOR2x2, AOI21, OAI21)
beside the last merge stage's push registers and the release unit's queues,
a group at the south mouth of each channel, and one group beside the ring
node that holds the only spare flip-flops of ``ring_clk``. The 766 spares
are about 2.25% of the cells. The scan spares, data tied low, are placed
before the chains are stitched and sit on chains of their own clock: 16
core chains of 419 or 420 and a ring chain of 90. The revision restitches
the base's chains by name.

Layout. The floorplan, pins, clock tree plan and power grid are the 1 GHz
grade's. The ECO stage of stepping D's layouts also repairs pins over the
slew or capacitance limit on the routed layout, with the scan enable's
functional hold lifted, because a leaf of the scan enable's tree came out
over the limit after routing. The configurations are
``signoff/tomato_sra_1g_d.toml`` and ``signoff/tomato_sra_narrow_1g_d.toml``
with the grade's locked limits.

Status. Both layouts meet the grade's limits and the drop-in: setup at SS
+40.7 ps on the base outline and +45.8 ps on the revision, hold at FF +14.0
and +15.1 ps, static drop 1.90% and 1.91%, and the mean clock arrival within
3 ps of the released 850 MHz layouts. Release 1.5 signs them off (run
record "Release 1.5 sign-off").

Stepping E: connection limits past 48 bits
------------------------------------------

A connection's data limit and highest-received total are sums over its
streams and grow up to 2^62 - 1 (RFC 9000, section 4.1). Steppings A to D
hold both in 48 bits of the connection word. The limit wraps when a return
or a connection add raises it past 2^48 - 1, and every later frame of the
connection then fails the connection check although its peer kept to the
limit. Stepping E (identity 0x53524105) holds both in 62 bits and is
otherwise stepping D. It is laid out anew in both grades and both outlines,
since the change adds registers and widens two adders, and replaces
stepping C at 850 MHz and stepping D at 1 GHz.

RTL. The high 14 bits of the limit and the total take bits 110:97 and
124:111 of the connection word, which were reserved, so the memories and
the ring's table words keep their width. In the merge stage the 49-bit
difference of the low parts is kept as it was, with its borrow in bit 48,
and three registers beside it hold whether the limit's high part is below,
equal to or one above the total's. The true headroom is the high difference
less the borrow, times 2^48, plus the low difference, so the connection
check finds a negative headroom, or one below 2^21, from those bits without
a wider subtraction in series. The total and the limit are summed in 62
bits, and a connection add compares the whole values. The window update
keeps its 48-bit ``limit``.

Source, testbench and model. Stepping E's changes are the patches in
``eco/stepping_e/``, applied after stepping D's to a copy in
``build/stepping-e``. The model holds the connection at the width of the
stepping under test, chosen by identity, and the errors run adds directed
cases past 2^48 - 1 that fail on stepping D's merge stage (run record
"Stepping E closure").

Layout. Each grade keeps its floorplan, constraints and power grid, and
both take stepping D's spare plan and electrical repair. Every layout of
stepping E is a drop-in for the released 850 MHz layout of stepping A of
its outline, and its clock tree is aimed at that layout while it is built.
The configurations are ``signoff/tomato_sra_e.toml``,
``signoff/tomato_sra_narrow_e.toml``, ``signoff/tomato_sra_1g_e.toml`` and
``signoff/tomato_sra_narrow_1g_e.toml`` with their grade's locked limits.

Status. All four layouts meet their grade's limits and the drop-in: setup
at SS +50.1 and +47.1 ps at 850 MHz and +44.6 and +35.3 ps at 1 GHz (base,
revision), hold at FF at least +12.9 ps, static drop at most 1.91%, and the
mean clock arrival within 7.1 ps of the released 850 MHz layouts. The
widened sums put the connection word's high bits among the 1 GHz layouts'
worst endpoints, at +46.6 ps or more in the flow's routed timing (run record
"Stepping E closure").

Resets
------

Each domain has its own reset, asynchronous and active low at the pin. It
passes two flip-flops in its own domain and is used synchronously. The
internal reset therefore follows the pin by two rising edges when it is
asserted and when it is released, and every register under it is reset at
the next edge. In this document a reset lasts until the internal reset is
released. The behaviour at the ports is given in Tomato-SRA interface,
section "Resets".

A core reset clears the intake FIFO pointers, the host return input, the
pipeline's valid bits, the output queues and the registers of ``sra_csr``.
``frm_ready``, ``hret_ready`` and every output valid are low from the third
rising edge of ``clk`` after ``rst_n`` falls. The internal reset is also
synchronized into ``ring_clk``, and from then the ring node answers every
register access ``BUSY`` without raising a request. After the release,
``sra_issue`` runs the init sweep, 256 steps in 256 slots (512 cycles). Each
step reads word ``w`` of every connection and context state macro, and of
the tag macros in the first 128 steps, and writes it back with its valid bits
cleared. The 512 context state words therefore lose their valid bits with the
rest. Range words and the other fields are kept. ``frm_ready`` and
``hret_ready`` rise and the ring node stops answering ``BUSY`` after the last
step has been written. A request that the ring node had raised before the core
reset is answered ``BUSY``, and the node lowers it before the sweep ends, so
the core never sees it after the sweep.

A ring reset clears the ring node and the ring side of the crossing. The core
keeps running. When the core first sees a request, it copies the command into
``clk`` registers and finishes the operation from that copy. The ring node's
command registers are not reset, so a request that is still in the
synchronizer when the ring reset arrives keeps the command it was raised with.
The result of an operation whose request has fallen is discarded. The ring
side raises a new request only while the acknowledge is low, and the core
lowers the acknowledge only after the request has fallen, so both sides
return to idle without a spurious request. Bytes on ``ring_in_data`` during
the ring reset are ignored, and ``ring_out_valid`` is low.

Every reset is tested alone in mid-traffic, with an access in the first
cycle after the reset ends.

Verification figures
--------------------

The sustained workload run offers frames and host returns at the full rate
and prints ``FIGURE mops``, the frames and host returns a microsecond at the
run's clock period. The paced run offers frames at the line rate with host
returns and table operations in the free slots and every output ready, and
prints ``FIGURE release_latency_cycles``, the longest time from acceptance to
release. The goals are at least 425 and at most 12, and the runs give
425.17 and 10 (run record "Clean-checkout sign-off of both outlines"). The
workload run also gives the activity for power and IR drop.

Two small models check the stream ordering rules and the two-slot pipeline
with its forward at the smallest size at which operations collide, before
the merge RTL is written.

RTL freeze
----------

The RTL is frozen as of commit 631d2c2. The testbench covers 98.5% of the
lines and 98.4% of the branches, and the mutation run detects 28 of 30
mutants, 19 of the 20 in control logic. Both checks pass. From then on an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason. The identity constant of ``sra_csr`` has since
moved into the stepping package, so that stepping B can be built from the
same checkout, and stepping A's netlist is unchanged by it. The test of a
core reset during a ring access found no fault, so no logic has changed.
