Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
edd1062 (tag ``v1.1``), with an empty build folder. It built stepping A of
both outlines with the spare cells, stepping B's netlist and its metal-only
change of both outlines, and ran the whole sign-off of all four
configurations with the release bars, which allow no open item. Every
run's figures were held to ``runs/signoff.csv`` of the runs with
``--record``, and the ``record`` check passed on all four. The make target
took 93 minutes on 8 threads and ended with ``signoff: both steppings of
both outlines signed off, own checks pass``::

    SIGNOFF PASS tomato_sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four final DEFs are byte-identical to those of the recorded runs
(checksums 7d4327b8, d74c4873, e25b8465 and 62582b0b).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Base, A
     - Revision, A
     - Base, B
     - Revision, B
   * - Setup at SS (ps)
     - +54.7
     - +47.8
     - +54.7
     - +47.8
   * - Hold at FF, both modes (ps)
     - +13.9
     - +12.5
     - +13.9
     - +12.5
   * - Shift setup at SS (ps)
     - +923.8
     - +926.3
     - +923.8
     - +926.3
   * - Utilization (sign-off)
     - 50.55%
     - 53.19%
     - 50.55%
     - 53.19%
   * - Static drop
     - 1.62%
     - 1.63%
     - 1.62%
     - 1.63%
   * - Clock arrival at SS, skew (ps)
     - 262, 27.3
     - 262, 26.5
     - 262, 27.3
     - 262, 26.5
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cells added, removed, moved; nets rerouted
     - n/a
     - n/a
     - 0, 0, 0; 12
     - 0, 0, 0; 12
   * - Mutants caught; lines, branches covered
     - 29 of 30; 99.4%, 99.0%
     - same RTL
     - 29 of 30; 99.4%, 99.0%
     - same RTL

Against release 1.0, stepping A's setup slack at SS fell by 1.1 ps on the
base and by 11.4 ps on the revision, and its hold slack at FF by 0.1 and
0.7 ps. The cell area grew by 115 um2, of which 85 um2 are the spares, and
the tree has 100 more sinks. The revision's worst setup path now runs from
the ``rel_ready`` input into the release queue's stored-entry register.

Own checks
----------

The own checks passed on every layout and failed on each bad input (18
self-tests). On stepping A, the floorplan check gave 50.1% and 52.7%
utilization against targets of 50.0% and 52.7% within a point, with the
spares counted, and the revision kept 613 of 613 pins. The spare check gave::

    spares: count PASS, 700 spares in 50 of 50 complete groups ..., 2.08% of 33668 placed cells, at least 2.0%
    spares: spread PASS, 16.9 um from (31.1, 30.9) to group 11, at most 25 um, 50 groups over 81563 row points; inside the placement blockages 93.9 um from (118.4, 2.3) to group 28
    spares: count PASS, 700 spares in 50 of 50 complete groups ..., 2.11% of 33248 placed cells, at least 2.0%
    spares: spread PASS, 16.1 um from (228.5, 126.8) to group 35, at most 25 um, 50 groups over 75011 row points; inside the placement blockages 94.5 um from (127.4, 2.3) to group 18

On stepping B the spare check counted 4 spares in use and 1,241 inputs still
on tie nets, and the scan flush and four-state reset checks passed. The
metal-only stage's four bad patches each stopped the stage with its own
message. The views of stepping A were built and read back::

    readback: base func PASS, 0 faults; largest differences SS +0.83 ps over 1936 figures, FF +0.71 ps over 1936 figures
    readback: base shift PASS, 0 faults; largest differences SS -0.61 ps over 104 figures, FF -0.67 ps over 104 figures
    readback: narrow func PASS, 0 faults; largest differences SS -0.63 ps over 1936 figures, FF +0.63 ps over 1936 figures
    readback: narrow shift PASS, 0 faults; largest differences SS -0.63 ps over 104 figures, FF -0.63 ps over 104 figures

``.ci/run`` passed in a fresh clone of the same commit with an empty home
folder: 8 passed, 0 failed, in 7 minutes 48 seconds.

Not run or not judged
---------------------

The DRC deck of each configuration covered 80 of the die's 400 windows (77
of 384 on the revision). One more draw on each outline of stepping A
(``--only drc --seed 2``) found no judged marker. The antenna check has no
rules in the kit. The TT timing models are written but not read back, and
the views are written from stepping A only. The SRAM macros have typical
views only, so every figure that involves them is an estimate.
