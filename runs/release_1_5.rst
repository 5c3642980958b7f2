Release 1.5
===========

Release 1.5 of tx_dpd is the final database of signoff-10. Its RTL (commit
c6c2246), constraints, outline, placement, clock tree and detailed route are
those of release 1.4 (signoff-9, runs/release_1_4.rst). Only the post-route
ECO differs: flow/eco.tcl takes the clock nets' non-default rule off before
the incremental route of its hold buffers (commit f2ce186, runs/eco_6.rst).
In signoff-6 to signoff-9 that route never finished, and each of those runs
dropped the hold buffers after up to an hour.

signoff-10
----------

``make signoff SIGNOFF_ARGS=--record`` at commit f2ce186, at the pinned 14
threads, in a fresh clone whose build/ linked to a copy of signoff-9's build
folder. The copy's file dates were brought forward in their own order, so
that make judged each stage by its inputs: nothing the flow reads up to the
route had changed since signoff-9 built it from an empty folder at 825cc1a
(``git diff 825cc1a f2ce186`` touches only flow/eco.tcl among the flow's
inputs), and flow/eco.tcl was newer than the ECO's GDS. The base variant's
route step read "Nothing to be done for 'route'", and the ECO and everything
after it ran again. The run went from 22:23:33 to 23:52:55 (1 h 29 min) and
ended with exit status 0.

The ECO
~~~~~~~

Extraction of signoff-9's route left 39 hold endpoints under 12 ps at FF,
the worst at +3.6 ps, under the 5 ps below which hold buffers go in:

.. code-block:: text

   ECO hold: 38 hold buffers, worst hold 12.003 ps, setup 37.540 ps (new nets without wires)
   ECO rerouting 429 nets: 76 on changed cells and 353 beside them
   ECO: 523 clock nets lose their non-default rule before the route
   pass 0   1,262 markers
   pass 1      59 markers
   pass 2      21 markers
   pass 3       0 markers
   ECO detailed route left 0 markers

The detailed route took 13 min 58 s (peak 33.5 GB) and the whole step
18 min 9 s; no DRT-1231 came up. The extraction of the routed buffers read
setup +37.6 ps at SS and hold +6.8 ps at FF. The swaps then made one hold
swap to a slower flavour (``u_input.g_group[0].current_part[14]`` at
17.1 ps), which took hold at FF to +11.3 ps with setup unchanged. Release 1.4
needed 17 swaps, which cost its setup 7.3 ps.

Verdict
~~~~~~~

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 458 s
   PASS  clocks       16 of 16 items passed, 540 s
   PASS  gatesim      22 of 22 items passed, 566 s
   PASS  ir           2 of 2 items passed, 836 s
   PASS  drc          3 of 3 items passed, 844 s
   PASS  routing      6 of 6 items passed, 858 s
   SIGNOFF PASS tx_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is renewed from it. The floorplan check (clock_gates: 246
``core_clk`` and 8 ``fabric_clk`` gates, each with SE on ``scan_en``), the
physical report (22 passed, 0 failed), the scan shift simulation (all 16
chains, 128 bits each), the reset simulation, every fault target, the views
check (24 passed, 0 failed) and the views' fault demonstration passed. The
largest register clock-pin slew at TT is 51.8 ps (``u_input.lookahead[3]``,
limit 60 ps), as in signoff-9.

Stage times of signoff-10
~~~~~~~~~~~~~~~~~~~~~~~~~

================================= ============ =====================================
Stage                             Wall time    Notes
================================= ============ =====================================
Flow up to the route              0            up to date, signoff-9's
ECO: extraction                   1 min 55 s
ECO: hold buffers                 18 min 9 s   38 buffers, 4 passes, 0 markers
ECO: extraction and swaps         5 min 27 s   1 swap
Final report and GDS              5 min 24 s
``signoff run``                   15 min 8 s   908 s, -j 14
Own checks, views, figures        43 min 15 s  beside signoff-11's first stages
================================= ============ =====================================

Release run
~~~~~~~~~~~

