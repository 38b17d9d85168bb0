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
| Core clock, setup slack at SS with 5% OCV | 1.176 ns, >= 0 | +90 ps | first whole sign-off, 1db794e |
| Hold slack at FF (SS) | >= 0 | +9.3 ps (+28.9 ps) | first whole sign-off, 1db794e |
| Shift mode at 100 MHz, setup and hold at SS | >= 0 | +932 ps, +28.9 ps | first whole sign-off, 1db794e |
| Clock insertion delay, SS | <= 350 ps | 259 ps | first whole sign-off, 1db794e |
| Clock skew | <= 80 ps | 34 ps | first whole sign-off, 1db794e |
| Throughput (`mops`) | >= 425 M/s | 425.17 | first whole sign-off, 1db794e |
| Release latency (`release_latency_cycles`) | <= 12 cycles | 10 | first whole sign-off, 1db794e |
| SLVT share of cells | <= 35% | 2.8% (synthesized netlist) | synthesis record, 1db794e |
| Utilization, base outline | 50% | 49.98% | first whole sign-off, 1db794e |
| Static IR drop per rail | <= 2% | 0.34% (fed over the M9 pins, not yet at bump sites) | first whole sign-off, 1db794e |
| Signals on M1 to M7, supplies to M9 | as stated | met (routing check) | first whole sign-off, 1db794e |
| Cells | about 50,000 planned | 24,987 synthesized | synthesis record, 1db794e |
| Narrowed revision, every target | as above | not built yet | |

## Status

The design is not signed off. The base outline has been routed to GDS and
passes timing in both modes at every corner, clocks, routing, DRC, LVS, the
power grid and the static drop. What is still open stands in
`signoff/pending` and `tb/pending`, each with its figure.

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
