# tx_dpd

tx_dpd is one transmit pre-distortion lane of a 400G-LR8 PAM4 DSP, built as an
ASAP7 hard macro at 1.0 GHz. It takes 32 PAM4 symbols per word from the PCS
gearbox on the west edge, corrects each symbol with a 5-tap FFE (TAPS = 5)
and a 64-entry pattern table in 32 lanes, and drives 32 8-bit DAC codes per
word on the east edge. Two capture blocks in seven SRAM macros record what
was sent and what the monitor ADC saw, a pass engine aligns the two and
adapts the coefficients into a shadow bank, and an AHB-Lite slave on
`fabric_clk` programs it all. The module places the block eight times.

![Layout of tx_dpd, final database of signoff-12](doc/tx_dpd_layout.png)

The picture shows the final database of signoff-12, the block of release 1.6,
drawn by `make picture`: the macros in dark grey along the north edge, the
lane groups in blue, green, purple and cyan, the broadcast copies in pink,
the coefficient banks in orange, the pass engine in olive and the other logic
in light grey. Only flops carry a unit's colour.

## Status

The design at this commit is signed off as release 1.6 below; nothing the flow reads has changed since commit 6daabce. Clock gating covers both
domains, 246 `core_clk` gates and 8 `fabric_clk` gates, each with its test
enable on `scan_en` (runs/gating_1.rst). The figures below come from
signoff-12 (runs/release_1_6.rst). Figures that rest on the SRAMs' typical
views are estimates: every path into or out of an SRAM, the power and the
IR drop.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 32 symbols per valid cycle | 32 in every bench run | signoff-12 | closed |
| Latency | constant, at most 9 words | 5 words in every run | signoff-12 | closed |
| Adaptation pass | at most 4,096 cycles | 1,175 cycles | signoff-12 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | signoff-12 | closed |
| Coverage | 90% lines and branches | 99.48% lines, 99.25% branches, no exclusions | signoff-12 | closed |
| Gate simulation | bench on both netlists | 22 of 22 | signoff-12 | closed |
| Equivalence and RTL match | final netlist against synthesis and RTL | passed (scan_en = 0) | signoff-12 | closed |
| Clock gating and scan | gating in both domains, test enable on `scan_en`, 16 chains | 246 `core_clk` and 8 `fabric_clk` gates, all with SE on `scan_en`; chain 15 of 114 flops shifts end to end | signoff-12 | closed |
| Placed cells | about 50,000 (estimate), at most 100,000 | 84,704 (72,030 logic) | signoff-12 | over the estimate, see runs/first_synthesis.rst |
| Outline | 1.5:1, west and east short | 215.46 by 143.64 um | signoff-12 | frozen, goal met |
| Utilization | 48% at the start | 50.8% routed | signoff-12 | closed |
| Setup slack, every mode and corner | 0 ps | +36.2 ps (func, SS) | signoff-12 | closed |
| Hold slack, every mode and corner | 0 ps | +11.1 ps (FF) | signoff-12 | closed, with the block's 10 ps margin (SRAM paths estimates) |
| Slew limit (320 ps) | no pin over | 0 pins, worst 295.4 ps at SS | signoff-12 | closed |
| Port registers near the mean arrival | within 50 ps | +26.2 ps at SS, +22.3 ps at TT, +20.7 ps at FF | signoff-12 | closed |
| Clock-pin slew at TT | 60 ps | 51.9 ps | signoff-12 | closed |
| Routing | no marker | 0 markers | signoff-12 | closed |
| DRC | clean | 0 markers of the judged rules (258 rules run) in the drawn windows, seeds 0 to 4 (188 of 330 windows) | signoff-12 | closed |
| Short edges and tip gaps, M2, M3, M8, M9 | no marker | 0 over the whole die (`make metal-gaps`) | signoff-12 | closed |
| LVS | clean | passed | signoff-12 | closed |
| Power | from the workload at 1.0 GHz | 74.32 mW at TT | signoff-12 | estimate (typical SRAM views) |
| Static IR drop | within 3% per rail, 1.5% for the block | 1.07% (7.48 mV) | signoff-12 | estimate (typical SRAM views), closed |
| Barred cells in the final netlist | none | 0 | signoff-12 | closed |

## Release 1.6

Release 1.6 is the final database of signoff-12 and the hand-off views that
its `make signoff` built from it. Its RTL, constraints, outline and flow
settings are those of release 1.5; only the power grid's script changed.
Release 1.5's GDS broke M8.L.1 (edges of 26 nm) at three M8 strap ends east
of the register file, where each end cut a via stack's M8 pad. Once that was
mended, metal-1, which repeated release 1.5's route, showed 2,519 rail
stacks whose 34 nm M3 pads stood 19 nm from the signal on the next track,
under M3.S.2's 25 nm. `signoff run` showed neither: its drc check draws a
fifth of the die's windows, and the flow's deck misses those gaps
(runs/metal_1.rst). The grid step now carries each M8 strap end over the
pad it cuts (commit 140aa49) and lays a 38 nm M3 pad over every rail stack
(commit 6daabce), and `make metal-gaps` measures both rule kinds over the
whole die: 0 markers on M2, M3, M8 and M9 in signoff-12. Placement, the
clock tree and global routing repeat release 1.5's; the detailed route
differs a little around the new pads, and the ECO put in 35 hold buffers and
one flavour swap. signoff-12 is `make eco` from an empty build folder,
restarted at the grid step for each of the two mends, then `make signoff
SIGNOFF_ARGS=--record` at commit 8f1cae6 on that build, whose flow and ECO
were up to date. `signoff run` read SIGNOFF PASS with 28 checks passed and
none open. Every own check passed but `make metal-gaps-fault`, which found
all its injected faults but expected one marker too many; with that count
mended (commit f3b79e1) it passed on the same layout. `signoff run
--release` read SIGNOFF PASS. The record is runs/release_1_6.rst.

