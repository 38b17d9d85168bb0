Model checking
==============

Two Murphi models check the stream rules and the read-merge-write pipeline of
the interface specification before the merge RTL is written. Both are in
``model/`` and run with ``make model``, which generates each checker with
rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four threads. All
generated files go to ``build/model/``. The target installs nothing and fails
when rumur is missing, when a check fails, when a liveness property is
violated or when a cover point is never reached. It runs outside CI.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 14

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``stream_rules.m``
     - 4,164,934
     - 34,989,926
     - 108 s
   * - ``pipeline.m``
     - 5,169,224
     - 17,467,375
     - 51 s

``make model`` takes about three minutes with generation and compilation.
Fields that a state no longer uses are undefined, so that they do not
multiply the states.

Stream rules
------------

The model follows one connection through frames, host returns and software,
one operation a step, with every message that a state does not expect
treated as an error. The block applies the rules of Frame processing and
Host return processing as written, with offsets past the delivered point
held in fields of the same relative width as the context state word.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Behaviour in the model
   * - Connection
     - one slot, data limit 4 bytes at the start
   * - Streams
     - a long stream of 4 bytes, installed at the start, and a short stream
       of 1 byte that software installs at any point
   * - Window
     - 4 bytes (standing for 2^20), stream limit 4 at install, ``RANGES`` 1
   * - Peer
     - sends any frame of 0 to 2 bytes, with or without FIN, that its own
       view of the credit and final size allows, in any order and any number
       of times. In the second kind of run its last frame may break a rule,
       and software closes the connection on the protocol error.
   * - Host
     - returns every byte consumed so far, one return in flight
   * - Software
     - keeps one copy of each overflowed or missed frame, injects it at any
       time, and removes a finished stream
   * - Outputs
     - DMA placement and software take releases, slow path descriptors and
       events at once. Window updates reach the peer through a queue of two.

The checks are:

* Every accepted frame leaves exactly once, on the release port or the slow
  path.
* DMA placement tracks the delivered point from release to release. The
  delivered point never moves back and never passes a byte that no release
  carried, ``fin_reached`` is never set short of the final size, and a
  duplicate carries no new byte.
* A known final size never changes and no accepted byte lies at or past it.
* The highest received end stays within the stream limit. The connection
  total equals the sum of the streams' highest received ends and stays
  within the data limit. The peer never holds more credit than the block.
* An honest peer and host never cause a protocol error or an event, and an
  injected overflow frame never fails a check.
* Window updates never move a limit back.
* In every honest run, from every state, both streams can still finish and
  every held frame can be injected (a liveness property).

The model leaves out more than one connection, ``RANGES`` above 1, partial
and concurrent host returns, a host that returns more than it consumed, the
order between output ports, the wide-offset and stream-ID checks, connection
add, the reuse of a context index by a new stream, a core reset and a peer
that breaks more than one rule.

Stepping C
~~~~~~~~~~

Stepping C's model is the released one with the patch of
``eco/stepping_c/model.patch`` applied to the copy in ``build/stepping-c``,
and ``make model-c`` runs it into ``build/model-c``. A host return still
raises and clamps the stream limit and raises the connection limit by the
whole amount, but it queues the stream's window update only while the final
size is unknown. Every queued update asserts that no stream update leaves
for a stream whose final size is known, and two cover points show a return
before and after the final size is known. The block still waits for room
for two records before it takes a return, as it does in every stepping.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 14

   * - Run
     - States
     - Rules fired
     - Result
   * - stepping C
     - 3,918,904
     - 33,247,012
     - no error found, 91 s
   * - stepping C with the released return rule
     - 773
     - 4,117
     - assertion "stream update after the final size is known" fails

The failing trace is a frame of two bytes, a FIN frame, a host return of four
bytes and the block taking the return. The model does not cover a return in
the slot right after a FIN frame as a case of its own, since it takes each
operation in one step.

Pipeline
--------

The model runs the core cycle by cycle. Operations issue in even cycles,
at F2 or from F1 by the FIFO bypass, and pass P3, T4 (tag read), T5 (tag
compare and tag write), R6 (reads), M7 (SRAM or W9 record), M8 (merge) and
W9 (write back). The memories are single-ported as in the plan, with the
tags read in even and written in odd cycles and the state memories read in
R6 and written in W9.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Behaviour in the model
   * - Tables
     - two contexts, one in each bank, with their tag ways in one set, both
       in connection slot 0, and connection slots 0 and 1. Each context
       state, range and connection word holds a valid bit and one data bit.
   * - Frames
     - name either context, one a cycle at most, through the port register,
       F1 and a FIFO of two entries
   * - Merge
     - a frame that finds its context and connection valid changes all three
       words it read, a host return changes the state and connection words
   * - Host returns
     - name context 0, through a one-entry register
   * - Table operation
     - one a run, any of a read of each table, a write of each table, an
       inject and a connection add on either slot. Frames and host returns
       stop once it has finished.
   * - Outputs
     - a release queue of two entries, reserved at issue and drained at
       random. The other outputs are always ready.
   * - Arbitration
     - frames first, then host returns, then the table operation, which wins
       after losing 2 slots to host returns (8 in the design)
   * - Init sweep
     - one step clearing every tag way, context state word and connection
       word, from a start with both contexts installed. The other start has
       no sweep.

