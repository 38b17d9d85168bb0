Tomato-SRA integration notes
============================

Tomato-SRA is delivered as a hardened flat block, ``tomato_sra``, in two
outlines and two speed grades, 850 MHz and 1 GHz. The two outlines of a grade
are built from one netlist, and each layout of the 1 GHz grade is a drop-in
replacement for the 850 MHz layout of the same outline (section "Speed
grades"). The DPU holds four copies, one for each 200 Gb/s transport pipe. The behaviour at the ports is specified in
Tomato-SRA interface and the implementation in Tomato-SRA design.

Views
-----

Every view is delivered for the base outline and for the revision of each
grade, each written from the final layout of its outline. ``make views``
brings every layout that make builds up to date and writes the views of
stepping E, the stepping that ships, into ``build/views/base-e/`` and
``build/views/narrow-e/`` (850 MHz) and ``build/views/base-1g-e/`` and
``build/views/narrow-1g-e/`` (1 GHz), beside those of the earlier layouts
(``base``, ``narrow``, ``base-1g``, ``narrow-1g``, ``base-1g-d``,
``narrow-1g-d``). A view is written again only when the content of one of
its inputs changes. The
1 GHz grade's constraints and timing models hold its own period and budgets.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``tomato_sra.gds``
     - the merged layout that sign-off reads. The memory macros are empty
       cells of their own names, since the platform has no layout for them.
   * - ``tomato_sra.lef``
     - the abstract: class ``BLOCK``, the die as its size, symmetry X and Y,
       every signal pin with the layer and rectangle of the final layout,
       and the VDD and VSS pins on the M9 straps. Obstructions cover the
       whole block on M1 to M8, and on M9 everywhere but the supply pins.
   * - ``tomato_sra_SS.lib``, ``tomato_sra_TT.lib``, ``tomato_sra_FF.lib``
     - timing models of the functional mode, one for each corner
   * - ``tomato_sra_shift_SS.lib``, ``tomato_sra_shift_FF.lib``
     - timing models of the shift mode (``scan_en`` at 1, ``clk`` at
       10 ns), for the top's timing of scan shift through the block. As in
       the shift mode's constraints, the functional inputs have no checks.
   * - ``tomato_sra.v``, ``tomato_sra.pg.v``
     - the routed netlist without and with supply connections. Tap, filler
       and decap cells are left out of both.
   * - ``tomato_sra_SS.spef``, ``tomato_sra_TT.spef``,
       ``tomato_sra_FF.spef``
     - parasitics of the routed block, extracted as sign-off extracts them.
       The platform has one rule set, so the three files are the same.
   * - ``tomato_sra_func.sdc``, ``tomato_sra_shift.sdc``
     - the constraints of each mode, stand-alone, with the reason for each
       exception as a comment

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The signal pins lie on M4 (west and east) and M5 (north and south), inside
the obstruction of their layer as on the platform's memories. Each pin is
0.084 um long and lies inside the outline with one end on the block's edge.

The timing models include the block's clock tree and give its insertion
delay as clock tree paths, so the top must time them with its clocks
propagated. Their clock pins take no driving cell, because the top drives
them from its own tree. The block's derates (5% on cells and wires, 10% on
the memories) are already in the models, so a top that derates every cell
must set a derate of 1.0 on the block's instances. Each library holds one
cell, ``tomato_sra``, so the functional and shift models of a corner belong
in different modes of the top. ``make views-readback`` times the models of
both modes and the abstract under a wrapper against the block's own netlist
and parasitics at SS and FF, port by port, and fails on a difference over
5 ps. The results are given in the run record "Read-back of the hand-off
views".

The stand-alone constraints count each port budget from a register of the
block whose clock arrival lies within 0.2 ps of the mean arrival at every
corner (``-reference_pin``). They must be read with the block's netlist and
its clock tree propagated. Times are in ps and capacitances in fF.

The memory macros have typical views only, which serve at SS and FF with a
10% derate. Every figure that rests on them is an estimate: the setup and
hold of the paths into and out of the memories, and the macros' power. No
port's worst path passes through a memory, so the port timing in the models
does not rest on these views.

Outlines and pins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Outline
     - Die (um)
     - Core (um)
     - Utilization
   * - Base
     - 242.784 x 151.74
     - 238.464 x 147.42
     - 50.22%
   * - Revision
     - 230.634 x 151.74
     - 226.314 x 147.42
     - 52.89%

