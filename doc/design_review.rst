Tomato-SRA design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step, covering ordinary traffic, limits, errors and
mode changes, and the area, pin, timing, latency, scan and power budgets, and
reported only faults that they could show with a failing case. Each finding
was fixed in the plan before design work started, and none eases a
requirement. A second reading of the plan, made while this specification was
written, found five more cases (rows 9 to 13), which are fixed in Tomato-SRA
interface and Tomato-SRA design.

The reviewers recomputed and found sound the forward of depth one, the
alternating read and write cycles on single-port macros, the word budgets,
the macro area of 12,488 um2 with 50.0% utilization in the 250 x 156 um core
and 52.6% in the revision, the tag and connection stack against the core
height, signal routing over the macros on M5 to M7, the port budgets that
leave 501 to 671 ps inside the block, the derated SRAM read in M7, 16 scan
chains of 500 at 100 MHz, and the ring handshake at a reset of one side.
The outline was later fixed from the measured cell area, and its figures are
given in Tomato-SRA design, section "Macro area and outline".

Runs of the testbench are named by their plusargs in the last column, and a
physical check by the floorplan check script or the report of the whole
sign-off run that shows it. Later work that changes the architecture is
reviewed in the same way. Rows 14 to 16 are the items that release 1.0 left
open. Rows 17 to 19 are the findings of the review of the 1 GHz grade's plan
and limits, which was made before work on the grade by one reviewer who had
no part in them (Tomato-SRA design, section "Speed grade at 1 GHz"). Rows
20 to 24 are the findings of the review of stepping C, which sends no stream
window update for a host return on a stream whose final size is known
(Tomato-SRA interface, section "Host return processing"). Rows 25 to 29 are
the findings of the review of stepping C's revised patch after release 1.3,
which forms the new function above the registers' trees (Tomato-SRA design,
section "Stepping C: a change of function in metal"). Rows 30 to 34 are the
findings of the review of stepping D, stepping C's function in new base
layers of the 1 GHz grade, made before work on it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Frame B (bytes 1000 to 1999) arrives before frame A (bytes 0 to 999),
       then a retransmitted copy of A. The planned release descriptor was
       sent only when the delivered point moved and had no payload handle,
       so DMA placement could neither place B nor free the handle of the
       copy. A handle field did not fit in 128 bits beside the other fields.
     - high
     - One release descriptor for every merged frame, with handle, slot,
       context, signed 22-bit position, length, new delivered point, FIN
       reached and duplicate (127 bits). Every accepted frame leaves exactly
       once, on the release port or the slow path.
     - exactly-once scoreboard in every run, ``+test=fin`` (B, A, copy of
       A), ``+test=backpressure`` (reordered and duplicated frames)
   * - 2
     - Seven disjoint frames of one stream at ``RANGES`` = 6. The seventh
       went to the slow path with no way back, so the delivered point stayed
       at its gap and a later FIN below bytes already received was accepted.
       A frame that missed the tag just before its context was installed
       left the same gap.
     - high
     - A range overflow frame still raises the highest received end and the
       connection total. The ring's inject operation issues a descriptor as
       a frame, and software returns overflow frames and early misses
       through it.
     - ``+test=overflow`` (seven holes at ``RANGES`` = 6, overflow frames
       injected up to FIN reached, a later FIN below received bytes refused,
       install with frames of the stream waiting, five holes at
       ``RANGES`` = 4 in the reference model only), ``+test=errors`` (FIN
       below the highest received end)
   * - 3
     - A FIN-only frame at the delivered point gave last = first - 1, which
       wrapped to 0xFFFFF in 20 bits. The delivered point then moved by
       1,048,576 bytes that were never received. A FIN-only frame at a limit
       exactly 2^20 past the delivered point truncated to 0 the same way.
     - high
     - Offsets past the delivered point are held 21 bits wide, a frame of
       length 0 never enters the range list, and a FIN-only frame sets the
       final size and is released with FIN reached when the delivered point
       equals it.
     - ``+test=fin`` (FIN-only at the delivered point, at the 2^20 limit
       and inside the list, length 0 without FIN, both orders of [0,1000)
       and a FIN-only frame at 1000)
   * - 4
     - A frame accepted between slots lost the next slot to a host return on
       its round-robin turn or to a ring access with priority, and was
       released in cycle 13 or 14 with every output ready. At full load one
       ring access left a standing backlog, and every later frame took 12 or
       13 cycles.
     - high
     - The FIFO is bypassed while empty. A waiting frame always takes the
       next slot, and other operations take only slots that no frame claims.
       One operation ahead then gives at most 12 cycles.
     - ``+test=paced`` (``release_latency_cycles``), ``+test=collide``
       (frame and host return on one context in every phase of the slot,
       each released by cycle 12)
   * - 5
     - ``rel_ready`` low in one cycle and high in the next two, with the
       first descriptor shown. With ready registered at the boundary, the
       queue learned of the transfer a cycle late and sent the descriptor
       twice. Popping on the registered copy instead lost a descriptor when
       ready fell. The other three outputs failed the same way.
     - high
     - The ready input of each output interface drives its output register's
       load enable and its queue's pop directly, a port path of about
       500 ps into about 130 loads within the budgets.
     - ``+test=backpressure`` seeds 1 and 2 (random and patterned ready on
       all four outputs) and ``+test=collide`` (every ready toggling), each
       checking that valid and data hold until a transfer, port paths in the
       SS setup report of the whole sign-off run
   * - 6
     - Frames and host returns offered at one every two cycles, with a ring
       read every microsecond. Each ring access took a slot, so the FIFO
       gained an entry that never drained. After about 128 accesses the FIFO
       was full and the block fell to about 424 M operations a second, while
       the planned figure counted ring operations and hid the loss.
     - medium
     - Ring table operations take only slots that no frame or host return
       claims (see row 11 for the bound on their wait). The throughput figure
       counts frames and host returns alone.
     - ``+test=workload`` (frames and host returns at the full rate with
       counter reads over the ring throughout, ``mops`` at least 425),
       ``+test=paced`` (table reads at the line rate)
   * - 7
     - North pins were allowed up to 90% of the 250 um base width. The
       revision is 237.5 um wide and keeps north and south coordinates, so
       its east tenth starts at 213.75 um. A slow path pin at 220 um was
       legal in the base outline but not in the revision.
     - medium
     - North and south pins lie within 85.5% of the base width (207.57 um
       as built) in both outlines.
     - floorplan check script (pins) on the placed database of each
       outline
   * - 8
     - The planned 50 ps lead of the SRAM clocks was made of buffer delay,
       which at FF is about 0.54 of its SS value. The lead fell to about
       27 ps, and flip-flops launching into the macros' 50 ps hold missed it
       by 3 to 15 ps, which needed delay cells in channels sized for wires.
     - low
     - The lead is sized at FF (about 50 ps there). Its setup cost of about
       90 ps on the short write paths is budgeted at SS, and rows beside the
       macro pins keep room for the hold cells that remain.
     - FF hold report of the whole sign-off run, macro input pins
       included
   * - 9
     - Delivered point at 3 MiB. A late retransmission of bytes at 1 MiB,
       2 MiB below it, gave a 21-bit difference of 0 and was merged as new
       data at the delivered point. A frame starting 2 MiB past the
       delivered point wrapped into the window the same way and escaped the
       stream flow-control check.
     - high
     - The differences of start and end from the delivered point are formed
       49 bits wide with sign and narrowed to 21 bits only inside the
       window.
     - ``+test=errors`` (retransmission 2 MiB below the delivered point
       released as a duplicate, frame 2 MiB past it refused, frames 2^22 to
       2^47 bytes past and below four delivered points far from 0)
   * - 10
     - A connection with one stream that has a context and one that has
       none. Data of the second stream took the slow path and was delivered
       by software, but neither the connection total nor the data limit
       counted it. The peer's connection credit ran out, no connection
       window update followed, and the connection stalled.
     - high
     - The ring's ``CONNECTION_ADD`` operation adds to the connection total
       and data limit in one slot, sends a connection window update and
       checks the new total against the new limit.
     - ``+test=errors`` (slow path bytes of a stream without a context
       credited by connection add, then the new limit enforced),
       ``+test=ring`` (connection add with and without the flow-control
       event)
   * - 11
     - At line rate frames take 391 M of the 425 M slots a second, and host
       returns can claim every one of the 34 M that remain. A ring table
       operation waiting for a slot that neither claims never got one, so
       software could not read or install a table while returns kept
       coming.
     - medium
     - A table operation that has lost 8 slots to host returns takes the
       next slot that no frame claims.
     - ``+test=paced`` (30 table reads at the line rate with a host return
       about every ten frames, each finished within 200 ring cycles)
   * - 12
     - Software writes ``COMMAND`` and a ring reset arrives while the request
       is crossing into ``clk``. The reset cleared the ring node's command
       registers while the request was still in the synchronizer, and the
       core executed the cleared or half-changed command, for example a
       write to word 0 of another table.
     - high
     - The core copies the command into ``clk`` registers when it first
       sees the request, finishes from the copy and discards a result that
       is no longer awaited. The ring node's command registers are kept out
       of reset.
     - ``+test=ring_reset`` (ring reset while a command crosses in, while
       its answer crosses out, while a table write waits for a slot, and
       just after an inject command)
   * - 13
     - After a core reset the init sweep cleared the tag and connection valid
       bits but left stale context state words valid. Software reinstalled
       a connection, and a host return naming one of its old contexts raised
       that context's limit and sent window updates for a stream that no
       longer existed.
     - high
     - The sweep clears the valid bit of all 512 context state words. A host
       return to an invalid context, to a context of another slot or to an
       invalid connection changes nothing and gives a ``STALE_RETURN``
       event.
     - ``+test=core_reset`` (host return to a context valid before the
       reset, offered as the reset ends, and the words read back after a
       quiet reset)
   * - 14
     - A core reset reaches the ring node while it waits for the core's
       answer to a read, a write or a ``COMMAND`` write. No test cut an access
       there, so a lost answer, a stale or spurious response, or a command
       that runs twice would not have been seen.
     - medium
     - None needed: the RTL passes. Tomato-SRA interface, section "Resets",
       now states the outcome of an access in flight.
     - ``+test=ring_core_reset`` (reads, writes, a range-word ``COMMAND`` and
       an ``INJECT``, each cut at 80 points of the wait)
   * - 15
     - The revision's timing model gave ``evt_ready`` a hold figure at SS
       4.4 ps away from the flat block's, for a cause not found.
     - low
     - The model session timed two inputs of one gate that carry one signal
       as switching together. The views are now written with inputs timed
       one at a time, as sign-off times them.
     - run record "Read-back of the hand-off views"
   * - 16
     - A top that runs scan across its blocks had no timing model of the
       shift mode.
     - medium
     - Shift-mode models at SS and FF are written for both outlines.
     - run record "Read-back of the hand-off views"
   * - 17
     - The release budget of 640 ps runs across the spine, whose wires do
       not become faster with the clock. Scaled whole to 544 ps it cut DMA
       placement's share by far more than the clock's 15%; kept whole, it
       left the block 325 ps, and the revision's ``rel_ready`` path, which
       used 453 ps at 850 MHz, would miss by about 128 ps.
     - high
     - The release budget is the abutting 530 ps scaled to 451 ps, plus the
       110 ps of spine held: 561 ps, leaving 404 ps inside.
     - sign-off's port budgets of ``rel_*`` in ``tomato_sra_1g`` and
       ``tomato_sra_narrow_1g``; the worst ``rel_ready`` path in run record
       "Closure of the 1 GHz grade"
   * - 18
     - The grade's clock tree was bounded only by 350 ps. A tree with a mean
       arrival of 300 ps at SS, against the released 262 ps, sends every
       output 38 ps later than a top balanced for the 850 MHz layout
       assumes, and a faster tree takes the same from the inputs and from
       the neighbours' hold at FF.
     - medium
     - The grade's mean arrival at its registers at SS and at FF stays
       within 10 ps of the 850 MHz layout of the same outline. The tree is
       aimed at that layout's arrival, and the integration notes give both
       figures.
     - own clock-tree check on both outlines of the grade against the
       850 MHz layouts (``make check-clock-tree GRADE=1g``), seen to fail on
       ``tests/cases/clock_mean.def``
   * - 19
     - At exactly 1.000 ns the testbench's 10 ns ring clock is ten core
       cycles, so every ring edge lands at one phase of the core clock for
       the whole run, and the ring, crossing and reset runs test one
       alignment of the handshake.
     - medium
     - The workload and paced runs use 1.000 ns, for ``mops`` and the
       latency; the ring, crossing and reset runs use 0.997 ns, which
       sweeps the phase through a core cycle every 33 ring cycles.
     - the runs of ``design_1g.json``: ``+test=ring``, ``+test=core_reset``,
       ``+test=ring_reset`` and ``+test=ring_core_reset`` with
       ``+period_ns=0.997``, the others with ``+period_ns=1.0``
   * - 20
     - A host return on a stream whose final size is known reserves two
       update queue entries at issue and pushes one, so it must give one
       back, or each such return leaks a credit until host returns stall.
       In every released netlist the give-back term of the update queue's
       credit counter takes only the values 0 and 2. A plain give-back of
       one needs a 5-bit incrementer of about 11 gates at the counter, which
       stands beside the issue stage about 120 um from the queue.
     - high
     - The give-back is written with terms that the counter already has:
       two given back and one reserved, in the write cycle of the last merge
       stage, in which no reservation falls. An assertion checks that no
       reservation falls in that cycle. The counter is a timed endpoint of
       the patch.
     - the assertion of stepping C's RTL patch, checked in every testbench
       run; ``+test=collide +stepping=C`` (returns on streams whose final
       size is known, with ``wup_ready`` toggled at random, ending with the
       update credits full); the gates and spare groups of each layout's
       patch record; setup at SS of the counter's paths in the four layouts
   * - 21
     - Stepping C is written into the released RTL as one source for all
       steppings, and the testbench and model are unlocked for it. Synthesis
       run again can then move the netlists and layouts of steppings A and B
       and of the 1 GHz grade, and stepping C's frozen comparison would be
       made against a rebuilt stepping B, not against the layouts whose
       masks were made.
     - high
     - The released RTL, testbench and model stay as released. Stepping C's
       changes are patches in ``eco/``, applied to a copy that stepping C's
       configurations judge. The netlists and layouts of steppings A and B
       and of the 1 GHz grade rebuild byte-identical.
     - checksums of the netlists and final DEFs of the six released
       configurations in the release record, against those of release 1.2;
       ``signoff lock`` on every configuration
   * - 22
     - The nets where stepping C first differs are register outputs whose
       trees also feed scan-in pins. ``w9_return_update`` reaches a scan-in
       pin in the parser through a hold buffer, and ``w9_add`` one in the
       merge stage through a rebuffer. If the whole net took the new
       function, every shift would corrupt the chain, while the equivalence
       check and the RTL runs, with ``scan_en`` held low, would still pass.
     - medium
     - Only functional loads move to a patch. Every scan-in pin stays on its
       old net.
     - scan shift simulation through every chain of the four layouts of
       stepping C (``make check-scan``)
   * - 23
     - The patch roots drive large trees. ``w9_add`` is an x4 scan flip-flop
       that drives about 170 pins through 11 buffers. A spare gate of drive
       1 as the new root would miss setup at 1 GHz, where the base outline
       and the revision close with 28.5 and 15.1 ps at SS, and a change in
       metal alone can neither resize nor move a cell.
     - medium
     - The slack of each patched path is read at the period of each grade
       before the cut is chosen. Cuts are taken below the root buffer, with
       a spare buffer for each subtree that carries the new function.
     - setup at SS before and after the patch of every patched endpoint in
       the four layouts, in the patch record; sign-off setup of
       ``tomato_sra_c``, ``tomato_sra_narrow_c``, ``tomato_sra_1g_c`` and
       ``tomato_sra_narrow_1g_c``
   * - 24
     - A patch that used a spare flip-flop would leave that bit off the scan
       chains, since the spare flip-flops have no scan, against full scan.
     - low
     - A patch that needs a register needs new base layers.
     - own scan check on the four layouts of stepping C
       (``make check-scan``), which fails on a spare flip-flop in use
   * - 25
     - The first patch moved 106 of about 130 leaf loads of ``w9_add``'s tree
       pin by pin onto spare gates of drive 1 in 18 groups, because the
       loads that keep the old function share almost every leaf net with
       those that take the new one. It gave up the sized tree and missed
       setup by 617 ps at 850 MHz and by over 1 ns at 1 GHz.
     - high
     - The new function is formed at the inputs of the tree's root buffers,
       so that the tree carries it, and the loads that keep the old
       function move off. Variants that only change the buffering of one
       structure count as one attempt.
     - the patch of each layout (``reports/eco_patch.rpt``), setup at SS
       before and after of every endpoint that a moved pin reaches
       (``reports/eco_endpoints.rpt``), the worst patched paths stage by
       stage (``reports/eco_paths.rpt``), and the sign-off of the four
       configurations of stepping C
   * - 26
     - Nine AND2 gates below ``w9_add``'s tree form its inverse with a bit
       of ``m8_context`` for both the event records and the update queue's
       first record. Left on the gates, a size-known return on context 0x1A5
       in slot 0x003 sends a connection update for slot 0x1A7. Moved to the
       new function, a clamped size-known return's event shows context 0.
     - high
     - A tree gate that serves both functions keeps the old one, and its
       update-queue loads take a spare copy of it from the new select.
     - ``+test=fin +stepping=C`` (size-known returns on context 0x1A5 in
       slot 0x05A and on 0x05A in slot 0x1A5, clamped size-known returns
       with the event's slot and context checked at the port); the
       equivalence proof of each patched layout
       (``reports/eco_equivalence.rpt``)
   * - 27
     - ``w9_add`` has a QN output only. Ten event output register pins of
       the old function sit on nets of true polarity shared with
       update-queue loads. Moved onto the register's output or a buffer of
       it, an event of context 0x1A5 that goes straight into the empty
       event queue's output register shows context 0.
     - medium
     - Loads of the old function keep their polarity: a buffer for loads of
       QN polarity, an inverter for loads of true polarity.
     - ``+test=fin +stepping=C`` (a FIN frame past the final size and a
       stale return, each event into an empty event queue, context 0x1A5
       checked); the equivalence proof of each patched layout
   * - 28
     - The new function launches from ``w9_return_update`` and
       ``w9_state[69]``, scan flip-flops of drive 1, and reaches the root
       buffers 95 to 140 ps after ``w9_add`` does. The added load also slows
       the other paths of those registers.
     - high
     - The select is formed in the spare group nearest the three launching
       registers, each new load on a register is counted, every endpoint is
       timed at both periods, and the plan names the further structures to
       try if a grade still misses.
     - the worst patched paths stage by stage before and after
       (``reports/eco_paths.rpt``) and the setup at SS of the whole layout
       and of every endpoint that a moved pin reaches (``reports/eco.rpt``)
       of the four layouts; the run record "Stepping C closure", sections
       "Attempts" and "Sign-off"
   * - 29
     - On the 1 GHz layouts, bit 0 of the identity set from the decode of
       address 0x000 alone would read 1 after a refused ring write of 0 to
       0x000, after a BUSY read of 0x000, and after idle cycles with the
       address at 0x000.
     - medium
     - The term is qualified as bit 1's read data is: on a ring request only,
       and not on a write or on a read while the core is not ready.
     - ``+test=ring +stepping=C`` at both grades (writes to 0x000 refused with
       the data echoed, reads of 0x000 during a core reset, identity reads
       after idle cycles); the equivalence proof of each patched layout. The
       ring node answers a refused write and a BUSY read from its own
       registers and captures a read's data in the cycle after the load, so
       the ring runs can't show a fault of this term, and only the proof
       covers it.
   * - 30
     - Stepping D's change written into the working RTL, or its spare mix
       into the placement scripts, would stop stepping C's patch from
       applying and change the netlists and layouts of every earlier
       stepping.
     - high
     - Stepping D's RTL, identity, testbench and model changes are patches
       applied after stepping C's to a copy; its spare plan is a file of its
       own that only stepping D's layouts read.
     - ``make check-earlier-layouts``: the ten earlier final DEFs and
       netlists and the five synthesized netlists against release 1.4's
       full checksums, in the run record "Release 1.5 sign-off";
       ``signoff lock`` in every configuration's run
   * - 31
     - The flow aimed the clock tree and ran the drop-in and mean-arrival
       checks against a layout derived from the stepping's own grade, so a
       copy for stepping D would have held it to nothing tied to the
       released layout.
     - high
     - Stepping D's tree is aimed at the released 850 MHz layout of stepping
       A of the same outline, and the own drop-in and clock-tree checks take
       that layout as their reference.
     - ``make check-stepping-d`` of both outlines: the drop-in (die, rows,
       613 pins, supply pins, M8 and M9 straps and vias, macro straps) and
       the mean arrival of ``clk`` and ``ring_clk`` at SS, TT and FF against
       the released layout; the run record "Stepping D closure"
   * - 32
     - The GDS writer stamps the time, so rebuilt GDS files never compare
       byte for byte, and release 1.4's record held only 8-digit prefixes of
       the checksums.
     - medium
     - The earlier layouts are compared by final DEF and netlist, with the
       full checksums committed.
     - ``make check-earlier-layouts`` against ``runs/release-1.4.md5``, seen
       to fail on a changed checksum; the run record "Release 1.5 sign-off"
   * - 33
     - The patched testbench and model chose the new return rule by the
       letter C, so on stepping D every case of stepping C would have been
       skipped silently and the model would have expected the stream
       update.
     - medium
     - The rule is chosen by the stepping's identity (0x53524103 and above),
       and stepping D's identity is known to the model.
     - stepping D's 16 bench runs at the 1 GHz grade's periods beside
       stepping C's, each directed case printing its result, and six
       mutants of the new rule caught (run record "Stepping D testbench,
       mutants and protocol model")
   * - 34
     - Spare flip-flops inserted after stitching would stay off the chains
       with every check passing; ring clock spares spread over the core
       would move ``ring_clk``'s mean arrival by about 11 ps; groups in one
       outline only would stop the revision's restitch by name.
     - medium
     - Scan spares are placed before stitching, the scan check fails a scan
       spare off a chain of its own clock, ring clock spares sit only in
       the group beside the ring node, and both outlines have the same
       groups.
     - ``make check-scan-selftest`` (a scan spare left off its chain and one
       on a chain of the other clock are refused), ``make check-stepping-d``
       of both outlines (56 scan spares on chains, 3 ring clock spares in
       ``spare_ring``), the revision's restitch from the base's chains
