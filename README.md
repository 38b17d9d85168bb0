# Tomato-SRA

Tomato-SRA is the QUIC stream reassembly block of one 200 Gb/s transport pipe
of the DPU. It takes STREAM frame descriptors from the decryption pipe, matches
each to its stream context, merges its byte range into the stream's list of
received ranges under the final-size and flow-control rules of RFC 9000, and
releases one descriptor per frame, in order, to host DMA placement. Host
consumption returns raise the stream and connection limits and leave as window
updates. Frames that the block cannot handle leave on a slow path, protocol
errors as events, and software reaches the tables over an 8-bit register ring.
It is one flat ASAP7 block, `tomato_sra`, with ten SRAM macros, delivered in
two speed grades, 850 MHz and 1 GHz, each in a base outline and a revision
whose east edge is 5% further in. Each layout of stepping E, the stepping
that ships, and each 1 GHz layout is a drop-in replacement for the first
850 MHz layout of the same outline: the same die, core and pins, and the
same mean clock arrival within 10 ps.

![Routed base outline of stepping E, 850 MHz](runs/layout-e.png)

## Targets and results

Release 1.6 is stepping E (identity 0x53524105), which holds each
connection's data limit and highest-received total in 62 bits, so that a
connection whose limit passes 2^48 - 1 bytes is still checked against its
true limit. Steppings A to D hold both in 48 bits, and a limit raised past
2^48 - 1 wraps, after which every frame of the connection fails with
`CONNECTION_FLOW_CONTROL_ERROR`. Stepping E is laid out anew in both grades
and both outlines, each layout a drop-in for the released 850 MHz layout of
stepping A of its outline, and replaces stepping C at 850 MHz and stepping
D at 1 GHz. Its four configurations gave SIGNOFF PASS in the recording runs
at commit 6c37959 (run record "Stepping E closure"). Release 1.6 signs them off with the release bars: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of the commit tagged `v1.6` (run record "Release 1.6 sign-off").

Release 1.5 (commit fdcec89, tagged `v1.5`) signed off stepping D, stepping
C's function in new base layers of the 1 GHz grade (run record "Release 1.5
sign-off"). Release 1.4 (commit b651a4c, tagged `v1.4`) signed off stepping
C, a change of the window updates made in metal alone, on its two 850 MHz
layouts, and listed its two 1 GHz layouts as missing setup at SS (run
record "Release 1.4 sign-off"). Release 1.3 (commit 7f362ad, tagged `v1.3`)
first built stepping C. Release 1.2 (commit 476610a, tagged `v1.2`) added
the 1 GHz grade, built from stepping B's RTL without change. The 850 MHz
grade's first netlists and layouts are those of release 1.1 (commit
edd1062, tagged `v1.1`), and release 1.0 stays buildable at its commit
3680d07, tagged `v1.0`. The metal-only changes of steppings B and C are
built and signed off at commit fdcec89 (`v1.5`) and are outside this
checkout's build and CI. SRAM timing and power rest on typical-only views
and are estimates. Mean clock arrival, insertion delay, skew, SLVT share,
spares and scan chains are the own checks' (`make check-stepping-e`); the
rest are the sign-off command's.

### Stepping E, new base layers of both grades

