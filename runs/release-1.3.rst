Release 1.3 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
7f362ad (tag ``v1.3``), with an empty build folder and an empty home folder.
It built stepping A of both outlines, stepping B's netlist and its
metal-only change of both outlines, the 1 GHz grade's netlist and both of
its outlines, stepping C's netlists of both grades and its metal-only change
of the four layouts that ship. It then ran the whole sign-off of all ten
configurations in two lanes of 8 threads each. The six released
configurations were judged by the release bars. Stepping C's four were run
with ``--record``, since the release bars allow no open item and the two
flags cannot be combined. The make target took 169 minutes and ended
with::

    signoff: not signed off, open items in signoff/pending: tomato_sra_1g_c tomato_sra_c tomato_sra_narrow_1g_c tomato_sra_narrow_c
    signoff: every other configuration signed off, own checks pass on all ten

The verdicts::

    SIGNOFF PASS tomato_sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN tomato_sra_c (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tomato_sra_narrow_c (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tomato_sra_1g_c (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tomato_sra_narrow_1g_c (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Release 1.3 therefore ships steppings A and B and the 1 GHz grade signed
off, as in release 1.2, and stepping C's four layouts built, proven and
judged, with setup and the electrical limits on the patched paths open.
Those two items stand in ``signoff/pending`` with their best figures and
the base-layer change that closing them needs (run record "Stepping C",
section "Timing").

Rebuilt layouts
---------------

The six released final DEFs are byte-identical to release 1.2's (checksums
7d4327b8, d74c4873, e25b8465 and 62582b0b for the 850 MHz grade, 300408a4
and 63f04d1c for the 1 GHz grade). Stepping C's four final DEFs (e60b1132,
931ce703, 8ed4b1cb and 4b8ee1ad) and its netlists (9cdc6ed8 at 850 MHz,
de8647fe at 1 GHz) equal those of the run record "Stepping C". The four
recording runs wrote ``runs/signoff.csv`` back unchanged, and the release
bars' ``record`` check passed on the six released configurations.

Figures
-------

The six released configurations repeat release 1.2's figures:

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
   * - ``mops``, latency (cycles)
     - 425.17, 10
     - 425.17, 10
     - 425.17, 10
     - 425.17, 10
     - 500, 10
     - 500, 10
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

Stepping C:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 850 MHz base
     - 850 MHz rev.
     - 1 GHz base
     - 1 GHz rev.
   * - Setup at SS (ps)
     - -617.4 (open)
     - -588.6 (open)
     - -1,274.6 (open)
     - -1,052.6 (open)
   * - Hold at FF, both modes (ps)
     - +14.3
     - +12.4
     - +11.4
     - +15.0
   * - Shift setup at SS (ps)
     - +923.8
     - +926.3
     - +730.0
     - +725.4
   * - Slew at SS, pins over 0.32 ns (worst)
     - 35 (0.569 ns)
     - 35
     - 148 (0.963 ns)
     - 109
   * - ``mops``, latency (cycles)
     - 425.17, 10
     - 425.17, 10
     - 500, 10
     - 500, 10
   * - Utilization (sign-off)
     - 50.55%
     - 53.19%
     - 50.53%
     - 53.26%
   * - Static drop
     - 1.62%
     - 1.63%
     - 1.90%
     - 1.91%
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

On stepping C, ``frozen`` (base layers, ports, pins, outline and V7 to M9
held to the layout that it changes), ``equiv`` and ``rtl`` against stepping
C's netlist of the grade, ``gatesim``, ``drc``, ``lvs``, ``bench`` and
``mutants`` passed on all four.

Own checks and views
--------------------

The own checks passed on all ten layouts: floorplan and pins, the drop-in
comparison of each 1 GHz layout (613 of 613 pins, die and 2,255 rows as in
the 850 MHz layout of its outline), scan trace and flush, four-state reset,
SLVT share, clock tree and spares. On stepping C the spare check counts 47
spares in use on the base layout, and the clock-tree check gives the 1 GHz
layouts' mean arrival at SS within 2.2 and 0.7 ps of the 850 MHz stepping C
layouts. The self-tests of the own checks, the layout cases of the
floorplan check and stepping B's metal-only cases failed on each bad input
as they must. The views of all eight view folders, as first laid out and
with stepping C's change, were built and read back with 0 faults. The four
folders of the first layouts repeat release 1.2's figures, and stepping
C's gave::

    readback: base-c func PASS, 0 faults; largest differences SS +0.82 ps over 1936 figures, FF +0.70 ps over 1936 figures
    readback: base-c shift PASS, 0 faults; largest differences SS -0.60 ps over 104 figures, FF -0.67 ps over 104 figures
    readback: narrow-c func PASS, 0 faults; largest differences SS -0.63 ps over 1936 figures, FF +0.63 ps over 1936 figures
    readback: narrow-c shift PASS, 0 faults; largest differences SS -0.63 ps over 104 figures, FF -0.63 ps over 104 figures
    readback: base-1g-c func PASS, 0 faults; largest differences SS +0.99 ps over 1936 figures, FF -0.63 ps over 1936 figures
    readback: base-1g-c shift PASS, 0 faults; largest differences SS +0.94 ps over 104 figures, FF +0.62 ps over 104 figures
    readback: narrow-1g-c func PASS, 0 faults; largest differences SS +1.20 ps over 1936 figures, FF +0.59 ps over 1936 figures
    readback: narrow-1g-c shift PASS, 0 faults; largest differences SS +1.20 ps over 104 figures, FF -0.52 ps over 104 figures

After the release
-----------------

Two later commits change stepping C's testbench and model patches only, so
no layout or netlist moves:

- Stepping C's protocol model now queues the stream's window update only
  while the final size is unknown, and asserts that no stream update leaves
  once it is known (``make model-c``: 3,918,904 states, no error found).
  With the released return rule the assertion fails in a four-step trace.
- Stepping C's ``errors`` run adds three checks: every tag-compare bit of
  the four ways at 0 and at 1, a connection over its data limit refusing
  every frame until a host return raises the limit, and the event counter
  past 1,024. Each was seen to fail on the mutant that it was written for
  (for example "register 024 reads 000000d2, expected 000004d2").

With these, function-only runs of stepping C (``signoff run --only`` with
lock, design, bench, coverage and mutants, the 850 MHz grade's in three
runs) gave at both grades:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - 850 MHz (``tomato_sra_c``)
     - 1 GHz (``tomato_sra_1g_c``)
   * - bench
     - 16 of 16
     - 16 of 16
   * - lines, branches covered
     - 99.4%, 99.0%
     - 99.4%, 99.0%
   * - mutants, default draw (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - mutants, draw of seed 3 (all, control)
     - 26 of 30, 18 of 20 (24 and 17 before)
     - 26 of 30, 18 of 20

The draw of seed 3 holds a mutant on the new rule (the give-back term of
``unreserve_updates`` inverted), which is caught at both grades. Its six
survivors are the ring crossing's discard (equivalent, as listed in the
README), bit 20 of the release counter (no run reaches 2^20 releases within
the bench's time), and four that a reading of the RTL takes as equivalent,
without a proof: bit 7 of the issue stage's sweep count inverted (the sweep
visits every index in another order), the merge stage's sweep flag stuck at
1, the inject load's reset value inverted, and the ring crossing's
register-write hold inverted. Whole sign-off runs of the four configurations (without ``--record``) on
commit a9c6d81, which holds these changes, gave SIGNOFF OPEN on each, with
28 checks passed, ``record`` among them, and only ``slack`` and
``electrical`` open at the figures above.

``.ci/run`` passed in a fresh clone of commit a9c6d81, whose later commits
change only documents and records, with an empty home folder: 12 passed, 0
failed, in 13 minutes.

Not run or not judged
---------------------

The DRC deck of each configuration covered 80 of the die's 400 windows (77
of 384 on the revision). The antenna check has no rules in the kit. The TT
timing models are written but not read back. The SRAM macros have typical
views only, so every figure that involves them is an estimate. Gate-level
simulation of stepping C ran only as the sign-off command's ``gatesim``.
