Release 1.4
===========

Release 1.4 of tx_dpd is the final database of signoff-9. Its RTL is that of
commit c6c2246, which puts the ``fabric_clk`` registers that load on an
enable behind clock gates (runs/gating_1.rst), and its flow is that of
commit 966df05, which gives a register left on a clock branch net a buffer
of its own and 27 ps of hold uncertainty at global routing to every
register behind the ``scan_in``, ``sym_`` and ``obs_`` ports
(runs/signoff_8.rst). The outline, the constraints and the locked limits
are those of release 1.3.

signoff-9 is one ``make signoff SIGNOFF_ARGS=--record`` at commit 825cc1a
in a fresh clone with build/ linked to an empty folder, at the pinned 14
threads, from 16:18:09 to 20:05:39 (3 h 47 min 30 s), with one detailed
route. No commit or pull reached the clone during that run. Its sign-off
read SIGNOFF FAIL on one check: every clock pin met the 60 ps slew limit at
TT, and the clocks check failed only because signoff/pending still listed
the two slew items of signoff-8 ("nothing fails under the pending row ...:
remove the row"). The rows were taken off (commit 2a8e6bb, which changes
no flow input), the clone was brought to that commit, and ``make signoff
SIGNOFF_ARGS=--record`` ran again in the same clone from 20:21:59. Every
flow stage was up to date ("Nothing to be done for 'route'", the ECO's GDS
"is up to date"), so it ran ``signoff run`` and the own checks again on the
same final database, and ended at 20:51:33 (29 min 34 s) with exit status 0.
The views and the integration figures were also up to date from the first
run, and the views check and its fault demonstration ran again. Between the
two, a ``signoff run`` without ``--record`` on the same database was started
by a ``make -n`` whose recipe calls make, and ended before its verdict when
its output pipe closed; it wrote only into build/signoff, which the second
run emptied.

Verdict
-------

The second ``signoff run`` read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 222 s
   PASS  slack        36 of 36 items passed, 230 s
   PASS  lvs          7 of 7 items passed, 355 s
   PASS  clocks       16 of 16 items passed, 480 s
   PASS  gatesim      22 of 22 items passed, 622 s
   PASS  drc          3 of 3 items passed, 652 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  routing      6 of 6 items passed, 700 s
   SIGNOFF PASS tx_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is renewed from it. The first one passed every other
check too, and read:

.. code-block:: text

   FAIL  clocks       16 of 18 items passed, 500 s
           fail pending/slew/func/TT: nothing fails under the pending row tx_dpd:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row tx_dpd:clocks:slew/shift/TT: remove the row
   SIGNOFF FAIL tx_dpd (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

In both runs the floorplan check (with clock_gates: 246 ``core_clk`` and 8
``fabric_clk`` gates, each with SE on ``scan_en``; chain 15 of 114 flops),
the physical report (22 passed, 0 failed), the scan shift simulation (all
16 chains, 128 bits each, chain 15 included), the reset simulation, every
fault target, the views check (24 passed, 0 failed) and the views' fault
demonstration passed. The physical report reads the largest register clock
pin slew at TT as 51.8 ps (``u_input.lookahead[3]``, limit 60 ps), in func
and shift.

``signoff run signoff/tx_dpd.toml -D variant=eco --release --out
build/signoff/release -j 8`` on the same database, started once the second
``signoff run`` had renewed runs/signoff.csv and run beside its own checks,
read:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 273 s
   PASS  drc          3 of 3 items passed, 1286 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tx_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 23 min 38 s. Beside it, ``.ci/run`` from a fresh clone of 2a8e6bb with an
empty HOME passed 6 of 6 steps in 623 s.

Stage times
-----------

The stages of the first run, one after another. The detailed route ran
alone; beside synthesis, a one-thread session read branch-1's clock pins at
TT (runs/signoff_8.rst). Beside the second run, a one-thread session drew
the layout picture.

================================= ============ =====================================
Stage                             Wall time    Notes
================================= ============ =====================================
Synthesis                         2 min 50 s   79,772 cells, 254 clock gates
Floorplan                         1 min 35 s
Placement                         9 min 48 s
Clock tree                        3 min 44 s   3,965 hold buffers
Global routing and its repair     9 min 39 s   1 register buffered off a branch net,
                                               416 hold buffers, no overflow
Detailed routing                  1 h 12 min   7 passes, 0 markers, 36.3 GB
Fill                              29 s
ECO: extraction                   2 min 4 s
ECO: hold buffers                 58 min 55 s  timed out at 3,600 s, dropped
ECO: extraction and swaps         6 min 34 s   17 swaps
Final report and GDS              5 min 5 s
``signoff run``                   15 min 31 s  931 s, -j 14
Own checks, views, figures        39 min 13 s
================================= ============ =====================================

The detailed route read 24,498, 2,975, 1,661, 45, 1, 1 and 0 markers after
its seven passes, the same counts as branch-1's route of the same global
route (runs/signoff_8.rst).

The ECO
-------

Extraction left 39 hold endpoints under 12 ps at FF, the worst at +3.6 ps,
under the 5 ps below which hold buffers go in. The step added 38 buffers and
rerouted 429 nets, stopped with DRT-1231 on
``g_lane[24].u_lane.sum[14]/D`` after two passes (2,633 and 1,378
markers), freed that cell's nets and routed again, and was cut off at
3,600 s in the first pass of that route (3,575 markers at 90%). The
Makefile dropped it, as it provides, and the swaps started from the flow's
route: 17 hold swaps to slower flavours took the worst hold at FF from
+3.6 to +10.2 ps and the worst setup at SS from +37.5 to +30.2 ps. The
database holds no cell that the ECO added. The hold-buffer step has now
failed the same way in four runs and costs an hour each time.

Against release 1.3
-------------------

========================================= ========================== ==========================
Figure                                    Release 1.3 (signoff-7)    Release 1.4 (signoff-9)
========================================= ========================== ==========================
Clock gates, core_clk / fabric_clk        246 / 0                    246 / 8
``scan_en`` loads, tree                   10,262 pins, 1,058 buffers 10,270 pins, 1,051 buffers
Setup slack, func, SS / TT / FF           +23.4 / +139.5 / +189.0 ps +30.2 / +152.1 / +196.3 ps
Hold slack, func, SS / TT / FF            +26.7 / +18.1 / +10.1 ps   +27.8 / +18.1 / +10.2 ps
Port registers from the mean, SS/TT/FF    32.7 / 27.3 / 24.5 ps      26.2 / 22.1 / 20.8 ps
core_clk skew, func, SS / FF              68.5 / 45.6 ps             96.6 / 58.5 ps
Clock-pin slew at TT, largest             43.8 ps                    51.8 ps
Power, workload, TT (estimate)            74.31 mW                   74.31 mW
Clock power (estimate)                    9.0 mW                     9.0 mW
Static IR drop (estimate)                 1.19%                      1.07%
Placed cells                              84,034                     84,669
Cell area, routed utilization             11,404 um2, 50.3%          11,455 um2, 50.4%
Wire length                               586,651 um                 567,647 um
Hold buffers at the tree / global route   3,944 / 280                3,965 / 416
Detailed routing                          1 h 13 min, 0 markers      1 h 12 min, 0 markers
========================================= ========================== ==========================

Power, IR drop and every path at an SRAM pin are estimates, because the
SRAMs have typical views only. The core_clk skew is the physical report's
(signoff-8 read 93.9 ps at SS); the clocks check and the port-register
check pass with it, the port registers 23.8 ps or more inside their 50 ps.