The block boundary of each outline is given by its LEF abstract. The revision
moves the east edge in by 12.15 um, 5% of the base width rounded to the
placement site. West, north and south pins keep their coordinates, and east
pins keep their order and spacing on the moved edge. The pin map gives the
side, layer and coordinates of every port in both outlines.

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Side
     - Ports
     - Pins
   * - West
     - ``frm_valid``, ``frm_ready``, ``frm_desc``, ``hret_valid``,
       ``hret_ready``, ``hret_data``
     - 196
   * - East
     - ``rel_valid``, ``rel_ready``, ``rel_desc``, ``wup_valid``,
       ``wup_ready``, ``wup_data``
     - 196
   * - North
     - ``slow_valid``, ``slow_ready``, ``slow_desc``, ``evt_valid``,
       ``evt_ready``, ``evt_data``
     - 164
   * - South
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 57

North and south pins lie within the west 207.58 um of the block in both
outlines, so none lies in the east tenth of either width. Signals use M1 to
M7. M8 and M9 over the block carry only the top grid, and no top-level signal
may be routed over it.

Port budgets and loads
----------------------

A budget is the time that the top may use outside the block, counted from the
mean clock arrival at the block's registers. It applies to both directions of
its interface, the ready signal included. The top must drive each input with
a cell no weaker than ``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R`` for the
clocks) and load each output with no more than the load given.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 16 24 16

   * - Interface
     - Side
     - Budget, 850 MHz
     - Budget, 1 GHz
     - Neighbour
     - Load (fF)
   * - ``frm_``
     - west
     - 530 ps
     - 451 ps
     - decryption pipe, abutting
     - 5
   * - ``hret_``
     - west
     - 590 ps
     - 502 ps
     - host interface
     - 5
   * - ``rel_``
     - east
     - 640 ps
     - 561 ps
     - DMA placement, across the spine
     - 10
   * - ``wup_``
     - east
     - 590 ps
     - 502 ps
     - transmit side
     - 5
   * - ``slow_``, ``evt_``
     - north
     - 470 ps
     - 400 ps
     - slow path, events
     - 5
   * - ``ring_in_``, ``ring_out_``
     - south
     - 4 ns of ``ring_clk``
     - 4 ns of ``ring_clk``
     - register ring
     - 5
   * - ``scan_in``, ``scan_out``
     - south
     - 4 ns (shift mode)
     - 4 ns (shift mode)
     - test
     - 5

``rst_n`` and ``ring_rst_n`` are asynchronous. ``scan_en`` must be 0 in the
functional mode.

Margins at the ports
~~~~~~~~~~~~~~~~~~~~

The slack left inside the block at each interface, with the budgets of its
grade counted from the mean clock arrival, is given below for the base
outline and the revision of each grade (``make port-margins``, on the
layouts of release 1.2, run record "Release 1.2 sign-off"). Setup is at SS
and hold at FF, in ps, the worst over the interface's inputs and over its
outputs.

850 MHz grade:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Interface
     - Setup in
     - Setup out
     - Hold in
     - Hold out
     - Setup in (rev.)
     - Hold in (rev.)
   * - ``frm_``
     - 256.4
     - 296.3
     - 32.5
     - 126.7
     - 239.6
     - 28.8
   * - ``hret_``
     - 152.5
     - 317.7
     - 28.6
     - 88.1
     - 119.5
     - 23.6
   * - ``rel_``
     - 84.4
     - 142.6
     - 56.7
     - 62.8
     - 47.8
     - 53.0
   * - ``wup_``
     - 122.0
     - 258.7
     - 30.7
     - 61.3
     - 113.9
     - 38.7
   * - ``slow_``
     - 166.0
     - 439.2
     - 38.2
     - 47.2
     - 157.3
     - 34.5
   * - ``evt_``
     - 250.9
     - 467.5
     - 34.7
     - 51.8
     - 288.2
     - 37.4
   * - ``ring_``
     - 5374.2
     - 5630.3
     - 59.1
     - 103.7
     - 5322.5
     - 56.2
   * - ``scan_``
     - 462.9
     - 312.5
     - 28.6
     - 105.9
     - 425.6
     - 23.1

