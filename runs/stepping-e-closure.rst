Stepping E closure
==================

Stepping E (identity 0x53524105) is stepping D's function with each
connection's data limit and highest-received total held in 62 bits, laid
out anew in both grades and both outlines as drop-ins for the released
850 MHz layouts of stepping A. Its four configurations, ``tomato_sra_e``,
``tomato_sra_narrow_e``, ``tomato_sra_1g_e`` and ``tomato_sra_narrow_1g_e``,
gave SIGNOFF PASS at commit 6c37959 with ``--record``, and the own checks
(``make check-stepping-e``) pass on the four layouts. The figures below are
from those runs unless a row names another.

Fault and change
----------------

A connection's limit is raised by host returns and connection adds, and in
steppings A to D it is summed in the 48 bits of the connection word. Past
2^48 - 1 it wraps, the merge stage's 49-bit headroom ``limit - total`` turns
negative, and every later frame of the connection leaves on the slow path
with ``PROTOCOL_ERROR`` and a ``CONNECTION_FLOW_CONTROL_ERROR`` event. The
connection add compared the two 48-bit fields and failed the same way.
Comparing the 48-bit difference alone would misread a limit set 2^47 or
more ahead of the total, which the block handled correctly.

Stepping E puts the high 14 bits of the limit and the total into bits 110:97
and 124:111 of the connection word. In M7 the low difference is formed as
before, and beside it three compares of the high parts (limit below, equal,
one above) that do not wait on the low borrow. M8 forms the true sign and
the "below 2^21" test from the borrow and those three registers. The limit
and total sums are 62 bits wide, and the connection add compares the whole
values at W9. The window update keeps the low 48 bits of the limit.

In the flow's routed timing the high bits of the connection word's sums are
now among the worst endpoints of the 1 GHz layouts, with margin left:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint, routed, SS
     - 850 MHz base
     - 850 MHz rev.
     - 1 GHz base
     - 1 GHz rev.
   * - worst of the block
     - +45.5 ps
     - +42.9 ps
     - +47.0 ps
     - +31.3 ps
   * - worst ``w9_connection`` bit 97 to 124
     - not among the ten worst (tenth +59.6 ps)
     - +45.0 ps
     - +48.3 ps
     - +46.6 ps

Testbench
---------

The model holds the connection at the width of the stepping under test,
chosen by identity. Seven directed cases in the errors run read their
outcomes from the ports and from the connection word read back over the
ring:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Checks
   * - ``frame_past_48_bit_limit``
     - limit 2^48 - 4096, total 2^48 - 8192; a frame of 1000 bytes, a return
       of 8000 (updates 108000 and 3904), then the next 1000 bytes released
       with no event; read back limit 2^48 + 3904, total 2^48 - 6192
   * - ``add_past_48_bit_limit``
     - limit 2^48 - 100, total 2^48 - 200, an add of 50 and 1000: the update
       (900) alone; read back 2^48 + 900 and 2^48 - 150
   * - ``limit_at_48_bit_top``
     - limit 2^48 - 1 with total 0, a frame to exactly the limit and one
       byte past it
   * - ``total_above_in_high_bits``
     - the total's high part above the limit's with its low bits below:
       refused at length 0, at 500, by inject, and at high parts 0x1FFF and
       0x2000
   * - ``raise_across_2_48``
     - a raise that carries the total past 2^48 to exactly the limit, and one
       byte more
   * - ``add_over_62_bit_limit``
     - an add over the 62-bit limit (event, context 0), to exactly the limit
       and one more byte, and a limit of 2^62 - 10 raised by 20 to 10
   * - ``high_parts_apart``
     - high parts one apart with and without a borrow, equal with and
       without one, and two apart with one, each at the exact headroom and
       one byte past it

On stepping D's merge stage, with stepping E's testbench and model, the
errors run fails (107 scoreboard errors), among them::

    BENCH FAIL 155465 ns: frame after the host return: frame 269 not released with delivered point 2000
    BENCH FAIL 155465 ns: frame after the host return: the 1 events sent are not the 0 expected
    case frame_past_48_bit_limit: 4 checks failed

