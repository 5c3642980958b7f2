signoff-3: make signoff on route-3 with the flavour-swap ECO
============================================================

``make signoff SIGNOFF_ARGS=--record THREADS=13`` ran in the clone that
built route-3 from an empty build folder, at commit 47c5b51 (RTL of
f775f2b). The clone's placement, routing and finish of the base variant
came from the flow of c1e10e7 and 488fb39 (runs/route_3.rst, signoff-2),
which place and route the same design as 47c5b51: the only placement hook
change since then (80a9263) was taken out again in f763779. make found the
base variant up to date, so the run began with the ECO.

Timeline: the ECO stage (eco-4, runs/eco_4.rst) from 04:54 to 05:16, 22
minutes, of which 10 for the final report; ``signoff run -D variant=eco -j 13
--record`` to 05:51, 34 minutes; then the floorplan check, the own checks,
the views, their check and fault demonstration, and the integration
figures.

Verdict
-------

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 569 s
         fail slew/func/SS: 2028 pins over; worst
         u_broadcast.g_group[2].table_copy[335]$_DFF_P_/SE 1.007 ns (at most 0.32)
         (TT 408 pins, FF 107 pins, the same in shift)
   OPEN  slack        34 of 36 items passed, 585 s
         fail hold/func/FF: -0.006609 ns (at least 0), u_capture.tx_row[0]$_DFF_P_/QN to
         u_capture.blocks[1].u_tx_odd.u_ram/addr_in[0]; 5 of 20774 endpoints miss, by 0.01235 ns in all
         fail hold/shift/FF: the same path
   PASS  drc          3 of 3 items passed, 1635 s
   PASS  routing      6 of 6 items passed, 1990 s
   SIGNOFF OPEN tx_dpd (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, placement, design, structure, grid, crossings, equiv,
bench, coverage, parasitics, corners, lvs, macros, exceptions, constrained,
clocks, sdc, gatesim (22 of 22), power, drc, mutants, rtl, ir, routing and
goals. runs/signoff.csv is renewed from this run.

========================================= ============== ==============
Figure                                    signoff-2      signoff-3
========================================= ============== ==============
Database                                  route-3        route-3, eco-4
Setup slack, func, SS / TT / FF           -35.8 / +140.2 / +190.6 ps   +10.2 / +140.2 / +190.6 ps
Setup slack, shift, SS                    +273.2 ps      +273.2 ps
Hold slack, SS / TT / FF                  +22.3 / +13.0 / -6.6 ps      +22.3 / +13.0 / -6.6 ps
Slew, pins over 320 ps at SS              2,028          2,028
Clock latency and skew, core_clk, SS      314.3, 90.3 ps 314.3, 90.3 ps
Port registers from the mean arrival      25.9 ps        25.9 ps
Power, workload, TT (estimate)            74.92 mW       74.93 mW
Static IR drop, worst rail (estimate)     0.69% (4.85 mV) 0.69% (4.85 mV)
Router markers, DRC markers (66 windows)  0, 0           0, 0
========================================= ============== ==============

The ECO changed 15 cells' flavours and nothing else, so every figure but
setup and power stayed. Power and IR drop are estimates, because the SRAMs
have typical views only, and so is every path that ends at an SRAM pin,
which includes all five hold misses.

Own checks
----------

The floorplan check, the own checks, the views and their check ran on the
eco variant after the sign-off run, in the same ``make signoff``:

* check-floorplan: every check passed (outline 215.46 by 143.64 um, 48.6%
  placed, 2 um between the closest macros, 472 pins on their edges, 10,016
  scan flops on 16 chains of 660, 661 and 114).
* physical-report: 21 passed, 0 failed, and its fault targets failed as
  they must (the broken outline, utilization, Vt mix, clock skew and slew,
  the renamed bank select and the exceptions on the word-valid registers).
* scan-sim: all 16 chains shift 128 bits with the expected inversion, and
  the broken chain fails (chain 5). reset-sim: every control output is known
  and at its reset value after both resets, and the broken reset fails on
  ahb_hreadyout.

The word-valid and bank-select registers (u_input.g_group[0..3].valid_q,
u_input.output_valid_q, u_input.cap_valid, u_coef_bank.bank_sel,
u_core_regs.swap, u_broadcast.reload) from the physical report:

.. code-block:: text

   check valid_bank SS func   PASS  setup +180.1 ps (u_core_regs.swap to
         u_coef_bank.g_entry[62].u_shadow_gate.u_icg/ENA), hold +42.8 ps (u_broadcast.reload
         to u_broadcast.g_group[2].table_copy[344]/SI) over 369 endpoints of 9 registers,
         0 exceptions touch them, 0 paths not single-cycle
   check valid_bank FF func   PASS  setup +545.3 ps, hold +17.4 ps (u_input.g_group[2].valid_q
         to u_input.fill_count[0]/SI), 369 endpoints, 0 exceptions, 0 not single-cycle
   check valid_bank SS shift  PASS  setup +9180.1 ps, hold +46.8 ps, 364 endpoints, 0 exceptions
   check valid_bank FF shift  PASS  setup +9545.3 ps, hold +17.4 ps, 364 endpoints, 0 exceptions

Views and integration figures
-----------------------------

``make views`` rebuilt every view from the eco variant's final database.
``make views-check`` passed 12 of its 16 items and failed the 4 listed under
views in signoff/pending, with the same figures as on route-3 alone:

.. code-block:: text

   check liberty SS clock_to_output           FAIL  1 of 624 values outside 1% or 0.5 ps, worst
         scan_out[8] fall from core_clk: model 449.85, block 454.59 ps
   check liberty SS clock_to_output_early     FAIL  624 of 624 values outside 1% or 0.5 ps, worst
         scan_out[11] rise from core_clk: model 417.77, block 393.02 ps
   check liberty FF clock_to_output           FAIL  19 of 624 values outside 1% or 0.5 ps, worst
         scan_out[8] fall from core_clk: model 261.61, block 267.61 ps
   check liberty FF clock_to_output_early     FAIL  624 of 624 values outside 1% or 0.5 ps
   check lef size / pins / sides / layers     PASS  215.46 by 143.64 um, 474 pins with 630
         shapes, 257 east, 2 inside, 16 north, 134 south, 65 west, obstructions M1 to M8
   views_check: 12 passed, 4 failed

Input setup and hold, the unloaded clock-to-output and the cell matched the
block exactly at both corners. views-fault then failed the check on the
broken views as it must. Because views-check failed, ``make signoff`` ended
with exit status 1, as it is written to do when any step fails.

``make integration-figures`` printed, apart from the file names in its
header, exactly the figures it printed on route-3's final database, which
doc/integration.rst gives.