Each operation records at issue the words that a sequential execution
would show it, taken from the memories and the writes of the older
operations still in flight. The checks are:

* The tag compare at T5, every word taken at M7 and every ring read equal
  those words.
* The write enables and values at W9 equal the sequential effect.
* No bank is read and written in one cycle.
* Frames issue in the order in which they were accepted, and every accepted
  frame is in the intake or the pipeline until it leaves.
* The release entries held equal the frames in flight, and the queue never
  overflows.

Cover points show that each collision is reached, among them two frames of
one context, frames of two contexts of one slot, a frame after a ring write
of its context state or range word, a frame and a host return of one
context in both orders, an inject next to a frame, a ring read after a
frame, a tag written in the slot before a lookup, the FIFO bypass, a frame
that waits for a release entry, and a table operation that takes a slot from
a host return.

The pipeline has no liveness property, because rumur proved fewer than 100
liveness constraints a second on a reduced configuration of 3.1 million
states. Progress rests on the fixed latency after issue, which the model
has by construction, and on the release entry check. The model leaves out
the merge arithmetic, back-pressure on the slow path, event and window
update outputs, tag sets with several matching ways, more than one table
operation a run, the ring crossing, a core reset in mid-traffic and the
release latency.

Results
-------

Both models pass. Writing and running them settled the following points.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Point
     - Decision and reason
   * - Removing a context
     - Software removes a context only after the host has returned every
       delivered byte of it and no return of it is in flight. When removal
       is allowed as soon as the stream has finished, a later return is
       stale and has no effect, its connection credit is lost for good, and
       the model finds a state from which the other stream can never
       finish. The specification does not state the rule.
   * - Range count
     - A run of bytes that starts at the delivered point does not count
       toward ``RANGES``, because it is removed by the same merge. A frame
       at the delivered point is therefore released even with the list
       full. Counting it sends such frames to the slow path and passes every
       check, so the specification must choose.
   * - FIN reached
     - ``fin_reached`` is a level. Every later release of a finished
       stream, duplicates included, carries it.
   * - Misses after an install
     - With a queue on the slow path, the model showed that a frame that
       missed the tag before an install can reach software after the install
       has finished. Software therefore injects every ``NO_CONTEXT`` frame of
       a stream that it has not removed. The committed model hands the slow
       path to software at once and no longer covers this order.
   * - Forward
     - The W9 record is forwarded per table, qualified by that table's
       write enable and index. A host return writes no range word and a
       table write writes one word, so a forward of the whole record on a
       context match passes a word that was never written. The connection
       word is forwarded on a slot match alone.
   * - Ring reads
     - A ring read takes its word at M7 like a frame, so that a read in the
       slot after a frame sees that frame's write.
   * - Init sweep
     - ``frm_ready`` and ``hret_ready`` rise only after the last sweep step
       has been written. A step writes both banks, but the W9 record holds
       one context and one connection word, so a host return in the next
       slot would read a stale valid word of the other bank.
   * - Connection add
     - A connection add to a slot whose connection is not valid adds both
       amounts and sends its window update, as on a valid connection
       (Tomato-SRA interface, section "Table operations"). The pipeline
       model writes the connection word of an add only when it is valid,
       so it does not cover this case.
   * - Blocked frame
     - A waiting frame without a free release entry claims no slot, so host
       returns and the table operations other than an inject go on
       (Tomato-SRA interface, section "Operation order"). The pipeline model
       keeps the slot for such a frame, so it does not cover an operation
       that passes it.

Each mutation below was run once to show that the checks catch it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutation
     - Result
   * - overflowed frames do not raise the highest received end
     - an injected frame fails the final-size check
   * - no forward from W9
     - second of two host returns of one context reads a stale state word
   * - connection word forwarded on a context match
     - second of two frames of different contexts of one slot reads a stale
       connection word
   * - whole record forwarded on a state write
     - a frame after a host return of its context reads a range word that
       was never written
   * - FIFO bypass while the FIFO holds a frame
     - frames issue out of acceptance order
