Stepping C
==========

Stepping C changes the window updates of a host return on a context whose
final size is known, in metal alone on the four layouts that ship
(Tomato-SRA design, section "Stepping C: a change of function in metal").
This record gives what was run on its source, testbench and netlists, the
first runs of the metal-only stage, the patches of the four layouts, their
route, proofs and timing, the sign-off of the four configurations and the
own checks. The four layouts are built and proven equal to stepping C's
netlists, and every sign-off check passes on them but setup and the
electrical limits on the patched paths, which stay open after three
attempts.

Release 1.4 replaced these patches and their generators
(``flow/eco_net_patch.py``, ``flow/eco_terms.py``, ``flow/eco_fanout.py``)
by the patch above the trees (run record "Stepping C closure"). This record
keeps what they found.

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
- Gate-level simulation of stepping C ran only as the sign-off command's
  own check (``gatesim``) on the four layouts.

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

The patches
-----------

The search (``flow/eco_net_patch.py``, 44 to 74 minutes a layout on one
thread) gives the same two first-stage roots on all four layouts and the
nine first-record select roots of the second stage. It leaves the five
credit bits and identity bit 0 to be patched at their inputs. Two steps
follow it before the patch is committed in ``eco/stepping_c/``:

- ``flow/eco_terms.py`` puts the credit counter on its own two terms. The
  give-back net of the last merge stage (``_26127_``, inverted, on all four
  layouts) is found by its function of the registers, the reservation net
  (``_26120_``) by proof in the cone of counter bit 0. Four spare gates and
  three moved pins replace 109 gates at the counter's inputs on the 850 MHz
  layouts and 115 on the 1 GHz layouts, and the counter's five points are
  proven before the patch is written.
- ``flow/eco_fanout.py --rules isolate`` puts a spare buffer on each net of
  the layout that two or more of the patch's gates read (3 nets on the
  850 MHz layouts, 19 on the 1 GHz layouts).

