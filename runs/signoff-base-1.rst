First whole sign-off of the base outline
========================================

The first complete RTL (``RANGES`` = 6) was synthesized, placed with scan,
given its clock tree, routed and merged to GDS by ``make finish picture``,
and the whole sign-off command was run on it (``signoff run
signoff/tomato_sra.toml``, 19 minutes on 8 cores). The layout took about
three minutes from the netlist to the GDS.

Verdict: SIGNOFF FAIL, with 22 checks passed and 7 failed (bench, coverage,
mutants, gatesim, crossings, electrical, record).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS
     - +90 ps
     - 0
   * - Setup slack, func, TT and FF
     - +243 and +300 ps
     - 0
   * - Hold slack, func, FF (SS, TT)
     - +9.3 ps (+28.9, +19.4)
     - 0
   * - Setup and hold slack, shift, SS
     - +932 and +28.9 ps
     - 0
   * - Clock insertion at SS (TT, FF)
     - 259 ps (195, 159)
     - 350 ps
   * - Clock skew
     - 34 ps
     - 80 ps
   * - Clock slew at TT
     - 31 ps
     - 60 ps
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0
   * - Die, core
     - 242.78 x 151.74 um, 238.46 x 147.42 um
     - 1.6 to 1
   * - Utilization (cells, taps and macros)
     - 49.98%
     - 50%
   * - Cell area, placed cells
     - 4,922 um2, 30,689
     -
   * - Synthesized cells
     - 24,987
     - 150,000
   * - Power on the workload (macros 47.2 mW)
     - 51.7 mW
     -
   * - Static IR drop, fed over the M9 pin shapes
     - 0.34%
     - 2%
   * - ``mops``, ``release_latency_cycles``
     - 425.17, 10
     - at least 425, at most 12

Failures
--------

``bench``, ``mutants`` and ``coverage`` failed on one run, ``+test=ring``,
which expected ``EVENT_MASK`` to read back all 32 bits. The register holds
the 16 event codes, and the specification now says that bits 31:16 read as
0. The testbench was corrected. Coverage and mutants did not get past that
run.

``gatesim`` failed from random start 2 and from all ones, on the synthesized
and on the final netlist: release and slow path descriptors appeared with
handles that the testbench never sent. Starts 1 and 3 passed, and the RTL
passes from the same random starts, so a state that the netlist keeps from
power-up and the RTL does not is still to be found.

``crossings`` failed on two entries for the shift mode, which the check does
not search. They were removed.

``electrical`` failed on ``port_buffers``: the port ``rst_n`` drives the
first flip-flop of its synchronizer without a buffer, because the port
buffering step passed it over.

``record`` failed because ``runs/signoff.csv`` did not exist yet.

Not judged in this run: the static drop at the bump sites (the run fed each
rail over all its M9 pin shapes, which shows little), and the narrowed
revision, which has no layout yet.

Report lines::

    PASS  slack        36 of 36 items passed, 242 s
    PASS  clocks       16 of 16 items passed, 649 s
    PASS  routing      6 of 6 items passed, 747 s
    PASS  drc          3 of 3 items passed, 1146 s
            note: 114000 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 264 s
    PASS  ir           2 of 2 items passed, 913 s
    FAIL  gatesim      0 of 22 items passed, 921 s
    FAIL  electrical   12 of 13 items passed, 242 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    SIGNOFF FAIL tomato_sra (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, crossings, electrical, record
