Runs
====

Each row is one run that decided something. Slack is at the slow corner in
the functional mode, hold at the fast corner, both in ps. Area is the
standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 18 14 9 9 9 10 9 12 10

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, ``RANGES`` 4 to 6
     - netlist
     - -58
     - -1,212
     - n/a
     - n/a
     - n/a
     - 3,650 to 3,900
     - Synthesis of the first complete RTL
   * - base outline, first layout
     - GDS, sign-off
     - +90
     - 0
     - +9.3
     - 0
     - 0
     - 4,922
     - First whole sign-off of the base outline
   * - base outline, frozen RTL
     - GDS, sign-off pass
     - +59.6
     - 0
     - +6.5
     - 0
     - 0
     - 4,970
     - Sign-off pass of the base outline
   * - narrowed revision, frozen netlist
     - GDS, sign-off pass
     - +64.2
     - 0
     - +4.8
     - 0
     - 0
     - 4,974
     - Sign-off pass of the narrowed revision
   * - base outline, hold repair with 22 ps
     - routed, slack check
     - +38.5
     - 0
     - +4.9
     - 0
     - not run
     - 17,715 (with macros)
     - Hold margin at the fast corner
   * - base outline, inputs 13 ps early, 19 ps margin
     - routed, slack check
     - +56.2
     - 0
     - +13.0
     - 0
     - not run
     - 17,672 (with macros)
     - Hold margin at the fast corner
   * - base outline, clean checkout
     - GDS, sign-off pass
     - +55.8
     - 0
     - +14.0
     - 0
     - 0
     - 5,007
     - Clean-checkout sign-off of both outlines
   * - narrowed revision, clean checkout
     - GDS, sign-off pass
     - +59.2
     - 0
     - +13.2
     - 0
     - 0
     - 4,998
     - Clean-checkout sign-off of both outlines
   * - both outlines, release 1.0
     - GDS, sign-off pass
     - +55.8, +59.2
     - 0
     - +14.0, +13.2
     - 0
     - 0
     - 5,007, 4,998
     - Release 1.0 sign-off
   * - base outline, spare cells (stepping A)
     - GDS, sign-off pass
     - +54.7
     - 0
     - +13.9
     - 0
     - 0
     - 5,122
     - Release 1.1 sign-off
   * - narrowed revision, spare cells (stepping A)
     - GDS, sign-off pass
     - +47.8
     - 0
     - +12.5
     - 0
     - 0
     - 5,097
     - Release 1.1 sign-off
   * - base outline, stepping B, metal only
     - GDS, sign-off pass
     - +54.7
     - 0
     - +13.9
     - 0
     - 0
     - 5,122
     - Stepping B by a metal-only change
   * - narrowed revision, stepping B, metal only
     - GDS, sign-off pass
     - +47.8
     - 0
     - +12.5
     - 0
     - 0
     - 5,097
     - Stepping B by a metal-only change
   * - both steppings of both outlines, release 1.1
     - GDS, sign-off pass
     - +54.7, +47.8
     - 0
     - +13.9, +12.5
     - 0
     - 0
     - 5,122, 5,097
     - Release 1.1 sign-off
   * - base outline, 1 GHz grade, 850 MHz flow unchanged
     - routed, flow's own timing
     - -28.4
     - -28.4
     - +13.5
     - 0
     - not run
     - 5,115
     - Closure of the 1 GHz grade
   * - base outline, 1 GHz grade, SLVT repairs and aimed tree
     - GDS, sign-off pass
     - +28.5
     - 0
     - +13.2
     - 0
     - 0
     - 5,115
     - Closure of the 1 GHz grade
   * - narrowed revision, 1 GHz grade, SLVT repairs and aimed tree
     - GDS, sign-off pass
     - +15.1
     - 0
     - +15.8
     - 0
     - 0
     - 5,122
     - Closure of the 1 GHz grade
   * - both grades of both outlines, release 1.2
     - GDS, sign-off pass
     - +54.7, +47.8, +28.5, +15.1
     - 0
     - +13.9, +12.5, +13.2, +15.8
     - 0
     - 0
     - 5,122, 5,097, 5,115, 5,122
     - Release 1.2 sign-off
   * - stepping C, metal-only stage on the four layouts, search only
     - logic patch, not proven (about 590 changed points differ)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Stepping C
   * - stepping C, four layouts from the committed patches (850 MHz base,
       revision, 1 GHz base, revision)
     - GDS, sign-off open (setup, slew)
     - -617.4, -588.6, -1,274.6, -1,052.6
     - -373,200 (base, 1,017 endpoints)
     - +14.3, +12.4, +11.4, +15.0
     - 0
     - 0
     - 5,122, 5,097, 5,115, 5,122
     - Stepping C
   * - all ten configurations, release 1.3 (six released, stepping C's
       four recorded)
     - GDS, sign-off pass on six, open on stepping C's four
     - as release 1.2 and as the stepping C row
     - 0 on the six
     - as release 1.2 and as the stepping C row
     - 0
     - 0
     - as above
     - Release 1.3 sign-off
   * - stepping C, four layouts with the patch above the trees (850 MHz
       base, revision, 1 GHz base, revision)
     - GDS, sign-off pass on the two 850 MHz layouts but for stale pending
       rows, open on the 1 GHz two (setup at SS)
     - +55.4, +22.8, -154.6, -120.8
     - 0, 0, -4,321 (153 endpoints), -2,210 (62 endpoints)
     - +13.9, +12.5, +11.7, +15.1
     - 0
     - 0
     - as the stepping C row
     - Stepping C closure
   * - all ten configurations, release 1.4 (eight with the release bars,
       stepping C's two 1 GHz recorded)
     - GDS, sign-off pass on eight, open on stepping C's 1 GHz two (setup
       at SS)
     - as release 1.2 and as the row above
     - 0 on the eight; -4,321 and -2,210 on the two
     - as release 1.2 and as the row above
     - 0
     - 0
     - as above
     - Release 1.4 sign-off
   * - stepping D, direct give-back (base, revision)
     - GDS, sign-off stopped after timing
     - +25.1, +16.0
     - 0
     - not read
     - 0
     - 0
     - 5,137
     - Stepping D closure
   * - stepping D, joined give-back (base, revision)
     - GDS, sign-off pass on the revision, base electrical fail (slew)
     - +40.7, +45.8
     - 0
     - +14.0, +15.1
     - 0
     - 0
     - 5,137
     - Stepping D closure
   * - stepping D, joined give-back with the ECO stage's slew repair
     - GDS, sign-off pass on both (recorded)
     - +40.7, +45.8
     - 0
     - +14.0, +15.1
     - 0
     - 0
     - 5,137
     - Stepping D closure
   * - stepping D's two configurations, release 1.5 (release bars), ten
       earlier layouts rebuilt and compared
     - GDS, sign-off pass on both, 25 of 25 earlier files equal
     - +40.7, +45.8
     - 0
     - +14.0, +15.1
     - 0
     - 0
     - 5,137
     - Release 1.5 sign-off
   * - stepping E, four layouts (850 MHz base, revision, 1 GHz base,
       revision)
     - GDS, sign-off pass on all four (recorded)
     - +50.1, +47.1, +44.6, +35.3
     - 0
     - +12.9, +13.6, +15.7, +15.2
     - 0
     - 0
     - 5,149, 5,179, 5,162, 5,172
     - Stepping E closure
   * - stepping E's four configurations, release 1.6 (release bars), six
       earlier layouts rebuilt and compared
     - GDS, sign-off pass on all four, 15 of 15 earlier files equal
     - +50.1, +47.1, +44.6, +35.3
     - 0
     - +12.9, +13.6, +15.7, +15.2
     - 0
     - 0
     - 5,149, 5,179, 5,162, 5,172
     - Release 1.6 sign-off