On the 1 GHz layouts the first search's patch failed its own proof at
identity bit 0, after 75 minutes: the cut of its cone had taken a read
decode that no sample raises for a constant. The point's cone is now cut
only at nets proven equal to their match, and identity bit 0 is rebuilt
from a cut of 43 nets of stepping C's netlist, about 150 gates. The
850 MHz layouts' patches came out byte-identical under that rule. Every
patch below passed the proof before use (``--check``, about a minute) and
the proof's refusal with the credit counter's pins left on their old nets.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (make stepping-c)
     - 850 MHz base
     - 850 MHz rev.
     - 1 GHz base
     - 1 GHz rev.
   * - spare gates
     - 45
     - 45
     - 213
     - 216
   * - by kind
     - 10 aoi21, 14 buf, 13 inv, 5 nand2, 1 nor2, 2 oai21
     - 11 aoi21, 12 buf, 14 inv, 5 nand2, 1 nor2, 2 oai21
     - 22 aoi21, 26 buf, 45 inv, 53 nand2, 49 nor2, 18 oai21
     - 22 aoi21, 29 buf, 45 inv, 53 nand2, 49 nor2, 18 oai21
   * - groups used (with stepping B's)
     - 19
     - 17
     - 33
     - 34
   * - pins moved
     - 129
     - 110
     - 111
     - 43
   * - stepping B's spares freed, inputs tied again
     - 2 (``spare_44_nor2_*``)
     - 2 (``spare_40_nor2_*``)
     - none (no stepping B patch)
     - none (no stepping B patch)
   * - changed points proven by BDD
     - 1,017 of 1,017
     - 1,017 of 1,017
     - 1,017 of 1,017
     - 1,017 of 1,017
   * - compare points proven (rest simulated on 65,536 vectors)
     - 8,150 of 8,681
     - 8,150 of 8,681
     - 8,152 of 8,681
     - 8,152 of 8,681
   * - nets rerouted or new
     - 94
     - 91
     - 312
     - 314
   * - patch wire; longest patch net
     - 1,788 um; 182 um, ``spare_14_buf_0``, farthest load 84 um
     - 1,675 um; 204 um, ``spare_30_nand2_1``, farthest load 68 um
     - 9,565 um; 290 um, ``spare_19_inv_1``, farthest load 110 um
     - 8,021 um; 279 um, ``spare_40_inv_1``, farthest load 90 um
   * - layers and masks changed
     - M1 to M7 (masks M2 to M7, V1 to V6)
     - M1 to M7 (masks M2 to M7, V1 to V6)
     - M1 to M7 (masks M2 to M7, V1 to V6)
     - M1 to M7 (masks M2 to M7, V1 to V6)
   * - held nets identical
     - 35,458
     - 35,041
     - 35,491
     - 35,730
   * - equivalence check of the patched layout's netlist
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT

The spares left after the patch are the 700 of each layout less those
used: on the 850 MHz base layout 87 inv, 94 nand2, 99 nor2, 40 aoi21, 47
oai21, 50 aoi22, 50 xor2, 36 buf and all 100 flip-flops (stepping B's two
remaining gates counted as used). No register was patched onto a spare
flip-flop, and both scan-in pins on the roots' trees stay on their old
nets.

Route. Held to M3, M4 or M5 the route stops on DRT-0073 on every layout:
a moved pin whose old net is routed in a later pass is covered by that
net's held wire. Up to M6 the base layout's first attempt left three M2
end-of-line violations between ``_06554_`` and a patch net at the pins of
``spare_37_aoi21_0``; the stage gave that spare up (``eco_avoid.txt``) and
the second attempt closed. With the final patches every layout closed up to
M7 at the first attempt, since ``w9_add``'s net already reaches M7. The
router's own check finds no marker on any of the four final layouts, and
every held net keeps every shape.

Timing
------

Setup at SS from the stage's own extraction, at the endpoints that the
moved pins reach, worst of each group (``reports/eco_endpoints.rpt`` has
each endpoint, before and after):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Group (endpoints), before / after (ps)
     - 850 MHz base
     - 850 MHz rev.
     - 1 GHz base
     - 1 GHz rev.
   * - entry data (928)
     - +76.9 / -468.1
     - +106.2 / -521.0
     - +94.6 / -766.8
     - +107.7 / -612.8
   * - entry clock-gate enables (16)
     - +457.3 / -502.7
     - +355.4 / -629.7
     - +251.2 / -726.7
     - +237.0 / -556.2
   * - output register data (58)
     - +85.5 / -499.2
     - +116.6 / -607.9
     - +94.0 / -848.3
     - +96.2 / -701.1
   * - output gate enable, valid (1, 1)
     - +252.3 / -504.6, +309.9 / -428.4
     - +206.0 / -482.2, +297.6 / -409.8
     - +116.6 / -606.2, +193.7 / -518.4
     - +209.0 / -537.1, +214.7 / -517.6
   * - head, tail, stored (4, 4, 5)
     - -565.0, -485.6, -637.8
     - -482.9, -442.6, -599.8
     - -581.8, -552.8, -691.6
     - -603.1, -559.5, -637.2
   * - credit counter (5)
     - +114.5 / +55.4
     - +149.8 / +6.9
     - +81.3 / -24.3
     - +98.6 / +32.1
   * - identity bit 0 (1)
     - +415.6 / +470.9
     - +383.6 / +415.6
     - +215.2 / -1334.6
     - +286.4 / -1119.9
   * - whole layout
     - +51.1 / -637.8
     - +55.3 / -629.7
     - +31.5 / -1334.6
     - +14.0 / -1119.9

Hold at FF stays at +12.9, +13.5, +13.1 and +14.9 ps. Four attempts on the
850 MHz base layout, each proven and routed to a clean layout, led to the
patches above:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Attempt (850 MHz base layout)
     - worst setup (ps)
     - entry data (ps)
     - credit counter (ps)
   * - the search's patch, credit bits at their inputs (147 gates; on the
       revision, which routed)
     - -2,443.9 (rev.)
     - -669.1 (rev.)
     - -2,443.9 (rev.)
   * - credit counter on its own terms (42 gates)
     - -650.3
     - -483.8
     - -113.3
   * - and spare buffers on the layout nets and on every patch net over
       its fanout limit (70 gates)
     - -1,199.9
     - -1,117.2
     - +17.8
   * - and spare buffers on the patch nets over their limit only (67 gates)
     - -931.8
     - -846.1
     - -4.7
   * - and spare buffers on the layout nets only (45 gates), kept
     - -637.8
     - -468.1
     - +55.4

