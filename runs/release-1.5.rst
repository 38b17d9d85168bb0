Release 1.5 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
fdcec89 (tag ``v1.5``), with an empty build folder, an empty environment
but for ``PATH``, ``HOME``, ``TMPDIR``, ``FLOW_HOME`` and ``PDK_ROOT`` (as
``.ci/run`` sets them), and a temporary home folder. It built the ten
earlier layouts (steppings A and B of both outlines, the 1 GHz grade's
first two layouts and stepping C's four) and stepping D's netlist and both
of its outlines, compared the ten earlier layouts with release 1.4's, and
ran the whole sign-off of stepping D's two configurations with the release
bars in two lanes of 8 threads each, their own checks, the self-tests and
stepping D's views. The make target took 79 minutes and ended with::

    earlier layouts: all 25 files equal release 1.4's
    signoff: all two configurations signed off, own checks pass

The verdicts::

    SIGNOFF PASS tomato_sra_1g_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow_1g_d: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.5 therefore signs off stepping D, stepping C's function in new
base layers of the 1 GHz grade, in both outlines, and stepping D replaces
stepping C in that grade. Steppings A, B and C at 850 MHz and the 1 GHz
grade's first layouts stay as signed off at release 1.4 (commit b651a4c),
on byte-identical layouts. Stepping C at 1 GHz stays a listed miss in
``signoff/pending`` (setup at SS), with stepping D as its answer.

Rebuilt layouts
---------------

``make check-earlier-layouts`` compared the ten earlier final DEFs and
netlists and the five earlier synthesized netlists with the full checksums
of release 1.4's build (``runs/release-1.4.md5``) and gave::

    earlier layouts: all 25 files equal release 1.4's

The GDS files are not compared, because the GDS merge stamps the time.
Stepping D's layouts and netlists came out byte-identical to those of the
recording runs (run record "Stepping D closure"):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - MD5
   * - ``synth-1g-d/tomato_sra.v``
     - 6f72e129abc12678b77e80dad4609d2f
   * - ``flow-1g-d/6_final.def``
     - bc09ea14f31449bd52b539253cb23eaf
   * - ``flow-1g-d/6_final.v``
     - 19741c2bad2a5ec95010bcf2e955f343
   * - ``flow-narrow-1g-d/6_final.def``
     - de40d2d00f15ff37269ebb4bd9cf7831
   * - ``flow-narrow-1g-d/6_final.v``
     - 73c299a185fe90b165ca436d997e9610

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base outline
     - Revision
   * - Setup at SS, TT, FF (ps)
     - +40.7, +134.4, +183.4
     - +45.8, +144.9, +194.8
   * - Hold at FF, both modes (ps)
     - +14.0
     - +15.1
   * - Shift setup at SS (ps)
     - +688.8
     - +750.4
   * - Worst slew at SS (ns, limit 0.32)
     - 0.217
     - 0.256
   * - ``mops``, latency (cycles)
     - 500, 10
     - 500, 10
   * - Mutants caught, all and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Lines, branches covered
     - 99.4%, 99.0%
     - 99.4%, 99.0%
   * - Static drop, worst rail
     - 1.90%
     - 1.91%
   * - Utilization (sign-off), placed cells
     - 50.59%, 34,050
     - 53.30%, 33,896
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0

``frozen`` (against the released 850 MHz layout of the outline for the base,
against stepping D's base for the revision), ``equiv`` and ``rtl`` against
stepping D's RTL, ``gatesim``, ``drc``, ``lvs``, ``bench`` (16 of 16) and
``record`` (against the rows of ``runs/signoff.csv``) passed on both.

Own checks and views
--------------------

The own checks (``make check-stepping-d``) passed on both layouts:
floorplan and pins, the drop-in against the released 850 MHz layout of the
outline (613 of 613 pins, die and 2,255 rows, and the supply pins, M8 and M9
straps and vias and the macros' straps all equal), scan trace and flush of
the 17 chains (419 or 420 flip-flops on the core chains, 90 on the ring
chain, 56 scan spares on chains), four-state reset, SLVT share (5.7% and
5.3%), the clock tree with the mean arrival against the released layout
(``clk`` -2.8 ps and +2.0 ps at SS, ``ring_clk`` -1.7 and -1.3 ps) and
spares. The self-tests of the own checks, the floorplan check's layout and
drop-in cases (the moved pin, the moved M8 strap and the moved macro strap
among them) and stepping B's metal-only cases failed on each bad input as
they must. The views of stepping D's two layouts were built, one corner a
session, and read back against the final DEF and the flat block at every
corner that has a model::

    readback: base-1g-d func PASS, 0 faults; largest differences SS +0.95 ps over 1936 figures, TT +0.55 ps over 1936 figures, FF +0.66 ps over 1936 figures
    readback: base-1g-d shift PASS, 0 faults; largest differences SS +0.95 ps over 104 figures, FF +0.66 ps over 104 figures
    readback: narrow-1g-d func PASS, 0 faults; largest differences SS +0.97 ps over 1936 figures, TT -0.65 ps over 1936 figures, FF +0.70 ps over 1936 figures
    readback: narrow-1g-d shift PASS, 0 faults; largest differences SS -0.97 ps over 104 figures, FF +0.70 ps over 104 figures

The read-back's self-test, which reads the views of both grades' base
outline, refused each of its bad views.

Not run or not judged
---------------------

- ``make signoff-all``, the sign-off of all twelve configurations, was not
  run for this release. The ten earlier configurations were last judged by
  release 1.4's run on the same layouts.
- The DRC deck of each configuration covered 80 of the die's 400 windows
  (77 of 384 on the revision), and the command does not judge the markers
  of the rules that stock blocks break too (112,386 on the base outline, 109,532 on the revision).
- The antenna check has no rules in the kit, and no hardened block is
  listed, so ``antenna``, ``levels`` and ``faults`` did not apply.
- The SRAM macros have typical views only, so every timing and power figure
  that involves them is an estimate.
- ``make model-d`` (the protocol model on stepping D's copy) is outside
  ``make signoff``; it ran before the release (run record "Stepping D
  testbench, mutants and protocol model").
- The directed cases for the two seeded survivors on the update path were
  added after the release commit (commit 43c272a) and are not in this run.