1 GHz grade:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Interface
     - Setup in
     - Setup out
     - Hold in
     - Hold out
     - Setup in (rev.)
     - Hold in (rev.)
   * - ``frm_``
     - 186.2
     - 282.1
     - 31.9
     - 97.7
     - 167.0
     - 27.5
   * - ``hret_``
     - 119.7
     - 271.4
     - 34.6
     - 79.3
     - 110.4
     - 27.4
   * - ``rel_``
     - 28.5
     - 153.7
     - 51.2
     - 64.3
     - 15.1
     - 55.9
   * - ``wup_``
     - 77.4
     - 206.7
     - 39.0
     - 59.5
     - 98.4
     - 36.2
   * - ``slow_``
     - 83.7
     - 315.3
     - 32.8
     - 45.8
     - 71.7
     - 40.1
   * - ``evt_``
     - 188.6
     - 383.2
     - 32.9
     - 58.6
     - 179.0
     - 35.0
   * - ``ring_``
     - 5204.1
     - 5589.2
     - 44.3
     - 96.8
     - 5350.1
     - 48.6
   * - ``scan_``
     - 246.6
     - 196.2
     - 28.0
     - 112.9
     - 171.7
     - 26.8

In the 850 MHz grade the revision's outputs keep at least 198.3 ps of setup
and 49.2 ps of hold, and in the 1 GHz grade 152.1 ps and 49.8 ps. The 1 GHz
grade's tightest interface is the release input ``rel_ready``, with 28.5 ps
of setup in the base outline and 15.1 ps in the revision. A top that reads
the block flat sees hold a few ps worse than these figures. The smallest
hold margin at a port, 23.1 ps at the scan inputs of the 850 MHz revision,
is about four times that.

Scan
----

Every functional flip-flop is a scan flip-flop. The 100 spare flip-flops
are not on the chains. The chains shift at 100 MHz in the
shift mode (``scan_en`` at 1), with 4 ns budgets on ``scan_in`` and
``scan_out``. Outside the shift mode the top must hold ``scan_en`` at 0 and
may leave the scan inputs at any value, which the block times like its other
core inputs (400 ps).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Flip-flops
     - Ports
   * - 0 to 15
     - ``clk``
     - 415 or 416 each
     - ``scan_in[0:15]``, ``scan_out[0:15]``
   * - 16
     - ``ring_clk``
     - 88
     - ``scan_in[16]``, ``scan_out[16]``

The layouts of steppings D and E carry 56 scan spare flip-flops with their
data inputs tied low, 54 on the core chains and two on the ring chain, so
their core chains hold 419 or 420 flip-flops and their ring chain 90. Their
51 plain spare flip-flops are not on the chains.

Both outlines have the same chains in the same order. ASAP7's scan
flip-flop has only an inverted output, so a chain may invert what it shifts.
The inversion of each chain is given by the scan flush check's trace
(``make check-scan``), and the flush passes on both outlines.

Clocks
------

``clk`` runs at 850 MHz (1.176 ns) in the functional mode of the 850 MHz
grade and at 1 GHz (1.000 ns) in the 1 GHz grade, and at 100 MHz in the
shift mode of both. ``ring_clk`` runs at 100 MHz and is asynchronous to
``clk``. The block's insertion delay is at most 350 ps and its skew at most
80 ps. The top must balance the block's insertion delay against the
decryption pipe and DMA placement, because the port budgets count from the
block's mean clock arrival.

The arrivals at the flip-flops from the block's clock pin, without on-chip
variation, are given below (own clock tree check, ``make check-clock-tree``
and ``make check-clock-tree GRADE=1g``, on the layouts of release 1.2). The
memories' clock pins lead the flip-flops' mean by the range given, so that
data launched next to a memory meets its 50 ps hold time.

850 MHz grade:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure (ps)
     - Base SS
     - Base TT
     - Base FF
     - Rev. SS
     - Rev. TT
     - Rev. FF
   * - ``clk`` mean arrival
     - 262.9
     - 196.1
     - 158.9
     - 260.8
     - 194.0
     - 157.0
   * - ``clk`` latest arrival
     - 287.1
     - 212.4
     - 170.7
     - 277.7
     - 205.7
     - 166.9
   * - ``clk`` skew
     - 28.9
     - 21.1
     - 16.7
     - 26.9
     - 18.4
     - 14.6
   * - memory clock lead
     - 62 to 80
     - 51 to 66
     - 43 to 58
     - 67 to 82
     - 48 to 60
     - 37 to 53
   * - ``ring_clk`` mean arrival
     - 142.3
     - 104.5
     - 83.6
     - 130.8
     - 98.7
     - 81.0
   * - ``ring_clk`` latest arrival
     - 147.2
     - 108.1
     - 86.4
     - 135.2
     - 101.6
     - 83.4

