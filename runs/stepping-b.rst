Stepping B by a metal-only change
=================================

Stepping B reads 0x53524102 from the ``ID`` register. It was made from
stepping A's final layout of each outline by ``make stepping-b``: stepping B's
netlist (``make synth STEPPING=B``, 26,113 cells, synthesized anew from
``design_b.json``), then ``make eco-b`` on each outline. Every figure below
comes from those runs and from the sign-off runs with ``--record`` of
``signoff/tomato_sra_b.toml`` and ``signoff/tomato_sra_narrow_b.toml``.

Testbench
---------

Every testbench run ends with a read of the ``ID`` register, and the value
that it expects comes from the run's ``+stepping`` plusarg, never from the
RTL. All 12 runs pass on both steppings. Stepping A's RTL run with
``+test=fin +stepping=B`` fails as it must::

    BENCH FAIL 33678 ns: register 000 reads 53524101, expected 53524102

The new run ``+test=ring_core_reset`` cuts ring reads, writes, a range-word
``COMMAND`` and an ``INJECT`` with a core reset at 80 points of the ring
node's wait for the core, and passes on the frozen RTL. On two altered
copies of the RTL, kept outside the repository, it failed: one whose ring
node ignores the core reset while it waits (an ``EVENT_MASK`` read got no
answer), and one that keeps a pending table request across the reset (the
range word read back neither its old nor its written value). Line coverage
rose from 98.5% to 99.4% and branch coverage from 98.4% to 99.0%.

Patch
-----

The patch step found two registers whose next state differs, each on 47 of
65,536 random vectors: ``u_csr.register_read_data[0]`` and ``[1]``, the
read data of an ``ID`` access. Cutting stepping B's fan-in cones at nets that
stepping A also has would have needed 245 and 124 gates, because the new
synthesis shares no structure near those registers. The patch instead
combines each register's old data net with a few nets of its own cone: bit 0
becomes the old value with the identity read masked off, and bit 1 the old
value or that read. Both are proven equal to stepping B by BDD. A random
simulation of the patched netlist against stepping B's gave 0 mismatches at
8,681 compare points over 131,072 vectors.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - Gate
     - Kind
     - Inputs
     - Output
   * - g0
     - NAND2
     - address decode ``_09353_``, request ``_09369_``
     - ``eco_net_0``
   * - g1
     - OAI21
     - ``_09975_``, ``eco_net_0``, old bit 1 inverted ``_10002_``
     - ``eco_net_1``, bit 1
   * - g2
     - NOR2
     - ``_09975_``, ``eco_net_0``
     - ``eco_net_2``
   * - g3
     - NOR2
     - old bit 0 inverted ``_09977_``, ``eco_net_2``
     - ``eco_net_3``, bit 0

Spares, nets and masks
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Base outline
     - Revision
   * - Spares used
     - ``spare_44_nand2_0``, ``_oai21_0``, ``_nor2_0``, ``_nor2_1`` at
       (89.6 to 90.3, 138.2 to 138.5) um
     - ``spare_40_nand2_0``, ``_oai21_0``, ``_nor2_0``, ``_nor2_1`` at
       (79.1 to 80.8, 135.8) um
   * - Nets rerouted
     - 12: 4 new, 5 that gained a pin, the 2 old data nets, the tie net
     - 12, the same
   * - Route tries
     - up to M3 left 2 violations; up to M4 chosen, 0 violations
     - up to M3 left 3; up to M4 chosen, 0 violations
   * - Masks changed (GDS against stepping A)
     - V1, M2, V2, M3, V3, M4
     - V1, M2, V2, M3, V3, M4, V4, M5
   * - Held nets byte-identical in the DEF
     - 35,495, of which 631 clock nets
     - 35,075, of which 427 clock nets
   * - Stage run time (4 threads)
     - 130 s, of which 38 s the patch and 29 s the GDS merge
     - 165 s

In the revision, the request net ``_09369_`` (48 pins) already runs on M5,
and its new branch stays there, which adds V4 and M5. The DEF comparison also
counts M1, because the cuts of new and removed V1 vias have M1 enclosures,
but these lie inside the cells' pins and the M1 mask does not change. The
sign-off configurations therefore hold V4 and above (revision: V5 and above)
unchanged, and let M1 to M4 (revision: M5) change. The old data gates
``_29128_`` and ``_29153_`` stay in place with open outputs.

Timing
------

The stage's own timing, with extracted wires, before and after the change:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path group (ps)
     - Base, A
     - Base, B
     - Revision, A
     - Revision, B
   * - Whole design, setup at SS
     - +51.1
     - +51.1
     - +55.3
     - +55.3
   * - Whole design, hold at FF
     - +12.5
     - +12.5
     - +13.7
     - +13.7
   * - ``register_read_data[0]`` D, setup at SS
     - +487.3
     - +415.6
     - +416.5
     - +383.6
   * - ``register_read_data[0]`` D, hold at FF
     - +61.3
     - +83.4
     - +64.9
     - +79.4
   * - ``register_read_data[1]`` D, setup at SS
     - +339.0
     - +266.3
     - +348.6
     - +272.9
   * - ``register_read_data[1]`` D, hold at FF
     - +53.2
     - +65.8
     - +55.8
     - +75.5

Sign-off
--------

Both outlines of stepping B gave::

    SIGNOFF PASS tomato_sra_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS tomato_sra_narrow_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       12 of 12 items passed

``frozen`` found 0 cells added, removed, resized or moved, 12 nets rerouted,
and no change of ports, pins, outline or base layers, nor of any layer from
V4 (revision: V5) to M9. ``equiv`` proves the routed netlist equal to stepping
B's netlist, and ``rtl`` to stepping B's RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sign-off (ps)
     - Base, A
     - Base, B
     - Revision, A
     - Revision, B
   * - Setup at SS
     - +54.7
     - +54.7
     - +47.8
     - +47.8
   * - Hold at FF, both modes
     - +13.9
     - +13.9
     - +12.5
     - +12.5

The own checks that a metal-only change can touch (``make check-stepping-b``)
pass on both outlines: the spare check counts 4 spares in use and 1,241
inputs still tied, the scan chains trace and flush as in stepping A, and the
four-state reset check passes on stepping B's netlist and layout.