What limits it: every path starts at ``w9_return_update`` or
``w9_state[69]``, whose flip-flops of drive 1 see the patch's loads, and
passes three or four spare gates of drive 1 that drive 24 to 37 fF each,
with slews of 370 to 590 ps, before the existing logic of the update queue.
The groups hold one buffer each and lie 20 to 30 um apart, so buffers over
the fanout add wire as well as a stage, which made things worse. On the
1 GHz layouts identity bit 0, rebuilt from 43 cut nets, is the worst path.
Meeting setup needs new base layers: a cluster of spare cells of drive 2
to 4 beside the update queue and the last merge stage, or the change made in
the RTL of a new base.

``runs/patch-c.png`` and ``runs/patch-1g-c.png`` show the base layouts of
both grades, drawn by ``make spare-picture`` with ``SPARE_PICTURE_DEF`` and
``SPARE_PICTURE_EDITS`` set to the layout's DEF and routed edits: the spares
that the patch uses (orange), the other spare groups with their 25 um bound,
and the wires of every net that the patch reroutes. On the base layout the
45 used spares lie in 18 groups, spread over about 170 um of the die's
upper half.

The route's layers offer little more. Of the 2,601 um of wire on the 62
nets that the patch changes on the base layout, 92% already runs on M4 to
M7 and 58% on M6 and M7, counted from the stepping C DEF. On the worst
path, ``eco_c_net_0`` (a NAND2 of drive 1 to eleven AOI21 spares, one a
group) carries 25.6 fF of wire and 11 fF of pins, with 3.1 kOhm in all
its segments together, and its stage takes 368 ps. Its delay comes from
the capacitance that a gate of drive 1 charges more than from the wire's
resistance, so no route-layer attempt was run.

Sign-off
--------

``signoff run --record`` on each configuration, whose figures
``runs/signoff.csv`` now holds, with the base layers, ports, pins and
outline held to the layout that it changes and V7 to M9 held shape for
shape. Every check but ``slack`` and ``electrical`` passes on all four,
among them ``frozen``, ``equiv`` and ``rtl`` against stepping C's netlist of
the grade, ``gatesim``, ``drc``, ``lvs``, ``routing``, ``bench`` (16 of 16)
and ``mutants``:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (signoff run)
     - 850 MHz base
     - 850 MHz rev.
     - 1 GHz base
     - 1 GHz rev.
   * - setup at SS (ps)
     - -617.4
     - -588.6
     - -1,274.6
     - -1,052.6
   * - setup at TT (ps)
     - -5.2
     - +16.8
     - -467.3 (FF -35.3)
     - -309.1
   * - hold at FF, both modes
     - +14.3
     - +12.4
     - +11.4
     - +15.0
   * - slew over the limit at SS (pins, worst)
     - 35, 0.569 ns
     - 35, 0.717 ns
     - 148, 0.963 ns
     - 109, 0.981 ns
   * - capacitance over the limit at SS (pins, worst)
     - 1, 23.92 fF of 23.04
     - 1, 46.2 fF of 46.08
     - 1, 61.41 fF of 46.08
     - 1, 62.75 fF of 46.08
   * - verdict
     - OPEN: slack, electrical
     - OPEN: slack, electrical
     - OPEN: slack, electrical
     - OPEN: slack, electrical

