Sign-off pass of the base outline
=================================

After the first whole sign-off, four causes were mended and the base outline
was built again from the frozen RTL (commit 631d2c2): the testbench's
``EVENT_MASK`` read-back and its scoring of outputs before the synchronized
reset had acted, the two shift-mode crossing entries that matched nothing, and
the missing port buffer on ``rst_n``. The static drop is now fed at bump sites
50 um apart for each rail on M9, as the integration notes state, rather than
over every M9 pin shape. The whole sign-off command then passed
(``signoff run signoff/tomato_sra.toml --record``, 25 minutes on 8 cores), and
its figures are in ``runs/signoff.csv``.

Verdict: SIGNOFF PASS, 28 checks passed, 6 not applicable (frozen, antenna,
rebuilt, levels, faults, and record, which this run wrote).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First run
     - This run
     - Limit
   * - Setup slack, func, SS (TT, FF)
     - +90 ps
     - +59.6 ps (+200.7, +262.2)
     - 0
   * - Hold slack, func, FF (SS)
     - +9.3 ps
     - +6.5 ps (+34.4)
     - 0
   * - Setup and hold slack, shift (SS, FF)
     - +932, +28.9 ps
     - +931.9, +10.2 ps
     - 0
   * - Clock insertion at SS, skew, slew at TT
     - 259, 34, 31 ps
     - 265, 35, 34 ps
     - 350, 80, 60 ps
   * - Port skew
     - 19 ps
     - 20 ps
     - as the clocks check
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
     - 0
   * - Utilization
     - 49.98%
     - 50.12%
     - 50%
   * - Placed cells, cell area
     - 30,689, 4,922 um2
     - 31,800, 4,970 um2
     -
   * - Static IR drop
     - 0.34% (all M9 pins)
     - 1.62%, 11.3 mV (bump sites)
     - 2%
   * - Power on the workload (macros)
     - 51.7 mW (47.2)
     - 51.4 mW (47.1)
     -
   * - Gate-level simulation
     - 0 of 22
     - 22 of 22
     -
   * - Mutants caught (control logic)
     - not run
     - 28 of 30 (19 of 20)
     - 26, 14
   * - Coverage, lines and branches
     - not run
     - 98.5%, 98.4%
     - 90%

Timing through the stages of the layout, at SS with 5% OCV and 35 ps
uncertainty: placed +6.0 ps (TNS 0), after the clock tree +26 ps, at global
route -5.9 ps, routed +52.6 ps in the router's own extraction, and +59.6 ps at
sign-off. The worst placed endpoints lie in M7 to M8 of ``sra_merge``
(``m8_end_inside`` +6 ps, ``m8_increase_less[20]`` +24 ps,
``m8_above_highest`` +25 ps) and on the ``rel_ready`` path into the release
queue's credits (+28 ps).

The own checks passed on this layout (``make check-all check-floorplan``):
17 chains of 415 to 416 flip-flops and one of 88 flushed, no control output
unknown after either reset alone or after both at power-up, SLVT 0.7% of the
31,800 cells, insertion at most 289 ps with 36 ps skew over the flip-flops at
SS, and the floorplan, pin, keep-out, macro, chain and layer targets.

Report lines::

    PASS  slack        36 of 36 items passed, 232 s
    PASS  electrical   13 of 13 items passed, 230 s
    PASS  gatesim      22 of 22 items passed, 1035 s
    PASS  ir           2 of 2 items passed, 1214 s
    PASS  drc          3 of 3 items passed, 1396 s
    PASS  mutants      2 of 2 items passed, 1467 s
    SIGNOFF PASS tomato_sra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not judged by the command, and not run here: KLayout DRC on every window of
the die (the command samples 80 of 400), and timing of the SRAMs beyond their
typical-only views, on which every SRAM figure above rests as an estimate.
