Synthesis of the first complete RTL
===================================

The first complete RTL was synthesized at the slow corner against the
functional constraints (1.176 ns), once for each legal value of ``RANGES``, to
set the parameter. Registers keep their names and polarity, every flip-flop is
a ``DFFHQNx*`` with a scan twin, and the 59 instantiated clock gates are kept.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 25 20

   * - ``RANGES``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Estimated slack (ps)
   * - 4
     - 24,032
     - 6,745
     - 16,015
     - +3
   * - 5
     - 24,863
     - 6,748
     - 16,105
     - +3
   * - 6
     - 25,002
     - 6,751
     - 16,141
     - +4

The counts include the 10 memories and the clock gates. All three values give
about half of the planned 50,000 cells, and 6 lies nearest to it, so
``RANGES`` stays at 6. The range word and its forwarding register are 256 bits
wide whatever the value, so the parameter moves only the merge logic, by about
1,000 cells.

Synthesis then had both reset pins named to it, where it had guessed the core
reset alone. On the same RTL the ``RANGES`` = 6 netlist went from 25,002 to
24,808 cells, with the same 6,751 registers, and its worst slack from -58 to
-42 ps.

The figures below are those of the latest RTL, in which ``sra_merge``,
``sra_csr`` and the top have changed since. Its netlist has 24,997 cells, of
which 6,737 are registers, in 16,138 um2. The standard cells take about
3,900 um2 of that, against the 7,000 um2 that the plan assumed for the
floorplan. About 4,000 of the cells are inverters behind the ``QN`` outputs
of the flip-flops.

Thresholds
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Threshold
     - Cells
     - Share
   * - RVT
     - 23,421
     - 93.7%
   * - LVT
     - 858
     - 3.4%
   * - SLVT
     - 708
     - 2.8%

SLVT stays far below its limit of 35% of the cells.

Worst paths
-----------

With ideal clocks and wires by fan-out, the netlist misses the clock by 26 ps
at worst (total -114 ps over 7 endpoints). The estimate of the layout, which
adds the clock tree and port buffers, meets it with 5 ps to spare. The ten
worst endpoints:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Slack (ps)
     - Start
     - End
   * - -25.5
     - ``u_merge.m8_add``
     - ``u_merge.w9_connection[38]``
   * - -24.5
     - ``u_merge.m8_add``
     - ``u_merge.w9_connection[48]``
   * - -15.8
     - ``u_merge.m8_add``
     - ``u_merge.w9_connection[37]``
   * - -14.1
     - ``u_merge.m8_add``
     - ``u_merge.w9_connection[46]``
   * - -12.9
     - ``u_merge.m8_add``
     - ``u_merge.w9_connection[95]``
   * - -10.9
     - ``u_merge.m8_add``
     - ``u_merge.w9_connection[45]``
   * - -10.1
     - ``u_state.u_context_b.u_macro/clk``
     - ``u_merge.m8_above_highest``
   * - +0.3
     - ``u_merge.m8_add``
     - ``u_merge.w9_connection[41]``
   * - +2.3
     - ``u_merge.m8_add``
     - ``u_merge.w9_connection[47]``
   * - +3.5
     - ``u_csr.counter[4][0]``
     - ``u_csr.counter[4][31]``

Eight of them run from the connection-add flag through the M8 connection
update into the W9 connection record. The context-state read into the M7
compare, which carries the 10% derate of a typical-only memory view, is also
the latest path of the layout estimate, so these figures are estimates.

Checks
------

The equivalence check proved the latest netlist equal to the RTL, with
registers matched by behaviour rather than one to one and both clocks listed.
The netlist agrees with the RTL whatever value its two unknowns take (an
``x`` constant and an index past the end of the counter array in
``sra_csr``). A netlist with one AND gate changed into an OR gate was reported
as not equal.

The early sign-off on the synthesized netlist passed ``lock``, ``sdc`` and
``constrained`` in both modes and failed one item of ``exceptions``: the
false path to ``scan_out`` in the functional mode matches no path while the
chains are unstitched and ``scan_out`` is tied low. It matches once the layout
has stitched the chains.

The synthesized netlist was also judged as a final one, through an unplaced
DEF of it. ``size``, ``equiv``, ``rtl`` (register by register against the
RTL) and ``crossings`` passed in both modes. ``structure`` failed only on the
17 constant ``scan_out`` bits and the 17 unread ``scan_in`` bits, which the
layout connects.

Not checked here: timing after placement, hold, the shift mode's chains, and
the equivalence of the placed netlist, which need the layout.
