Release 1.4 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
b651a4c (tag ``v1.4``), with an empty build folder, an empty environment
but for ``PATH``, ``HOME``, ``TMPDIR``, ``FLOW_HOME`` and ``PDK_ROOT`` (as
``.ci/run`` sets them), and a temporary home folder. It built stepping A of
both outlines, stepping B's netlist and its metal-only change of both
outlines, the 1 GHz grade's netlist and both of its outlines, stepping C's
netlists of both grades and its metal-only change of the four layouts that
ship, each patch written from its layout by the stage. It then ran the
whole sign-off of all ten configurations in two lanes of 8 threads each.
Eight configurations were judged by the release bars: the six released
ones and stepping C's two at 850 MHz. Stepping C's two 1 GHz
configurations were run with ``--record``, since the release bars allow no
open item and the two flags cannot be combined. The make target took 180
minutes and ended with::

    signoff: not signed off, open items in signoff/pending: tomato_sra_1g_c tomato_sra_narrow_1g_c
    signoff: every other configuration signed off, own checks pass on all ten

The verdicts::

    SIGNOFF PASS tomato_sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN tomato_sra_1g_c (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tomato_sra_narrow_1g_c (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Release 1.4 therefore signs off stepping C at 850 MHz in both outlines,
with its base layers frozen, beside steppings A and B and the 1 GHz grade's
first layouts as released. Stepping C at 1 GHz is built, proven and judged,
and misses setup at SS only. That item stands in ``signoff/pending`` with
its best figure, its limiting path and the base-layer change that it needs
(run record "Stepping C closure", section "Attempts").

Rebuilt layouts
---------------

The six released final DEFs are byte-identical to release 1.2's (MD5
prefixes 7d4327b8, d74c4873, e25b8465 and 62582b0b for the 850 MHz grade,
300408a4 and 63f04d1c for the 1 GHz grade). Stepping C's four final DEFs
(757742c7, 29181246, b2ef64e4 and 0a201c36) and its netlists (9cdc6ed8 at
850 MHz, de8647fe at 1 GHz) equal those of the run record "Stepping C
closure", so the metal-only stage repeats exactly from a clean checkout.
The two recording runs rewrote the 1 GHz rows of ``runs/signoff.csv``,
which until then held release 1.3's figures of the leaf-by-leaf patch
(setup at SS -1.275 and -1.053 ns, now -0.155 and -0.121 ns); the release
bars' ``record`` check passed on the eight others.

Figures
-------

The six released configurations repeat release 1.2's figures (run record
"Release 1.3 sign-off", section "Figures"). Stepping C:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 850 MHz base
     - 850 MHz rev.
     - 1 GHz base
     - 1 GHz rev.
   * - Setup at SS (ps)
     - +55.4
     - +22.8
     - -154.6 (open; 153 of 14,818 endpoints, -4,321 in all)
     - -120.8 (open; 62 endpoints, -2,210 in all)
   * - Setup at TT, FF (ps)
     - +198.0, +261.0
     - +188.0, +261.0
     - +121.0, +173.0
     - +113.7, +170.9
   * - Hold at FF, both modes (ps)
     - +13.9
     - +12.5
     - +11.7
     - +15.1
   * - Shift setup at SS (ps)
     - +923.8
     - +926.3
     - +730.1
     - +725.5
   * - Slew and capacitance, pins over, at SS, TT and FF
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Worst slew at SS (ns, limit 0.32)
     - 0.226
     - 0.277
     - 0.296
     - 0.320
   * - ``mops``, latency (cycles)
     - 425.17, 10
     - 425.17, 10
     - 500, 10
     - 500, 10
   * - Mutants caught, all and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Lines, branches covered
     - 99.4%, 99.0%
     - 99.4%, 99.0%
     - 99.4%, 99.0%
     - 99.4%, 99.0%
   * - Static drop, VDD and VSS
     - 0.95%, 1.62%
     - 0.90%, 1.63%
     - 1.04%, 1.90%
     - 1.05%, 1.91%
   * - Router violations, shorts, open nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