1 GHz grade:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure (ps)
     - Base SS
     - Base TT
     - Base FF
     - Rev. SS
     - Rev. TT
     - Rev. FF
   * - ``clk`` mean arrival
     - 262.9
     - 194.5
     - 156.4
     - 257.9
     - 188.4
     - 150.9
   * - ``clk`` latest arrival
     - 283.0
     - 209.2
     - 168.2
     - 278.4
     - 203.2
     - 164.1
   * - ``clk`` skew
     - 26.0
     - 18.6
     - 17.0
     - 33.5
     - 26.3
     - 21.9
   * - memory clock lead
     - 58 to 73
     - 42 to 55
     - 33 to 49
     - 47 to 62
     - 35 to 48
     - 28 to 45
   * - ``ring_clk`` mean arrival
     - 144.7
     - 107.5
     - 87.1
     - 127.8
     - 99.2
     - 83.9
   * - ``ring_clk`` latest arrival
     - 149.7
     - 111.4
     - 90.4
     - 133.2
     - 102.7
     - 86.5

The 1 GHz grade's mean arrival of each clock lies within 10 ps of the
850 MHz layout of the same outline at every corner, so a top balanced for
the 850 MHz layout holds for the 1 GHz layout. The largest differences are
-6.1 ps for ``clk`` (revision, FF) and +3.5 ps for ``ring_clk``.

Power
-----

The block has its VDD and VSS pins on M9, on the top grid's straps. Static
drop inside the block, from its M9 pins to every cell and macro, is within 2%
of the supply on each rail. The drop of the top grid and the package adds to
it, so the top must fit its own share into the rest of the chip's budget.

The block's drop is computed with the supply fed at assumed bump sites of
the top grid, on a 50 um pitch for each rail. The sites lie in three rows at
y = 26, 76 and 126 um from the block's lower left corner. Along each row VDD
and VSS alternate 25 um apart, VDD from x = 9 um and VSS from x = 34 um, so
the base outline holds 15 sites of each rail. Each site feeds the nearest M9
strap of its rail, at the feed points below. The revision keeps the same
sites, except the VSS column at x = 234 um, which lies beyond its east edge.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Rail
     - Site x (um)
     - Feed point x on M9 (um), in each row
   * - VDD
     - 9, 59, 109, 159, 209
     - 7.36, 59.20, 111.04, 162.88, 206.08
   * - VSS
     - 34, 84, 134, 184, 234
     - 30.08, 81.92, 133.76, 185.60, 237.44 (base outline only)

On these sites the base outline drops 6.25 mV (0.89%) on VDD and 11.3 mV
(1.62%) on VSS, and the revision 6.27 mV (0.90%) and 11.4 mV (1.63%), both
worst in the west strip beside the intake FIFOs (run record "Clean-checkout
sign-off of both outlines"). The block draws 51.4 mW on the sustained
workload at TT in the base outline and 51.5 mW in the revision, of which
47.2 mW are the macros. If the chip's bump sites differ, the block's drop must be
computed again on them. The macros are counted at 3 mW for each 256x256
macro, 2 mW for each 256x128 macro and 1 mW for each 128x64 macro, 18 mW in
total. The cells' power comes from the sustained workload run.

The 1 GHz grade has the same grid and is computed on the same sites, with
the macros counted at 1000/850 of those figures (3.53, 2.36 and 1.18 mW,
21.2 mW in total), since their power is dynamic. Its base outline drops
7.31 mV (1.04%) on VDD and 13.3 mV (1.90%) on VSS, and its revision 7.37 mV
(1.05%) and 13.4 mV (1.91%), worst at the west intake FIFO, and the block
draws 60.4 mW on the sustained workload at 1 GHz and TT in each outline
(run record "Closure of the 1 GHz grade"). Little is left below 2%, so the
top must count the 1 GHz block's drop at these figures.

Speed grades
------------

The 1 GHz grade is a drop-in replacement for the 850 MHz layout of the same
outline. Each of its layouts has the die, the core rows and every pin
(layer, shape and place) of the 850 MHz layout, the same supply pins and
bump sites, and a mean clock arrival at the registers within 10 ps of it at
SS, TT and FF for both clocks (section "Clocks"). To use either grade the
top must:

1. Place the abstract of the grade and outline in the same place; the
   floorplan, the pins' routes and the top grid do not change.
2. Run ``clk`` at the grade's period: 1.176 ns for the 850 MHz grade,
   1.000 ns for the 1 GHz grade. The shift mode and ``ring_clk`` stay at
   10 ns.
3. Close the block's neighbours on the grade's port budgets (section "Port
   budgets and loads"). The release interface's budget of the 1 GHz grade,
   561 ps, holds the 110 ps of spine of the 850 MHz grade.
4. Keep the clock balancing: it holds for both grades, since the mean
   arrival is the same within 10 ps.
5. Read the grade's own timing models and constraints (``build/views/*-1g``
   for the 1 GHz grade), and count the grade's static drop (section
   "Power").

