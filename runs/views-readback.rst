Read-back of the hand-off views
===============================

The views of both outlines were read back by ``make views-readback``, in the
clean-checkout sign-off run (run record "Clean-checkout sign-off of both
outlines"), on the layouts whose final DEFs have the checksums 0fb3c0ec
(base) and d80a8f57 (revision). The abstract's pins were compared with the
final DEF by name,
layer and rectangle. At SS and FF, each in a session of its own, the timing
model and the abstract under a wrapper top were timed against the block's
own netlist and parasitics, flat, with the same port budgets, input drivers
and output loads. The budgets count from the clock at the port on both
sides, since the wrapper has no register to refer to. The wrapper has no
tree, so its propagated clocks are ideal up to the block's pins. The flat
block keeps its derates. For each port the setup and hold slack of inputs
and the clock-to-output arrival, early and late, with the setup and hold
slack of outputs were compared, 1,936 figures in each outline and corner.

A difference over 5 ps fails. That is about a third of the 19 ps of hold
that the flow keeps in hand, so a model error that could cost a top its hold
margin is caught.

Results
-------

All 615 pins of each abstract equal the DEF's. Every difference lies within
4.4 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 24 22

   * - Outline
     - Corner
     - Largest (ps)
     - Port
     - Figure
   * - Base
     - SS
     - -1.05
     - ``wup_ready``
     - hold slack
   * - Base
     - FF
     - -0.77
     - ``ring_in_data[7]``
     - setup slack
   * - Revision
     - SS
     - -4.39
     - ``evt_ready``
     - hold slack
   * - Revision
     - FF
     - -1.42
     - ``evt_ready``
     - hold slack

Differences near 1 ps are to be expected from interpolation between the
slew and load points of the models' tables. The revision's ``evt_ready``
hold check at SS differs by 4.39 ps, close to the bound, and its cause was
not established: the model is the more pessimistic side, so a top reads that
port's hold 4.4 ps worse than the block gives it. In both outlines 26 ports have no check on either side: the
25 unread bits ``hret_data[39]`` to ``[63]``, and ``scan_en``, which case
analysis holds at 0.

::

    readback: base PASS, 0 faults; largest differences SS -1.05 ps over 1936 figures, FF -0.77 ps over 1936 figures
    readback: narrow PASS, 0 faults; largest differences SS -4.39 ps over 1936 figures, FF -1.42 ps over 1936 figures

Model corrections
-----------------

The models as the layout tool writes them failed by up to 231 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Base outline
     - As written (ps)
     - Corrected (ps)
   * - ``rst_n`` setup, SS
     - +231.04
     - -0.03
   * - ``ring_rst_n`` setup, SS
     - +115.30
     - 0.00
   * - ``scan_out[4]`` late arrival, SS
     - -34.92
     - +0.32
   * - ``scan_out[4]`` early arrival, SS
     - +33.14
     - -0.04
   * - ``rst_n`` setup, FF
     - +148.75
     - 0.00
   * - ``scan_out[4]`` late arrival, FF
     - -17.94
     - +0.47
   * - ``scan_out[4]`` early arrival, FF
     - +17.41
     - -0.11

The model writer applies the derates of the constraints to its checks but
not to its clock-to-output arcs, so the late arrival came out 5% early and
the early arrival 5% late. It writes two arcs for each output, the early one
first. The Liberty is therefore put right after writing: the early arc is
multiplied by the early derate (0.95) and the late arc by the late one
(1.05), as the timer derates every cell and wire along the path. No port's
worst path passes through a memory, whose 10% derate would not fit this.

The resets are bounded by one core period from the pin, ignoring clock
latency. The model counts the latency of the synchronizer's clock into its
setup check all the same, 231 ps at SS for ``rst_n``. The model's session
now measures the early clock arrival at each reset's register and adds it to
that pin's setup tables. A clock latency of 0 set on the synchronizers
instead made the model's early clock tree path 0, and put the setup and hold
of ``scan_in[0]``, whose chain starts at the core reset synchronizer, off by
more than 200 ps.

The models were written from constraints without a driving cell on the
clocks. With the driving cell left on, this model writer gave the same file:
its arcs are tabled over the clock's slew and leave the driver out. The
driver still reaches the models through the reset latency, which it makes
8.6 and 12.9 ps longer, and that is how the bad input below fails.

With the block's global derates on the wrapper too, the models' figures
moved by up to 37 ps, since the derates then count twice. A derate of 1.0
on the block's instance brought them back to within 0.4 ps, so a top that
derates every cell must set one.

The parasitics are extracted as sign-off extracts them. On the layout
before this one the file equalled sign-off's but for its header. The layout
tool's own extraction of the base outline holds 82.8 pF of wire capacitance
against 76.4 pF in this one, 8% more.

Stand-alone constraints
-----------------------

Sign-off picks the reference register at each corner alone, while the
stand-alone constraints name one register for all three, within 0.2 ps of
each corner's mean arrival. Timed flat on the base outline, each in a
session of one corner, the stand-alone functional constraints gave port
slacks within 0.94 ps of the committed ones at SS and within 0.53 ps at FF
(worst setup at SS +88.6 against +87.7 ps, worst hold at FF +18.2 against
+17.7 ps).

Bad inputs
----------

``make views-readback-selftest`` expects each of these to fail:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - Abstract with ``frm_valid`` moved one track up the west edge
     - ``pin frm_valid differs: abstract has [('M4', -42, 14016, 42,
       14040)], DEF has [('M4', -42, 13968, 42, 13992)]``
   * - SS model as the layout tool writes it
     - 1,538 faults, the largest ``rst_n`` setup by +231.04 ps
   * - SS model from constraints with the clocks' driving cell
     - 2 faults, ``ring_rst_n`` setup by -12.85 ps and ``rst_n`` by
       -8.56 ps

Not compared
------------

The TT models and the shift mode, for which no model is written. The
models were compared at one point of their tables only: a ``BUFx2`` drive
on the inputs, 5 fF (10 fF on ``rel_``) on the outputs and a clock of zero
slew at the block's pins. The reset correction is exact only at that clock
slew. The clock tree paths, minimum period and pulse width of the models,
and their use with ideal clocks before a top has its tree, were not checked.
Of the abstract only the pins and the size were checked. The stand-alone
shift constraints, the supply netlist and the GDS, a copy of the file that
sign-off read, were not checked.
