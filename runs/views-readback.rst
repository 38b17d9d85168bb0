Read-back of the hand-off views
===============================

The views of stepping A of both outlines, with the functional and the
shift-mode models, were built and read back by ``make view-files
views-readback views-readback-selftest`` in the release 1.1 sign-off run
(run record "Release 1.1 sign-off"), on final DEFs of checksums 7d4327b8
(base) and d74c4873 (revision). The sections "Results" and "The
revision's evt_ready hold" come from an earlier run of the same
commands on the release 1.0 layouts, with final DEFs of checksums 0fb3c0ec
and d80a8f57, made when the shift-mode models were added.

In the release 1.1 run every difference lies within 0.83 ps, and all four
self-tests fail on their bad inputs::

    readback: base func PASS, 0 faults; largest differences SS +0.83 ps over 1936 figures, FF +0.71 ps over 1936 figures
    readback: base shift PASS, 0 faults; largest differences SS -0.61 ps over 104 figures, FF -0.67 ps over 104 figures
    readback: narrow func PASS, 0 faults; largest differences SS -0.63 ps over 1936 figures, FF +0.63 ps over 1936 figures
    readback: narrow shift PASS, 0 faults; largest differences SS -0.63 ps over 104 figures, FF -0.63 ps over 104 figures

The abstract's pins were compared with the final DEF by name, layer and
rectangle. At SS and FF, each in a session of its own, the timing model and
the abstract under a wrapper top were timed against the block's own
netlist and parasitics, flat, with the same port budgets, input drivers and
output loads. This was done once for each mode, with the stand-alone
constraints of that mode and its own models. The budgets count from the
clock at the port on both sides, since the wrapper has no register to refer
to. The wrapper has no tree, so its propagated clocks are ideal up to the
block's pins. The flat block keeps its derates. For each port the setup and
hold slack of inputs and the clock-to-output arrival, early and late, with
the setup and hold slack of outputs were compared.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Mode
     - Figures compared
     - Ports
   * - func
     - 1,936
     - every signal port but the 25 unread ``hret_data`` bits and
       ``scan_en``
   * - shift
     - 104
     - ``scan_in`` and ``scan_out`` (17 each), and the setup of ``rst_n``
       and ``ring_rst_n``

The shift mode false-paths the functional ports and holds ``scan_en`` at 1,
so 575 ports have no check on either side in it.

A difference over 5 ps fails. That is about a third of the 19 ps of hold
that the flow keeps in hand, so a model error that could cost a top its hold
margin is caught.

Results
-------

All 615 pins of each abstract equal the DEF's. Every difference lies within
0.73 ps:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 16 24 20

   * - Outline
     - Mode
     - Corner
     - Largest (ps)
     - Port
     - Figure
   * - Base
     - func
     - SS
     - +0.68
     - ``slow_ready``
     - hold slack
   * - Base
     - func
     - FF
     - -0.64
     - ``scan_out[4]``
     - setup slack
   * - Base
     - shift
     - SS
     - -0.65
     - ``scan_out[8]``
     - setup slack
   * - Base
     - shift
     - FF
     - -0.64
     - ``scan_out[4]``
     - setup slack
   * - Revision
     - func
     - SS
     - -0.73
     - ``scan_out[8]``
     - setup slack
   * - Revision
     - func
     - FF
     - -0.58
     - ``rel_valid``
     - setup slack
   * - Revision
     - shift
     - SS
     - -0.73
     - ``scan_out[8]``
     - setup slack
   * - Revision
     - shift
     - FF
     - +0.55
     - ``scan_out[0]``
     - late arrival

Differences below 1 ps are to be expected from interpolation between the
slew and load points of the models' tables.

::

    readback: base func PASS, 0 faults; largest differences SS +0.68 ps over 1936 figures, FF +0.64 ps over 1936 figures
    readback: base shift PASS, 0 faults; largest differences SS +0.65 ps over 104 figures, FF -0.64 ps over 104 figures
    readback: narrow func PASS, 0 faults; largest differences SS +0.73 ps over 1936 figures, FF -0.58 ps over 1936 figures
    readback: narrow shift PASS, 0 faults; largest differences SS -0.73 ps over 104 figures, FF +0.55 ps over 104 figures

The revision's ``evt_ready`` hold
---------------------------------

In the previous read-back the revision's ``evt_ready`` hold slack at SS was
4.39 ps worse in the model than in the flat block. The model's worst hold
check was on a rising input, the flat block's on a falling one. Timed in the
model's own session, the rising path's last gate, ``_44258_``
(``AO33x2_ASAP7_75t_R``, ``B3`` to ``Y``), was 8.4 ps faster than in the
flat timing:

::

    flat, openroad:    39.970  160.156 v _44258_/Y (AO33x2_ASAP7_75t_R)
    model's session:   31.587  380.017 v _44258_/Y (AO33x2_ASAP7_75t_R)
    model's session, report_dcalc -min:
        Inputs that switch together: delay -8.828, slew -1.924

