views-2: clock-to-output tables of the block's own timing
=========================================================

The timing models now carry, for every output, clock-to-output tables from the
block's own timing of the routed database, late in tx_dpd_SS.lib and
tx_dpd_FF.lib and early in tx_dpd_SS_early.lib and tx_dpd_FF_early.lib
(flow/views/model.tcl writes the figures, flow/views/c2o_tables.py the
libraries). The tables hold the arrival at the port from the clock port's
edge and the slew at the port, at external loads of 0, 1.44, 2.88, 5.76,
11.52, 23.04, 46.08 and 92.16 fF, without derates, with the output pins'
capacitance at 0. Inputs and clock tree paths stay as write_timing_model wrote
them, in both libraries.

``make -j2 views views-check views-fault`` ran in a scratch clone of commit
082ba98 on signoff-3's final database (route-3 with eco-4), one thread a
session. Each model session took about 10 minutes, eight of them for the
tables.

============================================ ====================== ======================
Item                                         SS                     FF
============================================ ====================== ======================
Late cell; setup, hold (298, 294 values)     PASS; 0.000, 0.000 ps  PASS; 0.000, 0.000 ps
Late clock-to-output at the SDC load         PASS, 0.217 ps off     PASS, 0.151 ps off
Late clock-to-output, no load                PASS, 0.000 ps off     PASS, 0.000 ps off
Early cell; setup, hold                      PASS; 0.000, 0.000 ps  PASS; 0.000, 0.000 ps
Early clock-to-output at the SDC load        PASS, 0.217 ps off     PASS, 0.152 ps off
Early clock-to-output, no load               PASS, 0.000 ps off     PASS, 0.000 ps off
LEF size, pins, sides, layers                PASS
============================================ ====================== ======================

views_check: 24 passed, 0 failed. At the SDC loads (4 and 8 fF) the tables are
interpolated between their 2.88 and 5.76 fF or 5.76 and 11.52 fF points, and
the largest difference is 0.217 ps (scan_out[1] fall, 490.77 ps, early at SS).
The two items that failed in views-1 on the same database pass.

Two faults of the first tries showed that the check fails where it should:
tables measured with the constraints' derates read 29 ps late and 28 ps early
off (624 of 624 arcs failed, late and early), and tables measured after the
arrival step had left scan_en at the shift mode's value stopped
c2o_tables.py, since dac_valid then had no arc. ``make views-fault`` failed
the check on the broken copies (a setup value shifted by 3 ps, the SS models
given as FF, late and early, and a LEF pin moved inside) and on missing
figures (24 of 24 items).

A sta session read tx_dpd_SS.lib with -max and tx_dpd_SS_early.lib with -min
for a top that drives scan_out[8] to a port, with the clock propagated: the
setup path took the late table and the hold path the early one. With ideal
clocks the models give the clock-to-output without the clock tree.
