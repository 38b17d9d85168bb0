Sign-off pass of the narrowed revision
======================================

The revision moves the east edge in by 5% of the width (die 230.63 x 151.74
um) and was laid out again from the base outline's frozen netlist
(``make narrow``), with the base's west, north and south pins and the east
pins in their order on the moved edge. The whole sign-off command passed
(``signoff run signoff/tomato_sra_narrow.toml --record``, 25 minutes on 8
cores), including its ``[frozen]`` check against the base layout.

Verdict: SIGNOFF PASS, 29 checks passed, 5 not applicable (antenna, rebuilt,
levels, faults, and record, which this run wrote).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS
     - +64.2 ps
     - 0
   * - Hold slack, func, FF
     - +4.8 ps
     - 0
   * - Clock insertion at SS, skew
     - 249 ps, 22 ps
     - 350, 80 ps
   * - Static IR drop at the bump sites
     - 1.62%
     - 2%
   * - Utilization
     - 52.8%
     - about 55%
   * - Cell area, power on the workload
     - 4,974 um2, 51.4 mW
     -

Report line::

    SIGNOFF PASS tomato_sra_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not run on this layout: the project's own checks (scan flush, four-state
reset, SLVT share, clock tree, floorplan check with ``OUTLINE=narrow``).
