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
       letter C; each directed case prints one result line. Two cases of
       the update path (``update_queue_wrap`` and
       ``add_without_update_credit``) are added to the collide run.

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
10 cycles. Both were run again with the two update-path cases in stepping
D's testbench (``build/signoff/d-survivors-bench`` and
``d-survivors-bench-c``), with the same verdicts and figures. Every run
checks the same operations over the same cycles on both steppings, except
collide, which runs the two new cases on stepping D alone.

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
     - 12,560, 114,988 on stepping C, 12,658, 129,628 on stepping D

The directed cases written for stepping C run inside these runs, and a case
that fails prints ``BENCH FAIL`` and fails its run. Stepping D's testbench
prints one line for each case. It was also run on stepping C's RTL with
``+stepping=C`` (``build/stepping-d-cross``, and again with the update-path
cases in ``build/stepping-d-survivors/cross``, 16 of 16 bench items each), so
that stepping C's cases print theirs:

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
   * - ``update_queue_wrap``
     - ``collide``
     - pass
     - pass
     - passed
   * - ``add_without_update_credit``
     - ``collide``
     - pass
     - pass
     - passed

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

Seeded draws
~~~~~~~~~~~~

The sign-off command cannot aim a draw at a module or at lines. Other draws
are taken with ``--seed``, and every one below ran on the RTL with the joined
give-back, one at a time::

    signoff run signoff/tomato_sra_1g_d.toml --only lock,design,bench,mutants --seed 5 --out build/signoff/d-mutants-seed5 -j 4

``mutants.csv`` gives each mutant's place as the file and line in stepping
D's copy, with the register whose logic it changes. The new lines of
``sra_merge.sv`` are 657 to 659 (reset), 677 to 679 (the three registers) and
726, 727, 729 and 730 (push count, first record, ``size_known_return`` and
``unreserve_updates``).

.. list-table::
   :header-rows: 1
   :widths: 8 26 26 12 28

   * - Seed
     - Caught, all
     - Caught, control logic
     - Time
     - On the new lines
   * - 4
     - 29 of 30 (96.7%), 1 set aside
     - 17 of 20 (85%), 1 equivalent
     - 344 s
     - none
   * - 5
     - 29 of 30 (96.7%), 1 equivalent, 1 set aside
     - 18 of 20 (90%)
     - 244 s
     - mutant 26, caught
   * - 6
     - 27 of 30 (90%), 1 equivalent
     - 18 of 20 (90%)
     - 302 s
     - none
   * - 7
     - 27 of 30 (90%)
     - 20 of 20 (100%), 1 equivalent
     - 196 s
     - none
   * - 8
     - 27 of 30 (90%), 1 set aside
     - 17 of 20 (85%)
     - 321 s
     - none
   * - 9
     - 29 of 30 (96.7%), 1 equivalent
     - 19 of 20 (95%)
     - 257 s
     - none
   * - 10
     - 27 of 30 (90%), 2 set aside
     - 20 of 20 (100%), 1 equivalent, 1 set aside
     - 283 s
     - none

Every draw passes both bars (85% of all, 70% in control logic). A draw with
``--seed 3`` ended after 41 mutants without a verdict or ``mutants.csv``,
because stepping D's copy was applied again under it, and was not repeated.

Of the seven draws only seed 5 put a mutant on the new lines, and
``backpressure +seed=2`` catches it::

    sra_merge.sv:677: 'return_update && m8_final_known' inverted in 'm8_add || (return_update && m8_final_known)', in the logic of u_merge.w9_connection_only

No draw put a mutant on ``w9_stream_update``, ``w9_give_back``, the push
count, the first record, ``size_known_return`` or ``unreserve_updates``. The
neighbouring terms of the last merge stage (``w9_frame``, ``w9_read``,
``w9_add``, ``w9_event``, ``w9_write_state``, ``w9_write_ranges``,
``w9_write_connection``, ``add_over_limit``, the event code and the event and
release give-backs) were drawn 18 times, and all of them were caught.

Two survivors sit on the update path that the new registers drive:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Seed, mutant
     - Change
     - Shows only when
   * - 8, 93
     - ``push_count == 2'd2`` stuck at 1 in the enable of the update queue's
       entry 15 (``sra_queue.sv:53``)
     - the entry after the tail still holds an update, so the queue is one
       entry short of full
   * - 10, 21
     - ``update_credits[2]`` stuck at 1 in ``add_credit``
       (``sra_issue.sv:85``)
     - a connection add arrives while no update credit is left

