Stepping D closure
==================

Stepping D (identity 0x53524104) is stepping C's function in new base layers
of the 1 GHz grade, laid out anew in both outlines as drop-ins for the
released 850 MHz layouts of stepping A. Both configurations,
``tomato_sra_1g_d`` and ``tomato_sra_narrow_1g_d``, gave SIGNOFF PASS at
commit 828de09 with ``--record``, and the own checks pass on both layouts.
The figures below are from those two runs unless a row names another.

RTL change
----------

Stepping C formed the size-known return in metal as the AND of
``w9_return_update`` and ``w9_state[69]``, two scan flip-flops of drive 1
36 um apart, behind two spare gates of drive 1, and missed setup at SS by
154.6 and 120.8 ps at 1 GHz (run record "Stepping C closure"). Stepping D
decides the update queue's push one stage earlier, in ``sra_merge``, from
the record that M7 chose, into three registers of the last merge stage.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Drives
   * - ``w9_connection_only``
     - bit 0 of the push count and the select of the first record
       (connection add, or a return that updates a context whose final size
       is known)
   * - ``w9_stream_update``
     - bit 1 of the push count (any other return that updates its context)
   * - ``w9_give_back``
     - the size-known return's give-back

``w9_add`` keeps the event queue's loads. The give-back form was chosen on
the update credit counter's timing. A direct give-back of one entry makes
bit 0 of the counter's give-back count live, and the counter's adder then
sits behind the late ``wup_ready``: on the base outline the update queue's
``credits[4]`` became the worst endpoint of the block, at +14.9 ps after
routing in the flow's timing and +25.1 ps at SS in sign-off. Stepping C's
joined terms (two given back, one reserved again) put only an OR on the
reservation bit, whose inputs are registers, and left that endpoint at
+54.8 ps in sign-off. Stepping D keeps the joined terms, with
``w9_give_back`` in place of the AND, and stepping C's assertion that no
update reservation falls in a write cycle of the last merge stage.

