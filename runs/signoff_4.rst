signoff-4: make signoff on the rerouted ECO, SIGNOFF PASS
=========================================================

``make signoff SIGNOFF_ARGS=--record THREADS=13`` ran at commit 9800c1a
(RTL of f775f2b) in the clone that built route-3. Its base variant (route-3)
was up to date, and ``make reroute`` (eco-5, runs/eco_5.rst) had built the
variant reroute from it at 91831fa with the same eco.tcl, so make found both
up to date and began with the flavour swaps, which were up to date too.

Timeline: ``make reroute`` from 07:12 to 09:38 (repair 4 minutes, detailed
route 2 h 18 min). A first ``make signoff`` at 9aab340 ran the swaps
(09:40 to 10:00) and then ``signoff run``, which passed slack and electrical
but failed both on their pending rows ("nothing fails under the pending row
... remove the row"); it was stopped, the slack, electrical and views rows
were taken off the pending list (9800c1a), and ``make signoff`` ran again at
10:17. ``signoff run -D variant=eco -j 13 --record`` then took 39 minutes,
followed by the floorplan check and the own checks.

The views step of that ``make signoff`` (``make -k views views-check
views-fault integration-figures FLOW_VARIANT=eco``) began to rebuild the
design: at 9800c1a the reroute's prerequisite was the routed database of
FLOW_VARIANT, which for the views is the ECO's own, newer than the reroute's
result. It ran the repair on the ECO's database and had begun a detailed
route in the variant reroute when it was stopped at 11:45. The signed-off
database (the eco variant's final files, 09:50 to 10:00) and the reroute's
routed database were untouched; the stray global-route database was
deleted. Commit 4d8e80f makes the reroute start from the base variant
always, and the views step then ran alone at 4d8e80f (``make -k -j2 views
views-check views-fault integration-figures FLOW_VARIANT=eco``) on the same
final database, with nothing rebuilt.

Verdict
-------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 529 s
   PASS  slack        36 of 36 items passed, 540 s
   PASS  drc          3 of 3 items passed, 1597 s
   PASS  routing      6 of 6 items passed, 2213 s
   SIGNOFF PASS tx_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, placement, design, structure, grid, crossings, bench,
equiv, coverage, macros, parasitics, electrical, slack, corners, lvs,
exceptions, constrained, clocks, sdc, power, gatesim (22 of 22), mutants,
drc, rtl, ir, routing and goals. runs/signoff.csv is renewed from this run.

========================================= ======================== ========================
Figure                                    signoff-3                signoff-4
========================================= ======================== ========================
Database                                  route-3, eco-4           route-3, eco-5 and swaps
Setup slack, func, SS / TT / FF           +10.2 / +140.2 /         +10.1 / +282.2 /
                                          +190.6 ps                +354.0 ps
Setup slack, shift, SS                    +273.2 ps                +273.5 ps
Hold slack, SS / TT / FF                  +22.3 / +13.0 / -6.6 ps  +26.2 / +17.6 / +10.2 ps
Slew, pins over 320 ps at SS / TT / FF    2,028 / 408 / 107        0 / 0 / 0 (worst 283.8 ps)
Port registers from the mean arrival, SS  25.9 ps                  27.5 ps (at most 50)
Clock-pin slew at TT                      48.7 ps                  48.4 ps (at most 60)
Power, workload, TT (estimate)            74.93 mW                 74.95 mW
Static IR drop, VDD / VSS (estimate)      0.69% (4.85 mV)          0.69% / 0.63% (4.85, 4.44 mV)
Router markers, DRC markers (66 windows)  0, 0                     0, 0
Cell area, wire length                    11,607 um2, 595,231 um   11,630 um2, 595,478 um
========================================= ======================== ========================

The worst setup path at SS runs from u_input.g_group[0].previous_part[8] to
g_lane[3].u_lane.entry[3]; the worst hold path at FF from
u_capture.tx_write_odd[1] to an SI pin of u_pass.u_align.accumulator, and
the transmit SRAM pins that missed hold in signoff-3 now pass. The hold
repair and the reroute moved the TT and FF setup figures, whose worst paths
in signoff-3 were other ones. Power, IR drop and every path that ends at an
SRAM pin are estimates, because the SRAMs have typical views only.

Own checks
----------

The floorplan check, the own checks, the views and their check ran on the
eco variant after the sign-off run, in the same ``make signoff``:

* check-floorplan: every check passed (outline 215.46 by 143.64 um, 48.6%
  placed, 2 um between the closest macros, 472 pins on their edges, 10,016
  scan flops on 16 chains of 660, 661 and 114).
* physical-report: 21 passed, 0 failed (routed utilization 51.0%, SLVT 7,482
  of 86,810 cells or 8.6%, core_clk skew 90.1 ps at SS and 50.1 ps at FF in
  func, clock-pin slew 48.4 ps at TT), and its fault targets failed as they
  must.
* scan-sim: all 16 chains shift 128 bits with the expected inversion, and
  the broken chain fails. reset-sim: every control output is known and at
  its reset value after both resets, and the broken reset fails on
  ahb_hreadyout.

The word-valid and bank-select registers from the physical report:

.. code-block:: text

   check valid_bank SS func   PASS  setup +182.1 ps (u_core_regs.swap to
         u_coef_bank.g_entry[62].u_shadow_gate.u_icg/ENA), hold +44.7 ps (u_broadcast.reload
         to u_broadcast.g_group[2].table_copy[344]/SI) over 369 endpoints of 9 registers,
         0 exceptions touch them, 0 paths not single-cycle
   check valid_bank FF func   PASS  setup +544.7 ps, hold +17.8 ps (u_input.g_group[2].valid_q
         to u_input.fill_count[0]/SI), 369 endpoints, 0 exceptions, 0 not single-cycle
   check valid_bank SS shift  PASS  setup +9182.1 ps, hold +47.6 ps, 364 endpoints, 0 exceptions
   check valid_bank FF shift  PASS  setup +9544.7 ps, hold +17.8 ps, 364 endpoints, 0 exceptions

Views and integration figures
-----------------------------

``make -k -j2 views views-check views-fault integration-figures
FLOW_VARIANT=eco`` at 4d8e80f rebuilt every view from the eco variant's final
database (21 minutes). The views check passed all 24 items:

.. code-block:: text

   check liberty SS clock_to_output                 PASS  624 values on 312 ports, largest
         difference 0.207 ps (scan_out[1] fall, 497.97 ps)
   check liberty SS_early clock_to_output_early     PASS  624 values on 312 ports, largest
         difference 0.272 ps (scan_out[10] fall, 457.58 ps)
   check liberty FF clock_to_output                 PASS  624 values, largest difference
         0.149 ps (dac_code[229] fall, 240.79 ps)
   check liberty FF_early clock_to_output_early     PASS  624 values, largest difference
         0.149 ps (dac_code[229] fall, 232.80 ps)
   input setup and hold, late and early, SS and FF  PASS  0.000 ps off
   unloaded clock-to-output, late and early          PASS  0.000 ps off
   check lef size / pins / sides / layers           PASS  215.46 by 143.64 um, 474 pins with 630
         shapes, 257 east, 2 inside, 16 north, 134 south, 65 west, obstructions M1 to M8
   views_check: 24 passed, 0 failed

views-fault then failed the check on the broken views and on missing figures
as it must. ``make integration-figures`` printed the figures that
doc/integration.rst now gives as signoff-4 STA: the register positions and
scan chains are as on route-3, and the port slacks moved by at most 16 ps
(the symbol inputs' setup at SS, +235.9 against +251.9 ps). The scan_en tree
now reaches its farthest SE pin in 1,050.3 ps at SS against 2,103.9 ps, so
the window for changing scan_en narrowed on the hold side (the integration
guide's Scan section).
