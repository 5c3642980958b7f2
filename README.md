# tx_dpd

tx_dpd is one transmit pre-distortion lane of a 400G-LR8 PAM4 DSP, built as an
ASAP7 hard macro at 1.0 GHz. It takes 32 PAM4 symbols per word from the PCS
gearbox on the west edge, corrects each symbol with a 5-tap FFE (TAPS = 5)
and a 64-entry pattern table in 32 lanes, and drives 32 8-bit DAC codes per
word on the east edge. Two capture blocks in seven SRAM macros record what
was sent and what the monitor ADC saw, a pass engine aligns the two and
adapts the coefficients into a shadow bank, and an AHB-Lite slave on
`fabric_clk` programs it all. The module places the block eight times.

![Layout of tx_dpd, final database of signoff-3](doc/tx_dpd_layout.png)

The picture shows the final database of signoff-3 (route-3 with the ECO
eco-4, drawn by `make picture`): the macros in dark grey
along the north edge, the lane groups in blue, green, purple and cyan, the
broadcast copies in pink, the coefficient banks in orange, the pass engine in
olive and the other logic in light grey. Only flops carry a unit's colour.

## Status

The design is **not signed off**. The last whole sign-off run is signoff-3,
made by `make signoff` at commit 47c5b51 (RTL of f775f2b) in a clone that
built the design from an empty build folder. It ran on route-3's routed
database with the post-route ECO eco-4, which swaps threshold-voltage
flavours and needs no routing. Its results read SIGNOFF OPEN with two checks
open, slack and electrical, which stand in signoff/pending with their
figures, causes and attempts. The figures below come from signoff-3 unless
the run column names another run. Every run has a record in runs/.

Closed since signoff-1: the grid's DRC markers (0 judged markers against
8,360), the IR drop (0.69% against 1.64%), the router marker between the
observation SRAMs (0 markers), the port-register spread (+25.9 ps against
+49.5 ps) and setup (+10.2 ps at SS after eco-4, against -35.8 ps on route-3
as routed). Open: hold at FF (-6.6 ps on 5 transmit SRAM pins, an estimate,
since the SRAMs have typical views only) and slew on the scan_en tree, which
placement built from a barred buffer cell (2,028 pins over 320 ps at SS).
Both need new cells in the routed database. The routed ECO that adds them
(`make eco-route`) repairs both in its estimate, but its incremental route
has not finished on route-3 (runs/eco_2.rst, runs/eco_3.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 32 symbols per valid cycle | 32 in every bench run | signoff-3 | closed |
| Latency | constant, at most 9 words | 5 words in every run | signoff-3 | closed |
| Adaptation pass | at most 4,096 cycles | 1,175 cycles | signoff-3 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% (second draw 97%, 90%) | signoff-3, mutants-2 | closed |
| Coverage | 90% lines and branches | 99.48% lines, 99.26% branches, no exclusions | signoff-3 | closed |
| Gate simulation | bench on both netlists | 22 of 22 | signoff-3 | closed |
| Equivalence and RTL match | final netlist against synthesis and RTL | passed (scan_en = 0) | signoff-3 | closed |
| Placed cells | about 50,000 (estimate), at most 100,000 | 86,587 (71,474 logic) | signoff-3 | over the estimate, see runs/first_synthesis.rst |
| Outline | 1.5:1, west and east short | 215.46 by 143.64 um | signoff-3 | frozen, goal met |
| Utilization | 48% at the start | 48.6% placed, 51.3% routed | route-3, signoff-3 | closed |
| Setup slack, every mode and corner | 0 ps | +10.2 ps (func, SS); -35.8 ps before the ECO (signoff-2) | signoff-3 | closed |
| Hold slack, every mode and corner | 0 ps | -6.6 ps at FF, 5 endpoints, all at transmit SRAM pins (estimate) | signoff-3 | open |
| Slew limit (320 ps) | no pin over | 2,028 pins at SS, up to 1,007 ps, on the scan_en tree | signoff-3 | open |
| Port registers near the mean arrival | within 50 ps | +25.9 ps at SS, +21.2 ps at TT, +18.8 ps at FF | signoff-3 | closed |
| Clock-pin slew at TT | 60 ps | 48.7 ps | signoff-3 | closed |
| Routing | no marker | 0 markers | signoff-3 | closed |
| DRC | clean | 0 markers of judged rules in 66 of 330 windows | signoff-3 | closed in the sampled windows |
| LVS | clean | passed | signoff-3 | closed |
| Power | from the workload at 1.0 GHz | 74.9 mW at TT | signoff-3 | estimate (typical SRAM views) |
| Static IR drop | within 3% per rail, 1.5% for the block | 0.69% (4.85 mV) | signoff-3 | estimate (typical SRAM views), closed |

The own checks (floorplan and scan, physical report, scan shift and reset
simulations, and each of their fault targets) passed on signoff-3's final
database in the same `make signoff`. The hand-off views build with
`make views`. Their check fails two listed items, the clock-to-output arcs
at the constraints' load and the early clock-to-output (signoff/pending,
runs/views_1.rst), so `make signoff` ends with exit status 1.