``signoff run signoff/tx_dpd.toml -D variant=eco --release --out
build/signoff/release -j 4`` ran on signoff-11's final database, which is
signoff-10's (below), with runs/signoff.csv as signoff-10 renewed it. It
started at 01:53:59 beside signoff-11's own ``signoff run`` and ended at
02:43:23:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1694 s
   PASS  drc          3 of 3 items passed, 2851 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tx_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first release run on signoff-10's own folder was stopped at 14 minutes,
before its verdict, to keep memory for signoff-11's detailed route. Beside
the release run, ``.ci/run`` from a fresh clone of f2ce186 with this
record's documents and an empty HOME passed 6 of 6 steps in 594 s.

signoff-11
----------

``make signoff SIGNOFF_ARGS=--record`` at the same commit f2ce186 in another
fresh clone, with build/ linked to an empty folder, at 14 threads, from
23:13:34. Until 23:53 it ran beside signoff-10's own checks, and until 00:20
beside a first ``--release`` run on signoff-10, which was stopped at 14
minutes when 44 of the 47 GB were in use. It repeated signoff-9's flow
exactly: 3,965 and 416 hold buffers at the tree and at global routing, and
17,278, 2,614, 1,403, 31, 1, 1 and 0 markers after the seven passes of the
detailed route. Its ECO made the same 38 hold buffers, four route passes
and one swap, and the final database has the same DEF, Verilog netlist and
SPEF as signoff-10's (the SPEF but for its date line). Its ``signoff run``
read SIGNOFF PASS, 28 passed and none open, and renewed runs/signoff.csv with
the same figures as signoff-10. Its own checks passed as far as they ran: the floorplan check, the physical
report (22 passed, 0 failed), the scan shift and reset simulations, their
fault targets, the views check (24 passed, 0 failed) and the views' fault
demonstration. The last step, ``make integration-figures``, was stopped at
02:54 in its first corner, unfinished; signoff-10 printed those
figures on the same database.

================================= ============ =====================================
Stage                             Wall time    Notes
================================= ============ =====================================
Synthesis                         3 min 11 s
Floorplan                         1 min 50 s
Placement                         10 min 32 s
Clock tree                        4 min 13 s   3,965 hold buffers
Global routing and its repair     10 min 55 s  416 hold buffers, no overflow
Detailed routing                  1 h 29 min   7 passes, 0 markers; runs beside it
Fill                              28 s
ECO: extraction                   2 min 25 s
ECO: hold buffers                 20 min 46 s  38 buffers, 4 passes, 0 markers
ECO: extraction and swaps         6 min 21 s   1 swap
Final report and GDS              6 min 48 s
``signoff run``                   20 min 44 s  1,244 s, -j 14, beside the release run
================================= ============ =====================================

The detailed route took 1 h 12 min in signoff-9 alone; here it shared the
machine for its first 36 minutes. From an empty folder to the GDS, signoff-11
took 2 h 37 min, against 2 h 52 min for signoff-9, whose ECO lost an hour.

Against release 1.4
-------------------

========================================= ========================== ==========================
Figure                                    Release 1.4 (signoff-9)    Release 1.5 (signoff-10)
========================================= ========================== ==========================
ECO hold buffers / flavour swaps          0 / 17                     38 / 1
Setup slack, func, SS / TT / FF           +30.2 / +152.1 / +196.3 ps +37.6 / +152.2 / +196.7 ps
Hold slack, func, SS / TT / FF            +27.8 / +18.1 / +10.2 ps   +27.8 / +19.3 / +11.3 ps
Worst slew at SS                          292.1 ps                   290.5 ps
Port registers from the mean, SS/TT/FF    26.2 / 22.1 / 20.8 ps      26.2 / 22.1 / 20.8 ps
core_clk skew, func, SS / FF              96.6 / 58.5 ps             96.6 / 58.5 ps
Clock-pin slew at TT, largest             51.8 ps                    51.8 ps
Power, workload, TT (estimate)            74.31 mW                   74.31 mW
Static IR drop (estimate)                 1.07%                      1.07%
Placed cells                              84,669                     84,707
Cell area                                 11,455 um2                 11,458 um2
Wire length                               567,647 um                 567,648 um
========================================= ========================== ==========================

Power, IR drop and every path at an SRAM pin are estimates, because the
SRAMs have typical views only. The core_clk skew of 96.6 ps at SS (68.5 ps
in release 1.3) is unchanged, since the tree is signoff-9's.
