# tx_dpd

tx_dpd is one transmit pre-distortion lane of a 400G-LR8 PAM4 DSP, built as an
ASAP7 hard macro at 1.0 GHz. It takes 32 PAM4 symbols per word from the PCS
gearbox on the west edge, corrects each symbol with a 5-tap FFE (TAPS = 5)
and a 64-entry pattern table in 32 lanes, and drives 32 8-bit DAC codes per
word on the east edge. Two capture blocks in seven SRAM macros record what
was sent and what the monitor ADC saw, a pass engine aligns the two and
adapts the coefficients into a shadow bank, and an AHB-Lite slave on
`fabric_clk` programs it all. The module places the block eight times.

![Placement of tx_dpd, run place-2](doc/tx_dpd_place.png)

The picture shows run place-2: the macros in dark grey along the north edge,
the lane groups in blue, green, purple and cyan, the broadcast copies in pink,
the coefficient banks in orange, the pass engine in olive and the other logic
in light grey. Only flops carry a unit's colour.

## Status

The design is placed at 1.0 GHz and is **not signed off**. No clock tree,
routing or GDS exists yet, so every layout, timing and deck check of
`signoff` is open (signoff/pending).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 32 symbols per valid cycle | 32 in every bench run | `make test`, f775f2b | closed |
| Latency | constant, at most 9 words | 5 words in every run | `make test`, f775f2b | closed |
| Adaptation pass | at most 4,096 cycles | 1,175 cycles | `make test`, f775f2b | closed |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `make test`, f775f2b | closed |
| Coverage | 90% lines and branches | 99.0% lines, 98.3% branches | `make test`, f775f2b | closed |
| Placed cells | about 50,000 (estimate) | 76,363 | place-2 | over the estimate, see runs/first_synthesis.rst |
| Starting utilization | 48% | 48% | place-2 | closed |
| Outline | 1.5:1, west and east short | 215.46 by 143.64 um | place-2 | set, not yet frozen |
| Placed setup slack, func, SS | no worse than -50 ps | +70 ps | place-2 | closed |
| Placed setup slack, shift, SS | no worse than -50 ps | +483 ps | place-2 | closed |
| SLVT share | at most 35% of cells | 9.2% | place-2 | closed |
| Setup and hold after routing | 0 ps at SS and FF | not run | | open |
| Static IR drop | within 3% per rail | not run | | open |
| DRC and LVS | clean | not run | | open |

The figures from `make test` come from `signoff run --only lock,design,bench,coverage,mutants`.
The runs and their records are in runs/.

## Documents

- doc/plan.rst: the design plan, which is the specification with its numerics, pipeline, floorplan and clocking.
- doc/interface.rst: ports, registers, and the outcome of every request collision.
- doc/design_review.rst: the plan review table.

## Using the repository

You need the installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the sign-off
command `signoff`, which is the project's sign-off and is not part of this
repository.

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design, bench, coverage and mutants in `signoff` |
| `make synth`, `make floorplan`, `make place` | The flow stages, in build/flow |
| `make check-place` | Constraints, legal placement, macros and supplies of the placed design |
| `make check-floorplan` | The floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make timing-shift` | Placed timing of the shift mode |
| `make picture` | Draws doc/tx_dpd_place.png, the picture above, from the placed database |
| `make ci` | What CI runs: the test command, the flow through placement and the three placed checks, in about 45 minutes on four threads |

Make build/ a link to a folder outside the checkout if you want the results
kept apart. tx_dpd is one flat level, so there is no hierarchy to time flat.
