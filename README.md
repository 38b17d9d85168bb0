# Tomato-SRA

Tomato-SRA is the QUIC stream reassembly block of one 200 Gb/s transport pipe
of the DPU. It takes STREAM frame descriptors from the decryption pipe, matches
each to its stream context, merges its byte range into the stream's list of
received ranges under the final-size and flow-control rules of RFC 9000, and
releases one descriptor per frame, in order, to host DMA placement. Host
consumption returns raise the stream and connection limits and leave as window
updates. Frames that the block cannot handle leave on a slow path, protocol
errors as events, and software reaches the tables over an 8-bit register ring.
It is one flat ASAP7 block, `tomato_sra`, at 850 MHz, with ten SRAM macros.

![Routed base outline](runs/layout.png)

## Targets and results

Figures come from the run named beside them; its record in `runs/` has the
report lines. SRAM timing and power rest on typical-only views and are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup slack at SS with 5% OCV | 1.176 ns, >= 0 | +59.6 ps | sign-off pass of the base outline, fc902c8 |
| Hold slack at FF (SS) | >= 0 | +6.5 ps (+34.4 ps) | sign-off pass of the base outline, fc902c8 |
| Shift mode at 100 MHz, setup at SS and hold at FF | >= 0 | +931.9 ps, +10.2 ps | sign-off pass of the base outline, fc902c8 |
| Clock insertion delay at SS | <= 350 ps | 265 ps | sign-off pass of the base outline, fc902c8 |
| Clock skew | <= 80 ps | 35 ps | sign-off pass of the base outline, fc902c8 |
| Throughput (`mops`) | >= 425 M/s | 425.17 | sign-off pass of the base outline, fc902c8 |
| Release latency (`release_latency_cycles`) | <= 12 cycles | 10 | sign-off pass of the base outline, fc902c8 |
| SLVT share of cells | <= 35% | 0.7% of 31,800 | sign-off pass of the base outline, fc902c8 |
| Utilization, base outline | 50% | 50.12% | sign-off pass of the base outline, fc902c8 |
| Static IR drop per rail, bumps 50 um apart | <= 2% | 1.62% (11.3 mV) | sign-off pass of the base outline, fc902c8 |
| Signals on M1 to M7, supplies to M9 | as stated | met | sign-off pass of the base outline, fc902c8 |
| Cells | about 25,000 planned, at most 50,000 | 24,987 synthesized, `RANGES` = 6 | synthesis of the first complete RTL, 631d2c2 |
| Narrowed revision: setup at SS, hold at FF, IR drop, utilization | as above, about 55% | +64.2 ps, +4.8 ps, 1.62%, 52.8% | sign-off pass of the narrowed revision, 74cb0b7 |

## Status

The base outline is signed off: the whole sign-off command gave SIGNOFF PASS
on it, and the project's own checks (scan flush, four-state reset, SLVT share,
clock tree, floorplan and pins) passed on the same layout. The RTL is frozen
as of commit 631d2c2. The narrowed revision, laid out again from the same
netlist, also gave SIGNOFF PASS; the own checks were not yet run on it.

Known weaknesses: three drawn mutants survive (the crossing's discard of a
result whose request fell, a one-cycle-late `frm_ready` after a full FIFO
drains, and an overflow flag that only rewrites an unchanged range word);
the assertion in `sra_queue` can fire before reset from a random RTL start;
`RANGES` 4 is exercised only in the reference model; the DRC deck is run on a
sample of the die's windows; hold margin at FF is 5 to 7 ps; the hand-off
LEF, Liberty and SPEF views are not yet built by make.

## Building and testing

The project needs the sign-off command `signoff` (its verdict is the
project's sign-off), the synthesis, layout, simulation and equivalence tools
described in `tools/README.rst`, OpenROAD, KLayout, Verilator and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants, synthesis, placement with scan, equivalence of the placed netlist, early sign-off, the floorplan check and the own checks' self-tests |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make finish picture` | synthesis, layout and GDS of the base outline into `build/flow` |
| `make signoff` | every result from a clean checkout, then the whole sign-off and the own checks |
| `make model` | the protocol and pipeline models (outside CI) |

`build/` holds every generated file and is never committed.

## Documents

- `doc/interface.rst`: ports, records, processing rules, ring and registers
- `doc/plan.rst`: the design, its floorplan, clocking, sizes and margins
- `doc/design_review.rst`: the review findings and the test or run of each
- `doc/integration.rst`: notes for chip integration
- `runs/`: run records