## Release 1.5

Release 1.5 is the final database of signoff-10 (commit f2ce186): release
1.4's route with the ECO's hold buffers routed once the clock nets'
non-default rule came off. It was signed off, with setup +37.6 ps at SS and
hold +11.3 ps at FF, but its GDS broke M8.L.1 in three places, which
`signoff run` did not show, and its grid and route are those in which
metal-1 found the M3.S.2 gaps. Release 1.6 replaces it.
The record is runs/release_1_5.rst.

## Release 1.4

Release 1.4 is the final database of signoff-9 (RTL of c6c2246, flow of
966df05), one `make signoff` from an empty build folder at commit 825cc1a,
whose sign-off passed on the second `make signoff` on the same database once
two stale pending rows were off. Hold at FF was +10.2 ps after 17 flavour
swaps, the ECO's hold buffers having been dropped. Release 1.5 replaces it.
The record is runs/release_1_4.rst.

## Release 1.3

Release 1.3 is the design of commit 1c75b52 (release commits 92e1428 and
5fbcd00), the final database of signoff-7, signed off with hold at FF
+10.1 ps. Its RTL has no clock gate in the `fabric_clk` domain. Release 1.4
replaces it. The record is runs/release_1_3.rst.

## Release 1.2

Release 1.2 is the design of commit 47af8b7 (release commit 7dfde42, tag
tx_dpd-1.2). It released the final database of signoff-6, which one `make
signoff` built from an empty build folder and signed off. Hold at FF was
+2.6 ps on the path from `scan_in[6]` to its chain head, short of the 10 ps
margin of release 1.1, and the clone was brought from 56fd205 to 47af8b7
during its detailed route. Later releases replace it. The record is
runs/release_1_2.rst.

## Release 1.1

Release 1.1 is commit 4b1d026 (tag tx_dpd-1.1). It released the final
database of signoff-4 (route-3 with the routed ECO eco-5 and its flavour
swaps, built and signed off by `make signoff` at commit 9800c1a) and its
views. It was signed off, with hold at FF at +10.2 ps, but no single command
rebuilt it within a working session: it took two detailed routes in two
sessions at 12 to 14 threads. Later releases replace it. The record is
runs/release_1_1.rst.

## Release 1.0

Release 1.0 is commit 924ba9b (tag tx_dpd-1.0). It released the final
database of signoff-3 (route-3 with the flavour swaps eco-4, built by
`make signoff` at commit 47c5b51) and its views. That block was **not signed
off**: hold at FF (-6.6 ps) and the scan_en tree's slew (2,028 pins) were
open, and the views check failed two items. The record is
runs/release_1_0.rst.

## Documents

- doc/plan.rst: the design plan, which is the specification with its numerics, pipeline, floorplan and clocking.
- doc/interface.rst: ports, registers, and the outcome of every request collision.
- doc/design_review.rst: the plan review table.
- doc/integration.rst: the integration guide for the module that places the block eight times (outline, pins, placement, supplies, clocks, budgets, resets, scan, hold margin); each figure names its run.

## Using the repository