Run alone on that merge stage, six of the seven cases fail. The seventh,
``limit_at_48_bit_top``, passes there, as stepping D handles that limit.
Twelve hand-written mutants of the new logic were run against the cases
one at a time. Eleven are caught. The compare "limit's high part one above
the total's" made 14 bits wide survives. Its wrap needs a limit high part
of 0 and a total high part of 0x3FFF, where "below" already refuses the
frame, so it is equivalent by that argument, and no proof was run. The
case ``limit_at_48_bit_top`` alone catches none of the mutants that the
others leave. The protocol model has no 48-bit wrap, since it counts the
limit and total in small exact ranges, and was not changed.

On stepping E every bench run passes at both grades (16 of 16 items, 425.17
and 500 M/s, latency 10 cycles). The seeded mutant draw of each recording
run caught 29 of 30 mutants and 19 of 20 of the control logic on each of the four; its two survivors are the known equivalents (the ring
crossing's discarded request and the overflow flag on a range write-back),
and no drawn mutant fell on the new logic.

Layouts
-------

Each grade keeps its floorplan, constraints and power grid. The four layouts
take stepping D's spare plan (``flow/spares_d.tcl``) and the ECO stage's
slew and capacitance repair, and their clock trees are aimed at the
released 850 MHz layout of the outline.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 850 MHz base
     - 850 MHz rev.
     - 1 GHz base
     - 1 GHz rev.
   * - Setup at SS, sign-off
     - +50.1 ps
     - +47.1 ps
     - +44.6 ps
     - +35.3 ps
   * - Setup at TT, FF
     - +181.8, +250.0 ps
     - +179.6, +246.5 ps
     - +140.2, +191.3 ps
     - +143.6, +192.4 ps
   * - Hold at FF
     - +12.9 ps
     - +13.6 ps
     - +15.7 ps
     - +15.2 ps
   * - Static drop, worst rail
     - 1.62%
     - 1.63%
     - 1.90%
     - 1.91%
   * - Utilization, sign-off
     - 50.63%
     - 53.43%
     - 50.66%
     - 53.41%
   * - Cell area
     - 5,149 um2
     - 5,179 um2
     - 5,162 um2
     - 5,172 um2
   * - Placed cells
     - 33,678
     - 34,228
     - 34,245
     - 34,448
   * - Power, workload
     - 51.7 mW
     - 51.7 mW
     - 60.4 mW
     - 60.5 mW
   * - Mean arrival of ``clk`` at SS, FF against the 850 MHz layout (own check)
     - +1.0, -1.7 ps
     - -1.6, -1.2 ps
     - +0.3, +2.1 ps
     - -5.4, -7.1 ps
   * - Mean arrival of ``ring_clk`` at SS, FF (own check)
     - -3.4, +1.9 ps
     - +2.4, +2.0 ps
     - -0.3, +3.3 ps
     - -2.0, -0.7 ps
   * - SLVT share (own check)
     - 0.4%
     - 0.4%
     - 4.3%
     - 5.7%
   * - Spares, largest distance to a grid group (own check)
     - 766 (2.27%), 17.3 um
     - 766 (2.24%), 16.2 um
     - 766 (2.24%), 17.6 um
     - 766 (2.22%), 16.6 um
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

.. image:: layout-1g-e.png

.. image:: spares-1g-e.png

Views and what was not run
--------------------------

The hand-off views of the four layouts were built and read back against the
flat blocks on the same layouts (``make views-readback-base-e`` and its
three siblings), functional at SS, TT and FF and shift at SS and FF. All
four passed with 0 faults, the largest difference 1.08 ps, on the 850 MHz
revision at SS:

.. code-block:: text

    readback: base-e func PASS, 0 faults; largest differences SS +0.83 ps over 1936 figures, TT +0.87 ps over 1936 figures, FF +0.58 ps over 1936 figures
    readback: narrow-e func PASS, 0 faults; largest differences SS +1.08 ps over 1936 figures, TT +0.75 ps over 1936 figures, FF +0.68 ps over 1936 figures
    readback: base-1g-e func PASS, 0 faults; largest differences SS -1.05 ps over 1936 figures, TT +0.78 ps over 1936 figures, FF +0.67 ps over 1936 figures
    readback: narrow-1g-e func PASS, 0 faults; largest differences SS -1.04 ps over 1936 figures, TT +0.55 ps over 1936 figures, FF +0.57 ps over 1936 figures

No proof covers the surviving hand-written mutant. Gate-level simulation
ran only as the sign-off command's own check. The protocol model was not
run on stepping E's copy, since its model file is stepping D's unchanged.
