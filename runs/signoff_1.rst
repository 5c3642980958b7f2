signoff-1: first whole sign-off run
===================================

``signoff run signoff/tx_dpd.toml --record -j 11`` was run on the route-2
database and GDS (flow and constraints as in commit a091040, RTL as in
f775f2b), in func and shift at SS, TT and FF. It took 30 minutes. The verdict
was SIGNOFF FAIL, for one reason only: rows of signoff/pending that dated from
before routing had nothing left to cover, which the tool counts as a failure.
Every check that itself failed was one of four, and these now stand in
signoff/pending with their figures, so the same results read as OPEN.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 407 s
         fail slew/func/SS: 40 pins over; worst _084552_/B 0.3459 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 412 s
         fail hold/func/FF: -0.003669 ns (at least 0), scan_in[3] to
         u_broadcast.g_group[0].table_copy[357]$_DFF_P_/SI; 1 of 20774 endpoints miss
   OPEN  drc          3 of 5 items passed, 1509 s
         fail rule/M5.W.3: 8341 of 'M5 horizontal width may not be an even integer
         multiple of its minimum width' at (66.88, 65.31) in tx_dpd ...
         fail rule/M7.W.2: 19 of 'Max. horizontal width of M7 : 640nm' at (58.78, 100.99) ...
   OPEN  routing      5 of 6 items passed, 1784 s
         fail rules/Metal_Spacing/M4: 1 ... inst:u_capture.blocks[1].u_obs.u_ram and
         u_capture.blocks[0].u_obs.rdata[0] at 197.672 120.984 um

These passed outright: lock, design, bench, coverage, mutants, gatesim
(20 of 20, from three random starts and from all ones on both netlists),
size, equiv, rtl, structure, crossings and goals. placement, macros, grid,
antenna (ASAP7 has no antenna rules), power, ir, lvs, corners, parasitics,
clocks, sdc, constrained and exceptions passed every item of their own and
failed only on the stale pending row. frozen, rebuilt, levels and faults had
nothing to judge.

============================================ =====================
Figure                                       signoff-1
============================================ =====================
Placed cells (logic cells)                   82,785 (71,474)
Cell area, macros, utilization               11,277, 3,765 um2, 50.2%
Setup slack, func, SS / TT / FF              +23.0 / +130.0 / +179.8 ps
Setup slack, shift, SS                       +472.9 ps
Hold slack, func, SS / TT / FF               +20.4 / +5.5 / -3.7 ps
Clock latency, core_clk, SS / TT / FF        320.4 / 235.1 / 187.5 ps
Clock skew, core_clk, SS                     98.7 ps
Port registers from the mean arrival         49.5 ps (limit 50)
Clock-pin slew, TT                           48.5 ps (limit 60)
Power, workload at 1.0 GHz, TT               73.9 mW
  of which macros, clock, leakage            40.9, 8.9, 1.0 mW
Static IR drop, worst rail                   1.64% (11.5 mV, limit 3%)
Wire length, vias                            546,360 um, 894,323
Router markers                               1
DRC markers (judged rules, sampled windows)  8,360
============================================ =====================

Power and IR drop are estimates, because the SRAMs have typical views only.
The SRAMs are taken at 3.0 mW per 256x64, 2.0 mW per 128x64 and 2.5 mW for the
register file, as the specification gives for IR drop, and the drop is fed
over the block's 39 VDD and 40 VSS pins on M9. Paths that touch an SRAM are
estimates for the same reason.

The own checks ran on the same database: the physical report passed all 17
checks (outline, utilization 49.8%, SLVT 8.7%, port registers and clock-pin
slew at every corner and mode), and the scan shift and reset simulations
passed on the final netlist (``make scan-sim``, ``make reset-sim``). Each of
these, and the floorplan check, failed as it should on its broken input
(``make physical-report-fault scan-sim-fault reset-sim-fault
check-floorplan-fault``).

What failed, and the cause of each:

* The hold miss is on a scan input with 3.7 ps too little delay at FF. The
  flow's hold repair after global routing used the estimated wires.
* The worst slew misses are on a table-select net of fanout 103 driven by
  one BUFx10, which the extracted wires made slower than the estimate. The
  other nets behind the 40 pins were not examined. A post-route repair of these nets and the hold path is the next
  step, as a scripted stage on the routed database.
* The router's one marker comes from the two observation SRAMs, which abut
  with no gap: the upper one's lowest pin lies on the lower one's edge.
* The DRC markers sit on the edges of the M9 straps, where the grid's via
  stacks stand. The stack's M5 pad is 144 nm wide (six times the 24 nm
  minimum, which the deck forbids), and the SRAM stacks, which have no column
  limit, leave M7 pads of 1.0 um. The drc check ran its deck on 66 of the
  die's 330 windows, so the whole die holds about five times as many.

The last two need a new floorplan and grid, and so a new placement and route.
No RTL change was called for.
