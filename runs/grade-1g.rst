Closure of the 1 GHz grade
==========================

The 1 GHz grade is stepping B's RTL, unchanged, synthesized again at
1.000 ns and laid out in both outlines as drop-ins for the 850 MHz layouts
(Tomato-SRA design, section "Speed grade at 1 GHz"). This record gives the
paths by class at the first placement, each fix with its cause, the figures
before and after, and what failed or went unchecked. The recorded layouts
were built by the flow as of commit 729ae38, which the later commits leave
unchanged. The flow runs on 8 threads; a whole layout of one outline takes
about 100 seconds.

Synthesis
---------

``make synth GRADE=1g`` gave 25,355 cells (24,987 at 1.176 ns), 6,737 of them
registers, with its own estimate of the layout meeting 1.000 ns with 3 ps to
spare. It took LVT and SLVT cells where its estimate of a path needed them:
90.9% RVT, 5.2% LVT and 3.9% SLVT, against 93.7%, 3.4% and 2.8% at
1.176 ns. The 850 MHz netlist, synthesized again from the constraints now
arranged by grade, is byte-identical to release 1.1's.

First placement
---------------

The grade's netlist was first placed with the flow of the 850 MHz grade
unchanged, in which repairs keep to RVT and LVT. Worst setup path of each
class at SS on the placed design (``flow/path_classes.tcl``, slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Class
     - Slack
     - Worst path
   * - Release ready input
     - -73.6
     - ``rel_ready`` to ``u_release.u_release_queue.credits[4]``
   * - Merge loop and SRAM reads (paths that end in M8 or W9)
     - -66.2
     - ``u_state.u_context_b.u_macro/rd_out[1]`` to
       ``u_merge.m8_end_inside``
   * - Window update ready input
     - +22.9
     - ``wup_ready`` to ``u_release.u_update_queue.credits[3]``
   * - Frames and host returns
     - +76.4
     - ``hret_valid`` to ``u_intake.hret_ready``
   * - Slow path and events
     - +101.2
     - ``slow_ready`` to ``u_release.u_slow_queue.credits[4]``

The design missed by 73.6 ps with a total of -965.1 ps. At 850 MHz the
same flow had placed the base with -25.1 ps and closed at +54.7 ps after the
tree, so the classes were expected to close by repair after the tree, and
the first whole layout was run to see which would not.

First whole layout
------------------

With the same flow through routing, the base closed at -28.4 ps at SS on
extracted wires, with hold at +13.5 ps at FF. One endpoint failed: the
release queue's credit counter, from ``rel_ready``. The path runs through
the ready input's fan-out tree of five inverter stages (80 ps), then an
AND, a NOR and a ripple of four full adders (``FAx1``), already LVT, into
the counter's flip-flop, whose clock arrives 36 ps before the mean. The
merge loop and the SRAM reads closed at +16.8 and +17.8 ps, the window
update input at +60.3 ps. SLVT was 0.7% of the cells.

The clock tree, built as for 850 MHz, had its mean arrival 11.0 ps before
the 850 MHz base layout's at SS and 5.3 ps before it at FF, and the ring
clock's 23.1 and 6.7 ps before. That breaks the drop-in rule at SS
(at most 10 ps).

Fixes
-----

1. Repairs may take SLVT cells in the 1 GHz grade (``flow/setup.tcl``).
   Cause: the failing path was made of LVT cells that repair had no faster
   kind for; SLVT was barred at 850 MHz only to keep it far under its share.
   The 850 MHz grade keeps its rule. After the fix the same path is the
   worst of the base at +28.5 ps at sign-off, and SLVT is 7.1% (base) and
   5.9% (revision) of the cells, against a limit of 35%.
2. The tree aims at the 850 MHz layout's mean arrival (``flow/cts.tcl``).
   Cause: the tree builder balances the flip-flops but does not aim the
   insertion delay, and placement moved the mean by 11 ps. After the tree
   is built, the root buffer of ``clk`` takes the size and threshold (one of
   twelve) and the ``ring_clk`` tree's first buffers the threshold that
   bring the mean at SS and FF nearest to the 850 MHz layout's at the same
   stage. The base took ``BUFx8_ASAP7_75t_L`` for the root (was
   ``BUFx12f_ASAP7_75t_L``) and the revision ``BUFx6f_ASAP7_75t_R``.
3. The ECO stage trims the arrivals on the routed layout (``flow/eco.tcl``).
   Cause: after fix 2 the routed arrivals still moved from the tree stage's
   estimate by 4 to 8 ps more than the 850 MHz layouts' did, which left the
   revision's ``clk`` 7.6 ps early at SS and FF and its ring clock 9.5 ps
   late at SS. Threshold swaps keep each cell's footprint and pins, so the
   stage swaps the first k of the ten buffers nearest each clock's pin, for
   every k, and the first k of the ring tree's, to RVT or SLVT against the
   850 MHz layout's final arrivals, without touching a wire. Both outlines
   took RVT for the first ``clk`` buffer, the tree builder's
   ``clkbuf_0_clk`` at the pin; the base's ring tree took RVT on its first
   buffer, and the revision's SLVT on its first four.

Before and after
----------------

Sign-off figures of the recorded runs (``signoff run ... --record``) of both
configurations, against the first whole layout of the base. Clock arrivals
are the own clock-tree check's, against the 850 MHz layout of the same
outline measured the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base, first layout
     - Base, recorded
     - Revision, recorded
   * - Setup at SS, 1.000 ns (ps)
     - -28.4 (flow)
     - +28.5
     - +15.1
   * - Worst setup path
     - ``rel_ready`` to the release credits
     - the same
     - the same
   * - Hold at FF, functional and shift (ps)
     - +13.5 (flow)
     - +13.2, +13.2
     - +15.8, +15.8
   * - Shift setup at SS (ps)
     - not run
     - +730.1
     - +725.6
   * - ``clk`` mean arrival against the 850 MHz layout, SS / FF (ps)
     - -11.0 / -5.3 (flow)
     - 0.0 / -2.5
     - -2.9 / -6.1
   * - ``ring_clk`` mean arrival against the 850 MHz layout, SS / FF (ps)
     - -23.1 / -6.7 (flow)
     - +2.4 / +3.5
     - -3.0 / +2.9
   * - SLVT share of cells
     - 0.7%
     - 7.1%
     - 5.9%
   * - Cell area (um2), utilization (sign-off)
     - 5,115 (flow)
     - 5,114.8, 50.53%
     - 5,122.1, 53.26%
   * - Static drop, VDD / VSS
     - not run
     - 1.04% / 1.90%
     - 1.05% / 1.91%
   * - ``mops``, release latency (cycles)
     - not run
     - 500, 10
     - 500, 10
   * - Power on the workload at TT (mW)
     - not run
     - 60.4
     - 60.4

The own clock-tree check (``make check-clock-tree GRADE=1g``) measured both
grades' layouts the same way, without on-chip variation, in ps. On the
850 MHz layouts it gave a latest arrival of 287.1 ps and a skew of 28.9 ps
at SS in the base outline, and 277.7 and 26.9 ps in the revision.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Outline, corner
     - ``clk`` mean, 850 MHz
     - ``clk`` mean, 1 GHz
     - Latest, 1 GHz
     - Skew, 1 GHz
     - ``ring_clk`` mean, 850 MHz
     - ``ring_clk`` mean, 1 GHz
   * - Base SS
     - 262.9
     - 262.9
     - 283.0
     - 26.0
     - 142.3
     - 144.7
   * - Base TT
     - 196.1
     - 194.5
     - 209.2
     - 18.6
     - 104.5
     - 107.5
   * - Base FF
     - 158.9
     - 156.4
     - 168.2
     - 17.0
     - 83.6
     - 87.1
   * - Revision SS
     - 260.8
     - 257.9
     - 278.4
     - 33.5
     - 130.8
     - 127.8
   * - Revision TT
     - 194.0
     - 188.4
     - 203.2
     - 26.3
     - 98.7
     - 99.2
   * - Revision FF
     - 157.0
     - 150.9
     - 164.1
     - 21.9
     - 81.0
     - 83.9

The worst setup path of every other class at SS on the final base layout
(flow figures on extracted wires): SRAM reads into M8 +52.6 ps, window
update input +81.3 ps, slow path and events +79.0 ps, frames and host
returns +117.4 ps; on the revision +28.9, +98.6, +63.4 and +105.3 ps. The
tightest hold in both modes at FF is a scan link or a stage register
inside the merge pipeline (+13.2 ps base, +15.8 ps revision); the scan
ports keep 28.0 and 26.8 ps of hold at FF (``make port-margins``).

The own checks passed on both layouts of the grade: the floorplan check
(50.1% and 52.8% utilization against 50.0% and 52.7% within a point, the
revision's 613 pins against the grade's base, and the drop-in comparison
with the 850 MHz layout of each outline: the same die, 2,255 rows and 613 of
613 pins), the scan flush of all 17 chains, the four-state reset on the
netlist and each layout, SLVT share, the clock tree, and the spare check
(700 spares, 2.07% and 2.06% of the placed cells, farthest row point 17.2
and 16.6 um from a group). The drop-in comparison rejected
``tests/cases/floorplan_dropin_moved_pin.tcl`` (one pin moved by a track),
and the clock-tree check ``tests/cases/clock_mean.def`` (a slower clock
buffer). The views of both layouts were built and read back::

    readback: base-1g func PASS, 0 faults; largest differences SS +1.00 ps over 1936 figures, FF +0.65 ps over 1936 figures
    readback: base-1g shift PASS, 0 faults; largest differences SS -0.94 ps over 104 figures, FF +0.65 ps over 104 figures
    readback: narrow-1g func PASS, 0 faults; largest differences SS +1.19 ps over 1936 figures, FF +0.53 ps over 1936 figures
    readback: narrow-1g shift PASS, 0 faults; largest differences SS +1.19 ps over 104 figures, FF +0.53 ps over 104 figures

Static drop
-----------

The drop rose from 1.62% to 1.90% (base) and 1.91% (revision) on VSS, worst
at the west intake FIFO, as the plan expected from the scaled macro powers;
it stays within 2%. To find where it arises, the sign-off command's drop
analysis of the revision was run again with one layer's resistance at a
hundredth of a milliohm a square at a time: M9 alone left 0.64%, M8 alone
1.10%, M7 0.91%, M6 1.23%, M5 1.35%, M4 1.72%, and the V4 or V5 cuts 1.85%
and 1.88%. Most of the drop lies in M8 and M9, which carry the top's grid
and the block's supply pins and must stay as they are for a drop-in, and in
M7, which carries signals over the macros. The grid was therefore not
changed, and the drop has 0.09 points in hand.

Pictures of the routed layouts of the grade are ``runs/layout-1g.png`` and
``runs/layout-narrow-1g.png``, and of their spare groups with the 25 um bound
around each ``runs/spares-1g.png`` and ``runs/spares-narrow-1g.png``
(``make picture spare-picture GRADE=1g``, and ``OUTLINE=narrow``).

What failed or went unchecked
-----------------------------

- The first whole layout's figures are the flow's own, on extracted wires;
  it was not run through sign-off.
- The views' Liberty fix-up stopped on the first 1 GHz model: it compared
  the early and late clock-to-output tables element by element, and the
  1 GHz model writes the two arcs of some pins on different load indices.
  It now compares them at each table's own points by interpolation, and its
  self-test refuses a model with the two arcs swapped on both kinds of
  table.
- CI's floorplan step failed once in a clean clone, because the placed
  floorplan cases picked up the drop-in case, which needs a reference
  layout. That case now runs only in ``make signoff``.
- The DRC deck ran on 80 of the base's 400 windows and 77 of the revision's
  384. One more draw on each outline (``--only drc --seed 2``) found no
  judged marker. The SRAM macros have typical views only, so every figure that
  involves them is an estimate.
