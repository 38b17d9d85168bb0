Stepping C
==========

Stepping C changes the window updates of a host return on a context whose
final size is known, in metal alone on the four layouts that ship
(Tomato-SRA design, section "Stepping C: a change of function in metal").
This record gives what was run on its source, testbench and netlists, the
first runs of the metal-only stage on the four layouts, why they did not
give a patch at first, the proven patch of the base layout that followed,
and what is left. None of the four layouts of stepping C is built yet.

Source, testbench and netlists
------------------------------

The patches in ``eco/stepping_c/`` apply cleanly to a copy of the released
sources, which stay byte-identical. The six released netlists and final DEFs
were rebuilt from a clean build folder and match release 1.2's checksums
(7d4327b8, d74c4873, e25b8465, 62582b0b, 300408a4 and 63f04d1c for the final
DEFs).

.. list-table::
   :header-rows: 1

   * - Run
     - 850 MHz grade
     - 1 GHz grade
   * - ``make ci-bench-c`` (lock, design, bench)
     - 16 of 16 items, ``mops`` 425.17, latency 10 cycles
     - 16 of 16 items, ``mops`` 500, latency 10 cycles
   * - time of all twelve runs
     - 9.4 s
     - 11.2 s
   * - netlist (``make synth STEPPING=C``)
     - 24,821 cells
     - built, not yet counted here

The directed cases fail on the released RTL with only the identity changed
to 0x53524103: seven of the twelve runs fail, with lines such as::

    host return before the final size is reached: 2 window updates sent, 1 expected
    before the bursts: 10 host returns that push 1 updates each were taken with wup_ready low, not 18

The mutation run on stepping C (``--only lock,design,bench,coverage,mutants``
on ``tomato_sra_c``) caught 29 of 30 mutants (96.7%) and 19 of 20 in control
logic (95%), with 99.4% of lines and 99.0% of branches covered. The two
survivors are the two listed in the README. No mutant of the default draw
lies in the changed lines. The draw of seed 3 put one there (the give-back
term of ``unreserve_updates`` inverted), which the bench caught, but that
draw as a whole caught only 80% of all mutants, under the bar of 85%. Six
mutants of the changed lines written by hand were all caught.

Weaknesses found while writing the cases:

- A size-known return no longer shows the delivered point, so the released
  scoreboard could not order it against a frame of the same stream. It
  failed the released run ``backpressure +seed=2`` on correct RTL, and 6 of
  40 seeds. The patched scoreboard keeps up to eight checkpoints and replays
  from one when a later output rules out its order. A ring read issued after
  a checkpoint is then checked from the checkpoint on, and traffic hints are
  not undone on replay.
- With a FIN frame and a return pending together, the scoreboard alone
  accepts the stream update, by putting the return first. Only the cases'
  port-timing checks catch the missing rule there.
- ``collide +seed=2`` fails on stepping B with the released testbench (a
  context read judged a value the word never held). It is not one of the
  released runs.
- The assertion that no reservation meets a write of the last merge stage
  cannot fire in normal traffic, so no test has seen it fail.
- The protocol model ``model/stream_rules.m`` still assumes two updates per
  return.
- Gate-level simulation of stepping C was not run.

Metal-only stage
----------------

``flow/eco_net_patch.py`` was run on stepping B's base layout against
stepping C's 850 MHz netlist, and on the other three layouts in the same
way. Figures of the base layout, on 4,096 vectors a round:

.. list-table::
   :header-rows: 1

   * - Step
     - Compare points that differ
     - Mismatches
   * - nothing moved
     - 1,017
     - 18,475
   * - roots ``w9_add`` (AND with a first differing net) and
       ``w9_return_update`` (OR), 95 loads
     - 147
     - 2,427
   * - second stage, 151 loads on 26 roots
     - 6
     - 1,472

Of the 8,681 compare points, 1,017 differ, and 169 nets of stepping C's
netlist first differ. The two roots that the first stage takes are those
that the plan expects, and the six points left are the five bits of the
update credit counter and bit 0 of the identity. Scan-in pins on the roots'
trees stayed on their old nets.