## Release 1.0

Release 1.0 is the tag tx_dpd-1.0. It releases the final database of
signoff-3, which `make signoff` built at commit 47c5b51, and the hand-off
views that the same run built from it with `make views` (GDS, abstract LEF,
Liberty models at SS and FF, netlists with and without supply pins, SPEF and
the module's constraints, in build/views). **The block is not signed off**:
hold at FF and the scan_en tree's slew are open (see Status), and
`signoff run --release` was not run, because it admits no open item. The
release record is runs/release_1_0.rst, and doc/integration.rst is the guide
for the module that places the block.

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
| `make eco` | Post-route ECO on the routed database, written as the variant eco: extraction and timing in a session of their own, threshold-voltage swaps for 10 ps of setup margin and for hold where setup and the other hold slacks allow, applied without routing and timed again; it runs again only when the routed database or an ECO script changes |
| `make eco-route` | The routed ECO: repair of slew (the scan_en tree too), hold with an 8 ps margin and setup with new and resized cells, legalization, incremental route of their nets and of the nets beside them, then the swaps; its route has not finished on route-3 (runs/eco_3.rst) |
| `make signoff` | Rebuilds the design to GDS through the ECO, runs the whole `signoff run` on the eco variant, every own check below, the views and the integration figures |
| `make integration-figures` | Port budgets, register positions, reset bounds, hold margins, scan chains and the scan_en tree of the final database, at SS and FF, for the integration guide |
| `make views`, `make views-check`, `make views-fault` | Hand-off views (GDS, abstract LEF, Liberty at SS and FF, netlists, SPEF, module SDC) in build/views, their comparison with the routed block, and the comparison failing on broken views |
| `make check-place`, `make check-floorplan` | Constraints, legality, supplies, floorplan and scan targets of the placed design |
| `make physical-report` | Die outline, utilization, Vt mix, port-register arrival, clock-pin slew, and the slack of the word-valid and bank-select registers, at SS, TT and FF in func and shift |
| `make scan-sim` | Shifts 128 random bits through all 16 scan chains of the final netlist in Icarus |
| `make reset-sim` | Four-state simulation of both resets: no control output stays unknown |
| `make *-fault` | Shows each own check failing on a broken input (floorplan, physical report and its word-valid and bank-select check, scan, reset, views) |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | Draws doc/tx_dpd_layout.png from the final database |
| `make ci` | What CI runs: the test command, the flow through placement in the variant ci, and the placed checks, in about 20 minutes on four threads |

`make signoff` takes an estimated six hours on 12 to 14 threads from an empty
build folder, most of it detailed routing (2 h 38 min in route-3). From a
routed database it takes about 1 h 30 min: 22 minutes for the ECO, 35 for
`signoff run` and the rest for the own checks and views (signoff-3). `make ci`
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