A first recorded run of ``tomato_sra_c`` read a stepping A layout, which
``make spare-picture FLOW_RESULTS=build/flow-c`` had built into the stepping
C folder through its prerequisite on the flow's database; it failed
``equiv``, ``rtl``, ``gatesim``, ``lvs`` and ``drc`` as it must. Its rows
were taken out of ``runs/signoff.csv``, the folder was rebuilt by ``make
stepping-c-base`` to the same DEF that the views were written from
(checksum e60b1132), and the run was repeated. The picture target now takes
a DEF of its own (``SPARE_PICTURE_DEF``) for such a layout.

The last lines of the recorded run of ``tomato_sra_narrow_1g_c``, as the
other three end::

    OPEN  electrical   1 of 13 items passed, 143 s
            fail slew/func/SS: 109 pins over; worst spare_26_nand2_1/B 0.9811 ns (at most 0.32), ...
            fail capacitance/func/SS: 1 pins over; worst spare_40_inv_1/Y 62.75 fF (at most 46.08) ...
    OPEN  slack        34 of 36 items passed, 146 s
            fail setup/func/SS: -1.0526 ns (at least 0), u_ring_cdc.register_write$_DFFE_PP_/QN to
            u_csr.register_read_data[0]$_DFFE_PP_/D; 1055 of 14818 endpoints miss, by 460.4 ns in all ...
    SIGNOFF OPEN tomato_sra_narrow_1g_c (not signed off): 27 passed; open: slack, electrical; not
    applicable: antenna, rebuilt, levels, faults, record

Own checks (``make check-stepping-c``): floorplan and pins, with the
revision held to the base outline's pins and each 1 GHz layout to stepping
C's 850 MHz layout of its outline as a drop-in (die, rows, every pin); scan
trace and flush of the 17 chains; four-state reset from X on stepping C's
netlist and the patched layout's; SLVT share; clock tree at SS, TT and FF,
with the 1 GHz layouts' mean arrival against the 850 MHz layout's; and
spares, with the patch's spares counted as used. All pass on the four
layouts; the 1 GHz base layout's mean clock arrival at SS is 265.5 ps
against 263.3 ps (+2.2 ps, limit 10 ps). The views of the four layouts
(``make views-readback-base-c`` and the others) are built and read back:
all eight read-backs (functional and shift) pass with 0 faults, the largest difference 1.2 ps.

Released configurations and CI
------------------------------

The six released netlists and final DEFs were rebuilt from an empty build
folder in this work and match release 1.2's checksums. After the changes
to the metal-only stage (the freed spares, the new route attempts, the cut
rule), stepping B's patch and base DEF were built again in scratch folders
and are byte-identical to the released ones. ``signoff run`` on
``tomato_sra`` and ``tomato_sra_narrow_1g`` with the sign-off command now
installed gave SIGNOFF PASS with the released figures (setup +54.7 ps and
hold +13.9 ps on the first). The other four released configurations were
not run again here, and ``make signoff`` as one target was not run.

``.ci/run`` on a clean clone of commit 58ad6b0 with an empty home folder
passed, 12 steps in 714 s in its two lanes, among them ``ci-eco-c``: the
committed base patch proven on a freshly built stepping B base layout, and
refused with the credit counter's pins left on their old nets.

What is open
------------

- Setup at SS and the slew and capacitance limits on the patched paths of
  all four layouts, after the attempts above; they stand in
  ``signoff/pending`` with the best figures and the base-layer change that
  they need.
- Release 1.3 is not made: the release bars allow no open item.
- A mutant drawn on the new rule within a draw that meets the bars.
- ``make stepping-c-patches`` was not run as one target; the four patches
  were derived by the same scripts with the same arguments one at a time.