The worst 1 GHz paths launch at ``u_merge.w9_return_update`` (base) and
``u_merge.w9_state[69]`` (revision) and end in the update queue, as in the
stage's own timing. The worst slew of the 1 GHz revision, 0.3198 ns at a
NOR2 copy's input, lies 0.2 ps inside the limit.

On stepping C, ``frozen`` (ports, pins, outline, base layers, and V7 to M9
each with 0 changes), ``equiv`` (367 of 367 outputs, 6,737 of 6,737
registers, 1,530 of 1,530 macro inputs against stepping C's netlist of the
grade), ``rtl``, ``gatesim``, ``drc``, ``lvs``, ``bench`` (16 of 16) and
``mutants`` passed on all four.

Own checks and views
--------------------

The own checks passed on all ten layouts: floorplan and pins, the drop-in
comparison of each 1 GHz layout (613 of 613 pins, die and 2,255 rows as in
the 850 MHz layout of its outline), scan trace and flush, four-state reset,
SLVT share, clock tree and spares. On stepping C the spare check counts 27
spares in use on each 850 MHz layout (stepping B's and the patch's 23),
and 26 and 25 on the 1 GHz layouts. The clock-tree check gives the 1 GHz
stepping C layouts' mean arrival at SS against the 850 MHz stepping C
layout of the same outline as 0.0 ps (clk) and +2.4 ps (ring_clk) on the
base outline and -3.0 and -3.0 ps on the revision, against a limit of 10
ps. The self-tests of the own checks, the layout cases of the floorplan
check and stepping B's metal-only cases failed on each bad input as they
must. The views of all eight view folders were built, one corner a
session, and read back against the final DEF and the flat block at every
corner that has a model, with 0 faults. Stepping C's folders gave::

    readback: base-c func PASS, 0 faults; largest differences SS +0.82 ps over 1936 figures, TT +0.86 ps over 1936 figures, FF +0.71 ps over 1936 figures
    readback: base-c shift PASS, 0 faults; largest differences SS -0.61 ps over 104 figures, FF -0.67 ps over 104 figures
    readback: narrow-c func PASS, 0 faults; largest differences SS -0.64 ps over 1936 figures, TT +0.82 ps over 1936 figures, FF +0.62 ps over 1936 figures
    readback: narrow-c shift PASS, 0 faults; largest differences SS -0.64 ps over 104 figures, FF +0.62 ps over 104 figures
    readback: base-1g-c func PASS, 0 faults; largest differences SS -1.00 ps over 1936 figures, TT +0.65 ps over 1936 figures, FF -0.65 ps over 1936 figures
    readback: base-1g-c shift PASS, 0 faults; largest differences SS -0.94 ps over 104 figures, FF -0.65 ps over 104 figures
    readback: narrow-1g-c func PASS, 0 faults; largest differences SS +1.20 ps over 1936 figures, TT +0.71 ps over 1936 figures, FF +0.50 ps over 1936 figures
    readback: narrow-1g-c shift PASS, 0 faults; largest differences SS +1.20 ps over 104 figures, FF +0.50 ps over 104 figures

The four folders of the first layouts gave 0 faults too, with no
difference over 1.19 ps.

Not run or not judged
---------------------

- Setup at SS of stepping C's two 1 GHz configurations is open (above).
- The DRC deck of each configuration covered 80 of the die's 400 windows
  (77 of 384 on the revision). The command does not judge the markers of
  15 rules that stock blocks break too: 109,543 to 115,123 a layout.
- The antenna check has no rules in the kit, and no hardened block is
  listed, so ``antenna``, ``levels`` and ``faults`` did not apply.
- The SRAM macros have typical views only, so every timing and power
  figure that involves them is an estimate.
- Gate-level simulation of stepping C ran only as the sign-off command's
  ``gatesim``.
- ``make model-c`` (the protocol model) is outside ``make signoff`` and
  was not run for this release.