Figures of the recording sign-off runs of `signoff/tomato_sra_e.toml`,
`signoff/tomato_sra_narrow_e.toml`, `signoff/tomato_sra_1g_e.toml` and
`signoff/tomato_sra_narrow_1g_e.toml` at commit 6c37959, all SIGNOFF
PASS, and of the own checks on the same layouts (run record "Stepping E
closure").

| Target | Specification | 850 MHz base | 850 MHz rev. | 1 GHz base | 1 GHz rev. |
|---|---|---|---|---|---|
| Setup slack at SS, 1.176 or 1.000 ns, 5% OCV, 35 ps uncertainty | >= 0 | +50.1 ps | +47.1 ps | +44.6 ps | +35.3 ps |
| Setup slack at TT, FF | >= 0 | +181.8, +250.0 ps | +179.6, +246.5 ps | +140.2, +191.3 ps | +143.6, +192.4 ps |
| Hold slack at FF, functional and shift mode | >= 0, 10 ps planned | +12.9 ps | +13.6 ps | +15.7 ps | +15.2 ps |
| Shift mode at 100 MHz, setup at SS | >= 0 | +933.7 ps | +937.9 ps | +738.2 ps | +732.9 ps |
| Slew and capacitance, pins over the limit | none | 0 | 0 | 0 | 0 |
| Mean clock arrival of `clk` at SS, FF against the released 850 MHz layout (own check) | within 10 ps | +1.0, -1.7 ps | -1.6, -1.2 ps | +0.3, +2.1 ps | -5.4, -7.1 ps |
| Mean clock arrival of `ring_clk` at SS, FF against the same (own check) | within 10 ps | -3.4, +1.9 ps | +2.4, +2.0 ps | -0.3, +3.3 ps | -2.0, -0.7 ps |
| Die, rows, pins, supply pins, M8 and M9 grid, macro straps against the same (own check) | the same | same, 613 of 613 pins | same, 613 of 613 pins | same, 613 of 613 pins | same, 613 of 613 pins |
| Clock skew at SS (own check) | <= 80 ps | 24.1 ps | 31.0 ps | 27.9 ps | 25.9 ps |
| Throughput (`mops`), latency | >= 425 or 500 M/s, <= 12 cycles | 425.17, 10 | 425.17, 10 | 500, 10 | 500, 10 |
| SLVT share of cells (own check) | <= 35% | 0.4% | 0.4% | 4.3% | 5.7% |
| Static IR drop, worst rail | <= 2% | 1.62% | 1.63% | 1.90% | 1.91% |
| Utilization, sign-off | 50%, revision about 55% | 50.63% | 53.43% | 50.66% | 53.41% |
| Router violations, judged DRC markers | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Spare cells, largest distance to a grid group (own check) | about 2%, about 25 um | 766 (2.27%), 17.3 um | 766 (2.24%), 16.2 um | 766 (2.24%), 17.6 um | 766 (2.22%), 16.6 um |
| Scan chains, longest (own check) | 17 chains of at most 500 | 420, 56 scan spares on chains | 420, 56 scan spares on chains | 420, 56 scan spares on chains | 420, 56 scan spares on chains |
| Cells | at most 50,000 | 25,129 synthesized | same netlist | 25,720 synthesized | same netlist |
| Mutants caught, all and control logic | >= 85%, >= 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Lines and branches covered | >= 90% | 99.4%, 99.0% | 99.4%, 99.0% | 99.4%, 99.0% | 99.4%, 99.0% |
| Netlists against stepping E's RTL | equal | synthesized and final proven | synthesized and final proven | synthesized and final proven | synthesized and final proven |

![Routed base outline, stepping E at 1 GHz](runs/layout-1g-e.png)

Earlier layouts. The tables below hold the figures of the layouts that
stepping E replaces, as their releases signed them off.

### 850 MHz grade

Figures of the release 1.1 sign-off run (run record "Release 1.1 sign-off",
commit edd1062), which the release 1.2, 1.3 and 1.4 sign-off runs (commits
476610a, 7f362ad and b651a4c) repeated on byte-identical layouts; the own clock-tree figures are from the
run record "Closure of the 1 GHz grade", which measured them on the same
layouts as the reference of the drop-in.

| Target | Specification | Base outline | Revision |
|---|---|---|---|
| Setup slack at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | >= 0 | +54.7 ps | +47.8 ps |
| Hold slack at FF, functional and shift mode | >= 0, 10 ps planned | +13.9 ps | +12.5 ps |
| Shift mode at 100 MHz, setup at SS | >= 0 | +923.8 ps | +926.3 ps |
| Mean clock arrival at SS, latest arrival (own check) | insertion <= 350 ps | 262.9 ps, 287.1 ps | 260.8 ps, 277.7 ps |
| Clock skew at SS (own check) | <= 80 ps | 28.9 ps | 26.9 ps |
| Throughput (`mops`) | >= 425 M/s | 425.17 | 425.17 |
| Release latency (`release_latency_cycles`) | <= 12 cycles | 10 | 10 |
| SLVT share of cells (own check) | <= 35% | 0.5% | 0.6% |
| Utilization, spares counted: sign-off, own check | 50%, revision about 55% | 50.55%, 50.1% | 53.19%, 52.7% |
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

### 1 GHz grade

Figures of the release 1.2 sign-off run of `signoff/tomato_sra_1g.toml`
and `signoff/tomato_sra_narrow_1g.toml` (run record "Release 1.2 sign-off",
commit 476610a), which rebuilt the layouts of the recorded runs byte for
byte and which the release 1.3 and 1.4 sign-off runs (commits 7f362ad
and b651a4c) repeated, and of the own checks on the same layouts (run
record "Closure of the 1 GHz grade").

| Target | Specification | Base outline | Revision |
|---|---|---|---|
| Setup slack at SS, 1.000 ns, 5% OCV, 35 ps uncertainty | >= 0 | +28.5 ps | +15.1 ps |
| Hold slack at FF, functional and shift mode | >= 0, 10 ps planned | +13.2 ps | +15.8 ps |
| Shift mode at 100 MHz, setup at SS | >= 0 | +730.1 ps | +725.6 ps |
| Port budgets, release with 110 ps of spine held | 451 to 561 ps | met, `rel_ready` +28.5 ps | met, `rel_ready` +15.1 ps |
| Mean clock arrival at SS, FF against the 850 MHz layout (own check) | within 10 ps | 0.0, -2.5 ps | -2.9, -6.1 ps |
| Ring clock mean arrival at SS, FF against the 850 MHz layout (own check) | within 10 ps | +2.4, +3.5 ps | -3.0, +2.9 ps |
| Mean clock arrival at SS, latest arrival (own check) | insertion <= 350 ps | 262.9 ps, 283.0 ps | 257.9 ps, 278.4 ps |
| Clock skew at SS (own check) | <= 80 ps | 26.0 ps | 33.5 ps |
| Throughput (`mops`) at 1.000 ns | >= 500 M/s | 500 | 500 |
| Release latency (`release_latency_cycles`) | <= 12 cycles | 10 | 10 |
| SLVT share of cells (own check) | <= 35% | 7.1% | 5.9% |
| Utilization, spares counted: sign-off, own check | as the 850 MHz grade | 50.53%, 50.1% | 53.26%, 52.8% |
| Die, core and pins against the 850 MHz layout | the same | same die, 2,255 rows and 613 of 613 pins | same die, 2,255 rows and 613 of 613 pins |
| Static IR drop per rail, macros at 1000/850 of their power | <= 2% | 1.90% (13.3 mV) | 1.91% (13.4 mV) |
| Router violations, judged DRC markers | 0 | 0, 0 | 0, 0 |
| Spare cells, largest distance to a group | about 2%, about 25 um | 700 (2.07%), 17.2 um | 700 (2.06%), 16.6 um |
| Cells | at most 50,000 | 25,355 synthesized | same netlist |
| Mutants caught, all and control logic | >= 85%, >= 70% | 29 of 30, 19 of 20 | same RTL |
| Lines and branches covered | >= 90% | 99.4%, 99.0% | same RTL |

![Routed base outline, 1 GHz](runs/layout-1g.png)

### Stepping C, metal-only change of the four layouts that shipped before stepping E

Figures of the release 1.4 sign-off run (run record "Release 1.4
sign-off", commit b651a4c), which gave the same figures as the earlier
runs of the run record "Stepping C closure" (commit bcca4e6) on the same
DEFs; the spare count and the layers are the metal-only stage's. Every
other check of the command passes on the four.

| Target | Specification | 850 MHz base | 850 MHz rev. | 1 GHz base | 1 GHz rev. |
|---|---|---|---|---|---|
| Setup slack at SS | >= 0 | +55.4 ps | +22.8 ps | -154.6 ps (open) | -120.8 ps (open) |
| Setup slack at TT, FF | >= 0 | +198.0, +261.0 ps | +188.0, +261.0 ps | +121.0, +173.0 ps | +113.7, +170.9 ps |
| Hold slack at FF, functional and shift mode | >= 0, 10 ps planned | +13.9 ps | +12.5 ps | +11.7 ps | +15.1 ps |
| Slew and capacitance at SS, pins over the limit | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Throughput (`mops`), latency | >= 425 or 500 M/s, <= 12 cycles | 425.17, 10 | 425.17, 10 | 500, 10 | 500, 10 |
| Mutants caught, all and control logic | >= 85%, >= 70% | 29 of 30, 19 of 20 | same RTL | 29 of 30, 19 of 20 | same RTL |
| Static IR drop per rail | <= 2% | 1.62% | 1.63% | 1.90% | 1.91% |
| Cells added, removed or moved; layers changed | none; metal only | 0; M1 to M7 | 0; M1 to M7 | 0; M1 to M7 | 0; M1 to M7 |
| Spare gates used by the patch | plan: about 20 to 25 | 23 | 23 | 26 | 25 |
| Patched layout's netlist against stepping C's | equal | proven | proven | proven | proven |
| Mean clock arrival at SS against the 850 MHz layout, clk and ring_clk (own check) | within 10 ps | - | - | 0.0, +2.4 ps | -3.0, -3.0 ps |

![Stepping C's patch on the 850 MHz base layout](runs/patch-c.png)

### Stepping D, new base layers of the 1 GHz grade

Figures of the recording sign-off runs of `signoff/tomato_sra_1g_d.toml`
and `signoff/tomato_sra_narrow_1g_d.toml` at commit 828de09 (run record
"Stepping D closure"), both SIGNOFF PASS, which the release 1.5 sign-off
run (commit fdcec89) repeated on byte-identical layouts with the release
bars, and of the own checks
(`make check-stepping-d`) on the same layouts. The update queue's push is
decided by three registers of the last merge stage, and the spare plan adds
scan spares on the chains, strong groups beside the last merge stage and
the release unit's queues, channel mouth groups and ring clock spares
beside the ring node.

| Target | Specification | Base outline | Revision |
|---|---|---|---|
| Setup slack at SS, 1.000 ns, 5% OCV, 35 ps uncertainty | >= 0 | +40.7 ps | +45.8 ps |
| Setup slack at TT, FF | >= 0 | +134.4, +183.4 ps | +144.9, +194.8 ps |
| Hold slack at FF, functional and shift mode | >= 0, 10 ps planned | +14.0 ps | +15.1 ps |
| Shift mode at 100 MHz, setup at SS | >= 0 | +688.8 ps | +750.4 ps |
| Slew and capacitance, pins over the limit | none | 0 | 0 |
| Mean clock arrival of `clk` at SS, FF against the released 850 MHz layout (own check) | within 10 ps | -2.8, -2.8 ps | +2.0, +0.1 ps |
| Mean clock arrival of `ring_clk` at SS, FF against the same (own check) | within 10 ps | -1.7, +0.7 ps | -1.3, +0.3 ps |
| Die, rows, pins, supply pins, M8 and M9 grid, macro straps against the same (own check) | the same | same, 613 of 613 pins | same, 613 of 613 pins |
| Clock skew at SS (own check) | <= 80 ps | 24.8 ps | 23.6 ps |
| Throughput (`mops`) at 1.000 ns, latency | >= 500 M/s, <= 12 cycles | 500, 10 | 500, 10 |
| SLVT share of cells (own check) | <= 35% | 5.7% | 5.3% |
| Static IR drop, worst rail | <= 2% | 1.90% | 1.91% |
| Utilization, sign-off | as the 1 GHz grade | 50.59% | 53.30% |
| Router violations, judged DRC markers | 0 | 0, 0 | 0, 0 |
| Spare cells, largest distance to a grid group (own check) | about 2%, about 25 um | 766 (2.25%), 17.3 um | 766 (2.26%), 16.6 um |
| Scan chains, longest (own check) | 17 chains of at most 500 | 420, 56 scan spares on chains | the same chains |
| Cells | at most 50,000 | 25,172 synthesized | same netlist |
| Mutants caught, all and control logic | >= 85%, >= 70% | 29 of 30, 19 of 20 | same RTL |
| Lines and branches covered | >= 90% | 99.4%, 99.0% | same RTL |
| Netlists against stepping D's RTL | equal | synthesized, placed and final proven | final proven |

![Routed base outline, stepping D](runs/layout-1g-d.png)

## Status

Stepping E of both outlines of both grades is signed off by release 1.6
and is the stepping that ships: it replaces stepping C at 850 MHz and
stepping D at 1 GHz. `make signoff` from a clean checkout builds the six
earlier full layouts (stepping A and the 1 GHz grade's first layouts in
both outlines, and stepping D) and stepping E's four, compares the six
byte for byte with release 1.5's final DEFs and netlists
(`runs/release-1.5.md5`), and runs the whole sign-off, the own checks and
the views on stepping E's four configurations; `make signoff-all` adds the
whole sign-off and own checks of the six earlier configurations. The own
checks (floorplan and pins, the drop-in comparison with the supply grid,
scan flush, four-state reset, SLVT share, clock tree with the drop-in's mean
arrival, spare cells) pass on stepping E's four layouts and fail on each of
their bad inputs, and the hand-off views are built and read back at SS, TT
and FF. The metal-only changes of steppings B and C (`tools/eco.mk`, the
`flow/eco_*` scripts and their self-tests) stay in the tree and run at
commit fdcec89 (`v1.5`), where `make stepping-b`, `make stepping-c` and
`make signoff-all` build and sign them off; this checkout's build and CI no
longer run them.

Stepping E's source, testbench and model are patches in `eco/stepping_e/`,
applied after stepping C's and D's to a copy, and the released RTL,
testbench and model are unchanged. The merge stage keeps the 48-bit
difference of the low parts with its borrow and compares the 14-bit high
parts beside it, so the connection check costs no wider subtraction in
series. Seven directed cases of the errors run cover limits and totals past
2^48 - 1; they fail on stepping D's merge stage and pass on stepping E at
both grades (16 of 16 bench items each).

CI (`make ci`) runs the testbench, coverage and mutants and the benches of
steppings B, C, D and E. It places stepping A's base outline, the 1 GHz
grade's, stepping D's and stepping E's of both grades, proves each placed
netlist equal to its RTL and runs early sign-off on it by the stepping's own
configuration. The placements of steppings A, D and E also pass the
floorplan and scan check.

Open items and known weaknesses:

- Stepping E: the seeded mutant draws of the four recording runs put no
  mutant on the new high-part logic. Twelve hand-written mutants of it were
  run against the directed cases: eleven are caught, and one, the 14-bit
  compare of "one above" whose wrap needs the limit's high part at 0 and the
  total's at 0x3FFF, survives; it is equivalent by a written argument only
  (the case is already refused by the high part below). The directed case of
  a limit of 2^48 - 1 with a total of 0 catches only mutants that other
  cases catch too. Random traffic installs connections below 2^48, so only
  the directed cases reach the high parts, and no case wraps a host return's
  limit at 2^62.
- Steppings A to D keep the 48-bit connection limit: a connection whose
  limit passes 2^48 - 1 gets false `CONNECTION_FLOW_CONTROL_ERROR` events.
- Stepping C at 1 GHz: setup at SS misses on the patched paths of both
  layouts, and it stays a listed miss in `signoff/pending`, with stepping D
  and now stepping E as its answer in new base layers. Its configurations
  are judged at commit fdcec89.
- Steppings D and E: the drop-in check compares the supply pins, the M8 and
  M9 grid and the macros' straps, not the core grid's M5 to M7 straps.
- Stepping D: two seeded survivors on the update path have directed cases
  (commit 43c272a); the other seeded survivors, outside stepping D's change,
  have no test or proof (run record "Stepping D testbench, mutants and
  protocol model").
- The released testbench's `collide` run fails on correct RTL when the
  simulator's seed orders a frame and a host return of one context around a
  table read of that context (seeds 13, 17, 23, 37, 38, 72, 75 and 77 of 80
  on steppings B and C). Stepping C's testbench patch, which steppings D and
  E carry, records the words of every order of commuting operations and
  passes 80 of 80 seeds. The released testbench also seeds only the thread
  that reads `+seed`, and counts one scoreboard error twice.
- Stepping C's seed-3 mutant draw: two survivors are proven equivalent from
  reset (`make check-mutant-equivalence`), two more (the merge sweep flag
  and the ring crossing's write hold) are equivalent by a written argument
  only, a long counter's bit 20 is not reached by any run, and the ring
  crossing's discard is the known equivalent.
- Two drawn mutants survive in every default draw, both equivalent at the
  specified clocks: the ring crossing's discard of a request that falls and
  rises again within two core cycles, and the overflow flag on a range
  write-back that rewrites the stored word (run record "Surviving mutants,
  the queue assertion and the range fallback").
- The sign-off command runs the DRC deck on 80 of the die's 400 windows of
  each layout. Part of each die may be unchecked by the deck.
- The SRAM macros have typical views only, so every timing and power figure
  that involves them is an estimate.
- The shift mode's timing models exist at SS and FF only, and are read back
  there; the functional models are read back at SS, TT and FF.
- Row points inside the channels between facing macros are up to 94 um from
  a spare group, since the channels hold no spares.
- The 1 GHz grade's static drop is 1.90% against 2%. Most of it lies in M8
  and M9, which carry the top's grid and the supply pins of a drop-in, and
  in M7, so the grid was not changed (run record "Closure of the 1 GHz
  grade").

## Building and testing

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is
the project's sign-off), the synthesis, layout, simulation and equivalence
tools described in `tools/README.rst`, OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and rumur for
the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two lanes side by side: testbench, coverage and mutants, and the benches of stepping B, the 1 GHz grade, stepping C at both grades, stepping D and stepping E at both grades; synthesis, placement with scan, equivalence of the placed netlist, early sign-off, the floorplan check and the own checks' self-tests, the 1 GHz grade's base outline through placement with early sign-off and equivalence, and the base outline of stepping D and of stepping E in each grade placed with its spare plan, its placed netlist proven equal to its RTL, its early sign-off by its own configuration and the floorplan and scan check of the placement |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make finish picture` | synthesis, layout and GDS of the base outline into `build/flow` |
| `make narrow` | the revision from the base's netlist into `build/flow-narrow` |
| `make grade-1g` | the 1 GHz grade's netlist and both outlines into `build/synth-1g`, `build/flow-1g` and `build/flow-narrow-1g` (`GRADE=1g` with any layout, check or `early` target) |
| `make stepping-c-source`, `make synth STEPPING=C` | stepping C's patched sources into `build/stepping-c`, and its netlist (`GRADE=1g` for the 1 GHz grade) |
| `make check-assertion-c` | stepping C's reservation assertion on a copy whose reservation comes a cycle late, which must fire |
| `make stepping-d` | stepping D's patched sources, its netlist at 1.000 ns and both outlines into `build/synth-1g-d`, `build/flow-1g-d` and `build/flow-narrow-1g-d` (`STEPPING=D` with any layout, check or `synth` target) |
| `make stepping-e` | stepping E's patched sources, its netlist of each grade and both outlines of both grades into `build/synth-e`, `build/synth-1g-e`, `build/flow-e`, `build/flow-narrow-e`, `build/flow-1g-e` and `build/flow-narrow-1g-e` (`STEPPING=E`, with `GRADE=1g` for the 1 GHz grade, with any layout, check or `synth` target) |
| `make check-stepping-d`, `make check-stepping-e` | the own checks of a layout of stepping D or E against the released 850 MHz layout of its outline (`OUTLINE=narrow`, `GRADE=1g`) |
| `make model-d`, `make stepping-d-record`, `make stepping-e-record` | stepping C's protocol model on stepping D's copy (outside CI), and the closure records' reports and pictures copied into `runs/` |
| `make check-earlier-layouts` | the six earlier full layouts' final DEFs and netlists and their three synthesized netlists against release 1.5's full checksums (`runs/release-1.5.md5`) |
| `make views` | GDS, LEF, Liberty (functional at SS, TT, FF, shift at SS, FF), netlists, SPEF and stand-alone SDC of every layout that make builds into `build/views` (each folder's `tomato_sra.manifest` names its stepping, grade and outline), read back against the layouts |
| `make signoff` | every layout from a clean checkout, the six earlier ones compared byte for byte with release 1.5's, then the whole sign-off of stepping E's four configurations in two lanes side by side, their own checks, the self-tests and their views with the read-back |
| `make signoff-all` | the same with the whole sign-off and own checks of all ten configurations in the same two lanes and every view |
| `make ranges` | the testbench at four and five ranges (outside CI) |
| `make port-margins`, `make pin-map` | the port margins and the pin map of the integration notes |
| `make model`, `make model-c` | the protocol and pipeline models, and stepping C's protocol model on the patched copy (outside CI) |

`build/` holds every generated file and is never committed.

## Documents

- Tomato-SRA interface (`doc/interface.rst`): ports, records, processing rules, ring and registers
- Tomato-SRA design (`doc/plan.rst`): the design, its floorplan, clocking, sizes and margins
- Tomato-SRA design review (`doc/design_review.rst`): the review findings and the test or run of each
- Tomato-SRA integration notes (`doc/integration.rst`) and the pin map (`doc/pin_map.rst`)
- Run records and the table of runs (`runs/`)