You need the installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog 13, KLayout and the sign-off
command `signoff`, which is the project's sign-off and is not part of this
repository. Only SIGNOFF PASS from it counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design, bench, coverage and mutants in `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | The flow stages, in build/flow |
| `make reroute` | Recovery only, outside `make signoff`: the routed ECO with a full detailed route, written as the variant reroute: repair of slew (the scan_en tree too), hold with a 12 ps margin at SS and FF and setup with new and resized cells on route-3's extracted wires, legalization, then every signal net's wires destroyed with its guides kept and the flow's own detailed route, fill and copy steps. It was run on route-3 at commit 91831fa (eco-5, runs/eco_5.rst) and is not part of `make signoff` or CI |
| `make eco` | Post-route ECO on the flow's own routed database, written as the variant eco: extraction and timing in a session of their own, then, only if the worst extracted hold at FF is under 5 ps, hold buffers where the extracted wires leave less than 12 ps (at most 100, routed incrementally with the nets beside them once the clock nets' non-default rule is off, routed once more after DRT-1231, and dropped if their route fails, leaves a marker or takes over an hour), then threshold-voltage swaps for 10 ps of setup margin and for hold (scan flops included) where setup and the other hold slacks allow, applied without routing and timed again; it runs again only when the routed database or an ECO script changes |
| `make eco-route` | Recovery only, outside `make signoff` and CI: the routed ECO with an incremental route of the repaired nets and of the nets beside them, then the swaps. It ran on route-3 with the flow/eco.tcl of commit 0b2c3d3 (eco-3, runs/eco_3.rst), where its route did not finish, and `make reroute` replaces it |
| `make signoff` | Rebuilds the design to GDS at 14 threads with one detailed route and `make eco`, runs the whole `signoff run` on the eco variant, every own check below, the views and the integration figures |
| `make integration-figures` | Port budgets, register positions, reset bounds, hold margins, scan chains and the scan_en tree of the final database, at SS and FF, for the integration guide |
| `make views`, `make views-check`, `make views-fault` | Hand-off views (GDS, abstract LEF, late and early Liberty at SS and FF, netlists, SPEF, module SDC) in build/views, their comparison with the routed block, and the comparison failing on broken views |
| `make check-place`, `make check-floorplan` | Constraints, legality, supplies, floorplan and scan targets of the placed design |
| `make physical-report` | Die outline, utilization, Vt mix, barred cells, port-register arrival, clock-pin slew, and the slack of the word-valid and bank-select registers, at SS, TT and FF in func and shift |
| `make rc-compare` | The global-route wire estimate against the extracted routed wires, net by net, by layer and on the worst setup and hold paths, in build/rc_compare |
| `make skew-groups` | core_clk arrival at SS and FF by sink group (lane gates, coefficient bank, free tree, SRAM clock pins) and the skew of the worst timed pairs |
| `make scan-sim` | Shifts 128 random bits through all 16 scan chains of the final netlist in Icarus |
| `make reset-sim` | Four-state simulation of both resets: no control output stays unknown |
| `make metal-gaps` | Short edges and gaps at short edges on M2, M3, M8 and M9 of the final GDS, over the whole die: M8 and M9 L.1 and S.2 to S.4, M2 and M3 S.2 to S.5 of the design rule manual, between facing edges (scripts/upper_metal_gaps.py, 25 s). It stands in where `signoff run`'s drc can't serve, below |
| `make *-fault` | Shows each own check failing on a broken input (floorplan, physical report and its word-valid and bank-select check, scan, reset, views, the metal gaps); `make metal-gaps-selftest` shows the metal gaps failing on drawn shapes alone |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | Draws doc/tx_dpd_layout.png from the final database |
| `make ci` | What CI runs: the test command, the flow through placement in the variant ci, the placed checks and `make metal-gaps-selftest`, in about 20 minutes on four threads |

`signoff run`'s drc check runs the flow's KLayout deck on a drawn fifth of
the die's 10 um windows (66 of 330; `--seed` draws others), and that deck
flags the tip-to-side rules of M2, M3, M8 and M9 (S.2) only where neither
edge of the gap is long, while it does not judge the tip-to-tip rules of M8
and M9 (S.3) at all, as rules that stock blocks break.
A fault in an undrawn window, or a pad or line end facing a longer edge, so
passes it. Four rows in signoff/pending, whose reasons start with 'tool:',
name those rules, and `make metal-gaps`, one of the own checks of `make
signoff`, measures them and the short edges of M8 and M9 over the whole die
in their place (runs/metal_1.rst). Every other rule of the deck is judged in
the drawn windows only.

`make signoff` runs every stage at THREADS = 14, the count that the Makefile
pins, because placement, repair and routing repeat their results exactly only
at a fixed count (signoff-5 and signoff-6 gave the same route). From an empty
build folder it took 2 h 52 min in signoff-6, 3 h 20 min in signoff-7, 3 h 39 min in signoff-8 and 3 h 47 min in signoff-9 on a
15-core machine with 48 GB: 20 to 30 minutes to global routing, 51 min to
1 h 14 min of detailed routing at up to 37 GB (51 min in signoff-12, with
nothing beside it), 10 minutes for the post-route ECO without hold buffers
and 11 to 20 minutes more when its hold-buffer step runs (11 min in
signoff-12, 18 min in signoff-10; up to an hour, then dropped, in signoff-6
to signoff-9, before the clock nets' rule came off), 15 minutes for `signoff
run` and 30 to 40 for the own checks, the views and the figures. In
signoff-12 the flow took 1 h 30 min from the grid step to the GDS. Run nothing large beside the detailed route. `make ci`
builds its own flow variant, ci, which reads the slow corner alone and keeps
the global placement made for scan stitching. Its netlist, floorplan and scan
chains are those of the sign-off flow and its checks are the same, but its
placed timing is not, so take placed figures from `make place`. Make build/ a
link to a folder outside the checkout if you want the
results kept apart. tx_dpd is one flat level, so there is no hierarchy to
time flat, and no partition has views of its own.

## RTL freeze

The RTL is frozen at commit c6c2246, the last commit that changed rtl/ or
models/. It puts the fabric_clk registers that load on an enable behind
clock gates (runs/gating_1.rst). From here on an RTL change needs a reason
from a report, a review or a failing test. The outline is frozen with it: die 215.46 by
143.64 um (30,948 um2), core 213.30 by 141.48 um, 1.5:1, sized for 48%
starting utilization.