The BDD proof of that choice, point by point, finds 595 of the 1,017
changed points different (591 on the narrowed revision, 592 on each 1 GHz
layout). Random simulation on 65,536 further vectors finds only 65 of them.
The choice is therefore right in the states that the samples reach and
wrong in states that they rarely or never reach. The mending step, which
toggles one load at a time in the cone of twelve failing points and keeps
the move that the proof likes best, made one point equal in each of its
first two rounds and then found no single load that helps. The stage now
stops there with the count of points still different, since patching each
at its own input would take hundreds of spare gates.

The selection and its proof take 7 to 14 minutes a layout on one thread.

Proving the choice of each stage apart located the fault. The first stage
alone (the two roots, 99 loads) leaves 159 changed points different by
proof, close to the 147 that the samples show: 144 bits 0 to 9 of the
entries and 9 of the output register, five credit bits and the identity
bit. Its two roots' new functions are proven equal to nets of stepping C's
netlist. The second stage's candidates have no such counterpart and are
right only on the samples, and they raise the count to 595. The stage now
proves each root of the first stage against its counterpart before use, and
takes a second-stage candidate only where the proof of every compare point
that its loads reach improves.

A proven patch of the base layout
---------------------------------

With that rule the stage gave a proven patch of stepping B's base layout in
46 minutes on one thread. The second stage took nine roots, each the AND of
a gate that selects bits 1 to 9 of the first record with the same first
differing net as ``w9_add``'s root. Only the five credit bits and identity
bit 0 were left, and these were patched at their own inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base layout, 850 MHz
   * - changed compare points proven equal by BDD
     - 1,017 of 1,017
   * - all compare points proven, the rest simulated
     - 8,150 of 8,681 (531 over the node limit, no mismatch on 65,536
       vectors)
   * - roots (loads moved)
     - ``w9_add`` (138), ``w9_return_update`` (13), nine first-record
       select gates (15)
   * - pins moved, subtrees cut below their buffer
     - 131, 4 (11 spare buffers in all)
   * - spare gates
     - 147 (36 nand2, 30 nor2, 24 oai21, 23 aoi21, 23 inv, 11 buf) from 34
       groups
   * - scan-in pins on the roots' trees
     - 2, both left on their old nets
   * - gates of the patches at the credit counter's inputs
     - cuts of 8 to 16 nets for each of the five bits

The patch is far larger than the 15 to 18 gates that the plan expects.
Most of it is the credit counter, patched bit by bit at its inputs, because
no root was found at its reserve term. The plan's give-back of two with a
reservation of one needs the reserve term of the counter's adder as a
root. That term is spread over several nets of the final netlist, so no
single net combines with a first differing net into a net of stepping C's
netlist.

The route of the 223 changed nets, with every other net held, stops on
DRT-0073 when it is held to M3, M4 or M5: 16 moved load pins have no access
point among the held wires. Up to M6 and up to M7 it leaves three
violations on M2 (two end-of-line keep-outs and one end-of-line spacing),
so no session closed and no DEF of stepping C was written. Timing, masks
and the equivalence proof of a routed netlist were therefore not run.

The patch's own proof was run on the patch as a check of its own
(``--check``), and passed with the same 8,150 points proven. With the moved
pins that reach only the update credit counter left on their old nets
(``--leave-out 'u_update_queue\.credits'``, the give-back left as in
stepping B) the same check failed as it must, with "the patched netlist
differs from the new netlist". The
other three layouts were not run with the proof-based second stage.

What is open
------------

- The metal-only patch of the four layouts: a root at the credit counter's
  reserve term, which would take the patch from 147 gates towards the
  plan's 15 to 18; a route that closes, by destroying and rerouting the
  wires around the load pins that have no access point; then the other
  three layouts.
- The four configurations of stepping C, with their sign-off, own checks,
  views and the refusal of a wrong patch (``--check`` with ``--leave-out``),
  which depend on the patch.
- A mutant drawn on the new rule within a draw that meets the bars.
- Release 1.3.
