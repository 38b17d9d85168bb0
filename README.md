# Tomato-SRA

Tomato-SRA is the QUIC stream reassembly block of one 200 Gb/s transport pipe
of the DPU. It takes STREAM frame descriptors from the decryption pipe, matches
each to its stream context, merges its byte range into the stream's list of
received ranges under the final-size and flow-control rules of RFC 9000, and
releases one descriptor per frame, in order, to host DMA placement. Host
consumption returns raise the stream and connection limits and leave as window
updates. Frames that the block cannot handle leave on a slow path, protocol
errors as events, and software reaches the tables over an 8-bit register ring.
It is one flat ASAP7 block, `tomato_sra`, at 850 MHz, with ten SRAM macros,
delivered in a base outline and a revision whose east edge is 5% further in.

![Routed base outline](runs/layout.png)

## Targets and results

Release 1.1 is commit edd1062, tagged `v1.1`. It adds spare cells to both outlines (stepping A) and carries one
metal-only change, the identity register's version, through sign-off as
stepping B. Every figure below comes from its release sign-off run (run
record "Release 1.1 sign-off"), which gave SIGNOFF PASS on both steppings of
both outlines from a clean checkout, with every own check passing. SRAM
timing and power rest on typical-only views and are estimates. Release 1.0
stays buildable at its commit 3680d07, tagged `v1.0`.

| Target | Specification | Base outline | Revision |
|---|---|---|---|
| Setup slack at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | >= 0 | +54.7 ps | +47.8 ps |
| Hold slack at FF, functional and shift mode | >= 0, 10 ps planned | +13.9 ps | +12.5 ps |
| Shift mode at 100 MHz, setup at SS | >= 0 | +923.8 ps | +926.3 ps |
| Mean clock arrival at SS | <= 350 ps | 262 ps | 262 ps |
| Clock skew | <= 80 ps | 27.3 ps | 26.5 ps |
| Throughput (`mops`) | >= 425 M/s | 425.17 | 425.17 |
| Release latency (`release_latency_cycles`) | <= 12 cycles | 10 | 10 |
| SLVT share of cells | <= 35% | 0.5% | 0.6% |
| Utilization, spares counted | 50%, revision about 55% | 50.55% | 53.19% |
| Die | 1.6:1, area <= 37,000 um2; revision 5% narrower | 242.78 x 151.74 um, 36,840 um2 | 230.63 x 151.74 um |
| Static IR drop per rail, bumps 50 um apart | <= 2% | 1.62% (11.3 mV) | 1.63% (11.4 mV) |
| Router violations, judged DRC markers | 0 | 0, 0 | 0, 0 |
| Signals on M1 to M7, supplies to M9 | as stated | met | met |
| Revision pins against the base | west, north, south kept; east in order | - | 613 of 613 |
| Spare cells, largest distance to a group | about 2%, about 25 um | 700 (2.08%), 16.9 um | 700 (2.11%), 16.1 um |
| Stepping B: setup at SS, hold at FF | >= 0, >= +10 ps | +54.7 ps, +13.9 ps | +47.8 ps, +12.5 ps |
| Stepping B: cells added, removed or moved; masks | none; metal only | 0; V1 to M4 (6) | 0; V1 to M5 (8) |
| Cells | about 25,000 planned, at most 50,000 | 24,987 synthesized | same netlist |
| Mutants caught, all and control logic | >= 85%, >= 70% | 29 of 30, 19 of 20 | same RTL |
| Lines and branches covered | >= 90% | 99.4%, 99.0% | same RTL |

## Status

Both steppings of both outlines are signed off: `make signoff` from a clean
checkout gives SIGNOFF PASS on `signoff/tomato_sra.toml`,
`signoff/tomato_sra_narrow.toml`, `signoff/tomato_sra_b.toml` and
`signoff/tomato_sra_narrow_b.toml`. The own checks (floorplan and pins, scan
flush, four-state reset, SLVT share, clock tree, spare cells) pass on the
layouts and fail on each of their bad inputs, and the hand-off views of both
outlines, functional and shift, are built and read back within 5 ps of the
flat block. The RTL is frozen as of commit 631d2c2. Since then only an
assertion in `sra_queue` has changed, and the identity constant has moved
into a package of each stepping.

Open items and known weaknesses:

- Two drawn mutants survive, both equivalent at the specified clocks: the
  ring crossing's discard of a request that falls and rises again within two
  core cycles, and the overflow flag on a range write-back that rewrites the
  stored word (run record "Surviving mutants, the queue assertion and the
  range fallback"). The crossing's discard branch is unreachable at these
  clocks.
- The sign-off command runs the DRC deck on 80 of the die's 400 windows of
  each layout. Part of each die may be unchecked by the deck.
- The SRAM macros have typical views only, so every timing and power figure
  that involves them is an estimate.
- The timing models of the views, functional and shift, are read back at SS
  and FF only; the TT models are not compared. The views are written from
  stepping A only.
- Row points inside the channels between facing macros are up to 94 um from
  a spare group, since the channels hold no spares.
- The sign-off command counts a V1 via's M1 enclosure as an M1 change, so
  stepping B's configurations cannot hold M1. The GDS comparison of the
  metal-only stage shows the M1 mask unchanged.

## Building and testing

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is
the project's sign-off), the synthesis, layout, simulation and equivalence
tools described in `tools/README.rst`, OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants, stepping B's testbench, synthesis, placement with scan, equivalence of the placed netlist, early sign-off, the floorplan check and the own checks' self-tests |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make finish picture` | synthesis, layout and GDS of the base outline into `build/flow` |
| `make narrow` | the revision from the base's netlist into `build/flow-narrow` |
| `make stepping-b` | stepping B's netlist, and its metal-only change of both outlines into `build/flow-b` and `build/flow-narrow-b` |
| `make views` | GDS, LEF, Liberty (functional at SS, TT, FF, shift at SS, FF), netlists, SPEF and stand-alone SDC of both outlines into `build/views`, read back against the layouts |
| `make signoff` | both steppings of both outlines from a clean checkout, the whole sign-off of each, the own checks on every layout and the views |
| `make ranges` | the testbench at four and five ranges (outside CI) |
| `make port-margins`, `make pin-map` | the port margins and the pin map of the integration notes |
| `make model` | the protocol and pipeline models (outside CI) |

`build/` holds every generated file and is never committed.

## Documents

- Tomato-SRA interface (`doc/interface.rst`): ports, records, processing rules, ring and registers
- Tomato-SRA design (`doc/plan.rst`): the design, its floorplan, clocking, sizes and margins
- Tomato-SRA design review (`doc/design_review.rst`): the review findings and the test or run of each
- Tomato-SRA integration notes (`doc/integration.rst`) and the pin map (`doc/pin_map.rst`)
- Run records and the table of runs (`runs/`)
