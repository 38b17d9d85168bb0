Release 1.2 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
476610a (tag ``v1.2``), with an empty build folder and an empty home folder.
It built stepping A of both outlines, stepping B's netlist and its
metal-only change of both outlines, and the 1 GHz grade's netlist and both
of its outlines, and ran the whole sign-off of all six configurations with
the release bars, which allow no open item. Every run's figures were held to
``runs/signoff.csv`` and the ``record`` check passed on all six: the four
850 MHz rows are those recorded for release 1.1, and the two 1 GHz rows
those of the run record "Closure of the 1 GHz grade". The make target took
155 minutes on 8 threads and ended with ``signoff: both steppings and both
grades of both outlines signed off, own checks pass``::

    SIGNOFF PASS tomato_sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The six final DEFs are byte-identical to those of the recorded runs
(checksums 7d4327b8, d74c4873, e25b8465 and 62582b0b for the 850 MHz grade,
as in release 1.1, and 300408a4 and 63f04d1c for the 1 GHz grade).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - 850 MHz base, A
     - 850 MHz rev., A
     - 850 MHz base, B
     - 850 MHz rev., B
     - 1 GHz base
     - 1 GHz rev.
   * - Clock period (ns)
     - 1.176
     - 1.176
     - 1.176
     - 1.176
     - 1.000
     - 1.000
   * - Setup at SS (ps)
     - +54.7
     - +47.8
     - +54.7
     - +47.8
     - +28.5
     - +15.1
   * - Hold at FF, both modes (ps)
     - +13.9
     - +12.5
     - +13.9
     - +12.5
     - +13.2
     - +15.8
   * - Shift setup at SS (ps)
     - +923.8
     - +926.3
     - +923.8
     - +926.3
     - +730.1
     - +725.6
   * - ``mops``
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 500
     - 500
   * - Utilization (sign-off)
     - 50.55%
     - 53.19%
     - 50.55%
     - 53.19%
     - 50.53%
     - 53.26%
   * - Static drop
     - 1.62%
     - 1.63%
     - 1.62%
     - 1.63%
     - 1.90%
     - 1.91%
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Own checks
----------

The own checks passed on all six layouts, and each failed on its bad input
(21 self-tests, and 4 floorplan cases of the routed layouts rejected). The
floorplan check gave 50.1% and 52.7% utilization on the 850 MHz grade and
50.1% and 52.8% on the 1 GHz grade, against targets of 50.0% and 52.7%
within a point, and both 1 GHz layouts kept the die, 2,255 rows and 613 of
613 pins of the 850 MHz layout of their outline. SLVT was 0.5%, 0.6%, 7.1%
and 5.9% of the cells. The clock-tree check held the 1 GHz grade's mean
arrival of both clocks within 10 ps of the 850 MHz layouts' at SS, TT and
FF, with the figures of the run record "Closure of the 1 GHz grade". The
spare check gave::

    spares: count PASS, 700 spares in 50 of 50 complete groups ..., 2.07% of 33815 placed cells, at least 2.0%
    spares: spread PASS, 17.2 um from (31.1, 30.9) to group 20, at most 25 um, 50 groups over 81563 row points; inside the placement blockages 94.0 um from (118.4, 2.3) to group 28
    spares: count PASS, 700 spares in 50 of 50 complete groups ..., 2.06% of 34053 placed cells, at least 2.0%
    spares: spread PASS, 16.6 um from (228.5, 127.0) to group 35, at most 25 um, 50 groups over 75011 row points; inside the placement blockages 94.7 um from (127.4, 2.3) to group 18

on the 1 GHz grade, and the figures of release 1.1 on the 850 MHz grade.
The views of the four layouts were built and read back::

    readback: base func PASS, 0 faults; largest differences SS +0.83 ps over 1936 figures, FF +0.71 ps over 1936 figures
    readback: base shift PASS, 0 faults; largest differences SS -0.61 ps over 104 figures, FF -0.67 ps over 104 figures
    readback: narrow func PASS, 0 faults; largest differences SS -0.63 ps over 1936 figures, FF +0.63 ps over 1936 figures
    readback: narrow shift PASS, 0 faults; largest differences SS -0.63 ps over 104 figures, FF -0.63 ps over 104 figures
    readback: base-1g func PASS, 0 faults; largest differences SS +1.00 ps over 1936 figures, FF +0.65 ps over 1936 figures
    readback: base-1g shift PASS, 0 faults; largest differences SS -0.94 ps over 104 figures, FF +0.65 ps over 104 figures
    readback: narrow-1g func PASS, 0 faults; largest differences SS +1.19 ps over 1936 figures, FF +0.53 ps over 1936 figures
    readback: narrow-1g shift PASS, 0 faults; largest differences SS +1.19 ps over 104 figures, FF +0.53 ps over 104 figures

``.ci/run`` passed in a fresh clone of commit 8ab1d3e, whose later commits
change only comments, pictures and records, with an empty home folder: 10
passed, 0 failed, in 11 minutes 27 seconds.

Not run or not judged
---------------------

The DRC deck of each configuration covered 80 of the die's 400 windows (77
of 384 on the revision). One more draw on each outline of the 1 GHz grade
(``--only drc --seed 2``) found no judged marker. The antenna check has no
rules in the kit. The TT timing models are written but not read back, and
the 850 MHz views are written from stepping A only. The SRAM macros have
typical views only, so every figure that involves them is an estimate.
