# tx_dpd

tx_dpd is one transmit pre-distortion lane of a 400G-LR8 PAM4 DSP, built as an
ASAP7 hard macro at 1.0 GHz. It takes 32 PAM4 symbols per word from the PCS
gearbox on the west edge, corrects each symbol with a 5-tap FFE (TAPS = 5)
and a 64-entry pattern table in 32 lanes, and drives 32 8-bit DAC codes per
word on the east edge. Two capture blocks in seven SRAM macros record what
was sent and what the monitor ADC saw, a pass engine aligns the two and
adapts the coefficients into a shadow bank, and an AHB-Lite slave on
`fabric_clk` programs it all. The module places the block eight times.

![Layout of tx_dpd, run route-2](doc/tx_dpd_layout.png)

The picture shows the final database of run route-2: the macros in dark grey
along the north edge, the lane groups in blue, green, purple and cyan, the
broadcast copies in pink, the coefficient banks in orange, the pass engine in
olive and the other logic in light grey. Only flops carry a unit's colour.

## Status

The design is **not signed off**. The last whole `signoff run` is signoff-1,
on the routed database of route-2 (flow of commit a091040, RTL of f775f2b),
and it ended SIGNOFF OPEN with four checks failing: slack, electrical,
routing and drc. Those four stand in signoff/pending with their figures and
causes. The figures below come from signoff-1 unless the run column names
another run. Every run has a record in runs/.

The flow has since moved on to route-3, which was built from a fresh clone
with an empty build folder and carries the fixes for the grid, the macro gap,
the slew and the port registers. route-3 reached global routing with no
overflow and +0.1 ps of setup at SS on estimated wires. Its detailed route
was stopped in the second iteration, because it would have run past the end
of the working session, so route-3 has no routed database and no sign-off
run. The post-route ECO stage (make eco) repairs hold and slew with extracted
wires, but its detailed route does not yet work on a routed database
(runs/eco_1.rst). `make signoff` has not been run from a clean checkout.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 32 symbols per valid cycle | 32 in every bench run | signoff-1 | closed |
| Latency | constant, at most 9 words | 5 words in every run | signoff-1 | closed |
| Adaptation pass | at most 4,096 cycles | 1,175 cycles | signoff-1 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% (second draw 97%, 90%) | mutants-2 | closed |
| Coverage | 90% lines and branches | 99.48% lines, 99.26% branches, no exclusions | mutants-2 | closed |
| Gate simulation | bench on both netlists | 20 of 20 | signoff-1 | closed |
| Equivalence and RTL match | final netlist against synthesis and RTL | passed (scan_en = 0) | signoff-1 | closed |
| Placed cells | about 50,000 (estimate), at most 100,000 | 82,785 (71,474 logic) | signoff-1 | over the estimate, see runs/first_synthesis.rst |
| Outline | 1.5:1, west and east short | 215.46 by 143.64 um | route-3 | frozen, goal met |
| Utilization | 48% at the start | 48.6% placed | route-3 | closed |
| Setup slack, every mode and corner | 0 ps | +23.0 ps (func, SS) | signoff-1 | closed on route-2, open on route-3 |
| Hold slack, every mode and corner | 0 ps | -3.7 ps at FF, one scan input | signoff-1 | open |
| Slew limit (320 ps) | no pin over | 40 pins at SS, up to 346 ps | signoff-1 | open |
| Port registers near the mean arrival | within 50 ps | +49.5 ps at SS (route-2), +38.4 ps after the tree (route-3, estimated wires) | route-2, route-3 | closed, with little margin |
| Clock-pin slew at TT | 60 ps | 48.5 ps | route-2 | closed |
| Routing | no marker | 1 spacing marker on M4 between the stacked observation SRAMs, which now stand 2 um apart | signoff-1 | open until route-3 is routed |
| DRC | clean | 8,341 M5.W.3 and 19 M7.W.2 in the grid's via stacks (signoff-1); no marker of a judged rule in route-3's grid, 66 of 330 windows of a GDS streamed after global routing | signoff-1, gridcheck | open until route-3 is routed and signed off |
| LVS | clean | passed | signoff-1 | closed |
| Power | from the workload at 1.0 GHz | 73.9 mW at TT | signoff-1 | estimate (typical SRAM views) |
| Static IR drop | within 3% per rail, 1.5% for the block | 1.64% (11.5 mV) in signoff-1; 0.73% (5.1 mV) for the new grid in OpenROAD's analysis | signoff-1, grid-1 | estimate (typical SRAM views), open until signed off |