Worst paths from the push registers in the flow's final timing at the slow
corner (openroad on the flow's extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - From
     - 1 GHz grade, stepping B
     - Stepping D, base
     - Stepping D, revision
   * - ``w9_connection_only``
     - -
     - +276.3 ps
     - +205.7 ps
   * - ``w9_stream_update``
     - -
     - +436.0 ps
     - +317.9 ps
   * - ``w9_give_back``
     - -
     - +376.4 ps
     - +320.5 ps
   * - ``w9_add``
     - +204.3 ps
     - +133.7 ps
     - +117.8 ps

Spare plan
----------

Stepping B's metal-only change needed two gates. Stepping C's needed about
25, a register that full scan barred, and stronger cells than drive 1 beside
the last merge stage. Stepping D's spare plan (``flow/spares_d.tcl``, read
by stepping D's layouts alone) keeps the grid of the earlier layouts and
adds groups where those needs arose. Its scan spare flip-flops are placed
after the first global placement, before the chains are stitched, and held
while the timing-driven placement refines.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Groups
     - Cells
     - Mix and place
   * - ``spare_00`` to ``spare_49``
     - 700
     - two INVx1, NAND2x1 and NOR2x1, one AOI21x1, OAI21x1, AOI22x1, XOR2x1,
       BUFx2, DFFHQNx1 and SDFHx1 (scan, data tied low), and the tie cell;
       spread over the rows
   * - ``spare_strong_0``, ``_1``
     - 36
     - BUFx2, two each of BUFx4, INVx2, INVx4, NAND2x2, NOR2x2, AOI21x1,
       OAI21x1 and SDFHx1; beside the last merge stage's push registers and
       beside the release unit's update and event queues
   * - ``spare_mouth_0`` to ``_2``
     - 21
     - INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1 and BUFx2; on the lowest row
       of each channel, beside the south pins
   * - ``spare_ring``
     - 9
     - two INVx1, NAND2x1, NOR2x1, BUFx2, DFFHQNx1 and two SDFHx1 on
       ``ring_clk``; beside the ring node's registers

The 766 spares are 2.25% of the base outline's placed cells and 2.26% of the
revision's. The largest distance from a row point to a grid group is
17.3 um on the base outline and 16.6 um on the revision. The 56 scan spares
lie on chains of their own clock: the core chains hold 419 or 420
flip-flops and the ring chain 90. The revision restitches the base's chains
by name, so both outlines have the same groups and chains.

.. image:: spares-1g-d.png

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Worst setup, flow (base, rev.)
     - Sign-off at SS (base, rev.)
     - Result
   * - 1. direct give-back, released spare mix
     - +34.0 ps, not built
     - not run
     - a trial of the RTL before the spare plan existed
   * - 2. direct give-back, stepping D's spares
     - +14.1, +14.9 ps
     - +25.1, +16.0 ps (runs stopped)
     - the update credit counter behind ``wup_ready`` became the worst
       endpoint
   * - 3. joined give-back
     - +35.7, +35.5 ps
     - +40.7 ps, electrical FAIL
     - a scan enable leaf of drive 1 drove ten SE pins over 33 um at
       0.333 ns against 0.32 ns
   * - 4. joined give-back, slew repair in the ECO stage
     - +35.7, +35.5 ps
     - +40.7, +45.8 ps, SIGNOFF PASS
     - signed off

The scan enable's leaves are sized at placement while ``scan_en`` is held
at 0, so the repair there sees them, but a leaf's loads came out long after
routing. The ECO stage of stepping D's layouts now lifts that hold, reads the
routed extraction and runs the design repair where a pin is over the slew or
capacitance limit: one buffer and one resize on the base outline, and five
nets routed anew on the revision. The worst slew of the base outline fell
to 0.217 ns in sign-off. The released layouts don't take this repair, so
their ECO stage is unchanged.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Target
     - 1 GHz grade, base
     - Stepping C 1 GHz, base
     - Stepping D, base
     - Stepping D, revision
   * - Setup slack at SS, 1.000 ns (>= 0)
     - +28.5 ps
     - -154.6 ps
     - +40.7 ps
     - +45.8 ps
   * - Setup slack at TT, FF
     - met
     - +121.0, +173.0 ps
     - +134.4, +183.4 ps
     - +144.9, +194.8 ps
   * - Hold slack at FF (>= 0, +10 ps planned)
     - +13.2 ps
     - +11.7 ps
     - +14.0 ps
     - +15.1 ps
   * - Shift mode setup at SS
     - +730.1 ps
     - -
     - +688.8 ps
     - +750.4 ps
   * - Static drop, worst rail (<= 2%)
     - 1.90%
     - 1.90%
     - 1.90%
     - 1.91%
   * - ``mops``, latency
     - 500, 10
     - 500, 10
     - 500, 10
     - 500, 10
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - same RTL
   * - Lines and branches covered
     - 99.4%, 99.0%
     - -
     - 99.4%, 99.0%
     - same RTL
   * - Synthesized cells, placed cells
     - 25,355
     - 25,273
     - 25,172, 34,050
     - same netlist, 33,896
   * - Utilization (sign-off)
     - 50.53%
     - -
     - 50.59%
     - 53.30%
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Excerpt of the base outline's sign-off timing at SS (worst paths)::

    0.0407 rel_ready (input port clocked by clk) -> u_release.u_release_queue.credits[4]
    0.0455 wup_ready (input port clocked by clk) -> u_release.u_update_queue.credits[3]
    0.0466 rel_ready (input port clocked by clk) -> u_release.u_release_queue.u_output_gate.u_cell
    0.0534 u_merge.m8_headroom[3] -> u_merge.w9_ranges[71]

The synthesized netlist at 1.000 ns and the placed and final netlists of
both outlines are proven equal to stepping D's RTL (equivalence runs of
``build/synth-1g-d``, ``build/flow-1g-d/2_place.v`` and the two
``6_final.v``), and the command's ``equiv`` and ``rtl`` checks passed on
both.

Drop-in
-------

Own checks of each layout against the released 850 MHz layout of stepping A
of its outline (``make check-stepping-d``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item (limit)
     - Base outline
     - Revision
   * - Die, rows, signal pins
     - same, 2,255 rows, 613 of 613
     - same, 2,255 rows, 613 of 613
   * - Supply pins, M8 and M9 straps, their vias, macro straps
     - all equal
     - all equal
   * - ``clk`` mean arrival at SS, FF (within 10 ps)
     - -2.8, -2.8 ps
     - +2.0, +0.1 ps
   * - ``ring_clk`` mean arrival at SS, FF (within 10 ps)
     - -1.7, +0.7 ps
     - -1.3, +0.3 ps
   * - Skew at SS (<= 80 ps), SLVT share (<= 35%)
     - 24.8 ps, 5.7%
     - 23.6 ps, 5.3%

Views
-----

``make views-readback-base-1g-d views-readback-narrow-1g-d`` wrote the
hand-off views of both layouts (manifests naming stepping D, the 1 GHz grade
and the outline) and read them back against the final DEF and the flat
block, one session a corner: 0 faults in both modes, and no difference over
0.97 ps at SS, TT or FF.

Not checked
-----------

The drop-in compares the supply pins, the M8 and M9 straps with their vias
and the macros' own straps, not the core grid's M5 to M7 straps, which
follow the same script. The mutant draws of the sign-off command have not
put a mutant on the three new registers; six hand-written mutants of the
new rule are caught by the bench (run record "Stepping D testbench, mutants
and protocol model"). SRAM timing and power rest on typical-only views and
are estimates. The routed worst endpoints and the final clock arrivals of
both layouts are in ``runs/stepping-d/``, copied by
``make stepping-d-record``.

.. image:: layout-1g-d.png
