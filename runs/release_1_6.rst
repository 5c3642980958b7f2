Release 1.6
===========

Release 1.6 of tx_dpd is the final database of signoff-12. Its RTL (commit
c6c2246), constraints, outline and flow settings are those of release 1.5
(runs/release_1_5.rst). Only flow/pdn_post.tcl, the power grid's hook,
changed: each M8 strap end now runs on over a stack pad of its own net that
it would cut (commit 140aa49), and each rail stack gets an 18 by 38 nm M3 pad
in place of VIA34's 34 nm one (commit 6daabce). runs/metal_1.rst gives the
faults, their causes and the measurement that found them.

signoff-12
----------

The build folder was empty at 08:49. ``make eco`` at commit c46e4dc ran
synthesis, the floorplan and the grid, and was stopped in placement once its
grid's M8 pads had shown the cause of the M8.L.1 edges. It restarted at the
grid step with the M8 mend; that run, metal-1, went to the GDS and showed
the M3 gaps. ``make eco`` then
restarted at the grid step with the M3 mend, at 10:40, and reached the GDS
at 12:10. Synthesis and the floorplan's first three steps, whose inputs are
the same at every one of these commits, ran once, at 08:50. ``make signoff
SIGNOFF_ARGS=--record`` followed at commit 8f1cae6 on that build: its
``make eco`` step found the base variant's route and the ECO's GDS up to date
and did nothing, and everything after it ran. Every stage ran at the pinned
14 threads.

Placement, the clock tree (3,965 hold buffers) and global routing (416 hold
buffers, no overflow, setup +25.7 ps, hold +14.6 ps on the estimate) repeat
release 1.5's exactly. The detailed route sees the longer M3 pads and took
17,309, 2,585, 1,422, 35, 2, 2 and 0 markers after its seven passes (release
1.5: 17,278, 2,614, 1,403, 31, 1, 1, 0), in 50 min 36 s at a peak of
35.1 GB. Extraction then read setup +36.2 ps at SS and hold +4.6 ps at FF,
36 endpoints under 12 ps. The ECO put in 35 hold buffers, took the clock
nets' non-default rule off and rerouted 363 nets (70 on changed cells, 293
beside them) in four passes (984, 32, 8 and 0 markers), with hold at FF then
+7.0 ps, and one swap to a slower flavour
(``u_input.g_group[0].current_part[14]`` at 17.3 ps) took hold to +11.1 ps.

Verdict
~~~~~~~

.. code-block:: text

   PASS  slack        36 of 36 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 324 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  gatesim      22 of 22 items passed, 494 s
   PASS  ir           2 of 2 items passed, 542 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  drc          3 of 3 items passed, 583 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
   SIGNOFF PASS tx_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of the four pending rows marked 'tool:' printed its note that nothing
fails under it. runs/signoff.csv is renewed from this run: setup +36.2 ps
(release 1.5: +37.6), hold +11.1 ps (+11.3), power 74.32 mW (74.32, an
estimate), wire 567,638 um (567,648), cell area 11,457.7 um2 (11,457.9).
The worst slew is 295.4 ps at SS, under the 320 ps limit, and IR drop 1.07%
(7.48 mV), an estimate.

Own checks
~~~~~~~~~~

The floorplan check (``clock_gates``: 246 ``core_clk`` and 8 ``fabric_clk``
gates, each with SE on ``scan_en``), the physical report (22 passed, 0
failed; clock-pin slew at TT 51.9 ps at ``u_input.lookahead[3]``, port
registers within +26.2 ps at SS, +22.3 ps at TT and +20.7 ps at FF of the
mean arrival, ``core_clk`` skew 96.8 ps at SS and 58.7 ps at FF), the scan
shift simulation (all 16 chains, 128 bits each), the reset simulation, the
fault targets of the physical report, the word-valid and bank-select check,
scan and reset, the views check (24 passed, 0 failed), the views' fault
demonstration and the integration figures all passed. ``make metal-gaps``
read 0 markers on M2, M3, M8 and M9 over the whole die.

``make signoff`` still ended with status 1, on one target:
``make metal-gaps-fault`` found every injected marker (M8.L.1 2, M8.S.2 1,
M2.S.2 1, M3.S.2 1) but expected a total of 6 where they add up to 5. Its
expectation was mended in commit f3b79e1, and the target, run again on the
same layout, passed.

The drc check draws its windows by a seed. Beside the default draw (seed 0)
of this run, ``signoff run --only drc`` with ``--seed 4``, whose windows hold
the first place of release 1.5's M8.L.1 edges (window 59, x 185.5 to
196.5 um, y 104.7 to 115.5 um), passed on this layout (3 of 3 items, 66 of
330 windows), and so did ``--seed 1``, ``--seed 2`` and ``--seed 3``. The five
draws hold 188 of the 330 windows between them; the other 142 were judged by
no run of the deck, and only ``make metal-gaps`` covers them, for its own
rules.

Stage times
~~~~~~~~~~~

================================= ============ =====================================
Stage                             Wall time    Notes
================================= ============ =====================================
Grid step                         48 s         3 strap ends carried, 14,230 M3 pads
Placement                         9 min 46 s
Clock tree                        2 min 39 s   3,965 hold buffers
Global routing and its repair     6 min 33 s   416 hold buffers, no overflow
Detailed routing                  50 min 36 s  7 passes, 0 markers, 35.1 GB
ECO: extraction                   1 min 5 s
ECO: hold buffers                 11 min 9 s   35 buffers, 4 passes, 0 markers
ECO: extraction and swaps         3 min 14 s   1 swap
Final report and GDS              3 min 28 s
``signoff run``                   about 16 min -j 14
================================= ============ =====================================

Release run
~~~~~~~~~~~

``signoff run signoff/tx_dpd.toml -D variant=eco --release --out
build/signoff/release -j 4`` ran on signoff-12's final database, with
runs/signoff.csv as signoff-12 renewed it, beside the own checks and views,
and ended at 12:55:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 562 s
   PASS  drc          3 of 3 items passed, 1575 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tx_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