The own checks (floorplan and scan, physical report, scan shift and reset
simulations) passed on route-2, and the floorplan check passed on route-3's
placement, including the new 2 um macro gap. The hand-off views build with
`make views` and their check fails on two items (runs/views_1.rst gives why,
and signoff/pending holds the row).

## Documents

- doc/plan.rst: the design plan, which is the specification with its numerics, pipeline, floorplan and clocking.
- doc/interface.rst: ports, registers, and the outcome of every request collision.
- doc/design_review.rst: the plan review table.
- doc/integration.rst: the integration guide for the module that places the block eight times (outline, pins, placement, supplies, clocks, budgets, resets, scan, hold margin), with route-2 figures until a routed database of route-3 exists.

## Using the repository

You need the installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog 13, KLayout and the sign-off
command `signoff`, which is the project's sign-off and is not part of this
repository. Only SIGNOFF PASS from it counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design, bench, coverage and mutants in `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | The flow stages, in build/flow |
| `make eco` | Post-route ECO on the routed database (repair with extracted wires, incremental route), written as the variant eco; its detailed route does not yet work, see runs/eco_1.rst |
| `make signoff` | Rebuilds the design to GDS through the ECO, runs the whole `signoff run` on the eco variant, every own check below and the views |
| `make views`, `make views-check`, `make views-fault` | Hand-off views (GDS, abstract LEF, Liberty at SS and FF, netlists, SPEF, module SDC) in build/views, their comparison with the routed block, and the comparison failing on broken views |
| `make check-place`, `make check-floorplan` | Constraints, legality, supplies, floorplan and scan targets of the placed design |
| `make physical-report` | Die outline, utilization, Vt mix, port-register arrival, clock-pin slew, and the slack of the word-valid and bank-select registers, at SS, TT and FF in func and shift |
| `make scan-sim` | Shifts 128 random bits through all 16 scan chains of the final netlist in Icarus |
| `make reset-sim` | Four-state simulation of both resets: no control output stays unknown |
| `make *-fault` | Shows each own check failing on a broken input (floorplan, physical report and its word-valid and bank-select check, scan, reset, views) |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | Draws doc/tx_dpd_layout.png from the final database |
| `make ci` | What CI runs: the test command, the flow through placement in the variant ci, and the placed checks, in about 20 minutes on four threads |

`make signoff` takes about four hours on 14 threads, most of it detailed
routing, and has not yet been run whole from a clean checkout. `make ci`
builds its own flow variant, ci, which reads the slow corner alone and keeps
the global placement made for scan stitching. Its netlist, floorplan and scan
chains are those of the sign-off flow and its checks are the same, but its
placed timing is not, so take placed figures from `make place`. Make build/ a
link to a folder outside the checkout if you want the
results kept apart. tx_dpd is one flat level, so there is no hierarchy to
time flat, and no partition has views of its own.

## RTL freeze

The RTL is frozen at commit f775f2b, the last commit that changed rtl/ or
models/. The first whole sign-off run called for no RTL change: every miss
is in the layout. From here on an RTL change needs a reason from a report, a
review or a failing test. The outline is frozen with it: die 215.46 by
143.64 um (30,948 um2), core 213.30 by 141.48 um, 1.5:1, sized for 48%
starting utilization.
