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

Release 1.0 is commit 3680d07, tagged `v1.0`. Every figure below comes
from its release sign-off run (run record "Release 1.0 sign-off"), which gave
SIGNOFF PASS on both outlines from a clean checkout, with every own check
passing. SRAM timing and power rest on typical-only views and are estimates.

| Target | Specification | Base outline | Revision |
|---|---|---|---|
| Setup slack at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | >= 0 | +55.8 ps | +59.2 ps |
| Hold slack at FF, functional and shift mode | >= 0, 10 ps planned | +14.0 ps | +13.2 ps |
| Shift mode at 100 MHz, setup at SS | >= 0 | +925.5 ps | +926.4 ps |
| Mean clock arrival at SS | <= 350 ps | 253 ps | 260 ps |
| Clock skew | <= 80 ps | 23.8 ps | 21.9 ps |
| Throughput (`mops`) | >= 425 M/s | 425.17 | 425.17 |
| Release latency (`release_latency_cycles`) | <= 12 cycles | 10 | 10 |
| SLVT share of cells | <= 35% | 0.5% | 0.5% |
| Utilization | 50%, revision about 55% | 50.22% | 52.89% |
| Die | 1.6:1, area <= 37,000 um2; revision 5% narrower | 242.78 x 151.74 um, 36,840 um2 | 230.63 x 151.74 um |
| Static IR drop per rail, bumps 50 um apart | <= 2% | 1.62% (11.3 mV) | 1.63% (11.4 mV) |
| Router violations, judged DRC markers | 0 | 0, 0 | 0, 0 |
| Signals on M1 to M7, supplies to M9 | as stated | met | met |
| Revision pins against the base | west, north, south kept; east in order | - | 613 of 613 |
| Cells | about 25,000 planned, at most 50,000 | 24,987 synthesized | same netlist |
| Mutants caught, all and control logic | >= 85%, >= 70% | 29 of 30, 19 of 20 | same RTL |
| Lines and branches covered | >= 90% | 98.5%, 98.4% | same RTL |

## Status

Both outlines are signed off: `make signoff` from a clean checkout gives
SIGNOFF PASS on `signoff/tomato_sra.toml` and `signoff/tomato_sra_narrow.toml`,
the own checks (floorplan and pins, scan flush, four-state reset, SLVT share,
clock tree) pass on both layouts and fail on each of their bad inputs, and
the hand-off views of both outlines are built and read back within 5 ps of
the flat block. The RTL is frozen as of commit 631d2c2; only an assertion in
`sra_queue` has changed since.

Open items and known weaknesses:

- Two drawn mutants survive, both equivalent at the specified clocks: the
  ring crossing's discard of a request that falls and rises again within two
  core cycles, and the overflow flag on a range write-back that rewrites the
  stored word (run record "Surviving mutants, the queue assertion and the
  range fallback"). The crossing's discard branch is unreachable at these
  clocks, and the ring node's handling of a core reset while it waits for an
  answer is not exercised.
- The sign-off command runs the DRC deck on 80 of the die's 400 windows. Three
  more draws on the base outline's layout and one on the revision's found
  no judged marker, but part of the die may still be unchecked.
- The SRAM macros have typical views only, so every timing and power figure
  that involves them is an estimate.
- The timing models of the views, functional and shift, were read back at
  SS and FF only; the TT models are not compared.

## Building and testing

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is
the project's sign-off), the synthesis, layout, simulation and equivalence
tools described in `tools/README.rst`, OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants, synthesis, placement with scan, equivalence of the placed netlist, early sign-off, the floorplan check and the own checks' self-tests |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make finish picture` | synthesis, layout and GDS of the base outline into `build/flow` |
| `make narrow` | the revision from the base's netlist into `build/flow-narrow` |
| `make views` | GDS, LEF, Liberty (functional at SS, TT, FF, shift at SS, FF), netlists, SPEF and stand-alone SDC of both outlines into `build/views`, read back against the layouts |
| `make signoff` | both outlines from a clean checkout, the whole sign-off of each, the own checks on both layouts and the views |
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
