Stepping C closure
==================

Release 1.3 shipped stepping C's four layouts proven equal to stepping C's
netlists but 589 to 1,275 ps short of setup at SS, with the new function
carried leaf by leaf on spare gates of drive 1 (run record "Stepping C").
This record covers the patch that replaced it, which forms the new function
at the inputs of the registers' trees so that the trees' own sized buffers
carry it (Tomato-SRA design, section "Stepping C: a change of function in
metal"), the attempts of different structure, the proofs, the timing and
the sign-off. Both 850 MHz layouts close. The 1 GHz layouts stay open after
three structures, on setup at SS alone.

The patch
---------

``flow/eco_root_patch.py`` writes each layout's patch from the layout
itself. It finds ``w9_add``, ``w9_return_update``, ``w9_state[69]`` and
``w9_return`` by name, walks the trees of buffers and inverters below the
first two, and sorts every load by the compare points that it reaches: a
load that reaches only points of stepping C's netlist that differ from
stepping B's takes the new function, a load that reaches none keeps the old
one, and a load that reaches both is a shared gate. Scan-in pins keep the
old function, as do the loads that reach only the update credit counter,
whose two terms are joined apart. The gates are:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Gate
     - Spare
     - Function
   * - ``r_connection_only``
     - OAI21
     - ``w9_add OR (w9_return_update AND w9_state[69])``, placed between the
       three launching registers
   * - ``r_connection_only_n`` and one more
     - INV
     - the select in QN polarity, at the inputs of ``w9_add``'s root
       buffers, at most two root loads each
   * - ``r_return_update``, ``r_stream_update_n``
     - INV, NAND2
     - ``NOT (w9_return_update AND NOT w9_state[69])`` at the root of
       ``w9_return_update``'s tree
   * - ``r_add_held``, ``r_add``
     - BUF, INV
     - ``w9_add`` for the loads that keep the old function, QN and true
       polarity
   * - ``r_copy_0`` to ``r_copy_8``
     - NOR2
     - copies of the nine AND2 gates that form ``NOT w9_add AND
       m8_context[i]`` for both the event records and the update queue's
       first record; each copy takes the select from the strongest near net
       of the tree, and the update-queue loads move to it
   * - ``r_size_known_n``, ``r_give_back*``, ``r_reserve*``
     - NAND2, INV
     - the counter's give-back and reservation bit 0 each joined with the
       size-known return
   * - ``r_register_read_data_0*``
     - INV, AOI21, NAND2
     - identity bit 0 at the read data register's input: the old input OR a
       term of one net (850 MHz) or three (1 GHz), found on the samples and
       proven

On the 1 GHz layouts the term is ``register_request AND _09322_ AND
_10156_``, the request qualified as bit 1's read data is, in five gates
beside the register unit in place of the 43-net cut of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (make stepping-c)
     - 850 MHz base
     - 850 MHz rev.
     - 1 GHz base
     - 1 GHz rev.
   * - spare gates
     - 23
     - 23
     - 26
     - 25
   * - spare groups
     - 8
     - 11
     - 11
     - 11
   * - pins moved
     - 43
     - 48
     - 41
     - 38
   * - ``w9_add`` tree: cells, loads, old loads moved off
     - 15, 158, 10
     - 11, 164, 16
     - 16, 162, 10
     - 13, 168, 11
   * - patch nets, wire, longest
     - 27, 533.5 um, 91.2 um
     - 27, 606.5 um, 126.0 um
     - 26, 568.8 um, 65.9 um
     - 25, 445.0 um, 77.1 um
   * - nets routed up to
     - M7
     - M7
     - M7
     - M6
   * - layers changed (masks M2 to M7, V1 to V6)
     - M1 to M7
     - M1 to M7
     - M1 to M7
     - M1 to M7
   * - held nets identical to the base
     - 35,464
     - 35,042
     - 35,542
     - 35,780
   * - router markers on the final layout
     - 0
     - 0
     - 0
     - 0

The patch tables (gates with their function, and every moved pin with its
old net, new net and reason), the spares, the wire of each patch net, the
rerouted nets, the masks and the worst paths before and after are copied
into ``runs/stepping-c/LAYOUT/`` by ``make stepping-c-record``.
``runs/patch-c.png`` and ``runs/patch-1g-c.png`` show the base layouts of
both grades with the spares used and the rerouted nets.

Every layer from M1 to M7 changes. The spares' inputs leave their tie nets
on M1 and M2, the moved pins' new nets need M2 and M3 at the pins, and the
longer nets use M4 to M7, as the route held to M3, M4 or M5 stops on
DRT-0073 (a moved pin covered by its old net's held wire). V7 to M9 keep
every shape.

Proofs
------

The generator proves each patch before it writes it: every one of the 1,017
compare points where stepping C's netlist differs from stepping B's is
proven by BDD, and the rest are proven where the node limit allows (8,150
of 8,681 at 850 MHz, 8,152 at 1 GHz) and simulated on 65,536 vectors. The
stage proves the patch again before spares are given to it
(``reports/eco_proof.rpt``), refuses it with the counter's pins left on
their old nets (``reports/eco_refusal.rpt``), and the equivalence tool
proves the whole patched layout's netlist equal to stepping C's netlist of
the grade (``reports/eco_equivalence.rpt``, EQUIVALENT on all four).

The classification by reach was wrong once, and the proof found it. With
the give-back term's load taken onto the new function of
``w9_return_update``'s tree, the counter matched on every sampled vector
but not in the proof, since the RTL's give-back ``(w9_return AND NOT
w9_return_update) OR size-known`` equals that form only where
``w9_return_update`` implies ``w9_return``, which the combinational proof
does not assume. Loads that reach only the counter now keep the old
function, and both terms are joined.

Attempts
--------

Setup at SS of the whole layout from the stage's own extraction. Each
attempt was proven and routed to a layout without a router marker; hold at
FF stayed at +12.4 to +16.3 ps throughout. TT was not timed for the
attempts, only in the sign-off of the shipped patch.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Attempt (ps)
     - 850 base
     - 850 rev.
     - 1 GHz base
     - 1 GHz rev.
   * - release 1.3: new-function loads moved leaf by leaf onto spares
     - -637.8
     - -629.7
     - -1,334.6
     - -1,119.9
   * - above the tree, one root inverter, copies from the nearest tree net
     - +47.6
     - -47.5
     - -239.5
     - -192.4
   * - above the tree, root inverters of two loads, copies from strong
       tree drivers, old QN loads on a buffer (shipped)
     - +50.6
     - +15.7
     - -188.5
     - -148.8
   * - above the tree, select, inverter and root buffers all beside the
       two drive-1 registers
     - -1.8
     - -134.7
     - -242.3
     - -273.5
   * - the select one cycle earlier: ``w9_add`` and ``w9_return_update``
       take the size-known return at their inputs, the event records take
       ``w9_add AND NOT w9_return``
     - -598.0
     - -320.0
     - -660.4
     - -749.8

The last attempt changes stepping C's RTL patch to register the new
encoding, so the equivalence check still pairs the registers; its
netlist passed the bench at both grades. The update queue then keeps the
trees untouched, but the event queue's credit, stored and head paths, which
read ``w9_add`` directly and had +43.6 to +73.0 ps before the patch, must
now wait for ``w9_return``, a scan flip-flop of drive 1, through two spare
gates; the patch proved (182 changed points), but lost on those paths. The
RTL patch of release 1.3 was kept.

The worst patched path of the 1 GHz base layout, from
``reports/eco_paths.rpt``, before and after:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - before (launch ``w9_add``)
     - after (launch ``w9_return_update``)
   * - register clock to QN
     - SDFHx2, 9.8 fF, 78.7 ps
     - SDFHx1, 13.3 fF, 167.2 ps
   * - spare OAI21 (select)
     - none
     - 8.4 fF, slew 161 ps, 117.2 ps
   * - spare INV (root)
     - none
     - 8.9 fF, slew 129 ps, 107.4 ps
   * - tree root to the AO32 select of ``out_data[10]``
     - three stages
     - three stages, 240 ps
   * - slack at SS
     - +186.5 (worst through the moved pins)
     - -188.5

What limits it is the launch: the size-known return is the AND of two scan
flip-flops of drive 1 that sit 36 um apart in the base layout, so the one
gate that joins them leaves a long wire on one of them, and two spare gates
of drive 1 stand between it and a tree that ``w9_add``'s flip-flop of drive
2 used to drive directly. At 850 MHz the same path ends at +50.6 ps. Meeting
1 GHz needs new base layers: the select registered one cycle earlier in
the RTL of a new base with a register of its own for the old ``w9_add``,
or a cluster of spare cells of drive 2 to 4 beside the last merge stage.

Sign-off
--------

``signoff run --record`` on ``tomato_sra_c`` and ``tomato_sra_narrow_c``,
and ``signoff run`` on the two 1 GHz configurations, all on the layouts
that ``make stepping-c`` builds at commit bcca4e6 (the same final DEFs,
checksums 757742c7, 29181246, b2ef64e4 and 0a201c36). The runs read the
pending rows of release 1.3, so each also failed on a row under which
nothing failed any more; those rows were then removed, and only setup at
SS of the 1 GHz configurations stays in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (signoff run)
     - 850 MHz base
     - 850 MHz rev.
     - 1 GHz base
     - 1 GHz rev.
   * - setup at SS, TT, FF (ps)
     - +55.4, +198.0, +261.0
     - +22.8, +188.0, +261.0
     - -154.6, +121.0, +173.0
     - -120.8, +113.7, +170.9
   * - hold at FF, both modes (ps)
     - +13.9
     - +12.5
     - +11.7
     - +15.1
   * - slew and capacitance, pins over the limit
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - static IR drop, worst rail
     - 1.62%
     - 1.63%
     - 1.90%
     - 1.91%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - checks passed, failed on a stale pending row
     - 27; slack, electrical
     - 27; slack, electrical
     - 27; electrical, record; open: slack
     - 27; electrical, record; open: slack

The 1 GHz runs were not recording runs, so ``record`` compared them with
release 1.3's figures and failed, as it must. The worst path of the 1 GHz
base layout in sign-off runs from ``w9_return_update`` to
``u_update_queue.out_data[4]`` (153 of 14,818 endpoints miss), and of the
revision from ``w9_state[69]`` to ``u_update_queue.stored[4]`` (62 miss).

Own checks (``make check-stepping-c``) pass on all four layouts, among them
the 1 GHz drop-in's mean clock arrival at SS against stepping C's 850 MHz
layout of its outline: 0.0 and +2.4 ps (clk, ring_clk) on the base outline,
-3.0 and -3.0 ps on the revision. The views of the four layouts were
rebuilt and read back with 0 faults at SS, TT and FF (functional) and SS and
FF (shift), the largest difference 1.20 ps. ``.ci/run`` on a clean clone of
commit bcca4e6 passed 12 of 12 steps.

The release 1.4 run (``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit b651a4c) came after this record: it rebuilt the
same four DEFs, gave SIGNOFF PASS on the two 850 MHz configurations with
the release bars and repeated the figures above (run record "Release 1.4
sign-off").

What is open
------------

- Setup at SS on both 1 GHz layouts, after three structures, in
  ``signoff/pending`` with the best figures and the base-layer change that
  it needs.
- TT was timed only in sign-off, for the shipped patch, not for the other
  attempts.
- The ring node answers a refused write and a BUSY read from its own
  registers, so the ring cases at 1 GHz can't show a fault of identity bit
  0's qualification; only the proofs cover it.