Each of the two now has a directed case in the collide run, added by
stepping D's testbench patch. The cases observe the ports alone.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Sequence and checks
   * - ``update_queue_wrap``
     - With ``wup_ready`` held, 72 size-known returns on slot 56 are
       offered and 16 fill the queue to one entry short of full (one
       credit left). ``wup_ready`` is then raised for exactly one cycle
       48 times, 30 cycles apart, so each step sends one update and lets
       one return push the next, and the tail goes round the 16 entries
       three times with the entry after it still holding an update. Every
       step must send exactly one update. The 72 updates are then compared
       word for word.
   * - ``add_without_update_credit``
     - With ``wup_ready`` held, 16 size-known returns on slot 57 leave one
       update credit, and a connection add takes it. A second add is
       written to COMMAND and must still be running in STATUS 300 cycles
       later, with no update sent. After ``wup_ready`` is raised the add
       must finish, and the 18 updates are compared word for word.

The ``wup_ready`` pulse is set up at the falling edge, so that the sink
drives it high for one rising edge only. Each mutant was written by hand
into a copy of stepping D's RTL in ``build/stepping-d-survivors/`` and run
through stepping D's bench::

    signoff run build/stepping-d-survivors/m93/config.toml --only design,bench --out build/signoff/d-survivors-93 -j 4

The mutants check runs its mutants on a netlist without the RTL's
assertions, so mutant 21 was also run with the update queue's assertion
taken out of the copy (``m21-bare``).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Mutant
     - Bench items
     - First failure (collide)
   * - 93
     - 15 of 16
     - ``update_queue_wrap``, 2 checks failed: the 7th, 23rd and 39th
       updates, once for every turn of the tail, are replaced by a later
       update of the same connection
   * - 21
     - 15 of 16
     - the queue's assertion stops the run when the second add is pushed
       (126,861 ns)
   * - 21, no assertion
     - 15 of 16
     - ``add_without_update_credit``, 2 checks failed: the add finishes
       with no credit (127,498 ns), and its update overwrites the oldest
       one held

Mutant 93 shows as a lost update in the scoreboard::

    BENCH FAIL scoreboard: no pending operation explains the outputs seen
      pending host return context 216 slot 56 consumed 7 (cycle 118689)
        predicts wup 00000000000000000004000000007071
        seen wup 00000000000000000004000000039c71

and mutant 21 without the assertion as::

    BENCH FAIL 127498 ns: a connection add finished with no update credit left and wup_ready held

The other eleven runs pass under each mutant. The unmutated RTL passes
both cases on steppings C and D (see above). The draws were not repeated,
so the mutants check has not yet counted these two mutants as caught.

Every survivor of the seeded draws is listed below. Only the two above
touch stepping D's change, and only they have a new test:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Seed
     - Survivors
   * - 4
     - ``t4_set[4]`` at a tag RAM's address, the ring's ``request_address``
       load, ``r6_inject`` of the lookup, bit 6 of ``sweep_count``
   * - 5
     - an update queue entry's gate clock inverted, the core reset stuck at 1
       in the release queue's ``stored``, the ring reset stuck at 1 in
       ``byte_index``
   * - 6
     - an event queue entry's gate clock inverted, ``out_valid`` stuck in the
       event queue load, bit 6 of a range RAM's address, bit 1 of
       ``table_losses + 1``, the core reset stuck at 1 in the release queue's
       ``sent``
   * - 7
     - a release queue entry's gate clock inverted, ``t4_set[5]`` at a tag
       RAM's address, ``held_sweep`` inverted
   * - 8
     - ``r6_sweep`` in a context RAM's enable, the read of ``u_fifo_high``
       stuck at 1, bit 3 of a range RAM's address, ``push_count == 2'd2`` in
       the update queue (above, now caught by ``update_queue_wrap``),
       ``push_count[0]`` in an event queue entry's enable,
       ``m8_end_inside`` in ``past_final``
   * - 9
     - the core reset stuck at 1 in ``select_connection_a``, ``t4_frame`` in
       ``carry_load``
   * - 10
     - the core reset stuck at 1 in ``r6_frame``, ``update_credits[2]`` in
       ``add_credit`` (above, now caught by
       ``add_without_update_credit``), bit 106 of a connection RAM's write
       data

Hand-written mutants
~~~~~~~~~~~~~~~~~~~~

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

- Seeds 4 to 10 were drawn on the RTL with the joined give-back (seed 3 gave
  no verdict). Only seed 5 reached the new lines (``w9_connection_only``,
  caught). ``w9_stream_update``, ``w9_give_back`` and the give-back terms
  are covered only by the six mutants written by hand.
- The two survivors on the update path, seed 8's mutant 93 and seed 10's
  mutant 21, are caught by ``update_queue_wrap`` and
  ``add_without_update_credit`` when written by hand into a copy of the RTL.
  Seeds 8 and 10 were not drawn again, so their figures above are those
  of the draws before the cases. The other survivors of the seeded draws
  still have no new test or proof.
- The default draw on the RTL with the joined give-back ran in the
  recording sign-off runs of both configurations (run record "Stepping D
  closure"): 29 of 30 caught, 19 of 20 in control logic, with lines and
  branches covered at 99.4% and 99.0%.
- Gate-level simulation, equivalence and the layout checks of stepping D
  are in the run record "Stepping D closure".
