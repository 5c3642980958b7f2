signoff-2: whole sign-off run on route-3
========================================

``signoff run signoff/tx_dpd.toml -D variant=base -j 13 --record`` (signoff
1.6d) was run on route-3's routed database and GDS, in the clone that built
route-3 from an empty build folder (flow and constraints as in commit
488fb39, which differs from c1e10e7, the commit that built route-3 up to
global routing, only in files that do not change the placed, routed or
finished design; RTL as in f775f2b). It
was not reached through ``make signoff``, whose ECO stage was stopped in its
incremental route (runs/eco_2.rst), so this is the database without the ECO.
The final report and GDS came from ``make finish`` (6_1_fill, 6_report,
GDS). The run took 29 minutes.

The verdict was SIGNOFF FAIL, because the pending rows for routing and drc
had nothing left to cover: both checks passed every item of their own. Those
rows are now removed, so the same results read SIGNOFF OPEN, with slack and
electrical open.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 516 s
         fail slew/func/SS: 2028 pins over; worst
         u_broadcast.g_group[2].table_copy[335]$_DFF_P_/SE 1.007 ns (at most 0.32)
         fail slew/func/TT: 408 pins over ... 0.6995 ns
         fail slew/func/FF: 107 pins over ... 0.5425 ns
         (the same in shift)
   OPEN  slack        33 of 36 items passed, 521 s
         fail setup/func/SS: -0.035811 ns (at least 0),
         u_input.g_group[1].previous_part[5]$_DFF_P_/QN to
         g_lane[9].u_lane.entry[3]$_DFF_P_/D; 12 of 20776 endpoints miss, by 0.09551 ns in all
         fail hold/func/FF: -0.006609 ns (at least 0), u_capture.tx_row[0]$_DFF_P_/QN
         to u_capture.blocks[1].u_tx_odd.u_ram/addr_in[0]; 5 of 20774 endpoints miss
         fail hold/shift/FF: the same path
   FAIL  drc          3 of 4 items passed, 1553 s
         fail pending/*: nothing fails under the pending row tx_dpd:drc: remove the row
         note: the deck ran on 66 of the die's 330 windows; --seed draws others
   FAIL  routing      6 of 7 items passed, 1739 s
         fail pending/*: nothing fails under the pending row tx_dpd:routing: remove the row
   PASS  ir           2 of 2 items passed, 1608 s

Passed: lock, placement, size, design, structure, grid (7 of 7), crossings,
equiv, bench, coverage, parasitics, corners, macros, lvs, exceptions,
clocks, constrained, sdc, power, gatesim (22 of 22), mutants, rtl, ir and
goals. Not applicable: frozen, antenna, rebuilt, levels, faults, and record
(the figures were written to runs/signoff.csv).

========================================= ============== ==============
Figure                                    signoff-1      signoff-2
========================================= ============== ==============
Database                                  route-2        route-3
Placed cells                              82,785         86,587
Cell area, utilization                    11,277 um2     11,607 um2, 51.3%
Setup slack, func, SS / TT / FF           +23.0 / +130.0 / +179.8 ps   -35.8 / +140.2 / +190.6 ps
Setup slack, shift, SS                    +472.9 ps      +273.2 ps
Hold slack, SS / TT / FF                  +20.4 / +5.5 / -3.7 ps       +22.3 / +13.0 / -6.6 ps
Slew, pins over 320 ps at SS              40             2,028
Clock latency, core_clk, SS / TT / FF     320.4 / 235.1 / 187.5 ps     314.3 / 230.7 / 184.1 ps
Clock skew, core_clk, SS                  98.7 ps        90.3 ps
Port registers from the mean arrival      49.5 ps        25.9 ps
Clock-pin slew, TT                        48.5 ps        48.7 ps
Power, workload, TT (estimate)            73.9 mW        74.9 mW
Static IR drop, worst rail (estimate)     1.64% (11.5 mV) 0.69% (4.85 mV)
Wire length, vias                         546,360 um, 894,323   595,231 um, 969,882
Router markers                            1              0
DRC markers, judged rules, 66 windows     8,360          0
========================================= ============== ==============

Power and IR drop are estimates: the SRAMs have typical views only, and the
drop takes their powers as fixed figures (power.macro_mw) over the block's 79
supply pins on M9. Paths that touch an SRAM are estimates for the same
reason, and the worst hold path ends on one.

The own checks ran on the same database in the same clone (make
check-floorplan, own-checks and views with FLOW_VARIANT=base): the floorplan
check passed every item, including the 2 um macro gap; the physical report
passed every check (utilization 50.9% without fill and taps, SLVT 8.6%,
port registers at most +25.9 ps from the mean at SS, clock-pin slew 48.7 ps
at TT, word-valid and bank-select setup +180.1 ps at SS and hold +17.4 ps at
FF with no exception on them).

Classes of signoff-1, closed and open
-------------------------------------

* Grid DRC: closed in the sampled windows. No marker of a judged rule in 66
  of 330 windows (8,360 in signoff-1); runs/grid_trial.rst argues why every
  stack of the die is legal.
* IR drop: closed, 0.69% (4.85 mV) against the block's 1.5% share.
* Router marker between the observation SRAMs: closed, 0 markers.
* Port registers: closed with margin, +25.9 ps at SS (49.5 ps before).
* Slew: open, and worse, from a new cause. The select nets of signoff-1 are
  no longer among the misses; the scan_en tree is (runs/eco_2.rst).
* Setup and hold: open. Setup lost 36 ps between the estimate at global
  routing and the extracted wires; the ECO's repair recovers it, but its
  incremental route did not finish (runs/eco_2.rst).

With the renewed pending list, ``signoff run --only slack,electrical``
(-D variant=base, its own --out) on the same database read both checks as
OPEN under their new rows. make views, views-check and views-fault ran on the
same database; views-check failed the two items listed under views in
signoff/pending (runs/views_1.rst).
