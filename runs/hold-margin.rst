Hold margin at the fast corner
==============================

Both outlines passed sign-off with little hold slack at FF: +6.5 ps in the
base and +4.8 ps in the revision. A top that times the block flat reads hold
inside it a few ps worse than the block alone, so the revision could fail
hold at the chip. The target is at least +10 ps at FF in the functional and
the shift mode, in both outlines, with setup at SS still met.

Cause
-----

The worst base paths ran from ``hret_data`` into the return entries of
``sra_intake``, whose clock comes through a clock gate about 25 ps after the
mean arrival. Sign-off times each port budget at the fast corner alone, from
the early arrival of the reference register nearest that corner's mean. The
flow times both corners in one session, and its launch for the same input lay
8.8 ps later. With its data and hold-time differences the flow saw +17.6 ps
where sign-off saw +4.9 ps on one path (``hret_data[38]``)::

                          flow     sign-off
   input launch (ref)     154.7    145.9 ps
   data path               41.6     39.9 ps
   required time          178.7    181.0 ps
   slack                  +17.6     +4.9 ps

A larger margin alone did not help. With 22 ps in place of 15 at global
route, 1,612 more hold buffers went in, setup fell to +38.5 ps and the worst
input still held only +4.9 ps, because the flow saw those paths as met.

Fix
---

Hold repair at global route now sees every input 13 ps earlier than the
functional constraints give (the largest launch difference read, with
margin), and its margin rises from 15 to 19 ps, so that the scan links, which
bind hold in both modes once the inputs are mended, keep about 13 ps at
sign-off.

Results
-------

Sign-off slack check (``--only slack``) on trial layouts of each setting,
built with the committed scripts of that step:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Setting
     - Setup SS
     - Hold FF func
     - Hold FF shift
     - Hold buffers
     - Design area
     - Worst hold path
   * - base, margin 15 (before)
     - +59.6
     - +6.5
     - +10.2
     - 2,609
     - 17,618
     - ``hret_data[4]`` into a return entry
   * - base, margin 22
     - +38.5
     - +4.9
     - +12.2
     - 4,221
     - 17,715
     - ``hret_data[38]`` into a return entry
   * - base, margin 15, inputs 13 ps early
     - +53.9
     - +11.1
     - +11.1
     - 2,710
     - 17,623
     - scan link in ``sra_intake``
   * - base, margin 19, inputs 13 ps early
     - +56.2
     - +13.0
     - +13.0
     - 3,536
     - 17,672
     - scan link in ``sra_issue``
   * - revision, margin 19, inputs 13 ps early
     - +64.3
     - +14.4
     - +14.4
     - 3,584
     - 17,689
     - ``u_merge.r6_descriptor[120]`` into ``m8_end_not_above``

Slack is in ps and area in um2 (cells and macros). The fix costs 927 hold
buffers and 54 um2 in the base. The figures of the clean-checkout sign-off
are in the run record "Clean-checkout sign-off of both outlines".
