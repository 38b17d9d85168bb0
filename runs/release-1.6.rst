Release 1.6 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
5eec9d0 (tag ``v1.6``), with an empty build folder, an empty environment
but for ``PATH``, ``HOME``, ``TMPDIR``, ``FLOW_HOME`` and ``PDK_ROOT``, and
a temporary home folder. It built the six earlier full layouts (stepping A
and the 1 GHz grade's first layouts in both outlines, and stepping D) and
stepping E's two netlists and four layouts, compared the six earlier
layouts with release 1.5's, and ran the whole sign-off of stepping E's four
configurations with the release bars in two lanes of 8 threads each, their
own checks, the self-tests and stepping E's views. The make target took
173 minutes and ended with::

    earlier layouts: all 15 files equal release 1.5's
    signoff: stepping E's four configurations signed off, own checks pass

The verdicts::

    SIGNOFF PASS tomato_sra_e: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow_e: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_1g_e: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tomato_sra_narrow_1g_e: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.6 therefore signs off stepping E, which holds each connection's
limit and total in 62 bits, in both grades and both outlines. It replaces
stepping C at 850 MHz and stepping D at 1 GHz.

Rebuilt layouts
---------------

``make check-earlier-layouts`` compared the final DEFs and netlists of the
six earlier full layouts and their three synthesized netlists with
``runs/release-1.5.md5`` and found all 15 equal. Stepping E's two
synthesized netlists and four final DEFs and netlists came out
byte-identical to those of the recording runs (run record "Stepping E
closure"):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - MD5
   * - ``synth-e/tomato_sra.v``
     - 68fa8cba7eef5138db09bb6fc0fd2416
   * - ``synth-1g-e/tomato_sra.v``
     - 32c4d2821dc2dbd8a956ac9615c692fb
   * - ``flow-e/6_final.def``
     - 01dba33ca2f10c034a9974a170a55d53
   * - ``flow-e/6_final.v``
     - 3aecd4fc00516611d9d6cacaeb31d6ed
   * - ``flow-narrow-e/6_final.def``
     - a6f742120a9e1c6ccb6b462dfc903e88
   * - ``flow-narrow-e/6_final.v``
     - e190c5756d8b6cde71c23aaf2a01dd4e
   * - ``flow-1g-e/6_final.def``
     - e25e5e8cb9f8dfd0b4cbce98bd2108c9
   * - ``flow-1g-e/6_final.v``
     - c468c889e7cf53e291645ae77b338c62
   * - ``flow-narrow-1g-e/6_final.def``
     - 3388a0eeec3fd1685e8166b7b368d93b
   * - ``flow-narrow-1g-e/6_final.v``
     - e75992730e4ef6487306d3b0e2a29508

Figures
-------

Every figure of the four runs equals the recording run's, since the
layouts are the same: setup at SS +50.1, +47.1, +44.6 and +35.3 ps (850 MHz
base, revision, 1 GHz base, revision), hold at FF +12.9, +13.6, +15.7 and
+15.2 ps, static drop 1.62%, 1.63%, 1.90% and 1.91%, mutants 29 of 30 and 19
of 20 on each, and 425.17 or 500 M/s at a latency of 10 cycles. ``record``
passed on all four against their rows of ``runs/signoff.csv``, and
``frozen``, ``equiv``, ``rtl``, ``gatesim``, ``drc``, ``lvs`` and ``bench``
(16 of 16) passed on all four.

Own checks and views
--------------------

The own checks (``make check-stepping-e``) passed on the four layouts, with
the drop-in against the released 850 MHz layout of each outline. The
self-tests of the own checks and the floorplan check's layout and drop-in
cases failed on each bad input as they must. The views of stepping E's
four layouts were built and read back against the final DEF and the flat
block at every corner that has a model::

    readback: base-e func PASS, 0 faults; largest differences SS +0.83 ps over 1936 figures, TT +0.87 ps over 1936 figures, FF +0.58 ps over 1936 figures
    readback: base-e shift PASS, 0 faults; largest differences SS -0.73 ps over 104 figures, FF +0.58 ps over 104 figures
    readback: narrow-e func PASS, 0 faults; largest differences SS +1.08 ps over 1936 figures, TT +0.75 ps over 1936 figures, FF +0.68 ps over 1936 figures
    readback: narrow-e shift PASS, 0 faults; largest differences SS +1.08 ps over 104 figures, FF +0.68 ps over 104 figures
    readback: base-1g-e func PASS, 0 faults; largest differences SS -1.05 ps over 1936 figures, TT +0.78 ps over 1936 figures, FF +0.67 ps over 1936 figures
    readback: base-1g-e shift PASS, 0 faults; largest differences SS +1.05 ps over 104 figures, FF +0.67 ps over 104 figures
    readback: narrow-1g-e func PASS, 0 faults; largest differences SS -1.04 ps over 1936 figures, TT +0.55 ps over 1936 figures, FF +0.57 ps over 1936 figures
    readback: narrow-1g-e shift PASS, 0 faults; largest differences SS +1.04 ps over 104 figures, FF -0.57 ps over 104 figures

The read-back's self-test refused each of its bad views.

Not run or not judged
---------------------

- ``make signoff-all`` was not run. The six earlier configurations were last
  judged by releases 1.2 and 1.5 on the same layouts.
- The metal-only layouts of steppings B and C were not built. They run at
  commit fdcec89 (tag ``v1.5``).
- The DRC deck of each configuration covered 80 of the die's 400 windows
  (fewer on the revision).