The gate's ``A3`` is ``B3`` inverted and ``A1`` and ``B1`` share one net.
The layout tool times inputs of a gate that carry one signal as switching
together, while sign-off's timer takes one input at a time, so the model
required more hold than the block has. The arcs, the clock latency (268.7 ps
on both sides), the port's load and slew, the parasitics (one file for both
sides) and the corner were the same on both sides, and the revision's
read-back read the revision's files.

The views' sessions of the layout tool now time such inputs one at a time
(Tools, "Hand-off views"), and the difference fell as below. The flat
figures of the functional mode did not change. The same setting moved five
or six other figures in each outline and corner by 0.3 to 1.5 ps, mostly
setup slack of the ready and ``frm_valid`` inputs, and all but one
(the revision's ``slow_ready`` hold at SS, from +0.03 to +0.42 ps) moved
towards the flat block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (ps)
     - After (ps)
   * - Revision, ``evt_ready`` hold, SS
     - -4.39
     - +0.22
   * - Revision, ``evt_ready`` hold, FF
     - -1.42
     - +0.16
   * - Revision, largest, SS
     - -4.39
     - -0.73
   * - Revision, largest, FF
     - -1.42
     - -0.58
   * - Base, largest, SS
     - -1.05 (``wup_ready`` hold)
     - +0.68
   * - Base, largest, FF
     - -0.77
     - -0.64

Clock gates in the shift mode
-----------------------------

The first shift-mode read-back failed with 180 faults on each outline: the
flat side found no path for 13 of the 17 scan inputs and 16 of the scan
outputs. The kit's clock gates carry the condition ``(ENA) + (!ENA * SE)``
on their falling arc from ``CLK`` to ``GCLK``, and with ``scan_en`` held at
1 the timer disabled the gates' clock arcs, so every gated register was left
without a clock (``report_disabled_edges``: ``CLK GCLK constant SE=1``).
Sign-off reads a copy of the sequential cells without that condition. The
read-back now does the same on both sides, from a run-time copy in its work
folder, which equals sign-off's copy but for blank lines. The functional
figures did not change.

Model corrections
-----------------

The models as the layout tool writes them need two corrections, which the
views' script makes after writing. In this run the uncorrected SS models of
the base outline failed by up to 216.63 ps in both modes (``rst_n`` setup),
with 1,538 functional and 70 shift figures over the bound. An earlier
read-back gave:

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
setup check all the same. The model's session therefore measures the early
clock arrival at each reset's register and adds it to that pin's setup
tables. A clock latency of 0 set on the synchronizers instead made the
model's early clock tree path 0, and put the setup and hold of
``scan_in[0]``, whose chain starts at the core reset synchronizer, off by
more than 200 ps. The shift mode keeps the reset bound, so its models get
the same correction.

The models were written from constraints without a driving cell on the
clocks. With the driving cell left on, this model writer gave the same file:
its arcs are tabled over the clock's slew and leave the driver out. The
driver still reaches the models through the reset latency, and that is how
the bad input below fails.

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
each corner's mean arrival for the base outline (up to 0.4 ps for the
revision's ``clk``). Timed flat on the base outline, each in a session of
one corner, the stand-alone functional constraints gave port slacks within
0.94 ps of the committed ones at SS and within 0.53 ps at FF (worst setup at
SS +88.6 against +87.7 ps, worst hold at FF +18.2 against +17.7 ps).

Bad inputs
----------

``make views-readback-selftest`` expects each of these to fail, and each did:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - Abstract with ``frm_valid`` moved one track up the west edge
     - ``pin frm_valid differs``
   * - Functional SS model as the layout tool writes it
     - 1,538 figures over the bound, the largest ``rst_n`` setup by
       +216.63 ps
   * - Shift SS model as the layout tool writes it
     - 70 figures over the bound, the largest ``rst_n`` setup by
       +216.63 ps, then ``scan_out[6]`` by 32.78 ps
   * - Functional SS model from constraints with the clocks' driving cell
     - 2 faults, ``ring_rst_n`` setup by -8.53 ps and ``rst_n`` by
       -8.50 ps

The functional model offered as the shift model passed the shift read-back
(largest difference 0.65 ps): the scan ports' figures are the same in the
two models, and the functional inputs' checks, which only the functional
model has, are not timed in the shift mode.

Not compared
------------

The TT models, which have no read-back, and the shift mode at TT, for which
no model is written. The models were compared at one point of their tables
only: a ``BUFx2`` drive on the inputs, 5 fF (10 fF on ``rel_``) on the
outputs and a clock of zero slew at the block's pins. The reset correction
is exact only at that clock slew. The clock tree paths, minimum period and
pulse width of the models, and their use with ideal clocks before a top has
its tree, were not checked. Of the abstract only the pins and the size were
checked. The stand-alone shift constraints were used by both sides but not
compared with the committed ones. The supply netlist and the GDS, a copy of
the file that sign-off read, were not checked.

In this run, ``make`` with ``-o`` for the final layouts took the
revision's final DEF, database and GDS for intermediate files and removed
them at its end. They were restored from the database and the views' own
copies with the checksums of the views' stamps, and ``tools/views.mk`` now
keeps the final layouts of both outlines.
