Stepping D testbench, mutants and protocol model
================================================

Stepping D (identity 0x53524104) takes stepping C's window updates into new
base layers of the 1 GHz grade. A host return on a valid context whose final
size is known sends only the connection's window update (RFC 9000, section
13.3). In ``sra_merge`` the push is decided one stage early, into three W9
registers of their own:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Set for
   * - ``w9_connection_only``
     - a connection add, or a return that updates a context whose final size
       is known (bit 0 of the push count, and the select of the first record)
   * - ``w9_stream_update``
     - any other return that updates its context (bit 1 of the push count)
   * - ``w9_give_back``
     - the size-known return, which gives back the two entries it reserved
       and reserves one again in the same cycle, as in stepping C

Stepping C's assertion that no update reservation falls in a write cycle of
the last merge stage stays. A direct give-back of one entry was tried first
and put the credit counter's adder behind the late window update ready, so
it was dropped for timing. The default mutant draw below ran on that first
RTL. Every other figure here is from the RTL with the joined give-back.

Testbench and model
-------------------

Stepping D's testbench and reference model are stepping C's, with the
patches in ``eco/stepping_d/`` applied after stepping C's to the copy in
``build/stepping-d`` (``make stepping-d-source``). The released ``tb/`` and
``model/`` are not changed, and ``signoff lock`` passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``model.patch``
     - identity 0x53524104 for stepping D; ``size_known_connection_only()``,
       true for every stepping whose identity is 0x53524103 or above, chooses
       the model's return rule
   * - ``tb.patch``
     - the size-known cases and the clamped-return check of the errors run
       are chosen by ``size_known_connection_only()``, no longer by the
       letter C; each directed case prints one result line

Stepping C's copy is built from stepping C's patches alone and is
byte-identical to a fresh application of them, so nothing of stepping D
reaches stepping C's configurations.

Bench runs
----------

Both benches were run at the 1 GHz grade's periods (1.0 ns for workload and
paced runs, 0.997 ns for ring, crossing and reset runs)::

    signoff run signoff/tomato_sra_1g_c.toml --only lock,design,bench --out build/signoff/d-bench-c -j 4
    signoff run signoff/tomato_sra_1g_d.toml --only lock,design,bench --out build/signoff/d-bench -j 4

Each gave 16 of 16 bench items, ``bench_mops`` 500 and a release latency of
10 cycles. Every run checks the same operations over the same cycles on both
steppings.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Run
     - Stepping C
     - Stepping D
     - Operations checked, cycles (both)
   * - ``workload``
     - pass
     - pass
     - 8,886, 40,918
   * - ``paced``
     - pass
     - pass
     - 24,096, 66,638
   * - ``backpressure +seed=1``
     - pass
     - pass
     - 1,915, 32,178
   * - ``backpressure +seed=2``
     - pass
     - pass
     - 1,513, 31,258
   * - ``errors``
     - pass
     - pass
     - 1,493, 121,898
   * - ``fin``
     - pass
     - pass
     - 119, 73,798
   * - ``overflow``
     - pass
     - pass
     - 575, 97,418
   * - ``ring``
     - pass
     - pass
     - 921, 114,567
   * - ``core_reset``
     - pass
     - pass
     - 4,069, 123,415
   * - ``ring_reset``
     - pass
     - pass
     - 10,240, 38,876
   * - ``ring_core_reset``
     - pass
     - pass
     - 40, 661,471
   * - ``collide``
     - pass
     - pass
     - 12,560, 114,988

The directed cases written for stepping C run inside these runs, and a case
that fails prints ``BENCH FAIL`` and fails its run. Stepping D's testbench
prints one line for each case. It was also run on stepping C's RTL with
``+stepping=C`` (``build/stepping-d-cross``, 16 of 16 bench items), so that
stepping C's cases print theirs:

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 12 24

   * - Case
     - Run
     - Stepping C
     - Stepping D
     - Printed (both)
   * - clamped size-known return
     - ``errors``
     - pass
     - pass
     - no line of its own (a check of the released errors case)
   * - ``every_way_bit``
     - ``errors``
     - pass
     - pass
     - passed
   * - ``connection_over_limit``
     - ``errors``
     - pass
     - pass
     - passed
   * - ``event_count_past_1024``
     - ``errors``
     - pass
     - pass
     - passed
   * - ``known_size_returns``
     - ``fin``
     - pass
     - pass
     - passed
   * - ``known_return_fields``
     - ``fin``
     - pass
     - pass
     - passed
   * - ``fin_beside_return(1)``
     - ``overflow``
     - pass
     - pass
     - passed, 7 of 16 returns in the next slot, 9 first
   * - ``fin_beside_return(0)``
     - ``collide``
     - pass
     - pass
     - passed, 7 of 16 returns in the next slot, 9 first
   * - ``known_return_burst``
     - ``collide``
     - pass
     - pass
     - passed
   * - ``known_returns_reset``
     - ``core_reset``
     - pass
     - pass
     - passed
   * - ``identity_reads``
     - ``ring``
     - pass
     - pass
     - passed, 3 reads BUSY in the sweep