The 1 GHz grade is built from stepping B's RTL, so its ``ID`` register
reads 0x53524102. It has its own spare cells, in the same mix and spread as
stepping A's, for metal-only changes of its own. Stepping C is one of them
(section "Steppings").

Register ring
-------------

The block holds one ring node on ``ring_clk``. The ring master addresses it
by the ``hops`` byte of a request, which must equal the number of nodes ahead
of it on the chain, so each of the four copies is reached with the hops count
of its own place in the chain. Packets for other nodes are forwarded two
``ring_clk`` cycles later, because the ``hops`` byte waits for the ``command``
byte behind it, and requests leave with ``hops`` reduced by one. The packet
format and the register map are given in Tomato-SRA interface, sections
"Register ring" and "Registers".

Reset sequencing
----------------

Both resets are asynchronous and active low, and each is synchronized inside
the block by two flip-flops of its own clock. The chip must:

1. Assert ``rst_n`` and ``ring_rst_n`` with both clocks running for at least
   four cycles of each.
2. Release them in either order.
3. Wait for the init sweep. ``frm_ready`` and ``hret_ready`` stay low until
   the edge given in Tomato-SRA interface, section "Resets", and ring
   accesses are answered ``BUSY`` until the sweep has finished. Software can
   read ``ID`` until the response is ``OK``.
4. Install connections and streams over the ring, in the order given in
   Tomato-SRA interface, section "Tables".

A core reset alone loses the frames and host returns held inside the block.
Their payload handles are not returned, so DMA placement must reclaim the
handles that were outstanding at the reset, and software reinstalls every
stream. A ring reset alone leaves the core running. Software repeats every
ring access that had no response.

Steppings
---------

Release 1.1 delivers two steppings of each outline. Stepping A has the logic
of release 1.0 and 50 groups of spare cells, and its ``ID`` register reads
0x53524101. Stepping B reads 0x53524102 and is otherwise the same. It is made
from stepping A's final layout by a change in metal alone, so the two share
every base layer, and stepping B needs new masks only for V1, M2, V2, M3, V3
and M4 in the base outline, and for V1 to M5 in the revision. The spare
cells and the change are described in Tomato-SRA design, section "Steppings
and metal-only changes".

The views are written from stepping A. Stepping B has the same cells, pins,
ports and clock nets, and its change lies between two registers inside the
block, so the abstract, the timing models and the constraints serve both
steppings. Stepping B's GDS is ``build/flow-b/6_final.gds`` (revision:
``build/flow-narrow-b/6_final.gds``), built by ``make stepping-b`` at commit
fdcec89 (tag ``v1.5``).

