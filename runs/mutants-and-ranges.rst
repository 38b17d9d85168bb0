Surviving mutants, the queue assertion and the range fallback
=============================================================

Three of the 30 mutants that the sign-off command draws survived the
testbench, an assertion in ``sra_queue`` could fire before reset from a
random start, and ``RANGES`` 4 had run only in the reference model. The RTL
was not changed for any of them, apart from the assertion.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - Mutant
     - Change
     - Outcome
     - Reason
   * - 24
     - ``sra_intake`` room computation: ``frm_ready`` rises one cycle late
       once a full FIFO drains
     - killed
     - new check in ``+test=overflow``
   * - 4
     - ``sra_ring_cdc``: ``request_dropped`` never set
     - equivalent
     - cannot differ at the specified clocks
   * - 102
     - ``sra_merge``: the overflow flag stuck at 0 on the range write-back
     - equivalent
     - writes the word it read

Mutant 24 is caught by the overflow run. While its held frames refill a full
intake, each FIFO read frees the only entry and sets ``frm_ready`` at that
edge (Tomato-SRA design, section "Intake FIFO"), and the frame that was read
leaves eight cycles after the read (section "Release latency"). Every refill
transfer must therefore have a release or slow path output seven cycles
later. The design meets this on all 255 refill transfers and the mutant
misses it on 128. Tomato-SRA interface leaves the ready timing free, so the
check rests on the design document's pipeline, not on the port rules.

Mutant 4 is equivalent at the specified clocks. ``request_dropped`` is read
only at the last of the two cycles of the access state. Without it, only the
request seen at that last edge counts, where the design also needs it high
one cycle earlier. The two differ only if the synchronized request falls and
rises again within about two ``clk`` cycles. The request is a ``ring_clk``
register, high for at least 10 ns (about 8 ``clk`` cycles) and, once low,
low for at least one 8-byte packet (about 100 ns). That needs a core clock
below about 18 MHz. For the same reason the design's own discard branch in
``sra_ring_cdc`` is never reached, and coverage lists it. A case with a ring
reset while the node waits for the acknowledge was added (the command runs
once, its answer is lost and the handshake returns to idle). It passes on
the design and on the mutant, because the core has acknowledged by then.

Mutant 102 is equivalent. For an overflow frame nothing is placed, no range
is joined, and neither the valid bits nor the offsets move, so the word
written back is the stored word itself, read from the memory or forwarded
from the write stage. In a copy of the RTL with the mutant applied, all 51
such write-backs in the overflow, errors and back-pressure runs wrote exactly
the stored word. The only other effect is that the memory model shows ``x``
on its read port for one cycle, in which nothing samples it. The sign-off
command's proof cannot show this, because it cuts the memories out.

After the change, the sign-off command's function checks gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Bench runs passing
     - 11 of 11
     - 11 of 11
   * - Lines, branches covered
     - 98.49%, 98.37%
     - 98.49%, 98.36%
   * - Mutants caught, all
     - 28 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20

The one line and branch fewer are the reset test around the assertion, which
became part of the assertion itself.

Queue assertion
---------------

The occupancy assertion in ``sra_queue`` was an immediate assertion under
``if (rst_n)``. Its ``rst_n`` is the synchronized reset, which from a random
start can read high at the first two edges. The bench built from a random
start (``+verilator+seed+2 +verilator+rand+reset+2 +test=fin``) stopped at
1 ns with "push without a reserved entry" in ``u_release.u_update_queue``.
Over seeds 1 to 5, 22 of 55 runs failed, every run of seeds 2 and 4.
``disable iff`` on the reset alone still failed with seeds 2 and 4. The
assertion is now concurrent, disabled while the reset is low, and checks only
once the reset was high two edges before. All 55 runs then passed, and 88 of
88 with seeds 1 to 8. A queue built with four extra credits still trips it
after reset, at 9.69 us in the overflow run.

The sign-off command starts its mutant runs from all ones on a netlist
without assertions and its bench from zeros, so it never showed the fault.

Range fallback
--------------

``make ranges`` (outside CI) runs every bench run of ``design.json`` with
``SRA_RANGES`` set to 4 and to 5. The define sets the testbench's range
count and, through a ``defparam`` compiled only when it is set, the design's
``RANGES``::

    RANGES 4: 11 passed, 0 failed
    RANGES 5: 11 passed, 0 failed

The first runs failed, on the testbench. The overflow cases assumed six
ranges and now count from ``RANGES``, with the same stimulus at 6. The
scoreboard compared only the heads of its queues and, at 5 with back-pressure
seed 2, committed a frame ahead of a host return that had gone first. It now
looks past the head of the other queues. That fault could also have shown at
6 with other seeds.