Mutants and coverage
--------------------

The default draw on stepping D's first RTL, with the direct give-back::

    signoff run signoff/tomato_sra_1g_d.toml --only lock,design,bench,coverage,mutants --out build/signoff/d-mutants -j 4

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Stepping D, default draw
   * - mutants caught, all
     - 29 of 30 (96.7%, at least 85%), 2 more proven equivalent
   * - mutants caught, control logic
     - 19 of 20 (95%, at least 70%), 1 more proven equivalent
   * - lines covered
     - 661 of 665 (99.4%)
   * - branches covered
     - 296 of 299 (99.0%)
   * - time of the mutants check
     - 353 s

The two survivors are the released design's mutants 4 (``request_dropped``
of the ring crossing inverted) and 102 (``overflow`` stuck at 0 in the range
write-back), both equivalent at the specified clocks (run record "Surviving
mutants, the queue assertion and the range fallback"). No mutant of this
draw lies on the new registers or on the push count, first record and
give-back that they drive.

A second draw, ``--seed 4`` (``--only lock,design,bench,mutants``), caught
29 of 30 mutants (96.7%) and 17 of 20 in control logic (85%). It puts four
mutants into the last merge stage (``w9_frame``, ``w9_read``, ``w9_add`` and
the event give-back), all caught, but none on the three new registers or the
terms that they drive. A draw with ``--seed 3`` ended after 41 mutants without
a verdict or ``mutants.csv``, when stepping D's copy was applied again under
it, and was not repeated.

Six mutants of the new rule, written by hand into copies of ``sra_merge`` in
``build/stepping-d-mutants/``, were run through stepping D's bench
(``--only design,bench``). Every one is caught:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Mutant
     - Change
     - Runs that fail
   * - ``both_updates``
     - the size-known return pushes both updates and gives nothing back
       (stepping B's rule)
     - backpressure 1 and 2, collide, core_reset, errors, fin, overflow
   * - ``count_three``
     - ``w9_stream_update`` ignores the final size, so the push count is 3
     - backpressure 1 and 2, collide, core_reset, errors, fin, overflow
   * - ``no_give_back``
     - ``w9_give_back`` stuck at 0
     - backpressure 1 and 2, collide, core_reset, fin
   * - ``give_back_every_return``
     - every return that updates its context gives one entry back
     - backpressure 1, collide, paced, ring_reset, workload
   * - ``no_reserve_again``
     - the size-known return gives two entries back and reserves none again
     - backpressure 1, fin
   * - ``first_record_stream``
     - the first record selected by ``w9_add`` alone
     - backpressure 1 and 2, collide, core_reset, errors, fin, overflow

The lost give-back shows as a queue that stops taking returns (``fin``)::

    BENCH FAIL 101879 ns: outputs did not drain: 0 frames, 1 returns, 0 table operations pending
    BENCH FAIL 101879 ns: stale host return on context 05a in slot 1a5: the 0 events sent are not the 1 expected

Protocol model
--------------

``make model-d`` runs stepping C's protocol model (``stream_rules``) from
stepping D's copy with the settings of ``make model-c``. It found no error in
3,918,904 states and 33,247,012 rule firings (102 s on 4 threads), the same
figures as stepping C's. The model describes the ports alone, so stepping
D's copy of it is stepping C's. On a copy whose return pushes the stream
update after the final size is known the target fails within 781 states::

    Assertion failed: build/stepping-d-badmodel/model/stream_rules.m:200.3-94: stream update after the final size is known

What is open
------------

- No draw of the sign-off command has yet put a mutant on the new registers.
  Seeds 3 (no verdict) and 4 were tried, and the new rule is covered by the
  six mutants written by hand.
- The survivors of the seed-4 draw (``t4_set[4]`` at a tag RAM's address,
  the ring's ``request_address`` load, ``r6_inject`` of the lookup, bit 6 of
  ``sweep_count``) are listed, with no new test or proof.
- The default draw was not run again on the RTL with the joined give-back.
- Gate-level simulation, equivalence and every layout check of stepping D
  were not run here.