Stepping C changes the window updates of a host return on a stream whose
final size is known (Tomato-SRA interface, section "Host return
processing"). It is made in metal alone on the four layouts that ship:
stepping B's layout of each outline at 850 MHz and the 1 GHz grade's layout
of each outline. Pins, ports, outline and port budgets are those of the
layout that it changes, and so are the throughput and the latency.
``make stepping-c`` at commit fdcec89 (tag ``v1.5``) builds its layouts into
``build/flow-c``, ``build/flow-narrow-c``, ``build/flow-1g-c`` and
``build/flow-narrow-1g-c``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Stepping
     - ``ID``
     - Grades
     - Return on a stream whose final size is known
   * - A
     - 0x53524101
     - 850 MHz
     - MAX_STREAM_DATA, then MAX_DATA
   * - B
     - 0x53524102
     - 850 MHz and 1 GHz
     - MAX_STREAM_DATA, then MAX_DATA
   * - C
     - 0x53524103
     - 850 MHz and 1 GHz
     - MAX_DATA only
   * - D
     - 0x53524104
     - 1 GHz
     - MAX_DATA only
   * - E
     - 0x53524105
     - 850 MHz and 1 GHz
     - MAX_DATA only

Stepping D takes stepping C's function into new base layers of the 1 GHz
grade, in both outlines, and replaces stepping C there. Its ports behave as
stepping C's do, and each of its layouts is a drop-in for the released
850 MHz layout of the same outline, as the 1 GHz grade's first layouts are:
the same die, rows, 613 pins, supply pins, M8 and M9 grid and macro straps,
and the mean clock arrival of ``clk`` and ``ring_clk`` at SS and FF within
10 ps. A top that takes stepping D changes nothing but the views, which
``make stepping-d views`` writes into ``build/views/base-1g-d/`` and
``build/views/narrow-1g-d/``, and the identity that its software expects.
The port budgets and the power figures are those of the 1 GHz grade.
``make stepping-d`` builds its layouts into ``build/flow-1g-d`` and
``build/flow-narrow-1g-d``.

Stepping E holds a connection's limit and total in 62 bits (Tomato-SRA
interface, section "Tables"), and is otherwise stepping D. In steppings A
to D a connection whose limit is raised past 2^48 - 1 bytes, about three
hours of one connection at 200 Gb/s, fails every later frame with
``CONNECTION_FLOW_CONTROL_ERROR``. Stepping E is laid out anew in both
grades and both outlines, each layout a drop-in for the released 850 MHz
layout of its outline as stepping D's are, and replaces stepping C at
850 MHz and stepping D at 1 GHz. A top that takes it changes the views,
which ``make stepping-e views`` writes into ``build/views/base-e/``,
``narrow-e/``, ``base-1g-e/`` and ``narrow-1g-e/``, and its software. The
software writes bits 124:97 of a connection word as the high parts of the
limit and total, 0 below 2^48, and reads them back there. The transmit side
extends the 48-bit ``limit`` of a MAX_DATA update from the limit that it
sent before, in every stepping. ``make stepping-e`` builds the layouts into
``build/flow-e``, ``build/flow-narrow-e``, ``build/flow-1g-e`` and
``build/flow-narrow-1g-e``.

RFC 9000, section 13.3, asks an endpoint to stop sending MAX_STREAM_DATA once
the receiving part of a stream is in the "Size Known" state. Steppings A and
B still send it for every host return that updates the stream's context, so
the transmit side may drop a MAX_STREAM_DATA from them for a stream in that
state. Software tells the behaviours apart by ``ID``. The MAX_DATA of the
return is sent by every stepping and must be kept.

Sign-off status
---------------

Both steppings of both outlines of the 850 MHz grade and both outlines of
the 1 GHz grade are signed off. Release 1.2 (commit 476610a) gave SIGNOFF
PASS on all six configurations with the release bars, from a clean
checkout, and the project's own checks and the views' read-back passed on
every layout (run record "Release 1.2 sign-off"). Its 850 MHz layouts are
byte-identical to those of release 1.1 (commit edd1062). Every figure in
these notes that is not marked otherwise comes from these layouts. Release 1.0 (commit 3680d07) has no spare cells.

Stepping E's four layouts, the ones that ship, are judged by
``tomato_sra_e``, ``tomato_sra_narrow_e``, ``tomato_sra_1g_e`` and
``tomato_sra_narrow_1g_e``, each against the released 850 MHz layout of its
outline or, for a revision, against stepping E's base layout of its grade.
All four gave SIGNOFF PASS in the recording runs (run record "Stepping E
closure"), and release 1.6 signs them off with the release bars from a
clean checkout (run record "Release 1.6 sign-off").

Stepping D's two layouts are judged by ``tomato_sra_1g_d`` and
``tomato_sra_narrow_1g_d``. Release 1.5 (commit fdcec89) gave SIGNOFF PASS
on both with the release bars, from a clean checkout that also rebuilt the
ten earlier layouts byte for byte (run record "Release 1.5 sign-off").

Stepping C's four layouts are judged by configurations of their own,
``tomato_sra_c`` and ``tomato_sra_narrow_c`` against stepping B's layouts
and ``tomato_sra_1g_c`` and ``tomato_sra_narrow_1g_c`` against the 1 GHz
grade's. Release 1.4 (commit b651a4c) gave SIGNOFF PASS on stepping C's two
850 MHz configurations with the release bars, in the same clean-checkout
run that signed off the six configurations above again on byte-identical
layouts (run record "Release 1.4 sign-off"). Stepping C at 1 GHz is not
signed off: setup at SS misses by 154.6 ps on the base outline and 120.8 ps
on the revision, on the paths of the metal-only patch, and is met at TT and
FF. Its layouts are proven equal to stepping C's 1 GHz netlist and pass
every other check of the command.
